#!/usr/bin/env bash
# Release run from a clean checkout
#
# Runs `make signoff` on a checkout with no local change and an empty build folder, and `signoff run --release` at
# each level, each into its own folder under build/signoff_release: the channel's as soon as make signoff has
# judged the channel (beside the chip's build), the chip's as soon as make signoff has judged the chip (beside the
# late own checks and the hand-off package). Every line of output gets the wall-clock time, and
# build/release/summary.txt lists each step with its start, end, exit status and the verdict line of each sign-off
# run. It stops on a dirty checkout or a build folder that is not empty; it runs the --release steps even when
# `make signoff` failed, so that the release's verdict is recorded either way, and exits non-zero if any step failed.

set -uo pipefail
cd "$(dirname "$0")/.."

if [ -n "$(git status --porcelain)" ]; then
    echo "release: the checkout has local changes" >&2
    exit 2
fi
if [ -e build ] && [ -n "$(ls -A build 2>/dev/null)" ]; then
    echo "release: build/ is not empty" >&2
    exit 2
fi
mkdir -p build/release
summary=build/release/summary.txt
commit=$(git rev-parse HEAD)
{
    echo "release run of commit $commit"
    echo "machine: $(nproc) cores, $(free -g | awk '/^Mem:/ {print $2}') GB, signoff $(signoff --version 2>&1 | head -n 1)"
    echo "processor: $(grep -m1 '^model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//')" \
      "($(awk -F': ' '/^vendor_id/ {v=$2} /^cpu family/ {f=$2} /^model\t/ {m=$2} /^stepping/ {s=$2; exit}
        END {print v ", family " f ", model " m ", stepping " s}' /proc/cpuinfo)), kernel $(uname -r)"
    echo "path: $(pwd), HOME ${HOME:-unset}, $(env | wc -l) environment variables"
} >"$summary"

stamp() {
    while IFS= read -r line; do
        printf '%s %s\n' "$(date -u +%H:%M:%S)" "$line"
    done
}

failed=0
step() {
    local name=$1
    shift
    local log=build/release/$name.log
    local start
    start=$(date -u +%FT%TZ)
    echo "release: $name started at $start"
    "$@" 2>&1 | stamp >"$log"
    local status=${PIPESTATUS[0]}
    local end
    end=$(date -u +%FT%TZ)
    echo "$name: $start to $end, exit $status" >>"$summary"
    grep -h "^[0-9:]* SIGNOFF " "$log" | sed "s/^/  /" >>"$summary"
    echo "release: $name ended at $end, exit $status"
    if [ "$status" -ne 0 ]; then
        failed=1
    fi
}

# Each level's release run starts once make signoff has judged that level: the channel's beside the chip's build,
# the chip's beside the late own checks and the hand-off package, which read only make signoff's own folders
wait_for_verdict() {
    while kill -0 "$signoff_pid" 2>/dev/null && ! grep -q '^SIGNOFF ' "$1" 2>/dev/null; do
        sleep 30
    done
}
step make-signoff make signoff &
signoff_pid=$!
wait_for_verdict build/signoff/tia_channel.txt
step release-channel signoff run signoff/tia_channel.toml --release --out build/signoff_release/tia_channel -j 8
wait_for_verdict build/signoff/tia_chip.txt
step release-chip signoff run signoff/tia_chip.toml --release --out build/signoff_release/tia_chip -j 8
wait "$signoff_pid" || failed=1
if grep -q "^make-signoff: .*exit [^0]" "$summary"; then
    failed=1
fi
cat "$summary"
exit "$failed"
