# Chip final database and layout

source $::env(CHIP_FLOW)/setup.tcl
# The routed database, or the hold ECO's when CHIP_FINISH_FROM names it
set from [expr {[info exists ::env(CHIP_FINISH_FROM)] ? $::env(CHIP_FINISH_FROM) : "route"}]
read_db $build/$from.odb
set block [ord::get_db_block]
set scratch [file dirname $build]/backend_chip
file mkdir $scratch

# Rename nets that share an instance's name
# The capture clock buffers and their nets were created under one name, which Verilog and SPEF readers reject.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "finish: net $name renamed ${name}_net"
    }
}

# Connect every cell to the supplies
# The supply nets carry dont_touch from the earlier stages, which makes global_connect skip them (ODB-0379), so the
# flag is cleared first. The fill cells and diodes added at global route are joined here.
foreach name {VDD VSS IOVDD IOVSS} {
    [$block findNet $name] setDoNotTouch false
}
global_connect

# Write the database, DEF and netlists
# The GDS, the LVS netlist and the supply labels all come from this one database, with the SRAM and the channels
# kept as cells of their own.
save_stage final
write_def $build/final.def
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/final_pg.v

# Point the layer setup at this build
# KLayout reads the LEF paths relative to the DEF's folder, and a DEF streamed from elsewhere loses its vias with a
# warning only.
set sram_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$result_sram.gds
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
    --output $scratch/klayout.lyt --lef-files {*}$lefs --reference-dir $build \
    --map-files $platform/sg13g2.map >@ stdout 2>@ stderr

# Stream the GDS
# The channel's own GDS is merged once it exists. Until then tia_channel stays an empty cell of the right name,
# which the streamer is told to accept. The SRAM layouts hold a few bit-cell kit cells without shapes.
set gds_files [list $platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds \
    $sram_gds]
set allow_empty {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set channel_gds [file dirname $channel_views]/final.gds
if {[file exists $channel_gds]} {
    lappend gds_files $channel_gds
    puts "finish: channel layout from $channel_gds"
} else {
    append allow_empty {|tia_channel}
    puts "finish: no channel layout at $channel_gds, tia_channel stays an empty cell"
}
set ::env(GDS_ALLOW_EMPTY) $allow_empty
exec klayout -zz -rd design_name=tia_chip -rd in_def=$build/final.def -rd in_files=[join $gds_files " "] \
    -rd seal_file= -rd out_file=$scratch/final_merged.gds -rd tech_file=$scratch/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Add the seal ring around the die
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set klayout_scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $klayout_scripts/sealring.py -rd width=$die_width -rd height=$die_height \
    -rd input=$scratch/final_merged.gds -rd output=$scratch/final_sealed.gds >@ stdout 2>@ stderr

# Fill for density
# The seal ring ends 36.4 um inside the die edge, and the fill starts 45 um inside it. The south-west keep-out is
# left for the process monitor, so the fill stays out of it too.
set keepouts [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] ,
}]
if {[llength $keepouts] != 1} {
    error "finish: [llength $keepouts] hard placement blockages, where the keep-out is the only one"
}
# KLayout leaves with status 0 when the script stops, so the written file is the only sign of success.
file delete -force $build/final.gds
exec klayout -n sg13g2 -zz -r $::env(CHIP_FLOW)/fill.py -rd input=$scratch/final_sealed.gds \
    -rd output=$build/final.gds -rd margin=45 -rd keepout=[lindex $keepouts 0] >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} {
    error "fill wrote no $build/final.gds"
}
puts "saved $build/final.gds"
