# ==============================================================================
# clock_report.tcl
# Clock skew and insertion at registers and SRAMs
# ==============================================================================

# Runs in the layout flow's session: the database of CLOCK_REPORT_STAGE is
# loaded with both corners, the func constraints are read on the built tree,
# and parasitics are estimated, or read from CLOCK_REPORT_SPEF_<CORNER>.

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(CLOCK_REPORT_STAGE)
if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
    error "no database $::env(RESULTS_DIR)/$stage.odb"
}
load_design $stage.odb $stage.sdc

set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

set corners [lmap scene [sta::scenes] {$scene name}]
set spef_given 0
foreach corner $corners {
    set key CLOCK_REPORT_SPEF_[string toupper $corner]
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        read_spef -corner $corner $::env($key)
        incr spef_given
    }
}
if {$spef_given == 0} {
    set_wire_rc -clock -layer M5
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
} elseif {$spef_given != [llength $corners]} {
    error "parasitics given for $spef_given of [llength $corners] corners"
}

set block [ord::get_db_block]
set out   [open $::env(CLOCK_REPORT_FILE) w]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Clock and mean of early and late rising arrival at a pin
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return ""
}

# Whether a register's clock passes a clock gate on its way from the port
proc gated {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
# Registers and SRAM pins
# ------------------------------------------------------------------------------

set sram_pins {}
set sram_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells [$inst getName]]
        dict set sram_cells [get_full_name $cell] 1
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend sram_pins $pin
            }
        }
    }
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $sram_cells [get_full_name [$pin instance]]]} {
        lappend register_pins $pin
    }
}
if {[llength $register_pins] == 0} {
    error "no register clock pins"
}
if {[llength $sram_pins] != 10} {
    error "found [llength $sram_pins] SRAM clock pins, expected 10"
}

set gated_names {}
foreach pin $register_pins {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [gated $iterm]} {
        dict set gated_names $name 1
    }
}

puts $out "Clock insertion and skew, stage $stage, [expr {$spef_given ? "extracted" : "estimated"}] parasitics"
puts $out "Arrivals are the mean of early and late rising arrival, derates included, in ps."
puts $out ""

set failed 0
foreach corner $corners {
    array unset arrival
    foreach pin $register_pins {
        set found [rise_arrival $pin $corner]
        if {$found eq ""} {
            puts $out "no clock arrival at [get_full_name $pin] ($corner)"
            set failed 1
            continue
        }
        lassign $found clock time
        set group [expr {[dict exists $gated_names [get_full_name $pin]] ? "gated" : "free"}]
        lappend arrival($clock) $time
        lappend arrival($clock,$group) $time
    }

    puts $out "== Corner $corner"
    puts $out [format "%-22s %7s %9s %9s %9s %9s" group registers min mean max spread]
    foreach key [lsort [array names arrival]] {
        lassign [summary $arrival($key)] count low mean high
        puts $out [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $key $count $low $mean $high [expr {$high - $low}]]
        set mean_of($key) $mean
    }

    puts $out [format "%-40s %9s %12s" "SRAM clock pin" arrival "ahead of clk"]
    foreach pin $sram_pins {
        set found [rise_arrival $pin $corner]
        if {$found eq "" || [lindex $found 0] ne "clk"} {
            puts $out "no clk arrival at SRAM pin [get_full_name $pin] ($corner)"
            set failed 1
            continue
        }
        set time [lindex $found 1]
        puts $out [format "%-40s %9.1f %12.1f" [get_full_name $pin] $time [expr {$mean_of(clk) - $time}]]
    }

    with_output_to_variable skew_text {report_clock_skew -setup -scenes $corner -digits 1}
    puts $out "Worst skew between related registers (setup):"
    foreach line [split $skew_text "\n"] {
        if {[string trim $line] ne ""} {
            puts $out "  [string trim $line]"
        }
    }
    puts $out ""
}
close $out

set report [open $::env(CLOCK_REPORT_FILE) r]
puts [read $report]
close $report

if {$failed} {
    error "clock report: some clock pins have no arrival, see $::env(CLOCK_REPORT_FILE)"
}
