# ==============================================================================
# almach_csw_views.sdc
# Functional constraints for the block's timing views
# ==============================================================================

# The views are written from the functional constraints without the port
# drivers, because OpenROAD's timing model writer counts the driver of the clk
# port into every arc, which makes hold at the chip look better than it is.
set views_func_sdc [file join [file dirname [file normalize [info script]]] almach_csw_func.sdc]

set views_channel [open $views_func_sdc]
set views_lines   [split [read $views_channel] \n]
close $views_channel

eval [join [lsearch -all -inline -not -regexp $views_lines {^\s*set_driving_cell\s}] \n]
