# The SRAM gate's enable flop left out of the reset
s/access <= 1'b0;/access <= access_next;/
