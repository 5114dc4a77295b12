# Chip setup and electrical ECO on the routed database: gate sizes only
#
# Route 13's sign-off misses setup at the slow corner on two groups of paths, each a few gates long on either side of
# long repeater chains: the packer's channel choice into u_result_input0's head register (-0.352 ns in func and bist)
# and the deserializer into u_event_fifo1's storage through an entry enable across u_ch1 (-0.625 ns in capture).
# Each path has a weak gate driving a long wire or a wide fanout (a nand2_1 into 183 fF, buf_1 fanout trees with
# 0.35 ns slews), so larger gates of the same function mend them without new wires.
#
# In func mode the session also sizes up the drivers of pins over their slew or capacitance limit.
#
# This session runs once a mode (CHIP_MODE func, then capture) at the slow corner, with the sign-off's parasitics
# of that corner (CHIP_ECO_SLOW_SPEF), after the sizes that earlier sessions chose (CHIP_ECO_SIZES). It only
# chooses: it writes the new sizes to $build/eco_sizes_<mode>.txt and leaves the database as it is. The routing
# session (flow/tia_chip/eco_route.tcl) applies all sizes at once, so that the router reroutes every touched net.

source $::env(CHIP_FLOW)/setup.tcl
source $::env(CHIP_FLOW)/eco_common.tcl
set mode $::env(CHIP_MODE)
eco_open slow $mode $::env(CHIP_ECO_SLOW_SPEF)

# The resizer's edits call the global router, which must hold the routed database's guides
global_route -start_incremental
eco_apply_sizes [lsearch -all -inline -not [split $::env(CHIP_ECO_SIZES) " "] {}]
set before_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before [eco_masters]

# Size up on the failing paths
# The margin covers the change of each resized gate's wires when they are routed again.
repair_timing -setup -setup_margin 0.1 -sequence sizeup -max_passes 100
set steps [eco_size_worst_paths 0.1 200]
puts "eco: $steps more gates sized on the worst paths"

# Size up the drivers of slew and capacitance misses, once, in the first session
if {$mode eq "func"} {
    set left [eco_size_electrical 4]
    if {[llength $left] > 0} {
        puts "eco: still over a slew or capacitance limit after sizing: [lrange $left 0 9]"
    }
}
set after_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Write the new sizes
set sizes {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco: the resizer added $name, where only sizes may change"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} {
        if {[eco_drives_clock $inst]} {
            error "eco: $name drives a clock net and was resized ([dict get $before $name] -> $master)"
        }
        lappend sizes "$name $master"
        puts "eco: $name [dict get $before $name] -> $master"
    }
}
set out $build/eco_sizes_$mode.txt
set file [open $out.tmp w]
puts $file [join $sizes "\n"]
close $file
file rename -force $out.tmp $out
puts [format "eco: %s setup at the slow corner %.3f -> %.3f ns, %d gates resized, written to %s" \
    $mode $before_slack $after_slack [llength $sizes] $out]
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
