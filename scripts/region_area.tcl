# ==============================================================================
# region_area.tcl
# Cell area and density of each floorplan region
# ==============================================================================

if {![info exists ::env(REGION_AREA_DB)] || ![file readable $::env(REGION_AREA_DB)]} {
    puts "region_area: no readable database in REGION_AREA_DB"
    exit 1
}
read_db $::env(REGION_AREA_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_ury - $core_lly}]

# ------------------------------------------------------------------------------
# Columns from the cell SRAMs
# ------------------------------------------------------------------------------

set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [$box xMax]
}
set column_llx [lsort -integer [dict keys $columns]]
if {[llength $column_llx] != 2} {
    puts "region_area: cell SRAMs stand in [llength $column_llx] columns, not 2"
    exit 1
}
foreach llx $column_llx {
    set urx [lsort -unique [dict get $columns $llx]]
    if {[llength [dict get $columns $llx]] != 4 || [llength $urx] != 1} {
        puts "region_area: column at [expr {$llx / double($dbu)}] um does not hold four aligned SRAMs"
        exit 1
    }
    lappend column_urx $urx
}

# Regions west to east as name, llx, urx in um
set bounds [list $core_llx]
foreach llx $column_llx urx $column_urx {
    lappend bounds [expr {$llx / double($dbu)}] [expr {$urx / double($dbu)}]
}
lappend bounds $core_urx
set names {west_strip column_0 channel column_1 east_strip}

# ------------------------------------------------------------------------------
# Cell area by centre
# ------------------------------------------------------------------------------

# Core cells only: fill, decap and tap cells are left out.
array set area {}
foreach name $names {
    set area($name) 0.0
}
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set found 0
    foreach name $names index {0 1 2 3 4} {
        set llx [lindex $bounds $index]
        set urx [lindex $bounds [expr {$index + 1}]]
        if {$centre >= $llx && $centre < $urx} {
            set area($name) [expr {$area($name) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
            set found 1
            break
        }
    }
    if {!$found} {
        incr outside
    }
}
if {$outside > 0} {
    puts "region_area: $outside cells lie outside the core"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "region_area: core %.3f x %.3f um" [expr {$core_urx - $core_llx}] $core_height]
puts [format "%-12s %9s %9s %9s %10s %8s" region llx urx width cell_um2 density]
set total 0.0
foreach name $names index {0 1 2 3 4} {
    set llx   [lindex $bounds $index]
    set urx   [lindex $bounds [expr {$index + 1}]]
    set width [expr {$urx - $llx}]
    set total [expr {$total + $area($name)}]
    puts [format "%-12s %9.3f %9.3f %9.3f %10.1f %7.1f%%" $name $llx $urx $width $area($name) \
              [expr {100.0 * $area($name) / ($width * $core_height)}]]
}
puts [format "%-12s %9s %9s %9s %10.1f" total "" "" "" $total]

# ------------------------------------------------------------------------------
# Nets across each column
# ------------------------------------------------------------------------------

# A net crosses a column when it has pins on both sides of it. Supply and
# clock nets are left out.
array set crossing {0 0 1 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    foreach index {0 1} llx $column_llx urx $column_urx {
        if {[lindex $xs 0] < $llx && [lindex $xs end] > $urx} {
            incr crossing($index)
        }
    }
}
puts [format "crossing nets: column_0 %d, column_1 %d" $crossing(0) $crossing(1)]
