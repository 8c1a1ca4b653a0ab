#!/usr/bin/env python3
"""Cell accounting of a layout against the synthesized netlist"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import NetlistError, lef_files, read_kit, read_netlist, short

REPEATER = r"(buf|inv|clkbuf|clkinv|bufbuf|bufinv|dlygate4sd[123])_\d+"
CLOCK_REPEATER = r"(clkbuf|clkinv)_\d+"
CLOCK_GATE = r"s?dlclkp_\d+"
LOGIC = r"(?!s?e?df|s?dlclkp|dl[xr]|conb|diode|decap|fill|tap)[a-z0-9]+_\d+"

# Classes of cells that the layout adds, by name pattern and master pattern
# The repair and antenna steps name their cells with a prefix and a running number; the clock tree builder
# names its cells clkbuf_<level>_<index>[_f]_<net> or clkbuf_leaf_<index>_<net>, and the scripted clk_bus tree
# names its stages, leaf drivers, pad buffers and stand-in buffers clock_<kind>_<index>.
ADDED = [
    ("clock tree", r"(clkbuf|clkload)_.+", CLOCK_REPEATER),
    ("clock tree", r"clock_(top|leaf)_\d+", CLOCK_REPEATER),
    ("clock pad buffers", r"clock_pad_\d+", CLOCK_REPEATER),
    ("clock stand-in buffers", r"clock_(mem_)?stand_in_\d+", CLOCK_REPEATER),
    ("fan-out trees", r"(reset_bus_tree|reset_mem_tree|scan_en_tree)_\d+_\d+_\d+", REPEATER),
    ("fan-out trees", r".+_invert", r"inv_\d+"),
    ("port buffers", r"(input|output)\d+", REPEATER),
    ("port buffers", r"(scan_en|test_mode)_port_buffer\d*", REPEATER),
    ("repair buffers", r"(rebuffer|load_slew|max_cap|wire|split)\d+", REPEATER),
    ("logic rebuilt by repair", r"remap\d+", LOGIC),
    ("hold cells", r"hold\d+", r"(buf_\d+|dlygate4sd[123]_1)"),
    ("antenna diodes", r"(ANTENNA|macro_diode)_\d+", r"diode_\d+"),
    ("antenna repeaters", r"antbuf\d+", REPEATER),
    ("antenna loads", r"antload\d+", REPEATER),
    ("tap cells", r"TAP_TAPCELL_ROW_\d+_\d+(_\d+)?", r"tapvpwrvgnd_1"),
    ("decap cells", r"FILLER_\d+_\d+", r"decap_\d+"),
    ("fill cells", r"FILLER_\d+_\d+", r"fill_\d+"),
    ("fill cells", r"PADFILL_\d+", r"fill_\d+"),
    ("long-net slew buffers", r"long_slew\d+", REPEATER),
    ("SRAM input buffers", r"macro_input\d+", REPEATER),
    ("tie cells added", r"(rebuffer|load_slew|max_cap|wire|split|remap)\d+_\d+", r"conb_1"),
]
ORDER = ["synthesized, unchanged", "synthesized, scan flops", "synthesized, resized", "SRAM macros",
         "clock-gate copies", "clock tree", "clock pad buffers", "clock stand-in buffers", "fan-out trees", "port buffers", "repair buffers",
         "logic rebuilt by repair", "long-net slew buffers", "SRAM input buffers", "hold cells", "tie cells added", "antenna diodes", "antenna repeaters",
         "antenna loads", "tap cells", "decap cells", "fill cells", "other"]
# Classes that the flow leaves out of its own cell count
NOT_COUNTED = {"SRAM macros", "tap cells", "decap cells", "fill cells"}


class Unreadable(Exception):
    pass


def function(master):
    # Cell name without its drive, with the buffer and inverter variants taken as one function
    base = re.sub(r"_\d+$", "", short(master))
    if base in ("inv", "clkinv", "bufinv", "clkinvlp"):
        return "inv"
    if base in ("buf", "clkbuf", "bufbuf"):
        return "buf"
    return base


def read_lef(paths):
    # Size in um2 and output pins of each master
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return areas, outputs


def read_scan_twins(kit_path):
    match = re.search(r"^array set scan_twin \{(.*)\}$", Path(kit_path).read_text(), re.M)
    if not match:
        raise Unreadable(f"{kit_path}: no scan_twin table")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def read_def(path, outputs):
    # Components with their masters and placement, and for each one whether it drives a load and takes a clock
    components = {}
    unplaced = []
    drives = set()
    clocked = set()
    section = None
    statement = []
    counts = {"COMPONENTS": None, "NETS": None}
    with open(path) as layout:
        for line in layout:
            if section is None:
                words = line.split()
                if words and words[0] in counts and len(words) >= 2:
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"{path}: unparsed component: {text.strip()[:80]}")
                name = words[1].replace("\\", "")
                components[name] = words[2]
                if not re.search(r"\+ (PLACED|FIXED|COVER) ", text):
                    unplaced.append(name)
            else:
                head = re.split(r"\s\+\s", text, maxsplit=1)
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                use = re.search(r"\+ USE (\w+)", text)
                drivers = []
                others = 0
                for owner, pin in pins:
                    owner = owner.replace("\\", "")
                    if owner != "PIN" and pin in outputs.get(components.get(owner), ()):
                        drivers.append(owner)
                    else:
                        others += 1
                        if use and use.group(1) == "CLOCK" and owner != "PIN":
                            clocked.add(owner)
                if others:
                    drives.update(drivers)
    for section, count in counts.items():
        if count is None:
            raise Unreadable(f"{path}: no {section} section")
    if len(components) != counts["COMPONENTS"]:
        raise Unreadable(f"{path}: {len(components)} components read, the header gives {counts['COMPONENTS']}")
    return components, unplaced, drives, clocked


def classify(name, master, synthesized, twins, clocked):
    # Class of one placed cell, by its name and master, and whether it came from synthesis
    cell = short(master)
    if name in synthesized:
        original = synthesized[name]
        if master.startswith("sky130_sram_"):
            return "SRAM macros"
        if master == original:
            return "synthesized, unchanged"
        if original in twins and function(master) == function(twins[original]):
            return "synthesized, scan flops"
        if function(master) == function(original):
            return "synthesized, resized"
        return "other"
    copy = re.fullmatch(r"(.+)_copy\d+", name)
    if copy and re.fullmatch(CLOCK_GATE, cell) and re.fullmatch(CLOCK_GATE, short(synthesized.get(copy.group(1), ""))):
        return "clock-gate copies"
    tie = re.fullmatch(r"(.+)_\d+", name)
    if cell == "conb_1" and tie and tie.group(1) in synthesized:
        return "tie cells added"
    for label, name_pattern, master_pattern in ADDED:
        if re.fullmatch(name_pattern, name) and re.fullmatch(master_pattern, cell):
            if label == "clock tree" and name.startswith("clk") and name not in clocked:
                return "other"
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the views, the synthesized netlist and the layout
    try:
        kit = read_kit(args.kit)
        areas, outputs = read_lef(lef_files(kit))
        twins = read_scan_twins(args.kit)
        print(f"cell_accounting: reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        print(f"cell_accounting: reading {args.def_file}")
        components, unplaced, drives, clocked = read_def(args.def_file, outputs)
    except (Unreadable, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    synthesized = {name: master for name, (master, _) in netlist.instances.items()}
    unknown = sorted({master for master in list(components.values()) + list(synthesized.values()) if master not in areas})
    if unknown:
        print(f"FAIL  masters missing from the LEF files: {', '.join(unknown[:5])}")
        sys.exit(1)
    print(f"cell_accounting: {len(synthesized)} synthesized instances, {len(components)} components")

    # Sort every component into its class
    counts = Counter()
    area = Counter()
    idle = Counter()
    driving = set()
    masters = defaultdict(Counter)
    others = []
    delta = Counter()
    swap_delta = 0.0
    for name, master in components.items():
        label = classify(name, master, synthesized, twins, clocked)
        counts[label] += 1
        area[label] += areas[master]
        masters[label][short(master)] += 1
        if outputs.get(master):
            driving.add(label)
            idle[label] += name not in drives
        if label == "other":
            others.append(f"{name} ({short(master)})")
        if name in synthesized:
            delta[label] += areas[master] - areas[synthesized[name]]
            if label == "synthesized, scan flops":
                swap_delta += areas[twins[synthesized[name]]] - areas[synthesized[name]]
    removed = [name for name in synthesized if name not in components]
    removed_area = sum(areas[synthesized[name]] for name in removed)
    synthesized_area = sum(areas[master] for master in synthesized.values())
    flow_count = sum(counts[label] for label in ORDER if label not in NOT_COUNTED)
    flow_area = sum(area[label] for label in ORDER if label not in NOT_COUNTED)

    # Report
    lines = [
        "Cell accounting",
        "",
        f"Layout: {args.def_file}",
        f"Synthesized netlist: {args.netlist}, {len(synthesized)} instances, {synthesized_area:.1f} um2",
        f"Synthesized instances not in the layout (removed or rebuilt by repair): {len(removed)}, {removed_area:.1f} um2",
        "",
        f"{'class':26s} {'cells':>8s} {'area um2':>12s} {'change um2':>11s} {'drive nothing':>13s}  masters",
    ]
    for label in ORDER:
        if not counts[label] and label != "other":
            continue
        change = f"{delta[label]:+11.1f}" if label.startswith("synthesized") else f"{'':11s}"
        mix = ", ".join(f"{cell} {count}" for cell, count in masters[label].most_common(4))
        if len(masters[label]) > 4:
            mix += f" and {len(masters[label]) - 4} more"
        lines.append(f"{label:26s} {counts[label]:8d} {area[label]:12.1f} {change} "
                     f"{idle[label] if label in driving else '-':>13}  {mix}")
    lines += [
        f"{'all components':26s} {len(components):8d} {sum(area.values()):12.1f}",
        f"{'cells the flow counts':26s} {flow_count:8d} {flow_area:12.1f}   (without macros, taps, decap and fill)",
        "",
        f"The scan swap itself changes the area by {swap_delta:+.1f} um2; the rest of that row's change is later resizing.",
    ]
    print("\n".join(lines[2:]))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"cell_accounting: wrote {args.report}")

    # Verdict
    failed = 0
    for ok, text in [
        (not others, f"every placed cell has a class: {len(others)} left over"
         + (f", such as {', '.join(others[:5])}" if others else "")),
        (not unplaced, f"every component is placed: {len(unplaced)} unplaced"
         + (f", such as {', '.join(unplaced[:5])}" if unplaced else "")),
    ]:
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
