#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_flow import Verdicts  # noqa: E402
from check_floorplan import Layout, pin_order_item, read_lefs, side_of  # noqa: E402

EDGES = ["north", "west", "south", "east"]


def main():
    parser = argparse.ArgumentParser(description="write the placed pins of a level as a table")
    parser.add_argument("def_file", type=Path, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--order", type=Path, required=True, help="the north edge's pin order")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    _, masters = read_lefs(args.lef)
    layout = Layout(args.def_file, masters)
    verdicts = Verdicts("views_", "/dev/null")
    pin_order_item(verdicts, layout, args.order)

    rows = []
    stray = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = side_of(layout, pin) if pin["x"] is not None else "unplaced"
        if edge not in EDGES:
            stray.append(f"{name} {edge}")
            continue
        position = pin["x"] if edge in ("north", "south") else pin["y"]
        rows.append((EDGES.index(edge), position, name, edge, pin["layer"]))
    detail = f"{len(rows)} signal pins on the die's edges"
    verdicts.item("pin_edges", not stray, detail + (f"; {len(stray)} not, first {stray[0]}" if stray else ""))
    if verdicts.failed:
        return verdicts.finish()

    lines = ["pin,edge,layer,position_um"]
    lines += [f"{name},{edge},{layer},{position:.3f}" for _, position, name, edge, layer in sorted(rows)]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
