#!/usr/bin/env python3
# ==========================================================================
# spare_bad_defs.py  Bad copies of a placed DEF for the spare check
# ==========================================================================
"""Usage: spare_bad_defs.py PLACED_DEF OUT_DIR

Writes one DEF per fault into OUT_DIR and prints what each one changes.
"""

import argparse
import os
import re
import sys

MOVED = "spare_20_inv1"
REMOVED = "spare_30_xor"
RESIZED = ("spare_40_buf", "BUFx4_ASAP7_75t_L")
LOADED_OUTPUT = ("spare_10_nand0", "Y")
TIED_INPUT = ("spare_11_xor", "B")
GATED_FLOP = "spare_12_flop0"
SPARE_GATE = "spare_12_clkgate"
SPARE_TIE = "( spare_12_tielo L )"
LEAF_GATE_OUTPUT = "( clockgate$_11 GCLK )"
HUB_DRIVER = "( core_clk_trunk_hub Y )"
REACH_GROUP = 45
KEEPOUT_GROUP = 50
TRUNK_X = 98500
AREA_GROUPS = range(25)
SITE = 54


class Copy:
    def __init__(self, lines):
        self.lines = list(lines)

    def section(self, key):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(key + " "))
        end = self.lines.index("END %s\n" % key, start)
        return start, end

    def component(self, name):
        start, end = self.section("COMPONENTS")
        prefix = "    - %s " % name
        return next(i for i in range(start, end) if self.lines[i].startswith(prefix))

    def recount(self, key, change):
        start, _ = self.section(key)
        count = int(self.lines[start].split()[1]) + change
        self.lines[start] = "%s %d ;\n" % (key, count)

    def move(self, name, dx):
        index = self.component(name)
        self.lines[index] = re.sub(r"\( (-?\d+) ", lambda m: "( %d " % (int(m.group(1)) + dx), self.lines[index], 1)

    def remove(self, names):
        indices = sorted((self.component(name) for name in names), reverse=True)
        for index in indices:
            del self.lines[index]
        self.recount("COMPONENTS", -len(indices))
        pattern = re.compile(r" ?\( (?:%s) \S+ \)" % "|".join(re.escape(name) for name in names))
        start, end = self.section("NETS")
        for index in range(start, end):
            if "spare_" in self.lines[index]:
                self.lines[index] = pattern.sub("", self.lines[index])

    def disconnect(self, instance, pin):
        token = "( %s %s )" % (instance, pin)
        start, end = self.section("NETS")
        index = next(i for i in range(start, end) if token in self.lines[i])
        self.lines[index] = self.lines[index].replace(" " + token, "").replace(token, "")

    def move_pin(self, instance, pin, anchor):
        """Takes a pin off its net and puts it on the net whose line holds anchor."""
        self.disconnect(instance, pin)
        self.connect_after(anchor, instance, pin)

    def connect_after(self, anchor, instance, pin):
        """Adds a connection to the net statement whose line holds anchor."""
        start, end = self.section("NETS")
        index = next(i for i in range(start, end) if anchor in self.lines[i])
        added = "%s ( %s %s )%s" % (anchor.rstrip(), instance, pin, " " if anchor.endswith(" ") else "")
        self.lines[index] = self.lines[index].replace(anchor, added, 1)

    def add_net(self, text):
        _, end = self.section("NETS")
        self.lines.insert(end, "    %s\n" % text)
        self.recount("NETS", 1)


def group_cells(copy, group):
    start, end = copy.section("COMPONENTS")
    prefix = "    - spare_%02d_" % group
    return [copy.lines[i].split()[1] for i in range(start, end) if copy.lines[i].startswith(prefix)]


def logic_load(copy):
    """First logic net with an A-pin load, as (net line index, instance)."""
    start, end = copy.section("NETS")
    for index in range(start + 1, end):
        match = re.match(r"    - (_\d+_) .*?\( (_\d+_) A \)", copy.lines[index])
        if match:
            return match.group(1), match.group(2)
    raise ValueError("no logic net with an A-pin load")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    original = open(args.placed).readlines()
    os.makedirs(args.out_dir, exist_ok=True)
    made = []

    def write(name, copy, what):
        path = os.path.join(args.out_dir, name + ".def")
        with open(path, "w") as handle:
            handle.writelines(copy.lines)
        made.append((path, what))

    # Placement faults
    copy = Copy(original)
    copy.move(MOVED, 20 * SITE)
    write("a_moved", copy, "%s moved 20 sites east" % MOVED)

    copy = Copy(original)
    copy.remove([REMOVED])
    write("b_removed", copy, "%s and its connections removed" % REMOVED)

    copy = Copy(original)
    index = copy.component(RESIZED[0])
    copy.lines[index] = re.sub(r" BUFx2_ASAP7_75t_L ", " %s " % RESIZED[1], copy.lines[index])
    write("c_resized", copy, "%s resized to %s" % RESIZED)

    # Connection faults
    copy = Copy(original)
    net, load = logic_load(copy)
    copy.disconnect(load, "A")
    copy.add_net("- %s_fix ( %s %s ) ( %s A ) + USE SIGNAL ;" % (LOADED_OUTPUT[0], LOADED_OUTPUT[0],
                                                               LOADED_OUTPUT[1], load))
    write("d_output_loaded", copy, "%s/%s drives %s/A, taken from net %s" % (LOADED_OUTPUT + (load, net)))

    copy = Copy(original)
    copy.move_pin(*TIED_INPUT, "- %s " % net)
    write("e_tie_input_moved", copy, "%s/%s moved from its tie net to net %s" % (TIED_INPUT + (net,)))

    copy = Copy(original)
    copy.move_pin(GATED_FLOP, "CLK", LEAF_GATE_OUTPUT)
    write("f_leaf_gate_clock", copy, "%s/CLK moved to the net of the leaf gate clockgate$_11/GCLK" % GATED_FLOP)

    copy = Copy(original)
    copy.move_pin(GATED_FLOP, "CLK", "( %s CLK )" % SPARE_GATE)
    write("l_regional_clock", copy, "%s/CLK moved ahead of its clock gate, onto the net of %s/CLK" % (
        GATED_FLOP, SPARE_GATE))

    copy = Copy(original)
    copy.move_pin(SPARE_GATE, "SE", SPARE_TIE)
    write("m_gate_test_tied", copy, "%s/SE moved from test_mode to its group's tie net" % SPARE_GATE)

    copy = Copy(original)
    copy.move_pin(SPARE_GATE, "ENA", SPARE_TIE)
    write("p_gate_enable_tied", copy, "%s/ENA moved from the core reset to its group's tie net" % SPARE_GATE)

    copy = Copy(original)
    copy.move_pin(SPARE_GATE, "SE", "( %s SE )" % GATED_FLOP)
    write("n_gate_scan_enable", copy, "%s/SE moved from test_mode to the net of %s/SE (scan_en)" % (
        SPARE_GATE, GATED_FLOP))

    copy = Copy(original)
    net, load = logic_load(copy)
    copy.move_pin(load, "A", "( %s GCLK )" % SPARE_GATE)
    write("o_gate_extra_load", copy, "%s/A moved from net %s onto the net of %s/GCLK" % (load, net, SPARE_GATE))

    # The hub net exists once the tree is built.
    if any(HUB_DRIVER in line for line in original):
        copy = Copy(original)
        copy.move_pin(GATED_FLOP, "CLK", HUB_DRIVER)
        write("f_hub_clock", copy, "%s/CLK moved to core_clk_hub, ahead of the ungated branch" % GATED_FLOP)

    # Group faults
    copy = Copy(original)
    copy.remove(group_cells(copy, REACH_GROUP))
    write("g_group_removed", copy, "group %d's cells and their connections removed" % REACH_GROUP)

    copy = Copy(original)
    cells = group_cells(copy, KEEPOUT_GROUP)
    left = min(int(copy.lines[copy.component(name)].split("( ")[1].split()[0]) for name in cells)
    shift = (TRUNK_X - left) // SITE * SITE
    for name in cells:
        copy.move(name, shift)
    write("i_group_in_corridor", copy, "group %d moved %+.3f um in x, into the trunk corridor" % (KEEPOUT_GROUP,
                                                                                              shift / 1000))

    copy = Copy(original)
    copy.remove([name for group in AREA_GROUPS for name in group_cells(copy, group)])
    write("j_groups_removed", copy, "groups %d to %d removed" % (AREA_GROUPS[0], AREA_GROUPS[-1]))

    # Syntax fault
    copy = Copy(original)
    index = copy.component("spare_03_buf")
    copy.lines[index] = re.sub(r"\( (-?\d+) (-?\d+) \)", r"( \1 )", copy.lines[index])
    write("h_unparsable", copy, "line %d (spare_03_buf) lost its y coordinate" % (index + 1))

    for path, what in made:
        print("%-40s %s" % (path, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
