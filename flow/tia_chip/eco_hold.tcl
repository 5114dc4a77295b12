# Chip hold ECO on the routed database
#
# Route 13's sign-off misses hold at the fast corner in shift and capture on six paths from u_event_fifo1's storage
# registers into its ev_data registers (-0.125 ns worst). In the test modes the storage registers run on core_clk
# through the capture clock mux and hang on the cap_clk tree, which reaches them 0.6 ns before the core_clk tree
# reaches ev_data; since route 13 keeps each read multiplexer beside its registers, the data path is short. In func
# mode these paths cross from cap_clk to core_clk and carry no hold check.
#
# This stage reads the routed database with the sign-off parasitics of the fast corner (CHIP_ECO_SPEF), finds every
# capture-mode hold path below 0 ns, and puts a delay cell in front of the first gate after the path's
# startpoint, on that gate's input alone, so that no other path through the register slows down. Only the nets
# whose pins changed are routed again; every other cell is locked while the new ones are legalized.

source $::env(CHIP_FLOW)/setup.tcl
set spef $::env(CHIP_ECO_SPEF)
if {![file readable $spef]} {
    error "eco: no parasitics at $spef"
}
read_db $build/route.odb
read_corner fast
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) capture
read_sdc $chip_sdc
source $platform/setRC.tcl
set_signal_layers
read_spef $spef
set block [ord::get_db_block]

# Collect the paths
# Every failing path counts, not only the worst one of each endpoint: a first trial that took one path an endpoint
# left the same endpoints failing from the other storage entries (-0.118 ns). Each first load is edited once.
set path_ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 64 \
    -unique_paths_to_endpoint]
set edits {}
set seen_loads [dict create]
foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pins [[$path_end path] pins]
    # The pins run from the endpoint back to the clock source; the startpoint is the first register output
    set load ""
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] eq "output"
            && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isSequential]} {
            set load [lindex $pins [expr {$index - 1}]]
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
puts "eco: [llength $path_ends] capture-mode hold paths below 0 ns at the fast corner, [llength $edits] first loads"
if {[llength $edits] == 0} {
    error "eco: nothing to repair; the stage expects route 13's misses"
}

# The delay cell
# sg13g2_dlygate4sd3_1, the kit's longest, on every such path: the paths are a register and a few gates long, so
# setup in capture has nanoseconds to spare, and in func mode they cross between clocks.
set master sg13g2_dlygate4sd3_1

# Edit, with every present cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set index 0
set touched {}
foreach edit $edits {
    lassign $edit load_name slack endpoint
    set load [get_pins $load_name]
    set old_net [sta::sta_to_db_net [get_nets -of_objects $load]]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] {ord::dbu_to_microns $value}]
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
detailed_placement -max_displacement {200 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect
check_placement -verbose

# Check the repair on the estimate before routing in detail
estimate_parasitics -global_routing
report_worst_slack -min

# Route the touched nets and refill
set scratch [file dirname $build]/backend_chip
file mkdir $scratch
detailed_route -output_drc $scratch/eco_drc.rpt -droute_end_iter 64 -verbose 1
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
