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

# Margins of 24 sites and 4 rows keep the core origin on the site, row and
# M4 track grids, measured from the die origin.
set margin_x [expr {24 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
             $cell_area $macro_area $core_width $core_height $die_width $die_height]
