# ----------------------------------------------------------------------------
# cell_census.py
# Cell counts by kind at each flow stage
# ----------------------------------------------------------------------------
# usage: openroad -python -exit -threads 2 tools/cell_census.py RESULTS_DIR

import os
import re
import sys

import odb

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_1_grt", "5_3_fillcell", "6_final"]

KINDS = [
    ("logic",     "Logic cells"),
    ("synthesis", "Synthesis buffers"),
    ("flop",      "Flip-flops"),
    ("gate",      "Clock gates"),
    ("tie",       "Tie cells"),
    ("clock",     "Clock buffers and inverters"),
    ("repair",    "Port and repair buffers"),
    ("hold",      "Hold buffers"),
]

# Buffers are told apart by the names that their tools give them. Yosys names
# its cells _N_, the resizer's hold repair holdN, the tree builder clkbuf_,
# clkload and delaybuf_, and the project's post_cts.tcl the other five.
SYNTHESIS_NAME = re.compile(r"_\d+_$")
HOLD_NAME = re.compile(r"hold\d+$")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload|delaybuf_|leafsplit_|gate_delay_|axil_clk_delay_|sram_clkbuf_|sram_clock_delay_)")

BUFFER_MASTER = re.compile(r"(BUF|HB\d)")
INVERTER_MASTER = re.compile(r"(INV|CKINV)")
FLOP_MASTER = re.compile(r"(SDF|DFF|DHL|DLL)")
PHYSICAL_MASTER = ("TAPCELL", "FILLER", "DECAP")


def kind_of(inst):
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    if master.isBlock():
        return "macro"
    if master_name.startswith(PHYSICAL_MASTER):
        return "physical"
    if master_name.startswith("ICG"):
        return "gate"
    if FLOP_MASTER.match(master_name):
        return "flop"
    if master_name.startswith("TIE"):
        return "tie"
    if not (BUFFER_MASTER.match(master_name) or INVERTER_MASTER.match(master_name)):
        return "logic"
    if HOLD_NAME.match(name):
        return "hold"
    if CLOCK_NAME.match(name):
        return "clock"
    if SYNTHESIS_NAME.match(name):
        return "synthesis" if BUFFER_MASTER.match(master_name) else "logic"
    return "repair"


def census(block):
    counts = {}
    for inst in block.getInsts():
        kind = kind_of(inst)
        counts[kind] = counts.get(kind, 0) + 1
    return counts


# ---- Hold buffers by path --------------------------------------------------

# Each hold buffer is traced through combinational cells to the pins that its
# path starts and ends on. A buffer that feeds a scan input counts as scan
# even if it also feeds data, because the shift path is the one it fixes.
HOLD_PATHS = [
    ("scan",  "Scan input (SI) of the next flop in a chain"),
    ("sram",  "SRAM inputs"),
    ("port",  "Register data inputs, from input ports"),
    ("axil",  "Register data inputs, from axil_clk registers"),
    ("clk",   "Register data inputs, from clk registers"),
    ("other", "Other"),
]
TRACE_LIMIT = 300
clock_roots = {}


def is_stop(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("ICG", "TIE")) or FLOP_MASTER.match(master.getName())


def clock_root(net):
    visited = []
    root = "unknown"
    while True:
        if net.getName() in clock_roots:
            root = clock_roots[net.getName()]
            break
        visited.append(net.getName())
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        driver = net.getFirstOutput()
        if driver is None:
            break
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.getMTerm().getName() in ("A", "CLK") and iterm.getNet()]
        if not inputs:
            break
        net = inputs[0].getNet()
    for name in visited:
        clock_roots[name] = root
    return root


def ends_of(start):
    ends = set()
    seen = {start.getId()}
    queue = [start]
    while queue and len(seen) < TRACE_LIMIT:
        inst = queue.pop()
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for iterm in output.getNet().getITerms():
                load = iterm.getInst()
                if not iterm.isInputSignal() or load.getId() in seen:
                    continue
                if load.getMaster().isBlock():
                    ends.add("sram")
                elif FLOP_MASTER.match(load.getMaster().getName()):
                    ends.add("scan" if iterm.getMTerm().getName() == "SI" else "data")
                elif not is_stop(load):
                    seen.add(load.getId())
                    queue.append(load)
    return ends


def starts_of(start):
    starts = set()
    seen = {start.getId()}
    queue = [start]
    while queue and len(seen) < TRACE_LIMIT:
        inst = queue.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None:
                continue
            driver = net.getFirstOutput()
            if driver is None:
                if net.getBTerms():
                    starts.add("port")
                continue
            source = driver.getInst()
            if source.getId() in seen:
                continue
            if FLOP_MASTER.match(source.getMaster().getName()):
                starts.add(clock_root(source.findITerm("CLK").getNet()))
            elif source.getMaster().isBlock():
                starts.add("clk")
            elif not is_stop(source):
                seen.add(source.getId())
                queue.append(source)
    return starts


def hold_path(inst):
    ends = ends_of(inst)
    if "scan" in ends:
        return "scan"
    if "data" not in ends:
        return "sram" if "sram" in ends else "other"
    starts = starts_of(inst)
    if "port" in starts:
        return "port"
    if "axil_clk" in starts:
        return "axil"
    return "clk" if starts else "other"


def hold_census(block):
    counts = {}
    for inst in block.getInsts():
        if kind_of(inst) == "hold":
            path = hold_path(inst)
            counts[path] = counts.get(path, 0) + 1
    return counts


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"cell_census: {path} holds no design")
    return database


if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit -threads 2 tools/cell_census.py RESULTS_DIR")
results = sys.argv[1]

paths = [os.path.join(results, stage + ".odb") for stage in STAGES]
missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    sys.exit("cell_census: missing or empty database " + ", ".join(missing))

columns = []
hold_paths = {}
for path in paths:
    database = read(path)
    block = database.getChip().getBlock()
    columns.append(census(block))
    if path == paths[-1]:
        hold_paths = hold_census(block)
    odb.dbDatabase.destroy(database)

# ---- Table -----------------------------------------------------------------

label_width = max(len(label) for _, label in KINDS) + 2
column_width = max(len(stage) for stage in STAGES) + 2


def row(label, values):
    return label.ljust(label_width) + "".join(f"{value:,}".rjust(column_width) for value in values)


print(" " * label_width + "".join(stage.rjust(column_width) for stage in STAGES))
for kind, label in KINDS:
    print(row(label, [counts.get(kind, 0) for counts in columns]))
standard = [sum(counts.get(kind, 0) for kind, _ in KINDS) for counts in columns]
print(row("Standard cells", standard))
print(row("SRAM macros", [counts.get("macro", 0) for counts in columns]))
print(row("Tap, fill and decap", [counts.get("physical", 0) for counts in columns]))

print()
print(f"Hold buffers in {STAGES[-1]}, by path")
path_width = max(len(label) for _, label in HOLD_PATHS) + 2
for path, label in HOLD_PATHS:
    print(label.ljust(path_width) + f"{hold_paths.get(path, 0):,}".rjust(8))
print("Total".ljust(path_width) + f"{sum(hold_paths.values()):,}".rjust(8))
