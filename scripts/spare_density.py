# ==========================================================================
# spare_density.py  Row area, cell density and spare cells by region
# ==========================================================================
"""Row area, cell density and spare cells by region of the spare-cell plan.

The row area is sampled every site step along each row of the floorplan
DEF, outside the macros. The density is the standard cells' area (taps
left out, spare cells in) over the row area, each cell counted in the
region of its centre. Exits 1 when an input cannot be read.
"""

import argparse
import sys

import spare_cells as spares
import spare_plan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        sizes = spares.read_lef_sizes(args.lef)
        dbu, rows, insts, pins = spare_plan.read_def(args.floorplan_def)
        _, _, placed, _ = spare_plan.read_def(args.placed_def)
        plan = spares.Floorplan(dbu, rows, insts, pins, sizes)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        return 1

    def box(master, x, y):
        width, height = sizes[master]
        return (x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))

    macros = [box(master, x, y) for _, master, _, x, y, _ in insts if master.startswith("fake")]
    area = dict((region, 0.0) for region in spares.REGIONS)
    for y, x0, x1, _, step in rows:
        for x in range(x0, x1, step):
            if not any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in macros):
                area[plan.region(x, y)] += step * plan.row_height / dbu / dbu
    cells = dict((region, 0.0) for region in spares.REGIONS)
    spare_area = dict((region, 0.0) for region in spares.REGIONS)
    spare_count = dict((region, 0) for region in spares.REGIONS)
    for name, master, _, x, y, _ in placed:
        if master.startswith("fake") or "TAPCELL" in master:
            continue
        if master not in sizes:
            print("FAIL: no LEF size for %s" % master)
            return 1
        b = box(master, x, y)
        region = plan.region((b[0] + b[2]) // 2, (b[1] + b[3]) // 2)
        width, height = sizes[master]
        cells[region] += width * height
        if name.startswith("spare_"):
            spare_area[region] += width * height
            spare_count[region] += 1
    if sum(spare_count.values()) == 0:
        print("FAIL: no spare cell in %s" % args.placed_def)
        return 1
    per_group = len(spares.LOWER_ROW + spares.UPPER_ROW)
    print("%-14s %10s %8s %7s %6s %11s" % ("Region", "Row um2", "Density", "Groups", "Cells", "Spare um2"))
    for region in spares.REGIONS + ["total"]:
        if region == "total":
            a, c, s, k = (sum(d.values()) for d in (area, cells, spare_area, spare_count))
        else:
            a, c, s, k = area[region], cells[region], spare_area[region], spare_count[region]
        print("%-14s %10.0f %7.1f%% %7.2f %6d %11.2f" % (region, a, 100 * c / a, k / per_group, k, s))
    return 0


if __name__ == "__main__":
    sys.exit(main())
