#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_models.py
# Zero-delay Verilog models of the cells a netlist uses
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
DEFAULT_LIBS = [
    path
    for vt in ("LVT", "SLVT")
    for kind in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
    for path in sorted(glob.glob(os.path.join(PLATFORM_LIBS, f"asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*")))
] + [
    os.path.join(PLATFORM_LIBS, "fakeregfile_128x64.lib"),
    os.path.join(PLATFORM_LIBS, "fakeram_256x128.lib"),
]


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?:
        \((?P<args>[^)]*)\)\s*(?:(?P<open>\{)|;?)
      | :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(?:;|\n|$)
      )
    )""", re.X | re.S)


# Some kit cells leave out the semicolon after a simple attribute, so a line
# end closes one too.
def parse_group(text, kind, args):
    top = Group(kind, args)
    stack = [top]
    position = 0
    while stack:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty in {args} near: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group("close"):
            stack.pop()
            continue
        name = match.group("name")
        if match.group("value") is not None:
            stack[-1].attributes[name] = match.group("value").strip().strip('"')
        elif match.group("open"):
            group = Group(name, [arg.strip().strip('"') for arg in match.group("args").split(",")])
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes.setdefault(name, match.group("args").strip())
    if text[position:].strip():
        raise ValueError(f"unbalanced braces in {args}")
    return top


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def block_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise ValueError("unbalanced braces")


def read_cells(paths, wanted):
    """Returns {cell name: (cell group, bus widths of its library)}."""
    cells = {}
    for path in paths:
        text = read_text(path)
        widths = {}
        for bus_type in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", bus_type.group(2)))
            widths[bus_type.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for header in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, header.end() - 1)
            body = text[header.end():end]
            cells[name] = (parse_group(body, "cell", [name]), widths)
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

# Precedence follows OpenSTA: '+' and '|' lowest, then '*', '&' and plain
# juxtaposition, then '^', then '!' and the postfix "'".
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def expression_to_verilog(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_factor(token):
        return token is not None and (token in "(!" or token[0].isalnum() or token[0] == "_")

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in names:
            result = token
        else:
            raise ValueError(f"function {text!r} uses {token}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return result


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def port_declarations(cell, widths):
    ports = []
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        direction = group.value("direction")
        if direction not in ("input", "output", "inout"):
            continue
        vector = ""
        if group.kind == "bus":
            high, low = widths[group.value("bus_type")]
            vector = f"[{high}:{low}] "
        ports.append((group.args[0], direction, vector, group))
    return ports


def clock_gate_model(cell, ports, lines):
    style = cell.value("clock_gating_integrated_cell")
    pins = {}
    for name, _, _, group in ports:
        for role in ("clock", "enable", "test", "out"):
            if group.value(f"clock_gate_{role}_pin") == "true":
                pins[role] = name
    if not style.startswith("latch_posedge") or "clock" not in pins or "out" not in pins:
        raise ValueError(f"{cell.args[0]}: clock gate style {style} is not modelled")
    enable = pins["enable"]
    if "test" in pins:
        enable = f"{pins['enable']} | {pins['test']}"
    lines += [
        "  reg enable_latched;",
        f"  always_latch if (!{pins['clock']}) enable_latched = {enable};",
        f"  assign {pins['out']} = {pins['clock']} & enable_latched;",
    ]


def storage_model(cell, names, lines):
    for group in cell.find("ff") + cell.find("latch"):
        state, inverted = group.args[0], group.args[1]
        names.update((state, inverted))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverted} = ~{state};")

        if group.kind == "ff":
            clock = group.value("clocked_on").strip()
            if re.fullmatch(r"\w+", clock):
                events = [f"posedge {clock}"]
            elif re.fullmatch(r"!\s*\w+", clock):
                events = [f"negedge {clock[1:].strip()}"]
            else:
                events = [f"posedge clocked_on_{state}"]
                lines.append(f"  wire clocked_on_{state} = {expression_to_verilog(clock, names)};")
            update = f"{state} <= {expression_to_verilog(group.value('next_state'), names)};"
        else:
            enable = expression_to_verilog(group.value("enable"), names)
            update = f"if ({enable}) {state} = {expression_to_verilog(group.value('data_in'), names)};"

        assignment = "<=" if group.kind == "ff" else "="
        branches = ""
        for kind, level in (("clear", "1'b0"), ("preset", "1'b1")):
            condition = group.value(kind)
            if condition:
                wire = f"{kind}_{state}"
                lines.append(f"  wire {wire} = {expression_to_verilog(condition, names)};")
                branches += f"if ({wire}) {state} {assignment} {level}; else "
                if group.kind == "ff":
                    events.append(f"posedge {wire}")

        process = f"always @({' or '.join(events)})" if group.kind == "ff" else "always_latch"
        lines.append(f"  {process} {branches}{update}")


def cell_model(name, cell, widths):
    ports = port_declarations(cell, widths)
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {vector}{port}" for port, direction, vector, _ in ports))
    lines.append(");")

    if cell.value("clock_gating_integrated_cell"):
        clock_gate_model(cell, ports, lines)
        lines.append("endmodule\n")
        return "\n".join(lines)

    names = {port for port, _, _, _ in ports}
    storage_model(cell, names, lines)
    described = cell.find("ff") or cell.find("latch") or any(group.value("function") for _, _, _, group in ports)
    for port, direction, vector, group in ports:
        if direction == "input":
            continue
        function = group.value("function")
        # Macros have no output function, so their outputs are held at 0.
        if function is None and not described:
            lines.append(f"  assign {port} = '0;")
            continue
        if function is None:
            raise ValueError(f"{name}: output {port} has no function")
        value = expression_to_verilog(function, names)
        disable = group.value("three_state")
        if disable:
            value = f"({expression_to_verilog(disable, names)}) ? 1'bz : {value}"
        lines.append(f"  assign {port} = {value};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def instantiated_masters(netlist):
    with open(netlist) as stream:
        text = stream.read()
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, flags=re.M))
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    return masters - defined - {"module", "input", "output", "inout", "wire", "assign"}


def write_models(netlist, path, libs=None):
    wanted = instantiated_masters(netlist)
    cells = read_cells(libs or DEFAULT_LIBS, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing)}")
    with open(path, "w") as stream:
        stream.write(f"// Zero-delay models of {len(cells)} cells, generated from Liberty\n\n")
        for name in sorted(cells):
            cell, widths = cells[name]
            stream.write(cell_model(name, cell, widths) + "\n")
    return len(cells)


def main():
    parser = argparse.ArgumentParser(description="Writes zero-delay Verilog models of the cells instantiated in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", help="Liberty file (default: the platform's SS libraries)")
    arguments = parser.parse_args()

    try:
        count = write_models(arguments.netlist, arguments.out, arguments.lib)
    except ValueError as error:
        sys.exit(f"liberty_models: {error}")
    print(f"liberty_models: {count} cells written to {arguments.out}")


if __name__ == "__main__":
    main()
