# ==============================================================================
# finish.mk
# ECO and final report settings for almach_csw
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold is repaired 8 ps past the limit on the extracted routes. Sign-off
# reads fast-corner hold about 0.6 ps below this stage, and a chip that times
# the block flat finds hold inside it a few ps worse than alone. The ends near
# the limit are scan hops between neighbouring flops, where a buffer costs no
# setup that matters.
export ECO_HOLD_MARGIN      = 8
export ECO_HOLD_CELL        = BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_pre.tcl
