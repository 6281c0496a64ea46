# ==============================================================================
# mark_spare.tcl
# Spare map copy with one more cell used
# ==============================================================================

# tclsh mark_spare.tcl SOURCE COPY CELL CHANGE FUNCTION
# COPY holds the spare map SOURCE with CELL marked as used by CHANGE for
# FUNCTION, in the form of the maps that the metal changes write. Nothing
# else changes. It stops if the map has no such cell or the cell is used.
lassign $argv source copy cell change function

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set found   0
set written {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[string match {[ 	]*} $line] && [lindex $words 0] eq $cell} {
        incr found
        if {[llength $words] != 4} {
            puts "mark_spare: $cell is already used in $source"
            exit 1
        }
        set line "$line  used by $change: $function"
    }
    lappend written $line
}
if {$found != 1} {
    puts "mark_spare: $source lists $cell $found times, not once"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "mark_spare: $cell marked as used by $change in $copy"
