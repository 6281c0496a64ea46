# ==============================================================================
# clock_tree_pre.tcl
# Clock wire model and SRAM clocks off the tree
# ==============================================================================

# Hooks run inside a procedure, so what the post hook reads is global.
global sram_clock_pins

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform's clock wire is far more resistive than the M5 that the tree
# is routed on.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the nine SRAMs on a macro tree of their own,
# balanced against nothing. Their clock pins are taken off here and hung on
# an early tap of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "SRAM clock pin [$inst getName]/$pin is not connected"
        }
        lappend sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}

if {[llength $sram_clock_pins] != 10} {
    error "found [llength $sram_clock_pins] SRAM clock pins, expected 10"
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree"
