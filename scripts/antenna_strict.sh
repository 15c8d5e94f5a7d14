#!/usr/bin/env bash
# Antennas in a GDS by the kit's antenna deck, made strict at run time: a
# driver's or diode's diffusion protects a net only from the metal layer that
# joins it on. The kit's own deck counts any diffusion that the finished net
# reaches, through however high a metal, and so passes nets whose lower
# wires are etched while joined to a gate alone. The deck is rewritten from
# the kit's copy into OUT (nothing of it is kept in the repository), run on
# the whole GDS with the macros' own metal and gates, and its report is read
# by scripts/antenna_report.py, which fails on any item.
#   scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]
set -uo pipefail
cd "$(dirname "$0")/.."
gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
threads=${4:-4}
# The deck's run on the full level took over half an hour; a run that has
# not ended in three hours fails.
limit=${ANTENNA_TIMEOUT:-10800}

deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "antenna_strict: FAIL $*"; exit 1; }
[ -f "$deck/antenna.drc" ] || fail "no kit deck $deck/antenna.drc"
[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "klayout is not installed"
rm -rf "$out"; mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder
out=$(realpath "$out")
gds=$(realpath "$gds")

# 1. the diode flag off, so that every net is held to Ant.b's and Ant.d's
#    ratios; 2. and 3. each layer's and via's area counted as nothing where
#    the net as joined up to that layer reaches more than 0.16 um^2 of
#    diffusion; 4. the deck's own folder, for its rule values
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
# Each rewrite must have taken: the deck's lines may change with the kit
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag was not rewritten"
grep -qF '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" || fail "the diode was not added to the layer ratios"
grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" || fail "the layer ratio was not rewritten"
grep -qF "script_dir = '$deck'" "$out/strict.drc" || fail "the rule values' folder was not set"

echo "antenna_strict: $gds ($top), $threads threads, from $(date -u +%H:%M:%S)"
timeout "$limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "antenna_strict: deck ended at $(date -u +%H:%M:%S) with status $status"
[ $status -eq 124 ] && fail "the deck did not end within $limit s"
[ $status -eq 0 ] || { tail -5 "$out/klayout.log"; fail "klayout ended with status $status"; }
# KLayout ends with status 0 when it cannot write the report
if grep -q "ERROR" "$out/klayout.log"; then
  grep -m3 "ERROR" "$out/klayout.log"
  fail "klayout reported an error"
fi
python3 scripts/antenna_report.py "$out/antenna.lyrdb" "$gds" "$top"
