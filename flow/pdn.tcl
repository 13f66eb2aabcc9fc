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
# M8 and M9 carry only power, so they are covered with narrow VDD and VSS straps in turn.
# Straps under 0.5 um keep the kit's least spacing, which wider ones would raise to 0.5 or
# 1.0 um, so the mesh covers more of each layer this way. The cut pitches keep the stacked
# vias at the deck's spacing, which the default arrays break above M6.
if {$grid_top_layer eq "M9"} {
    set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
        -offset $mesh_offset
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
        -offset $mesh_offset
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
