#!/usr/bin/env python3
# ==========================================================================
# handoff_check.py  Time the hand-off views afresh against sign-off
# ==========================================================================
"""Usage: handoff_check.py HANDOFF_DIR --signoff SIGNOFF_DIR --work DIR [--threads N] [--corners SS TT FF]

Exits 0 when every check passes, 1 when one fails or cannot run.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

# --------------------------------------------------------------------------
# Tolerances
# --------------------------------------------------------------------------
# Worst slack of the netlist session against the sign-off run, in ps.
SLACK_TOLERANCE = 1.0

# Worst output slack against the sign-off run, in ps. The hand-off session
# picks each reference register afresh, and may pick a neighbour of the
# sign-off run's a few ps away.
OUTPUT_TOLERANCE = 2.0

# Port slack of the Liberty model against the netlist, in ps. The model
# may be pessimistic by more than it may be optimistic.
MODEL_OPTIMISM = 3.0
MODEL_PESSIMISM = 15.0

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
RESET_PORTS = ["core_rst_n", "axi_rst_n", "ts_rst_n", "syn_rst_n"]
SCAN_PORTS = ["scan_in[%d]" % chain for chain in range(16)] + ["scan_out[%d]" % chain for chain in range(16)]

# Test controls, which every mode holds by case analysis
MODE_PORTS = ["scan_en", "test_mode"]

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
MACROS = ["fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64"]
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sta.tcl")

VIEWS = ["pte.odb", "pte.def", "pte.gds", "pte.lef", "pte.v", "pte.spef", "pins.csv"] \
    + ["pte_%s_%s.%s" % (mode, corner, kind) for kind in ("lib", "sdc") for mode in MODES for corner in CORNERS]

# Anything that needs the block's own session or the sign-off procedures
SESSION_ONLY = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_tree_built|-reference_pin", re.M)


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
def libraries(corner, work):
    """Cells first, then the macros. The ICG clock arcs lose their 'when',
    under which the timer passes no rising edge where ENA or SE is held at
    1 and leaves the gated registers of shift mode untimed."""
    found = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found += [path for path in sorted(glob.glob(os.path.join(
                KIT, "asap7sc7p5t_%s_%sVT_%s_nldm_2*.lib.gz" % (group, vt, corner)))) if "250407" not in path]
        source = os.path.join(KIT, "asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib" % (vt, corner))
        target = os.path.join(work, "liberty", os.path.basename(source))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        text = open(source).read()
        text, count = re.subn(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$', r"\1", text, flags=re.M)
        if count == 0:
            raise CheckError("%s has no ICG clock arc to free" % source)
        with open(target, "w") as handle:
            handle.write(text)
        found.append(target)
    found += [os.path.join(KIT, "%s.lib" % macro) for macro in MACROS]
    for path in found:
        if not os.path.exists(path):
            raise CheckError("library %s not found" % path)
    return found


def wrapper(netlist, path):
    """A top module of the same ports round one instance of the model."""
    text = open(netlist).read()
    header = re.search(r"^module pte\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w*\s+\S+\s*\()", text, re.S | re.M)
    if not header:
        raise CheckError("no module pte in %s" % netlist)
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
    lines = ["module pte_model (%s);" % ", ".join(name for _, _, name in ports)]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in ports]
    lines.append("  pte u_pte (%s);" % ", ".join(".%s(%s)" % (name, name) for _, _, name in ports))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
def timer():
    for name in ("sta", "openroad"):
        path = shutil.which(name)
        if path:
            return path
    raise CheckError("neither sta nor openroad is installed")


def session(label, work, threads, **settings):
    out = os.path.join(work, label + ".tsv")
    log = os.path.join(work, label + ".log")
    environment = dict(os.environ, CHECK_OUT=out, **{"CHECK_" + key.upper(): value for key, value in settings.items()})
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        status = subprocess.call([timer(), "-no_init", "-no_splash", "-threads", str(threads), "-exit", SESSION],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    records = [line.rstrip("\n").split("\t") for line in open(out)] if os.path.exists(out) else []
    if status != 0 or not records or records[-1] != ["end"]:
        raise CheckError("session %s stopped (exit %d), see %s" % (label, status, log))

    figures = {"worst": {}, "unconstrained": [], "ports": {}}
    for record in records:
        if record[0] == "worst":
            figures["worst"][record[1]] = float(record[2])
        elif record[0] == "unconstrained":
            figures["unconstrained"].append(record[1])
        elif record[0] == "endpoints":
            figures["listed"] = int(record[1])
        elif record[0] == "port":
            name, direction, pins, late, early = record[1:]
            figures["ports"][name] = (direction, int(pins), value(late), value(early))
    return figures


def value(text):
    return None if text in ("INF", "-INF", "") else float(text)


def budget_ports(sdc):
    return set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]\s*$", open(sdc).read(), re.M))


def named_ports(sdc, command):
    """Ports that the lines of one SDC command name."""
    found = set()
    for line in re.findall(r"^%s .*$" % command, open(sdc).read(), re.M):
        found.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    return found


# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------
def model_arcs(path, library):
    """Arcs of each port of the model's cell pte, as (other pin, type)
    pairs. An arc counts for both of its pins, and the clock tree and pulse
    width arcs of a clock pin, which name no other pin, for the clock."""
    text = open(path).read()
    if not re.search(r"^library \(%s\) \{" % re.escape(library), text, re.M):
        raise CheckError("%s is not the library %s" % (path, library))
    cell = text.find('\n  cell ("pte") {')
    if cell < 0:
        raise CheckError("%s has no cell pte" % path)
    arcs = {}
    groups = re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text[cell:], re.S | re.M)
    if not groups:
        raise CheckError("%s has no pins" % path)
    for pin, body in groups:
        arcs.setdefault(pin, set())
        for timing in re.findall(r"^      timing\(\) \{\n(.*?)^      \}$", body, re.S | re.M):
            kind = re.search(r"^\s*timing_type : (\w+);", timing, re.M)
            kind = kind.group(1) if kind else "combinational"
            related = re.search(r'^\s*related_pin : "([^"]+)";', timing, re.M)
            if not related:
                if kind in ("combinational", "setup_rising", "hold_rising", "rising_edge"):
                    raise CheckError("%s: a %s arc of pin %s has no related pin" % (path, kind, pin))
                arcs[pin].add((None, kind))
                continue
            arcs[pin].add((related.group(1), kind))
            arcs.setdefault(related.group(1), set()).add((pin, kind))
    return arcs


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the sign-off figures in %s: %s" % (path, error))
    try:
        items = {item["name"]: item["text"] for item in json.load(open(path))["checks"]["slack"]["items"]}
    except (KeyError, TypeError) as error:
        raise CheckError("cannot read the sign-off slack items in %s: %s" % (path, error))
    wanted = {}
    for mode in MODES:
        for corner in CORNERS:
            for side, word in (("max", "setup"), ("min", "hold")):
                key = "%s_slack_%s_%s_ns" % (word, mode, corner)
                if key not in figures:
                    raise CheckError("%s has no figure %s" % (path, key))
                wanted[(mode, corner, side)] = 1000.0 * figures[key]
                key = "output_%s/%s/%s" % (word, mode, corner)
                match = re.match(r"(-?[0-9.]+) ns", items.get(key, ""))
                if not match:
                    raise CheckError("%s has no slack item %s" % (path, key))
                wanted[(mode, corner, "output_" + side)] = 1000.0 * float(match.group(1))
    return wanted


def worst_output(figures, index):
    slacks = [(slack[index], name) for name, slack in figures["ports"].items()
              if slack[0] == "output" and slack[1] > 1 and slack[index] is not None]
    if not slacks:
        raise CheckError("no output port is timed")
    return min(slacks)


def compare_model(netlist, model, ports):
    """Differences model minus netlist of each port's setup and hold slack,
    and the ports that only one of the two times."""
    differences, missing = [], []
    for name in sorted(ports):
        direction, pins, late, early = netlist["ports"][name]
        if pins <= 1:
            continue
        _, _, model_late, model_early = model["ports"].get(name, (None, 0, None, None))
        for side, mine, theirs in (("setup", late, model_late), ("hold", early, model_early)):
            if mine is None and theirs is None:
                continue
            if mine is None or theirs is None:
                missing.append("%s %s" % (name, side))
                continue
            differences.append((theirs - mine, name, side))
    return differences, missing


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    args = parser.parse_args(argv[1:])

    failures = []
    rows = []
    models = []
    try:
        os.makedirs(args.work, exist_ok=True)
        missing = [view for view in VIEWS if not os.path.exists(os.path.join(args.handoff, view))]
        if missing:
            raise CheckError("hand-off views missing: %s" % " ".join(missing))
        for mode in MODES:
            for corner in CORNERS:
                name = "pte_%s_%s.sdc" % (mode, corner)
                found = SESSION_ONLY.search(open(os.path.join(args.handoff, name)).read())
                if found:
                    failures.append("%s does not stand alone: %s" % (name, found.group(0).strip()))
        signoff = signoff_figures(args.signoff)
        netlist = os.path.join(args.handoff, "pte.v")
        spef = os.path.join(args.handoff, "pte.spef")
        top = os.path.join(args.work, "pte_model.v")
        print("model wrapper: %d ports" % wrapper(netlist, top))
        print("timer: %s" % timer())

        for corner in args.corners:
            libs = libraries(corner, args.work)
            flat = {}
            for mode in MODES:
                sdc = os.path.join(args.handoff, "pte_%s_%s.sdc" % (mode, corner))
                label = "netlist_%s_%s" % (mode, corner)
                flat[mode] = session(label, args.work, args.threads, libs=" ".join(libs), netlist=netlist,
                                     top="pte", spef=spef, sdc=sdc)
                for side, word, index in (("max", "setup", 2), ("min", "hold", 3)):
                    mine = flat[mode]["worst"][side]
                    theirs = signoff[(mode, corner, side)]
                    rows.append((mode, corner, word, theirs, mine, mine - theirs))
                    if abs(mine - theirs) > SLACK_TOLERANCE:
                        failures.append("%s %s %s: worst slack %.3f ps, sign-off %.3f ps"
                                        % (mode, corner, word, mine, theirs))
                    mine, port = worst_output(flat[mode], index)
                    theirs = signoff[(mode, corner, "output_" + side)]
                    rows.append((mode, corner, "output " + word, theirs, mine, mine - theirs))
                    if abs(mine - theirs) > OUTPUT_TOLERANCE:
                        failures.append("%s %s output %s: worst slack %.3f ps at %s, sign-off %.3f ps"
                                        % (mode, corner, word, mine, port, theirs))
                unconstrained = flat[mode]["unconstrained"]
                if unconstrained:
                    failures.append("%s %s: %d unconstrained endpoints, such as %s"
                                    % (mode, corner, len(unconstrained), " ".join(unconstrained[:3])))
                print("%-5s %s: %d endpoints without a clocked check, %d of them unconstrained"
                      % (mode, corner, flat[mode]["listed"], len(flat[mode]["unconstrained"])))

            # Each mode's model is timed with that mode's hand-off SDC. Its
            # derates reach the clock-to-output arcs, as they would at the
            # top, and the checks carry the block's own.
            for mode in MODES:
                label = "%s %s" % (mode, corner)
                sdc = os.path.join(args.handoff, "pte_%s_%s.sdc" % (mode, corner))
                library = "pte_%s_%s" % (mode, corner)
                lib = os.path.join(args.handoff, library + ".lib")
                budget = budget_ports(sdc)
                bounded = named_ports(sdc, "set_max_delay")
                held = named_ports(sdc, "set_case_analysis")
                arcs = model_arcs(lib, library)
                for port in RESET_PORTS + SCAN_PORTS:
                    if port not in budget | bounded:
                        failures.append("%s: %s has neither a budget nor a bound in %s" % (label, port, sdc))
                    if not arcs.get(port):
                        failures.append("model %s: %s has no arc" % (label, port))
                for port in MODE_PORTS:
                    if port not in held:
                        failures.append("%s: %s is not held by case analysis in %s" % (label, port, sdc))
                    if arcs.get(port):
                        failures.append("model %s: %s, which the mode holds, has %d arcs"
                                        % (label, port, len(arcs[port])))

                model = session("model_%s_%s" % (mode, corner), args.work, args.threads,
                                libs=" ".join(libs + [lib]), netlist=top, top="pte_model", spef="", sdc=sdc)
                compared = budget | bounded
                differences, absent = compare_model(flat[mode], model, compared)
                others = sorted(name for name, port in flat[mode]["ports"].items()
                                if name not in compared and port[1] > 1)
                print("model %s: %d used ports without a budget or a bound left out (%s)"
                      % (label, len(others), " ".join(others)))
                if not differences:
                    raise CheckError("no port of %s is timed through the model" % sdc)
                low, high = min(differences), max(differences)
                print("model %s: %d port slacks, model minus netlist %+.2f ps (%s %s) to %+.2f ps (%s %s)"
                      % (label, len(differences), low[0], low[1], low[2], high[0], high[1], high[2]))
                pins = [item for item in differences if item[1] in RESET_PORTS + SCAN_PORTS]
                if pins:
                    pin_low, pin_high = min(pins), max(pins)
                    print("model %s: %d reset and scan port slacks, model minus netlist %+.2f ps (%s %s) "
                          "to %+.2f ps (%s %s)" % (label, len(pins), pin_low[0], pin_low[1], pin_low[2],
                                                   pin_high[0], pin_high[1], pin_high[2]))
                    models.append((mode, corner, len(differences), low[0], high[0],
                                   len(pins), pin_low[0], pin_high[0]))
                else:
                    failures.append("model %s: no reset or scan port is timed" % label)
                for difference, name, side in differences:
                    if difference > MODEL_OPTIMISM or difference < -MODEL_PESSIMISM:
                        failures.append("model %s: %s %s slack %+.2f ps off the netlist's"
                                        % (label, name, side, difference))
                for item in absent:
                    failures.append("model %s: %s is timed in one session only" % (label, item))
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append("the check could not run: %s" % error)

    if rows:
        print("%-5s  %-6s  %-12s  %12s  %12s  %8s" % ("mode", "corner", "check", "sign-off ps", "hand-off ps", "diff"))
        for mode, corner, word, theirs, mine, difference in rows:
            print("%-5s  %-6s  %-12s  %12.3f  %12.3f  %+8.3f" % (mode, corner, word, theirs, mine, difference))
    if models:
        print("%-5s  %-6s  %12s  %18s  %12s  %18s" % ("mode", "corner", "port slacks", "model - netlist ps",
                                                     "reset, scan", "model - netlist ps"))
        for mode, corner, count, low, high, pins, pin_low, pin_high in models:
            print("%-5s  %-6s  %12d  %+8.2f to %+6.2f  %12d  %+8.2f to %+6.2f"
                  % (mode, corner, count, low, high, pins, pin_low, pin_high))
    for failure in failures[:40]:
        print("FAIL: %s" % failure)
    if len(failures) > 40:
        print("FAIL: %d more" % (len(failures) - 40))
    print("hand-off check: %s (worst slack within %.1f ps of sign-off, worst output slack within %.1f ps, "
          "model port slack within +%.1f/-%.1f ps of the netlist's)"
          % ("FAIL" if failures else "PASS", SLACK_TOLERANCE, OUTPUT_TOLERANCE, MODEL_OPTIMISM, MODEL_PESSIMISM))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
