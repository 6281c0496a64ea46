# ==============================================================================
# eco_b_common.tcl
# Database, routing and results of one B change
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set eco_name $::env(ECO_NAME)
set eco_dir  $::env(ECO_DIR)
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Extraction is written once and read for each corner.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

proc summary {label} {
    set line [format "%-8s setup slow %7.1f (TNS %8.1f), hold slow %6.1f, hold fast %6.1f ps" $label \
                  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
                  [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
    puts "eco: $line"
    return $line
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# A spare is free while every input is still on a cluster's tie-low net. A
# spare flop's clock and scan pins are wired in A and do not count.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_\d+_low$} [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# The free spare of a kind (tie, inv, nand2, ..., flop0) nearest to a point
# in database units, by Manhattan distance to the instance's centre
proc nearest_spare {kind x y} {
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\\d+_${kind}\$" [$inst getName]] || ![spare_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    return $best
}

# Moves a pin to a net, with the instance's keep lifted for the edit, and
# notes both nets for routing
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set ::touched [$net getName] $net
}

set touched [dict create]
set uses    [dict create]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router's layers and capacities are those of A's global route.
proc start_route {} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
}

# Wires of the touched nets are taken up and laid again, and the router's
# violations are counted.
proc finish_route {} {
    dict for {net_name net} $::touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $::touched] nets routed again: [lsort [dict keys $::touched]]"
    global_route -end_incremental
    set drc_file $::eco_dir/${::eco_name}_drc.rpt
    detailed_route -output_drc $drc_file -verbose 1
    if {![design_is_routed]} {
        error "the ECO route left nets unrouted"
    }
    set violations 0
    if {[file exists $drc_file]} {
        set channel [open $drc_file r]
        set violations [regexp -all {violation type} [read $channel]]
        close $channel
    }
    puts "eco: router violations $violations"
    return $violations
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Timing record, the spares used with their function, the netlist, and the
# database with its constraints
proc write_results {record} {
    set report [open $::eco_dir/${::eco_name}.rpt w]
    puts $report [join $record "\n"]
    close $report

    set spares [open $::eco_dir/${::eco_name}_spares.txt w]
    dict for {spare functions} $::uses {
        puts $spares "$spare [join $functions {, }]"
    }
    close $spares

    write_verilog $::eco_dir/${::eco_name}.v -remove_cells [find_physical_only_masters]
    orfs_write_db $::env(ECO_OUTPUT)
    file copy -force $::env(ECO_SDC) [file rootname $::env(ECO_OUTPUT)].sdc
}
