#!/usr/bin/env bash
# make signoff: the sign-off command's whole run on the built level, then the
# project's own checks of what the command does not measure. Every check
# runs; the script fails at the end if any one failed.
#   scripts/make_signoff.sh WORK THREADS [CONFIG]
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:?flow folder}
threads=${2:-8}
config=${3:-signoff/xeng.toml}
config_name=$(basename "$config" .toml)
results=$work/results/ihp-sg13g2/xeng/eco
logs=$work/logs/ihp-sg13g2/xeng/base
out=$work/signoff-own
mkdir -p "$out"
failed=()

run() {
  local name=$1; shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -3 "$out/$name.log"
  else
    tail -8 "$out/$name.log"
    failed+=("$name")
  fi
}

slow="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typ="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# Antennas by the kit's deck made strict (scripts/antenna_strict.sh), which
# sign-off's antenna check does not measure: the macros' own metal and
# gates, and a diffusion counted only from the layer that joins it. It takes
# over half an hour, so it runs beside the rest and is read at the end.
antenna_threads=${ANTENNA_THREADS:-2}
scripts/antenna_strict.sh "$results/6_final.gds" xeng "$work/antenna-strict" "$antenna_threads" > "$out/antenna_strict.log" 2>&1 &
antenna_pid=$!

# The command's whole run, every mode at every corner
echo "== signoff run"
# RECORD=1 renews runs/signoff.csv from this run (commit it afterwards)
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
signoff run "$config" -j "$threads" "${record[@]}" > "$out/signoff.log" 2>&1
tail -1 "$out/signoff.log"
grep -q "^SIGNOFF PASS" "$out/signoff.log" || failed+=("signoff")

# Scan shift on the final netlist
run scan_shift scripts/scan_shift.sh "$results/6_final.odb" "$logs/3_1_place_gp_skip_io.log" "$out/scan-shift"
grep -q "SCAN PASS" "$out/scan_shift.log" || failed+=("scan_shift(no pass line)")

# Four-state reset run
design=$(sed -n 's/^design = "\(.*\)"/\1/p' "$config")
run fourstate env FOURSTATE_DESIGN="${design:-design.json}" scripts/fourstate.sh "$out/fourstate"

# Utilisation of the final database
run area env AREA_ODB="$results/6_final.odb" openroad -exit -no_init -threads "$threads" scripts/area_report.tcl

# Clock tree slew in both modes at every corner, and the SRAM offset, skew
# and insertion, on the sign-off run's parasitics; the offset range is
# checked at slow in functional mode. Without the SPEF the check fails: run
# 13d's report fell back to global-route estimates under a wrong file name.
spefdir=build/signoff/$config_name/parasitics
for mode in func shift; do
  for corner in slow typ fast; do
    libs=${!corner}
    case $corner in
      slow) spef=$spefdir/slow_1p08V_125C.spef ;;
      typ)  spef=$spefdir/typ_1p20V_25C.spef ;;
      fast) spef=$spefdir/fast_1p32V_m40C.spef ;;
    esac
    if [ ! -f "$spef" ]; then
      echo "== clock_${mode}_$corner: no sign-off SPEF $spef"
      failed+=("clock_${mode}_$corner(no SPEF)")
      continue
    fi
    check=0
    [ "$mode$corner" = funcslow ] && check=1
    name=clock_$corner
    [ "$mode" = func ] || name=clock_${mode}_$corner
    run "$name" env CLOCK_ODB="$results/6_final.odb" CLOCK_SDC=constraints/xeng_$mode.sdc \
      CLOCK_CORNER=$corner CLOCK_LIBS="$libs" CLOCK_SPEF="$spef" CLOCK_CHECK=$check \
      OFFSET_MIN=0.4 OFFSET_MAX=0.7 SRAM_SPREAD_MAX=0.1 \
      openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
    grep -q "^clock_report: pass" "$out/$name.log" || failed+=("$name(no pass line)")
  done
done

# The slew check must also fail on the final tree with one buffer weakened,
# naming that buffer's net
env CLOCK_ODB="$results/6_final.odb" CLOCK_SDC=constraints/xeng_func.sdc CLOCK_CORNER=slow \
  CLOCK_LIBS="$slow" CLOCK_WEAKEN=1 \
  openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl > "$out/clock_bad.log" 2>&1
weak_net=$(sed -n 's/^clock_report: .* weakened to .* on net \([^ ]*\) .*/\1/p' "$out/clock_bad.log")
if [ -z "$weak_net" ] || ! grep "^clock_report: FAIL" "$out/clock_bad.log" | grep -qF "(net $weak_net)"; then
  echo "clock report missed a tree with a weakened buffer"
  failed+=("clock_selftest")
fi

# The rebuffer-chain strip of the tree and route stages on this flow's
# placed database: a chain of four removed alone, and a removal of every
# buffer stopped (scripts/rebuffer_chains_selftest.tcl)
for case in good bad; do
  run rebuffer_chains_$case env SELFTEST_ODB="$work/results/ihp-sg13g2/xeng/base/3_place.odb" SELFTEST_CASE=$case \
    SLOW_LIBS="$slow" openroad -exit -no_init -threads 1 scripts/rebuffer_chains_selftest.tcl
  grep -q "^rebuffer_chains_selftest: pass" "$out/rebuffer_chains_$case.log" || failed+=("rebuffer_chains_$case(no pass line)")
done

# A revision on a frozen floorplan: its macros and grid against the base's
# final layout, and the same check on a copy with one SRAM moved
start=$(sed -n '/^\[frozen\]/,/^\[/s/^start = "\(.*\)"/\1/p' "$config")
if [ -n "$start" ]; then
  run check_frozen make --no-print-directory REV=blank check-frozen FROZEN_BASE="$PWD/$start" FROZEN_REV="$PWD/$results/6_final.odb" THREADS=1
  grep -q "^check_frozen: pass" "$out/check_frozen.log" || failed+=("check_frozen(no pass line)")
  run check_frozen_selftest make --no-print-directory REV=blank check-frozen-selftest FROZEN_BASE="$PWD/$start" THREADS=1
  grep -q "^check-frozen-selftest: pass" "$out/check_frozen_selftest.log" || failed+=("check_frozen_selftest(no pass line)")
fi

# Nets whose wiring the ECO changed, against the routed base (a measure,
# not a check); it must fail on a DEF cut short
run eco_nets python3 scripts/eco_nets.py "$work/results/ihp-sg13g2/xeng/base/6_final.def" "$results/6_final.def"
head -c 100000 "$results/6_final.def" > "$out/eco_nets_bad.def"
if python3 scripts/eco_nets.py "$work/results/ihp-sg13g2/xeng/base/6_final.def" "$out/eco_nets_bad.def" > "$out/eco_nets_bad.log" 2>&1; then
  echo "eco_nets read a DEF cut short"
  failed+=("eco_nets_selftest")
fi
rm -f "$out/eco_nets_bad.def"

# No TopMetal2 in the GDS; the check must also fail on a GDS that has it
run topmetal2 klayout -b -r scripts/topmetal2_check.py -rd gds="$results/6_final.gds"
if klayout -b -r scripts/topmetal2_check.py -rd make_bad="$out/topmetal2_bad.gds" > "$out/topmetal2_bad.log" 2>&1; then
  echo "topmetal2 check passed a GDS with TopMetal2"
  failed+=("topmetal2_selftest")
fi

echo "== antenna_strict"
wait "$antenna_pid" || true
grep -A12 "antenna rules read" "$out/antenna_strict.log" | head -14
tail -1 "$out/antenna_strict.log"
grep -q "^antenna_strict: pass" "$out/antenna_strict.log" || failed+=("antenna_strict")

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: $config_name FAIL ${failed[*]}"
  exit 1
fi
echo "make signoff: $config_name pass"
