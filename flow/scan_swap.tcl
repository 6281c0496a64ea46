# ==============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN and SDFHxN both store D and drive QN, so the swap keeps the
# function. The twin has two more pins, so it is a new instance under the
# old name rather than a new master on the old one.
#
# The four flops of the reset synchronizers keep their plain masters and stay
# off the chains, so that the logic reset of each domain follows its reset
# pin in mode shift too.
set reset_flops {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^u_reset_(core|ring)\.} [$inst getName]]} {
        lappend reset_flops $inst
    } else {
        lappend flops $inst
    }
}
if {[llength $reset_flops] != 4} {
    error "found [llength $reset_flops] reset synchronizer flops, expected 4"
}

foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]] && ![$master isBlock]
        && ![regexp {^u_reset_(core|ring)\.} [$inst getName]]} {
        lappend unswapped "[$inst getName] ([$master getName])"
    }
}
if {[llength $unswapped] > 0} {
    error "flops without a scan twin: [lrange $unswapped 0 9]"
}

puts "scan swap: [llength $flops] flops replaced by scan twins,\
      [llength $reset_flops] reset synchronizer flops left plain"
