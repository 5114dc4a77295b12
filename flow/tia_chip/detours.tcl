# Repeaters around the partitions

# Find the partitions and the routing channels beside them
# The partitions take every routing layer of the top, so a net between the spine and the south band, or between the
# north pads and the spine, is routed around a partition through the east or west channel. The resizer plans its
# buffers on a straight line across the partition instead, and legalization then piles them up at both edges, which
# left single hops of 3 mm (700 fF) on one buffer. These procedures place the repeaters along the channel.
proc detour_geometry {} {
    set block [ord::get_db_block]
    set upper [[find_inst u_ch0] getBBox]
    set lower [[find_inst u_ch1] getBBox]
    if {[$upper yMin] < [$lower yMin]} {
        lassign [list $upper $lower] lower upper
    }
    set core [$block getCoreArea]
    set left [expr {min([$upper xMin], [$lower xMin])}]
    set right [expr {max([$upper xMax], [$lower xMax])}]
    return [dict create \
        left $left right $right \
        west_x [expr {([$core xMin] + $left) / 2}] east_x [expr {([$core xMax] + $right) / 2}] \
        upper_bottom [$upper yMin] upper_top [$upper yMax] \
        lower_bottom [$lower yMin] lower_top [$lower yMax]]
}

# Name the zone of a point
proc detour_zone {geometry x y} {
    dict with geometry {
        if {$x < $left} {
            return west
        }
        if {$x > $right} {
            return east
        }
        if {$y >= $upper_top} {
            return north
        }
        if {$y >= $lower_top && $y <= $upper_bottom} {
            return spine
        }
        if {$y <= $lower_bottom} {
            return south
        }
    }
    return inside
}

# Give the channel end of a zone towards another height
proc detour_portal {geometry zone y toward} {
    dict with geometry {
        switch $zone {
            north {
                return $upper_top
            }
            spine {
                return [expr {$toward < $y ? $lower_top : $upper_bottom}]
            }
            south {
                return $lower_bottom
            }
        }
    }
    return $y
}

# Tell whether a straight line between two points would cross a partition
proc detour_needed {geometry x1 y1 x2 y2} {
    dict with geometry {
        set inside [expr {($x1 >= $left && $x1 <= $right) || ($x2 >= $left && $x2 <= $right)}]
        if {!$inside} {
            return 0
        }
        set low [expr {min($y1, $y2)}]
        set high [expr {max($y1, $y2)}]
        set margin [ord::microns_to_dbu 20.0]
        foreach {bottom top} [list $lower_bottom $lower_top $upper_bottom $upper_top] {
            if {min($high, $top) - max($low, $bottom) > $margin} {
                return 1
            }
        }
    }
    return 0
}

# Move the cells that global placement left over a partition
# Global placement sees the partitions only as blocked rows and draws every wire straight, so a few dozen cells end
# up over a partition's edge rows, and legalization would take each to the nearest free row on either side. On
# route 3 the command unit's read mux was split so: two gates in one cone landed over u_ch1, the chains were built
# from those positions, and legalization then put both in the spine, which left the cone going around the partition
# three times (-1.69 ns). Each such cell is moved instead to the side of the partition that holds most of the cells
# it connects to, nearest edge on a tie, and the cells are legalized before any chain is built.
proc settle_partition_cells {} {
    set block [ord::get_db_block]
    set geometry [detour_geometry]
    set row [ord::microns_to_dbu 3.78]
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[detour_zone $geometry $x $y] eq "inside"} {
            lappend inside $inst
        }
    }
    set moved [dict create]
    foreach inst $inside {
        lassign [$inst getLocation] x y
        dict with geometry {
            if {$y >= $lower_bottom && $y <= $lower_top} {
                set sides [list south $lower_bottom spine $lower_top]
            } elseif {$y >= $upper_bottom && $y <= $upper_top} {
                set sides [list spine $upper_bottom north $upper_top]
            } else {
                continue
            }
        }
        lassign $sides below_zone below_edge above_zone above_edge
        set votes [dict create $below_zone 0 $above_zone 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [[$other getInst] getLocation] ox oy
                set zone [detour_zone $geometry $ox $oy]
                if {[dict exists $votes $zone]} {
                    dict incr votes $zone
                }
            }
        }
        set below [dict get $votes $below_zone]
        set above [dict get $votes $above_zone]
        if {$below > $above || ($below == $above && $y - $below_edge < $above_edge - $y)} {
            $inst setLocation $x [expr {$below_edge - [[$inst getMaster] getHeight] - $row}]
            dict incr moved $below_zone
        } else {
            $inst setLocation $x [expr {$above_edge + $row}]
            dict incr moved $above_zone
        }
    }
    puts "detours: [llength $inside] cells over a partition, moved to $moved"
    return [llength $inside]
}

# Move gates to the side of a partition that holds their connections
# Global placement is not timing driven here and sees the partitions only as blocked rows, so a gate can sit in the
# spine with every connection in the south band, or the other way round, and a path then goes around u_ch1 once for
# each such gate. On route 5 the capture-mode path from the transmitter's index register to the response queue went
# around u_ch1 three times (-1.25 ns), through an inverter in the spine between two gates in the south band. A
# combinational cell whose connections lie at least the given share on the far side of one partition moves there,
# at the height mirrored about that partition, and the passes repeat until no cell moves. Nets with more pins than
# max_pins are left out of the count, and so are registers, latches, clock gates and the repeaters.
proc settle_crossing_cells {{share 0.67} {max_pins 16} {passes 4}} {
    set block [ord::get_db_block]
    set geometry [detour_geometry]
    set core [$block getCoreArea]
    set row [ord::microns_to_dbu 3.78]
    set total_moved 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set moved [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[regexp {^sg13g2_(s?df|dl|.*lgcp|sighold|tie|antenna|fill|decap)} [$master getName]]} continue
            if {[regexp {^(detour|clkbuf|clock_|cap_clock|core_clock)} [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set zone [detour_zone $geometry $x $y]
            switch $zone {
                spine   { set targets {south north} }
                south   { set targets {spine} }
                north   { set targets {spine} }
                default { continue }
            }
            set votes [dict create spine 0 south 0 north 0 west 0 east 0 inside 0]
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > $max_pins} continue
                foreach other $pins {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    lassign [$other_inst getLocation] ox oy
                    dict incr votes [detour_zone $geometry $ox $oy]
                    incr count
                }
                foreach port [$net getBTerms] {
                    incr count
                }
            }
            if {$count < 2} continue
            foreach target $targets {
                if {[dict get $votes $target] < $share * $count} continue
                set height [[$inst getMaster] getHeight]
                dict with geometry {
                    switch $zone/$target {
                        spine/south { set new_y [expr {max([$core yMin], $lower_bottom - ($y - $lower_top) - $height)}] }
                        south/spine { set new_y [expr {min($upper_bottom - $height - $row, $lower_top + ($lower_bottom - $y - $height))}] }
                        spine/north { set new_y [expr {min([$core yMax] - $height, $upper_top + ($upper_bottom - $y - $height))}] }
                        north/spine { set new_y [expr {max($lower_top + $row, $upper_bottom - ($y - $upper_top) - $height)}] }
                    }
                }
                $inst setLocation $x $new_y
                dict incr moved $zone/$target
                break
            }
        }
        set count [tcl::mathop::+ 0 {*}[dict values $moved]]
        puts "detours: crossing pass $pass moved $count cells ($moved)"
        incr total_moved $count
        if {$count == 0} break
    }
    return $total_moved
}

# Give a gate a copy on the other side of a partition
# A gate whose loads lie in both the spine and the south band sends every path through it around u_ch1 once for the
# far side, and twice when its own inputs come from that side. On route 4 the reset gate of the read-side
# synchronizers sat in the south band with 78 of its 126 loads in the spine, and the core reset went around u_ch1
# and back (recovery -0.78 ns). A combinational gate with at least min_loads loads on the far side gets a copy
# there, placed at those loads' centre, which takes them over; the copy's inputs join the same nets.
proc split_zone_gates {nets {min_loads 8}} {
    set block [ord::get_db_block]
    set geometry [detour_geometry]
    set copies 0
    # A copy's input comes from the same zone when its driver has a copy there too
    # Route 8 copied a decode gate to the south band and later copied one of its loads to the spine, whose copy then
    # took its input from the south copy: spine to south and back in one path (-0.30 ns at ev_data). Each copy
    # records the net that carries the same value on the other side, and a later copy takes that net.
    set equivalent [dict create]
    set rewired 0
    foreach net $nets {
        if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
            continue
        }
        set drivers {}
        set loads [dict create spine {} south {}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                set zone [detour_zone $geometry $x $y]
                if {[dict exists $loads $zone]} {
                    dict lappend loads $zone $iterm
                }
            }
        }
        if {[llength $drivers] != 1} {
            continue
        }
        set gate [[lindex $drivers 0] getInst]
        set master [$gate getMaster]
        if {[$gate isDoNotTouch] || [$master isSequential] || [$gate getPlacementStatus] ne "PLACED"
            || [string match *tie* [$master getName]]} {
            continue
        }
        set outputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}]
        if {[llength $outputs] != 1} {
            continue
        }
        lassign [$gate getLocation] x y
        set zone [detour_zone $geometry $x $y]
        if {$zone ni {spine south}} {
            continue
        }
        set far [expr {$zone eq "spine" ? "south" : "spine"}]
        set far_loads [dict get $loads $far]
        if {[llength $far_loads] < $min_loads} {
            continue
        }
        set copy [odb::dbInst_create $block $master [$gate getName]_${far}]
        set copy_net [odb::dbNet_create $block [$net getName]_${far}]
        foreach iterm [$gate getITerms] {
            set input_net [$iterm getNet]
            if {$input_net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set key [list [$input_net getName] $far]
            if {[dict exists $equivalent $key]} {
                set input_net [$block findNet [dict get $equivalent $key]]
                incr rewired
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
        [$copy findITerm [[lindex $outputs 0] getName]] connect $copy_net
        dict set equivalent [list [$net getName] $far] [$copy_net getName]
        dict set equivalent [list [$copy_net getName] $zone] [$net getName]
        set sum_x 0
        set sum_y 0
        foreach iterm $far_loads {
            lassign [$iterm getAvgXY] found load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $far_loads]}] [expr {$sum_y / [llength $far_loads]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts "detours: $copies gates copied to the far side of u_ch1, $rewired copy inputs taken from an earlier copy"
    return $copies
}

# Buffer the nets that must go around a partition
# Loads across a partition are grouped by the channel and the height at which they leave it, and each group gets a
# chain of buffers at most 450 um apart from the driver's end of the channel to the loads' end. With keep set, the
# nets inside a chain are dont_touch, so that timing repair cannot take its buffers out on the strength of the
# straight-line estimate.
proc place_detours {nets master prefix {keep 1}} {
    set block [ord::get_db_block]
    set geometry [detour_geometry]
    set buffer_master [[ord::get_db] findMaster $master]
    set step [ord::microns_to_dbu 450.0]
    set middle [expr {([dict get $geometry left] + [dict get $geometry right]) / 2}]
    set count 0
    set chains 0
    foreach net $nets {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [lindex $drivers 0]
        if {[string match *tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set driver_zone [detour_zone $geometry $driver_x $driver_y]
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {![detour_needed $geometry $driver_x $driver_y $x $y]} {
                continue
            }
            set zone [detour_zone $geometry $x $y]
            if {$zone in {west east}} {
                set side $zone
            } elseif {$driver_zone in {west east}} {
                set side $driver_zone
            } else {
                set side [expr {($driver_x + $x) / 2 < $middle ? "west" : "east"}]
            }
            if {$zone in {west east} && $zone ne $side || $driver_zone in {west east} && $driver_zone ne $side} {
                continue
            }
            set start [detour_portal $geometry $driver_zone $driver_y $y]
            set end [detour_portal $geometry $zone $y $driver_y]
            if {$zone in {west east}} {
                set end [expr {$y / [ord::microns_to_dbu 100.0] * [ord::microns_to_dbu 100.0]}]
            }
            dict lappend groups [list $side $start $end] $iterm
        }
        dict for {key loads} $groups {
            lassign $key side start end
            set x [dict get $geometry ${side}_x]
            set hops [expr {max(1, int(ceil(abs($end - $start) / double($step))))}]
            set previous $net
            for {set index 0} {$index <= $hops} {incr index} {
                set y [expr {$start + ($end - $start) * $index / $hops}]
                set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$count]
                set output [odb::dbNet_create $block ${prefix}_net_$count]
                [$buffer findITerm A] connect $previous
                [$buffer findITerm X] connect $output
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                if {$keep && $index > 0} {
                    set_dont_touch [get_nets [$previous getName]]
                }
                set previous $output
                incr count
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $previous
            }
            incr chains
        }
    }
    puts "detours: $chains chains of $count $master buffers around the partitions"
    return $count
}

# Registers whose input cones settle_cones keeps on one side of u_ch1
# Route 12 went around u_ch1 more than once on each of these: the FIFO read multiplexers (-1.044 ns) and the
# command unit's shared read (-0.745 ns).
proc mux_registers {} {
    return {u_shared/u_event_fifo0/ev_data* u_shared/u_event_fifo1/ev_data* u_shared/u_command_unit/shared_data_q*}
}

# Keep each multiplexer on one side of u_ch1
# Global placement, which is not timing driven here, spreads wide register files over both sides of u_ch1, and the
# gates of one multiplexer tree then land on both sides: on route 12 the read multiplexer into u_event_fifo1's
# ev_data[40] went around the partition four times (-1.044 ns), and the command unit's shared read twice
# (-0.745 ns). For each register whose name matches one of the patterns, this finds the combinational cone that
# feeds it (backwards through nets of at most 16 pins, up to the registers), takes the side that holds most of the
# cone's registers, the endpoint counted with them, and moves the endpoint and every gate of the cone that lies on
# another side and feeds only the cone there, at the height mirrored about the partition between; a partition's
# output votes for the side that its pin faces. With move_registers at 0 the endpoint stays and the cone's gates go
# to the endpoint's side, so that only the cone's inputs cross; this serves after the chains are stitched, so that
# no scan hop crosses a partition. On route 13's
# trials, moving whole modules (the event FIFOs, the deserializer, the command unit) into the spine instead left
# global routing with 103 to 686 overflowing edges.
proc settle_cones {patterns {move_registers 1}} {
    set block [ord::get_db_block]
    set geometry [detour_geometry]
    set row [ord::microns_to_dbu 3.78]
    set moved_gates 0
    set moved_registers 0
    set cones 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            continue
        }
        # Collect the cone and its registers
        set gates {}
        set votes [dict create spine 0 south 0 north 0]
        lassign [$inst getLocation] x y
        set zone [detour_zone $geometry $x $y]
        if {[dict exists $votes $zone]} {
            dict incr votes $zone
        }
        set seen [dict create $inst 1]
        set frontier [list $inst]
        while {[llength $frontier]} {
            set next {}
            foreach cell $frontier {
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        if {![$other isOutputSignal]} {
                            continue
                        }
                        set driver [$other getInst]
                        if {[dict exists $seen $driver]} {
                            continue
                        }
                        dict set seen $driver 1
                        set driver_master [$driver getMaster]
                        if {[$driver_master isBlock]} {
                            # A partition output votes for the side that its pin faces
                            set pin_box [$other getBBox]
                            set inst_box [$driver getBBox]
                            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                            set above [expr {$pin_y > ([$inst_box yMin] + [$inst_box yMax]) / 2}]
                            set pin_zone [detour_zone $geometry [$pin_box xMin] \
                                [expr {$above ? [$inst_box yMax] + $row : [$inst_box yMin] - $row}]]
                            if {[dict exists $votes $pin_zone]} {
                                dict incr votes $pin_zone
                            }
                            continue
                        }
                        if {[$driver_master getType] ne "CORE" || [$driver getPlacementStatus] ne "PLACED"} {
                            continue
                        }
                        lassign [$driver getLocation] dx dy
                        set driver_zone [detour_zone $geometry $dx $dy]
                        if {[$driver_master isSequential]} {
                            if {[dict exists $votes $driver_zone]} {
                                dict incr votes $driver_zone
                            }
                            continue
                        }
                        if {[regexp {^sg13g2_(dl|.*lgcp|sighold|tie)} [$driver_master getName]]} {
                            continue
                        }
                        lappend gates $driver
                        lappend next $driver
                    }
                }
            }
            set frontier $next
        }
        # Move the endpoint and the cone to the side of most of its registers, or the cone alone to the endpoint
        set target spine
        foreach side {south north} {
            if {[dict get $votes $side] > [dict get $votes $target]} {
                set target $side
            }
        }
        if {!$move_registers} {
            if {![dict exists $votes $zone]} {
                continue
            }
            set target $zone
        }
        # A gate that also feeds cells outside the cone, such as a select buffer shared by all bits, stays
        set cone [dict create $inst 1]
        foreach gate $gates {
            dict set cone $gate 1
        }
        set moved_here 0
        set cells [expr {$move_registers ? [concat [list $inst] $gates] : $gates}]
        foreach cell $cells {
            lassign [$cell getLocation] cx cy
            set cell_zone [detour_zone $geometry $cx $cy]
            if {$cell_zone eq $target || ![dict exists $votes $cell_zone]} {
                continue
            }
            if {$cell ne $inst} {
                set shared 0
                foreach iterm [$cell getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $cone [$load getInst]]} {
                            set shared 1
                        }
                    }
                }
                if {$shared} {
                    continue
                }
            }
            set height [[$cell getMaster] getHeight]
            dict with geometry {
                switch $cell_zone/$target {
                    spine/south { set new_y [expr {max([[$block getCoreArea] yMin], $lower_bottom - ($cy - $lower_top) - $height)}] }
                    south/spine { set new_y [expr {min($upper_bottom - $height - $row, $lower_top + ($lower_bottom - $cy - $height))}] }
                    spine/north { set new_y [expr {min([[$block getCoreArea] yMax] - $height, $upper_top + ($upper_bottom - $cy - $height))}] }
                    north/spine { set new_y [expr {max($lower_top + $row, $upper_bottom - ($cy - $upper_top) - $height)}] }
                    default { continue }
                }
            }
            $cell setLocation $cx $new_y
            if {$cell eq $inst} {
                incr moved_registers
            } else {
                incr moved_gates
            }
            incr moved_here
        }
        if {$moved_here} {
            incr cones
        }
    }
    puts "detours: $cones cones settled on one side, $moved_registers registers and $moved_gates gates moved"
}
