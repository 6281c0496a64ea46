# Grants and memory-full loaded in phase 6, a cycle early
s/^\(      end else if ((run && (phase == 3'd\)7\()) || realigned) begin\)$/\16\2/
