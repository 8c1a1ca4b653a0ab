"""Components and net connections of a DEF"""

import re
from pathlib import Path

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    # Masters of the components, and the (instance, pin) pairs of each net; routes and properties are skipped
    if not Path(path).is_file():
        raise DefError(f"{path}: no such file")
    components = {}
    nets = {}
    counts = {"COMPONENTS": None, "NETS": None}
    section = None
    name = None
    pins = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                words = line.split()
                if len(words) >= 2 and words[0] in counts:
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if line.startswith(f"END {section}"):
                if name is not None:
                    raise DefError(f"{path}: net {name} has no end")
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS":
                if not stripped.startswith("- "):
                    if stripped.startswith("+") or stripped.endswith(";"):
                        continue
                    raise DefError(f"{path}: unparsed component line: {stripped[:80]}")
                words = stripped.split()
                if len(words) < 3:
                    raise DefError(f"{path}: unparsed component line: {stripped[:80]}")
                components[words[1].replace("\\", "")] = words[2]
                continue

            # Nets: pins come before the first property
            if stripped.startswith("- "):
                if name is not None:
                    raise DefError(f"{path}: net {name} has no end")
                words = stripped.split(maxsplit=2)
                name = words[1].replace("\\", "")
                pins = []
                stripped = words[2] if len(words) > 2 else ""
            if name is None:
                continue
            if pins is not None:
                head = re.split(r"(?:^|\s)\+\s", stripped, maxsplit=1)
                pins.extend((owner.replace("\\", ""), pin) for owner, pin in PIN.findall(head[0]))
                if len(head) > 1 or stripped.endswith(";"):
                    nets[name] = pins
                    pins = None
            if stripped.endswith(";"):
                name = None
    for section, count in counts.items():
        if count is None:
            raise DefError(f"{path}: no {section} section")
    if len(components) != counts["COMPONENTS"]:
        raise DefError(f"{path}: {len(components)} components read, the header gives {counts['COMPONENTS']}")
    if len(nets) != counts["NETS"]:
        raise DefError(f"{path}: {len(nets)} nets read, the header gives {counts['NETS']}")
    return components, nets
