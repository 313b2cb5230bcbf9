import csv
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
# KLayout looks for LEF files from the DEF's folder, so every path is made absolute
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in [os.environ["TECH_LEF"]] + os.environ["LEFS"].split()]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
options.lefdef_config.net_property_name = 1
options.lefdef_config.macro_resolution_mode = 1

placed = pya.Layout()
placed.read(os.environ["DEF"], options)
top = placed.top_cell()

# what the change made, from its reports: cells that it added (a change of function), or spare cells that
# it used and the nets that it routed (a metal-only change)
reports = os.environ["REPORTS"]
added = set()
if os.path.isfile(os.path.join(reports, "eco_changes.txt")):
    with open(os.path.join(reports, "eco_changes.txt")) as changes:
        for line in changes:
            words = line.split()
            if len(words) == 2 and words[0] == "added":
                added.add(words[1])
used = set()
if os.path.isfile(os.path.join(reports, "spares_used.csv")):
    with open(os.path.join(reports, "spares_used.csv"), newline="") as spares:
        used = {row["instance"] for row in csv.DictReader(spares)}
touched = set()
if os.path.isfile(os.path.join(reports, "touched_nets.txt")):
    with open(os.path.join(reports, "touched_nets.txt")) as nets:
        # a name and its kind a line; a net left open has no wire to draw
        rows = [line.split() for line in nets if line.split()]
        touched = {row[0].replace("\\", "") for row in rows if row[1:] != ["open"]}
if not added | used | touched:
    raise RuntimeError(f"picture: no added cells, used spares or touched nets in {reports}")

# changed cells in red, the groups' unused spares in orange, other cells in grey, the touched nets' wires
# in one colour a metal layer, fill left out
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
other_layer = picture.layer(pya.LayerInfo(1, 0, "other"))
changed_layer = picture.layer(pya.LayerInfo(2, 0, "changed"))
outline_layer = picture.layer(pya.LayerInfo(3, 0, "outline"))
spare_layer = picture.layer(pya.LayerInfo(4, 0, "spare"))
SPARE = re.compile(r"spare_[^_]+_\d+$")
WIRE_COLOURS = {"Metal1": 0x1f77b4, "Metal2": 0x2ca02c, "Metal3": 0x9467bd, "Metal4": 0x17becf, "Metal5": 0x8c564b}
wire_layers = {metal: picture.layer(pya.LayerInfo(10 + number, 0, metal))
               for number, metal in enumerate(WIRE_COLOURS)}

centres = []
frame = pya.Box()
found = set()
for instance in top.each_inst():
    name = str(instance.property(1) or "").replace("\\", "")
    if instance.cell.name.startswith("sg13g2_fill"):
        continue
    if name in added:
        canvas.shapes(changed_layer).insert(instance.bbox())
        centres.append(instance.bbox().center())
        found.add(name)
    elif name in used:
        canvas.shapes(changed_layer).insert(instance.bbox())
        frame += instance.bbox()
        found.add(name)
    elif SPARE.match(name):
        canvas.shapes(spare_layer).insert(instance.bbox())
    else:
        canvas.shapes(other_layer).insert(instance.bbox())
canvas.shapes(outline_layer).insert(top.bbox())
missing = sorted((added | used) - found)
if missing:
    raise RuntimeError(f"picture: {len(missing)} changed cells not found in {os.environ['DEF']}, first {missing[0]}")

# the wires of the touched nets, which carry their net's name from the reader
wired = set()
wires = 0
for index in placed.layer_indexes():
    metal = placed.get_info(index).name.split(".")[0]
    if metal not in wire_layers:
        continue
    for shape in top.shapes(index).each():
        net = str(shape.property(1) or "").replace("\\", "")
        if net in touched:
            canvas.shapes(wire_layers[metal]).insert(shape.bbox())
            frame += shape.bbox()
            wired.add(net)
            wires += 1
unwired = sorted(touched - wired)
if unwired:
    raise RuntimeError(f"picture: {len(unwired)} touched nets have no wires in {os.environ['DEF']}, first {unwired[0]}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
# wires are drawn two pixels wide, since at this scale they are narrower than one
styles = [("1/0", 0xc8c8c8, 0, 1), ("4/0", 0xffb366, 0, 1), ("2/0", 0xd62728, 0, 1), ("3/0", 0x000000, 1, 1)]
styles += [(f"{10 + number}/0", colour, 0, 2) for number, colour in enumerate(WIRE_COLOURS.values())]
for source, colour, pattern, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

# The picture frames the used spares and the wires whole, and the middle 90% of the added cells, since a
# few buffers lie on long nets far away.
if centres:
    xs = sorted(point.x for point in centres)
    ys = sorted(point.y for point in centres)
    low = len(centres) // 20
    high = len(centres) - 1 - low
    frame += pya.Box(xs[low], ys[low], xs[high], ys[high])
margin = int(float(os.environ.get("MARGIN_UM", "40")) / placed.dbu)
box = frame.enlarged(margin, margin) & top.bbox()
# a frame along the north strip is given at least a quarter of its width in height, downwards from the
# die's edge
if box.height() < box.width() // 4:
    box = box.enlarged(0, (box.width() // 4 - box.height()) // 2)
    box = box.moved(0, min(0, top.bbox().top - box.top)) & top.bbox()
view.zoom_box(pya.DBox.from_ibox(box) * placed.dbu)
# about a pixel a micrometre, within 700 to 1600 pixels
width = int(os.environ.get("WIDTH", min(1600, max(700, round(box.width() * placed.dbu)))))
view.save_image(os.environ["PNG"], width, int(width * box.height() / box.width()))
inside = sum(1 for point in centres if box.contains(point))
summary = []
if added:
    summary.append(f"{len(added)} added cells, {inside} of them in the frame")
if used:
    summary.append(f"{len(used)} used spares")
if touched:
    summary.append(f"{wires} wire shapes of {len(touched)} touched nets")
print(f"picture: {', '.join(summary)}; frame of {box.width() * placed.dbu:.0f} x {box.height() * placed.dbu:.0f} um "
      f"from ({box.left * placed.dbu:.0f}, {box.bottom * placed.dbu:.0f})")
