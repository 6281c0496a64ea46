# ==============================================================================
# no_path.tcl
# Class whose registers have no path between them
# ==============================================================================

# The ring outputs go to ports and along chain 11 alone, never to a column.
lappend classes ring_to_column {setup hold} {registers u_ring.ring_out*} {registers u_column_*.rd_word*}
