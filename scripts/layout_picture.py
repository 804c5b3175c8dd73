#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py  Floorplan picture of pte from its final DEF
# ==========================================================================
"""Draws the macros, the standard cells coloured by clock region, the
core_clk trunk and the pins by interface from a DEF, with KLayout."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from idle_power import attribute, connectivity

FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TRUNK_NETS = ("core_clk", "core_clk_trunk", "core_clk_hub")
TRUNK_CELLS = re.compile(r"^(core_clk_trunk_root|core_clk_trunk_hub|core_clk_ungated_branch|u_gate_\w+\.u_icg)$")

# Clock region, fill colour and legend text
REGIONS = [
    ("R1", 0x4E79A7, "R1 ingest"),
    ("R2", 0xF28E2B, "R2 filter windows"),
    ("R3", 0xE15759, "R3 estimator"),
    ("R4", 0xA0CBE8, "R4 line phase"),
    ("R5", 0x59A14F, "R5 DPLL bank"),
    ("R6", 0xEDC948, "R6 holdover"),
    ("ungated", 0xB07AA1, "ungated registers"),
    ("axi_clk", 0xFF9DA7, "AXI slave"),
    ("ts_clk", 0x9C755F, "timestamp link"),
    ("syn_clk", 0x499894, "synthesizer link"),
    ("other", 0xBAB0AC, "other cells"),
]
INTERFACES = [
    ("ts", re.compile(r"^ts_"), 0x1F3A93, "timestamp pins"),
    ("syn", re.compile(r"^syn_"), 0x1B7A3E, "synthesizer pins"),
    ("axi", re.compile(r"^(s_axi_|irq)"), 0xC2185B, "AXI4-Lite pins"),
    ("clock", re.compile(r"^(core_clk|axi_clk)$"), 0x000000, "core_clk, axi_clk"),
    ("test", re.compile(r"."), 0x7F7F7F, "reset and scan pins"),
]
INK = 0x202020

# Widest character advance of the view's font, as a share of its height
PITCH = 0.85
MACRO_FILL = 0xE8E8E8
TRUNK = 0x000000
SPARE = 0x000000


# --------------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------------
def read_lef(paths):
    """Size, class and output pins of every master."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            outputs = {pin for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S)
                       if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "", outputs)
    return masters


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not found:
        raise ValueError(f"the DEF has no {name} section")
    return found.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path, trunk_nets):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section(text, "COMPONENTS"), re.M):
        components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for statement in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if found and place and "SPECIAL" not in statement:
            pins[unescape(found.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    nets = {}
    wires = []
    for statement in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        net = unescape(found.group(1))
        head = statement.split("+ ROUTED")[0]
        nets[net] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if net in trunk_nets and "+ ROUTED" in statement:
            for piece in re.split(r"\bNEW\b", statement.split("+ ROUTED", 1)[1]):
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", piece)
                if len(points) == 2 and "RECT" not in piece:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires.append((int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    return die, components, pins, nets, wires


# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, number, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, pattern, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def write(self, layer, words, x, y, height, anchor="left"):
        """Text of the given height in um, vertically centred on y."""
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.size = height
        text.font = 2
        text.halign = {"left": 0, "centre": 1, "right": 2}[anchor]
        text.valign = 1
        self.top.shapes(layer).insert(text)

    def plate(self, plate_layer, layer, words, x, y, height, anchor="centre"):
        """Text on a white plate, whose width is estimated from the font's pitch."""
        width = 0.8 * height * len(words)
        left = {"left": x - height / 2, "centre": x - width / 2}[anchor]
        self.box(plate_layer, left, y - 0.8 * height, left + width, y + 0.8 * height)
        self.write(layer, words, left + height / 2, y, height)

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame_colour, pattern, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame_colour
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, frame, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--run", required=True, help="run that the DEF belongs to")
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(arguments.lef_dir, f"{macro}.lef")
             for macro in ("fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64")]
    missing = [path for path in [arguments.def_file, *lefs] if not os.path.isfile(path)]
    if missing:
        print(f"layout_picture: FAIL, missing {', '.join(missing)}")
        return 2
    masters = read_lef(lefs)
    try:
        die, components, pins, nets, wires = read_def(arguments.def_file, TRUNK_NETS)
    except (ValueError, AttributeError) as error:
        print(f"layout_picture: FAIL, {error}")
        return 2
    unknown = sorted({master for master, *_ in components.values()} - set(masters))
    if unknown:
        print(f"layout_picture: FAIL, no LEF for {', '.join(unknown[:5])}")
        return 2
    if not wires:
        print("layout_picture: FAIL, the DEF has no routed core_clk trunk")
        return 2

    # Clock region of every cell
    cells = {name: (master, {}) for name, (master, *_) in components.items()}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in cells:
                cells[inst][1].setdefault(pin, []).append(net)
    outputs = {name: entry[3] for name, entry in masters.items()}
    macros = {name for name, entry in masters.items() if entry[2] == "BLOCK"}
    driver, loads = connectivity(cells, outputs)
    label = attribute(cells, outputs, macros, driver, loads)

    canvas = Canvas()
    region_layers = {region: canvas.layer(10 + index, colour) for index, (region, colour, _) in enumerate(REGIONS)}
    pin_layers = {name: canvas.layer(40 + index, colour) for index, (name, _, colour, _) in enumerate(INTERFACES)}
    die_layer = canvas.layer(1, 0xFFFFFF, INK, 1, 1)
    macro_layer = canvas.layer(2, MACRO_FILL, INK, 0, 2)
    trunk_layer = canvas.layer(3, TRUNK)
    spare_layer = canvas.layer(6, SPARE)
    plate_layer = canvas.layer(5, 0xFFFFFF)
    ink_layer = canvas.layer(4, INK)

    # Die, cells and macros
    canvas.box(die_layer, *die)
    drawn = 0
    spares = 0
    blocks = {}
    for name, (master, x, y, orient) in components.items():
        width, height, kind, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind == "BLOCK":
            canvas.box(macro_layer, x, y, x + width, y + height)
            blocks[name] = db.DBox(x, y, x + width, y + height)
        elif name.startswith("spare_"):
            canvas.box(spare_layer, x, y, x + width, y + height)
            spares += 1
            drawn += 1
        elif not FILL_CELL.match(master):
            region = label.get(name, ("", "other"))[1]
            canvas.box(region_layers.get(region, region_layers["other"]), x, y, x + width, y + height)
            drawn += 1

    # Trunk and its cells
    for x1, y1, x2, y2 in wires:
        canvas.path(trunk_layer, [(x1, y1), (x2, y2)], 1.0)
    hub = None
    for name, (master, x, y, _) in components.items():
        if TRUNK_CELLS.match(name):
            width, height = masters[master][:2]
            canvas.box(trunk_layer, x - 0.3, y - 0.3, x + width + 0.3, y + height + 0.3)
            if name == "core_clk_trunk_hub":
                hub = (x + width, y + height / 2)

    # Pins, drawn outward from their edge
    for name, (x, y) in pins.items():
        group = next(group for group, pattern, *_ in INTERFACES if pattern.match(name))
        length, half = 3.0, 0.35
        if y <= die[1] + 1:
            canvas.box(pin_layers[group], x - half, die[1] - length, x + half, die[1])
        elif y >= die[3] - 1:
            canvas.box(pin_layers[group], x - half, die[3], x + half, die[3] + length)
        elif x <= die[0] + 1:
            canvas.box(pin_layers[group], die[0] - length, y - half, die[0], y + half)
        else:
            canvas.box(pin_layers[group], die[2], y - half, die[2] + length, y + half)

    # Macro labels. The estimator state and the holdover store are named
    # across each pair, on a plate where the words run over cells.
    size = 4.5
    pairs = {"estimator state": [], "holdover store": []}
    for name, box in blocks.items():
        window = re.match(r"g_window\[(\d+)\]", name)
        if window:
            canvas.write(ink_layer, f"W{window.group(1)}", box.center().x, box.center().y, size, "centre")
        elif name.startswith("u_estimator."):
            pairs["estimator state"].append(box)
        elif name.startswith("u_holdover."):
            pairs["holdover store"].append(box)
    for words, boxes in pairs.items():
        if len(boxes) != 2:
            print(f"layout_picture: FAIL, expected two macros of the {words}, found {len(boxes)}")
            return 2
        pair = boxes[0] + boxes[1]
        y = pair.top + size if words.startswith("estimator") else pair.center().y
        canvas.plate(plate_layer, ink_layer, words, pair.center().x, y, size)
    if hub:
        canvas.plate(plate_layer, ink_layer, "hub", hub[0] + 5, hub[1] - size, size, "left")

    # Title, scale and legend
    canvas.write(ink_layer, f"pte floorplan, run {arguments.run}", die[0], die[3] + 7, 5.0)
    canvas.box(ink_layer, die[2] - 20, die[3] + 6, die[2], die[3] + 6.8)
    canvas.write(ink_layer, "20 um", die[2] - 22, die[3] + 6.4, size, "right")
    columns = [
        [(region_layers[region], "box", words) for region, _, words in REGIONS[:6]],
        [(region_layers[region], "box", words) for region, _, words in REGIONS[6:]]
        + [(macro_layer, "box", "SRAM macro"), (None, "text", "W: filter window")],
        [(trunk_layer, "line", "core_clk trunk")]
        + [(pin_layers[group], "pin", words) for group, _, _, words in INTERFACES],
        [(spare_layer, "box", "spare cells")],
    ]
    rows = max(len(column) for column in columns)
    key = 3.8
    x = die[0]
    for column in columns:
        for index, (layer, kind, words) in enumerate(column):
            y = die[1] - 10 - index * 5.5
            if kind == "line":
                canvas.path(layer, [(x, y), (x + 4, y)], 1.0)
            elif kind == "pin":
                canvas.box(layer, x, y - 0.6, x + 4, y + 0.6)
            elif kind == "box":
                canvas.box(layer, x, y - 1.8, x + 4, y + 1.8)
            canvas.write(ink_layer, words, x + 6, y, key)
        x += 9 + PITCH * key * max(len(words) for *_, words in column)

    frame = db.DBox(die[0] - 5, die[1] - 10 - rows * 5.5, max(die[2], x - 9) + 5, die[3] + 12)
    canvas.save(arguments.out, frame, arguments.width)
    print(f"layout_picture: {drawn} cells ({spares} spare), {len(wires)} trunk wire pieces, {len(pins)} pins, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
