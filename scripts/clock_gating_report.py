#!/usr/bin/env python3
"""Registers behind clock gates, by unit and by gate"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import NetlistError, read_netlist, short
from layout_def import DefError, read_def

FLOP = re.compile(r"s?e?df\w+_\d+")
GATE = re.compile(r"s?dlclkp_\d+")
REPEATER = re.compile(r"(clk)?(buf|inv)_\d+")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCKS = ("clk_bus", "clk_mem")
STAND_IN = re.compile(r"clock_(mem_)?stand_in_\d+")


class Unreadable(Exception):
    pass


def read_activity(path):
    # Toggle density (per second) and duty of each pin, by the netlist's instance name and pin
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            # The table ends where the loop that applies it begins
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def unit_of(name):
    # Top-level unit of an instance: its path up to the first u_ level (g_bank[3].u_tag_bank, u_data_phase)
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def clock_sources(netlist):
    # Source of each flop's clock: the port, or the clock gate whose GCLK reaches it through repeaters
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in ("X", "Y", "GCLK"):
            for net in pins.get(pin, []):
                if net is not None:
                    drivers[net] = name
    aliases = dict(netlist.aliases)
    sources = {}
    for name, (master, pins) in netlist.instances.items():
        if not FLOP.fullmatch(short(master)):
            continue
        net = pins["CLK"][0]
        for _ in range(64):
            net = aliases.get(net, net)
            if net in CLOCKS:
                sources[name] = ("port", net)
                break
            driver = drivers.get(net)
            if driver is None:
                raise Unreadable(f"clock net {net} of {name} has no driver")
            cell = short(netlist.instances[driver][0])
            if GATE.fullmatch(cell):
                sources[name] = ("gate", driver)
                break
            if not REPEATER.fullmatch(cell):
                raise Unreadable(f"clock of {name} comes from {driver} ({cell}), neither a port, a gate nor a repeater")
            net = netlist.instances[driver][1]["A"][0]
        else:
            raise Unreadable(f"clock of {name} not traced within 64 levels")
    return sources


def layout_sources(def_file, flops):
    # Registers of the final layout by what drives their clock pin: stand-in buffers, gates or gate copies
    components, nets = read_def(def_file)
    count = Counter()
    for pins in nets.values():
        driver = None
        for owner, pin in pins:
            if pin == "GCLK":
                driver = "clock gates and their copies"
            elif pin == "X" and STAND_IN.fullmatch(owner):
                driver = "stand-in buffers"
        if driver is None:
            continue
        count[driver] += sum(1 for owner, pin in pins if pin == "CLK" and owner in flops)
    missing = sum(1 for flop in flops if flop not in components)
    return count, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--activity", required=True, help="activity per pin of the workload (Tcl)")
    parser.add_argument("--def", dest="def_file", help="final layout DEF, to count registers behind stand-ins")
    parser.add_argument("--report", help="file to write the tables to")
    args = parser.parse_args()
    try:
        if not Path(args.netlist).is_file():
            raise Unreadable(f"{args.netlist}: no such file")
        print(f"clock_gating_report: reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        print(f"clock_gating_report: reading {args.activity}")
        activity = read_activity(args.activity)
        sources = clock_sources(netlist)
    except (Unreadable, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"clock_gating_report: FAIL {error}")
        return 1

    # Registers by unit
    gated = Counter()
    direct = Counter()
    enabled = Counter()
    behind = Counter()
    for flop, (kind, source) in sources.items():
        unit = unit_of(flop)
        if kind == "gate":
            gated[unit] += 1
            behind[source] += 1
        else:
            direct[unit] += 1
            # The register type in the name ($_DFFE_...) or an enable flop marks an enable in the RTL
            if "$_DFFE_" in flop or "$_SDFFE_" in flop or short(netlist.instances[flop][0]).startswith(("edf", "sedf")):
                enabled[unit] += 1
    lines = [f"Registers by unit ({len(sources)} registers, from the synthesized netlist)", ""]
    lines.append(f"{'unit':36s} {'registers':>9s} {'gated':>7s} {'direct':>7s} {'direct with enable':>18s}")
    groups = defaultdict(list)
    for unit in set(gated) | set(direct):
        groups[pattern_of(unit)].append(unit)
    for group in sorted(groups):
        units = groups[group]
        label = group if len(units) == 1 else f"{group} x{len(units)}"
        total = sum(gated[u] + direct[u] for u in units)
        lines.append(f"{label:36s} {total:9d} {sum(gated[u] for u in units):7d} {sum(direct[u] for u in units):7d} "
                     f"{sum(enabled[u] for u in units):18d}")
    lines.append(f"{'all':36s} {len(sources):9d} {sum(gated.values()):7d} {sum(direct.values()):7d} "
                 f"{sum(enabled.values()):18d}")

    # Gates by group, with the original gate's pins (copies repeat its enable)
    gates = sorted(name for name, (master, _) in netlist.instances.items() if GATE.fullmatch(short(master)))
    by_group = defaultdict(list)
    for gate in gates:
        by_group[pattern_of(gate)].append(gate)
    lines += ["", f"Clock gates by group ({len(gates)} gates; duty of GATE, and GCLK pulses per cycle, which is the "
              "GCLK toggle density over the CLK toggle density)", ""]
    lines.append(f"{'gate group':58s} {'gates':>5s} {'registers':>9s} {'GATE duty':>17s} {'GCLK pulses/cycle':>17s}")
    weighted = 0.0
    copies_checked = 0
    copies_apart = 0.0
    try:
        for group in sorted(by_group):
            members = by_group[group]
            duties = []
            pulses = []
            for gate in members:
                enable = activity[f"{gate}.GATE"]
                clock = activity[f"{gate}.CLK"]
                output = activity[f"{gate}.GCLK"]
                if clock[0] <= 0:
                    raise Unreadable(f"{gate}.CLK does not toggle")
                duties.append(enable[1])
                pulses.append(output[0] / clock[0])
                weighted += behind[gate] * output[0] / clock[0]
                for copy in range(1, 1000):
                    twin = activity.get(f"{gate}_copy{copy}.GATE")
                    if twin is None:
                        break
                    copies_checked += 1
                    copies_apart = max(copies_apart, abs(twin[1] - enable[1]))
            registers = sum(behind[gate] for gate in members)
            duty = f"{sum(duties) / len(duties):.4f}" if len(members) == 1 else \
                f"{min(duties):.4f}-{max(duties):.4f}"
            pulse = f"{sum(pulses) / len(pulses):.4f}" if len(members) == 1 else \
                f"{min(pulses):.4f}-{max(pulses):.4f}"
            lines.append(f"{group:58s} {len(members):5d} {registers:9d} {duty:>17s} {pulse:>17s}")
    except KeyError as error:
        print(f"clock_gating_report: FAIL no activity for {error}")
        return 1
    gated_total = sum(gated.values())
    lines += ["", f"Gated registers clocked per cycle on the workload: {weighted:.1f} of {gated_total} "
              f"({100 * weighted / gated_total:.2f} %); direct registers: {sum(direct.values())} every cycle",
              f"Gate copies checked against their original's GATE duty: {copies_checked}, "
              f"largest difference {copies_apart:.6f}"]

    if args.def_file:
        print(f"clock_gating_report: reading {args.def_file}")
        try:
            count, missing = layout_sources(args.def_file, set(sources))
        except (DefError, OSError) as error:
            print(f"clock_gating_report: FAIL {error}")
            return 1
        lines += ["", f"Final layout ({args.def_file}): {count['stand-in buffers']} registers behind stand-in buffers, "
                  f"{count['clock gates and their copies']} behind clock gates and their copies, "
                  f"{missing} synthesized registers not found"]

    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"clock_gating_report: wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
