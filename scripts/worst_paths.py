#!/usr/bin/env python3
# ==========================================================================
# worst_paths.py  Worst setup and hold endpoints of a sign-off run
# ==========================================================================
"""Lists the worst setup and hold endpoints of each mode and corner.

Reads the path reports of the sign-off command's timing step
(timing/MODE/CORNER/setup.rpt and hold.rpt under the run folder), which hold
the worst paths of every path group, and holds their worst slack to the
endpoint slacks of the same step (sta.tsv).
"""

import argparse
import os
import re
import sys

REPORTS = {"setup": ("setup.rpt", "max"), "hold": ("hold.rpt", "min")}
CLOCKED = re.compile(r"clocked by (\S+?)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_report(path):
    paths = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                header = [line]
            elif header is not None and not line.startswith("Path Type:") and len(header) < 8 and "slack (" not in line:
                header.append(line)
            match = SLACK.match(line)
            if match and header is not None:
                text = " ".join(part.strip() for part in header)
                start = re.search(r"Startpoint: (\S+)", text).group(1)
                end = re.search(r"Endpoint: (\S+)", text).group(1)
                clocks = CLOCKED.findall(text)
                if "(input port)" in text.split("Endpoint:")[0]:
                    clocks.insert(0, "port")
                if len(clocks) != 2:
                    raise ValueError(f"{path}: no clock pair for {start} -> {end}")
                paths.append((float(match.group(1)), start, end, clocks[0], clocks[1]))
                header = None
    if not paths:
        raise ValueError(f"{path}: no path")
    return paths


def worst_endpoint_slack(path, side):
    worst = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                slack = float(fields[4])
                worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise ValueError(f"{path}: no {side} slack")
    return worst


def unit_of(name):
    parts = name.split("/")[0].split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder (holds timing/)")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            folder = os.path.join(args.run, "timing", mode, corner)
            for kind, (report, side) in REPORTS.items():
                paths = sorted(read_report(os.path.join(folder, report)))
                worst = worst_endpoint_slack(os.path.join(folder, "sta.tsv"), side)
                if abs(paths[0][0] - worst) > 0.0001:
                    raise ValueError(f"{mode} {corner} {kind}: report worst {paths[0][0]} is not the endpoints' {worst}")
                if len(paths) < args.count:
                    raise ValueError(f"{mode} {corner}: fewer than {args.count} {kind} paths")
                print(f"{mode} {corner} {kind}")
                for slack, start, end, launch, capture in paths[:args.count]:
                    pair = f"{launch} > {capture}"
                    print(f"  {slack * 1000:7.1f} ps  {pair:22s} {unit_of(end):28s} {start} -> {end}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"worst_paths: FAIL {error}")
        sys.exit(1)
