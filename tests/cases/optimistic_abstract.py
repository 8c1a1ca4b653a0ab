#!/usr/bin/env python3
"""Hand-off views, linked, with one timing model made optimistic, for make compare-abstract

Every clock-to-output table of the chosen outputs (the core 0 outputs by default) in the func model at
ss_100C_1v60 is lowered by 0.10 ns, so that the abstract reads more slack than flat timing there.
"""

import argparse
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from calibrate_model import Library  # noqa: E402

DESIGN = "autoharp_sbc"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--model", default=f"{DESIGN}_func_ss_100C_1v60.lib")
    parser.add_argument("--prefix", default="core0_")
    parser.add_argument("--by", type=float, default=0.10, help="ns taken off each clock-to-output table")
    args = parser.parse_args()
    views = Path(args.views)
    out = Path(args.out)
    source = views / args.model
    if not source.is_file():
        sys.exit(f"optimistic_abstract: no {source}")

    library = Library(str(source))
    tables = 0
    for name, pin in library.pins.items():
        if not name.startswith(args.prefix):
            continue
        for timing in pin["timings"]:
            if timing["attributes"].get("timing_type") == "rising_edge":
                for kind in ("cell_rise", "cell_fall"):
                    if kind in timing["tables"]:
                        library.shift(timing["tables"][kind], -args.by)
                        tables += 1
    if not tables:
        sys.exit(f"optimistic_abstract: no clock-to-output table on a pin named {args.prefix}*")

    # Link every view, and write the changed model
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for view in sorted(views.iterdir()):
        if view.name != args.model:
            (out / view.name).symlink_to(view.resolve())
    library.write(str(out / args.model))
    print(f"optimistic_abstract: {tables} clock-to-output tables of {args.prefix}* lowered by {args.by:.2f} ns "
          f"in {args.model}; wrote {out}")


if __name__ == "__main__":
    main()
