#!/usr/bin/env bash
# Hand-off package from the final databases
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$scripts/../.." && pwd)
cd "$root"

for name in HANDOFF HANDOFF_WORK HANDOFF_LEVELS HANDOFF_MODES HANDOFF_CORNERS CHANNEL_BUILD CHIP_BUILD SIGNOFF_OUT \
    GL_BUILD FLAT_STDCELL_LIB_DIR STA; do
    if [ -z "${!name:-}" ]; then
        echo "handoff: $name is not set" >&2
        exit 2
    fi
done
read -r -a levels <<<"$HANDOFF_LEVELS"
read -r -a modes <<<"$HANDOFF_MODES"
read -r -a corners <<<"$HANDOFF_CORNERS"
threads=${THREADS:-4}
package=$HANDOFF
work=$HANDOFF_WORK
echo "handoff: levels ${levels[*]} into $package, scratch in $work"

copy() {
    if [ ! -s "$1" ]; then
        echo "handoff: $1 is missing or empty" >&2
        exit 1
    fi
    cp "$1" "$2"
}

# Hold each sign-off report to the database and GDS it must have judged
# An earlier package goes first, so that a refused one leaves none behind.
level_arguments=()
for level in "${levels[@]}"; do
    case $level in
        tia_channel) build=$CHANNEL_BUILD ;;
        tia_chip) build=$CHIP_BUILD ;;
        *) echo "handoff: unknown level $level" >&2; exit 2 ;;
    esac
    level_arguments+=(--level "$level" "$SIGNOFF_OUT/$level/report.json" "$build/final.odb" "$build/final.gds")
done
rm -rf "$package" "$work"
python3 "$scripts/manifest.py" --package "$package" --root "$root" --reports-only "${level_arguments[@]}"
mkdir -p "$package" "$work"

for level in "${levels[@]}"; do
    build=$CHANNEL_BUILD
    if [ "$level" = tia_chip ]; then
        build=$CHIP_BUILD
    fi
    out="$package/$level"
    signoff="$SIGNOFF_OUT/$level"
    mkdir -p "$out"

    # Copy the layout and the netlists of the final database
    # The finish stage writes the GDS, the DEF it streams from and both netlists from one database in one session.
    echo "handoff: $level layout and netlists from $build"
    copy "$build/final.gds" "$out/$level.gds"
    copy "$build/final.v" "$out/$level.v"
    copy "$build/final_pg.v" "$out/$level.pg.v"

    # Check the macro cells and supply labels of the GDS
    finished=()
    if [ "$level" = tia_chip ]; then
        finished=(--finished)
    fi
    python3 "$scripts/gds_cells.py" --gds "$out/$level.gds" --top "$level" --netlist "$out/$level.pg.v" \
        "${finished[@]}" | tee "$work/${level}_gds.log"

    # Copy the physical and timing views
    if [ "$level" = tia_channel ]; then
        views=$build/abstract
    else
        views=$build/views
    fi
    copy "$views/$level.lef" "$out/$level.lef"
    for role in slow typ fast; do
        copy "$views/${level}_$role.lib" "$out/${level}_$role.lib"
    done

    # Copy the sign-off parasitics
    spefs=()
    for corner in "${corners[@]}"; do
        copy "$signoff/parasitics/$corner.spef" "$out/${level}_$corner.spef"
        spefs+=("$out/${level}_$corner.spef")
    done

    # Write one constraint file for each mode
    # Each file is written in one session and read back alone in a second, which must give the same timing.
    sdc=constraints/$level.sdc
    for mode in "${modes[@]}"; do
        for step in write verify; do
            if [ "$step" = write ]; then
                source_sdc=$sdc
            else
                source_sdc=$out/${level}_$mode.sdc
            fi
            log="$work/${level}_${mode}_$step.log"
            if ! env HANDOFF_STEP=$step HANDOFF_LEVEL="$level" HANDOFF_MODE="$mode" \
                HANDOFF_NETLIST="$out/$level.v" HANDOFF_SDC="$source_sdc" HANDOFF_SDC_NAME="$sdc" \
                HANDOFF_CONFIG="signoff/$level.toml" HANDOFF_CORNERS="${corners[*]}" HANDOFF_SPEFS="${spefs[*]}" \
                HANDOFF_CHANNEL_VIEWS="$CHANNEL_BUILD/abstract" HANDOFF_OUT="$out/${level}_$mode.sdc" \
                HANDOFF_FIGURES="$work/${level}_${mode}_$step.txt" FLAT_STDCELL_LIB_DIR="$FLAT_STDCELL_LIB_DIR" \
                "$STA" -no_init -no_splash -exit -threads "$threads" "$scripts/write_sdc.tcl" >"$log" 2>&1; then
                tail -n 5 "$log" >&2
                echo "handoff: $level $mode SDC, $step step failed ($log)" >&2
                exit 1
            fi
            grep "^sdc:" "$log" | tail -n 1
        done
        if ! diff -q "$work/${level}_${mode}_write.txt" "$work/${level}_${mode}_verify.txt" >/dev/null; then
            diff "$work/${level}_${mode}_write.txt" "$work/${level}_${mode}_verify.txt" | head -n 12 >&2
            echo "handoff: ${level}_$mode.sdc times the design otherwise than $sdc in mode $mode" >&2
            exit 1
        fi
        echo "handoff: ${level}_$mode.sdc gives the same timing as $sdc in mode $mode"
    done
done

# Write the chain definitions
echo "handoff: chain definitions"
chain_arguments=(--channel "$CHANNEL_BUILD/scan_chains.txt")
if [ -d "$package/tia_channel" ]; then
    chain_arguments+=(--channel-out "$package/tia_channel/tia_channel_scan_chains.txt")
else
    chain_arguments+=(--channel-out "$work/tia_channel_scan_chains.txt")
fi
if [ -d "$package/tia_chip" ]; then
    chain_arguments+=(--chip "$CHIP_BUILD/scan_chains.txt" --chip-out "$package/tia_chip/tia_chip_scan_chains.txt")
fi
python3 "$scripts/chain_definitions.py" "${chain_arguments[@]}"

# Copy the gate-level simulation logs
# They count only if each run read the shipped netlists, which the bench prepares the same way every time.
if [ -d "$package/tia_chip" ]; then
    echo "handoff: gate-level simulation logs from $GL_BUILD"
    declare -A netlists=([tia_chip]=$CHIP_BUILD/final.v [tia_channel]=$CHANNEL_BUILD/final.v)
    for level in tia_chip tia_channel; do
        python3 tb/gl/netlist.py --top "$level" "${netlists[$level]}" "$work/$level.gl.v"
    done
    for check in scan:gl-scan bist_tap:gl-bist-tap xcheck:gl-xcheck; do
        folder=${check%%:*}
        name=${check#*:}
        for level in tia_chip tia_channel; do
            prepared="$GL_BUILD/$folder/$level.v"
            if [ ! -s "$prepared" ]; then
                echo "handoff: $prepared is missing, so $name was not run on the final netlists" >&2
                exit 1
            fi
            if ! cmp -s "$prepared" "$work/$level.gl.v"; then
                echo "handoff: $name simulated another $level netlist than ${netlists[$level]} ($prepared)" >&2
                exit 1
            fi
        done
        case $folder in
            scan) logs="chains order tia_channel_random tia_channel_ones tia_chip_random tia_chip_ones tia_chip_unknown" ;;
            bist_tap) logs="bist_random bist_ones bistfail_random tap_random tap_ones" ;;
            xcheck) logs="xcheck" ;;
        esac
        mkdir -p "$package/simulation/$name"
        for log in $logs; do
            copy "$GL_BUILD/$folder/$log.log" "$package/simulation/$name/$log.log"
        done
        echo "handoff: $name logs of the shipped netlists"
    done
fi

# Write the manifest
python3 "$scripts/manifest.py" --package "$package" --root "$root" "${level_arguments[@]}"
echo "handoff: $(grep -c -v '^#' "$package/manifest.sha256") files in $package"
