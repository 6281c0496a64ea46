# ==============================================================================
# pdn.tcl
# Power grid from rails to the chip straps
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M8 and M9 belong to the chip grid. Their straps over the block are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 follow the cut spacing of the design rules, which the
# generator's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The SRAMs have their supply pins on M4, which the M5 straps cross.
set sram_cells {fakeram7_64x256 fakeregfile_64x64}
if {[info exists ::env(CSW_POINTER_STRAP_PITCH)]} {
    set sram_cells {fakeram7_64x256}
}
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $sram_cells -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The pointer SRAM is 8.36 um wide, so two core M5 straps cross it and its
# whole current enters the grid there. A grade that draws more from it sets
# CSW_POINTER_STRAP_PITCH for M5 straps of its own over the macro.
if {[info exists ::env(CSW_POINTER_STRAP_PITCH)]} {
    define_pdn_grid -name pointer_sram -voltage_domains CORE -macro \
        -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid pointer_sram -layer M5 -width 0.120 -spacing 0.072 \
        -pitch $::env(CSW_POINTER_STRAP_PITCH) -offset 0.300
    add_pdn_connect -grid pointer_sram -layers {M4 M5}
    add_pdn_connect -grid pointer_sram -layers {M5 M6}
}
