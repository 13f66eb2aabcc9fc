# Top settings

# Cells and views
set vt_flavours {L R SL}
set macro_masters {fakeram_256x128}
set partition_master arran_cam
set block_masters [list $partition_master]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
# The outline is 3:2. The width holds two partitions and a channel under 12 um between them,
# and the height two partitions and the spine. A new partition outline changes both. Of the
# heights near 3:2, this one also puts the north partitions' origin on the 0.048 um grid
# that macros are placed on.
set die_width 564.624
set die_height 376.92
set core_margin 2.16
set tap_distance 25
set macro_halo 2.0

# Partitions
# Each partition sits in a corner of the core with its pins facing the spine, so the two
# copies on the north edge are mirrored about the x axis.
set partition_rules {
    {*u_cam0 northwest MX}
    {*u_cam1 northeast MX}
    {*u_cam2 southwest R0}
    {*u_cam3 southeast R0}
}

# Histogram macros
# The eight histogram SRAMs stand in four mirrored pairs in the spine, pins facing across
# each pair's channel, which holds the bank's queue and read-modify-write logic. The pairs
# end west of the keep-out with room for the broadcast and the crossbar to pass it.
set hist_master fakeram_256x128
set hist_index_regexp {\[(\d+)}
set hist_channel 20.0
set hist_keepout_clearance 20.0

# Keep-out
# A 25 um square for the SoC's thermal sensor and process monitor, centred on the spine at
# 70% of the die width, closed to cells and to routing on M1 to M7.
set keepout_size 25.0
set keepout_x [expr {0.70 * $die_width}]
set keepout_y [expr {$die_height / 2.0}]
set keepouts [list [list \
    [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
    [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

proc place_macros {} {
    global core_x0 core_y0 core_x1 core_y1 partition_master partition_rules
    global hist_master hist_index_regexp hist_channel hist_keepout_clearance keepouts
    lassign [master_size $partition_master] partition_width partition_height

    # Partitions
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set placed 0
        foreach rule $partition_rules {
            lassign $rule pattern corner orientation
            if {![string match $pattern $name]} {
                continue
            }
            set x [expr {[string match *west $corner] ? $core_x0 : $core_x1 - $partition_width}]
            set y [expr {[string match north* $corner] ? $core_y1 - $partition_height : $core_y0}]
            place_on_grid $inst $x $y $orientation
            set placed 1
        }
        if {!$placed} {
            error "no corner for partition $name"
        }
    }

    # Histogram pairs, east to west from the keep-out
    lassign [master_size $hist_master] macro_width macro_height
    set macros [indexed_macros $hist_master $hist_index_regexp]
    if {[llength $macros] != 8} {
        error "expected 8 histogram macros, found [llength $macros]"
    }
    set pair_width [expr {2 * $macro_width + $hist_channel}]
    set east [expr {[lindex $keepouts 0 0] - $hist_keepout_clearance}]
    set spine_y0 [expr {$core_y0 + $partition_height}]
    set spine_y1 [expr {$core_y1 - $partition_height}]
    set y [expr {($spine_y0 + $spine_y1 - $macro_height) / 2.0}]
    set x [expr {$east - 4 * $pair_width}]
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [place_on_grid [lindex $macros [expr {2 * $pair}]] $x $y MY]
        set x [place_on_grid [lindex $macros [expr {2 * $pair + 1}]] [expr {$x + $hist_channel}] $y R0]
    }
}

# Partition outline, from its own settings
set partition_settings [interp create]
$partition_settings eval [list source [file join [file dirname [info script]] arran_cam.tcl]]
set partition_size [$partition_settings eval {list $die_width $die_height}]
interp delete $partition_settings

# Channels closed to cells
# The channels between the partitions of one edge are too narrow for rows with taps.
set gap_x0 [expr {$core_margin + [lindex $partition_size 0]}]
set gap_x1 [expr {$die_width - $core_margin - [lindex $partition_size 0]}]
set spine_y0 [expr {$core_margin + [lindex $partition_size 1]}]
set spine_y1 [expr {$die_height - $core_margin - [lindex $partition_size 1]}]
set placement_blockages [list \
    [list $gap_x0 $core_margin $gap_x1 $spine_y0] \
    [list $gap_x0 $spine_y1 $gap_x1 [expr {$die_height - $core_margin}]]]

# Pins
# The point, readout, TAP and scan ports and the core clock and reset enter at the spine's
# west end, the map stream and its clock and reset at its east end.
set pin_rules [list \
    [list {pt_* hist_* tap_* scan_* clk rst_n} left [expr {$spine_y0 + 2.0}] [expr {$spine_y1 - 2.0}]] \
    [list {seg_* npu_clk npu_rst_n} right [expr {$spine_y0 + 2.0}] [expr {$spine_y1 - 2.0}]]]
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}

# Power grid
# Bumps stand on a 50 um array, VDD and VSS alternating. The mesh offset gives the centre of
# the first M8 and M9 strap, a VSS one, from the core's edge.
set grid_pin_layers {M9}
set grid_top_layer M9
# The top keeps cells on its rail ends: its drop is a quarter of its share.
set rail_end_layer {}
set bump_pitch 50.0
set mesh_width 0.46
set mesh_spacing 0.08
set mesh_offset 0.5

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Placement
set place_density 0.60

# Scan
# The top's own flops form eight chains on the last scan ports. The TAP holds test_mode and
# stays out of the chains.
set scan_chains 8
set scan_port_offset 24
set scan_exclude_pattern {u_tap.*}
set sync_first_stage_pattern {*sync.capture*}
set max_chain_length 1500
set scan_band_height 10.0
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx4_ASAP7_75t_L

# The top's scan outputs read 0 outside test mode, so each chain's output passes an AND
# with the buffered test_mode.
set scan_out_gate_pattern {u_test_mode_buf*u_cell}
set scan_out_gate AND2x2_ASAP7_75t_L
