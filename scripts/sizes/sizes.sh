#!/usr/bin/env bash
# Size by unit of one level
set -euo pipefail

level=$1
netlist=$2
cells=$3
scripts=$(dirname "$0")

# Check the inputs
for file in "$netlist" "$cells" $SIZES_LIBERTY; do
  if [ ! -f "$file" ]; then
    echo "sizes: $level: FAIL: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$SIZES_BUILD"

# Write the netlist as JSON with the pin directions of its cells
# The channel's own view is not read, so a tia_channel instance has no pin directions here.
echo "sizes: $level: converting $netlist"
commands=""
for library in $SIZES_LIBERTY; do
  commands+="read_liberty -lib $library; "
done
"$YOSYS" -q -l "$SIZES_BUILD/$level.yosys.log" \
  -p "${commands}read_verilog $netlist; write_json $SIZES_BUILD/$level.json"

# Attribute, group and check
python3 "$scripts/sizes.py" --groups "$scripts/units.toml" --level "$level" \
  --json "$SIZES_BUILD/$level.json" --cells "$cells" | tee "$SIZES_BUILD/$level.txt"
