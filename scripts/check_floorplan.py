#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from collections import Counter
from fnmatch import fnmatch
from pathlib import Path

from check_flow import DATABASES, STAGES, Verdicts, sha256

UTILIZATION_LIMIT = 68.0
KEEPOUT_UM = 1.0
CHANNEL_LIMIT_UM = 40.0
WIRES_PER_UM = 2.08
GAP_LAYERS = ("Metal2", "Metal4")
GAP_FILL = 0.7
CONTROL_REACH_UM = 60.0
# the bridge's address-phase registers decode pins that span about 170 um
AHB_REACH_UM = 250.0
PORT_DEPTH = 4
LANES = 4
QUADS = 4
LANE_BITS = 32
COLUMNS = {0: ("u_partition0", "west"), LANES - 1: (f"u_partition{LANES - 1}", "east")}
BLOCK_LANES = (1, 2)
FLOPS = "sg13g2_*df*"
CLOCK_GATES = "sg13g2_*lgcp*"
EDGE_TOLERANCE_UM = 2.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PARTITION = "dsl_partition"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
REPEATERS = {
    "sg13g2_buf_*": ("A", "X", False),
    "sg13g2_dlygate*": ("A", "X", False),
    "sg13g2_inv_*": ("A", "Y", True),
}

# spare groups: spare_<group>_<index> for the cells, spare_<group>_tie<index> for their ties
SPARE = re.compile(r"spare_([^_]+)_(tie)?(\d+)")
SPARE_MIX = {
    "sg13g2_inv_2": 2,
    "sg13g2_buf_2": 2,
    "sg13g2_nand2_2": 2,
    "sg13g2_nor2_2": 2,
    "sg13g2_a21oi_2": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_2": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_sdfrbpq_1": 2,
}
DELAY_MIX = {"sg13g2_dlygate4sd3_1": 2}
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
HIGH_INPUTS = {"RESET_B"}
# The top's groups by name, with whether they hold the delay cells and the clock of their flops. A register
# brought in by metal in the bank channel (spine groups) or a pair channel that feeds an SRAM input needs
# the delay cells for hold.
TOP_GROUPS = {
    "north*": (False, "clk_core"),
    "bridge": (False, "clk_fabric"),
    "landing*": (False, "clk_core"),
    "spine*": (True, "clk_core"),
    "pair*": (True, "clk_core"),
}
# a group is placed on its spot by the legalizer, which moves it a few um into free sites
REACH_TOLERANCE_UM = 5.0
# Each group keeps an ungated register leaf of its clock with room for both of its flops within the
# fanout limit of 8, so that a change can join them by metal alone.
LEAF_LOADS = 6
LEAF_REACH_UM = 60.0
LEAF_REPORT = "spare_leaves.txt"
# The compact derivative stands every lane in a column above the landing strip, lanes 0 to 3 west to
# east, lanes 0 and 1 with their gaps east of the column and lanes 2 and 3 west, and the spine between
# the gaps of lanes 1 and 2. Its pair channel groups take the place of the spine groups.
COMPACT_GAP_SIDES = {0: "east", 1: "east", 2: "west", 3: "west"}
COMPACT_GAP_UM = 93.60
COMPACT_SPINE_UM = 210.24
COMPACT_GROUPS = {pattern: kind for pattern, kind in TOP_GROUPS.items() if pattern != "spine*"}
SITE_UM = 0.48
# The 256x64 derivative stands two pair columns above the landing strip, lanes 0 and 1 west and 2 and 3
# east, pair 2 x quad + column in each. A lane's gap lies on its own side of its column, lanes 0 and 2
# west and 1 and 3 east, so that the spine lies between the gaps of lanes 1 and 2. Lanes of cl_rsp_data
# stand at least a lane's span and one pin pitch apart.
PAIR_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PAIR_COLUMNS = 2
PAIR_GAP_SIDES = {0: "west", 1: "east", 2: "west", 3: "east"}
LANE_SPACING_UM = 245.76
PIN_PITCH_UM = LANE_SPACING_UM / LANE_BITS
PAIR_GROUPS = COMPACT_GROUPS
# The spare groups reach the logic above the partition row within about 600 um. The encoder outputs'
# cells beside the row are held to the compact derivative's reach.
PAIR_REACH_UM = 600.0
PAIR_ROW_REACH_UM = 955.0
REVISION_CELL = "u_north.g_revision[{bit}].u_cell.u_{level}"
REVISION_BITS = 8
REVISION_VALUE = 0x03

TOP_SIDES = {
    "north": ["cl_*", "sync_strobe", "ahb_*"],
    "south": ["enc_*"],
    "west": ["clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "test_mode", "scan_en", "scan_in", "scan_out"],
}

TARGETS = {
    "dsl_partition": {
        "sides": {
            "north": ["clk_core", "rst_core_n", "scan_en", "scan_in", "scan_out", "wr_*", "tb_*", "reg_*", "fault"],
            "south": ["enc_*"],
        },
        "top_layer": "Metal4",
        "chains": 4,
        "spares": {"groups": 12, "delay_groups": 0, "fabric_groups": 0, "kinds": {"*": (False, "clk_core")},
                   "reach_um": 120.0},
    },
    "dsl_master": {
        "sides": TOP_SIDES,
        "floorplan": "released",
        "top_layer": "Metal5",
        "chains": 4,
        "partition_chains": 4,
        "spares": {"groups": 17, "delay_groups": 8, "fabric_groups": 1, "kinds": TOP_GROUPS, "reach_um": None},
        "revision": True,
    },
    "dsl_master_compact": {
        "sides": TOP_SIDES,
        "floorplan": "compact",
        "outline": ("die_width_um", "die_height_um"),
        "top_layer": "Metal5",
        "chains": 4,
        "partition_chains": 4,
        "spares": {"groups": 17, "delay_groups": 8, "fabric_groups": 1, "kinds": COMPACT_GROUPS, "reach_um": None},
        "revision": True,
    },
    "dsl_master_x64": {
        "sides": TOP_SIDES,
        "floorplan": "pairs",
        "outline": ("die_width_um", "die_height_um"),
        "top_layer": "Metal5",
        "chains": 4,
        "partition_chains": 4,
        "spares": {"groups": 17, "delay_groups": 8, "fabric_groups": 1, "kinds": PAIR_GROUPS, "reach_um": None,
                   "row_reach_um": (PAIR_REACH_UM, PAIR_ROW_REACH_UM)},
        "revision": True,
    },
}


def size(body):
    return tuple(float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            sites[name] = size(body)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width, height = size(body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body).group(1)
            pins = {}
            inputs = set()
            outputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                if re.search(r"DIRECTION\s+OUTPUT\b", pin_body):
                    outputs.add(pin)
                if re.search(r"DIRECTION\s+INPUT\b", pin_body):
                    inputs.add(pin)
            masters[name] = {"width": width, "height": height, "class": kind, "pins": pins, "inputs": inputs,
                             "outputs": outputs}
    return sites, masters


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()] if found else []


class Layout:
    def __init__(self, path, masters):
        text = Path(path).read_text(errors="replace")
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [self.um(value) for value in die]
        self.rows = []
        for site, x, y, count, step in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
            self.rows.append((site, self.um(x), self.um(y), int(count), self.um(step)))
        self.cells = {}
        for statement in section(text, "COMPONENTS"):
            name, master = statement.split()[1:3]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO(?: SOFT)? (\d+) (\d+) (\d+) (\d+)", statement)
            if master not in masters:
                sys.exit(f"{path}: no LEF gives the size of {master}")
            cell = {"master": master, "placed": bool(place), "halo": bool(halo), **masters[master]}
            if place:
                cell.update(x=self.um(place.group(1)), y=self.um(place.group(2)), orient=place.group(3))
            self.cells[name] = cell
        self.pins = {}
        for statement in section(text, "PINS"):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\w+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "x": None,
                "y": None,
            }
            if place:
                x, y = self.um(place.group(1)), self.um(place.group(2))
                if layer:
                    x1, y1, x2, y2 = (self.um(value) for value in layer.groups()[1:])
                    x, y = turn(place.group(3), (x1 + x2) / 2, (y1 + y2) / 2, x, y)
                self.pins[name].update(x=x, y=y)
        self.blockages = []
        for statement in section(text, "BLOCKAGES"):
            if statement.startswith("- PLACEMENT"):
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    self.blockages.append(("+ SOFT" in statement, tuple(self.um(value) for value in box)))
        self.nets = {}
        self.wire_layers = set()
        for statement in section(text, "NETS"):
            connections, _, rest = statement.partition(" + ")
            self.nets[connections.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))

    def um(self, value):
        return int(value) / self.units

    def box(self, name):
        cell = self.cells[name]
        wide = cell["orient"] in ("E", "W", "FE", "FW")
        width, height = (cell["height"], cell["width"]) if wide else (cell["width"], cell["height"])
        return cell["x"], cell["y"], cell["x"] + width, cell["y"] + height

    # where a net touches a cell: a macro's pin from its LEF, anything smaller at its centre
    def position(self, name, pin):
        if name == "PIN":
            return self.pins[pin]["x"], self.pins[pin]["y"]
        cell = self.cells[name]
        x1, y1, x2, y2 = self.box(name)
        if pin not in cell["pins"] or cell["class"] != "BLOCK":
            return (x1 + x2) / 2, (y1 + y2) / 2
        x, y = cell["pins"][pin]
        flips = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}
        if cell["orient"] not in flips:
            sys.exit(f"{self.path}: {name} is placed {cell['orient']}, which this check cannot turn")
        flip_x, flip_y = flips[cell["orient"]]
        return (x2 - x if flip_x else x1 + x), (y2 - y if flip_y else y1 + y)

    def instances_of(self, pattern):
        return sorted((name for name, cell in self.cells.items() if fnmatch(cell["master"], pattern)),
                      key=lambda name: (self.cells[name]["x"], self.cells[name]["y"]))

    def row_boxes(self, sites):
        for site, x, y, count, step in self.rows:
            width, height = sites[site]
            yield x, y, x + (count - 1) * step + width, y + height


# a pin shape's centre, given about its origin, as placed in that orientation
def turn(orientation, x, y, origin_x, origin_y):
    turned = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
              "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orientation]
    return origin_x + turned[0], origin_y + turned[1]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# A settings file with the files it sources in its place. Their paths are the repository's, as the flow
# runs from its top.
def settings_text(path, seen=()):
    if path in seen:
        sys.exit(f"{path} sources itself")
    text = path.read_text()
    for source in re.findall(r"^source (\S+)$", text, re.M):
        if not Path(source).is_file():
            sys.exit(f"{path}: cannot read {source}, which it sources")
    return re.sub(r"^source (\S+)$", lambda found: settings_text(Path(found.group(1)), seen + (path,)), text,
                  flags=re.M)


def read_settings(path):
    text = settings_text(path)
    return {name: value.strip() for name, value in re.findall(r"^set (\w+) ([^\n{]+)$", text, re.M)}


def read_adjustments(path):
    found = [*re.finditer(r"^set layer_adjustments \{([^}]*)\}", settings_text(path), re.M)]
    words = found[-1].group(1).split() if found else []
    return {layer: float(value) for layer, value in zip(words[::2], words[1::2])}


def utilization_item(verdicts, start, sites):
    unswapped = [name for name, cell in start.cells.items() if fnmatch(cell["master"], "sg13g2_dfrbpq_*")]
    cells = sum(cell["width"] * cell["height"] for cell in start.cells.values() if cell["class"] == "CORE")
    rows = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in start.row_boxes(sites))
    used = 100 * cells / rows if rows else float("inf")
    detail = (f"{used:.1f}% at the start of placement ({cells:.0f} um2 of cells in {rows:.0f} um2 of rows), "
              f"limit {UTILIZATION_LIMIT:.0f}%")
    if unswapped:
        detail += f"; {len(unswapped)} flops not swapped for scan flops, first {unswapped[0]}"
    verdicts.item("utilization", used <= UTILIZATION_LIMIT and not unswapped, detail)


def keepout_item(verdicts, layout, sites):
    macros = [name for name, cell in layout.cells.items() if cell["class"] == "BLOCK"]
    rows = list(layout.row_boxes(sites))
    bare = []
    for name in macros:
        x1, y1, x2, y2 = layout.box(name)
        grown = (x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x2 + KEEPOUT_UM, y2 + KEEPOUT_UM)
        if not layout.cells[name]["halo"] and any(overlaps(grown, row) for row in rows):
            bare.append(name)
    detail = f"{len(macros) - len(bare)} of {len(macros)} macros keep rows {KEEPOUT_UM} um away or carry a halo"
    if not macros:
        detail = "no macros at this level"
    verdicts.item("keepouts", not bare, detail + (f"; first without: {bare[0]}" if bare else ""))


def side_of(layout, pin):
    west, south, east, north = layout.die
    distances = {"west": pin["x"] - west, "east": east - pin["x"], "south": pin["y"] - south, "north": north - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def pin_side_item(verdicts, layout, sides):
    wrong = []
    signals = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signals:
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = [side for side, patterns in sides.items() if any(fnmatch(base, pattern) for pattern in patterns)]
        placed = side_of(layout, layout.pins[name]) if layout.pins[name]["x"] is not None else "unplaced"
        if placed not in wanted:
            wrong.append(f"{name} {placed}, wants {wanted[0] if wanted else 'no side given'}")
    detail = f"{len(signals) - len(wrong)} of {len(signals)} pins on their edges"
    verdicts.item("pins", not wrong, detail + (f"; {len(wrong)} not, first {wrong[0]}" if wrong else ""))


def pin_order_item(verdicts, layout, path):
    order = re.search(r"set north_pin_order \{(.*?)\}", path.read_text(), re.S).group(1).split()
    north = sorted((pin["x"], name) for name, pin in layout.pins.items()
                   if pin["x"] is not None and side_of(layout, pin) == "north")
    placed = [name for _, name in north]
    steps = [(west, east) for west, east in zip(north, north[1:]) if west[0] == east[0]]
    if set(placed) != set(order):
        missing = sorted(set(order) - set(placed)) or sorted(set(placed) - set(order))
        verdicts.item("pin_order", False, f"north edge and {path} differ, first {missing[0]}")
    elif placed != order or steps:
        first = next((index for index, (a, b) in enumerate(zip(placed, order)) if a != b), None)
        if first is not None:
            where = f"{placed[first]} stands where {order[first]} should"
        else:
            where = f"{steps[0][1][1]} shares x with {steps[0][0][1]}"
        verdicts.item("pin_order", False, f"north pins leave the order of {path}: {where}")
    else:
        verdicts.item("pin_order", True, f"{len(placed)} north pins follow {path} west to east")


def bank(lane, quad):
    return f"u_bank{lane + LANES * quad}.u_sram.u_sram"


def lane_of(name):
    return int(re.match(r"u_bank(\d+)\.", name).group(1)) % LANES


def unplaced(layout, names):
    return [name for name in names if not layout.cells.get(name, {}).get("placed")]


# a column's SRAMs, its gap to the partition and its span, the SRAMs and the gap together
def column(layout, lane):
    partition, side = COLUMNS[lane]
    names = [bank(lane, quad) for quad in range(QUADS)]
    if unplaced(layout, names + [partition]):
        return None
    boxes = [layout.box(name) for name in names]
    west = min(box[0] for box in boxes)
    east = max(box[2] for box in boxes)
    partition_west, _, partition_east, _ = layout.box(partition)
    if side == "west":
        return names, (east, partition_west), (west, partition_west)
    return names, (partition_east, west), (partition_east, east)


# a column's SRAMs from quad 0 up, each pair facing its channel: quad 0 FS, quad 1 N, and so on
def stack_problems(layout, names):
    wrong = []
    boxes = [layout.box(name) for name in names]
    for quad, name in enumerate(names):
        wanted = "N" if quad % 2 else "FS"
        if layout.cells[name]["orient"] != wanted:
            wrong.append(f"{name} {layout.cells[name]['orient']}, wants {wanted}")
        if abs(boxes[quad][0] - boxes[0][0]) > 0.001:
            wrong.append(f"{name} at x {boxes[quad][0]:.2f}, off the column at x {boxes[0][0]:.2f}")
    for lower, upper, box_below, box_above in zip(names, names[1:], boxes, boxes[1:]):
        if box_above[1] < box_below[3] - 0.001:
            wrong.append(f"{upper} not above {lower}")
    return wrong


def column_item(verdicts, layout):
    details = []
    wrong = []
    for lane, (partition, side) in COLUMNS.items():
        found = column(layout, lane)
        if not found:
            missing = unplaced(layout, [bank(lane, quad) for quad in range(QUADS)] + [partition])
            wrong.append(f"{missing[0]} missing or unplaced")
            continue
        names, gap, _ = found
        boxes = [layout.box(name) for name in names]
        wrong += stack_problems(layout, names)
        _, bottom, _, top = layout.box(partition)
        if not (min(box[1] for box in boxes) < top and bottom < max(box[3] for box in boxes)):
            wrong.append(f"lane {lane} column not beside {partition}")
        if gap[1] - gap[0] <= 0:
            wrong.append(f"no gap between lane {lane} column and {partition}")
        details.append(f"lane {lane} at x {boxes[0][0]:.2f} {side} of {partition}, gap {gap[1] - gap[0]:.2f} um")
    detail = "quads 0 to 3 FS, N, FS, N from the south; " + "; ".join(details)
    verdicts.item("columns", not wrong, detail + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


def block_item(verdicts, layout):
    names = {(lane, quad): bank(lane, quad) for lane in BLOCK_LANES for quad in range(QUADS)}
    partitions = layout.instances_of(PARTITION)
    missing = unplaced(layout, list(names.values()))
    if missing or not partitions:
        verdicts.item("north_block", False, f"{missing[0] if missing else 'no partition'} missing or unplaced")
        return
    boxes = {key: layout.box(name) for key, name in names.items()}
    wrong = []
    rows = []
    for row, quads, wanted in (("south", (0, 1), "FS"), ("north", (2, 3), "N")):
        keys = [(lane, quad) for lane in BLOCK_LANES for quad in quads]
        for key in keys:
            name = names[key]
            if layout.cells[name]["orient"] != wanted:
                wrong.append(f"{name} {layout.cells[name]['orient']}, wants {wanted}")
            if abs(boxes[key][1] - boxes[keys[0]][1]) > 0.001:
                wrong.append(f"{name} at y {boxes[key][1]:.2f}, off the {row} row at y {boxes[keys[0]][1]:.2f}")
        rows.append(f"{row} row at y {boxes[keys[0]][1]:.2f} {wanted}")
    south_top = max(boxes[lane, quad][3] for lane in BLOCK_LANES for quad in (0, 1))
    if min(boxes[lane, quad][1] for lane in BLOCK_LANES for quad in (2, 3)) < south_top - 0.001:
        wrong.append("north row not above the south row")
    landing = min(boxes[lane, quad][1] for lane in BLOCK_LANES for quad in (0, 1)) \
        - max(layout.box(name)[3] for name in partitions)
    if landing <= 0:
        wrong.append("no landing strip between the partitions and the south row")
    inner = []
    for lane in BLOCK_LANES:
        for lower, upper in ((0, 2), (1, 3)):
            if abs(boxes[lane, upper][0] - boxes[lane, lower][0]) > 0.001:
                wrong.append(f"{names[lane, upper]} not over {names[lane, lower]}")
        inner.append(boxes[lane, 1][0] - max(boxes[lane, 0][2], boxes[lane, 2][2]))
        if inner[-1] <= 0:
            wrong.append(f"no inner gap between lane {lane}'s columns")
    west, east = BLOCK_LANES
    spine = min(boxes[east, 0][0], boxes[east, 2][0]) - max(boxes[west, 1][2], boxes[west, 3][2])
    if spine <= 0:
        wrong.append(f"lane {west} not west of lane {east} with a spine between")
    detail = (f"{', '.join(rows)}, landing strip {landing:.2f} um, inner gaps "
              f"{' and '.join(f'{width:.2f}' for width in inner)} um, spine {spine:.2f} um")
    verdicts.item("north_block", not wrong, detail + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


def channel_item(verdicts, layout):
    partitions = layout.instances_of(PARTITION)
    widths = []
    crowded = []
    for west, east in zip(partitions, partitions[1:]):
        _, y1, x1, y2 = layout.box(west)
        x2 = layout.box(east)[0]
        widths.append(round(x2 - x1, 3))
        channel = (x1, y1, x2, y2)
        crowded += [name for name, cell in layout.cells.items()
                    if cell["class"] == "CORE" and cell.get("placed") and overlaps(layout.box(name), channel)]
    in_row = partitions == [f"u_partition{index}" for index in range(4)] \
        and len({layout.cells[name]["y"] for name in partitions}) == 1
    good = in_row and all(0 <= width <= CHANNEL_LIMIT_UM for width in widths) and not crowded
    listed = ", ".join(f"{width:.2f}" for width in widths)
    detail = f"{len(partitions)} partitions, channels {listed} um, limit {CHANNEL_LIMIT_UM:.0f} um"
    if not in_row:
        detail += f"; not u_partition0 to 3 in one row west to east: {', '.join(partitions)}"
    verdicts.item("channels", good, detail + (f"; {len(crowded)} cells in them, first {crowded[0]}" if crowded else ""))


# Every net that crosses the mid-height of one of a column's SRAMs with a pin in the column or its gap
# passes beside that SRAM, in the gap or in the die's margin on the column's outer side, which has the
# same free Metal2 and Metal4 tracks; both widths are counted.
def column_gaps(layout, points):
    gaps = []
    problems = []
    for lane in COLUMNS:
        found = column(layout, lane)
        if not found:
            problems.append(f"no lane {lane} column")
            continue
        names, (west, east), (span_west, span_east) = found
        if east - west <= 0:
            problems.append(f"no gap beside the lane {lane} column")
            continue
        inside = [net for net in points if any(span_west <= x <= span_east for x, _ in net)]
        sram_west = min(layout.box(name)[0] for name in names)
        sram_east = max(layout.box(name)[2] for name in names)
        margin = sram_west - layout.die[0] if sram_east <= west else layout.die[2] - sram_east
        for name in names:
            _, bottom, _, top = layout.box(name)
            middle = (bottom + top) / 2
            count = sum(1 for net in inside if any(y < middle for _, y in net) and any(y > middle for _, y in net))
            gaps.append(("column gap", f"beside {name}", count, east - west + max(0.0, margin)))
    return gaps, problems


# Each net that joins cells south and north of a row of SRAMs crosses it in a gap under its own span,
# or in the nearest gap on either side when none lies under it. Nets with the fewest choices are placed
# first, each in the least loaded of its gaps, which is about what the global router does with them.
# The ends of a row reach the die's edges, since wires may use the margin outside the core.
def row_gaps(layout, points, per_um, row, names, kind, lane=lane_of):
    boxes = sorted((layout.box(name), lane(name)) for name in names)
    bottom = min(box[1] for box, _ in boxes)
    top = max(box[3] for box, _ in boxes)
    found = [(layout.die[0], boxes[0][0][0], "row end")]
    found += [(west[2], east[0], kind(west_lane, east_lane))
              for (west, west_lane), (east, east_lane) in zip(boxes, boxes[1:])]
    found.append((boxes[-1][0][2], layout.die[2], "row end"))
    problems = [f"no {gap_kind} in the {row} row at x {west:.2f}"
                for west, east, gap_kind in found if east - west <= 0.01]
    found = [gap for gap in found if gap[1] - gap[0] > 0.01]
    capacity = [per_um * (east - west) for west, east, _ in found]
    choices = []
    for net in points:
        if not (any(y < bottom for _, y in net) and any(y > top for _, y in net)):
            continue
        west = min(x for x, _ in net)
        east = max(x for x, _ in net)
        under = [index for index, gap in enumerate(found) if gap[0] < east and west < gap[1]]
        beside = [index for index, gap in enumerate(found) if gap[1] <= west][-1:]
        beside += [index for index, gap in enumerate(found) if gap[0] >= east][:1]
        choices.append(under or beside)
    counts = [0] * len(found)
    for choice in sorted(choices, key=len):
        counts[min(choice, key=lambda index: (counts[index] + 1) / capacity[index])] += 1
    gaps = [(gap_kind, f"in the {row} row at x {west:.2f}", count, east - west)
            for (west, east, gap_kind), count in zip(found, counts)]
    return gaps, problems


def block_gaps(layout, points, per_um):
    gaps = []
    problems = []
    for row, quads in (("south", (0, 1)), ("north", (2, 3))):
        names = [bank(lane, quad) for lane in BLOCK_LANES for quad in quads]
        if unplaced(layout, names):
            problems.append(f"no {row} row")
            continue
        found, row_problems = row_gaps(layout, points, per_um, row, names,
                                       lambda west, east: "inner gap" if west == east else "spine")
        gaps += found
        problems += row_problems
    return gaps, problems


# wires per um of a gap on its vertical layers, filled to GAP_FILL, or None when the settings lack them
def gap_capacity(verdicts, adjustments):
    missing = [layer for layer in GAP_LAYERS if layer not in adjustments]
    if missing:
        verdicts.item("gaps", False, f"no layer adjustment for {missing[0]} in the settings")
        return None
    return GAP_FILL * WIRES_PER_UM * sum(1 - adjustments[layer] for layer in GAP_LAYERS)


def net_points(layout):
    return [[layout.position(name, pin) for name, pin in connections] for connections in layout.nets.values()]


# the most loaded gap of each kind, and every gap over its capacity
def gap_verdict(verdicts, per_um, gaps, problems, kinds):
    details = []
    full = []
    for kind in kinds:
        found = [(count / (per_um * width), where, count, width)
                 for gap_kind, where, count, width in gaps if gap_kind == kind]
        if not found:
            problems.append(f"no {kind}")
            continue
        load, where, count, width = max(found, key=lambda gap: gap[0])
        details.append(f"{kind} {where}: {count} nets of {per_um * width:.1f} in {width:.2f} um")
        full += [f"{nets} nets {place}" for share, place, nets, _ in found if share > 1.0]
    detail = "; ".join(details) + (f", {100 * GAP_FILL:.0f}% of {per_um / GAP_FILL:.2f} tracks per um on "
                                   f"{' and '.join(GAP_LAYERS)} after the router's adjustments")
    if full:
        detail += f"; over capacity: {', '.join(full)}"
    if problems:
        detail += f"; {', '.join(problems)}"
    verdicts.item("gaps", not full and not problems, detail)


def gap_item(verdicts, layout, adjustments):
    per_um = gap_capacity(verdicts, adjustments)
    if per_um is None:
        return
    points = net_points(layout)
    columns, column_problems = column_gaps(layout, points)
    block, block_problems = block_gaps(layout, points, per_um)
    gap_verdict(verdicts, per_um, columns + block, column_problems + block_problems,
                ("column gap", "inner gap", "spine", "row end"))


# the spans of columns of SRAMs, given their names by column, or the first SRAM that is not placed
def column_spans(layout, names):
    missing = unplaced(layout, [name for column_names in names.values() for name in column_names])
    if missing:
        return None, f"{missing[0]} missing or unplaced"
    spans = {}
    for column, column_names in names.items():
        boxes = [layout.box(name) for name in column_names]
        spans[column] = (min(box[0] for box in boxes), max(box[2] for box in boxes))
    return spans, None


# the compact's column spans by lane, west to east
def compact_columns(layout):
    return column_spans(layout, {lane: [bank(lane, quad) for quad in range(QUADS)] for lane in range(LANES)})


# the column spans and the partitions, or a failed item when either is missing
def compact_macros(verdicts, layout, item, columns=compact_columns):
    spans, missing = columns(layout)
    partitions = layout.instances_of(PARTITION)
    if missing or not partitions:
        verdicts.item(item, False, missing or "no partition")
        return None, None
    return spans, partitions


# the released gap beside a lane's column on its own side
def lane_gap(spans, lane):
    west, east = spans[lane]
    if COMPACT_GAP_SIDES[lane] == "east":
        return east, east + COMPACT_GAP_UM
    return west - COMPACT_GAP_UM, west


# Each lane's four SRAMs stand in one column above the landing strip, quads 0 to 3 from the south, each
# quad at one height in every lane. Between two columns, and between a column and the die's edge, the
# free width must hold every released gap that faces into it, and between lanes 1 and 2 the spine too.
def compact_column_item(verdicts, layout):
    spans, partitions = compact_macros(verdicts, layout, "columns")
    if not spans:
        return
    wrong = []
    for lane in range(LANES):
        names = [bank(lane, quad) for quad in range(QUADS)]
        wrong += stack_problems(layout, names)
        for quad, name in enumerate(names):
            y = layout.box(name)[1]
            height = layout.box(bank(0, quad))[1]
            if abs(y - height) > 0.001:
                wrong.append(f"{name} at y {y:.2f}, off quad {quad}'s height {height:.2f}")
    details = []
    edges = [layout.die[0]] + [edge for lane in range(LANES) for edge in spans[lane]] + [layout.die[2]]
    for channel, (west, east) in enumerate(zip(edges[::2], edges[1::2])):
        facing = [lane for lane, side in ((channel - 1, "east"), (channel, "west"))
                  if 0 <= lane < LANES and COMPACT_GAP_SIDES[lane] == side]
        spine = channel == LANES // 2
        width = east - west
        needed = COMPACT_GAP_UM * len(facing) + (COMPACT_SPINE_UM if spine else 0.0)
        if 0 < channel < LANES and width < 0:
            wrong.append(f"lane {channel - 1} not west of lane {channel}")
        elif spine and width < needed - 0.001:
            wrong.append(f"spine {width - COMPACT_GAP_UM * len(facing):.2f} um between the gaps of lanes "
                         f"{channel - 1} and {channel}, wants at least {COMPACT_SPINE_UM:.2f}")
        elif width < needed - 0.001:
            wrong.append(f"lane {facing[0]}'s gap {width:.2f} um, wants at least {COMPACT_GAP_UM:.2f}")
        if spine:
            details.append(f"spine {width - COMPACT_GAP_UM * len(facing):.2f} um")
        elif facing:
            details.append(f"gap of lane {facing[0]} {width:.2f} um")
    columns = "; ".join(f"lane {lane} at x {spans[lane][0]:.2f}, its gap {COMPACT_GAP_SIDES[lane]}"
                        for lane in range(LANES))
    landing = layout.box(bank(0, 0))[1] - max(layout.box(name)[3] for name in partitions)
    if landing <= 0:
        wrong.append("no landing strip between the partitions and quad 0")
    detail = (f"quads 0 to 3 FS, N, FS, N from the south, quad 0 at y {layout.box(bank(0, 0))[1]:.2f} over a landing "
              f"strip of {landing:.2f} um; {columns}; {', '.join(details)}, limits {COMPACT_GAP_UM:.2f} and "
              f"{COMPACT_SPINE_UM:.2f} um")
    verdicts.item("columns", not wrong, detail + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


# the partitions R0 in a row centred under the columns, to within the site that the row snaps to
def partition_row_item(verdicts, layout, macros=compact_macros):
    spans, partitions = macros(verdicts, layout, "partition_row")
    if not spans:
        return
    turned = [f"{name} {layout.cells[name]['orient']}" for name in partitions if layout.cells[name]["orient"] != "N"]
    west = min(layout.box(name)[0] for name in partitions)
    east = max(layout.box(name)[2] for name in partitions)
    first, last = spans[min(spans)], spans[max(spans)]
    offset = (west + east) / 2 - (first[0] + last[1]) / 2
    detail = (f"{len(partitions)} partitions from x {west:.2f} to {east:.2f} under columns from {first[0]:.2f} "
              f"to {last[1]:.2f}, centred to {offset:+.2f} um, limit a site ({SITE_UM:.2f} um)")
    if turned:
        detail += f"; not R0: {', '.join(turned)}"
    verdicts.item("partition_row", not turned and abs(offset) <= SITE_UM + 0.001, detail)


# the north pins west to east, AHB-Lite's among them, and what keeps the bus from the west end
def north_bus(layout):
    north = sorted((pin["x"], name) for name, pin in layout.pins.items()
                   if pin["x"] is not None and side_of(layout, pin) == "north")
    bus = [x for x, name in north if fnmatch(name, "ahb_*")]
    rest = [(x, name) for x, name in north if not fnmatch(name, "ahb_*")]
    if not bus or not rest:
        return north, bus, [f"no {'ahb_*' if not bus else 'other'} pins on the north edge"], []
    wrong = [f"{name} at x {x:.2f} among the ahb_* pins" for x, name in rest if x < bus[-1]]
    detail = f"ahb_* from x {bus[0]:.2f} to {bus[-1]:.2f}, the other north pins from {rest[0][0]:.2f}"
    return north, bus, wrong, [detail]


# AHB-Lite at the west end of the north edge, and each lane of cl_rsp_data centred over the gap that its
# return climbs through
def north_lane_item(verdicts, layout):
    north, bus, wrong, details = north_bus(layout)
    spans, missing = compact_columns(layout)
    if missing:
        wrong.append(missing)
    offsets = []
    for lane in range(LANES if spans else 0):
        xs = [x for x, name in north if interface_of(name) == f"lane {lane}"]
        if not xs:
            wrong.append(f"no north pins of lane {lane}")
            continue
        gap = lane_gap(spans, lane)
        offset = (xs[0] + xs[-1]) / 2 - (gap[0] + gap[1]) / 2
        offsets.append(f"{offset:+.2f}")
        if abs(offset) > SITE_UM + 0.001:
            wrong.append(f"lane {lane}'s pins centred at x {(xs[0] + xs[-1]) / 2:.2f}, {offset:+.2f} um off its "
                         f"gap at {(gap[0] + gap[1]) / 2:.2f}")
    if offsets:
        details.append(f"the lanes of cl_rsp_data centred over their gaps to "
                       f"{', '.join(offsets)} um, limit a site ({SITE_UM:.2f} um)")
    verdicts.item("north_lanes", not wrong, "; ".join(details) + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


# Nets cross each quad's row of four SRAMs between the columns or beside them. Between lanes 1 and 2
# the gaps of both lanes and the spine make one channel, counted as the spine.
def compact_gap_item(verdicts, layout, adjustments):
    quad_gap_item(verdicts, layout, adjustments, lambda quad: [bank(lane, quad) for lane in range(LANES)],
                  lambda west, east: "spine" if west == LANES // 2 - 1 else "column gap", lane_of,
                  ("column gap", "spine", "row end"))


# nets across each quad's row of SRAMs, which names_of gives
def quad_gap_item(verdicts, layout, adjustments, names_of, kind, lane, kinds):
    per_um = gap_capacity(verdicts, adjustments)
    if per_um is None:
        return
    points = net_points(layout)
    gaps = []
    problems = []
    for quad in range(QUADS):
        names = names_of(quad)
        if unplaced(layout, names):
            problems.append(f"no quad {quad} row")
            continue
        found, row_problems = row_gaps(layout, points, per_um, f"quad {quad}", names, kind, lane)
        gaps += found
        problems += row_problems
    gap_verdict(verdicts, per_um, gaps, problems, kinds)

def pair(column, quad):
    return f"u_pair{PAIR_COLUMNS * quad + column}.u_sram.u_sram"


# the pair columns' spans, west to east
def pair_columns(layout):
    return column_spans(layout, {column: [pair(column, quad) for quad in range(QUADS)]
                                 for column in range(PAIR_COLUMNS)})


def pair_macros(verdicts, layout, item):
    return compact_macros(verdicts, layout, item, pair_columns)


# Each pair column holds quads 0 to 3 from the south, facing their pair channels, each quad at one height
# in both columns, and no macro of the 256x32 stands at this top.
def pair_column_item(verdicts, layout):
    spans, partitions = pair_macros(verdicts, layout, "columns")
    if not spans:
        return
    wrong = [f"{name} is {cell['master']}, wants {PAIR_SRAM}" for name, cell in sorted(layout.cells.items())
             if cell["class"] == "BLOCK" and cell["master"] not in (PAIR_SRAM, PARTITION)]
    for column in range(PAIR_COLUMNS):
        names = [pair(column, quad) for quad in range(QUADS)]
        wrong += stack_problems(layout, names)
        for quad, name in enumerate(names):
            y = layout.box(name)[1]
            height = layout.box(pair(0, quad))[1]
            if abs(y - height) > 0.001:
                wrong.append(f"{name} at y {y:.2f}, off quad {quad}'s height {height:.2f}")
    if spans[1][0] <= spans[0][1]:
        wrong.append("column 0 not west of column 1")
    landing = layout.box(pair(0, 0))[1] - max(layout.box(name)[3] for name in partitions)
    if landing <= 0:
        wrong.append("no landing strip between the partitions and quad 0")
    columns = "; ".join(f"column {column} (lanes {2 * column} and {2 * column + 1}) from x {west:.2f} to {east:.2f}"
                        for column, (west, east) in spans.items())
    count = sum(1 for cell in layout.cells.values() if cell["master"] == PAIR_SRAM)
    detail = (f"{count} {PAIR_SRAM}, quads 0 to 3 FS, N, FS, N from the south, quad 0 at y "
              f"{layout.box(pair(0, 0))[1]:.2f} over a landing strip of {landing:.2f} um; {columns}")
    verdicts.item("columns", not wrong, detail + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


# A lane's gap is the soft placement blockage that adjoins its column's top SRAM on the lane's side over
# the SRAM's whole height. Returns the gaps by lane and what is wrong.
def lane_gaps(layout, spans):
    gaps = {}
    wrong = []
    macros = [layout.box(name) for name, cell in layout.cells.items() if cell["class"] == "BLOCK" and cell["placed"]]
    for lane, side in PAIR_GAP_SIDES.items():
        column = lane // 2
        top = layout.box(pair(column, QUADS - 1))
        edge = top[0] if side == "west" else top[2]
        found = [box for soft, box in layout.blockages if soft
                 and abs((box[2] if side == "west" else box[0]) - edge) < 0.01
                 and box[1] <= top[1] + 0.01 and box[3] >= top[3] - 0.01 and box[2] - box[0] > 0.01]
        if not found:
            wrong.append(f"no gap {side} of {pair(column, QUADS - 1)} for lane {lane}")
            continue
        gap = min(found, key=lambda box: box[2] - box[0])
        covered = [box for box in macros if overlaps(box, (gap[0], top[1], gap[2], top[3]))]
        if covered:
            wrong.append(f"lane {lane}'s gap from x {gap[0]:.2f} to {gap[2]:.2f} under a macro")
        gaps[lane] = (gap[0], gap[2])
    return gaps, wrong


def lane_gap_item(verdicts, layout):
    spans, _ = pair_macros(verdicts, layout, "lane_gaps")
    if not spans:
        return
    gaps, wrong = lane_gaps(layout, spans)
    details = [f"lane {lane} {west:.2f} to {east:.2f} ({east - west:.2f} um) {PAIR_GAP_SIDES[lane]} of column "
               f"{lane // 2}" for lane, (west, east) in sorted(gaps.items())]
    if 1 in gaps and 2 in gaps:
        spine = gaps[2][0] - gaps[1][1]
        details.append(f"spine {spine:.2f} um")
        if spine <= 0:
            wrong.append("no spine between the gaps of lanes 1 and 2")
    detail = f"gaps beside the top SRAMs: {', '.join(details)}"
    verdicts.item("lane_gaps", not wrong, detail + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


# A lane that is not centred over its gap must be held off it by the order: a lane off to the east by
# the lane before it at the least spacing, or for lane 0 by the pins before it packed from the bus at a
# pin pitch, and a lane off to the west likewise by the lane after it, or for lane 3 by the pins after it
# packed against the core's east edge.
def packed(xs):
    return all(east - west <= PIN_PITCH_UM + SITE_UM + 0.001 for west, east in zip(xs, xs[1:]))


def pair_north_lane_item(verdicts, layout, sites):
    north, bus, wrong, details = north_bus(layout)
    spans, missing = pair_columns(layout)
    gaps, gap_wrong = lane_gaps(layout, spans) if spans else ({}, [missing])
    wrong += gap_wrong
    lanes = {}
    for lane in range(LANES):
        xs = [x for x, name in north if interface_of(name) == f"lane {lane}"]
        if xs:
            lanes[lane] = xs
        else:
            wrong.append(f"no north pins of lane {lane}")
    centres = {lane: (xs[0] + xs[-1]) / 2 for lane, xs in lanes.items()}
    spacings = []
    for lane in range(LANES - 1):
        if lane in centres and lane + 1 in centres:
            spacing = centres[lane + 1] - centres[lane]
            spacings.append(f"{spacing:.2f}")
            if spacing < LANE_SPACING_UM - 0.001:
                wrong.append(f"lanes {lane} and {lane + 1} centred {spacing:.2f} um apart")
    core_east = max((box[2] for box in layout.row_boxes(sites)), default=layout.die[2])
    xs_north = [x for x, _ in north]
    offsets = []
    for lane, centre in sorted(centres.items()):
        if lane not in gaps:
            continue
        gap = (gaps[lane][0] + gaps[lane][1]) / 2
        offset = centre - gap
        offsets.append(f"{offset:+.2f}")
        if abs(offset) <= SITE_UM + 0.001:
            continue
        if offset > 0:
            if lane > 0:
                held = lane - 1 in centres and centre - centres[lane - 1] <= LANE_SPACING_UM + SITE_UM + 0.001
            else:
                held = bool(bus) and packed([bus[-1]] + [x for x in xs_north if bus[-1] < x <= lanes[lane][0]])
            reason = "the lane before it leaves" if lane > 0 else "the pins before it leave"
        else:
            if lane < LANES - 1:
                held = lane + 1 in centres and centres[lane + 1] - centre <= LANE_SPACING_UM + SITE_UM + 0.001
            else:
                after = [x for x in xs_north if x >= lanes[lane][-1]]
                held = packed(after) and core_east - after[-1] <= PIN_PITCH_UM + SITE_UM + 0.001
            reason = "the lane after it leaves" if lane < LANES - 1 else "the pins after it leave"
        if not held:
            wrong.append(f"lane {lane}'s pins centred at x {centre:.2f}, {offset:+.2f} um off its gap at {gap:.2f}, "
                         f"where {reason} room")
    if spacings:
        details.append(f"lanes of cl_rsp_data {', '.join(spacings)} um apart, limit at least {LANE_SPACING_UM:.2f}")
    if offsets:
        details.append(f"centred {', '.join(offsets)} um off their gaps, held by their neighbours beyond a site "
                       f"({SITE_UM:.2f} um)")
    verdicts.item("north_lanes", not wrong, "; ".join(details) + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


# Nets cross each quad's row of two SRAMs west of the west column (lane 0's gap), between the columns
# (the gaps of lanes 1 and 2 and the spine) and east of the east column (lane 3's gap).
def pair_gap_item(verdicts, layout, adjustments):
    quad_gap_item(verdicts, layout, adjustments, lambda quad: [pair(column, quad) for column in range(PAIR_COLUMNS)],
                  lambda west, east: "spine", pair_column, ("spine", "row end"))


def pair_column(name):
    return int(re.match(r"u_pair(\d+)\.", name).group(1)) % PAIR_COLUMNS


def die_figure(value):
    return f"{value:.2f}" if value < 1000 else f"{value:,.0f}"


# The bounds are the level's outline goals in its sign-off limits: an aspect and an area, or a slot's
# width and height.
def die_item(verdicts, layout, path, outline):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    figures = {"die_width_um": width, "die_height_um": height, "die_area_um2": width * height}
    try:
        goals = {goal.get("figure"): goal for goal in tomllib.loads(path.read_text()).get("goal", [])}
    except (OSError, tomllib.TOMLDecodeError) as error:
        verdicts.item("die", False, f"cannot read the goals: {error}")
        return
    details = [f"{width:.2f} x {height:.2f} um"]
    good = True
    for figure in outline:
        goal = goals.get(figure, {})
        expression = goal.get("value", figure)
        ratio = re.fullmatch(r"(\w+) / (\w+)", expression)
        if expression in figures:
            value = figures[expression]
        elif ratio and ratio.group(1) in figures and ratio.group(2) in figures:
            value = figures[ratio.group(1)] / figures[ratio.group(2)]
        else:
            value = None
        lower = goal.get("min")
        upper = goal.get("max")
        if value is None or (lower is None and upper is None):
            details.append(f"no goal for {figure} that this check can read in {path}")
            good = False
            continue
        inside = (lower is None or value >= lower) and (upper is None or value <= upper)
        good = good and inside
        if lower is not None and upper is not None:
            bounds = f"{die_figure(lower)} to {die_figure(upper)}"
        else:
            bounds = f"at least {die_figure(lower)}" if upper is None else f"at most {die_figure(upper)}"
        details.append(f"{figure} {die_figure(value)} {'within' if inside else 'outside'} {bounds}")
    verdicts.item("die", good, ", ".join(details) + f" ({path})")


def interface_of(port):
    lane = re.fullmatch(r"cl_rsp_data\[(\d+)\]", port)
    if lane:
        return f"lane {int(lane.group(1)) // LANE_BITS}"
    if fnmatch(port, "ahb_*"):
        return "ahb"
    if fnmatch(port, "cl_fault*"):
        return "fault"
    return "control"


def drives(layout, name, pin):
    if name == "PIN":
        return layout.pins[pin]["direction"] == "INPUT"
    return pin in layout.cells[name]["outputs"]


# An output's register drives it through buffers and inverters. An input's registers are the flops
# that it reaches through at most PORT_DEPTH cells, its port buffer included; the walk stops at clock
# gates and macros.
def port_registers(layout, port, terms, drivers):
    net = terms.get(("PIN", port))
    if net is None:
        return [], f"{port} has no net"
    if layout.pins[port]["direction"] == "OUTPUT":
        seen = set()
        while net not in seen:
            seen.add(net)
            name, pin = drivers.get(net, ("PIN", None))
            if name == "PIN":
                return [], f"{port} has no driver"
            master = layout.cells[name]["master"]
            if fnmatch(master, FLOPS):
                return [name], None
            stage = next((stage for pattern, stage in REPEATERS.items() if fnmatch(master, pattern)), None)
            if not stage or pin != stage[1] or (name, stage[0]) not in terms:
                return [], f"{port} is driven by {name} ({master}), not a register"
            net = terms[name, stage[0]]
        return [], f"{port} is driven by a loop"
    reached = set()
    passed = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in layout.nets[current]:
            if name == "PIN" or drives(layout, name, pin):
                continue
            cell = layout.cells[name]
            if fnmatch(cell["master"], FLOPS):
                reached.add(name)
                continue
            if fnmatch(cell["master"], CLOCK_GATES) or cell["class"] == "BLOCK" or passed[current] == PORT_DEPTH:
                continue
            for output in cell["outputs"]:
                following = terms.get((name, output))
                if following and passed.get(following, PORT_DEPTH + 1) > passed[current] + 1:
                    passed[following] = passed[current] + 1
                    pending.append(following)
    return sorted(reached), None


def port_item(verdicts, layout, patterns):
    terms = {(name, pin): net for net, connections in layout.nets.items() for name, pin in connections}
    drivers = {net: (name, pin) for (name, pin), net in terms.items() if drives(layout, name, pin)}
    ports = sorted(name for name in layout.pins
                   if any(fnmatch(re.sub(r"\[\d+\]$", "", name), pattern) for pattern in patterns))
    worst = {}
    far = []
    problems = []
    unread = []
    pairs = 0
    for port in ports:
        registers, problem = port_registers(layout, port, terms, drivers)
        pin = layout.pins[port]
        unplaced_registers = unplaced(layout, registers)
        if pin["x"] is None or unplaced_registers:
            problem = problem or f"{port if pin['x'] is None else unplaced_registers[0]} unplaced"
        if problem:
            problems.append(problem)
            continue
        if not registers:
            unread.append(port)
        interface = interface_of(port)
        reach = AHB_REACH_UM if interface == "ahb" else CONTROL_REACH_UM
        for register in registers:
            x1, y1, x2, y2 = layout.box(register)
            distance = abs((x1 + x2) / 2 - pin["x"]) + abs((y1 + y2) / 2 - pin["y"])
            pairs += 1
            if distance > reach:
                far.append((distance, f"{register} {distance:.1f} um from {port}"))
            if distance > worst.get(interface, (-1.0,))[0]:
                worst[interface] = (distance, register, port, reach)
    if not pairs:
        problems.append("no port registers found")
    detail = f"{len(ports)} north ports, {pairs} port and register pairs"
    if worst:
        detail += "; worst " + ", ".join(f"{interface} {register} {distance:.1f} um from {port} (limit {reach:.0f})"
                                         for interface, (distance, register, port, reach) in sorted(worst.items()))
    if far:
        detail += f"; {len(far)} too far: {', '.join(text for _, text in sorted(far, reverse=True)[:4])}"
    if unread:
        detail += f"; inputs that reach no register within {PORT_DEPTH} cells: {', '.join(unread)}"
    if problems:
        detail += f"; {', '.join(problems[:4])}"
    verdicts.item("port_registers", not far and not problems, detail)


def layer_item(verdicts, settings, layout, routed, top_layer):
    limit = LAYERS.index(top_layer)
    signal_layers = settings.get("signal_layers", "")
    used = set(signal_layers.split("-")) if signal_layers else set()
    used |= {pin["layer"] for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    if routed:
        used |= routed.wire_layers
    unknown = sorted(layer for layer in used if layer not in LAYERS)
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > limit)
    sources = "setting, pins and routed wires" if routed else "setting and pins, not routed yet"
    detail = (f"signal_layers {signal_layers or 'not set'}; {', '.join(sorted(used))} in use ({sources}), "
              f"limit Metal1 to {top_layer}")
    verdicts.item("layers", bool(signal_layers) and not unknown and not above, detail)


# a chain may pass buffers and pairs of inverters that repair put in; the polarity must come out even
def follow(layout, net, driven):
    reached = set()
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for name, pin in layout.nets.get(current, []):
            stage = next((stage for pattern, stage in REPEATERS.items()
                          if name != "PIN" and fnmatch(layout.cells[name]["master"], pattern)), None)
            if stage and pin == stage[0]:
                pending.append((driven.get((name, stage[1])), inverted != stage[2]))
            elif not inverted:
                reached.add((name, pin))
    return reached


def reaches(layout, terms, start, end):
    return start in terms and end in follow(layout, terms[start], terms)


def chain_item(verdicts, settings, layout, chains_file, target):
    chains = {}
    spares = []
    for line in chains_file.read_text().splitlines() if chains_file.exists() else []:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            verdicts.item("chains", False, f"cannot read '{line}' in {chains_file}")
            return
        chains[int(fields[0])] = chains.get(int(fields[0]), 0) + 1
        if SPARE.fullmatch(plain(fields[2])):
            spares.append(plain(fields[2]))
    setting = settings.get("scan_chains")
    good = len(chains) == target["chains"] and setting == str(target["chains"]) and not spares
    counts = ", ".join(str(count) for count in chains.values())
    detail = f"{len(chains)} chains in {chains_file} ({counts} flops), scan_chains {setting}"
    if spares:
        detail += f"; {len(spares)} spare flops chained, first {spares[0]}"
    if "partition_chains" in target:
        terms = {(name, pin): net for net, connections in layout.nets.items() for name, pin in connections}
        wired = 0
        partitions = layout.instances_of(PARTITION)
        for name in partitions:
            number = int(re.search(r"(\d+)$", name).group(1))
            for chain in range(target["partition_chains"]):
                port = target["chains"] + target["partition_chains"] * number + chain
                into = reaches(layout, terms, ("PIN", f"scan_in[{port}]"), (name, f"scan_in[{chain}]"))
                out = reaches(layout, terms, (name, f"scan_out[{chain}]"), ("PIN", f"scan_out[{port}]"))
                wired += into and out
        expected = target["partition_chains"] * len(partitions)
        good = good and len(partitions) == 4 and wired == expected
        detail += f"; {wired} of {expected} partition chains wired to their ports"
    verdicts.item("chains", good, detail)


def plain(name):
    return name.replace("\\", "")


def connections(layout):
    terms = {(name, pin): net for net, members in layout.nets.items() for name, pin in members}
    drivers = {net: (name, pin) for (name, pin), net in terms.items() if drives(layout, name, pin)}
    return terms, drivers


def spare_groups(layout):
    groups = {}
    misnamed = []
    for name in layout.cells:
        found = SPARE.fullmatch(plain(name))
        if found:
            members = groups.setdefault(found.group(1), {"cells": [], "ties": []})
            members["ties" if found.group(2) else "cells"].append(name)
        elif plain(name).startswith("spare_"):
            misnamed.append(plain(name))
    return groups, misnamed


def group_kind(spares, group):
    return next((kind for pattern, kind in spares["kinds"].items() if fnmatch(group, pattern)), None)


def spare_item(verdicts, layout, spares, groups, misnamed):
    wrong = [f"{name} follows no spare name" for name in misnamed]
    delay = []
    fabric = []
    cells = 0
    for group, members in sorted(groups.items()):
        kind = group_kind(spares, group)
        if kind is None:
            wrong.append(f"group {group} matches no group name of this level")
            continue
        wanted = Counter(SPARE_MIX) + (Counter(DELAY_MIX) if kind[0] else Counter())
        found = Counter(layout.cells[name]["master"] for name in members["cells"])
        cells += len(members["cells"])
        if found != wanted:
            differences = [f"{found[master]} {master} for {wanted[master]}"
                           for master in sorted(set(found) | set(wanted)) if found[master] != wanted[master]]
            wrong.append(f"group {group} has {', '.join(differences)}")
        ties = Counter(layout.cells[name]["master"] for name in members["ties"])
        if set(ties) != set(TIES):
            wrong.append(f"group {group} has ties {', '.join(sorted(ties)) or 'none'}, wants one of each of "
                         f"{' and '.join(TIES)}")
        loose = unplaced(layout, members["cells"] + members["ties"])
        if loose:
            wrong.append(f"{plain(loose[0])} unplaced")
        delay += [group] if kind[0] else []
        fabric += [group] if kind[1] == "clk_fabric" else []
    counts = ((len(groups), spares["groups"], "groups"), (len(delay), spares["delay_groups"], "groups with delay cells"),
              (len(fabric), spares["fabric_groups"], "groups on clk_fabric"))
    wrong += [f"{found} {what}, wants {wanted}" for found, wanted, what in counts if found != wanted]
    detail = f"{len(groups)} groups, {cells} spare cells"
    if delay:
        delayed = sorted(pattern for pattern, kind in spares["kinds"].items() if kind[0])
        detail += f"; delay cells in {', '.join(delayed)}: {' '.join(delay)}"
    if fabric:
        detail += f"; on clk_fabric: {' '.join(fabric)}"
    verdicts.item("spares", not wrong, detail + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


# every input of a spare on a tie of its own group, RESET_B high and the rest, a flop's CLK too, low,
# and every output open
def spare_tie_item(verdicts, layout, groups, terms, drivers):
    tied = Counter()
    wrong = []
    for group, members in sorted(groups.items()):
        ties = set(members["ties"])
        for name in members["cells"]:
            cell = layout.cells[name]
            for pin in sorted(cell["inputs"]):
                level = "high" if pin in HIGH_INPUTS else "low"
                net = terms.get((name, pin))
                driver, output = drivers.get(net, (None, None))
                if driver is None:
                    wrong.append(f"{plain(name)} {pin} floating")
                elif driver not in ties or TIES.get(layout.cells[driver]["master"], (None, None))[1] != level:
                    source = f"port {output}" if driver == "PIN" else plain(driver)
                    wrong.append(f"{plain(name)} {pin} on {source}, wants a tie {level} of group {group}")
                else:
                    tied[level] += 1
            for pin in sorted(cell["outputs"]):
                net = terms.get((name, pin))
                if net and len(layout.nets[net]) > 1:
                    wrong.append(f"{plain(name)} {pin} drives {plain(net)}")
    detail = f"{tied['low']} spare inputs tied low and {tied['high']} high, outputs open" if tied else "no spare inputs"
    good = bool(tied) and not wrong
    verdicts.item("spare_ties", good, detail + (f"; {len(wrong)} not: {', '.join(wrong[:6])}" if wrong else ""))


# A clock pin's root port, through buffers and even pairs of inverters. Before the clock tree the pin is
# on the port's net itself.
def clock_root(layout, terms, drivers, name, pin):
    net = terms.get((name, pin))
    stages = 0
    inverted = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver, output = drivers.get(net, (None, None))
        if driver is None:
            return None, f"on {plain(net)}, which has no driver"
        if driver == "PIN":
            return (output, stages) if not inverted else (None, f"on {output} inverted")
        master = layout.cells[driver]["master"]
        if fnmatch(master, CLOCK_GATES):
            return None, f"gated by {plain(driver)}"
        stage = next((stage for pattern, stage in REPEATERS.items() if fnmatch(master, pattern)), None)
        if not stage or output != stage[1]:
            return None, f"driven by {plain(driver)} ({master})"
        net = terms.get((driver, stage[0]))
        stages += 1
        inverted = inverted != stage[2]
    return None, "on no net" if net is None else "on a loop"


# the clock tree's report of each group's leaf: group, clock, leaf net, loads, distance and arrivals
def read_leaves(path):
    if not path.is_file():
        return None, [f"no {path}"]
    leaves = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            group, clock, leaf = fields[:3]
            loads, distance, arrival, mean = int(fields[3]), *(float(value) for value in fields[4:])
        except (ValueError, IndexError):
            problems.append(f"cannot read line {number} of {path.name}: '{' '.join(fields)}'")
            continue
        if group in leaves:
            problems.append(f"{group} twice in {path.name}")
        leaves[group] = {"clock": clock, "leaf": leaf, "loads": loads, "distance_um": distance,
                         "arrival_ns": arrival, "register_mean_ns": mean}
    return leaves, problems


def group_centre(layout, members):
    points = [centre(layout, name) for name in members["cells"]
              if fnmatch(layout.cells[name]["master"], FLOPS) and layout.cells[name]["placed"]]
    if not points:
        return None
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


# a leaf's load count and what keeps it from taking both flops of a group
def leaf_problems(layout, terms, drivers, group, net, clock):
    leaf = plain(net)
    driver, output = drivers.get(net, (None, None))
    if driver is None or driver == "PIN":
        return 0, [f"{group} leaf {leaf} {'has no driver' if driver is None else 'is a port net'}"]
    master = layout.cells[driver]["master"]
    stage = next((stage for pattern, stage in REPEATERS.items() if fnmatch(master, pattern)), None)
    if not stage or output != stage[1]:
        return 0, [f"{group} leaf {leaf} driven by {plain(driver)} ({master}), not a buffer"]
    problems = []
    loads = [(name, pin) for name, pin in layout.nets[net] if (name, pin) != (driver, output)]
    others = [name for name, _ in loads if name == "PIN" or not fnmatch(layout.cells[name]["master"], FLOPS)]
    if others:
        kind = "a port" if others[0] == "PIN" else layout.cells[others[0]]["master"]
        problems.append(f"{group} leaf {leaf} also drives {plain(others[0])} ({kind})")
    if len(loads) > LEAF_LOADS:
        problems.append(f"{group} leaf {leaf} has {len(loads)} loads, limit {LEAF_LOADS}")
    root, found = clock_root(layout, terms, drivers, driver, stage[0])
    if root != clock:
        problems.append(f"{group} leaf {leaf} {f'on {root}' if root else found}, wants {clock}")
    return len(loads), problems


# Each group names in the tree's report an ungated leaf of its clock, which must stand in the layout
# with register loads alone and room for both flops, near the group and no other group's leaf. Spare
# flops themselves stay off every clock net.
def spare_clock_item(verdicts, layout, spares, path, placed):
    groups, _ = spare_groups(layout)
    terms, drivers = connections(layout)
    named = {plain(net): net for net in layout.nets}
    leaves, problems = read_leaves(path)
    judged = Path(layout.path).name
    owners = {}
    own = 0
    most = 0
    farthest = (-1.0, None, None)
    for group, members in sorted(groups.items()):
        kind = group_kind(spares, group)
        for name in members["cells"]:
            net = terms.get((name, "CLK"))
            driver = drivers.get(net, (None, None))[0]
            if net and driver and (driver == "PIN" or layout.cells[driver]["master"] not in TIES):
                problems.append(f"{plain(name)} CLK on {plain(net)}")
        if kind is None or leaves is None:
            continue
        entry = leaves.get(group)
        if entry is None:
            problems.append(f"{group} not in {path.name}")
            continue
        leaf = entry["leaf"]
        owners.setdefault(leaf, []).append(group)
        if entry["clock"] != kind[1]:
            problems.append(f"{group} listed on {entry['clock']}, wants {kind[1]}")
        if leaf not in named:
            before = ", which is placed and has no clock tree yet" if placed else ""
            problems.append(f"{group} leaf {leaf} not in {judged}{before}")
            continue
        net = named[leaf]
        count, found = leaf_problems(layout, terms, drivers, group, net, kind[1])
        problems += found
        most = max(most, count)
        own += leaf == f"clknet_spare_{group}"
        spot = group_centre(layout, members)
        if spot is None:
            problems.append(f"{group} has no placed flops")
            continue
        points = [layout.position(name, pin) for name, pin in layout.nets[net]]
        distance = min(abs(x - spot[0]) + abs(y - spot[1]) for x, y in points if x is not None)
        if distance > LEAF_REACH_UM + REACH_TOLERANCE_UM:
            problems.append(f"{group} leaf {leaf} {distance:.1f} um away")
        farthest = max(farthest, (distance, group, leaf))
    problems += [f"{leaf} is the leaf of {' and '.join(names)}" for leaf, names in owners.items() if len(names) > 1]
    if leaves is not None and groups:
        problems += [f"{path.name} lists {group}, which has no spare flops in {judged}"
                     for group in sorted(set(leaves) - set(groups))]
    if not groups:
        detail = f"no spare flops in {judged}"
    else:
        detail = f"{len(groups)} groups in {judged}" + (f", {own} on leaves of their own" if leaves else "")
        if farthest[1]:
            detail += (f"; at most {most} loads, limit {LEAF_LOADS}; the farthest {farthest[1]} {farthest[0]:.1f} um "
                       f"from {farthest[2]}, limit {LEAF_REACH_UM:.0f} um and {REACH_TOLERANCE_UM:.0f} um for the "
                       f"legalizer's moves")
    verdicts.item("spare_clocks", bool(groups) and not problems,
                  detail + (f"; {len(problems)} not: {', '.join(problems[:6])}" if problems else ""))


# The compact's groups stand where their names put them: pair<lane>a and pair<lane>b in the lower and
# upper pair channels of the lane's column, landing<n> in the landing strip over u_partition<n>, the
# north groups in the north strip and the bridge there under the AHB-Lite pins. The distance from each
# north port cell to the nearest north group is reported, as the spread of the north groups serves it.
def compact_spare_place_item(verdicts, layout, groups, terms, macros=compact_macros, sram=bank,
                             column=lambda lane: lane):
    spans, partitions = macros(verdicts, layout, "spare_places")
    if not spans:
        return
    srams = [layout.box(sram(column(lane), quad)) for lane in range(LANES) for quad in range(QUADS)]
    strip = (layout.die[0], max(box[3] for box in srams), layout.die[2], layout.die[3])
    bus = [pin["x"] for name, pin in layout.pins.items() if fnmatch(name, "ahb_*") and pin["x"] is not None]
    places = {"bridge": (min(bus, default=0.0), strip[1], max(bus, default=0.0), strip[3])}
    for lane in range(LANES):
        for pair, lower in (("a", 0), ("b", 2)):
            places[f"pair{lane}{pair}"] = (spans[column(lane)][0], layout.box(sram(column(lane), lower))[3],
                                           spans[column(lane)][1], layout.box(sram(column(lane), lower + 1))[1])
    landing = (max(layout.box(name)[3] for name in partitions), min(box[1] for box in srams))
    for index, name in enumerate(partitions):
        places[f"landing{index}"] = (layout.box(name)[0], landing[0], layout.box(name)[2], landing[1])
        places[f"north{index}"] = strip
    wrong = []
    for group, members in sorted(groups.items()):
        place = places.get(group)
        if place is None:
            wrong.append(f"group {group} has no place at this level")
            continue
        outside = [plain(name) for name in members["cells"] + members["ties"]
                   if layout.cells[name]["placed"] and not within(layout.box(name), place)]
        if outside:
            wrong.append(f"{outside[0]} outside {group}'s place ({', '.join(f'{value:.2f}' for value in place)})")
    wrong += [f"no group {group}" for group in sorted(set(places) - set(groups))]

    north = [centre(layout, name) for group, members in groups.items() if group.startswith("north")
             for name in members["cells"] if layout.cells[name]["placed"]]
    ports = set()
    for port, pin in layout.pins.items():
        if pin["x"] is not None and side_of(layout, pin) == "north":
            ports.update(name for name, _ in layout.nets.get(terms.get(("PIN", port)), []) if name != "PIN")
    detail = f"{len(groups)} groups in the pair channels, landing strip, north strip and bridge that name them"
    if north and ports:
        distance, name = max((min(math.hypot(x - spot_x, y - spot_y) for spot_x, spot_y in north), name)
                             for name in ports for x, y in [centre(layout, name)])
        detail += (f"; the farthest of {len(ports)} north port cells, {plain(name)}, {distance:.1f} um straight "
                   f"from a north group")
    verdicts.item("spare_places", not wrong, detail + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


def within(box, place):
    return all(place[0] - 0.001 <= x <= place[2] + 0.001 for x in (box[0], box[2])) \
        and all(place[1] - 0.001 <= y <= place[3] + 0.001 for y in (box[1], box[3]))


def centre(layout, name):
    x1, y1, x2, y2 = layout.box(name)
    return (x1 + x2) / 2, (y1 + y2) / 2


# The distance from each logic cell to the nearest spare cell of any group. Groups are tried nearest box
# first, so that most are passed over.
def spare_reach_item(verdicts, layout, spares, groups):
    points = {}
    for group, members in groups.items():
        placed = [centre(layout, name) for name in members["cells"] + members["ties"]
                  if layout.cells[name]["placed"]]
        if placed:
            points[group] = placed
    boxes = {group: (min(x for x, _ in found), min(y for _, y in found), max(x for x, _ in found),
                     max(y for _, y in found)) for group, found in points.items()}
    logic = [name for name, cell in layout.cells.items()
             if cell["class"] == "CORE" and cell["placed"] and cell["master"] not in TIES
             and not plain(name).startswith("spare_")]
    if not points or not logic:
        verdicts.item("spare_reach", False, f"{len(points)} placed groups and {len(logic)} logic cells")
        return
    if spares.get("row_reach_um"):
        row_reach_item(verdicts, layout, spares["row_reach_um"], points, boxes, logic)
        return
    distance, group, name = farthest(layout, points, boxes, logic)
    detail = f"{len(logic)} logic cells, the farthest {plain(name)} {distance:.1f} um from group {group}"
    limit = spares["reach_um"]
    if limit is None:
        verdicts.item("spare_reach", True, detail + ", reported without a limit at this level")
        return
    detail += f", limit {limit:.0f} um and {REACH_TOLERANCE_UM:.0f} um for the legalizer's moves"
    verdicts.item("spare_reach", distance <= limit + REACH_TOLERANCE_UM, detail)


# the logic cell farthest from its nearest spare cell, with that distance and group
def farthest(layout, points, boxes, logic):
    worst = (0.0, None, None)
    for name in logic:
        x, y = centre(layout, name)
        near = sorted((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), group)
                      for group, box in boxes.items())
        best = (math.inf, None)
        for bound, group in near:
            if bound >= best[0]:
                break
            best = min(best, (min(math.hypot(x - spot_x, y - spot_y) for spot_x, spot_y in points[group]), group))
        worst = max(worst, (best[0], best[1], name))
    return worst


# the logic above the partition row, and beside it (the encoder outputs' cells) on its own
def row_reach_item(verdicts, layout, limits, points, boxes, logic):
    row_top = max((layout.box(name)[3] for name in layout.instances_of(PARTITION)), default=layout.die[1])
    above = [name for name in logic if centre(layout, name)[1] >= row_top]
    beside = [name for name in logic if centre(layout, name)[1] < row_top]
    good = True
    details = []
    for cells, limit, where in ((above, limits[0], "above"), (beside, limits[1], "beside")):
        if not cells:
            details.append(f"no logic cells {where} the partition row")
            good = good and where == "beside"
            continue
        distance, group, name = farthest(layout, points, boxes, cells)
        good = good and distance <= limit + REACH_TOLERANCE_UM
        details.append(f"{len(cells)} logic cells {where} the partition row, the farthest {plain(name)} "
                       f"{distance:.1f} um from group {group}, limit {limit:.0f} um")
    verdicts.item("spare_reach", good, "; ".join(details) + f", and {REACH_TOLERANCE_UM:.0f} um for the legalizer's "
                  f"moves")


# each bit on the tie of its value, the other tie of the pair open, and no net shared between bits
def revision_item(verdicts, layout, terms):
    named = {plain(name): name for name in layout.cells}
    wrong = []
    found = 0
    value = 0
    nets = Counter()
    for bit in range(REVISION_BITS):
        loads = {}
        for master, (pin, level) in TIES.items():
            instance = REVISION_CELL.format(bit=bit, level=level)
            name = named.get(instance)
            if name is None or not layout.cells[name]["placed"]:
                wrong.append(f"{instance} missing or unplaced")
                continue
            if layout.cells[name]["master"] != master:
                wrong.append(f"{instance} is {layout.cells[name]['master']}, wants {master}")
                continue
            found += 1
            net = terms.get((name, pin))
            loads[level] = (net, len(layout.nets[net]) - 1 if net else 0)
        if len(loads) < 2:
            continue
        wanted = "high" if REVISION_VALUE >> bit & 1 else "low"
        driving = [level for level, (_, count) in loads.items() if count]
        if driving != [wanted]:
            wrong.append(f"bit {bit} on {' and '.join(f'u_{level}' for level in driving) or 'neither tie'}, "
                         f"wants u_{wanted}")
        if driving == ["high"]:
            value |= 1 << bit
        for level in driving:
            nets[loads[level][0]] += 1
    shared = [plain(net) for net, count in nets.items() if count > 1]
    wrong += [f"{net} joins several bits" for net in shared]
    detail = (f"{found} of {2 * REVISION_BITS} revision ties, bits 7:0 read 0x{value:02X}, "
              f"wants 0x{REVISION_VALUE:02X}")
    verdicts.item("revision", not wrong, detail + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


# A stage's layout follows the placement when each database from the placed one up to the stage's was
# made from the one before it as that stands now, by the sums that the flow records of a stage's inputs.
def follows_placement(build, stage):
    databases = [DATABASES[name] for name in STAGES[STAGES.index("place"):STAGES.index(stage) + 1]]
    for previous, current in zip(databases, databases[1:]):
        database = build / f"{previous}.odb"
        inputs = build / f"{current}.inputs"
        if not database.is_file() or not inputs.is_file() or sha256(database) not in inputs.read_text():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--build", type=Path, help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--placed", type=Path, help="placed DEF (default BUILD/2_place.def)")
    parser.add_argument("--start", type=Path, help="DEF at the start of placement (default BUILD/1_floorplan.def)")
    parser.add_argument("--settings", type=Path, help="the level's flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--order", type=Path, default=Path("flow/dsl_master/north_pin_order.tcl"))
    parser.add_argument("--limits", type=Path, help="the level's sign-off limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    build = args.build or Path("build") / args.level
    placed_path = args.placed or build / "2_place.def"
    start_path = args.start or build / "1_floorplan.def"
    routed_path = build / "6_final.def"
    target = TARGETS[args.level]
    verdicts = Verdicts(f"floorplan_{args.level}_", args.pending)

    missing = [str(path) for path in (placed_path, start_path) if not path.exists()]
    if missing:
        verdicts.item("placed", False, f"no {' or '.join(missing)}")
        return verdicts.finish()
    sites, masters = read_lefs(args.lef)
    placed = Layout(placed_path, masters)
    start = Layout(start_path, masters)
    routed = Layout(routed_path, masters) if routed_path.exists() and follows_placement(build, "final") else None
    # the leaves stand from the tree stage on, so a flow that stops before the final stage is judged there
    tree_path = build / "3_cts.def"
    tree = routed
    if tree is None and tree_path.exists() and follows_placement(build, "cts"):
        tree = Layout(tree_path, masters)

    settings_path = args.settings or Path("flow") / args.level / "setup.tcl"
    utilization_item(verdicts, start, sites)
    keepout_item(verdicts, placed, sites)
    pin_side_item(verdicts, placed, target["sides"])
    die_item(verdicts, placed, args.limits or Path("signoff") / f"{args.level}.limits.toml",
             target.get("outline", ("die_aspect", "die_area_um2")))
    if target.get("floorplan") == "released":
        pin_order_item(verdicts, placed, args.order)
        column_item(verdicts, placed)
        block_item(verdicts, placed)
        channel_item(verdicts, placed)
        gap_item(verdicts, placed, read_adjustments(settings_path))
        port_item(verdicts, placed, target["sides"]["north"])
    elif target.get("floorplan") == "compact":
        pin_order_item(verdicts, placed, args.order)
        north_lane_item(verdicts, placed)
        compact_column_item(verdicts, placed)
        partition_row_item(verdicts, placed)
        channel_item(verdicts, placed)
        compact_gap_item(verdicts, placed, read_adjustments(settings_path))
        port_item(verdicts, placed, target["sides"]["north"])
    elif target.get("floorplan") == "pairs":
        pin_order_item(verdicts, placed, args.order)
        pair_north_lane_item(verdicts, placed, sites)
        pair_column_item(verdicts, placed)
        lane_gap_item(verdicts, placed)
        partition_row_item(verdicts, placed, pair_macros)
        channel_item(verdicts, placed)
        pair_gap_item(verdicts, placed, read_adjustments(settings_path))
        port_item(verdicts, placed, target["sides"]["north"])
    settings = read_settings(settings_path)
    layer_item(verdicts, settings, placed, routed, target["top_layer"])
    chain_item(verdicts, settings, placed, build / "reports" / "scan_chains.txt", target)

    groups, misnamed = spare_groups(placed)
    terms, drivers = connections(placed)
    spare_item(verdicts, placed, target["spares"], groups, misnamed)
    spare_tie_item(verdicts, placed, groups, terms, drivers)
    if target.get("floorplan") == "compact":
        compact_spare_place_item(verdicts, placed, groups, terms)
    elif target.get("floorplan") == "pairs":
        compact_spare_place_item(verdicts, placed, groups, terms, pair_macros, pair, lambda lane: lane // 2)
    spare_clock_item(verdicts, tree or placed, target["spares"], build / "reports" / LEAF_REPORT, not tree)
    spare_reach_item(verdicts, placed, target["spares"], groups)
    if target.get("revision"):
        revision_item(verdicts, placed, terms)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
