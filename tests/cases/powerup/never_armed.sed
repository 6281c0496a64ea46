# Clk side that never sees ring_rst_n high, so it never arms
s/\.d     (ring_rst_pin_n)/.d     (1'b0)/
