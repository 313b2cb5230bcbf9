#!/usr/bin/env python3
"""Fit resistance and capacitance per micron of each routing layer to extracted nets.

Each signal net of a routed DEF gives its wire length on every layer and its via count on every cut
layer; its nominal SPEF gives the net's wire capacitance and the sum of its resistors. Capacitance is
fitted as C = sum(c_layer * length_layer), and resistance as R - sum(r_via * vias) = sum(r_layer *
length_layer), both by least squares over all nets of all designs given. The result is written as
the layout flow's estimate settings for each corner.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = {"slow": 1.12, "fast": 0.88}
ROUTING = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA = re.compile(r"\)\s+((?:Top)?Via\d)\w*\s*;?\s*$")


def fail(message):
    print(f"wire_rc: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def def_wires(path):
    """Lengths in um by layer and via counts by cut layer, per net, and whether each is a clock."""
    nets = {}
    units = None
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": {}, "clock": False}
            if name is None:
                continue
            if "+ USE CLOCK" in text:
                nets[name]["clock"] = True
            match = ROUTING.search(text)
            if not match:
                continue
            layer, rest = match.groups()
            via = VIA.search(rest)
            if via:
                cut = via.group(1)
                nets[name]["vias"][cut] = nets[name]["vias"].get(cut, 0) + 1
            if "RECT" in rest or layer not in LAYERS:
                continue
            points = POINT.findall(rest)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    nets[name]["length"][layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
    if units is None or not nets:
        fail(f"{path}: no units or no routed nets")
    return nets


def spef_totals(path):
    """Wire capacitance in pF and the sum of resistors in ohms, per net."""
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, index, capacitance = line.split()
                net = plain(names.get(index, index))
                totals[net] = [float(capacitance), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if section == "map" and re.match(r"\*\d+\s", line):
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    if not totals:
        fail(f"{path}: no nets")
    return totals


def lef_vias(path):
    """Resistance per cut in ohms, from the technology LEF."""
    vias = {}
    layer = None
    cut = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer, cut = fields[1], False
            elif fields[:2] == ["TYPE", "CUT"]:
                cut = True
            elif layer and cut and fields[:1] == ["RESISTANCE"]:
                vias[layer] = float(fields[1])
            elif fields[:1] == ["END"] and fields[1:2] == [layer]:
                layer = None
    if not vias:
        fail(f"{path}: no via resistance")
    return vias


def fit(rows, values):
    matrix = numpy.array(rows)
    used = matrix.sum(axis=0) > 0
    result = numpy.zeros(len(LAYERS))
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], numpy.array(values), rcond=None)
    result[used] = solution
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPEF"))
    parser.add_argument("--lef", required=True, help="technology LEF, for the via resistance")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, um")
    args = parser.parse_args()

    vias = lef_vias(args.lef)
    rows, capacitances, resistances = [], [], []
    lengths = {kind: dict.fromkeys(LAYERS, 0.0) for kind in ("signal", "clock")}
    counts = {}
    for name, def_path, spef_path in args.design:
        wires = def_wires(def_path)
        totals = spef_totals(spef_path)
        counts[name] = 0
        for net, wire in wires.items():
            length = sum(wire["length"].values())
            if net not in totals or length < args.min_length:
                continue
            capacitance, resistance = totals[net]
            via_ohms = sum(vias.get(cut, 0.0) * count for cut, count in wire["vias"].items())
            rows.append([wire["length"][layer] for layer in LAYERS])
            capacitances.append(capacitance)
            resistances.append(resistance - via_ohms)
            kind = "clock" if wire["clock"] else "signal"
            for layer in LAYERS:
                lengths[kind][layer] += wire["length"][layer]
            counts[name] += 1
        if counts[name] == 0:
            fail(f"{name}: no net of {args.min_length} um or more matches its SPEF")

    capacitance = fit(rows, capacitances)
    resistance = fit(rows, resistances)
    if (capacitance < 0).any() or (resistance < 0).any():
        fail(f"a layer fitted below zero: C {capacitance}, R {resistance}")
    predicted = numpy.array(rows) @ capacitance
    error = numpy.abs(predicted - numpy.array(capacitances)).sum() / numpy.array(capacitances).sum()

    print(f"# generated by scripts/wire_rc.py from {', '.join(f'{name} ({count} nets)' for name, count in counts.items())}")
    print(f"# nets of {args.min_length:g} um or more; mean capacitance error of the fit {100 * error:.1f}%")
    print("# nominal fit by layer; the commands below take kohm and pF per um, and kohm per via cut")
    routed = [layer for layer in LAYERS if lengths["signal"][layer] + lengths["clock"][layer] > 0]
    for index, layer in enumerate(LAYERS):
        total = lengths["signal"][layer] + lengths["clock"][layer]
        if layer in routed:
            print(f"#   {layer}: {resistance[index]:.4f} ohm/um, {capacitance[index] * 1e3:.4f} fF/um, "
                  f"{total:.0f} um fitted")
        else:
            print(f"#   {layer}: no wires, left to the platform")
    for corner, factor in CORNERS.items():
        print(f"\n# {corner}")
        for index, layer in enumerate(LAYERS):
            if layer not in routed:
                continue
            print(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance[index] * 1e-3:.5e} "
                  f"-capacitance {capacitance[index] * factor:.5e}")
        for kind, option in (("signal", "-signal"), ("clock", "-clock")):
            share = numpy.array([lengths[kind][layer] for layer in LAYERS])
            share = share / share.sum()
            print(f"set_wire_rc -corner {corner} {option} -resistance {share @ resistance * 1e-3:.5e} "
                  f"-capacitance {share @ capacitance * factor:.5e}")
    print()
    for cut, ohms in sorted(vias.items()):
        print(f"set_layer_rc -via {cut} -resistance {ohms * 1e-3:.5e}")


if __name__ == "__main__":
    main()
