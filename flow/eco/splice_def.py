#!/usr/bin/env python3
import argparse
import sys

from scratch_def import entries, net_name, read_touched, sections


def nets(path):
    lines = open(path).read().splitlines(keepends=True)
    found = sections(lines)
    if "NETS" not in found or None in found["NETS"]:
        sys.exit(f"splice: no NETS section in {path}")
    start, end = found["NETS"]
    try:
        return lines, start, end, list(entries(lines[start + 1:end]))
    except ValueError as error:
        sys.exit(f"splice: {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the changed design, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch route's DEF")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = read_touched(args.touched, "splice")

    routed = {}
    for entry in nets(args.routed)[3]:
        name = net_name(entry).replace("\\", "")
        if name in touched:
            routed[name] = entry

    # the touched nets take their routes from the scratch session; each must come back routed, with
    # the pins that it had
    lines, start, end, changed = nets(args.def_path)
    spliced = []
    count = 0
    for entry in changed:
        name = net_name(entry).replace("\\", "")
        if name in touched and touched[name] != "open":
            if name not in routed:
                sys.exit(f"splice: {name} is not in the scratch route")
            new = routed[name]
            pins = "".join(entry).split("+")[0].split()
            if "".join(new).split("+")[0].split() != pins:
                sys.exit(f"splice: {name} has other pins in the scratch route")
            if "+ ROUTED" not in "".join(new) and pins.count("(") > 1:
                sys.exit(f"splice: {name} is left unrouted")
            spliced.append(new)
            count += 1
        else:
            spliced.append(entry)

    with open(args.out, "w") as out:
        out.writelines(lines[:start + 1])
        for entry in spliced:
            out.writelines(entry)
        out.writelines(lines[end:])
    print(f"splice: {count} nets take the scratch route's wires")


if __name__ == "__main__":
    main()
