#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

# both reset ports are held released and test_mode set, so that the resets bypass their synchronisers
TIED = {"rst_core_n": "1'b1", "rst_fabric_n": "1'b1", "test_mode": "1'b1"}
REPEATERS = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w*")
SPARE = re.compile(r"spare_[^_]+_\d+")
# the scan flop has a reset to 0 only, so synthesis keeps a register whose reset value is 1 as its complement
COMPLEMENT = re.compile(r"\$_DFFE?_[NP][NP]1")
NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
WIDEST = 4096


def read_chains(path):
    if not Path(path).is_file():
        sys.exit(f"{path}: no chain list")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"{path}:{number}: unreadable line: {line}")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        flops = chains.setdefault(chain, [])
        if position != len(flops) + 1:
            sys.exit(f"{path}:{number}: chain {chain} skips to position {position}")
        flops.append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[chain] for chain in sorted(chains)]


# the used spare flops of a metal-only change and the RTL registers that they hold
def read_spares(path):
    if not Path(path).is_file():
        sys.exit(f"{path}: no spare list")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        rows = list(reader)
    if not {"instance", "register"} <= set(reader.fieldnames or []):
        sys.exit(f"{path}: no instance and register columns")
    return {row["instance"]: row["register"] for row in rows if row["register"]}


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


def read_module(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no module {top}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, name.strip(), int(width) + 1 if width else 1))
    instances = {}
    for cell, name, pins in re.findall(rf"^\s*(\S+)\s+({NAME})\s*\((.*?)\);\s*$", body, re.M | re.S):
        connections = {pin: net_list(nets) for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[name.strip().lstrip("\\")] = (cell, connections)
    return ports, instances


# registers that load a memory's read data through buffers and inverters at most; the RTL cannot predict
# them, since its memories are never clocked before the capture
def memory_fed(instances):
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin in ("X", "Y", "A_DOUT"):
            for net in connections.get(pin, []):
                drivers[net] = (name, cell, pin)
    fed = set()
    for name, (cell, connections) in instances.items():
        net = connections.get("D", [None])[0]
        while net in drivers:
            driver, driver_cell, pin = drivers[net]
            if pin == "A_DOUT":
                fed.add(name)
                break
            if not REPEATERS.fullmatch(driver_cell):
                break
            net = instances[driver][1]["A"][0]
    return fed


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", nargs=2, metavar=("MODULE", "CHAINS"),
                        help="a hardened block whose chains follow the top's, instance by instance")
    parser.add_argument("--spares", help="the spare list of a metal-only change, whose register column maps "
                        "each used spare flop to its RTL register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances = read_module(args.netlist, args.top)
    own = read_chains(args.chains)
    for chain, flops in enumerate(own):
        for flop in flops:
            if flop not in instances:
                sys.exit(f"{args.netlist}: chain {chain} names {flop}, which the netlist lacks")
    unpredictable = memory_fed(instances)
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOPS.fullmatch(cell)}
    used = read_spares(args.spares) if args.spares else {}
    strangers = sorted(set(used) - scan_flops)
    if strangers:
        sys.exit(f"{args.spares}: {strangers[0]} holds a register but is no scan flop of {args.netlist}")

    # Unused spare flops stay out of the chains, and a used one must be in a chain, since its register
    # would read X in the capture otherwise.
    chained = Counter(flop for flops in own for flop in flops)
    spares = sorted(flop for flop in chained if SPARE.fullmatch(flop) and flop not in used)
    if spares:
        unmapped = f" that {args.spares} maps to no register" if args.spares else ""
        sys.exit(f"{args.chains}: {len(spares)} spare flops in the chains{unmapped}, first {spares[0]}")
    left_out = sorted(set(used) - set(chained))
    if left_out:
        sys.exit(f"{args.chains}: {len(left_out)} used spare flops in no chain, first {left_out[0]}, "
                 f"which holds {used[left_out[0]]}")
    twice = sorted(flop for flop, count in chained.items() if count > 1)
    if twice:
        sys.exit(f"{args.chains}: {len(twice)} flops in more than one place, first {twice[0]}")
    spare_flops = {name for name in scan_flops if SPARE.fullmatch(name) and name not in used}
    unchained = sorted(scan_flops - spare_flops - set(chained))
    if unchained:
        sys.exit(f"{args.netlist}: {len(unchained)} scan flops in no chain, first {unchained[0]}")

    # chain entries as (instance path, flop name); a block's chains follow the top's in instance order
    chains = [[("", flop) for flop in flops] for flops in own]
    if args.block:
        module, block_chains = args.block
        block = read_chains(block_chains)
        copies = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                        for name, (cell, _) in instances.items() if cell == module)
        if not copies or [number for number, _ in copies] != list(range(len(copies))):
            sys.exit(f"{args.netlist}: instances of {module} are not numbered from 0")
        for _, name in copies:
            chains.extend([(name, flop) for flop in flops] for flops in block)

    scan_width = next((width for direction, name, width in ports if name == "scan_in"), 0)
    if scan_width != len(chains):
        sys.exit(f"{args.top}: scan_in has {scan_width} bits for {len(chains)} chains")

    # functional inputs share one stimulus vector, bit slices in port order
    stimulus = {}
    offset = 0
    for direction, name, width in ports:
        if direction == "input" and not name.startswith(("clk_", "scan_")) and name not in TIED:
            stimulus[name] = (offset + width - 1, offset)
            offset += width

    def instance(module, name, clock, scan_en, scan_in, scan_out):
        lines = []
        for direction, port, width in ports:
            if port.startswith("clk_"):
                value = clock
            elif port in TIED:
                value = TIED[port]
            elif port == "scan_en":
                value = scan_en
            elif port == "scan_in":
                value = scan_in
            elif port == "scan_out":
                value = scan_out
            elif port in stimulus:
                value = "stimulus[{}:{}]".format(*stimulus[port])
            else:
                value = ""
            lines.append(f"    .{port}({value})")
        return f"{module} {name} (\n" + ",\n".join(lines) + "\n);\n"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the netlist under scan, read register by register through the chain report's names
    netlist = [instance(args.top, "dut", "clock", "scan_en", "scan_in", "scan_out"),
               "task automatic read_state(output logic [LONGEST:1] state [CHAINS]);",
               "  state = '{default: 'x};"]
    for chain, flops in enumerate(chains):
        for position, (path, flop) in enumerate(flops, 1):
            prefix = f"{path}." if path else ""
            netlist.append(f"  state[{chain}][{position}] = dut.{prefix}{escaped(flop)}.Q;")
    netlist.append("endtask")
    (out / "scan_netlist.svh").write_text("\n".join(netlist) + "\n")

    # the RTL, whose registers carry the flops' names without the cell suffix; a bit index counts the
    # register's bits from 0, as synthesis numbers a packed array flat
    registers = []
    for chain, flops in enumerate(chains):
        for position, (path, flop) in enumerate(flops, 1):
            name = used[flop] if not path and flop in used else flop.split("$")[0]
            register, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
            if path:
                register = f"{path}.{register}"
            if index and int(index) >= WIDEST:
                sys.exit(f"{flop}: a register wider than {WIDEST} bits")
            invert = "~" if COMPLEMENT.search(flop) else ""
            registers.append((chain, position, register, index, invert, not path and flop in unpredictable))
    rtl = [instance(args.top, "reference", "clock", "1'b0", f"{len(chains)}'d0", ""),
           "task automatic deposit(input logic [LONGEST:1] state [CHAINS]);"]
    for chain, position, register, index, invert, _ in registers:
        value = f"{invert}state[{chain}][{position}]"
        if index is None:
            rtl.append(f"  reference.{register} = {value};")
        else:
            rtl.append(f"  reference.{register} = type(reference.{register})'(with_bit(reference.{register}, {index}, "
                       f"{value}));")
    rtl += ["endtask\n", "task automatic read_rtl(output logic [LONGEST:1] state [CHAINS]);",
            "  state = '{default: 'x};"]
    for chain, position, register, index, invert, _ in registers:
        value = f"reference.{register}" if index is None else f"bit_of(reference.{register}, {index})"
        rtl.append(f"  state[{chain}][{position}] = {invert}{value};")
    rtl += ["endtask\n", "task automatic mark_unpredictable(output logic [LONGEST:1] mask [CHAINS]);",
            "  mask = '{default: '0};"]
    rtl += [f"  mask[{chain}][{position}] = 1'b1;" for chain, position, _, _, _, fed in registers if fed]
    rtl += ["endtask\n", "function automatic string register_name(int chain, int position);",
            "  case (chain * 65536 + position)"]
    for chain, position, register, index, _, _ in registers:
        bit = "" if index is None else f"[{index}]"
        rtl.append(f'    {chain * 65536 + position}: return "{register}{bit}";')
    rtl += ["  endcase", '  return "";', "endfunction"]
    (out / "scan_rtl.svh").write_text("\n".join(rtl) + "\n")

    lengths = [len(flops) for flops in chains]
    (out / "scan_level.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {max(lengths)};\n"
        f"localparam int STIMULUS_BITS = {offset};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    print(f"{args.top}: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{len(unpredictable)} loading memory outputs, {len(spare_flops)} spare flops in no chain; "
          f"the level's own chains hold {', '.join(str(len(flops)) for flops in own)}")
    for flop, register in sorted(used.items()):
        chain, position = next((chain, flops.index(flop) + 1) for chain, flops in enumerate(own) if flop in flops)
        print(f"{args.top}: spare flop {flop} holds {register}, chain {chain} position {position}")


if __name__ == "__main__":
    main()
