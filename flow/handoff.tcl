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
# Constraints of one mode
# ------------------------------------------------------------------------------

# The chip's timing session has no arrival helper, so the mode's constraints
# are written again with every helper call replaced by its result. They are
# read first as the final stage report reads them, both corners and no
# parasitics, so that the helper picks the same reference pins. The file is
# then run a second time, command by command, in an interpreter that holds
# only Tcl and the SDC commands below, and each SDC command is written with
# its words resolved, under the comments of the source.
if {$step eq "sdc"} {
    set_thread_count $::env(HANDOFF_THREADS)

    define_corners slow fast
    foreach library $::env(HANDOFF_LIBS_SLOW) {
        read_liberty -corner slow $library
    }
    foreach library $::env(HANDOFF_LIBS_FAST) {
        read_liberty -corner fast $library
    }
    read_db $::env(HANDOFF_DB)

    set ::clock_tree_built 1
    set source $::env(HANDOFF_MODE_SDC)
    read_sdc $source

    set sdc_commands {
        create_clock create_generated_clock group_path set_case_analysis
        set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
        set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
        set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
        set_ideal_network set_ideal_transition set_input_delay set_input_transition
        set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
        set_max_delay set_max_fanout set_max_time_borrow set_max_transition
        set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
        set_propagated_clock set_timing_derate set_units
    }
    set sdc_queries {
        all_clocks all_inputs all_outputs all_registers get_cells get_clocks
        get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    }

    # A word as written: an object query as it stands, anything else quoted
    proc sdc_word {word} {
        if {[regexp {^\[.*\]$} $word]} {
            return $word
        }
        return [list $word]
    }

    proc sdc_command {command args} {
        lappend ::sdc_lines [join [linsert [lmap word $args {sdc_word $word}] 0 $command]]
        return ""
    }

    # A list of names goes into one pair of braces.
    proc sdc_query {command args} {
        set words [list $command]
        foreach arg $args {
            if {![string match -* $arg] && [llength $arg] > 1} {
                lappend words "{[join $arg]}"
            } else {
                lappend words [sdc_word $arg]
            }
        }
        return "\[[join $words]\]"
    }

    # The helper's words with the reference pin by name
    proc sdc_arrival {clock} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "at_mean_arrival $clock gave no reference pin: the clock tree was not seen"
        }
        set pin [get_full_name [lindex $words $at+1]]
        lappend ::sdc_lines \
            "# Budgets on $clock count from its arrival at the register clock pin below," \
            "# the one nearest the mean arrival of the block's registers."
        return [lreplace $words $at+1 $at+1 "\[get_pins {$pin}\]"]
    }

    proc sdc_source {file} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {proc\s+at_mean_arrival\s} $text]} {
            error "the constraints source $file, which is not the arrival helper"
        }
        return ""
    }

    set writer [interp create]
    foreach command $sdc_commands {
        interp alias $writer $command {} sdc_command $command
    }
    foreach command $sdc_queries {
        interp alias $writer $command {} sdc_query $command
    }
    interp alias $writer at_mean_arrival {} sdc_arrival
    interp alias $writer source {} sdc_source
    $writer eval {set ::clock_tree_built 1}

    set mode $::env(HANDOFF_MODE)
    set rule "# [string repeat = 78]"
    set lines [list $rule "# [file tail $::env(HANDOFF_SDC_OUT)]" "# Hand-off constraints of mode $mode" $rule ""]

    # The database's folder (base or b) tells the steppings apart. A speed
    # grade's database sits in a base folder of its own, so its hand-off
    # names it in HANDOFF_DB_NAME.
    set database [file join {*}[lrange [file split $::env(HANDOFF_DB)] end-1 end]]
    if {[info exists ::env(HANDOFF_DB_NAME)]} {
        set database $::env(HANDOFF_DB_NAME)
    }
    lappend lines \
        "# Written by the hand-off from $source on $database," \
        "# with every value resolved on its clock tree. Nothing is sourced." ""

    # Comments wait for the next command that writes a line, or for a blank
    # line. They are dropped at a condition or a source, which are not
    # written, as are comments over a variable that a condition then sets
    # (the core period). The source's own banner is dropped too.
    set channel [open $source]
    set text [split [read $channel] \n]
    close $channel
    while {[llength $text] && [string match #* [lindex $text 0]]} {
        set text [lrange $text 1 end]
    }

    set comments {}
    set command  ""
    foreach line $text {
        if {$command eq ""} {
            if {[regexp {^\s*#} $line]} {
                lappend comments $line
                continue
            }
            if {[string trim $line] eq ""} {
                lappend lines {*}$comments ""
                set comments {}
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set ::sdc_lines {}
        if {[catch {$writer eval $command} message]} {
            error "[file tail $source]: $message, in: [string trim $command]"
        }
        regexp {^\s*(\S+)} $command -> first
        if {$first in {if source}} {
            set comments {}
        }
        if {[llength $::sdc_lines]} {
            lappend lines {*}$comments {*}$::sdc_lines
            set comments {}
        }
        set command ""
    }
    if {$command ne ""} {
        error "[file tail $source] ends inside a command"
    }
    lappend lines {*}$comments
    interp delete $writer

    # One blank line between groups
    set written {}
    foreach line $lines {
        if {$line eq "" && ([llength $written] == 0 || [lindex $written end] eq "")} {
            continue
        }
        lappend written $line
    }
    if {[lindex $written end] eq ""} {
        set written [lrange $written 0 end-1]
    }

    set channel [open $::env(HANDOFF_SDC_OUT) w]
    puts $channel [join $written \n]
    close $channel
}

# ------------------------------------------------------------------------------
# Scan chains as the database holds them
# ------------------------------------------------------------------------------

# Each chain is traced from its scan_in port to its scan_out port through the
# buffers and inverters that repair and the hold fix put on the way, and
# written in the form of the stitching's list, so that the two compare line by
# line.
if {$step eq "chains"} {
    read_db $::env(HANDOFF_DB)
    set block [ord::get_db_block]

    # Scan inputs, and the chain's own scan output, reached from a net
    proc scan_stops {net port} {
        set stops  {}
        set queue  [list $net]
        set passed {}
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    lappend stops $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend stops $inst
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![dict exists $passed [$inst getName]]} {
                    dict set passed [$inst getName] 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
        return $stops
    }

    set lines {"# chain flops first last"}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set port  "scan_out\[$chain\]"
        set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set seen  {}
        while {1} {
            if {$net eq "NULL"} {
                error "chain $chain: an open scan net after [llength $flops] flops"
            }
            set stops [scan_stops $net $port]
            if {[llength $stops] != 1} {
                error "chain $chain: [llength $stops] next stops after [llength $flops] flops"
            }
            set stop [lindex $stops 0]
            if {[$stop getName] eq $port} {
                break
            }
            if {[dict exists $seen [$stop getName]]} {
                error "chain $chain: a loop at [$stop getName]"
            }
            dict set seen [$stop getName] 1
            lappend flops $stop
            set net [[$stop findITerm QN] getNet]
        }
        if {![llength $flops]} {
            error "chain $chain holds no flop"
        }
        lappend lines "$chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    }
    if {$chain == 0} {
        error "the database has no port scan_in\[0\]"
    }

    set channel [open $::env(HANDOFF_CHAINS_OUT) w]
    puts $channel [join $lines \n]
    close $channel
    puts "chains: $chain traced"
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

# ------------------------------------------------------------------------------
# Check of the scan chains
# ------------------------------------------------------------------------------

# The chains traced on the database must be those that the stitching listed:
# the same chains, each with as many flops and the same first and last flop.
if {$step eq "check_chains"} {
    proc chain_list {file} {
        if {![file exists $file]} {
            fail "chains: there is no list $file"
        }
        set chains  {}
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string trim $line] eq "" || [string match #* $line]} {
                continue
            }
            if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain flops first last]} {
                fail "chains: $file has a line that does not read: $line"
            }
            dict set chains $chain [list $flops $first $last]
        }
        close $channel
        if {![dict size $chains]} {
            fail "chains: $file lists no chain"
        }
        return $chains
    }

    set stitched [chain_list $::env(HANDOFF_CHAINS)]
    set traced   [chain_list $::env(HANDOFF_CHAINS_TRACED)]
    set failed   0
    set flops    0
    dict for {chain fields} $stitched {
        if {![dict exists $traced $chain]} {
            note "FAIL chains: chain $chain is not on the database"
            set failed 1
        } elseif {[dict get $traced $chain] ne $fields} {
            note [format "FAIL chains: chain %s has %s flops from %s to %s on the database, %s from %s to %s in the stitching's list" \
                      $chain {*}[dict get $traced $chain] {*}$fields]
            set failed 1
        }
        incr flops [lindex $fields 0]
    }
    foreach chain [dict keys $traced] {
        if {![dict exists $stitched $chain]} {
            note "FAIL chains: chain $chain is on the database and not in the stitching's list"
            set failed 1
        }
    }
    if {!$failed} {
        note "PASS chains: [dict size $traced] chains of $flops flops traced on the database, as the stitching listed them"
    }
    exit $failed
}

# ------------------------------------------------------------------------------
# Comparison of two abstracts
# ------------------------------------------------------------------------------

# One abstract serves both steppings, so the other stepping's abstract must
# hold the same outline, the same PIN sections line for line and the same
# obstructions. Lines are compared with their spacing folded.
if {$step eq "compare_abstracts"} {
    proc abstract {file} {
        global design
        if {![file exists $file]} {
            fail "pins: there is no abstract $file"
        }
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel

        set found   {outline {} pins {} obstructions {}}
        set section ""
        set inside  0
        set closed  0
        foreach line $lines {
            set words [join [regexp -all -inline {\S+} $line]]
            if {!$inside} {
                if {$words eq "MACRO $design"} {
                    set inside 1
                }
                continue
            }
            if {$section ne ""} {
                if {$words eq "END [lindex $section 1]" || ($section eq "OBS" && $words eq "END")} {
                    set section ""
                } elseif {$section eq "OBS"} {
                    dict lappend found obstructions $words
                } else {
                    dict set found pins [lindex $section 1] [concat [dict get $found pins [lindex $section 1]] [list $words]]
                }
                continue
            }
            if {$words eq ""} {
                continue
            } elseif {$words eq "END $design"} {
                set closed 1
                break
            } elseif {[regexp {^PIN (\S+)$} $words -> name]} {
                if {[dict exists $found pins $name]} {
                    fail "pins: $file holds PIN $name twice"
                }
                dict set found pins $name {}
                set section [list PIN $name]
            } elseif {$words eq "OBS"} {
                set section OBS
            } elseif {[regexp {^(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE) } $words -> keyword]} {
                dict set found outline $keyword $words
            } else {
                fail "pins: $file has a macro line that does not read: $words"
            }
        }
        if {!$closed} {
            fail "pins: $file holds no whole MACRO $design"
        }
        if {![dict exists $found outline SIZE] || ![dict size [dict get $found pins]]} {
            fail "pins: $file gives no SIZE or no pin of $design"
        }
        return $found
    }

    set reference $::env(HANDOFF_LEF)
    set other     $::env(HANDOFF_OTHER_LEF)
    set expected  [abstract $reference]
    set found     [abstract $other]
    set faults    {}

    # Outline
    foreach keyword [lsort -unique [concat [dict keys [dict get $expected outline]] [dict keys [dict get $found outline]]]] {
        set want [expr {[dict exists $expected outline $keyword] ? [dict get $expected outline $keyword] : "none"}]
        set have [expr {[dict exists $found outline $keyword] ? [dict get $found outline $keyword] : "none"}]
        if {$want ne $have} {
            lappend faults "outline '$have', not '$want'"
        }
    }

    # Pins, each section whole
    set pins [dict get $expected pins]
    dict for {name section} $pins {
        if {![dict exists $found pins $name]} {
            lappend faults "PIN $name is missing"
            continue
        }
        set theirs [dict get $found pins $name]
        if {$theirs eq $section} {
            continue
        }
        for {set index 0} {[lindex $section $index] eq [lindex $theirs $index]} {incr index} {}
        lappend faults "PIN $name: '[lindex $theirs $index]', not '[lindex $section $index]'"
    }
    foreach name [dict keys [dict get $found pins]] {
        if {![dict exists $pins $name]} {
            lappend faults "PIN $name is extra"
        }
    }

    # Obstructions. A layout of its own, such as a speed grade, delivers its
    # own abstract (HANDOFF_OBSTRUCTIONS=own), and its obstructions are only
    # noted, while its pins and outline must still be those of the reference.
    set own [expr {[info exists ::env(HANDOFF_OBSTRUCTIONS)] && $::env(HANDOFF_OBSTRUCTIONS) eq "own"}]
    set same_obstructions [expr {[dict get $found obstructions] eq [dict get $expected obstructions]}]
    set obstruction_lines "[llength [dict get $found obstructions]] lines, not [llength [dict get $expected obstructions]]"
    if {!$same_obstructions && !$own} {
        lappend faults "the obstructions differ ($obstruction_lines)"
    }

    foreach fault $faults {
        note "FAIL pins: $other against $reference, $fault"
    }
    if {![llength $faults] && $same_obstructions} {
        note "PASS pins: $other holds the [dict size $pins] PIN sections, outline\
              ([string trimright [dict get $expected outline SIZE] " ;"]) and obstructions of $reference"
    } elseif {![llength $faults]} {
        note "PASS pins: $other holds the [dict size $pins] PIN sections and outline\
              ([string trimright [dict get $expected outline SIZE] " ;"]) of $reference"
        note "NOTE pins: the obstructions are its own ($obstruction_lines)"
    }
    exit [expr {[llength $faults] > 0}]
}

# ------------------------------------------------------------------------------
# Timing with a set of constraints
# ------------------------------------------------------------------------------

# One corner's libraries, the hand-off netlist and parasitics and one set of
# constraints, as the chip's own timing session reads them. The log is read
# for unmatched objects from the netlist on, so the step is marked in it.
if {$step eq "sdc_timing"} {
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }

    puts "== netlist, parasitics and constraints"
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    puts "== timing"

    set channel [open $::env(HANDOFF_FIGURES) w]
    puts $channel [format "setup %.2f" [worst_slack -max]]
    puts $channel [format "hold %.2f" [worst_slack -min]]

    with_output_to_variable text [list check_setup -unconstrained_endpoints]
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
    puts $channel "unconstrained $unconstrained"

    # Early and late rising arrival at each reference pin
    set sdc_channel [open $::env(HANDOFF_SDC)]
    set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc_channel]]]
    close $sdc_channel
    foreach words $pins {
        regexp {\{([^\}]+)\}} $words -> pin
        with_output_to_variable text [list report_arrival -digits 2 [get_pins $pin]]
        if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
            puts $channel "arrival $clock $pin $early $late"
        } else {
            puts $channel "arrival none $pin"
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Check of the constraints
# ------------------------------------------------------------------------------

# The hand-off constraints of one mode, timed at one corner by OpenSTA and by
# the layout tool. The two timers differ on a few arcs and on clock gates held
# open in mode shift, so each is compared with itself: OpenSTA with OpenSTA on
# the constraints as the final run wrote them, the layout tool with the final
# run's report. Every slack must agree to 1 ps, and OpenSTA must leave as many
# endpoints unconstrained on both. The gap between OpenSTA and the report is
# noted.
if {$step eq "sdc_compare"} {
    set mode   $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set label  "sdc $mode $corner"
    set failed 0

    proc judge {pass line} {
        note "[expr {$pass ? "PASS" : "FAIL"}] $line"
        if {!$pass} {
            set ::failed 1
        }
    }

    proc figures {file} {
        set found {}
        if {[file exists $file]} {
            set channel [open $file]
            foreach line [split [read $channel] \n] {
                if {[regexp {^(setup|hold|unconstrained) (-?[\d.]+)$} $line -> check value]} {
                    dict set found $check $value
                }
            }
            close $channel
        }
        return $found
    }

    # Unmatched objects and other messages of OpenSTA while it reads the
    # netlist, parasitics and constraints
    set messages {}
    set reading  0
    set timed    0
    set channel [open $::env(HANDOFF_PLAIN_LOG)]
    foreach line [split [read $channel] \n] {
        if {[string match "== netlist*" $line]} {
            set reading 1
        } elseif {[string match "== timing*" $line]} {
            set reading 0
            set timed   1
        } elseif {$reading && [regexp {^(Warning|Error)|not found} $line]} {
            lappend messages $line
        }
    }
    close $channel
    if {[llength $messages]} {
        judge 0 "$label: OpenSTA gave [llength $messages] messages, first: [lindex $messages 0]"
    } elseif {!$timed} {
        judge 0 "$label: OpenSTA stopped before the timing, see [file tail $::env(HANDOFF_PLAIN_LOG)]"
    } else {
        judge 1 "$label: OpenSTA reads [file tail $::env(HANDOFF_SDC)] with no unmatched object, warning or error"
    }

    # The final run's figures of this mode, from its report
    set run {}
    if {[file exists $::env(HANDOFF_RUN_REPORT)]} {
        set channel [open $::env(HANDOFF_RUN_REPORT)]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(setup|hold)\s+(slow|fast)\s+(-?[\d.]+)\s} $line -> check at value]} {
                dict set run $check $at $value
            }
        }
        close $channel
    } else {
        judge 0 "$label: there is no final run's report $::env(HANDOFF_RUN_REPORT)"
    }

    set plain  [figures $::env(HANDOFF_PLAIN_FIGURES)]
    set block  [figures $::env(HANDOFF_BLOCK_FIGURES)]
    set layout [figures $::env(HANDOFF_LAYOUT_FIGURES)]

    # Endpoints without a check, which a dropped constraint would add to
    if {[dict exists $plain unconstrained] && [dict exists $block unconstrained]} {
        judge [expr {[dict get $plain unconstrained] == [dict get $block unconstrained]}] \
            [format "%s: OpenSTA leaves %d endpoints unconstrained, %d on the final run's constraints" \
                 $label [dict get $plain unconstrained] [dict get $block unconstrained]]
    } else {
        judge 0 "$label: no count of unconstrained endpoints from OpenSTA"
    }
    if {[dict exists $layout unconstrained]} {
        note [format "NOTE %s: the layout tool leaves %d endpoints unconstrained" $label [dict get $layout unconstrained]]
    }

    set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
    foreach check $checks {
        foreach {name found} [list "OpenSTA" $plain "OpenSTA on the final run's constraints" $block \
                                  "the layout tool" $layout] {
            if {![dict exists $found $check]} {
                judge 0 "$label $check: no figure from $name"
            }
        }
        if {![dict exists $run $check $corner]} {
            judge 0 "$label $check: the final run's report [file tail $::env(HANDOFF_RUN_REPORT)] has no row $check $corner"
        }
        if {![dict exists $plain $check] || ![dict exists $block $check] ||
            ![dict exists $layout $check] || ![dict exists $run $check $corner]} {
            continue
        }

        set reported [dict get $run $check $corner]
        set gap [expr {[dict get $plain $check] - [dict get $block $check]}]
        judge [expr {abs($gap) <= 1.0}] [format "%s %s: OpenSTA %+.2f ps, %+.2f on the final run's constraints (%+.2f)" \
                                              $label $check [dict get $plain $check] [dict get $block $check] $gap]
        set gap [expr {[dict get $layout $check] - $reported}]
        judge [expr {abs($gap) <= 1.0}] [format "%s %s: layout tool %+.2f ps, %+.1f in the final run's report (%+.2f)" \
                                              $label $check [dict get $layout $check] $reported $gap]
        note [format "NOTE %s %s: OpenSTA reads %+.2f ps against the final run's %+.1f (%+.2f)" \
                  $label $check [dict get $plain $check] $reported [expr {[dict get $plain $check] - $reported}]]
    }

    # Where the port budgets count from at this corner
    if {[file exists $::env(HANDOFF_PLAIN_FIGURES)]} {
        set channel [open $::env(HANDOFF_PLAIN_FIGURES)]
        foreach line [split [read $channel] \n] {
            if {[regexp {^arrival (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late]} {
                note [format "NOTE %s: %s reaches %s at %s ps early, %s ps late" $label $clock $pin $early $late]
            } elseif {[regexp {^arrival none (\S+)$} $line -> pin]} {
                note "NOTE $label: no clock rises at $pin"
            }
        }
        close $channel
    }
    exit $failed
}
