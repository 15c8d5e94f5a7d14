#!/usr/bin/env python3
# Sign-off power of a layout by group, unit, clock level, clock gate and SRAM, and the coupling
# of its clock nets, as reStructuredText tables

import argparse
import collections
import csv
import io
import json
import os
import re
import sys


class InputError(Exception):
    pass


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NET_COLUMNS = ["net", "root", "level", "parent", "driver", "cell", "loads", "registers", "gates",
               "buffers", "srams", "dummies", "others", "wire_pf", "pin_pf", "length_um", "rule"]
SINK_COLUMNS = ["net", "instance", "cell", "pin", "kind"]
TOP_COLUMNS = ["instance", "cell", "loads"]
RULE_COLUMNS = ["rule", "layer", "width_um", "spacing_um", "default_width_um", "default_spacing_um"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}

# Routes round the strips: the flow splits clock nets past 400 um
LONG_NET_UM = [300.0, 600.0]
OPEN_BINS = [0.0, 0.10, 0.25, 0.50, 0.75, 0.90, 1.0001]
ORIGINS = [("clkbuf_leaf_", "tree builder, leaf"), ("clkbuf_", "tree builder, inner"),
           ("delaybuf_", "tree builder, delay"), ("clk_slew_buf_", "slew and strip-route repair"),
           ("clk_port_buf_", "port buffers"), ("sram_clk_", "SRAM branch"), ("eco_clk_buf_", "ECO repeaters")]
SIZES = ["buf_16", "buf_8", "buf_4", "buf_2", "buf_1", "inv", "delay", "gate"]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def read_tsv(path, columns, allow_empty=False):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields where the header has {len(header)}")
            row = dict(zip(header, fields))
            row["_where"] = f"{path}:{line_number}"
            rows.append(row)
    if not rows and not allow_empty:
        raise InputError(f"{path}: no rows")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    activity = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            match = ACTIVITY_LINE.match(text)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                where = f"{path}:{line_number}"
                activity[name] = (number(match.group(2), where), number(match.group(3), where))
            elif text and text not in ACTIVITY_TRAILER:
                raise InputError(f"{path}:{line_number}: unparsed line '{text[:80]}'")
    if "clk" not in activity:
        raise InputError(f"{path}: no activity on clk")
    return activity


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


class Run:
    def __init__(self, name, signoff, tree, with_activity):
        self.name = name
        self.figures = read_figures(os.path.join(signoff, "report.json"))

        self.power = {}
        for row in read_tsv(os.path.join(signoff, "power", "instances.tsv"), POWER_COLUMNS):
            where = row["_where"]
            self.power[row["instance"]] = {
                "cell": row["cell"],
                "internal": number(row["internal_w"], where) * 1e3,
                "switching": number(row["switching_w"], where) * 1e3,
                "total": number(row["total_w"], where) * 1e3,
            }

        self.nets = read_tsv(os.path.join(tree, "clock_nets.tsv"), NET_COLUMNS)
        for net in self.nets:
            for key in ["level", "loads", "registers", "gates", "buffers", "srams", "dummies", "others",
                        "wire_pf", "pin_pf", "length_um"]:
                net[key] = number(net[key], net["_where"])
            net["level"] = int(net["level"])
        self.sinks = read_tsv(os.path.join(tree, "clock_sinks.tsv"), SINK_COLUMNS)
        self.top = {row["instance"]: row["loads"].split() for row in
                    read_tsv(os.path.join(tree, "top_cells.tsv"), TOP_COLUMNS)}
        self.activity = read_activity(os.path.join(signoff, "activity", "activity.tcl")) if with_activity else None

        self.tree()
        self.classify()

    # Clock tree: branch of every net, sinks below it and the gate above it
    def tree(self):
        self.net_by_name = {net["net"]: net for net in self.nets}
        self.drivers = {net["driver"]: net for net in self.nets if net["cell"] != "port"}
        children = collections.defaultdict(list)
        for net in self.nets:
            if net["parent"]:
                if net["parent"] not in self.net_by_name:
                    raise InputError(f"{net['_where']}: parent net {net['parent']} not in the tree")
                children[net["parent"]].append(net)
        self.dummies = collections.defaultdict(list)
        self.registers = []
        for sink in self.sinks:
            if sink["net"] not in self.net_by_name:
                raise InputError(f"{sink['_where']}: net {sink['net']} not in the tree")
            if sink["kind"] == "dummy":
                self.dummies[sink["net"]].append(sink["instance"])
            elif sink["kind"] == "register":
                self.registers.append(sink)

        def count(net):
            registers = net["registers"]
            srams = net["srams"]
            for child in children[net["net"]]:
                below = count(child)
                registers += below[0]
                srams += below[1]
            net["below"] = (registers, srams)
            return net["below"]

        for net in self.nets:
            if net["level"] == 0:
                count(net)
        for net in self.nets:
            registers, srams = net["below"]
            if net["root"] == "pclk":
                net["branch"] = "pclk"
            elif srams and registers:
                net["branch"] = "shared"
            elif srams:
                net["branch"] = "sram"
            else:
                net["branch"] = "registers"
            gate = None
            walk = net
            while walk is not None:
                if "lgcp" in walk["cell"]:
                    gate = walk["driver"]
                    break
                walk = self.net_by_name.get(walk["parent"])
            net["gate"] = gate
            net["power"] = sum(self.power_of(name) for name in [net["driver"]] + self.dummies[net["net"]]
                               if net["cell"] != "port" or name != net["driver"])

    def power_of(self, instance):
        if instance not in self.power:
            raise InputError(f"{self.name}: {instance} is in the clock tree but not in instances.tsv")
        return self.power[instance]["total"]

    def classify(self):
        dummy_cells = {name for names in self.dummies.values() for name in names}
        for name, entry in self.power.items():
            cell = entry["cell"]
            if cell.startswith("RM_"):
                group = ("SRAMs", "SRAM macros")
            elif name in self.drivers or "lgcp" in cell:
                if "lgcp" in cell:
                    group = ("clock network", "clock gates")
                elif "dlygate" in cell:
                    group = ("clock network", "delay cells (SRAM branch)")
                else:
                    group = ("clock network", "clock buffers")
            elif name in dummy_cells:
                group = ("clock network", "dummy loads")
            elif re.match(r"sg13g2_(s?df|dl[hl])", cell):
                group = ("registers", "scan flops")
            elif cell.startswith("sg13g2_dlygate"):
                group = ("combinational", "hold delay cells")
            elif cell.startswith("sg13g2_buf_"):
                group = ("combinational", "flow's buffers (repair, fanout, ports)")
            elif cell.startswith("sg13g2_tie"):
                group = ("combinational", "tie cells")
            elif cell.startswith(("sg13g2_fill", "sg13g2_antenna", "sg13g2_decap")):
                group = ("combinational", "fill and antenna")
            else:
                group = ("combinational", "logic")
            entry["group"] = group
            entry["unit"] = self.unit(name, cell, dummy_cells)

    # Cells at the top go to the unit of the first cells that they drive
    def unit(self, name, cell, dummy_cells):
        if name in self.drivers or name in dummy_cells:
            return "clock tree (no unit)"
        if "/" in name:
            top = name.split("/")[0]
            return "``u_acc_s*_l*`` (eight)" if re.fullmatch(r"u_acc_s\d_l\d", top) else top
        frontier = list(self.top.get(name, []))
        seen = set(frontier)
        for _ in range(20):
            units = collections.Counter(load.split("/")[0] for load in frontier if "/" in load
                                        and load not in self.drivers)
            if units:
                top = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
                return "``u_acc_s*_l*`` (eight)" if re.fullmatch(r"u_acc_s\d_l\d", top) else top
            following = []
            for load in frontier:
                for further in self.top.get(load, []):
                    if further not in seen:
                        seen.add(further)
                        following.append(further)
            if not following:
                break
            frontier = following
        return "top level (ports, fill)"

    def rate(self, pin):
        if pin not in self.activity:
            raise InputError(f"{self.name}: no activity for {pin}")
        return self.activity[pin]

    def pin(self, instance, pin):
        return instance.replace("/", ".") + "." + pin


def csv_table(title, header, rows):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(header)
    header_line = buffer.getvalue().rstrip("\n")
    lines = [f".. csv-table:: {title}", f"   :header: {header_line}", "   :widths: auto", ""]
    for row in rows:
        buffer = io.StringIO()
        csv.writer(buffer, lineterminator="\n").writerow([str(cell) for cell in row])
        lines.append("   " + buffer.getvalue().rstrip("\n"))
    return title, "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.2f}"


def group_sums(run):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for entry in run.power.values():
        for key in [entry["group"], (entry["group"][0], "")]:
            sums[key][0] += 1
            sums[key][1] += entry["total"]
            sums[key][2] += entry["switching"]
    return sums


GROUP_ORDER = ["clock network", "registers", "combinational", "SRAMs"]


def group_table(runs):
    totals = [group_sums(run) for run in runs]
    keys = sorted({key for sums in totals for key in sums},
                  key=lambda key: (GROUP_ORDER.index(key[0]), key[1] != "", -totals[0].get(key, [0, 0.0, 0.0])[1]))
    rows = []
    for key in keys:
        row = [f"**{key[0]}**" if not key[1] else key[1]]
        for sums in totals:
            count, power, switching = sums.get(key, [0, 0.0, 0.0])
            row += [f"{count:,}", mw(power), mw(switching)]
        rows.append(row)
    row = ["total"]
    for run in runs:
        row += [f"{len(run.power):,}", mw(sum(entry["total"] for entry in run.power.values())),
                mw(sum(entry["switching"] for entry in run.power.values()))]
    rows.append(row)
    row = ["sign-off's clock, sequential, combinational, macro"]
    for run in runs:
        row += ["", " / ".join(mw(run.figures[name]) for name in FIGURES[1:]), ""]
    rows.append(row)
    header = ["Group"] + [text for run in runs for text in (f"{run.name} cells", f"{run.name} mW", "of it switching")]
    return [csv_table("Power by group, typical corner, workload", header, rows)]


def unit_table(runs):
    sums = [collections.defaultdict(lambda: [0, 0.0, 0.0]) for _ in runs]
    for run, unit_sums in zip(runs, sums):
        for entry in run.power.values():
            unit = unit_sums[entry["unit"]]
            unit[0] += 1
            unit[1] += entry["total"]
            if entry["group"][0] == "SRAMs":
                unit[2] += entry["total"]
    units = sorted({unit for unit_sums in sums for unit in unit_sums}, key=lambda unit: -sums[0].get(unit, [0, 0.0])[1])
    rows = []
    for unit in units:
        row = [unit]
        for unit_sums in sums:
            count, power, sram = unit_sums.get(unit, [0, 0.0, 0.0])
            row += [f"{count:,}", mw(power), mw(sram) if sram else ""]
        rows.append(row)
    header = ["Unit"] + [text for run in runs for text in (f"{run.name} cells", f"{run.name} mW", "of it SRAM")]
    return [csv_table("Power by unit (cells at the top go to the unit that they drive)", header, rows)]


def size_of(cell):
    if "lgcp" in cell:
        return "gate"
    if "dlygate" in cell:
        return "delay"
    if cell.startswith("sg13g2_inv"):
        return "inv"
    match = re.match(r"sg13g2_(buf_\d+)", cell)
    return match.group(1) if match and match.group(1) in SIZES else cell


# Size columns that hold a count in at least one row
def sized_table(title, label, rows, tail):
    used = [size for size in SIZES if any(row[1].get(size) for row in rows)]
    header = [label, "Cells" if label == "Origin" else "Nets"] + used + tail
    body = [[row[0], row[2]] + [row[1].get(size, "") for size in used] + row[3] for row in rows]
    return csv_table(title, header, body)


def level_sums(nets):
    return [f"{sum(net['wire_pf'] for net in nets):.3f}", f"{sum(net['pin_pf'] for net in nets):.3f}",
            f"{sum(net['length_um'] for net in nets) / 1000:.2f}", mw(sum(net["power"] for net in nets))]


def level_row(label, nets):
    sizes = collections.Counter(size_of(net["cell"]) for net in nets if net["cell"] != "port")
    return [label, sizes, len(nets), level_sums(nets)]


def spans(levels):
    groups = []
    for level in sorted(levels):
        if groups and level == groups[-1][1] + 1:
            groups[-1][1] = level
        else:
            groups.append([level, level])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in groups)


# Levels down to the trunk's end in one row, then every level above the bar
# on its own, then the rest
TRUNK_LEVEL = 12
LEVEL_BAR_MW = 0.5


def level_rows(nets):
    levels = collections.defaultdict(list)
    for net in nets:
        levels[net["level"]].append(net)
    trunk = [net for net in nets if net["level"] <= TRUNK_LEVEL]
    rows = [level_row(f"0 to {TRUNK_LEVEL}", trunk)]
    rest = []
    for level in sorted(level for level in levels if level > TRUNK_LEVEL):
        if sum(net["power"] for net in levels[level]) > LEVEL_BAR_MW:
            rows.append(level_row(str(level), levels[level]))
        else:
            rest.append(level)
    if rest:
        rows.append(level_row(f"other ({spans(rest)})", [net for level in rest for net in levels[level]]))
    return rows


def origin(net):
    if "lgcp" in net["cell"]:
        return "clock gates"
    for prefix, label in ORIGINS:
        if net["driver"].startswith(prefix):
            return label
    return "other"


def origin_rows(run):
    groups = collections.defaultdict(list)
    for net in run.nets:
        if net["cell"] != "port":
            groups[origin(net)].append(net)
    labels = [label for _, label in ORIGINS] + ["clock gates", "other"]
    rows = []
    for label in [label for label in labels if label in groups]:
        nets = groups[label]
        sizes = collections.Counter(size_of(net["cell"]) for net in nets)
        power = sum(run.power_of(net["driver"]) for net in nets)
        rows.append([label, sizes, len(nets), [mw(power)]])
    dummies = [name for names in run.dummies.values() for name in names]
    rows.append(["dummy loads", {}, len(dummies), [mw(sum(run.power_of(name) for name in dummies))]])
    return rows


def origin_table(run):
    return sized_table(f"{run.name}: clock cells by origin (name prefix)", "Origin", origin_rows(run), ["mW"])


def clock_tables(run):
    register_nets = [net for net in run.nets if net["branch"] in ("registers", "shared")]
    rows = level_rows(register_nets)
    for label, branch in [("``clk`` all levels", ("registers", "shared")), ("SRAM branch", ("sram",)),
                          ("``pclk`` tree", ("pclk",))]:
        rows.append(level_row(label, [net for net in run.nets if net["branch"] in branch]))
    return [sized_table(f"{run.name}: ``clk`` tree by level from the port (mW: the drivers and dummy loads)",
                        "Level", rows, ["Wire pF", "Pin pF", "Length mm", "mW"]),
            origin_table(run)]


def long_net_table(runs):
    rows = []
    for limit in LONG_NET_UM + [0.0]:
        row = [f"{limit:.0f} um or longer" if limit else "every clock net"]
        for run in runs:
            total_wire = sum(net["wire_pf"] for net in run.nets)
            nets = [net for net in run.nets if net["length_um"] >= limit]
            wire = sum(net["wire_pf"] for net in nets)
            row += [len(nets), f"{sum(net['length_um'] for net in nets) / 1000:.2f}", f"{wire:.3f}",
                    f"{100 * wire / total_wire:.0f}%", mw(sum(net["power"] for net in nets))]
        rows.append(row)
    header = ["Routed length"] + [text for run in runs for text in
                                  (f"{run.name} nets", "Length mm", "Wire pF", "Share of wire", "Driver mW")]
    return [csv_table("Long clock nets", header, rows)]


def gate_figures(run):
    clock_rate = run.rate("clk")[0]
    gates = {}
    for net in run.nets:
        if "lgcp" in net["cell"]:
            gate = net["driver"]
            rate = run.rate(run.pin(gate, "CLK"))[0]
            gclk = run.rate(run.pin(gate, "GCLK"))[0]
            if rate <= 0:
                raise InputError(f"{run.name}: gate {gate} has a quiet CLK")
            gates[gate] = {"open": gclk / rate, "registers": 0}
    cells = sum(1 for entry in run.power.values() if "lgcp" in entry["cell"])
    if cells != len(gates):
        raise InputError(f"{run.name}: {cells} clock gates in instances.tsv, {len(gates)} on the tree")

    gated = 0
    ungated = collections.Counter()
    gated_units = collections.Counter()
    clock_pins = 0
    for sink in run.registers:
        net = run.net_by_name[sink["net"]]
        unit = run.power[sink["instance"]]["unit"] if sink["instance"] in run.power else "?"
        if net["root"] != "clk":
            continue
        clock_pins += 1
        if net["gate"]:
            gated += 1
            gates[net["gate"]]["registers"] += 1
            gated_units[unit] += 1
        else:
            ungated[unit] += 1

    weighted = sum(gate["open"] * gate["registers"] for gate in gates.values())
    figures = [
        len(gates),
        f"{clock_pins:,}",
        f"{gated:,} ({100 * gated / clock_pins:.1f}%)",
        f"{100 * weighted / max(gated, 1):.1f}%",
        f"{100 * (clock_pins - gated + weighted) / clock_pins:.1f}%",
        f"{clock_rate / 2e6:.1f} MHz",
    ]
    return gates, figures, ungated, gated_units


def gate_tables(runs):
    results = [gate_figures(run) for run in runs]
    labels = ["clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``)", "register clock pins on ``clk``",
              "of them behind a gate", "mean open share of the gated pins",
              "clock edges at ``clk`` register pins, against an ungated tree", "``clk`` toggle rate"]
    rows = [[label] + [result[1][index] for result in results] for index, label in enumerate(labels)]
    tables = [csv_table("Clock gates", ["Figure"] + [run.name for run in runs], rows)]

    rows = []
    for low, high in zip(OPEN_BINS, OPEN_BINS[1:]):
        row = [f"{100 * low:.0f} to {min(100, 100 * high):.0f}%"]
        for gates, _, _, _ in results:
            members = [gate for gate in gates.values() if low <= gate["open"] < high]
            row += [len(members), sum(gate["registers"] for gate in members)]
        rows.append(row)
    header = ["Open"] + [text for run in runs for text in (f"{run.name} gates", "Register pins")]
    tables.append(csv_table("Share of workload cycles each gate is open (GCLK against CLK toggle rate)",
                            header, rows))

    units = []
    for _, _, ungated, _ in results:
        units += [unit for unit, _ in ungated.most_common(8) if unit not in units]
    rows = [[unit] + [value for _, _, ungated, gated_units in results
                      for value in (ungated.get(unit, 0), gated_units.get(unit, 0))] for unit in units]
    header = ["Unit"] + [text for run in runs for text in (f"{run.name} ungated", "gated")]
    tables.append(csv_table("Ungated ``clk`` register pins by unit (largest eight of each)", header, rows))
    return tables


def sram_rows(run):
    clock_rate = run.rate("clk")[0] / 2
    rows = {}
    for name in sorted(entry for entry, value in run.power.items() if value["group"][0] == "SRAMs"):
        entry = run.power[name]
        duty = {pin: run.rate(run.pin(name, pin))[1] for pin in ["A_MEN", "B_MEN"]}
        enabled = duty["A_MEN"] + duty["B_MEN"]
        energy = entry["total"] * 1e-3 / (clock_rate * enabled) * 1e12 if enabled else 0.0
        rows[name.replace("/u_macro", "")] = [entry["total"], f"{100 * duty['A_MEN']:.1f}",
                                              f"{100 * duty['B_MEN']:.1f}", f"{energy:.1f}"]
    return rows


def sram_table(runs):
    results = [sram_rows(run) for run in runs]
    names = sorted({name for result in results for name in result})
    rows = []
    for name in names:
        row = [name]
        for result in results:
            if name not in result:
                raise InputError(f"SRAM {name} missing from one layout")
            row += [mw(result[name][0])] + result[name][1:]
        rows.append(row)
    rows.append(["all ten"] + [text for result in results
                               for text in (mw(sum(value[0] for value in result.values())), "", "", "")])
    header = ["SRAM"] + [text for run in runs for text in
                         (f"{run.name} mW", "A_MEN %", "B_MEN %", "pJ per enabled port cycle")]
    return [csv_table("SRAMs against their enables' duty (Liberty model, estimate)", header, rows)]


def compare_table(before, after):
    sums = [group_sums(before), group_sums(after)]
    keys = set(sums[0]) | set(sums[1])
    rows = []
    for key in sorted(keys, key=lambda key: (GROUP_ORDER.index(key[0]), key[1] != "", key[1])):
        first, second = sums[0].get(key, [0, 0.0, 0.0]), sums[1].get(key, [0, 0.0, 0.0])
        rows.append([f"**{key[0]}**" if not key[1] else key[1], f"{first[0]:,}", mw(first[1]),
                     f"{second[0]:,}", mw(second[1]), f"{second[1] - first[1]:+.2f}"])
    first = sum(entry["total"] for entry in before.power.values())
    second = sum(entry["total"] for entry in after.power.values())
    rows.append(["total", f"{len(before.power):,}", mw(first), f"{len(after.power):,}", mw(second),
                 f"{second - first:+.2f}"])
    for label, pick in [("clock buffers ``sg13g2_buf_16``", lambda net: net["cell"] == "sg13g2_buf_16"),
                        ("clock nets 300 um or longer", lambda net: net["length_um"] >= 300)]:
        counts = [sum(1 for net in run.nets if pick(net)) for run in (before, after)]
        powers = [sum(net["power"] for net in run.nets if pick(net)) for run in (before, after)]
        rows.append([label, counts[0], mw(powers[0]), counts[1], mw(powers[1]), f"{powers[1] - powers[0]:+.2f}"])
    wires = [sum(net["wire_pf"] for net in run.nets) for run in (before, after)]
    rows.append(["clock wire (pF)", "", f"{wires[0]:.2f}", "", f"{wires[1]:.2f}", f"{wires[1] - wires[0]:+.2f}"])
    header = ["Group", f"{before.name} cells", f"{before.name} mW", f"{after.name} cells", f"{after.name} mW", "mW"]
    tables = [csv_table(f"{before.name} to {after.name}", header, rows)]

    origins = [{row[0]: row for row in origin_rows(run)} for run in (before, after)]
    labels = list(origins[0]) + [label for label in origins[1] if label not in origins[0]]
    rows = []
    for label in labels:
        row = [label]
        for found in origins:
            _, sizes, count, power = found.get(label, [label, {}, 0, [mw(0)]])
            row += [count, sizes.get("buf_16", ""), power[0]]
        rows.append(row)
    header = ["Origin"] + [text for run in (before, after) for text in (f"{run.name} cells", "buf_16", "mW")]
    tables.append(csv_table(f"{before.name} to {after.name}: clock cells by origin", header, rows))
    return tables


# Clock net coupling from the SPEF
# The supply grid is not extracted as nets, so its coupling counts as ground.
SPEF_HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|"
                         r"BUS_DELIMITER|[TCRL]_UNIT)\b")
SPEF_SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC"}


def spef_name(text):
    return text.replace("\\", "")


def read_spef(path, wanted):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    names = {}
    owner = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{line_number}"
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            keyword = fields[0]

            if keyword == "*D_NET":
                if net is not None:
                    raise InputError(f"{where}: *D_NET inside {net['name']}, no *END")
                if len(fields) != 3:
                    raise InputError(f"{where}: unparsed line '{text[:80]}'")
                name = spef_name(names.get(fields[1], fields[1]))
                net = {"name": name, "id": fields[1], "total": number(fields[2], where),
                       "ground": 0.0, "pairs": [], "where": where}
                section = "*D_NET"
            elif keyword == "*END":
                if net is None:
                    raise InputError(f"{where}: *END outside a net")
                nets[net["name"]] = net
                net = None
                section = None
            elif keyword in SPEF_SECTIONS:
                if net is None:
                    raise InputError(f"{where}: {keyword} outside a net")
                section = keyword
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif SPEF_HEADER.match(text):
                continue
            elif section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2:
                continue
            elif section == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
                owner[fields[1]] = net["id"]
            elif section == "*CAP" and len(fields) == 3:
                net["ground"] += number(fields[2], where)
            elif section == "*CAP" and len(fields) == 4:
                net["pairs"].append((fields[1:3] if net["name"] in wanted else None, number(fields[3], where)))
            elif section in ("*RES", "*INDUC") and len(fields) == 4:
                continue
            else:
                raise InputError(f"{where}: unparsed line '{text[:80]}'")
    if net is not None:
        raise InputError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET section")

    result = {}
    for name in wanted:
        if name not in nets:
            raise InputError(f"{path}: clock net {name} has no *D_NET section")
        net = nets[name]
        coupling = sum(value for _, value in net["pairs"])
        if abs(net["ground"] + coupling - net["total"]) > max(1e-6, 1e-3 * net["total"]):
            raise InputError(f"{net['where']}: *CAP entries add up to {net['ground'] + coupling:.6g} pF, "
                             f"the header says {net['total']:.6g}")
        # Either node of a coupling entry can be the net's own
        clock = 0.0
        for nodes, value in net["pairs"]:
            others = [owner.get(node, node.split(":")[0]) for node in nodes]
            others = [other for other in others if other != net["id"]]
            if len(others) != 1:
                raise InputError(f"{net['where']}: coupling {' '.join(nodes)} does not join two nets")
            if spef_name(names.get(others[0], others[0])) in wanted:
                clock += value
        result[name] = {"total": net["total"], "ground": net["ground"], "coupling": coupling, "clock": clock}
    return result


class Coupling:
    def __init__(self, name, signoff, tree):
        self.name = name
        self.nets = read_tsv(os.path.join(tree, "clock_nets.tsv"), NET_COLUMNS)
        for net in self.nets:
            for key in ["registers", "srams", "others", "length_um"]:
                net[key] = number(net[key], net["_where"])
            net["level"] = int(number(net["level"], net["_where"]))
        self.rules = read_tsv(os.path.join(tree, "rules.tsv"), RULE_COLUMNS, allow_empty=True)
        caps = read_spef(os.path.join(signoff, "parasitics", "typ_1p20V_25C.spef"),
                         {net["net"] for net in self.nets})
        for net in self.nets:
            net.update(caps[net["net"]])
            if net["registers"] + net["srams"] + net["others"] > 0:
                net["band"] = "leaf nets (drive register or SRAM clock pins)"
            elif net["level"] <= TRUNK_LEVEL:
                net["band"] = f"trunk (levels 0 to {TRUNK_LEVEL})"
            else:
                net["band"] = f"inner nets (level {TRUNK_LEVEL + 1} on)"


BANDS = [f"trunk (levels 0 to {TRUNK_LEVEL})", f"inner nets (level {TRUNK_LEVEL + 1} on)",
         "leaf nets (drive register or SRAM clock pins)"]


def coupling_row(label, nets):
    total = sum(net["total"] for net in nets)
    coupling = sum(net["coupling"] for net in nets)
    length = sum(net["length_um"] for net in nets)
    return [label, len(nets), sum(1 for net in nets if net["rule"]), f"{length / 1000:.1f}", f"{total:.2f}",
            f"{1e3 * total / length:.3f}" if length else "",
            f"{sum(net['ground'] for net in nets):.2f}", f"{coupling:.2f}",
            f"{100 * coupling / total:.1f}%" if total else "", f"{sum(net['clock'] for net in nets):.2f}"]


def coupling_tables(layouts):
    rows = []
    for layout in layouts:
        rows.append([f"**{layout.name}**"] + [""] * 9)
        for band in BANDS:
            rows.append(coupling_row(band, [net for net in layout.nets if net["band"] == band]))
        ruled = [net for net in layout.nets if net["rule"]]
        if ruled:
            rows.append(coupling_row("nets with a non-default rule", ruled))
            rows.append(coupling_row("nets without", [net for net in layout.nets if not net["rule"]]))
        rows.append(coupling_row("every clock net", layout.nets))
    header = ["Clock nets", "Nets", "With a rule", "Length mm", "Total pF", "fF per um", "Ground pF", "Coupling pF",
              "Coupling share", "Of it to clock nets pF"]
    tables = [csv_table("Clock net capacitance, typical extraction", header, rows)]

    rows = []
    for layout in layouts:
        for net in sorted(layout.nets, key=lambda net: -net["coupling"])[:10]:
            rows.append([layout.name, f"``{net['net']}``", net["level"], net["band"].split(" (")[0],
                         net["rule"], f"{net['length_um']:.0f}", f"{1e3 * net['total']:.1f}",
                         f"{1e3 * net['coupling']:.1f}", f"{100 * net['coupling'] / net['total']:.0f}%"])
    header = ["Layout", "Net", "Level", "Band", "Rule", "Length um", "Total fF", "Coupling fF", "Share"]
    tables.append(csv_table("Clock nets with the most coupling (ten of each layout)", header, rows))

    # One row per run of layers with the same width and spacing in every layout
    layers = []
    settings = []
    for layout in layouts:
        values = collections.defaultdict(set)
        for rule in layout.rules:
            if rule["layer"] not in layers:
                layers.append(rule["layer"])
            values[rule["layer"]].add(tuple(f"{float(rule[key]):g}" for key in RULE_COLUMNS[2:]))
        for layer, value in values.items():
            if len(value) != 1:
                raise InputError(f"{layout.name}: the rules differ on {layer}")
        settings.append({layer: value.pop() for layer, value in values.items()})
    rows = [["rules defined, on clock nets", "", ""] +
            [f"{len({rule['rule'] for rule in layout.rules})}, {len({net['rule'] for net in layout.nets if net['rule']})}"
             for layout in layouts]]
    for layer in layers:
        defaults = {setting[layer][2:] for setting in settings if layer in setting}
        if len(defaults) != 1:
            raise InputError(f"the layouts differ on {layer}")
        row = list(defaults.pop()) + [" / ".join(setting[layer][:2]) if layer in setting else "" for setting in settings]
        if len(rows) > 1 and rows[-1][1:] == row:
            rows[-1][0] = rows[-1][0].split(" to ")[0] + " to " + layer
        else:
            rows.append([layer] + row)
    header = ["Layer", "Default width um", "Default spacing um"] + [f"{layout.name} rule width / spacing um"
                                                                   for layout in layouts]
    tables.append(csv_table("Non-default rules in the block", header, rows))
    return tables


# Every csv-table of the record is replaced by the printed table of its
# title, and a title that only one side has fails the update
def update_record(path, tables):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    blocks = dict(tables)
    if len(blocks) != len(tables):
        raise InputError("two tables share a title")
    lines = open(path).read().split("\n")
    result = []
    placed = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(".. csv-table:: "):
            title = line[len(".. csv-table:: "):]
            if title not in blocks:
                raise InputError(f"{path}:{index + 1}: no such table printed: {title}")
            if title in placed:
                raise InputError(f"{path}:{index + 1}: table placed twice: {title}")
            placed.add(title)
            result += blocks[title].rstrip("\n").split("\n")
            index += 1
            while index < len(lines) and (lines[index].startswith("   ") or lines[index] == ""):
                if lines[index] == "" and index + 1 < len(lines) and not lines[index + 1].startswith("   "):
                    break
                index += 1
            continue
        result.append(line)
        index += 1
    missing = [title for title in blocks if title not in placed]
    if missing:
        raise InputError(f"{path}: no place for table {missing[0]}")
    with open(path, "w") as handle:
        handle.write("\n".join(result))


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit, clock level, gate and SRAM")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("NAME", "SIGNOFF", "TREE"),
                        help="a sign-off folder with activity and the clock tree dump of its layout")
    parser.add_argument("--before", nargs=3, metavar=("NAME", "SIGNOFF", "TREE"))
    parser.add_argument("--after", nargs=3, metavar=("NAME", "SIGNOFF", "TREE"))
    parser.add_argument("--coupling", nargs=3, action="append", default=[], metavar=("NAME", "SIGNOFF", "TREE"),
                        help="a sign-off folder whose typical SPEF gives the clock nets' coupling")
    parser.add_argument("--update", metavar="RECORD", help="replace the tables of this record in place")
    arguments = parser.parse_args()
    if not arguments.run and not (arguments.before and arguments.after) and not arguments.coupling:
        parser.error("give --run, --before and --after, or --coupling")

    try:
        runs = [Run(*run, with_activity=True) for run in arguments.run]
        tables = []
        if runs:
            tables += group_table(runs)
            tables += unit_table(runs)
            for run in runs:
                tables += clock_tables(run)
            tables += long_net_table(runs)
            tables += gate_tables(runs)
            tables += sram_table(runs)
        if arguments.before and arguments.after:
            tables += compare_table(Run(*arguments.before, with_activity=False),
                                    Run(*arguments.after, with_activity=False))
        if arguments.coupling:
            tables += coupling_tables([Coupling(*layout) for layout in arguments.coupling])
        if arguments.update:
            update_record(arguments.update, tables)
    except InputError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    if not arguments.update:
        print("\n".join(text for _, text in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
