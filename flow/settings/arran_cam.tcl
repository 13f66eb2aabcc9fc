# Camera partition settings

# Cells and views
set vt_flavours {L R SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set block_lefs {}
set block_masters {}
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
# The core is sized for 54% utilization of the routed partition, including the scan swap,
# the hold buffers at the macro inputs and timing repair.
set die_width 274.32
set die_height 130.68
set core_margin 1.08
set tap_distance 25
set macro_halo 2.0

# Map macros
# Eight map macros stand in four mirrored pairs along the south edge, one pair a bank. In a
# pair the MY macro's pins face the R0 macro's pins across a channel that holds the bank's
# select logic and the hold buffers of its inputs. The channel is wide enough for rows of
# 14 um or more, since shorter rows beside a macro get no taps.
set map_master fakeram_256x128
set map_index_regexp {\[(\d+)}
set map_channel 20.0

# Z-buffer macros
# The four register files stand in two stacked columns in the middle of the partition,
# pins facing each other across the channel that holds the compare-and-write loop. Their
# tops line up with the map macros' tops, next to the pixel stage above them.
set zbuf_master fakeregfile_128x64
set zbuf_index_regexp {\[(\d+)}

proc place_macros {} {
    global core_x0 core_y0 core_x1 map_master map_index_regexp map_channel
    global zbuf_master zbuf_index_regexp
    lassign [master_size $map_master] map_width map_height
    lassign [master_size $zbuf_master] zbuf_width zbuf_height
    set maps [indexed_macros $map_master $map_index_regexp]
    set zbufs [indexed_macros $zbuf_master $zbuf_index_regexp]
    if {[llength $maps] != 8 || [llength $zbufs] != 4} {
        error "expected 8 map and 4 z-buffer macros, found [llength $maps] and [llength $zbufs]"
    }

    # Banks 0 and 1 at the west end, banks 2 and 3 at the east end
    # The east banks start 2 um short of the core's edge, since rounding to the macro grid
    # moves each macro up to 0.43 um east.
    set pair_width [expr {2 * $map_width + $map_channel}]
    set east_x [expr {$core_x1 - 2 * $pair_width - 2.0}]
    set x $core_x0
    for {set bank 0} {$bank < 4} {incr bank} {
        if {$bank == 2} {
            set west_end $x
            set x $east_x
        }
        set x [place_on_grid [lindex $maps [expr {2 * $bank}]] $x $core_y0 MY]
        set x [place_on_grid [lindex $maps [expr {2 * $bank + 1}]] [expr {$x + $map_channel}] $core_y0 R0]
    }

    # Z-buffer columns against the inner banks' backs
    set top_y [expr {$core_y0 + $map_height}]
    set west_x $west_end
    set east_x [expr {$east_x - $zbuf_width - 0.432}]
    set upper_y [expr {$top_y - $zbuf_height}]
    set lower_y [expr {$upper_y - $zbuf_height - 0.3}]
    foreach index {0 1 2 3} x [list $west_x $west_x $east_x $east_x] \
        y [list $upper_y $lower_y $upper_y $lower_y] orientation {MY MY R0 R0} {
        place_on_grid [lindex $zbufs $index] $x $y $orientation
    }

    # An R0 register file's pins lie on its west edge, which the grid puts right on an M5
    # track, and the router then stacks the vias of neighbouring pins on that one track. We
    # move the east column 16 nm west, between two tracks, where the mirrored column's pins
    # already lie.
    foreach inst [lrange $zbufs 2 3] {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation R0 -exact \
            -location [list [expr {[ord::dbu_to_microns $x] - 0.016}] [ord::dbu_to_microns $y]]
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs and channels
set keepouts {}
set keepout_layers {}
set placement_blockages {}

# Pins
# Every signal pin lies in the middle third of the north edge, which faces the spine in the
# R0 copies at the south edge and, mirrored, in the copies at the north edge.
set pin_rules [list [list * top [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}]]]
set pin_hor_layers {M4}
set pin_ver_layers {M5}

# Power grid
set grid_pin_layers {M6}
set grid_top_layer M6
# Rows that end at a macro's halo are kept clear of cells up to the first M5 strap of both
# nets, so that no busy cell at a macro's pins hangs on a rail fed from one side only
# (floorplan, "Rail ends beside macros").
set rail_end_layer M5

# Routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Placement
set place_density 0.62

# Scan
set scan_chains 6
set scan_port_offset 0
set scan_exclude_pattern {}
set sync_first_stage_pattern {*sync.capture*}
set max_chain_length 1500
set scan_band_height 10.0
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx4_ASAP7_75t_L
set scan_out_gate_pattern {}
