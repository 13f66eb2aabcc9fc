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

# The grid hides the placement, so only the cells, macros, pins and blockages are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
# The density map stands in for the cells, which are too small to draw at this size.
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
