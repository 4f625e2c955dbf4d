# ----------------------------------------------------------------------------
# check_slvt_test.py
# SLVT check passes a database and fails an all-SLVT copy
# ----------------------------------------------------------------------------
# usage: openroad -python -exit tests/checks/check_slvt_test.py DATABASE.odb

import os
import subprocess
import sys
import tempfile

import odb

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
checker = os.path.join(root, "tools", "check_slvt.py")


def run(path):
    result = subprocess.run(["openroad", "-no_splash", "-python", "-exit", checker, path], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1:]


code, line = run(sys.argv[1])
if code != 0:
    print("check_slvt_test: FAIL, the good database fails:", line)
    sys.exit(1)

# every LVT cell that has an SLVT twin swapped to it
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_L"):
        twin = database.findMaster(name[:-2] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)
with tempfile.TemporaryDirectory() as folder:
    damaged = os.path.join(folder, "slvt.odb")
    odb.write_db(database, damaged)
    code, line = run(damaged)
if code == 0:
    print("check_slvt_test: FAIL, the all-SLVT copy passes:", line)
    sys.exit(1)
print("check_slvt_test: PASS")
