# tia_channel final views

source $::env(TIA_ROOT)/flow/common/setup.tcl
read_db $build/$::env(CHANNEL_FINISH_FROM).odb
set block [ord::get_db_block]

# Connect every cell to the supplies
global_connect

# Write the database, DEF and netlists
# The GDS, the LVS netlist and the supply labels all come from this one
# database, with the SRAMs kept as cells of their own.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/final_pg.v

# Point the layer setup at this build
# KLayout reads the LEF paths relative to the DEF's folder, and a DEF
# streamed from elsewhere loses its vias with a warning only.
set scratch $root/build/backend_channel
file mkdir $scratch
set sram_gds_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach macro $sram_masters {
  lappend lefs $sram_dir/lef/$macro.lef
  lappend gds_files $sram_gds_dir/$macro.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $scratch/klayout.lyt --lef-files {*}$lefs --reference-dir $build \
  --map-files $platform_dir/sg13g2.map >@ stdout 2>@ stderr

# Stream the GDS
# The SRAM layouts hold a few bit-cell kit cells without shapes, which the
# streamer would count as missing.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=tia_channel -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$scratch/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $build/final.gds"

# Draw the routed partition
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set box [$block getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 640 $build/final.png
puts "saved $build/final.png"
