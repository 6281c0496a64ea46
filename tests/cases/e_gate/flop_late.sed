# The enable flop loaded a cycle late while the gate takes ce straight, so
# the macro clock stays right and only the flop is wrong
s/^\(      access <= \)access_next;$/\1ce;/
s/^\(    \.enable *\)(access),$/\1(ce),/
