# tia_channel detailed placement and repair

source $::env(TIA_ROOT)/flow/common/setup.tcl
load_stage stitch.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Legalize the stitched netlist
detailed_placement
estimate_parasitics -placement
puts "detail: before repair"
report_worst_slack -max
report_tns

# Buffer the ports
# A buffer beside each port pin decouples the partition's logic from the top's
# wires and gives the views a defined drive and load at the edge. The clock
# port keeps its tree.
buffer_ports -inputs -outputs
detailed_placement

# Repair slew, capacitance and fanout
# The margin covers the rise from placement estimates to routed wires: route 2
# missed the SRAM data-input slew limit by up to 10% after extraction.
repair_design -slew_margin 20

# Repair setup
# Hold waits for the clock tree, which sets the real skew.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Legalize the repaired netlist
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report the result
estimate_parasitics -placement
puts "detail: after repair"
report_worst_slack -max
report_tns
report_design_area
save_stage detail
