# tia_channel ECO on the routed database

# Route 4's sign-off found one SRAM data input over its slew limit after extraction (u_prefix_ram A_DIN[22],
# 0.627 ns against 0.595 ns), on a net that a scan flop drives straight into the SRAM. Placement and global
# routing estimated it below the limit with the 20% slew margin. This stage reads the routed database with the
# sign-off's slow parasitics, moves the driver of every pin over its slew limit up one drive strength,
# legalizes it with every other cell locked and routes the touched nets again. It then sizes up the gates of each
# path below a setup margin of 0.1 ns at the slow corner, and delays each hold miss at the fast corner (below).

source $::env(TIA_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
set spef $::env(CHANNEL_ECO_SPEF)
set fast_spef [file join [file dirname $spef] fast_1p32V_m40C.spef]
foreach file [list $spef $fast_spef] {
  if {![file readable $file]} {
    error "eco: no parasitics at $file"
  }
}
load_stage route.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_spef -corner slow $spef
read_spef -corner fast $fast_spef
set block [ord::get_db_block]

# Find the pins over their slew or capacitance limit
proc over_slew_limit {{check -max_slew}} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unread slew line '$line'"
    }
  }
  return $pins
}

# Start the incremental routing before any edit
remove_fillers
global_route -start_incremental

set touched {}

# Route again every net whose extracted wire falls apart
# The whole-restart layout's route left net9900 with a Metal2 stub that meets the rest of the net end to end but
# not in the wire graph, so the extraction gave _59912_/A a network of its own, and the abstract views refuse a
# partly annotated net. Such nets are rerouted with the touched ones.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "eco: unread annotation report"
}
set split_nets {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {[regexp {^\s*(clkload\d+/[XY])?\s*$|^Found} $line]} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    error "eco: unread annotation line '$line'"
  }
  lappend split_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
}
set split_nets [lsort -unique $split_nets]
puts "eco: $partial partly annotated drivers, [llength $split_nets] nets routed again: $split_nets"
foreach net_name $split_nets {
  lappend touched [$block findNet $net_name]
}

# Move each driver up one drive strength
set resized {}
set over [over_slew_limit]
puts "eco: [llength $over] pins over their slew limit"
set over_capacitance [over_slew_limit -max_capacitance]
puts "eco: [llength $over_capacitance] pins over their capacitance limit"
foreach entry [concat $over $over_capacitance] {
  lassign $entry pin_name slew max_slew
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: $pin_name has no single driver"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_(\d+)$} $master -> base strength]} {
    error "eco: no drive strength in $master"
  }
  set larger ""
  foreach step {2 4 8} {
    set candidate ${base}_[expr {$strength * $step}]
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      set larger $candidate
      break
    }
  }
  if {$larger eq ""} {
    error "eco: no larger cell than $master for $pin_name"
  }
  if {[lsearch -exact $resized $inst] >= 0} {
    continue
  }
  replace_cell [get_cells -of_objects $driver] $larger
  lappend resized $inst
  lappend touched [sta::sta_to_db_net $net]
  puts [format "eco: %s %.3f of %.3f, %s %s -> %s" $pin_name $slew $max_slew [$inst getName] $master $larger]
}

# Size up the gates of the paths below the setup margin
# The release run's channel, routed from the same netlist in another checkout, came out with the router's choices
# changed (the tree builder ordered some supply pins otherwise), and rst_n into the record bank's clock gate read
# -0.009 ns at the sign-off where route 4 read +0.007 ns. That path runs through a tree of sg13g2_buf_1 with 0.3 to
# 0.4 ns slews. The margin covers the change of each resized gate's wires when they are routed again, and of the
# router's choices between checkouts.
source $::env(TIA_ROOT)/flow/common/eco_sizing.tcl
set setup_margin 0.1
set before_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set steps [eco_size_worst_paths $setup_margin 200]
set after_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: the setup sizing added $name, where only sizes may change"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    if {[eco_drives_clock $inst]} {
      error "eco: $name drives a clock net and was resized ([dict get $masters $name] -> $master)"
    }
    if {[lsearch -exact $resized $inst] < 0} {
      lappend resized $inst
    }
    puts "eco: $name [dict get $masters $name] -> $master for setup"
  }
}
puts [format "eco: setup at the slow corner %.3f -> %.3f ns, %d sizing steps" $before_slack $after_slack $steps]

# Delay the hold misses at the fast corner
# The routed channel of the restart repairs missed hold by 0.008 ns at the fast corner on a scan path in func mode,
# which the flow's repair before detailed routing had estimated as met. A delay cell goes before the endpoint's own
# pin, so that no other path slows, and only where the endpoint's setup slack takes it. The cell adds far more than
# the margin, which covers the resized gates' new wires; at 0.06 ns, the chip's margin, 100 endpoints would qualify.
set hold_margin 0.02
set hold_master sg13g2_dlygate4sd3_1
set setup_room 1.5
set delay_cells 0
# Collect the endpoints before the first edit, which leaves the path objects stale
set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
puts "eco: [llength $path_ends] endpoints below $hold_margin ns of hold"
set hold_edits {}
foreach path_end $path_ends {
  set slack [sta::time_sta_ui [$path_end slack]]
  set endpoint_name [get_full_name [lindex [[$path_end path] pins] 0]]
  lappend hold_edits [list $endpoint_name $slack]
}
foreach edit $hold_edits {
  lassign $edit endpoint_name slack
  set endpoint [get_pins $endpoint_name]
  set setup_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]]
  if {$setup_slack < $setup_room} {
    error [format "eco: hold %.3f ns at %s, whose setup slack of %.3f ns takes no delay cell" $slack \
      $endpoint_name $setup_slack]
  }
  set old_net [sta::sta_to_db_net [get_nets -of_objects $endpoint]]
  set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getLocation] {
    ord::dbu_to_microns $value
  }]
  set made [insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_master] 0] -load_pins $endpoint -location $location \
    -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells]
  set buffer [$block findInst $made]
  if {$buffer eq "NULL"} {
    set buffer [sta::sta_to_db_inst [get_cells $made]]
  }
  if {$buffer eq "NULL"} {
    error "eco: insert_buffer before $endpoint_name made no cell ($made)"
  }
  lappend resized $buffer
  lappend touched $old_net
  puts [format "eco: %s before %s (hold %.3f ns, setup %.3f ns)" $hold_master $endpoint_name $slack $setup_slack]
  incr delay_cells
}
puts "eco: $delay_cells delay cells"

if {[llength $resized] == 0} {
  error "eco: nothing to change"
}

# Legalize the resized cells around the locked ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
# In the order of the nets' names, not of their handles, whose order follows memory addresses
foreach net_name [lsort -unique [lmap net $touched {$net getName}]] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
check_placement -verbose

# Route the touched nets and refill
set scratch $root/build/backend_channel
file mkdir $scratch
detailed_route -output_drc $scratch/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the rerouted nets
# The second release attempt's channel ECO left one net over its antenna ratio after rerouting, where route 5's did
# not. As in the routing stage, each round places diodes, legalizes them and routes the changed nets again.
set round 0
while {[check_antennas -report_file $scratch/eco_antenna_$round.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement -max_displacement {2000 300}
  detailed_route -output_drc $scratch/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco: $round antenna repair rounds"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set markers 0
if {[file exists $scratch/eco_drc.rpt]} {
  set file [open $scratch/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: $markers router markers"
if {[check_antennas -report_file $scratch/eco_antenna.rpt]} {
  error "eco: antenna violations after the ECO"
}
# Check the slews again on the sign-off parasitics of the untouched nets
set left [over_slew_limit]
puts "eco: [llength $left] pins over their slew limit after the ECO (touched nets estimated)"
set left [over_slew_limit -max_capacitance]
puts "eco: [llength $left] pins over their capacitance limit after the ECO (touched nets estimated)"
save_stage route_eco
