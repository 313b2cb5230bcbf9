#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Poppy's summary of one -sdf file, and its closing count of timing check violations
ANNOTATION = re.compile(
    r"\[sdf\] (?P<file>\S+) .*cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, "
    r"(?P<mismatched>\d+) CELLTYPE mismatch\); .*INTERCONNECT/PORT (?P<wires>\d+) \((?P<applied>\d+) applied, "
    r"(?P<unresolved>\d+) unresolved\); .*parse errors (?P<errors>\d+); .*coverage: (?P<full>\d+) of "
    r"(?P<instances>\d+) annotatable instances fully annotated \((?P<partial>\d+) partial, (?P<none>\d+) not, "
    r"(?P<default_paths>\d+) path rows at default\)")
CHECKS = re.compile(r"\[tchk\] timing checks \([^,]*, unit (?P<unit>\d+)(?P<scale>[pnf]s)\): (?P<count>\d+) violation")
SCALE_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    annotations = []
    checks = None
    for line in args.log.read_text(errors="replace").splitlines():
        if line.startswith("[sdf] "):
            match = ANNOTATION.match(line)
            if not match:
                print(f"unread annotation line: {line[:160]}")
                sys.exit(1)
            annotations.append(match)
        elif line.startswith("[tchk] "):
            checks = CHECKS.match(line)
            if not checks:
                print(f"unread timing check line: {line[:160]}")
                sys.exit(1)
    if not annotations:
        print("no annotation line")
        sys.exit(1)
    if not checks:
        print("no timing check line")
        sys.exit(1)

    for match in annotations:
        fields = match.groupdict()
        print("annotation " + " ".join(f"{name} {fields[name]}" for name in fields))

    scale = int(checks["unit"]) * SCALE_NS[checks["scale"]]
    rows = args.report.read_text().splitlines() if args.report.exists() else []
    if not rows or rows[0].split("\t") != REPORT_HEADER:
        print(f"no timing check report header in {args.report}")
        sys.exit(1)
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(REPORT_HEADER):
            print(f"unread timing check row: {row[:160]}")
            sys.exit(1)
        time_ns = int(fields[0]) * scale
        short_ns = int(fields[7]) * scale
        print(f"violation {time_ns:.3f} {fields[3].lstrip('$')} {fields[2]} {fields[1]} short {short_ns:.3f}")
    if len(rows) - 1 != int(checks["count"]):
        print(f"{len(rows) - 1} timing check rows against {checks['count']} counted")
        sys.exit(1)
    print(f"violations {checks['count']}")


if __name__ == "__main__":
    main()
