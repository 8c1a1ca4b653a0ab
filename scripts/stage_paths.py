#!/usr/bin/env python3
"""Worst setup paths of successive stages, side by side"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STAGE_LINE = re.compile(r"^\s*(\d+)?\s+([\d.]+)\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
END_LINE = re.compile(r"^\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_LINE = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock network delay")
SLACK_LINE = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)")
OTHER_LINE = re.compile(r"^\s+([-\d.]+\s+){2,3}([v^]\s+)?(clock \S+ \((rise|fall) edge\)|input external delay|"
                        r"output external delay|time borrowed from endpoint)\s*$")


class Unreadable(Exception):
    pass


def read_report(path):
    # Paths of a setup report, each with its clocks, its stages (output pins with load, slew and delay) and slack
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    paths = []
    for chunk in Path(path).read_text().split("Startpoint: ")[1:]:
        lines = chunk.splitlines()
        path_info = {"start": lines[0].split()[0], "stages": [], "clocks": []}
        in_arrival = False
        for line in lines[1:]:
            # Every line of the arrival part must be read, so that no stage is dropped unseen
            if line.startswith("-----") and "arrival" not in path_info and not in_arrival:
                in_arrival = True
                continue
            if "data arrival time" in line:
                in_arrival = False
            elif in_arrival and line.strip() and not (STAGE_LINE.match(line) or END_LINE.match(line)
                                                     or CLOCK_LINE.match(line) or OTHER_LINE.match(line)):
                raise Unreadable(f"{path}: unparsed line in the path from {path_info['start']}: {line.strip()[:80]}")
            if line.startswith("Endpoint: "):
                path_info["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path_info["group"] = line[len("Path Group: "):].strip()
            elif (match := CLOCK_LINE.match(line)):
                path_info["clocks"].append(float(match.group(1)))
            elif (match := STAGE_LINE.match(line)):
                path_info["stages"].append({"pin": match.group(7), "cell": match.group(8), "load": float(match.group(2)),
                                            "slew": float(match.group(3)), "delay": float(match.group(4)),
                                            "time": float(match.group(5))})
            elif (match := END_LINE.match(line)) and "arrival" not in path_info:
                path_info["arrival"] = float(match.group(3))
            elif (match := SLACK_LINE.match(line)):
                path_info["slack"] = float(match.group(1))
        missing = [key for key in ("end", "group", "slack") if key not in path_info]
        if missing:
            raise Unreadable(f"{path}: path from {path_info['start']} without {', '.join(missing)}")
        paths.append(path_info)
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths


def read_limits(path):
    # Pins over each limit, and the worst figure against its limit, in a limit report (empty when none is over)
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    over = Counter()
    worst = {}
    section = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("max "):
            section = line[4:].strip()
        elif words and words[-1] == "(VIOLATED)":
            if section is None or len(words) < 5:
                raise Unreadable(f"{path}: unparsed line: {line.strip()[:80]}")
            over[section] += 1
            worst.setdefault(section, (float(words[-4]), float(words[-3])))
    return over, worst


def label_of(path):
    return Path(path).name.replace("_func_slow_setup.rpt", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="setup reports of successive stages, oldest first")
    parser.add_argument("--group", default="clk_bus", help="path group to compare")
    parser.add_argument("--load", type=float, default=0.1, help="load (pF) from which a stage counts as a long net")
    parser.add_argument("--electrical", nargs="*", default=[], help="limit reports of the same stages")
    parser.add_argument("--report", help="file to write the tables to")
    args = parser.parse_args()
    try:
        limits = [(Path(path).name, read_limits(path)) for path in args.electrical]
        reports = []
        for path in args.reports:
            print(f"stage_paths: reading {path}")
            reports.append((label_of(path), read_report(path)))
    except (Unreadable, OSError, ValueError) as error:
        print(f"stage_paths: FAIL {error}")
        return 1

    lines = []
    for name, (over, worst) in limits:
        figures = ", ".join(f"max {section}: {count} pins over, worst {worst[section][1]} against {worst[section][0]}"
                            for section, count in over.items())
        lines.append(f"{name}: {figures or 'no pin over a limit'}")
    if limits:
        lines.append("")
    for label, paths in reports:
        group = [path for path in paths if path["group"] == args.group]
        if not group:
            print(f"stage_paths: FAIL {label}: no path of group {args.group}")
            return 1
        lines += [f"{label}: worst paths of {args.group}", "",
                  f"{'slack':>6s} {'launch':>6s} {'capture':>7s} {'data':>5s} {'stages':>6s} {'long':>4s} "
                  f"{'in long':>7s} {'max pF':>6s}  start -> end"]
        for path in group:
            stages = path["stages"]
            data = stages[-1]["time"] - path["clocks"][0] if stages and path["clocks"] else float("nan")
            long_stages = [stage for stage in stages if stage["load"] >= args.load]
            lines.append(f"{path['slack']:6.2f} {path['clocks'][0] if path['clocks'] else float('nan'):6.2f} "
                         f"{path['clocks'][1] if len(path['clocks']) > 1 else float('nan'):7.2f} {data:5.2f} "
                         f"{len(stages):6d} {len(long_stages):4d} {sum(stage['delay'] for stage in long_stages):7.2f} "
                         f"{max((stage['load'] for stage in stages), default=0):6.2f}  {path['start']} -> {path['end']}")
        starts = Counter(path["start"] for path in group)
        lines += ["", f"Most common start: {starts.most_common(1)[0][0]} ({starts.most_common(1)[0][1]} of {len(group)})", ""]

    # Stages that two successive reports share, and endpoints that they share
    for (before_label, before), (after_label, after) in zip(reports, reports[1:]):
        first = {}
        for path in before:
            for stage in path["stages"]:
                first.setdefault(stage["pin"], stage)
        common = []
        for path in after:
            if path["group"] != args.group:
                continue
            for stage in path["stages"]:
                if stage["pin"] in first:
                    common.append((first[stage["pin"]], stage))
        common = list({old["pin"]: (old, new) for old, new in common}.values())
        lines += [f"{before_label} -> {after_label}: {len(common)} stages of {args.group} paths in both reports"]
        if common:
            same_cell = [(old, new) for old, new in common if old["cell"] == new["cell"]]
            lines.append(f"  with the same cell: {len(same_cell)}, delay {sum(o['delay'] for o, _ in same_cell):.2f} -> "
                         f"{sum(n['delay'] for _, n in same_cell):.2f} ns, load {sum(o['load'] for o, _ in same_cell):.2f} -> "
                         f"{sum(n['load'] for _, n in same_cell):.2f} pF")
            lines.append(f"  {'pin':44s} {'cell':22s} {'load pF':>11s} {'slew ns':>11s} {'delay ns':>11s}")
            for old, new in sorted(common, key=lambda pair: pair[1]["delay"] - pair[0]["delay"], reverse=True)[:12]:
                cell = old["cell"].replace("sky130_fd_sc_hd__", "")
                if new["cell"] != old["cell"]:
                    cell += ">" + new["cell"].replace("sky130_fd_sc_hd__", "")
                lines.append(f"  {new['pin']:44s} {cell:22s} {old['load']:5.2f}>{new['load']:5.2f} "
                             f"{old['slew']:5.2f}>{new['slew']:5.2f} {old['delay']:5.2f}>{new['delay']:5.2f}")
        ends_before = {path["end"]: path for path in before if path["group"] == args.group}
        ends_after = {path["end"]: path for path in after if path["group"] == args.group}
        for end in sorted(set(ends_before) & set(ends_after)):
            old, new = ends_before[end], ends_after[end]
            lines.append(f"  endpoint {end}: slack {old['slack']:.2f} -> {new['slack']:.2f} ns, capture clock "
                         f"{old['clocks'][-1]:.2f} -> {new['clocks'][-1]:.2f} ns, start {old['start']} -> {new['start']}")
        lines.append("")

    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"stage_paths: wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
