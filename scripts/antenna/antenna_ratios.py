#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent.parent))
from check_flow import Verdicts  # noqa: E402

TIMED_OUT = 124
METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
LAYER_RATIOS = [f"{short}_ratio" for short in list(METALS.values()) + list(VIAS.values())]
# rules that the run-time copy leaves as the kit wrote them, and the diode rules that it turns off
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
DIODE_RULES = [f"Ant.e_{metal}" for metal in METALS] + [f"Ant.f_{via}" for via in VIAS]
METAL_RULES = [f"Ant.b_{metal}" for metal in METALS]
VIA_RULES = [f"Ant.d_{via}" for via in VIAS]
LIMIT_TEXT = re.compile(r"= ([0-9.]+)\.$")
FLOAT_VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")
POLYGON_VALUE = re.compile(r"polygon: \((.*)\)")
TRANS = re.compile(r"(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*([0-9.]+))? (\S+),(\S+)")


class ReportError(Exception):
    pass


def transform(trans, point):
    match = TRANS.fullmatch(trans.strip())
    if not match:
        raise ReportError(f"unreadable placement '{trans}'")
    code, magnification, dx, dy = match.groups()
    x, y = point
    x, y = {"r0": (x, y), "r90": (-y, x), "r180": (-x, -y), "r270": (y, -x),
            "m0": (x, -y), "m45": (y, x), "m90": (-x, y), "m135": (-y, -x)}[code]
    scale = float(magnification or 1)
    return x * scale + float(dx), y * scale + float(dy)


def placements(cells, top, cell, point, depth=0):
    if cell == top:
        return [point]
    if depth > 32 or cell not in cells:
        raise ReportError(f"cell {cell} does not lead to {top}")
    found = []
    for parent, trans in cells[cell]:
        found += placements(cells, top, parent, transform(trans, point), depth + 1)
    return found


def polygon_centre(text):
    try:
        points = [tuple(float(number) for number in pair.split(",")) for pair in text.split(";")]
    except ValueError:
        raise ReportError(f"unreadable polygon ({text})")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ReportError(f"not a report database: <{root.tag}>")
    top = root.findtext("top-cell")
    categories = {}
    for category in root.iter("category"):
        categories[category.findtext("name")] = category.findtext("description") or ""
    cells = {}
    for cell in root.findall("cells/cell"):
        refs = [(ref.findtext("parent"), ref.findtext("trans")) for ref in cell.findall("references/ref")]
        cells[cell.findtext("name")] = refs

    nets = {}
    for item in root.findall("items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        ratios = {}
        centre = None
        for value in item.findall("values/value"):
            text = value.text or ""
            if match := FLOAT_VALUE.fullmatch(text):
                ratios[match.group(1)] = float(match.group(2))
            elif match := POLYGON_VALUE.fullmatch(text):
                centre = centre or polygon_centre(match.group(1))
            else:
                raise ReportError(f"unreadable value '{text[:60]}' under {category}")
        if category not in categories or centre is None:
            raise ReportError(f"item under '{category}' in {cell} has no known category or no polygon")
        # the layer ratios are the net's own, so items that share them in a cell are one net's gates
        if category in PLAIN_RULES:
            key = (cell, category, centre)
        else:
            key = (cell, "", tuple(round(ratios.get(name, 0.0), 6) for name in LAYER_RATIOS))
        net = nets.setdefault(key, {"cell": cell, "rules": [], "ratios": ratios, "centre": centre})
        if category not in net["rules"]:
            net["rules"].append(category)
    return top, categories, cells, nets


def rule_limit(categories, rule):
    match = LIMIT_TEXT.search(categories.get(rule, ""))
    if not match:
        raise ReportError(f"no limit in the description of {rule}")
    return float(match.group(1))


def describe(net, shorts, cells, top):
    parts = ", ".join(f"{name} {net['ratios'].get(short + '_ratio', 0.0):.1f}" for name, short in shorts.items()
                      if net["ratios"].get(short + "_ratio", 0.0) > 0)
    x, y = net["centre"]
    if net["cell"] == top:
        return f"{parts}; gate at ({x:.2f}, {y:.2f})"
    # the report gives a cell's placements in the top, which can be fewer than its instances
    where = placements(cells, top, net["cell"], net["centre"])
    spots = " ".join(f"({x:.2f}, {y:.2f})" for x, y in where[:4])
    more = f" and {len(where) - 4} more" if len(where) > 4 else ""
    return f"{parts}; gate at ({x:.2f}, {y:.2f}) in cell {net['cell']}, at {spots}{more} in {top}"


def judge_ratios(verdicts, name, nets, rules, shorts, limit, allowed, floor, cells, top, worst):
    found = [net for net in nets if any(rule in rules for rule in net["rules"])]
    for net in found:
        net["total"] = sum(net["ratios"].get(short + "_ratio", 0.0) for short in shorts.values())
    found.sort(key=lambda net: -net["total"])
    reached = [net for net in found if net["total"] >= limit]
    # the deck flags a ratio equal to its limit, and so does this check where no allowance is given
    over = [net for net in reached if net["total"] > allowed or allowed <= limit]
    if not found:
        verdicts.item(name, True, f"no net at or above {limit * floor:g}, half of the deck's {limit:g}")
        return
    verdicts.item(name, not over, f"worst {found[0]['total']:.1f}, {len(reached)} nets at or above the deck's "
                  f"{limit:g}, {len(over)} above {allowed:g}")
    shown = found[:worst] + [net for net in over if net not in found[:worst]]
    for rank, net in enumerate(shown, 1):
        total = 0.0
        crossing = ""
        for layer, short in shorts.items():
            total += net["ratios"].get(short + "_ratio", 0.0)
            if total >= limit:
                crossing = f", reaches {limit:g} on {layer}"
                break
        mark = "over" if net in over else "within"
        print(f"      {name} {rank}: ratio {net['total']:.1f} ({mark} {allowed:g}{crossing}); "
              f"{describe(net, shorts, cells, top)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--limit", type=float, default=220)
    parser.add_argument("--floor", type=float, default=0.5)
    parser.add_argument("--name", required=True)
    parser.add_argument("--gds", default="")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # the name leads, since one level's name can begin another's (dsl_master, dsl_master_compact)
    verdicts = Verdicts(f"{args.name}_antenna_", args.pending)
    # the deck can exit 0 after an error in its last step, such as writing the report
    errors = []
    if args.log and args.log.exists():
        errors = [line.strip() for line in args.log.read_text(errors="replace").splitlines()
                  if line.startswith("ERROR")][-2:]
    if args.status == TIMED_OUT:
        verdicts.item("run", False, f"the deck timed out on {args.gds}")
    elif args.status != 0 or errors:
        verdicts.item("run", False, f"the deck exited {args.status} on {args.gds}: {' '.join(errors) or 'no error line'}")
    else:
        verdicts.item("run", True, f"the deck ran on {args.gds}")

    try:
        top, categories, cells, nets = read_report(args.report)
        missing = [rule for rule in PLAIN_RULES + METAL_RULES + DIODE_RULES + VIA_RULES if rule not in categories]
        if missing:
            raise ReportError(f"{len(missing)} rules missing, such as {', '.join(missing[:3])}")
        metal_limit = rule_limit(categories, METAL_RULES[0])
        via_limit = rule_limit(categories, VIA_RULES[0])
    except (OSError, ElementTree.ParseError, ReportError) as error:
        verdicts.item("report", False, f"{args.report}: {error}")
        verdicts.finish()
        print("ANTENNA FAIL")
        sys.exit(1)
    nets = list(nets.values())
    verdicts.item("report", True, f"{len(categories)} rules, {len(nets)} nets flagged, top cell {top}")

    try:
        judge_ratios(verdicts, "metal", nets, METAL_RULES, METALS, metal_limit, args.limit, args.floor, cells, top,
                     args.worst)
        # the allowance above the deck's limit is given for the metal ratio alone
        judge_ratios(verdicts, "via", nets, VIA_RULES, VIAS, via_limit, via_limit, args.floor, cells, top, args.worst)
    except ReportError as error:
        verdicts.item("locations", False, str(error))
    diode_nets = [net for net in nets if set(net["rules"]) & set(DIODE_RULES)]
    verdicts.item("diode", not diode_nets, f"{len(diode_nets)} nets under the rules for a protected net, "
                  "which the strict copy turns off")
    plain = {rule: sum(rule in net["rules"] for net in nets) for rule in PLAIN_RULES}
    verdicts.item("other", not any(plain.values()), ", ".join(f"{rule} {count}" for rule, count in plain.items()))

    status = verdicts.finish()
    print("ANTENNA PASS" if status == 0 else "ANTENNA FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
