#!/usr/bin/env python3
# ==========================================================================
# hold_buffers.py  Hold buffers of a layout sorted by cause
# ==========================================================================
"""Sorts the hold buffers that hold_paths.tcl found by the endpoint each serves.

Each mode and corner gives one report of hold_paths.tcl (MODE_CORNER.json,
with MODE_CORNER.ends). For every endpoint behind a hold buffer, the delay
that hold buffers add to its worst hold path is taken from the path's own
arrivals, from the input of the first hold buffer in a run of them to the
pin after the last. The slack without the buffers is the slack less that
delay, an estimate that keeps the driver's wire and load as they are.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

GROUPS = ("SRAM inputs", "scan paths", "crossing registers", "input ports", "other", "no hold path")
MACRO = re.compile(r"u_macro/")


def load_paths(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find('{"checks"')
    if start < 0:
        raise ValueError(f"{path}: no timing report")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        raise ValueError(f"{path}: the report holds no path")
    return checks


def load_table(path, columns, what):
    """Rows of a tab-separated file of hold_paths.tcl, each with its columns."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise ValueError(f"{path}:{number}: unparsed line")
            rows.append(fields)
    if not rows:
        raise ValueError(f"{path}: no {what}")
    return rows


def load_ends(path):
    return {buffer: [end.replace("\\", "") for end in ends.split()]
            for buffer, _, ends in load_table(path, 3, "hold buffer")}


def load_clocks(path):
    return {register.replace("\\", ""): net for register, net in load_table(path, 2, "register")}


def hold_delay(points):
    """Delay that runs of hold buffers add to a path, and the buffers on it."""
    added = 0.0
    buffers = []
    entry = None
    for point in points:
        instance = point.get("instance", "")
        is_hold = instance.startswith("hold")
        if is_hold and entry is None:
            entry = point["arrival"]
        if is_hold and instance not in buffers:
            buffers.append(instance)
        if entry is not None and not is_hold:
            added += point["arrival"] - entry
            entry = None
    if entry is not None:
        added += points[-1]["arrival"] - entry
    return added, buffers


def group_of(endpoint, check):
    if MACRO.search(endpoint):
        return "SRAM inputs"
    if endpoint.endswith("/SI"):
        return "scan paths"
    if check is not None and check.get("source_clock") != check.get("target_clock"):
        return "crossing registers"
    if check is not None and "/" not in check["startpoint"]:
        return "input ports"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of hold_paths.tcl reports")
    parser.add_argument("--views", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--margin", type=float, default=20.0, help="the flow's hold margin, ps")
    args = parser.parse_args()

    feeds = load_ends(os.path.join(args.folder, args.views[0] + ".ends"))
    checks = {}
    for view in args.views:
        checks[view] = {check["endpoint"]: check for check in load_paths(os.path.join(args.folder, view + ".json"))}

    # Slack with and without the buffers, by endpoint and view
    slack = defaultdict(dict)
    bare = defaultdict(dict)
    through = defaultdict(set)
    for view, by_end in checks.items():
        for endpoint, check in by_end.items():
            added, buffers = hold_delay(check["source_path"])
            slack[endpoint][view] = check["slack"] * 1e12
            bare[endpoint][view] = (check["slack"] - added) * 1e12
            for buffer in buffers:
                through[buffer].add(endpoint)

    # Each buffer goes to the endpoint that needs it most
    rows = {group: {"buffers": 0, "needed": defaultdict(int), "bare": {}, "slack": {}, "off_path": 0,
                    "bins": defaultdict(int), "hops": defaultdict(int)}
            for group in GROUPS}
    clock_net = load_clocks(os.path.join(args.folder, args.views[0] + ".clocks"))
    for buffer, ends in sorted(feeds.items()):
        served = [end for end in ends if end in through[buffer]] or ends
        timed = [end for end in served if end in slack]
        if not timed:
            rows["no hold path"]["buffers"] += 1
            rows["no hold path"]["needed"]["none"] += 1
            continue
        worst_end, worst_view = min(((end, view) for end in timed for view in bare[end]),
                                    key=lambda item: bare[item[0]][item[1]])
        group = group_of(worst_end, checks[worst_view].get(worst_end))
        row = rows[group]
        row["buffers"] += 1
        if not any(end in through[buffer] for end in ends):
            row["off_path"] += 1
        need = bare[worst_end][worst_view]
        row["bins"]["below 0" if need < 0 else f"0 to {args.margin:g}" if need < args.margin else f"{args.margin:g} and over"] += 1
        if group == "scan paths":
            start = checks[worst_view][worst_end]["startpoint"].rsplit("/", 1)[0]
            end = worst_end.rsplit("/", 1)[0]
            same = start in clock_net and clock_net.get(start) == clock_net.get(end)
            row["hops"]["inside one leaf" if same else "between leaves"] += 1
        if need < 0:
            row["needed"][worst_view] += 1
        else:
            row["needed"]["none"] += 1
        for view in args.views:
            for end in served:
                if view in bare[end]:
                    row["bare"][view] = min(row["bare"].get(view, 1e9), bare[end][view])
                    row["slack"][view] = min(row["slack"].get(view, 1e9), slack[end][view])

    total = sum(row["buffers"] for row in rows.values())
    if total != len(feeds):
        raise ValueError("buffers lost in sorting")
    print(f"FIGURE hold_buffers {total}")
    for group in GROUPS:
        row = rows[group]
        needed = ", ".join(f"{view} {count}" for view, count in sorted(row["needed"].items(), key=lambda item: -item[1]))
        bins = ", ".join(f"{name} {count}" for name, count in sorted(row["bins"].items()))
        hops = ", ".join(f"{name} {count}" for name, count in sorted(row["hops"].items()))
        print(f"GROUP {group}: {row['buffers']} buffers; needed by {needed or '-'}; "
              f"{row['off_path']} off the worst path")
        if bins:
            print(f"  slack without the buffers, ps: {bins}")
        if hops:
            print(f"  hops: {hops}")
        for view in args.views:
            if view in row["bare"]:
                print(f"  {view:10s} worst slack {row['slack'][view]:8.1f} ps, without the buffers {row['bare'][view]:8.1f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"hold_buffers: FAIL {error}")
        sys.exit(1)
