# Nets around the partitions by zone map

source $::env(CHIP_FLOW)/setup.tcl
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]
# Read a map of flow/tia_chip/zones, or count the database's own places with CROSSINGS_MAP=placed
set map_file $::env(CROSSINGS_MAP)
set out_file $::env(CROSSINGS_OUT)

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Core and partition geometry, in um from the core's lower left corner
source $::env(CHIP_FLOW)/zones.tcl
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
if {$map_file ne "placed"} {
    read_zone_map $block $map_file
} else {
    set core_side [expr {[um [$core xMax]] - $core_x0}]
    set channel_master [[ord::get_db] findMaster tia_channel]
    set channel_height [um [$channel_master getHeight]]
    set part_left [expr {[um [[[find_inst u_ch0] getBBox] xMin]] - $core_x0}]
    set part_right [expr {[um [[[find_inst u_ch0] getBBox] xMax]] - $core_x0}]
}

# The geometry follows the south band's height; the map may set it
proc set_geometry {band} {
    global geometry core_side channel_height part_left part_right row_height
    set north_y [expr {floor(($core_side - $channel_height) / $row_height) * $row_height}]
    set geometry [dict create left $part_left right $part_right \
        lower_bottom $band lower_top [expr {$band + $channel_height}] \
        upper_bottom $north_y upper_top [expr {$north_y + $channel_height}] \
        band $band]
}

# Zone of a point, by the detour stage's rule (detours.tcl, detour_zone)
proc point_zone {x y} {
    global geometry
    dict with geometry {
        if {$x < $left} { return west }
        if {$x > $right} { return east }
        if {$y >= $upper_top} { return north }
        if {$y >= $lower_top && $y <= $upper_bottom} { return spine }
        if {$y <= $lower_bottom} { return south }
    }
    return inside
}

# Whether a straight line between two points crosses a partition by more than 20 um (detours.tcl, detour_needed)
proc crosses {x1 y1 x2 y2} {
    global geometry
    dict with geometry {
        if {!(($x1 >= $left && $x1 <= $right) || ($x2 >= $left && $x2 <= $right))} {
            return 0
        }
        set low [expr {min($y1, $y2)}]
        set high [expr {max($y1, $y2)}]
        foreach {bottom top} [list $lower_bottom $lower_top $upper_bottom $upper_top] {
            if {min($high, $top) - max($low, $bottom) > 20.0} {
                return 1
            }
        }
    }
    return 0
}

# Repeaters of one chain, as place_detours builds it: hops of at most 450 um between the channel's two portals
proc chain_length {geometry_zone1 y1 zone2 y2} {
    global geometry
    dict with geometry {
        set portal1 [expr {$geometry_zone1 eq "spine" ? ($y2 < $y1 ? $lower_top : $upper_bottom) :
            $geometry_zone1 eq "south" ? $lower_bottom : $geometry_zone1 eq "north" ? $upper_top : $y1}]
        set portal2 [expr {$zone2 eq "spine" ? ($y1 < $y2 ? $lower_top : $upper_bottom) :
            $zone2 eq "south" ? $lower_bottom : $zone2 eq "north" ? $upper_top : $y2}]
    }
    return [expr {max(1, int(ceil(abs($portal2 - $portal1) / 450.0))) + 1}]
}

# Units
set unit [zone_units $block]

# Zone of each cell
# On a placed database, the cell's location; on a map, the unit's zone, with the pads at their places and the
# partitions' pins in the spine, which both partitions face.
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$map_file eq "placed"} {
    set map_name placed
    set band_height [expr {[um [[[find_inst u_ch1] getBBox] yMin]] - $core_y0}]
    set_geometry $band_height
    set ram_bbox [[find_inst u_shared/u_result_ram/u_macro] getBBox]
    set ram_box [list [expr {[um [$ram_bbox xMin]] - $core_x0}] [expr {[um [$ram_bbox yMin]] - $core_y0}] \
        [expr {[um [$ram_bbox xMax]] - $core_x0}] [expr {[um [$ram_bbox yMax]] - $core_y0}]]
} else {
    set map_name [file rootname [file tail $map_file]]
    set_geometry $band_height
}
dict with geometry {}

# Zone rectangles and their logic area (rows less the result buffer and the keep-out)
proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [box_area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]]
}
set keepout_box [list 0 0 $keepout_size $keepout_size]

# Point of a cell: its location on a placed database, else the unit zone's box
set cell_zone [dict create]
set zone_box [dict create]
set zone_cells [dict create]
set zone_area [dict create]
set zone_pins [dict create]
if {$map_name ne "placed"} {
    foreach entry $zone_list {
        lassign $entry name box
        dict set zone_box $name $box
        dict set zone_cells $name 0
        dict set zone_area $name 0.0
        dict set zone_pins $name 0
    }
}
if {$map_name ne "placed"} {
    set map_zones [cell_zones $block $unit]
}
foreach inst [dict keys $unit] {
    set u [dict get $unit $inst]
    set master [$inst getMaster]
    if {$u eq "pad" || $u in {u_ch0 u_ch1}} {
        continue
    }
    if {$map_name eq "placed"} {
        lassign [$inst getLocation] x y
        set z [point_zone [expr {[um $x] - $core_x0}] [expr {[um $y] - $core_y0}]]
        if {$z eq "inside"} {
            set z spine
        }
    } elseif {[dict exists $map_zones $inst]} {
        set z [dict get $map_zones $inst]
    } else {
        set z [unit_zone $u]
    }
    dict set cell_zone $inst $z
    if {[$master getType] eq "CORE"} {
        dict incr zone_cells $z
        if {![dict exists $zone_area $z]} {
            dict set zone_area $z 0.0
            dict set zone_pins $z 0
        }
        dict set zone_area $z [expr {[dict get $zone_area $z] + [master_area $master]}]
        dict incr zone_pins $z [llength [$inst getITerms]]
    }
}
if {$map_name ne "placed"} {
    dict for {name count} $zone_cells {
        if {$count == 0} {
            error "zone $name of map $map_name holds no cell"
        }
    }
}

# Location of a pin for the count, in um from the core's corner, and its zone
# Pads give their pin; the partitions' pins lie in the spine at the pin's x; a cell on a map stands at the point of
# its zone's box nearest to the other pin (toward_x, toward_y), within the partitions' width, so that only what
# the map forces is counted.
proc pin_point {iterm toward_x toward_y} {
    global unit cell_zone zone_box map_name core_x0 core_y0 geometry
    set inst [$iterm getInst]
    set u [dict get $unit $inst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[um $x] - $core_x0}]
    set y [expr {[um $y] - $core_y0}]
    if {$u eq "pad"} {
        return [list $x $y]
    }
    if {$u in {u_ch0 u_ch1}} {
        dict with geometry {
            return [list $x [expr {($lower_top + $upper_bottom) / 2.0}]]
        }
    }
    if {$map_name eq "placed"} {
        return [list $x $y]
    }
    set z [dict get $cell_zone $inst]
    # The zones' logic lies over the partitions' width, so a cell's point stays within it: the side channels
    # carry the detours and the pads' repeaters, and the soft blockages keep placement out of them. A zone in a
    # side channel keeps its own box.
    lassign [dict get $zone_box $z] x0 y0 x1 y1
    dict with geometry {
        if {$x1 > $left && $x0 < $right} {
            set x0 [expr {max($x0, $left)}]
            set x1 [expr {min($x1, $right)}]
        }
    }
    if {$toward_x eq ""} {
        return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return [list [expr {min(max($toward_x, $x0), $x1)}] [expr {min(max($toward_y, $y0), $y1)}]]
}

# A map places the result buffer; its pins move with it
if {$map_name ne "placed"} {
    set ram [find_inst u_shared/u_result_ram/u_macro]
    set ram_origin [list [expr {[um [[$ram getBBox] xMin]] - $core_x0}] [expr {[um [[$ram getBBox] yMin]] - $core_y0}]]
    set ram_shift [list [expr {[lindex $ram_box 0] - [lindex $ram_origin 0]}] [expr {[lindex $ram_box 1] - [lindex $ram_origin 1]}]]
    # The map gives the buffer's pin edge: pins_up 1 when its pins face north (as now, MX at the core's edge)
    set ram_pin_y [expr {$ram_pins_up ? [lindex $ram_box 3] : [lindex $ram_box 1]}]
}
proc ram_pin_point {iterm} {
    global ram_shift ram_pin_y core_x0 map_name
    lassign [$iterm getAvgXY] found x y
    set x [expr {[um $x] - $core_x0 + [lindex $ram_shift 0]}]
    return [list $x $ram_pin_y]
}

# Count
set pair_nets [dict create]
set pair_chains [dict create]
set crossing_nets 0
set chains 0
set repeaters 0
set strip_nets 0
set side_nets [dict create west 0 east 0]
set middle [expr {$core_side / 2.0}]
set pair_seen [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET} || [$net isSpecial]} continue
    if {[llength [$net getBTerms]]} continue
    set pins {}
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $unit $inst]} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {$driver eq "" || ![llength $pins]} continue
    set driver_inst [$driver getInst]
    set driver_unit [dict get $unit $driver_inst]
    set net_crosses 0
    set groups [dict create]
    foreach load $pins {
        set load_inst [$load getInst]
        set load_unit [dict get $unit $load_inst]
        # Points: each cell on a map stands nearest the other end
        if {$map_name ne "placed" && [string match *u_result_ram/u_macro [string map {\\ ""} [$load_inst getName]]]} {
            set load_point [ram_pin_point $load]
        } else {
            set load_point ""
        }
        if {$map_name ne "placed" && [string match *u_result_ram/u_macro [string map {\\ ""} [$driver_inst getName]]]} {
            set driver_point [ram_pin_point $driver]
        } else {
            set driver_point ""
        }
        if {$driver_point eq "" && $load_point eq ""} {
            set anchor [pin_point $load "" ""]
            set driver_point [pin_point $driver {*}$anchor]
            set load_point [pin_point $load {*}$driver_point]
        } elseif {$driver_point eq ""} {
            set driver_point [pin_point $driver {*}$load_point]
        } else {
            set load_point [pin_point $load {*}$driver_point]
        }
        lassign $driver_point dx dy
        lassign $load_point lx ly
        if {![crosses $dx $dy $lx $ly]} continue
        set net_crosses 1
        set dz [point_zone $dx $dy]
        set lz [point_zone $lx $ly]
        if {$lz in {west east}} {
            set side $lz
        } elseif {$dz in {west east}} {
            set side $dz
        } else {
            set side [expr {($dx + $lx) / 2.0 < $middle ? "west" : "east"}]
        }
        set key [list $side [expr {round($dy)}] $lz [expr {$lz in {west east} ? int($ly / 100) : 0}]]
        if {![dict exists $groups $key]} {
            dict set groups $key [chain_length $dz $dy $lz $ly]
            set pair [lsort [list $driver_unit $load_unit]]
            dict incr pair_chains $pair
            if {$side eq "east" && ($lz eq "south" || $dz eq "south")} {
                incr strip_nets
            }
        }
        dict set pair_seen [lsort [list $driver_unit $load_unit]] 1
    }
    if {$net_crosses} {
        incr crossing_nets
        foreach pair [dict keys $pair_seen] {
            dict incr pair_nets $pair
        }
        dict for {key length} $groups {
            incr chains
            incr repeaters $length
            dict incr side_nets [lindex $key 0]
        }
    }
    set pair_seen [dict create]
}

# Report
set lines {}
lappend lines "crossings of map $map_name on [file tail $::env(CROSSINGS_DB)]"
lappend lines [format "geometry: core %.2f um, south band %.2f um, spine %.2f um (%.2f to %.2f), partitions %.2f to %.2f um across" \
    $core_side $band [expr {$upper_bottom - $lower_top}] $lower_top $upper_bottom $left $right]
if {$ram_box ne ""} {
    lappend lines [format "result buffer: (%.2f, %.2f) to (%.2f, %.2f)" {*}$ram_box]
}
lappend lines [format "nets around a partition: %d, chains %d (west %d, east %d), repeaters %d" \
    $crossing_nets $chains [dict get $side_nets west] [dict get $side_nets east] $repeaters]
lappend lines [format "chains through the east channel that end in the south band (over the strip above the result buffer): %d" $strip_nets]
lappend lines ""
lappend lines [format "%-40s %6s %6s" "unit pair" nets chains]
set rows {}
dict for {pair count} $pair_nets {
    lappend rows [list [join $pair " - "] $count [expr {[dict exists $pair_chains $pair] ? [dict get $pair_chains $pair] : 0}]]
}
foreach row [lsort -index 1 -integer -decreasing [lsort -index 0 $rows]] {
    lappend lines [format "%-40s %6d %6d" {*}$row]
}
lappend lines ""
lappend lines [format "%-12s %8s %12s %12s %8s %10s" zone cells "cell um2" "logic um2" density "pins/100um2"]
dict for {z cells} $zone_cells {
    set area [dict get $zone_area $z]
    if {[dict exists $zone_box $z]} {
        set box [dict get $zone_box $z]
        set logic [expr {[box_area $box] - [overlap $box $keepout_box] - [overlap $box $ram_box]}]
        lappend lines [format "%-12s %8d %12.0f %12.0f %7.1f%% %10.2f" $z $cells $area $logic \
            [expr {100.0 * $area / $logic}] [expr {100.0 * [dict get $zone_pins $z] / $logic}]]
    } else {
        lappend lines [format "%-12s %8d %12.0f %12s %8s %10s" $z $cells $area - - -]
    }
}
lappend lines ""
lappend lines "units by zone:"
set by_zone [dict create]
dict for {inst u} $unit {
    if {[dict exists $cell_zone $inst]} {
        set z [dict get $cell_zone $inst]
        set n [expr {[dict exists $by_zone $z $u] ? [dict get $by_zone $z $u] : 0}]
        dict set by_zone $z $u [expr {$n + 1}]
    }
}
dict for {z units} $by_zone {
    lappend lines "  $z: [join [lmap {u n} [lsort -stride 2 -index 0 $units] {string cat $u " " $n}] {, }]"
}
set text [join $lines \n]
puts $text
set channel [open $out_file w]
puts $channel $text
close $channel
