#!/usr/bin/env python3
"""Stage-margin check against the sign-off timing"""

import argparse
import sys
from pathlib import Path

# Endpoints that met a stage target but are no longer timed at sign-off; more than this share points at a naming mismatch
MISSING_SHARE = 0.01


class Unreadable(Exception):
    pass


def read_stage_list(path):
    # {mode: (stage, target_ns, {endpoint: slack_ns})}
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no endpoint list {path}")
    modes = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "mode" and len(words) == 5:
            current = words[2]
            modes[current] = (words[1], float(words[3]), {}, int(words[4]))
        elif words[0] == "slack" and len(words) == 3 and current:
            modes[current][2][words[1]] = float(words[2])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    for mode, (_, _, slacks, count) in modes.items():
        if len(slacks) != count:
            raise Unreadable(f"{path}: {mode} lists {len(slacks)} of {count} endpoints")
    if not modes:
        raise Unreadable(f"{path}: no mode")
    return {mode: entry[:3] for mode, entry in modes.items()}


def read_signoff(folder):
    # {mode: {endpoint: (worst late slack, corner)}} from each mode's and corner's timer facts
    # Late checks are setup, recovery and clock gating, as the stage lists hold them
    timing = Path(folder) / "timing"
    if not timing.is_dir():
        raise Unreadable(f"no sign-off timing in {timing}")
    modes = {}
    for mode_dir in sorted(p for p in timing.iterdir() if p.is_dir()):
        worst = {}
        corners = []
        for corner_dir in sorted(p for p in mode_dir.iterdir() if p.is_dir()):
            corner = corner_dir.name
            facts = corner_dir / "sta.tsv"
            if not facts.is_file():
                raise Unreadable(f"{corner_dir}: no timer facts (sta.tsv)")
            rows = 0
            overall = None
            for number, line in enumerate(facts.read_text().splitlines(), 1):
                words = line.split("\t")
                if words[0] == "worst" and len(words) == 3 and words[1] == "max":
                    overall = float(words[2])
                if words[0] != "slack" or words[1] != "max":
                    continue
                if len(words) < 6:
                    raise Unreadable(f"{facts}:{number}: unparsed slack row: {line}")
                try:
                    slack = float(words[4])
                except ValueError:
                    raise Unreadable(f"{facts}:{number}: unparsed slack row: {line}")
                endpoint = words[5]
                rows += 1
                if endpoint not in worst or slack < worst[endpoint][0]:
                    worst[endpoint] = (slack, corner)
            if not rows or overall is None:
                raise Unreadable(f"{facts}: no late slack rows or no worst late slack")
            corners.append(corner)
            print(f"check_margins: sign-off {mode_dir.name} {corner}: {rows} late path ends, worst {overall:.3f} ns")
        if not corners:
            raise Unreadable(f"{mode_dir}: no corner was timed")
        modes[mode_dir.name] = worst
    if not modes:
        raise Unreadable(f"{timing}: no mode")
    return modes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--stage", action="append", required=True, help="an endpoint list of a stage")
    args = parser.parse_args()

    try:
        signoff = read_signoff(args.signoff)
        stages = [(path, read_stage_list(path)) for path in args.stage]
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    failed = 0
    for path, modes in stages:
        for mode in sorted(set(modes) | set(signoff)):
            if mode not in modes or mode not in signoff:
                print(f"FAIL  {path}: mode {mode} is " + ("not listed" if mode not in modes else "not timed at sign-off"))
                failed += 1
                continue
            stage, target, slacks = modes[mode]
            met = {pin for pin, slack in slacks.items() if slack >= target}
            missing = sorted(pin for pin in met if pin not in signoff[mode])
            broken = sorted((signoff[mode][pin][0], pin, signoff[mode][pin][1], slacks[pin])
                            for pin in met if pin in signoff[mode] and signoff[mode][pin][0] < 0)
            print(f"check_margins: {stage} {mode}: {len(met)} of {len(slacks)} endpoints met the target of {target:.3f} ns, "
                  f"{len(missing)} not timed at sign-off")
            if len(missing) > MISSING_SHARE * max(len(met), 1):
                print(f"FAIL  {stage} {mode}: {len(missing)} endpoints are missing from sign-off, such as {', '.join(missing[:3])}")
                failed += 1
            if broken:
                print(f"FAIL  {stage} {mode}: {len(broken)} endpoints that met the target fail a late check at sign-off")
                for slack, pin, corner, before in broken[:10]:
                    print(f"        {pin}: {before:.3f} ns at {stage}, {slack:.3f} ns at {corner}")
                failed += 1
            else:
                print(f"PASS  {stage} {mode}: every endpoint that met the target meets its late checks at sign-off")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
