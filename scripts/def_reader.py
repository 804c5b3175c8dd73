# ==========================================================================
# def_reader.py  One-pass DEF reader and LEF cell views
# ==========================================================================

import re

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Sections read in full, and sections passed over up to their END line
READ_SECTIONS = ("COMPONENTS", "PINS", "NETS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SPECIALNETS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "EXTENSION")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE")

COMPONENT = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE (?:NETLIST|DIST|USER|TIMING))?(?: \+ WEIGHT \d+)?"
    r"(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)| \+ UNPLACED)?"
    r"(?: \+ HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+)?(?: \+ WEIGHT \d+)? ;$")
ROW = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) (N|S|E|W|FN|FS|FE|FW) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
PIN_PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (?:N|S|E|W|FN|FS|FE|FW)")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")

BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class DefError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
class Macro:
    __slots__ = ("name", "width", "height", "kind", "pins")

    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    macro = macros[words[1]] = Macro(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None and macro.kind is None:
                    macro.kind = words[1].rstrip(";")
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro.width, macro.height = float(words[1]), float(words[3].rstrip(";"))
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INOUT"
                elif key == "DIRECTION" and pin:
                    macro.pins[pin] = words[1].rstrip(";")
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    missing = [name for name, macro in macros.items() if macro.width is None]
    if not macros:
        raise DefError("no MACRO in %s" % " ".join(paths))
    if missing:
        raise DefError("no SIZE for %s" % ", ".join(missing[:5]))
    return macros


def is_buffer(master):
    return master.startswith(BUFFER_PREFIXES)


def is_inverter(master):
    return master.startswith(INVERTER_PREFIXES)


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
class Design:
    """Rows, components, pins and net connections of one DEF."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_nets = 0
        self._pin_nets = None
        self._read()

    def _fail(self, number, what):
        raise DefError("%s:%d: %s" % (self.path, number, what))

    def _read(self):
        with open(self.path) as handle:
            lines = iter(enumerate(handle, 1))
            ended = False
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                if key in READ_SECTIONS:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        self._fail(number, "cannot parse the %s header" % key)
                    count = getattr(self, "_read_" + key.lower())(lines, key)
                    if count != int(words[1]):
                        self._fail(number, "%s declares %s entries and holds %d" % (key, words[1], count))
                elif key in SKIPPED_SECTIONS:
                    self._skip(lines, key)
                elif key in STATEMENTS:
                    self._statement(number, line.strip(), words)
                else:
                    self._fail(number, "unknown statement %s" % key)
        if not ended:
            raise DefError("%s: no END DESIGN (file cut short?)" % self.path)
        if self.dbu is None or not self.components:
            raise DefError("%s: no UNITS or no COMPONENTS" % self.path)

        # Every connection names a component of the DEF
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN" and instance not in self.components:
                    raise DefError("%s: net %s connects %s/%s, which is no component" % (self.path, net, instance, pin))

    def _statement(self, number, text, words):
        if not text.endswith(";"):
            self._fail(number, "statement %s runs past its line" % words[0])
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                self._fail(number, "cannot parse UNITS")
            self.dbu = int(words[3])
        elif words[0] == "ROW":
            match = ROW.match(text)
            if not match:
                self._fail(number, "cannot parse ROW")
            x, y, orient, count, _, step, _ = match.groups()
            self.rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))

    def _skip(self, lines, key):
        for number, line in lines:
            words = line.split()
            if words[:2] == ["END", key]:
                return
        raise DefError("%s: no END %s" % (self.path, key))

    def _statements(self, lines, key):
        """Yields (line number, text) of each statement up to END key."""
        parts = []
        first = None
        for number, line in lines:
            text = line.strip()
            if not text:
                continue
            if not parts:
                if text == "END " + key:
                    return
                if not text.startswith("- "):
                    self._fail(number, "cannot parse a line in %s" % key)
                first = number
            parts.append(text)
            if text.endswith(";"):
                yield first, " ".join(parts)
                parts = []
        raise DefError("%s: no END %s" % (self.path, key))

    def _read_components(self, lines, key):
        count = 0
        for number, text in self._statements(lines, key):
            match = COMPONENT.match(text)
            if not match:
                self._fail(number, "cannot parse component: %s" % text[:120])
            name, master, status, x, y, orient = match.groups()
            if name in self.components:
                self._fail(number, "component %s given twice" % name)
            if status:
                self.components[name] = (master, status, int(x), int(y), orient)
            else:
                self.components[name] = (master, None, None, None, None)
            count += 1
        return count

    def _read_pins(self, lines, key):
        count = 0
        for number, text in self._statements(lines, key):
            words = text.split()
            if len(words) < 5 or words[2:4] != ["+", "NET"]:
                self._fail(number, "cannot parse pin: %s" % text[:120])
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            placed = PIN_PLACEMENT.search(text)
            location = (int(placed.group(1)), int(placed.group(2))) if placed else (None, None)
            self.pins[words[1]] = (words[4], direction) + location
            count += 1
        return count

    def _read_nets(self, lines, key):
        """Connections of each net. Routing is passed over line by line,
        because the final DEF holds over a million routing lines."""
        count = 0
        name = None
        connections = None
        routing = False
        for number, line in lines:
            text = line.strip()
            if not text:
                continue
            if name is None:
                if text == "END " + key:
                    return count
                if not text.startswith("- "):
                    self._fail(number, "cannot parse a line in NETS")
                words = text.split()
                if len(words) < 2:
                    self._fail(number, "net without a name")
                name = words[1]
                if name in self.nets:
                    self._fail(number, "net %s given twice" % name)
                connections = self.nets[name] = []
                routing = False
                words = words[2:]
                count += 1
            elif routing:
                if not text.startswith(("NEW ", "+ ", "( ")) and text != ";":
                    self._fail(number, "cannot parse routing of net %s" % name)
                if text.endswith(";"):
                    name = None
                continue
            else:
                words = text.split()

            # Connections, then properties
            index = 0
            size = len(words)
            while index < size:
                word = words[index]
                if word == "(" and index + 3 < size and words[index + 3] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                elif word == "+":
                    if index + 1 >= size:
                        self._fail(number, "cannot parse net %s" % name)
                    if words[index + 1] in ROUTING_KEYWORDS:
                        routing = True
                        self.routed_nets += 1
                        break
                    index += 2
                    while index < size and words[index] not in ("+", ";"):
                        index += 1
                elif word == ";" and index == size - 1:
                    index += 1
                else:
                    self._fail(number, "cannot parse net %s at '%s'" % (name, word))
            if text.endswith(";"):
                name = None
        raise DefError("%s: no END NETS" % self.path)

    # ----------------------------------------------------------------------
    # Views
    # ----------------------------------------------------------------------
    def net_of(self, instance, pin):
        if self._pin_nets is None:
            self._pin_nets = {}
            for net, connections in self.nets.items():
                for connection in connections:
                    self._pin_nets[connection] = net
        return self._pin_nets.get((instance, pin))

    def direction(self, macros, instance, pin):
        if instance == "PIN":
            port = self.pins.get(pin)
            if port is None:
                raise DefError("%s: no port %s" % (self.path, pin))
            # An input port drives the nets inside, an output port loads them.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port[1], "INOUT")
        master = self.components[instance][0]
        direction = macros[master].pins.get(pin)
        if direction is None:
            raise DefError("%s: %s (%s) has no pin %s" % (self.path, instance, master, pin))
        return direction

    def drivers(self, macros, net):
        return [c for c in self.nets.get(net, []) if self.direction(macros, *c) in ("OUTPUT", "INOUT")]

    def loads(self, macros, net):
        return [c for c in self.nets.get(net, []) if self.direction(macros, *c) in ("INPUT", "INOUT")]

    def box(self, macros, instance):
        master, status, x, y, orient = self.components[instance]
        if status is None:
            return None
        macro = macros[master]
        width = int(round(macro.width * self.dbu))
        height = int(round(macro.height * self.dbu))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, macros, instance):
        box = self.box(macros, instance)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def unknown_masters(self, macros):
        return sorted(set(c[0] for c in self.components.values()) - set(macros))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
