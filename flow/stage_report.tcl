# ==============================================================================
# stage_report.tcl
# Timing, area and threshold mix of a layout stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set sdc   $::env(REPORT_SDC)
set out   $::env(REPORT_FILE)

read_db $::env(RESULTS_DIR)/$stage.odb

# The mode's own constraints, on the built tree past placement
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Routed stages are extracted once and the file is read for each corner, so
# that the fast corner is annotated too.
switch $::env(REPORT_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef [file rootname $out].spef
        write_spef $spef
        foreach scene [sta::scenes] {
            read_spef -corner [$scene name] $spef
        }
    }
    default {
        error "unknown parasitics '$::env(REPORT_PARASITICS)'"
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    if {[string match clkbuf* [$inst getName]] || [string match sram_clock* [$inst getName]]} {
        incr clock_buffers
    }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc worst {side scene} {
    format %.1f [worst_slack -$side -scene $scene]
}

proc total {side scene} {
    format %.1f [total_negative_slack -$side -scene $scene]
}

proc failing {side scene} {
    with_output_to_variable text {
        report_checks -path_delay $side -scene $scene -group_path_count 100000 \
            -endpoint_path_count 1 -format end -slack_max 0
    }
    return [regexp -all {VIOLATED} $text]
}

set report [open $out w]
puts $report "Stage $stage, mode $mode, $::env(REPORT_PARASITICS) parasitics, times in ps"
puts $report ""
puts $report [format "%-28s %d (%.1f um2)" "cells" $cells $cell_area]
puts $report [format "%-28s %d (%.2f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-28s %d" "hold buffers" $hold_buffers]
puts $report [format "%-28s %d" "clock buffers" $clock_buffers]
puts $report ""
puts $report [format "%-10s %-6s %10s %12s %10s" check corner worst total failing]
foreach {side scene} {max slow min slow min fast} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-10s %-6s %10s %12s %10d" $check $scene [worst $side $scene] \
                      [total $side $scene] [failing $side $scene]]
}
puts $report ""

foreach {side scene} {max slow min slow min fast} {
    puts $report "== Worst [expr {$side eq "max" ? "setup" : "hold"}] paths, $scene"
    with_output_to_variable text {
        report_checks -path_delay $side -scene $scene -group_path_count 5 -format end
    }
    puts $report $text
}

foreach {side scene} {max slow min fast} {
    with_output_to_variable text {report_checks -path_delay $side -scene $scene -fields {slew cap} -digits 1}
    puts $report $text
}
close $report

# The constraints as read, for the hand-off
write_sdc -no_timestamp [file rootname $out].sdc

puts [format "%s %s: cells %d, SLVT %.2f%%, setup slow %s (TNS %s), hold slow %s, hold fast %s" \
          $stage $mode $cells [expr {100.0 * $slvt / $cells}] [worst max slow] [total max slow] \
          [worst min slow] [worst min fast]]
