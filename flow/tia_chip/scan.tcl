# Scan flop replacement

source $::env(CHIP_FLOW)/setup.tcl
open_stage macros slow
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the TAP off the chains
# IEEE 1149.1 needs the TAP to work in test mode, so its flops on tck stay plain.
set tap_names {}
foreach cell [all_registers -clock tck -edge_triggered] {
    dict set tap_names [sta::sta_to_db_inst $cell] 1
}
puts "scan: [dict size $tap_names] flops on tck stay plain"

# Find the scan enable
set enable_net [[[find_inst u_pad_$scan_enable] findITerm p2c] getNet]
if {$enable_net eq "NULL"} {
    error "u_pad_$scan_enable/p2c drives no net"
}

# Swap the flops and tie their enables
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        continue
    }
    if {[dict exists $tap_names $inst]} {
        incr kept
        continue
    }
    # Rebuild the instance under its own name, since the twin has two more pins
    set twin [$db findMaster [dict get $scan_twin $master]]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops, $kept kept plain"
if {$swapped == 0} {
    error "no flop was replaced"
}

save_stage scan
