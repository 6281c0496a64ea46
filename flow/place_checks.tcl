# ==============================================================================
# place_checks.tcl
# Constraint, macro and supply checks after global placement
# ==============================================================================

# The constraints as written, not the flow's rewritten copy, which drops
# what matched nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set report [open $::env(PLACE_CHECK_FILE) w]
set failures 0

proc result {name ok detail} {
    upvar report report failures failures
    set line [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $report $line
    puts $line
    if {!$ok} {
        incr failures
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set setup_file [file join $::env(REPORTS_DIR) 3_3_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints > $setup_file
set channel [open $setup_file r]
set listed [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel

# The timer lists an endpoint whose only path starts at an unclocked port,
# such as the reset synchronizers' D pins, even where a set_max_delay times
# it. Such an endpoint counts as timed.
set unconstrained {}
set bounded {}
foreach pin $listed {
    set pin [string trim $pin]
    set ends [find_timing_paths -to [get_pins $pin] -path_delay max]
    if {[llength $ends] > 0 && [llength [lsearch -all -not [lmap end $ends {$end is_path_delay}] 1]] == 0} {
        lappend bounded $pin
    } else {
        lappend unconstrained $pin
    }
}
result unconstrained_ends [expr {[llength $unconstrained] == 0}] \
    [expr {[llength $unconstrained] == 0
           ? "every endpoint is timed, [llength $bounded] by set_max_delay alone"
           : "[llength $unconstrained] unconstrained, first [lindex $unconstrained 0]"}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set grid       [expr {max(1, round(0.001 * $dbu))}]

# With even SRAM row gaps the macros sit on sites in x and on the M4 track
# grid from the die origin in y, off the rows. The rows under the columns are
# cut away and the pointer SRAM's rows are cut at its halo, so no cell meets
# them.
set tracks_in_y [expr {[info exists ::env(CSW_ROW_GAPS)] && $::env(CSW_ROW_GAPS) eq "even"}]
set track_pitch [expr {round(0.048 * $dbu)}]

set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        if {!$tracks_in_y} {
            lappend problems "$name is off the placement grid"
        } elseif {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $track_pitch} {
            lappend problems "$name is off the site and M4 track grids"
        }
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box_a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set box_b [[lindex $macros $second] getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
            && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            lappend problems "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
result macros [expr {[llength $macros] == 9 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "[llength $macros] macros fixed on the grids, none overlapping"}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {[llength $open_pins] == 0}] \
    [expr {[llength $open_pins] ? "[llength $open_pins] open, first [lindex $open_pins 0]" : "every supply pin on its net"}]

# Cells are not on their rows yet, so the grid is checked as at the floorplan:
# straps, rails and macro pins.
foreach net_name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
    result grid_$net_name $ok [expr {$ok ? "connected" : $message}]
}

close $report
exit [expr {$failures ? 1 : 0}]
