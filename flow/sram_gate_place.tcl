# ==============================================================================
# sram_gate_place.tcl
# SRAM clock gates fixed beside their clock pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each cell SRAM's gate drives the 25 fF clock pin straight, so it stands in
# the channel just off the pin edge, where D puts its pin buffer. It is fixed
# before global placement so that its feed and route start from a known place.

# ------------------------------------------------------------------------------
# Gates and their pins
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend gates [list $inst $iterm]
        }
    }
}
if {[llength $gates] != 8} {
    error "found [llength $gates] SRAM clock gates, expected 8"
}

# ------------------------------------------------------------------------------
# Fixed cells near the pins
# ------------------------------------------------------------------------------

set halo [expr {round(1.0 * $dbu)}]
set ::obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend ::obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free {llx lly urx ury} {
    foreach box $::obstacles {
        lassign $box xmin ymin xmax ymax
        if {$llx < $xmax && $urx > $xmin && $lly < $ymax && $ury > $ymin} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The nearest free sites to a point 1 um off the pin edge, in rows within
# 3 um of the pin, are taken.
foreach entry $gates {
    lassign $entry gate pin
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set facing_east [expr {[$sram getOrient] eq "MY"}]
    set target_x [expr {$facing_east ? $pin_x + $halo : $pin_x - $halo - $width}]

    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y + $height / 2 - $pin_y) > 3 * $dbu} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set first [expr {$origin + round(($target_x - $origin) / double($site)) * $site}]
        for {set step 0} {$step < 100} {incr step} {
            foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                if {$x < $origin || $x + $width > [$box xMax]} {
                    continue
                }
                if {![free $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
                    continue
                }
                set cost [expr {abs($x - $target_x) + abs($row_y + $height / 2 - $pin_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $row_y [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free site beside [$sram getName] for [$gate getName]"
    }

    lassign $best cost x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend ::obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "sram gates: %s at (%.3f, %.3f), %.1f um from %s" [$gate getName] \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}] [$sram getName]]
}
