#!/usr/bin/env python3
# ==========================================================================
# spare_check.py  Hold a DEF to the spare-cell plan
# ==========================================================================
"""Usage: spare_check.py SITES_TSV DEF [--placed PLACED_DEF] [--floorplan FLOORPLAN_DEF] [--used EDITS] --lef LEF...

With --used, the edit list of a metal-only ECO names the spare cells that
it wires in: each of their listed pins must be on its listed net, their
other inputs stay tied, and every other spare cell stays as placed and
tied with its outputs unloaded. Exits 0 when every item passes, 1 when one
fails or an input cannot be read.
"""

import argparse
import re
import sys
import time

import def_reader
import spare_cells as spares
import spare_nearest
from def_reader import DefError

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
TREE_ROOT_PORT = "core_clk"
UNGATED_BRANCH = "core_clk_ungated_branch"
ENABLE_PORT = "scan_en"
AREA_BOUNDS = (0.005, 0.015)
SHOWN = 6


def um(value, dbu):
    return value / dbu


def listing(items):
    shown = "; ".join(items[:SHOWN])
    return shown + ("; and %d more" % (len(items) - SHOWN) if len(items) > SHOWN else "")


def where(location, dbu):
    x, y, orient = location
    return "no location" if x is None else "(%.3f, %.3f) um %s" % (x / dbu, y / dbu, orient)


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def faults_count(faults):
    return plural(len(faults), "fault")


def report(passed, item, text):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", item, text))
    return passed


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
def read_sites(path):
    """Group -> (region, [(instance, master, x, y, orient)]) from the sites TSV."""
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or not all(f.lstrip("-").isdigit() for f in (fields[0], fields[4], fields[5])) \
                    or fields[6] not in def_reader.ORIENTS or fields[1] not in spares.REGIONS:
                raise DefError("%s:%d: cannot parse site line" % (path, number))
            group, region, instance, master, x, y, orient = fields
            region_of, cells = groups.setdefault(int(group), (region, []))
            if region_of != region:
                raise DefError("%s:%d: group %s in two regions" % (path, number, group))
            cells.append((instance, master, int(x), int(y), orient))
    if not groups:
        raise DefError("%s: no sites" % path)

    # Each group holds the cells of the definition, by name and master
    expected = dict(zip(spares.cell_names(0), spares.masters()))
    for group, (_, cells) in groups.items():
        names = {instance.replace("spare_%02d_" % group, "spare_00_", 1): master for instance, master, *_ in cells}
        if names != expected or len(cells) != len(expected):
            raise DefError("%s: group %d does not hold the %d cells of a group" % (path, group, len(expected)))
    return groups


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def outline(cells, macros, dbu):
    boxes = []
    for _, master, x, y, _ in cells:
        macro = macros[master]
        boxes.append((x, y, x + int(round(macro.width * dbu)), y + int(round(macro.height * dbu))))
    return bounds(boxes)


def logic_cells(design, macros):
    """Standard cells that are neither spare nor physical-only."""
    for name, (master, *_) in design.components.items():
        if SPARE_NAME.match(name) or def_reader.is_physical(master) or macros[master].kind == "BLOCK":
            continue
        yield name, master


# --------------------------------------------------------------------------
# Items
# --------------------------------------------------------------------------
def check_groups(plan, design):
    complete = set()
    faults = []
    planned = set()
    for group, (_, cells) in sorted(plan.items()):
        whole = True
        for instance, master, x, y, orient in cells:
            planned.add(instance)
            found = design.components.get(instance)
            if found is None:
                faults.append("%s missing" % instance)
            elif found[0] != master:
                faults.append("%s is %s, planned %s" % (instance, found[0], master))
            elif found[2:] != (x, y, orient):
                faults.append("%s at %s, planned %s" % (instance, where(found[2:], design.dbu),
                                                        where((x, y, orient), design.dbu)))
            elif found[1] != "FIXED":
                faults.append("%s is %s, not FIXED" % (instance, found[1]))
            else:
                continue
            whole = False
        if whole:
            complete.add(group)
    extra = sorted(name for name in design.components if SPARE_NAME.match(name) and name not in planned)
    faults.extend("%s is not in the plan" % name for name in extra)
    cells = sum(len(c) for _, c in plan.values())
    if faults:
        report(False, "groups complete", "%d of %d groups complete; %s" % (len(complete), len(plan), listing(faults)))
    else:
        report(True, "groups complete", "%d of %d groups, %d cells FIXED at their planned sites, masters and "
               "orientations, no spare cell outside the plan" % (len(complete), len(plan), cells))
    return complete, not faults


def check_reach(plan, complete, design, macros):
    dbu = design.dbu
    centres = []
    for group in sorted(complete):
        box = outline(plan[group][1], macros, dbu)
        centres.append((group, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    worst = {}
    unplaced = []
    count = 0
    overall = (-1.0, None, None, None)
    for name, master in logic_cells(design, macros):
        centre = design.centre(macros, name)
        if centre is None:
            unplaced.append(name)
            continue
        count += 1
        x, y = centre
        if not centres:
            continue
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, gx, gy in centres)
        region = plan[group][0]
        if distance > worst.get(region, (-1.0,))[0]:
            worst[region] = (distance, name)
        if distance > overall[0]:
            overall = (distance, name, group, centre)
    limit = spares.REACH * dbu
    if not centres:
        report(False, "reach", "no complete group, %d cells unreached" % count)
        return worst, False
    distance, name, group, (x, y) = overall
    text = "%d standard cells, worst %.2f um (%s at (%.2f, %.2f) um, to group %d), limit %.0f um" % (
        count, um(distance, dbu), name, um(x, dbu), um(y, dbu), group, spares.REACH)
    if unplaced:
        text += "; %d cells unplaced: %s" % (len(unplaced), listing(unplaced))
    return worst, report(distance <= limit and not unplaced, "reach", text)


def check_keepouts(plan, design, floorplan, macros):
    sizes = {name: (macro.width, macro.height) for name, macro in macros.items()}
    fixed = [(name, c[0], c[1], c[2], c[3], c[4]) for name, c in floorplan.components.items() if c[1]]
    pins = {name: (p[2], p[3]) for name, p in floorplan.pins.items() if p[2] is not None}
    try:
        geometry = spares.Floorplan(floorplan.dbu, floorplan.rows, fixed, pins, sizes)
    except (KeyError, ValueError) as error:
        return report(False, "keep-outs", "no floorplan geometry from %s: %s" % (floorplan.path, error))

    # Floorplan appends the hub box and the trunk corridor after the halos.
    *halos, hub, trunk = geometry.blocked
    taps = [design.box(macros, name) for name, c in design.components.items() if c[0].startswith("TAPCELL")]
    faults = []
    beside = []
    checked = 0
    for group, (_, cells) in sorted(plan.items()):
        boxes = [design.box(macros, c[0]) for c in cells if c[0] in design.components]
        boxes = [b for b in boxes if b]
        if not boxes:
            continue
        checked += 1
        box = bounds(boxes)
        if any(def_reader.overlaps(box, halo) for halo in halos):
            faults.append("group %d in a macro halo" % group)
        if def_reader.overlaps(box, hub):
            faults.append("group %d in the hub box" % group)
        if def_reader.overlaps(box, trunk):
            faults.append("group %d in the trunk corridor" % group)

        # The rows differ in width, so that a tap can sit in the outline
        # beside the shorter row. The planner allows it, and only a tap
        # under a spare cell is a fault.
        near = [tap for tap in taps if tap and def_reader.overlaps(box, tap)]
        under = [tap for tap in near if any(def_reader.overlaps(b, tap) for b in boxes)]
        if under:
            faults.append("group %d on %s" % (group, plural(len(under), "tap")))
        elif near:
            beside.append(str(group))
    dbu = floorplan.dbu
    text = "%d placed groups against %d macro halos of %.0f um, %d taps, the trunk corridor x %.2f to %.2f um " \
           "and the hub box (%.2f, %.2f) to (%.2f, %.2f) um, from %s" % (
               checked, len(halos), spares.MACRO_HALO, len(taps), um(trunk[0], dbu), um(trunk[2], dbu),
               um(hub[0], dbu), um(hub[1], dbu), um(hub[2], dbu), um(hub[3], dbu), floorplan.path)
    if not checked:
        faults.append("no spare group in the DEF")
    if not taps:
        faults.append("no TAPCELL in the DEF")
    if beside:
        text += "; a tap beside the shorter row in groups %s" % ", ".join(beside)
    if faults:
        text = listing(faults) + "; " + text
    return report(not faults, "keep-outs", text)


def read_used(path, design):
    """Instance -> {pin: net} from the move lines of an edit list, spare
    cells and the pins of other cells that the edit moves."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not fields[0] or fields[0].startswith("#") or fields[0] == "net":
                continue
            if fields[0] != "move" or len(fields) != 4:
                raise DefError("%s:%d: not a metal-only edit: %s" % (path, number, line.strip()))
            _, instance, pin, net = fields
            instance = spare_nearest.def_name(instance, design.components)
            used.setdefault(instance, {})[pin] = spare_nearest.def_name(net, design.nets)
    if not any(SPARE_NAME.match(instance) for instance in used):
        raise DefError("%s names no spare cell" % path)
    return used


def check_used(design, used):
    faults = []
    pins = 0
    for instance, connections in sorted(used.items()):
        if instance not in design.components:
            faults.append("%s is not in the DEF" % instance)
            continue
        for pin, net in sorted(connections.items()):
            pins += 1
            found = design.net_of(instance, pin)
            if found != net:
                faults.append("%s/%s on %s, listed on %s" % (instance, pin, found or "no net", net))
    if faults:
        return report(False, "used as listed", "%s: %s" % (faults_count(faults), listing(faults)))
    spares_used = sum(1 for instance in used if SPARE_NAME.match(instance))
    return report(True, "used as listed", "%d spare cells wired in, %d other cells' pins moved, %d pins on "
                  "their listed nets" % (spares_used, len(used) - spares_used, pins))


def check_ties(plan, design, macros, used=None):
    used = used or {}
    faults = []
    inputs = 0
    outputs = 0
    for group, (_, cells) in sorted(plan.items()):
        tie_net = "spare_%02d_low" % group
        expected = set()
        for instance, *_ in cells:
            cell = instance[len("spare_00_"):]
            if instance not in design.components or cell == "tielo":
                continue
            macro = macros[design.components[instance][0]]
            listed = used.get(instance, {})

            # Tied inputs
            if cell != "tiehi":
                tied = ["D"] if cell in spares.FLOPS else [] if cell == spares.CLOCK_GATE else macro.inputs()
                for pin in tied:
                    if pin in listed:
                        continue
                    expected.add((instance, pin))
                    net = design.net_of(instance, pin)
                    if net != tie_net:
                        faults.append("%s/%s on %s" % (instance, pin, net or "no net"))

            # Open outputs
            if cell not in spares.FLOPS and cell != spares.CLOCK_GATE:
                for pin in macro.outputs():
                    if pin in listed:
                        continue
                    outputs += 1
                    net = design.net_of(instance, pin)
                    loads = design.loads(macros, net) if net else []
                    if loads:
                        faults.append("%s/%s drives %s on %s" % (instance, pin, plural(len(loads), "load"), net))
        inputs += len(expected)

        # The tie net
        if tie_net not in design.nets:
            faults.append("no net %s" % tie_net)
            continue
        drivers = design.drivers(macros, tie_net)
        if [d[0] for d in drivers] != ["spare_%02d_tielo" % group]:
            faults.append("%s driven by %s" % (tie_net, ", ".join("%s/%s" % d for d in drivers) or "nothing"))
        others = [c for c in design.loads(macros, tie_net) if c not in expected]
        if others:
            faults.append("%s also loads %s" % (tie_net, ", ".join("%s/%s" % c for c in others)))
    text = "%d tie nets, %d spare inputs on their group's spare_GG_low driven by its TIELOx1 alone, " \
           "%d gate and TIEHI outputs unloaded" % (len(plan), inputs, outputs)
    if used:
        text += ", %d cells wired in by the edit list left out" % sum(1 for name in used if SPARE_NAME.match(name))
    if faults:
        text = "%s: %s" % (faults_count(faults), listing(faults))
    return report(not faults, "ties", text)


def trace_back(design, macros, net, passable):
    """The driver that ends the walk back from net through passable cells,
    the cells passed, and what stopped the walk when no driver ends it."""
    cells = []
    for _ in range(200):
        drivers = design.drivers(macros, net)
        if len(drivers) != 1:
            return None, cells, "%d drivers on %s" % (len(drivers), net)
        instance, pin = drivers[0]
        if instance == "PIN":
            return drivers[0], cells, None
        master = design.components[instance][0]
        if not passable(master):
            return drivers[0], cells, None
        cells.append(instance)
        inputs = macros[master].inputs()
        net = design.net_of(instance, inputs[0]) if len(inputs) == 1 else None
        if net is None:
            return None, cells, "%s input open" % instance
    return None, cells, "a loop at %s" % net


def passable(master):
    return def_reader.is_buffer(master) or def_reader.is_inverter(master)


def named(design, end):
    instance, pin = end
    if instance == "PIN":
        return "port %s" % pin
    return "%s/%s (%s)" % (instance, pin, design.components[instance][0])


def chain_loads(design, macros, net, flop):
    """Chain ends reached from net through buffers and inverters: scan flop SI pins and output ports."""
    ends = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads(macros, net):
            if instance == "PIN":
                ends.append(pin)
                continue
            master = design.components[instance][0]
            if master.startswith("SDF") and pin == "SI" and instance != flop:
                ends.append(instance)
            elif def_reader.is_buffer(master) or def_reader.is_inverter(master):
                queue.extend(n for n in (design.net_of(instance, p) for p in macros[master].outputs()) if n)
    return ends


def trace_clock(design, macros, net):
    """Walk back from a flop's clock net as trace_back does, through at most
    one regional gate: the end, the gate passed, the cells passed, and what
    stopped the walk when it ends short of a port."""
    end, cells, stop = trace_back(design, macros, net, passable)
    gate = None
    if end is not None and end[0] != "PIN" and spares.GATE_PATTERN.match(end[0].replace("\\", "")):
        gate = end[0]
        cells = cells + [gate]
        net = design.net_of(gate, "CLK")
        if net is None:
            return None, gate, cells, "%s input open" % gate
        end, more, stop = trace_back(design, macros, net, passable)
        cells = cells + more
    if end is not None and end[0] != "PIN":
        return None, gate, cells, "%s (%s)" % (end[0], design.components[end[0]][0])
    return end, gate, cells, stop


def check_flops(plan, design, macros):
    tree_built = UNGATED_BRANCH in design.components
    tree_nets = sum(1 for net in design.nets if net.startswith("clknet_"))
    faults = []
    depths = {"CLK": [], "SE": [], "TE": [], "EN": []}
    clocks = {}
    flops = 0
    if not tree_built and tree_nets:
        faults.append("%d clknet_ nets but no %s" % (tree_nets, UNGATED_BRANCH))
    for group in sorted(plan):
        for cell in spares.FLOPS:
            flop = "spare_%02d_%s" % (group, cell)
            if flop not in design.components:
                continue
            flops += 1

            # Clock through the group's own clock gate, which passes the
            # clock in test and in the core's reset. The gate's clock is the region's,
            # through its regional gate, or the ungated branch's, and
            # passes no leaf clock gate. Its SE is test_mode, and the
            # flop's SE scan_en, each of the port's polarity.
            clock_gate = "spare_%02d_%s" % (group, spares.CLOCK_GATE)
            net = design.net_of(flop, "CLK")
            end, cells, stop = trace_back(design, macros, net, passable) if net else (None, [], "no net")
            checks = [(flop, "SE", ENABLE_PORT, "SE")]
            if end != (clock_gate, "GCLK"):
                faults.append("%s/CLK on %s from %s, not its group's clock gate" % (
                    flop, net or "no net", stop or named(design, end)))
            elif cells:
                faults.append("%s/CLK passes %s below its clock gate" % (flop, ", ".join(cells)))
            if cell == spares.FLOPS[0] and clock_gate in design.components:
                checks += [(clock_gate, "SE", spares.TEST_PORT, "TE"), (clock_gate, "CLK", TREE_ROOT_PORT, "CLK")]

                # Its enable is the core's synchronous reset, the QN of a
                # hold stage of u_reset_core, of that polarity
                net = design.net_of(clock_gate, "ENA")
                end, cells, stop = trace_back(design, macros, net, passable) if net else (None, [], "no net")
                inverters = sum(1 for passed in cells if def_reader.is_inverter(design.components[passed][0]))
                if end is None or end[0] == "PIN" or not spares.CORE_RESET.match(end[0]) or end[1] != "QN":
                    faults.append("%s/ENA reaches %s, not the core reset's QN" % (
                        clock_gate, stop or named(design, end)))
                elif inverters % 2:
                    faults.append("%s/ENA inverted, %d inverters from %s" % (clock_gate, inverters, end[0]))
                else:
                    depths["EN"].append(len(cells))

                # The gate clocks its group's flops and nothing else
                net = design.net_of(clock_gate, "GCLK")
                flops_of_group = set(("spare_%02d_%s" % (group, name), "CLK") for name in spares.FLOPS)
                others = [load for load in (design.loads(macros, net) if net else []) if load not in flops_of_group]
                if others:
                    faults.append("%s/GCLK also drives %s" % (clock_gate, ", ".join("%s/%s" % o for o in others)))
            for instance, pin, port, key in checks:
                net = design.net_of(instance, pin)
                gate = None
                if net is None:
                    end, cells, stop = None, [], "no net"
                elif pin == "CLK":
                    end, gate, cells, stop = trace_clock(design, macros, net)
                else:
                    end, cells, stop = trace_back(design, macros, net, passable)
                inverters = sum(1 for passed in cells if def_reader.is_inverter(design.components[passed][0]))
                if end != ("PIN", port):
                    faults.append("%s/%s reaches %s, not the %s port" % (instance, pin, stop or named(design, end),
                                                                         port))
                elif inverters % 2:
                    faults.append("%s/%s inverted, %d inverters from %s" % (instance, pin, inverters, port))
                elif pin == "CLK" and tree_built and gate is None and UNGATED_BRANCH not in cells:
                    faults.append("%s/CLK misses %s" % (instance, UNGATED_BRANCH))
                else:
                    depths[key].append(len(cells))
                    if pin == "CLK":
                        region = gate.replace("\\", "").split(".")[0].split("/")[0] if gate else "ungated"
                        clocks[region] = clocks.get(region, 0) + 1

            # Scan in and out
            net = design.net_of(flop, "SI")
            end, cells, stop = trace_back(design, macros, net, passable) if net else (None, [], "no net")
            if end is None or not (end[0] == "PIN" and end[1].startswith("scan_in") or
                                   end[0] != "PIN" and design.components[end[0]][0].startswith("SDF")
                                   and end[1] == "QN"):
                faults.append("%s/SI driven by %s" % (flop, stop or named(design, end)))
            net = design.net_of(flop, "QN")
            ends = chain_loads(design, macros, net, flop) if net else []
            if not any(e.startswith("scan_out") or e in design.components for e in ends):
                faults.append("%s/QN loads no SI or scan_out" % flop)
    if flops == 0:
        faults.append("no spare flop in the DEF")
    if faults:
        return report(False, "flops", "%s: %s" % (faults_count(faults), listing(faults)))

    def span(values):
        return "%d" % min(values) if min(values) == max(values) else "%d to %d" % (min(values), max(values))

    by_clock = ", ".join("%d %s" % (count, region) for region, count in sorted(clocks.items()))
    clock = "each on its group's clock gate, the gates' CLK on core_clk (%s), %s cells from the port" % (
        by_clock, span(depths["CLK"]))
    if not tree_built:
        clock += " (no tree in this DEF)"
    text = "%d flops, %s, the gates' SE on test_mode through %s buffers and inverters and ENA on the core reset " \
           "through %s, the flops' SE on scan_en through %s, SI and QN in a chain" % (
               flops, clock, span(depths["TE"]), span(depths["EN"]), span(depths["SE"]))
    return report(True, "flops", text)


def check_area(design, macros, max_area):
    spare = 0.0
    other = 0.0
    for name, (master, *_) in design.components.items():
        macro = macros[master]
        if SPARE_NAME.match(name):
            spare += macro.width * macro.height
        elif not def_reader.is_physical(master) and macro.kind != "BLOCK":
            other += macro.width * macro.height
    share = spare / other if other else 0.0
    passed = AREA_BOUNDS[0] <= share <= AREA_BOUNDS[1]
    text = "spare cells %.1f um2, %.2f%% of the standard-cell area without spares, %.1f um2 (bounds %.1f%% " \
           "to %.1f%%" % (spare, 100 * share, other, 100 * AREA_BOUNDS[0], 100 * AREA_BOUNDS[1])
    if max_area is not None:
        text += ", area at most %.0f um2" % max_area
        passed = passed and other <= max_area
    return report(passed, "area", text + ")")


def check_unchanged(design, placed):
    faults = []
    spares_placed = [name for name in placed.components if SPARE_NAME.match(name)]
    for name in sorted(spares_placed):
        before = placed.components[name]
        after = design.components.get(name)
        if after is None:
            faults.append("%s removed" % name)
        elif after[0] != before[0]:
            faults.append("%s resized %s to %s" % (name, before[0], after[0]))
        elif after[2:] != before[2:]:
            faults.append("%s moved from %s to %s" % (name, where(before[2:], design.dbu),
                                                      where(after[2:], design.dbu)))
    if not spares_placed:
        faults.append("no spare cell in %s" % placed.path)
    if faults:
        return report(False, "unchanged since placement", "%s against %s: %s" % (
            faults_count(faults), placed.path, listing(faults)))
    return report(True, "unchanged since placement", "%d spare cells as in %s" % (len(spares_placed), placed.path))


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
def print_table(plan, complete, worst, design, macros):
    dbu = design.dbu
    print()
    print("%-14s  %-7s  %5s  %10s  %-34s" % ("Region", "Groups", "Cells", "Area (um2)", "Worst reach"))
    print("%s  %s  %s  %s  %s" % ("=" * 14, "=" * 7, "=" * 5, "=" * 10, "=" * 34))
    totals = [0, 0, 0, 0.0]
    for region in spares.REGIONS:
        groups = [g for g, (r, _) in plan.items() if r == region]
        present = [c[0] for g in groups for c in plan[g][1] if c[0] in design.components]
        area = sum(macros[design.components[c][0]].width * macros[design.components[c][0]].height for c in present)
        whole = len([g for g in groups if g in complete])
        reach = "%.2f um (%s)" % (um(worst[region][0], dbu), worst[region][1]) if region in worst else "--"
        print("%-14s  %-7s  %5d  %10.1f  %s" % (region, "%d/%d" % (whole, len(groups)), len(present), area, reach))
        totals = [totals[0] + whole, totals[1] + len(groups), totals[2] + len(present), totals[3] + area]
    overall = max(worst.values()) if worst else None
    print("%-14s  %-7s  %5d  %10.1f  %s" % ("Total", "%d/%d" % tuple(totals[:2]), totals[2], totals[3],
                                             "%.2f um" % um(overall[0], dbu) if overall else "--"))
    print()
    print("%-22s  %5s  %10s" % ("Master", "Cells", "Area (um2)"))
    print("%s  %s  %s" % ("=" * 22, "=" * 5, "=" * 10))
    counts = {}
    for name, (master, *_) in design.components.items():
        if SPARE_NAME.match(name):
            counts[master] = counts.get(master, 0) + 1
    for master in sorted(counts, key=lambda m: (spares.masters().index(m) if m in spares.masters() else 99, m)):
        macro = macros[master]
        print("%-22s  %5d  %10.1f" % (master, counts[master], counts[master] * macro.width * macro.height))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sites")
    parser.add_argument("def_file")
    parser.add_argument("--placed")
    parser.add_argument("--floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-area", type=float)
    parser.add_argument("--used", help="edit list of a metal-only ECO")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        plan = read_sites(args.sites)
        macros = def_reader.read_lef(args.lef)
        design = def_reader.Design(args.def_file)
        placed = def_reader.Design(args.placed) if args.placed else None
        floorplan = def_reader.Design(args.floorplan) if args.floorplan else design
        for view in (design, placed, floorplan):
            unknown = view.unknown_masters(macros) if view else []
            if unknown:
                raise DefError("%s: no LEF for %s" % (view.path, ", ".join(unknown[:5])))
        for master in spares.masters():
            if master not in macros:
                raise DefError("no LEF for %s" % master)
        used = read_used(args.used, design) if args.used else None
    except (OSError, DefError) as error:
        print("FAIL read: %s" % error)
        return 1
    read = time.monotonic() - start
    print("spare_check: %s against %s, %d components, %d nets (%d routed)" % (
        args.def_file, args.sites, len(design.components), len(design.nets), design.routed_nets))

    try:
        results = []
        complete, passed = check_groups(plan, design)
        results.append(passed)
        worst, passed = check_reach(plan, complete, design, macros)
        results.append(passed)
        results.append(check_keepouts(plan, design, floorplan, macros))
        results.append(check_ties(plan, design, macros, used))
        if used:
            results.append(check_used(design, used))
        results.append(check_flops(plan, design, macros))
        results.append(check_area(design, macros, args.max_area))
        if placed:
            results.append(check_unchanged(design, placed))
        else:
            print("NOT RUN unchanged since placement: no --placed DEF given")
    except DefError as error:
        print("FAIL read: %s" % error)
        return 1
    print_table(plan, complete, worst, design, macros)

    failed = results.count(False)
    print("spare_check: %d of %d items passed, read in %.1f s, checked in %.1f s" % (
        len(results) - failed, len(results), read, time.monotonic() - start - read))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
