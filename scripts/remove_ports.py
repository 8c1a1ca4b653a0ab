#!/usr/bin/env python3
"""Port removal from a flat netlist"""

import argparse
import re
import sys
from pathlib import Path


def remove_ports(text, ports):
    # Find the top module's port list
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {' '.join(missing)} in the module header")

    # Drop the ports from the header
    kept = [name for name in names if name not in ports]
    new_header = header.group(0)[: header.start(1) - header.start(0)] + ",\n    ".join(kept) + ");"
    text = text[: header.start()] + new_header + text[header.end() :]

    # Keep their nets as wires, so that the drivers stay connected
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        text = remove_ports(args.netlist.read_text(), args.port)
    except (OSError, ValueError) as error:
        sys.exit(f"remove_ports: {args.netlist}: {error}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"remove_ports: {' '.join(args.port)} removed, {args.out} written")


if __name__ == "__main__":
    main()
