#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def read_table(path):
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no port")
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description="compare the port slacks of a written SDC with the reference's")
    parser.add_argument("pairs", nargs="+", help="name=WRITTEN.tsv,REFERENCE.tsv, one pair a session")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    args = parser.parse_args()
    print(f"tolerance {args.tolerance * 1000:.1f} ps")
    failed = False

    for pair in args.pairs:
        name, _, files = pair.partition("=")
        written_path, reference_path = (Path(file) for file in files.split(","))
        try:
            written = read_table(written_path)
            reference = read_table(reference_path)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {name} {error}")
            failed = True
            continue

        problems = []
        if set(written) != set(reference):
            problems.append(f"ports differ: {', '.join(sorted(set(written) ^ set(reference))[:5])}")
        largest = (0.0, "", "")
        compared = 0
        for port in sorted(set(written) & set(reference)):
            for check in ("setup_ns", "hold_ns"):
                mine, theirs = written[port][check], reference[port][check]
                if (mine == "none") != (theirs == "none"):
                    problems.append(f"{port} {check[:-3]} is {mine} against {theirs}")
                    continue
                if mine == "none":
                    continue
                difference = float(mine) - float(theirs)
                compared += 1
                if abs(difference) > abs(largest[0]):
                    largest = (difference, port, check[:-3])
        if not compared:
            problems.append("no port has a slack")
        if abs(largest[0]) > args.tolerance:
            problems.append(f"{largest[1]} {largest[2]} differs by {largest[0] * 1000:+.1f} ps")
        detail = f"{len(written)} ports, {compared} slacks, largest difference {largest[0] * 1000:+.1f} ps"
        if largest[1]:
            detail += f" ({largest[1]} {largest[2]})"
        if problems:
            failed = True
            print(f"FAIL  {name} {detail}; {'; '.join(problems[:3])}")
        else:
            print(f"PASS  {name} {detail}")

    print(f"SDC {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
