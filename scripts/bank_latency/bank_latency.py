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


def read_log(path):
    latencies = {}
    problems = []
    closing = None
    figure = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            closing = line.strip()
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
    return latencies, problems, closing, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--limit", type=int, default=6)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    verdicts = Verdicts("bank_latency_", args.pending)
    try:
        latencies, problems, closing, figure = read_log(args.log)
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
    verdicts.item("lines", not problems, "; ".join(problems[:3]) or f"{len(latencies)} bank lines read")

    for bank in range(BANKS):
        name = f"bank_{bank}"
        if bank not in latencies:
            verdicts.item(name, False, "no LATENCY line")
            continue
        cycles = latencies[bank]
        verdicts.item(name, cycles <= args.limit, f"{cycles} cycles, at most {args.limit}")

    print("      zero-delay netlist run: the early SRAM clock tap and the hold delay cells are not modelled")
    print("      the SRAMs latch their commands ahead of the bank registers only because fewer clock buffers feed them")
    status = verdicts.finish()
    print("LATENCY PASS" if status == 0 else "LATENCY FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
