# ==============================================================================
# geometry.tcl
# Regions, SRAM rows and columns from the core box
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# ------------------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------------------

# Macro origins sit on sites in x and, in y, on rows and M4 tracks at once
# (0.27 um rows, 0.048 um tracks), so that every SRAM pin meets a track.
set site_width  0.054
set macro_pitch_y 2.16

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# ------------------------------------------------------------------------------
# Columns and strips, west to east
# ------------------------------------------------------------------------------

set cell_master    [[ord::get_db] findMaster fakeram7_64x256]
set pointer_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width      [expr {[$cell_master getWidth] / double($dbu)}]
set sram_height     [expr {[$cell_master getHeight] / double($dbu)}]
set pointer_width   [expr {[$pointer_master getWidth] / double($dbu)}]
set pointer_height  [expr {[$pointer_master getHeight] / double($dbu)}]

# Free width shared 40 : 40 : 35 by west strip, channel and east strip,
# unless the layout settings give shares of their own
set strip_shares {40.0 40.0 35.0}
if {[info exists ::env(CSW_STRIP_SHARES)]} {
    set strip_shares $::env(CSW_STRIP_SHARES)
}
lassign $strip_shares west_share channel_share east_share
set share_sum    [expr {double($west_share + $channel_share + $east_share)}]
set free_width   [expr {$core_width - 2 * $sram_width}]
set west_width   [expr {$free_width * $west_share / $share_sum}]
set channel_width [expr {$free_width * $channel_share / $share_sum}]

set column_x(0) [snap_down [expr {$core_llx + $west_width}] $site_width]
set column_x(1) [snap_down [expr {$column_x(0) + $sram_width + $channel_width}] $site_width]
set channel_llx [expr {$column_x(0) + $sram_width}]
set channel_urx $column_x(1)
set east_llx    [expr {$column_x(1) + $sram_width}]

# ------------------------------------------------------------------------------
# SRAM rows, north (row 0) to south (row 3)
# ------------------------------------------------------------------------------

# Rows 0 and 3 are pushed to the core edges, rows 1 and 2 share the rest.
# In a core with only a few um between rows, the 2.16 um grid would leave
# one gap too narrow for two halos, so CSW_ROW_GAPS = even places the rows
# on the M4 track grid alone and splits the height evenly. The cut rows
# under the columns leave the row grid free there.
set row_round 0.0
if {[info exists ::env(CSW_ROW_GAPS)] && $::env(CSW_ROW_GAPS) eq "even"} {
    set macro_pitch_y 0.048
    set row_round     0.024
}
set row_y(0) [snap_down [expr {$core_ury - $sram_height}] $macro_pitch_y]
set row_y(3) [snap_up $core_lly $macro_pitch_y]
set row_gap  [expr {($row_y(0) - $row_y(3) - 3 * $sram_height) / 3.0}]
set row_y(1) [snap_down [expr {$row_y(0) - $sram_height - $row_gap + $row_round}] $macro_pitch_y]
set row_y(2) [snap_down [expr {$row_y(1) - $sram_height - $row_gap + $row_round}] $macro_pitch_y]

# ------------------------------------------------------------------------------
# Pointer SRAM, mid-height in the channel
# ------------------------------------------------------------------------------

set pointer_x [snap_down [expr {($channel_llx + $channel_urx - $pointer_width) / 2.0}] $site_width]
set pointer_y [snap_down [expr {($core_lly + $core_ury - $pointer_height) / 2.0}] $macro_pitch_y]
