#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent.parent))
from check_flow import Verdicts  # noqa: E402

BANKS = 16
LINE = re.compile(r"LATENCY bank (\d+) cycles (\d+)")
TIMED_OUT = 124
RELEASE = re.compile(r"RESETS released ([0-9.]+) ns")
# The first flop of every synchroniser samples a signal of another clock or none, and both flops of a
# reset synchroniser see the port's release at any time, so their checks may be violated.
SYNCHRONISER_INPUT = re.compile(r"sync\.stage1\$")
SYNCHRONISER_FLOP = re.compile(r"sync\.(stage1|q)\$")
RELEASE_CHECKS = ("recovery", "removal", "recrem")


def read_log(path):
    latencies = {}
    problems = []
    closing = None
    figure = None
    release = None
    for line in path.read_text(errors="replace").splitlines():
        released = RELEASE.fullmatch(line.strip())
        if line.startswith("BENCH "):
            closing = line.strip()
        elif released:
            release = float(released.group(1))
        elif line.startswith("FIGURE cl_latency "):
            figure = line.split()[-1]
        if "LATENCY" not in line:
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            problems.append(f"unreadable line: {line.strip()}")
            continue
        bank, cycles = int(match.group(1)), int(match.group(2))
        if bank >= BANKS:
            problems.append(f"no bank {bank}: {line.strip()}")
        elif bank in latencies:
            problems.append(f"bank {bank} reported twice")
        else:
            latencies[bank] = cycles
    return latencies, problems, closing, figure, release


# the plain lines that the simulator's hook makes of a timed run: one annotation line a delay file, one
# line a timing check violation and their count
def read_delays(path):
    annotations = []
    violations = []
    count = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["annotation"]:
            fields = dict(zip(words[1::2], words[2::2]))
            annotations.append({name: value if name == "file" else int(value) for name, value in fields.items()})
        elif words[:1] == ["violation"] and len(words) == 7:
            violations.append({"time": float(words[1]), "check": words[2], "instance": words[4]})
        elif words[:1] == ["violations"] and len(words) == 2:
            count = int(words[1])
        else:
            raise ValueError(f"unreadable line: {line[:160]}")
    if not annotations or count is None or count != len(violations):
        raise ValueError("no annotation line or violation count")
    return annotations, violations


def expected(violation):
    instance = violation["instance"]
    return bool(SYNCHRONISER_INPUT.search(instance)
                or (violation["check"] in RELEASE_CHECKS and SYNCHRONISER_FLOP.search(instance)))


def judge_delays(verdicts, path, release):
    try:
        annotations, violations = read_delays(path)
    except (OSError, ValueError, KeyError) as error:
        verdicts.item("delays", False, f"{path}: {error}")
        verdicts.item("timing", False, "no violation list")
        return
    for annotation in annotations:
        faults = [f"{annotation[name]} {label}" for name, label in
                  (("missing", "layout cells not in the netlist"), ("mismatched", "cells of another type"),
                   ("unresolved", "wires unresolved"), ("errors", "unread entries")) if annotation[name]]
        verdicts.item("delays", not faults, "; ".join(faults) or
                      f"{annotation['matched']} layout cells and {annotation['applied']} wires of "
                      f"{annotation['file']}, {annotation['full']} of {annotation['instances']} instances in full")
        if annotation["none"]:
            print(f"      not in the layout: {annotation['none']} of the netlist's instances, which switch without delay")
        if annotation["partial"]:
            print(f"      partly annotated: {annotation['partial']} of the netlist's instances, whose paths without a "
                  f"library arc keep their model's value ({annotation['default_paths']} paths in all)")

    if release is None:
        verdicts.item("timing", False, "no line gives the release of the resets")
        return
    judged = [violation for violation in violations if violation["time"] >= release]
    synchronisers = [violation for violation in judged if expected(violation)]
    others = [violation for violation in judged if not expected(violation)]
    first = others[0] if others else None
    detail = (f"{len(others)} after the resets at {release:.3f} ns, the first a {first['check']} at "
              f"{first['time']:.3f} ns on {first['instance']};" if first else
              f"none after the resets at {release:.3f} ns but")
    verdicts.item("timing", not others, f"{detail} {len(synchronisers)} at synchronisers, "
                  f"{len(violations) - len(judged)} before the resets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--delays", type=Path)
    parser.add_argument("--corner")
    parser.add_argument("--limit", type=int, default=6)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", help="the top, whose name leads its rows in the pending list")
    args = parser.parse_args()

    prefix = f"{args.level}_" if args.level else ""
    prefix += f"bank_latency_{args.corner}_" if args.corner else "bank_latency_"
    verdicts = Verdicts(prefix, args.pending)
    try:
        latencies, problems, closing, figure, release = read_log(args.log)
    except OSError as error:
        verdicts.item("run", False, str(error))
        print("LATENCY FAIL")
        sys.exit(1)

    # a run that fails can still print good figures for its banks, so the bench's verdict is judged too
    if args.status == TIMED_OUT:
        verdicts.item("run", False, f"timed out, {closing or 'no BENCH line'}")
    elif args.status != 0:
        verdicts.item("run", False, f"simulator exit {args.status}, {closing or 'no BENCH line'}")
    else:
        figure_text = f", longest response {figure} cycles" if figure else ""
        verdicts.item("run", closing == "BENCH PASS", f"{closing or 'no BENCH line'}{figure_text}")
    if args.delays:
        judge_delays(verdicts, args.delays, release)
    verdicts.item("lines", not problems, "; ".join(problems[:3]) or f"{len(latencies)} bank lines read")

    for bank in range(BANKS):
        name = f"bank_{bank}"
        if bank not in latencies:
            verdicts.item(name, False, "no LATENCY line")
            continue
        # the bench counts only responses that it found correct, so a bank of 0 cycles returned none
        cycles = latencies[bank]
        if cycles == 0:
            verdicts.item(name, False, "0 cycles, no correct response counted")
        else:
            verdicts.item(name, cycles <= args.limit, f"{cycles} cycles, at most {args.limit}")

    status = verdicts.finish()
    print("LATENCY PASS" if status == 0 else "LATENCY FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
