# Chip global placement

source $::env(CHIP_FLOW)/setup.tcl
open_stage pdn slow
set block [ord::get_db_block]

# Place an instance on the row nearest to a point
proc place_at {inst x y} {
    global block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row takes [$inst getName] at $x"
    }
    set row [lindex $best 1]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# Place the capture registers at their pads
# Each of the 17 input registers sits at the core edge level with its pad, so that it can hang on the first level of
# the cap_clk tree and hold the 1.0 ns minimum input delay. The boundary-scan cells on the same pads stay free.
set core [$block getCoreArea]
set capture_pads [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat u_pad_cap_data_$bit}] u_pad_cap_frame]
set capture_flops {}
set cap_registers {}
foreach cell [all_registers -clock cap_clk -edge_triggered] {
    dict set cap_registers [sta::sta_to_db_inst $cell] 1
}
set column [expr {[$core xMin] + [ord::microns_to_dbu 4.0]}]
foreach pad_name $capture_pads {
    set pad [find_inst $pad_name]
    set net [[$pad findITerm p2c] getNet]
    set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [dict exists $cap_registers [$iterm getInst]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] != 1} {
        error "$pad_name drives [llength $loads] cap_clk registers instead of one"
    }
    set flop [lindex $loads 0]
    set pad_y [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
    place_at $flop $column $pad_y
    lappend capture_flops $flop
    puts "capture register [$flop getName] at [ord::dbu_to_microns [lindex [$flop getLocation] 1]] um beside $pad_name"
}

# Place the capture clock mux at the cap_clk pad
set capture_clock [[[lindex $capture_flops 0] findITerm CLK] getNet]
foreach flop $capture_flops {
    if {[[$flop findITerm CLK] getNet] ne $capture_clock} {
        error "capture register [$flop getName] is on another clock net"
    }
}
set clock_driver [[$capture_clock getFirstOutput] getInst]
set cap_pad [find_inst u_pad_cap_clk]
set cap_pad_y [expr {([[$cap_pad getBBox] yMin] + [[$cap_pad getBBox] yMax]) / 2}]
set driver_x [expr {$column + [ord::microns_to_dbu 40.0]}]
place_at $clock_driver $driver_x $cap_pad_y
puts "capture clock driver [$clock_driver getName] ([[$clock_driver getMaster] getName]) beside cap_clk"

# Split the capture clock into a first level and a tree
# Three buffers beside the mux drive the capture registers in groups of at most six along the west edge, within the
# kit's fanout limit of 8, and a fourth feeds the tree of the FIFO storage. The clock stage builds trees only below
# the fourth, so the capture registers stay one buffer from the mux. The buffers sit at the mux, because its own
# delay grows fastest with wire.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set by_height [lsort -integer -index 1 [lmap flop $capture_flops {list $flop [lindex [$flop getLocation] 1]}]]
set groups [list [lrange $by_height 0 5] [lrange $by_height 6 11] [lrange $by_height 12 end]]
set index 0
foreach group $groups {
    set buffer [odb::dbInst_create $block $buffer_master "cap_clock_capture_$index"]
    set net [odb::dbNet_create $block "cap_clock_capture_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $capture_clock
    [$buffer findITerm X] connect $net
    foreach entry $group {
        set pin [[lindex $entry 0] findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
    set offset [ord::microns_to_dbu [expr {($index - 1) * 7.56}]]
    place_at $buffer [expr {$driver_x + [ord::microns_to_dbu 16.0]}] [expr {$cap_pad_y + $offset}]
    incr index
}
set tree_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] cap_clock_tree]
set tree_net [odb::dbNet_create $block cap_clock_tree]
$tree_net setSigType CLOCK
foreach iterm [$capture_clock getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match cap_clock_capture_* [$load getName]]} {
        $iterm disconnect
        $iterm connect $tree_net
    }
}
[$tree_buffer findITerm A] connect $capture_clock
[$tree_buffer findITerm X] connect $tree_net
place_at $tree_buffer [expr {$driver_x + [ord::microns_to_dbu 32.0]}] $cap_pad_y
puts "capture clock: [llength $capture_flops] registers on three first-level buffers, [llength [$tree_net getITerms]] pins on the tree buffer"

# Place the link clock gate at the spine end of the west channel
# hl_gclk clocks 201 registers in the spine and 72 in the south band, and the clock stage hangs the gate's clock pin
# on the core_clk tree ahead of the core_clk registers by the gate's own subtree. On route 3 the placer put the gate
# in the south band, where the earliest core_clk net (the trunk at the foot of the west channel, 2.1 ns from the
# pad) was 1,643 um away, so the hl_gclk registers came 1.68 ns after the core_clk register mean and broke the
# port-register bar in shift mode (1.62 ns against 1.2). The trunk passes the spine end of the west channel at about
# 1.3 ns, and the spine holds most of the gate's registers.
set partitions [lsort -integer -index 1 [lmap name {u_ch0 u_ch1} {
    set box [[find_inst $name] getBBox]
    list [$box xMin] [$box yMin] [$box yMax]
}]]
set spine_top [lindex $partitions 1 1]
set partition_left [tcl::mathfunc::min [lindex $partitions 0 0] [lindex $partitions 1 0]]
set link_gate [find_inst u_shared/u_clock_divider/u_hl_gate/u_cell]
place_at $link_gate [expr {$partition_left + [ord::microns_to_dbu 20.0]}] \
    [expr {$spine_top - [ord::microns_to_dbu 30.0]}]
puts "link clock gate [$link_gate getName] at [lmap value [$link_gate getLocation] {ord::dbu_to_microns $value}] um"

# Spread the rest
# Placement is not timing driven: with the channel abstract loaded, the second timing-driven pass stops on an
# assertion in the timer (std::vector<sta::Delay> index, signal 6), with or without the forwarded clock latency.
# Timing is repaired after detailed placement instead.
# With a zone map, each zone of the shared logic is placed in a pass of its own (zones.tcl, place_zones).
if {$zone_map ne ""} {
    source $::env(CHIP_FLOW)/zones.tcl
    read_zone_map $block $::env(CHIP_FLOW)/zones/$zone_map.tcl
    set unit [zone_units $block]
    place_zones $block $unit [cell_zones $block $unit] 0.60
} else {
    global_placement -density 0.60 -pad_left 1 -pad_right 1
}

# Keep multiplexers on one side of u_ch1
# The event FIFOs' read multiplexers and the command unit's shared read each stay on one side of u_ch1 (see
# settle_cones), before the scan chains are stitched by location. They are settled again, gates only, after the
# crossing rule. Route 13's trials that also placed the core reset synchronizer in the spine, or settled the FIFOs'
# storage registers' input gates, left global routing 8 and 87 edges over.
source $::env(CHIP_FLOW)/detours.tcl
settle_cones [mux_registers]

save_stage global_place
