# ==============================================================================
# eco_c_id.tcl
# C stepping: ID stepping field reads 2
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
# Connections
# ------------------------------------------------------------------------------

start_route

# answer_data[1] loads ID bit 1 through the new AO22 while an access to
# 0x00 is made, and its old D logic stays on the B inputs. The old logic
# gives 0 at 0x00, since A and B read 0 in the stepping field.
set answer [register "u_ring.answer_data\[1\]"]
set answer_net [[$answer findITerm D] getNet]
lassign [pin_xy [$answer findITerm D]] answer_x answer_y
set gates {
    "ID bit 1 into the answer at address 0x00" ao22 answer id_answer {A1 address A2 made B1 @answer B2 @answer}
}
set made_nets [connect_gates $gates [dict create answer [list $answer_x $answer_y]] \
                   [dict create @answer $answer_net]]
reconnect [$answer findITerm D] [dict get $made_nets id_answer]
puts "eco: [$answer getName] D=id_answer"

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"
lappend record {*}[through_record {id_answer}]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
