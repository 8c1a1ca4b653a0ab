#!/usr/bin/env python3
"""Constraints with a clock-path slew limit, for the clock-tree check"""

import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the constraint copies")
    parser.add_argument("--limit", type=float, default=0.05, help="clock-path limit in ns")
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for sdc in sorted(Path(args.constraints).glob("*.sdc")):
        text = sdc.read_text() + f"\n# Clock-path slew limit of the test case\nset_max_transition {args.limit} -clock_path [get_clocks {{clk_bus clk_mem}}]\n"
        (out / sdc.name).write_text(text)
        print(f"clock_slew_limit: wrote {out / sdc.name} with a {args.limit} ns clock-path limit")


if __name__ == "__main__":
    main()
