#!/usr/bin/env bash
# Static IR drop over both levels
set -uo pipefail

cd "$(dirname "$0")/../.."
here=scripts/ir
build=${IR_BUILD:-build/ir}
channel_db=${IR_CHANNEL_DB:-build/tia_channel/final.odb}
chip_db=${IR_CHIP_DB:-build/tia_chip/final.odb}
chip_limits=${IR_CHIP_LIMITS:-signoff/tia_chip.limits.toml}
channel_limits=${IR_CHANNEL_LIMITS:-signoff/tia_channel.limits.toml}
tech_lef=${IR_TECH_LEF:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef}
supply=${IR_SUPPLY:-1.2}
vdd_pad=${IR_VDD_PAD:-sg13g2_IOPadVdd}
vss_pad=${IR_VSS_PAD:-sg13g2_IOPadVss}
ir=$build/ir
failures=0
# The rail limit of the targets: static IR drop at most 2% per rail at 1.25 times the larger of the sustained
# two-channel power and the scan-shift power. The levels' shares, ir_drop_pct in the limits (1.0% for the top and
# 0.6% inside tia_channel), hold at the functional workload's power and scale with the load.
rail_limit=2.0

fail() {
    echo "ir combined: $1"
    echo "FAIL"
    exit 1
}

# Check the inputs
for file in "$channel_db" "$chip_db" "$chip_limits" "$channel_limits" "$tech_lef"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -f "$build/power.txt" ] || fail "missing $build/power.txt, which make shift-power writes"
command -v openroad > /dev/null || fail "missing tool openroad"
chip_limit=$(python3 $here/limits.py "$chip_limits" ir_drop_pct) || fail "no ir_drop_pct in $chip_limits"
channel_limit=$(python3 $here/limits.py "$channel_limits" ir_drop_pct) || fail "no ir_drop_pct in $channel_limits"
rm -rf "$ir"
mkdir -p "$ir"

# Scale the largest of functional, shift and BIST power
python3 $here/ir_loads.py --figures "$build/power.txt" --out "$ir"
status=$?
[ $status -le 1 ] || fail "loads not written"
[ $status -eq 0 ] || failures=$((failures + 1))
for load in tia_channel.u_ch0 tia_channel.u_ch1 tia_chip; do
    [ -f "$ir/$load.load.tsv" ] || fail "no load table for $load"
done

# Solve each level and rail
echo "ir combined: solving 6 grids"
solve() {
    local level=$1 net=$2 db=$3 load=$4 feed=$5 pad=$6
    env IR_LEVEL=$level IR_NET=$net IR_DB=$db IR_POWER="$ir/$load.load.tsv" IR_OUT="$ir" IR_SUPPLY=$supply \
        IR_TECH_LEF="$tech_lef" IR_FEED=$feed IR_PAD_CELL=$pad \
        openroad -no_init -no_splash -threads 1 -exit $here/grid_ir.tcl > "$ir/$level.$net.log" 2>&1
    echo "$level $net $?" >> "$ir/status"
}
start=$SECONDS
solve tia_channel.u_ch0 VDD "$channel_db" tia_channel.u_ch0 pins none &
solve tia_channel.u_ch0 VSS "$channel_db" tia_channel.u_ch0 pins none &
solve tia_channel.u_ch1 VDD "$channel_db" tia_channel.u_ch1 pins none &
solve tia_channel.u_ch1 VSS "$channel_db" tia_channel.u_ch1 pins none &
wait
solve tia_chip VDD "$chip_db" tia_chip pads $vdd_pad &
solve tia_chip VSS "$chip_db" tia_chip pads $vss_pad &
wait
echo "ir combined: solved in $((SECONDS - start)) s"
for log in "$ir"/*.log; do
    grep -h "^grid ir" "$log"
done

# Combine the levels and judge
python3 $here/ir_combine.py --dir "$ir" --supply "$supply" --chip-limit "$chip_limit" \
    --channel-limit "$channel_limit" --rail-limit "$rail_limit" --figures "$build/power.txt" \
    || failures=$((failures + 1))
if [ $failures -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
    exit 1
fi
