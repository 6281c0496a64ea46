# ==============================================================================
# port_buffers.tcl
# A buffer behind every data input port
# ==============================================================================

# Timed global placement drops the port buffer of an input whose only load
# sits beside its pin (ring_rst_n into its synchronizer), and turns others
# into inverters. Every port must meet a buffer or an inverter, so an input
# that meets neither gets a buffer back here, kept out of repair.
set block [ord::get_db_block]
set clock_ports {clk ring_clk}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set buffered [expr {[llength $loads] > 0}]
    foreach iterm $loads {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        continue
    }
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L \
                    -buffer_name port_${name}_buf -net_name port_${name}]
    set_dont_touch $buffer
    puts "port buffer added on $name"
}
