# tia_channel flow settings

# Macros
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Floorplan
# The partition outline is the specification's (Floorplan, partition outline):
# two partitions, the south band and the spine fill the chip's square core at
# 52% utilization. The SRAMs and the cells must stay below the placement limit
# inside it.
set partition_width 2208.00
set partition_height 895.86
set max_partition_utilization 0.62
set outer_row {u_tree_ram u_prefix_ram}
set inner_row {u_cal_ram u_tie_ram}
set macro_halo 10.0
set pin_side_halo 20.0
set min_row_length 20.0

# Pins
# Groups run west to east along the south edge, in the gap between the two
# inner SRAMs, which faces the spine of the chip.
set pin_side south
set pin_layer Metal4
set pin_groups {
  ev {ev_valid ev_ready ev_data[*]}
  cfg {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_busy cfg_rdata[*]}
  clock {core_clk rst_n}
  res {res_valid res_ready res_data[*] res_last}
  bist {bist_start bist_done bist_pass[*]}
  scan {test_mode scan_en scan_in[*] scan_out[*]}
}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set strap_pin_clearance 3.0
set row_height 3.78
set metal5_strap_width 0.8
set metal5_strap_pitch 75.6
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 8.0

# Placement
set place_density 0.60
set timing_driven 1

# Scan
set scan_chains 8
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_enable scan_en
set scan_clock core_clk
set lockup_master sg13g2_dllrq_1
set scan_exclude {}
set sync_first_stage {*stage1_q*}
