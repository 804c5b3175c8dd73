#!/usr/bin/env python3
# ==========================================================================
# flop_masters.py  Give a netlist's flops another build's masters
# ==========================================================================
"""Writes a copy of a flat netlist in which every flop that the donor
netlist holds by the same name takes the donor's cell. Only flops of the
same function change (SDFH for SDFH, DFF for DFF), so pins and nets stay.
With --vt-only a flop keeps its drive and takes the donor's flavour alone.
With --list the donor's flops are also written as name and cell, one a
line, as the layout's scan swap reads them."""

import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"^(SDF[HL]|DFF[HL]QN|DFFASRHQN)x\d+_ASAP7_75t_(L|R|SL)$")
CELL = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def function(master):
    return FLOP.match(master).group(1)


def donor_flops(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and FLOP.match(match.group(2)):
                masters[match.group(4).lstrip("\\")] = match.group(2)
    if not masters:
        raise ValueError(f"no flops read from {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("donor")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--list", help="also write the donor's flops here")
    parser.add_argument("--vt-only", action="store_true", help="take the donor's flavour, keep the drive")
    args = parser.parse_args()

    masters = donor_flops(args.donor)
    if args.list:
        with open(args.list, "w") as out:
            for name, master in masters.items():
                out.write(f"{name}\t{master}\n")
    changes = Counter()
    kept = 0
    with open(args.netlist) as source, open(args.output, "w") as out:
        for line in source:
            match = CELL.match(line)
            if match and FLOP.match(match.group(2)):
                name = match.group(4).lstrip("\\")
                old = match.group(2)
                new = masters.get(name)
                if new and args.vt_only:
                    new = re.sub(r"_(L|R|SL)$", "_" + FLOP.match(new).group(2), old)
                if new and new != old and function(new) == function(old):
                    line = line[:match.start(2)] + new + line[match.end(2):]
                    changes[(old, new)] += 1
                elif not new:
                    kept += 1
            out.write(line)
    for (old, new), count in sorted(changes.items()):
        print(f"{count:7d}  {old} -> {new}")
    print(f"{sum(changes.values())} flops changed, {kept} without a twin in the donor")
    return 0 if changes else 1


if __name__ == "__main__":
    sys.exit(main())
