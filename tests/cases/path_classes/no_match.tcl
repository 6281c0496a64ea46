# ==============================================================================
# no_match.tcl
# Class whose end pattern matches no register
# ==============================================================================

# The slice has arbiters 0 to 7 only.
lappend classes arbiter_8 {setup hold} {registers} {registers u_arbiter_8.*}
