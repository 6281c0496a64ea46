# The gate of every cell SRAM left open in every cycle
s/^\(    \.enable *\)(access),$/\1(1'b1),/
