# ==============================================================================
# floorplan.tcl
# Core outline from the synthesized area
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Area of cells and macros
# ------------------------------------------------------------------------------

# Flops are counted as the scan twins that replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set utilization $::env(CORE_TARGET_UTIL)
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Width in whole sites, height in whole rows
set site_width 0.054
set row_height 0.27
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]
puts [format "derived core %.3f x %.3f um at %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

# The outline was fixed at the RTL freeze. Later RTL changes move the
# derived figure by a site or a row, and it is reported above, not used.
lassign $::env(FROZEN_CORE) core_width core_height

# Margins of 24 sites and 4 rows keep the core origin on the site, row and
# M4 track grids, measured from the die origin.
set margin_x [expr {24 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
             $cell_area $macro_area $core_width $core_height $die_width $die_height \
             [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Class 0 stop gates
# ------------------------------------------------------------------------------

# The B stepping moves the stop input of each arbiter's class 0 gate to a
# tie-low net, so repair must neither resize, swap the pins of nor remove
# these eight gates. Buffering their output nets stays allowed.
set stop_gates [get_cells u_arbiter_*.u_stop_gate.u_nor]
if {[llength $stop_gates] != 8} {
    error "found [llength $stop_gates] class 0 stop gates, expected 8"
}
foreach gate $stop_gates {
    set master [get_property $gate ref_name]
    if {$master ne "NOR2x1_ASAP7_75t_R"} {
        error "stop gate [get_full_name $gate] is $master"
    }
}
set_dont_touch $stop_gates
puts "stop gates: [llength $stop_gates] kept"
