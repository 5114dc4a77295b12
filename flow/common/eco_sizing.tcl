# Gate sizing steps of the ECOs on routed databases, shared by the chip (flow/tia_chip/eco_common.tcl) and the
# channel (flow/tia_channel/eco.tcl). Each runs in an OpenROAD session with the design, its parasitics and its
# constraints loaded.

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
