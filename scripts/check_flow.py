#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "groute", "route", "final"]
DATABASES = {stage: f"{number}_{stage}" for number, stage in enumerate(STAGES, 1)}
LOGS = {stage: stage for stage in STAGES}
# an ECO's stages on a routed database, with their databases and logs
ECO_STAGES = ["patch", "route", "final"]
ECO_DATABASES = {"patch": "1_patch", "route": "2_route", "final": "6_final"}
ECO_LOGS = {stage: f"eco_{stage}" for stage in ECO_STAGES}
CORNERS = ["slow", "fast"]
PROBLEM = re.compile(r"\[(WARNING|ERROR)\b|^(Warning|Error):|^check: (error|outside|open|unrouted) ")


def read_pending(path, prefix):
    rows = {}
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith(prefix) and ":" not in key:
            if not reason.strip():
                sys.exit(f"{path}: row {key} has no reason")
            rows[key] = reason.strip()
    return rows


class Verdicts:
    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = read_pending(pending, prefix)
        self.used = set()
        self.failed = False

    def item(self, name, good, detail):
        key = self.prefix + name
        if good:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "OPEN"
            self.used.add(key)
            detail += f" (pending: {self.pending[key]})"
        else:
            verdict = "FAIL"
            self.failed = True
        print(f"{verdict}  {name:<14} {detail}")

    # a pending row under which nothing fails must go, as in signoff's own list
    def finish(self):
        for key in sorted(set(self.pending) - self.used):
            print(f"FAIL  {'pending':<14} {key} covers nothing that fails; remove the row")
            self.failed = True
        return 1 if self.failed else 0


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# a stage counts when its database was made from the database that the stage before it holds now
def last_stage(build):
    reached = None
    previous = None
    for stage in STAGES:
        database = build / f"{DATABASES[stage]}.odb"
        inputs = build / f"{DATABASES[stage]}.inputs"
        if not database.exists():
            break
        if previous and (not inputs.exists() or sha256(previous) not in inputs.read_text()):
            break
        reached = stage
        previous = database
    return reached


def stopped_at(build, stage):
    following = STAGES.index(stage) + 1 if stage else 0
    if following == len(STAGES):
        return ""
    log = build / "logs" / f"{LOGS[STAGES[following]]}.log"
    if not log.exists():
        return ""
    lines = log.read_text(errors="replace").splitlines()
    errors = [line.strip() for line in lines if "[ERROR" in line or line.startswith("Error")]
    return f"; {STAGES[following]} stopped: {errors[0]}" if errors else ""


def sections(path):
    found = {}
    current = None
    for line in path.read_text(errors="replace").splitlines():
        marker = re.match(r"check: (\w+) (begin|end)$", line)
        if marker and marker.group(2) == "begin":
            current = marker.group(1)
            found[current] = {"lines": [], "ended": False}
        elif marker and current == marker.group(1):
            found[current]["ended"] = True
            current = None
        elif current:
            found[current]["lines"].append(line)
    return found


# Spare flops wait with their clock pins on a tie until a change joins them to their group's leaf, so
# an unclocked-pins warning that lists exactly spare flops' clock pins is no problem.
UNCLOCKED = re.compile(r"Warning: There are (\d+) unclocked register/latch pins\.$")
SPARE_CLOCK = re.compile(r"spare_[^_/]+_\d+/CLK$")


def spare_clocks(lines):
    kept = []
    spares = 0
    index = 0
    while index < len(lines):
        found = UNCLOCKED.match(lines[index])
        if found:
            count = int(found.group(1))
            pins = [line.strip() for line in lines[index + 1:index + 1 + count]]
            if len(pins) == count and all(SPARE_CLOCK.match(pin) for pin in pins):
                spares += count
                index += 1 + count
                continue
        kept.append(lines[index])
        index += 1
    return kept, spares


def section_item(verdicts, found, section, name, summary=None):
    if section not in found or not found[section]["ended"]:
        verdicts.item(name, False, f"no complete {section} section in the check's log")
        return
    lines, spares = spare_clocks(found[section]["lines"])
    problems = [line.strip() for line in lines if PROBLEM.search(line)]
    detail = f"{len(problems)} found, first: {problems[0]}" if problems else "none found"
    if spares:
        detail += f"; {spares} spare flops' clock pins tied"
    if summary:
        counted = [line for line in lines if line.startswith(summary)]
        if not counted:
            verdicts.item(name, False, f"no '{summary}' line in the {section} section")
            return
        detail = f"{counted[-1][len('check: '):]}; {detail}"
    verdicts.item(name, not problems, detail)


def slack_items(verdicts, log, stage):
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(rf"flow: {stage} (\w+) setup (\S+) hold (\S+)$", line)
        if found:
            figures[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    for index, kind in enumerate(["setup", "hold"]):
        missing = [corner for corner in CORNERS if corner not in figures]
        if missing:
            verdicts.item(kind, False, f"no {kind} slack of the {', '.join(missing)} corner in {log}")
            continue
        worst = min(figures[corner][index] for corner in CORNERS)
        listed = ", ".join(f"{figures[corner][index]:+.3f} ns {corner}" for corner in CORNERS)
        verdicts.item(kind, worst >= 0.0, f"{listed} after {stage}")


def drc_item(verdicts, build):
    log = build / "logs" / f"{LOGS['route']}.log"
    report = build / "reports" / f"{LOGS['route']}_drc.rpt"
    counts = re.findall(r"Number of violations = (\d+)", log.read_text(errors="replace")) if log.exists() else []
    if not counts or not report.exists():
        verdicts.item("drc", False, f"no violation count in {log} or no {report}")
        return
    entries = report.read_text(errors="replace").count("violation type")
    good = int(counts[-1]) == 0 and report.stat().st_size == 0
    verdicts.item("drc", good, f"{counts[-1]} violations after the last iteration, {entries} in {report.name}")


def main():
    parser = argparse.ArgumentParser(description="judge the layout flow's reports of one level")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--stage", choices=STAGES, help="judge this stage instead of the last one reached")
    parser.add_argument("--eco", action="store_true", help="judge an ECO's stages on a routed database")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--database", action="store_true", help="print the last database and stop")
    args = parser.parse_args()
    if args.eco:
        STAGES[:] = ECO_STAGES
        DATABASES.clear()
        DATABASES.update(ECO_DATABASES)
        LOGS.clear()
        LOGS.update(ECO_LOGS)
    build = args.build or Path("build") / args.level
    stage = args.stage or last_stage(build)

    if args.database:
        if not stage:
            sys.exit(f"{build}: no layout stage reached")
        print(build / f"{DATABASES[stage]}.odb")
        return 0

    verdicts = Verdicts(f"flow_{args.level}_", args.pending)
    routed = stage in ("route", "final")
    verdicts.item("routed", routed, f"last stage reached: {stage or 'none'}{stopped_at(build, stage)}")
    if not stage:
        return verdicts.finish()

    check_log = build / "logs" / "check_flow.log"
    found = sections(check_log) if check_log.exists() else {}
    section_item(verdicts, found, "sdc", "sdc")
    section_item(verdicts, found, "setup", "unconstrained")
    section_item(verdicts, found, "placement", "macros", "check: macros")
    section_item(verdicts, found, "supply", "supply", "check: supply pins")
    if routed:
        section_item(verdicts, found, "routing", "unrouted", "check: signal nets")
        drc_item(verdicts, build)

    stage_log = build / "logs" / f"{LOGS[stage]}.log"
    if stage_log.exists():
        slack_items(verdicts, stage_log, LOGS[stage])
    else:
        verdicts.item("setup", False, f"no {stage_log}")
        verdicts.item("hold", False, f"no {stage_log}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
