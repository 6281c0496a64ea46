# ==============================================================================
# almach_csw_1g.toml
# Sign-off configuration of the 1 GHz grade
# ==============================================================================

# The grade is a new layout of the B stepping's function at 1.0 ns. Its
# budgets, power, macros, crossings and inserted logic are those of
# almach_csw.toml and change with them.
include = "signoff/almach_csw_1g.limits.toml"
design  = "build/1g/design.json"

[files]
synth = "build/1g/synth/almach_csw.v"
def   = "build/1g/final/almach_csw.def"
gds   = "build/1g/final/almach_csw.gds"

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
reason = "Held inactive by the tester while the chains shift; the synchronizers are not on a chain and have no bypass"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# Frozen against A
# ------------------------------------------------------------------------------

# The grade takes the place of the 800 MHz grade on the chip, so its pins, pin
# order and outline are A's. Cells and wires are its own.
[frozen]
start  = "build/final/almach_csw.def"
keep   = ["pins", "pin_order", "outline"]
reason = "The grades are drop-in replacements of each other"
