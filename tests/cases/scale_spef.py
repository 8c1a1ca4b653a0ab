#!/usr/bin/env python3
"""SPEF with every capacitance scaled, for the RC correlation"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, default=1.10)
    args = parser.parse_args()
    lines = []
    section = None
    for line in Path(args.spef).read_text().splitlines():
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
        if words[:1] == ["*D_NET"]:
            line = f"*D_NET {words[1]} {float(words[2]) * args.factor:.6g}"
        elif section == "*CAP" and len(words) in (3, 4) and re.fullmatch(r"\d+", words[0]):
            line = " ".join(words[:-1] + [f"{float(words[-1]) * args.factor:.6g}"])
        lines.append(line)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scale_spef: wrote {args.out} with capacitance times {args.factor}")


if __name__ == "__main__":
    main()
