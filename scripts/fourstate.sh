#!/usr/bin/env bash
# Four-state Icarus run of the RTL: no control output unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/fourstate}
mkdir -p "$out"
rm -f "$out/fourstate.vvp" "$out/run.log"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
design=${FOURSTATE_DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s fourstate_tb \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $cells $rtl tests/fourstate_tb.sv > "$out/compile.log" 2>&1 || true

# The kit's cell models draw many notes on their specify blocks; only errors count
grep -i "error" "$out/compile.log" || true
[ -f "$out/fourstate.vvp" ] || { echo "FOURSTATE FAIL: no simulation was built"; exit 1; }

timeout 300 vvp -n "$out/fourstate.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
