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
#
# With CSW_SRAM_GATES set, a cell SRAM is clocked through a gate of its own.
# The gate's clock pin is taken off in place of the SRAM pin behind it, so
# that the gate stays in the SRAM's clock path.
set sram_gates [expr {[info exists ::env(CSW_SRAM_GATES)] && $::env(CSW_SRAM_GATES)}]
set gate_count 0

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
        if {$sram_gates} {
            set gate ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    set gate [$driver getInst]
                }
            }
            if {$gate ne ""} {
                set gate_clock [$gate findITerm CLK]
                if {[$gate_clock getNet] eq "NULL"} {
                    error "clock gate [$gate getName] of [$inst getName]/$pin has no clock"
                }
                lappend sram_clock_pins [list [$gate getName] CLK [[$gate_clock getNet] getName]]
                $gate_clock disconnect
                incr gate_count
                continue
            }
        }
        lappend sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}

if {[llength $sram_clock_pins] != 10} {
    error "found [llength $sram_clock_pins] SRAM clock pins, expected 10"
}
if {$sram_gates && $gate_count != 8} {
    error "found $gate_count SRAM clock gates, expected 8"
}
if {$sram_gates} {
    puts "clock tree: $gate_count SRAM clock gates and [expr {[llength $sram_clock_pins] - $gate_count}] SRAM clock pins taken off the tree"
} else {
    puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree"
}
