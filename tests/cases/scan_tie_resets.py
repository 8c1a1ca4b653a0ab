#!/usr/bin/env python3
"""Netlist with every register's asynchronous reset and set tied off, and optionally one chain cut"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import PinDirections, driving_flop, lef_files, read_kit, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cut", type=int, help="chain whose last flop gets its shift input tied low")
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    args = parser.parse_args()

    # Tie the reset and set pins high, as a test-mode bypass of the synchronized resets would
    text, count = re.subn(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1(1'b1)", Path(args.netlist).read_text())
    if not count:
        sys.exit("scan_tie_resets: no reset or set pin in the netlist")
    print(f"scan_tie_resets: {count} reset and set pins tied")

    # Tie the shift input of the last flop of one chain low
    if args.cut is not None:
        netlist = read_netlist(args.netlist)
        loads, drivers = netlist.loads_and_drivers(PinDirections(lef_files(read_kit(args.kit))))
        flop, _ = driving_flop(netlist, drivers, f"scan_out[{args.cut}]")
        if flop is None:
            sys.exit(f"scan_tie_resets: scan_out[{args.cut}] has no flop behind it")
        name = re.escape(f"\\{flop} ") if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else re.escape(flop)
        instance = re.search(rf"^ \S+ {name}\s*\(.*?\);", text, re.M | re.S)
        if not instance:
            sys.exit(f"scan_tie_resets: no instance text for {flop}")
        cut = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance.group(0))
        text = text[: instance.start()] + cut + text[instance.end():]
        print(f"scan_tie_resets: chain {args.cut} cut at {flop}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"scan_tie_resets: wrote {args.out}")


if __name__ == "__main__":
    main()
