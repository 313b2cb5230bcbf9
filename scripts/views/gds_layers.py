#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_flow import Verdicts  # noqa: E402

COLUMNS = ["layer", "datatype", "name", "kind", "shapes_base", "shapes_changed", "xor_area_um2", "differs"]
# the masks of the metal stack, which a metal-only change may alter; every other layer is a base layer
METAL = re.compile(r"(Metal\d|TopMetal\d|Via\d|TopVia\d)\.")
TILE_UM = 200.0


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = (properties.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    return layout, [cell.name for cell in tops]


# flat shape count of each layer: each cell's own shapes times its placements in the top
def flat_counts(layout, top):
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        times = placements.get(index, 0)
        if times:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += times * instance.cell_inst.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(layout.cell(cell).shapes(index).size() * times
                                                  for cell, times in placements.items())
    return counts


class Differences:
    """Where the two layouts differ, cell by cell, as boxes in the cell's own coordinates for each layer."""

    def __init__(self, base, changed):
        self.layouts = {"a": base, "b": changed}
        self.boxes = defaultdict(list)
        self.texts = defaultdict(int)
        self.whole = set()
        self.cell = {}
        self.layer = None
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_layer_in_a_only = diff.on_layer_in_b_only = self.whole_layer
        for side in "ab":
            for kind in ("box", "polygon", "path", "edge", "edge_pair"):
                setattr(diff, f"on_{kind}_in_{side}_only", self.shape(side))
            setattr(diff, f"on_text_in_{side}_only", self.text(side))
            setattr(diff, f"on_instance_in_{side}_only", self.instance(side))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.BoxesAsPolygons \
            | db.LayoutDiff.PathsAsPolygons
        diff.compare(base, changed, flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = {"a": cell_a and cell_a.cell_index(), "b": cell_b and cell_b.cell_index()}

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def whole_layer(self, info):
        self.whole.add((info.layer, info.datatype))

    def shape(self, side):
        def found(shape, properties):
            self.boxes[self.layer].append((side, self.cell[side], shape.bbox()))
        return found

    def text(self, side):
        def found(text, properties):
            self.texts[self.layer] += 1
            self.boxes[self.layer].append((side, self.cell[side], text.bbox()))
        return found

    # a placement that only one side has touches every layer of the cell placed
    def instance(self, side):
        def found(instance, properties):
            layout = self.layouts[side]
            for index in layout.layer_indexes():
                box = instance.bbox_per_layer(layout, index)
                if not box.empty():
                    info = layout.get_info(index)
                    self.boxes[(info.layer, info.datatype)].append((side, self.cell[side], box))
        return found


# a box of a cell, as it stands in the top at each placement of that cell
def in_top(layout, top, cell, box):
    if cell == top.cell_index():
        return [box]
    placed = top.begin_instances_rec()
    placed.targets = [cell]
    found = []
    while not placed.at_end():
        found.append(box.transformed(placed.trans() * placed.inst_trans()))
        placed.next()
    return found


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, column, row, tile, area, dbu, clip):
        self.total += area


# The two layouts are equal outside the windows, so their XOR within the windows is the whole XOR.
def xor_area(layouts, tops, layer, windows, threads):
    area = Areas()
    processor = db.TilingProcessor()
    for side in "ab":
        index = layouts[side].find_layer(*layer)
        if index is None:
            index = layouts[side].layer(*layer)
        processor.input(side, db.RecursiveShapeIterator(layouts[side], tops[side], index, windows, True))
    processor.var("windows", windows)
    processor.output("area", area)
    processor.frame = db.DBox(windows.bbox()) * layouts["a"].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(area, (windows & _tile).is_empty ? 0 : (((a ^ b) & windows & _tile).area))")
    processor.execute(f"XOR of {layer[0]}/{layer[1]}")
    return area.total * layouts["a"].dbu ** 2


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files of one top cell layer by layer")
    parser.add_argument("base", type=Path, help="the GDS that the change is made on")
    parser.add_argument("changed", type=Path, help="the changed GDS")
    parser.add_argument("--layers", type=Path, required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", type=Path, required=True, help="the table of layers")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    verdicts = Verdicts("layers_", "/dev/null")
    start = time.time()

    try:
        names = layer_names(args.layers)
    except (OSError, ElementTree.ParseError) as error:
        verdicts.item("layer_names", False, f"{args.layers}: {error}")
        return verdicts.finish()
    layouts = {}
    for side, path in (("a", args.base), ("b", args.changed)):
        try:
            layouts[side], tops = read(path)
        except RuntimeError as error:
            verdicts.item("inputs", False, f"{path} unreadable: {str(error).splitlines()[0]}")
            return verdicts.finish()
        if len(tops) != 1:
            verdicts.item("inputs", False, f"{path} has top cells {', '.join(tops) or 'none'}, where one is wanted")
            return verdicts.finish()
    base, changed = layouts["a"], layouts["b"]
    if base.top_cell().name != changed.top_cell().name or base.dbu != changed.dbu:
        verdicts.item("inputs", False, f"top cell {base.top_cell().name} at {base.dbu} um against "
                      f"{changed.top_cell().name} at {changed.dbu} um")
        return verdicts.finish()
    tops = {"a": base.top_cell(), "b": changed.top_cell()}
    verdicts.item("inputs", True, f"top cell {base.top_cell().name} in both, read in {time.time() - start:.0f} s")

    counts = {side: flat_counts(layouts[side], tops[side]) for side in "ab"}
    differences = Differences(base, changed)
    windows = defaultdict(db.Region)
    for layer, found in differences.boxes.items():
        for side, cell, box in found:
            windows[layer].insert(in_top(layouts[side], tops[side], cell, box))
    whole = db.Region(tops["a"].bbox() + tops["b"].bbox())
    for layer in differences.whole:
        windows[layer] = whole.dup()

    rows = []
    for layer in sorted(set(counts["a"]) | set(counts["b"])):
        shapes = [counts[side].get(layer, 0) for side in "ab"]
        if not any(shapes):
            continue
        area = xor_area(layouts, tops, layer, windows[layer].merged(), args.threads) if layer in windows else 0.0
        name = names.get(layer, "")
        kind = "metal" if METAL.match(name + ".") else "base"
        differs = area > 0 or shapes[0] != shapes[1] or differences.texts[layer] > 0
        rows.append([str(layer[0]), str(layer[1]), name or "unnamed", kind, str(shapes[0]), str(shapes[1]),
                     f"{area:.4f}", "yes" if differs else "no"])

    args.out.write_text("\n".join(",".join(row) for row in [COLUMNS] + rows) + "\n")
    changed_layers = [row for row in rows if row[-1] == "yes"]
    for row in changed_layers:
        print(f"      {row[2]} ({row[0]}/{row[1]}): {row[4]} shapes against {row[5]}, XOR {row[6]} um2")
    masks = sorted({row[2].split(".")[0] for row in changed_layers})
    verdicts.item("layers", bool(rows), f"{len(rows)} layers compared, {len(changed_layers)} differ"
                  + (f", masks {' '.join(masks)}" if masks else "") + f"; wrote {args.out}")
    base_rows = [row for row in rows if row[3] == "base"]
    moved = [row[2] for row in base_rows if row[-1] == "yes"]
    listed = sorted({row[2].split(".")[0] for row in base_rows})
    verdicts.item("base_layers", bool(base_rows) and not moved,
                  f"{len(base_rows)} base layers ({', '.join(listed)})"
                  + (f"; differ: {', '.join(moved)}" if moved else " unchanged"))
    print(f"compared in {time.time() - start:.0f} s with {args.threads} threads")
    status = verdicts.finish()
    print(f"LAYERS {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
