#!/usr/bin/env python3
import json
import sys

PINS = {"data": "D", "input": "GATE"}
START_PINS = {"q": "Q"}

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if report.get("verdict") != "NOT-EQUIVALENT" or not failing:
    sys.exit(f"points: the checker found no difference ({report.get('verdict')})")
if diagnosis.get("undecided") or len(failing) != diagnosis.get("failing_found"):
    sys.exit(f"points: {diagnosis.get('undecided')} points undecided, "
             f"{len(failing)} of {diagnosis.get('failing_found')} given")

with open(sys.argv[2], "w") as out:
    for point in failing:
        name, kind = point["candidate"].rsplit(":", 1)
        if kind not in PINS:
            sys.exit(f"points: unknown kind of point {point['candidate']}")
        leaves = []
        for leaf, value in sorted(point.get("leaves", {}).items()):
            if ":" in leaf:
                start, pin = leaf.rsplit(":", 1)
                if pin not in START_PINS:
                    sys.exit(f"points: unknown kind of start point {leaf}")
                leaves.append(f"{start}/{START_PINS[pin]}={value}")
            else:
                leaves.append(f"{leaf}={value}")
        out.write(" ".join([name, PINS[kind]] + leaves) + "\n")
print(f"points: {len(failing)} points differ")
