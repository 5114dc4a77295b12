# Zone map: the result path kept in the south band
#
# The result buffer stays in the south-east corner with its pins facing north, and the south band grows to 88 rows
# (332.64 um), which leaves a strip of about 140 um above the buffer's pins and a spine of 264.6 um. The result path
# (result inputs, packer, reader, transmitter, response queue, the result buffer's BIST engine) and the test units
# lie in the south band with the boundary-scan register, the boundary-scan muxes of the host link outputs beside
# their pads in the east channel, and the rest of the shared logic in the spine.
# Read by zones.tcl (read_zone_map; see spine_east.tcl for the variables it sets).

set band_height 332.64
set spine_bottom [expr {$band_height + $channel_height}]
set spine_top [expr {floor(($core_side - $channel_height) / $row_height) * $row_height}]
set ram_box [list [expr {$core_side - $ram_width}] 0 $core_side $ram_height]
set ram_pins_up 1

zone east_pads [list $part_right $band_height $core_side $spine_bottom] {boundary_scan_east}
zone south [list $keepout_size 0 $core_side $band_height] \
    {tap bist_control result_* transmitter response_queue march_engine tck_reset_sync boundary_scan
     boundary_scan_south}
zone spine [list 0 $spine_bottom $core_side $spine_top] {*}
