# Shared steps of the chip ECO on the routed database

# Open the routed database in one mode at one corner, with a sign-off's parasitics
# The final database renames the nets that share an instance's name (flow/tia_chip/finish.tcl), and the sign-off's
# parasitics carry the new names, so the same renaming comes first here. The stage stops on any net that the
# parasitics miss, apart from the tree builder's dummy loads, whose outputs drive nothing.
proc eco_open {corner mode spef} {
    global build chip_sdc platform
    if {![file readable $spef]} {
        error "eco: no parasitics at $spef"
    }
    read_db $build/route.odb
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
        }
    }
    read_corner $corner
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $chip_sdc
    source $platform/setRC.tcl
    set_repair_cells
    set_signal_layers
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "eco: unread annotation report"
    }
    set missing {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set line [string trim $line]
        if {$line eq "" || [string match Found* $line]} {
            continue
        }
        set pin [lindex $line 0]
        # A chip port joins its pad by abutment, without a wire
        if {[llength [get_ports -quiet $pin]] == 1
            || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]]]] > 0} {
            continue
        }
        set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
        # Dummy loads, tie cells and unused outputs drive no wire
        if {[llength $cell] == 1} {
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
                continue
            }
            if {[regexp {^clkload\d+$} [get_full_name $cell]]} {
                continue
            }
        }
        lappend missing $pin
    }
    puts "eco: $mode mode, $corner corner, parasitics from $spef: $unannotated unannotated drivers,\
        $partial partly annotated, [llength $missing] with loads"
    if {$partial > 0 || [llength $missing] > 0} {
        error "eco: nets without parasitics: [lrange $missing 0 9]"
    }
}

# Record the master of every instance
proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Apply the sizes that earlier sessions chose
# Each line of a size file names an instance and its new master. The router loaded by global_route
# -start_incremental marks the instance's nets for rerouting. Returns the resized instances.
proc eco_apply_sizes {files} {
    set block [ord::get_db_block]
    set resized {}
    foreach path $files {
        set file [open $path]
        set lines [split [string trim [read $file]] "\n"]
        close $file
        foreach line $lines {
            if {[string trim $line] eq ""} {
                continue
            }
            # Names carry backslashes, so the line is split on spaces rather than read as a list
            set fields [split [string trim $line] " "]
            if {[llength $fields] != 2} {
                error "eco: unread line in $path: $line"
            }
            lassign $fields name master
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name from $path"
            }
            replace_cell $name $master
            if {[[$inst getMaster] getName] ne $master} {
                error "eco: $name did not become $master"
            }
            lappend resized $inst
        }
        puts "eco: [llength $lines] sizes from $path"
    }
    return $resized
}

# Sizing steps shared with the channel's ECO: eco_drives_clock, eco_size_worst_paths, eco_next_size
source [file join [file dirname [info script]] .. common eco_sizing.tcl]

# Size up the drivers of slew and capacitance misses
# Detailed routing can take a net in the strip above the result buffer's pins on a long detour (route 14: an
# sg13g2_a21oi_1 into 215 fF, 2.7 ns of slew), which the placement estimate never saw. Each driver of a pin over its
# limit moves up two sizes where its family has them, so that the rerouted wire keeps a margin. The pads' board-side
# pins are over their Liberty limits by design (the sign-off judges them by their tables' range) and are left out.
# Returns the pins that are still over after the last round.
proc eco_size_electrical {rounds} {
    set left {}
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators
        set text [sta::redirect_string_end]
        set over {}
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
                lappend over $pin
            } elseif {[string match *VIOLATED* $line]} {
                error "eco: unread line in the slew and capacitance report: $line"
            }
        }
        set drivers [dict create]
        set left {}
        foreach name [lsort -unique $over] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                # A port: the pads' board side
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isPad]} {
                continue
            }
            set driver ""
            foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set driver [sta::sta_to_db_inst [get_cells -of_objects $other]]
            }
            if {$driver eq "" || [[$driver getMaster] isPad] || [[$driver getMaster] isBlock]
                || [eco_drives_clock $driver]} {
                lappend left $name
                continue
            }
            dict set drivers [$driver getName] $driver
        }
        set sized 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            set next [eco_next_size $master]
            if {$next ne "" && [eco_next_size $next] ne ""} {
                set next [eco_next_size $next]
            }
            if {$next eq "" || ![replace_cell $name $next]} {
                lappend left $name
                continue
            }
            puts "eco: $name $master -> $next for slew or capacitance"
            incr sized
        }
        puts "eco: electrical round $round, [llength $over] pins over, $sized drivers sized"
        if {$sized == 0} {
            break
        }
    }
    return $left
}
