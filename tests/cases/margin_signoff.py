#!/usr/bin/env python3
"""Sign-off timing rows made from a stage's endpoint list, for the stage-margin check"""

import argparse
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_list")
    parser.add_argument("out", help="folder that stands in for the sign-off run's output")
    parser.add_argument("--miss", type=int, default=0, help="endpoints that met the target and now miss setup")
    args = parser.parse_args()

    # Endpoints of each mode, with the slack the stage gave them
    modes = {}
    current = None
    for line in Path(args.stage_list).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "mode":
            current = words[2]
            modes[current] = (float(words[3]), [])
        else:
            modes[current][1].append((words[1], float(words[2])))

    # The same slack at every corner, less for the chosen endpoints at the slow corner
    for mode, (target, endpoints) in modes.items():
        met = [pin for pin, slack in endpoints if slack >= target][: args.miss]
        for corner in CORNERS:
            rows = []
            for pin, slack in endpoints:
                if pin in met and corner == CORNERS[0]:
                    slack = -0.05
                rows.append(f"slack\tmax\tsetup\t0\t{slack:.4f}\t{pin}\tcase_start")
            rows.append(f"worst\tmax\t{min(float(r.split(chr(9))[4]) for r in rows):.4f}")
            folder = Path(args.out) / "timing" / mode / corner
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "sta.tsv").write_text("\n".join(rows) + "\n")
        print(f"margin_signoff: {mode}: {len(endpoints)} endpoints, {len(met)} made to miss at {CORNERS[0]}")


if __name__ == "__main__":
    main()
