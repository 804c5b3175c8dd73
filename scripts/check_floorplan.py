#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Hold a placed DEF to the floorplan and scan targets
# ==========================================================================
"""Usage: check_floorplan.py PLACED.def [--config flow/config.mk]

Exits 0 when every check passes, 1 when one fails or cannot run.
"""

import os
import re
import sys

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
ASPECT_RATIO = 1.3
MAX_UTILIZATION = 0.60
MACRO_HALO = 2.0
WINDOW_CHANNEL = 24.0
PIN_ROWS = 14.0
CHAIN_COUNT = 16
TOP_LAYER = "M7"

MACROS = {"fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64"}

INTERFACES = {
    "north": ["ts_clk", "ts_rst_n", "ts_rec_valid", "ts_rec_ready", "ts_rec_data"],
    "east": ["syn_clk", "syn_rst_n", "syn_phase_valid", "syn_phase_slot", "syn_phase_data",
             "syn_ctrl_valid", "syn_ctrl_slot", "syn_ctrl_data"],
    "west": ["s_axi_", "irq"],
    "south": ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "test_mode", "scan_en", "scan_in",
              "scan_out"],
}


def edge_of(port):
    base = port.split("[")[0]
    for edge, names in INTERFACES.items():
        if any(base == name or (name.endswith("_") and base.startswith(name)) for name in names):
            return edge
    return None


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    design["components"] = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            design["pins"][name] = (layer.group(1) if layer else None, int(placed.group(2)), int(placed.group(3)))

    design["nets"] = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design.setdefault("routes", []).extend(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    design["blockages"] = [tuple(int(value) for value in match.groups()) for match in re.finditer(
        r"-\s+LAYER\s+M7\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]

    # M7 extents of the vias, by name
    via_m7 = {}
    for entry in statements(text, "VIAS"):
        name = entry.split()[1]
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if layers and "M7" in layers.groups():
            cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
            spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", entry).groups()]
            enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry).groups()]
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", entry)
            columns = int(rowcol.group(2)) if rowcol else 1
            width = columns * cut[0] + (columns - 1) * spacing[0]
            side = enclosure[0] if layers.group(1) == "M7" else enclosure[2]
            via_m7[name] = width / 2 + side
        for rect in re.finditer(r"RECT\s+M7\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\)", entry):
            via_m7[name] = max(abs(int(rect.group(1))), abs(int(rect.group(2))))

    # M7 shapes of the supply nets as x spans
    design["m7_spans"] = []
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)([^N;]*)", special.group(1) if special else ""):
        layer, width, path = match.group(1), int(match.group(2)), match.group(3)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path)
        vias = re.findall(r"\)\s*(\S+)\s*$", path.strip())
        xs = []
        for x, _ in points:
            xs.append(xs[-1] if x == "*" else int(x))
        if layer == "M7" and xs:
            design["m7_spans"].append((min(xs) - width // 2, max(xs) + width // 2))
        for via in vias:
            if via in via_m7 and xs:
                half = via_m7[via]
                design["m7_spans"].append((xs[-1] - half, xs[-1] + half))
    design["m7_tracks"] = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7", text)
    return design


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check(design, sizes, settings):
    failures = []
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    def um(value):
        return value / units

    # Outline
    ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
    if abs(ratio - ASPECT_RATIO) > 0.02:
        failures.append("outline: aspect ratio %.3f, not %.1f" % (ratio, ASPECT_RATIO))

    # Macros and their boxes
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master in MACROS:
            if location is None:
                failures.append("macro %s is not placed" % name)
                continue
            width, height = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name.replace("\\", "")] = (master, orient, um(x), um(y), um(x) + width, um(y) + height)
    if len(boxes) != 20:
        failures.append("macros: %d placed, 20 expected" % len(boxes))

    core_x0 = min(um(row[0]) for row in design["rows"]) if design["rows"] else um(die_x0)
    core_x1 = max(um(row[2]) for row in design["rows"]) if design["rows"] else um(die_x1)
    core_y0 = min(um(row[1]) for row in design["rows"]) if design["rows"] else um(die_y0)
    core_y1 = max(um(row[1]) for row in design["rows"]) + 0.27 if design["rows"] else um(die_y1)

    # Utilization of the core outside the macros
    cell_area = 0.0
    cells = []
    for name, (master, location) in design["components"].items():
        if master in MACROS or master not in sizes:
            continue
        width, height = sizes[master]
        cell_area += width * height
        if location:
            cells.append((name, um(location[0]), um(location[1]), um(location[0]) + width, um(location[1]) + height))
    macro_area = sum((box[4] - box[2]) * (box[5] - box[3]) for box in boxes.values())
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = cell_area / (core_area - macro_area)
    print("utilization %.1f%% of %.0f um2 outside the macros" % (100 * utilization, core_area - macro_area))
    if utilization > MAX_UTILIZATION:
        failures.append("utilization: %.1f%% over %.0f%%" % (100 * utilization, 100 * MAX_UTILIZATION))

    # Keep-outs round the macros
    margin = MACRO_HALO - 0.01
    for name, x0, y0, x1, y1 in cells:
        for macro, box in boxes.items():
            if x0 < box[4] + margin and x1 > box[2] - margin and y0 < box[5] + margin and y1 > box[3] - margin:
                failures.append("keep-out: %s within %.1f um of %s" % (name, MACRO_HALO, macro))

    # Window channels and pin edges. R0 has the pins on the west edge.
    def pins_east(orient):
        return orient in ("FN", "S")

    def free_distance(name):
        master, orient, x0, y0, x1, y1 = boxes[name]
        east = pins_east(orient)
        limit = core_x1 - x1 if east else x0 - core_x0
        for other, box in boxes.items():
            if other == name or box[5] <= y0 or box[3] >= y1:
                continue
            if east and box[2] >= x1:
                limit = min(limit, box[2] - x1)
            if not east and box[4] <= x0:
                limit = min(limit, x0 - box[4])
        return limit

    for name, box in sorted(boxes.items()):
        need = WINDOW_CHANNEL if box[0] == "fakeram7_128x64" else PIN_ROWS
        room = free_distance(name)
        if room < need:
            failures.append("macro %s: %.2f um of rows at its pins, %.0f needed" % (name, room, need))

    # Pin sides and bit order
    by_edge = {}
    for port, (layer, x, y) in design["pins"].items():
        edge = edge_of(port)
        actual = {um(y) >= um(die_y1) - 1: "north", um(y) <= um(die_y0) + 1: "south",
                  um(x) <= um(die_x0) + 1: "west", um(x) >= um(die_x1) - 1: "east"}.get(True)
        if edge is None:
            failures.append("pin %s belongs to no interface" % port)
        elif actual != edge:
            failures.append("pin %s on the %s edge, not %s" % (port, actual, edge))
        if layer and int(layer[1:]) > int(TOP_LAYER[1:]):
            failures.append("pin %s on %s" % (port, layer))
        by_edge.setdefault(edge, []).append((port, x if edge in ("north", "south") else y))
    for edge, pins in by_edge.items():
        buses = {}
        for port, place in pins:
            match = re.match(r"(.*)\[(\d+)\]$", port)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), place))
        for bus, bits in buses.items():
            places = [place for _, place in sorted(bits)]
            if places != sorted(places):
                failures.append("bus %s is not in bit order on the %s edge" % (bus, edge))
    if len(design["pins"]) == 0:
        failures.append("no placed pins")

    # Scan chains, followed through the buffers that repair puts on them
    owner = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            owner[(inst, pin)] = net
    components = design["components"]

    def stops(net, chain):
        found, end, queue, seen = [], False, [net], {net}
        while queue:
            current = queue.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin == "scan_out[%d]" % chain:
                    end = True
                elif pin == "SI":
                    found.append(inst)
                elif inst != "PIN" and re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]) and pin == "A":
                    following = owner.get((inst, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found, end

    chains = 0
    for chain in range(CHAIN_COUNT):
        net = owner.get(("PIN", "scan_in[%d]" % chain))
        length, complete, visited = 0, False, set()
        while net is not None and length <= len(components):
            found, end = stops(net, chain)
            found = [inst for inst in found if inst not in visited]
            if end and not found:
                complete = True
                break
            if len(found) != 1:
                break
            visited.add(found[0])
            length += 1
            net = owner.get((found[0], "QN"))
        if complete and length > 0:
            chains += 1
            print("scan chain %2d: %d flops" % (chain, length))
        else:
            failures.append("scan chain %d is not stitched from scan_in to scan_out" % chain)
    unswapped = [name for name, (master, _) in design["components"].items() if re.match(r"DFF[HL]Q", master)]
    if unswapped:
        failures.append("%d flops without scan, for example %s" % (len(unswapped), unswapped[0]))
    if chains != CHAIN_COUNT:
        failures.append("scan: %d chains, %d expected" % (chains, CHAIN_COUNT))

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append("routing: MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    above = [layer for layer in design.get("routes", []) if int(layer[1:]) > int(TOP_LAYER[1:])]
    if above:
        failures.append("routing: %d signal wires above %s" % (len(above), TOP_LAYER))

    # Reserved M7 tracks: every third from the die's west edge
    tracks = design["m7_tracks"]
    if not tracks:
        failures.append("M7 has no vertical tracks")
    else:
        first, count, step = (int(value) for value in tracks.groups())
        reserved = [first + 3 * step * index for index in range((count + 2) // 3)]
        half = 16
        covered = {(x0 + x1) // 2 for x0, y0, x1, y1 in design["blockages"]
                   if y0 <= die_y0 and y1 >= die_y1 and x1 - x0 >= 2 * half}
        uncovered = [x for x in reserved if x not in covered]
        if uncovered:
            failures.append("M7: %d reserved tracks without a blockage, first at %.3f um" % (len(uncovered), um(uncovered[0])))
        pitch = 3 * step
        for x0, x1 in design["m7_spans"]:
            # A shape clears the reserved wire when it keeps one wire spacing.
            nearest = first + round((((x0 + x1) / 2) - first) / pitch) * pitch
            for track in (nearest - pitch, nearest, nearest + pitch):
                if x0 < track + half + 32 and x1 > track - half - 32:
                    failures.append("M7: block shape from %.3f to %.3f um meets reserved track at %.3f um"
                                    % (um(x0), um(x1), um(track)))
                    break
        print("M7: %d reserved tracks, %d supply shapes checked" % (len(reserved), len(design["m7_spans"])))
    return failures


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 1
    config = "flow/config.mk"
    if "--config" in argv:
        config = argv[argv.index("--config") + 1]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(argv[1])
        failures = check(design, sizes, read_config(config))
    except Exception as error:
        print("FAIL: the check could not run: %s" % error)
        return 1
    for failure in failures[:40]:
        print("FAIL: %s" % failure)
    if len(failures) > 40:
        print("FAIL: %d more" % (len(failures) - 40))
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
