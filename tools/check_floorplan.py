# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, scan and M7 targets on a database
# ----------------------------------------------------------------------------

import argparse
import bisect
import json
import os
import re
import subprocess
import sys

import odb

# Outline fixed at RTL freeze, where the frozen RTL gave 53.06% utilization
# at the floorplan (runs/05). Later RTL is placed in the same outline, so
# its utilization is a figure, not a target.
FROZEN_DIE_UM    = (0.0, 0.0, 187.424, 116.64)
FROZEN_CORE_UM   = (2.16, 2.16, 185.22, 114.48)
ASPECT           = 1.6
ASPECT_BAND      = 0.02
HALO_UM          = 2.0
CHAINS           = 8
TOP_SIGNAL_LAYER = "M7"

# Macro, master, edge it is flush with
MACROS = {
    "u_ref_bank0": ("fakeregfile_128x64", "north"),
    "u_ref_bank1": ("fakeregfile_128x64", "north"),
    "u_obs_bank0": ("fakeregfile_128x64", "south"),
    "u_obs_bank1": ("fakeregfile_128x64", "south"),
    "u_avg_even":  ("fakeram_256x128",    "south"),
    "u_avg_odd":   ("fakeram_256x128",    "south"),
}

# Bank pairs facing one channel, west bank first
PAIRS = [
    ("u_ref_bank0", "u_ref_bank1"),
    ("u_obs_bank0", "u_obs_bank1"),
    ("u_avg_even",  "u_avg_odd"),
]

# Port pattern, edge, stretch of the edge
PIN_SIDES = [
    (r"ref_",                                  "west",  "north half"),
    (r"obs_",                                  "west",  "south half"),
    (r"coef_",                                 "east",  None),
    (r"s_axil_",                               "north", None),
    (r"(clk|axil_clk|rst_n|axil_rst_n)$",      "north", "centre"),
    (r"scan_",                                 "south", None),
]

# Hooks the flow must source, and the variables that may carry each
HOOKS = {
    "scan_swap.tcl":      ("PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL"),
    "floorplan.tcl":      ("FOOTPRINT_TCL",),
    "pdn.tcl":            ("PDN_TCL",),
    "m7_reservation.tcl": ("POST_PDN_TCL",),
    "scan_stitch.tcl":    ("POST_GLOBAL_PLACE_TCL",),
}

failures = 0


def report(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"cannot read {path}")
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_defaults(path):
    """Plain assignments of a platform configuration."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_settings(path, names):
    """Variables of a design configuration as make evaluates them."""
    rules = "print-%:\n\t@echo '$*=$($*)'\n"
    run = subprocess.run(["make", "-s", "-f", os.path.abspath(path), "-f", "-"] + [f"print-{name}" for name in names],
                         input=rules, capture_output=True, text=True, cwd=os.path.dirname(os.path.abspath(path)))
    if run.returncode != 0:
        raise SystemExit(f"cannot evaluate {path}: {run.stderr.strip()}")
    return dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def source_port(net):
    """Input port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif len(signal_inputs(inst)) == 1:
            net = signal_inputs(inst)[0].getNet()
        else:
            return None
    return None


def scan_loads(net, inverted=False, depth=0):
    """SI pins and scan_out ports fed by a net, through buffers and inverters."""
    found = []
    if net is None or depth > 16:
        return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append((bterm, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append((inst, inverted))
        elif len(signal_inputs(inst)) == 1 and not master.startswith(("SDF", "DFF", "ICG")):
            outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
            if len(outputs) == 1:
                found += scan_loads(outputs[0].getNet(), inverted ^ master.startswith("INV"), depth + 1)
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_frozen_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    found = [tuple(round(microns(block, value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
             for box in (die, core)]
    report("outline", found == [FROZEN_DIE_UM, FROZEN_CORE_UM],
           f"die {found[0]} and core {found[1]} um (fixed at RTL freeze: {FROZEN_DIE_UM} and {FROZEN_CORE_UM})")


def check_outline(floorplan):
    core = floorplan.getCoreArea()
    die = floorplan.getDieArea()
    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    print(f"INFO  {'utilization':<16} {utilization:.2f}% at the floorplan, in the outline fixed at RTL freeze")

    aspect = core.dx() / core.dy()
    report("aspect", abs(aspect / ASPECT - 1) <= ASPECT_BAND,
           f"core {microns(floorplan, core.dx()):.3f} x {microns(floorplan, core.dy()):.3f} um, "
           f"{aspect:.3f}:1 east-west (target {ASPECT})")

    dbu = floorplan.getDbUnitsPerMicron()
    steps = (die.dx() - round(0.032 * dbu)) / round(0.192 * dbu)
    report("die width", steps == int(steps),
           f"{microns(floorplan, die.dx()):.3f} um = 0.032 + 0.192 x {steps:g}")


def find_macros(block):
    found = {}
    for key, (master_name, _) in MACROS.items():
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().getName() == master_name and key in inst.getName()]
        found[key] = matches[0] if len(matches) == 1 else None
        if len(matches) != 1:
            report("macro", False, f"{len(matches)} instances of {master_name} named *{key}*")
    return found


def check_macros(block, macros):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else 1
    for key, inst in macros.items():
        if inst is None:
            continue
        box = inst.getBBox()
        edge = MACROS[key][1]
        flush = {"north": box.yMax() == core.yMax(), "south": box.yMin() == core.yMin()}[edge]
        on_grid = (box.xMin() - core.xMin()) % site == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report("macro", inst.getOrient() in ("R0", "MY") and flush and on_grid and fixed,
               f"{key} {inst.getOrient()} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}), "
               f"{'flush with' if flush else 'off'} the {edge} edge, "
               f"{'on' if on_grid else 'off'} the site grid, {inst.getPlacementStatus()}")

    for west, east in PAIRS:
        if macros[west] is None or macros[east] is None:
            continue
        facing = (macros[west].getOrient() == "MY" and macros[east].getOrient() == "R0"
                  and macros[west].getBBox().xMax() < macros[east].getBBox().xMin())
        channel = microns(block, macros[east].getBBox().xMin() - macros[west].getBBox().xMax())
        report("macro pair", facing, f"{west} and {east} pins face a {channel:.2f} um channel")


def check_halos(block, macros):
    core = block.getCoreArea()
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    rings = []
    for key, inst in macros.items():
        if inst is None:
            continue
        box = inst.getBBox()
        ring = (max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
        covered = any(b.xMin() <= ring[0] and b.yMin() <= ring[1] and b.xMax() >= ring[2] and b.yMax() >= ring[3]
                      for b in hard)
        report("halo", covered, f"{key} has a {HALO_UM:g} um placement blockage" if covered
               else f"{key} has no {HALO_UM:g} um placement blockage")
        rings.append((key, ring))

    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for key, ring in rings:
            if box.xMin() < ring[2] and box.xMax() > ring[0] and box.yMin() < ring[3] and box.yMax() > ring[1]:
                intruders.setdefault(key, []).append(inst.getName())
    report("keep-out", not intruders,
           "no standard cell inside a halo" if not intruders
           else "; ".join(f"{key}: {len(names)} cells, e.g. {names[0]}" for key, names in intruders.items()))


def check_pins(block, horizontal, vertical):
    die = block.getDieArea()
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if rule is None or not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
            misplaced.append(f"{name} unplaced or without a side")
            continue
        box = boxes[0]
        side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        expected_layer = horizontal if side in ("west", "east") else vertical
        if side != rule[1]:
            misplaced.append(f"{name} on the {side} edge")
        elif layer != expected_layer:
            misplaced.append(f"{name} on {layer}")
        elif rule[2] == "north half" and y < middle or rule[2] == "south half" and y > middle:
            misplaced.append(f"{name} outside the {rule[2]}")
        elif rule[2] == "centre" and abs(x - (die.xMin() + die.xMax()) / 2) > 0.1 * die.dx():
            misplaced.append(f"{name} away from the centre")
    report("pins", not misplaced,
           f"{count} ports on their edges ({horizontal} west and east, {vertical} north and south)" if not misplaced
           else f"{len(misplaced)} of {count} ports misplaced: " + ", ".join(misplaced[:8]))


def check_settings(settings):
    layer = settings.get("MAX_ROUTING_LAYER")
    report("routing layers", layer == TOP_SIGNAL_LAYER,
           f"MAX_ROUTING_LAYER = {layer} (target {TOP_SIGNAL_LAYER})")
    missing = [f"{script} ({' or '.join(names)})" for script, names in HOOKS.items()
               if not any(os.path.basename(settings.get(name, "").strip()) == script for name in names)]
    report("hooks", not missing, "floorplan, grid, reservation and scan hooks wired" if not missing
           else "not wired: " + ", ".join(missing))


def block_shapes(block, layer):
    """Name and x extent of every shape of the block on a layer."""
    shapes = []

    def keep(name, box, offset=0):
        if box.getTechLayer() == layer:
            shapes.append((name, box.xMin() + offset, box.xMax() + offset))

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                for part in (box.getViaBoxes([]) if box.isVia() else [box]):
                    keep(net.getName(), part)
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        via = shape.shape.getTechVia() or shape.shape.getVia()
                        for part in via.getBoxes():
                            keep(net.getName(), part, shape.shape.getViaXY()[0])
                    else:
                        keep(net.getName(), shape.shape)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                keep(bterm.getName(), box)
    return shapes


def check_signal_layers(block, tech):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    above = [layer for layer in tech.getLayers() if layer.getRoutingLevel() > top]
    offenders = []
    for layer in above:
        offenders += [name for name, _, _ in block_shapes(block, layer)
                      if block.findNet(name) is None or block.findNet(name).getSigType() not in ("POWER", "GROUND")]
    report("signal layers", not offenders,
           f"no signal wire or pin above {TOP_SIGNAL_LAYER}" if not offenders
           else f"{len(offenders)} signal shapes above {TOP_SIGNAL_LAYER}, e.g. {offenders[0]}")


def check_reservation(block, tech):
    layer = tech.findLayer("M7")
    die = block.getDieArea()
    grid = block.findTrackGrid(layer)
    if grid is None:
        report("M7 reservation", False, "no M7 track grid")
        return
    tracks = grid.getGridX()
    reserved = tracks[0::3]
    half = layer.getWidth() // 2
    symmetric = (len(tracks) - 1) % 3 == 0 and tracks[0] - die.xMin() == die.xMax() - tracks[-1]
    report("M7 mirror", symmetric,
           f"last M7 track {len(tracks) - 1} at {microns(block, die.xMax() - tracks[-1]):.3f} um "
           f"from the east edge, as track 0 from the west")

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            blocked.add((box.xMin() + box.xMax()) // 2)
    unblocked = [x for x in reserved if x not in blocked]
    report("M7 obstructions", not unblocked,
           f"{len(reserved)} of {len(tracks)} M7 tracks blocked over the die height" if not unblocked
           else f"{len(unblocked)} reserved tracks without an obstruction, first at x = {microns(block, unblocked[0]):.3f}")

    conflicts = []
    shapes = block_shapes(block, layer)
    for name, x_low, x_high in shapes:
        first = bisect.bisect_left(reserved, x_low - half + 1)
        if first < len(reserved) and reserved[first] - half < x_high:
            conflicts.append(f"{name} at x = {microns(block, x_low):.3f}")
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if any(obstruction.getTechLayer() == layer for obstruction in master.getObstructions()):
            conflicts.append(f"{inst.getName()} obstruction")
    report("M7 tracks", not conflicts,
           f"{len(shapes)} M7 shapes, none on a reserved track" if not conflicts
           else f"{len(conflicts)} shapes on reserved tracks, e.g. " + ", ".join(conflicts[:4]))


def check_abstract(block, tech, path):
    """M7 shapes of the LEF abstract against the reserved tracks."""
    layer = tech.findLayer("M7")
    reserved = block.findTrackGrid(layer).getGridX()[0::3]
    half = layer.getWidth() // 2
    dbu = block.getDbUnitsPerMicron()
    current = None
    conflicts = 0
    shapes = 0
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == "M7":
                x_low, x_high = sorted(round(float(word) * dbu) for word in (words[1], words[3]))
                shapes += 1
                first = bisect.bisect_left(reserved, x_low - half + 1)
                if first < len(reserved) and reserved[first] - half < x_high:
                    conflicts += 1
    report("M7 abstract", conflicts == 0,
           f"{shapes} M7 rectangles in {os.path.basename(path)}, {conflicts} on reserved tracks")


def check_chains(block, chain_file):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report("scan flops", not plain and len(scan_flops) > 0,
           f"{len(scan_flops)} SDFH flops, no plain flop" if not plain
           else f"{len(plain)} flops without scan, e.g. {plain[0]}")

    off_enable = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith(("SDFH", "ICG"))
                  and source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    report("scan enable", not off_enable, "every SE of a scan flop and clock gate on scan_en" if not off_enable
           else f"{len(off_enable)} SE pins off scan_en, e.g. {off_enable[0]}")

    traced = []
    visited = set()
    problems = []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        order = []
        inversions = 0
        net = scan_in.getNet()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {index} forks or breaks after {len(order)} flops ({len(loads)} scan loads)")
                break
            load, inverted = loads[0]
            inversions += inverted
            if isinstance(load, odb.dbBTerm):
                if load.getName() != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {load.getName()}")
                break
            if load.getName() in visited:
                problems.append(f"chain {index} reaches {load.getName()} twice")
                break
            visited.add(load.getName())
            order.append(load)
            net = load.findITerm("QN").getNet()
        traced.append((index, order, inversions))

    for index, order, _ in traced:
        clocks = {source_port(inst.findITerm("CLK").getNet()) for inst in order}
        if len(clocks) != 1 or not clocks <= {"clk", "axil_clk"}:
            problems.append(f"chain {index} clocked by {sorted(map(str, clocks))}")
        if order and source_port(order[-1].findITerm("D").getNet()) in ("rst_n", "axil_rst_n"):
            problems.append(f"chain {index} ends on reset synchronizer stage {order[-1].getName()}")
    unchained = len(scan_flops) - len(visited)
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    lengths = ", ".join(f"{len(order)}" for _, order, _ in traced)
    report("scan chains", not problems, f"{len(traced)} chains of {lengths} flops, one clock each, "
           f"covering all {len(scan_flops)} flops" if not problems else "; ".join(problems[:6]))

    if chain_file is None or not os.path.exists(chain_file):
        report("chain file", False, f"no chain description at {chain_file}")
        return
    with open(chain_file) as stream:
        described = json.load(stream)["chains"]
    mismatched = []
    for index, order, inversions in traced:
        entry = next((chain for chain in described if chain["index"] == index), None)
        names = [inst.getName().replace("\\", "") for inst in order]
        inverted = (len(order) + inversions) % 2 == 1
        if entry is None or entry["flops"] != names or entry["output_inverted"] != inverted:
            mismatched.append(str(index))
    report("chain file", not mismatched, f"{os.path.basename(chain_file)} matches the netlist" if not mismatched
           else f"chains {', '.join(mismatched)} differ from {chain_file}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Holds a placed imdc database to its floorplan and scan targets.")
    parser.add_argument("database", help="placed (or routed) .odb")
    parser.add_argument("--floorplan", help="floorplan .odb for the utilization (default: 2_floorplan.odb beside it)")
    parser.add_argument("--chains", help="chain description (default: scan_chains.json beside it)")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"), help="flow settings")
    parser.add_argument("--abstract", help="LEF abstract whose M7 shapes are held to the reservation")
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.database))
    floorplan_path = arguments.floorplan or os.path.join(folder, "2_floorplan.odb")
    chain_file = arguments.chains or os.path.join(folder, "scan_chains.json")

    database, block = load(arguments.database)
    tech = database.getTech()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "config.mk")
    if os.path.exists(arguments.config):
        settings = read_defaults(platform) if os.path.exists(platform) else {}
        names = ["MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"] + [name for names in HOOKS.values() for name in names]
        settings.update({name: value for name, value in read_settings(arguments.config, names).items() if value.strip()})
        check_settings(settings)
    else:
        settings = {}
        report("settings", False, f"no flow settings at {arguments.config}")

    check_frozen_outline(block)
    if os.path.exists(floorplan_path):
        check_outline(load(floorplan_path)[1])
    else:
        report("floorplan", False, f"no floorplan database at {floorplan_path}")

    macros = find_macros(block)
    check_macros(block, macros)
    check_halos(block, macros)
    check_pins(block, settings.get("IO_PLACER_H", "M4"), settings.get("IO_PLACER_V", "M5"))
    check_signal_layers(block, tech)
    check_reservation(block, tech)
    if arguments.abstract:
        check_abstract(block, tech, arguments.abstract)
    check_chains(block, chain_file)

    print(f"{failures} checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


main()
