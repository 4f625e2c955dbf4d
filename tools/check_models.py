#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_models.py
# Liberty model against the block's sign-off port timing
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

# The block's sign-off timing of every port, from the final database with
# its parasitics and the hand-off constraints of the functional mode
BLOCK_SESSION = r"""
foreach library {LIBRARIES} {
  read_liberty $library
}
read_db {DATABASE}
read_spef {SPEF}
read_sdc {SDC}

proc picoseconds {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

set out [open {OUT} w]
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  set row [list port [get_full_name $port] $direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    lappend row [expr {[llength $ends] ? [get_property $port slack_$side] : "INF"}]
  }
  puts $out $row
}
foreach port [all_outputs] {
  set row [list required [get_full_name $port]]
  foreach side {max min} {
    set ends [find_timing_paths -to $port -path_delay $side]
    lappend row [expr {[llength $ends] ? [picoseconds [[lindex $ends 0] data_required_time]] : "INF"}]
  }
  puts $out $row
}
foreach name {REFERENCES} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "check_models: no clock arrives at $name"
    }
    lappend arrivals [picoseconds [$path arrival]]
  }
  puts $out [list reference $name {*}$arrivals]
}
close $out
"""

# The model alone in a top, with the same clocks, drive, load and port
# budgets, and the top's own derates
TOP_SESSION = r"""
read_liberty {DRIVER}
read_liberty {LATE}
read_liberty -min {EARLY}
read_verilog {NETLIST}
link_design imdc_top
read_sdc {SDC}

proc picoseconds {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

set out [open {OUT} w]
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  set row [list port [get_full_name $port] $direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    lappend row [expr {[llength $ends] ? [get_property $port slack_$side] : "INF"}]
  }
  puts $out $row
}
foreach port [all_outputs] {
  set row [list required [get_full_name $port]]
  foreach side {max min} {
    set ends [find_timing_paths -to $port -path_delay $side]
    lappend row [expr {[llength $ends] ? [picoseconds [[lindex $ends 0] data_required_time]] : "INF"}]
  }
  puts $out $row
}
close $out
"""


class CheckError(Exception):
    pass


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def run(tool, script, log):
    with open(log, "w") as out:
        result = subprocess.run(tool + [script], stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        raise CheckError(f"{' '.join(tool)} failed (exit {result.returncode}), see {log}")
    for line in text.splitlines():
        # The kit's SIMPLE libraries carry timing groups on output pins
        if "STA-1212" in line and "/platforms/asap7/lib/" in line:
            continue
        if re.search(r"\b(Error|ERROR)\b", line) or "[WARNING" in line:
            raise CheckError(f"{log}: {line.strip()}")
    return text


def read_timing(path):
    ports = {}
    references = {}
    requireds = {}
    with open(path) as timing:
        for line in timing:
            fields = re.findall(r"\{[^}]*\}|\S+", line)
            fields = [field.strip("{}") for field in fields]
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], fields[3], fields[4])
            elif fields[0] == "required" and len(fields) == 4:
                requireds[fields[1]] = {"max": slack(fields[2]), "min": slack(fields[3])}
            elif fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = {"min": float(fields[2]), "max": float(fields[3])}
            else:
                raise CheckError(f"{path}: unreadable line: {line.strip()}")
    return ports, references, requireds


# ---- Statements of the hand-off constraints ----------------------------------

def statements(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield re.sub(r"\s+", " ", line)


def references_of(sdc):
    names = set()
    for statement in statements(sdc):
        match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", statement)
        if match:
            names.add(match.group(1))
    return sorted(names)


def top_constraints(sdc, references):
    """The hand-off constraints with each reference register's clock
    arrival folded into the port delay, as a top states its budgets from
    the mean clock arrival at the block's registers. The block's own derates
    of its SRAM cells are left out, because the model carries them."""
    lines = []
    dropped = 0
    for statement in statements(sdc):
        command = statement.split()[0]
        if command == "current_design":
            continue
        if command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                       "set_load", "set_driving_cell", "set_max_delay", "set_false_path"):
            lines.append(statement)
        elif command == "set_timing_derate":
            if "get_lib_cells" in statement:
                dropped += 1
            else:
                lines.append(statement)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_\w+_delay) (\S+) (.*)$", statement)
            value = float(match.group(2))
            rest = match.group(3)
            reference = re.search(r" ?-reference_pin \[get_pins \{([^}]+)\}\]", rest)
            if reference:
                side = "max" if " -max" in rest else "min"
                if " -max" in rest and " -min" in rest:
                    raise CheckError(f"delay for both sides: {statement}")
                arrival = references[reference.group(1)][side]
                value = value + arrival if command == "set_input_delay" else value - arrival
                rest = rest.replace(reference.group(0), "")
            lines.append(f"{match.group(1)} {value:.4f} {rest}")
        else:
            raise CheckError(f"statement not handled: {statement}")
    if dropped != 4:
        raise CheckError(f"expected the four SRAM derates, found {dropped}")
    return lines


def top_netlist(ports):
    buses = {}
    for name, (direction, _, _) in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, None])
        if index is not None:
            entry[1] = index if entry[1] is None else max(entry[1], index)
    declarations = []
    connections = []
    for base, (direction, high) in sorted(buses.items()):
        width = f"[{high}:0] " if high is not None else ""
        declarations.append(f"  {direction} {width}{base}")
        connections.append(f"    .{base}({base})")
    return ("module imdc_top (\n" + ",\n".join(declarations) + "\n);\n\n"
            "  imdc u_imdc (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def slack(text):
    value = float(text)
    return None if math.isinf(value) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--model", required=True, help="Liberty model of the corner, late side")
    parser.add_argument("--model-early", required=True, help="Liberty model of the corner, early side")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the functional mode")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True, help="the corner's Liberty files, space separated")
    parser.add_argument("--bound", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    arguments = parser.parse_args()

    try:
        for path in [arguments.model, arguments.model_early, arguments.sdc, arguments.database, arguments.spef]:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        libraries = arguments.libs.split()
        drivers = [path for path in libraries if "INVBUF_LVT" in os.path.basename(path)]
        if len(drivers) != 1:
            raise CheckError(f"expected one INVBUF_LVT Liberty file for the input driver, found {len(drivers)}")
        os.makedirs(arguments.work, exist_ok=True)
        work = os.path.abspath(arguments.work)
        corner = arguments.corner

        # Block
        references = references_of(arguments.sdc)
        block_out = os.path.join(work, f"block_{corner}.txt")
        script = os.path.join(work, f"block_{corner}.tcl")
        text = (BLOCK_SESSION.replace("{LIBRARIES}", "{" + tcl_list(libraries) + "}")
                .replace("{DATABASE}", "{" + os.path.abspath(arguments.database) + "}")
                .replace("{SPEF}", "{" + os.path.abspath(arguments.spef) + "}")
                .replace("{SDC}", "{" + os.path.abspath(arguments.sdc) + "}")
                .replace("{OUT}", "{" + block_out + "}")
                .replace("{REFERENCES}", "{" + tcl_list(references) + "}"))
        open(script, "w").write(text)
        run(["openroad", "-no_splash", "-exit", "-threads", "4"], script, os.path.join(work, f"block_{corner}.log"))
        block, arrivals, block_required = read_timing(block_out)

        # Model in a top. The top's output budgets must give each output the
        # block's own required time, so that only the model is compared.
        netlist = os.path.join(work, "imdc_top.v")
        open(netlist, "w").write(top_netlist(block))
        top_sdc = os.path.join(work, f"top_{corner}.sdc")
        open(top_sdc, "w").write("\n".join(top_constraints(arguments.sdc, arrivals)) + "\n")
        top_out = os.path.join(work, f"top_{corner}.txt")
        script = os.path.join(work, f"top_{corner}.tcl")
        text = (TOP_SESSION.replace("{DRIVER}", "{" + drivers[0] + "}")
                .replace("{LATE}", "{" + os.path.abspath(arguments.model) + "}")
                .replace("{EARLY}", "{" + os.path.abspath(arguments.model_early) + "}")
                .replace("{NETLIST}", "{" + netlist + "}")
                .replace("{SDC}", "{" + top_sdc + "}")
                .replace("{OUT}", "{" + top_out + "}"))
        open(script, "w").write(text)
        run(["sta", "-no_splash", "-exit"], script, os.path.join(work, f"top_{corner}.log"))
        top, _, top_required = read_timing(top_out)
        if set(top_required) != set(block_required):
            raise CheckError("the outputs of the block and of the top differ")
        for port, sides in block_required.items():
            for side, required in sides.items():
                theirs = top_required[port][side]
                if (required is None) != (theirs is None):
                    raise CheckError(f"{port}: {side} required time in only one of block and top")
                if required is not None and abs(theirs - required) > 0.01:
                    raise CheckError(f"{port}: {side} required time {theirs:.2f} ps in the top, "
                                     f"{required:.2f} ps in the block")
    except (CheckError, OSError) as error:
        sys.exit(f"check_models: {error}")

    # Compare port by port, the clock pins aside
    clocks = set(re.findall(r"create_clock .*\[get_ports \{(\w+)\}\]", open(arguments.sdc).read()))
    if len(clocks) != 2:
        sys.exit(f"check_models: expected two clocks in {arguments.sdc}, found {sorted(clocks)}")
    for name in clocks:
        block.pop(name, None)
        top.pop(name, None)
    if set(block) != set(top):
        sys.exit(f"check_models: ports differ: {sorted(set(block) ^ set(top))[:8]}")
    failures = []
    worst = {}
    compared = 0
    rows = []
    for name in sorted(block):
        direction, block_setup, block_hold = block[name]
        _, top_setup, top_hold = top[name]
        for kind, ours, theirs in (("setup", block_setup, top_setup), ("hold", block_hold, top_hold)):
            ours, theirs = slack(ours), slack(theirs)
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                failures.append(f"{name} {kind}: timed in only one of block ({ours}) and model ({theirs})")
                continue
            difference = theirs - ours
            compared += 1
            rows.append(f"{name:22s} {direction:6s} {kind:5s} block {ours:9.2f}  model {theirs:9.2f}  "
                        f"difference {difference:+7.2f}")
            key = (direction, kind)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (name, difference)
            if abs(difference) > arguments.bound:
                failures.append(f"{name} {kind}: block {ours:.2f} ps, model {theirs:.2f} ps")
    open(os.path.join(arguments.work, f"ports_{arguments.corner}.txt"), "w").write("\n".join(rows) + "\n")
    if compared == 0:
        sys.exit("check_models: no port was timed")
    for (direction, kind), (name, difference) in sorted(worst.items()):
        print(f"check_models: {arguments.corner} {direction:6s} {kind:5s} worst difference "
              f"{difference:+.2f} ps at {name}")
    if failures:
        for failure in failures[:40]:
            print(f"check_models: {failure}")
        sys.exit(f"check_models: {arguments.corner}: {len(failures)} of {compared} port checks differ by more "
                 f"than {arguments.bound} ps")
    print(f"check_models: {arguments.corner}: {compared} port checks within {arguments.bound} ps")


if __name__ == "__main__":
    main()
