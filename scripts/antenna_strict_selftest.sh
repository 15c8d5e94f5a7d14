#!/usr/bin/env bash
# The strict antenna check (scripts/antenna_strict.sh) on a drawn test
# layout (scripts/antenna_strict_selftest.py): it must fail, with items at
# gates A and C alone, and the kit's own deck must leave C out, so that a
# strict run that lost its rewrite cannot pass this test.
#   scripts/antenna_strict_selftest.sh OUT
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/antenna-selftest}
rm -rf "$out"; mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder
out=$(realpath "$out")
fail() { echo "antenna-strict-selftest: FAIL $*"; exit 1; }
python3 scripts/antenna_strict_selftest.py "$out/test.gds" || fail "the test layout was not drawn"

scripts/antenna_strict.sh "$out/test.gds" antenna_selftest "$out/strict" 1 > "$out/strict.txt" 2>&1
status=$?
cat "$out/strict.txt"
[ $status -ne 0 ] || fail "the strict check passed the test layout"
grep -q "^antenna_strict: FAIL [0-9]* antenna items" "$out/strict.txt" || fail "the strict check did not fail on antenna items"
# Items by the gate's row: A at y 0, B at y 10, C at y 20 (the strips at y + 1.065)
rows=$(sed -n 's/^  gate [0-9]*: Ant\.b_[A-Za-z0-9]* ratio [0-9.]*.* at ([0-9.-]*, \([0-9-]*\)\.[0-9]*) .*/\1/p' "$out/strict.txt" | sort -un | tr '\n' ' ')
[ "$rows" = "0 20 " ] || fail "Ant.b items at rows '$rows', not at gates A and C alone (rows 0 and 20)"
others=$(grep '^  gate ' "$out/strict.txt" | grep -vc ': Ant\.b_' || true)
[ "$others" = 0 ] || fail "$others items of other rules"

# The kit's deck as shipped: gate A alone
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
klayout -b -r "$deck/antenna.drc" -rd input="$out/test.gds" -rd topcell=antenna_selftest \
  -rd report="$out/kit.lyrdb" -rd threads=1 > "$out/kit.log" 2>&1 || fail "the kit's deck did not run"
python3 scripts/antenna_report.py "$out/kit.lyrdb" > "$out/kit.txt" 2>&1
cat "$out/kit.txt"
rows=$(sed -n 's/^  gate [0-9]*: Ant\.b_[A-Za-z0-9]* ratio [0-9.]*.* at ([0-9.-]*, \([0-9-]*\)\.[0-9]*) .*/\1/p' "$out/kit.txt" | sort -un | tr '\n' ' ')
[ "$rows" = "0 " ] || fail "the kit's deck gave Ant.b items at rows '$rows', not at gate A alone"
echo "antenna-strict-selftest: pass"
