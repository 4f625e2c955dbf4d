#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# find_cones.py
# Registers whose fan-in changed between two netlists
# ----------------------------------------------------------------------------
# usage: find_cones.py FROZEN.v PATCHED.v --final 6_final.v --liberty LIBS --out PATCH.json
#
# Both netlists are simulated on the same patterns from the same values at
# register outputs, ports and macro outputs; endpoints whose values differ
# are changed. Their cones are copied down to leaves or to nets equal to a
# frozen gate that the final netlist still holds.

import argparse
import glob
import gzip
import json
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
CLOCK_GATE_PREFIX = "ICG"
TIE_PREFIX = "TIE"

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


# ---- Netlist ---------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.parse(path)
        self.names = {cell: register_name(cell) for cell, (master, _) in self.cells.items()
                      if kind(master) == "flop"}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = (name, pin, bit, len(nets))
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            raise ValueError(f"{path}: net {net} has two drivers")
                        self.drivers[net] = key
                    else:
                        self.loads[net].append(key)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, path):
        with open(path) as handle:
            text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        vectors = {}

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression(start):
            # A net, a bit of one, a constant or a concatenation, as bits MSB first
            token = tokens[start]
            if token == "{":
                bits = []
                start += 1
                while tokens[start] != "}":
                    part, start = expression(start)
                    bits.extend(part)
                    if tokens[start] == ",":
                        start += 1
                return bits, start + 1
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], start + 1
            name = name_of(token)
            if start + 1 < len(tokens) and tokens[start + 1] == "[":
                high = int(tokens[start + 2])
                if tokens[start + 3] == ":":
                    low = int(tokens[start + 4])
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 6
                return [f"{name}[{high}]"], start + 4
            if name in vectors:
                high, low = vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 1
            return [name], start + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
                continue
            if token in ("wire", "input", "output", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                name = name_of(tokens[position])
                if width:
                    vectors[name] = width
                if token in ("input", "output", "inout"):
                    bits = [name] if width is None else \
                        [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        self.ports[bit] = token
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = expression(position + 1)
                position += 1
                right, position = expression(position)
                position += 1
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            master = token
            name = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = expression(position + 3)
                    position += 1
                pins[pin] = list(reversed(bits))
            position += 2
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = [self.resolve(net) for net in pins[pin]]


def register_name(cell):
    """The register's name without the cell-type suffix that Yosys adds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def kind(master):
    if master.startswith(FLOP_PREFIXES):
        return "flop"
    if master.startswith(CLOCK_GATE_PREFIX):
        return "gate"
    if master.startswith(TIE_PREFIX):
        return "tie"
    if "ASAP7" in master:
        return "logic"
    return "macro"


# ---- Signatures ------------------------------------------------------------

class Signatures:
    """Structural signature of each net, as an integer, with the gates under it."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = self.intern(("const", current[-1]))
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                leaf = ("port", current) if netlist.ports.get(current) == "input" else ("undriven", current)
                self.memo[current] = self.intern(leaf)
                stack.pop()
                continue
            cell, pin, bit, _ = driver
            master = netlist.cells[cell][0]
            cell_kind = kind(master)
            if cell_kind == "flop":
                self.memo[current] = self.intern(("reg", netlist.names[cell], pin))
            elif cell_kind == "gate":
                self.memo[current] = self.intern(("gclk", cell))
            elif cell_kind == "tie":
                self.memo[current] = self.intern(("const", "1" if pin == "H" else "0"))
            elif cell_kind == "macro":
                self.memo[current] = self.intern(("macro", cell, pin, bit))
            else:
                inputs = [(input_pin, nets[0]) for input_pin, nets in sorted(netlist.cells[cell][1].items())
                          if input_pin not in OUTPUT_PINS]
                pending = [input_net for _, input_net in inputs if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                self.memo[current] = self.intern(
                    ("gate", master, pin, tuple((input_pin, self.memo[input_net]) for input_pin, input_net in inputs)))
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """(register, pin, net) of each timing endpoint that a cone ends on"""
    points = []
    for cell, (master, pins) in netlist.cells.items():
        cell_kind = kind(master)
        if cell_kind in ("flop", "gate", "macro"):
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for bit, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    name = netlist.names[cell] if cell_kind == "flop" else cell
                    points.append((name, label, net, cell))
    for port, direction in netlist.ports.items():
        if direction == "output":
            points.append(("port", port, port, None))
    return points


# ---- Simulation ------------------------------------------------------------

# Patterns in groups of different bias, so that wide AND and OR terms are
# exercised too: a fifth of them each at 1/2, 1/4, 3/4, 1/16 and 15/16.
WIDTH = 8192
GROUP = WIDTH // 5
MASK = (1 << WIDTH) - 1
GROUP_MASKS = [((1 << GROUP) - 1) << (index * GROUP) for index in range(4)]
GROUP_MASKS.append(MASK & ~sum(GROUP_MASKS))


def cell_functions(paths):
    """Python functions of each Liberty cell's outputs"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
                    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    body = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", body))
                    source = f"lambda {', '.join(names)}: ({body}) & MASK" if names else f"lambda: ({body}) & MASK"
                    functions[(cell, pin)] = (names, eval(source, {"MASK": MASK}))
    return functions


def leaf_value(key):
    """The same pseudo-random pattern for one leaf in both netlists"""
    generator = random.Random(repr(key))
    words = [generator.getrandbits(WIDTH) for _ in range(4)]
    first, second, third, fourth = words
    return ((first & GROUP_MASKS[0]) | (first & second & GROUP_MASKS[1]) | ((first | second) & GROUP_MASKS[2])
            | (first & second & third & fourth & GROUP_MASKS[3])
            | ((first | second | third | fourth) & GROUP_MASKS[4]))


class Simulation:
    """Values of the nets on all patterns; None where an unnamed register is under them"""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf_key(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("const", net[-1])
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net) if netlist.ports.get(net) == "input" else ("undriven", net)
        cell, pin, bit, _ = driver
        cell_kind = kind(netlist.cells[cell][0])
        if cell_kind == "flop":
            name = netlist.names[cell]
            return None if name is None else ("reg", name, pin)
        if cell_kind == "gate":
            return ("gclk", cell)
        if cell_kind == "tie":
            return ("const", "1" if pin == "H" else "0")
        if cell_kind == "macro":
            return ("macro", cell, pin, bit)
        return "logic"

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key != "logic":
                if key is None:
                    self.memo[current] = None
                elif key[0] == "const":
                    self.memo[current] = MASK if key[1] == "1" else 0
                else:
                    self.memo[current] = leaf_value(key)
                stack.pop()
                continue
            cell, pin, _, _ = netlist.drivers[current]
            master, pins = netlist.cells[cell]
            names, function = self.functions[(master, pin)]
            pending = [pins[name][0] for name in names if pins[name][0] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = [self.memo[pins[name][0]] for name in names]
            self.memo[current] = None if None in values else function(*values)
            stack.pop()
        return self.memo[net]


# ---- Anonymous registers ---------------------------------------------------

ANONYMOUS = re.compile(r"_\d+_")


def match_anonymous(old, new, table, functions):
    """Gives the registers that Yosys left unnamed their frozen names.

    Their numbers change with any edit, so they are told apart by the
    values of their D and the signature of their CLK. Those whose cone
    holds no unnamed register are matched first, and each round names the
    registers under the next ones.
    """
    sides = []
    for netlist in (old, new):
        anonymous = [cell for cell in netlist.names if ANONYMOUS.fullmatch(cell)]
        for cell in anonymous:
            netlist.names[cell] = None
        sides.append(set(anonymous))
    total = len(sides[0])
    while sides[0] or sides[1]:
        keys = []
        for netlist, anonymous in zip((old, new), sides):
            simulation = Simulation(netlist, functions)
            structure = Signatures(netlist, table)
            by_key = defaultdict(list)
            for cell in anonymous:
                pins = netlist.cells[cell][1]
                value = simulation.of(pins["D"][0])
                if value is not None:
                    by_key[(value, structure.of(pins["CLK"][0]))].append(cell)
            keys.append(by_key)
        matched = 0
        for key, old_cells in keys[0].items():
            new_cells = keys[1].get(key, [])
            if len(old_cells) == 1 and len(new_cells) == 1:
                old.names[old_cells[0]] = old_cells[0]
                new.names[new_cells[0]] = old_cells[0]
                sides[0].discard(old_cells[0])
                sides[1].discard(new_cells[0])
                matched += 1
        if matched == 0:
            break
    if sides[0] or sides[1]:
        raise SystemExit(f"find_cones: unnamed registers without a single match: "
                         f"{sorted(sides[0])[:5]} (frozen), {sorted(sides[1])[:5]} (patched)")
    print(f"find_cones: {total} unnamed registers matched by their cones")


# ---- Comparison ------------------------------------------------------------

def leaf_of(netlist, net):
    """How apply_patch.py finds a leaf net in the database"""
    if net.startswith("1'b"):
        return {"kind": "const", "value": int(net[-1])}
    driver = netlist.drivers.get(net)
    if driver is None:
        return {"kind": "port", "name": net}
    cell, pin, bit, width = driver
    cell_kind = kind(netlist.cells[cell][0])
    if cell_kind == "flop":
        return {"kind": "register", "name": cell, "register": netlist.names[cell], "pin": pin}
    if cell_kind == "gate":
        return {"kind": "clock_gate", "name": cell, "pin": pin}
    if cell_kind == "tie":
        return {"kind": "const", "value": 1 if pin == "H" else 0}
    return {"kind": "macro", "name": cell, "pin": pin if width == 1 else f"{pin}[{bit}]"}


def final_instances(path):
    """Instance names of the final netlist, without escapes"""
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description="Registers whose fan-in changed between two netlists")
    parser.add_argument("frozen", help="netlist of the frozen design (1_2_yosys.v)")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="final netlist of the frozen design (6_final.v)")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or patterns")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        raise SystemExit("find_cones: no Liberty file found")
    functions = cell_functions(paths)
    old = Netlist(arguments.frozen)
    new = Netlist(arguments.patched)
    for netlist in (old, new):
        for cell, (master, pins) in netlist.cells.items():
            if kind(master) == "logic":
                for pin in pins:
                    if pin in OUTPUT_PINS and (master, pin) not in functions:
                        raise SystemExit(f"find_cones: no Liberty function for {master}/{pin}")

    # One table for both, so that equal structures get equal numbers
    table = {}
    match_anonymous(old, new, table, functions)
    old_values = Simulation(old, functions)
    new_values = Simulation(new, functions)
    old_signatures = Signatures(old, table)
    new_signatures = Signatures(new, table)

    old_points = {(name, pin): (net, cell) for name, pin, net, cell in endpoints(old)}
    new_points = {(name, pin): (net, cell) for name, pin, net, cell in endpoints(new)}
    old_registers = set(old.names.values())

    changed, added = [], []
    for key, (net, cell) in sorted(new_points.items()):
        if key not in old_points:
            if key[0] not in old_registers and cell is not None and kind(new.cells[cell][0]) == "flop":
                added.append(key)
                continue
            raise SystemExit(f"find_cones: endpoint {key[0]}/{key[1]} has no match in the frozen netlist")
        if new_values.of(net) != old_values.of(old_points[key][0]):
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)
    if removed:
        raise SystemExit(f"find_cones: endpoints of the frozen netlist missing in the patched one: {removed[:10]}")

    # Cut points: frozen gates that the final netlist still holds, found by
    # the structure of their cones or else by their values. A value cut
    # needs at least 64 patterns of each polarity, because rare or constant
    # values of different functions can agree on every pattern.
    kept = final_instances(arguments.final)
    cuts, value_cuts = {}, {}
    for net, (cell, pin, _, _) in old.drivers.items():
        if kind(old.cells[cell][0]) == "logic" and cell in kept:
            leaf = {"kind": "driver", "name": cell, "pin": pin}
            cuts.setdefault(old_signatures.of(net), leaf)
            value = old_values.of(net)
            if value is not None and 64 <= bin(value).count("1") <= WIDTH - 64:
                value_cuts.setdefault(value, leaf)

    roots = []
    for name, pin in changed:
        net, cell = new_points[(name, pin)]
        roots.append({"register": name, "cell": cell, "pin": pin, "net": net})
    new_flops = {}
    for name, pin in added:
        net, cell = new_points[(name, pin)]
        master, pins = new.cells[cell]
        new_flops[cell] = {"name": cell, "register": name, "master": master,
                           "pins": {pin_name: nets[0] for pin_name, nets in pins.items()}}
        if pin != "CLK":
            roots.append({"register": name, "cell": cell, "pin": pin, "net": net})

    # Copy from each root down to leaves and cut points
    gates, leaves = {}, {}
    stack = [root["net"] for root in roots]
    while stack:
        net = stack.pop()
        if net in leaves:
            continue
        driver = new.drivers.get(net)
        if driver is None or kind(new.cells[driver[0]][0]) != "logic":
            leaves[net] = leaf_of(new, net)
            continue
        cut = cuts.get(new_signatures.of(net)) or value_cuts.get(new_values.of(net))
        if cut is not None:
            leaves[net] = cut
            continue
        cell = driver[0]
        if cell in gates:
            continue
        master, pins = new.cells[cell]
        gates[cell] = {"name": cell, "master": master, "pins": {pin: nets[0] for pin, nets in pins.items()}}
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append(nets[0])

    description = {
        "changed": roots,
        "new_flops": list(new_flops.values()),
        "gates": list(gates.values()),
        "leaves": leaves,
    }
    with open(arguments.out, "w") as handle:
        json.dump(description, handle, indent=1)

    print(f"find_cones: {len(new_points)} endpoints compared, {len(changed)} changed, "
          f"{len(new_flops)} new registers, {len(gates)} gates to copy, {len(leaves)} leaf nets "
          f"({sum(1 for leaf in leaves.values() if leaf['kind'] == 'driver')} at frozen gates)")
    for name, pin in changed:
        print(f"find_cones: changed {name}/{pin}")
    for flop in new_flops.values():
        print(f"find_cones: new register {flop['name']} ({flop['master']})")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
