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

# synthesis keeps hierarchical names on registers only, so registers are drawn in the colour of their
# unit and all other cells in grey
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {}
for instance in top.each_inst():
    name = str(instance.property(1) or "")
    unit = name.split(".")[0] if "." in name else ""
    if unit not in layers:
        layers[unit] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, unit))
    canvas.shapes(layers[unit]).insert(instance.bbox())
outline = picture.layer(pya.LayerInfo(200, 0, "outline"))
canvas.shapes(outline).insert(top.bbox())
pin_layer = picture.layer(pya.LayerInfo(201, 0, "pins"))
for index in placed.layer_indexes():
    if placed.get_info(index).name.endswith("PIN/LEFPIN") is False and ".PIN" in placed.get_info(index).name:
        canvas.shapes(pin_layer).insert(top.shapes(index))

palette = [0xc8c8c8, 0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for position, (unit, index) in enumerate(sorted(layers.items())):
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    node.fill_color = node.frame_color = palette[position % len(palette)]
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
for source, colour in (("200/0", 0x000000), ("201/0", 0x000000)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = node.fill_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
width = int(os.environ.get("WIDTH", "500"))
box = top.bbox()
view.save_image(os.environ["PNG"], width, int(width * box.height() / box.width()))
print("units:", ", ".join(f"{unit} {canvas.shapes(index).size()}" for unit, index in sorted(layers.items())))
