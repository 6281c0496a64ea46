# The enable flop loaded with the access of its own cycle, one cycle late
s/^\(      access <= \)access_next;$/\1ce;/
