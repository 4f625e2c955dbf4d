#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_tables.py
# Liberty model arcs from the block's own port timing
# ----------------------------------------------------------------------------

import argparse
import bisect
import gzip
import re
import sys
from collections import defaultdict

INF = float("inf")


class ModelError(Exception):
    pass


# ---- Port timing of model_arcs.tcl ------------------------------------------

def number(text):
    return INF if text == "INF" else float(text)


def read_arcs(paths):
    inputs = defaultdict(dict)
    outputs = defaultdict(dict)
    loads = {}
    driven = {}
    for path in paths:
        read_arcs_file(path, inputs, outputs, loads, driven)
    if not inputs or not outputs or not loads or not driven:
        raise ModelError(f"{' '.join(paths)}: no input timing, output timing, input load or driven constraint")
    return inputs, outputs, loads, driven


def read_arcs_file(path, inputs, outputs, loads, driven):
    with open(path) as arcs:
        for line_number, line in enumerate(arcs, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cap" and len(fields) == 4:
                    loads[fields[1]] = {"early": float(fields[2]), "late": float(fields[3])}
                    continue
                if fields[0] == "driven" and len(fields) == 6:
                    driven[fields[1]] = [number(field) for field in fields[2:]]
                    continue
                if fields[0] == "in" and len(fields) == 9:
                    name, clock = fields[1], fields[2]
                    key = (float(fields[3]), float(fields[4]))
                    inputs[name][key] = (clock, [number(field) for field in fields[5:]])
                elif fields[0] == "out" and len(fields) == 13:
                    name, clock = fields[1], fields[2]
                    key = (float(fields[3]), float(fields[4]))
                    outputs[name][key] = (clock, [number(field) for field in fields[5:]])
                else:
                    raise ValueError
                # A port without a clocked path (a tie or an unread input)
                # is untimed, whatever arrival its constant has.
                if clock == "none":
                    table = inputs if fields[0] == "in" else outputs
                    table[name][key] = (clock, [INF] * len(table[name][key][1]))
            except ValueError:
                raise ModelError(f"{path}:{line_number}: unreadable line: {line.strip()}")


def axes(table):
    rows = sorted({key[0] for key in table})
    columns = sorted({key[1] for key in table})
    if len(table) != len(rows) * len(columns):
        raise ModelError("the timing grid has gaps")
    return rows, columns


# ---- Sign-off driver into a lumped load ---------------------------------------

def liberty_table(text, kind):
    start = text.index(kind)
    group = text[start:text.index("}", start)]
    rows = [float(value) for value in re.search(r'index_1\s*\("([^"]+)"', group).group(1).split(",")]
    columns = [float(value) for value in re.search(r'index_2\s*\("([^"]+)"', group).group(1).split(",")]
    values = [[float(value) for value in row.split(",")]
              for row in re.findall(r'"([^"]+)"', group[group.index("values"):])]
    return rows, columns, values


def lookup(table, row, column):
    """Bilinear, extrapolated from the nearest pair at an edge, as OpenSTA
    looks up a table."""
    rows, columns, values = table

    def pair(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = pair(rows, row)
    j, v = pair(columns, column)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def driver_tables(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ModelError(f"{path}: no cell {cell}")
    end = text.find("cell (", start + 1)
    text = text[start:end if end > 0 else len(text)]
    return {kind: liberty_table(text, kind)
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}


def driver_shifts(port, measured, loads, driven, driver, early, late):
    """Setup and hold constraints, rise and fall, moved so that the top's
    driver into the model's lumped pin capacitance gives the constraint that
    the block has behind the same driver into its own net. OpenSTA counts a
    driving cell's delay beyond its unloaded delay, at the input transition
    of 0 that the sign-off constraints give it, and derates it."""
    if port not in driven or port not in loads:
        raise ModelError(f"{port}: no driven slack or load measured")
    rows, columns = axes(measured)
    clock = rows[0]
    shifts = []
    for index, (side, edge, derate) in enumerate((("late", "rise", late), ("late", "fall", late),
                                                  ("early", "rise", early), ("early", "fall", early))):
        behind = driven[port][index]
        if behind == INF:
            shifts.append(None)
            continue
        load = loads[port][side]
        delay = (lookup(driver[f"cell_{edge}"], 0.0, load) - lookup(driver[f"cell_{edge}"], 0.0, 0.0)) * derate
        transition = lookup(driver[f"{edge}_transition"], 0.0, load)
        position = bisect.bisect_right(columns, transition) - 1
        position = min(max(position, 0), len(columns) - 2)
        left = measured[(clock, columns[position])][1][index]
        right = measured[(clock, columns[position + 1])][1][index]
        fraction = (transition - columns[position]) / (columns[position + 1] - columns[position])
        table = left + fraction * (right - left)
        true = behind - delay if side == "late" else behind + delay
        shifts.append(true - table)
    return shifts


# ---- Liberty text -------------------------------------------------------------

def indices(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(kind, template, rows, columns, values, pad):
    lines = [f"{pad}{kind}({template}) {{",
             f'{pad}  index_1("{indices(rows)}");',
             f'{pad}  index_2("{indices(columns)}");']
    body = [f'"{indices(row)}"' for row in values]
    lines.append(f"{pad}  values({body[0]}, \\")
    for row in body[1:-1]:
        lines.append(f"{pad}         {row}, \\")
    lines.append(f"{pad}         {body[-1]});")
    lines.append(f"{pad}}}")
    return lines


def grid(table_data, rows, columns, column_index, port, what):
    values = []
    for row in rows:
        line = []
        for column in columns:
            value = table_data[(row, column)][1][column_index]
            if value == INF:
                raise ModelError(f"{port}: {what} is untimed at transition {row} ps, {column}")
            line.append(value)
        values.append(line)
    return values


def constraint_arc(port, related, kind, measured, shifts, pad):
    rows, columns = axes(measured)
    first = 0 if kind == "setup_rising" else 2
    lines = [f"{pad}timing() {{",
             f'{pad}  related_pin : "{related}";',
             f"{pad}  timing_type : {kind};"]
    for offset, name in enumerate(("rise_constraint", "fall_constraint")):
        shift = shifts[first + offset]
        if shift is None:
            raise ModelError(f"{port}: {kind} arc, but no slack behind the driver")
        values = [[value + shift for value in row]
                  for row in grid(measured, rows, columns, first + offset, port, kind)]
        lines += table(name, "constraint_template", rows, columns, values, pad + "  ")
    lines.append(f"{pad}}}")
    return lines


def delay_arc(port, related, measured, side, derate, pad):
    # The top's derate of this side turns the table back into the block's
    # own derated arrival.
    rows, columns = axes(measured)
    offset = 0 if side == "late" else 4
    rise = grid(measured, rows, columns, offset, port, "arrival")
    rise_slew = grid(measured, rows, columns, offset + 1, port, "transition")
    fall = grid(measured, rows, columns, offset + 2, port, "arrival")
    fall_slew = grid(measured, rows, columns, offset + 3, port, "transition")
    lines = [f"{pad}timing() {{",
             f'{pad}  related_pin : "{related}";',
             f"{pad}  timing_type : rising_edge;"]
    lines += table("cell_rise", "delay_template", rows, columns,
                   [[value / derate for value in row] for row in rise], pad + "  ")
    lines += table("rise_transition", "delay_template", rows, columns, rise_slew, pad + "  ")
    lines += table("cell_fall", "delay_template", rows, columns,
                   [[value / derate for value in row] for row in fall], pad + "  ")
    lines += table("fall_transition", "delay_template", rows, columns, fall_slew, pad + "  ")
    lines.append(f"{pad}}}")
    return lines


def templates(inputs, outputs, pad):
    clock_axis, data_axis = axes(next(iter(inputs.values())))
    output_clock_axis, load_axis = axes(next(iter(outputs.values())))
    return [f"{pad}lu_table_template(constraint_template) {{",
            f"{pad}  variable_1 : related_pin_transition;",
            f"{pad}  variable_2 : constrained_pin_transition;",
            f'{pad}  index_1("{indices(clock_axis)}");',
            f'{pad}  index_2("{indices(data_axis)}");',
            f"{pad}}}",
            f"{pad}lu_table_template(delay_template) {{",
            f"{pad}  variable_1 : input_net_transition;",
            f"{pad}  variable_2 : total_output_net_capacitance;",
            f'{pad}  index_1("{indices(output_clock_axis)}");',
            f'{pad}  index_2("{indices(load_axis)}");',
            f"{pad}}}"]


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ModelError(f"unbalanced group from line {start + 1}")


def rewrite(raw_lines, inputs, outputs, loads, driven, driver, early, late, side, derate):
    transition_limit = max(axes(next(iter(inputs.values())))[1])
    load_limit = max(axes(next(iter(outputs.values())))[1])
    out = []
    pin = None
    direction = None
    done = set()
    index = 0
    while index < len(raw_lines):
        line = raw_lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            direction = None
        if re.match(r"\s*bus\(", line):
            pin = None
        match = re.match(r"(\s*)direction\s*:\s*(\w+);", line)
        if match and pin is not None:
            direction = match.group(2)
        # An input's load is its net's, early or late like the kit's pins.
        # An output has none of its own: its net is inside the delay tables.
        match = re.match(r"(\s*)capacitance\s*:\s*\S+;", line)
        if match and pin is not None:
            # The tables end at the grid's largest transition and load,
            # which the top's own checks then hold it to.
            if pin in ("VDD", "VSS"):
                pass
            elif direction == "input":
                if pin not in loads:
                    raise ModelError(f"{pin}: no measured load")
                line = (f"{match.group(1)}capacitance : {loads[pin][side]:.4f};\n"
                        f"{match.group(1)}max_transition : {transition_limit:.4f};")
            elif direction == "output":
                line = (f"{match.group(1)}capacitance : 0.0000;\n"
                        f"{match.group(1)}max_capacitance : {load_limit:.4f};")
            else:
                raise ModelError(f"{pin}: capacitance before direction")
        if re.match(r"\s*lu_table_template\(template_1\)", line):
            end = block_end(raw_lines, index)
            out += raw_lines[index:end + 1]
            out += templates(inputs, outputs, re.match(r"\s*", line).group(0))
            index = end + 1
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            end = block_end(raw_lines, index)
            body = "\n".join(raw_lines[index:end + 1])
            pad = re.match(r"\s*", line).group(0)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            related = related.group(1) if related else None
            if kind in ("setup_rising", "hold_rising"):
                if pin not in inputs:
                    raise ModelError(f"{pin}: {kind} arc without measured timing")
                clock = next(iter(inputs[pin].values()))[0]
                if clock != related:
                    raise ModelError(f"{pin}: arc related to {related}, timed against {clock}")
                shifts = driver_shifts(pin, inputs[pin], loads, driven, driver, early, late)
                out += constraint_arc(pin, related, kind, inputs[pin], shifts, pad)
                done.add((pin, kind))
            elif kind == "rising_edge":
                if pin not in outputs:
                    raise ModelError(f"{pin}: clock-to-output arc without measured timing")
                clock = next(iter(outputs[pin].values()))[0]
                if clock != related:
                    raise ModelError(f"{pin}: arc related to {related}, timed against {clock}")
                out += delay_arc(pin, related, outputs[pin], side, derate, pad)
                done.add((pin, kind))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                out += raw_lines[index:end + 1]
            else:
                raise ModelError(f"{pin}: arc type {kind} is not handled")
            index = end + 1
            continue
        out.append(line)
        index += 1

    # Every timed port must have its arcs in the model
    for name, measured in inputs.items():
        for kind, first in (("setup_rising", 0), ("hold_rising", 2)):
            timed = any(values[first] != INF or values[first + 1] != INF for _, values in measured.values())
            if timed and (name, kind) not in done:
                raise ModelError(f"{name}: timed for {kind} but the model has no such arc")
    for name, measured in outputs.items():
        timed = any(value != INF for _, values in measured.values() for value in values)
        if timed and (name, "rising_edge") not in done:
            raise ModelError(f"{name}: timed but the model has no clock-to-output arc")
    return out, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="Liberty of write_timing_model")
    parser.add_argument("--arcs", required=True, nargs="+", help="port timing of model_arcs.tcl, both sessions")
    parser.add_argument("--out", required=True, help="model of the late side")
    parser.add_argument("--out-early", required=True, help="model of the early side")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--driver-lib", required=True, help="Liberty file of the sign-off input driver")
    parser.add_argument("--driver", required=True, help="the sign-off input driver cell")
    parser.add_argument("--early", type=float, required=True, help="the top's early cell derate")
    parser.add_argument("--late", type=float, required=True, help="the top's late cell derate")
    arguments = parser.parse_args()

    try:
        inputs, outputs, loads, driven = read_arcs(arguments.arcs)
        driver = driver_tables(arguments.driver_lib, arguments.driver)
        with open(arguments.raw) as raw:
            raw_lines = raw.read().split("\n")
        models = []
        for side, derate, path in (("late", arguments.late, arguments.out),
                                   ("early", arguments.early, arguments.out_early)):
            lines, done = rewrite(raw_lines, inputs, outputs, loads, driven, driver,
                                  arguments.early, arguments.late, side, derate)
            library = f"imdc_{arguments.corner}" + ("_early" if side == "early" else "")
            heading = [index for index, line in enumerate(lines) if re.match(r"\s*library\s*\(", line)]
            if len(heading) != 1:
                raise ModelError(f"{arguments.raw}: expected one library group")
            lines[heading[0]] = f"library ({library}) {{"
            models.append((side, path, lines, done))
    except (ModelError, OSError) as error:
        sys.exit(f"model_tables: {error}")

    for side, path, lines, done in models:
        header = ("/* Generated by flow/scripts/write_views.tcl, flow/scripts/model_arcs.tcl and "
                  "tools/model_tables.py (make views) from the routed imdc database; do not edit. "
                  f"Corner {arguments.corner}, {side} clock-to-output arcs. */")
        with open(path, "w") as out:
            out.write(header + "\n" + "\n".join(lines))
        counts = defaultdict(int)
        for _, kind in done:
            counts[kind] += 1
        print(f"model_tables: {path} written, "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
