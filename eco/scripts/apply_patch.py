# ----------------------------------------------------------------------------
# apply_patch.py
# Functional patch copied into the final database
# ----------------------------------------------------------------------------
# usage: openroad -no_splash -python -exit eco/scripts/apply_patch.py
#          START.odb START_CHAINS.json PATCH.json RESULTS_DIR
#
# Writes 6_0_patch.odb, scan_chains.json, 6_0_patch.json (new cells, touched
# nets, figures) into RESULTS_DIR. The start database is read, never written.

import json
import os
import re
import sys
import time

import odb

PREFIX = "eco1_"
CLEARANCE_UM = 2.0


def fail(message):
    print(f"apply_patch: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(cell))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    if len(sys.argv) != 5:
        fail("usage: apply_patch.py START.odb START_CHAINS.json PATCH.json RESULTS_DIR")
    start_path, chains_path, patch_path, results = sys.argv[1:]
    started = time.time()

    db = odb.dbDatabase.create()
    odb.read_db(db, start_path)
    block = db.getChip().getBlock()
    with open(patch_path) as handle:
        patch = json.load(handle)
    with open(chains_path) as handle:
        chains = json.load(handle)

    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    registers = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            registers[register_name(inst.getName())] = inst
    cells_before = len(instances)

    touched = set()
    created_nets = {}
    created_insts = []
    net_count = [0]

    def new_net(label):
        net_count[0] += 1
        net = odb.dbNet_create(block, f"{PREFIX}net_{net_count[0]}")
        if net is None:
            fail(f"cannot create a net for {label}")
        touched.add(net.getName())
        return net

    def connect(iterm, net):
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
            iterm.disconnect()
        iterm.connect(net)
        touched.add(net.getName())

    # ---- Leaves --------------------------------------------------------------

    # A leaf is a net of the start database: a register output, a port after
    # its input buffer, a macro output, the output of a frozen gate that
    # find_cones.py matched, or a tie cell made for a constant.
    new_flop_names = {plain(flop["name"]) for flop in patch["new_flops"]}
    ties = {}

    def leaf_net(netlist_net):
        leaf = patch["leaves"][netlist_net]
        if leaf["kind"] == "register":
            if plain(leaf["name"]) in new_flop_names:
                return None
            inst = registers.get(leaf["register"])
            if inst is None:
                fail(f"register {leaf['register']} is not in the start database")
            net = inst.findITerm(leaf["pin"]).getNet()
            if net is None:
                net = new_net(leaf["register"])
                inst.findITerm(leaf["pin"]).connect(net)
            return net
        if leaf["kind"] == "port":
            bterm = block.findBTerm(leaf["name"])
            if bterm is None or bterm.getNet() is None:
                fail(f"port {leaf['name']} is not in the start database")
            net = bterm.getNet()
            loads = loads_of(net)
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
                net = loads[0].getInst().findITerm("Y").getNet()
            return net
        if leaf["kind"] == "macro":
            inst = instances.get(plain(leaf["name"]))
            if inst is None:
                fail(f"macro {leaf['name']} is not in the start database")
            iterm = inst.findITerm(leaf["pin"])
            if iterm is None or iterm.getNet() is None:
                fail(f"macro pin {leaf['name']}/{leaf['pin']} has no net")
            return iterm.getNet()
        if leaf["kind"] == "driver":
            inst = instances.get(plain(leaf["name"]))
            if inst is None:
                fail(f"gate {leaf['name']} is not in the start database")
            iterm = inst.findITerm(leaf["pin"])
            if iterm is None or iterm.getNet() is None:
                fail(f"gate pin {leaf['name']}/{leaf['pin']} has no net")
            return iterm.getNet()
        if leaf["kind"] == "clock_gate":
            inst = instances.get(plain(leaf["name"]))
            if inst is None:
                fail(f"clock gate {leaf['name']} is not in the start database")
            return inst.findITerm(leaf["pin"]).getNet()
        if leaf["kind"] == "const":
            value = leaf["value"]
            if value not in ties:
                master = db.findMaster("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L")
                tie = odb.dbInst_create(block, master, f"{PREFIX}tie_{value}")
                created_insts.append(tie)
                net = new_net(f"constant {value}")
                tie.findITerm("H" if value else "L").connect(net)
                ties[value] = net
            return ties[value]
        fail(f"unknown leaf kind {leaf['kind']}")

    # ---- New cells -----------------------------------------------------------

    # Every output net of the copied cone gets a new net; every input that no
    # copied gate drives is a leaf.
    def net_for(netlist_net):
        if netlist_net in created_nets:
            return created_nets[netlist_net]
        if netlist_net in patch["leaves"]:
            net = leaf_net(netlist_net)
            if net is not None:
                created_nets[netlist_net] = net
                touched.add(net.getName())
                return net
        net = new_net(netlist_net)
        created_nets[netlist_net] = net
        return net

    # Flops become their scan twins, as scan_swap.tcl makes them.
    new_flops = {}
    for flop in patch["new_flops"]:
        match = re.fullmatch(r"DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)", flop["master"])
        if match is None:
            fail(f"new register {flop['name']} is a {flop['master']}, which has no scan twin")
        master = db.findMaster("SDFH" + match.group(1))
        inst = odb.dbInst_create(block, master, plain(flop["name"]))
        if inst is None:
            fail(f"cannot create {flop['name']}")
        created_insts.append(inst)
        new_flops[flop["register"]] = (inst, flop)
        registers[flop["register"]] = inst
    for flop in patch["new_flops"]:
        inst = registers[flop["register"]]
        for pin, netlist_net in flop["pins"].items():
            if pin == "CLK":
                continue
            inst.findITerm(pin).connect(net_for(netlist_net))
    for leaf_name, leaf in patch["leaves"].items():
        if leaf["kind"] == "register" and plain(leaf["name"]) in new_flop_names and leaf_name not in created_nets:
            inst = registers[leaf["register"]]
            net = inst.findITerm(leaf["pin"]).getNet()
            if net is None:
                net = new_net(leaf["register"])
                inst.findITerm(leaf["pin"]).connect(net)
            created_nets[leaf_name] = net

    gates = []
    for gate in patch["gates"]:
        master = db.findMaster(gate["master"])
        if master is None:
            fail(f"no master {gate['master']}")
        name = PREFIX + plain(gate["name"]).strip("_$\\").replace("$", "_")
        inst = odb.dbInst_create(block, master, name)
        if inst is None:
            fail(f"cannot create {name}")
        created_insts.append(inst)
        gates.append(inst)
        for pin, netlist_net in gate["pins"].items():
            inst.findITerm(pin).connect(net_for(netlist_net))

    # ---- Changed registers ---------------------------------------------------

    old_nets = []
    rewired = []
    for root in patch["changed"]:
        if root["register"] in new_flops:
            continue
        inst = registers.get(root["register"]) or instances.get(plain(root["cell"]))
        if inst is None:
            fail(f"changed register {root['register']} is not in the start database")
        iterm = inst.findITerm(root["pin"])
        if iterm is None:
            fail(f"{root['register']} has no pin {root['pin']}")
        if iterm.getNet() is not None:
            old_nets.append(iterm.getNet())
        connect(iterm, net_for(root["net"]))
        rewired.append(f"{plain(inst.getName())}/{root['pin']}")

    # ---- Sweep ---------------------------------------------------------------

    # Gates of the old cones that drive nothing any more go, back to the
    # registers; a net left without a pin goes with them.
    removed = []
    destroyed_nets = set()
    work = list(old_nets)
    while work:
        net = work.pop()
        if net.getName() in destroyed_nets:
            continue
        if loads_of(net) or net.getBTerms():
            continue
        driver = driver_of(net)
        if driver is not None:
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(("SDFH", "ICG")) or master.isFiller():
                continue
            if any(iterm.getNet() is not None and iterm.getNet() != net and loads_of(iterm.getNet())
                   for iterm in inst.getITerms() if iterm.isOutputSignal()):
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial()]
            removed.append((plain(inst.getName()), master.getName()))
            odb.dbInst_destroy(inst)
            for input_net in inputs:
                touched.add(input_net.getName())
                work.append(input_net)
        if not net.getITerms() and not net.getBTerms():
            destroyed_nets.add(net.getName())
            touched.discard(net.getName())
            odb.dbNet_destroy(net)

    # ---- Placement -----------------------------------------------------------

    # Each new cell starts at the mean of the placed pins on its nets; a few
    # rounds carry the positions through chains of new cells. The route
    # stage legalizes them with every start cell locked.
    positions = {}
    for round_index in range(8):
        for inst in created_insts:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                if len(net.getITerms()) > 40:
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst == inst:
                        continue
                    if other_inst.getName() in positions:
                        points.append(positions[other_inst.getName()])
                    elif other_inst.isPlaced():
                        points.append(center(other_inst))
            if points:
                positions[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                             sum(p[1] for p in points) // len(points))

    # ---- Clock leaves --------------------------------------------------------

    def clock_root(net):
        for depth in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                return ("port", bterm.getName())
            driver = driver_of(net)
            if driver is None:
                return None
            inst = driver.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                return ("gate", plain(inst.getName()))
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
        return None

    leaves = {}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH") or inst in [flop for flop, _ in new_flops.values()]:
            continue
        net = inst.findITerm("CLK").getNet()
        if net is None or net.getName() in leaves:
            continue
        driver = driver_of(net)
        if driver is None:
            continue
        leaves[net.getName()] = (net, clock_root(net), center(driver.getInst()))

    def netlist_clock_root(netlist_net):
        if netlist_net in patch["leaves"]:
            leaf = patch["leaves"][netlist_net]
            if leaf["kind"] == "clock_gate":
                return ("gate", plain(leaf["name"]))
            if leaf["kind"] == "port":
                return ("port", leaf["name"])
        return ("port", netlist_net)

    clock_choices = []
    for register, (inst, flop) in new_flops.items():
        root = netlist_clock_root(flop["pins"]["CLK"])
        if root[0] == "gate" and plain(root[1]) not in instances:
            fail(f"{register} is clocked by {root[1]}, which is not in the start database")
        here = positions.get(inst.getName())
        if here is None:
            fail(f"{register} has no placed neighbour to start from")
        best = None
        for name, (net, net_root, place) in leaves.items():
            if net_root != root:
                continue
            distance = abs(place[0] - here[0]) + abs(place[1] - here[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            fail(f"no clock leaf under {root} for {register}")
        connect(inst.findITerm("CLK"), best[1])
        clock_choices.append({"register": register, "leaf": best[1].getName(),
                              "distance_um": round(best[0] / block.getDbUnitsPerMicron(), 2)})

    # ---- Scan ----------------------------------------------------------------

    # A new flop joins the chain of its clock whose link it lengthens least,
    # among the chains that stay within one flop of the others of that
    # clock, as the stitch balances them. It takes the SI net and SE net of
    # the flop after it in the chain, and its QN feeds that flop's SI.
    by_plain = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_choices = []
    for register, (inst, flop) in new_flops.items():
        clock = netlist_clock_root(flop["pins"]["CLK"])
        clock_name = clock[1] if clock[0] == "port" else None
        if clock_name is None:
            root_net = instances[plain(clock[1])].findITerm("CLK").getNet()
            clock_name = clock_root(root_net)[1]
        same = [chain for chain in chains["chains"] if chain["clock"] == clock_name]
        if not same:
            fail(f"no chain on {clock_name} for {register}")
        shortest = min(chain["length"] for chain in same)
        here = positions[inst.getName()]
        best = None
        for chain in same:
            if chain["length"] > shortest:
                continue
            members = chain["flops"]
            for position in range(len(members)):
                after = by_plain.get(members[position])
                if after is None:
                    fail(f"chain {chain['index']} names {members[position]}, which is not in the database")
                after_place = center(after)
                if position == 0:
                    before_place = after_place
                else:
                    before_place = center(by_plain[members[position - 1]])
                detour = (abs(before_place[0] - here[0]) + abs(before_place[1] - here[1])
                          + abs(here[0] - after_place[0]) + abs(here[1] - after_place[1])
                          - abs(before_place[0] - after_place[0]) - abs(before_place[1] - after_place[1]))
                if best is None or detour < best[0]:
                    best = (detour, chain, position, after)
        detour, chain, position, after = best
        scan_in = after.findITerm("SI")
        link = scan_in.getNet()
        inst.findITerm("SI").connect(link)
        inst.findITerm("SE").connect(after.findITerm("SE").getNet())
        touched.add(link.getName())
        touched.add(after.findITerm("SE").getNet().getName())
        output = inst.findITerm("QN").getNet()
        if output is None:
            output = new_net(register)
            inst.findITerm("QN").connect(output)
        connect(scan_in, output)
        chain["flops"].insert(position, plain(inst.getName()))
        chain["length"] += 1
        chain["output_inverted"] = chain["length"] % 2 == 1
        scan_choices.append({"register": register, "chain": chain["index"], "position": position,
                             "before": plain(after.getName()),
                             "detour_um": round(detour / block.getDbUnitsPerMicron(), 2)})

    # ---- Initial places ------------------------------------------------------

    core = block.getCoreArea()
    for inst in created_insts:
        x, y = positions.get(inst.getName(), (None, None))
        if x is None:
            fail(f"{inst.getName()} has no placed neighbour to start from")
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = max(core.xMin(), min(core.xMax() - width, x - width // 2))
        y = max(core.yMin(), min(core.yMax() - height, y - height // 2))
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    # ---- Room -----------------------------------------------------------------

    # Fill cells within a few microns of each new cell go, so that the
    # legalizer finds free sites there with every start cell locked.
    clearance = int(CLEARANCE_UM * block.getDbUnitsPerMicron())
    windows = []
    for inst in created_insts:
        box = inst.getBBox()
        windows.append((box.xMin() - clearance, box.yMin() - clearance,
                        box.xMax() + clearance, box.yMax() + clearance))
    fill_removed = 0
    for inst in list(block.getInsts()):
        if not inst.getMaster().isFiller():
            continue
        box = inst.getBBox()
        if any(box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1
               for x0, y0, x1, y1 in windows):
            odb.dbInst_destroy(inst)
            fill_removed += 1

    # ---- Results -------------------------------------------------------------

    touched = sorted(name for name in touched if block.findNet(name) is not None)
    odb.write_db(db, os.path.join(results, "6_0_patch.odb"))
    with open(os.path.join(results, "scan_chains.json"), "w") as handle:
        handle.write("{\n  \"design\": \"%s\",\n  \"chains\": [\n" % chains["design"])
        for index, chain in enumerate(chains["chains"]):
            names = ", ".join(json.dumps(name) for name in chain["flops"])
            handle.write("    {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\", "
                         "\"length\": %d, \"output_inverted\": %s,\n     \"flops\": [%s]}%s\n" % (
                             chain["index"], chain["clock"], chain["scan_in"], chain["scan_out"],
                             chain["length"], "true" if chain["output_inverted"] else "false", names,
                             "," if index < len(chains["chains"]) - 1 else ""))
        handle.write("  ]\n}\n")
    summary = {
        "cells_before": cells_before,
        "cells_added": [inst.getName() for inst in created_insts],
        "cells_removed": [name for name, _ in removed],
        "registers_rewired": rewired,
        "clock_leaves": clock_choices,
        "scan_links": scan_choices,
        "nets_touched": touched,
        "nets_destroyed": sorted(destroyed_nets),
        "fill_removed": fill_removed,
        "seconds": round(time.time() - started, 1),
    }
    with open(os.path.join(results, "6_0_patch.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    print(f"apply_patch: {len(created_insts)} cells added ({len(new_flops)} flops), {len(removed)} removed, "
          f"{len(rewired)} register pins rewired, {len(touched)} nets touched, {len(destroyed_nets)} destroyed, "
          f"{fill_removed} fill cells cleared")
    for choice in clock_choices:
        print(f"apply_patch: {choice['register']} clocked from {choice['leaf']}, {choice['distance_um']} um")
    for choice in scan_choices:
        print(f"apply_patch: {choice['register']} in chain {choice['chain']} before {choice['before']}, "
              f"{choice['detour_um']} um more scan wire")


main()
