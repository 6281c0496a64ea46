# ==============================================================================
# almach_csw_e.toml
# Sign-off configuration of the low-power E stepping
# ==============================================================================

# E is D's function in D's outline, with each cell SRAM clocked through a
# gate of its own. Its budgets, power, macros and inserted logic are D's and
# change with them.
include = "signoff/almach_csw_e.limits.toml"
design  = "build/e/design.json"

[files]
synth = "build/e/synth/almach_csw.v"
def   = "build/e/final/almach_csw.def"
gds   = "build/e/final/almach_csw.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/almach_csw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/almach_csw_shift.sdc"]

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

# The clk side's ring_rst_n synchronizer is a csw_sync in the ring node's RTL.
# The entry comes ahead of the reset entry, which would otherwise take every
# crossing from the port. Its MTBF estimate is given in the specification,
# Section 19.
[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset_sync.meta"]
reason = "ring_rst_n sampled by the two clk flops of u_ring.u_ring_reset_sync before the ring node's clk side arms, as in C"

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
reason = "Held inactive by the tester while the chains shift. The reset synchronizers are on no chain and have no bypass, and the pair that samples ring_rst_n into clk shifts with its chain"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# Goals of E
# ------------------------------------------------------------------------------

# The block's share of the static drop, held to D's, so that E takes D's
# place on a chip grid built for D (specification, Section 20)
[[goal]]
figure = "ir_drop_pct"
max    = 1.72
