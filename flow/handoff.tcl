# ==============================================================================
# handoff.tcl
# Hand-off views of the routed block and their checks
# ==============================================================================

set design almach_csw
set step   $::env(HANDOFF_STEP)

# Port declarations of the netlist's top module: direction, range, name
proc netlist_ports {netlist} {
    set ports {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        }
    }
    close $channel
    return $ports
}

# Every bit of the top's ports with its direction
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction range name
        if {$range eq ""} {
            dict set bits $name $direction
            continue
        }
        scan $range {[%d:%d]} msb lsb
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

# Worst time of a path to or from the objects. A path found is freed by the
# next search, so the time is read at once.
proc worst_time {side direction objects time} {
    if {$direction eq "input"} {
        set found [find_timing_paths -path_delay $side -from $objects -group_path_count 1]
    } else {
        set found [find_timing_paths -path_delay $side -to $objects -group_path_count 1]
    }
    sta::time_sta_ui [[lindex $found 0] $time]
}

# Check results go to the report file as well as to the log.
proc note {line} {
    puts $line
    set channel [open $::env(HANDOFF_REPORT) a]
    puts $channel $line
    close $channel
}

proc fail {message} {
    note "FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is closed over the die, M8 and M9 too, so
# the chip reaches the block only at its pins.
if {$step eq "abstract"} {
    read_db $::env(HANDOFF_DB)

    # Clock ports marked as such
    set block [ord::get_db_block]
    foreach clock {clk ring_clk} {
        [$block findBTerm $clock] setSigType CLOCK
    }

    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# ------------------------------------------------------------------------------
# Timing view and parasitics of one corner
# ------------------------------------------------------------------------------

# One corner a session. With several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip.
if {$step eq "view"} {
    set corner $::env(HANDOFF_CORNER)
    set_thread_count $::env(HANDOFF_THREADS)

    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
    read_db $::env(HANDOFF_DB)

    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)

    # The kit has one set of extraction rules, so every corner gets the same
    # resistance and capacitance.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $::env(HANDOFF_SPEF)
    read_spef $::env(HANDOFF_SPEF)

    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
}

# ------------------------------------------------------------------------------
# Check of the abstract
# ------------------------------------------------------------------------------

if {$step eq "check_lef"} {
    set lef $::env(HANDOFF_LEF)
    read_lef $::env(HANDOFF_TECH_LEF)
    if {[catch {read_lef $lef} message]} {
        fail "lef [file tail $lef] does not read: $message"
    }

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "lef [file tail $lef] holds no macro $design"
    }

    set pins {}
    foreach mterm [$master getMTerms] {
        dict set pins [$mterm getName] $mterm
    }

    set ports [port_bits [netlist_ports $::env(HANDOFF_NETLIST)]]
    set missing {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[string tolower [[dict get $pins $name] getIoType]] ne $direction} {
            fail "lef [file tail $lef]: $name is [[dict get $pins $name] getIoType], the netlist has $direction"
        }
    }
    if {[llength $missing]} {
        fail "lef [file tail $lef] lacks [llength $missing] of [dict size $ports] ports, first [lindex $missing 0]"
    }

    # Supply pins on the chip grid's layers
    foreach {supply type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $supply]} {
            fail "lef [file tail $lef] has no $supply pin"
        }
        set mterm [dict get $pins $supply]
        if {[$mterm getSigType] ne $type} {
            fail "lef [file tail $lef]: $supply is [$mterm getSigType], not $type"
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
        if {![dict exists $layers M8] || ![dict exists $layers M9]} {
            fail "lef [file tail $lef]: $supply has shapes on [dict keys $layers] only"
        }
        note [format "supply %-4s M8 %d shapes, M9 %d shapes" $supply \
                  [dict get $layers M8] [dict get $layers M9]]
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    note [format "PASS lef %s: %d pins for %d ports and 2 supplies, %.3f x %.3f um" \
              [file tail $lef] [dict size $pins] [dict size $ports] \
              [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Check of a timing view
# ------------------------------------------------------------------------------

if {$step eq "check_lib"} {
    set lib $::env(HANDOFF_LIB)
    if {[catch {read_liberty $lib} message]} {
        fail "lib [file tail $lib] does not read: $message"
    }
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
        fail "lib [file tail $lib] holds no cell $design"
    }

    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set declared [netlist_ports $::env(HANDOFF_NETLIST)]
    set ports    [port_bits $declared]
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "lib [file tail $lib] lacks port $name"
        }
        if {[dict get $pins $name] ne $direction} {
            fail "lib [file tail $lib]: $name is [dict get $pins $name], the netlist has $direction"
        }
    }

    # Arcs by kind and pin
    set kinds {}
    set arcs  {}
    foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
        set role [$arc_set role]
        dict incr kinds $role
        dict set arcs [[$arc_set to] name] $role 1
    }

    # The clocks carry no data arc, scan_en is held in mode func, and the two
    # resets are released through synchronizers, so they have no hold check.
    dict for {name direction} $ports {
        if {$name in {clk ring_clk scan_en}} {
            continue
        }
        if {$direction eq "output"} {
            set needed {{Reg Clk to Q}}
        } elseif {$name in {rst_n ring_rst_n}} {
            set needed {setup}
        } else {
            set needed {setup hold}
        }
        foreach role $needed {
            if {![dict exists $arcs $name $role]} {
                fail "lib [file tail $lib]: $name has no $role arc"
            }
        }
    }
    note "arcs [file tail $lib]: $kinds"

    # Figures at a wrapper with propagated clocks, so that the arcs keep the
    # block's clock insertion
    set wrapper [file join $::env(HANDOFF_WORK) view_top.v]
    set channel [open $wrapper w]
    puts $channel "module view_top ([join [lmap port $declared {lindex $port 2}] {, }]);"
    foreach port $declared {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $design u_block ([join [lmap port $declared {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design view_top
    create_clock -name clk      -period 1250  [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_load 4 [all_outputs]

    set groups {
        in_data   clk      input    in_valid  clk      input    stop      clk      input
        frame_sync clk     input    ring_in   ring_clk input
        out_data  clk      output   out_valid clk      output   grant     clk      output
        mem_full  clk      output   ring_out  ring_clk output
    }
    foreach {group clock direction} $groups {
        set objects [get_ports $group*]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $objects
        } else {
            set_output_delay 0 -clock $clock $objects
        }
    }

    note [format "%-11s %-9s %-16s %9s %9s" port clock arc "max (ps)" "min (ps)"]
    foreach {group clock direction} $groups {
        set objects [get_ports $group*]
        if {$direction eq "input"} {
            set period [get_property [get_clocks $clock] period]
            set setup  [expr {$period - [worst_time max input $objects data_required_time]}]
            set hold   [worst_time min input $objects data_required_time]
            note [format "%-11s %-9s %-16s %9.1f %9.1f" $group $clock "setup, hold" $setup $hold]
        } else {
            set late   [worst_time max output $objects data_arrival_time]
            set early  [worst_time min output $objects data_arrival_time]
            note [format "%-11s %-9s %-16s %9.1f %9.1f" $group $clock "clock to output" $late $early]
        }
    }

    note [format "PASS lib %s: %d ports, %d arcs" [file tail $lib] [dict size $ports] \
              [tcl::mathop::+ {*}[dict values $kinds]]]
}
