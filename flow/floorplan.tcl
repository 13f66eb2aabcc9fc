# Floorplan: die, macros, pins, keep-out, taps and power grid

source [file join [file dirname [info script]] setup.tcl]

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)

# Die and rows
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Macro queries
# Macros of one master are ordered by the first index in their instance name, so that a
# macro's place follows its number in the specification and not the netlist's order.
proc indexed_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> index]} {
            error "no index in macro name [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Macros go on a grid where their pins meet the routing tracks: block pins on M5 need x on
# the M5 pitch as well as on the site, and SRAM pins on M4 need y on the M4 pitch. Rounding
# up keeps macros that abut from overlapping.
proc place_on_grid {inst x y orientation} {
    set x_grid 0.432
    set y_grid 0.048
    set x [expr {ceil($x / $x_grid - 1e-6) * $x_grid}]
    set y [expr {ceil($y / $y_grid - 1e-6) * $y_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

# Macros
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]
place_macros

# Rows under a keep-out are split around it, since tapcell cuts rows only at macros and
# would put taps inside.
proc cut_rows_under {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set box_x0 [ord::microns_to_dbu $x0]
    set box_x1 [ord::microns_to_dbu $x1]
    set box_y0 [ord::microns_to_dbu $y0]
    set box_y1 [ord::microns_to_dbu $y1]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $box_y0 || [$bounds yMin] >= $box_y1
                || [$bounds xMax] <= $box_x0 || [$bounds xMin] >= $box_x1} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set origin_y [$bounds yMin]
        set orientation [$row getOrient]
        set row_x0 [$bounds xMin]
        set row_x1 [$bounds xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($box_x0 - $row_x0) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $origin_y $orientation \
                HORIZONTAL $west_sites $pitch
        }
        set east_x [expr {$row_x0 + int(ceil(double($box_x1 - $row_x0) / $pitch)) * $pitch}]
        set east_sites [expr {($row_x1 - $east_x) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation \
                HORIZONTAL $east_sites $pitch
        }
    }
}

# Keep-out
# A new blockage is a hard one. odb's setSoft takes no argument and makes it soft, so it is
# never called.
set block [ord::get_db_block]
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    cut_rows_under $x0 $y0 $x1 $y1
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    foreach layer $keepout_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
}

# Channels closed to cells
# A channel keeps no rows, so that neither the placer nor timing repair puts a cell there and
# no row in it needs taps.
foreach box $placement_blockages {
    lassign $box x0 y0 x1 y1
    cut_rows_under $x0 $y0 $x1 $y1
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

# Pin sides
foreach rule $pin_rules {
    lassign $rule patterns edge begin end
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend ports [get_name $port]
        }
    }
    if {[llength $ports] == 0} {
        error "pin rule $patterns matches no port"
    }
    set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_dir/pdn.tcl

# Rail ends beside macros
# A row that ends at a macro's halo has rails fed from one side only, through the first
# strap of each net that crosses it, up to one strap pitch in. A busy cell at the end of such
# a stub, such as an SRAM clock buffer or a hold buffer at the macro's pins, then drops
# several times more than one between two straps. Where the setting asks for it, a blockage
# keeps cells off each stub, up to the first strap of both nets, so that every cell has a
# strap of each net within half a strap pitch on at least one side. Rows at the core's edge
# are left as they are.
proc rail_straps {net layer} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "no $layer straps on $net for the rail-end blockages"
    }
    return $straps
}

# The parts of the span from x0 to x1 that no cell in cells covers
proc free_spans {x0 x1 cells} {
    set spans {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell cell_x0 cell_x1
        if {$cell_x1 <= $x0 || $cell_x0 >= $x1} {
            continue
        }
        if {$cell_x0 > $x0} {
            lappend spans [list $x0 $cell_x0]
        }
        set x0 [expr {max($x0, $cell_x1)}]
    }
    if {$x0 < $x1} {
        lappend spans [list $x0 $x1]
    }
    return $spans
}

proc rail_end_blockages {layer} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set straps [concat [list [rail_straps VDD $layer]] [list [rail_straps VSS $layer]]]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set ends {}
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set row_x0 [$bounds xMin]
        set row_x1 [$bounds xMax]
        set row_y0 [$bounds yMin]
        set row_y1 [$bounds yMax]
        # The first strap of each net from the row's west end, and the last one before its
        # east end, among the straps that reach the row and lie wholly over it.
        set first_x $row_x0
        set last_x $row_x1
        foreach net_straps $straps {
            set first ""
            set last ""
            foreach strap $net_straps {
                lassign $strap x0 x1 y0 y1
                if {$y0 >= $row_y1 || $y1 <= $row_y0 || $x0 < $row_x0 || $x1 > $row_x1} {
                    continue
                }
                if {$first eq "" || $x0 < $first} {
                    set first $x0
                }
                if {$last eq "" || $x1 > $last} {
                    set last $x1
                }
            }
            if {$first eq ""} {
                error "row [$row getName] has no $layer strap of every net"
            }
            set first_x [expr {max($first_x, $first)}]
            set last_x [expr {min($last_x, $last)}]
        }
        set stubs {}
        if {$row_x0 > [$core xMin] && $first_x > $row_x0} {
            lappend stubs [list $row_x0 $first_x]
        }
        if {$row_x1 < [$core xMax] && $last_x < $row_x1} {
            lappend stubs [list $last_x $row_x1]
        }
        # The end caps and taps on a stub stay, and the blockage leaves them out.
        set cells [expr {[dict exists $fixed $row_y0] ? [dict get $fixed $row_y0] : {}}]
        foreach stub $stubs {
            foreach span [free_spans {*}$stub $cells] {
                dict lappend ends $span [list $row_y0 $row_y1]
            }
        }
    }
    # Rows that end at one macro side share their ends, and their boxes are joined.
    set count 0
    set area 0.0
    dict for {span rows} $ends {
        lassign $span x0 x1
        set rows [lsort -integer -index 0 $rows]
        lassign [lindex $rows 0] y0 y1
        foreach row [concat [lrange $rows 1 end] [list {{} {}}]] {
            lassign $row next_y0 next_y1
            if {$next_y0 ne "" && $next_y0 <= $y1} {
                set y1 [expr {max($y1, $next_y1)}]
                continue
            }
            odb::dbBlockage_create $block $x0 $y0 $x1 $y1
            incr count
            set area [expr {$area + [ord::dbu_to_microns [expr {$x1 - $x0}]] \
                * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
            set y0 $next_y0
            set y1 $next_y1
        }
    }
    puts [format "Rail-end blockages: %d boxes, %.1f um2" $count $area]
}
if {$rail_end_layer ne ""} {
    rail_end_blockages $rail_end_layer
}

# Checkpoint
write_db $level_dir/floorplan.odb
write_def $level_dir/floorplan.def
report_design_area
