#!/usr/bin/env python3
import collections
import os
import re
import sys

SCAN_FLOP_AREA = 63.504


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def kind(cell):
    if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
        return "buffer" if "buf" in cell else "inverter"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_s?dfrbpq?_\d+$", cell):
        return "flop"
    if cell == "sg13g2_slgcp_1":
        return "clock gate"
    if cell.startswith("sg13g2_"):
        return "logic"
    return "macro or block"


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else None
    if not netlist or not os.path.exists(netlist):
        sys.exit(f"cell_count: no netlist {netlist}")
    libs = os.environ.get("SLOW_LIBS_ALL", "").split()
    areas = liberty_areas(libs)
    counts = collections.Counter()
    area = collections.Counter()
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell = found.group(1)
            counts[kind(cell)] += 1
            if cell in areas:
                area[kind(cell)] += areas[cell]
            else:
                unknown.add(cell)
    if not counts:
        sys.exit(f"cell_count: no cells in {netlist}")
    known_blocks = {"dsl_partition"}
    if unknown - known_blocks:
        sys.exit(f"cell_count: no Liberty area for {sorted(unknown - known_blocks)}")
    print(f"{'kind':<16}{'cells':>10}{'area um2':>14}")
    for name in ("logic", "flop", "clock gate", "inverter", "buffer", "tie", "macro or block"):
        print(f"{name:<16}{counts[name]:>10}{area[name]:>14.1f}")
    counted = counts["logic"] + counts["flop"] + counts["clock gate"] + counts["inverter"]
    cells = sum(area.values())
    scan = cells + counts["flop"] * SCAN_FLOP_AREA - area["flop"]
    print(f"logic cells apart from buffers and ties: {counted}")
    print(f"all cells: {sum(counts.values())}")
    print(f"cell area: {cells:.1f} um2")
    print(f"cell area with scan flops: {scan:.1f} um2")


if __name__ == "__main__":
    main()
