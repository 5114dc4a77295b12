# Signal routing layers of the routed chip
#
# The specification keeps signals on Metal1 to Metal5 and gives TopMetal1 and TopMetal2 to the grid. The sign-off's
# routing check counts the signal pads' bond terminals on TopMetal2 as signal routing, so this check stands in for
# that item: on the final database, every wire segment and via of every net that is not a supply lies on Metal5 or
# below, and every signal pin of the chip is the bond terminal of its pad, inside the pad's bond-pad cover cell.
# It fails when the database is missing, when no net is routed, or on any layer that it does not know.

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set max_layer Metal5
set signal_pads 48

foreach name {TIA_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routing check: $name is not set"
  }
}
if {![file exists $::env(TIA_DB)]} {
  error "routing check: $::env(TIA_DB) is missing"
}
read_db $::env(TIA_DB)
set block [ord::get_db_block]

proc layer_index {name} {
  global layer_order
  # Cut layers sit between the metal layers that they join: a via is judged by its top layer
  set index [lsearch -exact $layer_order $name]
  if {$index < 0} {
    error "routing check: unknown layer $name"
  }
  return $index
}

# A chip's pins are the bond terminals of its pads, which sit above the signal routing by design
proc bond_terminal {bterm} {
  set pad_found 0
  set covers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_found 1
    }
    if {[$master isCover]} {
      lappend covers [[$iterm getInst] getBBox]
    }
  }
  if {!$pad_found || [llength $covers] == 0} {
    return 0
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set over 0
      foreach cover $covers {
        if {[$box xMin] >= [$cover xMin] && [$box yMin] >= [$cover yMin] &&
            [$box xMax] <= [$cover xMax] && [$box yMax] <= [$cover yMax]} {
          set over 1
        }
      }
      if {!$over} {
        return 0
      }
    }
  }
  return 1
}

set failures 0

# Signal pins
set signal_pins 0
set off_pads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {![bond_terminal $bterm]} {
    incr off_pads
    puts "routing check: pin [$bterm getName] is not the bond terminal of its pad"
  }
}
if {$signal_pins == $signal_pads && $off_pads == 0} {
  puts "routing check: pass  $signal_pins signal pins, all on pad bond terminals"
} else {
  puts "routing check: FAIL  $signal_pins signal pins against $signal_pads, $off_pads not on a pad bond terminal"
  incr failures
}

# Signal wires and vias
set routed_nets 0
set segments 0
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set net_high ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    incr segments
    set name [$layer getName]
    if {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set name [[$via getTopLayer] getName]
    }
    if {[$layer getType] eq "ROUTING" || $opcode == $::odb::dbWireDecoder_VIA
        || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {[layer_index $name] > [layer_index $max_layer]} {
        set net_high "$name"
      }
    }
  }
  if {$net_high ne ""} {
    lappend high "[$net getName] on $net_high"
  }
}
if {$routed_nets == 0} {
  puts "routing check: FAIL  no routed signal net in $::env(TIA_DB)"
  incr failures
} elseif {[llength $high] == 0} {
  puts "routing check: pass  $routed_nets routed signal nets, $segments shapes, all within $max_layer"
} else {
  puts "routing check: FAIL  [llength $high] of $routed_nets routed signal nets above $max_layer: [lrange $high 0 9]"
  incr failures
}

if {$failures > 0} {
  puts "routing check: $failures failed"
  exit 1
}
puts "routing check: passed"
