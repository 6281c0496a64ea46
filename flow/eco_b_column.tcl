# ==============================================================================
# eco_b_column.tcl
# B stepping: column 1 outputs skip the cycle after a take
# ==============================================================================

source [file join [file dirname [info script]] eco_b_logic.tcl]

expr {srand(36)}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set late_taps     [dict create]
set late_supports [dict create]
foreach output {4 5 6 7} {
    dict set late_taps late_$output [value "u_queue.take_late\[$output\]"]
    dict set late_supports late_$output [list "u_queue.take_late\[$output\]"]
}
find_taps $late_taps $late_supports

set by_value [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getFirstOutput] ne "NULL"} {
        dict lappend by_value $values([$net getName]) $net
    }
}

# ------------------------------------------------------------------------------
# Decision strobes
# ------------------------------------------------------------------------------

# decide[o] is high when the frame runs or frame_sync is high, and the next
# phase is 2 + 2 * (o mod 4). The next phase is 1 after frame_sync, else
# phase_queue + 1.
set frame_sync [net_value [[$block findBTerm frame_sync] getNet]]
set run        [value u_frame.run]
set phase      [lmap bit {0 1 2} {value "phase_queue\[$bit\]"}]
lassign $phase phase_0 phase_1 phase_2
set next_phase [list \
    [expr {($frame_sync | ~$phase_0) & $mask}] \
    [expr {~$frame_sync & ($phase_1 ^ $phase_0) & $mask}] \
    [expr {~$frame_sync & ($phase_2 ^ ($phase_1 & $phase_0)) & $mask}]]

proc decide_value {step} {
    set result [expr {($::run | $::frame_sync) & $::mask}]
    for {set bit 0} {$bit < 3} {incr bit} {
        set next [lindex $::next_phase $bit]
        set result [expr {(($step >> $bit) & 1) ? $result & $next : $result & ~$next & $::mask}]
    }
    return $result
}

# A net is "and" when it is low wherever decide is low, so that gating it
# with the take term gates decide, and "or" when it is high wherever decide
# is low. It must take each value on at least 32 vectors, so that a net that
# is seldom true does not pass by chance.
proc decide_form {value decide} {
    set ones  [popcount $value]
    set zeros [expr {$::width - $ones}]
    if {$ones < 32 || $zeros < 32} {
        return ""
    }
    if {($value & ~$decide & $::mask) == 0} {
        return and
    }
    if {(~$value & ~$decide & $::mask) == 0} {
        return or
    }
    return ""
}

proc popcount {value} {
    string length [string map {0 {}} [format %llb $value]]
}

# ------------------------------------------------------------------------------
# Cuts
# ------------------------------------------------------------------------------

# The strobe logic reads the frame registers, frame_sync and the released
# reset alone.
set strobe_sources {u_frame.run phase_queue[0] phase_queue[1] phase_queue[2] u_reset_core.rst_n_out frame_sync}

# Walking back from the arbiter's registers, a cut is a strobe net of either
# form, or the output of a gate that forms decide from partial strobe terms
# with arbiter state (an OR3 of both and the rotation term, say).
proc decide_cuts {output decide} {
    set owned {}
    set pending {}
    foreach inst [$::block getInsts] {
        if {[string match "u_arbiter_${output}.*" [$inst getName]] && ![is_logic $inst]} {
            lappend owned [register_name $inst]
            lappend pending [[$inst findITerm D] getNet]
        }
    }
    set cuts [dict create]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set form [decide_form [net_value $net] $decide]
        if {$form ne "" && [reads_within $net $::strobe_sources]} {
            dict set cuts [$net getName] [list $net $form]
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_logic [$driver getInst]]} {
            continue
        }
        set inputs [input_nets [$driver getInst]]
        set formed 0
        set partial 0
        foreach input $inputs {
            if {[decide_form [net_value $input] $decide] ne ""} {
                set formed 1
            } elseif {[reads_within $input $::strobe_sources]} {
                set partial 1
            }
        }
        if {$form ne "" && $partial && !$formed} {
            dict set cuts [$net getName] [list $net $form]
            continue
        }
        lappend pending {*}$inputs
    }
    list $owned $cuts
}

# A strobe net in the other polarity, for a NAND2 in place of an OR
proc complement_net {net} {
    set inverse [expr {~[net_value $net] & $::mask}]
    if {[dict exists $::by_value $inverse]} {
        foreach candidate [dict get $::by_value $inverse] {
            if {[reads_within $candidate $::strobe_sources]} {
                return $candidate
            }
        }
    }
    return ""
}

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# An "and" cut takes the take term through an AO22 whose B inputs stay on
# the cluster's tie-low net. An "or" cut takes take_late itself, through a
# NAND2 of its own complement where one exists, else through an AO22 after
# the cluster's inverter.
set gates   {}
set places  [dict create]
set nets    [dict create]
set moves   {}
foreach output {4 5 6 7} {
    set step [expr {(2 + 2 * ($output % 4)) % 8}]
    lassign [decide_cuts $output [decide_value $step]] owned cuts
    if {[dict size $cuts] == 0} {
        error "no decide cut found for output $output"
    }
    set late_true ""
    set index 0
    dict for {name cut} $cuts {
        lassign $cut net form
        set pins [own_loads $net $owned [dict keys $cuts]]
        if {[llength $pins] == 0} {
            error "decide cut $name of output $output has no load of its own"
        }
        set place cut_${output}_$index
        set output_net take_gap_${output}_$index
        dict set places $place [pins_centre $pins]
        dict set nets @$name $net
        if {$form eq "and"} {
            lappend gates "decide of output $output low after a take" ao22 $place $output_net \
                [list A1 @$name A2 late_${output}_n]
        } else {
            set complement [complement_net $net]
            if {$complement ne ""} {
                dict set nets @${name}_n $complement
                lappend gates "decide of output $output low after a take" nand2 $place $output_net \
                    [list A @${name}_n B late_${output}_n]
            } else {
                if {[llength [dict get $tap_nets late_$output]] > 0} {
                    set late_true late_$output
                } elseif {$late_true eq ""} {
                    set late_true take_late_$output
                    lappend gates "take_late\[$output\] in true polarity" inv $place $late_true \
                        [list A late_${output}_n]
                }
                lappend gates "decide of output $output low after a take" ao22 $place $output_net \
                    [list A1 @$name A2 @$name B1 $late_true B2 $late_true]
            }
        }
        lappend moves $output_net $pins
        puts "eco: output $output cut $name ($form), [llength $pins] loads"
        incr index
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

start_route

set made_nets [connect_gates $gates $places $nets]
set new_nets {}
foreach {output_net pins} $moves {
    set moved [move_loads $pins [dict get $made_nets $output_net]]
    puts "eco: $output_net drives [join $moved {, }]"
    lappend new_nets $output_net
}

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"
lappend record {*}[through_record $new_nets]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
