#!/usr/bin/env python3
"""Layout with a cell of unknown origin, for the cell accounting"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of a layout stage")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="rebuffer", help="rename the first component whose name starts so")
    parser.add_argument("--new-name", default="spare_cell_1")
    parser.add_argument("--truncate", action="store_true", help="cut the file off in the middle of its components")
    args = parser.parse_args()

    old_name = None
    section = None
    written = 0
    with open(args.layout) as source, open(args.out, "w") as copy:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None

            # Stop half way through the components
            if args.truncate and section == "COMPONENTS" and written == 1000:
                print(f"rename_component: wrote {args.out}, cut off after {written} components")
                return
            if section == "COMPONENTS" and words[:1] == ["-"]:
                written += 1

            # Rename the first component of the prefix, and its pins in the nets
            if section == "COMPONENTS" and old_name is None and words[:1] == ["-"] and words[1].startswith(args.prefix):
                old_name = words[1]
                line = line.replace(f"- {old_name} ", f"- {args.new_name} ", 1)
            elif section == "NETS" and old_name is not None and old_name in line:
                line = re.sub(rf"\(\s*{re.escape(old_name)}\s", f"( {args.new_name} ", line)
            copy.write(line)
    if old_name is None:
        sys.exit(f"rename_component: no component starts with {args.prefix}")
    print(f"rename_component: wrote {args.out} with {old_name} renamed {args.new_name}")


if __name__ == "__main__":
    main()
