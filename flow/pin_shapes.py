#!/usr/bin/env python3
"""Pin shapes onto drawn metal"""

import argparse
import sys

import klayout.db as db

# Metal layers of sky130 with their pin and drawing datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"pin_shapes: no cell {args.top} in {args.source}")

    # Copy the top cell's pin shapes onto the drawing layer, or abutting wires stop short of them
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
        print(f"pin_shapes: {name} done")
    layout.write(args.target)
    print(f"pin_shapes: {copied} pin shapes copied to drawing in {args.target}")


if __name__ == "__main__":
    main()
