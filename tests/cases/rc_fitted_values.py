#!/usr/bin/env python3
"""Wire values taken from the fit of an RC correlation report, for the RC correlation"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("values", help="the flow's values as the extraction session wrote them")
    parser.add_argument("report", help="an RC correlation report")
    parser.add_argument("out")
    args = parser.parse_args()

    # Fitted capacitance in aF/um and resistance in ohm/um of each layer
    fitted = {}
    for line in Path(args.report).read_text().splitlines():
        words = line.split()
        if len(words) == 9 and re.fullmatch(r"met\d|li1", words[0]):
            fitted[words[0]] = (float(words[6]), float(words[8]))

    # Same lines, with the fitted layer values in the units of the first line
    lines = Path(args.values).read_text().splitlines()
    farad, ohm = (float(v) for v in re.findall(r"capacitance (\S+) resistance (\S+)", lines[0])[0])
    out = [lines[0]]
    for line in lines[1:]:
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and words[2] in fitted:
            capacitance, resistance = fitted[words[2]]
            line = f"set_layer_rc -layer {words[2]} -capacitance {capacitance * 1e-18 / farad:.6g} -resistance {resistance / ohm:.6g}"
        out.append(line)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"rc_fitted_values: wrote {args.out} with fitted values for {', '.join(sorted(fitted))}")


if __name__ == "__main__":
    main()
