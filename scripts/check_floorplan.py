#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Floorplan targets
UTILIZATION_PCT = 55.0
# Row snapping and the tap estimate move the start by under 0.2 point; the rest lets the netlist
# change by about 8% of its cell area after the outline is frozen
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RANGE = (1.3, 1.5)
# Outline held from RTL freeze
DIE_UM = (3013.00, 2257.60)
CORE_SITES = 6506
CORE_ROWS = 822
CHANNEL_UM = 60.0
EDGE_MARGIN_UM = 40.0
NORTH_BAND_UM = 60.0
KEEP_OUT_UM = 10.0
GRID_STEP_UM = 6.9
GRID_OFFSET_UM = 0.8
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.10

TAG_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
LINE_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
TOP_ROW = [0, 1, 4, 5]
BOTTOM_ROW = [2, 3, 6, 7]
LINE_ROW = [("fill", "lo", "FN"), ("fill", "hi", "N"), ("writeback", "lo", "FS"), ("writeback", "hi", "S")]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL  {name}" + (f": {detail}" if detail else ""))


def read_kit(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) \{?(.*?)\}?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in Path(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "routed_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(row.group(i)) for i in (1, 2, 4, 5, 6, 7)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else (None, 0, 0, None)
        design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": status, "x": x, "y": y, "orient": orient}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match or "SPECIAL" in match.group(3):
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", match.group(3)))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)), "layers": layers,
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
        }
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            rect = re.search(r"PLACEMENT (\+ SOFT )?.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                design["blockages"].append((bool(rect.group(1)), *(int(rect.group(i)) for i in range(2, 6))))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        routing = body.split("+ ROUTED", 1)
        terminals = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])]
        design["nets"][unescape(match.group(1))] = terminals
        if len(routing) > 1:
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing[1]))
    return design


def macro_boxes(design, sizes, dbu):
    boxes = {}
    for name, comp in design["components"].items():
        if comp["master"] in (TAG_MASTER, LINE_MASTER):
            width, height = sizes[comp["master"]]
            x = comp["x"] / dbu
            y = comp["y"] / dbu
            boxes[name] = (x, y, x + width, y + height, comp)
    return boxes


def core_box(design, dbu):
    rows = design["rows"]
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    y1 = max(r[1] + r[3] * r[5] + 2720 for r in rows)
    return (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)


def slot_of(name, master):
    if master == TAG_MASTER:
        match = re.search(r"bank(?:_|\[)(\d+)", name)
        return ("tag", int(match.group(1))) if match else None
    buffer = "fill" if "fill" in name else "writeback" if "writeback" in name else None
    half = "lo" if re.search(r"_lo([./]|$)", name) else "hi" if re.search(r"_hi([./]|$)", name) else None
    return ("line", buffer, half) if buffer and half else None


def on_grid(top):
    remainder = (top - GRID_OFFSET_UM) % GRID_STEP_UM
    return min(remainder, GRID_STEP_UM - remainder) < 0.006


def check_floorplan(checks, design, sizes, start, utilization_file):
    dbu = design["dbu"]
    core = core_box(design, dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    line_width = sizes[LINE_MASTER][0]
    least_width = 4 * line_width + 3 * CHANNEL_UM + 2 * EDGE_MARGIN_UM
    die = [v / dbu for v in design["die"]]
    die_size = (die[2] - die[0], die[3] - die[1])
    checks.check("die held from RTL freeze", all(abs(a - b) < 0.005 for a, b in zip(die_size, DIE_UM)),
                 f"{die_size[0]:.2f} x {die_size[1]:.2f} um against {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um")
    row_count = round((core[3] - core[1]) / 2.72)
    site_count = round((core[2] - core[0]) / 0.46)
    checks.check("core rows and sites held from RTL freeze", (row_count, site_count) == (CORE_ROWS, CORE_SITES),
                 f"{row_count} rows of {site_count} sites against {CORE_ROWS} of {CORE_SITES}")
    checks.check("core width set by the buffer row", least_width <= core_width < least_width + 0.46,
                 f"{core_width:.2f} um against at least {least_width:.2f} um")
    aspect = core_width / core_height
    checks.check("aspect near 1.4:1", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f}")

    # Starting utilization after scan replacement and taps
    if start:
        start_core = core_box(start, start["dbu"])
        area = 0.0
        for comp in start["components"].values():
            width, height = sizes.get(comp["master"], (None, None))
            if width is None:
                checks.check(f"size of {comp['master']}", False, "not in the LEF")
                return
            area += width * height
        utilization = 100 * area / ((start_core[2] - start_core[0]) * (start_core[3] - start_core[1]))
        checks.check("starting utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                     f"{utilization:.2f}% against {UTILIZATION_PCT}% +/- {UTILIZATION_TOLERANCE_PCT}")
        plain = [n for n, c in start["components"].items() if re.search(r"__e?df\w+_\d+$", c["master"])]
        checks.check("no plain flops after scan replacement", not plain, f"{len(plain)} left" if plain else "")
    else:
        checks.check("starting utilization", False, f"no floorplan DEF after scan replacement ({utilization_file})")

    # Macro slots, orientations and places
    boxes = macro_boxes(design, sizes, dbu)
    slots = {}
    for name, (x0, y0, x1, y1, comp) in boxes.items():
        slot = slot_of(name, comp["master"])
        checks.check(f"macro {name} has a slot", slot is not None and slot not in slots, str(slot))
        if slot:
            slots[slot] = name
        checks.check(f"macro {name} is fixed", comp["status"] in ("FIXED", "FIRM"), comp["status"] or "unplaced")
    checks.check("twelve macros", len(slots) == 12, f"{len(slots)} found")
    if len(slots) != 12:
        return
    rows = [
        ("top tag row", [slots[("tag", b)] for b in TOP_ROW], ["FS"] * 4),
        ("bottom tag row", [slots[("tag", b)] for b in BOTTOM_ROW], ["N"] * 4),
        ("buffer row", [slots[("line", b, h)] for b, h, _ in LINE_ROW], [o for _, _, o in LINE_ROW]),
    ]
    for label, names, orients in rows:
        for name, orient in zip(names, orients):
            actual = boxes[name][4]["orient"]
            checks.check(f"{label}: {name} orientation", actual == orient,
                         f"{DEF_ORIENT.get(actual, actual)} against {DEF_ORIENT[orient]}")
        ys = {round(boxes[n][1], 3) for n in names}
        checks.check(f"{label}: one row", len(ys) == 1, f"bottoms at {sorted(ys)}")
        for left, right in zip(names, names[1:]):
            gap = boxes[right][0] - boxes[left][2]
            checks.check(f"{label}: channel {left} to {right}", gap >= CHANNEL_UM - 1e-6, f"{gap:.2f} um")
        for name in names:
            checks.check(f"{label}: {name} top on the routing grid", on_grid(boxes[name][3]), f"top at {boxes[name][3]:.3f} um")
    top = [boxes[n] for n in rows[0][1]]
    bottom = [boxes[n] for n in rows[1][1]]
    line = [boxes[n] for n in rows[2][1]]
    checks.check("central band", min(b[1] for b in top) - max(b[3] for b in bottom) >= CHANNEL_UM,
                 f"{min(b[1] for b in top) - max(b[3] for b in bottom):.2f} um")
    checks.check("data-phase band", min(b[1] for b in bottom) - max(b[3] for b in line) >= CHANNEL_UM,
                 f"{min(b[1] for b in bottom) - max(b[3] for b in line):.2f} um")
    checks.check("north band", core[3] - max(b[3] for b in top) >= NORTH_BAND_UM, f"{core[3] - max(b[3] for b in top):.2f} um")
    for name, (x0, y0, x1, y1, _) in boxes.items():
        margin = min(x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1)
        checks.check(f"{name} clear of the core edge", margin >= EDGE_MARGIN_UM - 1e-6, f"{margin:.2f} um")

    # Keep-outs and channel blockages
    intruders = []
    for name, comp in design["components"].items():
        if comp["master"] in (TAG_MASTER, LINE_MASTER) or comp["status"] is None:
            continue
        width, height = sizes.get(comp["master"], (0.0, 0.0))
        x0, y0 = comp["x"] / dbu, comp["y"] / dbu
        for mx0, my0, mx1, my1, _ in boxes.values():
            if x0 < mx1 + KEEP_OUT_UM - 1e-6 and x0 + width > mx0 - KEEP_OUT_UM + 1e-6 and \
               y0 < my1 + KEEP_OUT_UM - 1e-6 and y0 + height > my0 - KEEP_OUT_UM + 1e-6:
                intruders.append(name)
                break
    checks.check(f"no cell within {KEEP_OUT_UM} um of a macro", not intruders,
                 f"{len(intruders)} cells, such as {intruders[:3]}" if intruders else "")
    soft = [b for b in design["blockages"] if b[0]]
    covered = 0
    for label, names, _ in rows:
        for left, right in zip(names, names[1:]):
            x0, x1 = boxes[left][2], boxes[right][0]
            y0, y1 = boxes[left][1], boxes[left][3]
            if any(abs(b[1] / dbu - x0) < 0.5 and abs(b[3] / dbu - x1) < 0.5 and b[2] / dbu <= y0 + 0.5 and b[4] / dbu >= y1 - 0.5 for b in soft):
                covered += 1
    checks.check("soft blockages in the channels", covered == 9, f"{covered} of 9 channels")

    # Pin sides and layers
    die = [v / dbu for v in design["die"]]
    line_top = max(b[3] for b in line)

    def side(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        layers |= pin["layers"]
        if re.match(r"core[01]_", name):
            expected = "west"
        elif re.match(r"core[23]_", name):
            expected = "east"
        elif name.startswith("mem_"):
            expected = "south"
        else:
            expected = "north"
        if side(pin) != expected:
            wrong.append(f"{name} {side(pin)}")
    checks.check("pins on their edges", not wrong, f"{len(wrong)} misplaced, such as {wrong[:3]}" if wrong else f"{len(design['pins'])} pins")
    for upper, lower in (("core0", "core1"), ("core2", "core3")):
        upper_y = [p["y"] / dbu for n, p in design["pins"].items() if n.startswith(upper + "_") and p["y"] is not None]
        lower_y = [p["y"] / dbu for n, p in design["pins"].items() if n.startswith(lower + "_") and p["y"] is not None]
        checks.check(f"{upper} pins north of {lower}", upper_y and lower_y and min(upper_y) > max(lower_y),
                     f"{min(upper_y):.1f} over {max(lower_y):.1f} um" if upper_y and lower_y else "missing")
        checks.check(f"{lower} pins above the buffer row", lower_y and min(lower_y) > line_top,
                     f"lowest at {min(lower_y):.1f} um, row top {line_top:.1f} um" if lower_y else "missing")
    checks.check("pin layers met1 to met4", layers <= SIGNAL_LAYERS, ", ".join(sorted(layers)))
    checks.check("signal wires met1 to met4", design["routed_layers"] <= SIGNAL_LAYERS,
                 ", ".join(sorted(design["routed_layers"])) or "not routed yet")


def check_settings(checks, root):
    floorplan = (root / "flow" / "floorplan.tcl").read_text()
    checks.check("flow routes signals on met1 to met4", "set_routing_layers -signal met1-met4" in floorplan)
    checks.check("flow keeps rows off the macros", re.search(r"tapcell .*-halo_width_x \$keep_out", floorplan) is not None)
    checks.check("flow keep-out matches", re.search(rf"set keep_out {KEEP_OUT_UM}\b", floorplan) is not None)
    checks.check("flow aims at the starting utilization", re.search(rf"set utilization {UTILIZATION_PCT / 100:.2f}\b", floorplan) is not None)
    checks.check("flow holds the frozen outline",
                 re.search(rf"set core_sites {CORE_SITES}\b", floorplan) is not None
                 and re.search(rf"set core_rows {CORE_ROWS}\b", floorplan) is not None)


def check_chains(checks, design, chain_file):
    if not chain_file.is_file():
        checks.check("scan chains", False, f"no chain report {chain_file}")
        return
    chains = {}
    for line in chain_file.read_text().splitlines()[1:]:
        index, clock, length, first, last = line.split()
        chains[int(index)] = (clock, int(length), first, last)
    checks.check("sixteen chains", sorted(chains) == list(range(CHAIN_COUNT)), f"{len(chains)} chains")
    by_clock = defaultdict(list)
    for clock, length, _, _ in chains.values():
        by_clock[clock].append(length)
    for clock, lengths in sorted(by_clock.items()):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checks.check(f"chains on {clock} balanced", spread <= CHAIN_BALANCE,
                     f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    ends = [last for _, _, _, last in chains.values() if re.search(r"(^|[./])meta(\$|\[|$)", last)]
    checks.check("no chain ends on a synchronizer's first stage", not ends, ", ".join(ends))

    # Follow each chain through the netlist, across buffers and inverters
    loads = defaultdict(list)
    for net, terminals in design["nets"].items():
        for comp, pin in terminals:
            loads[net].append((comp, pin))
    output_net = {}
    for net, terminals in design["nets"].items():
        for comp, pin in terminals:
            if pin in ("Q", "X", "Y"):
                output_net[comp] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    components = design["components"]
    repeater = re.compile(r"__(buf|dlygate|clkbuf|inv|clkinv)\w*_\d+$")

    def reached(net, port):
        # Scan inputs and the scan port that a net reaches across buffers and inverters, with the inversion on the way
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for comp, pin in loads[net]:
                if comp == "PIN" and pin == port:
                    found.append((comp, parity))
                elif pin == "SCD":
                    found.append((comp, parity))
                elif pin == "A" and repeater.search(components.get(comp, {}).get("master", "")) and comp in output_net:
                    stack.append((output_net[comp], parity ^ ("inv" in components[comp]["master"])))
        return found

    seen = set()
    for index, (clock, length, _, _) in sorted(chains.items()):
        port = f"scan_out[{index}]"
        net = port_net.get(f"scan_in[{index}]")
        count = 0
        inversions = 0
        ended = False
        while net is not None:
            found = reached(net, port)
            if len(found) != 1:
                break
            comp, parity = found[0]
            inversions += parity
            if comp == "PIN":
                ended = True
                break
            count += 1
            seen.add(comp)
            net = output_net.get(comp)
        checks.check(f"chain {index} wired from scan_in to scan_out", ended and count == length,
                     f"{count} flops traced, {length} reported")
        checks.check(f"chain {index} keeps its polarity", inversions % 2 == 0, f"{inversions} inversions on the way")
    scan_flops = [n for n, c in components.items() if re.search(r"__se?df\w+_\d+$", c["master"])]
    checks.check("every scan flop on a chain", len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    flow_dir = Path(args.flow_dir)

    # Read the views and layouts
    kit = read_kit(args.kit)
    sizes = read_sizes([kit["cell_lef"]] + kit["sram_lefs"].split())
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    start_file = flow_dir / "2_scan.def"
    start = read_def(start_file) if start_file.is_file() else None

    checks = Checks()
    check_settings(checks, root)
    check_floorplan(checks, design, sizes, start, start_file)
    check_chains(checks, design, flow_dir / "scan_chains.txt")
    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
