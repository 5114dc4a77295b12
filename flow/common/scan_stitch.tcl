# Scan stitching by location

source $::env(TIA_ROOT)/flow/common/setup.tcl
load_stage global.odb
set block [ord::get_db_block]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "stitch: no master $name"
  }
  return $master
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Trace a clock pin back to its port
# Buffers pass the clock, inverters flip its edge, clock gates pass their CLK
# input, and a clock mux passes the input that comes from the scan clock.
proc trace_clock {net inverted} {
  global scan_clock
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        foreach input {A0 A1} {
          set found [trace_clock [[$inst findITerm $input] getNet] $inverted]
          if {[lindex $found 0] eq $scan_clock} {
            return $found
          }
        }
        return ""
      }
      default {
        error "stitch: the clock of a scan flop passes through [$inst getName] ($master)"
      }
    }
  }
  error "stitch: clock trace longer than 64 cells"
}

# Collect the scan flops
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set clock [trace_clock [[$inst findITerm CLK] getNet] 0]
  if {$clock eq ""} {
    error "stitch: [$inst getName] has no clock from a port"
  }
  lassign $clock port inverted
  set edge [expr {$inverted ? "fall" : "rise"}]
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $x $y "$port $edge"]
}
set total [llength $flops]
puts "stitch: $total scan flops, $excluded left out by pattern"
if {$total < $scan_chains} {
  error "stitch: fewer flops than chains"
}

# Cut the core into columns of equal flop count
# Chain k takes column k from the west. Each chain climbs the west half of its
# column and comes down the east half, so both of its ends lie near the south
# edge, where the scan ports are.
set by_x [lsort -integer -index 1 [lsort -index 0 $flops]]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set column [lrange $by_x $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set order [concat $up $down]

  # Keep each clock domain together
  set domains {}
  foreach flop $order {
    dict lappend domains [lindex $flop 3] $flop
  }
  set order {}
  dict for {domain members} $domains {
    # Never end a domain segment on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![string match $sync_first_stage [lindex $members $i 0]]} break
    }
    if {$i < 0} {
      error "stitch: chain $k holds only synchronizer first stages in [lindex $domain 0]"
    }
    if {$i != $last} {
      set keep [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $keep
    }
    lappend order {*}$members
  }
  lappend chains $order
}

# Find the common nets and cells
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set tiehi_master [find_master sg13g2_tiehi]
set lockup_master_db [find_master $lockup_master]
set lockups 0
set tied_nets {}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Add a lockup latch after a flop
# The latch is open while the flop's clock is low, so it holds the shifted bit
# for half a cycle and the next segment cannot race it.
proc add_lockup {flop chain index} {
  global block tiehi_master lockup_master_db lockups
  set name "scan_lockup_${chain}_${index}"
  set latch [odb::dbInst_create $block $lockup_master_db $name]
  set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
  [$latch findITerm D] connect [output_net $flop Q]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  set tie_net [odb::dbNet_create $block "${name}_reset"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr lockups
  return $latch
}

# Stitch the chains
set out [open $build/scan_chains.txt w]
puts $out "# scan chains of $level in shift order, from scan_in to scan_out"
puts $out "# chain K SCAN_IN SCAN_OUT flops N lockups L, then one line for each element"
for {set k 0} {$k < $scan_chains} {incr k} {
  set in_port [format $scan_in_format $k]
  set out_port [format $scan_out_format $k]
  set source_net [[$block findBTerm $in_port] getNet]
  set order [lindex $chains $k]
  set lines {}
  set latches 0
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $order $i] name x y domain
    set flop [$block findInst $name]
    [$flop findITerm SCD] connect $source_net
    [$flop findITerm SCE] connect $scan_enable_net
    lappend lines "flop $name $domain"
    set source_net [output_net $flop Q]
    set next_domain [lindex $order [expr {$i + 1}] 3]
    if {$i == [llength $order] - 1 || $next_domain ne $domain} {
      set latch [add_lockup $flop $k $i]
      lappend lines "lockup [$latch getName] $domain"
      set source_net [output_net $latch Q]
      incr latches
    }
  }

  # Drive the scan output
  # The RTL ties the scan outputs low, through one tie cell for all of them.
  # Each port gets a net of its own, driven by the chain's last lockup latch.
  set port_term [$block findBTerm $out_port]
  set tied_net [$port_term getNet]
  $port_term disconnect
  lappend tied_nets $tied_net
  set port_net [odb::dbNet_create $block "${out_port}_chain"]
  $port_term connect $port_net
  set last_iterm [$latch findITerm Q]
  $last_iterm disconnect
  if {[llength [$source_net getITerms]] == 0 && [llength [$source_net getBTerms]] == 0} {
    odb::dbNet_destroy $source_net
  }
  $last_iterm connect $port_net

  # Move the last latch beside its port
  # The latch opens on the falling edge, so its output has half a period less the port's budget, and its weak drive
  # cannot take a wire across the partition. The flop before it has a whole period to reach it.
  set port_box [$port_term getBBox]
  set core [$block getCoreArea]
  set width [[$latch getMaster] getWidth]
  set height [[$latch getMaster] getHeight]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - 2 * $width)}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - $height)}]
  $latch setLocation $x $y
  [$block findInst "[$latch getName]_tie"] setLocation $x $y

  puts $out "chain $k $in_port $out_port flops [llength $order] lockups $latches"
  foreach line $lines {
    puts $out "  $line"
  }
  puts "stitch: chain $k from $in_port to $out_port, [llength $order] flops, $latches lockup latches"
}
close $out

# Remove the tie cells that drove the scan outputs
# The nets are taken in the order of their names. A sort of the object handles themselves follows the objects'
# memory addresses, which move with the path and the environment: the order in which the tie cells were removed then
# set the numbers that the next stage's new cells took, and so the layout (layout reproducibility record).
foreach net_name [lsort -unique [lmap net $tied_nets {$net getName}]] {
  set net [$block findNet $net_name]
  if {[llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[llength [$net getITerms]] == 1 && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "stitch: $lockups lockup latches, chains written to $build/scan_chains.txt"

# Stop on an unconstrained endpoint
# Before stitching every scan input is one, so the check waits until now.
sta::redirect_string_begin
catch {check_setup -unconstrained_endpoints}
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {unconstrained endpoints} $messages]} {
  error "stitch: the constraints leave endpoints unconstrained"
}

save_stage stitch
