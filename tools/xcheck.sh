#!/bin/bash
# Four-state reset check of the top in Poppy.
# usage: tools/xcheck.sh [RTL_FILE ...]   (default: the files of design.json)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"

if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  rtl=("${rtl[@]/#/$root/}")
fi

command -v poppy > /dev/null || { echo "xcheck: poppy is not on PATH" >&2; exit 1; }

status=0
# XCHECK_PLUSARGS=+netlist leaves the scan outputs out, for a netlist with its chains.
(cd "$out" && timeout 900 poppy sim --threads 1 --seed 1 --top tob_xcheck_tb ${XCHECK_PLUSARGS:-} \
  "$root"/models/*.v "${rtl[@]}" "$root/tb/tob_xcheck_tb.sv") > "$out/xcheck.log" 2>&1 || status=$?

grep -E "^(X at|XCHECK|power-up|rst_n|cfg_rst_n|both)" "$out/xcheck.log" || true
if [ $status -ne 0 ] || [ "$(grep -c '^XCHECK PASS' "$out/xcheck.log")" -ne 1 ]; then
  echo "xcheck: failed (exit $status), see $out/xcheck.log" >&2
  exit 1
fi
