# ==============================================================================
# finish.mk
# ECO and final report settings for almach_csw
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold is repaired 2 ps past the limit on the extracted routes, for the
# difference between this extraction and the sign-off's.
export ECO_HOLD_MARGIN      = 2
export ECO_HOLD_CELL        = BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_pre.tcl
