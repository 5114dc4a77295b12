# tia_channel power grid

source $::env(TIA_ROOT)/flow/common/setup.tcl
load_stage scan.odb
set block [ord::get_db_block]

# Connect supplies
# The SRAM array supply VDDARRAY! joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 runs the same way as Metal5 on this kit, so the rails are fed from
# the TopMetal1 straps through stacked vias. TopMetal1 also carries the
# supply pins that the top level joins from TopMetal2. The Metal5 straps run
# along the middle of a row, clear of the stacks on both of its rails; a strap
# over a rail leaves that rail's row without a stack.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [expr {1.5 * $row_height - $metal5_strap_width / 2}] \
  -spacing [expr {9 * $row_height - $metal5_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the SRAM grid
# Metal5 straps cross the upright Metal4 supply pins of each SRAM and take them
# up to the TopMetal1 straps that pass over it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -instances $srams -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Keep the supply pins on TopMetal1 only
# pdngen also makes pins of the rails and straps that end on the partition
# edge, which the top level would otherwise try to reach on Metal1 and Metal5.
set pin_layer_db [[$block getTech] findLayer $supply_pin_layer]
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  set shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer_db} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $term]
  foreach shape $shapes {
    odb::dbBox_create $bpin $pin_layer_db {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "pdn: $net has [llength $shapes] pin shapes on $supply_pin_layer"
}

# Check the grid
# The cells are not placed yet, so only the shapes are checked here. The
# detailed placement stage checks every cell.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
