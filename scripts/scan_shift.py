#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Trace and flush every scan chain of a netlist
# ==========================================================================

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx\d+_")
EMPTY_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[()\[\]{},;.=:#])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
""", re.S | re.X)


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------
def tokens_of(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.assigns = []
        self.top = None
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens_of(handle.read()))
        self.stream = stream
        self.index = 0
        while self.index < len(stream):
            if self.take() == ("name", "module"):
                if self.top is not None:
                    raise NetlistError("more than one module, a flat netlist is expected")
                self.module()
        if self.top is None:
            raise NetlistError("no module")
        del self.stream

    def take(self):
        if self.index >= len(self.stream):
            raise NetlistError(f"the text ends inside module {self.top}")
        token = self.stream[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} in module {self.top}")

    def statement_end(self):
        while self.take()[1] != ";":
            pass

    def module(self):
        self.top = self.take()[1]
        self.statement_end()
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
                self.assigns.extend(zip(target, source))
            elif kind == "name":
                self.instance(word)
            else:
                raise NetlistError(f"unexpected {word!r} in module {self.top}")

    def declaration(self, direction):
        bits = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.expect(":")
            lsb = int(self.take()[1])
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = self.take()[1]
            if bits:
                self.widths[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b" and len(digits) == int(size or len(digits)):
                return ["1'b" + digit for digit in digits]
            return [f"const:{word}:{index}" for index in range(int(size or 32))]
        if kind != "name":
            raise NetlistError(f"unexpected {word!r} in a connection")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        if word in self.widths:
            msb, lsb = self.widths[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    def instance(self, master):
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = (master, pins)


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------
def port_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    directions.setdefault(module, {})
                    continue
                found = re.match(r"\s*(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
                if found and module:
                    for pin in re.split(r"[\s,]+", found.group(2).strip()):
                        if pin:
                            directions[module][pin] = found.group(1)
    return directions


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise NetlistError(f"no model for cell {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"cell {master} has no pin {pin} ({name})")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def master(self, name):
        return self.netlist.cells[name][0]

    def net(self, name, pin):
        nets = self.netlist.cells[name][1].get(pin) or [None]
        return nets[0]

    def forward(self, net):
        """SI pins and scan outputs that net reaches through buffers and inverters, with the inversion on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.netlist.ports.get("scan_out") == "output":
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inverted))
                    continue
                master = self.master(name)
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inverted))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((self.net(name, "Y"), inverted))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((self.net(name, "Y"), inverted ^ 1))
        return found

    def backward(self, net, limit=200):
        """Port behind net through buffers, inverters and clock gates, with the gates passed."""
        gates = []
        for _ in range(limit):
            if net is None:
                return None, gates
            if self.netlist.ports.get(net.split("[")[0]) == "input" or net.startswith("1'b"):
                return net, gates
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(name, "A")
            elif CLOCK_GATE.match(master):
                gates.append(name)
                net = self.net(name, "CLK")
            else:
                return f"{master} {name}", gates
        return None, gates


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------
def trace_chain(graph, chain):
    start = f"scan_in[{chain}]"
    finish = f"scan_out[{chain}]"
    flops = []
    visited = set()
    net = start
    polarity = 0
    while True:
        reached = graph.forward(net)
        where = flops[-1] if flops else start
        if not reached:
            return flops, polarity, f"cut after {where}"
        if len(reached) > 1:
            names = ", ".join(entry[1] for entry in reached[:3])
            return flops, polarity, f"{where} fans out to {len(reached)} scan inputs ({names})"
        kind, name, inverted = reached[0]
        polarity ^= inverted
        if kind == "port":
            if name != finish:
                return flops, polarity, f"ends on {name}"
            return flops, polarity, None
        if name in visited:
            return flops, polarity, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        polarity ^= 1
        net = graph.net(name, "QN")
        if net is None:
            return flops, polarity, f"{name} has no QN net"


def chain_clocks(graph, flops):
    clocks = {}
    gates = set()
    for flop in flops:
        port, passed = graph.backward(graph.net(flop, "CLK"))
        clocks[port or "undriven"] = clocks.get(port or "undriven", 0) + 1
        gates.update(passed)
    return clocks, gates


def gate_enables(graph, gates):
    sources = {}
    for gate in sorted(gates):
        port, _ = graph.backward(graph.net(gate, "SE"))
        sources.setdefault(port or "undriven", []).append(gate)
    return sources


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def make_models(folder, masters, liberty_dir):
    libraries = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {threshold} SS Liberty in {liberty_dir}")
            libraries.append(found[-1])
    library_cells = os.path.join(folder, "cells_liberty.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {library_cells}\n"
    with open(os.path.join(folder, "cells.ys"), "w") as handle:
        handle.write(script)
    done = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "cells.ys")],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        raise RuntimeError(f"Yosys could not read the Liberty files: {done.stdout.strip()[-400:]}")

    # read_liberty drops the clock gates, whose latch it cannot express,
    # and the cells without logic, which have no Liberty view.
    defined = set(port_directions([library_cells]))
    extra = []
    for master in sorted(masters - defined):
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif EMPTY_CELL.match(master):
            extra.append(f"module {master};\nendmodule\n")
    own_cells = os.path.join(folder, "cells_own.v")
    with open(own_cells, "w") as handle:
        handle.write("".join(extra))
    return [library_cells, own_cells]


# --------------------------------------------------------------------------
# Stimulus and testbench
# --------------------------------------------------------------------------
def make_patterns(chain_count, longest, seed=7):
    """Alternating, walking-one and pseudo-random segments, each longer than the longest chain, shifted into every chain at once."""
    span = longest + 17
    generator = random.Random(seed)
    patterns = []
    for chain in range(chain_count):
        alternating = [(bit + chain) % 2 for bit in range(span)]
        walking = [0] * span
        walking[chain + 1] = 1
        scattered = [generator.randrange(2) for _ in range(span)]
        patterns.append(alternating + walking + scattered)
    return patterns


TESTBENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clock = 1'b0;
  logic reset_n;
  logic [{top_bit}:0] scan_in;
  wire  [{top_bit}:0] scan_out;
  logic [{top_bit} + 1:0] vectors [CYCLES];
  integer log;

  always #{half_period} clock = ~clock;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{vectors}", vectors);
    log = $fopen("{samples}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {{reset_n, scan_in}} = vectors[cycle];
      @(posedge clock);
      @(negedge clock);
      $fwrite(log, "%b\\n", scan_out);
    end
    $fclose(log);
    $display("scan_shift_tb: %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def make_testbench(folder, netlist, design, chain_count, cycles, period):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"], *design.get("more_resets", [])]}
    released_low = {port for port, active in resets.items() if active == "low"}
    connections = []
    for port, direction in netlist.ports.items():
        if port in clocks:
            source = "clock"
        elif port in resets:
            source = "reset_n" if port in released_low else "!reset_n"
        elif port in ("test_mode", "scan_en"):
            source = "1'b1"
        elif port in ("scan_in", "scan_out"):
            source = port
        elif direction == "input":
            source = "'0"
        else:
            source = ""
        connections.append(f"      .{port}({source})")
    text = TESTBENCH.format(
        cycles=cycles, top_bit=chain_count - 1, half_period=period / 2, top=netlist.top,
        connections=",\n".join(connections),
        vectors=os.path.join(folder, "vectors.txt"), samples=os.path.join(folder, "samples.txt"))
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain of a flat netlist and shifts patterns through all of them in the simulator.")
    parser.add_argument("netlist", help="routed or placed netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_shift"), help="work folder for models, testbench and logs")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--period", type=float, default=5.0, help="shift clock period in ns")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    arguments = parser.parse_args()
    started = time.time()

    # Inputs
    simulator = os.path.join(ROOT, "tools", "gatesim.sh")
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    missing = [path for path in (arguments.netlist, simulator, arguments.liberty_dir) if not os.path.exists(path)]
    if not models:
        missing.append(os.path.join(ROOT, "models"))
    if shutil.which("yosys") is None:
        missing.append("yosys")
    if missing:
        print(f"scan_shift: FAIL, missing {', '.join(missing)}")
        return 2

    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        masters = {master for master, _ in netlist.cells.values()}
        cell_models = make_models(folder, masters, arguments.liberty_dir)
        graph = Graph(netlist, port_directions(cell_models + models))
    except (NetlistError, OSError, RuntimeError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 2
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            print(f"scan_shift: FAIL, {netlist.top} has no port {port}")
            return 2

    # Trace
    chains = []
    chained = set()
    for chain in range(arguments.chains):
        flops, polarity, fault = trace_chain(graph, chain)
        clocks, gates = chain_clocks(graph, flops)
        chains.append({"flops": flops, "polarity": polarity, "fault": fault,
                       "clocks": clocks, "gates": gates, "enables": gate_enables(graph, gates)})
        chained.update(flops)
    unchained = sorted(name for name, (master, _) in netlist.cells.items()
                       if SCAN_FLOP.match(master) and name not in chained)
    traced = time.time()
    print(f"scan_shift: {netlist.top}, {len(netlist.cells)} cells, "
          f"{len(chained) + len(unchained)} scan flops, traced in {traced - started:.0f} s")

    # Stimulus
    longest = max(len(chain["flops"]) for chain in chains)
    patterns = make_patterns(arguments.chains, longest)
    length = len(patterns[0])
    cycles = length + longest + 1
    with open(os.path.join(folder, "vectors.txt"), "w") as handle:
        for cycle in range(cycles):
            # Resets are held released for the first half and asserted for
            # the second, since a shift must not depend on them.
            reset_n = "1" if cycle < cycles // 2 else "0"
            bits = "".join(str(patterns[chain][cycle]) if cycle < length else "0"
                           for chain in reversed(range(arguments.chains)))
            handle.write(reset_n + bits + "\n")
    testbench = make_testbench(folder, netlist, design, arguments.chains, cycles, arguments.period)

    # Simulation
    samples_path = os.path.join(folder, "samples.txt")
    log_path = os.path.join(folder, "simulation.log")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    command = [simulator, "scan_shift_tb", log_path, str(arguments.threads),
               *cell_models, *models, os.path.abspath(arguments.netlist), testbench]
    try:
        done = subprocess.run(command, cwd=folder, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan_shift: FAIL, the simulation passed {arguments.timeout} s")
        return 2
    samples = []
    if os.path.exists(samples_path):
        with open(samples_path) as handle:
            samples = [line.strip() for line in handle if line.strip()]
    if done.returncode != 0 or len(samples) != cycles:
        print(f"scan_shift: FAIL, the simulation ended early (exit {done.returncode}, "
              f"{len(samples)} of {cycles} cycles), see {log_path}")
        return 2
    simulated = time.time()

    # Judgement
    passed = 0
    print(f"{'chain':>5}  {'flops':>5}  {'polarity':<9}{'clock':<10}{'gates':>5}  result")
    for chain, entry in enumerate(chains):
        size = len(entry["flops"])
        column = arguments.chains - 1 - chain
        result = "PASS"
        if entry["fault"]:
            result = f"FAIL, trace {entry['fault']}"
        else:
            unknown = 0
            wrong = []
            for index, bit in enumerate(patterns[chain]):
                seen = samples[index + size - 1][column] if size else None
                expected = str(bit ^ entry["polarity"])
                if seen not in ("0", "1"):
                    unknown += 1
                elif seen != expected:
                    wrong.append(index)
            if unknown or wrong:
                first = f", first at pattern bit {wrong[0]}" if wrong else ""
                result = f"FAIL, {len(wrong)} wrong and {unknown} unknown of {length}{first}"
        if result == "PASS":
            passed += 1
        clock = "+".join(sorted(entry["clocks"])) or "-"
        polarity = "inverted" if entry["polarity"] else "true"
        print(f"{chain:>5}  {size:>5}  {polarity:<9}{clock:<10}{len(entry['gates']):>5}  {result}")
        if result != "PASS":
            enables = ", ".join(f"{port} {len(gates)}" for port, gates in sorted(entry["enables"].items()))
            print(f"       clock gates on the chain take their test enable from: {enables or 'none'}")
            for port, gates in sorted(entry["enables"].items()):
                if port not in ("scan_en", "test_mode"):
                    print(f"       test enable on {port}: {', '.join(gates[:4])}")
            if len(entry["clocks"]) > 1:
                print(f"       the chain mixes clocks: {entry['clocks']}")

    if unchained:
        print(f"scan_shift: {len(unchained)} scan flops lie on no chain, first {unchained[0]}")
    print(f"scan_shift: traced {traced - started:.0f} s, simulated {simulated - traced:.0f} s, "
          f"{cycles} cycles at {arguments.period} ns")
    print(f"FIGURE scan_chains_passed {passed}")
    good = passed == arguments.chains and not unchained
    print(f"scan_shift: {'PASS' if good else 'FAIL'}, {passed} of {arguments.chains} chains")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
