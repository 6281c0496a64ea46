# ==============================================================================
# pins.tcl
# Port placement by edge and lane
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]
set ::die_urx [expr {[$die xMax] / double($dbu)}]
set ::die_ury [expr {[$die yMax] / double($dbu)}]

# Each call takes the next free track of the pin layer at or after the
# position asked for, so that pins of one edge never share a track. Tracks
# of M4 and M5 lie at 0.012 um plus multiples of 0.048 um from the die origin.
array unset ::taken_track

proc put_pin {edge name position} {
    set track [expr {round(($position - 0.012) / 0.048)}]
    while {[info exists ::taken_track($edge,$track)]} {
        incr track
    }
    set ::taken_track($edge,$track) 1
    set position [expr {0.012 + $track * 0.048}]
    switch $edge {
        west  { set layer M4; set location [list 0 $position] }
        east  { set layer M4; set location [list $::die_urx $position] }
        north { set layer M5; set location [list $position $::die_ury] }
        south { set layer M5; set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# West and east lanes, north to south
# ------------------------------------------------------------------------------

# Lanes 2r and 2r+1 share the height of SRAM row r, the even lane above.
for {set lane 0} {$lane < 8} {incr lane} {
    set west_names [list "in_valid\[$lane\]" "in_soc\[$lane\]"]
    set east_names [list "out_valid\[$lane\]" "out_soc\[$lane\]"]
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend west_names "in_data\[[expr {32 * $lane + $bit}]\]"
        lappend east_names "out_data\[[expr {32 * $lane + $bit}]\]"
    }
    lappend west_names "grant\[$lane\]" "mem_full\[$lane\]"
    lappend east_names "stop\[$lane\]"

    set half [expr {$sram_height / 2.0}]
    set top  [expr {$row_y([expr {$lane / 2}]) + $sram_height - ($lane % 2) * $half}]
    foreach edge {west east} names [list $west_names $east_names] {
        set step [expr {$half / [llength $names]}]
        set index 0
        foreach name $names {
            put_pin $edge $name [expr {$top - ($index + 0.5) * $step}]
            incr index
        }
    }
}

# ------------------------------------------------------------------------------
# North and south, control in the middle of the channel
# ------------------------------------------------------------------------------

set channel_middle [expr {($channel_llx + $channel_urx) / 2.0}]
set control_pitch  0.384

set north_names {clk rst_n frame_sync cfg_apply scan_en ring_clk ring_rst_n \
                     ring_in_valid ring_in_sop}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend north_names "ring_in\[$bit\]"
}
lappend north_names "scan_in\[11\]"

set south_names {ring_out_valid ring_out_sop}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend south_names "ring_out\[$bit\]"
}
lappend south_names "scan_out\[11\]"

foreach {edge names} [list north $north_names south $south_names] {
    set start [expr {$channel_middle - $control_pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        put_pin $edge $name [expr {$start + $index * $control_pitch}]
        incr index
    }
}

# Clock chains 0 to 10 run north to south in strips from west to east.
for {set chain 0} {$chain < 11} {incr chain} {
    set position [expr {$core_llx + ($chain + 0.5) * $core_width / 11.0}]
    put_pin north "scan_in\[$chain\]"  $position
    put_pin south "scan_out\[$chain\]" $position
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
