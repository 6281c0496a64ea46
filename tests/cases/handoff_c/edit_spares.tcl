# ==============================================================================
# edit_spares.tcl
# Spare map copy with one cell changed
# ==============================================================================

# tclsh edit_spares.tcl SOURCE COPY free CELL
# tclsh edit_spares.tcl SOURCE COPY move CELL OFFSET
# COPY holds the spare map SOURCE with the use of CELL left out (free), or
# with CELL moved OFFSET um along x (move). Nothing else changes. It stops if
# the map has no such cell, or the cell to be freed is not used.
lassign $argv source copy action cell offset

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set found   0
set written {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[string match {[ 	]*} $line] && [lindex $words 0] eq $cell} {
        incr found
        regexp {^(\s*)} $line -> indent
        lassign $words name master x y
        switch -- $action {
            free {
                if {[lrange $words 4 5] ne {used by}} {
                    puts "edit_spares: $cell is not used in $source"
                    exit 1
                }
                set line "$indent$name $master $x $y"
            }
            move {
                set x [format %.3f [expr {$x + $offset}]]
                regsub {^(\s*\S+\s+\S+\s+)\S+} $line "\\1$x" line
            }
            default {
                puts "edit_spares: no action $action"
                exit 1
            }
        }
    }
    lappend written $line
}
if {$found != 1} {
    puts "edit_spares: $source lists $cell $found times, not once"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "edit_spares: $cell [expr {$action eq "free" ? "freed" : "moved by $offset um"}] in $copy"
