# ==============================================================================
# eco_b_logic.tcl
# Cone walks and load moves of a B logic change
# ==============================================================================

source [file join [file dirname [info script]] eco_c_common.tcl]

# ------------------------------------------------------------------------------
# Cells and cones
# ------------------------------------------------------------------------------

# A cell is logic when every output has a Liberty function over its inputs.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [pin_function [$master getName] [[$iterm getMTerm] getName]] eq ""} {
            return 0
        }
    }
    return 1
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# A net reads only the named registers and input ports through logic. The
# answer is kept for each net, so one script asks with one list alone.
proc reads_within {net allowed} {
    set name [$net getName]
    if {[info exists ::within($name)]} {
        return $::within($name)
    }
    set pending [list $net]
    set seen [dict create]
    set result 1
    while {$result && [llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            set result [expr {[llength $ports] > 0 && [lindex $ports 0] in $allowed}]
            continue
        }
        set inst [$driver getInst]
        if {![is_logic $inst]} {
            set result [expr {[register_name $inst] in $allowed}]
            continue
        }
        lappend pending {*}[input_nets $inst]
    }
    set ::within($name) $result
}

# Registers that a net reaches through logic, by RTL name, where the walk
# stops at the nets named in stops
proc forward_registers {net {stops {}}} {
    set registers [dict create]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[$net getName] in $stops} {
            continue
        }
        foreach bterm [$net getBTerms] {
            dict set registers "port [$bterm getName]" 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_logic $inst]} {
                lappend pending {*}[output_nets $inst]
            } else {
                dict set registers [register_name $inst] 1
            }
        }
    }
    dict keys $registers
}

# The input pins of a net whose loads reach only the owned registers, other
# than through the nets named in stops. A load that reaches them and others
# as well cannot be moved alone, so it stops the change.
proc own_loads {net owned {stops {}}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_logic $inst]} {
            set reached {}
            foreach output [output_nets $inst] {
                lappend reached {*}[forward_registers $output $stops]
            }
            set reached [lsort -unique $reached]
        } else {
            set reached [list [register_name $inst]]
        }
        set inside 0
        foreach name $reached {
            if {$name in $owned} {
                incr inside
            }
        }
        if {$inside == 0} {
            continue
        }
        if {$inside != [llength $reached]} {
            error "[$inst getName] on [$net getName] reaches [join $reached {, }], not only the changed registers"
        }
        lappend pins $iterm
    }
    return $pins
}

# Moves pins to a new net and lists them
proc move_loads {pins net} {
    foreach pin $pins {
        reconnect $pin $net
    }
    lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}
}

# Centre of a list of pins
proc pins_centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}
