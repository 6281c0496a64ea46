# ==============================================================================
# sram_off_grid.tcl
# Placed database with one cell SRAM off its grid
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# Row 1 of column 0 moves 0.024 um north: on the manufacturing grid, off the
# rows and off the M4 track grid.
set block [ord::get_db_block]
set sram  [$block findInst {u_column_0.g_row[1].u_sram.u_ram}]
if {$sram eq "NULL"} {
    error "no SRAM u_column_0.g_row\[1\].u_sram.u_ram"
}
set dbu [$block getDbUnitsPerMicron]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + round(0.024 * $dbu)}]
$sram setPlacementStatus FIRM

file mkdir $::env(PLACE_CASE_DIR)
write_db $::env(PLACE_CASE_DIR)/3_3_place_gp.odb
