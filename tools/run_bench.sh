#!/bin/bash
# Usage: tools/run_bench.sh [verilator|poppy] [plusargs entry ...], by default the entries of design.json
# BENCH_DESIGN names another design description (revision 800b's, the 16-level derivative's), BENCH_BUILD its build
# folder. Defines of the design and of its bench go into the file list.
# BENCH_BUILD_JOBS (default 4) compiles the bench with that many jobs; BENCH_JOBS (default 1) runs that many runs
# side by side. Each run writes its own log, and the lines come out in the order of the runs when all have ended.
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
shift || true
design=${BENCH_DESIGN:-design.json}
build=${BENCH_BUILD:-build/bench}/$simulator
mkdir -p "$build"

# FILE LIST AND RUNS
python3 - "$build" "$design" "$@" <<'EOF'
import glob, json, sys
build, design_file, entries = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(design_file))
bench = design["bench"]
defines = {**design.get("defines", {}), **bench.get("defines", {})}
with open(f"{build}/files.f", "w") as out:
    for name, value in defines.items():
        out.write(f"+define+{name}={value}\n")
    for folder in design["inc"] + bench["inc"]:
        out.write(f"+incdir+{folder}\n")
    for path in sorted(glob.glob("models/*.v")) + design["files"] + bench["files"]:
        out.write(path + "\n")
period = design["clocks"][0]["period_ns"]
with open(f"{build}/runs.txt", "w") as out:
    for entry in entries or bench["plusargs"]:
        out.write(f"{entry} +period_ns={period}\n")
EOF

# BUILD
# Unoptimized: the bench's main initial block becomes one C++ coroutine of about 176,000 lines, which g++ took
# over 12 minutes to compile at -Os (or -O1), and about one minute unoptimized; the runs then take about five
# times longer (about 40 s for all twelve, one at a time).
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j "${BENCH_BUILD_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' \
    --top-module tob_tb -f "$build/files.f" --Mdir "$build/obj" -o tob_tb > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
fi

# RUNS
run_one() {
  local number=$1 plusargs=$2 log=$build/run.$1.log start
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/tob_tb" $plusargs > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    poppy sim -f "$build/files.f" --top tob_tb --threads 1 $plusargs > "$log" 2>&1 || true
  fi
  echo "$(date +%s.%N) - $start" | bc > "$build/run.$number.seconds"
}

jobs=${BENCH_JOBS:-1}
[ "$jobs" -ge 1 ] || jobs=1
mapfile -t runs < "$build/runs.txt"
rm -f "$build"/run.*.log "$build"/run.*.seconds
running=0
for index in "${!runs[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  run_one $((index + 1)) "${runs[$index]}" &
  running=$((running + 1))
done
wait

status=0
for index in "${!runs[@]}"; do
  number=$((index + 1))
  plusargs=${runs[$index]}
  log=$build/run.$number.log
  seconds=$(cat "$build/run.$number.seconds" 2> /dev/null || echo 0)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2> /dev/null | tail -1 || true)
  figures=$(grep -E "^FIGURE " "$log" 2> /dev/null | sed 's/^FIGURE //' | paste -sd, - || true)
  printf '%-40s %6.1f s  %s  %s\n' "$plusargs" "$seconds" "${verdict:-no verdict}" "$figures"
  [ "${verdict:-}" = "BENCH PASS" ] || status=1
done
[ "${#runs[@]}" -gt 0 ] || { echo "no bench runs" >&2; status=1; }
exit $status
