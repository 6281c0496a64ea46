# The test enable of the gate of column 0, row 1 tied low
/u_column_0\.g_row\[1\]\.u_sram\.u_gate\.u_icg /,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/
