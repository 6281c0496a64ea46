# ring_out[0] one M5 track (48 nm) east along the south edge
/^ *- ring_out\[0\] + NET /,/;$/ s/+ FIXED ( 91548 42 ) N ;/+ FIXED ( 91596 42 ) N ;/
