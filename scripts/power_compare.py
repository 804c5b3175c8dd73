#!/usr/bin/env python3
# ==========================================================================
# power_compare.py  Cells, power and activity of two builds compared
# ==========================================================================
"""Compares two gate-level netlists of the block by unit and by cell
class: cell count and area, and where an idle_power.py work folder is
given, full-load power (internal, switching, leakage) and the toggles of
the full-load window. Exits 2 when a table cannot be made."""

import argparse
import gzip
import importlib
import os
import re
import sys
import tempfile
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

CLOCK_PORTS = ["core_clk", "axi_clk", "ts_clk", "syn_clk"]
FEED_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLASSES = ["flop", "clock gate", "clock buffer", "data buffer", "logic", "tie", "macro"]
TREE = "(clock tree)"
SPARE = "(spare cells)"


class Unable(Exception):
    pass


# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------
def cell_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
def clock_nets(cells, outputs, loads):
    """Nets reached from the clock ports through buffers, inverters and the
    clock input of a clock gate."""
    found = set()
    frontier = [port for port in CLOCK_PORTS if loads.get(port)]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            passes = (FEED_THROUGH.match(cell) and pin == "A") or (CLOCK_GATE.match(cell) and pin == "CLK")
            if not passes:
                continue
            for output, nets in pins.items():
                if output in outputs.get(cell, ()):
                    frontier.extend(nets)
    return found


def classify(name, cell, pins, outputs, macros, clocks):
    if cell in macros:
        return "macro"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if FLOP.match(cell):
        return "flop"
    if TIE.match(cell):
        return "tie"
    if FEED_THROUGH.match(cell):
        driven = [net for pin, nets in pins.items() if pin in outputs.get(cell, ()) for net in nets]
        return "clock buffer" if any(net in clocks for net in driven) else "data buffer"
    return "logic"


class Build:
    """One netlist with each cell's unit, class and area."""

    def __init__(self, label, netlist, power, kit):
        self.label = label
        self.power = power
        self.cells = kit.idle.read_netlist(netlist)
        unknown = sorted({cell for cell, _ in self.cells.values()} - set(kit.outputs))
        if unknown:
            raise Unable(f"{label}: no model for the cells {', '.join(unknown[:5])}")
        self.driver, self.loads = kit.idle.connectivity(self.cells, kit.outputs)
        labels = kit.idle.attribute(self.cells, kit.outputs, kit.macros, self.driver, self.loads)
        self.clocks = clock_nets(self.cells, kit.outputs, self.loads)

        self.unit = {}
        self.kind = {}
        for name, (cell, pins) in self.cells.items():
            kind = classify(name, cell, pins, kit.outputs, kit.macros, self.clocks)
            unit = labels[name][0]
            if kind == "clock buffer":
                unit = TREE
            elif name.startswith("spare_") or unit.startswith("spare_"):
                unit = SPARE
            self.unit[name] = unit
            self.kind[name] = kind

        # A leaf gate above tree buffers has no flop in reach of
        # idle_power.py's attribution, and nor has its enable logic.
        frontier = []
        for name, kind in self.kind.items():
            if kind == "clock gate" and not name.startswith("u_gate_"):
                self.unit[name] = self.gated_unit(name, kit.outputs)
                frontier.append(name)
        while frontier:
            following = []
            for name in frontier:
                cell, pins = self.cells[name]
                for pin, nets in pins.items():
                    if pin in kit.outputs.get(cell, ()):
                        continue
                    for net in nets:
                        source = self.driver.get(net)
                        if source and self.unit[source] == "unassigned" and self.kind[source] != "clock gate":
                            self.unit[source] = self.unit[name]
                            following.append(source)
            frontier = following
        missing = sorted({cell for cell, _ in self.cells.values() if cell not in kit.areas})
        if missing:
            raise Unable(f"{label}: no area for the cells {', '.join(missing[:5])}")
        self.area = {name: kit.areas[cell] for name, (cell, _) in self.cells.items()}

    def gated_unit(self, gate, outputs):
        """The unit of most flops below a leaf clock gate. After the tree
        builder a gate may drive buffers, so the walk passes through them."""
        votes = defaultdict(int)
        frontier = list(self.cells[gate][1].get("GCLK", []))
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if self.kind[name] == "flop":
                    votes[self.unit[name]] += 1
                elif self.kind[name] == "clock buffer":
                    frontier.extend(net for pin, nets in pins.items()
                                    if pin in outputs.get(cell, ()) for net in nets)
        return max(votes, key=votes.get) if votes else "unassigned"


class Kit:
    def __init__(self, project, flow_home, macros):
        sys.path.insert(0, os.path.join(project, "scripts"))
        self.idle = importlib.import_module("idle_power")
        self.macros = set(macros)
        with tempfile.TemporaryDirectory(prefix="power_compare_") as folder:
            models = os.path.join(folder, "cells.v")
            self.idle.write_cell_models(flow_home, models)
            macro_models = [os.path.join(project, "models", f"{macro}.sv") for macro in macros]
            self.outputs = self.idle.model_outputs([models, *macro_models])
        self.areas = cell_areas(self.idle.liberty_files(flow_home, macros))


# --------------------------------------------------------------------------
# Power and activity
# --------------------------------------------------------------------------
def instance_power(build, kit):
    path = os.path.join(build.power, "full", "instances.rpt")
    return {name: [value * 1e3 for value in values]
            for name, values in kit.idle.read_instance_report(path, build.cells).items()}


def full_window(folder):
    figures = {}
    with open(os.path.join(folder, "sim.log")) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if "full_start_ns" not in figures or "full_end_ns" not in figures:
        raise Unable(f"no full-load window in {folder}/sim.log")
    return figures["full_start_ns"], figures["full_end_ns"]


def activity(build):
    """Transitions in the full-load window of each net, from idle_power.py's
    activity file (transitions per ps) and the window's length."""
    start, end = full_window(build.power)
    span_ps = (end - start) * 1000.0
    toggles = {}
    with open(os.path.join(build.power, "full", "activity.txt")) as handle:
        for line in handle:
            net, density, _ = line.split()
            toggles[net] = float(density) * span_ps
    cycles = toggles.get("core_clk", 0.0) / 2.0
    if cycles <= 0:
        raise Unable(f"core_clk does not toggle in {build.power}")
    return toggles, cycles


def clocked_cycles(build, toggles, cycles):
    """Mean number of flops clocked in a cycle, by unit."""
    counts = defaultdict(float)
    for name, (cell, pins) in build.cells.items():
        if build.kind[name] != "flop":
            continue
        net = (pins.get("CLK") or [None])[0]
        if net is None:
            continue
        counts[build.unit[name]] += toggles.get(net, 0.0) / 2.0 / cycles
    return counts


def tree_position(build, name):
    """Whether a clock buffer lies below a leaf clock gate, which stops it
    with the gate, or above every leaf gate, where it runs on."""
    if build.kind[name] == "clock gate":
        return "region gate" if name.startswith("u_gate_") else "leaf gate"
    cell, pins = build.cells[name]
    net = (pins.get("A") or pins.get("CLK") or [None])[0]
    for _ in range(64):
        source = build.driver.get(net)
        if source is None:
            break
        if build.kind[source] == "clock gate" and not source.startswith("u_gate_"):
            return "below a leaf gate"
        net = (build.cells[source][1].get("A") or build.cells[source][1].get("CLK") or [None])[0]
    return "above the leaf gates"


def clock_network(build, power, toggles, cycles, outputs):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
    for name, kind in build.kind.items():
        if kind not in ("clock buffer", "clock gate"):
            continue
        cell, pins = build.cells[name]
        driven = [net for pin, nets in pins.items() if pin in outputs.get(cell, ()) for net in nets]
        row = rows[(kind, tree_position(build, name))]
        row[0] += 1
        row[1] += power[name][0]
        row[2] += power[name][1]
        row[3] += power[name][3]
        row[4] += sum(toggles.get(net, 0.0) for net in driven) / 2.0 / cycles
        row[5] += sum(1 for net in driven for load, _ in build.loads.get(net, []) if build.kind[load] == "flop")
    return rows


def data_toggles(build, toggles):
    """Transitions of the nets driven by each unit's cells, clock nets apart."""
    sums = defaultdict(float)
    for net, count in toggles.items():
        source = build.driver.get(net)
        if source is None or net in build.clocks:
            continue
        sums[build.unit[source]] += count
    return sums


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
def flavour_key(build, name):
    match = FLAVOUR.search(build.cells[name][0])
    return (build.kind[name], match.group(1) if match else "-")


def unit_order(units):
    return sorted(units, key=lambda unit: (unit.startswith("("), unit))


def group(build, key, values=None):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in build.cells:
        if values is not None and build.kind[name] == "macro":
            continue
        row = sums[key(name)]
        row[0] += 1
        row[1] += build.area[name]
        if values is not None:
            for index, value in enumerate(values[name]):
                row[2 + index] += value
    return sums


def table(title, header, rows, widths):
    print()
    print(title)
    print("".join(f"{text:>{width}s}" if index else f"{text:{width}s}"
                  for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("".join(f"{text:>{width}s}" if index else f"{text:{width}s}"
                      for index, (text, width) in enumerate(zip(row, widths))))


def compare(title, old, new, keys, columns):
    """One row a key: each column of the old build, the new and the change."""
    header = ["", *[f"{which} {label}" for label, _, _ in columns for which in (old.label, new.label, "+/-")]]
    rows = []
    for key in keys:
        row = [key if isinstance(key, str) else " / ".join(key)]
        for _, pick, digits in columns:
            first, second = pick(old, key), pick(new, key)
            row += [f"{first:.{digits}f}", f"{second:.{digits}f}", f"{second - first:+.{digits}f}"]
        rows.append(row)
    first = max([20] + [len(row[0]) + 2 for row in rows])
    table(title, header, rows, [first] + [max(11, len(label) + 2) for label in header[1:]])


def report(old, new, kit):
    for build in (old, new):
        build.by_unit = group(build, lambda name, build=build: build.unit[name])
        build.by_kind = group(build, lambda name, build=build: build.kind[name])
    units = unit_order(set(old.by_unit) | set(new.by_unit))
    count = lambda build, key: build.by_unit[key][0] if key in build.by_unit else 0
    area = lambda build, key: build.by_unit[key][1] if key in build.by_unit else 0.0
    compare("Cells and area by unit (um2)", old, new, units + ["total"],
            [("cells", lambda b, k: sum(r[0] for r in b.by_unit.values()) if k == "total" else count(b, k), 0),
             ("area", lambda b, k: sum(r[1] for r in b.by_unit.values()) if k == "total" else area(b, k), 1)])
    compare("Cells and area by class (um2)", old, new, CLASSES,
            [("cells", lambda b, k: b.by_kind[k][0] if k in b.by_kind else 0, 0),
             ("area", lambda b, k: b.by_kind[k][1] if k in b.by_kind else 0.0, 1)])

    for build in (old, new):
        build.by_flavour = group(build, lambda name, build=build: flavour_key(build, name))
    keys = sorted(set(old.by_flavour) | set(new.by_flavour), key=lambda key: (CLASSES.index(key[0]), key[1]))
    compare("Cells and area by class and flavour (um2)", old, new, keys,
            [("cells", lambda b, k: b.by_flavour[k][0] if k in b.by_flavour else 0, 0),
             ("area", lambda b, k: b.by_flavour[k][1] if k in b.by_flavour else 0.0, 1)])

    # Flops by unit and flavour
    for build in (old, new):
        build.flops = group(build, lambda name, build=build: (build.unit[name], flavour_key(build, name)[1])
                            if build.kind[name] == "flop" else None)
        build.flops.pop(None, None)
    keys = sorted(set(old.flops) | set(new.flops), key=lambda key: (key[0].startswith("("), key))
    compare("Flops by unit and flavour", old, new, keys,
            [("flops", lambda b, k: b.flops[k][0] if k in b.flops else 0, 0)])

    if not (old.power and new.power):
        return
    power_of = {}
    for build in (old, new):
        power = power_of[build.label] = instance_power(build, kit)
        build.unit_power = group(build, lambda name, build=build: build.unit[name], power)
        build.kind_power = group(build, lambda name, build=build: build.kind[name], power)
        build.unit_kind_power = group(build, lambda name, build=build: (build.unit[name], build.kind[name]), power)
        toggles, cycles = activity(build)
        build.cycles = cycles
        build.clocked = clocked_cycles(build, toggles, cycles)
        build.toggles = data_toggles(build, toggles)
        build.tree = clock_network(build, power, toggles, cycles, kit.outputs)

    figure = lambda table_, index: (lambda b, k: getattr(b, table_)[k][index] if k in getattr(b, table_) else 0.0)
    standard = [kind for kind in CLASSES if kind != "macro"]
    total = lambda index: (lambda b, k: sum(getattr(b, "kind_power")[kind][index]
                                            for kind in standard if kind in b.kind_power))
    compare("Full-load power by class (mW)", old, new, standard,
            [("int", figure("kind_power", 2), 3), ("sw", figure("kind_power", 3), 3),
             ("leak", figure("kind_power", 4), 3), ("total", figure("kind_power", 5), 3)])
    compare("Standard cells in all (mW)", old, new, ["standard cells"],
            [("int", total(2), 3), ("sw", total(3), 3),
             ("leak", total(4), 3), ("total", total(5), 3)])

    for build in (old, new):
        build.flavour_power = group(build, lambda name, build=build: flavour_key(build, name), power_of[build.label])
    keys = sorted(set(old.flavour_power) | set(new.flavour_power), key=lambda key: (CLASSES.index(key[0]), key[1]))
    compare("Full-load power by class and flavour (mW)", old, new, keys,
            [("int", figure("flavour_power", 2), 3), ("sw", figure("flavour_power", 3), 3),
             ("leak", figure("flavour_power", 4), 3), ("total", figure("flavour_power", 5), 3)])

    units = unit_order(set(old.unit_power) | set(new.unit_power))
    compare("Full-load power by unit (mW)", old, new, units,
            [("int", figure("unit_power", 2), 3), ("sw", figure("unit_power", 3), 3),
             ("leak", figure("unit_power", 4), 3), ("total", figure("unit_power", 5), 3)])

    pairs = sorted(set(old.unit_kind_power) | set(new.unit_kind_power))
    changes = []
    for pair in pairs:
        first = old.unit_kind_power[pair][5] if pair in old.unit_kind_power else 0.0
        second = new.unit_kind_power[pair][5] if pair in new.unit_kind_power else 0.0
        changes.append((abs(second - first), pair))
    largest = [pair for _, pair in sorted(changes, reverse=True)[:20]]
    rows = []
    for unit, kind in largest:
        pick = lambda b: b.unit_kind_power.get((unit, kind), [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        first, second = pick(old), pick(new)
        rows.append([f"{unit} / {kind}", f"{first[0]:d}", f"{second[0]:d}",
                     f"{first[5]:.3f}", f"{second[5]:.3f}", f"{second[5] - first[5]:+.3f}"])
    table("Largest changes by unit and class (mW, full load)",
          ["", f"{old.label} cells", f"{new.label} cells", old.label, new.label, "change"],
          rows, [34, 12, 12, 10, 10, 10])

    keys = sorted(set(old.tree) | set(new.tree))
    pick = lambda index: (lambda b, k: b.tree[k][index] if k in b.tree else 0)
    compare("Clock network by place in the tree: cells, flops driven directly, mean enable, power (mW)",
            old, new, keys,
            [("cells", pick(0), 0), ("flops", pick(5), 0),
             ("enable", lambda b, k: b.tree[k][4] / b.tree[k][0] if k in b.tree else 0.0, 3),
             ("int", pick(1), 3), ("sw", pick(2), 3), ("total", pick(3), 3)])

    units = unit_order(set(old.clocked) | set(new.clocked) | set(old.toggles) | set(new.toggles))
    compare(f"Activity in the {old.cycles:.0f} and {new.cycles:.0f} cycles of the full-load window: "
            "flops clocked a cycle and data-net transitions (millions)", old, new, units,
            [("clocked", lambda b, k: b.clocked.get(k, 0.0), 1),
             ("Mtog", lambda b, k: b.toggles.get(k, 0.0) / 1e6, 3)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", nargs="+", action="append", required=True,
                        metavar=("LABEL NETLIST", "POWER_DIR"),
                        help="a label, a flat netlist and optionally an idle_power.py work folder; given twice")
    parser.add_argument("--project", default=os.path.dirname(HERE), help="checkout whose scripts and models are read")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64"])
    args = parser.parse_args()
    try:
        if len(args.build) != 2 or any(len(entry) not in (2, 3) for entry in args.build):
            raise Unable("give --build LABEL NETLIST [POWER_DIR] exactly twice")
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home or not os.path.isdir(flow_home):
            raise Unable("FLOW_HOME does not name the flow scripts")
        if not os.path.isfile(os.path.join(args.project, "scripts", "idle_power.py")):
            raise Unable(f"no scripts/idle_power.py under {args.project}")
        kit = Kit(args.project, flow_home, args.macros)
        builds = []
        for entry in args.build:
            label, netlist, power = entry[0], entry[1], entry[2] if len(entry) == 3 else None
            if not os.path.isfile(netlist):
                raise Unable(f"netlist not found: {netlist}")
            if power and not os.path.isdir(power):
                raise Unable(f"power folder not found: {power}")
            builds.append(Build(label, netlist, power, kit))
        report(*builds, kit)
    except (Unable, OSError, ValueError, KeyError) as problem:
        print(f"power_compare: CANNOT RUN {problem}")
        return 2
    except Exception as problem:
        # idle_power.py's own failures carry a class of their own
        if type(problem).__name__ != "Unable":
            raise
        print(f"power_compare: CANNOT RUN {problem}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
