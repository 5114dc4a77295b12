# tia_chip flow settings

# Floorplan
set core_utilization 0.52
set pin_side_halo 20.0

# Zones of the shared logic
# A map in zones/ gives each unit of the shared logic a zone, placed in a pass of its own (zones.tcl); empty for
# release 1.0's single global placement. TIA_ZONE_MAP overrides it for a trial.
set zone_map ""
if {[info exists ::env(TIA_ZONE_MAP)] && $::env(TIA_ZONE_MAP) ne ""} {
    set zone_map $::env(TIA_ZONE_MAP)
}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Scan
set scan_chains 8
set scan_enable scan_en
# Pair each flop with its scan twin
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set scan_exclude {}
set sync_first_stage {*stage1_q*}
