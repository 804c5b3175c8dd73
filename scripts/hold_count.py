#!/usr/bin/env python3
# ==========================================================================
# hold_count.py  Hold buffers of a netlist against a bound
# ==========================================================================
"""Counts the cells that hold repair inserted, which the layout tool names
hold<N>, in a flat gate-level netlist, and fails above the bound."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, required=True, help="largest number of hold buffers")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"hold_count: FAIL cannot read {args.netlist}: {error}")
        return 1

    cells = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]
    if not cells:
        print(f"hold_count: FAIL no cell instances found in {args.netlist}")
        return 1
    hold = [name for master, name in cells if re.fullmatch(r"hold\d+", name)]
    masters = {}
    for master, name in cells:
        if re.fullmatch(r"hold\d+", name):
            masters[master] = masters.get(master, 0) + 1

    print(f"FIGURE cells {len(cells)}")
    print(f"FIGURE hold_buffers {len(hold)}")
    for master in sorted(masters, key=masters.get, reverse=True):
        print(f"  {master:28s}{masters[master]:7d}")
    if len(hold) > args.max:
        print(f"hold_count: FAIL {len(hold)} hold buffers, above {args.max}")
        return 1
    print(f"hold_count: PASS {len(hold)} hold buffers, within {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
