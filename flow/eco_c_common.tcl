# ==============================================================================
# eco_c_common.tcl
# Logic taps, spare gates and path slack of one C change
# ==============================================================================

source [file join [file dirname [info script]] eco_b_common.tcl]

# ------------------------------------------------------------------------------
# Logic values by simulation
# ------------------------------------------------------------------------------

# Nets are found by their function over named registers, as for B's flag.
# Every register and input port takes random values, 4096 at once as the bits
# of one integer, and every net is computed through the cells' Liberty
# functions. The equivalence proof of the result settles any doubt.
set width 4096
set mask  [expr {(1 << $width) - 1}]

proc random_vector {} {
    set value 0
    for {set word 0} {$word < $::width / 16} {incr word} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return $value
}

# An output pin's function as a Tcl expression over the instance's input
# values, or nothing for a register, latch or clock gate output
proc pin_function {master pin} {
    set key $master/$pin
    if {[info exists ::functions($key)]} {
        return $::functions($key)
    }
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set text ""
    if {$lib_pin ne ""} {
        set text [get_property $lib_pin function]
    }
    set inputs {}
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    set code ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $text] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                if {$token ni $inputs} {
                    set ::functions($key) ""
                    return ""
                }
                append code "\$in($token)"
            }
            {^0$} { append code 0 }
            {^1$} { append code "\$::mask" }
            {^!$} { append code "~" }
            {^\*$} { append code "&" }
            {^\+$} { append code "|" }
            default { append code $token }
        }
    }
    set ::functions($key) $code
    return $code
}

# Value of a net over the vectors. Registers, macros and ports are random.
proc net_value {net} {
    set name [$net getName]
    if {[info exists ::values($name)]} {
        return $::values($name)
    }
    set value ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set code ""
        if {![$master isBlock]} {
            set code [pin_function [$master getName] [[$iterm getMTerm] getName]]
        }
        if {$code eq ""} {
            set value [random_vector]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set input_net [$input getNet]
                    set in([[$input getMTerm] getName]) [expr {$input_net eq "NULL" ? 0 : [net_value $input_net]}]
                }
            }
            set value [expr "($code) & \$::mask"]
        }
        break
    }
    if {$value eq ""} {
        set value [random_vector]
    }
    set ::values($name) $value
    return $value
}

# Registers by their RTL name, as synthesis wrote it before its own suffix
proc register_name {inst} {
    string map {\\ {}} [lindex [split [$inst getName] $] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
        dict set registers [register_name $inst] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name"
    }
    return [dict get $::registers $name]
}

# A register's value, which its scan flop holds in complement on QN
proc value {name} {
    expr {~[net_value [[[register $name] findITerm QN] getNet]] & $::mask}
}

# Holds the ring access address at one value on a random half of the
# vectors, so that its decode is seen, before any net is computed
proc hold_address {address} {
    set held [random_vector]
    for {set bit 0} {$bit < 8} {incr bit} {
        set net [[[register "u_ring.access_addr\[$bit\]"] findITerm QN] getNet]
        set value [random_vector]
        if {($address >> $bit) & 1} {
            set value [expr {$value | $held}]
        } else {
            set value [expr {$value & ~$held & $::mask}]
        }
        set ::values([$net getName]) [expr {~$value & $::mask}]
    }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# A net that carries a tap reads no register or port outside the tap's own.
# Without this, logic that is seldom true on random values could pass for
# the tap.
proc reads_only {net allowed} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [pin_function [$master getName] [[$driver getMTerm] getName]] eq ""} {
            if {[register_name $inst] ni $allowed} {
                return 0
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
    return 1
}

# Nets of each tap in either polarity (NAME and NAME_n). Taps is a dict of
# name to value, supports a dict of name to the registers it may read.
proc find_taps {taps supports} {
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            net_value $net
        }
    }
    set by_value [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getFirstOutput] ne "NULL"} {
            dict lappend by_value $::values([$net getName]) $net
        }
    }
    set ::tap_nets [dict create]
    dict for {tap value} $taps {
        if {$value == 0 || $value == $::mask} {
            error "the vectors never toggle the tap $tap"
        }
        foreach {suffix target} [list "" $value _n [expr {~$value & $::mask}]] {
            set nets {}
            if {[dict exists $by_value $target]} {
                foreach net [dict get $by_value $target] {
                    if {[reads_only $net [dict get $supports $tap]]} {
                        lappend nets $net
                    }
                }
            }
            dict set ::tap_nets $tap$suffix $nets
        }
    }
    foreach tap [lsort [dict keys $::tap_nets]] {
        puts "eco: tap $tap on [llength [dict get $::tap_nets $tap]] nets"
    }
}

# The candidate net of a tap whose driver is nearest to a point
proc tap_net {tap x y} {
    set best ""
    set best_distance 1e18
    foreach net [dict get $::tap_nets $tap] {
        lassign [pin_xy [$net getFirstOutput]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net carries the tap $tap"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

proc pins_text {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    join $pins " "
}

# Connects the gates of a change in order. Each gate is: function, spare
# kind, place, output net, inputs. An input names a tap (NAME_n for its
# complement), the output of a gate above, or a net given in nets by a name
# that starts with @. Places is a dict of name to point.
proc connect_gates {gates places nets} {
    foreach {function kind place output inputs} $gates {
        lassign [dict get $places $place] x y
        set gate [nearest_spare $kind $x $y]
        set net [odb::dbNet_create $::block $output]
        dict set nets $output $net
        reconnect [$gate findITerm Y] $net
        foreach {pin source} $inputs {
            if {[dict exists $nets $source]} {
                set input_net [dict get $nets $source]
            } else {
                lassign [pin_xy [$gate findITerm $pin]] pin_x pin_y
                set input_net [tap_net $source $pin_x $pin_y]
            }
            reconnect [$gate findITerm $pin] $input_net
        }
        dict lappend ::uses [$gate getName] $function
        puts "eco: [$gate getName] $function: [pins_text $gate]"
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Paths through the new nets
# ------------------------------------------------------------------------------

# Worst setup at the slow corner and hold at the fast one through a net
proc through {net side scene} {
    with_output_to_variable text {
        report_checks -through [get_nets $net] -path_delay $side -scene $scene -format end
    }
    if {![regexp -line {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text -> slack]} {
        error "no path through $net"
    }
    return $slack
}

proc through_record {nets} {
    set lines {}
    foreach net $nets {
        set line [format "%-16s setup slow %7.1f, hold fast %6.1f ps" $net [through $net max slow] [through $net min fast]]
        puts "eco: $line"
        lappend lines $line
    }
    return $lines
}
