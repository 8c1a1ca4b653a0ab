#!/usr/bin/env python3
"""Listed miss"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Pass a failed own check only where signoff/pending lists it")
    parser.add_argument("key", help="the check's key, without a colon")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    # Read the own rows, whose keys have no colon
    if not args.pending.is_file():
        print(f"pending_row: {args.pending} is missing, so {args.key} is not listed")
        return 1
    for line in args.pending.read_text().splitlines():
        words = line.strip().split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if words[0] == args.key:
            if len(words) < 2:
                print(f"pending_row: the row for {args.key} gives no reason")
                return 1
            print(f"pending_row: {args.key} FAILED and is listed as open: {words[1]}")
            return 0
    print(f"pending_row: {args.key} FAILED and signoff/pending has no row for it")
    return 1


if __name__ == "__main__":
    sys.exit(main())
