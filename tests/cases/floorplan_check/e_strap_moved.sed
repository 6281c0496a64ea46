# One of the pointer SRAM's M5 VDD straps one M5 track (48 nm) east
s/^\( *NEW M5 120 + SHAPE STRIPE\) ( 92778 87792 ) ( 92778 114000 )$/\1 ( 92826 87792 ) ( 92826 114000 )/
