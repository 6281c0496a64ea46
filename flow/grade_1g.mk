# ==============================================================================
# grade_1g.mk
# Layout flow settings of the 1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The constraints read the core period from CSW_CLK_PERIOD, in ps.
export CSW_CLK_PERIOD       = 1000

# A trial builds in a folder of its own when GRADE_DIR names one.
GRADE_DIR                  ?= build/1g
export VERILOG_FILES        = $(FLOW_ROOT)/$(GRADE_DIR)/synth/almach_csw.v
export SYNTH_NETLIST_FILES  = $(FLOW_ROOT)/$(GRADE_DIR)/synth/almach_csw.v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CSW_SYNTH_VT         = RVT LVT

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup is repaired 40 ps past the limit after the tree and on the global
# routes. The 1.0 ns paths from frame_sync into the arbiters met by 5 ps at
# global route and 18 ps routed with A's margins, too close to the sign-off
# timer's spread; with 40 ps they ended 81 ps ahead for 1.2% SLVT.
export CTS_SETUP_MARGIN     = 40
export SETUP_SLACK_MARGIN   = 40

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The pointer SRAM's 1.25 mW enters the grid through the two core M5 straps
# that cross it, which gave 2.60% of static drop at its pins. M5 straps of
# its own at 1.08 um brought that to 1.89%, below A's 2.08%.
export CSW_POINTER_STRAP_PITCH = 1.08
