#!/usr/bin/env python3
"""Split two sign-off power runs of a level by the report's groups and by cell class."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("clock", "registers", "combinational", "macros")
GROUP_FIGURES = {"clock": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational": "combinational_power_mw"}
STANDARD_CELLS = "sg13g2_"
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
OUTPUT_PINS = ("X", "Y", "GCLK")

# Repair and port buffering name their cells after the step and a number; synthesis names its cells
# after the RTL or with a bare number.
STEP_CLASSES = {
    "input": "port buffers", "output": "port buffers", "rebuffer": "repair rebuffer", "hold": "repair hold",
    "load_slew": "repair slew and load", "fanout": "repair fanout", "max_cap": "repair capacitance",
    "split": "repair split", "wire": "repair wire", "remap": "repair rebuilt logic",
}
STEP = re.compile(r"^([a-z_]+?)\d+$")
PREFIX_CLASSES = {"spare_": "spare cells", "eco_": "ECO cells", "FILLER_": "physical cells",
                  "ANTENNA_": "physical cells", "TAP_": "physical cells", "PHY_": "physical cells",
                  "diode_": "physical cells"}
REVISION = ".g_revision["
CLOCK_CLASSES = ("clock tree before gates", "clock gates", "clock tree after gates")
SYNTHESIS_CLASSES = ("synthesis, same name and cell", "synthesis, resized", "synthesis, one release only",
                     "synthesis, numbered")
NUMBERED = re.compile(r"^_\d+_$")
CLASSES = ["spare cells", "revision cells", *CLOCK_CLASSES, "ECO cells", "port buffers",
           *dict.fromkeys(title for title in STEP_CLASSES.values() if title.startswith("repair")),
           "physical cells", "macros", *SYNTHESIS_CLASSES]

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def read_table(path):
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    with handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise Unreadable(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            name, cell, *figures = (row[position] for position in index)
            try:
                internal, switching, leakage, total = (float(figure) * 1e3 for figure in figures)
            except ValueError:
                raise Unreadable(f"{path}:{number}: power {figures!r}") from None
            if name in cells:
                raise Unreadable(f"{path}:{number}: instance {name} twice")
            cells[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not cells:
        raise Unreadable(f"{path}: no instance")
    return cells


def read_group_lists(path, cells):
    members = {"sequential": set(), "clock": set()}
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["GROUP"]:
                if len(fields) != 3 or fields[1] not in members or fields[2] not in cells:
                    raise Unreadable(f"{path}:{number}: {line.strip()[:80]}")
                members[fields[1]].add(fields[2])
            finished = finished or line.strip() == "SCRIPT FINISHED"
    if not finished or not members["sequential"] or not members["clock"]:
        raise Unreadable(f"{path}: unfinished, or without registers or clock cells")
    return members


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    header = text.find(");")
    if not text.startswith("module") and "\nmodule " not in text or header < 0:
        raise Unreadable(f"{path}: no module")
    instances = {}
    for match in INSTANCE.finditer(text, header + 2):
        cell, name, pins = match.groups()
        if cell in DECLARATIONS:
            continue
        instances[name.strip().replace("\\", "")] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return instances


def read_level(folder, netlist_path):
    cells = read_table(os.path.join(folder, "instances.tsv"))
    members = read_group_lists(os.path.join(folder, "clocks.log"), cells)
    instances = read_netlist(netlist_path)
    if set(instances) != set(cells):
        only_netlist = len(set(instances) - set(cells))
        only_table = len(set(cells) - set(instances))
        raise Unreadable(f"{netlist_path}: not the layout of {folder} ({only_netlist} instances only in the "
                         f"netlist, {only_table} only in the power table)")
    for name, entry in cells.items():
        if not entry["cell"].startswith(STANDARD_CELLS):
            entry["group"] = "macros"
        elif name in members["clock"]:
            entry["group"] = "clock"
        elif name in members["sequential"]:
            entry["group"] = "registers"
        else:
            entry["group"] = "combinational"
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    figures = {}
    if os.path.exists(report):
        try:
            figures = json.load(open(report))["figures"]
        except (ValueError, KeyError):
            raise Unreadable(f"{report}: no figures") from None
    for group, key in GROUP_FIGURES.items():
        if key in figures:
            summed = sum(entry["total"] for entry in cells.values() if entry["group"] == group)
            if abs(summed - figures[key]) > 0.0005:
                raise Unreadable(f"{folder}: {group} adds up to {summed:.4f} mW, the report gives {figures[key]:.4f}")
    return cells, instances


def mark_clock_tree(cells, instances):
    # roots are clock cells that no clock cell drives; a cell below a clock gate is gated
    clock = {name for name, entry in cells.items() if entry["group"] == "clock"}
    loads = defaultdict(list)
    driven = set()
    outputs = {}
    for name in clock:
        pins = instances[name][1]
        nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if not nets:
            raise Unreadable(f"clock cell {name} ({cells[name]['cell']}) has no output pin among {OUTPUT_PINS}")
        outputs[name] = nets
    clock_nets = {net for nets in outputs.values() for net in nets}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net in clock_nets:
                loads[net].append(name)
                if name in clock:
                    driven.add(name)
    sinks = defaultdict(int)
    pending = [(name, False) for name in clock - driven]
    seen = set()
    while pending:
        name, gated = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        gate = bool(CLOCK_GATE.match(cells[name]["cell"]))
        cells[name]["class"] = "clock gates" if gate else CLOCK_CLASSES[2] if gated else CLOCK_CLASSES[0]
        for net in outputs[name]:
            for load in loads[net]:
                if load in clock:
                    pending.append((load, gated or gate))
                elif not gated and not gate:
                    kind = "spare registers" if load.startswith("spare_") else \
                        "macros" if cells[load]["group"] == "macros" else cells[load]["group"]
                    sinks[kind] += 1
        if gate and not gated:
            sinks["clock gates"] += 1
    if seen != clock:
        raise Unreadable(f"{len(clock - seen)} clock cells not reached from a root")
    return sinks


def classify(old, new, same_synthesis):
    for cells in (old, new):
        for name, entry in cells.items():
            if "class" in entry:
                continue
            step = STEP.match(name)
            prefix = [title for prefix, title in PREFIX_CLASSES.items() if name.startswith(prefix)]
            if prefix:
                entry["class"] = prefix[0]
            elif REVISION in name:
                entry["class"] = "revision cells"
            elif step and step.group(1) in STEP_CLASSES:
                entry["class"] = STEP_CLASSES[step.group(1)]
            else:
                entry["class"] = "macros" if entry["group"] == "macros" else None

    # A synthesis name counts as the same cell only where both releases hold it outside every other
    # class. Each synthesis numbers its unnamed cells afresh, so those match only from one synthesis.
    for cells, other in ((old, new), (new, old)):
        for name, entry in cells.items():
            if entry["class"] is not None and entry["class"] not in SYNTHESIS_CLASSES:
                continue
            if NUMBERED.match(name) and not same_synthesis:
                entry["class"] = SYNTHESIS_CLASSES[3]
            elif name not in other or other[name]["class"] not in (None, *SYNTHESIS_CLASSES):
                entry["class"] = SYNTHESIS_CLASSES[2]
            elif other[name]["cell"] == entry["cell"]:
                entry["class"] = SYNTHESIS_CLASSES[0]
            else:
                entry["class"] = SYNTHESIS_CLASSES[1]


def totals(cells, key):
    power = defaultdict(float)
    count = defaultdict(int)
    for entry in cells.values():
        power[entry[key]] += entry["total"]
        count[entry[key]] += 1
    return power, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", nargs=2, required=True, metavar=("POWER", "NETLIST"),
                        help="sign-off's power folder (instances.tsv, clocks.log) and the level's final netlist")
    parser.add_argument("--new", nargs=2, required=True, metavar=("POWER", "NETLIST"))
    parser.add_argument("--labels", nargs=2, default=["old", "new"])
    parser.add_argument("--same-synthesis", action="store_true",
                        help="both layouts start from one synthesized netlist, so numbered cell names match too")
    args = parser.parse_args()

    try:
        old, old_instances = read_level(*args.old)
        new, new_instances = read_level(*args.new)
        old_sinks = mark_clock_tree(old, old_instances)
        new_sinks = mark_clock_tree(new, new_instances)
        classify(old, new, args.same_synthesis)
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1

    first, second = args.labels
    old_groups, _ = totals(old, "group")
    new_groups, _ = totals(new, "group")
    print(f"power by group (mW)       {first:>10} {second:>10} {'change':>9}")
    for group in GROUPS:
        print(f"  {group:22s}  {old_groups[group]:10.4f} {new_groups[group]:10.4f} "
              f"{new_groups[group] - old_groups[group]:+9.4f}")
    old_total, new_total = sum(old_groups.values()), sum(new_groups.values())
    print(f"  {'total':22s}  {old_total:10.4f} {new_total:10.4f} {new_total - old_total:+9.4f}")
    for label, cells in ((first, old), (second, new)):
        blank = sorted({entry["cell"] for entry in cells.values() if entry["group"] == "macros"
                        and entry["total"] == 0.0})
        if blank:
            count = sum(1 for entry in cells.values() if entry["cell"] in blank)
            print(f"  {label}: {count} macros of {', '.join(blank)} carry no power in this table")

    old_power, old_count = totals(old, "class")
    new_power, new_count = totals(new, "class")
    change = defaultdict(float)
    for sign, cells in ((-1, old), (1, new)):
        for entry in cells.values():
            change[(entry["class"], entry["group"])] += sign * entry["total"]
    print()
    print(f"power by class (mW)                 {'cells':>13} {first:>8} {second:>8} {'change':>8}   "
          + " ".join(f"{group[:8]:>8}" for group in GROUPS))
    for title in CLASSES:
        if not old_count[title] and not new_count[title]:
            continue
        print(f"  {title:32s} {old_count[title]:6d} {new_count[title]:6d} {old_power[title]:8.4f} "
              f"{new_power[title]:8.4f} {new_power[title] - old_power[title]:+8.4f}   "
              + " ".join(f"{change[(title, group)]:+8.4f}" for group in GROUPS))

    print()
    print(f"clock tree before gates, sinks   {first:>8} {second:>8}")
    for kind in ("registers", "spare registers", "clock gates", "macros", "combinational"):
        if old_sinks[kind] or new_sinks[kind]:
            print(f"  {kind:30s} {old_sinks[kind]:8d} {new_sinks[kind]:8d}")
    for title in CLOCK_CLASSES:
        for label, cells in ((first, old), (second, new)):
            sizes = defaultdict(int)
            for entry in cells.values():
                if entry["class"] == title:
                    sizes[entry["cell"]] += 1
            if sizes:
                print(f"  {title} {label}: " + ", ".join(f"{count} {cell}" for cell, count in sorted(sizes.items())))
    matched = sum(1 for name in old if name in new and new[name]["class"] in SYNTHESIS_CLASSES[:2])
    named = [sum(1 for entry in cells.values() if entry["class"] in SYNTHESIS_CLASSES[:3]) for cells in (old, new)]
    print(f"\nsynthesis names matched: {matched} of {named[0]} ({first}) and {named[1]} ({second})"
          + ("" if args.same_synthesis else ", numbered names left out"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
