# D's routed design in A's die of 42,737 um2
s/^DIEAREA ( 0 0 ) ( 169128 201960 ) ;/DIEAREA ( 0 0 ) ( 189108 225990 ) ;/
