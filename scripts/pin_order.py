#!/usr/bin/env python3
# ==========================================================================
# pin_order.py  Pin order file of pte: write and check
# ==========================================================================
"""Usage: pin_order.py write PLACED.def > flow/pins.csv
       pin_order.py check flow/pins.csv [--def LAYOUT.def]... [--lef ABSTRACT.lef]...

check exits 0 when every placed pin of each view matches the file in
edge, layer, order and offset, and 1 when one does not or a view cannot
be read.
"""

import csv
import fnmatch
import io
import re
import sys

# --------------------------------------------------------------------------
# Interfaces
# --------------------------------------------------------------------------
# The grouping that flow/floorplan.tcl placed by when the file was written.
INTERFACES = [
    ("timestamp", ["ts_clk", "ts_rst_n", "ts_rec_valid", "ts_rec_ready", "ts_rec_data*"]),
    ("synthesizer", ["syn_clk", "syn_rst_n", "syn_phase_valid", "syn_phase_slot*", "syn_phase_data*",
                     "syn_ctrl_valid", "syn_ctrl_slot*", "syn_ctrl_data*"]),
    ("axi", ["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr*", "s_axi_awprot*", "s_axi_wvalid", "s_axi_wready",
             "s_axi_wdata*", "s_axi_wstrb*", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp*", "s_axi_arvalid",
             "s_axi_arready", "s_axi_araddr*", "s_axi_arprot*", "s_axi_rvalid", "s_axi_rready", "s_axi_rdata*",
             "s_axi_rresp*", "irq"]),
    ("test", ["core_rst_n", "axi_rst_n", "test_mode", "scan_en", "scan_in*"]),
    ("clock", ["core_clk", "axi_clk"]),
    ("scan", ["scan_out*"]),
]

COLUMNS = ["interface", "pin", "edge", "layer", "order", "offset"]
EDGES = ("north", "east", "south", "west")

HEADER = """\
# ==========================================================================
# pins.csv  Pin order of pte, by interface
# ==========================================================================
# Generated once by scripts/pin_order.py from the floorplan DEF of run r12.
# The file is the pin order from then on. flow/floorplan.tcl places the
# pins from it and scripts/pin_order.py holds layouts and abstracts to it.
# Order counts along the edge from its west or south end, and offset is
# the pin centre's distance from that end of the die, in um.
"""


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def read_def_pins(path):
    """{pin: (layer, x, y)} in um of the signal pins, and the die's (width, height)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no PINS section" % path)
    pins = {}
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip().startswith("-")]
    if len(entries) != int(section.group(1)):
        raise ValueError("%s: PINS says %s, %d read" % (path, section.group(1), len(entries)))
    for entry in entries:
        name = entry.split()[1].replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not placed or len(layers) != 1:
            pins[name] = None
            continue
        if placed.group(3) != "N":
            raise ValueError("%s: pin %s has orientation %s" % (path, name, placed.group(3)))
        layer, x0, y0, x1, y1 = layers[0][0], *(int(value) for value in layers[0][1:])
        x = (int(placed.group(1)) + (x0 + x1) / 2) / units
        y = (int(placed.group(2)) + (y0 + y1) / 2) / units
        pins[name] = (layer, x, y)
    return pins, (die[2] - die[0], die[3] - die[1])


def read_lef_pins(path):
    """{pin: (layer, x, y)} in um of the signal pins of the one macro, and its (width, height)."""
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError("%s holds %d macros, one expected" % (path, len(macros)))
    body = macros[0][1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = name.replace("\\", "")
        if re.search(r"USE\s+(POWER|GROUND)\s*;", pin):
            continue
        shapes = []
        layer = None
        for words in (line.split() for line in pin.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
        pins[name] = shapes[0] if len(shapes) == 1 else None
    return pins, (float(size.group(1)), float(size.group(2)))


def read_pin_file(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(io.StringIO("".join(lines)))
    if reader.fieldnames != COLUMNS:
        raise ValueError("%s: columns %s, not %s" % (path, reader.fieldnames, COLUMNS))
    for row in reader:
        if row["edge"] not in EDGES:
            raise ValueError("%s: pin %s on edge %s" % (path, row["pin"], row["edge"]))
        row["order"] = int(row["order"])
        row["offset"] = float(row["offset"])
        rows.append(row)
    return rows


def edge_of(x, y, width, height):
    """The die edge that a pin centre lies on, within 1 um."""
    sides = {"south": y, "north": height - y, "west": x, "east": width - x}
    edge = min(sides, key=sides.get)
    return edge if sides[edge] <= 1.0 else None


# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
def write(def_path):
    pins, (width, height) = read_def_pins(def_path)
    rows, taken = [], set()
    for interface, patterns in INTERFACES:
        for pattern in patterns:
            names = sorted((name for name in pins if fnmatch.fnmatchcase(name, pattern) and name not in taken),
                           key=lambda name: (bit(name), name))
            for name in names:
                layer, x, y = pins[name]
                edge = edge_of(x, y, width, height)
                offset = x if edge in ("north", "south") else y
                rows.append({"interface": interface, "pin": name, "edge": edge, "layer": layer, "offset": offset})
                taken.add(name)
    left = sorted(set(pins) - taken)
    if left:
        raise ValueError("pins in no interface: %s" % " ".join(left))
    for edge in EDGES:
        along = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["offset"])
        for order, row in enumerate(along, 1):
            row["order"] = order

    out = io.StringIO()
    out.write(HEADER)
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([row["interface"], row["pin"], row["edge"], row["layer"], row["order"],
                         "%.3f" % row["offset"]])
    sys.stdout.write(out.getvalue())
    return 0


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------
def check_view(label, pins, size, rows):
    failures = []
    width, height = size
    wanted = {row["pin"]: row for row in rows}
    for name in sorted(set(pins) - set(wanted)):
        failures.append("%s: pin %s is not in the pin file" % (label, name))
    for name in sorted(set(wanted) - set(pins)):
        failures.append("%s: pin %s is missing" % (label, name))

    placed = {}
    for name, row in wanted.items():
        if name not in pins:
            continue
        if pins[name] is None:
            failures.append("%s: pin %s is not placed as one shape" % (label, name))
            continue
        layer, x, y = pins[name]
        edge = edge_of(x, y, width, height)
        offset = x if edge in ("north", "south") else y
        if edge != row["edge"]:
            failures.append("%s: pin %s on the %s edge, not %s" % (label, name, edge, row["edge"]))
            continue
        if layer != row["layer"]:
            failures.append("%s: pin %s on %s, not %s" % (label, name, layer, row["layer"]))
        if abs(offset - row["offset"]) > 0.0005:
            failures.append("%s: pin %s at %.3f um, not %.3f" % (label, name, offset, row["offset"]))
        placed.setdefault(edge, []).append((offset, name))

    for edge, along in placed.items():
        for order, (_, name) in enumerate(sorted(along), 1):
            if wanted[name]["order"] != order:
                failures.append("%s: pin %s is number %d on the %s edge, not %d"
                                % (label, name, order, edge, wanted[name]["order"]))
    return failures


def check(argv):
    if not argv or argv[0].startswith("-"):
        print(__doc__)
        return 1
    pin_file, views = argv[0], []
    index = 1
    while index < len(argv):
        if argv[index] not in ("--def", "--lef") or index + 1 >= len(argv):
            print("pin order: FAIL, unknown argument %s" % argv[index])
            return 1
        views.append((argv[index][2:], argv[index + 1]))
        index += 2
    if not views:
        print("pin order: FAIL, no view to check")
        return 1

    failures = []
    try:
        rows = read_pin_file(pin_file)
        for edge in EDGES:
            orders = sorted(row["order"] for row in rows if row["edge"] == edge)
            if orders != list(range(1, len(orders) + 1)):
                failures.append("%s: the %s edge is not numbered 1 to %d" % (pin_file, edge, len(orders)))
        for kind, path in views:
            pins, size = read_def_pins(path) if kind == "def" else read_lef_pins(path)
            found = check_view(path, pins, size, rows)
            print("%s: %d pins, %d mismatches" % (path, len(pins), len(found)))
            failures.extend(found)
    except Exception as error:
        print("pin order: FAIL, the check could not run: %s" % error)
        return 1
    for failure in failures[:40]:
        print("FAIL: %s" % failure)
    if len(failures) > 40:
        print("FAIL: %d more" % (len(failures) - 40))
    print("pin order check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv):
    if len(argv) >= 3 and argv[1] == "write":
        return write(argv[2])
    if len(argv) >= 2 and argv[1] == "check":
        return check(argv[2:])
    print(__doc__)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
