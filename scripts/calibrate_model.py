#!/usr/bin/env python3
"""Set the arcs of a written timing model to the flat timing of the routed block.

The model writer of the layout tool leaves the SDC's derates out of its port arcs, and its late clock-to-output
arcs read below the flat arrival. This script reads the raw model, the flat figures of the calibrate session in
flow/views.tcl and the delivered SDC of the mode, and shifts each clock-to-output, setup and hold table so that
at the operating point of the block (the clock port's slew, the input port's slew, the pin's own capacitance and
the SDC's load) it gives the flat figure. The writer's slopes over slew and load stay as they are.

Each figure is taken on the side that can only lose slack, since the abstract cannot see the clock path that a
top shares with the block: a late clock-to-output arc counts from the clock driver's early arrival, an early arc
from its late arrival, and a check from whichever arrival of clock and data makes it tighter.

Fails on a model or flat figure that can't be matched: a clock edge with both flat arrivals and no arc, an output
arc without its early and late twin, an unreadable table, or a flat check with no arc in the model.
"""

import argparse
import re
import sys


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").replace(" ", "").split(",") if value]


def read_calibration(path):
    clocks, outputs, inputs = {}, {}, {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = tcl_list(line)
            if not fields:
                continue
            kind = fields[0]
            if kind == "clock":
                name, clock, period, slew_rise, slew_fall = fields[1:6]
                clocks[clock] = {"port": name, "period": float(period), "slew": {"rise": float(slew_rise), "fall": float(slew_fall)},
                                 "early": None, "late": None}
            elif kind == "clock_load":
                name, pin, clock, edge, re_, rl, fe, fl = fields[1:9]
                entry = next(entry for entry in clocks.values() if entry["port"] == name)
                if edge == "rise":
                    entry["early"] = min(float(re_), entry["early"] if entry["early"] is not None else float(re_))
                    entry["late"] = max(float(rl), entry["late"] if entry["late"] is not None else float(rl))
            elif kind == "output":
                name, clock, edge, re_, rl, fe, fl = fields[1:8]
                if edge != "rise":
                    raise RuntimeError(f"{path}: output {name} has an arrival from the falling edge of {clock}")
                outputs.setdefault(name, {})[clock] = {"rise": (value(re_), value(rl)), "fall": (value(fe), value(fl))}
            elif kind == "input_port":
                name, clock, slew_rise, slew_fall = fields[1:5]
                inputs[name] = {"clock": clock, "slew": {"rise": float(slew_rise), "fall": float(slew_fall)},
                                "early": {}, "late": {}, "slack": {}}
            elif kind == "input_load":
                name, pin, clock, edge, re_, rl, fe, fl = fields[1:9]
                entry = inputs[name]
                # An input without a budget has a late arrival only: its early one is taken as 0 ns.
                for rf, early, late in (("rise", re_, rl), ("fall", fe, fl)):
                    if late != "---":
                        early = 0.0 if early == "---" else float(early)
                        entry["early"][rf] = min(early, entry["early"].get(rf, early))
                        entry["late"][rf] = max(float(late), entry["late"].get(rf, float(late)))
            elif kind == "input":
                name, rf, check, clock, slack = fields[1:6]
                inputs[name]["slack"][(rf, check, clock)] = float(slack)
            elif kind == "end":
                ended = True
            else:
                raise RuntimeError(f"{path}: line not understood: {line.strip()}")
    if not ended:
        raise RuntimeError(f"{path}: ends before its last line; the calibrate session did not finish")
    for clock, entry in clocks.items():
        if entry["early"] is None:
            raise RuntimeError(f"{path}: no arrival of {clock} at the pins its port drives")
    return clocks, outputs, inputs


def value(text):
    return None if text == "---" else float(text)


def tcl_list(line):
    # Words of a Tcl list line, with braces around names that hold brackets
    return [brace or word for brace, word in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_sdc(path):
    # Each output's load, and the maximum delay from each input that has no budget (the resets)
    loads, bounds = {}, {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", "")
    for match in re.finditer(r"^set_load (?:-pin_load )?(\S+) \[get_ports \{([^}]+)\}\]$", text, re.M):
        loads[match.group(2)] = float(match.group(1))
    for match in re.finditer(r"^set_max_delay(\s+-ignore_clock_latency)?\s+-from (\[list .*\]|\[get_ports \{[^}]+\}\]) ([-0-9.]+)$",
                             text, re.M):
        for name in re.findall(r"\[get_ports \{([^}]+)\}\]", match.group(2)):
            bounds[name] = (float(match.group(3)), bool(match.group(1)))
    return loads, bounds


class Table:
    def __init__(self, kind, template, start):
        self.kind = kind
        self.template = template
        self.start = start
        self.values_start = None
        self.values_end = None
        self.rows = None
        self.indexes = {}


class Library:
    """The groups of a model that the calibration touches, with the lines that hold their values."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.templates = {}
        self.pins = {}
        stack = []
        template = None
        pin = None
        timing = None
        table = None
        values = None
        for number, line in enumerate(self.lines):
            text = line.strip()
            if values is not None:
                values.append(text)
                if text.endswith(");"):
                    table.values_end = number
                    table.rows = [numbers(row) for row in re.findall(r'"([^"]*)"', " ".join(values))]
                    values = None
                continue
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "lu_table_template":
                    template = self.templates.setdefault(name, {"variables": {}, "indexes": {}})
                elif kind == "pin" and "cell" in stack:
                    pin = self.pins.setdefault(name, {"capacitance": None, "timings": []})
                elif kind == "timing" and pin is not None:
                    timing = {"attributes": {}, "tables": {}}
                    pin["timings"].append(timing)
                elif timing is not None and kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    table = Table(kind, name, number)
                    timing["tables"][kind] = table
                continue
            if text.startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "lu_table_template":
                    template = None
                elif kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    table = None
                continue
            if text.endswith("{"):
                stack.append("group")
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            index = re.match(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)\s*;', text)
            if template is not None and attribute and attribute.group(1).startswith("variable_"):
                template["variables"][attribute.group(1).replace("variable", "index")] = attribute.group(2)
            elif template is not None and index:
                template["indexes"][index.group(1)] = numbers(index.group(2))
            elif table is not None and index:
                table.indexes[index.group(1)] = numbers(index.group(2))
            elif table is not None and text.startswith("values("):
                table.values_start = number
                values = [text]
                if text.endswith(");"):
                    table.values_end = number
                    table.rows = [numbers(row) for row in re.findall(r'"([^"]*)"', text)]
                    values = None
            elif timing is not None and attribute:
                timing["attributes"][attribute.group(1)] = attribute.group(2)
            elif pin is not None and timing is None and attribute and attribute.group(1) == "capacitance":
                pin["capacitance"] = float(attribute.group(2))

    def axes(self, table):
        # Each axis of a table as (variable, points), in the order of its values
        template = self.templates.get(table.template)
        if table.template == "scalar" or template is None and not table.indexes:
            return []
        if template is None:
            raise RuntimeError(f"table {table.kind} at line {table.start + 1} names no known template {table.template}")
        found = []
        for key in ("index_1", "index_2", "index_3"):
            if key in template["variables"]:
                found.append((template["variables"][key], table.indexes.get(key, template["indexes"].get(key))))
        return found

    def evaluate(self, table, point):
        axes = self.axes(table)
        rows = table.rows
        if not axes:
            return rows[0][0]
        if len(axes) == 1:
            variable, points = axes[0]
            return interpolate(points, rows[0] if len(rows) == 1 else [row[0] for row in rows], operating(point, variable))
        if len(axes) == 2:
            (first, first_points), (second, second_points) = axes
            column = [interpolate(second_points, row, operating(point, second)) for row in rows]
            return interpolate(first_points, column, operating(point, first))
        raise RuntimeError(f"table {table.kind} at line {table.start + 1} has {len(axes)} axes")

    def shift(self, table, offset):
        rows = [[entry + offset for entry in row] for row in table.rows]
        indent = self.lines[table.values_start][: len(self.lines[table.values_start]) - len(self.lines[table.values_start].lstrip())]
        texts = ['"' + ",".join(f"{entry:.5f}".rstrip("0").rstrip(".") if "." in f"{entry:.5f}" else f"{entry:.5f}"
                                for entry in row) + '"' for row in rows]
        if len(texts) == 1:
            block = [f"{indent}values({texts[0]});"]
        else:
            block = [f"{indent}values({texts[0]},\\"] + [f"{indent}{text},\\" for text in texts[1:-1]] + [f"{indent}{texts[-1]});"]
        self.lines[table.values_start : table.values_end + 1] = block + [None] * (table.values_end + 1 - table.values_start - len(block))
        if len(block) > table.values_end + 1 - table.values_start:
            raise RuntimeError(f"table at line {table.start + 1} grew")
        table.rows = rows

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(line for line in self.lines if line is not None))


def operating(point, variable):
    if variable not in point:
        raise RuntimeError(f"no operating point for the table variable {variable}")
    return point[variable]


def interpolate(points, values, x):
    # Linear inside the table and along the end segments outside it, as a timer does
    if len(points) != len(values):
        raise RuntimeError(f"a table has {len(values)} values on an axis of {len(points)} points")
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and x > points[upper]:
        upper += 1
    x0, x1 = points[upper - 1], points[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def calibrate(library, clocks, outputs, inputs, loads, bounds):
    report = {"late": [], "early": [], "setup": [], "hold": []}
    errors = []
    unset = []
    for name, pin in library.pins.items():
        groups = {}
        for timing in pin["timings"]:
            attributes = timing["attributes"]
            groups.setdefault((attributes.get("timing_type"), attributes.get("related_pin")), []).append(timing)
        if name in outputs:
            for clock, arrival in outputs[name].items():
                arcs = groups.get(("rising_edge", clock), [])
                if len(arcs) != 2:
                    errors.append(f"output {name}: {len(arcs)} arcs from {clock}, not an early and a late one")
                    continue
                if name not in loads or pin["capacitance"] is None:
                    errors.append(f"output {name}: no load in the SDC or no capacitance in the model")
                    continue
                point = {"input_net_transition": clocks[clock]["slew"]["rise"],
                         "total_output_net_capacitance": pin["capacitance"] + loads[name]}
                order = sorted(arcs, key=lambda timing: library.evaluate(timing["tables"]["cell_rise"], point))
                for side, timing in zip(("early", "late"), order):
                    for kind, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                        table = timing["tables"].get(kind)
                        early, late = arrival[rf]
                        if table is None or early is None:
                            errors.append(f"output {name}: {side} {kind} from {clock} has no table or no flat arrival")
                            continue
                        target = late - clocks[clock]["early"] if side == "late" else early - clocks[clock]["late"]
                        offset = target - library.evaluate(table, point)
                        library.shift(table, offset)
                        report[side].append((offset, f"{name} {rf}"))
            for (timing_type, clock), arcs in groups.items():
                if timing_type == "rising_edge" and clock not in outputs[name]:
                    unset.append(f"{name} from {clock} (no flat arrival)")
        elif name in inputs:
            entry = inputs[name]
            for (rf, check, clock), slack in entry["slack"].items():
                arcs = groups.get((f"{check}_rising", clock), [])
                kind = f"{rf}_constraint"
                if len(arcs) != 1 or kind not in arcs[0]["tables"]:
                    errors.append(f"input {name}: flat {check} check of a {rf} input at {clock} has no arc in the model")
                    continue
                # The edge that the check counts to: the capture clock's period, or an input's maximum delay
                # A bound that ignores clock latency counts from the input's own arrival to the bound alone.
                latency = True
                if entry["clock"] == "none" and check == "setup" and name in bounds:
                    edge, latency = bounds[name][0], not bounds[name][1]
                elif clock == entry["clock"]:
                    edge = clocks[clock]["period"]
                else:
                    unset.append(f"{name} {check} at {clock} (budget on {entry['clock']})")
                    continue
                if rf not in entry["early"]:
                    errors.append(f"input {name}: flat {check} check of a {rf} input and no {rf} arrival at the pins it drives")
                    continue
                table = arcs[0]["tables"][kind]
                point = {"related_pin_transition": clocks[clock]["slew"]["rise"], "constrained_pin_transition": entry["slew"][rf]}
                if check == "setup":
                    target = edge - slack + (clocks[clock]["late"] if latency else 0.0) - entry["early"][rf]
                else:
                    target = entry["late"][rf] - clocks[clock]["early"] - slack
                offset = target - library.evaluate(table, point)
                library.shift(table, offset)
                report[check].append((offset, f"{name} {rf}"))
            for (timing_type, clock), arcs in groups.items():
                for rf in ("rise", "fall"):
                    check = (timing_type or "").replace("_rising", "")
                    if check in ("setup", "hold") and (rf, check, clock) not in entry["slack"]:
                        unset.append(f"{name} {check} of a {rf} input at {clock} (no flat path)")
        else:
            for (timing_type, clock) in groups:
                if timing_type in ("rising_edge", "setup_rising", "hold_rising"):
                    errors.append(f"port {name}: {timing_type} arc at {clock} and no flat figures")
    for name in set(outputs) | set(inputs):
        if name not in library.pins:
            errors.append(f"port {name} of flat timing is not in the model")
    return report, errors, unset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("calibration")
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        clocks, outputs, inputs = read_calibration(args.calibration)
        loads, bounds = read_sdc(args.sdc)
        library = Library(args.raw)
        report, errors, unset = calibrate(library, clocks, outputs, inputs, loads, bounds)
    except (RuntimeError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"calibrate_model: {args.label}: FAIL, {error!r}")
        return 1
    for error in errors[:20]:
        print(f"calibrate_model: {args.label}: {error}")
    names = {"late": "late clock-to-output", "early": "early clock-to-output", "setup": "setup", "hold": "hold"}
    for key, label in names.items():
        if report[key]:
            low, high = min(report[key]), max(report[key])
            print(f"calibrate_model: {args.label}: {len(report[key])} {label} tables moved by {low[0]:+.3f} ({low[1]}) "
                  f"to {high[0]:+.3f} ns ({high[1]})")
    print(f"calibrate_model: {args.label}: {len(unset)} arcs left as written" + (f": {'; '.join(unset[:6])}" + (" and more" if len(unset) > 6 else "") if unset else ""))
    if errors:
        print(f"calibrate_model: {args.label}: FAIL, {len(errors)} figures not matched")
        return 1
    library.write(args.out)
    print(f"calibrate_model: {args.label}: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
