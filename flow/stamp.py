#!/usr/bin/env python3
"""Content stamp for make"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =VALUE]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if item.startswith("="):
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp: missing input {item}")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    # Rewrite the stamp only when the inputs changed, so that make sees a new date only then
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
