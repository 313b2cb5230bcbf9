#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

UNITS = 1000
SITE = 0.48
ROW = 3.78
MIX = [
    ("sg13g2_inv_2", 2, ["A"]),
    ("sg13g2_buf_2", 2, ["A"]),
    ("sg13g2_nand2_2", 2, ["A", "B"]),
    ("sg13g2_nor2_2", 2, ["A", "B"]),
    ("sg13g2_a21oi_2", 1, ["A1", "A2", "B1"]),
    ("sg13g2_o21ai_1", 1, ["A1", "A2", "B1"]),
    ("sg13g2_mux2_2", 1, ["A0", "A1", "S"]),
    ("sg13g2_xor2_1", 1, ["A", "B"]),
    ("sg13g2_sdfrbpq_1", 2, ["D", "SCD", "SCE", "CLK"]),
]
DELAY = [("sg13g2_dlygate4sd3_1", 2, ["A"])]
WIDTHS = {
    "sg13g2_inv_2": 1.92, "sg13g2_buf_2": 2.4, "sg13g2_nand2_2": 2.88, "sg13g2_nor2_2": 2.88, "sg13g2_a21oi_2": 3.84,
    "sg13g2_o21ai_1": 2.4, "sg13g2_mux2_2": 5.28, "sg13g2_xor2_1": 3.84, "sg13g2_sdfrbpq_1": 16.8,
    "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_buf_1": 1.92,
    "sg13g2_buf_4": 3.84, "sg13g2_buf_8": 6.24,
}
FLOP = "sg13g2_sdfrbpq_1"
LEAF = "sg13g2_buf_4"
BRANCH = "sg13g2_buf_8"
# slow-corner arrival per buffer stage and per um from the clock port, for the tree's report
STAGE_NS = 0.38
WIRE_NS_PER_UM = 0.0004

# The top's groups: name, lower left corner and width in um, delay cells, clock, the branch that drives
# its leaf and the registers on that leaf. A group without registers has a leaf buffer of its own.
TOP_GROUPS = [
    ("north0", 700.0, 1000.0, 40.0, False, "clk_core", "north", 5),
    ("north1", 1100.0, 1000.0, 40.0, False, "clk_core", "north", 3),
    ("north2", 1500.0, 1000.0, 40.0, False, "clk_core", "north", 6),
    ("north3", 1900.0, 1000.0, 40.0, False, "clk_core", "north", 4),
    ("bridge", 480.0, 1250.0, 40.0, False, "clk_fabric", "fabric", 3),
    ("landing0", 520.0, 560.0, 40.0, False, "clk_core", "landing", 0),
    ("landing1", 960.0, 560.0, 40.0, False, "clk_core", "landing", 0),
    ("landing2", 1400.0, 560.0, 40.0, False, "clk_core", "landing", 0),
    ("landing3", 1840.0, 560.0, 40.0, False, "clk_core", "landing", 0),
    ("spine0", 600.0, 735.0, 40.0, True, "clk_core", "spine", 0),
    ("spine1", 1000.0, 735.0, 40.0, True, "clk_core", "spine", 0),
    ("spine2", 1318.56, 735.0, 18.0, True, "clk_core", "spine", 4),
    ("spine3", 1700.0, 735.0, 40.0, True, "clk_core", "spine", 2),
    ("pair0a", 100.0, 130.5, 40.0, True, "clk_core", "west", 3),
    ("pair0b", 100.0, 392.1, 40.0, True, "clk_core", "west", 0),
    ("pair3a", 2300.0, 130.5, 40.0, True, "clk_core", "east", 0),
    ("pair3b", 2300.0, 392.1, 40.0, True, "clk_core", "east", 5),
]
TOP_CLOCKS = {"clk_core": 505.0, "clk_fabric": 515.0}
# The top's tree: a root buffer at each port and branch buffers on the root's net. The branches stay
# within the strips between the SRAM rows, so only the root's net crosses the north block.
TOP_ROOTS = {"clk_core": (10.0, 505.0), "clk_fabric": (482.0, 1240.0)}
TOP_BRANCHES = {
    "west": ("clk_core", 60.0, 505.0),
    "landing": ("clk_core", 1200.0, 556.22),
    "spine": ("clk_core", 1200.0, 740.0),
    "north": ("clk_core", 1200.0, 996.22),
    "east": ("clk_core", 2250.0, 505.0),
    "fabric": ("clk_fabric", 560.0, 1270.0),
}
MODULES = {"north": "u_north", "bridge": "u_bridge", "landing": "u_landing", "spine": "u_crossbar", "pair": "u_lanes"}
# the port registers' leaves: clock, branch, place of the leaf buffer and registers
PORT_LEAVES = [
    ("clk_core", "north", (702.0, 1290.0),
     ["u_north.strobe", "u_north.request_valid", "u_lanes.cl_rsp_valid", "u_lanes.cl_rsp_data0", "u_north.cl_fault0"]),
    ("clk_fabric", "fabric", (590.0, 1290.0), ["u_bridge.hsel", "u_bridge.hrdata0"]),
]
REVISION = 0x03
TOP = {"groups": TOP_GROUPS, "clocks": TOP_CLOCKS, "roots": TOP_ROOTS, "branches": TOP_BRANCHES,
       "port_leaves": PORT_LEAVES, "revision": (900.0, 1260.0)}

# The compact top at its own size: four lane columns over the landing strip, the partition row centred
# under them, and a reduced north edge with the first and last pin of every lane of cl_rsp_data. Its
# groups stand in the pair channels of every column, the landing strip and the north strip.
COMPACT_DIE = (2308.80, 1825.74)
COMPACT_PARTITION = (469.44, 703.08)
COMPACT_PARTITIONS = [156.00, 665.28, 1174.56, 1683.84]
COMPACT_COLUMNS = [28.80, 539.04, 1353.12, 1863.36]
COMPACT_QUADS = [(1003.88, "FS"), (1232.28, "N"), (1355.42, "FS"), (1583.82, "N")]
COMPACT_ROWS = [850.50, 1170.54, 1521.08, 1760.22, 1810.12]
COMPACT_CORE = (28.80, 2280.00)
# north pins west to east with their registers; an input reaches its register through a buffer
COMPACT_NORTH = [
    ("ahb_hsel", 38.40, "INPUT", "u_bridge.hsel"),
    ("ahb_hrdata[0]", 147.84, "OUTPUT", "u_bridge.hrdata0"),
    ("sync_strobe", 215.04, "INPUT", "u_north.strobe"),
    ("cl_req_valid", 222.72, "INPUT", "u_north.request_valid"),
    ("cl_rsp_valid", 307.20, "OUTPUT", "u_lanes.cl_rsp_valid"),
    ("cl_rsp_data[0]", 373.44, "OUTPUT", "u_lanes.cl_rsp_data0"),
    ("cl_rsp_data[31]", 611.52, "OUTPUT", "u_lanes.cl_rsp_data31"),
    ("cl_rsp_data[32]", 883.68, "OUTPUT", "u_lanes.cl_rsp_data32"),
    ("cl_rsp_data[63]", 1121.76, "OUTPUT", "u_lanes.cl_rsp_data63"),
    ("cl_rsp_data[64]", 1187.52, "OUTPUT", "u_lanes.cl_rsp_data64"),
    ("cl_rsp_data[95]", 1425.60, "OUTPUT", "u_lanes.cl_rsp_data95"),
    ("cl_rsp_data[96]", 1697.76, "OUTPUT", "u_lanes.cl_rsp_data96"),
    ("cl_rsp_data[127]", 1935.84, "OUTPUT", "u_lanes.cl_rsp_data127"),
    ("cl_fault[0]", 1943.52, "OUTPUT", "u_north.cl_fault0"),
]
# nets from the landing strip to the north strip in each gap and the spine, and from lane 0's upper
# pair channel to the north strip beside its top SRAM
COMPACT_CROSSINGS = [("gap0", 480.0, 850.5), ("spine", 1150.0, 850.5), ("gap3", 1800.0, 850.5),
                     ("select0", 400.0, 1521.08)]
COMPACT_GROUPS = [
    ("north0", 263.0, 1760.22, 40.0, False, "clk_core", "north", 5),
    ("north1", 753.0, 1760.22, 40.0, False, "clk_core", "north", 3),
    ("north2", 1243.0, 1760.22, 40.0, False, "clk_core", "north", 0),
    ("north3", 1732.0, 1760.22, 40.0, False, "clk_core", "north", 4),
    ("bridge", 60.0, 1780.0, 40.0, False, "clk_fabric", "fabric", 3),
    ("landing0", 350.0, 850.5, 40.0, False, "clk_core", "landing", 0),
    ("landing1", 860.0, 850.5, 40.0, False, "clk_core", "landing", 2),
    ("landing2", 1370.0, 850.5, 40.0, False, "clk_core", "landing", 0),
    ("landing3", 1880.0, 850.5, 40.0, False, "clk_core", "landing", 6),
    ("pair0a", 217.0, 1170.54, 40.0, True, "clk_core", "lower", 3),
    ("pair0b", 217.0, 1521.08, 40.0, True, "clk_core", "upper", 0),
    ("pair1a", 727.0, 1170.54, 40.0, True, "clk_core", "lower", 4),
    ("pair1b", 727.0, 1521.08, 40.0, True, "clk_core", "upper", 0),
    ("pair2a", 1541.0, 1170.54, 40.0, True, "clk_core", "lower", 0),
    ("pair2b", 1541.0, 1521.08, 40.0, True, "clk_core", "upper", 5),
    ("pair3a", 2051.0, 1170.54, 40.0, True, "clk_core", "lower", 0),
    ("pair3b", 2051.0, 1521.08, 40.0, True, "clk_core", "upper", 2),
]
COMPACT = {
    "groups": COMPACT_GROUPS,
    "clocks": {"clk_core": 994.98, "clk_fabric": 1814.40},
    "roots": {"clk_core": (10.0, 994.98), "clk_fabric": (10.0, 1814.40)},
    "branches": {
        "landing": ("clk_core", 1150.0, 846.72),
        "lower": ("clk_core", 1150.0, 1166.76),
        "upper": ("clk_core", 1150.0, 1517.30),
        "north": ("clk_core", 1150.0, 1756.44),
        "fabric": ("clk_fabric", 50.0, 1800.0),
    },
    "port_leaves": [
        ("clk_core", "north", (300.0, 1810.12), ["u_north.strobe", "u_north.request_valid", "u_lanes.cl_rsp_valid",
                                                 "u_lanes.cl_rsp_data0", "u_lanes.cl_rsp_data31"]),
        ("clk_core", "north", (1400.0, 1810.12), ["u_lanes.cl_rsp_data32", "u_lanes.cl_rsp_data63",
                                                  "u_lanes.cl_rsp_data64", "u_lanes.cl_rsp_data95",
                                                  "u_lanes.cl_rsp_data96", "u_lanes.cl_rsp_data127",
                                                  "u_north.cl_fault0"]),
        ("clk_fabric", "fabric", (100.0, 1810.12), ["u_bridge.hsel", "u_bridge.hrdata0"]),
    ],
    "revision": (1100.0, 1790.0),
}

# The 256x64 derivative at its own size: two pair columns over the landing strip with a soft blockage for
# each lane's gap beside every SRAM, the partition row centred under them, and the reduced north edge. Lane
# 0 is pushed east of its gap by the pins before it and lane 3 west by the pin after it and the core's
# east edge. An encoder output's hold buffer stands beside the partition row.
PAIRS_DIE = (2170.88, 1840.86)
PAIRS_CORE = (28.80, 2142.08)
PAIRS_PARTITIONS = [86.88, 596.16, 1105.44, 1614.72]
PAIRS_COLUMNS = [124.80, 1261.60]
PAIRS_SRAM = (784.48, 118.78)
PAIRS_QUADS = [(1003.88, "FS"), (1240.00, "N"), (1362.56, "FS"), (1598.68, "N")]
PAIRS_GAPS = [(28.80, 124.80), (909.28, 1005.28), (1165.60, 1261.60), (2046.08, 2142.08)]
PAIRS_ROWS = [850.50, 1180.00, 1530.00, 1760.22, 1825.24]
PAIRS_NORTH = [
    ("ahb_hsel", 38.40, "INPUT", "u_bridge.hsel"),
    ("ahb_hrdata[0]", 207.36, "OUTPUT", "u_bridge.hrdata0"),
    ("sync_strobe", 215.04, "INPUT", "u_north.strobe"),
    ("cl_req_valid", 222.72, "INPUT", "u_north.request_valid"),
    ("cl_rsp_valid", 230.40, "OUTPUT", "u_lanes.cl_rsp_valid"),
    ("cl_rsp_data[0]", 238.08, "OUTPUT", "u_lanes.cl_rsp_data0"),
    ("cl_rsp_data[31]", 476.16, "OUTPUT", "u_lanes.cl_rsp_data31"),
    ("cl_rsp_data[32]", 838.08, "OUTPUT", "u_lanes.cl_rsp_data32"),
    ("cl_rsp_data[63]", 1076.16, "OUTPUT", "u_lanes.cl_rsp_data63"),
    ("cl_rsp_data[64]", 1094.40, "OUTPUT", "u_lanes.cl_rsp_data64"),
    ("cl_rsp_data[95]", 1332.48, "OUTPUT", "u_lanes.cl_rsp_data95"),
    ("cl_rsp_data[96]", 1896.32, "OUTPUT", "u_lanes.cl_rsp_data96"),
    ("cl_rsp_data[127]", 2134.40, "OUTPUT", "u_lanes.cl_rsp_data127"),
    ("cl_fault[0]", 2142.08, "OUTPUT", "u_north.cl_fault0"),
]
PAIRS_CROSSINGS = [("gap0", 70.0, 850.5), ("gap1", 950.0, 850.5), ("spine", 1080.0, 850.5), ("gap3", 2090.0, 850.5),
                   ("select0", 400.0, 1530.0)]
PAIRS_GROUPS = [
    ("north0", 263.0, 1760.22, 40.0, False, "clk_core", "north", 5),
    ("north1", 753.0, 1760.22, 40.0, False, "clk_core", "north", 3),
    ("north2", 1243.0, 1760.22, 40.0, False, "clk_core", "north", 0),
    ("north3", 1732.0, 1760.22, 40.0, False, "clk_core", "north", 4),
    ("bridge", 60.0, 1780.0, 40.0, False, "clk_fabric", "fabric", 3),
    ("landing0", 280.0, 850.5, 40.0, False, "clk_core", "landing", 0),
    ("landing1", 790.0, 850.5, 40.0, False, "clk_core", "landing", 2),
    ("landing2", 1300.0, 850.5, 40.0, False, "clk_core", "landing", 0),
    ("landing3", 1810.0, 850.5, 40.0, False, "clk_core", "landing", 6),
    ("pair0a", 300.0, 1180.0, 40.0, True, "clk_core", "lower", 3),
    ("pair0b", 300.0, 1530.0, 40.0, True, "clk_core", "upper", 0),
    ("pair1a", 700.0, 1180.0, 40.0, True, "clk_core", "lower", 4),
    ("pair1b", 700.0, 1530.0, 40.0, True, "clk_core", "upper", 0),
    ("pair2a", 1450.0, 1180.0, 40.0, True, "clk_core", "lower", 0),
    ("pair2b", 1450.0, 1530.0, 40.0, True, "clk_core", "upper", 5),
    ("pair3a", 1850.0, 1180.0, 40.0, True, "clk_core", "lower", 0),
    ("pair3b", 1850.0, 1530.0, 40.0, True, "clk_core", "upper", 2),
]
PAIRS = {
    "groups": PAIRS_GROUPS,
    "clocks": {"clk_core": 990.36, "clk_fabric": 1829.52},
    "roots": {"clk_core": (10.0, 990.36), "clk_fabric": (10.0, 1829.52)},
    "branches": {
        "landing": ("clk_core", 1080.0, 846.72),
        "lower": ("clk_core", 1080.0, 1176.22),
        "upper": ("clk_core", 1080.0, 1526.22),
        "north": ("clk_core", 1080.0, 1756.44),
        "fabric": ("clk_fabric", 50.0, 1815.0),
    },
    "port_leaves": [
        ("clk_core", "north", (300.0, 1825.24), ["u_north.strobe", "u_north.request_valid", "u_lanes.cl_rsp_valid",
                                                 "u_lanes.cl_rsp_data0", "u_lanes.cl_rsp_data31"]),
        ("clk_core", "north", (1400.0, 1825.24), ["u_lanes.cl_rsp_data32", "u_lanes.cl_rsp_data63",
                                                  "u_lanes.cl_rsp_data64", "u_lanes.cl_rsp_data95",
                                                  "u_lanes.cl_rsp_data96", "u_lanes.cl_rsp_data127",
                                                  "u_north.cl_fault0"]),
        ("clk_fabric", "fabric", (100.0, 1825.24), ["u_bridge.hsel", "u_bridge.hrdata0"]),
    ],
    "revision": (1100.0, 1805.0),
}


def pairs(path):
    macros = [(f"u_pair{2 * quad + column}.u_sram.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist", x, y, orient)
              for column, x in enumerate(PAIRS_COLUMNS) for quad, (y, orient) in enumerate(PAIRS_QUADS)]
    blockages = [(west, y, east, y + PAIRS_SRAM[1]) for y, _ in PAIRS_QUADS for west, east in PAIRS_GAPS]
    plan = {**PAIRS, "design": "dsl_master_x64", "die": PAIRS_DIE, "partitions": PAIRS_PARTITIONS, "macros": macros,
            "crossings": PAIRS_CROSSINGS, "strip": 1760.22, "north": PAIRS_NORTH, "port_row": 1825.24,
            "core": PAIRS_CORE, "rows": PAIRS_ROWS, "blockages": blockages, "logic": [("enc_hold7", 2100.0, 20.0)]}
    text, leaves = two_level_top(plan)
    path.write_text("# a placed 256x64 derivative with spare groups and a clock tree, written by ../spare_cells.py\n"
                    + text)
    write_leaves(path.parent / "reports", leaves)


# the partition: die, core rows and a 3 x 4 grid of groups over the core, with the registers on the
# leaves of the groups that have none of their own
DIE = (469.44, 703.08)
PARTITION_REGISTERS = {"r0c1": 6, "r1c0": 3, "r1c2": 4, "r2c1": 5, "r3c0": 2, "r3c2": 6}
CORE = (4.8, 7.56, 464.64, 695.52)
NORTH_PINS = ["clk_core", "rst_core_n", "scan_en"] + [f"scan_{way}[{chain}]" for chain in range(4)
                                                      for way in ("in", "out")]
SOUTH_PINS = ["enc_rx[0]", "enc_tx[0]"]


def dbu(value):
    return round(value * UNITS)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def component(name, master, x, y, orient="N"):
    return f"    - {escaped(name)} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;"


def net(name, members, use="SIGNAL"):
    joined = " ".join(f"( {escaped(cell)} {pin} )" for cell, pin in members)
    return f"    - {escaped(name)} {joined} + USE {use} ;"


# A group's cells in rows from its corner, wrapped at its width. Returns components, tie nets and the
# centre of its flops.
def group(name, x0, y0, width, delay):
    cells = []
    for master, count, _ in MIX + (DELAY if delay else []):
        cells += [master] * count
    names = [(f"spare_{name}_{index}", master) for index, master in enumerate(cells)]
    ties = [(f"spare_{name}_tie0", "sg13g2_tielo"), (f"spare_{name}_tie1", "sg13g2_tiehi")]
    components = []
    flops = []
    x, y, row = x0, y0, 0
    for instance, master in names + ties:
        if x + WIDTHS[master] > x0 + width:
            x, y, row = x0, y + ROW, row + 1
        components.append(component(instance, master, x, y, "FS" if row % 2 else "N"))
        if master == FLOP:
            flops.append(middle(master, x, y))
        x += WIDTHS[master]
    pins = {master: pins for master, _, pins in MIX + DELAY}
    low = [(ties[0][0], "L_LO")] + [(instance, pin) for instance, master in names for pin in pins[master]]
    high = [(ties[1][0], "L_HI")] + [(instance, "RESET_B") for instance, master in names if master == FLOP]
    nets = [net(f"spare_{name}_low", low), net(f"spare_{name}_high", high)]
    spot = (sum(x for x, _ in flops) / len(flops), sum(y for _, y in flops) / len(flops))
    return components, nets, spot


def middle(master, x, y):
    return x + WIDTHS[master] / 2, y + ROW / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Tree:
    def __init__(self, clock, pin, root):
        self.clock = clock
        self.pin = pin
        self.leaves = 0
        self.components = [component(f"clkbuf_0_{clock}", BRANCH, *root)]
        self.nets = [net(clock, [("PIN", clock), (f"clkbuf_0_{clock}", "A")], "CLOCK")]
        self.branches = {}
        self.loads = {}
        self.arrivals = {}

    def branch(self, name, x, y):
        instance = f"clkbuf_1_{len(self.branches)}_{self.clock}"
        self.components.append(component(instance, BRANCH, x, y))
        self.branches[name] = instance
        self.loads.setdefault(f"clknet_0_{self.clock}", [(f"clkbuf_0_{self.clock}", "X")]).append((instance, "A"))

    # a leaf buffer on a branch with its registers; returns its net, the centres on that net and its arrival
    def leaf(self, branch, x, y, registers, buffer=None, leaf_net=None):
        parent = self.branches[branch]
        if buffer is None:
            buffer = f"clkbuf_leaf_{self.leaves}_{self.clock}"
            leaf_net = f"clknet_leaf_{self.leaves}_{self.clock}"
            self.leaves += 1
        self.components.append(component(buffer, LEAF, x, y))
        self.loads.setdefault(f"clknet_{parent[len('clkbuf_'):]}", [(parent, "X")]).append((buffer, "A"))
        self.nets.append(net(leaf_net, [(buffer, "X")] + [(register, "CLK") for register, _ in registers], "CLOCK"))
        arrival = 3 * STAGE_NS + WIRE_NS_PER_UM * manhattan(self.pin, (x, y))
        self.arrivals[leaf_net] = (arrival, len(registers))
        return leaf_net, [middle(LEAF, x, y)] + [spot for _, spot in registers], arrival

    def all_nets(self):
        return self.nets + [net(name, members, "CLOCK") for name, members in self.loads.items()]

    def register_mean(self):
        weighted = [(arrival, count) for arrival, count in self.arrivals.values() if count]
        return sum(arrival * count for arrival, count in weighted) / sum(count for _, count in weighted)


# a register leaf beside the group or a leaf buffer of its own one row below it
def group_leaf(tree, branch, name, module, x0, y0, width, count):
    if not count:
        x, y = x0 + width / 2 - WIDTHS[LEAF] / 2, y0 - ROW
        return [], tree.leaf(branch, x, y, [], f"clkleaf_spare_{name}", f"clknet_spare_{name}")
    registers = [(f"{module}.{name}_state[{index}]", (x0 + width + 6.0, y0 + ROW * index)) for index in range(count)]
    components = [component(register, FLOP, x, y, "FS" if index % 2 else "N")
                  for index, (register, (x, y)) in enumerate(registers)]
    placed = [(register, middle(FLOP, x, y)) for register, (x, y) in registers]
    return components, tree.leaf(branch, x0 + width + 1.0, y0, placed)


def leaf_line(name, clock, leaf, spot, tree):
    leaf_net, points, arrival = leaf
    distance = min(manhattan(spot, point) for point in points)
    loads = len(points) - 1
    return (f"{name:<10} {clock:<10} {leaf_net:<40} {loads} {distance:8.1f} {arrival:7.3f} "
            f"{tree.register_mean():7.3f}")


def write_leaves(path, rows):
    path.mkdir(exist_ok=True)
    lines = ["# group clock leaf loads distance_um arrival_ns register_mean_ns (slow corner, final)"]
    lines += [leaf_line(*row) for row in sorted(rows, key=lambda row: row[0])]
    (path / "spare_leaves.txt").write_text("\n".join(lines) + "\n")


def west_pin(name, y):
    return (f"    - {escaped(name)} + NET {escaped(name)} + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 "
            f"( -360 -100 ) ( 360 100 ) + FIXED ( 360 {dbu(y)} ) N ;")


def add(text, section, lines):
    head = re.search(rf"^{section} (\d+) ;", text, re.M)
    count = int(head.group(1)) + len(lines)
    text = text[:head.start()] + f"{section} {count} ;" + text[head.end():]
    end = text.index(f"END {section}")
    return text[:end] + "".join(line + "\n" for line in lines) + text[end:]


# drops what an earlier run added, so that the base can be written again
def strip(text):
    ours = re.compile(r"^    - (spare_|u_north\.g_revision|u_north\.revision|u_north\.read_revision|clk_core |"
                      r"clk_fabric |clkbuf_|clkleaf_|clknet_|\S+_state\\\[)")
    lines = [line for line in text.splitlines(keepends=True) if not ours.match(line) and not line.startswith("#")]
    text = "".join(lines)
    for section in ("COMPONENTS", "PINS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S).group(1)
        count = len(re.findall(r"^    - ", body, re.M))
        text = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", text, count=1, flags=re.M)
    return text


# the groups, clock tree, revision cells and clock pins of a top's plan, added to its DEF text
def top_cells(text, plan):
    components = []
    nets = []
    trees = {clock: Tree(clock, (0.36, y), plan["roots"][clock]) for clock, y in plan["clocks"].items()}
    for name, (clock, x, y) in plan["branches"].items():
        trees[clock].branch(name, x, y)
    for clock, branch, (x, y), registers in plan["port_leaves"]:
        trees[clock].leaf(branch, x, y, [(register, None) for register in registers])
    leaves = []
    for name, x, y, width, delay, clock, branch, count in plan["groups"]:
        found = group(name, x, y, width, delay)
        components += found[0]
        nets += found[1]
        module = MODULES[re.sub(r"\d.*$", "", name)]
        registers, leaf = group_leaf(trees[clock], branch, name, module, x, y, width, count)
        components += registers
        leaves.append((name, clock, leaf, found[2], trees[clock]))
    for tree in trees.values():
        components += tree.components
        nets += tree.all_nets()

    # revision cells beside a row of loads that stand for the read select
    revision_x, revision_y = plan["revision"]
    for bit in range(8):
        x = revision_x + 5.76 * bit
        high = f"u_north.g_revision[{bit}].u_cell.u_high"
        low = f"u_north.g_revision[{bit}].u_cell.u_low"
        load = f"u_north.read_revision{bit}"
        components += [component(high, "sg13g2_tiehi", x, revision_y),
                       component(low, "sg13g2_tielo", x + 1.92, revision_y),
                       component(load, "sg13g2_buf_1", x, revision_y + ROW, "FS")]
        driver = (high, "L_HI") if REVISION >> bit & 1 else (low, "L_LO")
        nets.append(net(f"u_north.revision[{bit}]", [driver, (load, "A")]))

    text = add(text, "COMPONENTS", components)
    text = add(text, "PINS", [west_pin(clock, y) for clock, y in plan["clocks"].items()])
    text = add(text, "NETS", nets)
    return text, leaves


def top(path):
    text, leaves = top_cells(strip(path.read_text()), TOP)
    path.write_text("# spare groups, clock tree, revision cells and clock pins added by ../spare_cells.py\n" + text)
    write_leaves(path.parent / "reports", leaves)


def north_pin(name, x, direction, die):
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER Metal4 "
            f"( -100 -360 ) ( 100 360 ) + FIXED ( {dbu(x)} {dbu(die[1] - 0.36)} ) N ;")


def fixed(name, master, x, y, orient):
    return f"    - {escaped(name)} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;"


# A top of two levels from its plan: the partition row, the SRAMs, nets through the gaps, the north pins
# over their port buffers and registers, the partitions' chains and the rows, with the plan's groups and
# clock tree. Returns the DEF text and the groups' leaves.
def two_level_top(plan):
    components = [fixed(f"u_partition{index}", "dsl_partition", x, 7.56, "N")
                  for index, x in enumerate(plan["partitions"])]
    components += [fixed(name, master, x, y, orient) for name, master, x, y, orient in plan["macros"]]
    nets = []
    for name, x, y in plan["crossings"]:
        for index in range(3):
            south = f"{name}_{index}"
            north = f"strip_{name}_{index}"
            components += [component(south, "sg13g2_buf_1", x + 1.92 * index, y),
                           component(north, "sg13g2_buf_1", x + 1.92 * index, plan["strip"])]
            nets.append(net(f"{name}_net{index}", [(south, "X"), (north, "A")]))
    components += [component(name, "sg13g2_buf_1", x, y) for name, x, y in plan.get("logic", [])]

    # port buffers in the top row under their pins, registers in the row below
    pins = []
    die = plan["die"]
    for name, x, direction, register in plan["north"]:
        buffer = f"port_{register.split('.')[1]}"
        components += [component(buffer, "sg13g2_buf_1", x - 0.96, plan["port_row"] + 3.88),
                       component(register, FLOP, x - 8.40, plan["port_row"] - ROW, "FS")]
        pins.append(north_pin(name, x, direction, die))
        if direction == "INPUT":
            nets += [net(name, [("PIN", name), (buffer, "A")]), net(f"{buffer}_out", [(buffer, "X"), (register, "D")])]
        else:
            nets += [net(name, [("PIN", name), (buffer, "X")]), net(f"{buffer}_in", [(register, "Q"), (buffer, "A")])]

    # the partitions' chains on the west edge below the landing strip
    for port in range(4, 20):
        partition, chain = divmod(port - 4, 4)
        for way, offset in (("in", 0.0), ("out", 15.0)):
            name = f"scan_{way}[{port}]"
            direction = "INPUT" if way == "in" else "OUTPUT"
            pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER "
                        f"Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 {dbu(20.0 + 30.0 * (port - 4) + offset)} ) N ;")
            nets.append(net(name, [("PIN", name), (f"u_partition{partition}", f"scan_{way}[{chain}]")]))

    core = plan["core"]
    sites = int(round((core[1] - core[0]) / SITE))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {plan['design']} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    lines += [f"ROW ROW_{index} CoreSite {dbu(core[0])} {dbu(y)} N DO {sites} BY 1 STEP {dbu(SITE)} 0 ;"
              for index, y in enumerate(plan["rows"])]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    blockages = plan.get("blockages", [])
    if blockages:
        lines += [f"BLOCKAGES {len(blockages)} ;"]
        lines += [f"    - PLACEMENT + SOFT RECT ( {dbu(x1)} {dbu(y1)} ) ( {dbu(x2)} {dbu(y2)} ) ;"
                  for x1, y1, x2, y2 in blockages]
        lines += ["END BLOCKAGES"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return top_cells("\n".join(lines) + "\n", plan)


def compact(path):
    macros = [(f"u_bank{lane + 4 * quad}.u_sram.u_sram", "RM_IHPSG13_1P_256x32_c2_bm_bist", x, y, orient)
              for lane, x in enumerate(COMPACT_COLUMNS) for quad, (y, orient) in enumerate(COMPACT_QUADS)]
    plan = {**COMPACT, "design": "dsl_master", "die": COMPACT_DIE, "partitions": COMPACT_PARTITIONS, "macros": macros,
            "crossings": COMPACT_CROSSINGS, "strip": 1760.22, "north": COMPACT_NORTH, "port_row": 1810.12,
            "core": COMPACT_CORE, "rows": COMPACT_ROWS}
    text, leaves = two_level_top(plan)
    path.write_text("# a placed compact top with spare groups and a clock tree, written by ../spare_cells.py\n" + text)
    write_leaves(path.parent / "reports", leaves)


def partition(path):
    components = []
    nets = []
    tree = Tree("clk_core", (20.0, DIE[1] - 0.36), (230.0, 680.0))
    leaves = []
    x1, y1, x2, y2 = CORE
    step_x = (x2 - x1) / 3
    step_y = (y2 - y1) / 4
    for row in range(4):
        branch_y = round((y1 + (row + 0.5) * step_y - 3.78) / ROW) * ROW - 2 * ROW
        tree.branch(f"row{row}", 230.0, branch_y)
        for column in range(3):
            x = x1 + (column + 0.5) * step_x - 20.0
            y = y1 + (row + 0.5) * step_y - 3.78
            name = f"r{row}c{column}"
            x, y = round(x / SITE) * SITE, round(y / ROW) * ROW
            found = group(name, x, y, 40.0, False)
            components += found[0]
            nets += found[1]
            registers, leaf = group_leaf(tree, f"row{row}", name, f"u_channel{column % 2}", x, y, 40.0,
                                         PARTITION_REGISTERS.get(name, 0))
            components += registers
            leaves.append((name, "clk_core", leaf, found[2], tree))
    components += tree.components
    nets += tree.all_nets()

    # logic every 40 um over the core and at its corners
    spots = [(x1 + 10.0 + 40.0 * i, y1 + 10.0 + 40.0 * j) for i in range(12) for j in range(17)]
    spots += [(x1, y1), (x2 - 1.92, y1), (x1, y2 - ROW), (x2 - 1.92, y2 - ROW)]
    for index, (x, y) in enumerate(spots):
        components.append(component(f"logic{index}", "sg13g2_buf_1", round(x / SITE) * SITE, round(y / ROW) * ROW))

    pins = []
    for index, name in enumerate(NORTH_PINS):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER Metal4 "
                    f"( -100 -360 ) ( 100 360 ) + FIXED ( {dbu(20.0 + 10.0 * index)} {dbu(DIE[1] - 0.36)} ) N ;")
    for index, name in enumerate(SOUTH_PINS):
        direction = "OUTPUT" if "tx" in name else "INPUT"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER Metal4 "
                    f"( -100 -360 ) ( 100 360 ) + FIXED ( {dbu(200.0 + 10.0 * index)} 360 ) N ;")

    rows = int(round((y2 - y1) / ROW))
    sites = int(round((x2 - x1) / SITE))
    lines = ["# a placed partition with spare groups and a clock tree, written by ../spare_cells.py", "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsl_partition ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    lines += [f"ROW ROW_{row} CoreSite {dbu(x1)} {dbu(y1 + row * ROW)} {'FS' if row % 2 else 'N'} DO {sites} BY 1 "
              f"STEP {dbu(SITE)} 0 ;" for row in range(rows)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    write_leaves(path.parent / "reports", leaves)


def main():
    parser = argparse.ArgumentParser(description="write the spare groups and clock tree into a floorplan case's "
                                                 "placed DEF, and the tree's report of the groups' leaves")
    parser.add_argument("level", choices=["top", "partition", "compact", "pairs"])
    parser.add_argument("def_file", type=Path,
                        help="the top's DEF, changed in place, or the partition's or a derivative's, written")
    args = parser.parse_args()
    {"top": top, "partition": partition, "compact": compact, "pairs": pairs}[args.level](args.def_file)


if __name__ == "__main__":
    main()
