#!/usr/bin/env bash
# Channel bench at INTERVALS 6 and 10
set -uo pipefail

cd "$(dirname "$0")/.."

build=build/chbench
cases=tests/cases
intervals_list="6 10"
phases="case bist reset refusals bank restart bist_lengths restart_requests restart_whole"
jobs=4
run_seconds=600

while [ $# -gt 0 ]; do
    case "$1" in
        --cases) cases=$2; shift 2 ;;
        --intervals) intervals_list=$2; shift 2 ;;
        --build) build=$2; shift 2 ;;
        *) echo "usage: $0 [--cases DIR] [--intervals \"6 10\"] [--build DIR]"; exit 2 ;;
    esac
done

passed=0
failed=0
mkdir -p "$build"

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

miss() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

# Check the tools
for tool in verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        miss "tool $tool not found"
    fi
done
if [ "$failed" -ne 0 ]; then
    finish
fi

# Regenerate the cases and compare them with the ones the bench runs
# The generator writes every case; only the intervals cases are compared.
echo "regenerating cases into $build/cases"
rm -rf "$build/cases"
if python3 model/gen_cases.py --intervals 6 --out "$build/cases" >"$build/gen_cases.log" 2>&1; then
    for n in $intervals_list; do
        if diff -r "$build/cases/intervals$n" "$cases/intervals$n" >"$build/cases_intervals$n.diff" 2>&1; then
            pass "case intervals$n matches the model"
        else
            head -5 "$build/cases_intervals$n.diff"
            miss "case intervals$n differs from the model ($build/cases_intervals$n.diff)"
        fi
    done
else
    tail -5 "$build/gen_cases.log"
    miss "case generator failed ($build/gen_cases.log)"
fi

# Collect the sources
shopt -s nullglob
rtl_files=(rtl/common/*.v rtl/channel/*.v)
shopt -u nullglob
bench_files=(tb/tia_tb_fault.sv tb/tia_sram_model.sv tb/channel/sg13g2_slgcp_1.v tb/channel/sg13g2_mux2_2.v
    tb/channel/tia_channel_tb.sv)
for file in "${bench_files[@]}"; do
    if [ ! -f "$file" ]; then
        miss "bench file $file missing"
    fi
done
if [ ! -f rtl/channel/tia_channel.v ]; then
    miss "rtl/channel/tia_channel.v missing"
fi

for n in $intervals_list; do
    objects="$build/obj_$n"
    binary="$objects/tia_channel_tb"
    case_dir="$cases/intervals$n"

    # Build the bench at this N
    echo "building the channel bench at INTERVALS $n"
    rm -rf "$objects"
    if verilator --binary --timing -j "$jobs" -GINTERVALS="$n" --top-module tia_channel_tb --timescale 1ns/1ps \
        --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$objects" -o tia_channel_tb "${rtl_files[@]}" "${bench_files[@]}" \
        >"$build/build_$n.log" 2>&1 && [ -x "$binary" ]; then
        pass "build at INTERVALS $n"
    else
        grep -m 10 "%Error" "$build/build_$n.log"
        miss "build at INTERVALS $n ($build/build_$n.log)"
        continue
    fi

    # Run with res_ready held high, with back-pressure, and from a random start state
    for run in "ready100 +ready=100 +seed=1" "ready50 +ready=50 +seed=2" \
        "random-start +ready=100 +seed=3 +verilator+rand+reset+2 +verilator+seed+7"; do
        name=${run%% *}
        arguments=${run#* }
        log="$build/run_${n}_$name.log"
        echo "running INTERVALS $n $name on $case_dir"
        # shellcheck disable=SC2086
        timeout "$run_seconds" "$binary" +case="$case_dir" $arguments 2>&1 | tee "$log" | sed "s/^/  [$n $name] /"
        status=${PIPESTATUS[0]}
        # Verilator prints its own report after the bench's verdict
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
        if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
            pass "INTERVALS $n $name"
        elif [ "$status" -eq 124 ]; then
            miss "INTERVALS $n $name timed out after $run_seconds s ($log)"
        else
            miss "INTERVALS $n $name, exit $status ($log)"
        fi

        # Judge each phase of the run by its own verdict line
        for phase in $phases; do
            phase_line=$(grep -E "^phase $phase: " "$log" | tail -n 1)
            case "$phase_line" in
                "phase $phase: PASS") pass "INTERVALS $n $name phase $phase" ;;
                "") miss "INTERVALS $n $name phase $phase not reported ($log)" ;;
                *) miss "INTERVALS $n $name ${phase_line} ($log)" ;;
            esac
        done
    done
done

finish
