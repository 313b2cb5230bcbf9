#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy

SEQUENTIAL = re.compile(r"_(s?df|dl[hl]|s?lgcp|sighold)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
CELL_KIND = re.compile(r"\$_\w+_$")
STRENGTH = re.compile(r"_\d+$")


def read_lef(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def register(name):
    """A register's name without the cell kind that synthesis appends to it."""
    return CELL_KIND.sub("", name)


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part))
        return bits
    return [identifier(expression)]


class Netlist:
    def __init__(self, path, lef):
        self.instances = {}
        self.original = {}
        self.input_nets = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words or words[0] in ("endmodule", "wire"):
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "assign":
                sys.exit(f"eco_patch: assign statements are not handled: {statement[:80]}")
            self.instance(statement, lef)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if char == "\\":
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            if char == ";" and not escaped:
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    def declare(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                names += [f"{identifier(name)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names = [identifier(name) for name in text.split(",")]
        for name in names:
            if direction == "input":
                self.inputs.add(name)
                self.driver[name] = ("port", name)
            else:
                self.outputs.add(name)

    def instance(self, statement, lef):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_patch: cannot read the statement: {statement[:80]}")
        master = match.group(1)
        name = identifier(match.group(2))
        if master not in lef:
            sys.exit(f"eco_patch: no LEF view of {master} ({name})")
        connections = {}
        for part in split_top(match.group(3)):
            pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
            if not pin_match:
                sys.exit(f"eco_patch: cannot read the connection {part[:60]} of {name}")
            pin, expression = pin_match.groups()
            bits = expand(expression)
            if len(bits) == 1 and pin in lef[master]:
                connections[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net
        directions = lef[master]
        if not master.startswith("sg13g2_") or SEQUENTIAL.search(master):
            self.original[register(name)] = name
            name = register(name)
        self.instances[name] = (master, connections)
        for pin, net in connections.items():
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"eco_patch: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))
                self.input_nets.setdefault(name, []).append(net)
        self.input_nets.setdefault(name, [])

    def boundary(self, name):
        master = self.instances[name][0]
        return not master.startswith("sg13g2_") or bool(SEQUENTIAL.search(master))


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()]", text)
    python = []
    names = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append("&")
        elif token == "+":
            python.append("|")
        elif token in "^()":
            python.append(token)
        elif token == "1":
            python.append("ONES")
        elif token == "0":
            python.append("ZEROS")
        else:
            python.append(f"pins[{token!r}]")
            names.append(token)
    return compile(" ".join(python), text, "eval"), names


RANDOM_WORDS = 64
SUPPORT_LIMIT = 16
WITNESSES = []


def start_value(key):
    """64 random words, then one word for each witness, random but for the
    start points that the witness sets."""
    seed = int.from_bytes(hashlib.sha1(repr(key).encode()).digest()[:8], "little")
    words = RANDOM_WORDS + len(WITNESSES)
    value = numpy.random.default_rng(seed).integers(0, 2**63, words, dtype=numpy.uint64) * 2 \
        + numpy.random.default_rng(seed + 1).integers(0, 2, words, dtype=numpy.uint64)
    for index, witness in enumerate(WITNESSES):
        if key in witness:
            value[RANDOM_WORDS + index] = numpy.iinfo(numpy.uint64).max if witness[key] else 0
    return value


def evaluate(netlist, functions, roots, start, words):
    """Values of the cones of roots, with start(key) giving each start point's."""
    ones = numpy.full(words, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
    zeros = numpy.zeros(words, dtype=numpy.uint64)
    values = {}
    for net in roots:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = start_key(netlist, current)
            if key is not None:
                values[current] = start(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.instances[name]
            if (master, pin) not in functions:
                sys.exit(f"eco_patch: no Liberty function for {master}/{pin}")
            code, names = functions[(master, pin)]
            pending = [connections[n] for n in names if connections[n] not in values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            pins = {n: values[connections[n]] for n in names}
            values[current] = eval(code, {"ONES": ones, "ZEROS": zeros, "pins": pins})
    return values


def start_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", net)
    if source[0] == "port":
        return ("port", source[1])
    if netlist.boundary(source[0]):
        return ("start", source[0], source[1])
    return None


def simulate(netlist, functions):
    """Value of every net over 4,096 random assignments of the start points
    (register and macro outputs by register name, and input ports), and one
    word for each witness."""
    return evaluate(netlist, functions, list(netlist.driver), start_value, RANDOM_WORDS + len(WITNESSES))


def support(netlist, net, memo, limit):
    """The start points of a net's cone, or None past limit."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = start_key(netlist, current)
        if key is not None:
            memo[current] = frozenset([key])
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, connections = netlist.instances[name]
        inputs = netlist.input_nets[name]
        pending = [n for n in inputs if n not in memo]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        if any(memo[n] is None for n in inputs):
            memo[current] = None
            continue
        union = frozenset().union(*[memo[n] for n in inputs])
        memo[current] = union if len(union) <= limit else None
    return memo[net]


def exhaustive(keys):
    """Every assignment of the keys, as one word pattern each."""
    count = max(6, len(keys))
    index = numpy.arange(2 ** count, dtype=numpy.uint64)
    patterns = {}
    for bit, key in enumerate(keys):
        bits = ((index >> numpy.uint64(bit)) & numpy.uint64(1)).astype(numpy.uint8)
        patterns[key] = numpy.packbits(bits, bitorder="little").view(numpy.uint64)
    return patterns, 2 ** count // 64


def constant(value):
    return not value.any() or not (~value).any()


def endpoints(netlist, lef):
    for name, (master, connections) in netlist.instances.items():
        if not netlist.boundary(name):
            continue
        for pin, net in connections.items():
            if lef[master].get(pin) == "INPUT":
                yield (name, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def tcl(value):
    text = str(value)
    if re.fullmatch(r"[\w.\[\]$:/-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="endpoints that the change alters, one 'register pin' a line")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    functions = {}
    for path in args.liberty:
        functions.update(read_functions(path))
    old = Netlist(args.old, lef)
    new = Netlist(args.new, lef)
    routed = Netlist(args.routed, lef)

    added = sorted(n for n in new.instances if new.boundary(n) and n not in old.instances)
    removed = sorted(n for n in old.instances if old.boundary(n) and n not in new.instances)
    if added or removed:
        sys.exit(f"eco_patch: registers, gates or macros added {added[:5]} or removed {removed[:5]}; "
                 "only combinational changes are handled")

    # the equivalence checker's points, and any that random values show too
    # a point may carry the start values that show its difference, as REGISTER/PIN=VALUE or PORT=VALUE;
    # each becomes a word of the random values, so that a rare change is not taken for an old net
    listed = set()
    for line in open(args.points):
        words = line.split()
        if not words:
            continue
        listed.add((register(words[0]), words[1]))
        witness = {}
        for word in words[2:]:
            name, value = word.rsplit("=", 1)
            if "/" in name:
                instance, pin = name.rsplit("/", 1)
                witness[("start", register(instance), pin)] = int(value)
            else:
                witness[("port", name)] = int(value)
        if witness:
            WITNESSES.append(witness)
    old_values = simulate(old, functions)
    new_values = simulate(new, functions)
    old_endpoints = dict(endpoints(old, lef))
    new_endpoints = dict(endpoints(new, lef))
    for key in sorted(listed):
        if key not in new_endpoints:
            sys.exit(f"eco_patch: listed point {key[0]}/{key[1]} is not an endpoint of the changed synthesis")
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            sys.exit(f"eco_patch: endpoint {key} is not in the released synthesis")
        differs = not numpy.array_equal(new_values[net], old_values[old_endpoints[key]])
        if differs and key not in listed:
            print(f"eco_patch: {key[0]}/{key[1]} differs in random values but is not listed")
        if differs or key in listed:
            changed.append((key, net))
    if not changed:
        sys.exit("eco_patch: the two syntheses have the same logic")
    outputs = [key for key, _ in changed if key[0] == "port"]
    if outputs:
        sys.exit(f"eco_patch: output ports change ({outputs[:5]}); only register inputs are handled")
    for (name, pin), _ in changed:
        if name not in routed.instances or pin not in routed.instances[name][1]:
            sys.exit(f"eco_patch: the routed database has no {name}/{pin}")

    # Nets of the routed design, by value. A net that looks constant over every assignment is taken
    # only from a tie cell, since a rare decode can look constant too; ports keep their one buffer.
    routed_values = simulate(routed, functions)
    ports = set(routed.inputs) | set(routed.outputs)
    available = {}
    for net, value in sorted(routed_values.items()):
        source = routed.driver.get(net)
        if source is None or net in ports or source[0] == "port":
            continue
        master = routed.instances[source[0]][0]
        if constant(value) and not TIE.match(master):
            continue
        rank = 1 if BUFFER.match(master) or INVERTER.match(master) else 0
        available.setdefault(value.tobytes(), []).append((rank, net))
    for candidates in available.values():
        candidates.sort()

    # A net is taken from the routed design only where both cones have the same start points, at most
    # SUPPORT_LIMIT of them, and agree over every assignment of them: equal random values alone can hide
    # a rare difference, such as a counter's next bit against its present one.
    new_support = {}
    routed_support = {}

    def same_function(net, candidate):
        keys = support(new, net, new_support, SUPPORT_LIMIT)
        if keys is None or keys != support(routed, candidate, routed_support, SUPPORT_LIMIT):
            return False
        patterns, words = exhaustive(sorted(keys))
        start = patterns.__getitem__
        mine = evaluate(new, functions, [net], start, words)[net]
        theirs = evaluate(routed, functions, [candidate], start, words)[candidate]
        return numpy.array_equal(mine, theirs)

    cells = []
    created = {}
    reused = {}

    def resolve(net):
        value = new_values[net]
        source = new.driver.get(net)
        key = value.tobytes()
        tie = source and source[0] != "port" and TIE.match(new.instances[source[0]][0])
        if key in available and (tie or not constant(value)):
            for _, candidate in available[key][:8]:
                if same_function(net, candidate):
                    reused[candidate] = True
                    return ("old", candidate)
        if source is None or source[0] == "port" or new.boundary(source[0]):
            sys.exit(f"eco_patch: start point of {net} is not in the routed database")
        name, pin = source
        if name not in created:
            master, connections = new.instances[name]
            created[name] = f"{args.prefix}_{len(created) + 1}"
            index = len(cells)
            cells.append(None)
            pins = []
            for p, n in sorted(connections.items()):
                if lef[master].get(p) == "INPUT":
                    pins.append((p, resolve(n)))
                elif lef[master].get(p) == "OUTPUT":
                    pins.append((p, ("new", f"{created[name]}_{p}")))
            cells[index] = (created[name], master, pins)
        return ("new", f"{created[name]}_{pin}")

    targets = []
    for (name, pin), net in changed:
        targets.append((name, pin, resolve(net)))

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco/patch.py from {args.old}, {args.new} and {args.routed}\n")
        out.write("set eco_cells {\n")
        for name, master, pins in cells:
            pin_list = " ".join(f"{{{p} {kind} {tcl(n)}}}" for p, (kind, n) in pins)
            out.write(f"  {{{name} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, (kind, net) in targets:
            out.write(f"  {{{tcl(routed.original[name])} {pin} {kind} {tcl(net)}}}\n")
        out.write("}\n")

    print(f"eco_patch: {len(changed)} changed endpoints, {len(cells)} new cells, "
          f"{len(reused)} nets taken from the routed design")
    groups = defaultdict(int)
    for (name, pin), _ in changed:
        groups[re.sub(r"\[\d+\]", "[*]", name) + "/" + pin] += 1
    for group, count in sorted(groups.items()):
        print(f"eco_patch: changed {count:3d} x {group}")


if __name__ == "__main__":
    main()
