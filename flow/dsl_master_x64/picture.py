import os
import re

# The shared picture knows the 256x32's banks only, so its script is run in two parts with the pair
# columns, the gaps, the spine, the strips and the regions drawn in between, before the view is saved.
source = open("flow/lib/picture.py").read()
head, tail = source.split("\nview = pya.LayoutView()", 1)
exec(head)

PAIR = re.compile(r"^u_pair(\d+)\.")
PAIR_TINTS = [0xc6dbef, 0xc7e9c0]

text = open(os.environ["DEF"]).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def microns(values):
    return tuple(float(value) / dbu for value in values)


pairs = {}
for name, (master, entry) in macros.items():
    match = PAIR.match(name)
    if SRAM.match(master) and match:
        pairs[int(match.group(1))] = entry
for number, entry in sorted(pairs.items()):
    column = number % 2
    top.shapes(layer(f"column {column} pairs", PAIR_TINTS[column], frame=0x404040)).insert(box(entry))
    x, y = (entry[0] + entry[2]) / 2, (entry[1] + entry[3]) / 2
    label(f"u_pair{number}", x, y + 0.8 * text_size)
    label(f"quad {number // 2}, lanes {2 * column} and {2 * column + 1}", x, y - 0.8 * text_size,
          size=0.8 * text_size)

# the gaps and the spine are the soft blockages beside the SRAMs, the strips above and below the columns
strips = layer("strips", 0x000000, fill=False, width=2)
columns = outline(list(pairs.values()))
openings = sorted({microns(match.groups())[0::2] for match in
                   re.finditer(r"PLACEMENT \+ SOFT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)})
for name, (west, east) in zip(["lane 0 gap", "lane 1 gap", "spine", "lane 2 gap", "lane 3 gap"], openings):
    top.shapes(strips).insert(box((west, columns[1], east, columns[3])))
    label(name, (west + east) / 2, (columns[1] + columns[3]) / 2, rotate=True)
row_top = max(entry[3] for _, entry in partitions)
core_top = max(row[1] for row in rows) + 3.78
core = (min(row[0] for row in rows), max(row[2] for row in rows))
for name, entry in (("landing strip", (core[0], row_top, core[1], columns[1])),
                    ("north strip", (core[0], columns[3], core[1], core_top))):
    top.shapes(strips).insert(box(entry))
    label(name, entry[0] + 6 * text_size, (entry[1] + entry[3]) / 2)

regions = layer("regions", 0x000000, fill=False, width=1)
for match in re.finditer(r"^\s*- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", re.search(
        r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M).group(1), re.M):
    entry = microns(match.groups()[1:])
    top.shapes(regions).insert(box(entry))
    label(match.group(1), (entry[0] + entry[2]) / 2, entry[3] - 0.8 * text_size, size=0.7 * text_size)

# labels stay over the shapes drawn since
styles.sort(key=lambda style: style[0] in (layers["backdrop"], layers["labels"]))
exec("view = pya.LayoutView()" + tail)
