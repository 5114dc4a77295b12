# Chip ECO on the routed database: sizes, hold delay cells and the routing of every touched net
#
# The setup sessions (flow/tia_chip/eco_setup.tcl) chose larger gates on the paths that miss setup in func and
# capture mode; their sizes are applied here (CHIP_ECO_SIZES).
#
# Route 13's sign-off misses hold at the fast corner in shift and capture on six paths from u_event_fifo1's storage
# registers into its ev_data registers (-0.125 ns worst). In the test modes the storage registers run on core_clk
# through the capture clock mux and hang on the cap_clk tree, which reaches them 0.6 ns before the core_clk tree
# reaches ev_data; since route 13 keeps each read multiplexer beside its registers, the data path is short. In func
# mode these paths cross from cap_clk to core_clk and carry no hold check.
#
# This session reads the routed database with the sign-off parasitics of the fast corner (CHIP_ECO_SPEF), finds every
# capture-mode hold path below the margin, and puts a delay cell in front of the first gate after the path's
# startpoint, on that gate's input alone, so that no other path through the register slows down. It looks again
# after each round, since a path can hold several entries of one multiplexer. Only the nets whose pins changed are
# routed again; every other cell is locked while the new and resized ones are legalized.

source $::env(CHIP_FLOW)/setup.tcl
source $::env(CHIP_FLOW)/eco_common.tcl
eco_open fast capture $::env(CHIP_ECO_SPEF)
set block [ord::get_db_block]

# Start the incremental routing before any edit, so that the router marks every touched net
remove_fillers
global_route -start_incremental

# Apply the setup sessions' sizes
set resized [eco_apply_sizes [lsearch -all -inline -not [split $::env(CHIP_ECO_SIZES) " "] {}]]
set touched {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}

# The hold margin
# A first trial that repaired only paths below 0 ns left one path at -0.004 ns at sign-off, and on route 14 a margin
# of 0.03 ns left two at -0.006 ns: the new nets carry no parasitics here, and the touched nets are routed again.
set hold_margin 0.06

# The delay cell
# sg13g2_dlygate4sd3_1, the kit's longest, on every such path: the paths are a register and a few gates long, so
# setup in capture has nanoseconds to spare, and in func mode they cross between clocks.
set master sg13g2_dlygate4sd3_1

# Lock every present cell but the resized ones
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Collect the paths and edit, round by round
# Every failing path counts, not only the worst one of each endpoint: a first trial that took one path an endpoint
# left the same endpoints failing from the other storage entries (-0.118 ns). Each first load is edited once a round.
set index 0
for {set round 1} {$round <= 3} {incr round} {
    set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
        -endpoint_path_count 64 -unique_paths_to_endpoint]
    set edits {}
    set seen_loads [dict create]
    foreach path_end $path_ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        set pins [[$path_end path] pins]
        # The pins run from the endpoint back to the clock source; the startpoint is the first register output
        set load ""
        for {set pin_index 1} {$pin_index < [llength $pins]} {incr pin_index} {
            set pin [lindex $pins $pin_index]
            if {[get_property $pin direction] eq "output"
                && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isSequential]} {
                set load [lindex $pins [expr {$pin_index - 1}]]
                break
            }
        }
        if {$load eq "" || [get_property $load direction] ne "input"} {
            error "eco: no first load on the hold path to [get_full_name [lindex $pins 0]]"
        }
        if {[dict exists $seen_loads [get_full_name $load]]} {
            continue
        }
        dict set seen_loads [get_full_name $load] 1
        lappend edits [list [get_full_name $load] $slack [get_full_name [lindex $pins 0]]]
    }
    puts "eco: round $round, [llength $path_ends] capture-mode hold paths below $hold_margin ns at the fast corner,\
        [llength $edits] first loads"
    if {[llength $edits] == 0} {
        break
    }
    foreach edit $edits {
        lassign $edit load_name slack endpoint
        set load [get_pins $load_name]
        set old_net [sta::sta_to_db_net [get_nets -of_objects $load]]
        set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] {
            ord::dbu_to_microns $value
        }]
        set made [insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins $load -location $location \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
        set buffer [$block findInst $made]
        if {$buffer eq "NULL"} {
            set buffer [sta::sta_to_db_inst [get_cells $made]]
        }
        if {$buffer eq "NULL"} {
            error "eco: insert_buffer before $load_name made no cell ($made)"
        }
        lappend touched $old_net [[$buffer findITerm X] getNet]
        puts [format "eco: %s before %s (hold %.3f ns to %s)" $master $load_name $slack $endpoint]
        incr index
    }
}
puts "eco: $index delay cells, [llength $resized] gates resized"
if {$index + [llength $resized] == 0} {
    error "eco: nothing to change"
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: capture-mode hold at the fast corner after the edits %.3f ns (new nets without parasitics)" \
    $worst_hold]

# Legalize the new and resized cells around the locked ones
detailed_placement -max_displacement {200 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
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
set scratch [file dirname $build]/backend_chip
file mkdir $scratch
detailed_route -output_drc $scratch/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the rerouted nets, as the routing stage does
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
check_antennas -report_file $scratch/eco_antenna.rpt
save_stage route_eco
