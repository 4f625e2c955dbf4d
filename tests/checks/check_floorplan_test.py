#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan_test.py
# Floorplan checker on a good and a damaged database
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
checker = os.path.join(root, "tools", "check_floorplan.py")

parser = argparse.ArgumentParser(description="Runs check_floorplan.py on a placed database and on a damaged copy.")
parser.add_argument("database", help="placed .odb with 2_floorplan.odb and scan_chains.json beside it")
parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
arguments = parser.parse_args()

folder = os.path.dirname(os.path.abspath(arguments.database))
common = ["--floorplan", os.path.join(folder, "2_floorplan.odb"),
          "--chains", os.path.join(folder, "scan_chains.json"),
          "--config", arguments.config]


def check(database):
    run = subprocess.run(["openroad", "-no_splash", "-python", "-exit", checker, database] + common,
                         capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return run.returncode, [line.split()[1] + " " + line.split()[2] for line in lines if line.startswith("FAIL")], run.stdout


passed = 0
failed = 0

# Good database
code, failures, output = check(arguments.database)
if code == 0 and not failures:
    passed += 1
    print("ok    placed database passes")
else:
    failed += 1
    print(f"FAIL  placed database: exit {code}, failing {failures}")
    print(output)

# Damaged copy
# The checker must exit non-zero and name the R90 macro, the coefficient
# pin on the west edge, the wire on a reserved M7 track and the taller die.
with tempfile.TemporaryDirectory() as scratch:
    damaged = os.path.join(scratch, "damaged.odb")
    subprocess.run(["openroad", "-no_splash", "-python", "-exit", os.path.join(here, "damage_floorplan.py"),
                    arguments.database, damaged], check=True, capture_output=True)
    code, failures, output = check(damaged)
    expected = ["macro u_avg_odd", "pins 1", "M7 tracks", "outline die"]
    if code != 0 and all(item in failures for item in expected):
        passed += 1
        print(f"ok    damaged copy fails on: {', '.join(failures)}")
    else:
        failed += 1
        print(f"FAIL  damaged copy: exit {code}, failing {failures}, expected {expected}")
        print(output)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
