# Straps from the core supply pads to the core ring
#
# pdngen's -connect_to_pads joins the ring to the pad ring's own supply rails at
# every pad, with 3 to 20 um straps, but puts a strap of the other net in the middle
# of each supply pad, and on the north and south sides its straps end 2 um short of
# the ring, which lies on the same layer (TopMetal2). The core then drew its current
# along the I/O rails from the west and east sides only: route 5's sign-off IR drop
# was 1.10% on VDD, most of it between the supply pads and the core ring.
#
# This step replaces the straps over each core supply pad with wide straps of the
# pad's own net, straight from the pad's core-side rail to its ring:
#   VDD pad: TopMetal2 from the pad's TopMetal2 pin to the VDD ring (the outer one);
#            TopVia2 arrays where the ring is TopMetal1 (west and east sides).
#   VSS pad, west and east: TopMetal2 from the pad's TopMetal1 rail, across the VDD
#            ring, to the VSS ring, with TopVia2 arrays on the rail and the ring.
#   VSS pad, north and south: TopMetal1 from the pad's TopMetal1 rail, under the
#            VDD ring (TopMetal2), to the VSS ring, with TopVia2 arrays on the ring.
# Pieces are at most 30 um wide with 5 um between them, so that no plate holds a
# 35 um square (the kit's slit rule), and keep 5 um along and 3 um across from
# shapes of the other net.

proc pad_straps {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set tm1 [$tech findLayer TopMetal1]
    set tm2 [$tech findLayer TopMetal2]
    set piece_max [expr {round(30.0 * $dbu)}]
    set piece_gap [expr {round(5.0 * $dbu)}]
    set piece_min [expr {round(5.0 * $dbu)}]
    set space_along [expr {round(5.0 * $dbu)}]
    set space_across [expr {round(3.0 * $dbu)}]
    set pad_inset [expr {round(7.5 * $dbu)}]

    # A TopVia2 template from pdngen's own arrays
    set template ""
    foreach via [$block getVias] {
        if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "TopVia2"} {
            set template $via
            break
        }
    }
    if {$template eq ""} {
        error "pad straps: no TopVia2 array in the grid to copy"
    }

    set pads {}
    foreach inst [$block getInsts] {
        switch -- [[$inst getMaster] getName] {
            sg13g2_IOPadVdd { lappend pads [list $inst VDD vdd] }
            sg13g2_IOPadVss { lappend pads [list $inst VSS vss] }
        }
    }
    if {[llength $pads] != 10} {
        error "pad straps: expected 10 core supply pads, found [llength $pads]"
    }

    # Rings by net and side
    set rings [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
                if {[$box getDX] < [$box getDY]} {
                    set side [expr {[$box xMax] <= [$core xMin] ? "west" : "east"}]
                } else {
                    set side [expr {[$box yMax] <= [$core yMin] ? "south" : "north"}]
                }
                dict set rings $net_name $side [list [$box getTechLayer] {*}[box_list $box]]
            }
        }
    }

    set total 0
    set removed 0
    set removed_straps {}
    set added_straps {}
    foreach pad $pads {
        lassign $pad inst net_name pin_name
        set net [$block findNet $net_name]
        set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
        set bbox [$inst getBBox]

        # Side, inward coordinate u and along coordinate v
        if {[$bbox xMax] <= [$core xMin]} {
            set side west
        } elseif {[$bbox xMin] >= [$core xMax]} {
            set side east
        } elseif {[$bbox yMax] <= [$core yMin]} {
            set side south
        } else {
            set side north
        }
        # Ring shapes are kept as coordinates, since a rebuilt wire has new shapes
        set ring [dict get $rings $net_name $side]
        set ring_layer [lindex $ring 0]
        set ring_u [to_uv $side {*}[lrange $ring 1 4]]
        set outer_u [expr {min([lindex $ring_u 0], [lindex [to_uv $side {*}[lrange [dict get $rings [$other getName] $side] 1 4]] 0])}]
        set span [to_uv $side [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]

        # The pad's core-side pins on this net (the bond terminal is 3 um deep)
        set rail ""
        set top_pin ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $pin_name} continue
            foreach pair [$iterm getGeometries] {
                lassign $pair layer rect
                set uv [to_uv $side [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                if {[lindex $uv 1] - [lindex $uv 0] < 10 * $dbu} continue
                if {[$layer getName] eq "TopMetal1"} { set rail $uv }
                if {[$layer getName] eq "TopMetal2"} { set top_pin $uv }
            }
        }
        if {$rail eq "" || ($net_name eq "VDD" && $top_pin eq "")} {
            error "pad straps: [$inst getName] has no core-side rail on $net_name"
        }

        # Take out pdngen's pad straps over this pad, of both nets, with their TopVia2 arrays
        foreach any_net [list $net $other] {
            foreach swire [$any_net getSWires] {
                set gone {}
                set straps {}
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                    if {[$box getTechLayer] ne $tm2} continue
                    set uv [to_uv $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[lindex $uv 0] >= $outer_u} continue
                    if {[lindex $uv 3] <= [lindex $span 2] - $space_along || [lindex $uv 2] >= [lindex $span 3] + $space_along} continue
                    lappend gone $box
                    lappend straps [box_list $box]
                    lappend removed_straps [list [$any_net getName] [$box getTechLayer] {*}[box_list $box]]
                }
                if {[llength $gone] == 0} continue
                foreach via [$swire getWires] {
                    if {![$via isVia] || [$via getBlockVia] eq "NULL"} continue
                    if {[[[$via getBlockVia] getViaParams] getCutLayer] ne [$tech findLayer TopVia2]} continue
                    foreach strap $straps {
                        if {[$via xMin] >= [lindex $strap 0] && [$via yMin] >= [lindex $strap 1] &&
                            [$via xMax] <= [lindex $strap 2] && [$via yMax] <= [lindex $strap 3]} {
                            lappend gone $via
                            break
                        }
                    }
                }
                incr removed [rebuild_swire $swire $gone]
            }
        }

        # Choose the layer and the reach of the pieces
        if {$net_name eq "VDD"} {
            set layer $tm2
            set u0 [lindex $top_pin 0]
            set v_range [lrange $top_pin 2 3]
            set rail_vias 0
        } else {
            set layer [expr {$side in {west east} ? $tm2 : $tm1}]
            set u0 [lindex $rail 0]
            set v_range [list [expr {[lindex $span 2] + $pad_inset}] [expr {[lindex $span 3] - $pad_inset}]]
            set rail_vias [expr {$layer eq $tm2}]
        }
        set u1 [lindex $ring_u 1]
        set ring_vias [expr {$ring_layer ne $layer}]

        # Split the reach into pieces clear of the other net
        set blocked {}
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} continue
                } elseif {[$box getTechLayer] ne $layer} {
                    continue
                }
                set uv [to_uv $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[lindex $uv 0] < $u1 + $space_across && [lindex $uv 1] > $u0 - $space_across} {
                    lappend blocked [list [expr {[lindex $uv 2] - $space_along}] [expr {[lindex $uv 3] + $space_along}]]
                }
            }
        }
        set free [subtract_intervals [list $v_range] $blocked]
        set pieces {}
        foreach interval $free {
            lassign $interval a b
            set length [expr {$b - $a}]
            if {$length < $piece_min} continue
            set count [expr {int(ceil(double($length + $piece_gap) / ($piece_max + $piece_gap)))}]
            set width [expr {($length - ($count - 1) * $piece_gap) / $count}]
            set width [expr {$width - $width % 10}]
            for {set i 0} {$i < $count} {incr i} {
                set start [expr {$a + $i * ($width + $piece_gap)}]
                lappend pieces [list $start [expr {$start + $width}]]
            }
        }
        if {[llength $pieces] == 0} {
            error "pad straps: no room for a strap at [$inst getName]"
        }

        # Close the gaps to the same net's shapes
        # Route 8's deck found a 0.48 um notch between a finger and a TopMetal1 stripe of its own net (TM1.b, 1.64 um).
        # A piece that ends less than 2 um from such a shape takes it in, if it stays within the widest piece and clear
        # of the other net, and otherwise keeps 2 um from it.
        set friends {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set uv [to_uv $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[lindex $uv 0] < $u1 && [lindex $uv 1] > $u0} {
                    lappend friends [lrange $uv 2 3]
                }
            }
        }
        set near [expr {round(2.0 * $dbu)}]
        set snapped {}
        foreach piece $pieces {
            lassign $piece a b
            foreach friend $friends {
                lassign $friend f0 f1
                if {$f1 <= $a && $a - $f1 < $near} {
                    if {$b - $f0 <= $piece_max && [subtract_intervals [list [list $f0 $a]] $blocked] eq [list [list $f0 $a]]} {
                        set a $f0
                    } else {
                        set a [expr {$f1 + $near}]
                    }
                }
                if {$f0 >= $b && $f0 - $b < $near} {
                    if {$f1 - $a <= $piece_max && [subtract_intervals [list [list $b $f1]] $blocked] eq [list [list $b $f1]]} {
                        set b $f1
                    } else {
                        set b [expr {$f0 - $near}]
                    }
                }
            }
            if {$b - $a >= $piece_min} {
                lappend snapped [list $a $b]
            }
        }
        set pieces $snapped
        if {[llength $pieces] == 0} {
            error "pad straps: no room for a strap at [$inst getName] once clear of its own net"
        }

        # Take out the same net's TopVia2 arrays where the new arrays go
        # pdngen's vias where a core strap of this net crosses the ring lie inside a piece's overlap with the ring, and
        # their cuts stood closer than 1.06 um to the new array's (route 8: 432 TV2.b markers). The new array joins the
        # same shapes.
        set via_areas {}
        foreach piece $pieces {
            lassign $piece v0 v1
            if {$rail_vias} {
                lappend via_areas [from_uv $side [lindex $rail 0] [lindex $rail 1] $v0 $v1]
            }
            if {$ring_vias} {
                lappend via_areas [from_uv $side [lindex $ring_u 0] [lindex $ring_u 1] $v0 $v1]
            }
        }
        set reach [expr {round(1.2 * $dbu)}]
        foreach swire [$net getSWires] {
            set gone {}
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {![[$box getBlockVia] hasParams]
                    || [[[$box getBlockVia] getViaParams] getCutLayer] ne [$tech findLayer TopVia2]} continue
                foreach area $via_areas {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach &&
                        [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} {
                        lappend gone $box
                        break
                    }
                }
            }
            if {[llength $gone]} {
                incr removed [rebuild_swire $swire $gone]
            }
        }

        # Draw the pieces and their vias
        set swire [odb::dbSWire_create $net ROUTED]
        foreach piece $pieces {
            lassign $piece v0 v1
            odb::dbSBox_create $swire $layer {*}[from_uv $side $u0 $u1 $v0 $v1] STRIPE
            lappend added_straps [list $net_name $layer {*}[from_uv $side $u0 $u1 $v0 $v1]]
            if {$rail_vias} {
                add_via_array $swire $template $side [lindex $rail 0] [lindex $rail 1] $v0 $v1
            }
            if {$ring_vias} {
                add_via_array $swire $template $side [lindex $ring_u 0] [lindex $ring_u 1] $v0 $v1
            }
        }
        incr total [llength $pieces]
        puts [format "pad straps: %s %s side %s, %d pieces on %s, %.2f um wide in all" [$inst getName] $side \
            $net_name [llength $pieces] [$layer getName] \
            [expr {[tcl::mathop::+ {*}[lmap p $pieces {expr {[lindex $p 1] - [lindex $p 0]}}]] / double($dbu)}]]
    }
    puts "pad straps: $total pieces at [llength $pads] pads, $removed of pdngen's shapes over them taken out"

    # Keep the supply ports on the grid's top layers as pdngen made them
    # The core grid makes every TopMetal1 and TopMetal2 shape a pin of its net, so
    # the pins on the straps taken out go, and the new straps become pins.
    set unpinned 0
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            error "pad straps: no $net_name port"
        }
        set drop [dict create]
        foreach strap $removed_straps {
            if {[lindex $strap 0] eq $net_name} { dict set drop [lrange $strap 1 end] 1 }
        }
        foreach pin [$bterm getBPins] {
            set kept {}
            set dropped 0
            foreach box [$pin getBoxes] {
                if {[dict exists $drop [list [$box getTechLayer] {*}[box_list $box]]]} {
                    incr dropped
                } else {
                    lappend kept [list [$box getTechLayer] {*}[box_list $box]]
                }
            }
            if {$dropped == 0} continue
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            if {[llength $kept]} {
                set pin [odb::dbBPin_create $bterm]
                foreach box $kept { odb::dbBox_create $pin {*}$box }
                $pin setPlacementStatus $status
            }
            incr unpinned $dropped
        }
        set pin [odb::dbBPin_create $bterm]
        foreach strap $added_straps {
            if {[lindex $strap 0] eq $net_name} { odb::dbBox_create $pin {*}[lrange $strap 1 end] }
        }
        $pin setPlacementStatus FIRM
    }
    puts "pad straps: $unpinned port shapes on the straps taken out, [llength $added_straps] added"

    # Check the TopVia2 cuts around the pads
    set faults [check_top_via_cuts [expr {round(1.06 * $dbu)}]]
    if {$faults > 0} {
        error "pad straps: $faults pairs of TopVia2 cuts closer than 1.06 um outside the core ring"
    }
    puts "pad straps: TopVia2 cuts outside the core ring at least 1.06 um apart"
}

# Count pairs of TopVia2 cuts of the supply nets, outside the core, that stand closer than the kit's spacing
# Cuts of one array are on their own pitch; pairs from two arrays are what the deck's TV2.b rule finds.
proc check_top_via_cuts {space} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cuts {}
    set array 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                set via [$box getBlockVia]
                if {![$via hasParams] || [[[$via getViaParams] getCutLayer] getName] ne "TopVia2"} continue
                if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} continue
                incr array
                set params [$via getViaParams]
                set cut_x [$params getXCutSize]
                set cut_y [$params getYCutSize]
                set pitch_x [expr {$cut_x + [$params getXCutSpacing]}]
                set pitch_y [expr {$cut_y + [$params getYCutSpacing]}]
                set cols [$params getNumCutCols]
                set rows [$params getNumCutRows]
                lassign [$box getViaXY] cx cy
                set left [expr {$cx + [$params getXOrigin] - ($cols * $pitch_x - [$params getXCutSpacing]) / 2}]
                set bottom [expr {$cy + [$params getYOrigin] - ($rows * $pitch_y - [$params getYCutSpacing]) / 2}]
                for {set c 0} {$c < $cols} {incr c} {
                    for {set r 0} {$r < $rows} {incr r} {
                        set x0 [expr {$left + $c * $pitch_x}]
                        set y0 [expr {$bottom + $r * $pitch_y}]
                        lappend cuts [list $array $x0 $y0 [expr {$x0 + $cut_x}] [expr {$y0 + $cut_y}]]
                    }
                }
            }
        }
    }
    # Bucket the cuts on a coarse grid so that only neighbours are compared
    set cell 10000
    set grid [dict create]
    foreach cut $cuts {
        lassign $cut id x0 y0 x1 y1
        dict lappend grid [list [expr {$x0 / $cell}] [expr {$y0 / $cell}]] $cut
    }
    set faults 0
    foreach cut $cuts {
        lassign $cut id x0 y0 x1 y1
        set gx [expr {$x0 / $cell}]
        set gy [expr {$y0 / $cell}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
                if {![dict exists $grid $key]} continue
                foreach other [dict get $grid $key] {
                    lassign $other oid ox0 oy0 ox1 oy1
                    if {$oid <= $id} continue
                    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
                    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
                    if {$gap_x < $space && $gap_y < $space} {
                        incr faults
                    }
                }
            }
        }
    }
    puts "pad straps: [llength $cuts] TopVia2 cuts in $array arrays outside the core checked"
    return $faults
}

# Copy a special wire without the given shapes, and destroy the old one
# Shapes taken out of a special wire one at a time stayed in the power grid
# checker's view of the net, so the wire is written anew.
proc rebuild_swire {swire gone} {
    set net [$swire getNet]
    set copy [odb::dbSWire_create $net [$swire getWireType]]
    set skip [dict create]
    foreach box $gone { dict set skip $box 1 }
    foreach box [$swire getWires] {
        if {[dict exists $skip $box]} continue
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            odb::dbSBox_create $copy $via {*}[$box getViaXY] [$box getWireShapeType]
        } else {
            odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$box getWireShapeType] [$box getDirection]
        }
    }
    odb::dbSWire_destroy $swire
    return [dict size $skip]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A rectangle as {u0 u1 v0 v1}: u grows from the pad toward the core, v runs along the side
proc to_uv {side x0 y0 x1 y1} {
    switch -- $side {
        west  { return [list $x0 $x1 $y0 $y1] }
        east  { return [list [expr {-$x1}] [expr {-$x0}] $y0 $y1] }
        south { return [list $y0 $y1 $x0 $x1] }
        north { return [list [expr {-$y1}] [expr {-$y0}] $x0 $x1] }
    }
}

proc from_uv {side u0 u1 v0 v1} {
    switch -- $side {
        west  { return [list $u0 $v0 $u1 $v1] }
        east  { return [list [expr {-$u1}] $v0 [expr {-$u0}] $v1] }
        south { return [list $v0 $u0 $v1 $u1] }
        north { return [list $v0 [expr {-$u1}] $v1 [expr {-$u0}]] }
    }
}

proc subtract_intervals {intervals cuts} {
    foreach cut $cuts {
        lassign $cut c0 c1
        set next {}
        foreach interval $intervals {
            lassign $interval a b
            if {$c1 <= $a || $c0 >= $b} {
                lappend next $interval
                continue
            }
            if {$c0 > $a} { lappend next [list $a $c0] }
            if {$c1 < $b} { lappend next [list $c1 $b] }
        }
        set intervals $next
    }
    return $intervals
}

# A TopVia2 array filling the overlap of a piece with a rail or ring, 0.65 um inside both
proc add_via_array {swire template side u0 u1 v0 v1} {
    set block [ord::get_db_block]
    lassign [from_uv $side $u0 $u1 $v0 $v1] x0 y0 x1 y1
    set params [$template getViaParams]
    set cut [$params getXCutSize]
    set space [$params getXCutSpacing]
    set enclosure 650
    set cols [expr {int(($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space))}]
    set rows [expr {int(($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space))}]
    if {$cols < 1 || $rows < 1} {
        error "pad straps: no room for a TopVia2 in [expr {$x1 - $x0}] x [expr {$y1 - $y0}] dbu"
    }
    set name "tia_pad_via_${cols}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule [$template getViaGenerateRule]
        $params setNumCutCols $cols
        $params setNumCutRows $rows
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $via setViaParams $params
    }
    # Centre the array on the overlap, on the manufacturing grid
    set x [expr {(($x0 + $x1) / 2) / 5 * 5}]
    set y [expr {(($y0 + $y1) / 2) / 5 * 5}]
    odb::dbSBox_create $swire $via $x $y STRIPE
}
