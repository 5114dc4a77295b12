# Chip detailed placement and repair

source $::env(CHIP_FLOW)/setup.tcl
open_stage stitch slow
estimate_parasitics -placement
set_forwarded_latency

# Leave the clock pins out of repair before the tree
# The boundary-scan register samples the core_clk and cap_clk pins, and before the tree those paths carry the whole
# unbuffered clock net (about 1,200 loads on core_clk). This session alone cuts them; they are timed again once the
# tree exists.
set_false_path -from [get_ports {core_clk cap_clk}]

# Keep the board side of the pads as it is
# The nets between the ports and the pads' pad pins lie outside the core, so repair must not buffer them.
foreach port [get_ports *] {
    set_dont_touch [get_nets [get_full_name $port]]
}

# Buffer the nets around the partitions
source $::env(CHIP_FLOW)/detours.tcl
set block [ord::get_db_block]
set clock_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [sta::sta_to_db_net $net] ne "NULL"} {
            dict set clock_nets [[sta::sta_to_db_net $net] getName] 1
        }
    }
}
set signal_nets [lmap net [$block getNets] {
    expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$net isDoNotTouch]
        && ![dict exists $clock_nets [$net getName]] ? $net : [continue]}
}]
puts "detours: [dict size $clock_nets] clock nets left to the tree"
settle_partition_cells
detailed_placement -max_displacement {2000 300}
# With a zone map, placement itself keeps each unit on its side of u_ch1 (zones.tcl), and the crossing rule and the
# gate copies below, which move or copy gates by their neighbours' sides, would move the zones' edges: on the first
# zoned trial they moved two of the host receiver's gates into the south band beside the TAP and copied five of the
# TAP's gates into the spine, and each of those paths went around u_ch1 twice.
if {$zone_map eq ""} {
    settle_crossing_cells
    detailed_placement -max_displacement {2000 300}
    split_zone_gates $signal_nets
    set signal_nets [lmap net [$block getNets] {
        expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$net isDoNotTouch]
            && ![dict exists $clock_nets [$net getName]] ? $net : [continue]}
    }]
}
# The crossing rule and the gate copies above can split a multiplexer tree again, so its cones are settled once
# more (see settle_cones) before the chains are built.
settle_cones [mux_registers] 0
detailed_placement -max_displacement {2000 300}
# The chain buffers are sg13g2_buf_8, whose input has 0.725 um2 of gate against 0.315 um2 for sg13g2_buf_4. Route
# 12 kept two buf_4 chain nets over the antenna limit after five repair rounds, both with a Metal2 ratio of 287
# against 200 on a 450 um hop that the router ran up the channel on Metal2 alone; the larger gate brings such a hop
# to about 125.
place_detours $signal_nets sg13g2_buf_8 detour

# Legalize
# Buffers on pad nets start at the pad pins, up to 100 rows from the nearest row beside a partition, so they may
# move further than the default allows.
set displacement {2000 300}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Free the test controls for repair
# The constraints hold scan_en and test_mode constant in every mode, and the resizer leaves a constant net alone,
# which left the 3,200 scan-enable pins on one unbuffered wire.
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair slew, capacitance, fanout and long wires
# The kit has only one drive of nand3, a221oi and the like, and on this die they drove 1 mm nets at 1.2 to 1.3 ns,
# which timing repair did not undo. Wires over 250 um are buffered at their source here instead.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 250
detailed_placement -max_displacement $displacement
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set_forwarded_latency

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.05
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

# Report the result
report_design_area
report_worst_slack -max
report_tns

save_stage place_func
