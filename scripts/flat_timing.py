#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_flow import Verdicts  # noqa: E402

GROUPS = ["all", "boundary", "sram_in", "sram_out", "return"]
CHECKS = ["setup", "hold"]
TIES = ("/L_LO", "/L_HI")


def read_summary(path):
    rows = {}
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("unannotated\t") or not lines[1].startswith("parasitics\t"):
        raise ValueError("no parasitics lines")
    header = lines[0].split("\t")
    files = lines[1].split("\t")[1:]
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) == 3 and fields[2] == "none":
            rows[(fields[0], fields[1])] = None
        elif len(fields) == 6:
            rows[(fields[0], fields[1])] = (float(fields[2]), int(fields[3]), fields[4], fields[5])
        else:
            raise ValueError(f"unreadable line: {line}")
    return header, files, rows


# drivers that no SPEF names and something reads; tie cells drive no timed path and are left out
def unannotated(path):
    drivers = []
    for line in path.read_text().splitlines():
        if line.startswith("read: ") and not line.endswith(TIES):
            drivers.append(line.split()[1])
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", help="the top, whose name leads its rows in the pending list")
    args = parser.parse_args()

    verdicts = Verdicts(f"{args.level}_flat_timing_" if args.level else "flat_timing_", args.pending)
    for mode in args.modes:
        for corner in args.corners:
            scene = f"{mode}_{corner}"
            summary = args.out / f"{scene}.tsv"
            try:
                header, files, rows = read_summary(summary)
            except (OSError, ValueError) as error:
                verdicts.item(f"run_{scene}", False, f"{summary}: {error}")
                continue
            loose = unannotated(args.out / f"{scene}_parasitics.rpt")
            names = f" ({', '.join(loose[:3])})" if loose else ""
            # each level's SPEF of this corner, never another corner's
            foreign = [name for name in files if not name.endswith(f"_{corner}.spef")]
            verdicts.item(f"parasitics_{scene}", header[1] != "unread" and not loose and files and not foreign,
                          f"{len(loose)} read nets without parasitics{names}; read {', '.join(files)}; "
                          + ", ".join(header[2:]))
            for group in GROUPS:
                for check in CHECKS:
                    name = f"{group}_{check}_{scene}"
                    if (group, check) not in rows:
                        verdicts.item(name, False, "not reported")
                        continue
                    row = rows[(group, check)]
                    if row is None:
                        verdicts.item(name, False, "no path found")
                        continue
                    slack, failing, start, end = row
                    verdicts.item(name, slack >= 0.0,
                                  f"{slack:7.3f} ns, {failing} failing endpoints, worst {start} -> {end}")
    status = verdicts.finish()
    print("FLAT PASS" if status == 0 else "FLAT FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
