# North-west cell SRAM in R0, its pins facing the west strip
/^ *- u_column_0\.g_row\\\[0\\\]\.u_sram\.u_ram fakeram7_64x256 / s/) FN ;/) N ;/
