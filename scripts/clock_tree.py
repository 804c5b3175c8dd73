#!/usr/bin/env python3
# ==========================================================================
# clock_tree.py  core_clk tree report from clock_tree.tcl rows
# ==========================================================================
"""Prints the shape and arrivals of the core_clk tree of one or more runs.

Each argument is LABEL=FILE, a table written by clock_tree.tcl. Skew and
insertion count registers and macro clock pins, and arrivals are the late
rising ones at SS that the table holds.
"""

import argparse
import statistics
import sys
from collections import Counter, defaultdict

COLUMNS = ["pin", "kind", "region", "leaf_gate", "level", "path", "net", "fanout", "x", "y", "arrival"]
KINDS = {"register", "macro", "leaf_gate", "buffer", "other"}
REGIONS = ["ungated", "ingest", "filter", "estimator", "phase", "dpll", "holdover", "trunk"]
CLUSTER_BINS = [(1, 4), (5, 8), (9, 16), (17, 32), (33, 48), (49, 64), (65, 10**6)]


class Row:
    __slots__ = ("pin", "kind", "region", "gate", "level", "path", "net", "fanout", "x", "y", "arrival")

    def __init__(self, fields):
        self.pin = fields[0].replace("\\", "")
        self.kind = fields[1]
        self.region = fields[2]
        self.gate = fields[3].replace("\\", "")
        self.level = int(fields[4])
        self.path = [cell.split(":", 1) for cell in fields[5].split(",")] if fields[5] else []
        self.net = fields[6]
        self.fanout = int(fields[7])
        self.x = float(fields[8])
        self.y = float(fields[9])
        self.arrival = None if fields[10] == "-" else float(fields[10])


def load(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: header is not that of clock_tree.tcl")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in KINDS:
                raise ValueError(f"{path}:{number}: unparsed line")
            try:
                rows.append(Row(fields))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed value") from None
    sinks = [row for row in rows if row.kind in ("register", "macro")]
    if not sinks:
        raise ValueError(f"{path}: no register or macro sinks")
    if not any(row.arrival is not None for row in sinks):
        raise ValueError(f"{path}: no sink has an arrival")
    return rows


def short_path(row):
    """Masters along the path, BUF dropped, delay and SRAM buffers marked."""
    parts = []
    for name, master in row.path:
        size = master.split("_")[0]
        if size.startswith("BUF"):
            size = size[3:]
        if size.startswith("ICG"):
            size = "[ICG]"
        if name.startswith("core_clk_ungated_delay"):
            size = "D" + size
        elif name.startswith("sram_clkbuf"):
            size = "S" + size
        parts.append(size)
    return " ".join(parts) if parts else "(regional net)"


def stats(values):
    return min(values), statistics.fmean(values), max(values)


def histogram(values):
    return " ".join(f"{key}:{count}" for key, count in sorted(Counter(values).items()))


def cluster_bins(sizes):
    cells = []
    for low, high in CLUSTER_BINS:
        count = sum(1 for size in sizes if low <= size <= high)
        label = f"{low}-{high}" if high < 10**6 else f">{low - 1}"
        cells.append(f"{label}:{count}")
    return " ".join(cells)


def table(title, header, lines, formats):
    cells = [[fmt.format(value) for fmt, value in zip(formats, line)] for line in lines]
    widths = [max([len(name)] + [len(row[i]) for row in cells]) for i, name in enumerate(header)]
    print(f"\n{title}")
    for row in [header] + cells:
        text = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:-1], widths[1:-1])]
        print("  " + "  ".join(text + [row[-1]]).rstrip())


class Run:
    def __init__(self, label, rows):
        self.label = label
        self.rows = rows
        self.registers = [r for r in rows if r.kind == "register" and r.arrival is not None]
        self.macros = [r for r in rows if r.kind == "macro" and r.arrival is not None]
        self.gates = [r for r in rows if r.kind == "leaf_gate"]
        self.buffers = [r for r in rows if r.kind == "buffer"]
        self.sinks = sorted(self.registers + self.macros, key=lambda r: r.arrival)
        self.missing = sum(1 for r in rows if r.kind in ("register", "macro", "leaf_gate") and r.arrival is None)
        self.other = [r for r in rows if r.kind == "other"]
        self.earliest = self.sinks[0].arrival
        self.latest = self.sinks[-1].arrival
        self.regions = [region for region in REGIONS if any(r.region == region for r in self.registers)]
        self.leaf_nets = defaultdict(list)
        for row in self.registers:
            self.leaf_nets[row.net].append(row)
        self.drivers = {r.net: (r.x, r.y) for r in self.buffers}
        # Registers below each cell, by cell name
        self.below = defaultdict(list)
        for row in self.registers:
            for name, _ in row.path:
                self.below[name].append(row)

    def span(self, net):
        """Half perimeter of the box around a leaf net's driver and registers."""
        points = [(r.x, r.y) for r in self.leaf_nets[net]]
        if net in self.drivers:
            points.append(self.drivers[net])
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)

    def direct(self, region=None):
        return [r for r in self.registers if r.gate == "-" and (region is None or r.region == region)]

    def mean_spread(self):
        means = [self.region_mean(region) for region in self.regions]
        return max(means) - min(means)

    def widest(self):
        spreads = []
        for region in self.regions:
            times = [r.arrival for r in self.registers if r.region == region]
            spreads.append((max(times) - min(times), region))
        return max(spreads)

    def region_mean(self, region):
        return statistics.fmean(r.arrival for r in self.registers if r.region == region)


def report_run(run, count, all_gates):
    print("=" * 78)
    print(f"Run {run.label}")
    print("=" * 78)
    print(f"  {len(run.registers)} registers, {len(run.macros)} macro clock pins, {len(run.gates)} leaf gates, "
          f"{len(run.buffers)} tree cells, {len(run.other)} other loads, {run.missing} sinks without arrival")
    print(f"  sinks {run.earliest:.1f} to {run.latest:.1f} ps: skew {run.latest - run.earliest:.1f} ps, "
          f"insertion {run.latest:.1f} ps")

    # Ends of the tree
    for title, chosen in (("Earliest sinks", run.sinks[:count]), ("Latest sinks", run.sinks[-count:][::-1])):
        table(f"{title} (ps)", ["pin", "kind", "region", "leaf gate", "lvl", "fo", "arrival", "path"],
              [[r.pin, r.kind, r.region, r.gate, r.level, r.fanout, r.arrival, short_path(r)] for r in chosen],
              ["{}", "{}", "{}", "{}", "{}", "{}", "{:.1f}", "{}"])

    nets = []
    for net, members in run.leaf_nets.items():
        head = members[0]
        nets.append((statistics.fmean(r.arrival for r in members), net, head, len(members)))
    nets.sort(key=lambda item: item[0])
    for title, chosen in (("Earliest leaf nets", nets[:count]), ("Latest leaf nets", nets[-count:][::-1])):
        table(f"{title} (register mean, ps)", ["net", "region", "leaf gate", "lvl", "regs", "mean", "path"],
              [[net, head.region, head.gate, head.level, size, mean, short_path(head)]
               for mean, net, head, size in chosen],
              ["{}", "{}", "{}", "{}", "{}", "{:.1f}", "{}"])

    # Regions
    lines = []
    for region in run.regions:
        members = [r for r in run.registers if r.region == region]
        low, mean, high = stats([r.arrival for r in members])
        gated = [r.arrival for r in members if r.gate != "-"]
        direct = [r.arrival for r in members if r.gate == "-"]
        lines.append([region, len(members), len({r.net for r in members}),
                      sum(1 for g in run.gates if g.region == region), low, mean, high, high - low,
                      statistics.fmean(gated) if gated else float("nan"),
                      statistics.fmean(direct) if direct else float("nan"),
                      histogram(r.level for r in members)])
    table("Registers by region (ps)", ["region", "regs", "leaf nets", "gates", "min", "mean", "max", "spread",
                                       "gated mean", "direct mean", "levels (level:registers)"],
          lines, ["{}", "{}", "{}", "{}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{}"])

    lines = []
    for region in run.regions:
        by_level = defaultdict(list)
        for cell in run.buffers:
            if cell.region == region:
                by_level[cell.level].append(cell)
        for level in sorted(by_level):
            cells = by_level[level]
            masters = Counter(c.path[-1][1].split("_")[0].replace("BUF", "") for c in cells)
            times = [c.arrival for c in cells if c.arrival is not None]
            lines.append([region, level, len(cells), " ".join(f"{m}*{n}" for m, n in sorted(masters.items())),
                          statistics.fmean(c.fanout for c in cells), max(c.fanout for c in cells),
                          min(times), max(times)])
    table("Tree cells by region and level (fanout of the driven net, arrival at the input in ps)",
          ["region", "lvl", "cells", "fanout mean", "max", "in min", "in max", "masters"],
          [[line[0], line[1], line[2], line[4], line[5], line[6], line[7], line[3]] for line in lines],
          ["{}", "{}", "{}", "{:.1f}", "{}", "{:.1f}", "{:.1f}", "{}"])

    # Registers on regional nets without a leaf gate
    lines = []
    for region in run.regions + ["all"]:
        members = run.direct(None if region == "all" else region)
        if not members:
            continue
        groups = Counter(r.net for r in members)
        spans = [run.span(net) for net in groups]
        low, mean, high = stats([r.arrival for r in members])
        lines.append([region, len(members), len(groups), statistics.median(groups.values()), max(groups.values()),
                      statistics.median(spans), low, high, high - low, histogram(r.level for r in members),
                      cluster_bins(list(groups.values()))])
    table("Registers without a leaf gate: leaf nets, registers per net, leaf net span (um), arrivals (ps)",
          ["region", "regs", "nets", "median", "max", "span", "min", "max", "spread", "levels",
           "registers per net (size:nets)"], lines,
          ["{}", "{}", "{}", "{:g}", "{}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{}", "{}"])

    # SRAM clock pins
    lines = []
    for row in sorted(run.macros, key=lambda r: r.pin):
        feed = row.path[-2][0] if len(row.path) > 1 else ""
        under = run.below.get(feed, []) if feed else [r for r in run.registers if r.region == row.region]
        feed_mean = statistics.fmean(r.arrival for r in under) if under else float("nan")
        region_mean = run.region_mean(row.region)
        lines.append([row.pin, row.region, row.level, feed or "(regional net)", len(under), row.arrival,
                      row.arrival - feed_mean, row.arrival - region_mean])
    table("SRAM clock pins against the registers below their feed net and of their region (ps)",
          ["pin", "region", "lvl", "feed driver", "regs", "arrival", "-feed mean", "-region mean"], lines,
          ["{}", "{}", "{}", "{}", "{}", "{:.1f}", "{:+.1f}", "{:+.1f}"])

    # Leaf gates
    behind = defaultdict(list)
    for row in run.registers:
        behind[row.gate].append(row)
    gate_lines = []
    for gate in run.gates:
        name = gate.pin.rsplit("/", 1)[0]
        members = behind.get(name)
        if not members:
            continue
        low, mean, high = stats([r.arrival for r in members])
        below = Counter(r.level - gate.level for r in members)
        gate_lines.append([name, gate.region, gate.level, "/".join(str(k) for k in sorted(below)), len(members),
                           gate.arrival if gate.arrival is not None else float("nan"), low, high, high - low,
                           short_path(members[0])])
    lines = []
    for region in run.regions:
        members = [line for line in gate_lines if line[1] == region]
        if members:
            lines.append([region, len(members), histogram(line[2] for line in members),
                          min(line[6] for line in members), max(line[7] for line in members)])
    table("Leaf gates by region (gate level:count, register arrival range in ps)",
          ["region", "gates", "gate levels", "min", "max"], lines, ["{}", "{}", "{}", "{:.1f}", "{:.1f}"])
    header = ["gate", "region", "lvl", "below", "regs", "CLK", "min", "max", "spread", "path to first register"]
    formats = ["{}", "{}", "{}", "{}", "{}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{}"]
    gate_lines.sort(key=lambda line: line[7])
    if all_gates:
        table("Leaf gates (ps)", header, gate_lines[::-1], formats)
        return
    table("Leaf gates with the latest registers (ps)", header, gate_lines[-count:][::-1], formats)
    gate_lines.sort(key=lambda line: line[6])
    table("Leaf gates with the earliest registers (ps)", header, gate_lines[:count], formats)


def compare(runs):
    header = ["figure"] + [run.label for run in runs]
    lines = [
        ["registers"] + [len(run.registers) for run in runs],
        ["tree cells"] + [len(run.buffers) for run in runs],
        ["leaf nets"] + [len(run.leaf_nets) for run in runs],
        ["leaf nets, no leaf gate"] + [len({r.net for r in run.direct()}) for run in runs],
        ["earliest sink (ps)"] + [f"{run.earliest:.1f}" for run in runs],
        ["latest sink (ps)"] + [f"{run.latest:.1f}" for run in runs],
        ["skew (ps)"] + [f"{run.latest - run.earliest:.1f}" for run in runs],
        ["earliest register (ps)"] + [f"{min(r.arrival for r in run.registers):.1f}" for run in runs],
        ["register skew (ps)"] + [f"{max(r.arrival for r in run.registers) - min(r.arrival for r in run.registers):.1f}"
                                  for run in runs],
        ["spread of region means (ps)"] + [f"{run.mean_spread():.1f}" for run in runs],
        ["widest region (ps)"] + ["{1} {0:.1f}".format(*run.widest()) for run in runs],
        ["SRAM levels"] + [histogram(r.level for r in run.macros) or "-" for run in runs],
        ["SRAM pins (ps)"] + [f"{min(r.arrival for r in run.macros):.1f}-{max(r.arrival for r in run.macros):.1f}"
                              if run.macros else "-" for run in runs],
    ]
    for region in REGIONS:
        if any(region in run.regions for run in runs):
            lines.append([f"{region} min/mean/max (ps)"] + [
                "{:.1f}/{:.1f}/{:.1f}".format(*stats([r.arrival for r in run.registers if r.region == region]))
                if region in run.regions else "-" for run in runs])
    table("Runs side by side", header, lines, ["{}"] * len(header))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", metavar="LABEL=FILE")
    parser.add_argument("--count", type=int, default=10, help="rows in each earliest and latest table")
    parser.add_argument("--all-gates", action="store_true", help="list every leaf gate, latest first")
    args = parser.parse_args()

    runs = []
    for argument in args.tables:
        label, separator, path = argument.partition("=")
        if not separator:
            label, path = argument, argument
        try:
            runs.append(Run(label, load(path)))
        except (OSError, ValueError) as error:
            print(f"clock_tree: FAIL {error}", file=sys.stderr)
            return 1
    for run in runs:
        report_run(run, args.count, args.all_gates)
    if len(runs) > 1:
        compare(runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
