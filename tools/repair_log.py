#!/usr/bin/env python3
"""Repair counts from the layout stage logs"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Repair messages and what each one counts
COUNTED = [
    ("slew violations found", re.compile(r"\[INFO RSZ-0034\] Found (\d+) slew violations\.")),
    ("capacitance violations found", re.compile(r"\[INFO RSZ-0036\] Found (\d+) capacitance violations\.")),
    ("fan-out violations found", re.compile(r"\[INFO RSZ-0035\] Found (\d+) fanout violations\.")),
    ("long-wire violations found", re.compile(r"\[INFO RSZ-0037\] Found (\d+) long wires\.")),
    ("electrical repair calls", re.compile(r"\[INFO LPN-0001\] repair_design: ()")),
    ("electrical repair buffers inserted", re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in \d+ nets\.")),
    ("electrical repair cells resized", re.compile(r"\[INFO RSZ-0039\] Resized (\d+) instances\.")),
    ("nets guarded against coupling noise", re.compile(r"\[INFO RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins")),
    ("block pins given a buffer against coupling noise", re.compile(r"\[INFO RCX-0932\] .* (\d+) pins get a buffer close by")),
    ("setup repair calls", re.compile(r"\[INFO RSZ-0094\] Found \d+ endpoints with setup violations\.()")),
    ("setup repair buffers inserted", re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers\.")),
    ("setup repair buffers removed", re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers\.")),
    ("setup repair cells resized", re.compile(r"\[INFO RSZ-0051\] Resized (\d+) instances:")),
    ("hold buffers inserted", re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")),
    ("port buffers inserted", re.compile(r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers\.")),
]
# Area that the timing-driven placement's own repair added, in percent of the placed area
PLACEMENT_AREA = re.compile(r"\[INFO GPL-1013\] Total timing-driven delta area: \S+ \(([-+]?[\d.]+)%\)")
# Repair messages that count nothing for this report
IGNORED = {"RSZ-0027", "RSZ-0028", "RSZ-0033", "RSZ-0042", "RSZ-0043", "RSZ-0046", "RSZ-0062", "RSZ-0099",
           "RSZ-0132", "RSZ-9430", "RSZ-9496", "RSZ-9903", "RSZ-9905", "RSZ-9912", "RSZ-9933", "RSZ-9945",
           "RSZ-9960", "RSZ-9968", "RSZ-9969", "RSZ-9971", "RSZ-9980", "RSZ-9984"}
REPAIR_CODE = re.compile(r"\[(?:INFO|WARNING|ERROR)\s+(RSZ-\d+)\]")
STAGES = {"4_place": "placement", "5_cts": "clock tree", "6_route": "global route", "6_eco": "routed repair"}


class Unreadable(Exception):
    pass


def read_log(path):
    counts = defaultdict(int)
    seen = set()
    placement_area = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        matched = False
        for label, pattern in COUNTED:
            found = pattern.search(line)
            if found:
                counts[label] += int(found.group(1)) if found.group(1) else 1
                seen.add(label)
                matched = True
                break
        area = PLACEMENT_AREA.search(line)
        if area:
            placement_area.append(float(area.group(1)))
            continue
        code = REPAIR_CODE.search(line)
        if code and not matched and code.group(1) not in IGNORED:
            raise Unreadable(f"{path}:{number}: unparsed repair message: {line.strip()[:100]}")
    return counts, seen, placement_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="stage logs (4_place.log, 5_cts.log, 6_route.log, 6_eco.log)")
    args = parser.parse_args()
    for path in args.logs:
        stage = STAGES.get(Path(path).stem)
        if stage is None:
            print(f"repair_log: FAIL {path}: not a stage log of {', '.join(f'{key}.log' for key in STAGES)}")
            return 1
        if not Path(path).is_file():
            print(f"repair_log: FAIL {path}: no such file")
            return 1
        print(f"repair_log: reading {path}")
        try:
            counts, seen, placement_area = read_log(path)
        except (Unreadable, OSError, ValueError) as error:
            print(f"repair_log: FAIL {error}")
            return 1
        for label, _ in COUNTED:
            figure = counts[label] if label in seen else "none reported"
            print(f"repair_log: {stage}: {label}: {figure}")
        for index, area in enumerate(placement_area, 1):
            print(f"repair_log: {stage}: timing-driven placement {index}: its own repair added {area:+.2f} % of cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
