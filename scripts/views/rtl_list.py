#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="write a level's RTL file list from its design file")
    parser.add_argument("design", type=Path, help="the level's design file (designs/LEVEL.json)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    files = [Path(name) for name in design.get("files", [])]
    missing = [str(path) for path in files if not path.is_file()]
    if not files or missing:
        sys.exit(f"{args.design}: {'no files' if not files else 'cannot read ' + missing[0]}")
    top = design.get("top")
    if not any(re.search(rf"^\s*module\s+{re.escape(top)}\b", path.read_text(), re.M) for path in files):
        sys.exit(f"{args.design}: no file defines module {top}")
    lines = [f"+define+{name}" for name in design.get("defines", [])] + [str(path) for path in files]
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
