#!/usr/bin/env python3
import argparse
import csv
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_flow import Verdicts  # noqa: E402
from check_floorplan import (FLOPS, LEAF_REPORT, REVISION_BITS, REVISION_CELL, SPARE, TIES, Layout,  # noqa: E402
                             clock_root, connections, plain, read_leaves, read_lefs, spare_groups)

SPARE_COLUMNS = ["instance", "cell", "group", "x_um", "y_um", "orientation", "clock", "clock_net", "clock_tie", "leaf",
                 "leaf_loads", "leaf_distance_um", "leaf_arrival_ns", "used", "function", "register"]
USED_COLUMNS = ["instance", "cell", "group", "function", "register"]
REVISION_COLUMNS = ["instance", "cell", "bit", "value", "drives", "x_um", "y_um", "orientation", "net"]


def place(cell):
    return [f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["orient"]]


# cells before ties, each in index order
def order(name):
    found = SPARE.fullmatch(plain(name))
    return bool(found.group(2)), int(found.group(3))


# A spare cell is used once an output drives a load or an input has left the ties of its group. A tie
# counts as used only where the change lists it.
def in_use(layout, terms, drivers, name, ties):
    cell = layout.cells[name]
    if cell["master"] in TIES:
        return False
    if any(len(layout.nets[terms[(name, pin)]]) > 1 for pin in cell["outputs"] if (name, pin) in terms):
        return True
    inputs = cell["inputs"] - ({"CLK"} if fnmatch(cell["master"], FLOPS) else set())
    return any(drivers.get(terms.get((name, pin)), (None, None))[0] not in ties for pin in inputs)


def read_used(path):
    if not path.is_file():
        sys.exit(f"{path}: no list of the spare cells that the change uses")
    with path.open(newline="") as table:
        reader = csv.DictReader(table)
        rows = list(reader)
    if reader.fieldnames != USED_COLUMNS:
        sys.exit(f"{path}: columns are not {','.join(USED_COLUMNS)}")
    return {row["instance"]: row for row in rows}


# A spare flop's clock pin waits on a tie-low of its group, and a change joins it to the leaf that the
# clock tree kept for the group. A joined flop is listed with the clock that it is on.
def flop_clock(layout, terms, drivers, name, ties, leaf, problems):
    net = terms.get((name, "CLK"))
    driver = drivers.get(net, (None, None))[0]
    figures = [leaf["leaf"], str(leaf["loads"]), f"{leaf['distance_um']:.1f}", f"{leaf['arrival_ns']:.3f}"]
    if driver in ties and layout.cells[driver]["master"] == "sg13g2_tielo":
        return [leaf["clock"], plain(net), plain(driver)] + figures
    root, found = clock_root(layout, terms, drivers, name, "CLK")
    if root != leaf["clock"]:
        problems.append(f"{plain(name)} CLK {f'on {root}' if root else found}, neither on a tie-low of its group "
                        f"nor on {leaf['clock']}")
    return [root or "", plain(net or ""), ""] + figures


def spare_rows(verdicts, layout, terms, drivers, used, leaves_path):
    groups, misnamed = spare_groups(layout)
    leaves, problems = read_leaves(leaves_path)
    rows = []
    problems += [f"{name} follows no spare name" for name in misnamed]
    listed = dict(used)
    for group, members in sorted(groups.items()):
        ties = set(members["ties"])
        leaf = (leaves or {}).get(group)
        if leaves is not None and leaf is None:
            problems.append(f"group {group} not in {leaves_path}")
        for name in sorted(members["cells"] + members["ties"], key=order):
            cell = layout.cells[name]
            if not cell["placed"]:
                problems.append(f"{plain(name)} unplaced")
                continue
            clock = [""] * 7
            if fnmatch(cell["master"], FLOPS) and leaf:
                clock = flop_clock(layout, terms, drivers, name, ties, leaf, problems)
            change = listed.pop(plain(name), None)
            if change and (change["cell"], change["group"]) != (cell["master"], group):
                problems.append(f"{plain(name)} is a {cell['master']} of group {group}, listed as a "
                                f"{change['cell']} of group {change['group']}")
            connected = in_use(layout, terms, drivers, name, ties)
            if change and not connected and cell["master"] not in TIES:
                problems.append(f"{plain(name)} listed as used, but its inputs are tied and its outputs open")
            marks = ["yes", change["function"], change["register"]] if change else ["yes" if connected else "no", "", ""]
            rows.append([plain(name), cell["master"], group] + place(cell) + clock + marks)
    problems += [f"{name} listed as used is no spare cell of this level" for name in sorted(listed)]
    detail = f"{len(rows)} spare cells and ties in {len(groups)} groups"
    marked = sum(row[-3] == "yes" for row in rows)
    if used or marked:
        detail += f", {marked} used"
    verdicts.item("spare_list", bool(rows) and not problems,
                  detail + (f"; {len(problems)} problems, first {', '.join(problems[:4])}" if problems else ""))
    return rows


def revision_rows(verdicts, layout, terms):
    named = {plain(name): name for name in layout.cells}
    rows = []
    problems = []
    value = 0
    for bit in range(REVISION_BITS):
        driving = []
        for master, (pin, level) in TIES.items():
            instance = REVISION_CELL.format(bit=bit, level=level)
            name = named.get(instance)
            if name is None or not layout.cells[name]["placed"] or layout.cells[name]["master"] != master:
                problems.append(f"no placed {master} {instance}")
                continue
            net = terms.get((name, pin))
            drives = bool(net) and len(layout.nets[net]) > 1
            driving += [level] if drives else []
            rows.append([instance, master, str(bit), "1" if level == "high" else "0", "yes" if drives else "no"]
                        + place(layout.cells[name]) + [plain(net) if drives else ""])
        if len(driving) != 1:
            problems.append(f"bit {bit} driven by {len(driving)} ties")
        value |= (driving == ["high"]) << bit
    detail = f"{len(rows)} revision ties, bits 7:0 read 0x{value:02X}"
    verdicts.item("revision_list", not problems,
                  detail + (f"; {len(problems)} problems, first {', '.join(problems[:4])}" if problems else ""))
    return rows


def write(path, columns, rows):
    with path.open("w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows([columns] + rows)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="list a level's spare cells and revision cells with their places")
    parser.add_argument("def_file", type=Path, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--spares", type=Path, required=True, help="the spare cells' table")
    parser.add_argument("--revision", type=Path, help="the revision cells' table, at a level that has them")
    parser.add_argument("--used", type=Path, help="the spare cells that a change uses, with their function")
    parser.add_argument("--leaves", type=Path,
                        help=f"the leaves that the clock tree keeps for the groups (default reports/{LEAF_REPORT} "
                             "beside the DEF)")
    args = parser.parse_args()

    _, masters = read_lefs(args.lef)
    layout = Layout(args.def_file, masters)
    terms, drivers = connections(layout)
    verdicts = Verdicts("views_", "/dev/null")
    used = read_used(args.used) if args.used else {}
    leaves = args.leaves or args.def_file.parent / "reports" / LEAF_REPORT
    spares = spare_rows(verdicts, layout, terms, drivers, used, leaves)
    revision = revision_rows(verdicts, layout, terms) if args.revision else None
    if verdicts.failed:
        return verdicts.finish()

    write(args.spares, SPARE_COLUMNS, spares)
    if revision is not None:
        write(args.revision, REVISION_COLUMNS, revision)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
