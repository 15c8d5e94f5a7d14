#!/usr/bin/env python3
"""Read the strict antenna deck's report (scripts/antenna_strict.sh).

    antenna_report.py REPORT.lyrdb [GDS TOPCELL]

Prints each rule's count of items and, for each item, its place in um and
the top-level instance that holds it (when the GDS is given), then
'antenna_strict: pass' or 'antenna_strict: FAIL ...'. It fails on any item
of an antenna rule, on a report without the deck's antenna rules, and on
an item or value that it cannot read.
"""
import re
import sys
import xml.etree.ElementTree as ET

# The deck's rules: Ant.a to Ant.i, Ant.b, .d, .e and .f for each layer
RULE = re.compile(r"^Ant\.[a-i](_[A-Za-z0-9]+)?$")
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
VALUE = re.compile(r"^\[#([A-Za-z0-9_]+)\] float: (-?[0-9.e+-]+)$")
LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
          "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def ratio_name(category):
    """The deck's value for a cumulative rule's ratio, or None for another rule."""
    rule, _, layer = category.partition("_")
    short = LAYERS.get(layer)
    if rule in ("Ant.b", "Ant.e"):
        return None if short is None else ("m1_ratio" if short == "m1" else f"sum_m1_{short}")
    if rule in ("Ant.d", "Ant.f"):
        return None if short is None else f"sum_{'v1' if short == 'v1' else 'v1_' + short}"
    return None


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def unquote(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = text[1:-1]
    return text


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: antenna_report.py REPORT.lyrdb [GDS TOPCELL]")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    categories = []
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None:
            categories.append(unquote(name.text))
    rules = [name for name in categories if RULE.match(name)]
    # Ant.a, .c, .g, .h, .i and the four cumulative rules on seven metals
    # and six vias
    if len(rules) < 5 + 2 * 7 + 2 * 6:
        fail(f"the report has {len(rules)} antenna rules, not the deck's 31: {categories}")

    items = []
    for item in root.iter("item"):
        category = unquote(item.findtext("category"))
        if category not in categories:
            fail(f"an item of an unknown rule {category!r}")
        shapes = []
        notes = []
        values = item.find("values")
        for value in (values if values is not None else []):
            text = (value.text or "").strip()
            kind, _, body = text.partition(":")
            if kind in ("polygon", "box", "edge", "edge-pair", "path"):
                points = [(float(x), float(y)) for x, y in POINT.findall(body)]
                if not points:
                    fail(f"an item of {category} with a shape that has no points: {text}")
                shapes.append(points)
            else:
                notes.append(text)
        if not shapes:
            fail(f"an item of {category} without a shape")
        items.append((category, shapes, notes))

    owners = {}
    if len(sys.argv) == 4 and items:
        import klayout.db as db
        layout = db.Layout()
        layout.read(sys.argv[2])
        top = layout.cell(sys.argv[3])
        if top is None:
            fail(f"no cell {sys.argv[3]} in {sys.argv[2]}")
        dbu = layout.dbu
        for index, (_, shapes, _) in enumerate(items):
            xs = [x for shape in shapes for x, _ in shape]
            ys = [y for shape in shapes for _, y in shape]
            x = (min(xs) + max(xs)) / 2
            y = (min(ys) + max(ys)) / 2
            box = db.Box(round(x / dbu), round(y / dbu), round(x / dbu) + 1, round(y / dbu) + 1)
            names = []
            for inst in top.each_overlapping_inst(box):
                cell = layout.cell(inst.cell_index)
                names.append(cell.name)
            owners[index] = ", ".join(sorted(names)) or "top-level wiring"

    counts = {}
    for category, _, _ in items:
        counts[category] = counts.get(category, 0) + 1
    # One line a gate: the first rule that it breaks, with the ratio there,
    # and its worst ratio, from the values that the deck gives each item
    gates = {}
    for index, (category, shapes, notes) in enumerate(items):
        xs = [x for shape in shapes for x, _ in shape]
        ys = [y for shape in shapes for _, y in shape]
        key = (round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3))
        values = {}
        for note in notes:
            match = VALUE.match(note)
            if not match:
                fail(f"an item of {category} with a value that cannot be read: {note}")
            values[match.group(1)] = float(match.group(2))
        ratio = values.get(ratio_name(category))
        gate = gates.setdefault(key, {"index": index, "rules": []})
        gate["rules"].append((category, ratio))
    print(f"antenna_strict: {len(rules)} antenna rules read, {len(items)} items on {len(gates)} gates")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    order = {name: rank for rank, name in enumerate(categories)}
    for number, (key, gate) in enumerate(sorted(gates.items(), key=lambda entry: entry[1]["index"]), start=1):
        rules_hit = sorted(gate["rules"], key=lambda rule: order.get(rule[0], 0))
        first, ratio = rules_hit[0]
        known = [rule for rule in rules_hit if rule[1] is not None]
        worst = max(known, key=lambda rule: rule[1]) if known else None
        where = f"({key[0]:.2f}, {key[1]:.2f}) to ({key[2]:.2f}, {key[3]:.2f})"
        owner = f" in {owners[gate['index']]}" if gate["index"] in owners else ""
        text = f"{first} ratio {ratio:.1f}" if ratio is not None else f"{first} (no ratio given)"
        if worst is not None and worst[0] != first:
            text += f", worst {worst[1]:.1f} ({worst[0]})"
        print(f"  gate {number}: {text} at {where}{owner}")

    bad = [category for category, _, _ in items if RULE.match(category)]
    if bad:
        fail(f"{len(bad)} antenna items in {len(counts)} rules")
    print("antenna_strict: pass")


if __name__ == "__main__":
    main()
