import os

import pya

design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]
# KLayout looks for LEF files from the DEF's folder, so every path is made absolute
lefs = [os.path.abspath(lef) for lef in [os.environ["TECH_LEF"]] + os.environ["LEFS"].split()]
cell_gds = os.environ["CELL_GDS"].split() + os.environ.get("EXTRA_GDS", "").split()

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

top = layout.cell(design)
if top is None:
    raise RuntimeError(f"def2gds: no cell {design} in {os.environ['DEF']}")

macros = set()
for lef in lefs:
    with open(lef) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.called_cells()} & macros

# the cells' own layouts replace the abstracts that the LEF gave them
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in cell_gds:
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(gds, merge)

missing = sorted(used - drawn)
if missing:
    raise RuntimeError(f"def2gds: no layout for {len(missing)} cells, such as {missing[:5]}")

# the libraries' unused cells would stand as extra top cells beside the design
for cell in [cell for cell in layout.top_cells() if cell.name != design]:
    layout.prune_cell(cell.cell_index(), -1)
layout.write(os.environ["GDS"])
