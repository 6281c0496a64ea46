# ==============================================================================
# place_report.tcl
# Timing, area and congestion of the placed design
# ==============================================================================

# Mode func at the slow corner, derates as in the constraints
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(PLACE_OUT_DIR)

estimate_parasitics -placement

set report [open $out/almach_csw_place.rpt w]

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

array set counts {macro 0 tap 0 spare 0 slvt 0 logic 0}
array set areas  {macro 0.0 tap 0.0 spare 0.0 slvt 0.0 logic 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[string match *_SL $name]} {
        set kind slvt
    } else {
        set kind logic
    }
    incr counts($kind)
    set areas($kind) [expr {$areas($kind) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]

set cells     [expr {$counts(logic) + $counts(slvt) + $counts(spare)}]
set cell_area [expr {$areas(logic) + $areas(slvt) + $areas(spare)}]
set used      [expr {$cell_area + $areas(tap) + $areas(macro)}]

puts $report "== Area"
puts $report [format "die             %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core            %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
                  [expr {[$core dy] / double($dbu)}] $core_area]
puts $report [format "placed cells    %d (%.1f um2), spares %d, taps %d, macros %d" \
                  $cells $cell_area $counts(spare) $counts(tap) $counts(macro)]
puts $report [format "SLVT cells      %d (%.1f%% of placed cells)" $counts(slvt) \
                  [expr {100.0 * $counts(slvt) / $cells}]]
puts $report [format "utilization     %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]

# ------------------------------------------------------------------------------
# Timing by unit
# ------------------------------------------------------------------------------

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name [get_property $pin instance]]
    if {[regexp {^\\?(u_[a-z_]+?)(_[0-9]+)?\.} $name -> unit]} {
        return $unit
    }
    return top
}

puts $report "\n== Setup, mode func, slow corner"
puts $report [format "worst slack     %.1f ps" [worst_slack -max]]
puts $report [format "TNS             %.1f ps" [total_negative_slack -max]]

# Endpoints within 150 ps of the worst, by the units at both ends
set window [expr {[worst_slack -max] + 150.0}]

set pairs [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window] {
    set slack [get_property $path_end slack]
    set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 $slack 0.0]
    }
    lassign [dict get $pairs $key] count worst total
    dict set pairs $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts $report [format "\n%-34s %8s %10s %12s" "start unit -> end unit" endpoints "worst ps" "total ps"]
set rows {}
dict for {key value} $pairs {
    lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst total
    puts $report [format "%-34s %8d %10.1f %12.1f" $key $count $worst $total]
}

puts $report "\n== Worst paths"
close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out/almach_csw_place.rpt

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A global route of this session's copy, which is not saved, gives the
# overflow that placement leaves for routing.
set congestion_file $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set markers 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set report [open $out/almach_csw_place.rpt a]
puts $report "\n== Congestion"
puts $report "global route of a copy: $markers congested tiles (details in the flow's reports)"
close $report

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_def $out/almach_csw.def
write_verilog -remove_cells {TAPCELL*} $out/almach_csw.v
