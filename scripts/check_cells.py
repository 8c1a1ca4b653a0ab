#!/usr/bin/env python3
"""Cell-list check"""

import argparse
import re
import sys
from collections import Counter

from gate_netlist import NetlistError, PinDirections, lef_files, read_kit, read_netlist, short, trace_clock

TREE_CELL = re.compile(r"(s?dlclkp_\d+|clkbuf_[248]|clkinv_[248])")
BARRED_LOGIC = [
    (re.compile(r"lpflow_\w+"), "lpflow"),
    (re.compile(r"probec?_\w+"), "probe"),
    (re.compile(r"(dl[xr]\w+|lpflow_inputisolatch)_\d+"), "latch"),
    (re.compile(r"\w+_16"), "drive 16"),
]
HOLD_CELL = re.compile(r"(dlygate\w+|buf)_\d+")
DELAY_CELL = re.compile(r"(dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+")
# The resizer names every buffer of its hold repair hold<number>
HOLD_NAME = re.compile(r"hold\d+")


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))


def sample(items, count=5):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the layout")
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each")
    args = parser.parse_args()

    # Read the netlist and the pin directions
    print(f"check_cells: reading {args.netlist}")
    try:
        netlist = read_netlist(args.netlist)
        directions = PinDirections(lef_files(read_kit(args.kit)))
        loads, drivers = netlist.loads_and_drivers(directions)
    except (NetlistError, OSError, KeyError) as error:
        print(f"FAIL  netlist: {error}")
        sys.exit(1)
    print(f"check_cells: {netlist.name}, {len(netlist.instances)} instances")
    checks = Checks()

    # Trace each clock tree
    tree = {}
    for port in args.clock:
        if port not in netlist.ports or netlist.ports[port] != "input":
            checks.check(f"clock port {port}", False, "not an input of the netlist")
            continue
        cells, sinks, diodes, strays = trace_clock(netlist, loads, port)
        tree.update(cells)
        counts = Counter(cells.values())
        print(f"check_cells: {port}: {len(cells)} tree cells, {len(sinks)} clock pins, {len(diodes)} antenna diodes; "
              + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))
        checks.check(f"{port} reaches clock pins", len(sinks) > 0, f"{len(sinks)} clock pins")
        barred = {f"{name} ({cell})" for name, cell in cells.items() if not TREE_CELL.fullmatch(cell)}
        checks.check(f"{port} tree uses only clock gates and clkbuf or clkinv of drive 2 to 8", not barred,
                     sample(barred) if barred else f"{len(cells)} cells")
        checks.check(f"{port} feeds no logic", not strays, sample(strays) if strays else "")

    # Logic cells
    logic = {name: short(master) for name, (master, _) in netlist.instances.items() if name not in tree}
    for pattern, label in BARRED_LOGIC:
        found = {f"{name} ({cell})" for name, cell in logic.items() if pattern.fullmatch(cell)}
        checks.check(f"no {label} cell in the logic", not found, sample(found) if found else "")

    # Hold buffers
    hold = {name: cell for name, cell in logic.items() if HOLD_NAME.fullmatch(name)}
    print(f"check_cells: {len(hold)} hold buffers; "
          + (", ".join(f"{cell} {count}" for cell, count in sorted(Counter(hold.values()).items())) or "none yet"))
    wrong = {f"{name} ({cell})" for name, cell in hold.items() if not HOLD_CELL.fullmatch(cell)}
    checks.check("hold buffers only dlygate and buf", not wrong, f"{len(wrong)} others, such as {sample(wrong, 3)}" if wrong else "")
    # Only hold repair places delay cells, so one of another kind anywhere breaks the hold list too
    delays = {f"{name} ({cell})" for name, cell in logic.items() if DELAY_CELL.fullmatch(cell) and not HOLD_CELL.fullmatch(cell)}
    checks.check("no delay cell but dlygate", not delays, f"{len(delays)}, such as {sample(delays, 3)}" if delays else "")

    print(f"check_cells: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
