#!/usr/bin/env python3
# ==========================================================================
# hold_count.py  Hold buffers of a netlist against a bound
# ==========================================================================
"""Counts the cells that hold repair inserted, which the layout tool names
hold<N>, in a flat gate-level netlist, and fails above the bound."""

import argparse
import re
import sys
from collections import Counter

from idle_power import Unable, read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, required=True, help="largest number of hold buffers")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
    except (OSError, Unable) as error:
        print(f"hold_count: FAIL cannot read {args.netlist}: {error}")
        return 1

    masters = Counter(master for name, (master, pins) in cells.items() if re.fullmatch(r"hold\d+", name))
    hold = sum(masters.values())
    print(f"FIGURE cells {len(cells)}")
    print(f"FIGURE hold_buffers {hold}")
    for master, count in masters.most_common():
        print(f"  {master:28s}{count:7d}")
    if hold > args.max:
        print(f"hold_count: FAIL {hold} hold buffers, above {args.max}")
        return 1
    print(f"hold_count: PASS {hold} hold buffers, within {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
