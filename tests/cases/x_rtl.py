#!/usr/bin/env python3
"""RTL copies for the four-state check: RLAST reset, and then RVALID left unreset"""

import argparse
import json
import sys
from pathlib import Path

RLAST = "    rlast <= r_last;\n  end\n"
RLAST_RESET = """  end

  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      rlast <= 1'b0;
    end else begin
      rlast <= r_last;
    end
  end
"""
RVALID_RESET = "      rvalid <= 1'b0;\n"


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"x_rtl: core_port.sv no longer has exactly one {old.strip()!r}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=["reset_rlast", "unreset_rvalid"])
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Copy the RTL, and edit the core port
    files = []
    for name in json.loads(Path(args.design).read_text())["files"]:
        text = Path(name).read_text()
        if Path(name).name == "core_port.sv":
            text = edit(text, RLAST, RLAST_RESET)
            if args.variant == "unreset_rvalid":
                text = edit(text, RVALID_RESET, "")
        target = out / Path(name).name
        target.write_text(text)
        files.append(str(target))
    (out / "files.txt").write_text(" ".join(files) + "\n")
    print(f"x_rtl: wrote {len(files)} files to {out} ({args.variant})")


if __name__ == "__main__":
    main()
