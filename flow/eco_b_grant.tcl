# ==============================================================================
# eco_b_grant.tcl
# B stepping: grants and memory-full also load after a realignment
# ==============================================================================

source [file join [file dirname [info script]] eco_b_logic.tcl]

expr {srand(7)}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The load enable of grant and mem_full is run at phase 7, and the new term
# is the registered SYNC event of an off-phase frame_sync.
set phase_registers {phase_queue[0] phase_queue[1] phase_queue[2]}
set enable [value u_frame.run]
foreach name $phase_registers {
    set enable [expr {$enable & [value $name]}]
}
find_taps [dict create enable $enable realigned [value u_frame.sync_error]] \
    [dict create enable [concat u_frame.run $phase_registers] realigned {u_frame.sync_error}]

# ------------------------------------------------------------------------------
# Cuts
# ------------------------------------------------------------------------------

# Walking back from the sixteen registers, every path from the frame
# registers must pass an enable net. One that does not would keep the old
# load rule, so it stops the change.
set owned   {}
set pending {}
foreach inst [$block getInsts] {
    if {[regexp {^u_queue\.(grant|mem_full)\[\d\]$} [register_name $inst]] && ![is_logic $inst]} {
        lappend owned [register_name $inst]
        lappend pending [[$inst findITerm D] getNet]
    }
}
if {[llength $owned] != 16} {
    error "found [llength $owned] grant and mem_full registers, expected 16"
}

set enable_nets  [dict get $tap_nets enable]
set inverse_nets [dict get $tap_nets enable_n]
set cuts [dict create]
set seen [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    if {$net in $enable_nets} {
        dict set cuts [$net getName] [list $net enable]
        continue
    }
    if {$net in $inverse_nets} {
        dict set cuts [$net getName] [list $net enable_n]
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![is_logic $inst]} {
        if {[register_name $inst] in [concat u_frame.run $phase_registers]} {
            error "[register_name $inst] reaches the grant and mem_full registers past every enable net"
        }
        continue
    }
    lappend pending {*}[input_nets $inst]
}
if {[dict size $cuts] == 0} {
    error "no enable net found before the grant and mem_full registers"
}

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# The enable in true polarity becomes enable or realigned through a NAND2 of
# both complements, and its complement becomes an AND of both complements
# through an AO22 whose B inputs stay on the cluster's tie-low net.
set gates  {}
set places [dict create]
set nets   [dict create]
set moves  {}
set index  0
dict for {name cut} $cuts {
    lassign $cut net polarity
    set pins [own_loads $net $owned [dict keys $cuts]]
    if {[llength $pins] == 0} {
        error "enable net $name has no load of its own"
    }
    set place enable_$index
    set output_net realign_load_$index
    dict set places $place [pins_centre $pins]
    dict set nets @$name $net
    if {$polarity eq "enable"} {
        lappend gates "load at phase 7 or after a realignment" nand2 $place $output_net \
            [list A enable_n B realigned_n]
    } else {
        lappend gates "no load, neither phase 7 nor a realignment" ao22 $place $output_net \
            [list A1 @$name A2 realigned_n]
    }
    lappend moves $output_net $pins
    puts "eco: enable cut $name ($polarity), [llength $pins] loads"
    incr index
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

start_route

set made_nets [connect_gates $gates $places $nets]
set new_nets {}
foreach {output_net pins} $moves {
    set moved [move_loads $pins [dict get $made_nets $output_net]]
    puts "eco: $output_net drives [join $moved {, }]"
    lappend new_nets $output_net
}

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"
lappend record {*}[through_record $new_nets]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
