#!/usr/bin/env python3
# ==========================================================================
# eco_layers.py  Nets and layers that an ECO changed against its start
# ==========================================================================
"""Usage: eco_layers.py START_DEF ECO_DEF --nets NETS [--layers LAYER...]

Compares the regular wiring of every net of two DEFs. A net has changed
when its entry (pins and wiring) differs; a layer has changed when the
shapes of a changed net on it differ, a via counting on its cut layer and
both metal layers. Prints the changed nets and layers. Exits 1 when a net
outside NETS (the ECO's list) changed, a listed net did not, a layer
outside --layers changed, the special nets differ, or a DEF cannot be read.
"""

import argparse
import re
import sys

VIA = re.compile(r"^VIA(\d)(\d)\w*$")
METAL = re.compile(r"^M\d+$")


def read(path):
    """Net entries and the SPECIALNETS text of a DEF."""
    nets = {}
    special = []
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                special.append(line)
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    if name in nets:
                        raise ValueError("%s: net %s given twice" % (path, name))
                    nets[name] = []
                if name is None:
                    raise ValueError("%s: cannot parse NETS" % path)
                nets[name].append(line.strip())
    if not nets:
        raise ValueError("%s: no NETS section" % path)
    return nets, special


def shapes(entry):
    """Layer -> multiset of shape statements of one net entry."""
    layers = {}
    for line in entry:
        for statement in re.split(r"(?=\bNEW\b)|(?=\+ ROUTED\b)", line):
            words = statement.replace("+ ROUTED", "NEW").split()
            if not words or words[0] != "NEW" or len(words) < 2:
                continue
            layer = words[1]
            key = " ".join(words[1:])
            touched = [layer]
            for word in words[2:]:
                match = VIA.match(word)
                if match:
                    touched += ["V%s" % match.group(1), "M%s" % match.group(1), "M%s" % match.group(2)]
            for name in touched:
                layers.setdefault(name, []).append(key)
    return {layer: sorted(keys) for layer, keys in layers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one a line")
    parser.add_argument("--layers", nargs="+", help="layers that may change")
    args = parser.parse_args()
    try:
        start, start_special = read(args.start)
        eco, eco_special = read(args.eco)
        with open(args.nets) as handle:
            listed = set(line.strip() for line in handle if line.strip())
    except (OSError, ValueError) as error:
        print("eco_layers: FAIL %s" % error)
        return 1

    changed = sorted(name for name in set(start) | set(eco) if start.get(name) != eco.get(name))
    layers = {}
    for name in changed:
        before = shapes(start.get(name, []))
        after = shapes(eco.get(name, []))
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                layers.setdefault(layer, []).append(name)

    def order(layer):
        return (int(layer[1:]), layer[0] == "M")

    faults = []
    outside = [name for name in changed if name not in listed]
    if outside:
        faults.append("%d nets outside the list changed: %s" % (len(outside), " ".join(outside[:6])))
    unchanged = sorted(listed - set(changed))
    if unchanged:
        faults.append("%d listed nets did not change: %s" % (len(unchanged), " ".join(unchanged[:6])))
    if start_special != eco_special:
        faults.append("the special nets differ")
    if args.layers:
        beyond = sorted(set(layers) - set(args.layers), key=order)
        if beyond:
            faults.append("layers beyond %s changed: %s" % (" ".join(args.layers), " ".join(beyond)))

    print("eco_layers: %d nets in %s, %d in %s; %d changed (%d new), special nets %s" % (
        len(start), args.start, len(eco), args.eco, len(changed), len(set(eco) - set(start)),
        "equal" if start_special == eco_special else "differ"))
    print("%-6s  %5s  %s" % ("Layer", "Nets", "Changed nets"))
    for layer in sorted(layers, key=order):
        print("%-6s  %5d  %s" % (layer, len(layers[layer]), " ".join(layers[layer])))
    print("layers changed: %s" % " ".join(sorted(layers, key=order)))
    for fault in faults:
        print("eco_layers: FAIL %s" % fault)
    if not faults:
        print("eco_layers: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
