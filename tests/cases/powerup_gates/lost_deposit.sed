# ==============================================================================
# lost_deposit.sed
# Register include whose ring state deposit is gone
# ==============================================================================

/^task automatic deposit_u_ring_ring_state(/,/^endtask/{
  /^  .*= ~value\[/d
}
