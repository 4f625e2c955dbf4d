# ----------------------------------------------------------------------------
# eco_vt_apply.py
# Make the flavor swaps that eco_vt.tcl chose on the routed database
# ----------------------------------------------------------------------------
# usage: openroad -no_splash -python -exit flow/scripts/eco_vt_apply.py RESULTS_DIR
#
# Reads 5_4_eco_hold.odb and 5_4_eco_vt.swaps (one line per cell: name, old cell,
# new cell) from RESULTS_DIR and writes 5_4_eco_vt.odb and 5_4_eco_vt.sdc.
# Each swap must name a cell that is the old cell now, and a new cell that
# is the same cell in another flavor, with the same outline; every signal
# net that had wires must keep them. Without a swap the database is copied
# unchanged. Any other case stops with an error.

import os
import re
import shutil
import sys

import odb


def fail(message):
    print(f"eco_vt_apply: {message}", file=sys.stderr)
    sys.exit(1)


def cell_stem(name):
    # An ASAP7 cell name without its flavor (L, R or SL)
    match = re.fullmatch(r"(.*)_ASAP7_75t_(L|R|SL)", name)
    if match is None:
        fail(f"{name} is not a cell of the kit's three flavors")
    return match.group(1)


def routed_nets(block):
    return sum(1 for net in block.getNets()
               if not net.isSpecial() and net.getWire() is not None)


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_vt_apply.py RESULTS_DIR")
    results = sys.argv[1]
    source = os.path.join(results, "5_4_eco_hold.odb")
    target = os.path.join(results, "5_4_eco_vt.odb")
    swaps_file = os.path.join(results, "5_4_eco_vt.swaps")
    for path in (source, swaps_file, os.path.join(results, "5_4_eco_hold.sdc")):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    swaps = []
    with open(swaps_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{swaps_file} line {number} does not read: name old new")
            swaps.append(fields)

    shutil.copyfile(os.path.join(results, "5_4_eco_hold.sdc"),
                    os.path.join(results, "5_4_eco_vt.sdc"))
    if not swaps:
        shutil.copyfile(source, target)
        print("eco_vt_apply: no swap; 5_4_eco_hold.odb copied unchanged")
        return

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    routed = routed_nets(block)
    for name, old, new in swaps:
        inst = block.findInst(name)
        if inst is None:
            fail(f"no cell {name}")
        if inst.getMaster().getName() != old:
            fail(f"{name} is {inst.getMaster().getName()}, not {old}")
        master = db.findMaster(new)
        if master is None:
            fail(f"no cell type {new}")
        current = inst.getMaster()
        if cell_stem(old) != cell_stem(new):
            fail(f"{new} is not a flavor of {old}")
        if (master.getWidth(), master.getHeight()) != (current.getWidth(), current.getHeight()):
            fail(f"{new} has another outline than {old}")
        if not inst.swapMaster(master):
            fail(f"swapping {name} to {new} failed")
        print(f"eco_vt_apply: {name} {old} -> {new}")
    after = routed_nets(block)
    if after != routed:
        fail(f"{routed - after} signal nets lost their wires")
    odb.write_db(db, target)
    if not os.path.isfile(target):
        fail(f"could not write {target}")
    print(f"eco_vt_apply: {len(swaps)} swaps made, {after} routed signal nets kept; wrote {target}")


main()
