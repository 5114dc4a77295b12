# Zones of the shared logic

# Unit of an instance name
proc name_unit {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_shared/u_tap/u_boundary_scan/} $name]} {
        return boundary_scan
    }
    if {[regexp {^u_shared/u_([A-Za-z0-9_]+)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_pad_} $name]} {
        return pad
    }
    if {$name in {u_ch0 u_ch1}} {
        return $name
    }
    return ""
}

# Name each cell's unit
# Synthesis keeps the hierarchical names of registers, macros and the cells that the RTL places by name, and gives
# its gates flat names. A gate takes the unit that most of its loads' cells already have, over nets of at most 16
# pins, pass by pass, and its inputs' only when no gate can be decided from its loads; a gate left over takes the
# unit "top".
proc zone_units {block} {
    set unit [dict create]
    set unnamed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {PAD_SPACER CORNER} || [string match bondpad* [$master getName]]} {
            continue
        }
        set u [name_unit [$inst getName]]
        if {$u eq ""} {
            lappend unnamed $inst
        } else {
            dict set unit $inst $u
        }
    }
    set named [dict size $unit]
    # Loads first: a gate is decided from its loads while any gate still can be, and from its inputs only when none
    # can. Deciding from the inputs at the first chance put the boundary-scan capture gates with the units whose
    # registers feed them (the host receiver's valid into a capture gate whose only load is a boundary-scan cell).
    set use_inputs 0
    for {set pass 1} {[llength $unnamed] && $pass <= 200} {incr pass} {
        set left {}
        set decided {}
        foreach inst $unnamed {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
                if {[llength [$net getITerms]] > 16} continue
                if {[$iterm isOutputSignal] == $use_inputs} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || ![dict exists $unit $other_inst]} continue
                    set u [dict get $unit $other_inst]
                    if {$u in {pad u_ch0 u_ch1}} continue
                    dict incr votes $u
                }
            }
            if {[dict size $votes]} {
                set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
                lappend decided $inst $best
            } else {
                lappend left $inst
            }
        }
        foreach {inst u} $decided {
            dict set unit $inst $u
        }
        set unnamed $left
        if {[llength $decided]} {
            set use_inputs 0
        } elseif {!$use_inputs} {
            set use_inputs 1
        } else {
            break
        }
    }
    foreach inst $unnamed {
        dict set unit $inst top
    }
    # The boundary-scan register serves pads on all four sides, so its cells take the side of the pad that they
    # reach first (boundary_scan_west and so on), over nets of at most 16 pins through boundary-scan gates up to the
    # first register, pads in name order; the cells that reach no pad stay boundary_scan.
    set core [$block getCoreArea]
    set frontier {}
    set side [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $unit]] {
        if {[dict get $unit $inst] ne "pad"} continue
        set box [$inst getBBox]
        dict set side $inst [expr {[$box xMax] <= [$core xMin] ? "west" : [$box xMin] >= [$core xMax] ? "east" :
            [$box yMin] >= [$core yMax] ? "north" : "south"}]
        lappend frontier $inst
    }
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            # Stop at a register, so that the shift chain does not carry one pad's side along the whole register
            if {[dict exists $unit $cell] && [dict get $unit $cell] ne "pad" && [[$cell getMaster] isSequential]} {
                continue
            }
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {[dict exists $side $other_inst] || ![dict exists $unit $other_inst]} continue
                    if {[dict get $unit $other_inst] ne "boundary_scan"} continue
                    dict set side $other_inst [dict get $side $cell]
                    lappend next $other_inst
                }
            }
        }
        set frontier $next
    }
    dict for {inst pad_side} $side {
        if {[dict get $unit $inst] eq "boundary_scan"} {
            dict set unit $inst boundary_scan_$pad_side
        }
    }
    puts "zones: [dict size $unit] cells, $named named, [expr {[dict size $unit] - $named - [llength $unnamed]}] gates by connection, [llength $unnamed] in top"
    return $unit
}


# Read a zone map
# The map sets band_height, ram_box (the result buffer's lower left and upper right corners), ram_pins_up (1 when
# its pins face north), and calls zone NAME BOX UNITS for each zone; a unit takes the first zone whose pattern it
# matches. Boxes are in um from the core's lower left corner. The map reads core_side, channel_height, part_left,
# part_right, ram_width, ram_height, keepout_size and row_height.
proc zone {name box units} {
    global zone_list
    lappend zone_list [list $name $box $units]
}
proc read_zone_map {block path} {
    global zone_list core_side channel_height part_left part_right ram_width ram_height keepout_size row_height \
        site_width result_sram band_height ram_box ram_pins_up
    if {![file readable $path]} {
        error "no zone map $path"
    }
    set core [$block getCoreArea]
    set core_side [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
    set channel_master [[ord::get_db] findMaster tia_channel]
    set channel_width [ord::dbu_to_microns [$channel_master getWidth]]
    set channel_height [ord::dbu_to_microns [$channel_master getHeight]]
    set ram_master [[ord::get_db] findMaster $result_sram]
    set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
    set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
    # The partitions' place exactly as macros.tcl computes it, on the site grid counted from the die's corner
    set core_x [ord::dbu_to_microns [$core xMin]]
    set core_right [ord::dbu_to_microns [$core xMax]]
    set part_left [expr {round((($core_x + $core_right - $channel_width) / 2) / $site_width) * $site_width - $core_x}]
    set part_right [expr {$part_left + $channel_width}]
    set zone_list {}
    foreach name {band_height ram_box ram_pins_up} {
        unset -nocomplain $name
    }
    uplevel #0 [list source $path]
    foreach name {band_height ram_box ram_pins_up} {
        if {![info exists $name]} {
            error "zone map $path sets no $name"
        }
    }
    if {![llength $zone_list]} {
        error "zone map $path gives no zone"
    }
    puts "zones: map [file tail $path], south band [format %.2f $band_height] um, [llength $zone_list] zones:\
        [join [lmap entry $zone_list {lindex $entry 0}] {, }]"
}

# Zone of each unit by the map
proc unit_zone {unit_name} {
    global zone_list
    foreach entry $zone_list {
        foreach pattern [lindex $entry 2] {
            if {[string match $pattern $unit_name]} {
                return [lindex $entry 0]
            }
        }
    }
    error "the zone map gives unit $unit_name no zone"
}

# Zone of each cell
# A cell takes its unit's zone. Glue gates between units then follow their loads: a combinational gate with an
# input from the other side of u_ch1 and every load there moves to the zone of most of those loads, pass by pass
# until none moves, since each path through it then crosses at most once. Without this, a gate named to one unit by
# its loads sat between two zones of another, and its paths went around u_ch1 twice (the capture registers' reset
# gates, the boundary-scan capture gates of the host link inputs).
proc zone_side {name} {
    global zone_list
    set box [lindex [lsearch -inline -index 0 $zone_list $name] 1]
    lassign $box x0 y0 x1 y1
    if {$y1 <= $::band_height + 1e-6} {
        return south
    }
    if {$x0 >= $::part_right - 1e-6 || $x1 <= $::part_left + 1e-6} {
        return channel
    }
    return spine
}
proc cell_zones {block unit} {
    set zones [dict create]
    dict for {inst u} $unit {
        if {$u ni {pad u_ch0 u_ch1} && [string match CORE* [[$inst getMaster] getType]]} {
            dict set zones $inst [unit_zone $u]
        }
    }
    set moved 0
    for {set pass 1} {$pass <= 10} {incr pass} {
        set changes {}
        dict for {inst zone} $zones {
            set master [$inst getMaster]
            if {[$master isSequential] || [regexp {^sg13g2_(.*lgcp|sighold|dl|tie)} [$master getName]]} {
                continue
            }
            set own [zone_side $zone]
            set inputs [dict create]
            set outputs [dict create]
            set neighbours [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || ![dict exists $zones $other_inst]} continue
                    if {[$iterm isOutputSignal] != [$other isInputSignal]} continue
                    set other_zone [dict get $zones $other_inst]
                    set side [zone_side $other_zone]
                    dict incr neighbours $side
                    lappend neighbours_in_$side $other_zone
                    if {[$iterm isOutputSignal]} {
                        dict set outputs $side 1
                    } else {
                        dict set inputs $side 1
                    }
                }
            }
            foreach side {spine south channel} {
                if {$side eq $own || ![dict exists $inputs $side] || [dict keys $outputs] ne [list $side]} continue
                set counts [dict create]
                foreach name [set neighbours_in_$side] {
                    dict incr counts $name
                }
                set target [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
                lappend changes $inst $target
                break
            }
            foreach side {spine south channel} {
                unset -nocomplain neighbours_in_$side
            }
        }
        foreach {inst target} $changes {
            dict set zones $inst $target
        }
        incr moved [expr {[llength $changes] / 2}]
        if {![llength $changes]} {
            break
        }
    }
    puts "zones: $moved glue gates moved to their neighbours' side of u_ch1"
    return $zones
}

# Place the zones side by side of u_ch1
# The spine and the south band lie on either side of u_ch1, and a zone's box lies in one of them. Each side's zones
# are placed in a global placement pass of their own, the spine's first:
# - every movable cell starts on an even grid over its zone's box, unit by unit in name order, so that within the
#   spine the result path starts in its own east end;
# - in the spine's pass, the south band's cells stand fixed just below the core, under their grid places, where no
#   placement bin counts them, and the south band (less the keep-out, which is blocked already) is blocked; global
#   placement starts from the grid (no initial placement), and the spine's cells are legalized and fixed;
# - in the south band's pass, its cells start from their grid again, with every other cell fixed at its legal place,
#   and are legalized;
# - a zone in a side channel is placed by rule last (see below).
# Fixed cells must not overlap one another or a blockage: global placement counts such overlap as overflow that it
# can never remove, and a first form that parked every other zone's cells fixed inside blocked boxes started at an
# overflow of 23 to 73 and stopped with GPL-0305. A single pass from the grid with nothing blocked let 2,489 of the
# spine's cells drift into the south band. At the end every cell that was movable is movable again for legalization.
proc place_zones {block unit zones density} {
    global zone_list
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set lower [[find_inst u_ch1] getBBox]
    set upper [[find_inst u_ch0] getBBox]
    if {[$lower yMin] > [$upper yMin]} {
        set lower $upper
    }
    set band_top [$lower yMin]
    set movable [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$inst isFixed]} {
            continue
        }
        if {![dict exists $zones $inst]} {
            error "no zone for [$inst getName]"
        }
        dict lappend movable [dict get $zones $inst] $inst
    }
    # Grid places, and the side of each zone
    set grid [dict create]
    set sides [dict create spine {} south {} channel {}]
    foreach entry $zone_list {
        lassign $entry name box
        if {![dict exists $movable $name]} {
            error "zone $name holds no movable cell"
        }
        lassign $box bx0 by0 bx1 by1
        set side [expr {$y0 + [ord::microns_to_dbu $by1] <= $band_top ? "south" :
            $y0 + [ord::microns_to_dbu $by0] >= [$lower yMax] ? "spine" :
            $x0 + [ord::microns_to_dbu $bx0] >= [$lower xMax] || $x0 + [ord::microns_to_dbu $bx1] <= [$lower xMin] ?
            "channel" : ""}]
        if {$side eq ""} {
            error "zone $name lies across u_ch1"
        }
        dict lappend sides $side $name
        set cells [lsort -command {apply {{a b} {
            set order [string compare [dict get $::zone_park_unit $a] [dict get $::zone_park_unit $b]]
            expr {$order != 0 ? $order : [string compare [$a getName] [$b getName]]}
        }}} [lmap inst [dict get $movable $name] {
            dict set ::zone_park_unit $inst [dict get $unit $inst]
            set inst
        }]]
        set count [llength $cells]
        set width [expr {$bx1 - $bx0}]
        set height [expr {$by1 - $by0}]
        set columns [expr {max(1, int(ceil(sqrt($count * $width / $height))))}]
        set rows [expr {max(1, int(ceil(double($count) / $columns)))}]
        set index 0
        foreach inst $cells {
            set column [expr {$index % $columns}]
            set row [expr {$index / $columns}]
            if {$row % 2} {
                set column [expr {$columns - 1 - $column}]
            }
            set px [expr {$x0 + [ord::microns_to_dbu [expr {$bx0 + ($column + 0.5) * $width / $columns}]]}]
            set py [expr {$y0 + [ord::microns_to_dbu [expr {$by0 + ($row + 0.5) * $height / $rows}]]}]
            dict set grid $inst [list $px $py]
            incr index
        }
    }
    foreach side {spine south} {
        set names [dict get $sides $side]
        if {![llength $names]} {
            continue
        }
        set cells [concat {*}[lmap name $names {dict get $movable $name}]]
        set others {}
        dict for {name zone_cells} $movable {
            if {$name ni $names} {
                lappend others {*}$zone_cells
            }
        }
        foreach inst $cells {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}[dict get $grid $inst]
        }
        set blockages {}
        if {$side eq "spine"} {
            # The south band's cells wait below the core; the band is blocked beside the keep-out
            foreach inst $others {
                lassign [dict get $grid $inst] px py
                $inst setLocation $px [expr {$y0 - [ord::microns_to_dbu 20.0] - [[$inst getMaster] getHeight]}]
                $inst setPlacementStatus FIRM
            }
            set keepout_right [expr {$x0 + [ord::microns_to_dbu $::keepout_size]}]
            lappend blockages [odb::dbBlockage_create $block $keepout_right $y0 [$core xMax] $band_top]
        } else {
            # The band east of its zones is blocked, so that the test units stay beside the test pads
            foreach inst $others {
                $inst setPlacementStatus FIRM
            }
            set band_east [tcl::mathfunc::max {*}[lmap name $names {
                expr {$x0 + [ord::microns_to_dbu [lindex [lsearch -inline -index 0 $zone_list $name] 1 2]]}
            }]]
            if {$band_east < [$core xMax]} {
                lappend blockages [odb::dbBlockage_create $block $band_east $y0 [$core xMax] $band_top]
            }
        }
        set area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        puts [format "zones: placing the %s (%s), %d cells, %.0f um2, density %.2f" $side [join $names {, }] \
            [llength $cells] $area $density]
        global_placement -skip_initial_place -density $density -pad_left 1 -pad_right 1
        # Global placement leaves a few cells over a partition's edge rows, and legalization would take each to the
        # nearest free row on either side: on the first trial 44 of the spine's cells went to the south band so.
        # Each such cell first moves to its own side's edge of the partition.
        set row [ord::microns_to_dbu 3.78]
        set moved 0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set height [[$inst getMaster] getHeight]
            foreach partition {u_ch0 u_ch1} {
                set box [[find_inst $partition] getBBox]
                if {$y + $height <= [$box yMin] || $y >= [$box yMax]} {
                    continue
                }
                if {$side eq "south" || [$box yMin] > $band_top} {
                    set y [expr {[$box yMin] - $height - $row}]
                } else {
                    set y [expr {[$box yMax] + $row}]
                }
                $inst setLocation $x $y
                incr moved
            }
        }
        puts "zones: $moved cells over a partition moved to the $side's side"

        # Legalize with the band still blocked, since the nearest free row of a crowded spine row can lie below u_ch1
        detailed_placement -max_displacement {2000 300}
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        foreach inst $cells {
            $inst setPlacementStatus FIRM
        }
    }
    # Zones in a side channel hold the cells that belong beside their pads, such as the boundary-scan muxes of the
    # host link outputs: each stands at the mean height of the pads that it connects to, or else of its other
    # connections, in the middle of the channel, and legalization then finds its row.
    foreach name [dict get $sides channel] {
        set box [lindex [lsearch -inline -index 0 $zone_list $name] 1]
        lassign [lmap value $box {ord::microns_to_dbu $value}] bx0 by0 bx1 by1
        set cells [dict get $movable $name]
        foreach inst $cells {
            set pads {}
            set others {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_box [$other_inst getBBox]
                    set y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
                    if {[[$other_inst getMaster] isPad]} {
                        lappend pads $y
                    } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
                        lappend others $y
                    }
                }
            }
            set heights [expr {[llength $pads] ? $pads : $others}]
            set y [expr {[llength $heights] ? [tcl::mathop::+ {*}$heights] / [llength $heights] : $y0 + ($by0 + $by1) / 2}]
            set y [expr {min(max($y, $y0 + $by0), $y0 + $by1 - [[$inst getMaster] getHeight])}]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x0 + ($bx0 + $bx1) / 2}] $y
        }
        foreach other_name [dict keys $movable] {
            if {$other_name ne $name} {
                foreach inst [dict get $movable $other_name] {
                    $inst setPlacementStatus FIRM
                }
            }
        }
        puts "zones: placing $name in its side channel, [llength $cells] cells beside their pads"
        detailed_placement -max_displacement {2000 300}
        foreach inst $cells {
            $inst setPlacementStatus FIRM
        }
    }
    dict for {name cells} $movable {
        foreach inst $cells {
            $inst setPlacementStatus PLACED
        }
    }
}
