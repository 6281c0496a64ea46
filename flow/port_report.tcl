# ==============================================================================
# port_report.tcl
# Port-to-register wires and their slack, per edge
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/6_final.odb
set spef     $::env(PORT_REPORT_SPEF)
set out      $::env(PORT_REPORT_FILE)
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "port report: no file $file"
    }
}

read_db $database

# The func constraints on the built tree, as the stage report reads them
set ::clock_tree_built 1
read_sdc $::env(PORT_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set scenes [lsort [lmap scene [sta::scenes] {$scene name}]]
if {$scenes ne {fast slow}} {
    error "port report: needs the slow and fast corners, found '$scenes'"
}
foreach scene $scenes {
    read_spef -corner $scene $spef
}

# Drivers without full parasitics, so that no path is timed without its wires
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
array unset unannotated
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        set unannotated($pin) 1
    }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]
    || $missing + $partial != [array size unannotated]} {
    error "port report: the parasitic annotation report was not read"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# Edge, group, kind and name patterns. A data port is timed against its
# budget for setup and hold, a reset port against its bound for setup alone,
# and a clock or static port is only measured to its first load.
set groups {
    west  ingress  data   {in_*}
    west  flow     data   {grant* mem_full*}
    east  egress   data   {out_*}
    east  stop     data   {stop*}
    north frame    data   {frame_sync cfg_apply}
    north ring_in  data   {ring_in*}
    north scan_in  data   {scan_in*}
    north reset    reset  {rst_n ring_rst_n}
    north clock    clock  {clk ring_clk}
    north scan_en  static {scan_en}
    south ring_out data   {ring_out*}
    south scan_out data   {scan_out*}
}

set port_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend port_names [$bterm getName]
    }
}
set port_names [lsort $port_names]
array unset group_of
foreach {edge group kind patterns} $groups {
    set members {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline -glob $port_names $pattern]
        if {[llength $matched] == 0} {
            error "port report: group $group pattern '$pattern' matches no port"
        }
        foreach name $matched {
            if {[info exists group_of($name)]} {
                error "port report: port $name is in groups $group_of($name) and $group"
            }
            set group_of($name) $group
            lappend members $name
        }
    }
    set ports($group) $members
}
foreach name $port_names {
    if {![info exists group_of($name)]} {
        error "port report: port $name is in no group"
    }
}

# ------------------------------------------------------------------------------
# Routed length between two terminals of a net
# ------------------------------------------------------------------------------

# The router stores each net as unjoined paths, so the graph is built from
# the geometry: path points and via ends are nodes, and a path segment is cut
# wherever another node of its layer lies on it.
proc net_graph {net} {
    if {[info exists ::graph_cache($net)]} {
        return $::graph_cache($net)
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "port report: net [$net getName] has no routed wire"
    }

    set segments {}
    set nodes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $opcode \
            $::odb::dbWireDecoder_PATH {
                set layer [[$decoder getLayer] getName]
                set previous ""
            } \
            $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                set node [list $layer $x $y]
                dict set nodes $node {}
                if {$previous ne "" && $previous ne $node} {
                    lappend segments [list $previous $node]
                }
                set previous $node
            } \
            $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
                if {$previous eq ""} {
                    error "port report: net [$net getName] has a via with no point before it"
                }
                set layer [[$decoder getLayer] getName]
                lassign $previous - x y
                set node [list $layer $x $y]
                dict set nodes $node {}
                lappend segments [list $previous $node]
                set previous $node
            } \
            $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
                error "port report: net [$net getName] has a wire opcode ($opcode) that is not read"
            }
    }
    odb::delete_dbWireDecoder $decoder

    # Edges, with each segment cut at the nodes that lie on it
    set edges [dict create]
    foreach segment $segments {
        lassign $segment from to
        lassign $from from_layer x1 y1
        lassign $to to_layer x2 y2
        if {$from_layer ne $to_layer} {
            dict lappend edges $from [list $to 0]
            dict lappend edges $to [list $from 0]
            continue
        }
        set on_line {}
        foreach node [dict keys $nodes] {
            lassign $node layer x y
            if {$layer eq $from_layer
                && $x >= min($x1, $x2) && $x <= max($x1, $x2)
                && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                lappend on_line [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
            }
        }
        set on_line [lsort -integer -index 0 $on_line]
        for {set index 1} {$index < [llength $on_line]} {incr index} {
            lassign [lindex $on_line [expr {$index - 1}]] start_offset start
            lassign [lindex $on_line $index] end_offset end
            set length [expr {$end_offset - $start_offset}]
            dict lappend edges $start [list $end $length]
            dict lappend edges $end [list $start $length]
        }
    }
    set ::graph_cache($net) [list $nodes $edges]
    return $::graph_cache($net)
}

# Layer and box of each shape of an instance pin or a port
proc term_shapes {term} {
    set shapes {}
    if {[string match *dbBTerm* $term]} {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    } else {
        foreach shape [$term getGeometries] {
            lassign $shape layer rect
            lappend shapes [list [$layer getName] \
                                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

proc term_nodes {nodes term name} {
    set found {}
    foreach shape [term_shapes $term] {
        lassign $shape layer x_min y_min x_max y_max
        foreach node [dict keys $nodes] {
            lassign $node node_layer x y
            if {$node_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                lappend found $node
            }
        }
    }
    if {[llength $found] == 0} {
        error "port report: the route of its net does not reach $name"
    }
    return $found
}

# Shortest routed length in um from one terminal to another, by Dijkstra
proc route_length {net from from_name to to_name} {
    set key "$net $from $to"
    if {[info exists ::length_cache($key)]} {
        return $::length_cache($key)
    }
    lassign [net_graph $net] nodes edges
    set targets [term_nodes $nodes $to $to_name]
    array set distance {}
    foreach node [term_nodes $nodes $from $from_name] {
        set distance($node) 0
    }
    array set done {}
    set result ""
    while {1} {
        set best ""
        foreach node [array names distance] {
            if {![info exists done($node)] && ($best eq "" || $distance($node) < $distance($best))} {
                set best $node
            }
        }
        if {$best eq ""} {
            break
        }
        if {$best in $targets} {
            set result $distance($best)
            break
        }
        set done($best) 1
        if {![dict exists $edges $best]} {
            continue
        }
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            set total [expr {$distance($best) + $length}]
            if {![info exists distance($next)] || $total < $distance($next)} {
                set distance($next) $total
            }
        }
    }
    if {$result eq ""} {
        error "port report: no routed path on net [$net getName] from $from_name to $to_name"
    }
    set ::length_cache($key) [expr {$result / double($::dbu)}]
    return $::length_cache($key)
}

# ------------------------------------------------------------------------------
# Path wires
# ------------------------------------------------------------------------------

proc db_term {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        return $bterm
    }
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
        error "port report: no pin $name in the database"
    }
    return $iterm
}

proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Routed length over every net hop of a timing path, the number of cells on
# it, and the straight distance from the port to the register pin
proc path_wire {path_end direction} {
    set names [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
    set length 0.0
    set cells 0
    for {set index 1} {$index < [llength $names]} {incr index} {
        set from_name [lindex $names [expr {$index - 1}]]
        set to_name   [lindex $names $index]
        set from [db_term $from_name]
        set to   [db_term $to_name]
        set net  [$from getNet]
        if {$net ne "NULL" && $net eq [$to getNet]} {
            if {[info exists ::unannotated($from_name)]} {
                error "port report: $from_name drives a net without parasitics"
            }
            set length [expr {$length + [route_length $net $from $from_name $to $to_name]}]
        } else {
            incr cells
        }
    }

    # The path runs from the port to the register's data pin, or from the
    # register's output to the port
    if {$direction eq "input"} {
        set port     [lindex $names 0]
        set register [lindex $names end]
    } else {
        set port     [lindex $names end]
        set register [lindex $names 0]
    }
    lassign [term_centre [db_term $port]] port_x port_y
    lassign [term_centre [db_term $register]] register_x register_y
    set straight [expr {hypot($port_x - $register_x, $port_y - $register_y) / $::dbu}]
    list $length $straight $cells
}

proc register_of {pin} {
    get_full_name [$pin instance]
}

proc paths {port side scene} {
    if {[get_property $port direction] eq "input"} {
        find_timing_paths -from $port -path_delay $side -scene $scene -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1
    } else {
        find_timing_paths -to $port -path_delay $side -scene $scene -sort_by_slack \
            -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint
    }
}

# Each port's paths, one for each register that it reaches or comes from
set records {}
foreach {edge group kind patterns} $groups {
    if {$kind ni {data reset}} {
        continue
    }
    foreach name $ports($group) {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set far_pin [expr {$direction eq "input" ? "endpoint" : "startpoint"}]

        array unset hold
        foreach path_end [paths $port min fast] {
            set register [register_of [get_property $path_end $far_pin]]
            if {![info exists hold($register)]} {
                set hold($register) [get_property $path_end slack]
            }
        }
        if {$kind eq "data" && [array size hold] == 0} {
            error "port report: $name has no hold path at the fast corner"
        }

        set setup_ends [paths $port max slow]
        if {[llength $setup_ends] == 0} {
            error "port report: $name has no setup path at the slow corner"
        }
        array unset seen
        foreach path_end $setup_ends {
            set register [register_of [get_property $path_end $far_pin]]
            if {[info exists seen($register)]} {
                continue
            }
            set seen($register) 1
            lassign [path_wire $path_end $direction] length straight cells
            if {[info exists hold($register)]} {
                set hold_slack $hold($register)
            } elseif {$kind eq "data"} {
                error "port report: $name to $register has no hold path at the fast corner"
            } else {
                set hold_slack ""
            }
            lappend records [list $edge $group $name $register $length $straight $cells \
                                 [get_property $path_end slack] $hold_slack]
        }
    }
}

# Clock and static ports: the port's own net to its farthest load
set first_loads {}
foreach {edge group kind patterns} $groups {
    if {$kind ni {clock static}} {
        continue
    }
    foreach name $ports($group) {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set longest ""
        foreach iterm [$net getITerms] {
            set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set length [route_length $net $bterm $name $iterm $load]
            if {$longest eq "" || $length > [lindex $longest 1]} {
                lassign [term_centre $bterm] port_x port_y
                lassign [term_centre $iterm] load_x load_y
                set longest [list $load $length [expr {hypot($port_x - $load_x, $port_y - $load_y) / $dbu}]]
            }
        }
        if {$longest eq ""} {
            error "port report: $name drives no cell"
        }
        lappend first_loads [list $edge $group $name $kind {*}$longest]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc slack_text {value} {
    if {$value eq ""} {
        return "--"
    }
    format %+.1f $value
}

# Record fields: edge group port register length straight cells setup hold
proc worst_of {records field} {
    set worst ""
    foreach record $records {
        set value [lindex $record $field]
        if {$value ne "" && ($worst eq "" || $value < [lindex $worst $field])} {
            set worst $record
        }
    }
    return $worst
}

proc longest_of {records} {
    lindex [lsort -real -decreasing -index 4 $records] 0
}

proc row {pattern args} {
    string trimright [format $pattern {*}$args]
}

set report [open $out w]
puts $report "Port wires of 6_final, mode func, extracted parasitics [file tail $spef]"
puts $report "Each wire follows the worst setup path between the port and one register."
puts $report "Lengths in um, routed along every net of that path through its buffers and"
puts $report "logic, and straight from the port to the register pin. Slacks in ps against"
puts $report "the port budgets: setup at the slow corner, hold at the fast corner."
puts $report ""

puts $report "== Longest wire per edge"
puts $report [row "%-6s %-16s %8s %8s %5s %9s %9s  %s" \
                  edge port routed straight cells setup hold register]
foreach edge {west east north south} {
    set on_edge [lsearch -all -inline -exact -index 0 $records $edge]
    lassign [longest_of $on_edge] - - name register length straight cells setup hold_slack
    puts $report [row "%-6s %-16s %8.1f %8.1f %5d %9s %9s  %s" \
                      $edge $name $length $straight $cells [slack_text $setup] \
                      [slack_text $hold_slack] $register]
}
puts $report ""

puts $report "== Worst slack per edge, with the wire to the same register"
puts $report [row "%-6s %9s %-16s %8s %9s %-16s %8s" edge setup port routed hold port routed]
foreach edge {west east north south} {
    set on_edge [lsearch -all -inline -exact -index 0 $records $edge]
    set setup_worst [worst_of $on_edge 7]
    set hold_worst  [worst_of $on_edge 8]
    puts $report [row "%-6s %9s %-16s %8.1f %9s %-16s %8.1f" $edge \
                      [slack_text [lindex $setup_worst 7]] [lindex $setup_worst 2] [lindex $setup_worst 4] \
                      [slack_text [lindex $hold_worst 8]] [lindex $hold_worst 2] [lindex $hold_worst 4]]
}
puts $report ""

puts $report "== Groups"
puts $report [row "%-6s %-9s %5s %6s %-16s %8s %9s %-16s %9s %-16s" \
                  edge group ports paths longest routed setup port hold port]
foreach {edge group kind patterns} $groups {
    if {$kind ni {data reset}} {
        continue
    }
    set in_group [lsearch -all -inline -exact -index 1 $records $group]
    set longest [longest_of $in_group]
    set setup_worst [worst_of $in_group 7]
    set hold_worst  [worst_of $in_group 8]
    puts $report [row "%-6s %-9s %5d %6d %-16s %8.1f %9s %-16s %9s %-16s" \
                      $edge $group [llength $ports($group)] [llength $in_group] \
                      [lindex $longest 2] [lindex $longest 4] \
                      [slack_text [lindex $setup_worst 7]] [lindex $setup_worst 2] \
                      [slack_text [lindex $hold_worst 8]] [lindex $hold_worst 2]]
}
puts $report "Reset ports are bounded by a maximum delay and have no hold check."
puts $report ""

puts $report "== Clock and static ports, to the farthest load of the port net"
puts $report [row "%-6s %-12s %-7s %8s %8s  %s" edge port kind routed straight load]
foreach entry $first_loads {
    lassign $entry edge group name kind load length straight
    puts $report [row "%-6s %-12s %-7s %8.1f %8.1f  %s" $edge $name $kind $length $straight $load]
}
puts $report ""

puts $report "== Ports, longest wire and worst slack over all their registers"
puts $report [row "%-6s %-16s %5s %8s %8s %9s %9s  %s" \
                  edge port paths routed straight setup hold "register of the longest"]
foreach name $port_names {
    set of_port [lsearch -all -inline -exact -index 2 $records $name]
    if {[llength $of_port] == 0} {
        continue
    }
    lassign [longest_of $of_port] edge - - register length straight
    puts $report [row "%-6s %-16s %5d %8.1f %8.1f %9s %9s  %s" \
                      $edge $name [llength $of_port] $length $straight \
                      [slack_text [lindex [worst_of $of_port 7] 7]] \
                      [slack_text [lindex [worst_of $of_port 8] 8]] $register]
}
close $report

puts "port report: [llength $records] port paths of [llength $port_names] ports, see $out"
