# ==============================================================================
# eco_c_arm.tcl
# C stepping: ring node arms only after ring_rst_n
# ==============================================================================

source [file join [file dirname [info script]] eco_c_common.tcl]

expr {srand(25)}

# ------------------------------------------------------------------------------
# Arming term of armed
# ------------------------------------------------------------------------------

# armed is set while the synchronized request is low. The input of armed's D
# gate that carries the request alone is the one pin that moves.
find_taps [dict create request [value u_ring.u_request_sync.q]] \
    [dict create request {u_ring.u_request_sync.q}]

set armed [register u_ring.armed]
set armed_gate [[[$armed findITerm D] getNet] getFirstOutput]
if {$armed_gate eq "NULL"} {
    error "armed's D pin has no driver"
}
set armed_gate [$armed_gate getInst]
set arm_pins {}
set inverted_pins {}
foreach iterm [$armed_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[$iterm getNet] in [dict get $tap_nets request]} {
        lappend arm_pins $iterm
    } elseif {[$iterm getNet] in [dict get $tap_nets request_n]} {
        lappend inverted_pins $iterm
    }
}
# The change ORs the request in true polarity with ring_rst_n low, or ANDs
# its complement with ring_rst_n high, whichever the gate takes. The 1 GHz
# grade's synthesis of the mended ring node gives the complement.
if {[llength $arm_pins] + [llength $inverted_pins] != 1} {
    error "[$armed_gate getName] takes the request on [llength $arm_pins] pins and its complement on\
           [llength $inverted_pins], expected one pin"
}
set arm_inverted [expr {[llength $inverted_pins] == 1}]
set arm_pin [lindex [concat $arm_pins $inverted_pins] 0]
puts "eco: arming term [$armed_gate getName] [[$arm_pin getMTerm] getName]=[[$arm_pin getNet] getName]\
      ([expr {$arm_inverted ? {complement} : {true}}])"

# ------------------------------------------------------------------------------
# ring_rst_n after its port buffer
# ------------------------------------------------------------------------------

set port_net [[$block findBTerm ring_rst_n] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
    error "ring_rst_n has [llength $port_loads] loads, expected its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set reset_net [[$port_buffer findITerm Y] getNet]
if {[[[register u_reset_ring.stage] findITerm D] getNet] ne $reset_net} {
    error "[$reset_net getName] from [$port_buffer getName] does not feed u_reset_ring.stage"
}

# ------------------------------------------------------------------------------
# Synchronizer cluster
# ------------------------------------------------------------------------------

# A net reaches a scan output port through hold buffers alone
proc reaches_port {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            if {[reaches_port [[[$iterm getInst] findITerm Y] getNet]]} {
                return 1
            }
        }
    }
    return 0
}

# Both flops of the nearest cluster whose flops are free. Sign-off's crossing
# check refuses a chain that ends on a synchronizer's first stage, so a
# cluster whose first flop is last on its chain is passed over.
lassign [pin_xy [$armed findITerm D]] armed_x armed_y
set first ""
set best_distance 1e18
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop0$} [$inst getName] -> cluster]} {
        continue
    }
    set second_inst [$block findInst ${cluster}_flop1]
    if {$second_inst eq "NULL" || ![spare_free $inst] || ![spare_free $second_inst]} {
        continue
    }
    if {[reaches_port [[$inst findITerm QN] getNet]]} {
        puts "eco: $cluster passed over, its flop0 ends a scan chain"
        continue
    }
    # Both stages must hang on one clock leaf, because across two leaves the
    # second stage's hold rests on their skew.
    if {[[$inst findITerm CLK] getNet] ne [[$second_inst findITerm CLK] getNet]} {
        puts "eco: $cluster passed over, its flops are on two clock leaves"
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $armed_x) + abs(([$box yMin] + [$box yMax]) / 2 - $armed_y)}]
    if {$distance < $best_distance} {
        set first $inst
        set second $second_inst
        set best_distance $distance
    }
}
if {$first eq ""} {
    error "no spare cluster with both flops free"
}
puts [format "eco: synchronizer on %s and %s, %.1f um from armed" [$first getName] [$second getName] \
          [expr {$best_distance / double($dbu)}]]

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

start_route

# The second flop takes the first one's QN, so it holds the complement of
# the RTL's second stage and its own QN is the synchronized ring_rst_n.
reconnect [$first findITerm D] $reset_net
dict lappend uses [$first getName] "ring_rst_n synchronizer first stage, QN on its scan chain"
set first_net [[$first findITerm QN] getNet]
reconnect [$second findITerm D] $first_net
dict lappend uses [$second getName] "ring_rst_n synchronizer second stage, QN on its scan chain"
puts "eco: [$first getName] D=[$reset_net getName], [$second getName] D=[$first_net getName]"

lassign [pin_xy $arm_pin] arm_x arm_y
if {$arm_inverted} {
    set gates {
        "arming only while the request is low and ring_rst_n high" ao22 armed arm_held {A1 request_n A2 @ring_reset}
    }
} else {
    set gates {
        "arming held while the request is high or ring_rst_n low" nand2 armed arm_held {A request_n B @ring_reset}
    }
}
set made_nets [connect_gates $gates [dict create armed [list $arm_x $arm_y]] \
                   [dict create @ring_reset [[$second findITerm QN] getNet]]]
reconnect $arm_pin [dict get $made_nets arm_held]
puts "eco: [$armed_gate getName] [[$arm_pin getMTerm] getName]=arm_held"

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"
lappend record {*}[through_record [list [$first_net getName] arm_held]]

# The port's paths carry no hold check.
set line [format "%-16s setup slow %7.1f ps" [$reset_net getName] [through [$reset_net getName] max slow]]
puts "eco: $line"
lappend record $line

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
