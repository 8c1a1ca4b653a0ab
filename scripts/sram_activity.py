#!/usr/bin/env python3
"""SRAM port selection and clock-pin charge on the workload"""

import argparse
import csv
import re
import sys
from pathlib import Path

from clock_gating_report import Unreadable, read_activity

PORTS = (("clk0", "csb0"), ("clk1", "csb1"))


def read_clock_energy(path):
    # Energy per rise and fall of each clock pin of each cell, split by whether its when-condition has csb high
    text = Path(path).read_text()
    units = {key: re.search(rf'{key}\s*:\s*"([^"]+)"', text) for key in ("voltage_unit", "time_unit")}
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not all(units.values()) or not load or units["voltage_unit"].group(1) != "1V" or load.group(1) != "pF":
        raise Unreadable(f"{path}: energy unit is not 1V x 1pF")
    cells = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = cell.group(1)
        following_cell = re.compile(r"\n\s*cell\s*\(").search(text, cell.end())
        body = text[cell.end(): following_cell.start() if following_cell else len(text)]
        ports = {}
        for clock, select in PORTS:
            pin = re.search(rf"pin\s*\(\s*{clock}\s*\)\s*\{{", body)
            if not pin:
                raise Unreadable(f"{path}: cell {name} has no pin {clock}")
            following = body[pin.end():]
            next_pin = re.search(r"\n\s*(pin|bus)\s*\(", following)
            if next_pin:
                following = following[:next_pin.start()]
            entries = re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;\s*'
                                 r'rise_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"\s*\)\s*;\s*\}\s*'
                                 r'fall_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"\s*\)\s*;\s*\}', following)
            if not entries:
                raise Unreadable(f"{path}: cell {name} pin {clock} has no scalar internal power")
            selected = []
            unselected = []
            for when, rise, fall in entries:
                terms = [term.strip() for term in when.split("&")]
                if select in terms:
                    unselected.append(float(rise) + float(fall))
                elif f"!{select}" in terms:
                    selected.append(float(rise) + float(fall))
                else:
                    raise Unreadable(f"{path}: cell {name} pin {clock}: condition '{when}' does not name {select}")
            if not selected or not unselected:
                raise Unreadable(f"{path}: cell {name} pin {clock}: no entry for one of the two {select} states")
            ports[clock] = (sum(selected) / len(selected), sum(unselected) / len(unselected))
        cells[name] = ports
    if not cells:
        raise Unreadable(f"{path}: no cell")
    return cells


def read_macro_power(path):
    # Internal power (W) of each SRAM instance in the sign-off power report
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    macros = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "internal_w"} <= set(reader.fieldnames):
            raise Unreadable(f"{path}: columns {reader.fieldnames}")
        for row in reader:
            if row["cell"].startswith("sky130_sram_"):
                macros[row["instance"]] = (row["cell"], float(row["internal_w"]))
    if not macros:
        raise Unreadable(f"{path}: no SRAM instance")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity per pin of the workload (Tcl)")
    parser.add_argument("--power", required=True, help="power per instance of the sign-off power group (instances.tsv)")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the SRAM macros")
    parser.add_argument("--report", help="file to write the table to")
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.liberty:
            if not Path(path).is_file():
                raise Unreadable(f"{path}: no such file")
            print(f"sram_activity: reading {path}")
            cells.update(read_clock_energy(path))
        print(f"sram_activity: reading {args.power}")
        macros = read_macro_power(args.power)
        print(f"sram_activity: reading {args.activity}")
        activity = read_activity(args.activity)
    except (Unreadable, OSError, ValueError) as error:
        print(f"sram_activity: FAIL {error}")
        return 1

    lines = ["SRAM ports on the workload (estimate: the macros have typical Liberty only)", "",
             "selected = 1 - duty of csb; charge = (rise + fall energy of the clock pin) x clock pulses per second", "",
             f"{'macro':44s} {'port':>4s} {'selected':>8s} {'pJ/edge':>7s} {'clock mW':>8s} {'unselected mW':>13s} "
             f"{'report mW':>9s}"]
    total_clock = 0.0
    total_unselected = 0.0
    total_reported = 0.0
    same_energy = True
    for macro in sorted(macros):
        cell, internal = macros[macro]
        if cell not in cells:
            print(f"sram_activity: FAIL no Liberty for {cell}")
            return 1
        macro_clock = 0.0
        rows = []
        for clock, select in PORTS:
            try:
                clock_density = activity[f"{macro}.{clock}"][0]
                select_duty = activity[f"{macro}.{select}"][1]
            except KeyError as error:
                print(f"sram_activity: FAIL no activity for {error}")
                return 1
            pulses = clock_density / 2.0
            energy_selected, energy_unselected = cells[cell][clock]
            same_energy = same_energy and abs(energy_selected - energy_unselected) < 1e-9
            selected = 1.0 - select_duty
            clock_mw = pulses * (selected * energy_selected + (1.0 - selected) * energy_unselected) * 1e-9
            unselected_mw = pulses * (1.0 - selected) * energy_unselected * 1e-9
            macro_clock += clock_mw
            total_unselected += unselected_mw
            rows.append((clock, selected, energy_unselected / 2.0, clock_mw, unselected_mw))
        total_clock += macro_clock
        total_reported += internal * 1e3
        for index, (clock, selected, edge, clock_mw, unselected_mw) in enumerate(rows):
            report = f"{internal * 1e3:9.3f}" if index == 0 else f"{'':9s}"
            lines.append(f"{macro if index == 0 else '':44s} {clock:>4s} {selected:8.4f} {edge:7.3f} {clock_mw:8.3f} "
                         f"{unselected_mw:13.3f} {report}")
    lines += ["", f"Clock-pin charge of the Liberty, every macro and port: {total_clock:.2f} mW; "
              f"internal power of the macros in the report: {total_reported:.2f} mW",
              f"Charged in cycles in which the port is not selected: {total_unselected:.2f} mW",
              f"Clock-pin energy the same whether csb is high or low: {'yes' if same_energy else 'no'}"]
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"sram_activity: wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
