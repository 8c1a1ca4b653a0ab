#!/usr/bin/env python3
"""RC correlation of the wire estimate against extraction"""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path


LONG_NET_UM = 100.0
TOLERANCE = 0.05
# A layer is judged on the nets that run mostly on it, once there are enough of them
LEAST_NETS = 20
# Nets of the layout that extraction may leave out before the comparison is void
MISSING_SHARE = 0.01
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_estimate(path):
    # Unit values of each layer per micron and of each via, in farads and ohms, and the layers of the signal and clock estimates
    lines = Path(path).read_text().splitlines()
    match = re.fullmatch(r"units capacitance (\S+) resistance (\S+) distance (\S+)", lines[0]) if lines else None
    if not match:
        raise Unreadable(f"{path}: no units line")
    farad, ohm, distance = (float(v) for v in match.groups())
    per_micron = 1e-6 / distance
    layers, vias, wires = {}, {}, {}
    for line in lines[1:]:
        words = line.split()
        options = dict(zip(words[1::2], words[2::2])) if len(words) % 2 == 1 else None
        if words[0] == "set_layer_rc" and options and "-layer" in options:
            layers[options["-layer"]] = (float(options.get("-capacitance", "nan")) * farad * per_micron,
                                         float(options.get("-resistance", "nan")) * ohm * per_micron)
        elif words[0] == "set_layer_rc" and options and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"]) * ohm
        elif words[0] == "set_wire_rc" and len(words) == 4 and words[2] == "-layer":
            wires[words[1].lstrip("-")] = words[3]
        elif words[0] == "set_wire_rc" and len(words) == 5 and words[2] == "-layers" and line.count("{") == 1:
            wires[words[1].lstrip("-")] = " and ".join(w.strip("{}") for w in words[3:5])
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if not layers:
        raise Unreadable(f"{path}: no layer values")
    return layers, vias, wires


def read_lef_vias(path):
    # Cut layer, cut count and metal layers of each via in the technology LEF
    text = Path(path).read_text()
    types = dict(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
        cut, count, current, metals = None, 0, None, []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
                if types.get(current) == "CUT":
                    cut = current
                elif current not in metals:
                    metals.append(current)
            elif words[:1] == ["RECT"] and current == cut:
                count += 1
        if cut:
            vias[name] = (cut, max(count, 1), metals)
    return vias, types


def read_def(path, lef_vias, types):
    # Routed length on each layer and vias on each cut layer, for every net
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise Unreadable(f"{path}: no units")
    dbu = int(match.group(1))
    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            cuts = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if layers:
                vias[match.group(1)] = (layers.group(2), int(cuts.group(1)) * int(cuts.group(2)) if cuts else 1,
                                        [layers.group(1), layers.group(3)])
            else:
                rects = re.findall(r"\+ RECT (\S+)", entry)
                cut_rects = [layer for layer in rects if types.get(layer) == "CUT"]
                if not cut_rects:
                    raise Unreadable(f"{path}: via {match.group(1)} has no cut layer")
                vias[match.group(1)] = (cut_rects[0], len(cut_rects), sorted({l for l in rects if l not in cut_rects}))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = clean(words[1])
        lengths = defaultdict(float)
        cuts = defaultdict(float)
        position = 0
        routed = False
        while position < len(words):
            if words[position] == "+" and position + 1 < len(words) and words[position + 1] in ("ROUTED", "FIXED", "COVER"):
                routed = True
                position = walk_route(words, position + 2, lengths, cuts, vias, dbu, path, name)
            else:
                position += 1
        if routed:
            nets[name] = (dict(lengths), dict(cuts))
    return nets


def walk_route(words, position, lengths, cuts, vias, dbu, path, net):
    # Follow one route statement from its first layer to the next option
    layer = words[position]
    last = None
    position += 1
    while position < len(words) and words[position] != "+":
        word = words[position]
        if word == "NEW":
            layer = words[position + 1]
            last = None
            position += 2
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            position = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", position)
            last = (int(words[position + 2]), int(words[position + 3]))
            position = end + 1
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif word == "TAPER" or word in ORIENTATIONS:
            position += 1
        elif word in vias:
            cut, count, metals = vias[word]
            cuts[cut] += 1.0 / count
            # A route that goes on after a via goes on in the via's other metal
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            position += 1
        else:
            raise Unreadable(f"{path}: net {net}: unparsed routing word {word}")
    return position


def read_spef(path):
    # Total capacitance and the sum of resistances of every net, in farads and ohms
    scale = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
    units = {}
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = float(words[1]) * scale[words[2].upper()]
            elif head == "*NAME_MAP":
                section = head
            elif head == "*D_NET":
                current = clean(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * units["*C_UNIT"], 0.0]
                section = head
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                current = None
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[head] = clean(words[1])
            elif section == "*RES" and current:
                if len(words) != 4:
                    raise Unreadable(f"{path}: unparsed resistor: {line.strip()}")
                nets[current][1] += float(words[3]) * units["*R_UNIT"]
            elif current and section not in ("*CONN", "*CAP"):
                raise Unreadable(f"{path}: unparsed line in net {current}: {line.strip()}")
    if "*C_UNIT" not in units or "*R_UNIT" not in units:
        raise Unreadable(f"{path}: no units")
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return nets


def fit(rows, targets, layers, values, least):
    # Unit values that bring each layer's median of extracted over estimated to 1
    # Each layer's value is scaled by the median ratio over the nets that run mostly on it, and the layers
    # without enough such nets by the median over all long nets, until no scale moves by more than 0.01 %.
    # A least-squares fit of every net's relative error served before run r41, where it read close to the
    # flow's values while the medians read 5 to 10 % high: the ratio rises with the vias a net has per
    # micron (0.77 below 0.02 per um, 1.12 above 0.08), which a per-micron value can't follow, and the mean
    # and the median of a skewed spread part.
    fitted = dict(values)
    for _ in range(100):
        estimates = [sum(length * fitted[layer] for layer, length in row["lengths"].items()) for row in rows]
        ratios = [target / estimate for target, estimate in zip(targets, estimates)]
        overall = statistics.median(ratios)
        largest = 0.0
        for layer in layers:
            members = [ratio for ratio, row in zip(ratios, rows) if row["layer"] == layer]
            scale = statistics.median(members) if len(members) >= least else overall
            fitted[layer] *= scale
            largest = max(largest, abs(scale - 1))
        if largest < 1e-4:
            return fitted
    raise Unreadable("the fit of the wire values did not settle in 100 rounds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--values", required=True, help="the flow's unit values as the extraction session wrote them")
    parser.add_argument("--kit", default="build/tech/kit.tcl")
    parser.add_argument("--rules", required=True, help="the extraction rules, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the estimate's values, the routes and the extraction
    try:
        kit = dict(re.findall(r"^set (\w+) (\S+)$", Path(args.kit).read_text(), re.M))
        layers, via_values, wires = read_estimate(args.values)
        lef_vias, types = read_lef_vias(kit["tech_lef"])
        print(f"check_rc: reading {args.def_file}")
        routes = read_def(args.def_file, lef_vias, types)
        print(f"check_rc: reading {args.spef}")
        extracted = read_spef(args.spef)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    # Nets longer than the threshold, with the estimate and the extraction of each
    rows = []
    missing = []
    for name, (lengths, cuts) in routes.items():
        total = sum(lengths.values())
        if total <= LONG_NET_UM:
            continue
        unknown = [layer for layer in lengths if layer not in layers] + [cut for cut in cuts if cut not in via_values]
        if unknown:
            print(f"FAIL  net {name} runs on {unknown}, which the estimate gives no value")
            sys.exit(1)
        if name not in extracted:
            missing.append(name)
            continue
        capacitance = sum(length * layers[layer][0] for layer, length in lengths.items())
        resistance = sum(length * layers[layer][1] for layer, length in lengths.items()) + \
            sum(count * via_values[cut] for cut, count in cuts.items())
        main_layer = max(lengths, key=lengths.get)
        rows.append({"name": name, "lengths": lengths, "cuts": cuts, "length": total,
                     "layer": main_layer if lengths[main_layer] >= 0.5 * total else None,
                     "c_est": capacitance, "r_est": resistance,
                     "c_ext": extracted[name][0], "r_ext": extracted[name][1]})
    print(f"check_rc: {len(routes)} routed nets, {len(rows) + len(missing)} longer than {LONG_NET_UM:.0f} um, "
          f"{len(missing)} of them not extracted")

    failed = 0
    lines = []

    def check(name, ok, detail=""):
        nonlocal failed
        failed += not ok
        line = f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else "")
        print(line)
        lines.append(line)

    check("nets to compare", len(rows) > 0, f"{len(rows)} nets longer than {LONG_NET_UM:.0f} um")
    check("long nets extracted", len(missing) <= MISSING_SHARE * max(len(rows), 1),
          f"{len(missing)} missing" + (f", such as {', '.join(missing[:3])}" if missing else ""))
    if not rows:
        sys.exit(1)

    # Medians of extracted over estimated, over all long nets and over the nets of each layer
    def ratio(key, subset):
        return statistics.median(row[f"{key}_ext"] / row[f"{key}_est"] for row in subset if row[f"{key}_est"] > 0)

    c_all, r_all = ratio("c", rows), ratio("r", rows)
    check("capacitance, median over all long nets", abs(c_all - 1) <= TOLERANCE, f"extracted / estimated {c_all:.3f}")
    check("resistance, median over all long nets", abs(r_all - 1) <= TOLERANCE, f"extracted / estimated {r_all:.3f}")
    used = sorted({layer for row in rows for layer in row["lengths"]}, key=list(layers).index)
    try:
        c_fit = fit(rows, [row["c_ext"] for row in rows], used, {layer: layers[layer][0] for layer in used}, LEAST_NETS)
        r_fit = fit(rows, [row["r_ext"] - sum(n * via_values[c] for c, n in row["cuts"].items()) for row in rows], used,
                    {layer: layers[layer][1] for layer in used}, LEAST_NETS)
    except Unreadable as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    table = []
    for layer in used:
        members = [row for row in rows if row["layer"] == layer]
        share = sum(row["lengths"].get(layer, 0.0) for row in rows) / sum(row["length"] for row in rows)
        if len(members) >= LEAST_NETS:
            c_layer, r_layer = ratio("c", members), ratio("r", members)
            check(f"{layer} capacitance", abs(c_layer - 1) <= TOLERANCE, f"median {c_layer:.3f} over {len(members)} nets")
            check(f"{layer} resistance", abs(r_layer - 1) <= TOLERANCE, f"median {r_layer:.3f} over {len(members)} nets")
            medians = f"{c_layer:6.3f}  {r_layer:6.3f}"
        else:
            print(f"check_rc: {layer} not judged alone, only {len(members)} nets run mostly on it")
            medians = "     -       -"
        table.append(f"{layer:6s} {100 * share:5.1f}  {len(members):6d}  {medians}  "
                     f"{layers[layer][0] * 1e18:7.1f}  {c_fit[layer] * 1e18:7.1f}  "
                     f"{layers[layer][1]:7.4f}  {r_fit[layer]:7.4f}")

    # Report
    signal = wires.get("signal", "-")
    clock = wires.get("clock", "-")
    report = [
        "RC correlation",
        "",
        f"Layout: {args.def_file}",
        f"Extraction: OpenRCX with {Path(args.rules).name}",
        f"Estimate: the flow's set_layer_rc values (placement estimates use {signal} for signals and {clock} for clocks)",
        f"Nets: {len(rows)} routed nets longer than {LONG_NET_UM:.0f} um",
        "",
        "Ratios are extracted over estimated, median over the nets that run mostly on the layer.",
        "Fitted values bring the median of each layer to 1 (all long nets for a layer not judged alone), with the vias at the flow's values.",
        "",
        "layer  share%    nets  C ratio R ratio  C aF/um  C fit    R ohm/um R fit",
        *table,
        "",
        f"All long nets: capacitance {c_all:.3f}, resistance {r_all:.3f}",
        "",
        *lines,
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"check_rc: wrote {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
