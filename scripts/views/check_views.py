#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_flow import Verdicts, sha256  # noqa: E402
from gds_layers import COLUMNS as LAYER_COLUMNS  # noqa: E402
from spare_list import REVISION_COLUMNS, SPARE_COLUMNS  # noqa: E402

CELL_PREFIX = "sg13g2_"


def check_lef(path, module, views):
    text = path.read_text(errors="replace")
    if not re.search(rf"^MACRO {re.escape(module)}\s*$", text, re.M):
        return False, f"no MACRO {module}"
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
        if not body or f"USE {use}" not in body.group(1) or "RECT" not in body.group(1):
            return False, f"no {net} pin with USE {use} and shapes"
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        return False, "no obstructions"
    pins = len(re.findall(r"^\s*PIN \S+\s*$", text, re.M))
    return True, f"{pins} pins, VDD and VSS among them, and obstructions"


# the corner stands in the name, as in dsl_master_slow_1p08V_125C.lib
def check_liberty(path, module, views):
    text = path.read_text(errors="replace")
    corner = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C\.lib$", path.name)
    if not corner:
        return False, "no corner in the name"
    volts = float(f"{corner.group(1)}.{corner.group(2)}")
    degrees = float(corner.group(4)) * (-1 if corner.group(3) else 1)
    found = [re.search(rf"^\s*{key}\s*:\s*(\S+?)\s*;", text, re.M) for key in ("nom_voltage", "nom_temperature")]
    if None in found:
        return False, "no nominal voltage or temperature"
    voltage, temperature = (float(match.group(1)) for match in found)
    if (voltage, temperature) != (volts, degrees):
        return False, f"characterised at {voltage} V and {temperature} C, not at the corner of its name"
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(module)}"?\s*\)', text, re.M):
        return False, f"no cell {module}"
    return True, f"cell {module} at {voltage} V and {temperature} C"


# instances of anything that is neither a kit cell nor a module of the netlist itself
def netlist_macros(text):
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    kinds = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return Counter(kind for kind in kinds if kind not in defined | {"module"} and not kind.startswith(CELL_PREFIX))


def listed(macros):
    return ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))


def check_netlist(path, module, views):
    text = path.read_text(errors="replace")
    if not re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M):
        return False, f"no module {module}"
    macros = netlist_macros(text)
    return True, f"module {module}" + (f" with {listed(macros)}" if macros else "")


# every macro of the netlist must be placed as often in the GDS and hold its own layout, since a
# cell that is only referenced comes out of the reader empty
def check_gds(path, module, views):
    import klayout.db

    netlist = path.with_suffix(".v")
    if not netlist.is_file():
        return False, f"no {netlist} to count the macros from"
    macros = netlist_macros(netlist.read_text(errors="replace"))
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [module]:
        return False, f"top cells {', '.join(tops)}, where {module} alone is wanted"
    placed = Counter(instance.cell.name for instance in layout.cell(module).each_inst())
    for name, count in sorted(macros.items()):
        if placed[name] != count:
            return False, f"{placed[name]} instances of {name}, where the netlist has {count}"
        cell = layout.cell(name)
        if all(cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
            return False, f"{name} is referenced but holds no layout"
    return True, f"top cell {module}" + (f" with {listed(macros)} merged in" if macros else "")


def check_spef(path, module, views):
    with path.open(errors="replace") as spef:
        head = "".join(spef.readline() for _ in range(10))
    if f'*DESIGN "{module}"' not in head:
        return False, f'no *DESIGN "{module}" in its header'
    return True, f"design {module}"


# An integrator's timer has nothing but the views, so a view may not read any other file. Commands are
# the first words of the lines, with continued lines joined and comments left out.
FILE_COMMANDS = {"source", "include", "open", "exec", "load", "package", "file", "glob", "cd"}


def check_sdc(path, module, views):
    text = re.sub(r"\\\n", " ", path.read_text(errors="replace"))
    commands = [command.strip() for line in text.splitlines() if not line.lstrip().startswith("#")
                for command in re.split(r";|\[", line)]
    for command in commands:
        words = command.split()
        if words and (words[0] in FILE_COMMANDS or words[0].startswith("read_")):
            return False, f"reads another file: {command[:120]}"
    if not any(command.startswith("create_clock ") for command in commands):
        return False, "no create_clock"
    return True, "clocks defined, no other file read"


# a table has a header line, a list of chains none
def check_table(path, module, views):
    rows = len(path.read_text(errors="replace").splitlines()) - (path.suffix == ".csv")
    return rows > 0, f"{rows} rows"


def read_rows(path, columns, what):
    with path.open(newline="") as table:
        reader = csv.DictReader(table)
        rows = list(reader)
    if reader.fieldnames != columns:
        return None, f"columns are not {','.join(columns)}"
    return rows, None if rows else f"no {what}"


# a used spare carries its new function, and a used flop the register that it holds
def check_spares(path, module, views):
    rows, problem = read_rows(path, SPARE_COLUMNS, "spare cells")
    if problem:
        return False, problem
    unclocked = [row["instance"] for row in rows if row["cell"].startswith("sg13g2_sdf") and not row["clock"]]
    used = [row for row in rows if row["used"] == "yes"]
    unmarked = [row["instance"] for row in used if not row["function"]]
    unnamed = [row["instance"] for row in used if row["cell"].startswith("sg13g2_sdf") and not row["register"]]
    groups = len({row["group"] for row in rows})
    detail = f"{len(rows)} spare cells and ties in {groups} groups"
    if used:
        per_group = Counter(row["group"] for row in used)
        detail += f", {len(used)} used ({', '.join(f'{count} in {group}' for group, count in sorted(per_group.items()))})"
    wrong = [f"flops without a clock, first {unclocked[0]}"] if unclocked else []
    wrong += [f"used without a function: {' '.join(unmarked)}"] if unmarked else []
    wrong += [f"used flops without a register: {' '.join(unnamed)}"] if unnamed else []
    unknown = [row["instance"] for row in rows if row["used"] not in ("yes", "no")]
    wrong += [f"neither yes nor no in the used column, first {unknown[0]}"] if unknown else []
    return not wrong, detail + (f"; {'; '.join(wrong)}" if wrong else "")


# every bit has its two ties, exactly one of them drives it, and the bits read the revision of the RTL
def check_revision(path, module, views, wanted_value=None):
    rows, problem = read_rows(path, REVISION_COLUMNS, "revision cells")
    if problem:
        return False, problem
    bits = Counter(row["bit"] for row in rows)
    driving = Counter(row["bit"] for row in rows if row["drives"] == "yes")
    wanted = Counter({str(bit): 2 for bit in range(8)})
    value = sum(int(row["value"]) << int(row["bit"]) for row in rows if row["drives"] == "yes" and row["bit"].isdigit())
    good = bits == wanted and driving == Counter({str(bit): 1 for bit in range(8)})
    detail = f"{len(rows)} revision ties for bits {', '.join(sorted(bits))}, bits 7:0 read 0x{value:02X}"
    if wanted_value is not None:
        good = good and value == wanted_value
        detail += f", wants 0x{wanted_value:02X}"
    return good, detail


# a metal-only change alters metal and via layers alone, and at least one of them
def check_layers(path, module, views):
    rows, problem = read_rows(path, LAYER_COLUMNS, "layers")
    if problem:
        return False, problem
    differing = [row for row in rows if row["differs"] == "yes"]
    base = [row["name"] for row in differing if row["kind"] != "metal"]
    masks = sorted({row["name"].split(".")[0] for row in differing})
    detail = f"{len(rows)} layers, {len(differing)} differ" + (f" (masks {' '.join(masks)})" if masks else "")
    if base:
        return False, detail + f"; base layers differ: {', '.join(base)}"
    return bool(differing), detail + ("" if differing else "; no layer differs from the base")


# the conditions of the preprocessor under which a source declares the module, or None where it does not
def module_conditions(source, module):
    stack = []
    for line in source.read_text(errors="replace").splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                stack.append((name, kind == "ifdef"))
            elif kind == "else" and stack:
                stack[-1] = (stack[-1][0], not stack[-1][1])
            elif kind == "endif" and stack:
                stack.pop()
        elif re.match(rf"\s*module\s+{re.escape(module)}\b", line):
            return list(stack)
    return None


# every line a define or a source that stands in the repository, and a source that declares the level's
# module under the listed defines
def check_rtl_list(path, module, views):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    defines = {line[len("+define+"):].split("=")[0] for line in lines if line.startswith("+define+")}
    strange = [line for line in lines if line.startswith("+") and not line.startswith("+define+")]
    if strange:
        return False, f"neither a define nor a source: {strange[0]}"
    sources = [Path(line) for line in lines if not line.startswith("+")]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        return False, f"no source {missing[0]}"
    found = [(source, module_conditions(source, module)) for source in sources]
    found = [(source, conditions) for source, conditions in found if conditions is not None]
    if not found:
        return False, f"no source declares module {module}"
    if not any(all((name in defines) == wanted for name, wanted in conditions) for _, conditions in found):
        source, conditions = found[0]
        name, wanted = next((name, wanted) for name, wanted in conditions if (name in defines) != wanted)
        return False, f"{source} declares module {module} only with {name} {'defined' if wanted else 'undefined'}"
    return True, f"{len(sources)} sources, defines {' '.join(sorted(defines)) or 'none'}"


def revision_of(package):
    found = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", package.read_text())
    if not found:
        sys.exit(f"{package}: no ID_VALUE = 32'h... to take the revision from")
    return int(found.group(1).replace("_", ""), 16) & 0xFF


NAMED_CHECKS = {"_spares.csv": check_spares, "_revision.csv": check_revision, "_layers.csv": check_layers,
                "_rtl.f": check_rtl_list}
CHECKS = {".lef": check_lef, ".lib": check_liberty, ".v": check_netlist, ".gds": check_gds, ".spef": check_spef,
          ".sdc": check_sdc, ".csv": check_table, ".txt": check_table}


def main():
    parser = argparse.ArgumentParser(description="check that every hand-off view was written")
    parser.add_argument("views", type=Path, help="the views folder")
    parser.add_argument("files", nargs="+", help="the views, relative to the folder")
    parser.add_argument("--package", type=Path, help="the RTL package whose ID_VALUE gives the revision")
    parser.add_argument("--module", action="append", default=[], metavar="LEVEL=MODULE",
                        help="the module that a level's views hold, where it is not the level's name")
    args = parser.parse_args()
    modules = dict(pair.split("=", 1) for pair in args.module)
    verdicts = Verdicts("views_", "/dev/null")
    checks = dict(NAMED_CHECKS)
    if args.package:
        wanted = revision_of(args.package)
        checks["_revision.csv"] = lambda path, module, views: check_revision(path, module, views, wanted)

    for name in args.files:
        path = args.views / name
        level = Path(name).parts[0]
        module = modules.get(level, level)
        if not path.is_file():
            verdicts.item(name, False, "not written")
            continue
        size = path.stat().st_size
        if size == 0:
            verdicts.item(name, False, "empty")
            continue
        check = next((check for ending, check in checks.items() if name.endswith(ending)), None)
        check = check or CHECKS.get(path.suffix)
        good, detail = check(path, module, args.views) if check else (True, "")
        verdicts.item(name, good, f"{size:,} bytes" + (f", {detail}" if detail else ""))

    # the two corners' parasitics come from two extractions, so they never match to the byte
    spefs = sorted(name for name in args.files if name.endswith(".spef") and (args.views / name).is_file())
    for level in sorted({Path(name).parts[0] for name in spefs}):
        pair = [args.views / name for name in spefs if Path(name).parts[0] == level]
        if len(pair) == 2 and sha256(pair[0]) == sha256(pair[1]):
            verdicts.item(f"{level} SPEF", False, f"{pair[0].name} and {pair[1].name} are one extraction")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
