#!/usr/bin/env python3
"""Repeated clock wire rate"""

import argparse
import bisect
import math
import re
import sys


def read_cell(lib_text, cell):
    start = lib_text.find('cell ("%s")' % cell)
    if start < 0:
        sys.exit("wire_rate: FAIL: no cell %s in the Liberty file" % cell)
    end = lib_text.find('\n    cell (', start + 10)
    body = lib_text[start:end if end > 0 else len(lib_text)]

    # Input capacitance and the output pin's four tables
    pins = re.findall(r'pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S)
    input_cap = None
    tables = {}
    for name, pin_body in pins:
        if '"input"' in pin_body:
            input_cap = float(re.search(r'\n\s+capacitance : ([0-9.eE+-]+);', pin_body).group(1))
        if '"output"' in pin_body:
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                match = re.search(kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);', pin_body, re.S)
                if not match:
                    sys.exit("wire_rate: FAIL: no %s table for %s" % (kind, cell))
                slews = [float(value) for value in match.group(1).split(",")]
                loads = [float(value) for value in match.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
                tables[kind] = (slews, loads, rows)
    if input_cap is None or len(tables) != 4:
        sys.exit("wire_rate: FAIL: incomplete views of %s" % cell)
    inverting = "(!A)" in body
    return input_cap, tables, inverting


def lookup(table, slew, load):
    slews, loads, rows = table

    # Bilinear interpolation, extrapolating from the edge cells
    i = min(max(bisect.bisect_left(slews, slew) - 1, 0), len(slews) - 2)
    j = min(max(bisect.bisect_left(loads, load) - 1, 0), len(loads) - 2)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def read_layer_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r'set_layer_rc -layer (\w+) -capacitance (\S+) -resistance (\S+)', line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)) * 1000.0)
    return values


def stage_rate(cell_data, cap_per_um, ohm_per_um, spacing, start_slew):
    input_cap, tables, inverting = cell_data
    wire_cap = cap_per_um * spacing
    wire_ohm = ohm_per_um * spacing
    load = wire_cap + input_cap
    elmore = wire_ohm * (wire_cap / 2 + input_cap) * 1e-3

    # Run twenty stages from a rising edge and average the last two, so that inverters count both edges
    slew = start_slew
    rising = True
    delays = []
    slews = []
    for stage in range(20):
        out_rising = rising != inverting
        delay_table = tables["cell_rise" if out_rising else "cell_fall"]
        slew_table = tables["rise_transition" if out_rising else "fall_transition"]
        cell_delay = lookup(delay_table, slew, load)
        near_slew = lookup(slew_table, slew, load)
        slew = math.sqrt(near_slew ** 2 + (math.log(9) * elmore) ** 2)
        delays.append(cell_delay + elmore)
        slews.append(slew)
        rising = out_rising
    stage_delay = (delays[-1] + delays[-2]) / 2
    return stage_delay, max(slews[-2:]), load


def main():
    parser = argparse.ArgumentParser(description="Delay per mm of a clock wire repeated by one cell")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--rc", required=True, help="the flow's per-layer values (set_layer_rc lines)")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["met3", "met4"])
    parser.add_argument("--spacings", nargs="+", type=float, default=[200, 300, 400, 500, 600, 800])
    parser.add_argument("--spacing-factor", type=float, default=1.0,
                        help="share of the capacitance left at the clock rule's spacing")
    args = parser.parse_args()

    print("wire_rate: reading %s" % args.lib)
    lib_text = open(args.lib).read()
    layer_rc = read_layer_rc(args.rc)
    print("cell layer spacing_um load_pf stage_ns slew_ns ns_per_mm")
    for cell in args.cells:
        cell_data = read_cell(lib_text, cell)
        for layer in args.layers:
            if layer not in layer_rc:
                sys.exit("wire_rate: FAIL: no values for %s in %s" % (layer, args.rc))
            cap_per_um, ohm_per_um = layer_rc[layer]
            for spacing in args.spacings:
                stage_delay, slew, load = stage_rate(cell_data, cap_per_um * args.spacing_factor, ohm_per_um, spacing, 0.1)
                print("%s %s %.0f %.4f %.3f %.3f %.3f" % (cell.split("__")[-1], layer, spacing, load, stage_delay, slew,
                                                         stage_delay / spacing * 1000.0))


if __name__ == "__main__":
    main()
