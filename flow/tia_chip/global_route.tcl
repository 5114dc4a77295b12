# Chip global routing

source $::env(CHIP_FLOW)/setup.tcl
set ::clock_tree_built 1
open_stage cts_chains slow
set block [ord::get_db_block]

# Protect the channel edges
# The channel abstract carries no antenna values, so neither the router nor the antenna check sees the gates behind
# its inputs or the drivers behind its outputs. A diode goes beside every channel input pin and beside every top
# gate that a channel output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master channel_diode_$diode_count]
    incr diode_count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
foreach channel {u_ch0 u_ch1} {
    foreach iterm [[find_inst $channel] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "global route: $diode_count diodes at the channel edges"
detailed_placement -max_displacement {2000 300}
global_connect
check_placement -verbose

# Route globally
# Metal2 and Metal3 carry the cell pins, so they keep the largest reserve. A route with overflow stops here, because
# detailed routing does not converge from it.
set_signal_layers
set scratch [file dirname $build]/backend_chip
file mkdir $scratch
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $scratch/congestion.rpt -verbose} message]} {
    write_db $build/global_route_failed.odb
    error "global route: $message"
}

# Judge timing at global route
estimate_parasitics -global_routing
puts "global route: timing at the slow corner"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes
# Placement parasitics miss the detours around the channels and the pad ring, so func mode is repaired once more on
# the routed estimate, with hold kept at its margin. The whole design is then routed again, because the incremental
# route after this repair left overflow that its own passes did not clear. Slew and wire length were repaired at
# placement; repair_design here put a buffer over a channel, beyond the rows that legalization can reach (DPL-0036).
foreach port [get_ports *] {
    set_dont_touch [get_nets [get_full_name $port]]
}
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement -max_displacement {2000 300}
check_placement -verbose
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $scratch/congestion_repair.rpt -verbose} message]} {
    write_db $build/global_route_failed.odb
    error "global route after repair: $message"
}
estimate_parasitics -global_routing
puts "global route: timing after repair at the slow corner"
report_worst_slack -max
report_worst_slack -min
report_tns

# Leave antenna repair to the routed database
# repair_antennas here spent over 15 minutes in its first iteration on this die without finishing, so the
# antennas are judged after detailed routing instead.

# Fill the rows
# Plain fill only, because the decap cells break Metal1 spacing. Fill placed before detailed routing routes clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage global_route
