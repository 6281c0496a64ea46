# ==============================================================================
# grade_d.mk
# Layout flow settings of the compact D stepping
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

GRADE_DIR                  ?= build/d
export VERILOG_FILES        = $(FLOW_ROOT)/$(GRADE_DIR)/synth/almach_csw.v
export SYNTH_NETLIST_FILES  = $(FLOW_ROOT)/$(GRADE_DIR)/synth/almach_csw.v

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The largest core of whole sites and rows at 1.2:1 whose die stays within
# the area goal (specification, Section 19.2)
export FROZEN_CORE          = 166.536 199.8

# Rows on the M4 track grid with even gaps, and a channel that keeps A's
# cell density, the strips sharing the rest by their cell area
export CSW_ROW_GAPS         = even
export CSW_STRIP_SHARES     = 32 47 21

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The pointer SRAM gets M5 straps of its own, as in the 1 GHz grade
export CSW_POINTER_STRAP_PITCH = 1.08
