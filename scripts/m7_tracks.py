#!/usr/bin/env python3
# ==========================================================================
# m7_tracks.py  Reserved M7 tracks of a routed DEF
# ==========================================================================
"""Holds every third M7 track, counted from the die's west edge, free of
the block's wires and vias, in regular and special nets alike."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
M7_VIA = re.compile(r"(M6_M7|M7_M8|VIA67|VIA78)", re.IGNORECASE)


def segments(statement):
    """Yields (layer, width, points, vias) for each piece of a routing statement."""
    for piece in re.split(r"\bNEW\b", statement):
        match = re.search(r"\b(M\d)\b(?:\s+(\d+))?", piece)
        if not match:
            continue
        points = []
        last = [None, None]
        for x, y in POINT.findall(piece):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(tuple(last))
        vias = [token for token in piece.split() if M7_VIA.search(token)]
        yield match.group(1), int(match.group(2) or 0), points, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", help="abstract LEF whose M7 obstructions must leave the tracks open")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"m7_tracks: FAIL cannot read {args.def_file}: {error}")
        return 2

    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)", text)
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7", text)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (die and tracks and nets and special):
        print("m7_tracks: FAIL the DEF lacks its die area, M7 tracks, NETS or SPECIALNETS")
        return 2
    origin, count, step = (int(value) for value in tracks.groups())
    reserved = [origin + index * step for index in range(count) if index % 3 == 0]
    half_wire = step // 4

    def hits(low, high):
        return [x for x in reserved if low - half_wire < x < high + half_wire]

    faults = []
    wires = 0
    for section in (nets.group(1), special.group(1)):
        for statement in re.findall(r"(?:ROUTED|FIXED|COVER|SHAPE\s+\w+)(.*?)(?=\+ ROUTED|\+ FIXED|\+ COVER|;)", section, re.S):
            for layer, width, points, vias in segments(statement):
                if layer == "M7":
                    wires += 1
                    extent = max(width, 2 * half_wire) // 2
                    xs = [point[0] for point in points if point[0] is not None]
                    if xs and hits(min(xs) - extent, max(xs) + extent):
                        faults.append(f"M7 wire at x {min(xs)} to {max(xs)}")
                if vias and points and points[-1][0] is not None and hits(points[-1][0], points[-1][0]):
                    faults.append(f"{vias[0]} at x {points[-1][0]}")

    if args.lef:
        try:
            lef = open(args.lef).read()
        except OSError as error:
            print(f"m7_tracks: FAIL cannot read {args.lef}: {error}")
            return 2
        obstructions = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", lef, re.S)
        if not obstructions:
            print(f"m7_tracks: FAIL {args.lef} has no obstructions")
            return 2
        units = int(re.search(r"UNITS\s+(\d+)", text).group(1)) if re.search(r"UNITS\s+(\d+)", text) else 1000
        # A wire on a reserved track needs its own width and one spacing
        # free on either side, which on M7 is three quarters of a pitch.
        keep = 3 * step // 4
        rectangles = 0
        for layer_block in re.findall(r"LAYER\s+M7\s*;(.*?)(?=LAYER|$)", obstructions.group(1), re.S):
            for left, _, right, _ in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", layer_block):
                rectangles += 1
                low, high = round(float(left) * units), round(float(right) * units)
                closed = [x for x in reserved if low < x + keep and high > x - keep]
                if closed:
                    faults.append(f"LEF M7 obstruction {left} to {right} closes {len(closed)} tracks")
        if rectangles == 0:
            print(f"m7_tracks: FAIL {args.lef} has no M7 obstruction")
            return 2
        print(f"m7_tracks: {rectangles} M7 obstructions of the abstract checked")

    print(f"m7_tracks: {len(reserved)} reserved tracks, {wires} M7 wire pieces checked")
    print(f"FIGURE m7_reserved_track_faults {len(faults)}")
    if wires == 0:
        print("m7_tracks: FAIL no M7 wire found; a routed DEF has some")
        return 2
    if faults:
        for fault in faults[:20]:
            print(f"m7_tracks: FAIL {fault}")
        return 1
    print("m7_tracks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
