import os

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
options.lefdef_config.macro_resolution_mode = 1

placed = pya.Layout()
placed.read(os.environ["DEF"], options)
top = placed.top_cell()

added = set()
with open(os.environ["CHANGES"]) as changes:
    for line in changes:
        words = line.split()
        if len(words) == 2 and words[0] == "added":
            added.add(words[1])

# cells that the ECO added in red, released cells in grey, fill left out
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
released_layer = picture.layer(pya.LayerInfo(1, 0, "released"))
added_layer = picture.layer(pya.LayerInfo(2, 0, "added"))
outline_layer = picture.layer(pya.LayerInfo(3, 0, "outline"))
centres = []
found = 0
for instance in top.each_inst():
    name = str(instance.property(1) or "")
    if instance.cell.name.startswith("sg13g2_fill"):
        continue
    if name in added:
        canvas.shapes(added_layer).insert(instance.bbox())
        centres.append(instance.bbox().center())
        found += 1
    else:
        canvas.shapes(released_layer).insert(instance.bbox())
canvas.shapes(outline_layer).insert(top.bbox())
if found != len(added):
    raise RuntimeError(f"picture: {found} of {len(added)} added cells found in {os.environ['DEF']}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for source, colour, pattern in (("1/0", 0xc8c8c8, 0), ("2/0", 0xd62728, 0), ("3/0", 0x000000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
# the picture frames the middle 90% of the added cells, since a few buffers lie on long nets far away
xs = sorted(point.x for point in centres)
ys = sorted(point.y for point in centres)
low = len(centres) // 20
high = len(centres) - 1 - low
margin = int(float(os.environ.get("MARGIN_UM", "40")) / placed.dbu)
box = pya.Box(xs[low], ys[low], xs[high], ys[high]).enlarged(margin, margin) & top.bbox()
view.zoom_box(pya.DBox.from_ibox(box) * placed.dbu)
width = int(os.environ.get("WIDTH", "700"))
view.save_image(os.environ["PNG"], width, int(width * box.height() / box.width()))
inside = sum(1 for point in centres if box.contains(point))
print(f"picture: {found} added cells, {inside} of them in the frame of {box.width() * placed.dbu:.0f} x {box.height() * placed.dbu:.0f} um "
      f"from ({box.left * placed.dbu:.0f}, {box.bottom * placed.dbu:.0f})")
