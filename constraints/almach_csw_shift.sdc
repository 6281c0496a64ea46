# ==============================================================================
# almach_csw_shift.sdc
# Scan shift mode constraints, 100 MHz on both clocks
# ==============================================================================

# Units are ps and fF, as in the standard-cell Liberty.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period of the speed grade, in ps. The 800 MHz grade takes the
# default, and the 1 GHz grade sets CSW_CLK_PERIOD to 1000.
set clk_period 1250
if {[info exists ::env(CSW_CLK_PERIOD)]} {
    set clk_period $::env(CSW_CLK_PERIOD)
}

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# The flow reads this file again once the tree is built, with clock_tree_built
# set, so that port budgets count from the propagated arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift is on in this mode: every scan flop takes SI and every clock gate is
# held open by its test enable. OpenROAD's own timer passes no clock through
# an ICG whose SE is held at 1, so its check_setup lists the gated registers
# as unconstrained here; sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: ingress and flow control, west edge
# ------------------------------------------------------------------------------

set clk_ports [at_mean_arrival clk]

set_input_delay  {*}$clk_ports -max 500 [get_ports {in_valid* in_soc* in_data*}]
set_input_delay  {*}$clk_ports -min 0   [get_ports {in_valid* in_soc* in_data*}]

set_output_delay {*}$clk_ports -max 650 [get_ports {grant* mem_full*}]
set_output_delay {*}$clk_ports -min 0   [get_ports {grant* mem_full*}]

# ------------------------------------------------------------------------------
# clk: egress and stop, east edge
# ------------------------------------------------------------------------------

set_output_delay {*}$clk_ports -max 450 [get_ports {out_valid* out_soc* out_data*}]
set_output_delay {*}$clk_ports -min 0   [get_ports {out_valid* out_soc* out_data*}]

set_input_delay  {*}$clk_ports -max 600 [get_ports stop*]
set_input_delay  {*}$clk_ports -min 0   [get_ports stop*]

# ------------------------------------------------------------------------------
# clk: frame sync and configuration apply, north edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$clk_ports -max 500 [get_ports {frame_sync cfg_apply}]
set_input_delay  {*}$clk_ports -min 0   [get_ports {frame_sync cfg_apply}]

# ------------------------------------------------------------------------------
# ring_clk: register ring, north in and south out
# ------------------------------------------------------------------------------

set ring_ports [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_ports -max 4000 [get_ports ring_in*]
set_input_delay  {*}$ring_ports -min 0    [get_ports ring_in*]

set_output_delay {*}$ring_ports -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_ports -min 0    [get_ports ring_out*]

# ------------------------------------------------------------------------------
# Scan chains, north in and south out
# ------------------------------------------------------------------------------

# Chains 0 to 10 hold the clk flops and chain 11 the ring_clk flops.
set clk_scan_in  {}
set clk_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_ports  -max 4000 [get_ports $clk_scan_in]
set_input_delay  {*}$clk_ports  -min 0    [get_ports $clk_scan_in]
set_output_delay {*}$clk_ports  -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_ports  -min 0    [get_ports $clk_scan_out]

set_input_delay  {*}$ring_ports -max 4000 [get_ports {scan_in[11]}]
set_input_delay  {*}$ring_ports -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$ring_ports -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_ports -min 0    [get_ports {scan_out[11]}]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. The ring handshake crosses through two-stage
# synchronizers with address and data held, so only the skew between bits is
# bounded, to one core period and without clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
# Same reason as above, from the ring side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, the synchronizers take it.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
# Same reason as above, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous to both clocks and reach only the D
# pin of the first flop of csw_reset_sync, which samples both edges. Their
# delay to it is bounded to one core period, well inside the four cycles that
# each reset is held, so every edge is seen within one cycle of arriving.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold has no meaning for an asynchronous input. The two stages take the
# metastability, and the second stage's output is timed as a register path.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
