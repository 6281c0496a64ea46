# ==============================================================================
# move_pin.tcl
# Abstract copy with one pin moved
# ==============================================================================

# tclsh move_pin.tcl SOURCE COPY PIN OFFSET
# Every rectangle of PIN in the abstract SOURCE moves OFFSET um along x in
# COPY, and nothing else changes. It stops if the pin has no rectangle.
lassign $argv source copy pin offset

proc micron {value} {
    string trimright [string trimright [format %.4f $value] 0] .
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set inside 0
set moved  0
set written {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq [list PIN $pin]} {
        set inside 1
    } elseif {$words eq [list END $pin]} {
        set inside 0
    } elseif {$inside && [lindex $words 0] eq "RECT"} {
        lassign $words keyword left bottom right top
        regexp {^(\s*)} $line -> indent
        set line "${indent}RECT  [micron [expr {$left + $offset}]] $bottom [micron [expr {$right + $offset}]] $top ;"
        incr moved
    }
    lappend written $line
}
if {!$moved} {
    puts "move_pin: $source has no rectangle of PIN $pin"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "move_pin: PIN $pin moved by $offset um ($moved rectangles) into $copy"
