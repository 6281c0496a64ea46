# ==============================================================================
# grade_e.mk
# Layout flow settings of the low-power E stepping
# ==============================================================================

# D's floorplan, pins, grid and straps
include $(dir $(lastword $(MAKEFILE_LIST)))grade_d.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

GRADE_DIR                  := build/e
export VERILOG_FILES        = $(FLOW_ROOT)/$(GRADE_DIR)/synth/almach_csw.v
export SYNTH_NETLIST_FILES  = $(FLOW_ROOT)/$(GRADE_DIR)/synth/almach_csw.v
