# ==============================================================================
# eco_c_id.tcl
# C stepping: ID stepping field reads 2, or 0x6 in the 1 GHz grade's C
# ==============================================================================

source [file join [file dirname [info script]] eco_c_common.tcl]

expr {srand(2)}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# ID is constant, so the address 0x00 decode is held on half the vectors to
# be seen at all.
hold_address 0x00

set address 0
set address_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
    set address [expr {$bit == 0 ? ~[value "u_ring.access_addr\[0\]"] : $address & ~[value "u_ring.access_addr\[$bit\]"]}]
    lappend address_registers "u_ring.access_addr\[$bit\]"
}
set made_registers {u_ring.accessing u_ring.armed u_frame.run}

find_taps [dict create \
               address [expr {$address & $mask}] \
               made    [expr {[value u_ring.accessing] & [value u_ring.armed] & [value u_frame.run]}]] \
    [dict create address $address_registers made $made_registers]

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Place of each ID term
# ------------------------------------------------------------------------------

# Bits of the stepping field to set, bit 1 alone in C
set id_bits [expr {[info exists ::env(ECO_ID_BITS)] ? $::env(ECO_ID_BITS) : 1}]
foreach bit $id_bits {
    if {![string is integer -strict $bit] || $bit < 0 || $bit > 3} {
        error "ECO_ID_BITS names $bit, which is not a bit of the stepping field"
    }
}
set made_value [expr {[value u_ring.accessing] & [value u_ring.armed] & [value u_frame.run]}]
set id_term [expr {$address & $made_value & $mask}]

# Each ID term ORs in at the answer's D pin, as in C, where the pin's paths
# leave room for an AO22 in series (about 60 ps at SS, taken as 80). In the
# grade they leave too little. There the D gate is an OAI22 whose one factor
# ORs the hold value with the made term, and the AO22 replaces that factor
# by "made ? address_n : hold", off the read data's path. The vectors must
# show D as its old value OR the ID term either way.
set series_cost 80.0
set worst_setup [worst_slack -max -scene slow]
set id_places [dict create]
foreach bit $id_bits {
    set d_pin [[register "u_ring.answer_data\[$bit\]"] findITerm D]
    set d_net [$d_pin getNet]
    set d_slack [through [$d_net getName] max slow]
    if {$d_slack - $series_cost >= $worst_setup} {
        dict set id_places $bit [list series $d_pin]
        continue
    }
    set gate [[$d_net getFirstOutput] getInst]
    set master [[$gate getMaster] getName]

    # An AND-OR gate whose product term is the hold term (the register's own
    # value while no access is made) takes the ID term in that product: each
    # of its pins moves to "made ? address : hold", an AOI22 of the address
    # decode's and the register's complements, off the read data's path.
    if {[string match AO*x* $master]} {
        set hold_value [expr {[value "u_ring.answer_data\[$bit\]"] & ~$made_value & $mask}]
        set products [dict create]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend products [string index [[$iterm getMTerm] getName] 0] $iterm
            }
        }
        set hold_pins {}
        dict for {letter pins} $products {
            set product $mask
            foreach pin $pins {
                set product [expr {$product & [net_value [$pin getNet]]}]
            }
            if {$product == $hold_value} {
                set hold_pins $pins
            }
        }
        set hold_net ""
        foreach pin $hold_pins {
            if {[net_value [$pin getNet]] == [value "u_ring.answer_data\[$bit\]"]} {
                set hold_net [$pin getNet]
            }
        }
        if {$hold_net eq ""} {
            error "answer_data\[$bit\]: D has [format %.1f $d_slack] ps and [$gate getName] has no hold term"
        }
        set term [expr {($made_value & $address) | ($hold_value)}]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set in([[$iterm getMTerm] getName]) [expr {$iterm in $hold_pins ? $term : [net_value [$iterm getNet]]}]
            }
        }
        if {[expr "([pin_function $master Y]) & \$::mask"] != ([net_value $d_net] | $id_term)} {
            error "answer_data\[$bit\]: the hold term of [$gate getName] does not give the ID term on the vectors"
        }
        puts [format "eco: ID bit %d on the hold term of %s (%s), D pin %.1f ps" $bit [$gate getName] \
                  [join [lmap pin $hold_pins {[$pin getMTerm] getName}] {, }] $d_slack]
        dict set id_places $bit [list product [lindex $hold_pins 0] $hold_net $hold_pins]
        continue
    }
    if {![string match OAI22x* $master]} {
        error "answer_data\[$bit\]: D has [format %.1f $d_slack] ps and its gate [$gate getName] is no OAI22 or AND-OR"
    }
    set hold_side {}
    foreach factor {{A1 A2} {B1 B2}} {
        lassign $factor first second
        set first_net [[$gate findITerm $first] getNet]
        set second_net [[$gate findITerm $second] getNet]
        if {$first_net in [dict get $tap_nets made]} {
            set hold_side [list $first $second [net_value $second_net]]
        } elseif {$second_net in [dict get $tap_nets made]} {
            set hold_side [list $second $first [net_value $first_net]]
        } else {
            continue
        }
        lassign $hold_side made_pin hold_pin hold_value
        set factor_value [expr {($made_value & ~$address) | (~$made_value & $hold_value)}]
        foreach pin {A1 A2 B1 B2} {
            set in($pin) [expr {$pin in $factor ? $factor_value : [net_value [[$gate findITerm $pin] getNet]]}]
        }
        set code [pin_function [[$gate getMaster] getName] Y]
        if {[expr "($code) & \$::mask"] != ([net_value $d_net] | $id_term)} {
            error "answer_data\[$bit\]: the factor $factor of [$gate getName] does not give the ID term on the vectors"
        }
        break
    }
    if {$hold_side eq ""} {
        error "answer_data\[$bit\]: [$gate getName] takes the made term on neither factor"
    }
    puts [format "eco: ID bit %d on the hold factor of %s (%s made, %s hold), D pin %.1f ps" $bit \
              [$gate getName] $made_pin $hold_pin $d_slack]
    dict set id_places $bit [list factor [$gate findITerm $made_pin] [$gate findITerm $hold_pin]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

start_route

# Each bit set in the stepping field loads its ID bit through a new AO22
# while an access to 0x00 is made, and the old logic stays on the B inputs.
# The old logic gives 0 at 0x00, since A, B and the grade read 0 in the
# stepping field. Bit 1's new net keeps the name id_answer that C's release
# gave it.
set id_nets {}
foreach bit $id_bits {
    set id_net [expr {$bit == 1 ? "id_answer" : "id_answer_$bit"}]
    lassign [dict get $id_places $bit] kind target hold_pin hold_pins
    lassign [pin_xy $target] answer_x answer_y
    if {$kind eq "series"} {
        set inputs {A1 address A2 made B1 @answer B2 @answer}
        set function "ID bit $bit into the answer at address 0x00"
        set answer_net [$target getNet]
    } elseif {$kind eq "product"} {
        set inputs {A1 made A2 address_n B1 made_n B2 @answer}
        set function "ID bit $bit into the hold term of the answer's D gate"
        set answer_net [[[register "u_ring.answer_data\[$bit\]"] findITerm QN] getNet]
    } else {
        set inputs {A1 made A2 address_n B1 made_n B2 @answer}
        set function "ID bit $bit into the hold factor of the answer's D gate"
        set answer_net [$hold_pin getNet]
    }
    set gates [list $function [expr {$kind eq "product" ? "aoi22" : "ao22"}] answer $id_net $inputs]
    set made_nets [connect_gates $gates [dict create answer [list $answer_x $answer_y]] \
                       [dict create @answer $answer_net]]
    if {$kind eq "product"} {
        foreach pin $hold_pins {
            reconnect $pin [dict get $made_nets $id_net]
        }
    } else {
        reconnect $target [dict get $made_nets $id_net]
    }
    if {$kind eq "factor"} {
        reconnect $hold_pin [dict get $made_nets $id_net]
    }
    puts "eco: [[$target getInst] getName] [[$target getMTerm] getName]=$id_net"
    lappend id_nets $id_net
}

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"
lappend record {*}[through_record $id_nets]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
