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
cp constraints/xeng_func.sdc "$out/xeng_func.sdc"
cp constraints/xeng_shift.sdc "$out/xeng_shift.sdc"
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

# Liberty and insertion, one corner a session
# No session may see a second corner's Liberty or SPEF.
timing() {
  local corner=$1 libs=$2
  env VIEWS_ODB="$odb" VIEWS_CORNER="$corner" VIEWS_LIBS="$libs" \
    VIEWS_SPEF="$out/xeng_$corner.spef" VIEWS_SDC="$sdc" VIEWS_LIBERTY="$out/xeng_$corner.lib" \
    openroad -exit -no_init -threads 1 scripts/views_timing.tcl > "$out/logs/timing_$corner.log" 2>&1
}
pids=()
for corner in $corners; do
  case $corner in
    slow*) libs=$SLOW_LIBS ;;
    typ*)  libs=$TYP_LIBS ;;
    fast*) libs=$FAST_LIBS ;;
  esac
  timing "$corner" "$libs" &
  pids+=($!)
  [ "${#pids[@]}" -lt "$threads" ] || { wait "${pids[0]}"; pids=("${pids[@]:1}"); }
done
wait

for corner in $corners; do
  log=$out/logs/timing_$corner.log
  grep -q '^views_timing: pass' "$log" || { tail -5 "$log"; fail "timing view at $corner"; }
  # Every parasitic must land on the netlist
  if grep -q 'STA-16[0-9][0-9]' "$log"; then
    grep -m3 'STA-16[0-9][0-9]' "$log"
    fail "SPEF at $corner does not match the database"
  fi
done

# Abstract and netlists
env VIEWS_ODB="$odb" VIEWS_LEF="$out/xeng.lef" VIEWS_NETLIST="$out/xeng.v" VIEWS_NETLIST_PG="$out/xeng_pg.v" \
  openroad -exit -no_init -threads "$threads" scripts/views_layout.tcl > "$out/logs/layout.log" 2>&1
grep -q '^views_layout: pass' "$out/logs/layout.log" || { tail -5 "$out/logs/layout.log"; fail "abstract or netlist"; }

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
  echo "Files"
  (cd "$out" && ls -l xeng* | awk '{printf "  %-26s %12d bytes\n", $NF, $5}')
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
for case in corners pin spef; do
  rm -rf "$bad"
  mkdir -p "$bad"
  cp -al "$out"/xeng* "$out/views.txt" "$bad/"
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
  esac
  if check "$bad" "$out/logs/check_bad_$case.log"; then
    fail "views_check passed with a broken copy ($case)"
  fi
  grep -q "^views_check: .*$reason" "$out/logs/check_bad_$case.log" \
    || fail "views_check failed on the broken copy ($case) for another reason"
  echo "views: the check fails as it must on a broken copy ($case): $(tail -1 "$out/logs/check_bad_$case.log")"
done
rm -rf "$bad"

cat "$out/views.txt"
echo "views: pass ($out)"
