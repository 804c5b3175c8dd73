#!/usr/bin/env python3
# ==========================================================================
# vt_mix.py  Threshold-voltage mix of a netlist or DEF
# ==========================================================================
"""Counts ASAP7 standard cells by threshold flavour and holds SLVT to a share."""

import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    pattern = COMPONENT if path.endswith(".def") else CELL
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    counts = count(args.design)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: FAIL no ASAP7 cells found in {args.design}")
        return 2

    slvt_pct = 100.0 * counts["SLVT"] / total
    for name, value in counts.items():
        print(f"vt_mix: {name:5s} {value:8d} {100.0 * value / total:6.2f}%")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    if slvt_pct > args.max_slvt_pct:
        print(f"vt_mix: FAIL SLVT {slvt_pct:.2f}% above {args.max_slvt_pct}%")
        return 1
    print("vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
