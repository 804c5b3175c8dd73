#!/usr/bin/env python3
# ==========================================================================
# hold_margin.py  Hold margins from stage and sign-off slack
# ==========================================================================
"""Derives each repair stage's hold margin from measured slack.

Every dump of stage_hold.tcl (NAME.tsv with NAME.cells) holds the worst
hold path of each endpoint in one view. A stage's dump is joined with the
sign-off dump of the same mode on the same endpoints, and d = stage slack
less sign-off slack is how far the stage's estimate was optimistic.

An endpoint whose sign-off path runs through a cell that the stage's
database lacks, or holds at another size, is set apart and counted, because
a later repair changed it. For a look at what that leaves out, the endpoints
with later cells also get the d that they would have without the delay of
those cells.

The margin is the largest d over the used endpoints whose stage slack is
below 40 ps, worst corner against worst corner, rounded up to a whole ps
and never below 0. A percentile would leave its tail to sign-off, because
no stage repairs functional hold after global routing, or shift hold after
the ECO.
"""

import argparse
import collections
import math
import os
import re
import sys

NEAR_PS = 40.0
PERCENTILES = (50, 90, 95, 99, 99.9)
SIGNOFF_TOLERANCE_PS = 1.0
GROUPS = ("SRAM input", "scan path", "input port", "output port", "register")
MACRO = re.compile(r"u_macro/")
FIGURE = re.compile(r"^([-+]?[\d,.]+|-)$")

Row = collections.namedtuple("Row", "d endpoint stage signoff startpoint launch data capture")


def clean(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Dumps
# --------------------------------------------------------------------------
def load_dump(prefix):
    """Header, paths by corner and endpoint, and cells of one dump."""
    path = prefix + ".tsv"
    header = {}
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unparsed line")
            corner, tag, endpoint, slack, startpoint, pins, arrivals = fields
            pins = [clean(pin) for pin in pins.split()]
            try:
                slack = float(slack)
                arrivals = [float(arrival) for arrival in arrivals.split()]
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed number") from None
            if not pins or len(pins) != len(arrivals):
                raise ValueError(f"{path}:{number}: {len(pins)} pins against {len(arrivals)} arrivals")
            rows.setdefault((corner, tag), {})[clean(endpoint)] = (slack, clean(startpoint),
                                                                   list(zip(pins, arrivals)))
    for key in ("design", "mode", "sdc", "parasitics", "liberty", "corners"):
        if key not in header:
            raise ValueError(f"{path}: no '{key}' line")
    corners = header["corners"].split()
    if not corners or len(corners) % 2:
        raise ValueError(f"{path}: unparsed corners '{header['corners']}'")
    pairs = list(zip(corners[0::2], corners[1::2]))
    for pair in pairs:
        if not rows.get(pair):
            raise ValueError(f"{path}: no endpoint at corner {pair[0]}")

    cells = {}
    cells_path = prefix + ".cells"
    with open(cells_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{cells_path}:{number}: unparsed line")
            cells[clean(fields[0])] = fields[1]
    if not cells:
        raise ValueError(f"{cells_path}: no cell")
    return {"header": header, "pairs": pairs, "rows": rows, "cells": cells}


def worst_of(dump):
    """Worst path of each endpoint over the dump's corners."""
    worst = {}
    for pair in dump["pairs"]:
        for endpoint, entry in dump["rows"][pair].items():
            if endpoint not in worst or entry[0] < worst[endpoint][0]:
                worst[endpoint] = entry
    return worst


def check_signoff(dump, run_folder, lines):
    """Holds a sign-off dump to the endpoint slack of the sign-off run."""
    mode = dump["header"]["mode"]
    for corner, tag in dump["pairs"]:
        path = os.path.join(run_folder, "timing", mode, tag, "sta.tsv")
        theirs = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    if len(fields) < 6:
                        raise ValueError(f"{path}: unparsed slack line")
                    theirs[clean(fields[5])] = float(fields[4]) * 1000.0
        if not theirs:
            raise ValueError(f"{path}: no hold slack")
        mine = dump["rows"][(corner, tag)]
        if set(mine) != set(theirs):
            raise ValueError(f"{mode} {tag}: {len(set(mine) ^ set(theirs))} endpoints are not in both "
                             f"the dump and {path}")
        gaps = [abs(mine[endpoint][0] - slack) for endpoint, slack in theirs.items() if slack < NEAR_PS]
        spread = max(gaps, default=0.0)
        lines.append(f"  {mode} {tag}: {len(theirs):,} endpoints as in the sign-off run, the {len(gaps):,} "
                     f"below {NEAR_PS:g} ps within {spread:.2f} ps of its slack")
        if spread > SIGNOFF_TOLERANCE_PS:
            raise ValueError(f"{mode} {tag}: hold slack {spread:.2f} ps from the sign-off run's, "
                             f"over {SIGNOFF_TOLERANCE_PS:g} ps")


# --------------------------------------------------------------------------
# Differences
# --------------------------------------------------------------------------
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def group_of(endpoint, startpoint):
    if MACRO.search(endpoint):
        return "SRAM input"
    if endpoint.endswith("/SI"):
        return "scan path"
    if "/" not in endpoint:
        return "output port"
    if "/" not in startpoint:
        return "input port"
    return "register"


def later_delay(path, cells):
    """Delay that runs of cells missing from a stage's database add to a path."""
    added = 0.0
    entry = None
    for pin, arrival in path:
        instance = instance_of(pin)
        later = instance is not None and instance not in cells
        if later and entry is None:
            entry = arrival
        elif not later and entry is not None:
            added += arrival - entry
            entry = None
    if entry is not None:
        added += path[-1][1] - entry
    return added


def compare(stage, stage_view, signoff_view):
    """Rows of the used endpoints and of those set apart.

    d splits into the launch (arrival at the path's first pin), the data
    path and the capture (required time), each stage less sign-off in the
    sense that a positive part makes the stage optimistic.
    """
    result = {"used": [], "later": [], "resized": [], "both": 0}
    for endpoint, (slack, _, stage_path) in stage_view.items():
        if endpoint not in signoff_view:
            continue
        result["both"] += 1
        signoff_slack, startpoint, path = signoff_view[endpoint]
        instances = [instance for instance in (instance_of(pin) for pin, _ in path) if instance is not None]
        if any(instance not in stage["cells"] for instance in instances):
            bare = signoff_slack - later_delay(path, stage["cells"])
            result["later"].append(Row(slack - bare, endpoint, slack, bare, startpoint, None, None, None))
            continue
        launch = stage_path[0][1] - path[0][1]
        data = (stage_path[-1][1] - stage_path[0][1]) - (path[-1][1] - path[0][1])
        capture = (path[-1][1] - signoff_slack) - (stage_path[-1][1] - slack)
        row = Row(slack - signoff_slack, endpoint, slack, signoff_slack, startpoint, launch, data, capture)
        if any(stage["cells"][instance] != stage["signoff_cells"].get(instance) for instance in instances):
            result["resized"].append(row)
        else:
            result["used"].append(row)
    return result


def near(rows):
    return [row for row in rows if row.stage < NEAR_PS]


# --------------------------------------------------------------------------
# Figures and tables
# --------------------------------------------------------------------------
def percentile(values, share):
    """Nearest rank: the least value with at least share % of all at or below it."""
    rank = max(1, math.ceil(share / 100.0 * len(values)))
    return values[rank - 1]


def statistics(rows):
    """Count, percentiles and largest of d, or None for no rows."""
    values = sorted(row.d for row in rows)
    if not values:
        return None
    return [len(values)] + [percentile(values, share) for share in PERCENTILES] + [values[-1]]


def format_ps(value):
    return "-" if value is None else f"{value:+.1f}"


def figures_of(rows):
    figures = statistics(rows)
    if figures is None:
        return ["0"] + ["-"] * (len(PERCENTILES) + 1)
    return [f"{figures[0]:,}"] + [format_ps(value) for value in figures[1:]]


def table(columns, rows):
    """A simple reStructuredText table, figures aligned right."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if FIGURE.match(str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("NAME", "PREFIX", "MARGIN"),
                        help="a stage's dump and the margin that it ran with, ps")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="PREFIX", help="sign-off dumps, one a mode or one a mode and corner")
    parser.add_argument("--signoff-run", help="sign-off run folder whose endpoint slack the sign-off dumps must match")
    parser.add_argument("--run", required=True, help="name of the run whose views these are")
    parser.add_argument("--out", help="file for the report")
    parser.add_argument("--top", type=int, default=8, help="most optimistic endpoints listed for each stage")
    args = parser.parse_args()

    lines = [f"Hold margins of run {args.run}", "", "Sign-off views:"]
    # A mode's sign-off dumps may each hold one corner, since a timing
    # session with several corners loaded mixes their delays; they are
    # joined into one view of the mode here.
    signoff = {}
    for prefix in args.signoff:
        dump = load_dump(prefix)
        mode = dump["header"]["mode"]
        lines.append(f"  {mode} {' '.join(tag for _, tag in dump['pairs'])}: {dump['header']['design']}, "
                     f"{dump['header']['parasitics']}, Liberty as {dump['header']['liberty']} reads it")
        if args.signoff_run:
            check_signoff(dump, args.signoff_run, lines)
        if mode not in signoff:
            signoff[mode] = dump
            continue
        joined = signoff[mode]
        if dump["header"]["design"] != joined["header"]["design"]:
            raise ValueError(f"{prefix}: design {dump['header']['design']}, not {joined['header']['design']}")
        for pair in dump["pairs"]:
            if any(pair[1] == tag for _, tag in joined["pairs"]):
                raise ValueError(f"{prefix}: corner {pair[1]} of mode {mode} is in two sign-off dumps")
            joined["pairs"].append(pair)
            joined["rows"][pair] = dump["rows"][pair]
        joined["cells"].update(dump["cells"])
    lines += ["", "Stage views:"]

    all_rows, near_rows, apart_rows, group_rows, margins, outliers = [], [], [], [], [], []
    for name, prefix, margin in args.stage:
        stage = load_dump(prefix)
        mode = stage["header"]["mode"]
        if mode not in signoff:
            raise ValueError(f"{name}: no sign-off dump of mode {mode}")
        reference = signoff[mode]
        stage["signoff_cells"] = reference["cells"]

        views = []
        for corner, tag in stage["pairs"]:
            matches = [pair for pair in reference["pairs"] if pair[1] == tag]
            if not matches:
                raise ValueError(f"{name}: sign-off has no {tag} corner")
            views.append((f"{corner} / {tag}", stage["rows"][(corner, tag)], reference["rows"][matches[0]]))
        views.append((f"worst / {'/'.join(tag for _, tag in reference['pairs'])}",
                      worst_of(stage), worst_of(reference)))

        for view, stage_view, signoff_view in views:
            result = compare(stage, stage_view, signoff_view)
            if result["both"] < 0.95 * len(stage_view):
                raise ValueError(f"{name} {view}: only {result['both']} of {len(stage_view)} endpoints "
                                 "found at sign-off")
            head = [name, mode, view]
            all_rows.append(head + [f"{len(result['used']):,}", f"{len(result['later']):,}",
                                    f"{len(result['resized']):,}"] + figures_of(result["used"])[1:])
            near_rows.append(head + figures_of(near(result["used"])))
            if not view.startswith("worst"):
                continue

            lines.append(f"  {name} ({mode}): {stage['header']['design']}, {stage['header']['parasitics']}, "
                         f"{len(stage_view):,} endpoints, {result['both']:,} of them timed at sign-off")
            apart_rows.append([name, mode, "later cells, their delay off"] + figures_of(near(result["later"])))
            apart_rows.append([name, mode, "resized cells"] + figures_of(near(result["resized"])))
            for group in GROUPS:
                rows = [row for row in near(result["used"]) if group_of(row.endpoint, row.startpoint) == group]
                figures = statistics(rows)
                if figures is not None:
                    group_rows.append([name, group, f"{figures[0]:,}", format_ps(figures[1]),
                                       format_ps(figures[-3]), format_ps(figures[-1])])

            figures = statistics(near(result["used"]))
            if figures is None:
                raise ValueError(f"{name}: no used endpoint below {NEAR_PS:g} ps, so the rule has nothing to go by")
            margins.append([name, mode, f"{float(margin):g}", f"{figures[0]:,}", format_ps(figures[-2]),
                            format_ps(figures[-1]), str(max(0, math.ceil(figures[-1])))])
            for row in sorted(near(result["used"]), key=lambda row: -row.d)[:args.top]:
                outliers.append([name, row.endpoint, f"{row.stage:+.1f}", f"{row.signoff:+.1f}", f"{row.d:+.1f}",
                                 format_ps(row.launch), format_ps(row.data), format_ps(row.capture),
                                 group_of(row.endpoint, row.startpoint)])

    shares = [f"P{share:g}" for share in PERCENTILES[1:]]
    lines += ["", "d = stage slack - sign-off slack, ps, on the endpoints whose sign-off path holds only cells of "
              "the stage at their stage size (Used). Later and Resized count the endpoints set apart.", ""]
    lines += table(["Stage", "Mode", "Corners", "Used", "Later", "Resized", "Median"] + shares + ["Max"], all_rows)
    lines += ["", f"d on the used endpoints whose stage slack is below {NEAR_PS:g} ps.", ""]
    lines += table(["Stage", "Mode", "Corners", "Count", "Median"] + shares + ["Max"], near_rows)
    lines += ["", f"d on the endpoints set apart whose stage slack is below {NEAR_PS:g} ps, worst corner against "
              "worst corner. They do not enter the margin.", ""]
    lines += table(["Stage", "Mode", "Endpoints", "Count", "Median"] + shares + ["Max"], apart_rows)
    lines += ["", f"d on the used endpoints below {NEAR_PS:g} ps by kind, worst corner against worst corner.", ""]
    lines += table(["Stage", "Endpoints", "Count", "Median", "P99", "Max"], group_rows)
    lines += ["", f"Margin: the largest d over the used endpoints below {NEAR_PS:g} ps, worst corner against "
              "worst corner, rounded up to 1 ps, never below 0.", ""]
    lines += table(["Stage", "Mode", "Now, ps", "Endpoints", "P99.9", "Max", "Proposed, ps"], margins)
    lines += ["", f"Most optimistic used endpoints below {NEAR_PS:g} ps, worst corner against worst corner. "
              "d = launch + data + capture, each the stage's optimism in that part of the check.", ""]
    lines += table(["Stage", "Endpoint", "Stage", "Sign-off", "d", "Launch", "Data", "Capture", "Kind"], outliers)
    lines.append("")
    for row in margins:
        lines.append(f"FIGURE hold_margin_{row[0].lower()}_ps {row[-1]}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"hold_margin: FAIL {error}")
        sys.exit(1)
