import os
import re
from collections import Counter, defaultdict

import pya

SRAM = re.compile(r"^RM_IHPSG13_")
BANK = re.compile(r"^u_bank(\d+)\.")
CHANNEL = re.compile(r"^g_channel\[(\d+)\]\.u_channel\.u_(\w+)\.")
LANDING = re.compile(r"^u_landing\d+\.")
SPARE = re.compile(r"^spare_(.+)_[^_]+$")
LANES = 4
NAMES = {"lanes": "lane selects", "select": "write select"}

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
           0x393b79, 0xad494a, 0x637939, 0x7b4173, 0x3182bd, 0xe6550d, 0x31a354]
OTHER_COLOUR = 0xc8c8c8
SPARE_COLOUR = 0xff0000
LANE_TINTS = [0xc6dbef, 0xfdd0a2, 0xc7e9c0, 0xfcbba1]


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"picture: no {name} section in {os.environ['DEF']}")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path, sizes):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(4))
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.replace("\\", "").split()
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if not placed:
            continue
        master = words[2]
        if master not in sizes:
            raise SystemExit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu
        cells[words[1]] = (master, (x, y, x + width, y + height))
    nets = []
    for statement in section(text, "NETS"):
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.replace("\\", "")))
    return re.search(r"^DESIGN (\S+)", text, re.M).group(1), die, rows, cells, nets


def unit_of(name):
    """The unit that a named cell belongs to, with the place where its label goes."""
    if SPARE.match(name):
        return None
    match = BANK.match(name)
    if match:
        return (f"lane {int(match.group(1)) % LANES}", "")
    match = CHANNEL.match(name)
    if match:
        return (match.group(2).replace("_", " "), f"channel {match.group(1)}")
    if LANDING.match(name):
        return ("landing", "")
    if "." in name:
        unit = name.split(".")[0].removeprefix("u_").replace("_", " ")
        return (NAMES.get(unit, unit), "")
    return None


def attribute(cells, nets, outputs):
    """Units of every cell. Synthesis names registers only, so a gate takes the unit that most of the
    loads on its outputs have, which puts logic with the registers that it feeds."""
    units = {name: unit_of(name) for name in cells}
    units = {name: unit for name, unit in units.items() if unit}
    loads = defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst in cells and pin in outputs[cells[inst][0]]]
        receivers = [inst for inst, pin in pins if inst in cells and pin not in outputs[cells[inst][0]]]
        for driver in drivers:
            loads[driver].extend(receivers)
    open_cells = sorted(name for name in cells if name not in units and not SPARE.match(name))
    while open_cells:
        still_open = []
        for name in open_cells:
            votes = Counter(units[load] for load in loads[name] if load in units)
            if votes:
                units[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
            else:
                still_open.append(name)
        if len(still_open) == len(open_cells):
            break
        open_cells = still_open
    return units


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def centre(boxes):
    total = sum(area(box) for box in boxes)
    return (sum(area(box) * (box[0] + box[2]) / 2 for box in boxes) / total,
            sum(area(box) * (box[1] + box[3]) / 2 for box in boxes) / total)


def outline(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


sizes, outputs = read_lefs(os.environ["LEFS"].split())
design, die, rows, cells, nets = read_def(os.environ["DEF"], sizes)
units = attribute(cells, nets, outputs)
macros = {name: entry for name, entry in cells.items() if not entry[0].startswith("sg13g2_")}
standard = {name: entry for name, entry in cells.items() if name not in macros}
spares = defaultdict(list)
for name, (master, box) in standard.items():
    match = SPARE.match(name)
    if match:
        spares[match.group(1)].append(box)

# unit areas of the standard cells, the largest first
unit_area = Counter()
for name, (master, box) in standard.items():
    if name in units:
        unit_area[units[name][0]] += area(box)
    elif not SPARE.match(name):
        unit_area["other"] += area(box)
total_area = sum(unit_area.values()) + sum(area(box) for boxes in spares.values() for box in boxes)
order = [unit for unit, _ in unit_area.most_common() if unit != "other"]
colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(order)}
colours["other"] = OTHER_COLOUR

# canvas
# The legend goes below a landscape level and beside a portrait one. Label sizes follow the die, so
# that they come out the same in pixels at any width.
die_width, die_height = die[2] - die[0], die[3] - die[1]
landscape = die_width >= die_height
text_size = max(die_width, die_height) / 75
legend_rows = len(order) + 3
legend_columns = 3 if landscape else 1
line = 1.6 * text_size
margin = text_size
legend_lines = -(-legend_rows // legend_columns)
if landscape:
    canvas = (die[0] - margin, die[1] - legend_lines * line - 2 * line, die[2] + margin, die[3] + margin)
    legend_origin = (die[0] + line, die[1] - 2 * line)
else:
    canvas = (die[0] - margin, die[1] - margin, die[2] + 32 * text_size, die[3] + margin)
    legend_origin = (die[2] + 2 * line, die[3] - line)

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {}
styles = []
backdrops = []


def layer(name, colour, fill=True, frame=None, width=1, dither=0):
    if name not in layers:
        layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
        styles.append((layers[name], colour, fill, colour if frame is None else frame, width, dither))
    return layers[name]


def box(coordinates):
    return pya.DBox(*coordinates)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def label(text, x, y, size=None, rotate=False):
    """A centred label on a white backdrop, moved down or up until it clears the labels before it."""
    size = size or text_size
    width = 0.8 * size * len(text)
    start = y
    for step in range(12):
        y = start + 1.5 * size * ((step + 1) // 2) * (-1 if step % 2 else 1)
        if rotate:
            backdrop = (x - 0.7 * size, y - width / 2 - 0.3 * size, x + 0.7 * size, y + width / 2 + 0.3 * size)
        else:
            backdrop = (x - width / 2 - 0.3 * size, y - 0.7 * size, x + width / 2 + 0.3 * size, y + 0.7 * size)
        if not any(overlaps(backdrop, other) for other in backdrops):
            break
    backdrops.append(backdrop)
    top.shapes(layer("backdrop", 0xffffff, frame=0xffffff)).insert(box(backdrop))
    shape = pya.DText(text, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, pya.DVector(x, y)))
    shape.size = size
    shape.font = 2
    shape.halign = pya.Text.HAlignCenter
    shape.valign = pya.Text.VAlignCenter
    top.shapes(layer("labels", 0x000000)).insert(shape)


# cells by unit, spares over them
for name, (master, entry) in sorted(standard.items()):
    if SPARE.match(name):
        continue
    unit = units[name][0] if name in units else "other"
    top.shapes(layer(f"unit {unit}", colours[unit])).insert(box(entry))
for group, boxes in sorted(spares.items()):
    for entry in boxes:
        top.shapes(layer("spares", SPARE_COLOUR)).insert(box(entry))

# macros
partitions = sorted((name, entry[1]) for name, entry in macros.items() if not SRAM.match(entry[0]))
banks = {}
for name, (master, entry) in macros.items():
    match = BANK.match(name)
    if SRAM.match(master) and match:
        banks[int(match.group(1))] = entry
for name, entry in partitions:
    top.shapes(layer("partitions", 0xeeeeee, frame=0x404040, width=2)).insert(box(entry))
for bank, entry in sorted(banks.items()):
    top.shapes(layer(f"lane {bank % LANES} banks", LANE_TINTS[bank % LANES], frame=0x404040)).insert(box(entry))
top.shapes(layer("die", 0x000000, fill=False, width=2)).insert(box(die))

# floorplan
# Lanes 1 and 2 stand in the north block: the landing strip lies between the partition row and the
# block, the spine between the two lanes, the bank channel between the block's rows of SRAMs and the
# north strip above it.
if partitions:
    for index, (name, entry) in enumerate(partitions):
        label(f"partition {index}", (entry[0] + entry[2]) / 2, (entry[1] + entry[3]) / 2 + text_size)
        label(name, (entry[0] + entry[2]) / 2, (entry[1] + entry[3]) / 2 - text_size, size=0.8 * text_size)
if banks:
    for bank, entry in sorted(banks.items()):
        x, y = (entry[0] + entry[2]) / 2, (entry[1] + entry[3]) / 2
        label(f"bank {bank}", x, y + 0.8 * text_size)
        label(f"lane {bank % LANES}", x, y - 0.8 * text_size, size=0.8 * text_size)
block = [entry for bank, entry in banks.items() if bank % LANES in (1, 2)]
row_top = max(entry[3] for _, entry in partitions) if partitions else 0
compact = banks and all(entry[1] >= row_top for entry in banks.values())
if partitions and compact and rows:
    # The compact derivative stands every lane in a column above the landing strip, with the spine
    # between lanes 1 and 2 and their gaps.
    row_height = Counter(entry[3] - entry[1] for _, entry in standard.values()).most_common(1)[0][0]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + row_height)
    columns = outline(list(banks.values()))
    lane_boxes = [outline([entry for bank, entry in banks.items() if bank % LANES == lane]) for lane in range(LANES)]
    gap = min(after[0] - before[2] for before, after in zip(lane_boxes, lane_boxes[1:]))
    strips = layer("strips", 0x000000, fill=False, width=2)
    landing = (core[0], row_top, core[2], columns[1])
    north = (core[0], columns[3], core[2], core[3])
    spine = (lane_boxes[1][2] + gap, columns[1], lane_boxes[2][0] - gap, columns[3])
    for entry in (landing, north, spine):
        top.shapes(strips).insert(box(entry))
    label("landing strip", landing[0] + 6 * text_size, (landing[1] + landing[3]) / 2)
    label("north strip", north[0] + 5 * text_size, (north[1] + north[3]) / 2)
    label("spine", (spine[0] + spine[2]) / 2, (spine[1] + spine[3]) / 2, rotate=True)
elif partitions and block and rows:
    row_height = Counter(entry[3] - entry[1] for _, entry in standard.values()).most_common(1)[0][0]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + row_height)
    block_box = outline(block)
    south_row = [entry for entry in block if entry[1] == block_box[1]]
    north_row = [entry for entry in block if entry[3] == block_box[3]]
    strips = layer("strips", 0x000000, fill=False, width=2)
    landing = (core[0], row_top, core[2], block_box[1])
    north = (core[0], block_box[3], core[2], core[3])
    channel = (block_box[0], max(entry[3] for entry in south_row), block_box[2], min(entry[1] for entry in north_row))
    lane_one = outline([entry for bank, entry in banks.items() if bank % LANES == 1])
    lane_two = outline([entry for bank, entry in banks.items() if bank % LANES == 2])
    spine = (lane_one[2], block_box[1], lane_two[0], block_box[3])
    for name, entry in (("landing strip", landing), ("north strip", north), ("bank channel", channel), ("spine", spine)):
        top.shapes(strips).insert(box(entry))
    label("landing strip", landing[0] + 6 * text_size, (landing[1] + landing[3]) / 2)
    label("north strip", north[0] + 5 * text_size, (north[1] + north[3]) / 2)
    label("bank channel", (channel[0] + spine[0]) / 2, (channel[1] + channel[3]) / 2)
    label("spine", (spine[0] + spine[2]) / 2, (channel[3] + spine[3]) / 2, rotate=True)
else:
    # unit labels at the centre of each unit's cells, one for each channel
    placed = defaultdict(list)
    for name, (master, entry) in standard.items():
        if name in units:
            placed[units[name]].append(entry)
    for (unit, place), boxes in sorted(placed.items()):
        x, y = centre(boxes)
        label(f"{unit} {place.split()[-1]}" if place else unit, x, y, size=0.9 * text_size)

for group, boxes in sorted(spares.items()):
    x, y = centre(boxes)
    label(group, x, y + 1.2 * text_size, size=0.7 * text_size)

# legend
entries = [(unit, colours[unit], f"{unit}: {unit_area[unit]:,.0f} um2, {100 * unit_area[unit] / total_area:.1f}%")
           for unit in order + (["other"] if unit_area["other"] else [])]
if spares:
    entries.append(("spares", SPARE_COLOUR, f"spares: {sum(len(boxes) for boxes in spares.values())} cells in "
                    f"{len(spares)} groups"))
else:
    entries.append(("spares", SPARE_COLOUR, "spares: none"))
entries.insert(0, (None, None, f"{design}, {os.path.basename(os.environ['DEF'])}"))
column_width = (canvas[2] - canvas[0]) / legend_columns
for index, (name, colour, text) in enumerate(entries):
    x = legend_origin[0] + (index // legend_lines) * column_width
    y = legend_origin[1] - (index % legend_lines) * line
    if name:
        top.shapes(layer(f"unit {name}" if name != "spares" else "spares", colour)).insert(
            box((x, y - 0.45 * text_size, x + text_size, y + 0.45 * text_size)))
    shape = pya.DText(text, pya.DTrans(pya.DVector(x + 1.6 * text_size, y)))
    shape.size = 0.8 * text_size
    shape.font = 2
    shape.valign = pya.Text.VAlignCenter
    top.shapes(layer("labels", 0x000000)).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for index, colour, fill, frame, width, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    node.fill_color = colour
    node.frame_color = frame
    node.text_color = colour
    node.width = width
    node.dither_pattern = dither if fill else 1
    view.insert_layer(view.end_layers(), node)
width = int(os.environ.get("WIDTH", "1600"))
view.save_image_with_options(os.environ["PNG"], width, round(width * (canvas[3] - canvas[1]) / (canvas[2] - canvas[0])),
                             0, 0, 0, box(canvas), False)
print("picture:", os.environ["PNG"])
for unit in order + ["other"]:
    print(f"picture: unit {unit} {unit_area[unit]:.0f} um2")
for group, boxes in sorted(spares.items()):
    print(f"picture: spare group {group} {len(boxes)} cells")
