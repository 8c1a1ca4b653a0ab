#!/usr/bin/env python3
"""Sign-off power of the workload by group of cells, with each group's count and area from the cell accounting

Reads the per-instance power that the sign-off power group writes (instances.tsv) and sorts every instance into
the classes of scripts/cell_accounting.py. The synthesized classes are split by master into registers, clock
gates and logic. A report only: it judges nothing, and fails only where an input can't be read or an instance of
one input is missing from the other.
"""

import argparse
import csv
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from cell_accounting import Unreadable, classify, read_def, read_lef, read_scan_twins
from gate_netlist import NetlistError, lef_files, read_kit, read_netlist, short

REGISTER = r"(s?e?df\w*|dl[xr]\w*)_\d+"
CLOCK_GATE = r"s?dlclkp_\d+"

# Groups of the report, each a list of accounting classes; the synthesized classes are split by master first
GROUPS = [
    ("Clock network", [
        ("clock tree stages and leaf drivers", ["clock tree"]),
        ("clock gates from synthesis", ["synthesized clock gates"]),
        ("clock-gate copies", ["clock-gate copies"]),
        ("clock pad buffers", ["clock pad buffers"]),
        ("clock stand-in buffers", ["clock stand-in buffers"]),
    ]),
    ("Registers", [("flip-flops and latches", ["synthesized registers"])]),
    ("Combinational logic", [
        ("logic from synthesis", ["synthesized logic"]),
        ("logic rebuilt by repair", ["logic rebuilt by repair"]),
        ("tie cells added", ["tie cells added"]),
    ]),
    ("Repair and long-net buffers", [
        ("repair buffers", ["repair buffers"]),
        ("long-net slew buffers", ["long-net slew buffers"]),
        ("hold cells", ["hold cells"]),
        ("SRAM input buffers", ["SRAM input buffers"]),
        ("antenna repeaters and loads", ["antenna repeaters", "antenna loads"]),
    ]),
    ("Port buffers and fan-out trees", [
        ("port buffers", ["port buffers"]),
        ("reset and scan-enable trees", ["fan-out trees"]),
    ]),
    ("SRAM", [("SRAM macros", ["SRAM macros"])]),
    ("Physical cells", [
        ("antenna diodes", ["antenna diodes"]),
        ("tap cells", ["tap cells"]),
        ("decap cells", ["decap cells"]),
        ("fill cells", ["fill cells"]),
    ]),
    ("Not classified", [("other", ["other"])]),
]


def split_synthesized(label, master):
    if not label.startswith("synthesized"):
        return label
    cell = short(master)
    if re.fullmatch(CLOCK_GATE, cell):
        return "synthesized clock gates"
    if re.fullmatch(REGISTER, cell):
        return "synthesized registers"
    return "synthesized logic"


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Unreadable(f"{path}: columns {reader.fieldnames}, not {sorted(needed)}")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        raise Unreadable(f"{path}: no instance")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF that the sign-off read")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power group")
    parser.add_argument("--limits", required=True, help="sign-off limits whose [power] macro_mw each macro adds")
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        kit = read_kit(args.kit)
        areas, outputs = read_lef(lef_files(kit))
        twins = read_scan_twins(args.kit)
        netlist = read_netlist(args.netlist)
        components, _, _, clocked = read_def(args.def_file, outputs)
        power = read_power(args.power)
    except (Unreadable, NetlistError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_by_group: FAIL {error}")
        return 1
    synthesized = {name: master for name, (master, _) in netlist.instances.items()}
    missing = sorted(set(components) - set(power))
    extra = sorted(set(power) - set(components))
    if missing or extra:
        print(f"power_by_group: FAIL {len(missing)} layout instances without power ({', '.join(missing[:5])}), "
              f"{len(extra)} powered instances not in the layout ({', '.join(extra[:5])})")
        return 1

    # Each macro's stated power comes on top of what its Liberty gives, as the sign-off power group counts it;
    # it is put under internal power here.
    count, area, figures = Counter(), Counter(), {}
    stated = 0.0
    for name, master in components.items():
        label = split_synthesized(classify(name, master, synthesized, twins, clocked), master)
        count[label] += 1
        area[label] += areas[master]
        row = figures.setdefault(label, [0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate(power[name][1:]):
            row[index] += value
        if short(master) in macro_mw or master in macro_mw:
            added = float(macro_mw.get(short(master), macro_mw.get(master))) * 1e-3
            row[0] += added
            row[3] += added
            stated += added
    known = {label for _, parts in GROUPS for _, labels in parts for label in labels}
    if set(count) - known:
        print(f"power_by_group: FAIL classes without a group: {', '.join(sorted(set(count) - known))}")
        return 1
    total = sum(row[3] for row in figures.values())

    lines = [
        "Workload power by group (sign-off power group, estimate: the SRAMs have typical timing and power only)",
        "",
        f"Layout: {args.def_file}",
        f"Power: {args.power}, {len(power)} instances, total {total * 1e3:.2f} mW, of which "
        f"{stated * 1e3:.1f} mW is the macros' stated power ([power] macro_mw of {args.limits})",
        "",
        f"{'group':44s} {'cells':>7s} {'area um2':>11s} {'internal mW':>11s} {'switching mW':>12s} {'leakage mW':>10s} "
        f"{'total mW':>9s} {'share':>6s}",
    ]
    for group, parts in GROUPS:
        group_rows = []
        for part, labels in parts:
            cells = sum(count[label] for label in labels)
            size = sum(area[label] for label in labels)
            row = [sum(figures.get(label, [0.0] * 4)[index] for label in labels) for index in range(4)]
            group_rows.append((part, cells, size, row))
        cells = sum(entry[1] for entry in group_rows)
        if not cells:
            continue
        size = sum(entry[2] for entry in group_rows)
        row = [sum(entry[3][index] for entry in group_rows) for index in range(4)]
        lines.append(f"{group:44s} {cells:7d} {size:11.1f} {row[0] * 1e3:11.3f} {row[1] * 1e3:12.3f} {row[2] * 1e3:10.4f} "
                     f"{row[3] * 1e3:9.3f} {100 * row[3] / total:5.1f}%")
        if len(group_rows) > 1:
            for part, cells, size, row in group_rows:
                if cells:
                    lines.append(f"  {part:42s} {cells:7d} {size:11.1f} {row[0] * 1e3:11.3f} {row[1] * 1e3:12.3f} "
                                 f"{row[2] * 1e3:10.4f} {row[3] * 1e3:9.3f} {100 * row[3] / total:5.1f}%")
    lines.append(f"{'all instances':44s} {len(components):7d} {sum(area.values()):11.1f} {'':11s} {'':12s} {'':10s} {total * 1e3:9.3f}")
    print("\n".join(lines[2:]))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"power_by_group: wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
