# Lohja-TIA channel sign-off
include = "signoff/tia_channel.limits.toml"
design = "designs/tia_channel.json"

# Tool time-outs scale with the partition's size
patience = 4

# Kit corners, with the pad library that the chip bench around the channel needs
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
synth = "build/tia_channel/synth.v"
odb = "build/tia_channel/final.odb"
gds = "build/tia_channel/final.gds"

# Modes, one constraint file chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tia_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_channel.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tia_channel.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tia_channel.sdc"]

# Port budgets inside the chip
# Every data port is registered at both ends, so each side takes half of the
# period. The reset keeps 30% for its buffer tree, and a scan output leaves a
# lockup latch on the falling edge, so the top takes a quarter.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "rst_n"
input_pct = [0, 30]

[[timing.port]]
name = "ev_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "res_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "bist_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_en"
input_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

# Calibration table, with the bench's model that can hold a stuck cell
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/tia_sram_model.sv"]

# TIE ring, extrema tree and prefix-sum ring
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/tia_sram_model.sv"]

# Channel testbench at the channel's own ports, with the channel as built
[[extra_bench]]
top = "tia_channel_tb"
files = ["tb/tia_tb_fault.sv", "tb/channel/tia_channel_tb.sv"]
defines = ["DEFAULT_PARAMETERS"]
plusargs = ["+case=tests/cases/intervals6 +ready=50 +seed=2"]

# Sustained two-channel workload of the chip bench, as u_ch0
[power]
workload = "test=workload"

# Lockup latches that end each scan segment
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends on a negative-level lockup latch, which holds the last bit for the next segment's rising edge"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in and stitches the chains after synthesis; the RTL ties scan_out low"

# Test mode port
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches nothing inside the partition; the top uses it to route the chains to the host-link pads, and the port keeps the partition's pin list equal in both levels"
