#!/usr/bin/env python3
"""Route-gate reports with one negative slack, for the route gate"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", help="the final stage's route-gate report")
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--item", default="hold/func/ff_n40C_1v95", help="the slack made negative, as KIND/MODE/CORNER")
    parser.add_argument("--slack", type=float, default=-0.05)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kind, mode, corner = args.item.split("/")

    # Copy the report with every other fault cleared, so that the chosen slack is the only one
    lines = []
    for line in Path(args.checks).read_text().splitlines():
        words = line.split()
        if words[0] == "slack":
            value = args.slack if words[1:4] == [kind, mode, corner] else max(float(words[4]), 0.0)
            line = f"slack {words[1]} {words[2]} {words[3]} {value:.3f}"
        elif words[0] in ("check_setup", "sdc"):
            path = out / Path(words[2]).name
            path.write_text("")
            line = f"{words[0]} {words[1]} {path}"
        elif words[0] in ("unconnected_supply_pins", "unrouted_nets", "open_nets"):
            line = f"{words[0]} 0"
        elif words[0] in ("unconnected_supply_pin", "unrouted_net"):
            continue
        lines.append(line)
    if not any(re.match(rf"slack {kind} {mode} {corner} ", line) for line in lines):
        raise SystemExit(f"route_slack: no slack {args.item} in {args.checks}")
    (out / "6_final_checks.txt").write_text("\n".join(lines) + "\n")

    # A pending list that names the slack, for the run that should pass
    (out / "pending").write_text(f"autoharp_sbc:slack:{args.item}   listed by this case, so that the gate passes on it\n")
    print(f"route_slack: {out / '6_final_checks.txt'} with {args.item} at {args.slack:.3f} ns, and {out / 'pending'}")


if __name__ == "__main__":
    main()
