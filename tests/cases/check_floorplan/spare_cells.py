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
    ("sg13g2_sdfrbpq_1", 2, ["D", "SCD", "SCE"]),
]
DELAY = [("sg13g2_dlygate4sd3_1", 2, ["A"])]
WIDTHS = {
    "sg13g2_inv_2": 1.92, "sg13g2_buf_2": 2.4, "sg13g2_nand2_2": 2.88, "sg13g2_nor2_2": 2.88, "sg13g2_a21oi_2": 3.84,
    "sg13g2_o21ai_1": 2.4, "sg13g2_mux2_2": 5.28, "sg13g2_xor2_1": 3.84, "sg13g2_sdfrbpq_1": 16.8,
    "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_buf_1": 1.92,
}

# the top's groups: name, lower left corner and width in um, delay cells, clock
TOP_GROUPS = [
    ("north0", 700.0, 1000.0, 40.0, False, "clk_core"),
    ("north1", 1100.0, 1000.0, 40.0, False, "clk_core"),
    ("north2", 1500.0, 1000.0, 40.0, False, "clk_core"),
    ("north3", 1900.0, 1000.0, 40.0, False, "clk_core"),
    ("bridge", 480.0, 1250.0, 40.0, False, "clk_fabric"),
    ("landing0", 520.0, 560.0, 40.0, False, "clk_core"),
    ("landing1", 960.0, 560.0, 40.0, False, "clk_core"),
    ("landing2", 1400.0, 560.0, 40.0, False, "clk_core"),
    ("landing3", 1840.0, 560.0, 40.0, False, "clk_core"),
    ("spine0", 600.0, 735.0, 40.0, True, "clk_core"),
    ("spine1", 1000.0, 735.0, 40.0, True, "clk_core"),
    ("spine2", 1318.56, 735.0, 18.0, True, "clk_core"),
    ("spine3", 1700.0, 735.0, 40.0, True, "clk_core"),
    ("pair0a", 100.0, 130.5, 40.0, True, "clk_core"),
    ("pair0b", 100.0, 392.1, 40.0, True, "clk_core"),
    ("pair3a", 2300.0, 130.5, 40.0, True, "clk_core"),
    ("pair3b", 2300.0, 392.1, 40.0, True, "clk_core"),
]
TOP_CLOCKS = {"clk_core": 505.0, "clk_fabric": 515.0}
REVISION = 0x02

# the partition: die, core rows and a 3 x 4 grid of groups over the core
DIE = (469.44, 703.08)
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


# A group's cells in rows from its corner, wrapped at its width. Returns components, tie nets and clock pins.
def group(name, x0, y0, width, delay):
    cells = []
    for master, count, _ in MIX + (DELAY if delay else []):
        cells += [master] * count
    names = [(f"spare_{name}_{index}", master) for index, master in enumerate(cells)]
    ties = [(f"spare_{name}_tie0", "sg13g2_tielo"), (f"spare_{name}_tie1", "sg13g2_tiehi")]
    components = []
    x, y, row = x0, y0, 0
    for instance, master in names + ties:
        if x + WIDTHS[master] > x0 + width:
            x, y, row = x0, y + ROW, row + 1
        components.append(component(instance, master, x, y, "FS" if row % 2 else "N"))
        x += WIDTHS[master]
    pins = {master: pins for master, _, pins in MIX + DELAY}
    low = [(ties[0][0], "L_LO")] + [(instance, pin) for instance, master in names for pin in pins[master]]
    high = [(ties[1][0], "L_HI")] + [(instance, "RESET_B") for instance, master in names
                                     if master == "sg13g2_sdfrbpq_1"]
    nets = [net(f"spare_{name}_low", low), net(f"spare_{name}_high", high)]
    clocks = [(instance, "CLK") for instance, master in names if master == "sg13g2_sdfrbpq_1"]
    return components, nets, clocks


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
                      r"clk_fabric )")
    lines = [line for line in text.splitlines(keepends=True) if not ours.match(line) and not line.startswith("#")]
    text = "".join(lines)
    for section in ("COMPONENTS", "PINS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S).group(1)
        count = len(re.findall(r"^    - ", body, re.M))
        text = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", text, count=1, flags=re.M)
    return text


def top(path):
    text = strip(path.read_text())
    components = []
    nets = []
    clocks = {clock: [("PIN", clock)] for clock in TOP_CLOCKS}
    for name, x, y, width, delay, clock in TOP_GROUPS:
        found = group(name, x, y, width, delay)
        components += found[0]
        nets += found[1]
        clocks[clock] += found[2]

    # revision cells beside a row of loads that stand for the read select
    for bit in range(8):
        x = 900.0 + 5.76 * bit
        high = f"u_north.g_revision[{bit}].u_cell.u_high"
        low = f"u_north.g_revision[{bit}].u_cell.u_low"
        load = f"u_north.read_revision{bit}"
        components += [component(high, "sg13g2_tiehi", x, 1260.0), component(low, "sg13g2_tielo", x + 1.92, 1260.0),
                       component(load, "sg13g2_buf_1", x, 1263.78, "FS")]
        driver = (high, "L_HI") if REVISION >> bit & 1 else (low, "L_LO")
        nets.append(net(f"u_north.revision[{bit}]", [driver, (load, "A")]))
    nets += [net(clock, members, "CLOCK") for clock, members in clocks.items()]

    text = add(text, "COMPONENTS", components)
    text = add(text, "PINS", [west_pin(clock, y) for clock, y in TOP_CLOCKS.items()])
    text = add(text, "NETS", nets)
    path.write_text("# spare groups, revision cells and clock pins added by ../spare_cells.py\n" + text)


def partition(path):
    components = []
    nets = []
    clock = [("PIN", "clk_core")]
    x1, y1, x2, y2 = CORE
    step_x = (x2 - x1) / 3
    step_y = (y2 - y1) / 4
    for row in range(4):
        for column in range(3):
            x = x1 + (column + 0.5) * step_x - 20.0
            y = y1 + (row + 0.5) * step_y - 3.78
            found = group(f"r{row}c{column}", round(x / SITE) * SITE, round(y / ROW) * ROW, 40.0, False)
            components += found[0]
            nets += found[1]
            clock += found[2]
    nets.append(net("clk_core", clock, "CLOCK"))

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
    lines = ["# a placed partition with spare groups, written by ../spare_cells.py", "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsl_partition ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    lines += [f"ROW ROW_{row} CoreSite {dbu(x1)} {dbu(y1 + row * ROW)} {'FS' if row % 2 else 'N'} DO {sites} BY 1 "
              f"STEP {dbu(SITE)} 0 ;" for row in range(rows)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the spare groups into a floorplan case's placed DEF")
    parser.add_argument("level", choices=["top", "partition"])
    parser.add_argument("def_file", type=Path, help="the top's DEF, changed in place, or the partition's, written")
    args = parser.parse_args()
    if args.level == "top":
        top(args.def_file)
    else:
        partition(args.def_file)


if __name__ == "__main__":
    main()
