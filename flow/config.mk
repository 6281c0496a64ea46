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

# The outline is derived in the floorplan hook from the synthesized area,
# and the core is held at the size frozen with the RTL.
export CORE_TARGET_UTIL     = 0.46
export CORE_ASPECT          = 1.2
export FROZEN_CORE          = 186.516 223.83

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

# Port buffers in LVT, since SLVT is for repair alone. Timed placement can
# drop one, which the hook before repair puts back.
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx4_ASAP7_75t_L
export PRE_RESIZE_TCL       = $(FLOW_ROOT)/flow/port_buffers.tcl

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ------------------------------------------------------------------------------
# Corners from the clock tree on
# ------------------------------------------------------------------------------

# Steps from the tree on time hold at the fast corner as well. The SRAMs
# have a typical view only, which stands in at both corners.
ifneq ($(filter do-4% do-5% do-6% do-gds%,$(MAKECMDGOALS))$(filter 4_% 5_% 6_% 7_%,$(RUN_LOG_NAME_STEM)),)
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL          = $(FLOW_ROOT)/flow/clock_tree_pre.tcl
export POST_CTS_TCL         = $(FLOW_ROOT)/flow/clock_tree_post.tcl
export CLOCK_TREE_SDC       = $(FLOW_ROOT)/constraints/almach_csw_func.sdc

# LVT buffers keep the insertion delay, and with it the derated part of every
# clock path, short. The skew bound keeps the port registers near the mean
# arrival that the port budgets count from.
export CTS_ARGS             = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                              -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_slew 70
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired 5 ps past the limit here, on estimated wires. A 15 ps
# margin took 4,455 buffers for 518 ends that missed, since most register
# pairs meet hold at the fast corner by 0 to 15 ps.
export CTS_SETUP_MARGIN     = 5
export CTS_HOLD_MARGIN      = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route_pre.tcl
# Hold is repaired to the limit on the global routes, with a margin just
# under 0 so that ends which meet narrowly get no padding. With 5 ps in hand,
# 168 ends that missed took 1,622 buffers and with 0, 54 ends took 1,423,
# which crowded the SRAM pin edges. What the extracted wires still show is
# left to the ECO stage.
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN    = -0.5

# ECO and final report settings, which the steps up to routing never read
include $(FLOW_ROOT)/flow/finish.mk

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A faster grade of the same block changes settings above in a file of its
# own and builds in a folder of its own.
ifneq ($(GRADE),)
include $(FLOW_ROOT)/flow/grade_$(GRADE).mk
endif
