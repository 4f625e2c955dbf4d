#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_sdc.py
# Reads a hand-off SDC back and judges it
# ----------------------------------------------------------------------------

# A fresh OpenSTA session reads the kit's Liberty, the hand-off netlist, SPEF
# and SDC (tools/check_handoff_sdc.tcl). The SDC fails on any warning or
# error after the Liberty files are read (an object that matches nothing, a
# command it cannot run), on an unconstrained endpoint, an input without
# input delay or a register without a clock (check_setup), on a clock that
# is missing or has another period, and on a session that does not end.
# With --rename-port the check runs on a copy with that port renamed, and
# passes only if the copy fails on an unmatched object.

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "check_handoff_sdc.tcl")
TIMEOUT_S = 1800


def ungated_copy(path, folder):
    """The Liberty file, with the condition on each clock gate's CLK to GCLK
    arc removed, as a run-time copy in folder; the file itself otherwise."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        lines = source.read().split("\n")
    if not any("clock_gate_out_pin" in line for line in lines):
        return path
    kept = []
    pin = group = related = None
    for line in lines:
        found = re.match(r"^\s*pin\s*\((\w+)\)", line)
        if found:
            pin = found.group(1)
        found = re.match(r"^\s*(timing|internal_power)\s*\(", line)
        if found:
            group, related = found.group(1), None
        found = re.match(r'^\s*related_pin\s*:\s*"?(\w+)"?', line)
        if found:
            related = found.group(1)
        if re.match(r"^\s*when\s*:", line) and pin == "GCLK" and group == "timing" and related == "CLK":
            continue
        kept.append(line)
    copy = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
    with open(copy, "w") as out:
        out.write("\n".join(kept))
    return copy


def run_session(args, sdc):
    # The kit's clock gates carry a condition on their CLK to GCLK arc, so
    # OpenSTA passes no clock through a gate whose SE is held at 1 and leaves
    # the registers behind it unclocked in shift mode. The session reads a
    # copy of those Liberty files without that condition.
    folder = tempfile.mkdtemp(prefix="handoff_libs_")
    libs = " ".join(ungated_copy(path, folder) for path in args.libs.split())
    env = dict(os.environ)
    env.update(HANDOFF_LIBS=libs, HANDOFF_NETLIST=args.netlist,
               HANDOFF_SPEF=args.spef, HANDOFF_SDC=sdc)
    try:
        done = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], env=env,
                              capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        shutil.rmtree(folder)
        return None, ["session timed out after %d s" % TIMEOUT_S]
    shutil.rmtree(folder)
    log = done.stdout + done.stderr
    faults = []
    if done.returncode != 0:
        faults.append("session ended with exit status %d" % done.returncode)
    return log, faults


def judge(args, log):
    faults = []
    lines = log.splitlines()
    if "handoff_sdc: check_setup end" not in lines:
        faults.append("session did not reach the end of check_setup")
    if "handoff_sdc: libraries read" not in lines:
        faults.append("session did not finish reading the Liberty files")
        return faults
    lines = lines[lines.index("handoff_sdc: libraries read"):]
    for line in lines:
        if re.match(r"^\s*(\[?(Warning|WARNING|Error|ERROR)\b)", line):
            faults.append(line.strip())
    clocks = {}
    for line in lines:
        found = re.match(r"^handoff_sdc: clock (\S+) period (\S+)$", line)
        if found:
            clocks[found.group(1)] = float(found.group(2))
    for spec in args.clock:
        name, period = spec.split("=")
        if name not in clocks:
            faults.append("clock %s is missing" % name)
        elif abs(clocks[name] - float(period)) > 1e-6:
            faults.append("clock %s has period %g, not %s" % (name, clocks[name], period))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD that must exist")
    parser.add_argument("--rename-port", help="check a copy with this port renamed; it must fail")
    parser.add_argument("--log", help="write the session's log here")
    args = parser.parse_args()
    if not args.clock:
        parser.error("name at least one --clock")
    for path in [args.sdc, args.netlist, args.spef] + args.libs.split():
        if not os.path.isfile(path):
            print("check_handoff_sdc: FAIL: missing file %s" % path)
            return 1

    sdc = args.sdc
    if args.rename_port:
        with open(args.sdc) as source:
            text = source.read()
        pattern = r"\b%s\b" % re.escape(args.rename_port)
        if not re.search(pattern, text):
            print("check_handoff_sdc: FAIL: port %s does not occur in %s" % (args.rename_port, args.sdc))
            return 1
        handle, sdc = tempfile.mkstemp(suffix=".sdc")
        with os.fdopen(handle, "w") as bad:
            bad.write(re.sub(pattern, args.rename_port + "_renamed", text))

    log, faults = run_session(args, sdc)
    if log is not None:
        faults += judge(args, log)
        if args.log:
            with open(args.log, "w") as out:
                out.write(log)
    if args.rename_port:
        os.unlink(sdc)
        unmatched = [f for f in faults if re.search(r"not found|matches nothing|no objects", f, re.I)]
        if unmatched:
            print("check_handoff_sdc: PASS: the copy with %s renamed fails: %s" % (args.rename_port, unmatched[0]))
            return 0
        print("check_handoff_sdc: FAIL: the copy with %s renamed was not refused for an unmatched object (%d other faults)"
              % (args.rename_port, len(faults)))
        for fault in faults[:20]:
            print("  " + fault)
        return 1
    if faults:
        print("check_handoff_sdc: FAIL: %s, %d faults" % (args.sdc, len(faults)))
        for fault in faults[:50]:
            print("  " + fault)
        return 1
    print("check_handoff_sdc: PASS: %s (%s)" % (args.sdc, ", ".join(args.clock)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
