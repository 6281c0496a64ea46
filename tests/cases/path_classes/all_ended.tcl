# ==============================================================================
# all_ended.tcl
# Class that takes every register, leaving no rest
# ==============================================================================

lappend classes everything {setup} {registers} {registers *}
