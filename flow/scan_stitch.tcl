# ==============================================================================
# scan_stitch.tcl
# First placement, spares, scan chains and scan enable tree
# ==============================================================================

# Hooks run inside a procedure, so what the procedures below share is global.
global block db dbu

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# A plain placement gives the flop and unit locations for the spares and the
# chains. The timed placement that follows starts afresh.
global_placement -density $::env(PLACE_DENSITY) -skip_routability

source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------

# Follows the clock pin back through clock gates, buffers and inverters to
# the clock port.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain unit is one flop, or the two stages of a synchronizer, which stay
# together so that no chain ends on a first stage.
set units(clk)      {}
set units(ring_clk) {}
set flop_count(clk)      0
set flop_count(ring_clk) 0
set second_stage {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && [regexp {^(.*)\.meta(\$.*)?$} [$inst getName] -> prefix]} {
        set second [$block findInst "$prefix.q[string range [$inst getName] [string length "$prefix.meta"] end]"]
        if {$second eq "NULL"} {
            error "synchronizer stage [$inst getName] has no second stage"
        }
        dict set second_stage [$inst getName] $second
    }
}
set paired {}
dict for {first second} $second_stage {
    lappend paired [$second getName]
}

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $paired} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from '$domain'"
    }
    set members [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
        lappend members [dict get $second_stage [$inst getName]]
    }
    lappend units($domain) [list {*}[centre_of $inst] $members]
    incr flop_count($domain) [llength $members]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Rows of units 4 um high are taken north to south, alternately west to east
# and back, so that a chain snakes down its strip.
proc snake {units} {
    set band [expr {4000}]
    set rows [dict create]
    foreach unit $units {
        dict lappend rows [expr {-int([lindex $unit 1] / $band)}] $unit
    }
    set order {}
    set flip 0
    foreach key [lsort -integer [dict keys $rows]] {
        if {$flip} {
            set row [lsort -integer -decreasing -index 0 [dict get $rows $key]]
        } else {
            set row [lsort -integer -increasing -index 0 [dict get $rows $key]]
        }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

# Eleven strips of equal flop count, west to east, for the clk chains
set chains {}
set sorted [lsort -integer -index 0 $units(clk)]
set target [expr {double($flop_count(clk)) / 11}]
set strip {}
set strip_flops 0
set done_flops 0
foreach unit $sorted {
    lappend strip $unit
    incr strip_flops [llength [lindex $unit 2]]
    if {[llength $chains] < 10 && $done_flops + $strip_flops >= ([llength $chains] + 1) * $target} {
        lappend chains [snake $strip]
        incr done_flops $strip_flops
        set strip {}
        set strip_flops 0
    }
}
lappend chains [snake $strip]
lappend chains [snake $units(ring_clk)]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# ASAP7 scan flops have QN only, so the data inverts at every stage.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set lengths {}
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $order {
        foreach flop [lindex $unit 2] {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $previous
            }
            incr length
        }
    }

    # The RTL ties the scan outputs low, so the tie cell and its net go.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            } else {
                $iterm disconnect
            }
        }
        odb::dbNet_destroy $old
    }
    lappend lengths $length
    incr chain
}

puts "scan chains: lengths $lengths"
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain flops first last"
set chain 0
foreach order $chains length $lengths {
    set first [lindex [lindex [lindex $order 0] 2] 0]
    set last  [lindex [lindex [lindex $order end] 2] end]
    puts $chain_file "$chain $length [$first getName] [$last getName]"
    incr chain
}
close $chain_file

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Loads are split at the median of the longer side until a group has at most
# 24 pins, a buffer drives each group from its centre, and the buffers are
# grouped again by 16 until the port drives at most 16. The buffers are
# dont_touch, so that timed placement does not take them out.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [split_groups [lrange $sorted $half end] $limit]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lassign [centre_of [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
    }
}

set tree_buffers {}
set level 0
set limit 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
while {[llength $loads] > 16} {
    set drivers {}
    set index 0
    foreach group [split_groups $loads $limit] {
        set sum_x 0
        set sum_y 0
        set name [format "scan_en_l%d_%03d" $level $index]
        set net [odb::dbNet_create $block $name]
        foreach load $group {
            lassign $load x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree_buffers $buffer
        [$buffer findITerm Y] connect $net
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    set loads $drivers
    set limit 16
    set buffer_master [$db findMaster BUFx8_ASAP7_75t_R]
    incr level
}
foreach load $loads {
    [lindex $load 2] connect $enable_net
}
foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
}
puts "scan enable tree: [llength $tree_buffers] buffers on $level levels"

# Supplies of the new cells
global_connect
