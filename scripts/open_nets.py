#!/usr/bin/env python3
"""Signal nets that the ECO must route again, from sign-off's parasitics run.

    scripts/open_nets.py REPORT_JSON

The ECO's input parasitics come from `signoff run --only parasitics` on the
routed database. Where that run finds a loaded net whose extracted network
does not reach all its pins ("N of M loaded nets have no or partial
parasitics ... : NAMES"), this prints the names, one a line, so that the
ECO destroys their wires and routes them again (run 29: net18019 in the
base, whose routed wire joins every pin while its extraction left one pin
apart). It prints nothing when the parasitics check passed.

It fails (exit 1) on a report it cannot read, without the parasitics
check, with an item whose text it does not parse, or with fewer names
than the count that the item gives, so that a list cut short or a new kind
of failure never reads as nothing to do.
"""
import json
import re
import sys

ITEM = re.compile(r"^(\d+) of (\d+) loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: open_nets.py REPORT_JSON")
    try:
        with open(sys.argv[1], encoding="utf-8") as handle:
            report = json.load(handle)
        check = report["checks"]["parasitics"]
        status = check["status"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as err:
        sys.exit(f"open_nets: FAIL cannot read the parasitics check of {sys.argv[1]}: {err!r}")
    if not items:
        sys.exit("open_nets: FAIL the parasitics check has no items")
    names = []
    for item in items:
        if item.get("status") == "pass":
            continue
        text = item.get("text", "")
        match = ITEM.match(text)
        if not match:
            sys.exit(f"open_nets: FAIL item {item.get('name')}: not a list of open nets: {text}")
        listed = [name for name in re.split(r"[,\s]+", match.group(3)) if name]
        if len(listed) != int(match.group(1)):
            sys.exit(f"open_nets: FAIL item {item.get('name')}: {match.group(1)} nets counted, {len(listed)} named")
        names.extend(listed)
    if status != "pass" and not names:
        sys.exit(f"open_nets: FAIL the parasitics check is {status} with no open net named")
    for name in sorted(set(names)):
        print(name)


if __name__ == "__main__":
    main()
