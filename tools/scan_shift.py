#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
import liberty_models

MARGIN = 64
SEED   = 7

parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a netlist in Verilator.")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--database", help="OpenROAD database with stitched chains")
source.add_argument("--netlist", help="Verilog netlist of the stitched design")
parser.add_argument("--chains", help="scan_chains.json (default: beside the database)")
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

started = time.time()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)


def run(command, log, cwd=None):
    with open(os.path.join(out, log), "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(os.path.join(out, log)) as stream:
            sys.stdout.write("".join(stream.readlines()[-20:]))
        sys.exit(f"scan_shift: {command[0]} failed, see {os.path.join(out, log)}")


# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

chains_path = arguments.chains
if arguments.database:
    chains_path = chains_path or os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "scan_chains.json")
    netlist = os.path.join(out, "netlist.v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(arguments.database)}}}\n")
        stream.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-exit", script], "write_netlist.log")
else:
    netlist = os.path.abspath(arguments.netlist)
if not chains_path:
    sys.exit("scan_shift: --chains is needed with --netlist")

with open(chains_path) as stream:
    description = json.load(stream)
top = description["design"]
chains = description["chains"]
longest = max(chain["length"] for chain in chains)

with open(netlist) as stream:
    text = stream.read()
body = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, flags=re.M | re.S).group(1)
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, flags=re.M)

# Every flop with a scan input must sit in exactly one chain.
scan_flops = set()
for instance in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", body, flags=re.M | re.S):
    if ".SI(" in instance.group(2):
        scan_flops.add(instance.group(1).lstrip("\\"))
listed = [flop for chain in chains for flop in chain["flops"]]
stray = scan_flops - set(listed)
absent = set(listed) - scan_flops
if stray or absent or len(listed) != len(set(listed)):
    print(f"scan_shift: {len(stray)} scan flops in no chain, {len(absent)} chain entries not in the netlist, "
          f"{len(listed) - len(set(listed))} listed twice")
    for name in sorted(stray)[:5] + sorted(absent)[:5]:
        print(f"  {name}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# Zeros, ones and a random pattern, each one longest chain plus margin long,
# then a tail that pushes the last of them out
phase = longest + MARGIN
cycles = 3 * phase + longest + 1
generator = random.Random(SEED)
inputs = []
for chain in chains:
    pattern = [0] * phase + [1] * phase + [generator.randint(0, 1) for _ in range(phase + longest + 1)]
    inputs.append(pattern)

with open(os.path.join(out, "stimulus.hex"), "w") as stream:
    for cycle in range(cycles):
        word = sum(inputs[index][cycle] << chain["index"] for index, chain in enumerate(chains))
        stream.write(f"{word:x}\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Shift mode, both clocks together at 10 ns, resets asserted
width = len(chains)
tied = {"clk": "clock", "axil_clk": "clock", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
connections = []
for direction, vector, name in ports:
    if name in tied:
        connections.append(f"    .{name}({tied[name]})")
    elif direction == "input":
        connections.append(f"    .{name}('0)")
    else:
        connections.append(f"    .{name}()")

port_list = ",\n".join(connections)
testbench = os.path.join(out, "scan_shift_tb.sv")
with open(testbench, "w") as stream:
    stream.write(f"""module scan_shift_tb;

  logic         clock = 1'b0;
  logic [{width - 1}:0]   scan_in = '0;
  wire  [{width - 1}:0]   scan_out;
  logic [{width - 1}:0]   stimulus [0:{cycles - 1}];
  integer       response;

  always #5 clock = ~clock;

  {top} dut (
{port_list}
  );

  initial begin
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
""")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

models = os.path.join(out, "cells.v")
try:
    liberty_models.write_models(netlist, models)
except ValueError as error:
    sys.exit(f"scan_shift: {error}")

run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-O1",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
     "--top-module", "scan_shift_tb", "--Mdir", os.path.join(out, "obj"), "-o", "scan_shift_sim",
     testbench, netlist, models], "verilator.log")
compiled = time.time()
run([os.path.join(out, "obj", "scan_shift_sim")], "simulation.log", cwd=out)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

with open(os.path.join(out, "response.txt")) as stream:
    words = [line.strip() for line in stream if line.strip()]
if len(words) != cycles:
    sys.exit(f"scan_shift: {len(words)} response cycles for {cycles}")


def as_number(bits):
    return sum(bit << cycle for cycle, bit in enumerate(bits))


# The delay is capped so that a comparison still spans the random phase.
def source_of(observed):
    for index, stream_in in enumerate(sent):
        for delay in range(1, phase + 1):
            mask = full & ~((1 << delay) - 1)
            for flip in (0, full):
                if ((observed ^ (stream_in << delay) ^ flip) & mask) == 0:
                    inversion = " inverted" if flip else ""
                    return f"output follows scan_in[{chains[index]['index']}] after {delay} cycles{inversion}"
    return "output follows no scan input"


# Bit s of a stream is cycle s. A chain of length L shows at cycle s the bit
# that entered at cycle s - L, inverted when L is odd.
full = (1 << cycles) - 1
sent = [as_number(pattern) for pattern in inputs]
failures = 0
for index, chain in enumerate(chains):
    column = width - 1 - chain["index"]
    length = chain["length"]
    inverted = chain["output_inverted"]
    if inverted != bool(length % 2):
        print(f"chain {chain['index']}: output_inverted disagrees with an odd length of {length}")
        failures += 1
    observed = as_number([1 if word[column] == "1" else 0 for word in words])
    window = full & ~((1 << length) - 1)
    expected = (sent[index] << length) ^ (full if inverted else 0)
    wrong = (observed ^ expected) & window
    line = f"chain {chain['index']}  {chain['clock']:<8}  {length:5d} flops  {'inverted' if inverted else 'direct  '}"
    if wrong:
        failures += 1
        first = (wrong & -wrong).bit_length() - 1
        pattern_name = ("zeros", "ones", "random")[min((first - length) // phase, 2)]
        line += f"  FAIL  first miss at cycle {first} ({pattern_name}), {source_of(observed)}"
    else:
        line += "  PASS"
    print(line)

print(f"scan_shift: {len(chains)} chains, {len(listed)} flops, {cycles} shift cycles, "
      f"build {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s")
if failures:
    print(f"scan_shift: FAIL ({failures} chains)")
    sys.exit(1)
print("scan_shift: PASS")
