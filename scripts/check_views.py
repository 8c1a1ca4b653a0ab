#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "autoharp_sbc"
METAL_OBSTRUCTED = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYERS = {"met4", "met5"}
SPEF_RULES = ["max", "nom", "min"]
EDGE_TOLERANCE_UM = 0.005
SPAN_TOLERANCE_UM = 1.0

# Plain SDC commands; anything else in a delivered file would need this machine to run
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
MACHINE_PATH = re.compile(r"(?<![\w.\]\$}/])/(?:opt|var|work|home|tmp|usr|root|etc|mnt|srv|proc)\b|~/|\$env|\$::env")
REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
PORT_GROUP = re.compile(r"\[get_ports \{([^}]*)\}\]")


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, ok, line):
        print(f"check_views: {'PASS' if ok else 'FAIL'}  {line}")
        if not ok:
            self.failures += 1
        return ok

    def fail(self, line):
        return self.result(False, line)


def unescape(name):
    return name.replace("\\", "")


def sample(items, count=5):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise RuntimeError(f"cannot read {path}: {error.strerror}") from error


def read_def(path):
    # Die, core rows, pins, components and routed nets of the layout
    layout = {"pins": {}, "components": {}, "routed": set(), "rows": []}
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise RuntimeError(f"cannot read {path}: {error.strerror}") from error
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = [value / layout["dbu"] for value in numbers[:4]]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[12])
                    layout["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                current = unescape(words[1])
                if section == "COMPONENTS":
                    layout["components"][current] = {"master": words[2], "physical": False}
                elif section == "PINS":
                    layout["pins"][current] = {"use": "SIGNAL", "direction": None}
            if section == "COMPONENTS" and "DIST" in words and "SOURCE" in words:
                layout["components"][current]["physical"] = True
            elif section == "PINS":
                for keyword in ("USE", "DIRECTION"):
                    if keyword in words[:-1] and words[0] in ("-", "+"):
                        layout["pins"][current][keyword.lower()] = words[words.index(keyword) + 1]
            elif section == "NETS" and "ROUTED" in words:
                layout["routed"].add(current)
    if "die" not in layout or not layout["rows"]:
        raise RuntimeError(f"{path} has no DIEAREA or no rows")
    dbu = layout["dbu"]
    heights = sorted({y for _, y, _ in layout["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    layout["core"] = [min(r[0] for r in layout["rows"]) / dbu, heights[0] / dbu,
                      max(r[2] for r in layout["rows"]) / dbu, (heights[-1] + row_height) / dbu]
    return layout


def read_lef(path):
    # Macro size, pins with their shapes, and obstructions
    macro = {"pins": {}, "obstructions": {}}
    group = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE" and group is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            group = ("pin", words[1])
            macro["pins"][words[1]] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif words[0] == "OBS":
            group = ("obs", None)
        elif words[0] == "END" and group and len(words) == 1 and group[0] == "obs":
            group = None
        elif words[0] == "END" and group and len(words) > 1 and words[1] == group[1]:
            group = None
        elif group and words[0] == "LAYER":
            layer = words[1]
        elif group and words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if group[0] == "pin":
                macro["pins"][group[1]]["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif group and group[0] == "pin" and words[0] in ("USE", "DIRECTION"):
            macro["pins"][group[1]][words[0].lower()] = words[1]
    if "size" not in macro:
        raise RuntimeError(f"{path} has no macro SIZE")
    return macro


def pin_rules(spec_path):
    # Rows of the specification's pin-region table: patterns, edge, span and layer
    lines = read_text(spec_path).splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(".. list-table:: Pin regions")), None)
    if start is None:
        raise RuntimeError(f"{spec_path} has no pin-region table")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        if re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    rules = []
    for row in rows[1:]:
        patterns = re.findall(r"``([^`]+)``", row[0])
        edge = row[1].lower()
        axis = row[2].split("=")[0].strip()
        values = [float(value.replace(",", "")) for value in re.findall(r"-?[\d,]+\.\d+", row[2])]
        if " and " in row[2] and len(values) == len(patterns):
            spans = [(value - SPAN_TOLERANCE_UM, value + SPAN_TOLERANCE_UM) for value in values]
        elif len(values) >= 2:
            spans = [(values[0] - SPAN_TOLERANCE_UM, values[1] + SPAN_TOLERANCE_UM)] * len(patterns)
        else:
            raise RuntimeError(f"pin-region row {row} has no span")
        for pattern, span in zip(patterns, spans):
            rules.append({"pattern": pattern, "edge": edge, "axis": axis, "span": span, "layer": row[3]})
    if not rules:
        raise RuntimeError(f"{spec_path}: pin-region table has no rows")
    return rules


def covers(boxes, target):
    # Whether the union of boxes covers the target box
    x0, y0, x1, y1 = target
    cuts = sorted({x0, x1} | {b[0] for b in boxes if x0 < b[0] < x1} | {b[2] for b in boxes if x0 < b[2] < x1})
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= middle <= b[2])
        reach = y0
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y1:
            return False
    return True


def check_lef(check, views, layout, rules):
    print("check_views: LEF abstract")
    macro = read_lef(views / f"{DESIGN}.lef")
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.result(macro.get("name") == DESIGN, f"lef macro name {macro.get('name')}")
    check.result(abs(macro["size"][0] - width) < 1e-3 and abs(macro["size"][1] - height) < 1e-3,
                 f"lef size {macro['size'][0]} x {macro['size'][1]} against the die {width} x {height}")

    # Pins against the layout's
    signal = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = set(macro["pins"]) - signal
    layout_signal = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layout_supply = set(layout["pins"]) - layout_signal
    check.result(signal == layout_signal, f"lef signal pins {len(signal)} against {len(layout_signal)} in the layout"
                 + (f" (missing {sample(layout_signal - signal)}; extra {sample(signal - layout_signal)})"
                    if signal != layout_signal else ""))

    # Each signal pin on its edge and layer, within its region
    misplaced = []
    for name in sorted(signal):
        matches = [rule for rule in rules if fnmatch.fnmatchcase(name, rule["pattern"])]
        shapes = macro["pins"][name]["shapes"]
        if len(matches) != 1:
            misplaced.append(f"{name} (matches {len(matches)} pin regions)")
            continue
        rule = matches[0]
        if not shapes:
            misplaced.append(f"{name} (no shape)")
            continue
        layers = {layer for layer, _ in shapes}
        if layers != {rule["layer"]}:
            misplaced.append(f"{name} (on {'/'.join(sorted(layers))}, not {rule['layer']})")
            continue
        edge_of = {"west": lambda b: abs(b[0]) < EDGE_TOLERANCE_UM, "east": lambda b: abs(b[2] - width) < EDGE_TOLERANCE_UM,
                   "south": lambda b: abs(b[1]) < EDGE_TOLERANCE_UM, "north": lambda b: abs(b[3] - height) < EDGE_TOLERANCE_UM}
        touching = [box for _, box in shapes if edge_of[rule["edge"]](box)]
        if not touching:
            misplaced.append(f"{name} (not on the {rule['edge']} edge)")
            continue
        box = touching[0]
        centre = (box[0] + box[2]) / 2 if rule["axis"] == "x" else (box[1] + box[3]) / 2
        if not rule["span"][0] <= centre <= rule["span"][1]:
            misplaced.append(f"{name} (at {rule['axis']} = {centre:.2f}, outside {rule['span'][0]:.2f} to {rule['span'][1]:.2f})")
    check.result(not misplaced, f"lef pins on their edge, layer and region by the specification's pin-region table"
                 + (f": {len(misplaced)} wrong, {sample(misplaced, 3)}" if misplaced else f" ({len(signal)} pins)"))

    # Obstructions over the core on the signal layers
    core = layout["core"]
    uncovered = [layer for layer in METAL_OBSTRUCTED if not covers(macro["obstructions"].get(layer, []), core)]
    check.result(not uncovered, "lef obstructions cover the core on " + "..".join([METAL_OBSTRUCTED[0], METAL_OBSTRUCTED[-1]])
                 + (f", not on {', '.join(uncovered)}" if uncovered else ""))

    # Supply pins on the grid's layers
    wrong = [f"{name} on {layer}" for name in supply for layer, _ in macro["pins"][name]["shapes"] if layer not in SUPPLY_LAYERS]
    empty = [name for name in supply if not macro["pins"][name]["shapes"]]
    check.result(supply == layout_supply and not wrong and not empty,
                 f"lef supply pins {', '.join(sorted(supply)) or 'none'} against {', '.join(sorted(layout_supply))}, "
                 f"on {'/'.join(sorted(SUPPLY_LAYERS))}" + (f": {sample(wrong + empty, 3)}" if wrong or empty else ""))
    return macro


def verilog_ports(text):
    # Port bits of the first module, from its declarations
    ports = set()
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if bits:
                high, low = (int(value) for value in bits[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)


def check_netlists(check, views, layout):
    print("check_views: netlists")
    supply_nets = {name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    components = layout["components"]
    logic = {name for name, component in components.items() if not component["physical"]}
    for label, file_name, with_supply in (("netlist", f"{DESIGN}.v", False), ("supply netlist", f"{DESIGN}_pg.v", True)):
        text = read_text(views / file_name)
        expected = set(layout["pins"]) if with_supply else set(layout["pins"]) - supply_nets
        ports = verilog_ports(text)
        check.result(ports == expected, f"{label} ports {len(ports)} against {len(expected)} pins of the layout"
                     + (f" (missing {sample(expected - ports)}; extra {sample(ports - expected)})" if ports != expected else ""))
        instances = {}
        unpowered = 0
        for master, name, connections in INSTANCE.findall(text):
            instances[unescape(name.strip())] = master
            if with_supply and not all(f"({net})" in connections for net in supply_nets):
                unpowered += 1
        names = set(instances)
        check.result(names == set(components),
                     f"{label} instances {len(names)} against {len(components)} components of the layout"
                     + (f" (missing {sample(set(components) - names)}; extra {sample(names - set(components))})"
                        if names != set(components) else ""))
        check.result(logic <= names, f"{label} holds all {len(logic)} components that are not fill, decap or taps"
                     + (f", missing {sample(logic - names)}" if not logic <= names else ""))
        if with_supply:
            check.result(unpowered == 0 and instances, f"supply netlist connects {' and '.join(sorted(supply_nets))} "
                         f"on every instance ({unpowered} without)")


def check_parasitics(check, views, layout):
    print("check_views: parasitics")
    for rules in SPEF_RULES:
        path = views / f"{DESIGN}_{rules}.spef"
        design = None
        names = {}
        nets = []
        section = None
        try:
            handle = open(path)
        except OSError as error:
            check.fail(f"spef {rules}: cannot read {path}: {error.strerror}")
            continue
        with handle:
            for line in handle:
                if line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*D_NET"):
                    section = "nets"
                    nets.append(line.split()[1])
                elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                elif section == "map" and line.startswith("*") and not line[1:2].isdigit() and line.strip():
                    section = None
        found = {unescape(names.get(net, net)) for net in nets}
        routed = layout["routed"]
        check.result(design == DESIGN, f"spef {rules} names the design {design}")
        check.result(found == routed, f"spef {rules} has {len(found)} nets against {len(routed)} routed nets of the layout"
                     + (f" (missing {sample(routed - found)}; extra {sample(found - routed)})" if found != routed else ""))


def sdc_lines(text):
    # Logical lines without comments
    joined = text.replace("\\\n", " ")
    return [" ".join(line.split()) for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def sdc_clocks(lines):
    return {re.search(r"-name (\S+)", line).group(1): line for line in lines if line.startswith("create_clock")}


def check_constraints(check, views, layout, reference_dir, modes):
    print("check_views: constraints")
    clocks_of_mode = {}
    ports = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for mode in modes:
        text = read_text(views / f"{DESIGN}_{mode}.sdc")
        lines = sdc_lines(text)
        commands = {line.split()[0] for line in lines}
        check.result(not re.search(r"(^|[\s\[;])source\s", text, re.M), f"sdc {mode} sources no file")
        paths = sorted({match.group(0) for match in MACHINE_PATH.finditer(text)})
        check.result(not paths, f"sdc {mode} names no path of this machine" + (f": {', '.join(paths)}" if paths else ""))
        check.result(commands <= SDC_COMMANDS, f"sdc {mode} uses only SDC commands"
                     + (f", not {', '.join(sorted(commands - SDC_COMMANDS))}" if not commands <= SDC_COMMANDS else ""))

        # Clocks of the mode, propagated behind the built tree
        reference = sdc_lines(read_text(Path(reference_dir) / f"{mode}_reference.sdc"))
        clocks = sdc_clocks(lines)
        expected = sdc_clocks(reference)
        clocks_of_mode[mode] = {re.search(r"get_ports \{(\S+)\}", line).group(1) for line in expected.values()}
        check.result(clocks == expected and expected, f"sdc {mode} defines the clocks {', '.join(sorted(expected))} as the mode does"
                     + (f" (written {', '.join(sorted(clocks))})" if clocks != expected else ""))
        propagated = {name for name in expected if f"set_propagated_clock [get_clocks {{{name}}}]" in lines}
        check.result(propagated == set(expected), f"sdc {mode} propagates every clock"
                     + (f", not {', '.join(sorted(set(expected) - propagated))}" if propagated != set(expected) else ""))

        # Every constraint of the mode, the port budgets without their reference pins
        written = sorted(REFERENCE_PIN.sub("", line) for line in lines if not line.startswith("set_propagated_clock"))
        wanted = sorted(line for line in reference if not line.startswith("set_propagated_clock"))
        missing = sorted(set(wanted) - set(written))
        extra = sorted(set(written) - set(wanted))
        check.result(written == wanted, f"sdc {mode} sets the {len(wanted)} constraints of the mode"
                     + (f": {len(missing)} missing ({'; '.join(missing[:2])}), {len(extra)} extra ({'; '.join(extra[:2])})"
                        if written != wanted else ""))

        # Every port either a clock, held by case analysis, budgeted or bounded
        constrained = set()
        for line in lines:
            command = line.split()[0]
            if command in ("set_input_delay", "set_output_delay", "set_case_analysis") or \
                    (command == "set_max_delay" and "-from" in line):
                for group in PORT_GROUP.findall(line):
                    constrained.update(group.split())
        free = ports - constrained - clocks_of_mode[mode]
        check.result(not free, f"sdc {mode} constrains every port but the clocks"
                     + (f", not {len(free)}: {sample(free)}" if free else f" ({len(ports)} ports)"))
    return clocks_of_mode


def read_liberty(path):
    # Library name, nominal conditions, cells with their pins and clock pins
    library = {"cells": {}}
    stack = []
    for line in read_text(path).splitlines():
        text = line.strip()
        group = re.match(r'(library|cell|pin|pg_pin|bus|\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "library":
                library["name"] = name
            elif kind == "cell" and len(stack) == 2:
                library["cells"][name] = {"pins": set(), "pg_pins": set(), "clocks": set()}
            elif kind in ("pin", "pg_pin") and len(stack) > 2 and stack[1][0] == "cell":
                cell = library["cells"][stack[1][1]]
                cell["pg_pins" if kind == "pg_pin" else "pins"].add(name)
            continue
        if text.startswith("}"):
            if stack:
                stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*([^;]+);", text)
        if attribute and len(stack) == 1 and attribute.group(1) in ("nom_temperature", "nom_voltage"):
            library[attribute.group(1)] = float(attribute.group(2))
        elif attribute and attribute.group(1) == "clock" and attribute.group(2).strip() == "true" and stack and stack[-1][0] == "pin":
            library["cells"][stack[1][1]]["clocks"].add(stack[-1][1])
        if text.endswith("{") and not group:
            stack.append(("group", ""))
    return library


def corner_conditions(corner):
    # Temperature and voltage from a corner name such as ff_n40C_1v95
    match = re.fullmatch(r"[a-z]{2}_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise RuntimeError(f"corner name {corner} is not of the form ss_100C_1v60")
    sign, degrees, volts, hundredths = match.groups()
    return (-1 if sign else 1) * float(degrees), float(f"{volts}.{hundredths}")


def check_models(check, views, macro, modes, corners, clocks_of_mode):
    print("check_views: timing models")
    signal = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = set(macro["pins"]) - signal
    for mode in modes:
        for corner in corners:
            label = f"liberty {mode} {corner}"
            path = views / f"{DESIGN}_{mode}_{corner}.lib"
            if not path.is_file():
                check.fail(f"{label}: no file {path}")
                continue
            library = read_liberty(path)
            temperature, voltage = corner_conditions(corner)
            check.result(library.get("name") == f"{DESIGN}_{mode}_{corner}" and library.get("nom_temperature") == temperature
                         and library.get("nom_voltage") == voltage,
                         f"{label}: library {library.get('name')} at {library.get('nom_temperature')} C and "
                         f"{library.get('nom_voltage')} V")
            cells = library["cells"]
            if not check.result(list(cells) == [DESIGN], f"{label}: cells {', '.join(cells) or 'none'}"):
                continue
            cell = cells[DESIGN]
            check.result(cell["pins"] == signal and cell["pg_pins"] == supply,
                         f"{label}: {len(cell['pins'])} pins and {len(cell['pg_pins'])} supply pins against the LEF's "
                         f"{len(signal)} and {len(supply)}"
                         + (f" (missing {sample((signal - cell['pins']) | (supply - cell['pg_pins']))}; "
                            f"extra {sample((cell['pins'] - signal) | (cell['pg_pins'] - supply))})"
                            if cell["pins"] != signal or cell["pg_pins"] != supply else ""))
            check.result(cell["clocks"] == clocks_of_mode.get(mode), f"{label}: clock pins {', '.join(sorted(cell['clocks'])) or 'none'}")


def check_stream(check, views, layout):
    print("check_views: GDS")
    import klayout.db

    path = views / f"{DESIGN}.gds"
    if not path.is_file():
        check.fail(f"gds: no file {path}")
        return
    stream = klayout.db.Layout()
    stream.read(str(path))
    tops = [cell.name for cell in stream.top_cells()]
    if not check.result(tops == [DESIGN], f"gds top cell {', '.join(tops) or 'none'}"):
        return
    box = stream.top_cells()[0].dbbox()
    die = layout["die"]
    found = [box.left, box.bottom, box.right, box.top]
    check.result(all(abs(a - b) < 1e-3 for a, b in zip(found, die)),
                 f"gds bounding box ({found[0]:g} {found[1]:g}) ({found[2]:g} {found[3]:g}) against the die "
                 f"({die[0]:g} {die[1]:g}) ({die[2]:g} {die[3]:g})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--reference", required=True, help="folder of the reference constraints")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    check = Checker()

    # Read the layout the views came from
    print(f"check_views: reading {args.layout}")
    try:
        layout = read_def(args.layout)
        rules = pin_rules(args.spec)
    except (RuntimeError, ValueError) as error:
        check.fail(str(error))
        print("check_views: FAIL")
        return 1
    check.result(layout.get("design") == DESIGN, f"layout design {layout.get('design')}")

    # Check each view, and fail a view that can't be read
    macro = {"pins": {}}
    clocks_of_mode = {}
    steps = [
        ("lef", lambda: check_lef(check, views, layout, rules)),
        ("netlist", lambda: check_netlists(check, views, layout)),
        ("spef", lambda: check_parasitics(check, views, layout)),
        ("sdc", lambda: check_constraints(check, views, layout, args.reference, args.modes)),
        ("liberty", lambda: check_models(check, views, macro, args.modes, args.corners, clocks_of_mode)),
        ("gds", lambda: check_stream(check, views, layout)),
    ]
    for name, step in steps:
        try:
            result = step()
        except Exception as error:
            check.fail(f"{name}: {type(error).__name__}: {error}")
            continue
        if name == "lef":
            macro.update(result)
        elif name == "sdc":
            clocks_of_mode.update(result)

    print(f"check_views: {'PASS' if check.failures == 0 else 'FAIL'} ({check.failures} failed) on {views}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
