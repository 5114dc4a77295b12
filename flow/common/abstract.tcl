# Abstract views

# Load one corner only
# With several corners in one session, write_timing_model gives every view
# the slow corner's clock-to-output, which would hide hold misses at the top.
source $::env(TIA_ROOT)/flow/common/setup.tcl
set corner $::env(TIA_CORNER)
set stage $::env(TIA_ABSTRACT_STAGE)
file mkdir $build/abstract

# Read the routed partition with its tree and wires
# A placed partition has ideal clocks and wires estimated from placement, so
# its views serve only until the partition is routed.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  load_stage final.odb [list $corner]
  set_propagated_clock [all_clocks]

  # Scale the wires' capacitance to the corner
  # The sign-off times the slow corner with maximum and the fast corner with minimum RC: its parasitics of the same
  # layout carry 1.12 and 0.88 times the extracted capacitance (their C_UNIT), the resistance as extracted. Views
  # written from the nominal extraction made the slow view's input arcs too short: the chip's sign-off read u_ch0's
  # rst_n at -0.128 ns where flat timing of both levels read -0.508 ns.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set file [open $build/final.spef]
  set text [read $file]
  close $file
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
    error "abstract: no '*C_UNIT 1 PF' line in $build/final.spef"
  }
  set file [open $build/abstract/final_$corner.spef w]
  puts -nonewline $file $text
  close $file
  unset text
  read_spef $build/abstract/final_$corner.spef
  puts "abstract: parasitics read with capacitance scaled by $scale"

  # Stop on a net that the extraction missed
  # The tree builder's dummy loads drive nothing, so their outputs have no
  # wire to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "abstract: unread annotation report"
  }
  set missing [lsearch -all -inline -not -regexp [lrange [split $annotation "\n"] 1 end] {^\s*(clkload\d+/[XY])?\s*$|^Found}]
  puts "abstract: $unannotated unannotated drivers, $partial partly annotated, [llength $missing] besides dummy loads"
  if {$partial > 0 || [llength $missing] > 0} {
    error "abstract: nets without parasitics: [lrange $missing 0 9]"
  }
} elseif {$stage eq "detail"} {
  load_stage detail.odb [list $corner]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
} else {
  error "abstract: unknown stage $stage"
}

# Write the timing view
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
puts "abstract: wrote $build/abstract/${level}_$corner.lib from $stage"

# Write the physical view once
# The routed view keeps the real obstructions, merged, so the top reaches the
# pins on the edge. The placed view covers every layer, since its wires are
# not drawn yet.
if {$corner eq "slow"} {
  if {$stage eq "final"} {
    write_abstract_lef $build/abstract/$level.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  }
  puts "abstract: wrote $build/abstract/$level.lef from $stage"
}
