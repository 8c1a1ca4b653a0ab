#!/usr/bin/env python3
"""Netlist with barred cells, for the cell-list check"""

import argparse
import re
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd__"


def instance(text, master, after=0):
    # Span of the first instance of a master from a position, as (start, end)
    match = re.compile(rf"^ {LIBRARY}{master} (\S+) \(.*?\);\n", re.M | re.S).search(text, after)
    if not match:
        sys.exit(f"break_cells: no {master} instance left")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # A drive-16 buffer in the logic
    found = instance(text, "buf_4")
    text = text[: found.start()] + found.group(0).replace(f"{LIBRARY}buf_4 ", f"{LIBRARY}buf_16 ", 1) + text[found.end():]

    # A low-power buffer in the logic
    found = instance(text, "buf_1", found.end())
    text = text[: found.start()] + found.group(0).replace(f"{LIBRARY}buf_1 ", f"{LIBRARY}lpflow_clkbufkapwr_1 ", 1) + text[found.end():]

    # A latch in place of a buffer
    found = instance(text, "buf_1", found.end())
    latch = found.group(0).replace(f"{LIBRARY}buf_1 ", f"{LIBRARY}dlxtp_1 ", 1).replace(".A(", ".D(").replace(".X(", ".Q(")
    latch = latch.replace(".D(", ".GATE(1'b1),\n    .D(", 1)
    text = text[: found.start()] + latch + text[found.end():]

    # A hold buffer drawn from the metal delay cells
    found = instance(text, "buf_2", found.end())
    renamed = re.sub(rf"^ {LIBRARY}buf_2 \S+ ", f" {LIBRARY}dlymetal6s2s_1 hold999999 ", found.group(0), flags=re.M)
    text = text[: found.start()] + renamed + text[found.end():]

    # A drive-1 buffer between clk_mem and one register
    position = text.index(".CLK(clk_mem)")
    text = text[:position] + ".CLK(broken_clock)" + text[position + len(".CLK(clk_mem)"):]
    end = text.rindex("endmodule")
    text = text[:end] + f" {LIBRARY}clkbuf_1 broken_clock_buffer (.A(clk_mem),\n    .X(broken_clock));\n" + text[end:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"break_cells: wrote {args.out} with buf_16, lpflow, latch, dlymetal hold buffer and clkbuf_1 faults")


if __name__ == "__main__":
    main()
