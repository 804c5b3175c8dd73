#!/usr/bin/env python3
# ==========================================================================
# idle_power.py  Idle against full-load power of a gate-level netlist
# ==========================================================================
"""Standard-cell power of the workload's full-load and idle windows, from
the switching activity of a gate-level run. Exits 1 above the limit and 2
when the measurement cannot be made."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

WINDOWS = {
    "full": ("full_start_ns", "full_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}

REGION_GATES = {
    "u_gate_ingest": "R1",
    "u_gate_filter": "R2",
    "u_gate_estimator": "R3",
    "u_gate_phase": "R4",
    "u_gate_dpll": "R5",
    "u_gate_holdover": "R6",
}

LOGIC_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
FEED_THROUGH = re.compile(r"^(BUF|INV|HB)")

POWER_ROWS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"([-+0-9.eE]+|-?nan|NaN)"
POWER_ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[-0-9.]+%$")
INSTANCE_ROW = re.compile(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)$")

MAX_UNKNOWN_PCT = 2.0
MIN_ANNOTATED_PCT = 99.0
PERIOD_TOLERANCE = 0.01


class Unable(Exception):
    pass


def fail(message):
    raise Unable(message)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} not found: {path}")
    return path


def single(pattern, what):
    matches = sorted(glob.glob(pattern))
    if len(matches) != 1:
        fail(f"{what}: expected one file for {pattern}, found {len(matches)}")
    return matches[0]


# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------
def liberty_files(flow_home, macros):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in FLAVOURS.values():
        for group in LOGIC_GROUPS:
            files.append(single(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"),
                                "TT Liberty"))
    for macro in macros:
        files.append(need_file(os.path.join(folder, f"{macro}.lib"), "macro Liberty"))
    return files


def write_cell_models(flow_home, path):
    """The kit models RVT alone, so each LVT and SLVT cell is its RVT twin
    renamed. The primitives carry include guards and may repeat."""
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = [single(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v"), "cell model")
               for group in LOGIC_GROUPS]
    texts = []
    for source in sources:
        with open(source) as handle:
            texts.append(handle.read())
    with open(path, "w") as out:
        for flavour in FLAVOURS:
            for text in texts:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))


def model_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs[module] = set()
                    continue
                if line.strip().startswith("endmodule"):
                    module = None
                    continue
                match = re.match(r"\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
                if match and module:
                    names = [name.strip() for name in match.group(1).split(",")]
                    outputs[module].update(name for name in names if name)
    return outputs


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
def read_netlist(path):
    """Cells of a flat netlist as name -> (cell type, {pin: [nets]})."""
    start = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    cells = {}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = start.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), match.group(2).lstrip("\\"))
                    body = [match.group(3)]
                    if not match.group(3).rstrip().endswith(");"):
                        continue
                else:
                    continue
            else:
                body.append(line)
            # A cell ends on a line of its own or after its last pin.
            if "".join(body).rstrip().endswith(");"):
                pins = {}
                for name, nets in pin.findall(" ".join(body)):
                    pins[name] = [net.strip().lstrip("\\") for net in nets.strip("{} ").split(",") if net.strip()]
                cells[current[1]] = (current[0], pins)
                current = None
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def unit_of(name):
    head = name.split(".")[0]
    if re.fullmatch(r"_\d+_", head) or head.startswith("clockgate$"):
        return None
    return re.sub(r"\[\d+\]$", "", head)


def connectivity(cells, outputs):
    """Driving cell and loading pins of every net."""
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    return driver, loads


def attribute(cells, outputs, macros, driver, loads):
    """Synthesis keeps names on registers alone, so unnamed logic takes the
    unit and clock region of the nearest register that it feeds, and a leaf
    clock gate those of the registers that it clocks."""
    region_of_net = {}

    def clock_region(net):
        seen = []
        while net not in region_of_net:
            seen.append(net)
            source = driver.get(net)
            if source is None:
                region_of_net[net] = "ungated" if net == "core_clk" else net
                break
            cell, pins = cells[source]
            gate = source.split(".")[0]
            if CLOCK_GATE.match(cell) and gate in REGION_GATES:
                region_of_net[net] = REGION_GATES[gate]
                break
            inputs = pins.get("CLK") if CLOCK_GATE.match(cell) else pins.get("A")
            if not (CLOCK_GATE.match(cell) or FEED_THROUGH.match(cell)) or not inputs or len(seen) > 64:
                region_of_net[net] = "other"
                break
            net = inputs[0]
        for item in seen:
            region_of_net[item] = region_of_net[net]
        return region_of_net[net]

    label = {}
    for name, (cell, pins) in cells.items():
        if SEQUENTIAL.match(cell) or cell in macros:
            clocks = [nets[0] for pin, nets in pins.items() if pin in CLOCK_PINS and nets]
            region = clock_region(clocks[0]) if clocks else "other"
            unit = unit_of(name)
            if unit:
                label[name] = (unit, region)

    for name, (cell, pins) in cells.items():
        if name in label or not CLOCK_GATE.match(cell):
            continue
        votes = defaultdict(int)
        for net in pins.get("GCLK", []):
            for load, _ in loads[net]:
                if load in label:
                    votes[label[load][0]] += 1
        unit = max(votes, key=votes.get) if votes else "unassigned"
        region = clock_region(pins["CLK"][0]) if pins.get("CLK") else "other"
        label[name] = (unit, region)

    frontier = list(label)
    while frontier:
        following = []
        for name in frontier:
            cell, pins = cells[name]
            for pin, nets in pins.items():
                if pin in outputs.get(cell, ()):
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source and source not in label:
                        label[source] = label[name]
                        following.append(source)
        frontier = following

    for name in cells:
        label.setdefault(name, ("outputs", "other"))
    return label


# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------
def read_activity(path, bounds):
    """Transitions, high time and unknown time of every dumped bit, taken at
    each bound (ps). A transition to or from x or z counts one half."""
    codes = defaultdict(list)
    names = []
    with open(path, "rb") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == b"$var":
                width = int(words[2])
                code = words[3]
                name = words[4].decode().lstrip("\\")
                if width == 1:
                    bits = [name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5].decode()) if len(words) > 6 else None
                    if not match:
                        fail(f"dump variable {name} has no bit range")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    if len(bits) != width:
                        fail(f"dump variable {name} has {len(bits)} bits, declared {width}")
                if code in codes:
                    for index, bit in zip(codes[code], bits):
                        names[index].append(bit)
                else:
                    for bit in bits:
                        codes[code].append(len(names))
                        names.append([bit])
            elif words[0] == b"$enddefinitions":
                break
        if not names:
            fail(f"no variables in {path}")

        count = len(names)
        value = [120] * count
        since = [0] * count
        high_time = [0] * count
        unknown_time = [0] * count
        toggles = [0.0] * count
        pending = sorted(bounds)
        snapshots = {}
        now = 0

        def change(index, new):
            old = value[index]
            if old == new:
                return
            held = now - since[index]
            if old == 49:
                high_time[index] += held
                toggles[index] += 1.0 if new == 48 else 0.5
            elif old == 48:
                toggles[index] += 1.0 if new == 49 else 0.5
            else:
                unknown_time[index] += held
                toggles[index] += 0.5
            value[index] = new
            since[index] = now

        def snapshot(at):
            rows = []
            for index in range(count):
                held = at - since[index]
                state = value[index]
                rows.append((toggles[index],
                             high_time[index] + (held if state == 49 else 0),
                             unknown_time[index] + (held if state not in (48, 49) else 0)))
            snapshots[at] = rows

        scalar = {code: indices[0] for code, indices in codes.items() if len(indices) == 1}
        for line in stream:
            first = line[0]
            if first == 35:
                now = int(line[1:])
                while pending and now > pending[0]:
                    snapshot(pending.pop(0))
                if not pending:
                    break
            elif first in (48, 49, 120, 122, 88, 90):
                index = scalar.get(line[1:].rstrip())
                if index is None:
                    fail(f"unknown dump code in line: {line.decode().strip()}")
                change(index, first | 32)
            elif first in (98, 66):
                digits, code = line[1:].split()
                indices = codes.get(code)
                if indices is None:
                    fail(f"unknown dump code in line: {line.decode().strip()}")
                digits = digits.lower()
                fill = digits[:1] if digits[:1] in (b"x", b"z") else b"0"
                digits = fill * (len(indices) - len(digits)) + digits
                for index, digit in zip(indices, digits):
                    change(index, digit)
            elif first == 36 or line.strip() == b"":
                continue
            else:
                fail(f"unparsed dump line: {line.decode().strip()}")
        while pending:
            at = pending.pop(0)
            if at > now:
                fail(f"the dump ends at {now} ps, before the window bound {at} ps")
            snapshot(at)
    return names, snapshots


def window_activity(names, snapshots, begin, end):
    span = end - begin
    rows = []
    unknown = 0
    for index, bits in enumerate(names):
        toggles = snapshots[end][index][0] - snapshots[begin][index][0]
        high = snapshots[end][index][1] - snapshots[begin][index][1]
        hidden = snapshots[end][index][2] - snapshots[begin][index][2]
        unknown += hidden
        known = span - hidden
        duty = high / known if known > 0 else 0.5
        for bit in bits:
            rows.append((bit, toggles / span, duty, toggles))
    return rows, 100.0 * unknown / (span * len(names))


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
def read_power_report(path):
    groups = {}
    with open(need_file(path, "power report")) as handle:
        for line in handle:
            match = POWER_ROW.match(line.strip())
            if match and match.group(1) in POWER_ROWS:
                values = [float(item) for item in match.groups()[1:]]
                if any(value != value for value in values):
                    fail(f"power report gives NaN: {line.strip()}")
                groups[match.group(1)] = values
    missing = [row for row in POWER_ROWS if row not in groups]
    if missing:
        fail(f"power report {path} lacks the rows {', '.join(missing)}")
    return groups


def read_instance_report(path, cells):
    powers = {}
    with open(need_file(path, "instance report")) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith(("Internal", "Power", "---")):
                continue
            match = INSTANCE_ROW.match(text)
            if not match:
                fail(f"unparsed line in {path}: {text}")
            name = match.group(5).replace("\\", "")
            if name not in cells:
                fail(f"instance report names {name}, which the netlist lacks")
            powers[name] = [float(item) for item in match.groups()[:4]]
    if len(powers) != len(cells):
        fail(f"instance report covers {len(powers)} of {len(cells)} cells")
    return powers


def read_sta_log(path, clocks, spef, cells, loads, partial=False):
    with open(need_file(path, "OpenSTA log")) as handle:
        text = handle.read()
    if "POWER_DONE" not in text:
        fail(f"OpenSTA did not finish, see {path}")
    if spef:
        check_parasitics(text, path, cells, loads, partial)
    periods = dict((name, float(value)) for name, value in re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M))
    for clock in clocks:
        if clock["port"] not in periods:
            fail(f"the constraints define no clock {clock['port']}")
        sdc_ns = periods[clock["port"]] / 1000.0
        if abs(sdc_ns - clock["period_ns"]) > PERIOD_TOLERANCE * clock["period_ns"]:
            fail(f"{clock['port']} is {sdc_ns} ns in the constraints, {clock['period_ns']} ns in design.json")
    missing = re.search(r"^NETS_MISSING (\d+)$", text, re.M)
    if not missing or int(missing.group(1)) != 0:
        fail(f"dumped nets are missing from the netlist, see {path}")
    summary = text.split("NETS_MISSING", 1)[-1].split("POWER_DONE", 1)[0].split("\n", 1)[-1]
    counts = dict((kind, int(value)) for kind, value in re.findall(r"^(\w+)\s+(\d+)$", summary, re.M))
    if "unannotated" not in counts:
        fail(f"no activity annotation summary in {path}")
    annotated = sum(value for kind, value in counts.items() if kind != "unannotated")
    share = 100.0 * annotated / max(1, annotated + counts["unannotated"])
    if share < MIN_ANNOTATED_PCT:
        fail(f"activity reaches {share:.2f}% of pins, below {MIN_ANNOTATED_PCT}%")
    return share


# Every net with a load must take its wire load from the SPEF. Drivers
# without a load, such as unread inputs and unused outputs, have no wire.
def check_parasitics(text, path, cells, loads, partial=False):
    match = re.search(r"^PARASITICS_BEGIN$(.*?)^PARASITICS_END$", text, re.M | re.S)
    if not match:
        fail(f"no parasitic annotation report in {path}")
    lines = [line.strip() for line in match.group(1).splitlines() if line.strip()]
    counts = [line for line in lines if line.startswith("Found ")]
    total = re.findall(r"^Found (\d+) unannotated drivers\.$", "\n".join(counts), re.M)
    if len(total) != 1:
        fail(f"the parasitic annotation report of {path} has no count of unannotated drivers")
    drivers = [line for line in lines if not line.startswith("Found ")]
    if len(drivers) != int(total[0]):
        fail(f"the parasitic annotation report of {path} lists {len(drivers)} of {total[0]} drivers")
    loaded = []
    for driver in drivers:
        # A cell's output pin as instance/pin, or a port by its net's name
        name, _, pin = driver.lstrip("\\").rpartition("/")
        nets = cells[name][1].get(pin, []) if name in cells else [driver]
        if any(loads.get(net) for net in nets):
            loaded.append(driver)
    if loaded and partial:
        print(f"idle_power: {len(loaded)} loaded drivers have no parasitics and no wire load, such as {loaded[0]}")
    elif loaded:
        fail(f"{len(loaded)} loaded drivers have no parasitics, such as {loaded[0]}, see {path}")


def milliwatts(values):
    return [value * 1e3 for value in values]


# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------
def simulate(args, design, out, netlist, models):
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    run = args.run or (runs[0] if runs else None)
    if not run:
        fail("design.json names no workload run")
    file_list = os.path.join(out, "sim.f")
    sources = [os.path.join(ROOT, path) for path in bench["files"]]
    with open(file_list, "w") as handle:
        handle.write(f"-v {models}\n")
        for macro in design.get("macros") or []:
            handle.write(need_file(os.path.join(ROOT, "models", f"{macro}.sv"), "macro model") + "\n")
        handle.write(netlist + "\n")
        for path in sources:
            handle.write(need_file(path, "testbench source") + "\n")
        handle.write(os.path.join(ROOT, "scripts", "power_wrapper.sv") + "\n")

    dump = os.path.join(out, "power.vcd")
    log = os.path.join(out, "sim.log")
    for stale in (dump, log):
        if os.path.exists(stale):
            os.remove(stale)
    period = design["clocks"][0]["period_ns"]
    command = [os.path.join(ROOT, "tools", "powersim.sh"), file_list, "power_wrapper", log,
               str(args.threads), str(args.seed), *run.split(), f"+period_ns={period}",
               f"+power_dump={dump}"]
    print(f"idle_power: simulating {run} on {netlist}", flush=True)
    started = time.time()
    try:
        status = subprocess.run(command, cwd=ROOT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    print(f"idle_power: simulation took {time.time() - started:.0f} s", flush=True)
    if not os.path.isfile(log):
        fail("the simulation wrote no log")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0:
        fail(f"the simulation exited {status}, see {log}")
    if any("BENCH FAIL" in line for line in lines) or "BENCH PASS" not in lines:
        fail(f"the testbench did not pass on the netlist, see {log}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    windows = {}
    for window, (first, last) in WINDOWS.items():
        if first not in figures or last not in figures:
            fail(f"the run printed no {window} window ({first}, {last}), see {log}")
        begin, end = round(figures[first] * 1000), round(figures[last] * 1000)
        if end <= begin:
            fail(f"the {window} window is empty ({figures[first]} to {figures[last]} ns)")
        windows[window] = (begin, end)
    need_file(dump, "waveform dump")
    return windows, figures


def check_clocks(rows, clocks, window, span):
    toggles = {name: count for name, _, _, count in rows}
    for clock in clocks:
        count = toggles.get(clock["port"], 0)
        if count == 0:
            fail(f"{clock['port']} does not toggle in the {window} window")
        period_ns = 2.0 * span / count / 1000.0
        if abs(period_ns - clock["period_ns"]) > PERIOD_TOLERANCE * clock["period_ns"]:
            fail(f"{clock['port']} runs at {period_ns:.4f} ns in the {window} window, "
                 f"not {clock['period_ns']} ns")


def run_sta(args, design, out, netlist, liberty, activity_paths):
    threads = max(1, args.threads // len(activity_paths))
    processes = {}
    for window, path in activity_paths.items():
        folder = os.path.join(out, window)
        for stale in ("power.rpt", "instances.rpt"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        environment = dict(os.environ,
                           POWER_LIBERTY=" ".join(liberty),
                           POWER_NETLIST=netlist,
                           POWER_TOP=design["top"],
                           POWER_SDC=os.path.join(ROOT, design["flow"]["sdc"][0]),
                           POWER_ACTIVITY=path,
                           POWER_SPEF=args.spef or "",
                           POWER_OUT=folder)
        log = open(os.path.join(folder, "sta.log"), "w")
        command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                   os.path.join(ROOT, "scripts", "idle_power.tcl")]
        processes[window] = (subprocess.Popen(command, cwd=folder, env=environment,
                                              stdout=log, stderr=subprocess.STDOUT), log)
    deadline = time.time() + args.timeout
    failed = []
    for window, (process, log) in processes.items():
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            status = "a time-out"
        log.close()
        if status != 0:
            failed.append(f"{window} ({status})")
    if failed:
        fail(f"OpenSTA failed for {', '.join(failed)}, see {out}/*/sta.log")


def report(results, units, limit, spef, full_limit=None):
    print()
    print("Standard-cell power by window (mW, TT corner, "
          + ("wire loads from the parasitics)" if spef else "no wire loads)"))
    print(f"{'Window':8s}{'Start ns':>10s}{'End ns':>10s}{'Internal':>11s}{'Switching':>11s}"
          f"{'Leakage':>11s}{'Cells':>11s}{'Clock net':>11s}{'Macros':>11s}")
    for window, result in results.items():
        begin, end = result["window"]
        cells = result["cells"]
        print(f"{window:8s}{begin / 1000:10.1f}{end / 1000:10.1f}{cells[0]:11.4f}{cells[1]:11.4f}"
              f"{cells[2]:11.4f}{cells[3]:11.4f}{result['clock'][3]:11.4f}{result['macro'][3]:11.4f}")

    print()
    print("Power by unit and clock region (mW)")
    print(f"{'Unit':18s}{'Region':>9s}{'Cells':>8s}{'Full':>10s}{'Idle':>10s}{'Idle share':>12s}")
    idle_total = results["idle"]["cells"][3]
    for (unit, region), row in sorted(units.items(), key=lambda item: -item[1]["idle"]):
        share = 100.0 * row["idle"] / idle_total if idle_total else 0.0
        print(f"{unit:18s}{region:>9s}{row['count']:8d}{row['full']:10.4f}{row['idle']:10.4f}{share:11.1f}%")

    full, idle = results["full"]["cells"][3], results["idle"]["cells"][3]
    if full <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * idle / full
    print()
    print(f"FIGURE full_power_mw {full:.4f}")
    print(f"FIGURE idle_power_mw {idle:.4f}")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    failed = 0
    if ratio > limit:
        print(f"idle_power: FAIL idle power is {ratio:.2f}% of full load, above {limit}%")
        failed = 1
    else:
        print(f"idle_power: PASS idle power is {ratio:.2f}% of full load, within {limit}%")
    if full_limit is not None:
        if full > full_limit:
            print(f"idle_power: FAIL full-load power is {full:.3f} mW, above {full_limit} mW")
            failed = 1
        else:
            print(f"idle_power: PASS full-load power is {full:.3f} mW, within {full_limit} mW")
    return failed


def measure(args):
    design_path = need_file(os.path.join(ROOT, args.design), "design description")
    with open(design_path) as handle:
        design = json.load(handle)
    netlist = os.path.abspath(need_file(args.netlist, "netlist"))
    if args.spef:
        args.spef = os.path.abspath(need_file(args.spef, "parasitics"))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for window in WINDOWS:
        os.makedirs(os.path.join(out, window), exist_ok=True)

    if not shutil.which("sta"):
        fail("OpenSTA (sta) is not on PATH")
    need_file(os.path.join(ROOT, "tools", "powersim.sh"), "simulator call")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isdir(flow_home):
        fail("FLOW_HOME does not name the flow scripts")
    macros = design.get("macros") or []
    liberty = liberty_files(flow_home, macros)

    models = os.path.join(out, "cells.v")
    write_cell_models(flow_home, models)
    macro_models = [os.path.join(ROOT, "models", f"{macro}.sv") for macro in macros]
    outputs = model_outputs([models, *macro_models])
    cells = read_netlist(netlist)
    unknown = sorted({cell for cell, _ in cells.values()} - set(outputs))
    if unknown:
        fail(f"no model for the cells {', '.join(unknown[:5])}")

    windows, figures = simulate(args, design, out, netlist, models)

    started = time.time()
    bounds = sorted({bound for window in windows.values() for bound in window})
    names, snapshots = read_activity(os.path.join(out, "power.vcd"), bounds)
    activity_paths = {}
    for window, (begin, end) in windows.items():
        rows, unknown_pct = window_activity(names, snapshots, begin, end)
        print(f"idle_power: {window} window {begin / 1000:.1f} to {end / 1000:.1f} ns, "
              f"{sum(1 for row in rows if row[3] > 0)} of {len(rows)} nets toggle, "
              f"{unknown_pct:.2f}% of net time unknown")
        if unknown_pct > MAX_UNKNOWN_PCT:
            fail(f"{unknown_pct:.2f}% of net time is unknown in the {window} window")
        check_clocks(rows, design["clocks"], window, end - begin)
        path = os.path.join(out, window, "activity.txt")
        with open(path, "w") as handle:
            for name, density, duty, _ in rows:
                handle.write(f"{name} {density:.8g} {duty:.6f}\n")
        activity_paths[window] = path
    print(f"idle_power: activity took {time.time() - started:.0f} s", flush=True)

    started = time.time()
    run_sta(args, design, out, netlist, liberty, activity_paths)
    print(f"idle_power: power analysis took {time.time() - started:.0f} s", flush=True)

    driver, loads = connectivity(cells, outputs)
    label = attribute(cells, outputs, set(macros), driver, loads)
    results = {}
    units = defaultdict(lambda: {"count": 0, "full": 0.0, "idle": 0.0})
    for window in WINDOWS:
        folder = os.path.join(out, window)
        share = read_sta_log(os.path.join(folder, "sta.log"), design["clocks"], args.spef, cells, loads,
                             args.partial_parasitics)
        groups = read_power_report(os.path.join(folder, "power.rpt"))
        cell_groups = [groups[row] for row in ("Sequential", "Combinational", "Clock", "Pad")]
        standard = milliwatts([sum(column) for column in zip(*cell_groups)])
        results[window] = {"window": windows[window], "cells": standard,
                           "clock": milliwatts(groups["Clock"]), "macro": milliwatts(groups["Macro"]),
                           "annotated": share}
        for name, values in read_instance_report(os.path.join(folder, "instances.rpt"), cells).items():
            if cells[name][0] in macros:
                continue
            key = label[name]
            units[key][window] += values[3] * 1e3
            if window == "full":
                units[key]["count"] += 1
    return report(results, units, args.limit, args.spef, args.full_limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--out", default="build/pte/power", help="work folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--run", help="plusargs of the bench run (default: the workload run)")
    parser.add_argument("--spef", help="parasitics of the netlist, read before the activity")
    parser.add_argument("--partial-parasitics", action="store_true",
                        help="count loaded drivers without parasitics in place of failing, for estimates")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="seed of the flops' start state")
    parser.add_argument("--limit", type=float, default=18.0, help="idle power limit in percent of full load")
    parser.add_argument("--full-limit", type=float, help="full-load power limit in mW")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    try:
        return measure(args)
    except Unable as problem:
        print(f"idle_power: CANNOT RUN {problem}")
        return 2
    except (OSError, ValueError, KeyError) as problem:
        print(f"idle_power: CANNOT RUN {type(problem).__name__}: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
