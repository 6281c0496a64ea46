# no_arm.sed -- clk side arms whatever ring_rst_n is, as in B
s/if (!request_synced && ring_reset_synced_n) begin/if (!request_synced) begin/
