# Lohja-TIA chip sign-off
include = "signoff/tia_chip.limits.toml"
design = "designs/tia_chip.json"

# Tool time-outs scale with the die
patience = 6

# Kit corners, with the pad library of each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "build/tia_chip/synth.v"
odb = "build/tia_chip/final.odb"
gds = "build/tia_chip/final.gds"

# Modes, one constraint file chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tia_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_chip.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tia_chip.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tia_chip.sdc"]

# Test access port, against tck
[[timing.port]]
name = "tms"
input_ns = [2.0, 25.0]

[[timing.port]]
name = "tdi"
input_ns = [2.0, 25.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 15.0]

# Forwarded link clock as a boundary-scan output
[[timing.port]]
name = "hl_clk"
modes = ["func", "bist"]
output_ns = [0.0, 15.0]

# Tester ports in scan shift, against core_clk
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [4.0, 12.0]

[[timing.port]]
name = "hl_*"
modes = ["shift"]
input_ns = [4.0, 12.0]
output_ns = [0.0, 12.0]

# Tester ports in at-speed capture, against core_clk
[[timing.port]]
name = "cap_*"
modes = ["capture"]
input_ns = [2.0, 2.5]

[[timing.port]]
name = "hl_*"
modes = ["capture"]
input_ns = [2.0, 2.5]
output_ns = [0.0, 1.0]

# Result buffer, with the bench's model that can hold a stuck cell
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/tia_sram_model.sv"]

# Channel tables, inside the hardened channel
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/tia_sram_model.sv"]

# Hardened channel, placed twice
[[macro]]
name = "tia_channel"
lef = "build/tia_channel/abstract/tia_channel.lef"
gds = "build/tia_channel/final.gds"
lib = { slow = "build/tia_channel/abstract/tia_channel_slow.lib", typical = "build/tia_channel/abstract/tia_channel_typ.lib", fast = "build/tia_channel/abstract/tia_channel_fast.lib" }

# Sustained two-channel workload
[power]
workload = "test=workload"

# Lockup latches that end each scan segment and stand at changes of clock or edge
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends on a negative-level lockup latch (sg13g2_dllrq_1), which holds the last bit for the next segment's rising edge"

# Scan stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_ch1/scan_in*" = 0 }
stage = "layout"
reason = "the flow swaps in scan flops, adds the lockup latches and stitches the chains after synthesis, so the netlists agree with scan_en and test_mode held low; u_ch1's scan inputs are rewired from u_ch0's scan outputs to the relay latches, and the channel reads them only while scan_en is high (its own equiv and rtl checks hold scan_en low and pass), so they are held at 0 on both sides"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_hl_clk/pad", "u_pad_hl_out_data_*/pad", "u_pad_hl_out_valid/pad", "u_pad_tdo/pad"]
reason = "the 5 pF board load lies above the pad's own 0.7 to 2.6 pF limit but inside its tables, which reach 10 to 30 pF"

# Clock-domain crossings of the shared logic
[[crossing]]
scheme = "other"
from = ["cap_clk", "cap_data", "cap_frame", "cap_rst_n", "core_clk", "rst_n", "hl_in_data", "hl_in_valid", "hl_out_ready", "u_shared.u_transmitter.hl_out_data_q", "u_shared.u_transmitter.hl_out_valid_q", "u_shared.u_clock_divider.hl_clk_core", "u_shared.u_event_fifo0.ev_data", "u_shared.u_bist_control.ch0_result_q[0]", "u_shared.u_response_queue.entry_q[0][21]", "u_shared.u_result_input0.entry_q[1][5]", "u_shared.u_result_input0.entry_q[1][3]"]
to = ["u_shared.u_tap.u_boundary_scan.shift_q"]
reason = "the boundary-scan register takes each pin at Capture-DR on tck in SAMPLE/PRELOAD and EXTEST; IEEE 1149.1 leaves a pin that changes at that edge free to read either value. The last four names are the core registers that the placement-ordered chains put ahead of a boundary-scan cell; their scan path is used only in shift mode, where every register runs on core_clk, and they change with each stitch"

[[crossing]]
scheme = "synchroniser"
from = ["u_shared.u_event_fifo0.write_gray_q", "u_shared.u_event_fifo0.write_binary_q[4]", "u_shared.u_event_fifo0.read_gray_q", "u_shared.u_event_fifo0.read_binary_q[4]", "u_shared.u_event_fifo0.drop_gray_q", "u_shared.u_event_fifo1.write_gray_q", "u_shared.u_event_fifo1.write_binary_q[4]", "u_shared.u_event_fifo1.read_gray_q", "u_shared.u_event_fifo1.read_binary_q[4]", "u_shared.u_event_fifo1.drop_gray_q", "u_shared.u_bist_control.done_q", "u_shared.u_tap.bist_toggle_q"]
reason = "Gray-coded FIFO pointers and drop counts (synthesis merges the top Gray bit with the binary one, hence the binary names), into three-stage synchronizers of the other domain; the BIST done flag and the TAP's BIST start toggle into two-stage ones, which suit them since each holds its level for many cycles of the receiving clock"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "cap_rst_n", "u_shared.u_cap_reset_sync.stage2_q", "u_shared.u_core_reset_sync.stage2_q"]
reason = "rst_n and cap_rst_n assert at any time and release through two-stage reset synchronizers in core_clk, tck and cap_clk; each domain's synchronized reset clears the facing side of a crossing through a synchronizer of that side. For rst_n this holds only while cap_clk runs, which the integration notes require for at least three cap_clk cycles while rst_n is low"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "cap_rst_n", "trst_n"]
reason = "in test mode the reset synchronizers are bypassed, so the rst_n pad reaches every register directly and the tester holds it still around each capture"

[[crossing]]
scheme = "qualified"
from = ["u_shared.u_event_fifo0.storage_q", "u_shared.u_event_fifo1.storage_q"]
to = ["u_shared.u_event_fifo0.ev_data", "u_shared.u_event_fifo1.ev_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["u_shared.u_bist_control.pass_q"]
to = ["u_shared.u_tap.bist_shift_q"]
reason = "the pass bits stop changing when the run is done, and BIST_STATUS reads them only after the done flag has passed its synchronizer into tck"

[[crossing]]
scheme = "static"
from = ["u_shared.u_tap.instruction_q", "u_shared.u_tap.u_boundary_scan.output_cells_q"]
to = ["hl_clk", "hl_out_data", "hl_out_valid"]
reason = "in EXTEST the output pads follow the boundary update cells, which change only at Update-DR while the tester has the chip under test"

[[crossing]]
scheme = "other"
from = ["u_shared.u_clock_divider.hl_clk_core"]
to = ["hl_clk"]
reason = "the forwarded link clock leaves the chip as a clock; the host samples hl_out_data with it"

[[crossing]]
scheme = "other"
from = ["trst_n", "hl_out_ready"]
reason = "trst_n clears the TAP directly, whose state changes only on tck; hl_out_ready is sampled by the transmitter on the link clock that the host answers"

[[crossing]]
scheme = "other"
from = ["hl_in_data", "hl_in_valid"]
to = ["u_ch0.scan_in", "u_shared.u_host_receiver.data_q", "u_shared.u_host_receiver.valid_q"]
reason = "the host drives hl_in_* against the forwarded hl_clk, which the host receiver's hl_gclk registers follow; u_ch0's scan inputs take hl_in_data only in shift mode"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["cap_data", "cap_frame"]
to = ["u_shared.u_capture_regs.data_q", "u_shared.u_capture_regs.frame_q"]
reason = "in capture the tester holds the capture inputs still between the launch and capture pulses"
