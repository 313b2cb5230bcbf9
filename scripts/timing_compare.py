#!/usr/bin/env python3
"""Compare the layout flow's final endpoint slacks with sign-off's, level by level.

The flow writes <mode>.<corner>.tsv (side, slack, pin) in its final stage; sign-off writes
timing/<mode>/<corner>_*/sta.tsv. At every level, mode and corner the worst slack of each side and
the 100 worst endpoints of sign-off are printed with the flow's slack at the same pin. Setup is judged
at the slow corner and hold at both; a worst slack that differs by more than the limit fails, unless
the level and corner, or one side of them, are listed with a cause. A missing or unreadable file fails
too.
"""
import argparse
import glob
import os
import sys

JUDGED = {("max", "slow"), ("min", "slow"), ("min", "fast")}
SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def keep_worst(slacks, side, pin, text, where):
    try:
        slack = float(text)
    except ValueError:
        raise Unreadable(f"{where}: slack {text!r}") from None
    key = (side, pin)
    slacks[key] = min(slack, slacks.get(key, slack))


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["side", "slack", "pin"]:
            raise Unreadable(f"{path}: header is not side, slack, pin")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in SIDES:
                raise Unreadable(f"{path}:{number}: {line.strip()[:80]}")
            keep_worst(slacks, fields[0], fields[2], fields[1], f"{path}:{number}")
    return slacks


def read_signoff(path):
    slacks = {}
    ports = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1"):
                raise Unreadable(f"{path}:{number}: {line.strip()[:80]}")
            keep_worst(slacks, fields[1], fields[5], fields[4], f"{path}:{number}")
            if fields[3] == "1":
                ports.add(fields[5])
    return slacks, ports


def signoff_file(folder, mode, corner):
    found = glob.glob(os.path.join(folder, mode, f"{corner}_*", "sta.tsv"))
    if len(found) != 1:
        raise Unreadable(f"{folder}/{mode}: {len(found)} sta.tsv for the {corner} corner")
    return found[0]


def read_causes(path):
    causes = {}
    if not path:
        return causes
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            sides = list(SIDES.values())
            if len(fields) > 2 and fields[2] in sides:
                sides = [fields.pop(2)]
            if len(fields) < 3:
                raise Unreadable(f"{path}: a listed level and corner needs a cause: {text}")
            for side in sides:
                causes[(fields[0], fields[1], side)] = " ".join(fields[2:])
    return causes


def compare(level, mode, corner, flow, signoff, ports, count, limit, causes):
    failures = []
    for side, name in SIDES.items():
        theirs = {pin: slack for (kind, pin), slack in signoff.items() if kind == side}
        ours = {pin: slack for (kind, pin), slack in flow.items() if kind == side}
        if not theirs or not ours:
            raise Unreadable(f"{level} {mode} {corner}: no {name} endpoint in "
                             f"{'sign-off' if not theirs else 'the flow'}")
        worst_theirs = min(theirs.values())
        worst_ours = min(ours.values())
        difference = worst_ours - worst_theirs
        judged = (side, corner) in JUDGED
        print(f"\n{level} {mode} {corner} {name}: flow {worst_ours:+.3f} sign-off {worst_theirs:+.3f} "
              f"difference {difference * 1000:+.0f} ps{'' if judged else ' (not judged)'}")
        ranked = sorted(theirs.items(), key=lambda item: item[1])[:count]
        matched = 0
        port_differences = []
        print(f"  {'rank':>4} {'sign-off':>9} {'flow':>9} {'ps':>6}  endpoint")
        for rank, (pin, slack) in enumerate(ranked, 1):
            if pin in ours:
                matched += 1
                delta = (ours[pin] - slack) * 1000
                if pin in ports:
                    port_differences.append(delta)
                print(f"  {rank:4d} {slack:+9.3f} {ours[pin]:+9.3f} {delta:+6.0f}  {pin}")
            else:
                print(f"  {rank:4d} {slack:+9.3f} {'absent':>9} {'':>6}  {pin}")
        if matched == 0:
            raise Unreadable(f"{level} {mode} {corner} {name}: none of sign-off's worst endpoints is in the flow's report")
        if port_differences:
            print(f"  ports among them: {len(port_differences)}, flow less sign-off "
                  f"{min(port_differences):+.0f} to {max(port_differences):+.0f} ps")
        # output budgets count from a reference register that the two timers read differently
        outputs = [(ours[pin] - slack) * 1000 for pin, slack in theirs.items() if pin in ports and pin in ours]
        if outputs:
            print(f"  all {len(outputs)} output ports: flow less sign-off {min(outputs):+.0f} to {max(outputs):+.0f} ps")
        if judged and abs(difference) * 1000 > limit:
            cause = causes.get((level, corner, name))
            if cause:
                print(f"OPEN  {level} {mode} {corner} {name}: worst slack differs by {difference * 1000:+.0f} ps, listed: {cause}")
            else:
                failures.append(f"{level} {mode} {corner} {name}: worst slack differs by {difference * 1000:+.0f} ps, "
                                f"over {limit:g} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FLOW", "SIGNOFF"),
                        help="level, the flow's final_endpoints folder and sign-off's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--count", type=int, default=100, help="worst endpoints listed")
    parser.add_argument("--limit", type=float, default=50.0, help="largest difference at the worst slack, ps")
    parser.add_argument("--causes", help="levels and corners whose difference is known: level corner [setup|hold] cause")
    args = parser.parse_args()

    failures = []
    try:
        causes = read_causes(args.causes)
        for level, flow_folder, signoff_folder in args.level:
            for mode in args.modes:
                for corner in args.corners:
                    flow = read_flow(os.path.join(flow_folder, f"{mode}.{corner}.tsv"))
                    signoff, ports = read_signoff(signoff_file(signoff_folder, mode, corner))
                    failures += compare(level, mode, corner, flow, signoff, ports, args.count, args.limit, causes)
    except (OSError, Unreadable) as error:
        print(f"FAIL  unreadable: {error}")
        print("COMPARE FAIL")
        return 1

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print("COMPARE FAIL" if failures else "COMPARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
