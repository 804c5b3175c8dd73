#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py  Functional patch of a layout from a new netlist
# ==========================================================================
"""Finds the registers whose next state differs between a layout's netlist
and the synthesized netlist of changed RTL, and writes the cells that carry
the new function into the layout as an edit list.

Every net carries a signature, its value in 4,096 random states of the
registers, macro outputs and inputs in functional mode, a quarter of them
drawn with ones rare and a quarter with ones common, so that wide gates
switch. A register changes where its next state (its data behind its clock
gates' enables) differs. Where only its data differs, a SAT proof of the
next state decides, since the data may differ only while the gates are
shut. With --prove-all, every other register, macro input and output is proved
too, since a change that only a rare state reaches (the decode of one
register address, say) leaves the signatures equal; a proof that ends
undecided fails the run.
Spare cells of the layout (--spares) are left out of the comparison. A
changed register's new cone is copied into the layout up to the
first nets that the layout already carries: a layout net with the same
signature is taken only once a SAT proof shows the two equal, with the
nets below already taken as proven cut points. Nothing else decides a
match, so the patch is correct whatever the signatures miss, and the
sign-off equivalence check proves the result afterwards.

A register of the new netlist that the layout lacks is added as a scan
flop of the layout's kind. It takes the clock net of the nearest layout
register that shares its clock in the new netlist, and joins a scan chain
beside it once placed. Among the proven matches of a net, the one whose
driver lies nearest the patch is taken.

The edit list has one line a step, tab-separated:
  cell     NAME MASTER         a new instance
  register NAME MASTER         a new scan flop
  net      NAME                a new net
  connect  CELL PIN NET        a pin of a new cell
  move     CELL PIN NET        a pin of a layout cell moves to another net
  clock    NAME REGISTER       a new flop takes the clock net of a layout register
  scan     NAME                a new flop joins the scan chain beside it
--changed writes the changed registers, one a line, for a patch that is
mapped onto spare cells instead of copied. Exits 1 when a difference cannot be patched or a file cannot be read.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

from idle_power import Unable, read_netlist

try:
    from pysat.solvers import Solver
except ImportError:
    Solver = None

WIDTH = 4096
BLOCK = WIDTH // 4
MASK = (1 << WIDTH) - 1
SEED = 20261221

# Ports held in functional mode
HELD = {"scan_en": 0, "test_mode": 0}

# A proof that needs more conflicts is taken as no match, and the cell is
# copied, which is always correct.
CONFLICT_BUDGET = 200000
LARGEST_CONE = 20000


class Patch(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function tree, or None for a macro
        self.ff = None             # (state, inverted state, next-state tree)
        self.latch = False
        self.clock_gate = False


def parse_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, group_body(text, match.end() - 1))
    return cells


def read_library(folder, netlists, extra=()):
    """The SS Liberty cells that the netlists instantiate, and extra masters."""
    libraries = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*"))) \
        + sorted(glob.glob(os.path.join(folder, "fake*.lib")))
    libraries = [path for path in libraries if "250407" not in path]
    if not libraries:
        raise Unable(f"no Liberty files in {folder}")
    masters = set(extra)
    for path in netlists:
        with open(path) as handle:
            masters.update(re.findall(r"^\s*([A-Za-z]\w+)\s+\\?\S+\s*\(", handle.read(), re.M))
    return parse_liberty(libraries, masters)


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise Unable("unbalanced Liberty group")


def parse_cell(name, body):
    cell = Cell(name)
    cell.clock_gate = "clock_gating_integrated_cell" in body
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if ff:
        group = group_body(body, ff.end() - 1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group)
        cell.ff = (ff.group(1), ff.group(2), parse_function(next_state.group(1)))
    cell.latch = re.search(r"\blatch\s*\(", body) is not None
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        group = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        if not direction:
            continue
        function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", group)
        if direction.group(1) == "output":
            cell.outputs[match.group(2)] = parse_function(function.group(1)) if function else None
        elif direction.group(1) == "input":
            cell.inputs.append(match.group(2))
    return cell


def parse_function(text):
    """Tree of a Liberty function: ('var', name), ('const', bit),
    ('not', tree), ('and', trees), ('or', trees) or ('xor', trees)."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def or_expression():
        terms = [and_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expression())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def and_expression():
        terms = [xor_expression()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_expression())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def xor_expression():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        tree = primary()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def primary():
        token = take()
        if token == "(":
            tree = or_expression()
            if take() != ")":
                raise Unable(f"unbalanced function {text}")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = or_expression()
    if position[0] != len(items):
        raise Unable(f"function {text} not read to its end")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise Unable(f"function names {tree[1]}, which has no value")
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    results = [evaluate(term, values) for term in tree[1]]
    value = results[0]
    for result in results[1:]:
        if kind == "and":
            value &= result
        elif kind == "or":
            value |= result
        else:
            value ^= result
    return value


def register_name(instance):
    """The RTL's register of an instance, without synthesis's cell suffix,
    which follows the register's reset and enable and so may change."""
    return instance.split("$")[0]


def random_signature(key):
    """Four blocks: ones at one half, one half, seven eighths, one eighth."""
    draw = random.Random(f"{SEED} {key}")
    blocks = [draw.getrandbits(BLOCK), draw.getrandbits(BLOCK)]
    words = [draw.getrandbits(BLOCK) for _ in range(3)]
    blocks.append(words[0] | words[1] | words[2])
    words = [draw.getrandbits(BLOCK) for _ in range(3)]
    blocks.append(words[0] & words[1] & words[2])
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK)
    return value


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
def read_ports(path):
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$.\[\]]+)\s*;")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                if re.match(r"^\s*(wire\b|[A-Za-z]\w*_ASAP7|fake)", line):
                    break
                continue
            kind, high, low, name = match.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
    if not ports:
        raise Unable(f"no ports read from {path}")
    return ports


def read_assigns(path):
    assigns = {}
    pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                assigns[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    return assigns


def read_locations(path):
    """Placed origin of every component of a DEF, by unescaped name."""
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\b(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not locations:
        raise Unable(f"no placed components read from {path}")
    return locations


class Design:
    """A flat netlist with the signature of every net."""

    def __init__(self, path, library):
        self.path = path
        self.cells = read_netlist(path)
        self.ports = read_ports(path)
        self.assigns = read_assigns(path)
        self.library = library
        self.driver = {}
        self.bit = {}
        self.by_register = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None:
                raise Unable(f"{path}: no Liberty cell {master} ({name})")
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    for index, net in enumerate(nets):
                        self.driver[net] = (name, pin)
                        self.bit[net] = index
            self.by_register[register_name(name)].append(name)
        self.signature = {}

    def cell_of(self, name):
        return self.library[self.cells[name][0]]

    def net_of(self, name, pin):
        nets = self.cells[name][1].get(pin)
        if not nets:
            raise Unable(f"{self.path}: {name}/{pin} is not connected")
        return nets[0]

    def inputs_of(self, name):
        cell = self.cell_of(name)
        return {pin: self.net_of(name, pin) for pin in cell.inputs if pin in self.cells[name][1]}

    def leaf(self, net):
        """('constant', bit), ('port', name), ('state', register, tree,
        state name, inverted name) or ('output', key) for a net that no
        combinational cell drives; None otherwise."""
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return ("constant", int(net[-1]))
        if net in self.assigns:
            return ("alias", self.assigns[net])
        if net not in self.driver:
            if net in HELD:
                return ("constant", HELD[net])
            if net in self.ports:
                return ("port", net)
            raise Unable(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.cell_of(name)
        if cell.ff:
            return ("state", register_name(name), cell.outputs[pin], cell.ff[0], cell.ff[1])
        if cell.latch or cell.clock_gate or cell.outputs[pin] is None:
            return ("output", f"{name}/{pin}[{self.bit[net]}]")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "alias":
                    if leaf[1] not in self.signature:
                        stack.append(leaf[1])
                        continue
                    self.signature[current] = self.signature[leaf[1]]
                else:
                    self.signature[current] = leaf_signature(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.inputs_of(name)
            missing = [input_net for input_net in inputs.values() if input_net not in self.signature]
            if missing:
                if len(stack) > 4 * len(self.cells):
                    raise Unable(f"{self.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            values = {input_pin: self.signature[input_net] for input_pin, input_net in inputs.items()}
            self.signature[current] = evaluate(self.cell_of(name).outputs[pin], values)
            stack.pop()
        return self.signature[net]

    def next_state(self, name):
        """Next state of a register with its clock gates, its data alone,
        and the enable of its clock gates."""
        cell = self.cell_of(name)
        state, inverted, next_state = cell.ff
        values = {pin: self.value(net) for pin, net in self.inputs_of(name).items() if pin != "CLK"}
        data = evaluate(next_state, values)
        current = random_signature("state " + register_name(name))
        enable = self.clock_enable(self.net_of(name, "CLK"))
        return (data & enable) | (current & ~enable & MASK), data, enable

    def clock_enable(self, net):
        enable = MASK
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            cell = self.cell_of(name)
            if cell.clock_gate:
                gate = self.value(self.net_of(name, "ENA"))
                if "SE" in self.cells[name][1]:
                    gate |= self.value(self.net_of(name, "SE"))
                enable &= gate
                net = self.net_of(name, "CLK")
            elif len(cell.inputs) == 1 and cell.outputs[pin] is not None:
                net = self.net_of(name, cell.inputs[0])
            else:
                break
        return enable

    def registers(self):
        return {register_name(name): name for name, (master, _) in self.cells.items()
                if self.library[master].ff}

    def macro_inputs(self):
        pins = {}
        for name, (master, connections) in self.cells.items():
            cell = self.library[master]
            if cell.clock_gate or not any(tree is None for tree in cell.outputs.values()):
                continue
            for pin, nets in connections.items():
                if pin not in cell.outputs:
                    for index, net in enumerate(nets):
                        pins[(name, pin, index)] = net
        return pins


def leaf_signature(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] else 0
    if leaf[0] == "port":
        return random_signature("port " + leaf[1])
    if leaf[0] == "state":
        _, register, tree, state, inverted = leaf
        value = random_signature("state " + register)
        return evaluate(tree, {state: value, inverted: ~value & MASK})
    return random_signature("output " + leaf[1])


# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------
class Prover:
    """CNF of both netlists over shared leaves, in one solver."""

    def __init__(self):
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.leaves = {}
        self.literals = {}
        self.true = self.variable()
        self.solver.add_clause([self.true])

    def variable(self):
        self.count += 1
        return self.count

    def leaf_literal(self, leaf):
        if leaf[0] == "constant":
            return self.true if leaf[1] else -self.true
        if leaf[0] == "state":
            _, register, tree, state, inverted = leaf
            key = ("state", register)
            if key not in self.leaves:
                self.leaves[key] = self.variable()
            literal = self.leaves[key]
            return self.encode(tree, {state: literal, inverted: -literal})
        key = leaf[:2]
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def encode(self, tree, literals):
        kind = tree[0]
        if kind == "var":
            return literals[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], literals)
        terms = [self.encode(term, literals) for term in tree[1]]
        if kind == "xor":
            value = terms[0]
            for term in terms[1:]:
                output = self.variable()
                self.solver.add_clause([-output, value, term])
                self.solver.add_clause([-output, -value, -term])
                self.solver.add_clause([output, -value, term])
                self.solver.add_clause([output, value, -term])
                value = output
            return value
        output = self.variable()
        if kind == "and":
            for term in terms:
                self.solver.add_clause([-output, term])
            self.solver.add_clause([output] + [-term for term in terms])
        else:
            for term in terms:
                self.solver.add_clause([output, -term])
            self.solver.add_clause([-output] + terms)
        return output

    def literal(self, design, net, cuts=None):
        """Literal of a net; cuts maps nets of this design to literals
        already proven."""
        tag = id(design)
        stack = [net]
        cone = 0
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.literals:
                stack.pop()
                continue
            if cuts and current in cuts:
                self.literals[key] = cuts[current]
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf[0] == "alias":
                    if (tag, leaf[1]) not in self.literals:
                        stack.append(leaf[1])
                        continue
                    self.literals[key] = self.literals[(tag, leaf[1])]
                else:
                    self.literals[key] = self.leaf_literal(leaf)
                stack.pop()
                continue
            name, pin = design.driver[current]
            inputs = design.inputs_of(name)
            missing = [input_net for input_net in inputs.values() if (tag, input_net) not in self.literals]
            if missing:
                cone += 1
                if cone > LARGEST_CONE:
                    return None
                stack.extend(missing)
                continue
            literals = {input_pin: self.literals[(tag, input_net)] for input_pin, input_net in inputs.items()}
            self.literals[key] = self.encode(design.cell_of(name).outputs[pin], literals)
            stack.pop()
        return self.literals[(tag, net)]

    def next_literal(self, design, name):
        """Literal of a register's next state behind its clock gates, and of
        the gates' enable; None where a cone is too large."""
        cell = design.cell_of(name)
        state, inverted, next_state = cell.ff
        literals = {}
        for pin, net in design.inputs_of(name).items():
            if pin != "CLK":
                literals[pin] = self.literal(design, net)
                if literals[pin] is None:
                    return None, None
        key = ("state", register_name(name))
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        current = self.leaves[key]
        literals[state] = current
        literals[inverted] = -current
        data = self.encode(next_state, literals)
        enable = self.true
        net = design.net_of(name, "CLK")
        seen = set()
        while net in design.driver and net not in seen:
            seen.add(net)
            gate, pin = design.driver[net]
            gate_cell = design.cell_of(gate)
            if gate_cell.clock_gate:
                terms = [self.literal(design, design.net_of(gate, "ENA"))]
                if "SE" in design.cells[gate][1]:
                    terms.append(self.literal(design, design.net_of(gate, "SE")))
                if None in terms:
                    return None, None
                enable = self.encode(("and", [("var", "e"), ("or", [("var", f"t{index}") for index in range(len(terms))])]),
                                     dict({"e": enable}, **{f"t{index}": term for index, term in enumerate(terms)}))
                net = design.net_of(gate, "CLK")
            elif len(gate_cell.inputs) == 1 and gate_cell.outputs[pin] is not None:
                net = design.net_of(gate, gate_cell.inputs[0])
            else:
                break
        following = self.encode(("or", [("and", [("var", "e"), ("var", "d")]), ("and", [("not", ("var", "e")), ("var", "q")])]),
                                {"e": enable, "d": data, "q": current})
        return following, enable

    def decide(self, first, second):
        """True where proven equal, False where a state tells them apart,
        None where a cone is too large or the budget runs out."""
        if first is None or second is None:
            return None
        if first == second:
            return True
        for assumptions in ([first, -second], [-first, second]):
            self.solver.conf_budget(CONFLICT_BUDGET)
            differ = self.solver.solve_limited(assumptions=assumptions)
            if differ is None:
                return None
            if differ:
                return False
        return True

    def equal(self, first, second):
        """True where proven equal; False where different or undecided."""
        if first is None or second is None:
            return False
        if first == second:
            return True
        self.solver.conf_budget(CONFLICT_BUDGET)
        differ = self.solver.solve_limited(assumptions=[first, -second])
        if differ is not False:
            return False
        self.solver.conf_budget(CONFLICT_BUDGET)
        differ = self.solver.solve_limited(assumptions=[-first, second])
        return differ is False


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
def stores_inverted(cell):
    """True where the state takes the data pin inverted, with scan off."""
    values = {pin: random_signature(f"pin {pin}") for pin in cell.inputs}
    if "SE" in values:
        values["SE"] = 0
    return evaluate(cell.ff[2], values) == ~values["D"] & MASK


class Patcher:
    def __init__(self, layout, new, prover, prefix, locations, site):
        self.layout = layout
        self.new = new
        self.prover = prover
        self.prefix = prefix
        self.locations = locations
        self.site = site
        self.lines = []
        self.cells = []
        self.count = 0
        self.made = {}              # new net -> layout net
        self.cuts = {}              # new net -> literal
        self.index = defaultdict(list)
        nets = list(layout.driver) + [port for port, kind in layout.ports.items() if kind == "input"]
        for net in nets:
            if net in layout.driver and layout.cell_of(layout.driver[net][0]).clock_gate:
                continue
            self.index[layout.value(net)].append(net)
        for signature in self.index:
            self.index[signature].sort(key=self.candidate_order)
        self.proofs = 0
        self.matches = 0
        self.added = {}             # new register -> its output net in the layout

    def distance(self, name):
        x, y = self.locations.get(name, self.site)
        return abs(x - self.site[0]) + abs(y - self.site[1])

    def candidate_order(self, net):
        """Nearest driver first; hold buffers last."""
        if net not in self.layout.driver:
            return (0, 0, net)
        name, _ = self.layout.driver[net]
        return (1 if re.fullmatch(r"hold\d+", name) else 0, self.distance(name), net)

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def implement(self, net):
        """Layout net that carries the new netlist's net."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.cuts:
                continue
            if expanded or self.new.leaf(current) is not None:
                # Inputs first, so that each proof cuts at the nets already settled.
                self.settle(current)
                continue
            stack.append((current, True))
            name, _ = self.new.driver[current]
            stack.extend((input_net, False) for input_net in self.new.inputs_of(name).values()
                         if input_net not in self.cuts)
        return self.realize(net)

    def leaf_net(self, leaf, pin):
        """The layout's net of a register output, port or macro output."""
        if leaf[0] == "port":
            return leaf[1] if leaf[1] in self.layout.ports else None
        if leaf[0] == "state":
            for name in self.layout.by_register.get(leaf[1], []):
                nets = self.layout.cells[name][1].get(pin)
                if nets and self.layout.cell_of(name).ff:
                    return nets[0]
            return None
        if leaf[0] == "output":
            name, rest = leaf[1].split("/", 1)
            pin_name, bit = rest[:-1].split("[")
            nets = self.layout.cells.get(name, (None, {}))[1].get(pin_name, [])
            return nets[int(bit)] if int(bit) < len(nets) else None
        return None

    def settle(self, net):
        """Match a net whose inputs are settled, or take it as new."""
        if net in self.cuts:
            return
        new_literal = self.prover.literal(self.new, net, self.cuts)
        leaf = self.new.leaf(net)
        if leaf is not None and leaf[0] in ("port", "state", "output"):
            pin = self.new.driver[net][1] if net in self.new.driver else None
            layout_net = self.leaf_net(leaf, pin)
            if layout_net is not None:
                layout_literal = self.prover.literal(self.layout, layout_net)
                if self.prover.equal(new_literal, layout_literal):
                    self.made[net] = layout_net
                    self.cuts[net] = layout_literal
                    self.matches += 1
                    return
        for candidate in self.index.get(self.new.value(net), [])[:16]:
            self.proofs += 1
            layout_literal = self.prover.literal(self.layout, candidate)
            if self.prover.equal(new_literal, layout_literal):
                self.made[net] = candidate
                self.cuts[net] = layout_literal
                self.matches += 1
                return
        if leaf is not None and leaf[0] == "state" and leaf[1] in self.added:
            self.made[net] = self.added[leaf[1]]
            self.cuts[net] = new_literal
            return
        if leaf is not None:
            raise Patch(f"new net {net} ({leaf[0]}) has no proven match in the layout")
        self.cuts[net] = new_literal

    def realize(self, net):
        """Copy the unmatched cells above the matched nets, from the top."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.made:
                continue
            name, pin = self.new.driver[current]
            inputs = self.new.inputs_of(name)
            if not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs.values() if input_net not in self.made)
                continue
            cell = self.new.cell_of(name)
            instance = self.name("cell")
            output = self.name("net")
            self.lines.append(("cell", instance, cell.name))
            self.lines.append(("net", output))
            self.lines.append(("connect", instance, pin, output))
            for input_pin, input_net in inputs.items():
                self.lines.append(("connect", instance, input_pin, self.made[input_net]))
            self.cells.append((instance, cell.name, name))
            self.made[current] = output
        return self.made[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the layout, for places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="edit list to write")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--spares", help="pattern of the layout's spare cells, left out of the comparison")
    parser.add_argument("--prove-all", action="store_true", help="prove every register, not only those that differ")
    parser.add_argument("--changed", help="list of the changed registers to write")
    args = parser.parse_args()

    if Solver is None:
        print("eco_cones: FAIL the SAT solver (python-sat) is not installed")
        return 1
    try:
        library = read_library(args.liberty, (args.layout, args.new))
        layout = Design(args.layout, library)
        new = Design(args.new, library)
        locations = read_locations(args.layout_def)

        # Registers, macro inputs and outputs
        old_registers = layout.registers()
        new_registers = new.registers()
        spare = re.compile(args.spares) if args.spares else None
        gone = sorted(name for name in set(old_registers) - set(new_registers)
                      if not (spare and spare.match(old_registers[name])))
        if gone:
            raise Patch(f"registers {gone[:5]} of the layout are gone; the patch removes none")
        added = sorted(set(new_registers) - set(old_registers))
        # A register whose next state differs in a signature has changed.
        # Where only its data differs, a proof decides, since the data may
        # differ only while its clock gates are shut, or the signatures may
        # have missed a rare enable.
        prover = Prover()
        changed = []
        proved_same = []
        for register in sorted(set(new_registers) & set(old_registers)):
            old_next, old_data, old_enable = layout.next_state(old_registers[register])
            new_next, new_data, new_enable = new.next_state(new_registers[register])
            if old_next == new_next and old_data == new_data and not args.prove_all:
                continue
            if old_next == new_next and old_data == new_data:
                old_literal, _ = prover.next_literal(layout, old_registers[register])
                new_literal, _ = prover.next_literal(new, new_registers[register])
                verdict = prover.decide(old_literal, new_literal)
                if verdict is None:
                    raise Patch(f"the proof of register {register} is undecided")
                if verdict:
                    continue
                changed.append(register)
                continue
            if old_next == new_next:
                old_literal, old_gate = prover.next_literal(layout, old_registers[register])
                new_literal, new_gate = prover.next_literal(new, new_registers[register])
                if prover.equal(old_literal, new_literal):
                    proved_same.append(register)
                    continue
            if old_enable != new_enable:
                raise Patch(f"register {register} changes its clock gates' enable")
            changed.append(register)

        # Macro inputs and outputs stay as they are, proved with --prove-all
        def unchanged(old_net, new_net, what):
            if layout.value(old_net) != new.value(new_net):
                return False
            if not args.prove_all:
                return True
            verdict = prover.decide(prover.literal(layout, old_net), prover.literal(new, new_net))
            if verdict is None:
                raise Patch(f"the proof of {what} is undecided")
            return verdict

        old_pins = layout.macro_inputs()
        for key, net in new.macro_inputs().items():
            what = f"macro input {key[0]}/{key[1]}[{key[2]}]"
            if key not in old_pins or not unchanged(old_pins[key], net, what):
                raise Patch(f"{what} changes; the patch changes none")
        for port, kind in new.ports.items():
            if kind == "output" and not port.startswith("scan_out") and not unchanged(port, port, f"output {port}"):
                raise Patch(f"output {port} changes; the patch changes only registers")
        if not changed and not added:
            raise Patch("no register differs")

        # The patch site: the changed registers' centre
        places = [locations[old_registers[register]] for register in changed if old_registers[register] in locations]
        if not places:
            raise Patch("no changed register is placed in the layout")
        site = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))

        patcher = Patcher(layout, new, prover, args.prefix, locations, site)

        # New registers first, so that the cones can use their outputs
        clocks = []
        for register in added:
            name = new_registers[register]
            clock_net = new.net_of(name, "CLK")
            siblings = [old_registers[other] for other, other_name in new_registers.items()
                        if other in old_registers and new.cells[other_name][1].get("CLK") == [clock_net]]
            if not siblings:
                raise Patch(f"new register {register} shares its clock with no layout register")
            sibling = min(siblings, key=lambda other: (patcher.distance(other), other))
            master = layout.cells[sibling][0]
            if not (stores_inverted(layout.cell_of(sibling)) and stores_inverted(new.cell_of(name))):
                raise Patch(f"new register {register} would not store its data pin inverted")
            outputs = [pin for pin in new.cell_of(name).outputs if pin in new.cells[name][1]]
            if outputs != ["QN"]:
                raise Patch(f"new register {register} uses outputs {outputs}; the layout's flops have QN alone")
            output = patcher.name("net")
            patcher.lines.append(("register", name, master))
            patcher.lines.append(("net", output))
            patcher.lines.append(("connect", name, "QN", output))
            patcher.cells.append((name, master, name))
            patcher.added[register] = output
            clocks.append(("clock", name, sibling))
            clocks.append(("scan", name))

        moves = []
        for register in added:
            name = new_registers[register]
            source = patcher.implement(new.net_of(name, "D"))
            moves.append(("connect", name, "D", source))
        for register in changed:
            layout_name, new_name = old_registers[register], new_registers[register]
            if not (stores_inverted(layout.cell_of(layout_name)) and stores_inverted(new.cell_of(new_name))):
                raise Patch(f"register {register} does not store its data pin inverted in both netlists")
            source = patcher.implement(new.net_of(new_name, "D"))
            if source == layout.net_of(layout_name, "D"):
                raise Patch(f"register {register} differs, but its data net proves equal")
            moves.append(("move", layout_name, "D", source))
    except (OSError, Unable, Patch) as error:
        print(f"eco_cones: FAIL {error}")
        return 1

    if args.changed:
        with open(args.changed, "w") as out:
            for register in changed:
                out.write(register + "\n")

    with open(args.out, "w") as out:
        out.write(f"# Edit list written by scripts/eco_cones.py from {args.layout} and {args.new}\n")
        for line in patcher.lines + moves + clocks:
            out.write("\t".join(line) + "\n")

    print(f"FIGURE registers_added {len(added)}")
    for register in added:
        print(f"added register {register}, clocked as {[line[2] for line in clocks if line[0] == 'clock'][added.index(register)]}")
    print(f"FIGURE registers_proved_unchanged {len(proved_same)}")
    if args.prove_all:
        print(f"FIGURE registers_proved {len(set(new_registers) & set(old_registers))}")
    print(f"FIGURE registers_changed {len(changed)}")
    for register in changed:
        print(f"changed register {register}")
    print(f"FIGURE cells_new {len(patcher.cells)}")
    for instance, master, source in patcher.cells:
        print(f"new cell {instance} {master} (copied from {source})")
    print(f"FIGURE proofs {patcher.proofs}, matches {patcher.matches}")
    print(f"edit list {args.out}: {len(patcher.lines) + len(moves) + len(clocks)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
