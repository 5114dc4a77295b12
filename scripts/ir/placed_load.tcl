# Instance power of the placed chip

source $::env(CHIP_FLOW)/setup.tcl
open_stage $::env(IR_STAGE) typ
set_cmd_units -power W

# Report each top cell's power
# Pads draw from their own supply and the partitions are loaded from their own figures, so neither is listed.
set cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master] || $master eq "tia_channel"} {
        continue
    }
    lappend cells $cell
}
puts "placed load: [llength $cells] top cells"
sta::redirect_file_begin $::env(IR_OUT)/placed_power.txt
report_power -instances $cells -digits 9
sta::redirect_file_end
