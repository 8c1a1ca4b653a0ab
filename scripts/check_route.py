#!/usr/bin/env python3
"""Route gate"""

import argparse
import fnmatch
import re
import sys
from itertools import combinations
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
KINDS = ["setup", "hold"]

# Timer warnings in a constraint log that name a mode, not a constraint
MODE_WARNINGS = re.compile(r"\[WARNING STA-(3373|1556)\] mode \S+ has (no scene|several scenes)")
DRC_MARKER = re.compile(r"^\s*violation type", re.M)


class ReportError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from error


def read_pending(path, design):
    # Rows NAME:CHECK[:ITEM] with a reason; rows without a colon belong to the project's own scripts
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise ReportError(f"{path}:{number}: row without a reason: {text}")
        parts = words[0].split(":")
        if len(parts) == 1:
            continue
        if len(parts) > 3 or not all(parts):
            raise ReportError(f"{path}:{number}: unparsed row: {text}")
        name, check = parts[0], parts[1]
        item = parts[2] if len(parts) == 3 else "*"
        if fnmatch.fnmatchcase(design, name) or fnmatch.fnmatchcase(design, name + "-*"):
            rows.append((check, item, words[0]))
    return rows


def listed(pending, check, item):
    for row_check, row_item, key in pending:
        if row_check == check and fnmatch.fnmatchcase(item, row_item):
            return key
    return None


def parse_checks(path):
    # One fact a line; a line of another form fails the gate
    facts = {"slack": {}, "check_setup": {}, "sdc": {}, "macros": []}
    counts = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "slack" and len(words) == 5:
                facts["slack"][(words[1], words[2], words[3])] = float(words[4])
            elif key in ("check_setup", "sdc") and len(words) == 3:
                facts[key][words[1]] = words[2]
            elif key in ("dbu", "grid") and len(words) == 2:
                counts[key] = int(words[1])
            elif key == "core" and len(words) == 5:
                facts["core"] = tuple(int(word) for word in words[1:])
            elif key == "macro" and len(words) == 9:
                facts["macros"].append((words[1], words[2], words[3], words[4], tuple(int(word) for word in words[5:])))
            elif key in ("supply_pins", "unconnected_supply_pins", "unrouted_nets", "open_nets", "wire_rings") and len(words) == 2:
                counts[key] = int(words[1])
            elif key in ("unconnected_supply_pin", "unrouted_net") and len(words) == 2:
                facts.setdefault(key, []).append(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}") from None
    facts["counts"] = counts
    return facts


def check_slack(facts, pending, failures, notes):
    for kind in KINDS:
        for mode in MODES:
            for corner in CORNERS:
                slack = facts["slack"].get((kind, mode, corner))
                item = f"{kind}/{mode}/{corner}"
                if slack is None:
                    failures.append(f"slack: no {item} in the report")
                    continue
                print(f"check_route: {kind} {mode} {corner} worst slack {slack:.3f} ns")
                key = listed(pending, "slack", item)
                if slack < 0 and key is None:
                    failures.append(f"slack: {item} is {slack:.3f} ns and the pending list has no row for it")
                elif slack < 0:
                    notes.append(f"slack: {item} is {slack:.3f} ns, listed as {key}")


def check_setup_report(mode, path, failures, asynchronous):
    # Every warning of check_setup fails but a missing input delay on an asynchronous input, which the
    # constraints bound by set_max_delay instead; the indented lines below a warning name its ports or pins
    warnings = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:are|is) (\d+ .+?)\.?$", line)
        if match:
            warnings.append((match.group(1), []))
        elif line.startswith(" ") and warnings:
            warnings[-1][1].append(line.strip())
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    for text, names in warnings:
        if "missing set_input_delay" in text and names and all(name in asynchronous for name in names):
            print(f"check_route: {mode}: {text} ({', '.join(names)}), asynchronous inputs bounded by set_max_delay")
            continue
        failures.append(f"constraints: {mode}: {text}" + (f" ({', '.join(names)})" if names else ""))
    print(f"check_route: check_setup in {mode}, {len(warnings)} warnings")


def check_sdc_log(mode, path, failures):
    bad = 0
    for line in read_text(path).splitlines():
        if not line.strip() or MODE_WARNINGS.search(line):
            continue
        failures.append(f"constraints: {mode}: {line.strip()}")
        bad += 1
    print(f"check_route: constraints of {mode} read again, {bad} warnings on names")


def check_macros(facts, failures):
    grid = facts["counts"]["grid"]
    dbu = facts["counts"]["dbu"]
    core = facts.get("core")
    if core is None:
        raise ReportError("no core line in the report")
    macros = facts["macros"]
    if not macros:
        raise ReportError("no macro lines in the report")
    for name, master, status, orient, box in macros:
        if status not in ("FIRM", "LOCKED", "PLACED", "COVER"):
            failures.append(f"macros: {name} is {status}")
        if any(value % grid for value in box):
            failures.append(f"macros: {name} lies off the {grid / dbu:.3f} um grid at {box}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macros: {name} reaches outside the core")
    for first, second in combinations(macros, 2):
        a, b = first[4], second[4]
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            failures.append(f"macros: {first[0]} overlaps {second[0]}")
    print(f"check_route: {len(macros)} macros")


def check_wiring(facts, drc_path, summary_path, pending, failures, notes):
    counts = facts["counts"]
    for key in ("supply_pins", "unconnected_supply_pins", "unrouted_nets", "open_nets", "wire_rings"):
        if key not in counts:
            raise ReportError(f"no {key} line in the report")
    if counts["supply_pins"] == 0:
        failures.append("supply: the report counted no supply pins")
    if counts["unconnected_supply_pins"]:
        pins = ", ".join(facts.get("unconnected_supply_pin", []))
        failures.append(f"supply: {counts['unconnected_supply_pins']} supply pins off a supply net ({pins})")
    if counts["unrouted_nets"]:
        nets = ", ".join(facts.get("unrouted_net", []))
        failures.append(f"routing: {counts['unrouted_nets']} nets without wire ({nets})")
    if counts["open_nets"]:
        failures.append(f"routing: {counts['open_nets']} opens in the routed metal")
    print(f"check_route: {counts['supply_pins']} supply pins, {counts['unconnected_supply_pins']} off a supply net")
    print(f"check_route: {counts['unrouted_nets']} unrouted nets, {counts['open_nets']} opens, {counts['wire_rings']} rings of wire")

    # Router markers, held against the count that the flow wrote
    markers = len(DRC_MARKER.findall(read_text(drc_path)))
    summary = re.search(r"^router_markers (\d+)$", read_text(summary_path), re.M)
    if summary is None:
        raise ReportError(f"no router_markers line in {summary_path}")
    if int(summary.group(1)) != markers:
        raise ReportError(f"{drc_path} has {markers} markers, {summary_path} says {summary.group(1)}")
    print(f"check_route: {markers} router DRC markers")
    if markers:
        key = listed(pending, "routing", "drc")
        if key is None:
            failures.append(f"routing: {markers} router DRC violations and the pending list has no row for them")
        else:
            notes.append(f"routing: {markers} router DRC violations, listed as {key}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, type=Path, help="the final stage's route-gate report")
    parser.add_argument("--drc", required=True, type=Path, help="the detailed router's violation report")
    parser.add_argument("--summary", required=True, type=Path, help="the final stage's summary")
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--asynchronous", nargs="*", default=[], help="input ports that the specification calls asynchronous")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        pending = read_pending(args.pending, args.design)
        print(f"check_route: {len(pending)} pending rows for {args.design}")
        facts = parse_checks(args.checks)
        check_slack(facts, pending, failures, notes)
        for mode in MODES:
            if mode not in facts["check_setup"] or mode not in facts["sdc"]:
                raise ReportError(f"no check_setup or sdc line for {mode} in {args.checks}")
            check_setup_report(mode, facts["check_setup"][mode], failures, set(args.asynchronous))
            check_sdc_log(mode, facts["sdc"][mode], failures)
        if "grid" not in facts["counts"] or "dbu" not in facts["counts"]:
            raise ReportError(f"no grid or dbu line in {args.checks}")
        check_macros(facts, failures)
        check_wiring(facts, args.drc, args.summary, pending, failures, notes)
    except ReportError as error:
        print(f"check_route: FAIL: {error}")
        sys.exit(1)

    for note in notes:
        print(f"check_route: note: {note}")
    for failure in failures:
        print(f"check_route: {failure}")
    if failures:
        print(f"check_route: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("check_route: PASS")


if __name__ == "__main__":
    main()
