#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py  Clock and length of each scan chain
# ==========================================================================
"""Traces every scan chain of a flat netlist and prints its clock, length
and output polarity as a table. Exits 1 when a chain cannot be traced whole."""

import argparse
import json
import os
import sys
import tempfile

from scan_shift import LIBERTY_DIR, Graph, Netlist, NetlistError, chain_clocks, make_models, \
    port_directions, trace_chain

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--run", required=True, help="run that the netlist belongs to")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"scan_chains: FAIL, no netlist {arguments.netlist}")
        return 2
    models = [os.path.join(ROOT, "models", f"{macro}.sv")
              for macro in json.load(open(os.path.join(ROOT, "design.json")))["macros"]]
    try:
        netlist = Netlist(arguments.netlist)
        with tempfile.TemporaryDirectory() as folder:
            masters = {master for master, _ in netlist.cells.values()}
            graph = Graph(netlist, port_directions(make_models(folder, masters, arguments.liberty_dir) + models))
    except (NetlistError, OSError, RuntimeError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 2

    # Trace
    rows = []
    faults = 0
    for chain in range(arguments.chains):
        flops, polarity, fault = trace_chain(graph, chain)
        clocks, _ = chain_clocks(graph, flops)
        if fault or len(clocks) != 1:
            print(f"scan_chains: FAIL, chain {chain}: {fault or 'mixes clocks ' + ', '.join(sorted(clocks))}")
            faults += 1
            continue
        rows.append((chain, next(iter(clocks)), len(flops), "inverted" if polarity else "true"))

    # Table
    print(f"Scan chains of {arguments.run}, traced from {os.path.basename(arguments.netlist)} "
          f"by scripts/scan_chains.py")
    rule = f"{'=' * 5}  {'=' * 8}  {'=' * 5}  {'=' * 8}"
    print(rule)
    print(f"{'Chain':<5}  {'Clock':<8}  {'Flops':>5}  Output")
    print(rule)
    for chain, clock, length, polarity in rows:
        print(f"{chain:<5}  {clock:<8}  {length:>5}  {polarity}")
    print(rule)
    print(f"scan_chains: {sum(row[2] for row in rows)} flops on {len(rows)} chains")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
