# Chip floorplan

source $::env(CHIP_FLOW)/setup.tcl

# Read the synthesized netlist
foreach lef $lefs {
    read_lef $lef
}
read_corner slow
read_verilog $::env(CHIP_NETLIST)
link_design tia_chip
read_sdc $chip_sdc
set block [ord::get_db_block]

# Remove the synthesis buffers
# The pads are kept out of it, because an input pad is a buffer to the resizer, and so are the buffers that the RTL
# places by name, such as the one that drives hl_clk.
set kept [get_cells u_pad_*]
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*" *] {
    if {![string match _* [get_full_name $cell]]} {
        lappend kept $cell
        puts "floorplan: keeping [get_full_name $cell]"
    }
}
set_dont_touch $kept
remove_buffers
unset_dont_touch $kept

# Measure the areas
proc lef_area {path} {
    set text [read [set channel [open $path]]]
    close $channel
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE in $path"
    }
    return [expr {$width * $height}]
}
set sram32_area [lef_area $sram_views/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set sram64_area [lef_area $sram_views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set sram_area [expr {3 * $sram32_area + 6 * $sram64_area}]
proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Count each flop that the scan stage replaces at its scan twin's area
# The flops on tck stay plain (scan stage), so they keep their own area.
set tap_flops {}
foreach cell [all_registers -clock tck -edge_triggered] {
    dict set tap_flops [sta::sta_to_db_inst $cell] 1
}
set top_cell_area 0.0
set scan_flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set area [master_area $master]
    if {[dict exists $scan_twin [$master getName]] && ![dict exists $tap_flops $inst]} {
        set twin_area [master_area [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        set area $twin_area
        incr scan_flops
    }
    set top_cell_area [expr {$top_cell_area + $area}]
}
puts [format "core: %d top flops counted at their scan twins' area, +%.0f um2" $scan_flops $scan_growth]
if {$scan_flops == 0} {
    error "no top flop has a scan twin"
}
set channel_cell_area [string trim [read [set channel [open $::env(CHANNEL_AREA_FILE)]]]]
close $channel
set cell_area [expr {$top_cell_area + 2 * $channel_cell_area}]
set utilization $core_utilization
set utilization_side [expr {sqrt(($sram_area + $cell_area) / $utilization)}]

# Derive the core side
# The side is a whole number of 30.24 um steps, the least common multiple of the 0.48 um site and the 3.78 um row,
# so that the square core holds whole sites and rows. CHIP_CORE_SIDE is a side in um, "utilization" for the target
# utilization, or "fit" for the least side that holds the partitions.
set step 30.24
set channel_master [[ord::get_db] findMaster tia_channel]
set channel_width [ord::dbu_to_microns [$channel_master getWidth]]
set channel_height [ord::dbu_to_microns [$channel_master getHeight]]
set ram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $result_sram] getHeight]]
set band_height [expr {ceil(max($keepout_size, $ram_height + $ram_logic_strip) / $row_height) * $row_height}]
set fit_width [expr {$channel_width + 2 * $side_channel}]
set fit_height [expr {2 * $channel_height + $band_height + $min_spine}]
set fit_side [expr {max($fit_width, $fit_height)}]
switch $::env(CHIP_CORE_SIDE) {
    utilization {
        set wanted_side $utilization_side
    }
    fit {
        set wanted_side $fit_side
    }
    default {
        set wanted_side $::env(CHIP_CORE_SIDE)
    }
}
# The utilization side goes to the nearest step, which keeps the starting utilization within 0.7 points of the
# target. A fit or a given side is rounded up.
if {$::env(CHIP_CORE_SIDE) eq "utilization"} {
    set core_side [expr {round($wanted_side / $step) * $step}]
} else {
    set core_side [expr {ceil($wanted_side / $step - 1e-6) * $step}]
}
puts [format "core: SRAMs 3 x %.0f + 6 x %.0f = %.0f um2" $sram32_area $sram64_area $sram_area]
puts [format "core: standard cells top %.0f + channels 2 x %.0f = %.0f um2" $top_cell_area $channel_cell_area $cell_area]
puts [format "core: (%.0f + %.0f) / %.2f = %.0f um2, side %.1f um at the target utilization" \
    $sram_area $cell_area $utilization [expr {($sram_area + $cell_area) / $utilization}] $utilization_side]
puts [format "core: partitions need %.1f + 2 x %.1f = %.1f um across" $channel_width $side_channel $fit_width]
puts [format "core: partitions need 2 x %.1f + band %.1f + spine %.1f = %.1f um up" \
    $channel_height $band_height $min_spine $fit_height]
puts [format "core: side %.2f um (asked %s, on %.2f um steps), utilization %.1f%%" \
    $core_side $::env(CHIP_CORE_SIDE) $step [expr {100.0 * ($sram_area + $cell_area) / ($core_side * $core_side)}]]
if {$core_side < $fit_side - 1e-6} {
    error [format "core side %.2f um does not hold the partitions, which need %.2f um" $core_side $fit_side]
}

# Derive the die
# Between the core and the pads lie the core ring and the escape of the pad pins (at least 65 um), then the 180 um
# pads, the 70 um bond pads and 70 um to the seal ring. The core's corner also sits on the 30.24 um step, so that
# the rows and sites fill the square exactly.
set pad_gap 65.0
set ring_depth [expr {$io_length + $bondpad_size + $sealring_offset}]
set core_offset [expr {ceil(($pad_gap + $ring_depth) / $step) * $step}]
set die_side [expr {$core_side + 2 * $core_offset}]
puts [format "die: %.2f + 2 x %.2f (%.2f to the pads + %.0f) = %.2f um" \
    $core_side $core_offset [expr {$core_offset - $ring_depth}] $ring_depth $die_side]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_offset $core_offset [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]]

# Make the tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the pad ring
source $::env(CHIP_FLOW)/pads.tcl

# Spread the tie cells
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

save_stage floorplan
