# ==============================================================================
# no_other.tcl
# Classes without the catch-all class
# ==============================================================================

# Clock-gate enables, counts, free bitmaps and the register file then lie in
# no class.
set kept {}
foreach {name checks from_set to_set} $classes {
    if {$name ne "other"} {
        lappend kept $name $checks $from_set $to_set
    }
}
set classes $kept
