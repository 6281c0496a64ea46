# ==============================================================================
# open_sram_clock.tcl
# Final database with one SRAM clock pin left open
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set pin [[$block findInst {u_column_1.g_row\[2\].u_sram.u_ram}] findITerm clk]
[$pin getNet] setDoNotTouch 0
$pin disconnect

file mkdir $::env(CLOCK_CASE_DIR)
write_db $::env(CLOCK_CASE_DIR)/6_final.odb
