#!/bin/bash
# Scan shift check of a routed netlist in Poppy, with cell models read from the kit's Liberty.
# usage: tools/scan_check.sh [NETLIST] [OUT_DIR], with the design's defines in SCAN_DEFINES (NAME=VALUE ...)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -e "${1:-$root/build/finish/snipefly_tob.v}")
out=$(realpath -m "${2:-$root/build/scan_check}")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

for tool in poppy yosys python3; do
  command -v $tool > /dev/null || { echo "scan-check: $tool is not on PATH" >&2; exit 1; }
done

# CHAINS
python3 "$root/scripts/scan_chains.py" "$netlist" --out "$out/chains.txt" --list "$out/order.txt" \
  --strip "$out/netlist.v" | tee "$out/chains.log"

# CELL MODELS
# Functions come from the slow-corner Liberty of every Vt flavour. The clock gates have no function there,
# so their models are our own (models/ and tb/).
libraries=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -overwrite -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
  || { tail -20 "$out/cells.log"; exit 1; }

# SIMULATION
{
  for define in ${SCAN_DEFINES:-}; do
    echo "+define+$define"
  done
  echo "$root/rtl/tob_pkg.sv"
  echo "$out/cells.v"
  ls "$root"/models/ICG*.v "$root"/models/fakeram_*.v "$root"/tb/ICG*.v
  echo "$out/netlist.v"
  echo "$root/tb/tob_scan_tb.sv"
} > "$out/files.f"

status=0
start=$(date +%s)
(cd "$out" && timeout 600 poppy sim -f files.f --top tob_scan_tb --threads 4 --seed 1 \
  +chains="$out/chains.txt") > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(MISMATCH|shifted|SCAN )" "$out/sim.log" | head -24 || true
if [ $status -ne 0 ] || [ "$(grep -c '^SCAN PASS' "$out/sim.log")" -ne 1 ]; then
  echo "scan-check: failed (exit $status, ${seconds} s), see $out/sim.log" >&2
  exit 1
fi
echo "scan-check: passed in ${seconds} s"
