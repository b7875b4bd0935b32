#!/bin/bash
# Usage: scripts/run_faults.sh REVISION [case ...], REVISION 800b or 800c, by default every case: patched,
# unpatched and each fault under eco/REVISION/faults. Exits 0 when the patched bench passes on the patched RTL
# and fails on every other case. FAULT_JOBS cases (6 by default) run side by side, each a single process.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${1:-}
shift || true
case $revision in
  800b) earlier=() ;;
  800c) earlier=(800b) ;;
  *)
    echo "FAULTS ERROR: give the revision, 800b or 800c" >&2
    exit 1
    ;;
esac
eco=$PWD/eco/$revision
out=${FAULT_OUT:-build/faults_$revision}
jobs=${FAULT_JOBS:-6}
mkdir -p "$out"

if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=(patched unpatched)
  for fault in "$eco"/faults/*.patch; do
    cases+=("$(basename "$fault" .patch)")
  done
fi

# RUNS
# The register and reset runs of design.json hold the revisions' steps.
mapfile -t runs < <(python3 - <<'EOF'
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if entry.split()[0] in ("+test=regs", "+test=reset_core", "+test=reset_cfg"):
        print(entry)
EOF
)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#runs[@]} -ne 3 ]; then
  echo "FAULTS ERROR: expected 3 register and reset runs in design.json, found ${#runs[@]}" >&2
  exit 1
fi

apply() {
  local dir=$1 patch_file=$2
  if [ ! -f "$patch_file" ]; then
    echo "FAULTS ERROR: $patch_file does not exist" >&2
    return 1
  fi
  if ! patch -p1 --batch --forward --silent -d "$dir" -i "$patch_file"; then
    echo "FAULTS ERROR: $patch_file does not apply in $dir" >&2
    return 1
  fi
}

# ONE CASE
# Writes its lines to its own folder, and its verdict last, so that a case that stops early has none.
run_case() {
  local name=$1
  local dir=$out/$name
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb models design.json "$dir"/
  for base in "${earlier[@]}"; do
    apply "$dir" "$PWD/eco/$base/rtl.patch"
    apply "$dir" "$PWD/eco/$base/tb.patch"
  done
  apply "$dir" "$eco/tb.patch"
  case $name in
    unpatched) ;;
    patched) apply "$dir" "$eco/rtl.patch" ;;
    *)
      apply "$dir" "$eco/rtl.patch"
      apply "$dir" "$eco/faults/$name.patch"
      ;;
  esac

  # The three runs take seconds, while an optimized build spends most of its time on one large generated file,
  # so the bench is built without optimization.
  (
    cd "$dir"
    python3 - <<'EOF'
import glob, json
design = json.load(open("design.json"))
with open("files.f", "w") as out:
    for folder in design["inc"] + design["bench"]["inc"]:
        out.write(f"+incdir+{folder}\n")
    for path in sorted(glob.glob("models/*.v")) + design["files"] + design["bench"]["files"]:
        out.write(path + "\n")
EOF
    verilator --binary --timing -j 1 --build-jobs 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tob_tb -f files.f --Mdir obj -o tob_tb \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > build.log 2>&1
  ) || { echo "FAULTS ERROR: build of $name failed, see $dir/build.log" >&2; return 1; }

  local passed=0 failed=0 number=0 plusargs log verdict
  for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    log=$dir/run.$number.log
    # shellcheck disable=SC2086
    "$dir/obj/tob_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | head -1 || true)
    [ -n "$verdict" ] || verdict="no verdict"
    case $verdict in
      "BENCH PASS") passed=$((passed + 1)) ;;
      "BENCH FAIL"*) failed=$((failed + 1)) ;;
    esac
    printf '%-30s %-26s %s\n' "$name" "$plusargs" "$verdict" >> "$dir/lines.txt"
  done
  echo "$passed $failed $((SECONDS - start))" > "$dir/verdict"
}

# CASES SIDE BY SIDE
start=$SECONDS
running=0
for name in "${cases[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  run_case "$name" &
  running=$((running + 1))
done
wait || true

# SUMMARY
status=0
summary=$out/summary.txt
: > "$summary"
: > "$out/times.txt"
for name in "${cases[@]}"; do
  dir=$out/$name
  if [ ! -f "$dir/verdict" ]; then
    echo "FAULTS ERROR: $name did not finish, see $dir" | tee -a "$summary"
    status=1
    continue
  fi
  tee -a "$summary" < "$dir/lines.txt"
  read -r passed failed seconds < "$dir/verdict"
  echo "$name: $seconds s" >> "$out/times.txt"
  if [ "$name" = patched ] && [ "$passed" -ne ${#runs[@]} ]; then
    status=1
  fi
  if [ "$name" != patched ] && [ "$failed" -eq 0 ]; then
    echo "MISSED $name: no run fails" | tee -a "$summary"
    status=1
  fi
done
echo "faults $revision: ${#cases[@]} cases, $jobs side by side, $((SECONDS - start)) s" | tee -a "$summary"
exit $status
