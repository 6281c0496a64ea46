# ==============================================================================
# drop_obstruction.tcl
# Abstract copy without the obstructions of some layers
# ==============================================================================

# tclsh drop_obstruction.tcl SOURCE COPY LAYER...
# The obstructions of each LAYER in the abstract SOURCE are left out of COPY,
# as in the abstract of a layout that uses no cell of that layer's threshold
# flavour, and nothing else changes. It stops if a layer has no obstruction.
set source [lindex $argv 0]
set copy   [lindex $argv 1]
set layers [lrange $argv 2 end]

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set inside   0
set dropping 0
set dropped  {}
set written  {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq "OBS"} {
        set inside 1
    } elseif {$inside && $words eq "END"} {
        set inside   0
        set dropping 0
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
        set dropping [expr {[lindex $words 1] in $layers}]
        if {$dropping} {
            lappend dropped [lindex $words 1]
        }
    }
    if {!$dropping} {
        lappend written $line
    }
}
foreach layer $layers {
    if {$layer ni $dropped} {
        puts "drop_obstruction: $source has no obstruction on $layer"
        exit 1
    }
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "drop_obstruction: obstructions of [join $layers {, }] left out of $copy"
