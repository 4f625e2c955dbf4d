#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_test.py
# Scan shift simulation on a good and a broken netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
simulation = os.path.join(root, "tools", "scan_shift.py")

parser = argparse.ArgumentParser(description="Runs scan_shift.py on a stitched database and on a netlist with broken links.")
parser.add_argument("database", help=".odb with scan_chains.json beside it")
parser.add_argument("--out", default=None, help="scratch folder (default: a temporary one)")
arguments = parser.parse_args()

if arguments.out:
    scratch = arguments.out
else:
    temporary = tempfile.TemporaryDirectory(prefix="scan_shift_test_")
    scratch = temporary.name
chains_path = os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "scan_chains.json")
with open(chains_path) as stream:
    chains = json.load(stream)["chains"]


def shift(*options):
    run = subprocess.run([sys.executable, simulation] + list(options), capture_output=True, text=True)
    results = dict(re.findall(r"^chain (\d+) .*?(PASS|FAIL)", run.stdout, flags=re.M))
    return run.returncode, {int(index): status for index, status in results.items()}, run.stdout + run.stderr


failures = 0

# Good netlist
good = os.path.join(scratch, "good")
code, results, output = shift("--database", arguments.database, "--out", good)
if code != 0 or len(results) != len(chains) or "FAIL" in results.values():
    print(output)
    print("scan_shift_test: the good netlist fails")
    failures += 1

# Broken netlist
# Flop 100 of chains 2 and 3 trade scan inputs, so both chains run into each
# other, and flop 400 of chain 6 gets its scan input tied low.
with open(os.path.join(good, "netlist.v")) as stream:
    text = stream.read()


def scan_input(name):
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\((?:(?!\);).)*?\.SI\()\s*(\\\S+\s|[^\s)]+)\s*\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_shift_test: no SI pin found on {name}")
    return pattern, match.group(2)


def reconnect(name, net):
    global text
    pattern, _ = scan_input(name)
    text = pattern.sub(lambda match: match.group(1) + net + ")", text, count=1)


first = chains[2]["flops"][100]
second = chains[3]["flops"][100]
first_net = scan_input(first)[1]
second_net = scan_input(second)[1]
reconnect(first, second_net)
reconnect(second, first_net)
reconnect(chains[6]["flops"][400], "1'b0")

broken = os.path.join(scratch, "broken.v")
with open(broken, "w") as stream:
    stream.write(text)

code, results, output = shift("--netlist", broken, "--chains", chains_path, "--out", os.path.join(scratch, "broken"))
print(output)
expected = {chain["index"]: "FAIL" if chain["index"] in (2, 3, 6) else "PASS" for chain in chains}
if code == 0:
    print("scan_shift_test: the broken netlist passes")
    failures += 1
if results != expected:
    print(f"scan_shift_test: chain results {results}, expected {expected}")
    failures += 1

if failures:
    print("scan_shift_test: FAIL")
    sys.exit(1)
print("scan_shift_test: PASS")
