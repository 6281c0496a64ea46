# ==============================================================================
# renamed_stage.sed
# Netlist with the request synchronizer's first stage renamed
# ==============================================================================

s/u_ring\.u_request_sync\.meta/u_ring.u_request_sync.first/g
