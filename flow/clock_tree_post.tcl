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
# an SRAM is never clocked through another unit's gate.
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

# A clock gate's pin (CLK) is fed in the next section, and the SRAM pins here.
set by_inst [dict create]
set gates {}
foreach entry $sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$pin_name eq "CLK"} {
        lappend gates $inst_name
        continue
    }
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
# Gated SRAM clock feeds
# ------------------------------------------------------------------------------

# A gated SRAM takes its clock from its own gate, which was fixed beside the
# pin before placement and drives it without a pin buffer. The gate is fed
# from a tap through a small buffer placed beside the tap, so that the SRAM
# pin behind the gate lands in the same window at the slow corner and 29 to
# 49 ps ahead at the fast one. The timer carries the clock through the gate,
# so arrivals are timed at the SRAM pin. The gate's clock pin takes 5.6 fF,
# and a feed buffer of 0.5 to 1.2 fF keeps that load off the tree.
#
# Tap levels lie about 35 ps apart, and one buffer and its wire could not
# bridge every gap, so a feed can also take a BUFx2 ahead of its buffer.
# Behind that BUFx2 the feed buffer may be a strong one, whose input the
# tree never sees.
#
# Feeds are tried in order of a predicted arrival: the tap's, 85 ps for feed
# buffer and gate, 20 ps for a BUFx2 ahead, and the feed wire by the buffer's
# own slope in ps per um, with a small square term. Slopes of BUFx2, BUFx4
# and BUFx6f were fitted to 265 tries on E's first tree, where D's 0.1 ps per
# um fell short by up to 90 ps on 150 um of wire, and the other sizes lie
# between them. What each try misses by corrects the other feeds of its kind.
#
# Extracted wires are slower than these estimates where a weak buffer drives
# a long feed: a BUFx8 on 98 um took 22 ps more once routed, which moved its
# SRAM from 74.5 to 50.5 ps ahead. Each ps of predicted wire delay therefore
# counts a quarter in the order of tries, so that short and strongly driven
# feeds come first.
set gate_target     [expr {$register_mean - 67.0}]
set fast_low        29.0
set fast_high       49.0
set gate_feeds {
    BUFx2_ASAP7_75t_L   0.60 0.0002 1
    BUFx3_ASAP7_75t_L   0.45 0.0004 1
    BUFx4_ASAP7_75t_L   0.33 0.0005 1
    BUFx5_ASAP7_75t_L   0.30 0.0005 1
    BUFx6f_ASAP7_75t_L  0.26 0.0006 1
    BUFx8_ASAP7_75t_L   0.22 0.0006 1
    BUFx12_ASAP7_75t_L  0.18 0.0006 1
    BUFx12f_ASAP7_75t_L 0.15 0.0006 2
    BUFx16f_ASAP7_75t_L 0.14 0.0006 2
}

# Where two tap levels lie further apart than a feed can bridge, a gate is
# fed from the upper level's net at a buffer of the lower level, whose input
# arrives between the two. The SRAM feeds above keep the buffer outputs alone.
set gate_taps $taps
foreach tap $taps {
    set net [lindex $tap 0]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow]
        if {$arrival eq ""} {
            continue
        }
        set location [$inst getLocation]
        lappend gate_taps [list $net $arrival [expr {[lindex $location 0] / double($dbu)}] \
                               [expr {[lindex $location 1] / double($dbu)}]]
    }
}

set lead_master [$db findMaster BUFx2_ASAP7_75t_L]

# Mean rising arrival of clk over the register clock pins, slow and fast
proc register_means {} {
    set means {}
    foreach scene {slow fast} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock_pins] {
            set arrival [clock_arrival $pin $scene]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        lappend means [expr {$sum / $count}]
    }
    return $means
}

# Leads of an SRAM pin over both means, and how far they miss the windows
proc gate_leads {sram_pin_name means} {
    upvar 1 lead_low lead_low lead_high lead_high fast_low fast_low fast_high fast_high
    set arrival [clock_arrival [get_pins $sram_pin_name] slow]
    set fast_arrival [clock_arrival [get_pins $sram_pin_name] fast]
    if {$arrival eq "" || $fast_arrival eq ""} {
        error "no clk arrival at $sram_pin_name through its gate"
    }
    set lead [expr {[lindex $means 0] - $arrival}]
    set fast_lead [expr {[lindex $means 1] - $fast_arrival}]
    set miss [expr {max($lead_low - $lead, $lead - $lead_high, 0.0)
                    + max($fast_low - $fast_lead, $fast_lead - $fast_high, 0.0)}]
    return [list $lead $fast_lead $miss]
}

# Buffers of a feed beside a tap, a BUFx2 ahead when stages is 2
proc connect_gate_feed {feed net stages feed_size x y} {
    upvar 1 db db dbu dbu
    lassign $feed feed_buffer lead_buffer lead_net
    $feed_buffer swapMaster [$db findMaster $feed_size]
    $feed_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {$stages == 1} {
        [$feed_buffer findITerm A] connect $net
    } else {
        $lead_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        [$lead_buffer findITerm A] connect $net
        [$feed_buffer findITerm A] connect $lead_net
    }
}

proc disconnect_gate_feed {feed} {
    lassign $feed feed_buffer lead_buffer lead_net
    [$feed_buffer findITerm A] disconnect
    [$lead_buffer findITerm A] disconnect
}

# Each gate gets its buffers and nets once, and keeps them through the rounds.
set gate_feed [dict create]
set gate_choice [dict create]
foreach gate_name $gates {
    set gate [$block findInst $gate_name]
    set sram_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram_pin $iterm
        }
    }
    if {$sram_pin eq ""} {
        error "clock gate $gate_name drives no SRAM clock pin"
    }

    set feed_net [odb::dbNet_create $block sram_gate_feed_$index]
    $feed_net setSigType CLOCK
    set feed_buffer [odb::dbInst_create $block $pin_master sram_gate_feed_buffer_$index]
    $feed_buffer setPlacementStatus PLACED
    [$feed_buffer findITerm Y] connect $feed_net
    [$gate findITerm CLK] connect $feed_net

    set lead_net [odb::dbNet_create $block sram_gate_lead_$index]
    $lead_net setSigType CLOCK
    set lead_buffer [odb::dbInst_create $block $lead_master sram_gate_lead_buffer_$index]
    $lead_buffer setPlacementStatus PLACED
    [$lead_buffer findITerm Y] connect $lead_net

    dict set gate_feed $gate_name [list $feed_buffer $lead_buffer $lead_net $feed_net $sram_pin]
    incr index
}

# Every feed slows the trunk it hangs on a little, which moved the register
# mean by 3.7 ps once all eight were hung. Gates are therefore fed in rounds,
# each against the means as they then are, and a gate that has left its
# windows is fed again, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set means [register_means]
    set gate_target [expr {[lindex $means 0] - 67.0}]
    set fed 0
    foreach gate_name $gates {
        lassign [dict get $gate_feed $gate_name] feed_buffer lead_buffer lead_net feed_net sram_pin
        set feed [list $feed_buffer $lead_buffer $lead_net]
        set sram_pin_name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
        if {[dict exists $gate_choice $gate_name]} {
            if {[lindex [gate_leads $sram_pin_name $means] 2] == 0.0} {
                continue
            }
            disconnect_gate_feed $feed
        }
        incr fed

        set gate [$block findInst $gate_name]
        lassign [$gate getLocation] gate_x gate_y
        set gate_x [expr {$gate_x / double($dbu)}]
        set gate_y [expr {$gate_y / double($dbu)}]
        set candidates {}
        foreach tap $gate_taps {
            lassign $tap net arrival x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            foreach {feed_size slope square least_stages} $gate_feeds {
                set wire [expr {$slope * $distance + $square * $distance * $distance}]
                if {$least_stages == 1} {
                    lappend candidates [list [expr {$arrival + 85.0 + $wire}] $net 1 $feed_size $x $y $wire]
                }
                lappend candidates [list [expr {$arrival + 105.0 + $wire}] $net 2 $feed_size $x $y $wire]
            }
        }

        array unset gate_error_sum
        array unset gate_error_count
        set best ""
        for {set attempt 0} {$attempt < 80 && [llength $candidates] > 0} {incr attempt} {
            set ranked {}
            set position 0
            foreach candidate $candidates {
                lassign $candidate predicted net stages feed_size
                if {[info exists gate_error_count($stages,$feed_size)]} {
                    set predicted [expr {$predicted + $gate_error_sum($stages,$feed_size)
                                         / $gate_error_count($stages,$feed_size)}]
                }
                lappend ranked [list [expr {abs($predicted - $gate_target) + 0.25 * [lindex $candidate 6]}] $position]
                incr position
            }
            set position [lindex [lsort -real -index 0 $ranked] 0 1]
            set candidate [lindex $candidates $position]
            set candidates [lreplace $candidates $position $position]

            lassign $candidate predicted net stages feed_size x y
            connect_gate_feed $feed $net $stages $feed_size $x $y
            estimate_parasitics -placement
            lassign [gate_leads $sram_pin_name $means] lead fast_lead miss
            set arrival [expr {[lindex $means 0] - $lead}]
            if {![info exists gate_error_count($stages,$feed_size)]} {
                set gate_error_sum($stages,$feed_size) 0.0
                set gate_error_count($stages,$feed_size) 0
            }
            set gate_error_sum($stages,$feed_size) [expr {$gate_error_sum($stages,$feed_size) + $arrival - $predicted}]
            incr gate_error_count($stages,$feed_size)

            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $candidate $lead $fast_lead]
            }
            if {$miss == 0.0} {
                break
            }
            disconnect_gate_feed $feed
        }

        if {$best eq ""} {
            error "no feed tried for $sram_pin_name through $gate_name"
        }
        lassign $best miss candidate best_lead best_fast_lead
        if {$miss > 10.0} {
            error [format "no tap puts %s in the clock windows through %s, the nearest of %d tries misses by %.1f ps (%.1f ps ahead, fast %.1f ps)" \
                       $sram_pin_name $gate_name $attempt $miss $best_lead $best_fast_lead]
        }
        if {$miss > 0.0} {
            lassign $candidate predicted net stages feed_size x y
            connect_gate_feed $feed $net $stages $feed_size $x $y
        }
        dict set gate_choice $gate_name $candidate
    }
    puts [format "clock tree: round %d fed %d SRAM clock gates, registers at %.1f ps (slow) and %.1f ps (fast)" \
              $round $fed {*}$means]
    if {$fed == 0} {
        break
    }
}

# Unused BUFx2 ahead of a feed are removed, and the feeds are fixed.
estimate_parasitics -placement
set means [register_means]
foreach gate_name $gates {
    lassign [dict get $gate_feed $gate_name] feed_buffer lead_buffer lead_net feed_net sram_pin
    lassign [dict get $gate_choice $gate_name] predicted net stages feed_size x y
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($x - $gate_x / double($dbu)) + abs($y - $gate_y / double($dbu))}]
    if {$stages == 1} {
        [$lead_buffer findITerm Y] disconnect
        odb::dbInst_destroy $lead_buffer
        odb::dbNet_destroy $lead_net
    } else {
        $lead_buffer setDoNotTouch 1
        $lead_net setDoNotTouch 1
    }
    $feed_buffer setDoNotTouch 1
    $feed_net setDoNotTouch 1
    $gate setDoNotTouch 1
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1

    set sram_pin_name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
    lassign [gate_leads $sram_pin_name $means] lead fast_lead miss
    set slew [get_property [get_pins $sram_pin_name] slew_max]
    set chain [expr {$stages == 1 ? $feed_size : "BUFx2_ASAP7_75t_L and $feed_size"}]
    puts [format "clock tree: %s gated by %s fed from %s through %s, %.0f um, %.1f ps ahead of the registers (fast %.1f ps), slew %.1f ps" \
              [[$sram_pin getInst] getName] $gate_name [$net getName] $chain $distance $lead $fast_lead $slew]
    if {$miss > 0.0} {
        puts [format "clock tree: %s misses its windows by %.1f ps, the nearest feed is kept" $sram_pin_name $miss]
    }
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
