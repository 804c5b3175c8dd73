#!/usr/bin/env python3
# ==========================================================================
# spare_nearest.py  Nearest unused spare cells of each master
# ==========================================================================
"""Usage: spare_nearest.py DEF (--net NAME | --pin INST/PIN | --at X Y) [--count N] [--lef LEF...]

Exits 1 on an unknown net or pin, or a DEF or LEF that cannot be read.
"""

import argparse
import glob
import os
import re
import sys

import def_reader
import spare_cells as spares
from def_reader import DefError

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    return sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "*.lef"))) if home else []


def def_name(name, known):
    """The name as the DEF spells it, with bus brackets escaped when needed."""
    if name in known:
        return name
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def target_point(design, macros, args):
    """The point to measure from, in DEF units, and a line that names it."""
    dbu = design.dbu
    if args.at:
        x, y = args.at
        return (x * dbu, y * dbu), "point (%.2f, %.2f) um" % (x, y)
    if args.pin:
        instance, _, pin = args.pin.rpartition("/")
        instance = def_name(instance, design.components)
        if instance not in design.components:
            raise DefError("no instance %s" % instance)
        master = design.components[instance][0]
        if pin not in macros[master].pins:
            raise DefError("%s (%s) has no pin %s" % (instance, master, pin))
        centre = design.centre(macros, instance)
        if centre is None:
            raise DefError("%s is not placed" % instance)
        return centre, "pin %s, centre of %s at (%.2f, %.2f) um" % (args.pin, master, centre[0] / dbu, centre[1] / dbu)
    net = def_name(args.net, design.nets)
    if net not in design.nets:
        raise DefError("no net %s" % args.net)
    boxes = [design.box(macros, instance) for instance, _ in design.nets[net] if instance != "PIN"]
    boxes = [box for box in boxes if box]
    if not boxes:
        raise DefError("net %s connects no placed instance" % args.net)
    x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
    y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
    return (x, y), "net %s, centre of its %d instances at (%.2f, %.2f) um" % (net, len(boxes), x / dbu, y / dbu)


def chain_only(design, macros, net, seen=None):
    """True when every load reached from net through buffers and inverters is a scan input or a port."""
    seen = seen if seen is not None else set()
    if net in seen:
        return True
    seen.add(net)
    for instance, pin in design.loads(macros, net):
        if instance == "PIN":
            continue
        master = design.components[instance][0]
        if master.startswith("SDF") and pin == "SI":
            continue
        if not (def_reader.is_buffer(master) or def_reader.is_inverter(master)):
            return False
        for output in macros[master].outputs():
            following = design.net_of(instance, output)
            if following and not chain_only(design, macros, following, seen):
                return False
    return True


def unused(design, macros, name, group, cell):
    """A spare cell is unused while its tied inputs sit on the group's tie net
    and its output loads nothing (a flop: nothing outside its chain)."""
    tie_net = "spare_%02d_low" % group
    macro = macros[design.components[name][0]]
    if cell == "tielo":
        return all(instance.startswith("spare_%02d_" % group) for instance, _ in design.loads(macros, tie_net))
    if cell in spares.FLOPS:
        qn = design.net_of(name, "QN")
        return design.net_of(name, "D") == tie_net and (qn is None or chain_only(design, macros, qn))
    if any(design.net_of(name, pin) != tie_net for pin in macro.inputs()):
        return False
    return not any(design.loads(macros, net) for net in (design.net_of(name, pin) for pin in macro.outputs()) if net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net")
    target.add_argument("--pin")
    target.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"))
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--lef", nargs="+", default=default_lefs())
    args = parser.parse_args()

    if not args.lef:
        print("spare_nearest: FAIL, no --lef given and no LEF under $FLOW_HOME")
        return 1
    try:
        macros = def_reader.read_lef(args.lef)
        design = def_reader.Design(args.def_file)
        unknown = design.unknown_masters(macros)
        if unknown:
            raise DefError("no LEF for %s" % ", ".join(unknown[:5]))
        point, named = target_point(design, macros, args)

        # Unused spare cells by master
        found = {}
        total = 0
        for name, (master, *_) in design.components.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            total += 1
            group, cell = int(match.group(1)), match.group(2)
            if not unused(design, macros, name, group, cell):
                continue
            x, y = design.centre(macros, name)
            distance = abs(x - point[0]) + abs(y - point[1])
            found.setdefault(master, []).append((distance, name, x, y, group))
    except (OSError, DefError) as error:
        print("spare_nearest: FAIL, %s" % error)
        return 1
    if total == 0:
        print("spare_nearest: FAIL, no spare cell in %s" % args.def_file)
        return 1

    dbu = design.dbu
    print("Target: %s" % named)
    print("Unused spare cells: %d of %d in %s" % (sum(len(v) for v in found.values()), total, args.def_file))
    print()
    print("%-20s  %-16s  %9s  %-18s  %5s" % ("Master", "Instance", "Distance", "Centre (um)", "Group"))
    print("%s  %s  %s  %s  %s" % ("=" * 20, "=" * 16, "=" * 9, "=" * 18, "=" * 5))
    order = spares.masters() + sorted(set(found) - set(spares.masters()))
    for master in dict.fromkeys(order):
        cells = sorted(found.get(master, []))[:args.count]
        if not cells:
            print("%-20s  %-16s" % (master, "none unused"))
        for distance, name, x, y, group in cells:
            print("%-20s  %-16s  %6.2f um  (%7.2f, %7.2f)  %5d" % (master, name, distance / dbu, x / dbu, y / dbu,
                                                                   group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
