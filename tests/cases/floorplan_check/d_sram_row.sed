# Cell SRAM row 1 half an M4 track north, off the track grid
/^ *- u_column_[01]\.g_row\\\[1\\\]\.u_sram\.u_ram fakeram7_64x256 / s/( \([0-9]*\) 103104 )/( \1 103128 )/
