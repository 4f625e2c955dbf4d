# ----------------------------------------------------------------------------
# check_slvt.py
# SLVT share of the standard cells in a database
# ----------------------------------------------------------------------------
# usage: openroad -python -exit tools/check_slvt.py DATABASE.odb

import sys

import odb

LIMIT_PCT = 28.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

cells = 0
slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cells += 1
    if name.endswith("_SL"):
        slvt += 1

share = 100.0 * slvt / cells if cells else 100.0
verdict = "PASS" if cells and share <= LIMIT_PCT else "FAIL"
print(f"{verdict} slvt_share {share:.1f}% of {cells} cells ({slvt} SLVT, limit {LIMIT_PCT:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
