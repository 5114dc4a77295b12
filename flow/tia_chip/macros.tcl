# Partition and macro placement

source $::env(CHIP_FLOW)/setup.tcl
open_stage floorplan slow
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
    return [ord::microns_to_dbu $value]
}
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Read the core outline
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the partitions and the result buffer
set channels [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tia_channel" ? $inst : [continue]}}]
if {[llength $channels] != 2} {
    error "expected two tia_channel instances, found [llength $channels]"
}
set north_channel [find_inst u_ch0]
set south_channel [find_inst u_ch1]
set result_ram [find_inst u_shared/u_result_ram/u_macro]
set channel_width [ord::dbu_to_microns [[$north_channel getMaster] getWidth]]
set channel_height [ord::dbu_to_microns [[$north_channel getMaster] getHeight]]
set ram_width [ord::dbu_to_microns [[$result_ram getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[$result_ram getMaster] getHeight]]

# Size the south band and the spine
# Without a zone map the band holds the result buffer with a strip of logic above its pins; a zone map sets the
# band's height and the buffer's place itself (zones.tcl).
if {$zone_map ne ""} {
    source $::env(CHIP_FLOW)/zones.tcl
    read_zone_map $block $::env(CHIP_FLOW)/zones/$zone_map.tcl
    if {$band_height < $keepout_size || abs($band_height / $row_height - round($band_height / $row_height)) > 1e-6} {
        error [format "zone map's south band of %.2f um is below the keep-out or off the rows" $band_height]
    }
} else {
    set band_height [expr {ceil(max($keepout_size, $ram_height + $ram_logic_strip) / $row_height) * $row_height}]
}
set spine_height [expr {$core_top - $core_bottom - $band_height - 2 * $channel_height}]
puts [format "rows: south band %.2f um, u_ch1 %.2f um, spine %.2f um, u_ch0 %.2f um" \
    $band_height $channel_height $spine_height $channel_height]
if {$spine_height < $min_spine} {
    error [format "spine of %.2f um is lower than %.2f um" $spine_height $min_spine]
}

# Place the channels
# Both face the spine: u_ch0 keeps its ports on its south edge, and u_ch1 is mirrored so that they face north.
set channel_x [snap [expr {($core_left + $core_right - $channel_width) / 2}] $site_width]
set north_y [expr {$core_top - $channel_height}]
set north_y [expr {$core_bottom + floor(($north_y - $core_bottom) / $row_height) * $row_height}]
set south_y [expr {$core_bottom + $band_height}]
$north_channel setOrient R0
$north_channel setLocation [um $channel_x] [um $north_y]
$north_channel setPlacementStatus FIRM
$south_channel setOrient MX
$south_channel setLocation [um $channel_x] [um $south_y]
$south_channel setPlacementStatus FIRM
set routing_channel [expr {$channel_x - $core_left}]
puts [format "u_ch0 R0 at (%.2f, %.2f), u_ch1 MX at (%.2f, %.2f), %.2f um routing channels east and west" \
    $channel_x $north_y $channel_x $south_y $routing_channel]

# Place the result buffer
# Without a zone map it sits in the south-east corner beside the host link pads, mirrored so that its pins face its
# logic above it; a zone map gives its box and the side its pins face (R0 faces them south).
if {$zone_map ne ""} {
    set ram_x [snap [expr {$core_left + [lindex $ram_box 0]}] $site_width]
    set ram_y [expr {$core_bottom + [lindex $ram_box 1]}]
    set ram_orient [expr {$ram_pins_up ? "MX" : "R0"}]
} else {
    set ram_x [snap [expr {$core_right - $ram_width}] $site_width]
    set ram_y $core_bottom
    set ram_orient MX
}
$result_ram setOrient $ram_orient
$result_ram setLocation [um $ram_x] [um $ram_y]
$result_ram setPlacementStatus FIRM
puts [format "result buffer %s at (%.2f, %.2f)" $ram_orient $ram_x $ram_y]

# Block the south-west keep-out
# The process monitor that bins parts goes here, so nothing is placed or routed in it on any layer.
set keepout [list $core_left $core_bottom [expr {$core_left + $keepout_size}] [expr {$core_bottom + $keepout_size}]]
lassign [lmap value $keepout {um $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
    }
}
puts [format "keep-out (%.2f, %.2f) to (%.2f, %.2f) on every routing layer" {*}$keepout]

# Keep the routing channels clear
# Soft blockages keep global placement out of the channels beside the partitions, which carry the north and south
# pads' signals to the spine; buffers may still go there.
foreach {y0 y1} [list $south_y [expr {$south_y + $channel_height}] $north_y [expr {$north_y + $channel_height}]] {
    foreach {x0 x1} [list $core_left $channel_x [expr {$channel_x + $channel_width}] $core_right] {
        set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
        $blockage setSoft
    }
}

# Cut the rows under the macros and the keep-out
# The rows take a halo of one row above and below each macro. The core's TopMetal1 straps stop about 5 um short of
# a partition, so the rail of the row next to it had no stack across the partition's width: route 16's sign-off
# read 1.76% on VDD along the south band's top rail under u_ch1, and at most 0.66% anywhere else.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0 -row_min_width 10.0
# cut_rows leaves blockages alone, so the rows under the keep-out are shortened here.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $keepout_x1 || [$box yMin] >= $keepout_y1} {
        continue
    }
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set start [expr {$keepout_x1 + ($site_dbu - ($keepout_x1 - [$box xMin]) % $site_dbu) % $site_dbu}]
    set sites [expr {([$box xMax] - $start) / $site_dbu}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites * $site_dbu >= [um 10.0]} {
        odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_dbu
    }
}

save_stage macros
