# ==============================================================================
# spares.tcl
# Spare clusters on a coverage grid and near the control units
# ==============================================================================

# Hooks run inside a procedure, so what the procedures below share is global.
global block db dbu cluster_cells clock_net enable_net

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# The kit has no MUX2, so the AO22 with the cluster's inverter on the select
# serves as one.
set cluster_cells {
    tie   TIELOx1_ASAP7_75t_R
    inv   INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
}

# Coverage is measured to the cluster's outline, with 1 um kept in hand.
set reach      19.0
set grid_pitch 26.0
set area_share 0.02

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}

# ------------------------------------------------------------------------------
# Free sites by row
# ------------------------------------------------------------------------------

# Every row keeps a list of occupied x ranges in database units: fixed cells
# (taps), macros with their row halo, hard placement blockages and the spares
# placed so far. Movable logic is ignored, since placement starts again.
set ::spare_rows {}
set ::row_bands [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
    dict set ::row_bands [$box yMin] [$box yMax]
}

set ::occupied [dict create]

proc occupy {llx lly urx ury} {
    dict for {row_lly row_ury} $::row_bands {
        if {$row_lly < $ury && $row_ury > $lly} {
            dict lappend ::occupied $row_lly [list $llx $urx]
        }
    }
}

set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Nearest free place for a cell of the given width, searched over the rows
# within 15 um of the target; returns x, row y and orientation, or nothing.
proc find_place {x y width} {
    set site 54
    set best {}
    set best_cost 1e18
    foreach row $::spare_rows {
        lassign $row row_lly row_ury row_llx row_urx orient
        set dy [expr {abs(($row_lly + $row_ury) / 2.0 - $y)}]
        if {$dy > 15000 || $dy >= $best_cost} {
            continue
        }
        set taken {}
        if {[dict exists $::occupied $row_lly]} {
            set taken [lsort -integer -index 0 [dict get $::occupied $row_lly]]
        }
        set start $row_llx
        foreach range [concat $taken [list [list $row_urx $row_urx]]] {
            lassign $range taken_llx taken_urx
            set stop [expr {min($taken_llx, $row_urx)}]
            set lowest  [expr {$row_llx + int(ceil(($start - $row_llx) / double($site))) * $site}]
            set highest [expr {$row_llx + int(floor(($stop - $width - $row_llx) / double($site))) * $site}]
            if {$highest >= $lowest} {
                set left [expr {$row_llx + round(($x - $width / 2.0 - $row_llx) / double($site)) * $site}]
                set left [expr {max($lowest, min($left, $highest))}]
                set cost [expr {abs($left + $width / 2.0 - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list [expr {int($left)}] $row_lly $orient]
                }
            }
            set start [expr {max($start, $taken_urx)}]
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Cluster builder
# ------------------------------------------------------------------------------

set clock_net   [[$block findBTerm clk] getNet]
set enable_net  [[$block findBTerm scan_en] getNet]
set ::spare_map {}
set ::spare_flops {}
set ::spare_boxes {}
set cluster_area 0.0
foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set cluster_area [expr {$cluster_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc add_cluster {x y} {
    global block db cluster_cells clock_net enable_net dbu
    set id [llength $::spare_boxes]
    set prefix [format "spare_%03d" $id]
    # The tie net must not share the tie cell's name, which a netlist reader
    # refuses.
    set tie_net [odb::dbNet_create $block ${prefix}_low]

    # The cluster goes into one free stretch of a row, cells side by side.
    set width 0
    foreach {kind master_name} $cluster_cells {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set place [find_place [expr {$x * $dbu}] [expr {$y * $dbu}] $width]
    if {$place eq ""} {
        error "no free stretch of row for spare cluster $prefix near $x $y"
    }
    lassign $place left bottom orient
    occupy $left $bottom [expr {$left + $width}] [expr {$bottom + 1}]

    set cells {}
    foreach {kind master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tie"} {
                $iterm connect $tie_net
            } elseif {[string match flop* $kind]} {
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    SE  { $iterm connect $enable_net }
                    D   { $iterm connect $tie_net }
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {[string match flop* $kind]} {
            lappend ::spare_flops $inst
        } else {
            $inst setDoNotTouch 1
        }
        lappend cells [format "%s %s %.3f %.3f" ${prefix}_$kind $master_name \
                           [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
        incr left [$master getWidth]
    }
    set outline [list [expr {($left - $width) / double($dbu)}] [expr {$bottom / double($dbu)}] \
                     [expr {$left / double($dbu)}] [expr {$bottom / double($dbu) + 0.27}]]
    lappend ::spare_boxes $outline
    lappend ::spare_map [list $prefix {*}$outline $cells]
}

# ------------------------------------------------------------------------------
# Coverage grid
# ------------------------------------------------------------------------------

# A square grid at 26 um leaves no point further than 18.4 um from a grid
# point. Points over macros move to the nearest free site, so coverage is
# measured again afterwards and holes get a cluster of their own.
for {set y [expr {$core_lly + $grid_pitch / 2.0}]} {$y < $core_ury} {set y [expr {$y + $grid_pitch}]} {
    for {set x [expr {$core_llx + $grid_pitch / 2.0}]} {$x < $core_urx} {set x [expr {$x + $grid_pitch}]} {
        add_cluster $x $y
    }
}
set grid_clusters [llength $::spare_boxes]

# Core points on a 2 um grid, each with its distance to the nearest cluster
set ::samples {}
for {set y $core_lly} {$y <= $core_ury} {set y [expr {$y + 2.0}]} {
    for {set x $core_llx} {$x <= $core_urx} {set x [expr {$x + 2.0}]} {
        lappend ::samples [list $x $y 1e9]
    }
}

proc update_coverage {boxes} {
    set worst 0.0
    set hole {}
    set updated {}
    foreach sample $::samples {
        lassign $sample x y nearest
        foreach box $boxes {
            lassign $box llx lly urx ury
            set dx [expr {max($llx - $x, 0.0, $x - $urx)}]
            set dy [expr {max($lly - $y, 0.0, $y - $ury)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        lappend updated [list $x $y $nearest]
        if {$nearest > $worst} {
            set worst $nearest
            set hole [list $x $y]
        }
    }
    set ::samples $updated
    return [list $worst {*}$hole]
}

lassign [update_coverage $::spare_boxes] worst hole_x hole_y
while {$worst > $reach} {
    add_cluster $hole_x $hole_y
    set last_hole [list $hole_x $hole_y]
    lassign [update_coverage [lrange $::spare_boxes end end]] worst hole_x hole_y
    if {[list $hole_x $hole_y] eq $last_hole} {
        error [format "core point %.1f %.1f stays %.1f um from any spare cluster" $hole_x $hole_y $worst]
    }
}
set coverage_clusters [llength $::spare_boxes]

# ------------------------------------------------------------------------------
# Clusters near the control units
# ------------------------------------------------------------------------------

# The rest of the area share goes where the B stepping's changes fall: the
# queue manager, the arbiters and the ring node, half, three tenths and one
# fifth of it. Where coverage alone uses up the share, these units still get
# ten clusters between them.
set total_clusters [expr {int(round($area_share * $cell_area / $cluster_area))}]
set extra [expr {max(10, $total_clusters - $coverage_clusters)}]

foreach {pattern share} {{u_queue.*} 0.5 {u_arbiter_*} 0.3 {u_ring.*} 0.2} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "no placed cells match $pattern"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set number [expr {int(round($share * $extra))}]
    for {set index 0} {$index < $number} {incr index} {
        set angle  [expr {$index * 2.39996}]
        set radius [expr {3.0 * sqrt($index + 1)}]
        add_cluster [expr {$centre_x + $radius * cos($angle)}] [expr {$centre_y + $radius * sin($angle)}]
    }
}

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

lassign [update_coverage [lrange $::spare_boxes $coverage_clusters end]] worst
set map [open $::env(RESULTS_DIR)/spares.txt w]
puts $map [format "# %d clusters (%d on the grid, %d for coverage, %d near control), %.1f um2 of %.1f um2 cells" \
               [llength $::spare_boxes] $grid_clusters [expr {$coverage_clusters - $grid_clusters}] \
               [expr {[llength $::spare_boxes] - $coverage_clusters}] \
               [expr {[llength $::spare_boxes] * $cluster_area}] $cell_area]
puts $map [format "# farthest core point from a cluster %.1f um" $worst]
puts $map "# cluster llx lly urx ury / instance master x y"
foreach cluster $::spare_map {
    lassign $cluster name llx lly urx ury cells
    puts $map [format "%s %.3f %.3f %.3f %.3f" $name $llx $lly $urx $ury]
    foreach cell $cells {
        puts $map "    $cell"
    }
}
close $map

puts [format "spares: %d clusters, farthest point %.1f um" [llength $::spare_boxes] $worst]
