# ==============================================================================
# grade_1g.mk
# Layout flow settings of the 1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The constraints read the core period from CSW_CLK_PERIOD, in ps.
export CSW_CLK_PERIOD       = 1000

export VERILOG_FILES        = $(FLOW_ROOT)/build/1g/synth/almach_csw.v
export SYNTH_NETLIST_FILES  = $(FLOW_ROOT)/build/1g/synth/almach_csw.v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CSW_SYNTH_VT         = RVT LVT
