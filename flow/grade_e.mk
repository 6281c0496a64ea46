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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each cell SRAM's clock gate is fixed beside the SRAM's clock pin
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/sram_gate_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each cell SRAM is clocked through its own gate, which the tree hooks feed
# from an early tap in place of the SRAM pin
export CSW_SRAM_GATES       = 1
