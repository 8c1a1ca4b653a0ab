#!/usr/bin/env python3
"""Repair buffers of the final layout by stage and cause"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_def import DefError, read_def

# Repair buffers as the cell accounting classes them: a prefix and a running number, on a repeater
REPAIR = re.compile(r"(rebuffer|load_slew|max_cap|wire|split)(\d+)")
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|bufbuf|bufinv|dlygate4sd[123])_\d+")
PORT_BUFFER = re.compile(r"(input|output)(\d+)")
CAUSES = ["slew", "capacitance", "setup", "SRAM pin noise", "placement", "other"]


def cause_of(prefix, number, stage, first_port_buffer, drives_block):
    # The electrical repair names a buffer by the limit it repairs, and the setup repair and the repair inside
    # the timing-driven placement both name theirs rebuffer; the placement's come before the port buffers.
    # The buffers that the routed repair puts before SRAM pins against coupling noise are named wire.
    if prefix == "load_slew":
        return "slew"
    if prefix == "max_cap":
        return "capacitance"
    if prefix == "wire" and drives_block:
        return "SRAM pin noise"
    if prefix == "rebuffer":
        if stage == "placement" and number < first_port_buffer:
            return "placement"
        return "setup"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--place", required=True, help="DEF after placement")
    parser.add_argument("--cts", required=True, help="DEF after the clock tree")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--report", help="file to write the table to")
    args = parser.parse_args()
    layouts = {}
    try:
        for label, path in (("placement", args.place), ("clock tree", args.cts), ("final", args.final)):
            print(f"repair_buffers: reading {path}")
            layouts[label] = read_def(path)
    except (DefError, OSError) as error:
        print(f"repair_buffers: FAIL {error}")
        return 1

    placed, _ = layouts["placement"]
    ports = [int(match.group(2)) for name in placed if (match := PORT_BUFFER.fullmatch(name))]
    if not ports:
        print(f"repair_buffers: FAIL {args.place}: no port buffer")
        return 1
    first_port_buffer = min(ports)

    # Buffers of each layout, and the stage whose DEF first holds each one of the final layout
    buffers = {}
    for label, (components, _) in layouts.items():
        buffers[label] = {name: int(match.group(2)) for name, master in components.items()
                          if (match := REPAIR.fullmatch(name)) and REPEATER.fullmatch(master)}
    final_components, final_nets = layouts["final"]
    # Repair buffers whose output reaches an SRAM pin, directly or through further repair buffers
    loads_of = {}
    for pins in final_nets.values():
        for owner, pin in pins:
            if pin in ("X", "Y") and REPAIR.fullmatch(owner):
                loads_of[owner] = [load for load, load_pin in pins if load != owner]
    block_loads = set()
    for name in loads_of:
        reached = set(loads_of[name])
        for _ in range(4):
            reached |= {load for owner in reached if owner in loads_of for load in loads_of[owner]}
        if any(final_components.get(owner, "").startswith("sky130_sram_") for owner in reached):
            block_loads.add(name)

    table = defaultdict(Counter)
    ranges = defaultdict(lambda: [None, None])
    for name, number in buffers["final"].items():
        prefix = REPAIR.fullmatch(name).group(1)
        if name in buffers["placement"]:
            stage = "placement"
        elif name in buffers["clock tree"]:
            stage = "clock tree"
        else:
            stage = "global route and routed repair"
        cause = cause_of(prefix, number, stage, first_port_buffer, name in block_loads)
        table[stage][cause] += 1
        span = ranges[(stage, prefix, cause)]
        span[0] = number if span[0] is None else min(span[0], number)
        span[1] = number if span[1] is None else max(span[1], number)

    lines = [f"Repair buffers of the final layout ({len(buffers['final'])}) by the stage whose DEF first holds them "
             "and by cause", "",
             f"{'stage':32s}" + "".join(f" {cause:>14s}" for cause in CAUSES) + f" {'total':>7s}"]
    for stage in ("placement", "clock tree", "global route and routed repair"):
        lines.append(f"{stage:32s}" + "".join(f" {table[stage][cause]:14d}" for cause in CAUSES)
                     + f" {sum(table[stage].values()):7d}")
    lines.append(f"{'all':32s}" + "".join(f" {sum(table[s][cause] for s in table):14d}" for cause in CAUSES)
                 + f" {len(buffers['final']):7d}")
    lines += ["", f"First port buffer of placement: number {first_port_buffer}", "",
              "Name ranges behind each figure:"]
    for (stage, prefix, cause), (low, high) in sorted(ranges.items(), key=lambda item: item[1][0]):
        lines.append(f"  {stage:32s} {prefix:10s} {low:7d} to {high:7d}  {cause}")
    lines += ["", "Repair buffers present in each DEF:"]
    for label, found in buffers.items():
        prefixes = Counter(REPAIR.fullmatch(name).group(1) for name in found)
        lines.append(f"  {label:12s} {len(found):6d}  " + ", ".join(f"{key} {value}" for key, value in sorted(prefixes.items())))
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"repair_buffers: wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
