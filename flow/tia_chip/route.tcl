# Chip detailed routing

source $::env(CHIP_FLOW)/setup.tcl

# Read the database without timing views
# Detailed routing needs no timing, and timing of the routed database is reported in its own session.
read_db $build/global_route.odb
set_signal_layers
set scratch [file dirname $build]/backend_chip
file mkdir $scratch
set block [ord::get_db_block]

# Release the repeater chains
# Their nets are dont_touch only to keep timing repair from removing the buffers, and antenna repair must be able to
# put diodes on them.
set released 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match detour_net_* [$net getName]]} {
        $net setDoNotTouch 0
        incr released
    }
}
puts "route: $released repeater chain nets released"

# Route in detail
# The channel view is the routed partition's own abstract, whose obstructions leave its pins open to the edge.
# The router stops after its last iteration whether or not it is clean, so the markers are counted below.
detailed_route -output_drc $scratch/route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# Repair antennas on the routed wires
# Each round clears the fill to make room for diodes and routes the changed nets once more. Routes 4 and 5 each kept
# one repeater chain net over the limit after three rounds (Metal2 ratio 301 and 314), so later rounds aim 30% under
# the limit, and up to five rounds run.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round 0
while {[check_antennas -report_file $scratch/antenna_$round.rpt] && $round < 5} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin [expr {$round == 1 ? 10 : 30}]
    detailed_placement -max_displacement {2000 300}
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $scratch/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Count what is left
set markers 0
if {[file exists $scratch/route_drc.rpt]} {
    set file [open $scratch/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "route: $markers router markers"
check_antennas -report_file $scratch/antenna.rpt
report_design_area

save_stage route
