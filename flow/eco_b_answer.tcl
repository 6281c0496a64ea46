# ==============================================================================
# eco_b_answer.tcl
# B stepping: ring answer held across a clk reset
# ==============================================================================

source [file join [file dirname [info script]] eco_b_logic.tcl]

expr {srand(8)}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# made is access_made of the RTL.
set made_registers {u_ring.accessing u_ring.armed u_frame.run}
find_taps [dict create \
               acknowledge [value u_ring.acknowledge] \
               request     [value u_ring.u_request_sync.q] \
               accessing   [value u_ring.accessing] \
               not_done    [value u_ring.answer_not_done] \
               made        [expr {[value u_ring.accessing] & [value u_ring.armed] & [value u_frame.run]}]] \
    [dict create \
         acknowledge {u_ring.acknowledge} \
         request     {u_ring.u_request_sync.q} \
         accessing   {u_ring.accessing} \
         not_done    {u_ring.answer_not_done} \
         made        $made_registers]

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# Both flags get a next value without the reset term. The acknowledge is set
# while accessing and kept while the request is high, and the not-done flag
# takes !made while accessing. Their old D logic is left without a load.
set acknowledge_flop [register u_ring.acknowledge]
set not_done_flop    [register u_ring.answer_not_done]
set gates {
    "acknowledge next value without reset" ao22 acknowledge acknowledge_next
        {A1 acknowledge A2 request B1 accessing B2 accessing}
    "not-done flag next value without reset" aoi22 not_done answer_not_done_next
        {A1 not_done_n A2 accessing_n B1 made B2 made}
}
set places [dict create \
                acknowledge [pin_xy [$acknowledge_flop findITerm D]] \
                not_done    [pin_xy [$not_done_flop findITerm D]]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

start_route

set made_nets [connect_gates $gates $places [dict create]]
reconnect [$acknowledge_flop findITerm D] [dict get $made_nets acknowledge_next]
reconnect [$not_done_flop findITerm D] [dict get $made_nets answer_not_done_next]
puts "eco: [$acknowledge_flop getName] D=acknowledge_next, [$not_done_flop getName] D=answer_not_done_next"

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"
lappend record {*}[through_record {acknowledge_next answer_not_done_next}]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
