# ==============================================================================
# config.mk
# Layout flow settings for almach_csw
# ==============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME          = almach_csw
export DESIGN_NICKNAME      = almach_csw
export PLATFORM             = asap7

export VERILOG_FILES        = $(FLOW_ROOT)/build/synth/almach_csw.v
export SYNTH_NETLIST_FILES  = $(FLOW_ROOT)/build/synth/almach_csw.v
export SDC_FILE             = $(FLOW_ROOT)/constraints/almach_csw_func.sdc

# Slow corner only up to placement. RVT comes first, so flops, clock buffers,
# taps and ties are RVT, and SLVT is there for repair alone.
export CORNER               = WC
export ASAP7_USE_VT         = RVT LVT SLVT

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY      = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is derived in the floorplan hook from the synthesized area.
export CORE_TARGET_UTIL     = 0.46
export CORE_ASPECT          = 1.2

export PRE_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL        = $(FLOW_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_ROOT)/flow/macro_place.tcl
export PDN_TCL              = $(FLOW_ROOT)/flow/pdn.tcl

export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export REMOVE_ABC_BUFFERS   = 0

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl

# Port buffers in LVT, since SLVT is for repair alone
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx4_ASAP7_75t_L

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
