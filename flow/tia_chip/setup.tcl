# Chip stage setup

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(CHIP_BUILD)
set channel_views $::env(CHANNEL_ABSTRACT)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set result_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set chip_sdc $::env(CHIP_SDC)
source $::env(CHIP_FLOW)/settings.tcl

# Pad ring sizes
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set bondpad_master bondpad_70x70

# Floorplan sizes
# The routing channels beside the partitions carry the north and south pads' signals to the spine. The south band
# holds the keep-out and the result buffer with a strip of logic above its pins, and the spine must hold the shared
# logic that the south band leaves.
set side_channel 45.0
set keepout_size 250.0
set ram_logic_strip 110.0
set min_spine 200.0
set row_height 3.78
set site_width 0.48

# Fail on a missing view rather than time without it
set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $sram_views/lef/$result_sram.lef \
    $channel_views/tia_channel.lef]
dict set libraries slow [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_views/lib/${result_sram}_slow_1p08V_125C.lib \
    $channel_views/tia_channel_slow.lib]
dict set libraries fast [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_views/lib/${result_sram}_fast_1p32V_m55C.lib \
    $channel_views/tia_channel_fast.lib]
dict set libraries typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_views/lib/${result_sram}_typ_1p20V_25C.lib \
    $channel_views/tia_channel_typ.lib]
foreach view [concat $lefs {*}[dict values $libraries]] {
    if {![file readable $view]} {
        error "missing view $view"
    }
}

# Read the Liberty of one corner
# Timing is judged with one corner per session, because with several loaded a generated clock's latency mixes them.
proc read_corner {corner} {
    global libraries
    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
}

# Read a stage database with its corner and constraints
proc open_stage {stage corner} {
    global build platform chip_sdc
    read_db $build/$stage.odb
    read_corner $corner
    read_sdc $chip_sdc
    source $platform/setRC.tcl
    set_repair_cells
    set_signal_layers
}

# Write a stage database
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.tmp
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
    puts "saved $build/$stage.odb"
}

# Find a database instance by its hierarchical name
proc find_inst {name} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
        error "no single instance $name"
    }
    return [sta::sta_to_db_inst $cells]
}

# Keep pads, the gates that the RTL places itself and the two-drive reset flop out of repair
proc set_repair_cells {} {
    set_dont_use [get_lib_cells */sg13g2_IOPad*]
    set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
}

# Set the signal layers
# Metal2 and Metal3 carry the cell pins and keep the largest reserve. Route 13 left six edges over by one track
# above the result buffer's pins with 0.5 on Metal3, so Metal3 keeps 0.45. Route 15 left seven edges over on Metal5
# and two on Metal3 in the same strip with 0.15 on Metal5, while Metal5 carried 7% of its tracks over the whole
# core; Metal5, the upper horizontal layer, keeps 0.05.
proc set_signal_layers {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.45
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.05
}

# Give the forwarded hl_clk its latency before the clock tree
# With ideal clocks hl_clk would leave the chip at the core_clk edge itself, although its divider, mux, buffer and
# pad delay it by several nanoseconds. That delay is measured at the hl_clk pad, on the data path that the divider
# launches, and set as the clock's source latency, so that placement repairs the host link ports against the clock
# that the host sees. The core_clk tree ahead of the divider is common to hl_clk and the link registers and is left
# out of both.
proc set_forwarded_latency {} {
    if {![llength [get_clocks -quiet hl_clk]]} {
        return
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins u_pad_hl_clk/pad] vertices] 0]
    set latency ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk \^ clk_src} [$path tag]]} {
                continue
            }
            set arrival [$path arrival]
            if {$latency eq "" || $arrival > $latency} {
                set latency $arrival
            }
        }
        $paths finish
    }
    if {$latency eq ""} {
        error "no arrival at u_pad_hl_clk/pad"
    }
    set latency [sta::time_sta_ui $latency]
    set_clock_latency -source $latency [get_clocks hl_clk]
    puts [format "forwarded hl_clk: %.3f ns from core_clk to the pad" $latency]
}
