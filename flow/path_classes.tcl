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
# patterns (all registers and macros without one), "ports" with port
# patterns, or empty for any. Rows of one name are joined into one class.
# The reset inputs have no hold check, since they are asynchronous.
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
}

# A test case can add classes of its own.
if {[info exists ::env(PATH_CLASSES_EXTRA)] && $::env(PATH_CLASSES_EXTRA) ne ""} {
    source $::env(PATH_CLASSES_EXTRA)
}

array unset register_by_name
foreach register [all_registers] {
    set register_by_name([get_full_name $register]) $register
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

set names {}
foreach {name checks from_set to_set} $classes {
    if {[llength $from_set] == 0 && [llength $to_set] == 0} {
        error "path classes: class $name has neither a start nor an end set"
    }
    set from [objects $name $from_set]
    set to   [objects $name $to_set]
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
# Report
# ------------------------------------------------------------------------------

proc row {pattern args} {
    string trimright [format $pattern {*}$args]
}

set report [open $out w]
puts $report "Path classes of [file tail $database], mode func, extracted parasitics [file tail $spef]"
puts $report [format "clk period %.0f ps, propagated. Setup at the slow corner, hold at the fast corner, in ps." $period]
puts $report "Under: endpoints whose worst setup path in the class has at most $threshold ps of slack."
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
