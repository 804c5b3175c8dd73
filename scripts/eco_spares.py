#!/usr/bin/env python3
# ==========================================================================
# eco_spares.py  Map a register-field change onto spare cells
# ==========================================================================
"""Maps a change of a read-only register field onto the layout's spare
cells, for a metal-only ECO, and writes the edit list.

The field's registers (--field, the changed ones by default) load a
constant under one condition P (the decode of a register read) and their
old next state otherwise. Each register gets two cells of one group
between its old data net D and its data pin, in one of two forms:

  AOI21 form, P on A1:      old value 0 under P: AOI21 (P, t, D), then INV
                            old value 1 under P: INV on D, then AOI21 (P, not t, not D)
  OAI21 form, not P on A1:  old value 0 under P: INV on D, then OAI21 (not P, not t, not D)
                            old value 1 under P: OAI21 (not P, t, D), then INV

so that the register loads t under P and D otherwise, and a later release
changes t by moving A2 between its group's tie-low net and a constant 1,
the output of an unused NAND2 of the group, whose inputs stay tied low.
P, or its complement, is one layout net or the NOR2 (NAND2) of two,
through a spare INV where a net has the other polarity. The form whose A2
pins all stay on tie-low comes first, then the fewest cells.

Every step is proved with the SAT solver of eco_cones.py, against the
synthesized netlist of the changed RTL:
  * P: each changed register (--changed) differs from its old next state
    exactly under P, with its clock gates open;
  * the field: under P every register of the field takes a constant, and
    off P its old next state;
  * P as a cube of register literals, and the pair of layout nets whose
    AND equals it;
  * the edited layout: every register of the field has the new netlist's
    next state.
Spare cells are taken from the unused ones of the DEF (the rules of
spare_nearest.py), the nearest to each register, the gate and the INV
from one group. Exits 1 when the change does not have this form, a proof is
undecided or fails, or spare cells run out.
"""

import argparse
import re
import sys
from itertools import combinations

import def_reader
import eco_cones
import eco_layers
import spare_nearest
from eco_cones import Design, Prover, Unable, read_library

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
BUDGET = 20000


class Mapping(Exception):
    pass


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
def read_designs(args):
    import spare_cells
    library = read_library(args.liberty, (args.layout, args.new), spare_cells.masters())
    return Design(args.layout, library), Design(args.new, library), library


def field_registers(patterns, registers):
    """Register names of the field, from names with a [lo:hi] range."""
    names = []
    for pattern in patterns:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]
        else:
            names.append(pattern)
    missing = [name for name in names if name not in registers]
    if missing:
        raise Mapping("field registers %s are not in the layout" % missing[:4])
    return names


class Solver:
    """The prover's SAT calls with a budget; None when undecided."""

    def __init__(self, prover):
        self.prover = prover

    def unsat(self, *literals):
        self.prover.solver.conf_budget(BUDGET)
        result = self.prover.solver.solve_limited(assumptions=list(literals))
        if result is None:
            raise Mapping("a proof is undecided within %d conflicts" % BUDGET)
        return result is False

    def constant(self, guard, literal):
        """0 or 1 where literal is constant under guard; None otherwise."""
        if self.unsat(*guard, literal):
            return 0
        if self.unsat(*guard, -literal):
            return 1
        return None

    def xor(self, first, second):
        return self.prover.encode(("xor", [("var", "a"), ("var", "b")]), {"a": first, "b": second})

    def conjunction(self, literals):
        return self.prover.encode(("and", [("var", str(i)) for i in range(len(literals))]),
                                  {str(i): literal for i, literal in enumerate(literals)})


def data_literal(prover, design, instance):
    return prover.literal(design, design.net_of(instance, "D"))


def cone_nets(design, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.leaf(net) is not None:
            continue
        name, _ = design.driver[net]
        stack.extend(design.inputs_of(name).values())
    return seen


# --------------------------------------------------------------------------
# The condition P
# --------------------------------------------------------------------------
def find_condition(layout, new, solver, field, changed):
    """The literal of P, each field register's old and new value under P,
    and the register literals whose AND is P."""
    prover = solver.prover
    old = {register: layout.registers()[register] for register in field}
    fresh = new.registers()
    first = changed[0]
    old_literal, enable = prover.next_literal(layout, old[first])
    new_literal, new_enable = prover.next_literal(new, fresh[first])
    if enable is None or new_enable is None:
        raise Mapping("the cone of %s is too large" % first)
    guard = [enable]
    condition = solver.xor(data_literal(prover, layout, old[first]), data_literal(prover, new, fresh[first]))

    values = {}
    for register in field:
        old_data = data_literal(prover, layout, old[register])
        new_data = data_literal(prover, new, fresh[register])
        _, register_enable = prover.next_literal(layout, old[register])
        if not (solver.unsat(enable, -register_enable) and solver.unsat(register_enable, -enable)):
            raise Mapping("%s has clock gates other than %s's" % (register, first))
        old_value = solver.constant(guard + [condition], old_data)
        new_value = solver.constant(guard + [condition], new_data)
        if old_value is None or new_value is None:
            raise Mapping("%s does not take a constant under the changed condition" % register)
        if not solver.unsat(*guard, -condition, solver.xor(old_data, new_data)):
            raise Mapping("%s changes outside the condition of %s" % (register, first))
        if (old_value != new_value) != (register in changed):
            raise Mapping("%s is listed as %s, but the proof disagrees" %
                          (register, "changed" if register in changed else "unchanged"))
        values[register] = (old_value, new_value)

    # P as a cube of the registers in its support
    support = sorted({leaf for net in cone_nets(layout, [layout.net_of(old[first], "D")])
                      for leaf in [layout.leaf(net)] if leaf and leaf[0] == "state"}, key=lambda leaf: leaf[1])
    literals = []
    for leaf in support:
        instance = layout.registers()[leaf[1]]
        value = -prover.literal(layout, layout.net_of(instance, "QN"))
        implied = solver.constant(guard + [condition], value)
        if implied is not None:
            literals.append((leaf[1], implied, value if implied else -value))
    cube = solver.conjunction([literal for _, _, literal in literals])
    if not (solver.unsat(*guard, condition, -cube) and solver.unsat(*guard, -condition, cube)):
        raise Mapping("the changed condition is not a decode of register values")
    return guard, condition, values, literals, old


def find_nets(layout, solver, guard, condition, literals, field_instances):
    """Layout nets whose AND is P: (net, polarity) pairs, polarity -1 where
    the net carries the complement."""
    prover = solver.prover
    candidates = cone_nets(layout, [layout.net_of(instance, "D") for instance in field_instances])
    covers = []
    for net in sorted(candidates):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            continue
        literal = prover.literal(layout, net)
        if literal is None:
            continue
        for polarity in (1, -1):
            if solver.unsat(*guard, condition, -polarity * literal):
                implied = frozenset(name for name, _, value in literals
                                    if solver.unsat(*guard, polarity * literal, -value))
                covers.append((net, polarity, implied))
    whole = frozenset(name for name, _, _ in literals)
    singles = [(net, polarity) for net, polarity, implied in covers if implied == whole]
    pairs = [((a, pa), (b, pb)) for (a, pa, ia), (b, pb, ib) in combinations(covers, 2) if ia | ib == whole]
    return singles, pairs


# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
def routing_layers(path):
    """Metal layers of each net's regular wiring in a DEF."""
    try:
        nets, _ = eco_layers.read(path)
    except ValueError as error:
        raise Mapping(str(error))
    return {name: set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", " ".join(entry))) for name, entry in nets.items()}


class Spares:
    def __init__(self, def_path, lefs):
        self.macros = def_reader.read_lef(lefs)
        self.design = def_reader.Design(def_path)
        self.dbu = self.design.dbu
        self.free = {}
        for name in self.design.components:
            match = SPARE_NAME.match(name)
            if not match:
                continue
            group, cell = int(match.group(1)), match.group(2)
            if spare_nearest.unused(self.design, self.macros, name, group, cell):
                self.free[name] = (group, cell, self.design.components[name][0], self.design.centre(self.macros, name))
        if not self.free:
            raise Mapping("no unused spare cell in %s" % def_path)

    def place(self, instance):
        name = spare_nearest.def_name(instance, self.design.components)
        centre = self.design.centre(self.macros, name)
        if centre is None:
            raise Mapping("%s is not placed in the DEF" % instance)
        return centre

    def driver_place(self, net):
        drivers = self.design.drivers(self.macros, spare_nearest.def_name(net, self.design.nets))
        if not drivers or drivers[0][0] == "PIN":
            raise Mapping("net %s has no cell driver in the DEF" % net)
        return self.design.centre(self.macros, drivers[0][0])

    def distance(self, first, second):
        return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / self.dbu

    def take(self, name):
        del self.free[name]

    def of(self, master_prefix, group=None):
        return [(name, item) for name, item in self.free.items()
                if item[2].startswith(master_prefix) and (group is None or item[0] == group)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--changed", required=True, help="changed registers, from eco_cones.py --changed")
    parser.add_argument("--field", nargs="+", help="registers of the field, such as u_regs.x[16:23]; the changed ones by default")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the kit")
    parser.add_argument("--prefix", default="eco", help="prefix of new net names")
    parser.add_argument("--layers", required=True, nargs="+", help="metal layers that the changed nets may use")
    parser.add_argument("--out", required=True, help="edit list to write")
    parser.add_argument("--report", required=True, help="table of the spare cells used")
    args = parser.parse_args()

    if eco_cones.Solver is None:
        print("eco_spares: FAIL the SAT solver (python-sat) is not installed")
        return 1
    try:
        layout, new, library = read_designs(args)
        registers = layout.registers()
        with open(args.changed) as handle:
            changed = [line.strip() for line in handle if line.strip()]
        field = field_registers(args.field or changed, registers)
        if not changed:
            raise Mapping("no changed register in %s" % args.changed)
        outside = sorted(set(changed) - set(field))
        if outside:
            raise Mapping("changed registers %s lie outside the field" % outside[:4])

        solver = Solver(Prover())
        guard, condition, values, literals, instances = find_condition(layout, new, solver, field, changed)
        print("eco_spares: P is the AND of %d register literals: %s" %
              (len(literals), " ".join("%s=%d" % (name, value) for name, value, _ in literals)))
        singles, pairs = find_nets(layout, solver, guard, condition, literals, list(instances.values()))
        print("eco_spares: %d layout nets equal P alone, %d pairs of nets have P as their AND" % (len(singles), len(pairs)))

        spares = Spares(args.layout_def, args.lef)
        flops = {register: spares.place(instances[register]) for register in field}
        centre = (sum(x for x, _ in flops.values()) / len(flops), sum(y for _, y in flops.values()) / len(flops))
        lines = []
        used = []

        def net(name):
            lines.append(("net", name))
            return name

        def move(instance, pin, net_name):
            lines.append(("move", instance, pin, net_name))

        def use(name, role, target):
            group, cell, master, place = spares.free[name]
            spares.take(name)
            used.append((name, master, role, spares.distance(place, target)))
            return name, group

        # The gate of P: a pair of nets whose old wiring lies on the allowed
        # layers, since rerouting a net removes its old shapes; the fewest
        # cells, then the nearest drivers.
        routed = routing_layers(args.layout_def)
        allowed = set(args.layers)

        def on_allowed(net):
            return routed.get(spare_nearest.def_name(net, spares.design.nets), set()) <= allowed

        for register in field:
            data = layout.net_of(instances[register], "D")
            if not on_allowed(data):
                raise Mapping("the data net %s of %s is routed on %s, beyond the allowed layers" %
                              (data, register, sorted(routed[data] - allowed)))
        # Each form of the registers' cells ties A2 of some of them high,
        # and a constant 1 takes a spare NAND2 of the group: the form whose
        # A2 pins all stay on the tie-low nets comes first.
        def tie_value(form, register):
            old_value, new_value = values[register]
            if form == "nor":
                return new_value if old_value == 0 else 1 - new_value
            return 1 - new_value if old_value == 0 else new_value

        options = []
        for inputs in [[single] for single in singles] + [list(pair) for pair in pairs]:
            if not all(on_allowed(net_name) for net_name, _ in inputs):
                continue
            distance = sum(spares.distance(spares.driver_place(net_name), centre) for net_name, _ in inputs)
            for form, wanted in (("nor", 1 if len(inputs) == 1 else -1), ("nand", -1 if len(inputs) == 1 else 1)):
                inverters = sum(1 for _, polarity in inputs if polarity != wanted)
                cells = inverters + (len(inputs) == 2)
                high = sum(tie_value(form, register) for register in field)
                options.append((high, cells, distance, form, inputs))
        if not options:
            raise Mapping("no net or pair of nets that carries P is routed on the allowed layers alone")
        _, _, _, form, chosen = min(options, key=lambda option: option[:3])
        points = [spares.driver_place(net_name) for net_name, _ in chosen] + [centre]

        def nearest(prefix):
            candidates = spares.of(prefix)
            if not candidates:
                raise Mapping("no unused %s" % prefix)
            return min(candidates, key=lambda item: sum(spares.distance(item[1][3], point) for point in points))[0]

        # P for the AOI21 form, its complement for the OAI21 form, from
        # inputs of the gate's polarity: negative for a NOR2, positive for
        # a NAND2, through a spare INV where a net has the other one
        select = args.prefix + "_select"
        wanted = -1 if form == "nor" else 1
        if len(chosen) == 1:
            wanted = -wanted
        inputs = []
        for index, (net_name, polarity) in enumerate(chosen):
            if polarity != wanted:
                inverter = nearest("INVx1")
                use(inverter, "complement of %s" % net_name, centre)
                complement = net("%s_select_in%s" % (args.prefix, "" if len(chosen) == 1 else index))
                move(inverter, "A", net_name)
                move(inverter, "Y", complement)
                net_name = complement
            inputs.append(net_name)
        if len(inputs) == 1:
            select = inputs[0]
        else:
            master = "NOR2" if form == "nor" else "NAND2"
            gate = nearest(master)
            use(gate, "%s = %s of %s and %s" % ("P" if form == "nor" else "not P", master, inputs[0], inputs[1]),
                centre)
            net(select)
            move(gate, "Y", select)
            move(gate, "A", inputs[0])
            move(gate, "B", inputs[1])
        gate_master = "AOI21" if form == "nor" else "OAI21"
        print("eco_spares: P from %s; the field takes %s and INV" %
              (" and ".join("%s%s" % ("" if polarity == 1 else "not ", net_name) for net_name, polarity in chosen),
               gate_master))

        # Each register: AOI21 (or OAI21) and INV from one group, the nearest
        tie_high = {}
        report = []

        # Nearest pairs first over every register, so that no register is
        # left the far groups by the order of the field.
        assignment = {}
        while len(assignment) < len(field):
            choices = []
            for register in field:
                if register in assignment:
                    continue
                for aoi, item in spares.of(gate_master):
                    inverters = spares.of("INVx1", item[0])
                    if inverters:
                        choices.append((spares.distance(item[3], flops[register]), register, aoi, inverters[0][0], item[0]))
            if not choices:
                raise Mapping("no group has an unused AOI21 and INV for every register of the field")
            _, register, aoi, inverter, group = min(choices)
            assignment[register] = (aoi, inverter, group)
            use(aoi, "%s, %s" % (register, gate_master), flops[register])
            use(inverter, "%s, INV" % register, flops[register])

        for register in field:
            old_value, new_value = values[register]
            flop = instances[register]
            data = layout.net_of(flop, "D")
            aoi, inverter, group = assignment[register]
            bit = re.sub(r"\W+", "_", register.split(".")[-1]).strip("_")
            inner = net("%s_%s_n" % (args.prefix, bit))
            outer = net("%s_%s_d" % (args.prefix, bit))
            # The form of the register's two cells, and the tie of A2
            if form == "nor":
                tie_value = new_value if old_value == 0 else 1 - new_value
                gate_first = old_value == 0
            else:
                tie_value = 1 - new_value if old_value == 0 else new_value
                gate_first = old_value == 1
            # A constant 1 comes from an unused NAND2 of the group, whose
            # inputs stay tied low. Release 1.3's netlist holds each TIEHI
            # with no connection at all, so wiring one in reads as an
            # added cell.
            if tie_value:
                if group not in tie_high:
                    constants = spares.of("NAND2", group)
                    if not constants:
                        raise Mapping("group %d has no unused NAND2 for a constant 1" % group)
                    use(constants[0][0], "constant 1 for group %d" % group, flops[register])
                    tie_high[group] = net("spare_%02d_high" % group)
                    move(constants[0][0], "Y", tie_high[group])
                move(aoi, "A2", tie_high[group])
            move(aoi, "A1", select)
            if gate_first:
                move(aoi, "B", data)
                move(aoi, "Y", inner)
                move(inverter, "A", inner)
                move(inverter, "Y", outer)
            else:
                move(inverter, "A", data)
                move(inverter, "Y", inner)
                move(aoi, "B", inner)
                move(aoi, "Y", outer)
            move(flop, "D", outer)
            report.append((register, old_value, new_value, aoi, inverter, "high" if tie_value else "low"))

        # Proof of the edited layout
        edited = apply_edits(layout, lines, library)
        check = Prover()
        fresh = new.registers()
        for register in field:
            first, _ = check.next_literal(edited, instances[register])
            second, _ = check.next_literal(new, fresh[register])
            verdict = check.decide(first, second)
            if verdict is not True:
                raise Mapping("the edited layout's %s %s the new netlist's" %
                              (register, "differs from" if verdict is False else "is undecided against"))
    except (OSError, Unable, Mapping, def_reader.DefError, eco_cones.Patch) as error:
        print("eco_spares: FAIL %s" % error)
        return 1

    with open(args.out, "w") as out:
        out.write("# Edit list written by scripts/eco_spares.py from %s and %s\n" % (args.layout, args.new))
        for line in lines:
            out.write("\t".join(line) + "\n")
    with open(args.report, "w") as out:
        out.write("spare\tmaster\trole\tdistance_um\n")
        for name, master, role, distance in used:
            out.write("%s\t%s\t%s\t%.2f\n" % (name, master, role, distance))

    print("FIGURE spare_cells_used %d" % len(used))
    print("FIGURE nets_new %d" % sum(1 for line in lines if line[0] == "net"))
    print("FIGURE pins_moved %d" % sum(1 for line in lines if line[0] == "move"))
    for register, old_value, new_value, aoi, inverter, tie in report:
        print("register %s: %d under P, now %d; %s and %s, A2 on tie-%s" % (register, old_value, new_value, aoi, inverter, tie))
    for name, master, role, distance in used:
        print("spare %s %s %.2f um: %s" % (name, master, distance, role))
    print("eco_spares: every register of the field proved against %s" % args.new)
    print("edit list %s: %d lines" % (args.out, len(lines)))
    return 0


def apply_edits(layout, lines, library):
    """A copy of the layout netlist with the edit list applied."""
    cells = {name: (master, {pin: list(nets) for pin, nets in pins.items()}) for name, (master, pins) in layout.cells.items()}
    for line in lines:
        if line[0] != "move":
            continue
        _, instance, pin, net = line
        if instance not in cells:
            raise Mapping("the edit names no instance %s" % instance)
        cells[instance][1][pin] = [net]
    edited = Design.__new__(Design)
    edited.path = layout.path + " (edited)"
    edited.cells = cells
    edited.ports = layout.ports
    edited.assigns = layout.assigns
    edited.library = library
    edited.driver = {}
    edited.bit = {}
    edited.signature = {}
    for name, (master, pins) in cells.items():
        cell = library[master]
        for pin, nets in pins.items():
            if pin in cell.outputs:
                for index, net in enumerate(nets):
                    edited.driver[net] = (name, pin)
                    edited.bit[net] = index
    return edited


if __name__ == "__main__":
    sys.exit(main())
