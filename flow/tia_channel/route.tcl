# tia_channel routing

source $::env(TIA_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
load_stage cts.odb
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set scratch $root/build/backend_channel
file mkdir $scratch

# Protect the partition edge
# The abstract that the top reads carries no antenna values, so the top's
# router can't see the gates behind these pins. A diode goes beside every
# input pin and beside every driver of an output.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master edge_diode_$diode_count]
  incr diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 4000, [$box yMin]))}]
    add_diode $net $x $y
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [[$iterm getInst] getLocation]
        add_diode $net [lindex $location 0] [lindex $location 1]
      }
    }
  }
}
puts "route: $diode_count edge diodes"
detailed_placement
global_connect
check_placement -verbose

# Route globally
# Metal2 and Metal3 carry the cell pins and the SRAM pin escapes, so they
# get the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $scratch/congestion.rpt -verbose

# Judge timing at global route
estimate_parasitics -global_routing
puts "route: global route timing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
write_db $scratch/global_route.odb

# Repair on the global routes
# Only the nets that repair and legalization touch are routed again. The slew
# margin keeps the SRAM data inputs under their limit once the routed wires are
# extracted (route 2: 0.653 ns against 0.595 ns at A_DIN).
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $scratch/congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $scratch/congestion_timing.rpt
estimate_parasitics -global_routing
puts "route: repaired timing"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Fill the rows
# Plain fill only, because the decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail
detailed_route -output_drc $scratch/route_drc.rpt -verbose 1

# Repair antennas on the routed wires
# The router's wires differ from the guides, so a few nets break the ratio
# again. Each round clears the fill to make room for diodes and routes the
# changed nets once more.
set round 0
while {[check_antennas -report_file $scratch/antenna_$round.rpt] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $scratch/route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $scratch/antenna.rpt

# Report the routed design
estimate_parasitics -global_routing
puts "route: routed timing, global route parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage route
