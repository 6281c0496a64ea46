# ==============================================================================
# global_route_pre.tcl
# Routing capacity by layer for global routing
# ==============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7

# The cell SRAMs block M1 to M4, so the buses that cross a column and the
# read words that leave its pin edge run on M6 alone there. The platform's
# flat 25% reserve, meant for pin access in the cell rows, overflowed M6 by
# one track at about 50 gcells along the pin edges. Pin access happens on M2
# and M3, so the reserve is kept there and eased on the layers above. M3 is
# eased a little too, since it is the only vertical layer in the gaps between
# SRAM rows, which hold no cells.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
