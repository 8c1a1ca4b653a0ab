#!/usr/bin/env python3
"""Hand-off views with one fault, for the view check"""

import argparse
import re
import shutil
import sys
from pathlib import Path

DESIGN = "autoharp_sbc"


def lef_layer(text):
    # Move the first core-port pin from met3 onto met2
    match = re.search(r"(  PIN core0_\S+\n(?:.*\n)*?\s+PORT\n\s+LAYER )met3", text)
    if not match:
        sys.exit("break_views: no core-port pin on met3")
    print(f"break_views: {match.group(0).split()[1]} moved onto met2")
    return text[: match.start()] + match.group(1) + "met2" + text[match.end():]


def sdc_source(text):
    # Source the machine's helper again
    print("break_views: a source line in the func constraints")
    return text.replace("current_design", "source /opt/signoff/sdc.tcl\ncurrent_design", 1)


def liberty_clock(text):
    # Unmark the memory clock pin
    match = re.search(r'pin\("clk_mem"\) \{\n(\s+direction : input;\n)\s+clock : true;\n', text)
    if not match:
        sys.exit("break_views: no marked clk_mem pin")
    print("break_views: clk_mem no longer marked as a clock")
    return text[: match.start()] + 'pin("clk_mem") {\n' + match.group(1) + text[match.end():]


FAULTS = {
    "lef_layer": (f"{DESIGN}.lef", lef_layer),
    "sdc_source": (f"{DESIGN}_func.sdc", sdc_source),
    "liberty_clock": (f"{DESIGN}_func_ss_100C_1v60.lib", liberty_clock),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="lef_layer")
    args = parser.parse_args()
    views = Path(args.views)
    out = Path(args.out)
    broken, change = FAULTS[args.fault]

    # Link every view, and copy the broken one
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for view in sorted(views.iterdir()):
        if view.name != broken:
            (out / view.name).symlink_to(view.resolve())
    source = views / broken
    if not source.is_file():
        sys.exit(f"break_views: no {source}")
    (out / broken).write_text(change(source.read_text()))
    print(f"break_views: wrote {out}")


if __name__ == "__main__":
    main()
