# ==============================================================================
# swap_flops.tcl
# Netlist copy with two flop names swapped
# ==============================================================================

# tclsh swap_flops.tcl SOURCE COPY FIRST SECOND
# COPY holds the netlist SOURCE with the instances FIRST and SECOND renamed to
# each other, so that two neighbours on a scan chain trade places while the
# chain keeps its length, first and last flop. Nothing else changes. It stops
# unless each name is declared once.
lassign $argv source copy first second

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set found [dict create $first 0 $second 0]
set other [dict create $first $second $second $first]
set written {}
foreach line $lines {
    if {[regexp {^( \S+ )(\S+)( \(.*)$} $line -> head name tail] && [dict exists $other $name]} {
        dict incr found $name
        set line "$head[dict get $other $name]$tail"
    }
    lappend written $line
}
dict for {name count} $found {
    if {$count != 1} {
        puts "swap_flops: $source declares $name $count times, not once"
        exit 1
    }
}

set channel [open $copy w]
puts -nonewline $channel [join $written \n]
close $channel
puts "swap_flops: $first and $second swapped in $copy"
