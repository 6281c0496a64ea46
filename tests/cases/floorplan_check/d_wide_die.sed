# D's die 1.08 um wider, 34,375 um2 against the goal of 34,189
s/^DIEAREA ( 0 0 ) ( 169128 201960 ) ;/DIEAREA ( 0 0 ) ( 170208 201960 ) ;/
