# Chip clock trees

source $::env(CHIP_FLOW)/setup.tcl
open_stage place slow
set block [ord::get_db_block]
set tech_db [ord::get_db]
estimate_parasitics -placement

# Decide how the channel clock pins are timed
# A channel view written from a database with a built tree gives its insertion delay as min and max clock tree
# paths, and its arcs count from the pin, so the pin is clocked that much ahead of the top's registers. A view
# written with ideal clocks has a zero minimum and arcs that start at its registers, so its pin lines up with them.
proc view_latency {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    set latency {}
    foreach {match kind value} [regexp -all -inline $pattern $text] {
        dict set latency $kind $value
    }
    if {![dict exists $latency min] || ![dict exists $latency max]} {
        error "no clock tree paths in $lib"
    }
    if {[dict get $latency min] == 0.0} {
        return 0.0
    }
    return [dict get $latency max]
}
set channel_latency [view_latency $channel_views/tia_channel_slow.lib]
puts "channel view: $channel_latency ns of insertion delay at the core_clk pin (slow)"

# Find the core clock net behind the pad
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set pad_pin [[find_inst u_pad_core_clk] findITerm p2c]
set root_net [$pad_pin getNet]

# Take the macro clock pins off the tree
# The tree builder would cluster them with registers, and the channel view's pin load then slows a whole leaf. They
# are hung on the tree afterwards, each behind its own buffer at the arrival it needs.
set macro_pins {}
foreach name {u_ch0 u_ch1 u_shared/u_result_ram/u_macro} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq [$root_net getName]} {
            $iterm disconnect
            dict lappend macro_pins $name $iterm
        }
    }
}
dict for {name pins} $macro_pins {
    puts "off the tree: $name [lmap iterm $pins {[$iterm getMTerm] getName}]"
}
if {[dict size $macro_pins] != 3} {
    error "expected clock pins on u_ch0, u_ch1 and the result buffer"
}

# List the nets that get a tree
# Every net on a register clock pin gets one, the gated link clocks included, except the three first-level nets of
# the capture clock, which keep the capture registers one buffer from the test-mode mux.
set tree_nets {}
foreach pin [all_registers -clock_pins] {
    set nets [get_nets -quiet -of_objects $pin]
    if {![llength $nets]} {
        continue
    }
    set db_net [sta::sta_to_db_net $nets]
    if {$db_net eq "NULL"} {
        puts "no flat net at [get_full_name $pin]"
        continue
    }
    set net [$db_net getName]
    if {![string match cap_clock_capture_* $net] && $net ni $tree_nets} {
        lappend tree_nets $net
    }
}
puts "clock nets with a tree: [join $tree_nets {, }]"

# Split each clock net by zone
# A tree across the whole core sends its branches over the partitions, and the routed branches then go around them
# through the side channels: route 2 had 1 ns hops on single buffers and 1.9 ns of spread at the registers. Each
# zone (the spine and the south band) gets a tree of its own below a zone buffer at its sinks' centre, and the
# zone buffers are joined around the partitions by repeater chains and then lined up with delay.
source $::env(CHIP_FLOW)/detours.tcl
set geometry [detour_geometry]
proc sink_zone {x y} {
    global geometry zone_map
    set zone [detour_zone $geometry $x $y]
    # With a zone map, sinks in a side channel beside u_ch1 (the host link outputs' boundary-scan cells) get a tree
    # of their own: taken into the band's tck tree, they stretched it to the east channel, 4.8 ns deep.
    if {$zone_map ne "" && $zone in {west east} && $y > [dict get $geometry lower_bottom]
        && $y < [dict get $geometry lower_top]} {
        return $zone
    }
    if {$zone in {west east inside}} {
        set zone [expr {$y >= [dict get $geometry lower_top] ? "spine" : "south"}]
        if {$y >= [dict get $geometry upper_top]} {
            set zone north
        }
    }
    return $zone
}
set zone_nets {}
set zone_buffers {}
foreach name $tree_nets {
    set net [$block findNet $name]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend groups [sink_zone $x $y] $iterm
        }
    }
    if {[dict size $groups] < 2} {
        lappend zone_nets $name
        continue
    }
    set base [regsub -all {[\\/]+} $name _]
    dict for {zone iterms} $groups {
        set buffer [odb::dbInst_create $block [$tech_db findMaster sg13g2_buf_16] clkbuf_zone_${base}_$zone]
        set zone_net [odb::dbNet_create $block ${base}_$zone]
        $zone_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $zone_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $zone_net
        place_near $buffer [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        lappend zone_nets [$zone_net getName]
        dict lappend zone_buffers $name $buffer
        puts "zone tree: $name, [llength $iterms] sinks in the $zone zone on [$zone_net getName]"
    }
}
detailed_placement -max_displacement {2000 600}

# Build the trees
# Leaves take at most eight sinks, because the kit's fanout limit of 8 binds clock nets too.
set buffer_distance 200
clock_tree_synthesis -clk_nets [join $zone_nets] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $buffer_distance -apply_ndr none -no_insertion_delay

# Split clock nets with more than eight loads
# The tree builder obeys the fanout limit at its leaves only: where a zone's sinks lie closer together than the
# buffer distance, an H-tree puts buffers at its last level alone, and its root then drives all of them (route 5:
# 16 loads at the root of hl_gclk's south zone tree). Every load of such a net moves behind one of a group of new
# buffers of the driver's size, so that all of them gain the same one buffer, and the zones are lined up after this.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]]} continue
        set master [[$driver getInst] getMaster]
        if {[$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL"} {
            # Left to sign-off's fanout check, which names it
            puts "clock fanout: [$net getName] keeps [llength $loads] loads behind [[$driver getInst] getName], which is no buffer"
            continue
        }
        # Group the loads along the wider spread of their positions
        set points [lmap iterm $loads {
            lassign [$iterm getAvgXY] found x y
            list $iterm $x $y
        }]
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set groups [expr {int(ceil([llength $points] / double($limit)))}]
        set size [expr {int(ceil([llength $points] / double($groups)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set members [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            set name "[$net getName]_split$g"
            set buffer [odb::dbInst_create $block $master clkbuf_split_$name]
            set group_net [odb::dbNet_create $block $name]
            $group_net setSigType CLOCK
            set sx 0
            set sy 0
            foreach member $members {
                lassign $member iterm x y
                $iterm disconnect
                $iterm connect $group_net
                incr sx $x
                incr sy $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group_net
            $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
            $buffer setPlacementStatus PLACED
        }
        puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers of [$master getName]"
        incr split
    }
    return $split
}
split_clock_fanout 8
global_connect
detailed_placement -max_displacement {2000 600}

# Drive the tree root from a buffer at the pad
# The pad itself would drive the long wire to the root buffer at the middle of the sinks, at about 1.3 ns of slew,
# and the root buffer alone would then take 2.1 ns.
set root_buffer [odb::dbInst_create $block [$tech_db findMaster sg13g2_buf_16] core_clock_root]
set trunk_net [odb::dbNet_create $block core_clock_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $trunk_net
        puts "core_clk root: [[$iterm getInst] getName] moved behind core_clock_root"
    }
}
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm X] connect $trunk_net
lassign [$pad_pin getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
place_near $root_buffer [expr {[$core xMin] + [ord::microns_to_dbu 60.0]}] $pad_y

detailed_placement -max_displacement {2000 600}

# Time the built tree
set ::clock_tree_built 1
read_sdc $chip_sdc
estimate_parasitics -placement

# Find the latest arrival of a clock at a pin
proc clock_arrival {pin_name {clock core_clk}} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp " $clock \\^" [$path tag]]} {
            set value [sta::time_sta_ui [$path arrival]]
            if {$arrival eq "" || $value > $arrival} {
                set arrival $value
            }
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "no $clock arrival at $pin_name"
    }
    return $arrival
}

# Average the top registers on core_clk
proc register_mean {{pattern *} {clock core_clk}} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match $pattern [get_full_name $pin]]} {
            continue
        }
        if {![catch {clock_arrival [get_full_name $pin] $clock} arrival]} {
            lappend arrivals $arrival
        }
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "$clock registers %s: %d, arrival mean %.3f ns, from %.3f to %.3f ns (slow)" $pattern [llength $arrivals] \
        $mean [lindex $sorted 0] [lindex $sorted end]]
    return $mean
}
# Join the zone buffers around the partitions
set trunk_nets [lmap {name buffers} $zone_buffers {[[lindex $buffers 0] findITerm A] getNet}]
place_detours $trunk_nets sg13g2_buf_16 clock_detour 0
foreach inst [$block getInsts] {
    if {[string match clock_detour_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}

# Split long clock wires
# This comes after the chains, because its buffers on a straight line across a partition would hide the detour.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement

# Average a clock's registers in one zone
proc zone_mean {clock zone} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[sink_zone $x $y] ne $zone} {
            continue
        }
        if {![catch {clock_arrival [get_full_name $pin] $clock} arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay a zone buffer by a chain of buffers at its input
proc delay_zone {buffer count} {
    global block tech_db
    set input [$buffer findITerm A]
    set previous [$input getNet]
    $input disconnect
    lassign [$buffer getLocation] x y
    set start [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] [$buffer getName]_delay_*]]
    for {set index $start} {$index < $start + $count} {incr index} {
        set delay [odb::dbInst_create $block [$tech_db findMaster sg13g2_buf_2] [$buffer getName]_delay_$index]
        set net [odb::dbNet_create $block [$buffer getName]_delay_$index]
        $net setSigType CLOCK
        [$delay findITerm A] connect $previous
        [$delay findITerm X] connect $net
        place_near $delay $x $y
        set previous $net
    }
    $input connect $previous
}

# Line the zones of each clock up
# The zone whose registers come earliest gets buffers ahead of its zone buffer, about 0.1 ns each at the slow corner,
# measured again after each round.
dict for {name buffers} $zone_buffers {
    set clocks [get_property [get_pins [[lindex $buffers 0] getName]/A] clocks]
    if {![llength $clocks]} {
        puts "zone tree: no clock reaches $name"
        continue
    }
    set clock [get_full_name [lindex $clocks 0]]

    # Leave tck's zones apart with a zone map
    # The TAP stays in the band while the boundary-scan cells follow their pads into the spine, and lining the band
    # up with them delayed the TAP by about 2 ns: tdo leaves on the falling edge, and its half period less the 15 ns
    # output delay was then 0.7 ns short. The hops between the zones carry a chain of repeaters, about 1 ns, against
    # the skew, and hold repair covers what is left.
    if {$zone_map ne "" && $clock eq "tck"} {
        puts "zone tree: tck zones left apart"
        continue
    }
    foreach round {1 2 3} {
        sta::worst_slack_cmd max
        set means [dict create]
        foreach buffer $buffers {
            set zone [lindex [split [$buffer getName] _] end]
            set zone_arrival [zone_mean $clock $zone]
            if {$zone_arrival ne ""} {
                dict set means $buffer $zone_arrival
            }
        }
        if {[dict size $means] < 2} {
            break
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set changed 0
        dict for {buffer zone_arrival} $means {
            puts [format "zone tree: %s %s registers at %.3f ns, %.3f ns before the latest zone (slow, round %d)" \
                $clock [$buffer getName] $zone_arrival [expr {$latest - $zone_arrival}] $round]
            set count [expr {int(round(($latest - $zone_arrival) / 0.1))}]
            if {$count > 0} {
                delay_zone $buffer $count
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement -max_displacement {2000 600}
        estimate_parasitics -placement
    }
}

sta::worst_slack_cmd max
set mean [register_mean]

# List the core_clk tree nets that can take one more load
proc tree_candidates {} {
    global block root_net
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clk*_core_clk_core* $name] && ![string match clock_detour_* $name] && $name ne "core_clock_root"} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getITermCount] > 8} {
            continue
        }
        if {[catch {clock_arrival [$inst getName]/X} arrival]} {
            continue
        }
        lassign [[$inst findITerm X] getAvgXY] found x y
        lappend candidates [list $net $arrival $x $y]
    }
    return $candidates
}

# Hang macro clock pins on the tree at a target arrival
# A buffer beside the pins takes them, and its input joins the nearest tree net within 600 um whose arrival plus the
# buffer's own delay does not pass the target, or else the earliest one there. The buffer's delay is measured on each
# choice and the choice made again.
proc hang_clock_pins {name pins master target reach} {
    global block tech_db
    set buffer [odb::dbInst_create $block [$tech_db findMaster $master] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm $pins {
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    place_near $buffer $pin_x $pin_y
    detailed_placement -max_displacement {2000 600}
    lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
    set input [$buffer findITerm A]
    set own_delay 0.3
    foreach pass {1 2 3} {
        set best ""
        set earliest ""
        foreach candidate [tree_candidates] {
            lassign $candidate tree_net arrival x y
            set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
            if {$distance > $reach || [detour_needed $::geometry $x $y $buffer_x $buffer_y]} {
                continue
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 2]} {
                set earliest [list $distance $tree_net $arrival $distance]
            }
            if {$arrival + $own_delay > $target + 0.05} {
                continue
            }
            set cost [expr {$distance - 200.0 * ($arrival + $own_delay - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $tree_net $arrival $distance]
            }
        }
        if {$best eq ""} {
            set best $earliest
        }
        if {$best eq ""} {
            error "no tree net takes $name"
        }
        lassign $best cost tree_net net_arrival distance
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tree_net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set pin_arrival [clock_arrival $::macro_pin_names($name)]
        set own_delay [expr {$pin_arrival - $net_arrival}]
        puts [format "%s pass %d: on %s at %.3f ns, %.0f um away, pin at %.3f ns (target %.3f)" $name $pass \
            [$tree_net getName] $net_arrival $distance $pin_arrival $target]
    }
    return $pin_arrival
}
set macro_pin_names(u_ch0) u_ch0/core_clk
set macro_pin_names(u_ch1) u_ch1/core_clk
set macro_pin_names(result_ram) u_shared/u_result_ram/u_macro/A_CLK

# Line the channel pins up with the registers
# With a view that has a tree, the pin leads the registers by the view's insertion delay.
set channel_arrivals {}
foreach channel {u_ch0 u_ch1} {
    set target [expr {$mean - $channel_latency}]
    lappend channel_arrivals [hang_clock_pins $channel [dict get $macro_pins $channel] sg13g2_buf_16 $target 2500.0]
}

# Clock the link gates early
# Each gate feeds a tree of its own, so its registers would come that much after the core_clk registers that they
# exchange data with in one core cycle. The gate's clock pin is hung on the tree that much earlier instead.
# hl_ogclk's arrivals count from its first edge, one core period after core_clk's.
set core_period [get_property [get_clocks core_clk] period]
foreach {gate clock cycles} {u_hl_gate hl_gclk 0 u_hl_output_gate hl_ogclk 1} {
    set name u_shared/u_clock_divider/$gate/u_cell
    set pin [[find_inst $name] findITerm CLK]
    set gate_arrival [clock_arrival $name/CLK]
    set first_edge [expr {$cycles * $core_period}]
    set subtree [expr {[register_mean * $clock] - $first_edge - $gate_arrival}]
    $pin disconnect
    set macro_pin_names($gate) $name/CLK
    hang_clock_pins $gate [list $pin] sg13g2_buf_8 [expr {$mean - $subtree}] 2500.0
    puts [format "%s: %.3f ns from its clock pin to its registers" $gate $subtree]
}

# Line the capture registers up with the cap_clk registers
# Sign-off holds port registers to within 0.5 ns of the clock's register mean, and the capture registers one buffer
# from the mux came 1.58 ns early. Each first-level buffer now takes its input from the cap_clk tree net whose
# arrival plus the buffer's own delay comes nearest the mean, within 800 um. The capture inputs' hold, which the
# early clock used to cover, is repaired with delay on the data side after the tree.
proc cap_tree_candidates {} {
    global block
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match clk*cap_clock* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getITermCount] > 8} {
            continue
        }
        if {[catch {clock_arrival [$inst getName]/X cap_clk} arrival]} {
            continue
        }
        lassign [[$inst findITerm X] getAvgXY] found x y
        lappend candidates [list $net $arrival $x $y]
    }
    return $candidates
}
set cap_mean [register_mean * cap_clk]
foreach buffer [$block getInsts] {
    if {![string match cap_clock_capture_* [$buffer getName]]} {
        continue
    }
    set input [$buffer findITerm A]
    set sink [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }] 0]
    set own_delay [expr {[clock_arrival $sink cap_clk] - [clock_arrival [$buffer getName]/A cap_clk]}]
    lassign [$input getAvgXY] found buffer_x buffer_y
    set best ""
    foreach candidate [cap_tree_candidates] {
        lassign $candidate tree_net arrival x y
        set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
        if {$distance > 800.0} {
            continue
        }
        set miss [expr {abs($arrival + $own_delay + 0.0004 * $distance - $cap_mean)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $tree_net $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no cap_clk tree net within 800 um of [$buffer getName]"
    }
    lassign $best miss tree_net arrival distance
    $input disconnect
    $input connect $tree_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts [format "%s: on %s at %.3f ns, %.0f um away, registers at %.3f ns against the cap_clk mean %.3f ns (slow)" \
        [$buffer getName] [$tree_net getName] $arrival $distance [clock_arrival $sink cap_clk] $cap_mean]
}

# Clock the capture domain early in test mode
# In test mode the cap_clk registers run on core_clk through the test-mode mux, and the mux input would otherwise sit
# at the end of a core_clk branch with the whole cap_clk tree still to come. It is hung on the tree that much
# earlier, measured on the cap_clk side of the mux.
set mux u_shared/u_cap_clock_mux/u_cell
set subtree [expr {[register_mean * cap_clk] - [clock_arrival $mux/A0 cap_clk]}]
set pin [[find_inst $mux] findITerm A1]
$pin disconnect
set macro_pin_names(cap_clock_mux) $mux/A1
hang_clock_pins cap_clock_mux [list $pin] sg13g2_buf_8 [expr {$mean - $subtree}] 1500.0
puts [format "cap_clock_mux: %.3f ns from the mux to the cap_clk registers" $subtree]

# Clock the result buffer early
# Its inputs need 0.85 to 1.05 ns of hold at the slow corner and 0.3 to 0.4 ns at the fast one, against about
# 0.3 ns and 0.1 ns of clock to output at the registers that drive them, and its read path into the A_DOUT register
# leaves only about 1.3 ns. A_CLK and A_BIST_CLK are therefore clocked 0.8 ns ahead of the wrapper's registers at the
# slow corner, which covers both holds and lends the time to the read. The tree near the macro is late, so its buffer
# may reach up to 2.5 mm for an earlier net.
set sram_advance 0.8
set wrapper_mean [register_mean u_shared/u_result_ram/*]
set sram_arrival [hang_clock_pins result_ram [dict get $macro_pins u_shared/u_result_ram/u_macro] sg13g2_buf_8 \
    [expr {$wrapper_mean - $sram_advance}] 2500.0]

# Legalize the tree
# The buffers hung on the tree above may have raised a net past the fanout limit.
split_clock_fanout 8
global_connect
detailed_placement -max_displacement {2000 600}
check_placement -verbose
estimate_parasitics -placement

# Report the tree
sta::worst_slack_cmd max
set mean [register_mean]
foreach channel {u_ch0 u_ch1} {
    set arrival [clock_arrival $macro_pin_names($channel)]
    puts [format "core_clk %s pin: %.3f ns, %+.3f ns from the register mean (slow)" $channel $arrival \
        [expr {$arrival - $mean}]]
}
foreach {clock cycles} {hl_gclk 0 hl_ogclk 1} {
    set first_edge [expr {$cycles * $core_period}]
    puts [format "%s registers: %+.3f ns from the core_clk register mean (slow)" $clock \
        [expr {[register_mean * $clock] - $first_edge - $mean}]]
}
set arrival [clock_arrival $macro_pin_names(result_ram)]
set wrapper_mean [register_mean u_shared/u_result_ram/*]
puts [format "core_clk result buffer A_CLK: %.3f ns, %.3f ns ahead of the register mean, %.3f ns ahead of its wrapper's\
 registers (slow)" $arrival [expr {$mean - $arrival}] [expr {$wrapper_mean - $arrival}]]
report_clock_latency
report_worst_slack -max
report_worst_slack -min

save_stage cts
