# ==============================================================================
# eco.tcl
# Timing repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Func constraints on the built tree, with the scan enable free as in the
# rest of the flow, so that shift hold along the chains is repaired too
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Extraction is written once and read for each corner.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

proc summary {label} {
    set line [format "%-8s setup slow %7.1f (TNS %8.1f), hold slow %6.1f, hold fast %6.1f ps" $label \
                  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
                  [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
    puts "eco: $line"
    return $line
}

proc limit_misses {} {
    with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
    regexp {VIOLATED} $text
}

# Hold ends under the margin at either corner, as {pin worst slack}
proc hold_ends {margin} {
    set ends [dict create]
    foreach scene [sta::scenes] {
        with_output_to_variable text {
            report_checks -path_delay min -scene [$scene name] -group_path_count 100000 \
                -endpoint_path_count 1 -format end -slack_max $margin
        }
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
                if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                    dict set ends $pin $slack
                }
            }
        }
    }
    return $ends
}

proc misses {} {
    expr {[worst_slack -max] < 0 || [worst_slack -min] < $::env(ECO_HOLD_MARGIN) || [limit_misses]}
}

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

extract $eco_dir/before.spef
set record [list [summary before]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $eco_dir/limits_before.rpt
report_checks -path_delay min -scene fast -group_path_count 50 -format end > $eco_dir/hold_before.rpt
report_checks -path_delay max -scene slow -group_path_count 50 -format end > $eco_dir/setup_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {[misses]} {
    # What each net connects to and where every cell stands, so that only the
    # wires of changed nets are taken up and only new or resized cells move
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    if {[limit_misses]} {
        repair_design
    }
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0
    }

    # Each hold end under the margin gets its own delay buffers in front of
    # the pin, one for every 6 ps short. A general hold repair pads hundreds
    # of ends that already meet the margin, each of which costs a new route.
    set index 0
    dict for {pin slack} [hold_ends $::env(ECO_HOLD_MARGIN)] {
        set pattern [string map {[ \\[ ] \\]} $pin]
        set count [expr {max(1, int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / 6.0)))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pattern] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            incr index
        }
        puts [format "eco: %s at %.1f ps gets %d hold buffer(s)" $pin $slack $count]
    }

    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Wires of nets whose pins changed or moved are taken up, so that the
    # router lays them again from the new guides.
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        set changed [expr {![dict exists $pins_before [$net getName]]
                           || [dict get $pins_before [$net getName]] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} {
                set changed 1
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "the ECO route left nets unrouted"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract $eco_dir/after.spef
    lappend record [summary after]
} else {
    puts "eco: the routed database meets timing, nothing to repair"
}

report_check_types -violators -max_slew -max_capacitance -max_fanout > $eco_dir/limits_after.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set summary_file [open $eco_dir/eco.rpt w]
puts $summary_file [join $record "\n"]
close $summary_file

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
