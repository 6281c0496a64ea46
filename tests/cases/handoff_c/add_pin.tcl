# ==============================================================================
# add_pin.tcl
# Abstract copy with one pin too many
# ==============================================================================

# tclsh add_pin.tcl SOURCE COPY PIN NAME OFFSET
# COPY holds the abstract SOURCE with a second copy of PIN, named NAME and
# moved OFFSET um along x, written after PIN. Nothing else changes. It stops
# if the pin has no rectangle or NAME is already a pin.
lassign $argv source copy pin name offset

proc micron {value} {
    string trimright [string trimright [format %.4f $value] 0] .
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set inside  0
set section {}
set moved   0
set written {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq [list PIN $name]} {
        puts "add_pin: $source already has PIN $name"
        exit 1
    }
    lappend written $line
    if {$words eq [list PIN $pin]} {
        set inside 1
    }
    if {!$inside} {
        continue
    }

    # The copy, line by line
    if {$words eq [list PIN $pin]} {
        regsub -- "PIN $pin\$" $line "PIN $name" line
    } elseif {$words eq [list END $pin]} {
        regsub -- "END $pin\$" $line "END $name" line
        set inside 0
    } elseif {[lindex $words 0] eq "RECT"} {
        lassign $words keyword left bottom right top
        regexp {^(\s*)} $line -> indent
        set line "${indent}RECT  [micron [expr {$left + $offset}]] $bottom [micron [expr {$right + $offset}]] $top ;"
        incr moved
    }
    lappend section $line
    if {!$inside} {
        lappend written {*}$section
    }
}
if {!$moved} {
    puts "add_pin: $source has no rectangle of PIN $pin"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "add_pin: PIN $name, a copy of $pin moved by $offset um ($moved rectangles), added into $copy"
