# ----------------------------------------------------------------------------
# patch_figures.py
# Figures of the patched block against its start
# ----------------------------------------------------------------------------
# usage: openroad -no_splash -python -exit eco/scripts/patch_figures.py
#          START.odb RESULTS_DIR
#
# Reads 6_final.odb and the step summaries (6_0_patch.json, 6_1_route.json,
# 6_1_fill.json, 6_final_timing.json) in RESULTS_DIR, and writes
# 6_final_figures.json and a table on standard output.

import json
import os
import sys

import odb


def fail(message):
    print(f"patch_figures: {message}", file=sys.stderr)
    sys.exit(1)


def cells(block):
    result = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        result[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient(), master.isFiller())
    return result


def wires(block):
    # Entry count and length of each signal wire stand for its shapes.
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        result[net.getName()] = None if wire is None else (wire.count(), wire.getLength())
    return result


def load(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def read_json(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return json.load(handle)


def main():
    if len(sys.argv) != 3:
        fail("usage: patch_figures.py START.odb RESULTS_DIR")
    start_path, results = sys.argv[1:]
    patch = read_json(os.path.join(results, "6_0_patch.json"))
    route = read_json(os.path.join(results, "6_1_route.json"))
    repair = read_json(os.path.join(results, "6_1_fill.json"))
    timing = read_json(os.path.join(results, "6_final_timing.json"))
    start = load(start_path)
    final = load(os.path.join(results, "6_final.odb"))

    before, after = cells(start), cells(final)
    added = [name for name in after if name not in before and not after[name][3]]
    removed = [name for name in before if name not in after and not before[name][3]]
    fill_added = sum(1 for name in after if name not in before and after[name][3])
    fill_removed = sum(1 for name in before if name not in after and before[name][3])
    resized = [name for name in after if name in before and not after[name][3]
               and after[name][0] != before[name][0]]
    moved = [name for name in after if name in before and not after[name][3]
             and (after[name][1] != before[name][1] or after[name][2] != before[name][2])]
    kinds = {}
    for name in added:
        kinds[after[name][0]] = kinds.get(after[name][0], 0) + 1

    old_wires, new_wires = wires(start), wires(final)
    rerouted = sorted(name for name in new_wires if old_wires.get(name, "new") != new_wires[name])

    figures = {
        "cells_added": len(added),
        "cells_added_by_kind": dict(sorted(kinds.items())),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "fill_added": fill_added,
        "fill_removed": fill_removed,
        "nets_estimated": route["nets_estimated"],
        "nets_rerouted_patch": route["nets_rerouted"],
        "nets_rerouted_repair": repair["nets_rerouted"],
        "nets_rerouted": len(rerouted),
        "seconds": {
            "patch": patch["seconds"],
            "place": route["place_seconds"],
            "route": route["route_seconds"],
            "repair": repair["repair_seconds"],
            "repair_route": repair["route_seconds"],
        },
        "timing_ps": timing,
        "removed": sorted(removed),
        "moved": sorted(moved),
    }
    with open(os.path.join(results, "6_final_figures.json"), "w") as handle:
        json.dump(figures, handle, indent=1)

    print(f"patch_figures: cells added    {len(added):6d}  ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print(f"patch_figures: cells removed  {len(removed):6d}")
    print(f"patch_figures: cells resized  {len(resized):6d}")
    print(f"patch_figures: cells moved    {len(moved):6d}")
    print(f"patch_figures: fill cells     {fill_added:6d} added, {fill_removed} removed")
    print(f"patch_figures: nets rerouted  {len(rerouted):6d}  (estimate before routing {route['nets_estimated']})")
    for key, value in timing.items():
        print(f"patch_figures: {key:28s} {value} ps")
    for key, value in figures["seconds"].items():
        print(f"patch_figures: {key + ' time':15s} {value:6} s")


main()
