#!/usr/bin/env bash
# Scan shift simulation of a placed or routed database: flushes a pattern
# through every chain and checks each chain's length and contents.
# BREAK=1 cuts the first scan input in a copy of the netlist, to show that
# the check fails on a broken chain.
set -euo pipefail
cd "$(dirname "$0")/.."
odb=${1:?database}
log=${2:?log of the stage that stitched the chains}
out=${3:-build/scan-shift}
mkdir -p "$out"
rm -f "$out/scan.vvp" "$out/run.log" "$out/netlist.v" "$out/cells.v"

export SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v
openroad -exit -no_init -threads 2 <(printf '%s\n' 'read_db $::env(SCAN_ODB)' 'write_verilog $::env(SCAN_NETLIST)') > "$out/write.log" 2>&1
[ -s "$out/netlist.v" ] || { echo "SCAN FAIL: no netlist written"; exit 1; }
if [ "${BREAK:-0}" = 1 ]; then
  sed -i '0,/\.SCD(\([^)]*\))/s//.SCD(1'"'"'b0)/' "$out/netlist.v"
fi

lengths=$(grep -o "scan chain [0-9]*: [0-9]* flops" "$log" | awk '{gsub(":","",$3); printf "+length%s=%s ", $3, $4}')
[ "$(echo "$lengths" | wc -w)" = 8 ] || { echo "SCAN FAIL: chain lengths not found in $log"; exit 1; }

# Cell models: Yosys derives them from the typical Liberty. Their flops
# update non-blocking, so a zero-delay clock tree cannot race a chain, as
# the kit's UDP models do in Icarus once the tree is built. The clock
# gate's latch is not derived, and tests/scan_cell_models.v models it.
printf '%s\n' "read_liberty -ignore_miss_func -ignore_miss_data_latch $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "write_verilog -noattr $out/cells.v" > "$out/cells.ys"
yosys -q "$out/cells.ys" > "$out/cells.log" 2>&1 || { echo "SCAN FAIL: no cell models"; exit 1; }
grep -q "^module sg13g2_sdfrbpq_1" "$out/cells.v" || { echo "SCAN FAIL: no scan flop model"; exit 1; }

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/cells.v" tests/scan_cell_models.v \
  "$out/netlist.v" tests/scan_shift_tb.sv > "$out/compile.log" 2>&1 || true
grep -i "error" "$out/compile.log" || true
[ -f "$out/scan.vvp" ] || { echo "SCAN FAIL: no simulation was built"; exit 1; }

timeout 1200 vvp -n "$out/scan.vvp" $lengths | tee "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
