# ==============================================================================
# path_classes.tcl
# Worst setup and hold slack of each path class
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database  $::env(RESULTS_DIR)/6_final.odb
set spef      $::env(PATH_CLASSES_SPEF)
set out       $::env(PATH_CLASSES_FILE)
set threshold $::env(PATH_CLASSES_THRESHOLD)
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "path classes: no file $file"
    }
}

read_db $database

# The func constraints on the built tree, as the stage report reads them
set ::clock_tree_built 1
read_sdc $::env(PATH_CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set scenes [lsort [lmap scene [sta::scenes] {$scene name}]]
if {$scenes ne {fast slow}} {
    error "path classes: needs the slow and fast corners, found '$scenes'"
}
foreach scene $scenes {
    read_spef -corner $scene $spef
}

# The period must be the one asked for, since the constraints take it from
# the environment and fall back to 1,250 ps without a word.
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(PATH_CLASSES_PERIOD)) > 0.01} {
    error "path classes: clk period is $period ps, expected $::env(PATH_CLASSES_PERIOD) ps"
}
if {![get_property [get_clocks clk] is_propagated]} {
    error "path classes: clk is not propagated"
}

# Drivers without parasitics, so that no reported path is timed without
# its wires. The spare gates' open outputs are among them.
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
    error "path classes: the parasitic annotation report was not read"
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Name, checks, start set and end set. A set is "registers" with name
# patterns (all registers, macros and clock gates without one), "clock" with
# the registers of a clock, "ports" with port patterns, "rest" for every
# register that no row from all registers ends at, or empty for any. Rows
# of one name are joined into one class.
# The reset inputs and the crossings have no hold check, since they are
# asynchronous.
set classes {
    arbiter     {setup hold}
        {registers}
        {registers u_arbiter_*}
    sram_read   {setup hold}
        {registers u_column_*.g_row*.u_sram.u_ram}
        {registers u_column_*.rd_word*}
    sram_write  {setup hold}
        {registers}
        {registers u_column_*.g_row*.u_sram.u_ram}
    tail_loop   {setup hold}
        {registers u_queue.tail* u_queue.link_* u_queue.select_*}
        {registers u_queue.tail* u_queue.link_tail*}
    head_col0   {setup hold}
        {registers u_arbiter_* u_queue.*}
        {registers {u_queue.read_loc\[[0-7]\]*}}
    head_col1   {setup hold}
        {registers u_arbiter_* u_queue.*}
        {registers {u_queue.read_loc\[[89]\]*} {u_queue.read_loc\[1[0-5]\]*}}
    pointer     {setup hold}
        {registers}
        {registers u_queue.u_pointer.*}
    pointer     {setup hold}
        {registers u_queue.u_pointer.*}
        {registers}
    in          {setup hold}
        {ports in_*}
        {}
    grant_full  {setup hold}
        {}
        {ports grant* mem_full*}
    out         {setup hold}
        {}
        {ports out_*}
    stop        {setup hold}
        {ports stop*}
        {}
    frame_apply {setup hold}
        {ports frame_sync cfg_apply}
        {}
    ring_in     {setup hold}
        {ports ring_in*}
        {}
    ring_out    {setup hold}
        {}
        {ports ring_out*}
    scan_in     {setup hold}
        {ports scan_in*}
        {}
    scan_out    {setup hold}
        {}
        {ports scan_out*}
    reset       {setup}
        {ports rst_n ring_rst_n}
        {}
    crossing    {setup}
        {clock ring_clk}
        {clock clk}
    crossing    {setup}
        {clock clk}
        {clock ring_clk}
}

# The DEPTH flag of ERROR bit 18 is B's function, which the 1 GHz grade
# holds and A does not.
set depth_flag $::env(PATH_CLASSES_DEPTH_FLAG)
if {$depth_flag} {
    lappend classes depth_flag {setup hold} \
        {registers u_queue.link_valid* u_queue.link_dest* {u_queue.count\[*}} \
        {registers {u_ring.error\[18\]*}}
}

# Every other path into a register or clock gate
lappend classes other {setup hold} {registers} {rest}

# A test case can add classes of its own.
if {[info exists ::env(PATH_CLASSES_EXTRA)] && $::env(PATH_CLASSES_EXTRA) ne ""} {
    source $::env(PATH_CLASSES_EXTRA)
}

# Clock gates count as registers, since their enables end timing paths.
array unset register_by_name
foreach register [concat [all_registers] [get_cells -quiet -filter "ref_name =~ ICGx*" *]] {
    set register_by_name([get_full_name $register]) $register
}
if {!$depth_flag && [llength [array names register_by_name {u_ring.error\[18\]*}]] > 0} {
    error "path classes: the design holds the DEPTH flag, but PATH_CLASSES_DEPTH_FLAG is 0"
}

proc objects {class set} {
    if {[llength $set] == 0} {
        return {}
    }
    set kind [lindex $set 0]
    set patterns [lrange $set 1 end]
    if {$kind eq "registers" && [llength $patterns] == 0} {
        return [lmap name [array names ::register_by_name] {set ::register_by_name($name)}]
    }
    if {$kind eq "rest"} {
        set found {}
        foreach name [array names ::register_by_name] {
            if {![info exists ::ended($name)]} {
                lappend found $::register_by_name($name)
            }
        }
        if {[llength $found] == 0} {
            error "path classes: class $class has no register left to end at"
        }
        return $found
    }
    set found {}
    foreach pattern $patterns {
        switch $kind {
            registers {
                set matched [lmap name [array names ::register_by_name -glob $pattern] {
                    set ::register_by_name($name)
                }]
            }
            ports {
                set matched [get_ports -quiet $pattern]
            }
            clock {
                set matched [all_registers -clock [get_clocks $pattern]]
            }
            default {
                error "path classes: class $class has a set of unknown kind '$kind'"
            }
        }
        if {[llength $matched] == 0} {
            error "path classes: class $class pattern '$pattern' matches no $kind"
        }
        lappend found {*}$matched
    }
    return $found
}

proc paths {from to side scene args} {
    set limits {}
    if {[llength $from] > 0} {
        lappend limits -from $from
    }
    if {[llength $to] > 0} {
        lappend limits -to $to
    }
    find_timing_paths -path_delay $side -scene $scene -sort_by_slack -endpoint_path_count 1 {*}$limits {*}$args
}

proc check_annotated {class path_end} {
    foreach point [get_property $path_end points] {
        set pin [get_full_name [get_property $point pin]]
        if {[info exists ::unannotated($pin)]} {
            error "path classes: class $class path through $pin, which drives a net without parasitics"
        }
    }
}

# Slack, startpoint, endpoint, delay from the startpoint and the cells that
# drive along the path by threshold voltage, read at once, since the next
# search deletes the path ends of the one before
proc summary {path_end} {
    set points [get_property $path_end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    array set vt {R 0 L 0 SL 0}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} instance]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $instance ref_name] -> flavour]} {
            incr vt($flavour)
        }
    }
    list [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] \
        $delay "$vt(R)/$vt(L)/$vt(SL)"
}

proc worse {current candidate} {
    expr {$current eq "" || [lindex $candidate 0] < [lindex $current 0]}
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# The rest is every register that no row takes from every register, so its
# rows are resolved last. The narrower classes, such as the tail loop, leave
# their ends in the rest, since other starts and scan hops reach them too.
array unset ended
set rows {}
set rest_rows {}
foreach {name checks from_set to_set} $classes {
    if {[llength $from_set] == 0 && [llength $to_set] == 0} {
        error "path classes: class $name has neither a start nor an end set"
    }
    if {"rest" in [list [lindex $from_set 0] [lindex $to_set 0]]} {
        lappend rest_rows [list $name $checks $from_set $to_set]
        continue
    }
    set to [objects $name $to_set]
    if {$from_set eq "registers" && [lindex $to_set 0] eq "registers" && [llength $to_set] > 1} {
        foreach object $to {
            set ended([get_full_name $object]) 1
        }
    }
    lappend rows [list $name $checks $from_set $to_set [objects $name $from_set] $to]
}
foreach row $rest_rows {
    lassign $row name checks from_set to_set
    lappend rows [list $name $checks $from_set $to_set [objects $name $from_set] [objects $name $to_set]]
}

set names {}
foreach row $rows {
    lassign $row name checks from_set to_set from to
    if {$name ni $names} {
        lappend names $name
        set setup($name) ""
        set hold($name) ""
        set under($name) {}
    }

    set path_end [lindex [paths $from $to max slow -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "path classes: class $name has no setup path from '$from_set' to '$to_set'"
    }
    check_annotated $name $path_end
    set worst [summary $path_end]
    if {[worse $setup($name) $worst]} {
        set setup($name) $worst
    }

    foreach path_end [paths $from $to max slow -group_path_count 100000 -slack_max $threshold] {
        lappend under($name) [get_full_name [get_property $path_end endpoint]]
    }

    if {"hold" ni $checks} {
        continue
    }
    set path_end [lindex [paths $from $to min fast -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "path classes: class $name has no hold path from '$from_set' to '$to_set'"
    }
    check_annotated $name $path_end
    set shortest [summary $path_end]
    if {[worse $hold($name) $shortest]} {
        set hold($name) $shortest
    }
}

# ------------------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------------------

# Register, clock gate or port at either end of a path
proc owner {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    get_full_name [get_property $pin instance]
}

# Names of each row's sets, with an empty set for any
set row_sets {}
foreach row $rows {
    lassign $row name checks from_set to_set from to
    set sets [list $checks]
    foreach {pattern_set objects} [list $from_set $from $to_set $to] {
        set names_in {}
        foreach object $objects {
            dict set names_in [get_full_name $object] 1
        }
        lappend sets [expr {[llength $pattern_set] == 0}] $names_in
    }
    lappend row_sets $sets
}

# The worst path of every endpoint at each check must lie in a class, so
# that the classes' worst figures are the block's.
foreach {check side scene} {setup max slow hold min fast} {
    set missed {}
    set ends 0
    foreach path_end [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
        incr ends
        set start [owner [get_property $path_end startpoint]]
        set end   [owner [get_property $path_end endpoint]]
        set covered 0
        foreach sets $row_sets {
            lassign $sets checks any_start starts any_end ends_in
            if {$check in $checks && ($any_start || [dict exists $starts $start])
                && ($any_end || [dict exists $ends_in $end])} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missed "[get_full_name [get_property $path_end endpoint]] from $start"
        }
    }
    if {$ends == 0} {
        error "path classes: no $check path found"
    }
    if {[llength $missed] > 0} {
        error "path classes: [llength $missed] of $ends endpoints have their worst $check path in no class,\
               first [join [lrange $missed 0 4] {, }]"
    }
    set covered_ends($check) $ends
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc row {pattern args} {
    string trimright [format $pattern {*}$args]
}

set report [open $out w]
puts $report "Path classes of [file tail $database], mode func, extracted parasitics [file tail $spef]"
puts $report [format "clk period %.0f ps, propagated. Setup at the slow corner, hold at the fast corner, in ps." $period]
puts $report "Under: endpoints whose worst setup path in the class has at most $threshold ps of slack."
puts $report "The classes hold the worst setup path of each of $covered_ends(setup) timed endpoints and the worst hold path of each of $covered_ends(hold)."
puts $report ""
puts $report [row "%-12s %9s %6s %9s  %-44s %s" class setup under hold "setup startpoint" "setup endpoint"]
foreach name $names {
    lassign $setup($name) slack start end
    set hold_text --
    if {$hold($name) ne ""} {
        set hold_text [format %+.1f [lindex $hold($name) 0]]
    }
    puts $report [row "%-12s %+9.1f %6d %9s  %-44s %s" $name $slack \
                      [llength [lsort -unique $under($name)]] $hold_text $start $end]
}
puts $report ""
puts $report "== Worst setup path of each class"
puts $report "Delay from the startpoint's output or port, cells driving on the path by RVT/LVT/SLVT."
puts $report [row "%-12s %9s %8s %9s" class setup delay R/L/SL]
foreach name $names {
    lassign $setup($name) slack start end delay flavours
    puts $report [row "%-12s %+9.1f %8.1f %9s" $name $slack $delay $flavours]
}
puts $report ""
puts $report "== Worst hold path of each class"
puts $report [row "%-12s %9s  %-44s %s" class hold startpoint endpoint]
foreach name $names {
    if {$hold($name) eq ""} {
        puts $report [row "%-12s %9s" $name --]
        continue
    }
    lassign $hold($name) slack start end
    puts $report [row "%-12s %+9.1f  %-44s %s" $name $slack $start $end]
}
close $report

puts "path classes: [llength $names] classes at clk $period ps, see $out"
