#!/usr/bin/env bash
# Static IR drop of the placed chip's grid
set -uo pipefail

cd "$(dirname "$0")/../.."
here=scripts/ir
chip_build=${CHIP_BUILD:-build/tia_chip}
stage=${IR_STAGE:-place}
out=${IR_BUILD:-build/ir}/placed
limits=${IR_CHIP_LIMITS:-signoff/tia_chip.limits.toml}
tech_lef=${IR_TECH_LEF:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef}
supply=1.2
# Loads of chip route 15 (make shift-power): the top's own cells at their largest mode (BIST), each channel at
# functional power, and the chip's functional power, which the top's share of the drop holds at.
top_mw=${IR_TOP_MW:-32.35}
channel_mw=${IR_CHANNEL_MW:-53.92}
functional_mw=${IR_FUNCTIONAL_MW:-139.24}

fail() {
    echo "placed ir: $1"
    echo "FAIL"
    exit 1
}

# Check the inputs
command -v openroad > /dev/null || fail "missing tool openroad"
for file in "$chip_build/$stage.odb" "$limits" "$tech_lef"; do
    [ -f "$file" ] || fail "missing $file"
done
share=$(python3 $here/limits.py "$limits" ir_drop_pct) || fail "no ir_drop_pct in $limits"
rm -rf "$out"
mkdir -p "$out"

# Measure the top cells' power and scale it to the top's load
echo "placed ir: power of the top cells on $chip_build/$stage.odb"
env CHIP_FLOW=$PWD/flow/tia_chip CHIP_BUILD=$(realpath "$chip_build") CHIP_SDC=$PWD/constraints/tia_chip.sdc \
    CHANNEL_ABSTRACT=$(realpath "${CHANNEL_ABSTRACT:-build/tia_channel/abstract}") IR_OUT="$out" IR_STAGE=$stage \
    openroad -no_init -no_splash -threads 1 -exit $here/placed_load.tcl > "$out/load.log" 2>&1 \
    || fail "power report failed, see $out/load.log"
python3 - "$out" "$top_mw" "$channel_mw" <<'PYTHON' || fail "load table not written"
import re, sys
out, top_mw, channel_mw = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
rows = []
for line in open(f"{out}/placed_power.txt"):
    fields = line.split()
    if len(fields) == 5 and re.fullmatch(r"[-+0-9.eE]+", fields[3]):
        rows.append((fields[4].replace("\\", ""), float(fields[3])))
if len(rows) < 1000:
    sys.exit(f"placed ir: only {len(rows)} instances read from the power report")
total = sum(watts for _, watts in rows)
scale = 1.25 * top_mw * 1e-3 / total
with open(f"{out}/tia_chip.load.tsv", "w") as table:
    for name, watts in rows:
        table.write(f"{name}\t{watts * scale:.6e}\n")
    for copy in ("u_ch0", "u_ch1"):
        table.write(f"{copy}\t{1.25 * channel_mw * 1e-3:.6e}\n")
print(f"placed ir: {len(rows)} top cells, {total * 1e3:.2f} mW at the default activity, scaled to {1.25 * top_mw:.2f} mW; "
      f"channels {1.25 * channel_mw:.2f} mW each")
PYTHON

# Solve both rails
status=0
for net in VDD VSS; do
    pad=sg13g2_IOPad${net^}
    pad=${pad/VDD/Vdd}; pad=${pad/VSS/Vss}
    env IR_LEVEL=tia_chip IR_NET=$net IR_DB="$chip_build/$stage.odb" IR_POWER="$out/tia_chip.load.tsv" IR_OUT="$out" \
        IR_SUPPLY=$supply IR_TECH_LEF="$tech_lef" IR_FEED=pads IR_PAD_CELL=$pad \
        openroad -no_init -no_splash -threads 1 -exit $here/grid_ir.tcl > "$out/tia_chip.$net.log" 2>&1 &
done
wait
for net in VDD VSS; do
    grep -h "^grid ir" "$out/tia_chip.$net.log" || fail "no result for $net, see $out/tia_chip.$net.log"
done

# Judge the drop against the top's share at this load
python3 - "$out" "$share" "$top_mw" "$channel_mw" "$functional_mw" "$supply" <<'PYTHON'
import re, sys
out, share, top_mw, channel_mw, functional_mw, supply = sys.argv[1], *map(float, sys.argv[2:])
limit = share * 1.25 * (top_mw + 2 * channel_mw) / functional_mw
failed = False
for net in ("VDD", "VSS"):
    text = open(f"{out}/tia_chip.{net}.log").read()
    if re.search(r"PSM-007[123]", text):
        print(f"placed ir: {net}: the solver placed sources of its own")
        failed = True
        continue
    match = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)", text)
    if not match:
        print(f"placed ir: {net}: no worst drop in the log")
        failed = True
        continue
    percent = 100 * float(match.group(1)) / supply
    verdict = "met" if percent <= limit else "missed"
    failed |= percent > limit
    print(f"placed ir: {net} {percent:.3f}% against the top's share of {limit:.3f}%, {verdict}")
sys.exit(1 if failed else 0)
PYTHON
[ $? -eq 0 ] || fail "a rail is above the top's share or has no result"
echo "PASS"
