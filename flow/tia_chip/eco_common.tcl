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

# Whether an instance drives a clock net
# The tree's buffers and gates carry the sigType CLOCK on their output nets. No ECO step may size them: route 17's
# setup session walked a latch startpoint's path on into the hl_gclk tree and upsized seven of its buffers, which
# moved the whole hl_gclk domain 0.06 to 0.10 ns later and turned two paths at +0.027 and +0.047 ns into misses.
proc eco_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Size up the gates of the worst path, one gate a step
# The resizer stops where a gate's next size helps less than its own measure asks, and leaves buf_1 fanout trees with
# 0.35 ns slews on the worst paths. Each step here tries the next size of every gate on the data path of the worst
# path that is still open, from the endpoint back to the startpoint's output and never beyond it into the launch
# clock, and keeps the one that raises that endpoint's slack most, if the worst slack of the mode does not fall. An
# endpoint where no gate helps by a picosecond is set aside, and the next worst one is taken. It ends at the margin,
# when no open endpoint is left below it, or after max_steps sizes.
proc eco_size_worst_paths {margin max_steps} {
    set steps 0
    set set_aside [dict create]
    while {$steps < $max_steps} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$wns >= $margin} {
            break
        }
        set path_end ""
        foreach candidate [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -sort_by_slack -slack_max $margin] {
            set name [get_full_name [lindex [[$candidate path] pins] 0]]
            if {![dict exists $set_aside $name]} {
                set path_end $candidate
                break
            }
        }
        if {$path_end eq ""} {
            break
        }
        set pins [[$path_end path] pins]
        set endpoint [lindex $pins 0]
        set endpoint_name [get_full_name $endpoint]
        set endpoint_slack [get_property $endpoint slack_max]
        set best ""
        set best_gain 0.001
        foreach pin [lrange $pins 1 end] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            # The launch clock's tree lies behind the startpoint
            if {[eco_drives_clock $inst]} {
                break
            }
            set master [[$inst getMaster] getName]
            set sequential [[$inst getMaster] isSequential]
            set next [eco_next_size $master]
            if {$next ne "" && [replace_cell [$inst getName] $next]} {
                set gain [expr {[get_property $endpoint slack_max] - $endpoint_slack}]
                set new_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
                replace_cell [$inst getName] $master
                if {$gain > $best_gain && $new_wns >= $wns - 1e-6} {
                    set best [list $inst $next]
                    set best_gain $gain
                }
            }
            # The sequential startpoint ends the data path, sizable or not
            if {$sequential} {
                break
            }
        }
        if {$best eq ""} {
            dict set set_aside $endpoint_name 1
            puts [format "eco: no gate helps %s (%.3f ns); set aside" $endpoint_name $endpoint_slack]
            continue
        }
        lassign $best inst next
        replace_cell [$inst getName] $next
        incr steps
    }
    return $steps
}

# The next larger size of a cell's family, or "" where it is the largest or not to be sized
proc eco_next_size {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]
        || $family in {sg13g2_lgcp sg13g2_slgcp sg13g2_dfrbp}} {
        return ""
    }
    set larger {}
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other > $size} {
            lappend larger [list $other $name]
        }
    }
    if {[llength $larger] == 0} {
        return ""
    }
    return [lindex [lsort -integer -index 0 $larger] 0 1]
}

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
