#!/usr/bin/env bash
# Stage runner with content stamps
set -euo pipefail

name=$1
stamp=$2
log=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "$name: no command after --" >&2
  exit 2
fi
shift

# Hash inputs and command
# Only contents count, never dates, so a rewritten but identical database
# stops the rebuild at the next stage.
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: input $file is missing" >&2
    exit 1
  fi
done
# The tools are inputs too: a stage run with another build of OpenROAD or Yosys is run again. A command that is a
# wrapper script counts with the programs that it runs.
tool_identity() {
  local tool path
  for tool in openroad yosys; do
    if ! path=$(command -v "$tool"); then
      echo "$name: $tool is not on PATH" >&2
      return 1
    fi
    sha256sum "$path"
    grep -a -o '/[^ "]*\.bin\b' "$path" 2>/dev/null | sort -u | xargs -r sha256sum
  done
}
tools=$(tool_identity) || exit 1
hash=$( { sha256sum "${inputs[@]}" | awk '{print $1}'; printf '%s\n' "$@"; echo "$tools"; } | sha256sum | awk '{print $1}')

# Skip an unchanged stage
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

# Fixed environment
# A stage sees only what this list gives, whatever the caller's environment holds: the caller's PATH and the kit and
# flow folders, an empty HOME inside the build, the C locale, UTC and /tmp as the temporary folder, and none of the
# caller's thread, allocator or library settings. Everything else a stage needs is on its command line. Its log
# starts with the machine and the tools that ran it.
mkdir -p "$(dirname "$stamp")"
build_dir=$(cd "$(dirname "$stamp")/.." && pwd)
stage_env=(env -i "PATH=$PATH" "HOME=$build_dir/home" LC_ALL=C TZ=UTC TMPDIR=/tmp
  "PDK_ROOT=${PDK_ROOT:-/opt/pdk}" "FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}")

# Run and record
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")" "$build_dir/home"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
{
  echo "# stage $name, $(date -u +%FT%TZ)"
  echo "# machine: $(grep -m1 '^model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//')" \
    "($(awk -F': ' '/^vendor_id/ {v=$2} /^cpu family/ {f=$2} /^model\t/ {m=$2} /^stepping/ {s=$2; exit}
      END {print v ", family " f ", model " m ", stepping " s}' /proc/cpuinfo)," \
    "flags $(grep -m1 '^flags' /proc/cpuinfo | cut -d: -f2- | sha256sum | cut -c1-12)), $(nproc) cores," \
    "$(free -g | awk '/^Mem:/ {print $2}') GB, kernel $(uname -r)"
  echo "$tools" | sed 's/^/# tool: /'
  printf '# environment:'; printf ' %s' "${stage_env[@]:2}"; echo
} >"$log"
if ! "${stage_env[@]}" "$@" >>"$log" 2>&1; then
  echo "$name: failed after $(( $(date +%s) - start )) s, last lines of $log:" >&2
  tail -n 30 "$log" >&2
  exit 1
fi
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$hash" >"$stamp"
