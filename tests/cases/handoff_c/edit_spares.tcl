# ==============================================================================
# edit_spares.tcl
# Spare map copy with one cell changed
# ==============================================================================

# tclsh edit_spares.tcl SOURCE COPY free CELL
# tclsh edit_spares.tcl SOURCE COPY move CELL OFFSET
# tclsh edit_spares.tcl SOURCE COPY mark CELL CHANGE FUNCTION
# COPY holds the spare map SOURCE with the use of CELL left out (free), with
# CELL moved OFFSET um along x (move), or with CELL marked as used by CHANGE
# for FUNCTION (mark). Nothing else changes. It stops if the map has no such
# cell, the cell to be freed is not used, or the cell to be marked is.
lassign $argv source copy action cell offset function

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
            mark {
                if {[llength $words] != 4} {
                    puts "edit_spares: $cell is already used in $source"
                    exit 1
                }
                set line "$line  used by $offset: $function"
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
set done [dict create free freed move "moved by $offset um" mark "marked as used by $offset"]
puts "edit_spares: $cell [dict get $done $action] in $copy"
