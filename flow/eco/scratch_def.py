#!/usr/bin/env python3
import argparse
import re
import sys


def layer_widths(lef_path, units):
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    return widths


def sections(lines):
    """Start and end line of each DEF section by name."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(END )?([A-Z]+)\b", line)
        if not match:
            continue
        name = match.group(2)
        if match.group(1):
            found.setdefault(name, [None, None])[1] = index
        elif name not in found:
            found[name] = [index, None]
    return found


def entries(lines):
    """Each entry of a NETS or SPECIALNETS section as its list of lines."""
    entry = []
    for line in lines:
        if line.lstrip().startswith("- ") and entry:
            raise ValueError("entry without its closing semicolon: " + entry[0].strip())
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        raise ValueError("entry without its closing semicolon: " + entry[0].strip())


def read_touched(path, tool):
    """The change's touched nets, a name and its kind a line."""
    touched = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{tool}: unreadable line in {path}: {line.strip()}")
        touched[words[0]] = words[1]
    if not touched:
        sys.exit(f"{tool}: no touched net in {path}")
    return touched


def net_name(entry):
    return entry[0].split()[1]


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def point(words, position, current):
    """Reads ( x y ) at position; '*' repeats the current coordinate."""
    if words[position] != "(" or words[position + 3] != ")":
        raise ValueError("unreadable point near " + " ".join(words[position:position + 5]))
    values = []
    for index, word in enumerate(words[position + 1:position + 3]):
        values.append(current[index] if word == "*" else int(word))
    return tuple(values), position + 4


def special_wiring(entry, widths, ndr_widths, vias):
    header = " ".join(line.strip() for line in entry)
    routed = header.find("+ ROUTED")
    if routed < 0:
        return None, header
    head = header[:routed]
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = ndr.group(1) if ndr else None
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    body = header[routed + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        raise ValueError("net without its semicolon: " + head)
    body = body[:-1]
    paths = []
    rects = []
    for statement in re.split(r"\bNEW\b", body):
        words = tokens(statement)
        if not words:
            continue
        layer = words[0]
        position = 1
        taper = False
        if position < len(words) and words[position] == "TAPER":
            taper = True
            position += 1
        if layer not in widths:
            raise ValueError(f"no width for layer {layer}")
        width = widths[layer]
        if rule and not taper:
            width = ndr_widths[rule][layer]
        current = None
        while position < len(words):
            word = words[position]
            if word == "(":
                next_point, position = point(words, position, current or (0, 0))
                if current is not None:
                    (x1, y1), (x2, y2) = current, next_point
                    if x1 != x2 and y1 != y2:
                        raise ValueError(f"diagonal wire in {head}")
                    half = width // 2
                    if y1 == y2:
                        paths.append((layer, width, (min(x1, x2) - half, y1), (max(x1, x2) + half, y1), None))
                    else:
                        paths.append((layer, width, (x1, min(y1, y2) - half), (x1, max(y1, y2) + half), None))
                current = next_point
            elif word == "RECT":
                if current is None:
                    raise ValueError(f"RECT without a point in {head}")
                if words[position + 1] != "(" or words[position + 6] != ")":
                    raise ValueError(f"unreadable RECT in {head}")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                x1, y1, x2, y2 = current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2
                # A special rectangle needs one even side, so an odd one by odd one is two that
                # overlap by all but one unit.
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    rects.append((layer, x1, y1, x2 - 1, y2))
                    rects.append((layer, x1 + 1, y1, x2, y2))
                else:
                    rects.append((layer, x1, y1, x2, y2))
                position += 7
            elif word in vias:
                if current is None:
                    raise ValueError(f"via without a point in {head}")
                paths.append((layer, 0, current, None, word))
                position += 1
            else:
                raise ValueError(f"unknown word {word} in {head}")
    return (paths, rects), head


def write_special(out, head, shapes):
    paths, rects = shapes
    out.write(f"    {head}\n")
    for index, (layer, width, start, end, via) in enumerate(paths):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        text = f"      {keyword} {layer} {width} ( {start[0]} {start[1]} )"
        if end is not None:
            text += f" ( {end[0]} {end[1]} )"
        if via is not None:
            text += f" {via}"
        out.write(text + "\n")
    for layer, x1, y1, x2, y2 in rects:
        out.write(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    out.write("      ;\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--touched", required=True, help="the change's touched nets, a name and kind a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = read_touched(args.touched, "scratch")

    lines = open(args.def_path).read().splitlines(keepends=True)
    found = sections(lines)
    for name in ("UNITS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        if name not in found:
            sys.exit(f"scratch: no {name} in {args.def_path}")
    units = int(lines[found["UNITS"][0]].split()[3])
    widths = layer_widths(args.lef, units)

    vias = set(re.findall(r"^\s*- (\S+)", "".join(lines[found["VIAS"][0]:found["VIAS"][1]]), re.M))
    vias |= set(re.findall(r"^VIA\s+(\S+)", open(args.lef).read(), re.M | re.I))
    ndr_widths = {}
    rule = None
    for line in lines[found["NONDEFAULTRULES"][0] + 1:found["NONDEFAULTRULES"][1]]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            ndr_widths[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            ndr_widths[rule][words[2]] = int(words[words.index("WIDTH") + 1])

    # Every net that the change leaves alone becomes special wiring of the same shapes, so that the
    # router draws only the touched nets and can move nothing else. A regular wire runs half its
    # width past each end, which the special path, flush at its ends, is given explicitly.
    net_start, net_end = found["NETS"]
    special_start, special_end = found["SPECIALNETS"]
    kept, held, seen = [], [], set()
    try:
        for entry in entries(lines[net_start + 1:net_end]):
            name = net_name(entry)
            seen.add(name.replace("\\", ""))
            if name.replace("\\", "") in touched:
                kept.append(entry)
                continue
            paths, head = special_wiring(entry, widths, ndr_widths, vias)
            if paths is None:
                kept.append(entry)
            else:
                held.append((head, paths))
    except (ValueError, KeyError) as error:
        sys.exit(f"scratch: {error}")
    missing = [name for name in touched if name not in seen]
    if missing:
        sys.exit(f"scratch: touched nets not in the DEF: {' '.join(missing[:5])}")

    specials = int(lines[special_start].split()[1])
    with open(args.out, "w") as out:
        out.writelines(lines[:special_start])
        out.write(f"SPECIALNETS {specials + len(held)} ;\n")
        out.writelines(lines[special_start + 1:special_end])
        for head, paths in held:
            write_special(out, head, paths)
        out.writelines(lines[special_end:net_start])
        out.write(f"NETS {len(kept)} ;\n")
        for entry in kept:
            out.writelines(entry)
        out.writelines(lines[net_end:])
    print(f"scratch: {len(held)} nets held as special wiring, {len(kept)} left to the router, "
          f"{sum(1 for kind in touched.values() if kind != 'open')} of them touched")


if __name__ == "__main__":
    main()
