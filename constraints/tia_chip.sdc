# Lohja-TIA chip constraints

source /opt/signoff/sdc.tcl

# Every port is a pad, so its delays count from the clock edge at its pin, not from the mean register arrival that
# at_mean_arrival gives.

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
    error "tia_chip.sdc: unknown mode '$mode' (func, shift, capture, bist)"
}
set mission [expr {$mode in {func bist}}]

# Round a setup uncertainty up to the picosecond
proc setup_uncertainty {period} {
    return [expr {ceil(30.0 * $period) / 1000.0}]
}

# Inner pins of the clock structure
set hl_in_gate u_shared/u_clock_divider/u_hl_gate/u_cell
set hl_out_gate u_shared/u_clock_divider/u_hl_output_gate/u_cell
set result_macro u_shared/u_result_ram/u_macro

# core_clk
set core_period [expr {$mode eq "shift" ? 40.0 : 8.4745}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# tck
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup [setup_uncertainty 50.0] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {$mission} {
    # cap_clk
    create_clock -name cap_clk -period 10.0 [get_ports cap_clk]
    set_clock_uncertainty -setup [setup_uncertainty 10.0] [get_clocks cap_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks cap_clk]

    # hl_clk, forwarded on its output port
    create_generated_clock -name hl_clk -source [get_ports core_clk] -divide_by 4 [get_ports hl_clk]

    # hl_gclk and hl_ogclk, one core edge in four
    # The gates pass the core edge at which hl_clk rises and the one after it, so each is core_clk over four with a
    # pulse of half a core period.
    create_generated_clock -name hl_gclk -source [get_ports core_clk] -edges {1 2 9} [get_pins $hl_in_gate/GCLK]
    create_generated_clock -name hl_ogclk -source [get_ports core_clk] -edges {3 4 11} [get_pins $hl_out_gate/GCLK]
    foreach clock {hl_clk hl_gclk hl_ogclk} {
        set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $core_period}]] [get_clocks $clock]
        set_clock_uncertainty -hold 0.05 [get_clocks $clock]
    }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
# test_mode and scan_en come from pads that the tester holds for the whole of a mode.
switch $mode {
    func -
    bist {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Result buffer during BIST
# The wrapper holds the functional enable A_MEN low while the BIST port owns the macro, which switches off the
# functional port's address, data and enable checks (their Liberty conditions need A_MEN) and leaves the BIST port's.
if {$mode eq "bist"} {
    set_case_analysis 0 [get_pins $result_macro/A_MEN]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Capture port
set capture_inputs [get_ports {cap_data[*] cap_frame}]
if {$mission} {
    set_input_delay -clock cap_clk -max 4.5 $capture_inputs
    set_input_delay -clock cap_clk -min 1.0 $capture_inputs
}

# Host link
set link_inputs [get_ports {hl_in_data[*] hl_in_valid hl_out_ready}]
set link_outputs [get_ports {hl_out_data[*] hl_out_valid}]
if {$mission} {
    set_input_delay -clock hl_clk -max 15.0 $link_inputs
    set_input_delay -clock hl_clk -min 2.0 $link_inputs
    set_output_delay -clock hl_clk -max 21.898 $link_outputs
    set_output_delay -clock hl_clk -min 0.0 $link_outputs
}

# Scan input path in the mission modes
# hl_in_data reaches core_clk registers only through the scan inputs of u_ch0, where each chain starts, and
# scan_en = 0 leaves them unused. Its host link registers are on hl_gclk.
if {$mission} {
    set_false_path -from [get_ports {hl_in_data[*]}] -to [get_clocks core_clk]
}

# Tester ports in the scan modes
# In shift the tester drives 4 to 12 ns after core_clk and strobes 12 ns before the next edge. In capture it holds
# the inputs from 2 ns after an edge and strobes 1 ns before one. cap_clk and hl_clk are then pins that only the
# boundary-scan register samples or drives.
if {!$mission} {
    set tester_inputs [get_ports {cap_clk cap_data[*] cap_frame hl_in_data[*] hl_in_valid hl_out_ready}]
    set tester_outputs [get_ports {hl_out_data[*] hl_out_valid hl_clk}]
    if {$mode eq "shift"} {
        lassign {4.0 12.0 12.0} input_min input_max output_max
    } else {
        lassign {2.0 2.5 1.0} input_min input_max output_max
    }
    set_input_delay -clock core_clk -max $input_max $tester_inputs
    set_input_delay -clock core_clk -min $input_min $tester_inputs
    set_output_delay -clock core_clk -max $output_max $tester_outputs
    set_output_delay -clock core_clk -min 0.0 $tester_outputs
}

# Tester ports at speed
# In capture the tester changes no input between the launch and capture pulses and strobes the outputs only after
# them, at its shift timing, so no port path on core_clk is exercised at speed. Setup is cut on them; hold stays
# checked, and the boundary-scan paths on tck keep their bounds.
if {$mode eq "capture"} {
    set_false_path -setup -from $tester_inputs -to [get_clocks core_clk]
    set_false_path -setup -from [get_clocks core_clk] -to $tester_outputs
}

# Test access port
# TMS and TDI change after the falling edge of tck and TDO is launched on it, so half a period is given to each side.
# In the mission modes the tester reads hl_clk in EXTEST as a boundary-scan output, like TDO.
set tap_outputs [get_ports [expr {$mission ? {tdo hl_clk} : {tdo}}]]
set_input_delay -clock tck -max 25.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 2.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 15.0 $tap_outputs
set_output_delay -clock tck -min 0.0 $tap_outputs

# Asynchronous resets
# rst_n, cap_rst_n and trst_n assert at any time and release through synchronizers (trst_n directly into the TAP,
# whose state does not change without tck), so only a bound on their delay is kept. In test mode rst_n reaches the
# registers and the channels directly, across the die, so the bound is two core periods.
# Both exceptions end at the clocks: they cover the recovery and removal checks that the resets reach, and not the
# input pins of the antenna diodes that the router puts on the reset nets, where no check ends, so that what they
# cover does not follow the router's diodes.
set reset_ports [get_ports {rst_n cap_rst_n trst_n}]
set_input_delay -clock core_clk 0.0 [get_ports {rst_n cap_rst_n}]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 16.0 -ignore_clock_latency -from $reset_ports -to [all_clocks]
set_false_path -hold -from $reset_ports -to [all_clocks]

# Clock domain crossings
# Every path between cap_clk or tck and core_clk ends on a two-stage synchronizer or on data that a synchronized
# flag qualifies. The Gray pointers need their bits within one period of the faster clock, so each crossing is
# bounded to 8 ns, inside the core period, and has no hold check.
# The link clocks hl_gclk and hl_ogclk are core_clk gated, so they take the same bounds against cap_clk. Their only
# paths to or from cap_clk are the scan path through a lockup latch where a placement-ordered chain changes from a
# link register to a capture register; in the mission modes scan_en is low, so no value passes it.
set crossing_bound 8.0
if {$mission} {
    set core_clocks [get_clocks {core_clk hl_gclk hl_ogclk}]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cap_clk] -to $core_clocks
    set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to [get_clocks cap_clk]
    set_false_path -hold -from [get_clocks cap_clk] -to $core_clocks
    set_false_path -hold -from $core_clocks -to [get_clocks cap_clk]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Boundary-scan register
# It samples the signal pads on tck and drives the output pads from tck in EXTEST, while the tester holds the pins
# against tck. The ports' delays count from other clocks, so these paths get one tck period less 5 ns and no hold
# check. A bound to an output port is reduced by its output delay, so that delay is added back.
set scan_bound 45.0
if {$mission} {
    set pin_clocks [get_clocks {cap_clk hl_clk hl_ogclk}]
    set_max_delay $scan_bound -ignore_clock_latency -from $pin_clocks -to [get_clocks tck]
    set_max_delay [expr {$scan_bound + 21.898}] -ignore_clock_latency -from [get_clocks tck] -to [get_clocks hl_clk]
    set_false_path -hold -from $pin_clocks -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks hl_clk]
} else {
    set_max_delay $scan_bound -ignore_clock_latency -from $tester_inputs -to [get_clocks tck]
    set_max_delay [expr {$scan_bound + $output_max}] -ignore_clock_latency -from [get_clocks tck] -to $tester_outputs
    set_false_path -hold -from $tester_inputs -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to $tester_outputs
}
