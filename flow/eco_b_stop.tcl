# ==============================================================================
# eco_b_stop.tcl
# B stepping: class 0 passes a stop
# ==============================================================================

source [file join [file dirname [info script]] eco_b_common.tcl]

# ------------------------------------------------------------------------------
# Class 0 stop gates
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[string match {u_arbiter_*.u_stop_gate.u_nor} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 8} {
    error "found [llength $gates] class 0 stop gates, expected 8"
}
foreach gate $gates {
    if {[[$gate getMaster] getName] ne "NOR2x1_ASAP7_75t_R"} {
        error "[$gate getName] is [[$gate getMaster] getName], not NOR2x1_ASAP7_75t_R"
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Stop input to a tie-low net
# ------------------------------------------------------------------------------

start_route

# Each gate's A pin leaves the round's stop for the tie-low net of the
# nearest spare cluster, so class 0 stays eligible whatever stop is. The
# stop net keeps its other loads, which mask classes 1 to 7.
foreach gate $gates {
    set pin [$gate findITerm A]
    set stop_net [$pin getNet]
    lassign [pin_xy $pin] x y
    set tie [nearest_spare tie $x $y]
    set tie_net [[$tie findITerm L] getNet]
    reconnect $pin $tie_net
    dict lappend uses [$tie getName] "tie-low of [$gate getName] A"
    lassign [pin_xy [$tie findITerm L]] tie_x tie_y
    puts [format "eco: %s A from %s to %s (%s, %.1f um)" [$gate getName] [$stop_net getName] \
              [$tie_net getName] [$tie getName] [expr {(abs($tie_x - $x) + abs($tie_y - $y)) / double($dbu)}]]
}

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
