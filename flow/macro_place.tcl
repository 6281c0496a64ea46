# ==============================================================================
# macro_place.tcl
# SRAM columns, pointer SRAM and keep-out areas
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ------------------------------------------------------------------------------
# Cell SRAMs
# ------------------------------------------------------------------------------

# Column 0 is mirrored so that its pins face east, column 1 keeps its pins on
# the west edge, so both columns face the channel.
set orientation(0) MY
set orientation(1) R0

set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram7_64x256"} {
        if {![regexp {u_column_([01])\.g_row\\?\[([0-3])\\?\]} $name -> column row]} {
            error "cell SRAM $name has no column and row in its name"
        }
        place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
            -orientation $orientation($column) -exact
        incr placed
    } elseif {$master eq "fakeregfile_64x64"} {
        place_macro -macro_name $name -location [list $pointer_x $pointer_y] \
            -orientation R0 -exact
        incr placed
    }
}

if {$placed != 9} {
    error "placed $placed macros, expected 9"
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The gaps between SRAM rows carry the row write buses and column read words
# on M2 to M4, so each column is closed to cells over its whole height.
foreach column {0 1} {
    create_blockage -region [list $column_x($column) $core_lly \
                                 [expr {$column_x($column) + $sram_width}] $core_ury]
}

# Rows under the columns are cut away as well, so that no tap or end cap
# lands in a gap.
set row_index 0
foreach row [$block getRows] {
    set box     [$row getBBox]
    set pieces  [list [list [$box xMin] [$box xMax]]]
    foreach column {0 1} {
        set cut_llx [expr {round($column_x($column) * $dbu)}]
        set cut_urx [expr {round(($column_x($column) + $sram_width) * $dbu)}]
        set kept {}
        foreach piece $pieces {
            lassign $piece llx urx
            if {$urx <= $cut_llx || $llx >= $cut_urx} {
                lappend kept $piece
                continue
            }
            if {$llx < $cut_llx} {
                lappend kept [list $llx $cut_llx]
            }
            if {$urx > $cut_urx} {
                lappend kept [list $cut_urx $urx]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }

    set site    [$row getSite]
    set step    [$row getSpacing]
    set orient  [$row getOrient]
    set row_lly [$box yMin]
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece llx urx
        set first [expr {$llx + (($step - ($llx - [$core xMin]) % $step) % $step)}]
        set sites [expr {($urx - $first) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block "column_cut_$row_index" $site $first $row_lly $orient HORIZONTAL $sites $step
            incr row_index
        }
    }
}
