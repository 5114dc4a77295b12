# Nets around the partitions on a built database

# A net around a partition feeds the first buffer of a detour chain, and its repeaters are the chain's buffers
read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set nets [dict create]
set masters [dict create]
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match detour_* $name] || [string match detour_net_* $name]} {
        continue
    }
    set master [$inst getMaster]
    incr buffers
    dict incr masters [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        error "chain buffer $name has no input net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match detour_* [[$driver getInst] getName]]} {
        dict set nets [$net getName] 1
    }
}
if {$buffers == 0} {
    error "no chain buffer in $::env(DETOUR_DB)"
}
set cells [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {string cat $count " " $master}] {, }]
puts [format "detours: %d nets around the partitions, %d repeaters (%s), %.0f um2" [dict size $nets] $buffers \
    $cells $area]
