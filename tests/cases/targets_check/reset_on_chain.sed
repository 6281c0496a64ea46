# First stage of the clk reset synchronizer on a scan master
/^ *- u_reset_core\.stage/ s/ DFFHQNx\([123]\)_/ SDFHx\1_/
