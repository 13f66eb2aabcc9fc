# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# A routed level is drawn with its signal routing and without the supply nets, whose M8
# and M9 mesh would cover the rest. Before routing the grid hides the placement, so only
# the cells, macros, pins and blockages are drawn, with the density map in place of cells
# too small to draw at this size.
set options {}
if {$::env(PICTURE_ROUTING)} {
    foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option {{Heat Maps/Placement Density} true}
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
