# ==============================================================================
# renamed_stop.tcl
# Final database with the stop ports renamed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match stop* $name]} {
        $bterm rename [string map {stop halt} $name]
    }
}

file mkdir $::env(PORT_CASE_DIR)
write_db $::env(PORT_CASE_DIR)/6_final.odb
