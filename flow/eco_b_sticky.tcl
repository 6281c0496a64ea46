# ==============================================================================
# eco_b_sticky.tcl
# B stepping: sticky DEPTH flag, ERROR bit 18
# ==============================================================================

source [file join [file dirname [info script]] eco_b_common.tcl]

# ------------------------------------------------------------------------------
# Logic values by simulation
# ------------------------------------------------------------------------------

# Synthesis left the link stage's count, the ring decodes and the load enable
# as unnamed nets, so each is found by its function. Every register and input
# port takes random values, 4096 at once as the bits of one integer, and every
# net is computed through the cells' Liberty functions. A net that equals a
# function of named registers on all 4096 vectors is taken as that function,
# and the equivalence proof of the result settles any doubt.
set width 4096
set mask  [expr {(1 << $width) - 1}]
expr {srand(18)}

proc random_vector {} {
    set value 0
    for {set word 0} {$word < $::width / 16} {incr word} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return $value
}

# An output pin's function as a Tcl expression over the instance's input
# values, or nothing for a register, latch or clock gate output
proc pin_function {master pin} {
    set key $master/$pin
    if {[info exists ::functions($key)]} {
        return $::functions($key)
    }
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set text ""
    if {$lib_pin ne ""} {
        set text [get_property $lib_pin function]
    }
    set inputs {}
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    set code ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $text] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                if {$token ni $inputs} {
                    set ::functions($key) ""
                    return ""
                }
                append code "\$in($token)"
            }
            {^0$} { append code 0 }
            {^1$} { append code "\$::mask" }
            {^!$} { append code "~" }
            {^\*$} { append code "&" }
            {^\+$} { append code "|" }
            default { append code $token }
        }
    }
    set ::functions($key) $code
    return $code
}

# Value of a net over the vectors. Registers, macros and ports are random.
proc net_value {net} {
    set name [$net getName]
    if {[info exists ::values($name)]} {
        return $::values($name)
    }
    set value ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set code ""
        if {![$master isBlock]} {
            set code [pin_function [$master getName] [[$iterm getMTerm] getName]]
        }
        if {$code eq ""} {
            set value [random_vector]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set input_net [$input getNet]
                    set in([[$input getMTerm] getName]) [expr {$input_net eq "NULL" ? 0 : [net_value $input_net]}]
                }
            }
            set value [expr "($code) & \$::mask"]
        }
        break
    }
    if {$value eq ""} {
        set value [random_vector]
    }
    set ::values($name) $value
    return $value
}

# Registers by their RTL name, as synthesis wrote it before its own suffix
proc register_name {inst} {
    string map {\\ {}} [lindex [split [$inst getName] $] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
        dict set registers [register_name $inst] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name"
    }
    return [dict get $::registers $name]
}

# A register's value, which its scan flop holds in complement on QN
proc register_value {name} {
    expr {~[net_value [[[register $name] findITerm QN] getNet]] & $::mask}
}

# The ring access address is held at 0x01 on a random half of the vectors,
# so that the decodes of ERROR's address are seen, and the other half still
# holds each other address about eight times.
set address_one [random_vector]
for {set bit 0} {$bit < 8} {incr bit} {
    set net [[[register "u_ring.access_addr\[$bit\]"] findITerm QN] getNet]
    set value [expr {$bit == 0 ? [random_vector] | $address_one : [random_vector] & ~$address_one & $mask}]
    set values([$net getName]) [expr {~$value & $mask}]
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        net_value $net
    }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The functions that the flag needs, from A's registers, each with the
# registers that it reads
proc value {name} {
    register_value $name
}

set taps     [dict create]
set supports [dict create]
for {set bit 4} {$bit <= 8} {incr bit} {
    set selected 0
    set support {}
    for {set output 0} {$output < 8} {incr output} {
        set destination_name "u_queue.link_dest\[$output\]"
        set count_name "u_queue.count\[[expr {9 * $output + $bit}]\]"
        set destination [value $destination_name]
        set selected [expr {($selected & ~$destination) | ($destination & [value $count_name])}]
        lappend support $destination_name $count_name
    }
    dict set taps count_$bit [expr {$selected & $mask}]
    dict set supports count_$bit $support
}

set address 0
set address_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
    set address_bit [value "u_ring.access_addr\[$bit\]"]
    set address [expr {$bit == 0 ? $address_bit : $address & ~$address_bit}]
    lappend address_registers "u_ring.access_addr\[$bit\]"
}
set made [expr {[value u_ring.accessing] & [value u_ring.armed] & [value u_frame.run]}]
set made_registers {u_ring.accessing u_ring.armed u_frame.run}

dict set taps link    [value u_queue.link_valid]
dict set taps load    [expr {[value u_ring.u_request_sync.q] & ~[value u_ring.acknowledge] & ~[value u_ring.accessing] & $mask}]
dict set taps packet  [value "u_ring.packet\[26\]"]
dict set taps write   [expr {$made & [value u_ring.access_write] & $address & $mask}]
dict set taps address [expr {$address & $mask}]
dict set taps made    $made
dict set taps reset   [value u_reset_core.rst_n_out]

dict set supports link    {u_queue.link_valid}
dict set supports load    {u_ring.u_request_sync.q u_ring.acknowledge u_ring.accessing}
dict set supports packet  {u_ring.packet[26]}
dict set supports write   [concat $made_registers u_ring.access_write $address_registers]
dict set supports address $address_registers
dict set supports made    $made_registers
dict set supports reset   {u_reset_core.rst_n_out}

# A net that carries a tap reads no register or port outside the tap's own.
# Without this, logic that is seldom true on random values (a wide decode
# ORed into a reset copy, say) could pass for the tap.
proc reads_only {net allowed} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [pin_function [$master getName] [[$driver getMTerm] getName]] eq ""} {
            if {[register_name $inst] ni $allowed} {
                return 0
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
    return 1
}

# Nets of each tap in either polarity (NAME and NAME_n), with their drivers
set by_value [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getFirstOutput] ne "NULL"} {
        dict lappend by_value $values([$net getName]) $net
    }
}
set tap_nets [dict create]
dict for {tap value} $taps {
    if {$value == 0 || $value == $mask} {
        error "the vectors never toggle the tap $tap"
    }
    foreach {suffix target} [list "" $value _n [expr {~$value & $mask}]] {
        set nets {}
        if {[dict exists $by_value $target]} {
            foreach net [dict get $by_value $target] {
                if {[reads_only $net [dict get $supports $tap]]} {
                    lappend nets $net
                }
            }
        }
        dict set tap_nets $tap$suffix $nets
    }
}

# The candidate net of a tap whose driver is nearest to a point
proc tap_net {tap x y} {
    set best ""
    set best_distance 1e18
    foreach net [dict get $::tap_nets $tap] {
        lassign [pin_xy [$net getFirstOutput]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net carries the tap $tap"
    }
    return $best
}

proc pins_text {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    join $pins " "
}

proc centre {nets} {
    set sum_x 0
    set sum_y 0
    foreach net $nets {
        lassign [pin_xy [$net getFirstOutput]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]
}

foreach tap [lsort [dict keys $tap_nets]] {
    puts "eco: tap $tap on [llength [dict get $tap_nets $tap]] nets"
}

extract $eco_dir/${eco_name}_before.spef
set record [list [summary before]]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The compare and the flag stand beside the link stage's count, the capture of
# write data bit 18 beside the ring's access registers, and the read gate
# beside answer_data[18].
set count_nets {}
foreach tap {count_4 count_5 count_6_n count_7 count_8_n} {
    lappend count_nets {*}[dict get $tap_nets $tap]
}
lassign [centre $count_nets] count_x count_y
set answer [register "u_ring.answer_data\[18\]"]
lassign [pin_xy [$answer findITerm D]] answer_x answer_y
lassign [pin_xy [[register "u_ring.access_data\[17\]"] findITerm D]] access_x access_y

# Gates in order: function, spare kind, place, output net, inputs. An input
# names a tap (NAME_n for its complement), a net made above, the QN of the
# flag's or the data bit's spare flop (@flag, @data), which holds the flop's
# complement, or the old D net of answer_data[18] (@answer). Both spare flops
# are clocked by clk and stay on their scan chains.
set flag [nearest_spare flop0 $count_x $count_y]
set data [nearest_spare flop0 $access_x $access_y]
set gates {
    "count bit 8 or bit 6"             nand2 count  sticky_count_high  {A count_8_n B count_6_n}
    "count bit 7, or bits 5 and 4"     ao22  count  sticky_count_upper {A1 count_5 A2 count_4 B1 count_7 B2 count_7}
    "link onto 48 or more, inverted"   aoi22 count  sticky_set_n       {A1 link A2 sticky_count_high B1 link B2 sticky_count_upper}
    "write data bit 18 capture"        aoi22 access sticky_data        {A1 load A2 packet_n B1 load_n B2 @data}
    "write of 1 to bit 18"             nor2  access sticky_clear       {A write_n B @data}
    "flag held, inverted"              ao22  count  sticky_hold_n      {A1 sticky_set_n A2 @flag B1 sticky_set_n B2 sticky_clear}
    "flag next, reset"                 nor2  count  sticky_next        {A reset_n B sticky_hold_n}
    "flag read at address 0x01"        nor2  answer sticky_read        {A address_n B @flag}
    "ERROR bit 18 into the answer"     ao22  answer sticky_answer      {A1 sticky_read A2 made B1 @answer B2 @answer}
}
set places [dict create count [list $count_x $count_y] access [list $access_x $access_y] \
                answer [list $answer_x $answer_y]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

start_route

set answer_net [[$answer findITerm D] getNet]
set made_nets [dict create]
foreach {function kind place output inputs} $gates {
    lassign [dict get $places $place] x y
    set gate [nearest_spare $kind $x $y]
    set net [odb::dbNet_create $block $output]
    dict set made_nets $output $net
    reconnect [$gate findITerm Y] $net
    foreach {pin source} $inputs {
        switch -glob -- $source {
            @flag   { set input_net [[$flag findITerm QN] getNet] }
            @data   { set input_net [[$data findITerm QN] getNet] }
            @answer { set input_net $answer_net }
            sticky_* { set input_net [dict get $made_nets $source] }
            default {
                lassign [pin_xy [$gate findITerm $pin]] pin_x pin_y
                set input_net [tap_net $source $pin_x $pin_y]
            }
        }
        reconnect [$gate findITerm $pin] $input_net
    }
    dict lappend uses [$gate getName] $function
    puts "eco: [$gate getName] $function: [pins_text $gate]"
}

reconnect [$flag findITerm D] [dict get $made_nets sticky_next]
dict lappend uses [$flag getName] "DEPTH flag, QN on its scan chain"
reconnect [$data findITerm D] [dict get $made_nets sticky_data]
dict lappend uses [$data getName] "write data bit 18, QN on its scan chain"
# answer_data[18] loads ERROR bit 18 through the new AO22, which keeps the
# register's old D logic on its B inputs.
reconnect [$answer findITerm D] [dict get $made_nets sticky_answer]
puts "eco: [$flag getName] D=sticky_next, [$data getName] D=sticky_data, [$answer getName] D=sticky_answer"

set violations [finish_route]

extract $eco_dir/${eco_name}_after.spef
lappend record [summary after] "router violations $violations"

# Worst setup at the slow corner and hold at the fast one through each net
# that a new register takes
proc through {net side scene} {
    with_output_to_variable text {
        report_checks -through [get_nets $net] -path_delay $side -scene $scene -format end
    }
    if {![regexp -line {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text -> slack]} {
        error "no path through $net"
    }
    return $slack
}

foreach net {sticky_next sticky_data sticky_answer} {
    set line [format "%-13s setup slow %7.1f, hold fast %6.1f ps" $net [through $net max slow] [through $net min fast]]
    puts "eco: $line"
    lappend record $line
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_results $record
