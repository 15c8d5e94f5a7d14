#!/usr/bin/env python3
"""Nets whose routing the ECO changed (issue item 7's measure).

    scripts/eco_nets.py BASE_DEF ECO_DEF

Compares the routed wiring (everything from '+ ROUTED' on) of each signal
net in the NETS sections of the base's and the ECO's final DEF, and prints
one line: nets in each, nets that the ECO added and removed, and nets in
both whose wiring differs. It measures and does not judge, but it fails
(exit 1) on a file that cannot be read, a DEF without a NETS section, a
NETS count that does not match the nets read, so that a broken input
never reads as zero. Nets without wiring (unread ports, one-pin nets) are
counted apart.
"""
import hashlib
import sys


def read_nets(path):
    nets = {}
    declared = None
    section = False
    name = None
    text = []
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as err:
        sys.exit(f"eco_nets: FAIL cannot read {path}: {err}")
    with handle:
        for line in handle:
            s = line.strip()
            if s.startswith("NETS "):
                declared = int(s.split()[1])
                section = True
                continue
            if s.startswith("END NETS"):
                section = False
                continue
            if not section:
                continue
            if s.startswith("- "):
                name = s.split()[1]
                text = [s]
            elif name is not None:
                text.append(s)
            if name is not None and s.endswith(";"):
                joined = " ".join(text)
                at = joined.find("+ ROUTED")
                nets[name] = hashlib.sha1(joined[at:].encode()).hexdigest() if at >= 0 else None
                name = None
    if declared is None:
        sys.exit(f"eco_nets: FAIL no NETS section in {path}")
    if declared != len(nets):
        sys.exit(f"eco_nets: FAIL {path} declares {declared} nets, {len(nets)} read")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_nets.py BASE_DEF ECO_DEF")
    base = read_nets(sys.argv[1])
    eco = read_nets(sys.argv[2])
    unrouted = [n for n, h in base.items() if h is None]
    common = set(base) & set(eco)
    changed = sum(1 for n in common if base[n] != eco[n])
    print(f"eco_nets: base {len(base)} nets ({len(unrouted)} without wiring), ECO {len(eco)}; "
          f"added {len(set(eco) - set(base))}, removed {len(set(base) - set(eco))}, "
          f"rerouted {changed} of {len(common)} kept")


if __name__ == "__main__":
    main()
