# ==============================================================================
# almach_csw_e.limits.toml  --  ALMACH-CSW low-power E stepping limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 47,000 placed cells, because synthesis
# settings alone move the count by half
cells = 94000

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Ingress and flow control, west edge
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = "grant*"
modes     = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "mem_full*"
modes     = ["func"]
output_ns = [0.0, 0.650]

# Egress, east edge
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = "stop*"
modes    = ["func"]
input_ns = [0.0, 0.600]

# Register ring, north in and south out
[[timing.port]]
name     = "ring_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256   = 3.0
macro_mw.fakeregfile_64x64 = 1.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Fewest cells per microsecond sent by any output in the sustained workload
[[goal]]
figure = "bench_port_mcells_per_s"
min    = 100.0

# First beat in to first beat out, empty queue and idle output
[[goal]]
figure = "bench_latency_cycles"
max    = 24

# The compact outline of 169.128 x 201.96 um, so that the slice takes the
# place of the D stepping
[[goal]]
figure = "die_area_um2"
max    = 34158

# Power recovery: at most 50.0 mW at SS in the workload window in which
# every output sends a cell every frame, against 60.10 mW of the D stepping
[[goal]]
figure = "power_mw"
max    = 50.0
