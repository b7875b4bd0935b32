#!/bin/bash
# Four-state reset check of the top in Poppy.
# usage: tools/xcheck.sh [RTL_FILE ...]   (default: the files of design.json, or of XCHECK_DESIGN)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
design=$(cd "$root" && realpath -e "${XCHECK_DESIGN:-design.json}")
mkdir -p "$out"

if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(cd "$root" && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  rtl=("${rtl[@]/#/$root/}")
fi
define_words=$(python3 -c '
import json, sys
defines = json.load(open(sys.argv[1])).get("defines", {})
print(" ".join(f"+define+{name}={value}" for name, value in defines.items()))' "$design")
read -ra defines <<< "$define_words"

command -v poppy > /dev/null || { echo "xcheck: poppy is not on PATH" >&2; exit 1; }

status=0
# XCHECK_PLUSARGS=+netlist leaves the scan outputs out, for a netlist with its chains.
(cd "$out" && timeout 900 poppy sim --threads 1 --seed 1 --top tob_xcheck_tb ${XCHECK_PLUSARGS:-} "${defines[@]}" \
  "$root"/models/*.v "${rtl[@]}" "$root/tb/tob_xcheck_tb.sv") > "$out/xcheck.log" 2>&1 || status=$?

grep -E "^(X at|XCHECK|power-up|rst_n|cfg_rst_n|both)" "$out/xcheck.log" || true
if [ $status -ne 0 ] || [ "$(grep -c '^XCHECK PASS' "$out/xcheck.log")" -ne 1 ]; then
  echo "xcheck: failed (exit $status), see $out/xcheck.log" >&2
  exit 1
fi
