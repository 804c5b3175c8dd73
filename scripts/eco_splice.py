#!/usr/bin/env python3
# ==========================================================================
# eco_splice.py  Splice rerouted nets into the start DEF
# ==========================================================================
"""Usage: eco_splice.py START_DEF ROUTED_DEF NETS OUT_DEF

START_DEF is the layout before a metal-only ECO, ROUTED_DEF the scratch
session's DEF in which every other net is special wiring, and NETS the
changed nets, one a line. OUT_DEF is START_DEF with each changed net's
entry (pins and wiring) taken from ROUTED_DEF, new nets added at the end
of NETS, and vias that the router defined added to VIAS. Everything else is
copied line for line. Exits 1 when the two DEFs differ outside NETS,
SPECIALNETS and VIAS (an instance or pin moved), or a changed net is
missing.
"""

import sys

SECTIONS = ("VIAS", "NETS")


def read_sections(path):
    """Lines outside the sections, and each section's entries."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    outside = []
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and words[0] in SECTIONS + ("SPECIALNETS",) and len(words) == 3 and words[2] == ";":
            key = words[0]
            entries = []
            index += 1
            while lines[index].strip() != "END " + key:
                text = lines[index]
                if text.lstrip().startswith("- "):
                    entries.append([text])
                elif entries:
                    entries[-1].append(text)
                else:
                    raise ValueError("%s: cannot parse %s near line %d" % (path, key, index + 1))
                index += 1
            sections[key] = entries
            outside.append(("section", key))
            index += 1
            continue
        outside.append(line)
        index += 1
    return outside, sections


def entry_name(entry):
    return entry[0].split()[1]


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 1
    start_path, routed_path, nets_path, out_path = sys.argv[1:]
    try:
        start_outside, start = read_sections(start_path)
        routed_outside, routed = read_sections(routed_path)
        with open(nets_path) as handle:
            changed = [line.strip() for line in handle if line.strip()]
    except (OSError, ValueError, IndexError) as error:
        print("eco_splice: FAIL %s" % error)
        return 1

    # The placement, pins and header must be the start's.
    if start_outside != routed_outside:
        for first, second in zip(start_outside, routed_outside):
            if first != second:
                print("eco_splice: FAIL the DEFs differ outside the nets: %r against %r" % (first, second))
                return 1
        print("eco_splice: FAIL the DEFs differ in length outside the nets")
        return 1

    routed_nets = {entry_name(entry): entry for entry in routed["NETS"]}
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        print("eco_splice: FAIL changed nets %s are not in %s" % (missing[:5], routed_path))
        return 1
    changed_set = set(changed)
    start_names = set()
    nets = []
    for entry in start["NETS"]:
        name = entry_name(entry)
        start_names.add(name)
        nets.append(routed_nets[name] if name in changed_set else entry)
    added = [routed_nets[name] for name in changed if name not in start_names]
    nets += added

    known = {entry_name(entry) for entry in start.get("VIAS", [])}
    vias = start.get("VIAS", []) + [entry for entry in routed.get("VIAS", []) if entry_name(entry) not in known]

    sections = {"VIAS": vias, "NETS": nets, "SPECIALNETS": start["SPECIALNETS"]}
    with open(out_path, "w") as out:
        lines = []
        for item in start_outside:
            if isinstance(item, tuple):
                key = item[1]
                lines.append("%s %d ;" % (key, len(sections[key])))
                for entry in sections[key]:
                    lines.extend(entry)
                lines.append("END " + key)
            else:
                lines.append(item)
        out.write("\n".join(lines))
    print("eco_splice: %d nets taken from %s, %d of them new, %d vias added; %d nets as in %s" %
          (len(changed), routed_path, len(added), len(vias) - len(known), len(nets) - len(changed), start_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
