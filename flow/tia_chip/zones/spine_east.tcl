# Zone map: the result path in the spine's east end
#
# The result buffer moves into the spine's east end, its east edge on the partitions' east edge so that the east
# channel still opens into the spine, at the spine's top with its pins facing south. The whole result path (result
# inputs, packer, reader, transmitter, response queue, the result buffer's BIST engine) lies around it, beside the
# host link output pads. The south band is cut to the keep-out's height and holds only the TAP, the boundary-scan
# register and the BIST control. The boundary-scan muxes of the host link outputs stand beside their pads in the
# east channel (the pads lie beside u_ch1). The rest of the shared logic fills the spine west of the result path.
# The test units take the south band's west part beside the test pads, 900 um wide: spread over the whole band,
# the TAP's tck tree took 4.8 ns and tdo missed its output delay by 0.66 ns.
# Read by zones.tcl (read_zone_map), which sets core_side, channel_height, part_left, part_right, ram_width,
# ram_height, keepout_size and row_height (um); boxes are in um from the core's lower left corner.

set band_height [expr {ceil($keepout_size / $row_height) * $row_height}]
set spine_bottom [expr {$band_height + $channel_height}]
set spine_top [expr {floor(($core_side - $channel_height) / $row_height) * $row_height}]
set ram_x [expr {$part_right - $ram_width}]
set ram_box [list $ram_x [expr {$spine_top - $ram_height}] $part_right $spine_top]
set ram_pins_up 0
set result_west [expr {$ram_x - 300.0}]
set test_east [expr {$keepout_size + 900.0}]

zone east_pads [list $part_right $band_height $core_side $spine_bottom] {boundary_scan_east}
zone south [list $keepout_size 0 $test_east $band_height] \
    {tap bist_control tck_reset_sync boundary_scan boundary_scan_south}
zone result [list $result_west $spine_bottom $core_side $spine_top] \
    {result_* transmitter response_queue march_engine}
zone spine [list 0 $spine_bottom $result_west $spine_top] {*}
