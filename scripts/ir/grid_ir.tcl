# Static IR drop of one supply net

set level $::env(IR_LEVEL)
set net_name $::env(IR_NET)
set stem $::env(IR_OUT)/$level.$net_name
set supply $::env(IR_SUPPLY)
foreach needed [list $::env(IR_DB) $::env(IR_POWER) $::env(IR_TECH_LEF)] {
    if {![file exists $needed]} {
        puts "grid ir: $level $net_name: missing $needed"
        exit 1
    }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "grid ir: $level: no net $net_name"
    exit 1
}

# Take the kit's layer resistances
# The database holds the values that the flow set for its own estimates, not the kit's sheet and via resistances.
set lef [open $::env(IR_TECH_LEF)]
set layer ""
set applied 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
        set layer ""
    } elseif {$layer ne "" && $layer ne "NULL"
              && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        incr applied
    }
}
close $lef
puts "grid ir: $level $net_name: $applied layer resistances from [file tail $::env(IR_TECH_LEF)]"

# Set the rails
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $supply
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

# Load every instance with its power
# The power tables name instances without the escapes that the database keeps before brackets.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set corner [sta::parse_scene_or_default {}]
set table [open $::env(IR_POWER)]
set loaded 0
set missing 0
set total 0.0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $by_name $name]} {
        incr missing
        if {$missing <= 5} {
            puts "grid ir: $level $net_name: no instance $name"
        }
        continue
    }
    psm::set_inst_power [dict get $by_name $name] $corner $watts
    set total [expr {$total + $watts}]
    incr loaded
}
close $table
puts "grid ir: $level $net_name: [format %.3f [expr {$total * 1e3}]] mW on $loaded instances"
if {$missing > 0} {
    puts "grid ir: $level $net_name: $missing instances of the power table are not in the database"
    exit 1
}

# Feed the grid
# A partition is fed over its own supply pins. The chip is fed at its supply pads, whose positions go to the
# solver as a source file; the grid's own pins would feed it over every strap end.
set source_args {}
if {$::env(IR_FEED) eq "pins"} {
    set boxes 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            incr boxes [llength [$pin getBoxes]]
        }
    }
    if {$boxes == 0} {
        puts "grid ir: $level $net_name: the net has no supply pins"
        exit 1
    }
    puts "grid ir: $level $net_name: fed at $boxes supply pin shapes"
} elseif {$::env(IR_FEED) eq "pads"} {
    set pad_cell $::env(IR_PAD_CELL)
    set source_volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
    set sources [open $stem.sources w]
    set joined [open $stem.pads w]
    set count 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_cell} {
            continue
        }
        set iterm NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate getNet] eq $net} {
                set iterm $candidate
            }
        }
        if {$iterm eq "NULL"} {
            puts "grid ir: $level $net_name: [$inst getName] is not on $net_name"
            continue
        }

        # Collect the pad's pin shapes on the net
        set box [$inst getBBox]
        set core [$block getCoreArea]
        set pins {}
        foreach pair [$iterm getGeometries] {
            lassign $pair pin_layer rect
            lappend pins [list [$pin_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }

        # Check that the net's own wires reach the pad
        # A wire reaches a pin when it lies on the pin's layer over the pin, or when it is a via array whose bottom
        # layer is the pin's layer, over the pin: the straps of the west and east VSS pads end on TopMetal2 and join
        # the pads' TopMetal1 rail through TopVia2 arrays.
        set reached 0
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {$via eq "NULL"} {
                        puts "grid ir: $level $net_name: a via of [$wire getNet] has neither a technology nor a block via"
                        exit 1
                    }
                    set shape_layer [[$via getBottomLayer] getName]
                } else {
                    set shape_layer [[$shape getTechLayer] getName]
                }
                foreach pin $pins {
                    lassign $pin pin_layer x0 y0 x1 y1
                    if {$shape_layer eq $pin_layer
                        && [$shape xMin] <= $x1 && [$shape xMax] >= $x0
                        && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
                        set reached 1
                    }
                }
            }
        }

        # Place the source at the pad's edge toward the core
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        if {[$box getDX] < [$box getDY]} {
            set y [expr {[$box yMin] >= [$core yMax] ? [$box yMin] / double($dbu) : [$box yMax] / double($dbu)}]
        } else {
            set x [expr {[$box xMin] >= [$core xMax] ? [$box xMin] / double($dbu) : [$box xMax] / double($dbu)}]
        }
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $source_volts]
        puts $joined "[$inst getName] [format %.3f $x] [format %.3f $y] [expr {$reached ? "joined" : "not_joined"}]"
        incr count
    }
    close $sources
    close $joined
    if {$count == 0} {
        puts "grid ir: $level $net_name: no $pad_cell pad on the net"
        exit 1
    }
    puts "grid ir: $level $net_name: fed at $count $pad_cell pads"
    set source_args [list -vsrc $stem.sources]
} else {
    puts "grid ir: $level $net_name: unknown feed $::env(IR_FEED)"
    exit 1
}

# Solve
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv {*}$source_args
puts "grid ir: $level $net_name: solved"
