# ==============================================================================
# almach_csw_func_renamed_port.sdc
# Hand-off constraints of mode func, one port renamed
# ==============================================================================

# A bad input of the constraints check: the hand-off constraints of mode func
# as the hand-off wrote them on the A stepping's final database, with the port
# frame_sync renamed to frame_sync_n in its two input delays.

# Units are ps and fF, as in the standard-cell Liberty.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in this mode: the scan flops take D and the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# clk: ingress and flow control, west edge
# ------------------------------------------------------------------------------

# Budgets on clk count from its arrival at the register clock pin below,
# the one nearest the mean arrival of the block's registers.

set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 500 [get_ports {in_valid* in_soc* in_data*}]
set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports {in_valid* in_soc* in_data*}]

set_output_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 650 [get_ports {grant* mem_full*}]
set_output_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports {grant* mem_full*}]

# ------------------------------------------------------------------------------
# clk: egress and stop, east edge
# ------------------------------------------------------------------------------

set_output_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 450 [get_ports {out_valid* out_soc* out_data*}]
set_output_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports {out_valid* out_soc* out_data*}]

set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 600 [get_ports stop*]
set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports stop*]

# ------------------------------------------------------------------------------
# clk: frame sync and configuration apply, north edge
# ------------------------------------------------------------------------------

set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 500 [get_ports {frame_sync_n cfg_apply}]
set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports {frame_sync_n cfg_apply}]

# ------------------------------------------------------------------------------
# ring_clk: register ring, north in and south out
# ------------------------------------------------------------------------------

# Budgets on ring_clk count from its arrival at the register clock pin below,
# the one nearest the mean arrival of the block's registers.

set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -max 4000 [get_ports ring_in*]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_in*]

set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -max 4000 [get_ports ring_out*]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_out*]

# ------------------------------------------------------------------------------
# Scan chains, north in and south out
# ------------------------------------------------------------------------------

# Chains 0 to 10 hold the clk flops and chain 11 the ring_clk flops. The
# chains carry nothing in this mode, so the clk chains take the ingress and
# egress budgets and the ring_clk chain the ring's.

set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay -clock clk -reference_pin [get_pins {u_egress_4.serial_word[112]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -max 4000 [get_ports {scan_in[11]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_in[11]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -max 4000 [get_ports {scan_out[11]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.packet[10]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_out[11]}]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. The ring handshake crosses through two-stage
# synchronizers with address and data held, so only the skew between bits is
# bounded, to one core period and without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reason as above, from the ring side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, the synchronizers take it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reason as above, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous to both clocks and reach only the D
# pin of the first flop of csw_reset_sync, which samples both edges. Their
# delay to it is bounded to one core period, well inside the four cycles that
# each reset is held, so every edge is seen within one cycle of arriving.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold has no meaning for an asynchronous input. The two stages take the
# metastability, and the second stage's output is timed as a register path.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
