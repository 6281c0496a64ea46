# ==============================================================================
# almach_csw_1g_c.toml
# Sign-off configuration of the 1 GHz grade's C stepping
# ==============================================================================

# The grade's C is the grade's routed database with C's two changes made
# again on it, so it keeps the grade's limits. Modes, budgets, power, macros
# and inserted logic are the grade's, and the crossings add the ring_rst_n
# synchronizer on the clk side, as in C.
include = "signoff/almach_csw_1g.limits.toml"
design  = "build/1g_c/design.json"

[files]
synth = "build/1g_c/synth/almach_csw.v"
def   = "build/1g_c_final/almach_csw.def"
gds   = "build/1g_c_final/almach_csw.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Both modes read the grade's core period, which also bounds the crossings
[[mode]]
name = "func"
sdc  = ["constraints/almach_csw_func.sdc"]
vars = { CSW_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/almach_csw_shift.sdc"]
vars = { CSW_CLK_PERIOD = "1000" }

# ------------------------------------------------------------------------------
# Port budgets beyond the locked limits
# ------------------------------------------------------------------------------

# Frame sync and configuration apply, north edge
[[timing.port]]
name     = "frame_sync"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "cfg_apply"
modes    = ["func"]
input_ns = [0.0, 0.500]

# Scan ports in func take the ingress and egress budgets, and chain 11 the
# ring's
[[timing.port]]
name     = "scan_in[11]"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out[11]"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.450]

# Mode shift keeps the functional budgets and gives the chains 4 ns
[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "stop*"
modes    = ["shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name     = "frame_sync"
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "cfg_apply"
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "grant*"
modes     = ["shift"]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "mem_full*"
modes     = ["shift"]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The block's supply pins are the chip grid's M9 straps over it, so the drop
# is fed over those straps, as the chip's own analysis hands it down, and no
# source points are given. The slow corner gives the larger share of the
# supply, because the macros' fixed power draws the most current at 0.63 V
# (2.07% against 1.69% at the typical corner). Power is taken over the
# workload's window in which every output sends a cell every frame.
[power]
mode     = "func"
corner   = "SS"
workload = "test=b_workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clk side's ring_rst_n synchronizer is the spare pair that the arming
# change takes, so its first stage keeps the spare's name. The entry comes
# ahead of the reset entry, which would otherwise take every crossing from
# the port.
#
# The MTBF is estimated as for C. The resolution time is the 823.2 ps of
# setup slack at SS from the first stage to the second on the final netlist
# (make mtbf, R-030), tau 24 ps and T0 40 ps from the kit's SS Liberty, and
# ring_rst_n is taken to change every 40 ns (25 MHz).
[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["spare_076_flop0"]
reason = "ring_rst_n sampled by two clk flops of spare cluster 076 before the ring node's clk side arms. Estimated MTBF at 1 GHz about 25 years, exp(823 ps / 24 ps) / (40 ps x 1 GHz x 25 MHz), with tau 24 ps and T0 40 ps taken from the kit's SS Liberty and 25 MHz of ring_rst_n edges assumed. An estimate, not a measurement"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "Four-phase ring handshake, each direction through a two-stage csw_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.packet", "u_ring.answer_data", "u_ring.answer_not_done"]
reason = "Address, write flag and data held while the request is high, read data and not done held while the acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "Both edges sampled by the two plain flops of csw_reset_sync, so each domain enters and leaves reset at an edge of its own clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "Held inactive by the tester while the chains shift. The reset synchronizers are on no chain and have no bypass, and the spare pair that samples ring_rst_n into clk shifts with its chain"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# Frozen against the grade
# ------------------------------------------------------------------------------

# Nothing below M1 may change from the grade, whose database the changes were
# made on. Every cell of the grade's final layout keeps its place and master,
# fill included, and the pins and outline stay as the grade's.
[frozen]
start  = "build/1g/final/almach_csw.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "The grade's C stepping is a metal-only change of the grade's routed database"

# ------------------------------------------------------------------------------
# Goals of the grade's C stepping
# ------------------------------------------------------------------------------

# The changes use spares already placed in the grade, so no cell is added,
# removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Slack, power and drop are held to the grade's own sign-off figures. The
# limits bound slack at 0 and power at the grade's budget, so these are
# tighter. Each bound is the grade's figure cut at the last digit that
# sign-off prints, toward the grade's side.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0703

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0220

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0068

[[goal]]
figure = "power_mw"
max    = 75.08

[[goal]]
figure = "ir_drop_pct"
max    = 1.9318

# Recorded only
[[goal]]
figure = "nets_rerouted"
