#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-poppy}
out=${2:-build/activity_probe/$simulator}
probe=${PROBE_SOURCE:-scripts/activity_probe.sv}
seeds=${PROBE_SEEDS:-7 13}

case "$simulator" in
  poppy | verilator) ;;
  *) echo "activity probe: usage: tools/activity_probe.sh [poppy|verilator] [OUT_DIR]" >&2; exit 2 ;;
esac
command -v "$simulator" > /dev/null || { echo "activity probe: $simulator is not on PATH" >&2; exit 1; }
[ -f "$probe" ] || { echo "activity probe: no probe source $probe" >&2; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# FILE LIST
python3 - "$out" "$probe" <<'EOF'
import glob, json, os, sys
out, probe = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
lines = [f"+incdir+{os.path.abspath(folder)}" for folder in design["inc"] + bench["inc"]]
lines += [os.path.abspath(path) for path in sorted(glob.glob("models/*.v")) + design["files"] + bench["files"] + [probe]]
text = "\n".join(lines) + "\n"
listing = f"{out}/files.f"
if not os.path.exists(listing) or open(listing).read() != text:
    open(listing, "w").write(text)
open(f"{out}/period", "w").write(f'{design["clocks"][0]["period_ns"]}\n')
EOF
period=$(cat "$out/period")

# BUILD
# The bench takes minutes to build, so the binary is kept while no listed file is newer than it.
if [ "$simulator" = verilator ]; then
  binary=$out/obj/tob_tb
  stale=1
  if [ -x "$binary" ] && [ "$binary" -nt "$out/files.f" ]; then
    stale=0
    while read -r entry; do
      [ "${entry#+incdir+}" != "$entry" ] && continue
      [ "$entry" -nt "$binary" ] && stale=1
    done < "$out/files.f"
    for header in tb/*.svh; do
      [ "$header" -nt "$binary" ] && stale=1
    done
  fi
  if [ $stale -eq 1 ]; then
    rm -f "$binary"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tob_tb -f "$out/files.f" --Mdir "$out/obj" -o tob_tb > "$out/build.log" 2>&1 || {
      grep -E '^%Error' "$out/build.log" | head -20 >&2 || tail -20 "$out/build.log" >&2
      echo "activity probe: verilator build failed, see $out/build.log" >&2
      exit 1
    }
  fi
fi

# EXPECTED LINES
expected=(
  "cycles"
  "gate ladder_read_row" "gate ladder_back_row" "gate last_print_rows"
  "gate record_body" "gate record_next" "gate record_prev"
  "gate patch_addr" "gate patch_next" "gate patch_prev"
  "gate gate_halted" "gate gate_capture"
  "free ingress_c1_stage" "free ingress_c2_stage" "free ingress_c3_c5_stages" "free ingress_payload"
  "free ingress_ack_queue" "free ingress_cancel_copy" "free ingress_cancel_check"
  "free ladder_c4_operands" "free ladder_c5_results"
  "free store_read_address" "free store_alloc" "free store_live_bits"
  "free release_work_ring" "free release_active_item" "free gate_output_fifos"
  "toggle ladder_compare_event_price" "toggle ladder_compare_level_price" "toggle ladder_shift_select"
  "toggle ladder_read_row" "toggle ladder_next_row" "toggle ladder_back_row"
  "toggle store_macro_rdata" "toggle store_walk_data" "toggle store_record_input"
  "toggle store_record_buffer" "toggle store_macro_wdata" "toggle store_macro_addr"
  "macro ladder_row0" "macro ladder_row1" "macro ladder_row2" "macro ladder_row3" "macro ladder_row4"
  "macro ladder_row5" "macro store_bank0" "macro store_bank1" "macro store_bank2" "macro store_bank3"
  "macro state"
)

# RUNS
status=0
for seed in $seeds; do
  log=$out/run_seed$seed.log
  report=$out/probe_seed$seed.txt
  # shellcheck disable=SC2206
  plusargs=(+test=workload +seed=$seed +period_ns=$period ${PROBE_PLUSARGS:-})
  code=0
  if [ "$simulator" = verilator ]; then
    timeout 900 "$binary" "${plusargs[@]}" > "$log" 2>&1 || code=$?
  else
    (cd "$out" && timeout 900 poppy sim -f files.f --top tob_tb --threads 1 "${plusargs[@]}") > "$log" 2>&1 || code=$?
  fi

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  { echo "${verdict:-no verdict} simulator=$simulator ${plusargs[*]}"; grep '^PROBE ' "$log" || true; } > "$report"

  problems=()
  if [ $code -ne 0 ]; then
    first_error=$(grep -m 1 -E '(^%Error|error:)' "$log" || true)
    problems+=("simulator exited with $code${first_error:+: $first_error}")
  fi
  [ "$verdict" = "BENCH PASS" ] || problems+=("bench verdict is '${verdict:-none}', not BENCH PASS")
  missing=()
  for item in "${expected[@]}"; do
    count=$(grep -c -E "^PROBE $item( |$)" "$report" || true)
    [ "$count" -eq 1 ] || missing+=("'$item' ($count)")
  done
  [ ${#missing[@]} -eq 0 ] || problems+=("${#missing[@]} of ${#expected[@]} probe lines missing or repeated: ${missing[*]:0:3}")
  unparsed=$(grep '^PROBE ' "$report" \
    | grep -v -E '^PROBE cycles active=[0-9]+ total=[0-9]+$' \
    | grep -v -E '^PROBE (gate|free|toggle|macro) [a-z0-9_]+( [a-z_]+=[0-9]+(\.[0-9]+)?)+$' || true)
  [ -z "$unparsed" ] || problems+=("unparsed line: $(echo "$unparsed" | head -1)")
  active=$(sed -n 's/^PROBE cycles active=\([0-9]*\) .*/\1/p' "$report")
  [ "${active:-0}" -gt 0 ] || problems+=("no active cycles counted")
  # A register behind a gate can only change at an edge where its gate was open; anything else means the probe
  # samples the wrong cycle.
  closed=$(grep -E '^PROBE gate ' "$report" | grep -v -E ' closed_change=0$' || true)
  [ -z "$closed" ] || problems+=("gated registers changed while closed: $(echo "$closed" | head -1)")

  if [ ${#problems[@]} -eq 0 ]; then
    echo "seed $seed: $verdict, $active active cycles, $(grep -c '^PROBE ' "$report") probe lines in $report"
  else
    status=1
    for problem in "${problems[@]}"; do
      echo "activity probe: seed $seed: $problem (log $log)" >&2
    done
  fi
done
exit $status
