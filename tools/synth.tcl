# ==============================================================================
# synth.tcl
# Synthesis of almach_csw at the slow corner
# ==============================================================================

lassign $argv out_dir classes file_list sdc_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT first, since the first library sets the units and the flops come from
# it. A speed grade may name its own list in CSW_SYNTH_VT.
set synth_vt {RVT LVT}
if {[info exists ::env(CSW_SYNTH_VT)]} {
    set synth_vt $::env(CSW_SYNTH_VT)
}
foreach vt $synth_vt {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macros last
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# Every flop must have a scan twin of the same polarity. DFFHQNx1-3 swap to
# SDFHx1-3, while DFFHQx4 (Q) would swap to SDFHx4 (QN), and the falling-edge
# flops and latches have no twin at all; the multi-bit flops are not read.
# No flop has an asynchronous set or clear, the reset synchronizers included,
# so those flops are barred too.
set_dont_use {
    DFFHQx4_* DFFLQ* DHLx* DLLx* DFFASRHQNx1_*
    SDF* *x1p*_ASAP7* *xp*_ASAP7*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers stay as written, so that equivalence and the RTL checks can pair
# them by name, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_channel

# CLASSES comes from the RTL unless a trial names it.
if {$classes ne ""} {
    read_rtl -top almach_csw -parameter CLASSES=$classes {*}$sources
} else {
    read_rtl -top almach_csw {*}$sources
}
link_design almach_csw

read_sdc -read_dir /opt/signoff $sdc_file

# The class 0 stop gate of each arbiter stays as written, for the B stepping
set stop_gates [get_cells u_arbiter_*.u_stop_gate.u_nor]
if {[llength $stop_gates] != 8} {
    error "found [llength $stop_gates] class 0 stop gates, expected 8"
}
set_dont_touch $stop_gates

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

write_netlist -flat $out_dir/almach_csw.v
write_register_record -flat $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 20 -format end >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
