#!/usr/bin/env bash
# Hand-off views of one final database of the xeng slice
#   scripts/write_views.sh ODB SPEF_DIR OUT [THREADS]
# SLOW_LIBS, TYP_LIBS and FAST_LIBS name each corner's Liberty, SRAM included.
set -uo pipefail
odb=$(realpath -m "${1:?final database}")
spef_dir=$(realpath -m "${2:?folder of the sign-off SPEF}")
out=$(realpath -m "${3:?output folder}")
threads=${4:-3}
cd "$(dirname "$0")/.."
gds=${odb%.odb}.gds
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"

fail() {
  echo "views: FAIL $*"
  exit 1
}

for file in "$odb" "$gds" constraints/xeng_func.sdc constraints/xeng_shift.sdc; do
  [ -s "$file" ] || fail "no $file"
done
for corner in $corners; do
  [ -s "$spef_dir/$corner.spef" ] || fail "no $spef_dir/$corner.spef"
done
for role in SLOW TYP FAST; do
  libs=${role}_LIBS
  [ -n "${!libs:-}" ] || fail "$libs not set"
  for lib in ${!libs}; do
    [ -s "$lib" ] || fail "no $lib"
  done
done

# The folder is emptied first, so it must be new or an earlier one of these
if [ -e "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -e "$out/views.txt" ] && [ ! -d "$out/logs" ]; then
  fail "$out holds other files"
fi
rm -rf "$out"
mkdir -p "$out/logs"

# Copies
cp "$gds" "$out/xeng.gds"
for corner in $corners; do
  cp "$spef_dir/$corner.spef" "$out/xeng_$corner.spef"
done

# SDC of the timing views
# write_timing_model counts a port's driving cell into every arc, and the
# chip adds its own driver and its own on-chip variation to the views, so
# the functional SDC is read without set_driving_cell and set_timing_derate.
sdc=$out/logs/xeng_func_views.sdc
grep -v '^[[:space:]]*\(set_driving_cell\|set_timing_derate\)\b' constraints/xeng_func.sdc > "$sdc"
if grep -q 'set_driving_cell\|set_timing_derate' "$sdc"; then
  fail "a driving cell or derate is left in $sdc"
fi

libs_of() {
  case $1 in
    slow*) echo "$SLOW_LIBS" ;;
    typ*)  echo "$TYP_LIBS" ;;
    fast*) echo "$FAST_LIBS" ;;
  esac
}

# At most THREADS sessions at once
pids=()
start() {
  "$@" &
  pids+=($!)
  [ "${#pids[@]}" -lt "$threads" ] || { wait "${pids[0]}"; pids=("${pids[@]:1}"); }
}

# Liberty and insertion, one corner a session
# No session may see a second corner's Liberty or SPEF.
timing() {
  local corner=$1
  env VIEWS_ODB="$odb" VIEWS_CORNER="$corner" VIEWS_LIBS="$(libs_of "$corner")" \
    VIEWS_SPEF="$out/xeng_$corner.spef" VIEWS_SDC="$sdc" VIEWS_LIBERTY="$out/xeng_$corner.lib" \
    openroad -exit -no_init -threads 1 scripts/views_timing.tcl > "$out/logs/timing_$corner.log" 2>&1
}

# Hand-off SDC, one mode and corner a session
# The session reads the mode's SDC as sign-off does, writes it with the
# reference of every port budget resolved for the corner, and keeps the
# port slacks that the plain SDC must give again.
handoff() {
  local mode=$1 corner=$2
  env VIEWS_ODB="$odb" VIEWS_MODE="$mode" VIEWS_CORNER="$corner" VIEWS_LIBS="$(libs_of "$corner")" \
    VIEWS_SPEF="$out/xeng_$corner.spef" VIEWS_MODE_SDC="constraints/xeng_$mode.sdc" \
    VIEWS_HANDOFF_SDC="$out/xeng_${mode}_$corner.sdc" VIEWS_SLACKS="$out/logs/slacks_${mode}_$corner.txt" \
    openroad -exit -no_init -threads 1 scripts/views_sdc.tcl > "$out/logs/sdc_${mode}_$corner.log" 2>&1
}

for corner in $corners; do
  start timing "$corner"
done
for mode in $modes; do
  for corner in $corners; do
    start handoff "$mode" "$corner"
  done
done
wait
pids=()

for corner in $corners; do
  log=$out/logs/timing_$corner.log
  grep -q '^views_timing: pass' "$log" || { tail -5 "$log"; fail "timing view at $corner"; }
  # Every parasitic must land on the netlist
  if grep -q 'STA-16[0-9][0-9]' "$log"; then
    grep -m3 'STA-16[0-9][0-9]' "$log"
    fail "SPEF at $corner does not match the database"
  fi
done
for mode in $modes; do
  for corner in $corners; do
    log=$out/logs/sdc_${mode}_$corner.log
    grep -q '^views_sdc: pass' "$log" || { tail -5 "$log"; fail "hand-off SDC of $mode at $corner"; }
  done
done

# Abstract and netlists
env VIEWS_ODB="$odb" VIEWS_LEF="$out/xeng.lef" VIEWS_NETLIST="$out/xeng.v" VIEWS_NETLIST_PG="$out/xeng_pg.v" \
  openroad -exit -no_init -threads "$threads" scripts/views_layout.tcl > "$out/logs/layout.log" 2>&1
grep -q '^views_layout: pass' "$out/logs/layout.log" || { tail -5 "$out/logs/layout.log"; fail "abstract or netlist"; }

# Hand-off SDC in plain OpenSTA
# Each is read by sta on the views' netlist, Liberty and SPEF alone, and
# must give every port's setup and hold slack of the mode's own SDC within
# 1 ps.
sdc_check() {
  local dir=$1 mode=$2 corner=$3 log=$4
  env VIEWS_DIR="$dir" VIEWS_MODE="$mode" VIEWS_CORNER="$corner" VIEWS_LIBS="$(libs_of "$corner")" \
    VIEWS_SLACKS="$out/logs/slacks_${mode}_$corner.txt" \
    sta -no_init -no_splash -exit scripts/views_sdc_check.tcl > "$log" 2>&1
}
for mode in $modes; do
  for corner in $corners; do
    start sdc_check "$out" "$mode" "$corner" "$out/logs/sdc_check_${mode}_$corner.log"
  done
done
wait
pids=()
for mode in $modes; do
  for corner in $corners; do
    log=$out/logs/sdc_check_${mode}_$corner.log
    grep '^views_sdc_check:' "$log" | tail -1
    grep -q '^views_sdc_check: pass' "$log" || { tail -5 "$log"; fail "hand-off SDC of $mode at $corner in OpenSTA"; }
  done
done

# Summary
insertion() {
  sed -n "s/^insertion $1 $2 //p" "$out/logs/timing_$2.log"
}
{
  echo "Views of $odb"
  echo "SPEF from $spef_dir"
  echo
  echo "Insertion delay at the clock port: mean arrival of the registers (SRAMs"
  echo "and clock gates left out), in ns, from the routed database with each"
  echo "corner's SPEF, an ideal edge at the port and no derate."
  echo
  printf '%-6s %16s %16s %16s\n' clock $corners
  for clock in clk pclk; do
    printf '%-6s' "$clock"
    for corner in $corners; do
      printf ' %16s' "$(insertion "$clock" "$corner")"
    done
    echo
  done
  echo
  echo "Worst port slack in ns, setup and hold, from the hand-off SDC in plain"
  echo "OpenSTA, and the largest difference at any port from the mode's own SDC"
  echo "read with the sign-off helper."
  echo
  printf '%-6s %-16s %9s %9s %9s %9s %9s\n' mode corner "in setup" "in hold" "out setup" "out hold" "largest"
  for mode in $modes; do
    for corner in $corners; do
      log=$out/logs/sdc_check_${mode}_$corner.log
      printf '%-6s %-16s' "$mode" "$corner"
      for side in "in  setup" "in  hold " "out setup" "out hold "; do
        printf ' %9s' "$(sed -n "s/^views_sdc_check: $mode $corner $side helper *[-0-9.]* hand-off *\([-0-9.]*\) ns$/\1/p" "$log")"
      done
      printf ' %9s\n' "$(sed -n "s/^views_sdc_check: $mode $corner largest difference at a port \([0-9.]*\) ns$/\1/p" "$log")"
    done
  done
  echo
  echo "Files"
  (cd "$out" && ls -l xeng* | awk '{printf "  %-32s %12d bytes\n", $NF, $5}')
} > "$out/views.txt"

# Check
check() {
  env VIEWS_ODB="$odb" VIEWS_DIR="$1" VIEWS_PIN_COUNT=212 \
    openroad -exit -no_init -threads 1 scripts/views_check.tcl > "$2" 2>&1
}
check "$out" "$out/logs/check.log"
grep '^views_check:' "$out/logs/check.log"
tail -1 "$out/logs/check.log" | grep -q '^views_check: pass' || fail "views_check"

# The check must fail on each broken copy
# The copies share the big files by hard links, and each broken file is
# written anew, never edited in place.
bad=$out/logs/bad
handoff_sdc=xeng_func_slow_1p08V_125C.sdc
for case in corners pin spef source reference; do
  rm -rf "$bad"
  mkdir -p "$bad"
  cp -al "$out"/xeng* "$out/views.txt" "$bad/"
  run=check
  case $case in
    corners)
      rm "$bad/xeng_fast_1p32V_m40C.lib"
      sed 's/^library (xeng_slow_1p08V_125C)/library (xeng_fast_1p32V_m40C)/' \
        "$out/xeng_slow_1p08V_125C.lib" > "$bad/xeng_fast_1p32V_m40C.lib"
      reason="at fast_1p32V_m40C .* is not below" ;;
    pin)
      rm "$bad/xeng.lef"
      sed '/^  PIN m_axis_tdata\[0\]$/,/^  END m_axis_tdata\[0\]$/d' "$out/xeng.lef" > "$bad/xeng.lef"
      reason="xeng.lef lacks 1 ports" ;;
    spef)
      rm "$bad/xeng_typ_1p20V_25C.spef"
      : > "$bad/xeng_typ_1p20V_25C.spef"
      reason="xeng_typ_1p20V_25C.spef empty" ;;
    source)
      rm "$bad/$handoff_sdc"
      cp constraints/xeng_func.sdc "$bad/$handoff_sdc"
      run=sdc
      reason="$handoff_sdc sources a file" ;;
    reference)
      rm "$bad/$handoff_sdc"
      sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$out/$handoff_sdc" > "$bad/$handoff_sdc"
      run=sdc
      reason="differs from the reference" ;;
  esac
  log=$out/logs/check_bad_$case.log
  if [ $run = check ]; then
    check "$bad" "$log" && fail "views_check passed with a broken copy ($case)"
    name=views_check
  else
    sdc_check "$bad" func slow_1p08V_125C "$log" && fail "views_sdc_check passed with a broken copy ($case)"
    name=views_sdc_check
  fi
  grep -q "^$name: .*$reason" "$log" || fail "$name failed on the broken copy ($case) for another reason"
  echo "views: the check fails as it must on a broken copy ($case): $(tail -1 "$log")"
done
rm -rf "$bad"

cat "$out/views.txt"
echo "views: pass ($out)"
