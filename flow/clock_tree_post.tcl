# ==============================================================================
# clock_tree_post.tcl
# SRAM clocks on early taps, timing repair after the tree
# ==============================================================================

global sram_clock_pins

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# Mean of early and late rising arrival of clk at a pin, in ps, or nothing
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Register arrival
# ------------------------------------------------------------------------------

# The SRAM clock pins are still off the tree here, and with the ring_clk
# registers they have no clk arrival.
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
if {$count == 0} {
    error "no register is clocked by clk"
}
set register_mean [expr {$sum / $count}]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# A tap is the output of a tree buffer with no clock gate above it, so that
# an SRAM is never clocked through a gate.
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} {
        continue
    }
    set arrival [clock_arrival [get_pins [$inst getName]/Y] slow]
    if {$arrival eq ""} {
        continue
    }
    set location [$inst getLocation]
    lappend taps [list $net $arrival [expr {[lindex $location 0] / double($dbu)}] \
                      [expr {[lindex $location 1] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# SRAM clock feeds
# ------------------------------------------------------------------------------

# Each SRAM gets a strong buffer beside its clock pin, which takes 25 fF.
# It is fed from a tap of the register tree, straight or through a second
# buffer beside the tap where the tap is far, so that the SRAM is clocked 60
# to 80 ps ahead of the registers at the slow corner. Feeds are tried in
# order of a predicted arrival that counts 35 ps for each buffer and 0.1 ps
# for each micron of new wire, and each is timed before it is kept.
set lead_target 70.0
set lead_low    60.0
set lead_high   80.0
set target [expr {$register_mean - $lead_target}]

set by_inst [dict create]
foreach entry $sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_inst $inst_name $pin_name
}

# Sizes of the pin buffer alone, or of feed and pin buffer, set the delay
# between the steps that the taps give.
set pin_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set pin_sizes   {
    {none BUFx16f_ASAP7_75t_L} {none BUFx12f_ASAP7_75t_L} {none BUFx8_ASAP7_75t_L}
}
set feed_sizes  {
    {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}
# A far tap feeds through a buffer placed beside it, so that the long wire
# hangs on that buffer and not on the tree, whose other branches it would
# slow.
set direct_reach 50.0

set index 0
dict for {inst_name pin_names} $by_inst {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]

    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $clock_net
    }

    # The pin buffer stands just off the pin edge, in the channel.
    set pin_buffer [odb::dbInst_create $block $pin_master sram_clock_buffer_$index]
    set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.5}]
    $pin_buffer setLocation [expr {round(($pin_x + $side) * $dbu)}] [expr {round(($pin_y - 0.5) * $dbu)}]
    $pin_buffer setPlacementStatus PLACED
    [$pin_buffer findITerm Y] connect $clock_net

    set feed_net [odb::dbNet_create $block sram_clock_feed_$index]
    $feed_net setSigType CLOCK
    set feed_buffer [odb::dbInst_create $block $pin_master sram_clock_feed_buffer_$index]
    $feed_buffer setPlacementStatus PLACED
    [$feed_buffer findITerm Y] connect $feed_net

    set candidates {}
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        foreach stages {1 2} {
            if {$stages == 1 && $distance > $direct_reach} {
                continue
            }
            foreach sizes [expr {$stages == 1 ? $pin_sizes : $feed_sizes}] {
                set predicted [expr {$arrival + 35.0 * $stages + 0.1 * $distance}]
                lappend candidates [list $predicted $net $stages $sizes $x $y $distance]
            }
        }
    }

    # What each try misses the prediction by corrects the predictions of the
    # untried feeds with as many buffers, so the search closes in quickly.
    set error_sum(1) 0.0
    set error_sum(2) 0.0
    set error_count(1) 0
    set error_count(2) 0
    set chosen ""
    set best ""
    for {set attempt 0} {$attempt < 80 && [llength $candidates] > 0} {incr attempt} {
        set ranked {}
        set position 0
        foreach candidate $candidates {
            lassign $candidate predicted net stages
            if {$error_count($stages) > 0} {
                set predicted [expr {$predicted + $error_sum($stages) / $error_count($stages)}]
            }
            lappend ranked [list [expr {abs($predicted - $target) + 0.05 * [lindex $candidate 6]}] $position]
            incr position
        }
        set position [lindex [lsort -real -index 0 $ranked] 0 1]
        set candidate [lindex $candidates $position]
        set candidates [lreplace $candidates $position $position]

        lassign $candidate predicted net stages sizes x y distance
        lassign $sizes feed_size pin_size
        $pin_buffer swapMaster [$db findMaster $pin_size]
        if {$stages == 1} {
            [$pin_buffer findITerm A] connect $net
        } else {
            $feed_buffer swapMaster [$db findMaster $feed_size]
            $feed_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            [$feed_buffer findITerm A] connect $net
            [$pin_buffer findITerm A] connect $feed_net
        }
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $inst_name/[lindex $pin_names 0]] slow]
        set lead [expr {$register_mean - $arrival}]
        set error_sum($stages) [expr {$error_sum($stages) + $arrival - $predicted}]
        incr error_count($stages)
        if {$best eq "" || abs($lead - $lead_target) < abs([lindex $best 0] - $lead_target)} {
            set best [list $lead $candidate]
        }
        if {$lead >= $lead_low && $lead <= $lead_high} {
            set chosen $candidate
            break
        }
        [$pin_buffer findITerm A] disconnect
        [$feed_buffer findITerm A] disconnect
    }

    # Without a feed in the window, the nearest try is rebuilt if it lands
    # within 10 ps of it.
    if {$chosen eq ""} {
        lassign $best lead candidate
        if {$best eq "" || $lead < $lead_low - 10.0 || $lead > $lead_high + 10.0} {
            error "no tap puts $inst_name $lead_low to $lead_high ps ahead of the registers"
        }
        lassign $candidate predicted net stages sizes x y distance
        lassign $sizes feed_size pin_size
        $pin_buffer swapMaster [$db findMaster $pin_size]
        if {$stages == 1} {
            [$pin_buffer findITerm A] connect $net
        } else {
            $feed_buffer swapMaster [$db findMaster $feed_size]
            $feed_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            [$feed_buffer findITerm A] connect $net
            [$pin_buffer findITerm A] connect $feed_net
        }
        puts "clock tree: no feed of $inst_name lands in the window, the nearest is kept"
    }
    if {$stages == 1} {
        [$feed_buffer findITerm Y] disconnect
        odb::dbInst_destroy $feed_buffer
        odb::dbNet_destroy $feed_net
    } else {
        $feed_buffer setDoNotTouch 1
        $feed_net setDoNotTouch 1
    }
    $pin_buffer setDoNotTouch 1
    $clock_net setDoNotTouch 1
    puts [format "clock tree: %s fed from %s through %d buffer(s), %.0f um, %.1f ps ahead of the registers" \
              $inst_name [$net getName] $stages $distance $lead]
    incr index
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the propagated mean arrival. The scan enable
# is left free, so that the shift paths along the chains are timed and get
# hold repair along with the functional paths.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
