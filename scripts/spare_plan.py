#!/usr/bin/env python3
# ==========================================================================
# spare_plan.py  Sites of the spare-cell groups
# ==========================================================================
"""Usage: spare_plan.py FLOORPLAN_DEF --lef LEF... --out SITES_TSV

Plans the spare-cell groups on the floorplan's rows and writes one line per
spare cell: group, region, instance, master, x and y in DEF units, and the
orientation of its row. The layout stage reads the file after global
placement. Exits 1 when a group finds no site or an input can't be read.
"""

import argparse
import re
import sys

import spare_cells as spares

# Lattice of group centres: rows of points LATTICE um apart, every other
# row shifted by LATTICE, so that the diamonds of radius LATTICE tile the
# core. Row area that it leaves beyond COVER um gets a group of its own.
LATTICE = 18.0
COVER = 19.0
SAMPLE_STEP = 1.0


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        site, x, y, orient, count, step = m.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
    if not rows:
        raise ValueError("no rows in %s" % path)
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    insts = []
    for m in re.finditer(r"- (\S+) (\S+)((?: \+ \w+(?: \w+)?)*?) \+ (FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", comps):
        name, master, _, status, x, y, orient = m.groups()
        insts.append((name, master, status, int(x), int(y), orient))
    pins = {}
    pin_text = text[text.index("\nPINS"):text.index("END PINS")]
    for m in re.finditer(r"^\s*- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin_text, re.M):
        pins[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    return dbu, rows, insts, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = spares.read_lef_sizes(args.lef)
        dbu, rows, insts, pins = read_def(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        return 1
    for master in spares.masters():
        if master not in sizes:
            print("FAIL: no LEF size for %s" % master)
            return 1

    plan = spares.Floorplan(dbu, rows, insts, pins, sizes)
    row_height = plan.row_height

    # Every site of the rows, one sample every SAMPLE_STEP um
    samples = []
    step = int(SAMPLE_STEP * dbu)
    for y, x0, x1, _, _ in rows:
        for x in range(x0, x1, step):
            samples.append((x, y + row_height // 2))

    lattice = int(LATTICE * dbu)
    cover = int(COVER * dbu)
    left, bottom, right, top = plan.core
    groups = []
    row_index = 0
    y = bottom + lattice // 2
    while y < top:
        x = left + (lattice if row_index % 2 else 0)
        while x < right:
            site = plan.nearest_site(x, y, lattice)
            if site and any(abs(site[2] - sx) + abs(site[3] - sy) <= cover for sx, sy in samples):
                plan.take(site)
                groups.append(site)
            x += 2 * lattice
        y += lattice
        row_index += 1
    lattice_groups = len(groups)

    def uncovered(points):
        return [(sx, sy) for sx, sy in points
                if min(abs(g[2] - sx) + abs(g[3] - sy) for g in groups) > cover]

    # Each added group takes the site, among those nearest to the samples
    # still left over, that reaches the most of them.
    left_over = uncovered(samples)
    while left_over:
        best = None
        for sx, sy in left_over[::max(1, len(left_over) // 200)]:
            site = plan.nearest_site(sx, sy, 2 * lattice)
            if site is None:
                continue
            reached = sum(1 for ux, uy in left_over if abs(site[2] - ux) + abs(site[3] - uy) <= cover)
            if best is None or reached > best[0]:
                best = (reached, site)
        if best is None or best[0] == 0:
            sx, sy = left_over[0]
            print("FAIL: no free site for a group near (%.2f, %.2f) um" % (sx / dbu, sy / dbu))
            return 1
        plan.take(best[1])
        groups.append(best[1])
        left_over = uncovered(left_over)

    groups.sort(key=lambda g: (-g[3], g[2]))
    lines = ["# Spare-cell sites, written by scripts/spare_plan.py from %s" % args.def_file,
             "# group\tregion\tinstance\tmaster\tx\ty\torient"]
    regions = {}
    for number, (x_dbu, y_dbu, cx, cy) in enumerate(groups):
        region = plan.region(cx, cy)
        regions[region] = regions.get(region, 0) + 1
        for name, master, x, y, orient in plan.cells(number, x_dbu, y_dbu):
            lines.append("%d\t%s\t%s\t%s\t%d\t%d\t%s" % (number, region, name, master, x, y, orient))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    area = len(groups) * spares.group_area(sizes, dbu)
    print("spare_plan: %d groups (%d on the lattice, %d added for reach), %.1f um2 of spare cells"
          % (len(groups), lattice_groups, len(groups) - lattice_groups, area))
    for region in spares.REGIONS:
        print("spare_plan:   %-14s %3d groups" % (region, regions.get(region, 0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
