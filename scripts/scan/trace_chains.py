#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_bench import REPEATERS, SCAN_FLOPS, SPARE, read_module


class Broken(Exception):
    pass


def port_nets(ports, name):
    width = next((width for _, port, width in ports if port == name), 0)
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def pin_bits(nets):
    return {len(nets) - 1 - position: net for position, net in enumerate(nets)}


def report_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path, top):
        self.ports, self.instances = read_module(path, top)
        text = Path(path).read_text()
        body = text[text.index(f"module {top} "):]
        self.aliases = {}
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body[:body.index("endmodule")], re.M):
            self.aliases.setdefault(source, []).append(target)

        self.loads = {}
        self.drivers = {}
        self.blocks = {}
        for name, (cell, connections) in self.instances.items():
            if "scan_in" in connections:
                self.blocks[name] = (pin_bits(connections["scan_in"]), pin_bits(connections.get("scan_out", [])))
                for bit, net in self.blocks[name][0].items():
                    self.loads.setdefault(net, []).append(("block", name, bit))
            elif SCAN_FLOPS.fullmatch(cell) and "SCD" in connections:
                self.loads.setdefault(connections["SCD"][0], []).append(("flop", name, None))
            elif REPEATERS.fullmatch(cell) and "A" in connections:
                pin = "Y" if "Y" in connections else "X"
                self.loads.setdefault(connections["A"][0], []).append(("repeater", name, pin == "Y"))
                self.drivers[connections.get(pin, [""])[0]] = (name, pin == "Y")
        self.scan_out = {net: bit for bit, net in enumerate(port_nets(self.ports, "scan_out"))}
        self.scan_en = set(port_nets(self.ports, "scan_en"))

    # every scan input, scan_out bit and block chain that a net reaches through buffers, delay cells and
    # inverters, each with whether it arrives inverted. Repair may rebuffer a shift path with inverter pairs.
    def reached(self, net):
        sinks = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            pending.extend((alias, inverted) for alias in self.aliases.get(net, []))
            if net in self.scan_out:
                sinks.append(("out", self.scan_out[net], None, inverted))
            for kind, name, detail in self.loads.get(net, []):
                if kind == "repeater":
                    output = self.instances[name][1].get("Y" if detail else "X", [""])[0]
                    pending.append((output, inverted != detail))
                else:
                    sinks.append((kind, name, detail, inverted))
        return sinks

    def next_sink(self, net, after):
        sinks = self.reached(net)
        if not sinks:
            raise Broken(f"{after} reaches no scan input and no scan_out")
        if len(sinks) > 1:
            shown = ", ".join(describe(sink[:3]) for sink in sorted(sinks)[:3])
            raise Broken(f"{after} reaches {len(sinks)} scan inputs: {shown}")
        kind, name, detail, inverted = sinks[0]
        if inverted:
            raise Broken(f"{after} reaches {describe((kind, name, detail))} inverted")
        return kind, name, detail

    # whether scan_en drives a net through repeaters without inversion
    def driven_by_scan_en(self, net):
        inverted = False
        for _ in range(len(self.drivers) + 1):
            if net in self.scan_en:
                return not inverted
            if net not in self.drivers:
                return False
            name, inverting = self.drivers[net]
            inverted = inverted != inverting
            net = self.instances[name][1]["A"][0]
        return False

    def output(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets or not nets[0]:
            raise Broken(f"{name} has no net on {pin}")
        return nets[0]


def describe(sink):
    kind, name, bit = sink
    if kind == "out":
        return f"scan_out[{name}]"
    if kind == "block":
        return f"{name}.scan_in[{bit}]"
    return f"{name}.SCD"


# one scan_in bit to its scan_out, through the level's own flops or a block's chain
def trace(netlist, bit, start, chained):
    flops = []
    block = None
    net = start
    after = f"scan_in[{bit}]"
    while True:
        kind, name, index = netlist.next_sink(net, after)
        if kind == "out":
            if name != bit:
                raise Broken(f"chain {bit} ends at scan_out[{name}] after {len(flops)} flops")
            return flops, block
        if block:
            raise Broken(f"chain {bit} goes on from {block[0]}.scan_out[{block[1]}] to {describe((kind, name, index))}")
        if kind == "block":
            if flops:
                raise Broken(f"chain {bit} enters {name} after {len(flops)} of the level's own flops")
            block = (name, index)
            if index not in netlist.blocks[name][1]:
                raise Broken(f"{name} has no net on scan_out[{index}]")
            net = netlist.blocks[name][1][index]
            after = f"{name}.scan_out[{index}]"
            continue
        if name in chained:
            raise Broken(f"chain {bit} loops back to {name} (position {chained[name][1]} of chain {chained[name][0]}) "
                         f"after {len(flops)} flops")
        flops.append(name)
        chained[name] = (bit, len(flops))
        net = netlist.output(name, "Q")
        after = f"Q of {name} (chain {bit} position {len(flops)})"


def loop_through(netlist, first):
    name = first
    for length in range(1, len(netlist.instances)):
        try:
            kind, name, _ = netlist.next_sink(netlist.output(name, "Q"), name)
        except Broken:
            return 0
        if kind != "flop":
            return 0
        if name == first:
            return length
    return 0


def check(netlist, top):
    chained = {}
    own = []
    passed = []
    for bit, start in enumerate(port_nets(netlist.ports, "scan_in")):
        flops, block = trace(netlist, bit, start, chained)
        if block:
            passed.append((bit, block))
        elif flops:
            own.append((bit, flops))
        else:
            raise Broken(f"chain {bit} holds no flop")
    if not own and not passed:
        raise Broken(f"{top} has no scan_in")
    if [bit for bit, _ in own] != list(range(len(own))):
        raise Broken(f"the level's own chains are on scan_in bits {[bit for bit, _ in own]}, not the first ones")

    # block chains follow the level's own, block by block in instance number order and chain by chain
    order = sorted(netlist.blocks, key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    expected = [(name, index) for name in order for index in sorted(netlist.blocks[name][0])]
    found = [block for _, block in passed]
    if found != expected:
        first = next(index for index in range(max(len(found), len(expected)))
                     if found[index:index + 1] != expected[index:index + 1])
        raise Broken(f"block chain {first} is {found[first:first + 1]}, where instance and chain order give "
                     f"{expected[first:first + 1]}")

    unchained = sorted(name for name, (cell, _) in netlist.instances.items()
                       if SCAN_FLOPS.fullmatch(cell) and name not in chained and not SPARE.fullmatch(name))
    if unchained:
        length = loop_through(netlist, unchained[0])
        loop = f", in a loop of {length} flops" if length else ""
        raise Broken(f"{len(unchained)} scan flops in no chain, first {unchained[0]}{loop}")
    disabled = sorted(name for name in chained
                      if not netlist.driven_by_scan_en(netlist.output(name, "SCE")))
    if disabled:
        raise Broken(f"{len(disabled)} chained flops whose SCE is not driven by scan_en, first {disabled[0]}")
    return own, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    netlist = Netlist(args.netlist, args.top)
    try:
        own, passed = check(netlist, args.top)
    except Broken as fault:
        print(f"FAIL  {args.top}: {fault}")
        print("TRACE FAIL")
        return 1

    lines = [f"{chain} {position} {report_name(name)}" for chain, flops in own
             for position, name in enumerate(flops, 1)]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(line + "\n" for line in lines))
    for chain, flops in own:
        spares = [name for name in flops if SPARE.fullmatch(name)]
        held = f", spare flops {' '.join(spares)}" if spares else ""
        print(f"PASS  chain {chain}: {len(flops)} flops from scan_in[{chain}] to scan_out[{chain}]{held}")
    if passed:
        print(f"PASS  chains {passed[0][0]} to {passed[-1][0]}: through {len(netlist.blocks)} blocks in instance order")
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
