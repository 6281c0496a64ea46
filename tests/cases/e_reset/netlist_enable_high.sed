# The gate of column 0, row 1 enabled in every cycle
/u_column_0\.g_row\[1\]\.u_sram\.u_gate\.u_icg /,/\.SE(/s/\.ENA([^)]*)/.ENA(1'b1)/
