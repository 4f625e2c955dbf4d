# ----------------------------------------------------------------------------
# dump_boxes.py
# Instance boxes of a database, grouped by unit
# ----------------------------------------------------------------------------
# usage: openroad -python -exit tools/dump_boxes.py DATABASE.odb BOXES.json

import json
import sys

import odb

UNITS = ["u_transform", "u_spectral.u_rotator", "u_spectral.u_term_accumulate", "u_spectral",
         "u_newton", "u_coef_port", "u_regfile", "u_control"]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def box_of(shape):
    return [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]


groups = {unit: [] for unit in UNITS + ["other", "clock", "macro"]}
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        groups["macro"].append(box_of(inst.getBBox()))
        continue
    if master.getType() != "CORE" or name.startswith(("TAP", "FILLER", "PHY")):
        continue
    if name.startswith(("clkbuf", "clkload", "delay")) or master.getName().startswith("ICG"):
        groups["clock"].append(box_of(inst.getBBox()))
        continue
    unit = next((unit for unit in UNITS if name.startswith(unit + ".")), "other")
    groups[unit].append(box_of(inst.getBBox()))

result = {"die": box_of(block.getDieArea()), "core": box_of(block.getCoreArea()), "groups": groups}
with open(sys.argv[2], "w") as handle:
    json.dump(result, handle)
