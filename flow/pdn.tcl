# Power grid, sourced by the floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps also cross the SRAMs, whose supply pins are M4 bars across their full width.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Mesh
# Bumps stand at half a pitch from the die's corner and then every pitch. Each M9 and M8
# VDD and VSS pair is centred on a column or row of bumps, and a pair in between halves the
# distance to the nearest feed. The offset gives the centre of a pair's first strap, 3 um
# short of the pair's centre. The cut pitches keep the stacked vias at the deck's spacing,
# which the default arrays break above M6.
if {$grid_top_layer eq "M9"} {
    set pair_offset [expr {$bump_pitch / 2.0 - $core_margin - 3.0}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch [expr {$bump_pitch / 2.0}] \
        -offset $pair_offset
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch [expr {$bump_pitch / 2.0}] \
        -offset $pair_offset
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAM grids
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Partition grids
# A partition's supply pins are its M6 straps, which the top's M7 straps cross.
if {[llength $block_masters] > 0} {
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells $block_masters \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
