# Paths around a partition twice in one cycle

foreach name {TIA_DB TIA_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "double crossing check: $name is not set"
    }
}
if {![file exists $::env(TIA_DB)]} {
    error "double crossing check: $::env(TIA_DB) is missing"
}
source $::env(CHIP_FLOW)/setup.tcl
read_db $::env(TIA_DB)
set block [ord::get_db_block]

proc chain_buffer {inst} {
    return [regexp {^detour_[0-9]+$} [$inst getName]]
}

# Chains: first buffers (fed from outside a chain) and last buffers (feeding outside a chain)
set firsts [dict create]
set lasts {}
foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$driver eq "NULL" || ![chain_buffer [$driver getInst]]} {
        dict set firsts $inst [expr {$input eq "NULL" ? "" : [$input getName]}]
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![chain_buffer [$iterm getInst]]} {
            lappend lasts $inst
            break
        }
    }
}
if {![dict size $firsts]} {
    error "double crossing check: no chain buffer in $::env(TIA_DB)"
}

# Walk forward from each chain's end
# A chain's last buffer leads through combinational cells only (not flops, latches, clock gates, macros or pads) to
# the first buffer of another chain: such a pair is a candidate, and the timing graph of each mission mode decides
# below whether a constrained path runs through both.
proc combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isSequential]} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(.*lgcp|sighold|dl)} [$master getName]]}]
}
set found 0
set reached_chains 0
# The cell that drives a chain: back from a buffer through the chain and the repair's buffers
proc chain_source {inst} {
    while {[chain_buffer $inst] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            return "(undriven)"
        }
        set inst [$driver getInst]
    }
    return [$inst getName]
}
set pairs [dict create]
foreach last $lasts {
    set start [[$last findITerm X] getNet]
    set seen [dict create]
    set frontier [list [list $start {}]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net trail
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                if {[chain_buffer $inst]} {
                    if {[dict exists $firsts $inst] && ![dict exists $pairs [list $last $inst]]} {
                        dict set pairs [list $last $inst] \
                            "[chain_source $last] -> [$last getName] -> [join $trail { -> }] -> [$inst getName]"
                    }
                    continue
                }
                if {![combinational $inst]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [concat $trail [list [$inst getName]]]]
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "double crossing check: [dict size $firsts] chains, [llength $lasts] chain ends walked,\
    [dict size $pairs] chain pairs joined by combinational cells"

# Keep the pairs that a path of this mode runs through
# A pair that only test logic joins (the TAP's controls, a pad held by case analysis) has no constrained path in
# func or bist mode. Each mode is judged in a session of its own (TIA_MODE).
set mode $::env(TIA_MODE)
set ::env(SIGNOFF_MODE) $mode
read_corner slow
read_sdc $chip_sdc
set found 0
dict for {pair trail} $pairs {
    lassign $pair last first
    set paths [find_timing_paths -path_delay max -through [get_pins [$last getName]/X] \
        -through [get_pins [$first getName]/A] -group_path_count 1]
    if {[llength $paths]} {
        incr found
        set path [lindex $paths 0]
        puts "double crossing in $mode: [get_full_name [get_property $path startpoint]] to\
            [get_full_name [get_property $path endpoint]] through $trail"
    }
}
puts "double crossing check: $found $mode paths around a partition twice in one cycle,\
    [expr {[dict size $pairs] - $found}] chain pairs joined only by logic that $mode mode does not time"
if {$found} {
    error "double crossing check: $found $mode paths go around a partition twice in one cycle"
}
