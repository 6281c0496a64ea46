# The SRAM gate's test enable held low until the logic leaves reset
s/\.test_enable (test_enable)/.test_enable (test_enable \&\& rst_n)/
