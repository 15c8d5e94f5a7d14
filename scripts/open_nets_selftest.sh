#!/usr/bin/env bash
# scripts/open_nets.py on small reports: nothing from a passed check, the
# named net from one open net, and a failure on a list cut short, on a
# failure of another kind and on a report without the check
set -uo pipefail
cd "$(dirname "$0")/.."
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
item() { printf '{"name": "%s", "status": "%s", "text": "%s"}' "$1" "$2" "$3"; }
report() { printf '{"checks": {"parasitics": {"status": "%s", "items": [%s]}}}\n' "$1" "$2"; }
open1="1 of 40995 loaded nets have no or partial parasitics (unrouted or open?): net18019"
report pass "$(item slow pass 'all loaded nets'), $(item fast pass 'all loaded nets')" > "$dir/pass.json"
report fail "$(item slow fail "$open1"), $(item fast fail "$open1")" > "$dir/one_open.json"
report fail "$(item slow fail '3 of 40995 loaded nets have no or partial parasitics (unrouted or open?): net1, net2')" > "$dir/cut_short.json"
report fail "$(item slow fail 'no SPEF written')" > "$dir/other.json"
echo '{"checks": {}}' > "$dir/no_check.json"
failed=0
expect() {
  local file=$1 rc=$2 out=$3 got got_rc
  got=$(python3 scripts/open_nets.py "$dir/$file" 2>&1); got_rc=$?
  if [ "$got_rc" -ne "$rc" ] || { [ -n "$out" ] && [ "$got" != "$out" ]; } || { [ -z "$out" ] && [ "$rc" -eq 0 ] && [ -n "$got" ]; }; then
    echo "open_nets_selftest: FAIL $file gave exit $got_rc and '$got'"
    failed=1
  fi
}
expect pass.json 0 ""
expect one_open.json 0 "net18019"
expect cut_short.json 1 ""
expect other.json 1 ""
expect no_check.json 1 ""
[ "$failed" = 0 ] && echo "open_nets_selftest: pass"
exit $failed
