# ==========================================================================
# spare_cells.py  Spare-cell group, regions and floorplan geometry
# ==========================================================================

import re

# Group contents, two rows. Names are spare_GG_NAME.
VT = "_ASAP7_75t_L"
LOWER_ROW = [("flop0", "SDFHx1"), ("flop1", "SDFHx1"), ("clkgate", "ICGx1"), ("tielo", "TIELOx1"), ("inv0", "INVx1"),
             ("inv1", "INVx1")]
UPPER_ROW = [("buf", "BUFx2"), ("nand0", "NAND2x1"), ("nand1", "NAND2x1"), ("nor0", "NOR2x1"), ("nor1", "NOR2x1"),
             ("aoi0", "AOI21x1"), ("aoi1", "AOI21x1"), ("oai0", "OAI21x1"), ("oai1", "OAI21x1"), ("xor", "XOR2x2"),
             ("tiehi", "TIEHIx1")]
FLOPS = ("flop0", "flop1")
TIES = ("tielo", "tiehi")

# The flops' clock gate runs in test and in the core's reset: ENA on the
# core's synchronous reset, SE on test_mode, GCLK on spare_GG_clock.
CLOCK_GATE = "clkgate"
TEST_PORT = "test_mode"
CORE_RESET = re.compile(r"^\\?u_reset_core[./]hold\\?\[\d+\\?\]")

# Every standard cell lies within REACH um (Manhattan, centre to the centre
# of the group's outline) of a complete group.
REACH = 20.0

# Keep-outs: the macros' halo, and a corridor along the core_clk trunk from
# the clock pin to the regional gates at the hub.
MACRO_HALO = 2.0
TRUNK_HALF_WIDTH = 4.0
HUB_MARGIN = 3.0

REGIONS = ["west channel", "north centre", "east channel", "south west", "south east"]
WINDOW_MASTER = "fakeram7_128x64"
GATE_PATTERN = re.compile(r"^u_gate_\w+[./]u_icg$")


def masters():
    return [master + VT for _, master in LOWER_ROW + UPPER_ROW]


def cell_names(group):
    return ["spare_%02d_%s" % (group, name) for name, _ in LOWER_ROW + UPPER_ROW]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ValueError("no cell sizes in %s" % " ".join(paths))
    return sizes


def group_area(sizes, dbu=1000):
    return sum(sizes[master][0] * sizes[master][1] for master in masters())


class Floorplan:
    """Rows, fixed objects and regions of a floorplan, in DEF units."""

    def __init__(self, dbu, rows, insts, pins, sizes):
        self.dbu = dbu
        self.sizes = sizes
        heights = sorted(set(r[0] for r in rows))
        self.row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.pieces = {}
        for y, x0, x1, orient, step in rows:
            self.pieces.setdefault(y, []).append((x0, x1, orient, step))
        self.site = rows[0][4]
        self.core = (min(r[1] for r in rows), min(r[0] for r in rows),
                     max(r[2] for r in rows), max(r[0] for r in rows) + self.row_height)

        def width(master):
            return int(round(sizes[master][0] * dbu))

        def height(master):
            return int(round(sizes[master][1] * dbu))

        self.blocked = []
        self.occupied = {}
        windows = []
        gates = []
        for name, master, status, x, y, orient in insts:
            if master not in sizes:
                raise KeyError("no LEF size for %s" % master)
            box = (x, y, x + width(master), y + height(master))
            if master.startswith("fake"):
                halo = int(MACRO_HALO * dbu)
                self.blocked.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
                if master == WINDOW_MASTER:
                    windows.append(box)
            elif status in ("FIXED", "FIRM"):
                self.occupied.setdefault(y, []).append((box[0], box[2]))
                if GATE_PATTERN.match(name.replace("\\", "")):
                    gates.append(box)
        if "core_clk" not in pins:
            raise KeyError("no core_clk pin")
        if len(gates) != 6 or len(windows) != 16:
            raise ValueError("expected 6 regional gates and 16 windows, found %d and %d" % (len(gates), len(windows)))

        # The trunk runs straight north from the clock pin to the hub row.
        margin = int(HUB_MARGIN * dbu)
        hub = (min(b[0] for b in gates) - margin, min(b[1] for b in gates) - margin,
               max(b[2] for b in gates) + margin, max(b[3] for b in gates) + margin)
        half = int(TRUNK_HALF_WIDTH * dbu)
        pin_x = pins["core_clk"][0]
        self.trunk = (pin_x - half, self.core[1], pin_x + half, hub[3])
        self.blocked.extend([hub, self.trunk])

        columns = sorted(set((b[0], b[2]) for b in windows))
        if len(columns) != 4:
            raise ValueError("expected 4 window columns, found %d" % len(columns))
        self.columns = columns
        self.column_bottom = min(b[1] for b in windows)

        for y in self.pieces:
            for b in self.blocked:
                if y < b[3] and y + self.row_height > b[1]:
                    self.occupied.setdefault(y, []).append((b[0], b[2]))
        self.centre_x = (self.core[0] + self.core[2]) // 2

    def region(self, x, y):
        if y < self.column_bottom:
            return "south west" if x < self.centre_x else "south east"
        if self.columns[0][1] <= x < self.columns[1][0]:
            return "west channel"
        if self.columns[2][1] <= x < self.columns[3][0]:
            return "east channel"
        return "north centre"

    def row_width(self, row):
        return sum(int(round(self.sizes[master + VT][0] * self.dbu)) for _, master in row)

    def group_box(self, x, y):
        width = max(self.row_width(LOWER_ROW), self.row_width(UPPER_ROW))
        return (x, y, x + width, y + 2 * self.row_height)

    def _free(self, y, width):
        """Anchor ranges in the row at y where width fits between fixed cells."""
        ranges = []
        for x0, x1, _, _ in self.pieces.get(y, []):
            taken = sorted(span for span in self.occupied.get(y, []) if span[1] > x0 and span[0] < x1)
            start = x0
            for a, b in taken + [(x1, x1)]:
                if a - start >= width:
                    ranges.append((start, a - width))
                start = max(start, b)
        return ranges

    def _clear(self, box):
        for b in self.blocked:
            if box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3]:
                return False
        return True

    def nearest_site(self, x, y, radius):
        """The anchor whose group centre lies nearest to (x, y), within radius."""
        lower = self.row_width(LOWER_ROW)
        upper = self.row_width(UPPER_ROW)
        width = max(lower, upper)
        best = None
        for row_y in self.pieces:
            centre_y = row_y + self.row_height
            if abs(centre_y - y) > radius or row_y + self.row_height not in self.pieces:
                continue
            for a0, a1 in self._free(row_y, lower):
                for b0, b1 in self._free(row_y + self.row_height, upper):
                    low, high = max(a0, b0), min(a1, b1)
                    low = self.core[0] - (self.core[0] - low) // self.site * self.site
                    high = self.core[0] + (high - self.core[0]) // self.site * self.site
                    if low > high:
                        continue
                    target = x - width // 2
                    anchor = min(max(target, low), high)
                    anchor = self.core[0] + (anchor - self.core[0]) // self.site * self.site
                    for candidate in (anchor, anchor + self.site):
                        if candidate < low or candidate > high:
                            continue
                        box = self.group_box(candidate, row_y)
                        if not self._clear(box):
                            continue
                        cx = candidate + width // 2
                        distance = abs(cx - x) + abs(centre_y - y)
                        if distance <= radius and (best is None or distance < best[0]):
                            best = (distance, candidate, row_y, cx, centre_y)
        return None if best is None else best[1:]

    def take(self, site):
        x, y = site[0], site[1]
        width = max(self.row_width(LOWER_ROW), self.row_width(UPPER_ROW))
        for row_y in (y, y + self.row_height):
            self.occupied.setdefault(row_y, []).append((x, x + width))

    def orient(self, y):
        return self.pieces[y][0][2]

    def cells(self, group, x, y):
        """Instance, master, x, y and orientation of each cell of a group."""
        placed = []
        for row_y, row in ((y, LOWER_ROW), (y + self.row_height, UPPER_ROW)):
            cursor = x
            for name, master in row:
                placed.append(("spare_%02d_%s" % (group, name), master + VT, cursor, row_y, self.orient(row_y)))
                cursor += int(round(self.sizes[master + VT][0] * self.dbu))
        return placed
