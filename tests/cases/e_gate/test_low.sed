# The gate's test enable tied low
s/^\(    \.test_enable *\)(test_enable),$/\1(1'b0),/
