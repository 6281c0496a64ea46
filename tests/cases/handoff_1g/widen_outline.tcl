# ==============================================================================
# widen_outline.tcl
# Abstract copy with a wider outline
# ==============================================================================

# tclsh widen_outline.tcl SOURCE COPY OFFSET
# The SIZE of the macro in the abstract SOURCE grows by OFFSET um in x in
# COPY, and nothing else changes. It stops if the abstract has no SIZE line.
lassign $argv source copy offset

proc micron {value} {
    string trimright [string trimright [format %.4f $value] 0] .
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set widened 0
set written {}
foreach line $lines {
    if {[regexp {^(\s*)SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> indent width height]} {
        set line "${indent}SIZE [micron [expr {$width + $offset}]] BY $height ;"
        incr widened
    }
    lappend written $line
}
if {$widened != 1} {
    puts "widen_outline: $source has $widened SIZE lines, not 1"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "widen_outline: outline widened by $offset um into $copy"
