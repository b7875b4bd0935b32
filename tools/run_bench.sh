#!/bin/bash
# Usage: tools/run_bench.sh [verilator|poppy] [plusargs entry ...], by default the entries of design.json
# BENCH_DESIGN names another design description (revision 800b's), BENCH_BUILD its build folder.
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
with open(f"{build}/files.f", "w") as out:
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
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tob_tb -f "$build/files.f" --Mdir "$build/obj" -o tob_tb > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
fi

# RUNS
status=0
number=0
while read -r plusargs; do
  number=$((number + 1))
  log=$build/run.$number.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/tob_tb" $plusargs > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    poppy sim -f "$build/files.f" --top tob_tb --threads 1 $plusargs > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  figures=$(grep -E "^FIGURE " "$log" | sed 's/^FIGURE //' | paste -sd, - || true)
  printf '%-40s %6.1f s  %s  %s\n' "$plusargs" "$seconds" "${verdict:-no verdict}" "$figures"
  [ "${verdict:-}" = "BENCH PASS" ] || status=1
done < "$build/runs.txt"
exit $status
