# ==============================================================================
# sync_slack.tcl
# Setup slack between synchronizer stages at SS
# ==============================================================================

# Runs in sta on a final netlist with its extracted parasitics. MTBF_LIST
# names the synchronizers, and the rows of MTBF_LEVEL are measured into
# MTBF_SLACK for scripts/sync_mtbf.py.

foreach key {MTBF_LEVEL MTBF_LIST MTBF_LIBS MTBF_NETLIST MTBF_SPEF MTBF_SDC MTBF_PERIOD MTBF_SLACK} {
    if {![info exists ::env($key)] || $::env($key) eq ""} {
        error "mtbf: $key is not set"
    }
}
set level $::env(MTBF_LEVEL)

# ------------------------------------------------------------------------------
# Synchronizers of the level
# ------------------------------------------------------------------------------

set list_file [open $::env(MTBF_LIST) r]
set line_number 0
set synchronizers {}
while {[gets $list_file line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "mtbf: $::env(MTBF_LIST) line $line_number not understood: [string trim $line]"
    }
    lassign $fields name levels first second clock toggle
    if {$levels eq "all" || $level in [split $levels ,]} {
        lappend synchronizers [list $name $first $second $clock $toggle]
    }
}
close $list_file
if {[llength $synchronizers] == 0} {
    error "mtbf: $::env(MTBF_LIST) lists no synchronizer for $level"
}

# ------------------------------------------------------------------------------
# Design at SS
# ------------------------------------------------------------------------------

# The kit's timing groups from output ports, which the flow hides as well
suppress_msg 1212

foreach library $::env(MTBF_LIBS) {
    read_liberty $library
}
read_verilog $::env(MTBF_NETLIST)
link_design almach_csw
read_spef $::env(MTBF_SPEF)

# The constraints propagate the clocks only on a built tree.
set ::clock_tree_built 1
read_sdc $::env(MTBF_SDC)

set period [get_property [get_clocks clk] period]
if {abs($period - $::env(MTBF_PERIOD)) > 0.01} {
    error "mtbf: clk period $period ps in the constraints, $::env(MTBF_PERIOD) ps expected"
}

# ------------------------------------------------------------------------------
# Stages and slack
# ------------------------------------------------------------------------------

proc one_cell {name stage pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "mtbf: $name $stage stage '$pattern' matches [llength $cells] cells, expected one"
    }
    return $cells
}

proc one_pin {name cell pin} {
    set pins [get_pins -quiet -of_objects $cell -filter "name == $pin"]
    if {[llength $pins] != 1} {
        error "mtbf: $name has no pin $pin on [get_full_name $cell]"
    }
    return $pins
}

set out [open $::env(MTBF_SLACK) w]
puts $out "level $level"
puts $out "netlist $::env(MTBF_NETLIST)"
puts $out "spef $::env(MTBF_SPEF)"
puts $out "sdc $::env(MTBF_SDC)"
puts $out "period clk [format %.1f $period]"

foreach synchronizer $synchronizers {
    lassign $synchronizer name first_pattern second_pattern clock toggle
    set first  [one_cell $name first $first_pattern]
    set second [one_cell $name second $second_pattern]

    set paths [find_timing_paths -from [one_pin $name $first CLK] -to [one_pin $name $second D] \
                   -path_delay max]
    if {[llength $paths] != 1} {
        error "mtbf: $name has [llength $paths] setup paths from [get_full_name $first] to [get_full_name $second]"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set receiving [get_property $path endpoint_clock]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $receiving eq "" || $receiving eq "NULL"} {
        error "mtbf: $name has no setup slack from [get_full_name $first] to [get_full_name $second]"
    }
    set receiving_name [get_full_name $receiving]
    if {$receiving_name ne $clock} {
        error "mtbf: $name is received by $receiving_name, the list gives $clock"
    }
    puts $out [format "sync %s first %s second %s clock %s period %.1f slack %.1f toggle %s" \
                   $name [get_full_name $first] [get_full_name $second] $receiving_name \
                   [get_property $receiving period] $slack $toggle]
}

puts $out "end [llength $synchronizers]"
close $out
