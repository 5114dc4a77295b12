# Chip scan stitching

source $::env(CHIP_FLOW)/setup.tcl
open_stage global_place slow
set block [ord::get_db_block]
set db [ord::get_db]
set chains $scan_chains
set latch_master [$db findMaster $lockup_master]
set tie_master [$db findMaster sg13g2_tiehi]

# Trace a clock pin to its source
# Buffers, inverters and clock gates are followed; the edge flips at each inverter. The clock mux that puts the
# cap_clk flops on core_clk in test mode is kept as a source of its own, because its branch has its own skew. So are
# the two link clock gates, whose outputs carry the clocks hl_gclk and hl_ogclk in the constraints: route 12 chained
# core_clk flops straight into the transmitter's hl_gclk flops and missed hold on two of those hops by 0.020 ns at
# the slow corner, behind the gate's own branch of the tree.
set link_gates {u_shared/u_clock_divider/u_hl_gate/u_cell hl_gclk u_shared/u_clock_divider/u_hl_output_gate/u_cell hl_ogclk}
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            if {[dict exists $::link_gates [string map {\\ ""} [$inst getName]]]} {
                return [list [$net getName] $inverted]
            }
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$net getName] $inverted]
        }
    }
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "only $count scan flops"
}
puts "stitch: $count scan flops in the top"

# Pair each synchronizer's first stage with its second
# A first stage is followed by the flop that its output feeds, so no chain ends on it and its output reaches
# nothing else. Synthesis may rename the second stage after the net it drives.
set second_of {}
foreach inst $flops {
    set name [$inst getName]
    if {![string match $sync_first_stage $name]} {
        continue
    }
    set partners {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend partners [$iterm getInst]
        }
    }
    if {[llength $partners] != 1} {
        error "$name feeds [llength $partners] second stages"
    }
    dict set second_of $inst [lindex $partners 0]
}
set seconds [dict values $second_of]

# Order the flops by location
# The chains are cut into vertical strips of equal count, each walked as a serpentine of 30 um rows.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_x [lsort -integer -index 1 [lmap inst $flops {
    expr {$inst in $seconds ? [continue] : [list $inst [lindex [center $inst] 0]]}
}]]
set units [lmap entry $by_x {lindex $entry 0}]
set row_pitch [ord::microns_to_dbu 30.0]

# Pick a relay flop for each chain beside each channel
# Each channel segment ends on a lockup latch that opens on the falling edge, so the next flop has half a period to
# take the bit. The nearest free flop to u_ch0's scan output relays the bit to u_ch1 with a whole period, and the
# nearest to u_ch1's scan output heads the top segment, which then goes on to its strip.
proc nearest_unit {pin taken} {
    global units second_of
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach unit $units {
        if {[dict exists $second_of $unit] || $unit in $taken} {
            continue
        }
        lassign [center $unit] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $unit $distance]
        }
    }
    return $best
}
set relays {}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {channel kind} {u_ch0 relays u_ch1 heads} {
        set pin [[find_inst $channel] findITerm "scan_out\[$chain\]"]
        lassign [nearest_unit $pin [concat $relays $heads]] unit distance
        lappend $kind $unit
        puts [format "stitch: chain %d takes %s after %s, %.0f um from its scan_out\[%d\]" $chain [$unit getName] \
            $channel [ord::dbu_to_microns $distance] $chain]
    }
}
set units [lmap unit $units {expr {$unit in $heads || $unit in $relays ? [continue] : $unit}}]
set count [expr {$count - 2 * $chains}]

# Cut the strips
# Units are whole flops or synchronizer pairs, so strips are filled by flop count.
set strips {}
set strip {}
set filled 0
set chain 0
foreach unit $units {
    set size [expr {[dict exists $second_of $unit] ? 2 : 1}]
    set target [expr {($count * ($chain + 1) + $chains - 1) / $chains}]
    if {$filled + $size > $target && $chain < $chains - 1 && [llength $strip]} {
        lappend strips $strip
        set strip {}
        incr chain
    }
    lappend strip $unit
    incr filled $size
}
lappend strips $strip

# Give every strip a rising core_clk flop to end on
# With the shared logic placed by zone, the capture front end's cap_clk flops fill the spine's west end, and the
# westmost strip held none. Such a strip swaps its flop nearest the next strip for that strip's core_clk flop
# nearest to it, so that the counts stay as cut.
set core_key [list [[[[find_inst u_pad_core_clk] findITerm p2c] getNet] getName] 0]
proc on_core_clk {unit} {
    global core_key second_of
    return [expr {![dict exists $second_of $unit] && [clock_source [$unit findITerm CLK]] eq $core_key}]
}
for {set index 0} {$index < [llength $strips]} {incr index} {
    set strip [lindex $strips $index]
    if {[llength [lmap unit $strip {expr {[on_core_clk $unit] ? $unit : [continue]}}]]} {
        continue
    }
    set neighbour [expr {$index + 1 < [llength $strips] ? $index + 1 : $index - 1}]
    set other [lindex $strips $neighbour]
    set toward [expr {$neighbour > $index ? 1 : -1}]
    set give [lindex [lsort -integer -index 1 [lmap unit $strip {
        expr {[dict exists $second_of $unit] ? [continue] : [list $unit [expr {-$toward * [lindex [center $unit] 0]}]]}
    }]] 0 0]
    set take [lindex [lsort -integer -index 1 [lmap unit $other {
        expr {[on_core_clk $unit] ? [list $unit [expr {$toward * [lindex [center $unit] 0]}]] : [continue]}
    }]] 0 0]
    if {$give eq "" || $take eq ""} {
        error "strip $index holds no rising core_clk flop and strip $neighbour has none to give"
    }
    lset strips $index [lmap unit $strip {expr {$unit eq $give ? $take : $unit}}]
    lset strips $neighbour [lmap unit $other {expr {$unit eq $take ? $give : $unit}}]
    puts "stitch: strip $index takes [$take getName] from strip $neighbour for [$give getName]"
}

# Order each strip
# Within a strip the flops are grouped by clock source and edge, so that a lockup latch is needed only where the
# group changes. The core_clk group comes last, so that every chain ends on a rising core_clk flop and hl_out_data
# changes early in the shift cycle. A chain that ended on a falling-edge latch left the tester 8 ns short.
set segments {}
foreach strip $strips {
    set keyed {}
    foreach unit $strip {
        lassign [center $unit] x y
        set band [expr {$y / $row_pitch}]
        set walk [expr {$band % 2 ? -$x : $x}]
        set source [clock_source [$unit findITerm CLK]]
        set rank [expr {$source eq $core_key ? 1 : 0}]
        lappend keyed [list $unit "$rank $source" $band $walk]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    if {[lindex [lindex $keyed end] 1] ne "1 $core_key"} {
        error "a strip of [llength $strip] flops holds no rising core_clk flop to end its chain"
    }
    set segment {}
    foreach entry $keyed {
        set unit [lindex $entry 0]
        lappend segment $unit
        if {[dict exists $second_of $unit]} {
            lappend segment [dict get $second_of $unit]
        }
    }
    lappend segments [concat [list [lindex $heads [llength $segments]]] $segment]
}
set lengths [lmap segment $segments {expr {[llength $segment] + 1}}]
puts "stitch: top segments of $lengths flops"
# A synchronizer pair moves between strips as one unit, so two segments can differ by two flops.
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    error "top segments differ by more than two flops: $lengths"
}

# Give a flop an output net for the chain
proc scan_output {inst} {
    global block
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return [$pin getNet]
}

# Add a lockup latch after a flop
# The latch is open while the flop's clock is low, so the next flop, on any clock, takes the bit half a cycle later.
# It starts at the location of the element that it feeds (place_at): its output has only that half cycle, less the
# skew between the two clocks, while its input has nearly a whole cycle. Routes 17 and 18 placed it at the flop
# before it, and the hop from scan_lockup_6_1 across to u_transmitter's hl_out_data_q[1] kept +0.03 ns at the
# slow corner after every sizing.
proc add_lockup {chain index flop {place_at ""}} {
    global block latch_master tie_master
    set name "scan_lockup_${chain}_${index}"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_high"]
    set output [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [scan_output $flop]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    if {$place_at eq ""} {
        set place_at $flop
    }
    lassign [$place_at getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    return $latch
}

# Find the scan ports of the chain
proc chain_pins {chain} {
    set input [[find_inst u_pad_hl_in_data_$chain] findITerm p2c]
    set north_in [[find_inst u_ch0] findITerm "scan_in\[$chain\]"]
    set north_out [[find_inst u_ch0] findITerm "scan_out\[$chain\]"]
    set south_in [[find_inst u_ch1] findITerm "scan_in\[$chain\]"]
    set south_out [[find_inst u_ch1] findITerm "scan_out\[$chain\]"]
    foreach pin [list $input $north_in $north_out $south_in $south_out] {
        if {$pin eq "NULL"} {
            error "chain $chain lacks a scan pin"
        }
    }
    return [list $input $north_in $north_out $south_in $south_out]
}

# Follow a net forward through a few gates
proc reaches {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || ![[$inst getMaster] isCore]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Name the clock of a link gate's output net, or nothing
proc link_gate_clock {net_name} {
    global block
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    set name [string map {\\ ""} [[$driver getInst] getName]]
    return [expr {[dict exists $::link_gates $name] ? [dict get $::link_gates $name] : ""}]
}

# Name a flop's clock and edge
# The clock is the one that the source carries in the mission modes, so that each lockup latch shows where it stands.
set core_source [[[find_inst u_pad_core_clk] findITerm p2c] getNet]
proc clock_label {flop} {
    global core_source
    lassign [clock_source [$flop findITerm CLK]] source inverted
    if {$source eq [$core_source getName]} {
        set clock core_clk
    } elseif {[string match *cap_clock $source]} {
        set clock cap_clk
    } elseif {[set gate [link_gate_clock $source]] ne ""} {
        set clock $gate
    } else {
        set clock $source
    }
    return "$clock [expr {$inverted ? {fall} : {rise}}]"
}

# Stitch each chain
# Chain k runs from hl_in_data[k] through the u_ch0 segment k, a relay flop and latch, the u_ch1 segment k, then
# top segment k, to hl_out_data[k]. The channel segments end on their own lockup latches, so the top segment needs
# one only where its clock changes.
set top_lines {}
set relay_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [chain_pins $chain] input north_in north_out south_in south_out
    if {[$south_in getNet] ne [$north_out getNet]} {
        error "u_ch1 scan_in\[$chain\] is not on u_ch0 scan_out\[$chain\]"
    }

    # Feed u_ch0 from the pad
    $north_in disconnect
    $north_in connect [$input getNet]

    # Relay u_ch0's bit to u_ch1 through a top flop and a lockup latch
    # The latch stands at u_ch1's scan input, so the long wire between the channels has a whole period up to it.
    set relay [lindex $relays $chain]
    $south_in disconnect
    [$relay findITerm SCD] connect [$north_out getNet]
    set relay_latch [add_lockup $chain relay $relay]
    lassign [$south_in getAvgXY] found pin_x pin_y
    $relay_latch setLocation $pin_x $pin_y
    [$block findInst "[$relay_latch getName]_tie"] setLocation $pin_x $pin_y
    $south_in connect [[$relay_latch findITerm Q] getNet]
    dict set relay_lines $chain [list "flop [$relay getName] [clock_label $relay]" \
        "lockup [$relay_latch getName] [clock_label $relay]"]

    # Take the test mux off u_ch1
    # The mux that puts the chain on hl_out_data moves to the end of the top segment.
    set channel_out [$south_out getNet]
    set target [[[find_inst u_pad_hl_out_data_$chain] findITerm c2p] getNet]
    if {![reaches $channel_out $target 8]} {
        error "u_ch1 scan_out\[$chain\] does not reach hl_out_data\[$chain\] through the test mux"
    }
    set mux_loads {}
    foreach iterm [$channel_out getITerms] {
        if {[$iterm isInputSignal]} {
            lappend mux_loads $iterm
        }
    }
    foreach iterm $mux_loads {
        $iterm disconnect
    }

    # Chain the top flops
    set segment [lindex $segments $chain]
    set feed $channel_out
    set previous ""
    set latches 0
    set lines {}
    foreach flop $segment {
        if {$previous ne "" && [clock_source [$previous findITerm CLK]] ne [clock_source [$flop findITerm CLK]]} {
            set latch [add_lockup $chain $latches $previous $flop]
            lappend lines "lockup [$latch getName] [clock_label $previous]"
            incr latches
            set feed [[$latch findITerm Q] getNet]
        }
        [$flop findITerm SCD] connect $feed
        lappend lines "flop [$flop getName] [clock_label $flop]"
        set feed [scan_output $flop]
        set previous $flop
    }
    dict set top_lines $chain [list [llength $segment] $latches $lines]

    # Hand the chain end to the test mux
    foreach iterm $mux_loads {
        $iterm connect $feed
    }
    if {![reaches $feed $target 8]} {
        error "the end of chain $chain does not reach hl_out_data\[$chain\]"
    }
}

# Read the channel's chains
set handoff [open $::env(CHANNEL_CHAINS)]
set channel_chains {}
set current ""
while {[gets $handoff line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+) lockups (\d+)$} $line -> current flops latches]} {
        dict set channel_chains $current [list $flops $latches 0 0]
    } elseif {[regexp {^\s+(flop|lockup) \S+ \S+( (rise|fall))?$} $line -> kind] && $current ne ""} {
        lassign [dict get $channel_chains $current] flops latches listed_flops listed_latches
        if {$kind eq "flop"} {
            incr listed_flops
        } else {
            incr listed_latches
        }
        dict set channel_chains $current [list $flops $latches $listed_flops $listed_latches]
    } elseif {![regexp {^#} $line] && [string trim $line] ne ""} {
        error "unread line in $::env(CHANNEL_CHAINS): $line"
    }
}
close $handoff
if {[dict size $channel_chains] != $chains} {
    error "$::env(CHANNEL_CHAINS) holds [dict size $channel_chains] chains, not $chains"
}
dict for {chain entry} $channel_chains {
    lassign $entry flops latches listed_flops listed_latches
    if {$listed_flops != $flops || $listed_latches != $latches} {
        error "channel chain $chain lists $listed_flops flops and $listed_latches lockups for $flops and $latches"
    }
}

# Write the chip's chains
# A channel segment is one line here; its flops are listed in the channel's own chain file.
set out [open $build/scan_chains.txt w]
puts $out "# scan chains of tia_chip in shift order, from hl_in_data through u_ch0 and u_ch1 to the top and hl_out_data"
puts $out "# chain K SCAN_IN SCAN_OUT flops N lockups L counts the top's own elements; each channel segment is a line"
puts $out "# segment INSTANCE SCAN_IN SCAN_OUT FLOPS, listed flop by flop in the channel's chain file"
set totals {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [dict get $top_lines $chain] top_flops top_latches top_flop_lines
    set channel_flops [lindex [dict get $channel_chains $chain] 0]
    set lines [list "segment u_ch0 scan_in\[$chain\] scan_out\[$chain\] $channel_flops"]
    lappend lines {*}[dict get $relay_lines $chain]
    lappend lines "segment u_ch1 scan_in\[$chain\] scan_out\[$chain\] $channel_flops"
    set lines [concat $lines $top_flop_lines]
    incr top_flops
    incr top_latches
    set flops [expr {$top_flops + 2 * $channel_flops}]
    lappend totals $flops
    puts $out "chain $chain hl_in_data\[$chain\] hl_out_data\[$chain\] flops $top_flops lockups $top_latches"
    foreach line $lines {
        puts $out "  $line"
    }
    puts "stitch: chain $chain, $top_flops top + 2 x $channel_flops channel flops = $flops, $top_latches top lockup latches"
}
close $out
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) / [tcl::mathfunc::min {*}$totals]}]
puts [format "stitch: chains of %s flops, longest %.2f%% over the shortest, written to %s" $totals $spread $build/scan_chains.txt]

save_stage stitch
