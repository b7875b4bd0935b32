#!/bin/bash
# Usage: scripts/run_faults_800b.sh [case ...], by default every case: patched, unpatched and each fault under
# eco/800b/faults. Exits 0 when the patched bench passes on the patched RTL and fails on every other case.
set -euo pipefail
cd "$(dirname "$0")/.."

eco=$PWD/eco/800b
out=${FAULT_OUT:-build/faults_800b}
jobs=${FAULT_JOBS:-4}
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
# The register and reset runs of design.json hold the steps of revision 800b.
mapfile -t runs < <(python3 - <<'EOF'
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if entry.split()[0] in ("+test=regs", "+test=reset_core", "+test=reset_cfg"):
        print(entry)
EOF
)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#runs[@]} -ne 3 ]; then
  echo "expected 3 register and reset runs in design.json, found ${#runs[@]}" >&2
  exit 1
fi

apply() {
  local dir=$1 patch_file=$2
  if [ ! -f "$patch_file" ]; then
    echo "FAULTS ERROR: $patch_file does not exist" >&2
    exit 1
  fi
  if ! patch -p1 --batch --forward --silent -d "$dir" -i "$patch_file"; then
    echo "FAULTS ERROR: $patch_file does not apply in $dir" >&2
    exit 1
  fi
}

# CASES
status=0
summary=$out/summary.txt
: > "$summary"
for name in "${cases[@]}"; do
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb models design.json "$dir"/
  apply "$dir" "$eco/tb.patch"
  case $name in
    unpatched) ;;
    patched) apply "$dir" "$eco/rtl.patch" ;;
    *)
      apply "$dir" "$eco/rtl.patch"
      apply "$dir" "$eco/faults/$name.patch"
      ;;
  esac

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
    verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tob_tb -f files.f --Mdir obj -o tob_tb > build.log 2>&1
  ) || { echo "FAULTS ERROR: build of $name failed, see $dir/build.log" >&2; exit 1; }

  failed=0
  number=0
  for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    log=$dir/run.$number.log
    # shellcheck disable=SC2086
    "$dir/obj/tob_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | head -1 || true)
    [ -n "$verdict" ] || verdict="no verdict"
    [[ $verdict == "BENCH FAIL"* ]] && failed=$((failed + 1))
    printf '%-24s %-26s %s\n' "$name" "$plusargs" "$verdict" | tee -a "$summary"
    if [ "$name" = patched ] && [ "$verdict" != "BENCH PASS" ]; then
      status=1
    fi
  done
  if [ "$name" != patched ] && [ $failed -eq 0 ]; then
    echo "MISSED $name: no run fails" | tee -a "$summary"
    status=1
  fi
done

exit $status
