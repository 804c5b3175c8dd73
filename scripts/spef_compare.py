#!/usr/bin/env python3
# ==========================================================================
# spef_compare.py  Net by net comparison of two SPEF files
# ==========================================================================
"""Compares the total capacitance and resistance of each net in two SPEF
files of one layout. With the layout's DEF, each file's capacitance and
resistance per micron of every routing layer are fitted over all nets."""

import argparse
import re
import sys

import numpy


def read_spef(path):
    """Net name to [total cap pF, summed resistance ohm]."""
    names, nets = {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: bad D_NET line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = nets[name] = [float(fields[2]), 0.0]
                section = "net"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
                continue
            if section == "net":
                if line.startswith("*RES"):
                    section = "res"
                continue
            if section == "res":
                if line.startswith("*END"):
                    section = None
                    continue
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}: bad resistor line: {line.strip()}")
                net[1] += float(fields[3])
    if not nets:
        raise ValueError(f"{path}: no net found")
    return nets


def read_def_lengths(path, layers):
    """Net name to routed length in um on each layer, and its via count."""
    nets, name, units = {}, None, None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = [0.0] * (len(layers) + 1)
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", text)
            if name is None or not match:
                continue
            rest = re.sub(r"RECT\s*\([^)]*\)", "", match.group(2))
            if re.search(r"\)\s*[A-Za-z]\w*", rest):
                nets[name][-1] += 1
            if match.group(1) not in layers:
                continue
            x = y = None
            for xs, ys in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)", rest):
                new_x = x if xs == "*" else int(xs)
                new_y = y if ys == "*" else int(ys)
                if x is not None:
                    nets[name][layers.index(match.group(1))] += (abs(new_x - x) + abs(new_y - y)) / units
                x, y = new_x, new_y
    if not nets or units is None:
        raise ValueError(f"{path}: no routed net found")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="SPEF under study")
    parser.add_argument("reference", help="reference SPEF")
    parser.add_argument("--def", dest="layout", help="DEF of the layout, for the fit by layer")
    parser.add_argument("--count", type=int, default=10, help="nets listed by largest difference")
    args = parser.parse_args()

    ours, theirs = read_spef(args.spef), read_spef(args.reference)
    common = sorted(set(ours) & set(theirs))
    print(f"nets: {len(ours)} and {len(theirs)}, {len(common)} in both")
    if len(common) < 0.98 * len(theirs):
        print("error: the files describe different layouts", file=sys.stderr)
        return 1

    # Totals and spread
    for index, label, scale, unit in ((0, "capacitance", 1e3, "fF"), (1, "resistance", 1.0, "ohm")):
        total_ours = sum(ours[net][index] for net in common) * scale
        total_theirs = sum(theirs[net][index] for net in common) * scale
        ratios = sorted(ours[net][index] / theirs[net][index] for net in common if theirs[net][index] > 0)
        spread = " ".join(f"{ratios[int(q * (len(ratios) - 1))]:.3f}" for q in (0.01, 0.1, 0.5, 0.9, 0.99))
        print(f"{label}: {total_ours:.0f} against {total_theirs:.0f} {unit} ({total_ours / total_theirs:.4f}), "
              f"ratio by net at 1/10/50/90/99%: {spread}")

    print("largest capacitance differences (fF):")
    for net in sorted(common, key=lambda net: -abs(ours[net][0] - theirs[net][0]))[:args.count]:
        print(f"  {net:<40} {ours[net][0] * 1e3:9.3f} {theirs[net][0] * 1e3:9.3f}")

    # Fit by layer
    if args.layout:
        layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
        lengths = read_def_lengths(args.layout, layers)
        fitted = [net for net in common if net in lengths and sum(lengths[net]) > 0]
        matrix = numpy.array([lengths[net] for net in fitted])
        print(f"fit over {len(fitted)} nets; per um of each layer, last column per via")
        print("  " + " ".join(f"{name:>8}" for name in ["", *layers, "via"]))
        for label, scale, unit in (("fF", 1e3, 0), ("ohm", 1.0, 1)):
            for source, nets in (("ours", ours), ("ref", theirs)):
                values = numpy.array([nets[net][unit] for net in fitted]) * scale
                coefficients = numpy.linalg.lstsq(matrix, values, rcond=None)[0]
                print(f"  {source + ' ' + label:>8} " + " ".join(f"{value:8.4f}" for value in coefficients))
        totals = matrix.sum(axis=0)
        print(f"  {'um':>8} " + " ".join(f"{value:8.0f}" for value in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
