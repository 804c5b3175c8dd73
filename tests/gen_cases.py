#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py  Testbench stimulus and expected results from the model
# ==========================================================================

import copy
import heapq
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pte_model as pte  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases")

CORE = pte.CORE_FS
AXI = 2 * CORE
TS = pte.TS_FS
SYN = pte.SYN_FS
PS = 1000
NS = 1000 * PS
US = 1000 * NS

# Bench start: resets released about 40 ns in, then eight syn_clk cycles.
START = 40 * NS + 8 * SYN

OP = {"wait": 0x01, "write": 0x02, "read": 0x03, "poll": 0x04, "ts_go": 0x05, "ts_wait": 0x06,
      "syn_go": 0x07, "syn_wait": 0x08, "cw_check": 0x09, "rx_check": 0x0B,
      "ts_mark": 0x0C, "reset": 0x0D, "figure": 0x0E, "ts_figure": 0x0F, "ts_measure": 0x10,
      "est_step": 0x11, "irq": 0x12, "watchdog": 0x13, "end": 0x14, "pair": 0x15, "split": 0x16,
      "ts_at": 0x17, "reset_edge": 0x18, "syn_at": 0x19, "read_any": 0x1A}

FULL_START, FULL_END, IDLE_START, IDLE_END = range(4)
CORE_RESET, AXI_RESET, TS_RESET, SYN_RESET = range(4)

# A channel that enters holdover with records reads them back. Its next
# feedback word comes this long after entry, so the read-back is over.
HOLDOVER_SETTLE = 400 * NS

REGION_ALL = 0x3F
REGION_IDLE = 0x38

PARAMS = 0x0004

SELECT_ESTIMATOR = 0x0
SELECT_HOLDOVER = 0x2


def select_line(reference):
    return 0x1 | (reference << 4)


def channel_register(channel, offset):
    return 0x0200 + 0x20 * channel + offset


def estimator_address(entry, word):
    return 0x1000 + 16 * entry + 4 * word


def holdover_address(store, record, word):
    return 0x4000 + 0x800 * store + 8 * record + 4 * word


def pulse_timing(hold, fall=0, rise=0):
    """Reset pulse word: hold in core_clk edges, and where the pin falls and
    rises, n > 0 ps after a core_clk rising edge or -n ps before the next."""
    assert 0 < hold < 256 and -2048 < fall < 2048 and -2048 < rise < 2048
    return hold | (fall & 0xFFF) << 8 | (rise & 0xFFF) << 20


def write_response(address):
    address &= 0xFFFC
    if address in pte.RW_REGISTERS or address == 0x0010:
        return pte.OKAY
    if 0x0200 <= address < 0x0200 + 0x20 * pte.CHANNELS and (address - 0x0200) % 0x20 in pte.CHANNEL_RW:
        return pte.OKAY
    return pte.SLVERR


# ------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------

def build_record(rng, port, offset, delay, asymmetry=0, kind=0):
    """A record whose round trip gives exactly offset and delay."""
    difference = 2 * offset + asymmetry
    total = 2 * delay + (difference & 1)
    forward = (difference + total) // 2
    backward = (total - difference) // 2
    turn = rng.randrange(0, 1 << 16)
    t1 = rng.randrange(0, 1 << 30)
    t2 = (t1 + forward) & 0x3FFFFFFF
    t3 = (t2 + turn) & 0x3FFFFFFF
    t4 = (t3 + backward) & 0x3FFFFFFF
    record = pte.make_record(port, t1, t2, t3, t4, kind)
    assert pte.round_trip(t1, t2, t3, t4, asymmetry) == (offset, delay)
    return record


# ------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------

class Case:
    """Commands for the bench, run against the model on a nominal time line."""

    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.model = pte.Pte()
        self.time = START
        self.commands = []
        self.records = []
        self.words = []
        self.expected = []
        self.actions = []
        self.order = 0
        self.control_mark = 0
        self.ts_end_time = START
        self.syn_end_time = START
        self.record_times = []
        self.word_times = []
        self.line_count = [0] * pte.REFERENCES
        self.line_base = [self.rng.randrange(1 << 35) for _ in range(pte.REFERENCES)]
        self.line_step = [self.rng.randrange(-3000, 3000) for _ in range(pte.REFERENCES)]
        self.holdover_time = [None] * pte.CHANNELS
        self.emit("watchdog", a=watchdog_us)

    # commands and actions

    def emit(self, op, argument=0, a=0, b=0, c=0):
        self.commands.append((OP[op], argument, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def add_expected(self, value):
        self.expected.append(value & 0xFFFFFFFFFFFFFFFF)
        return len(self.expected) - 1

    def at(self, time, function, tag=None):
        heapq.heappush(self.actions, (time, self.order, tag, function))
        self.order += 1

    def drop_actions(self, keep):
        self.actions = [action for action in self.actions if keep(action[2])]
        heapq.heapify(self.actions)

    def sync(self, time=None):
        time = self.time if time is None else time
        while self.actions and self.actions[0][0] <= time:
            action_time, _, _, function = heapq.heappop(self.actions)
            function(action_time)
        self.model.advance(time)

    def wait(self, cycles):
        self.emit("wait", a=cycles)
        self.time += cycles * CORE

    def wait_until(self, time):
        if time > self.time:
            self.wait((time - self.time + CORE - 1) // CORE)

    # registers

    def write(self, address, data, late=False, ready_delay=0):
        self.time += 6 * AXI + ready_delay * AXI
        response = write_response(address)

        def action(when):
            assert self.model.write(when, address, data) == response
            self.note_holdover(when)

        self.at(self.time, action)
        self.emit("write", argument=response | (int(late) << 8) | (ready_delay << 16), a=address, b=data)

    def read(self, address, mask=0xFFFFFFFF, late=False, ready_delay=0, value=None, response=None):
        slow = 0x1000 <= address < 0x1200 or 0x4000 <= address < 0x5000
        self.time += 8 * AXI + ready_delay * AXI + (30 * CORE if slow else 0)
        self.sync()
        model_response, model_value = self.model.read(self.time, address)
        response = model_response if response is None else response
        value = model_value if value is None else value
        if value is None:
            value, mask = 0, 0
        self.emit("read", argument=response | (int(late) << 8) | (ready_delay << 16), a=address, b=value, c=mask)
        return value

    def read_any(self, address, values, mask=0xFFFFFFFF):
        """A read that may give any of values, each an outcome the rules allow."""
        self.time += 8 * AXI
        first = len(self.expected)
        for value in values:
            self.add_expected(mask << 32 | value & 0xFFFFFFFF)
        self.emit("read_any", a=address, b=first, c=len(values))

    def poll(self, address, value, mask, timeout_us=20):
        self.emit("poll", argument=timeout_us, a=address, b=value, c=mask)
        limit = self.time + timeout_us * US
        while True:
            self.sync()
            data = self.model.read(self.time, address)[1]
            if data is not None and data & mask == value & mask:
                break
            self.time += 50 * NS
            assert self.time < limit, (self.name, "the model never meets the poll", hex(address))
        self.time += 8 * AXI

    def reset_edge(self, edge, late, address, data=None, hold=20, fall=0, rise=0):
        """core_rst_n timed to an access taken on edge 1 or 2 after the fall,
        or offered after edge 1 and held over the pulse (edge 3)."""
        self.sync()
        write = data is not None
        release = self.time + 3 * AXI + hold * CORE
        self.model.now = release
        self.model.reset_core()
        self.control_mark = 0
        value = data
        if edge == 3 and write:
            assert self.model.write(release, address, data) == pte.OKAY
        elif edge == 3:
            response, value = self.model.read(release, address)
            assert response == pte.OKAY
        self.emit("reset_edge", argument=edge | (int(late) << 8) | (int(write) << 12),
                  a=pulse_timing(hold, fall, rise), b=value or 0, c=address)
        self.time = release + 8 * AXI

    def irq(self, level=None, held=False):
        """irq against the model; held where axi_clk is in reset and the pin stays low."""
        self.sync()
        expected = 0 if held else int(self.model.irq)
        assert level is None or level == expected, (self.name, "irq", level, expected)
        self.emit("irq", a=expected)

    def note_holdover(self, when):
        for index, channel in enumerate(self.model.channels):
            if channel.holdover and self.holdover_time[index] is None:
                self.holdover_time[index] = when
            elif not channel.holdover:
                self.holdover_time[index] = None

    # timestamp link

    def ts_go(self, items):
        """items: (gap, record) pairs, each offered gap ts_clk cycles after the one before was taken."""
        first = len(self.records)
        time = max(self.time, self.ts_end_time)
        for gap, record in items:
            time += (gap + 1) * TS
            place = len(self.records)
            self.records.append((gap, record))
            self.record_times.append(time)
            self.at(time, lambda when, record=record: self.model.record(when, record), ("record", place))
        self.ts_end_time = time
        self.emit("ts_go", a=first, b=len(items))
        return first

    def ts_wait(self):
        self.emit("ts_wait")
        self.time = max(self.time, self.ts_end_time)

    def ts_at(self, index):
        """Wait until record index - 1 is taken."""
        self.emit("ts_at", a=index)
        self.time = max(self.time, self.record_times[index - 1])

    def ts_mark(self, base=None):
        """Restart the bench's count of records taken; RX_COUNT is then base plus that count."""
        self.sync()
        self.mark_base = self.model.ingest.rx_count if base is None else base
        self.emit("ts_mark")

    def rx_check(self, tolerance=0):
        self.emit("rx_check", a=0x0018, b=self.mark_base, c=tolerance)
        self.time += 8 * AXI

    def reschedule_records(self, first, start):
        """Records from first on are held by a reset and follow each other from start."""
        self.drop_actions(lambda tag: not (tag and tag[0] == "record" and tag[1] >= first))
        time = start
        for place in range(first, len(self.records)):
            gap, record = self.records[place]
            time += (gap + 1) * TS
            self.record_times[place] = time
            self.at(time, lambda when, record=record: self.model.record(when, record), ("record", place))
        self.ts_end_time = time

    # synthesizer link

    def line_word(self, reference, hold=False):
        count = self.line_count[reference]
        if not hold:
            self.line_count[reference] += 1
        noise = 0 if hold else self.rng.randrange(-2, 3)
        return [0, reference, pte.wrap(self.line_base[reference] + count * self.line_step[reference] + noise, 35)]

    def exact_line_word(self, reference, step):
        """The next word of reference exactly step after its last word on the link."""
        last = next(word[2] for word in reversed(self.words) if word[1] == reference)
        value = pte.wrap(last + step, 35)
        self.line_base[reference] = value - self.line_count[reference] * self.line_step[reference]
        self.line_count[reference] += 1
        return [0, reference, value]

    def feedback_word(self, channel, spread=40):
        noise = self.rng.randrange(-spread, spread + 1)
        return [0, 8 + channel, lambda model: pte.wrap(model.channels[channel].phase + noise, 35)]

    def traffic(self, cycles, channels=range(pte.CHANNELS), references=range(pte.REFERENCES), hold=(), pause=None):
        """One word per syn_clk cycle, line and feedback words in turn; pause maps a channel to cycles it skips."""
        items = []
        skipped = 0
        channel_list = list(channels)
        reference_list = list(references)
        for cycle in range(cycles):
            word = None
            if cycle % 2 == 0 and reference_list:
                reference = reference_list[(cycle // 2) % len(reference_list)]
                word = self.line_word(reference, reference in hold)
            elif cycle % 2 == 1 and channel_list:
                channel = channel_list[(cycle // 2) % len(channel_list)]
                if not (pause and channel in pause and pause[channel][0] <= cycle < pause[channel][1]):
                    word = self.feedback_word(channel)
            elif cycle % 7 == 3:
                word = [0, 8 + pte.CHANNELS + cycle % (8 - pte.CHANNELS), cycle]
            if word is None:
                skipped += 1
                continue
            word[0] = skipped
            skipped = 0
            items.append(word)
        return items

    def settle_lines(self, references=range(pte.REFERENCES), extra=0):
        self.sync()
        words = []
        for _ in range(self.model.settle_words + 1 + extra):
            for reference in references:
                words.append(self.line_word(reference))
        return words

    def syn_go(self, items):
        first = len(self.words)
        time = max(self.time, self.syn_end_time) + SYN
        for word in items:
            time += (word[0] + 1) * SYN
            place = len(self.words)
            self.words.append(list(word))
            self.word_times.append(time)
            self.at(time, lambda when, place=place: self.run_word(when, place), ("word", place))
        self.syn_end_time = time
        self.emit("syn_go", a=first, b=len(items))
        return first

    def resolve_word(self, place):
        word = self.words[place]
        if callable(word[2]):
            word[2] = word[2](self.model)
        return word[2]

    def run_word(self, when, place):
        slot = self.words[place][1]
        data = self.resolve_word(place)
        channel = slot - 8
        if 0 <= channel < pte.CHANNELS:
            entered = self.holdover_time[channel]
            if entered is not None and self.model.holdover.valid_count[channel] and when - entered < HOLDOVER_SETTLE:
                raise AssertionError(f"{self.name}: channel {channel} fed {(when - entered) / NS:.0f} ns after entering holdover")
        self.model.phase_word(when, slot, data)
        self.note_holdover(when)

    def syn_wait(self):
        self.emit("syn_wait")
        self.time = max(self.time, self.syn_end_time)

    def syn_at(self, index):
        """Wait until word index - 1 is on the link."""
        self.emit("syn_at", a=index)
        self.time = max(self.time, self.word_times[index - 1] - SYN)

    def drain(self):
        self.syn_wait()
        self.wait(120)

    # control words

    def control_check(self, slack=0, choices=None):
        """Control words since the last check, against the model or against a list of choices."""
        self.sync()
        if choices is None:
            choices = [self.model.control_words[self.control_mark:]]
        self.control_mark = len(self.model.control_words)
        first = len(self.expected)
        for choice in choices:
            self.add_expected((1 << 63) | len(choice))
            for channel, control in choice:
                self.add_expected((channel << 48) | control)
        self.emit("cw_check", a=first, b=len(choices), c=slack)

    # figures, end and files

    def figure(self, code):
        self.emit("figure", a=code)

    def end(self):
        self.sync()
        self.emit("end")

    def write_files(self):
        os.makedirs(OUTPUT, exist_ok=True)
        header = f"// Generated by tests/gen_cases.py from model/pte_model.py, case {self.name}\n"
        for place in range(len(self.words)):
            self.resolve_word(place)
        tables = {
            "cmd": [f"{op:02x}{argument:06x}{a:08x}{b:08x}{c:08x}" for op, argument, a, b, c in self.commands],
            "ts": [f"{gap:04x}{record:032x}" for gap, record in self.records] or ["0" * 36],
            "syn": [f"{(gap << 48) | (slot << 40) | data:016x}" for gap, slot, data in self.words] or ["0" * 16],
            "exp": [f"{value:016x}" for value in self.expected] or ["0" * 16],
        }
        for kind, lines in tables.items():
            with open(os.path.join(OUTPUT, f"{self.name}_{kind}.hex"), "w") as out:
                out.write(header)
                out.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------

def common_records(case, count, offset, ports=range(pte.PORTS), delays=(200, 4000), asymmetry=None, gap=0):
    items = []
    port_list = list(ports)
    for index in range(count):
        port = port_list[index % len(port_list)]
        skew = 0 if asymmetry is None else asymmetry[port]
        items.append((gap, build_record(case.rng, port, offset, case.rng.randrange(*delays), skew)))
    return items


def settle_estimator(case, offset, asymmetry=None, rounds=3):
    """Every port measures the same offset, so the combined offset is exact from its first frame."""
    case.ts_go(common_records(case, pte.PORTS * rounds, offset, asymmetry=asymmetry, gap=2))
    case.ts_wait()
    case.wait(200)
    case.poll(0x000C, 0x1, 0x1)
    case.read(0x0020)
    case.read(0x0024)


def start_lines(case, references=range(pte.REFERENCES)):
    case.syn_go(case.settle_lines(references))
    case.drain()
    case.read(0x0090)


def window_registers(case, ports=range(pte.PORTS)):
    for port in ports:
        case.read(0x0800 + 8 * port)
        case.read(0x0804 + 8 * port)
        case.read(0x0C00 + 4 * port)


def combined_checks(case, entries=()):
    case.read(0x0020)
    case.read(0x0024)
    case.read(0x0028)
    case.read(0x000C, mask=0x001F0003)
    for entry in entries:
        for word in range(4):
            case.read(estimator_address(entry, word))
    return case.model.estimator.combined_offset


def replay(case, model, places):
    """Control words that a copy of the model gives for the words at places."""
    outputs = []
    for place in places:
        result = model.phase_word(case.word_times[place], case.words[place][1], case.resolve_word(place))
        if result is not None:
            outputs.append(result)
    return outputs


# ------------------------------------------------------------------------
# workload
# ------------------------------------------------------------------------

def workload():
    case = Case("workload", 11, 200)
    asymmetry = [case.rng.randrange(-400, 400) for _ in range(pte.PORTS)]
    for port in range(pte.PORTS):
        case.write(0x0100 + 4 * port, asymmetry[port])
    start_lines(case)
    case.write(channel_register(1, 0x00), select_line(5))
    case.write(channel_register(1, 0x08), 0x0800)
    offset = 12345
    settle_estimator(case, offset, asymmetry)
    case.write(channel_register(0, 0x04), 0x00123456)
    case.write(channel_register(0, 0x00), SELECT_ESTIMATOR)

    # full load: a record on every ts_clk cycle and a phase word on every syn_clk cycle
    case.figure(FULL_START)
    case.emit("ts_measure")
    case.ts_mark()
    case.ts_go(common_records(case, 3000, offset, asymmetry=asymmetry))
    case.syn_go(case.traffic(1200))
    for _ in range(6):
        case.wait(900)
        case.read(0x0020)
        case.read(0x000C, mask=0x3)
    case.ts_wait()
    case.emit("ts_figure")
    case.syn_wait()
    case.figure(FULL_END)
    case.drain()
    case.control_check()
    case.rx_check()

    # idle: R1 to R3 gated, the phase path running
    case.write(channel_register(0, 0x00), SELECT_HOLDOVER)
    case.write(0x0008, REGION_IDLE)
    case.wait(400)
    case.read(channel_register(0, 0x1C))
    case.figure(IDLE_START)
    case.syn_go(case.traffic(500))
    case.syn_wait()
    case.figure(IDLE_END)
    case.drain()
    case.control_check()
    case.end()
    return case


# ------------------------------------------------------------------------
# window
# ------------------------------------------------------------------------

def window():
    case = Case("window", 22, 200)
    rng = case.rng
    asymmetry = [0] * pte.PORTS
    for port in (1, 4, 9, 14):
        asymmetry[port] = rng.randrange(-(1 << 20), 1 << 20)
        case.write(0x0100 + 4 * port, asymmetry[port])

    # ingest arithmetic, signed delays, ties and reserved kinds
    far = (1 << 28) - (1 << 17)
    items = []
    for port in range(pte.PORTS):
        for _ in range(3):
            if port < 8:
                delay = rng.randrange(200, 5000)
            else:
                delay = rng.choice([rng.randrange(-5000, 5000), -far + rng.randrange(100), far])
            items.append((0, build_record(rng, port, rng.randrange(-(1 << 24), 1 << 24), delay, asymmetry[port])))
        tie = rng.randrange(-100, 100)
        items.append((1, build_record(rng, port, rng.randrange(1 << 20), tie, asymmetry[port])))
        items.append((0, build_record(rng, port, rng.randrange(1 << 20), tie, asymmetry[port])))
    items.insert(5, (0, build_record(rng, 3, 5, -far, 0, kind=1)))
    items.insert(20, (3, build_record(rng, 7, 5, -far, 0, kind=3)))
    for _ in range(4):
        times = [rng.randrange(1 << 30) for _ in range(4)]
        items.append((0, pte.make_record(rng.randrange(16), *times)))
    case.ts_mark()
    case.ts_go(items)
    case.ts_wait()
    case.wait(100)
    window_registers(case)
    case.rx_check()
    case.read(0x001C)

    # full windows whose minimum is always the oldest entry
    fill = []
    for step in range(128):
        for port in range(pte.PORTS):
            fill.append((0, build_record(rng, port, rng.randrange(1 << 24), 1000 + step, asymmetry[port])))
    case.ts_go(fill)
    case.ts_wait()
    case.wait(400)
    window_registers(case)

    # Overwriting the oldest entry, the minimum, starts a rescan. The second
    # write lands on the entry that the rescan reads last, at a spacing that
    # sweeps over the end of the rescan from port to port and round to round.
    for round_number in range(24):
        events = {}
        for port in range(pte.PORTS):
            events[3 * port] = (port, 60000)
            events[3 * port + 50 + (port + round_number) % 9] = (port, 60001)
        items = []
        last = None
        for slot in sorted(events):
            port, delay = events[slot]
            gap = rng.randrange(0, 7) if last is None else slot - last - 1
            items.append((gap, build_record(rng, port, rng.randrange(1 << 24), delay, asymmetry[port])))
            last = slot
        case.ts_go(items)
        case.ts_wait()
        case.wait(300)
        for port in range(pte.PORTS):
            case.read(0x0800 + 8 * port)
    window_registers(case)

    # A rescan beside a burst of losing writes. The minimum sits tenth from
    # the newest end, so its read returns while the writes of other entries go on.
    fill = []
    for step in range(128):
        for port in range(pte.PORTS):
            delay = 100 if step == 0 else 200 if step == 118 else 5000 + step
            fill.append((0, build_record(rng, port, rng.randrange(1 << 24), delay, asymmetry[port])))
    case.ts_go(fill)
    case.ts_wait()
    case.wait(400)
    for port in range(pte.PORTS):
        case.ts_go([(0, build_record(rng, port, rng.randrange(1 << 24), 9000 + step, asymmetry[port])) for step in range(20)])
        case.ts_wait()
        case.wait(300)
    window_registers(case)

    # with R3 gated nothing is taken, and windows stay fresh
    case.write(0x0008, 0x3B)
    case.ts_go([(0, build_record(rng, port, 77, 2000, asymmetry[port])) for port in range(pte.PORTS)])
    case.ts_wait()
    case.wait(300)
    for port in range(pte.PORTS):
        case.read(0x0C00 + 4 * port)
    case.write(0x0008, REGION_ALL)
    case.wait(100)
    for port in range(0, pte.PORTS, 5):
        case.read(0x0C00 + 4 * port)

    # The write that starts this rescan carries the new minimum. The oldest
    # entry holds the minimum, and every other entry a larger delay than the write.
    fill = []
    for step in range(128):
        for port in range(pte.PORTS):
            delay = 100 if step == 0 else 5000 + step
            fill.append((0, build_record(rng, port, rng.randrange(1 << 24), delay, asymmetry[port])))
    case.ts_go(fill)
    case.ts_wait()
    case.wait(400)
    case.ts_go([(0, build_record(rng, port, rng.randrange(1 << 24), 200, asymmetry[port])) for port in range(pte.PORTS)])
    case.ts_wait()
    case.wait(300)
    window_registers(case)

    # With R2 gated the windows take no sample. These carry the smallest
    # delays, so one that reached a window would show as its minimum.
    case.write(0x0008, REGION_ALL & ~0x2)
    case.ts_go([(0, build_record(rng, port, 4321, 1 + port, asymmetry[port])) for port in range(pte.PORTS)])
    case.ts_wait()
    case.wait(100)
    window_registers(case)
    case.write(0x0008, REGION_ALL)
    case.wait(20)
    for port in range(0, pte.PORTS, 5):
        case.read(0x0C00 + 4 * port)
    case.end()
    return case


# ------------------------------------------------------------------------
# estimator
# ------------------------------------------------------------------------

def tracking_chains(offsets, spacing, q_code, r_code, kf):
    """State of one packet input after each sample, on every path with at most one elapsed count off by one."""
    steps = len(offsets)
    paths = 2 * steps + 1
    table = [[None] * paths for _ in range(steps)]

    def run(deviation):
        estimator = pte.Estimator()
        estimator.q_packet, estimator.r_packet, estimator.kf_packet = q_code, r_code, kf
        item = estimator.inputs[0]
        states = []
        for step, offset in enumerate(offsets):
            if step > 0:
                elapsed = spacing + (deviation[1] if deviation and deviation[0] == step else 0)
                item.n = elapsed - 1
            estimator.visit(0, offset * (1 << 12))
            states.append((item.x, item.f, item.p))
        return states

    nominal = run(None)
    for step in range(steps):
        table[step][0] = nominal[step]
    for deviation_step in range(1, steps):
        for sign, path in ((-1, 1 + 2 * deviation_step), (1, 2 + 2 * deviation_step)):
            states = run((deviation_step, sign))
            for step in range(deviation_step, steps):
                table[step][path] = states[step]
    return table, nominal


def tracked_updates(case, port, offsets, spacing, q_code, r_code, kf):
    """One sample of port every spacing frames, with its estimator entry read after every update."""
    steps = len(offsets)
    table, nominal = tracking_chains(offsets, spacing, q_code, r_code, kf)
    base = len(case.expected)
    for step in range(steps):
        for path in range(2 * steps + 1):
            x, f, p = table[step][path] or (0, 0, 0)
            for value in (x, pte.asr(x, 32), f, p):
                case.add_expected(pte.wrap(value, 32))
    items = [(0 if step == 0 else spacing * 10 - 1, build_record(case.rng, port, offsets[step], 900)) for step in range(steps)]
    first = case.ts_go(items)
    for step in range(steps):
        case.ts_at(first + step + 1)
        case.wait(3 * 24 + 30)
        case.emit("est_step", argument=steps, a=port, b=base, c=step)
        case.time += 4 * (8 * AXI + 30 * CORE)
    case.ts_wait()
    return nominal


def estimator():
    case = Case("estimator", 33, 300)
    rng = case.rng

    # Port 0 alone, a sample every 20 frames: a frequency offset, then a step.
    # The state is read back after every update.
    spacing = 20
    steps = 30
    q_code = (13 << 11) | 1024
    kf = 0x0040
    case.write(0x0048, q_code)
    case.write(0x0050, kf)
    offsets = []
    for step in range(steps):
        if step < steps // 2:
            offsets.append(40000 + step // 8)
        else:
            offsets.append(40000 + 1 + (step - steps // 2) // 3)
    nominal = tracked_updates(case, 0, offsets, spacing, q_code, 0x3400, kf)
    case.wait(100)
    case.read(0x0C00)

    # flush, then packet inputs against line references at other phases
    case.write(0x0008, REGION_IDLE)
    case.write(0x0048, 0x0001)
    case.write(0x0050, 0x0000)
    case.write(0x0054, 0x0000)
    # A line variance 25 octaves above the packets' puts the line inputs at the smallest weight
    case.write(0x0044, 0xFC00)
    case.write(0x0008, REGION_ALL)

    # No visit of the inputs valid before idle may reach the combination
    # after the flush. The flush itself flags EST_VALID falling, so the
    # flags are cleared first.
    case.write(0x0010, 0x3)
    case.wait(100)
    case.read(0x0010, mask=0x3)
    case.read(0x0020)
    case.read(0x000C, mask=0x3)
    for reference in range(pte.REFERENCES):
        case.line_step[reference] = rng.randrange(-60000, 60000)
    case.syn_go(case.settle_lines(extra=3))
    case.syn_go(case.traffic(160, channels=(), hold=range(pte.REFERENCES)))
    port_offsets = [rng.randrange(-30000, 30000) for _ in range(pte.PORTS)]
    port_samples = [1 + (port * 7) % 12 for port in range(pte.PORTS)]
    items = []
    for sample in range(max(port_samples)):
        for port in range(pte.PORTS):
            if sample < port_samples[port]:
                items.append((0, build_record(rng, port, port_offsets[port], 500 + sample)))
        items.append((60, build_record(rng, 0, 0, 1 << 20, kind=2)))
    case.ts_go(items)
    case.ts_wait()
    case.syn_wait()
    case.syn_go(case.traffic(200, channels=(), hold=range(pte.REFERENCES)))
    case.syn_wait()
    case.wait(200)
    combined = combined_checks(case, entries=range(pte.INPUTS))
    print(f"estimator: frequency of port 0 after the offset {nominal[steps // 2 - 1][1]}, after the step {nominal[-1][1]}")
    print(f"estimator: combined offset of the packet inputs {combined}")

    # Input timeout. Every port takes one more sample, ports 8 to 15 another
    # 3 us later, and the combined offset is read while only they are valid.
    timeout_frames = 200
    timeout = timeout_frames * pte.FRAME_FS
    first = case.ts_go([(0, build_record(rng, port, port_offsets[port], 450)) for port in range(pte.PORTS)])
    case.ts_wait()
    refresh = case.record_times[first + pte.PORTS - 1]
    case.wait(100)
    case.write(0x0058, timeout_frames)
    case.wait_until(refresh + 3 * US)
    first = case.ts_go([(0, build_record(rng, port, port_offsets[port], 400)) for port in range(8, pte.PORTS)])
    second = case.record_times[first]
    case.ts_wait()
    case.wait_until(refresh + timeout + 700 * NS)
    combined_checks(case, entries=(0, 8))
    case.ts_go([(0, build_record(rng, 0, port_offsets[0] + 5, 100))])
    case.ts_wait()
    case.wait(150)
    combined_checks(case, entries=(0,))
    assert case.time < second + timeout - 700 * NS, "the timeout checks ran too late"

    # no packet input left: the estimator is invalid, and irq follows
    case.write(0x0014, 0x1)
    case.write(0x0010, 0xFFFFFFFF)
    case.wait_until(case.time + timeout + 600 * NS)
    case.read(0x000C, mask=0x1)
    case.read(0x0010, mask=0x1)
    case.irq(1)
    case.read(0x0020)
    case.read(0x0028)
    case.write(0x0010, 0x1)
    case.irq(0)

    # Gains at the edges of the divider. R = 0x3601 with this Q makes the
    # first quotient estimate one too high for 29 to 31 frames, and a
    # measurement variance of 0 gives a gain that saturates at 65535.
    case.write(0x0048, q_code)
    case.write(0x0058, 0xFFFFFF)
    for r_code, port in ((0x3601, 6), (0x0000, 5)):
        case.write(0x0040, r_code)
        case.write(0x0008, REGION_IDLE)
        case.write(0x0008, REGION_ALL)
        case.ts_go([(0 if step == 0 else 300, build_record(rng, port, 777 + 3 * step, 600)) for step in range(4)])
        case.ts_wait()
        case.wait(150)
        combined_checks(case, entries=(port,))

    # the largest frequency gain drives f to both limits
    case.write(0x0050, 0xFFFF)
    offsets = (0, 1 << 20, (1 << 20) - 15, -(1 << 20))
    first = case.ts_go([(300, build_record(rng, 7, offset, 600)) for offset in offsets])
    for step in range(len(offsets)):
        case.ts_at(first + step + 1)
        case.wait(3 * 24 + 30)
        case.read(estimator_address(7, 2))

    # Small variances, read after every update. With no frequency gain and a
    # process noise below one LSB over 20 frames, no gain depends on the
    # elapsed count. Every innovation variance lies below 2^15, where the
    # divider normalizes by a left shift, and R = 0x06C9 gives the fourth
    # update a remainder within 32 of the divisor.
    case.write(0x0008, REGION_IDLE)
    case.write(0x0008, REGION_ALL)
    r_code = 0x06C9
    q_code = (16 << 11) | 1
    case.write(0x0040, r_code)
    case.write(0x0048, q_code)
    case.write(0x0050, 0)
    tracked_updates(case, 3, (5000, -60000, 70000, -80000, 90000, -50000), 20, q_code, r_code, 0)
    offset_slew(case)
    offset_spread(case)
    line_races(case)
    case.end()
    return case


# A word to a slot that no channel takes, as a time mark on the link
MARK_SLOT = 15


def estimator_flush(case):
    case.write(0x0008, REGION_ALL & ~0x4)
    case.write(0x0008, REGION_ALL)


def offset_history(case, end):
    """The model's combined offset in every core_clk cycle from now to end."""
    history = []
    for time in range(case.time, end + 1, CORE):
        case.sync(time)
        history.append((time, case.model.estimator.combined_offset))
    return history


def offset_values(history, start, end):
    values = []
    for time, value in history:
        if start <= time <= end and value not in values:
            values.append(value)
    return values


# ------------------------------------------------------------------------
# estimator: one combined offset while it slews
# ------------------------------------------------------------------------

# Ports 0 and 1 lie 24.6 us apart and about 62 saturated steps above C
# after the flush, and port 1 is first visited a frame or two after port 0.
SLEW_OFFSET = 33000000
SLEW_SPREAD = 3 * (1 << 17) + 777
SLEW_MARKS = 16
SLEW_MARK_GAP = 20

# The block applies a frame's step one frame later than the model, and the
# sample may be taken one frame either way. A read that starts at t
# therefore sees the model's C of a time from t - 84 to t core_clk cycles.
# Marks five frames apart keep these windows apart, so each read must show
# a later step than the read before.
SLEW_WINDOW = 84


def offset_slew(case):
    rng = case.rng
    estimator_flush(case)
    case.ts_go([(0, build_record(rng, 0, SLEW_OFFSET, 300)),
                (15, build_record(rng, 1, SLEW_OFFSET - SLEW_SPREAD, 300))])
    first = case.syn_go([[0 if mark == 0 else SLEW_MARK_GAP - 1, MARK_SLOT, mark] for mark in range(SLEW_MARKS)])
    history = offset_history(case, case.word_times[-1])
    values = []
    for mark in range(SLEW_MARKS):
        case.syn_at(first + mark + 1)
        previous = values
        values = offset_values(history, case.time - SLEW_WINDOW * CORE, case.time)
        assert not set(values) & set(previous) - {history[0][1], history[-1][1]}
        case.read_any(0x0020, [pte.wrap(value, 32) for value in values])
        case.read_any(0x0024, list(dict.fromkeys(pte.wrap(pte.asr(value, 32), 32) for value in values)))
    case.syn_wait()
    case.wait(48)
    case.read(0x0020)
    case.read(0x0024)
    case.read(0x000C, mask=0x3)
    low = SLEW_OFFSET - SLEW_SPREAD
    assert case.model.estimator.combined_offset == (SLEW_OFFSET + low) * (1 << 11)


# ------------------------------------------------------------------------
# estimator: weighted mean of inputs 98 us apart
# ------------------------------------------------------------------------

# Port 1 takes a second sample of the same offset, which halves its
# variance, so it weighs twice as much as port 0.
SPREAD_OFFSET = 1000000
SPREAD = 3 * (1 << 19) + 777
SPREAD_FRAMES = 300


def offset_spread(case):
    rng = case.rng
    case.write(0x0040, 0x3400)
    estimator_flush(case)
    low = SPREAD_OFFSET - SPREAD
    case.ts_go([(0, build_record(rng, 0, SPREAD_OFFSET, 300)), (15, build_record(rng, 1, low, 300)),
                (60, build_record(rng, 1, low, 300))])
    case.ts_wait()
    case.wait(200)
    combined_checks(case, entries=(0, 1))
    case.wait(SPREAD_FRAMES * 24)
    combined_checks(case, entries=(0, 1))
    mean = (SPREAD_OFFSET + 2 * low) * (1 << 12) // 3
    assert (SPREAD << 12) > 1 << 32 and case.model.estimator.combined_offset == mean


# ------------------------------------------------------------------------
# estimator: line words beside the visit that takes them
# ------------------------------------------------------------------------

# Each round flushes the estimator and sends a pair of words to every line
# reference, the second word gap + 1 syn_clk cycles after the first. The
# second words lie whole frames apart, and each reference is visited one
# cycle after the one before, so a round meets eight adjacent phases of the
# frame. Flushes delayed by 0, 8 and 16 cycles against the words make up
# the 24 phases for every gap up to one frame.
RACE_ROUNDS = [(gap, delay) for gap in range(4) for delay in (0, 8, 16)] + [(4, 0), (5, 8), (6, 16)]
RACE_LEAD = 18


def line_outcomes(model, entry, first, second):
    """x after both words are measured, and after the second alone."""
    outcomes = []
    for measurements in ((first, second), (second,)):
        estimator = pte.Estimator()
        estimator.r_line, estimator.q_line, estimator.kf_line = model.r_line, model.q_line, model.kf_line
        for z in measurements:
            estimator.visit(entry, z)
        outcomes.append(estimator.inputs[entry].x)
    return outcomes


def line_races(case):
    rng = case.rng
    phases = {}
    for gap, delay in RACE_ROUNDS:
        spacing = 4 if gap < 3 else 8
        slots = {}
        for reference in range(pte.REFERENCES):
            second = RACE_LEAD + spacing * reference
            slots[second - gap - 1] = reference
            slots[second] = reference

        # the pairs, after a mark that the flush is timed from
        case.sync()
        references = [copy.deepcopy(reference) for reference in case.model.references]
        measured = [[] for _ in range(pte.REFERENCES)]
        items = [[0, MARK_SLOT, 0]]
        last = 0
        for slot in sorted(slots):
            reference = slots[slot]
            value = pte.wrap(references[reference].last + rng.choice((-1, 1)) * rng.randrange(1000, 61001), 35)
            items.append([slot - last - 1, reference, value])
            last = slot
            assert not references[reference].word(value, case.model.slip_limit, case.model.settle_words)
            measured[reference].append((len(items) - 1, pte.swrap(references[reference].phase * (1 << 10), 46)))
        mark = case.syn_go(items)
        case.syn_at(mark + 1)
        case.wait(delay)
        estimator_flush(case)
        case.sync()
        frame_start = case.model.frame_start
        assert case.word_times[mark + 1] > frame_start + 2 * SYN
        case.syn_wait()
        case.wait(3 * 24)

        # Both words measured, or the second alone where it came before the
        # visit that would have taken the first. Words more than a frame
        # apart always have a visit between them.
        for reference in range(pte.REFERENCES):
            (_, first_z), (second, second_z) = measured[reference]
            entry = pte.PORTS + reference
            landed = (case.word_times[mark + second] + pte.SYN_CYCLES * CORE - frame_start) // CORE
            phases.setdefault(gap, set()).add((landed - entry) % 24)
            both, alone = line_outcomes(case.model.estimator, entry, first_z, second_z)
            allowed = [both, alone] if gap < 4 else [both]
            case.sync()
            assert case.model.estimator.inputs[entry].x in allowed
            case.read_any(estimator_address(entry, 0), [pte.wrap(value, 32) for value in allowed])
    assert all(len(phases[gap]) == 24 for gap in range(4)), phases


# ------------------------------------------------------------------------
# dpll
# ------------------------------------------------------------------------

def dpll():
    case = Case("dpll", 44, 250)
    start_lines(case)
    settle_estimator(case, -23456)
    gains = [(0x1000, 0x0040, 0x0200, 0x0008), (0x0300, 0x0002, 0x2000, 0x0100)]
    for channel, (kp_ref, ki_ref, kp_out, ki_out) in enumerate(gains):
        case.write(channel_register(channel, 0x08), kp_ref)
        case.write(channel_register(channel, 0x0C), ki_ref)
        case.write(channel_register(channel, 0x10), kp_out)
        case.write(channel_register(channel, 0x14), ki_out)
        case.read(channel_register(channel, 0x14))
    case.write(channel_register(0, 0x04), 0x80000001)
    case.write(channel_register(0, 0x00), SELECT_ESTIMATOR)
    case.write(channel_register(1, 0x00), select_line(3))
    case.read(channel_register(1, 0x00))
    case.syn_go(case.traffic(400))
    case.drain()
    case.control_check()
    case.read(0x000C, mask=0x3F03)

    # Feedback words of both channels on every syn_clk cycle, the fastest the
    # link allows. Each channel is then busy for most of the gap to its next word.
    case.syn_go([case.feedback_word(index % pte.CHANNELS) for index in range(64)])
    case.drain()
    case.control_check()

    # A slip on reference 3 (cycle 6) drops channel 1 to holdover at its next
    # update (cycle 7), and it stays there after the reference settles.
    case.write(0x0014, 0x00FF3F03)
    case.write(0x0010, 0xFFFFFFFF)
    case.line_base[3] += 1 << 20
    case.syn_go(case.traffic(200, pause={1: (8, 80)}))
    case.drain()
    case.control_check()
    case.read(0x0088)
    case.read(0x0090)
    case.read(0x0010, mask=0x00FF3F03)
    case.irq(1)
    case.read(0x000C, mask=0x3F03)
    case.read(channel_register(1, 0x18))
    case.read(channel_register(1, 0x1C))
    case.write(0x0010, 0x00FF3F03)
    case.irq(0)

    # 260 slips in a row on reference 5: its count stops at 255
    case.line_step[5] = 1 << 20
    case.syn_go([case.line_word(5) for _ in range(260)])
    case.drain()
    case.read(0x008C)
    case.line_step[5] = 1000
    case.syn_go(case.settle_lines(references=(5,)))
    case.drain()
    case.read(0x0090)
    case.read(0x0010, mask=0x00FF0000)
    case.write(0x0010, 0x00FF0000)

    # reference 1 slips and gets no further word: its input leaves the frequency sum
    case.line_base[1] += 1 << 24
    case.syn_go([case.line_word(1)])
    case.syn_go(case.traffic(200, references=(0, 2, 3, 4, 5, 6, 7)))
    case.drain()
    case.control_check()
    case.read(0x0090)
    case.read(0x0028)
    case.read(0x000C, mask=0x001F0003)
    case.syn_go(case.settle_lines(references=(1,)))
    case.drain()

    # back to its source only when SELECT is written
    case.write(channel_register(1, 0x00), select_line(3))
    case.write(channel_register(0, 0x04), 0x00000400)
    case.syn_go(case.traffic(300))
    case.drain()
    case.control_check()
    case.read(0x000C, mask=0x3F03)

    # every gain at its largest, on another reference: the loops saturate
    for offset in (0x08, 0x0C, 0x10, 0x14):
        case.write(channel_register(1, offset), 0xFFFF)
    case.write(channel_register(1, 0x00), select_line(7))
    case.syn_go(case.traffic(300))
    case.drain()
    case.control_check()

    # Reference 7 falls silent for longer than LINE_TIMEOUT. It turns invalid,
    # channel 1 falls back at its next update, and the next word revives it.
    case.write(0x005C, 40)
    case.syn_go(case.traffic(300, channels=(0,), references=range(7)))
    case.drain()
    case.control_check()
    case.read(0x0090)
    case.syn_go(case.traffic(100, channels=(1,), references=range(7), pause={1: (2, 90)}))
    case.drain()
    case.control_check()
    case.read(0x000C, mask=0x3F03)
    case.read(0x0010, mask=0x00000200)
    case.read(channel_register(1, 0x18))
    case.read(channel_register(1, 0x1C))
    case.syn_go([case.line_word(7)])
    case.drain()
    case.read(0x0090)
    case.write(0x005C, 0xFFFFFF)

    # packet inputs time out, the estimator goes invalid and channel 0 falls back
    case.write(0x0058, 40)
    case.wait(2000)
    case.read(0x000C, mask=0x1)
    case.syn_go(case.traffic(300, pause={0: (2, 80)}))
    case.drain()
    case.control_check()
    case.read(0x000C, mask=0x3F03)
    case.read(0x0010, mask=0x00000101)

    # a timed-out reference stays invalid until its next word, whatever LINE_TIMEOUT becomes
    case.write(0x005C, 40)
    case.syn_go(case.traffic(300, channels=(1,), references=range(7)))
    case.drain()
    case.read(0x0090)
    case.write(0x005C, 0xFFFFFF)
    case.read(0x0090)

    # every reference falls silent and times out, each on its own counter
    case.syn_go([case.line_word(reference) for reference in range(pte.REFERENCES)])
    case.drain()
    case.write(0x005C, 40)
    case.syn_go(case.traffic(300, channels=(1,), references=()))
    case.drain()
    case.read(0x0090)
    case.write(0x005C, 0xFFFFFF)
    line_limits(case)
    case.end()
    return case


def line_limits(case):
    # The first word after core_rst_n is far from the last word before it,
    # and must neither slip nor make its reference valid.
    core_pulse(case)
    references = range(pte.REFERENCES)
    for reference in references:
        case.line_base[reference] += 1 << 33
    case.syn_go([case.line_word(reference) for reference in references])
    case.drain()
    case.read(0x0090)
    case.read(0x0010, mask=0x00FF0000)

    # 127 slips on every reference, then one more, so that every bit of
    # each count is read as 0 and as 1
    for reference in references:
        case.line_step[reference] = (1 << 20) + 4096 * reference
    case.syn_go([case.line_word(reference) for _ in range(127) for reference in references])
    case.drain()
    case.read(0x0088)
    case.read(0x008C)
    case.syn_go([case.line_word(reference) for reference in references])
    case.drain()
    case.read(0x0088)
    case.read(0x008C)
    case.read(0x0010, mask=0x00FF0000)
    case.write(0x0010, 0x00FF0000)

    # Settling after a slip
    for reference in references:
        case.line_step[reference] = 1000 * reference - 3500
    for rounds in (case.model.settle_words - 1, 1):
        case.syn_go([case.line_word(reference) for _ in range(rounds) for reference in references])
        case.drain()
        case.read(0x0090)

    # Steps of exactly the limit do not slip and one more does, in both
    # directions, at the reset limit and at one with bits set across its width.
    for limit, group in ((0x00010000, range(4)), (0x2C6A35D9, range(4, 8))):
        case.write(0x0080, limit)
        steps = (limit, limit + 1, -limit, -limit - 1)
        case.syn_go([case.exact_line_word(reference, step) for reference, step in zip(group, steps)])
        case.drain()
        case.read(0x0088)
        case.read(0x008C)
        case.read(0x0090)
    case.write(0x0080, 0x00010000)


# ------------------------------------------------------------------------
# holdover
# ------------------------------------------------------------------------

def holdover():
    case = Case("holdover", 55, 250)
    case.write(0x00A0, 0x0301)
    case.read(0x00A0)
    case.read(0x0004)
    for reference in range(pte.REFERENCES):
        case.line_step[reference] = case.rng.randrange(-20000, 20000)
    start_lines(case)
    case.write(channel_register(0, 0x00), select_line(2))
    case.write(channel_register(1, 0x00), select_line(4))

    # channel 0 makes one update, then channel 1 runs alone until its pointer has wrapped to 3
    case.syn_go(case.traffic(2, channels=(0,), references=(2,)))
    case.syn_go(case.traffic(2 * 2 * 259, channels=(1,), references=(4,)))
    case.drain()
    case.control_check()
    for channel in range(pte.CHANNELS):
        case.read(channel_register(channel, 0x18))
    for store, record in ((0, 0), (1, 0), (1, 2), (1, 3), (1, 128), (1, 254), (1, 255)):
        case.read(holdover_address(store, record, 0))
        case.read(holdover_address(store, record, 1))

    # holdover by SELECT: the newest eight records, across the wrap
    case.write(channel_register(1, 0x00), SELECT_HOLDOVER)
    case.wait(400)
    case.read(channel_register(1, 0x1C))

    # holdover by fall-back with no record: a slip on reference 2
    case.line_base[2] += 1 << 25
    case.syn_go(case.traffic(80, channels=(0,), references=(2,)))
    case.drain()
    case.control_check()
    case.read(channel_register(0, 0x18))
    case.read(channel_register(0, 0x1C))
    case.read(0x000C, mask=0x0F00)

    # five records, of which the newest four make the mean
    case.write(channel_register(0, 0x00), select_line(1))
    case.syn_go(case.traffic(20, channels=(0,), references=(1,)))
    case.drain()
    case.write(channel_register(0, 0x00), SELECT_HOLDOVER)
    case.wait(400)
    case.read(channel_register(0, 0x1C))

    # averaging restarts on return and the partial sum is dropped in holdover
    case.write(channel_register(0, 0x00), select_line(1))
    case.syn_go(case.traffic(6, channels=(0,), references=(1,)))
    case.drain()
    case.write(channel_register(0, 0x00), SELECT_HOLDOVER)
    case.wait(400)
    case.write(channel_register(0, 0x00), select_line(1))
    case.write(channel_register(1, 0x00), select_line(6))
    case.syn_go(case.traffic(40, channels=(0, 1), references=(1, 6)))
    case.drain()
    case.control_check()
    for channel in range(pte.CHANNELS):
        case.read(channel_register(channel, 0x18))
    for record in range(5, 12):
        case.read(holdover_address(0, record, 0))
        case.read(holdover_address(0, record, 1))

    # The largest means, with each channel entering while the other's records
    # are read back, then the smallest, of the newest record alone. Channel 0
    # first moves to another reference, so its last FR is not its mean.
    case.write(channel_register(0, 0x00), select_line(3))
    case.syn_go(case.traffic(560, channels=(0,), references=(3,)))
    case.drain()
    case.write(0x00A0, 0x0801)
    for first, second in ((1, 0), (0, 1)):
        case.write(channel_register(0, 0x00), select_line(3))
        case.write(channel_register(1, 0x00), select_line(6))
        case.syn_go(case.traffic(8, channels=(0, 1), references=(3, 6)))
        case.drain()
        case.write(channel_register(first, 0x00), SELECT_HOLDOVER)
        case.write(channel_register(second, 0x00), SELECT_HOLDOVER)
        case.wait(400)
        case.read(channel_register(1, 0x1C))
        case.read(channel_register(0, 0x1C))
    case.write(0x00A0, 0x0001)
    case.write(channel_register(0, 0x00), select_line(1))
    case.write(channel_register(0, 0x00), SELECT_HOLDOVER)
    case.wait(400)
    case.read(channel_register(0, 0x1C))

    # the store with R6 gated, then running again
    case.write(0x0008, 0x1F)
    case.read(holdover_address(0, 0, 0))
    case.write(0x0008, REGION_ALL)
    case.read(holdover_address(1, 2, 1))
    fall_back_after_return(case)
    reentry_during_read_back(case)
    case.end()
    return case


def fall_back_after_return(case):
    """A short holdover period and a return, then a fall-back of channel 0 on a slip of reference 3."""
    rng = case.rng
    select = channel_register(0, 0x00)
    case.write(0x00A0, 0x0300)
    case.write(channel_register(0, 0x08), 0x4000)
    case.write(channel_register(0, 0x0C), 0x0800)
    case.write(select, select_line(3))
    last = next(word[2] for word in reversed(case.words) if word[1] == 3)
    items = []
    for _ in range(24):
        last = pte.wrap(last + rng.randrange(3000, 5001), 35)
        items += [[0, 3, last], case.feedback_word(0)]
    case.syn_go(items)
    case.drain()
    case.control_check()

    # holdover with the mean of eight records, then back to the reference
    case.write(select, SELECT_HOLDOVER)
    case.wait(400)
    case.read(channel_register(0, 0x1C))
    case.write(0x00A0, 0x0100)
    case.write(select, select_line(3))
    case.read(channel_register(0, 0x18))
    case.read(channel_register(0, 0x1C))

    # The slip leaves reference 3 invalid, so the next update falls back. It
    # runs on the last tracking FR, where the earlier period's mean would give
    # another control word.
    case.syn_go([[0, 3, pte.wrap(last + (1 << 20), 35)]])
    case.drain()
    case.read(0x0090)
    case.write(0x0010, 1 << pte.IRQ_HOLDOVER)
    case.sync()
    place = case.syn_go([case.feedback_word(0)])
    channel = case.model.channels[0]
    earlier = case.model.copy()
    earlier.channels[0].last_frequency = channel.hold_freq
    assert channel.hold_freq != channel.last_frequency
    assert replay(case, earlier, [place]) != replay(case, case.model.copy(), [place])
    case.drain()
    case.control_check()
    case.read(0x0010, mask=1 << pte.IRQ_HOLDOVER)

    # after the read-back, the mean of the newest two records
    case.wait(400)
    words = [case.feedback_word(0) for _ in range(5)]
    for word in words:
        word[0] = 2
    case.syn_go(words)
    case.drain()
    case.control_check()
    case.read(channel_register(0, 0x1C))


def reentry_during_read_back(case):
    """Channel 0 leaves holdover and enters it again with no update between."""
    select = channel_register(0, 0x00)
    case.write(0x00A0, 0x0800)
    case.sync()
    channel = case.model.channels[0]
    last = channel.last_frequency
    earlier = channel.hold_freq
    case.write(select, select_line(3))
    case.write(select, SELECT_HOLDOVER)
    case.sync()
    assert len({last, earlier, channel.hold_freq}) == 3
    assert 128 <= case.model.holdover.valid_count[0] < 256

    # The model gives the new mean at entry, but the block keeps the last
    # tracking FR until the read-back of 128 records ends.
    case.read(channel_register(0, 0x1C), value=pte.wrap(last, 32))
    case.wait(400)
    case.read(channel_register(0, 0x1C))


# ------------------------------------------------------------------------
# select
# ------------------------------------------------------------------------

def core_pulse(case, hold=20):
    """core_rst_n alone, with the links idle; the model restarts at the release."""
    case.sync()
    release = case.time + hold * CORE + 700 * PS
    case.emit("reset", argument=CORE_RESET, a=hold, b=0, c=0)
    case.model.now = release
    case.model.reset_core()
    case.control_mark = 0
    case.holdover_time = [None] * pte.CHANNELS
    case.time = release + 8 * AXI
    # the synthesizer link drops words until four syn_clk cycles after the release
    case.wait(40)


def select_trial(case, channel, reference, delay):
    """SELECT leaves holdover about delay core_clk cycles after the channel's
    feedback word is on the link. The write lands before the update starts,
    while it is in the pipeline or after it, and the rules allow two
    outcomes: a tracking update, or a holdover update whose FR is not
    averaged. With HOLD_LOG = 0 and MEAN_LOG = 0, HOLD_FREQ on the next
    entry is the newest record, so it tells the two apart."""
    address = channel_register(channel, 0x00)
    mark = case.control_mark

    place = case.syn_go([case.feedback_word(channel)])
    word_time = case.word_times[place]
    case.syn_at(place + 1)
    case.wait(delay)
    case.emit("write", argument=pte.OKAY, a=address, b=select_line(reference))

    # both orders of the update and the write, the first carried on
    case.drop_actions(lambda tag: tag != ("word", place))
    case.sync(word_time - 1)
    data = case.resolve_word(place)
    hold_freq = case.model.channels[channel].hold_freq
    newest = case.model.copy().holdover.enter(channel, 0)
    tracking = case.model.copy()
    assert tracking.write(word_time, address, select_line(reference)) == pte.OKAY
    tracking.phase_word(word_time, 8 + channel, data)
    holding = case.model.copy()
    holding.phase_word(word_time, 8 + channel, data)
    assert holding.write(word_time, address, select_line(reference)) == pte.OKAY
    case.model = tracking
    case.time = max(case.time + 6 * AXI, word_time)
    case.drain()
    case.control_check(choices=[tracking.control_words[mark:], holding.control_words[mark:]])

    case.write(address, SELECT_HOLDOVER)
    case.sync()
    assert holding.write(case.time, address, SELECT_HOLDOVER) == pte.OKAY
    case.wait(100)
    values = [tracking.channels[channel].hold_freq, holding.channels[channel].hold_freq]
    # The first is the tracking update's FR and the second the record before
    # it. Had the holdover update been averaged, HOLD_FREQ would be its own.
    assert values[1] == newest and len({values[0], values[1], hold_freq}) == 3, (values, hold_freq)
    case.read_any(channel_register(channel, 0x1C), values)


def select():
    case = Case("select", 133, 200)
    references = (2, 5)
    case.line_step[2] = 41000
    case.line_step[5] = -27000
    for epoch in range(4):
        if epoch:
            core_pulse(case)
        case.write(0x00A0, 0x0100)
        start_lines(case, references)
        for channel, reference in enumerate(references):
            case.write(channel_register(channel, 0x00), select_line(reference))
        case.syn_go(case.traffic(8, references=references))
        case.drain()
        case.control_check()
        for channel in range(pte.CHANNELS):
            case.write(channel_register(channel, 0x00), SELECT_HOLDOVER)
        case.wait(400)
        for channel in range(pte.CHANNELS):
            case.read(channel_register(channel, 0x1C))
        case.write(0x00A0, 0x0000)
        for channel, reference in enumerate(references):
            select_trial(case, channel, reference, delay=2 * epoch + channel)
    case.end()
    return case


# ------------------------------------------------------------------------
# idle
# ------------------------------------------------------------------------

def idle():
    case = Case("idle", 66, 250)
    rng = case.rng
    start_lines(case)
    settle_estimator(case, 3000)
    case.write(channel_register(0, 0x00), SELECT_ESTIMATOR)
    case.write(channel_register(1, 0x00), select_line(2))
    case.syn_go(case.traffic(200))
    case.drain()
    case.control_check()

    # Enter idle while records arrive, with channel 0 still on the estimator.
    first = case.ts_go(common_records(case, 200, 3000, gap=1))
    case.ts_at(first + 100)
    case.write(0x0008, REGION_IDLE)
    case.ts_wait()
    case.wait(20)
    case.read(0x1000, response=pte.SLVERR, value=0)
    case.read(holdover_address(0, 0, 0))
    # Records while idle carry an offset of their own and the smallest delays,
    # so one that reached a window would show as its minimum.
    case.ts_go([(0, build_record(rng, port % 16, 9999, 1 + port)) for port in range(200)])
    case.syn_go(case.traffic(400, pause={0: (2, 80)}))
    case.ts_wait()
    case.drain()
    case.control_check()
    case.read(0x000C, mask=0x0F03)

    # exit while records arrive; records near the gate opening are never a minimum
    after = -4444
    first = case.ts_go([(0, build_record(rng, port % 16, after, 50000 + port)) for port in range(64)])
    case.ts_at(first + 20)
    case.write(0x0008, REGION_ALL)
    case.ts_wait()
    case.ts_go([(1, build_record(rng, port % 16, after, 5000 + port)) for port in range(64)])
    case.ts_wait()
    case.wait(200)
    for port in range(pte.PORTS):
        case.read(0x0800 + 8 * port)
        case.read(0x0804 + 8 * port)
    case.poll(0x000C, 0x3, 0x3)
    case.read(0x0020)
    case.read(0x0024)
    case.write(channel_register(0, 0x00), SELECT_ESTIMATOR)
    case.syn_go(case.traffic(200))
    case.drain()
    case.control_check()
    case.end()
    return case


# ------------------------------------------------------------------------
# axi
# ------------------------------------------------------------------------

def axi():
    case = Case("axi", 77, 150)
    rng = case.rng

    # defined registers: reset values, every writable bit, then back to reset values
    for address in sorted(pte.RW_REGISTERS):
        case.read(address)
    for address in (0x0000, 0x0004, 0x000C, 0x0010, 0x0018, 0x001C, 0x0020, 0x0024, 0x0028, 0x0088, 0x008C, 0x0090):
        case.read(address)
    for channel in range(pte.CHANNELS):
        for offset in range(0, 0x20, 4):
            case.read(channel_register(channel, offset))
    sweep = [address for address in sorted(pte.RW_REGISTERS) if address not in (0x0008, 0x0058, 0x005C, 0x00A0)]
    for address in sweep:
        case.write(address, 0xFFFFFFFF, late=address % 8 == 4)
        case.read(address, late=address % 8 == 0)
        case.write(address, rng.randrange(1 << 32))
        case.read(address, ready_delay=address % 3)
    case.write(0x00A0, 0x080F)
    case.read(0x00A0)
    for channel in range(pte.CHANNELS):
        for offset in (0x04, 0x08, 0x0C, 0x10, 0x14):
            case.write(channel_register(channel, offset), rng.randrange(1 << 32), ready_delay=offset // 4 % 3)
            case.read(channel_register(channel, offset))
    for address in sweep + [0x00A0]:
        case.write(address, pte.RW_REGISTERS[address][1])
    for channel in range(pte.CHANNELS):
        for offset in (0x04, 0x08, 0x0C, 0x10, 0x14):
            case.write(channel_register(channel, offset), pte.CHANNEL_RW[offset][1])

    # read-only registers and the indirect windows refuse writes, with no effect
    for address in (0x0000, 0x0004, 0x000C, 0x0018, 0x0020, 0x0090, channel_register(0, 0x18),
                    channel_register(1, 0x1C), 0x0808, 0x0C3C, 0x1000, 0x11F0, 0x4000, 0x4FFC):
        case.write(address, 0x5A5A5A5A)
        case.read(address)

    # addresses outside the map
    # Every channel block above the last channel is unmapped, one word of each.
    unmapped = [channel_register(channel, 4 * (channel % 8)) for channel in range(pte.CHANNELS, 8)]
    for address in [0x002C, 0x003C, 0x0064, 0x007C, 0x0094, 0x00A4, 0x00FC, 0x0140, 0x01FC] + unmapped + \
            [0x02FC, 0x0880, 0x0A00, 0x0BFC, 0x0C40, 0x0D00, 0x0E00, 0x0E3C, 0x0FFC, 0x1200, 0x3FFC, 0x5000,
             0x8000, 0xFFFC]:
        case.read(address)
        case.write(address, 0x12345678)
    case.read(0x0003)
    case.write(0x0046, 0x00001234)
    case.read(0x0044)
    case.write(0x0044, 0x3400)

    # a write and a read waiting together: the write goes first
    case.emit("pair", a=0x0084, b=0x000000A5, c=0xFF)
    case.time += 12 * AXI
    case.at(case.time, lambda when: case.model.write(when, 0x0084, 0xA5))
    case.emit("split", argument=pte.OKAY, a=0x0060, b=0x13, c=5)
    case.time += 12 * AXI
    case.at(case.time, lambda when: case.model.write(when, 0x0060, 0x13))
    case.read(0x0060)
    case.read(0x0084)
    case.write(0x0084, 0x04)

    # estimator entries: running, reserved, gated, and as the gate opens
    start_lines(case)
    settle_estimator(case, (1 << 21) + 777)
    case.wait(200)
    case.read(0x0020)
    case.read(0x0024)
    case.read(0x0024)
    for entry in range(32):
        for word in range(4):
            case.read(estimator_address(entry, word), late=(entry + word) % 2 == 1)
    for entry in (3, 18, 7, 22, 0, 23, 11, 16):
        case.read(estimator_address(entry, entry % 4))
    case.write(0x0008, 0x3B)
    case.read(estimator_address(4, 0))
    case.write(0x0008, REGION_ALL)
    case.read(estimator_address(4, 0))
    case.write(0x0008, 0x3B)
    case.read(estimator_address(24, 0))
    case.write(0x0008, REGION_ALL)

    # holdover store: running and gated
    case.write(channel_register(0, 0x00), select_line(0))
    case.write(0x00A0, 0x0300)
    case.syn_go(case.traffic(40, channels=(0,), references=(0,)))
    case.drain()
    case.control_check()
    for record in range(6):
        case.read(holdover_address(0, record, record % 2))
    case.write(0x0008, 0x1F)
    case.read(holdover_address(0, 1, 0))
    case.write(0x0008, REGION_ALL)
    case.read(holdover_address(0, 1, 0))

    # W1C and irq, from both core_clk phases
    case.write(0x0010, 0xFFFFFFFF)
    case.write(0x0014, 0x00020000)
    case.line_base[1] += 1 << 24
    case.syn_go([case.line_word(1), case.line_word(1)])
    case.drain()
    case.read(0x0010, mask=0x00020000)
    case.irq(1)
    case.write(0x0010, 0x00020000, late=True)
    case.read(0x0010, mask=0x00020000, late=True)
    case.irq(0)
    case.write(0x0014, 0)

    # Record drops come last, so that the register checks keep their timing.
    record_drops(case)
    idle_entry_drops(case)
    case.end()
    return case


# ------------------------------------------------------------------------
# axi: record drops and IRQ_STATUS bit 24
# ------------------------------------------------------------------------

DROP_BIT = 1 << pte.IRQ_DROP

# Same-cycle trials: ts_clk cycles between the two drops, core_clk cycles
# waited before the write, and the core_clk cycle in which the second drop is
# counted, taken from the cycle in which the write acts. The record's
# crossing into core_clk sets that cycle, so the values were measured on the
# RTL with the bench's clock phases, where the trials follow the register
# checks of the axi case. They must be measured again after a change to any
# earlier command of the case or to the record path. A shift of the drop
# against the write by whole cycles flips a trial at 0 or -1, and the bench
# then fails.
SAME_CYCLE_TRIALS = [(1, 0, 1), (1, 1, 0), (1, 2, -1), (1, 0, 2), (0, 0, -2), (3, 6, 0)]


def reserved_record(case, port, kind):
    return build_record(case.rng, port, 0, 700, kind=kind)


def same_cycle_trial(case, gap, wait, offset):
    """One drop sets bit 24, and a write of 1 to it acts offset cycles before the next drop is counted."""
    first = case.ts_go([(0, reserved_record(case, 1, 1)), (gap, reserved_record(case, 2, 3))])
    case.ts_at(first + 1)
    case.drop_actions(lambda tag: tag != ("record", first + 1))
    case.wait(wait)
    case.emit("write", argument=pte.OKAY, a=0x0010, b=DROP_BIT)
    case.time += 6 * AXI
    second = case.records[first + 1][1]
    case.at(case.time, lambda when: case.model.write(when, 0x0010, DROP_BIT))
    case.at(case.time + offset * CORE, lambda when: case.model.record(when, second))
    case.read(0x0010)
    case.irq(int(offset >= 0))
    case.read(0x001C)


def drop_checks(case, count, status, level):
    case.read(0x0010)
    case.read(0x001C)
    case.irq(level)
    assert case.model.ingest.drop_count == count and case.model.irq_status == status, \
        (case.name, count, case.model.ingest.drop_count, hex(case.model.irq_status))


def record_drops(case):
    # W1C beside a drop, same cycle and either side
    case.write(0x0010, 0xFFFFFFFF)
    case.write(0x0014, DROP_BIT)
    for gap, wait, offset in SAME_CYCLE_TRIALS:
        same_cycle_trial(case, gap, wait, offset)
    case.write(0x0010, 0xFFFFFFFF)

    # IRQ_ENABLE writable bits
    case.write(0x0014, 0xFFFFFFFF)
    case.read(0x0014)
    case.write(0x0014, DROP_BIT)
    case.read(0x0010)
    case.irq(0)

    # drop in mid-traffic
    items = common_records(case, 240, 600)
    items[150] = (0, reserved_record(case, 5, 2))
    case.ts_mark()
    first = case.ts_go(items)
    case.ts_at(first + 100)
    case.read(0x0010, mask=DROP_BIT)
    case.irq(0)
    case.ts_wait()
    case.wait(60)
    case.read(0x0010)
    case.read(0x001C)
    case.rx_check()
    case.irq(1)

    # write of 0, then of 1
    case.write(0x0010, ~DROP_BIT)
    case.read(0x0010)
    case.irq(1)
    case.write(0x0010, DROP_BIT)
    case.read(0x0010)
    case.irq(0)
    case.read(0x001C)

    # drops with only bit 24 disabled
    case.write(0x0014, 0x00FF3F03)
    items = common_records(case, 120, 600)
    items[40] = (0, reserved_record(case, 3, 3))
    items[90] = (0, reserved_record(case, 12, 1))
    case.ts_go(items)
    case.ts_wait()
    case.wait(60)
    case.read(0x0010)
    case.irq(0)
    case.read(0x001C)
    case.write(0x0014, 0x01FF3F03)
    case.irq(1)
    case.write(0x0010, 0xFFFFFFFF)
    case.irq(0)
    case.write(0x0014, DROP_BIT)

    # records discarded with R1 off
    case.write(0x0008, REGION_ALL & ~0x1)
    case.ts_go([(0, reserved_record(case, port, 1 + port % 3)) for port in range(6)])
    case.ts_wait()
    case.wait(60)
    case.read(0x001C)
    case.read(0x0018)
    case.read(0x0010)
    case.irq(0)
    case.write(0x0008, REGION_ALL)

    # core_rst_n, drop still in the record FIFO at the fall
    case.ts_go([(0, reserved_record(case, 6, 2))])
    case.ts_wait()
    case.wait(60)
    case.read(0x0010)
    case.read(0x001C)
    case.irq(1)
    first = case.ts_go([(0, reserved_record(case, 7, 2))])
    case.ts_at(first + 1)
    core_pulse(case)
    case.read(0x001C)
    case.read(0x0010)
    case.read(0x0014)
    case.irq(0)

    # core_rst_n, drop offered near the end
    hold = 30
    case.sync()
    first = case.ts_go([(10, reserved_record(case, 8, 1))])
    case.emit("reset", argument=CORE_RESET, a=hold, b=0, c=0)
    release = case.time + hold * CORE + 700 * PS
    case.model.now = release
    case.model.reset_core()
    case.reschedule_records(first, release + 3 * TS)
    case.time = release
    case.ts_wait()
    case.wait(60)
    case.read(0x001C)
    case.read(0x0010)
    case.mark_base = 0
    case.rx_check()
    case.irq(0)
    case.write(0x0014, DROP_BIT)
    case.irq(1)
    case.write(0x0010, DROP_BIT)
    case.irq(0)

    # axi_rst_n, drop counted near the end
    # Each irq command samples just before the next axi_clk edge. The pin
    # shows the bit again from the fifth edge after the release, so the
    # samples before edges 1 to 5 must be low and the one before edge 6 high.
    hold = 40
    case.ts_go([(12, reserved_record(case, 9, 3))])
    case.emit("reset", argument=AXI_RESET, a=hold, b=0, c=0)
    case.time += hold * CORE
    for _ in range(5):
        case.irq(held=True)
    case.irq(1)
    case.time += 6 * AXI
    case.read(0x0010)
    case.read(0x001C)
    case.read(0x0014)
    case.irq(1)

    # ts_rst_n and syn_rst_n, each alone with the bit set and the links idle
    count = case.model.ingest.drop_count
    case.emit("reset", argument=TS_RESET, a=25, b=0, c=0)
    case.time += 25 * CORE
    case.wait(20)
    drop_checks(case, count, DROP_BIT, 1)
    case.emit("reset", argument=SYN_RESET, a=30, b=0, c=0)
    case.time += 30 * CORE
    case.wait(20)
    drop_checks(case, count, DROP_BIT, 1)
    case.write(0x0010, DROP_BIT)
    case.irq(0)

    # ts_rst_n, drop still in the record FIFO at the fall
    # The record is taken 1.58 ns before the pin falls and is still in the
    # FIFO, so it is lost and neither counted nor flagged.
    first = case.ts_go([(0, reserved_record(case, 13, 1))])
    case.ts_at(first + 1)
    case.drop_actions(lambda tag: tag != ("record", first))
    case.emit("reset", argument=TS_RESET, a=25, b=0, c=0)
    case.time += 25 * CORE
    case.wait(40)
    drop_checks(case, count, 0, 0)
    case.read(0x0018)

    # ts_rst_n, drop offered near the end
    hold = 25
    first = case.ts_go([(8, reserved_record(case, 10, 2))])
    case.emit("reset", argument=TS_RESET, a=hold, b=0, c=0)
    release = case.time + hold * CORE + 700 * PS
    case.reschedule_records(first, release + 3 * TS)
    case.ts_wait()
    case.wait(60)
    drop_checks(case, count + 1, DROP_BIT, 1)
    case.write(0x0010, DROP_BIT)
    case.irq(0)

    # syn_rst_n, drop counted near the end
    hold = 30
    case.ts_go([(9, reserved_record(case, 11, 1))])
    case.emit("reset", argument=SYN_RESET, a=hold, b=0, c=0)
    case.time += hold * CORE
    case.ts_wait()
    case.wait(60)
    drop_checks(case, count + 2, DROP_BIT, 1)
    case.write(0x0010, DROP_BIT)
    case.irq(0)
    case.read(0x0018)
    case.write(0x0014, 0)


# ------------------------------------------------------------------------
# axi: drops at the entry to idle
# ------------------------------------------------------------------------

# Idle entry trials: ts_clk cycles before the record is offered, core_clk
# cycles waited before the write that turns R1 off, and the core_clk edge on
# which the ingest takes the record, or would take it had R1 run on, counted
# from R1's last edge. At edge 1 the record is left in the FIFO for the flush,
# and at edge 8 it is the first record that the link discards. The values were
# measured on the RTL like those of SAME_CYCLE_TRIALS, and must be measured
# again after a change to an earlier command of the case.
IDLE_ENTRY_TRIALS = [(3, 8, -1), (1, 0, 1), (4, 0, 8), (3, 6, 0)]

# The last trial alone reads DROP_COUNT and RX_COUNT during idle. Its reads
# follow the write that turns R1 off, so no record of the trials moves. Its
# record leaves drop_pulse and rx_pulse at 1 for the whole idle period, which
# a counter that ignores ingest_clocked counts in every cycle.


def idle_entry_trial(case, gap, wait, edge, counts=False):
    """A reserved record reaches the ingest beside the edge on which R1 stops."""
    first = case.ts_go([(gap, reserved_record(case, 14, 2))])
    case.drop_actions(lambda tag: tag != ("record", first))
    case.wait(wait)

    # The model takes the record at the ingest's edge, not at the link.
    record = case.records[first][1]
    case.at(case.time + 6 * AXI + edge * CORE, lambda when: case.model.record(when, record))
    case.write(0x0008, REGION_ALL & ~0x1)
    case.wait(20)
    case.read(0x0010)
    case.irq(int(edge <= 0))
    if counts:
        case.read(0x001C)
        case.read(0x0018)

    # cleared during idle
    case.write(0x0010, DROP_BIT)
    case.read(0x0010)
    for _ in range(4):
        case.irq(0)
        case.wait(25)
    case.read(0x0010)
    case.irq(0)
    if counts:
        case.read(0x001C)
        case.read(0x0018)

    # R1 back on
    case.write(0x0008, REGION_ALL)
    case.wait(20)
    case.read(0x0010)
    case.irq(0)


def idle_entry_drops(case):
    case.write(0x0014, DROP_BIT)
    last = len(IDLE_ENTRY_TRIALS) - 1
    for number, trial in enumerate(IDLE_ENTRY_TRIALS):
        idle_entry_trial(case, *trial, counts=number == last)
        case.read(0x001C)
        case.read(0x0018)

    # core_rst_n clears both counts, and a drop after it counts from 0
    core_pulse(case)
    case.read(0x001C)
    case.read(0x0018)
    case.read(0x0010)
    case.write(0x0014, DROP_BIT)
    case.ts_go([(0, reserved_record(case, 15, 1))])
    case.ts_wait()
    case.wait(60)
    case.read(0x001C)
    case.read(0x0018)
    case.read(0x0010)
    case.irq(1)
    case.write(0x0010, DROP_BIT)
    case.irq(0)
    case.write(0x0014, 0)


# ------------------------------------------------------------------------
# resets
# ------------------------------------------------------------------------

def reset_traffic(case, offset, count):
    records = common_records(case, count, offset, delays=(3000, 9000))
    words = case.traffic(count * TS // SYN + 20)
    return records, words


def reset_core():
    case = Case("reset_core", 88, 200)
    case.write(channel_register(0, 0x04), 0x1234)
    case.write(channel_register(1, 0x08), 0x0123)
    start_lines(case)
    settle_estimator(case, 500)
    case.write(channel_register(1, 0x00), select_line(3))
    records, words = reset_traffic(case, 500, 600)
    # A gap before record 300, so that it is offered only once the reset is on.
    records[300] = (8, records[300][1])
    case.ts_mark()
    ts_first = case.ts_go(records)
    syn_first = case.syn_go(words)
    syn_last = syn_first + len(words)

    # core_rst_n while record 300 waits and an estimator read is open
    cut = ts_first + 300
    case.ts_at(cut)
    reset_time = case.record_times[cut - 1] + TS // 2 + 300 * PS
    hold = 40
    release = reset_time + hold * CORE + 400 * PS
    uncertain = [place for place in range(syn_first, syn_last)
                 if reset_time - 6 * SYN <= case.word_times[place] < release + 8 * SYN]
    before = [place for place in range(syn_first, syn_last) if case.word_times[place] < reset_time - 6 * SYN]
    after = [place for place in range(syn_first, syn_last) if case.word_times[place] >= release + 8 * SYN]
    case.drop_actions(lambda tag: not (tag and tag[0] == "word" and tag[1] in uncertain + after))
    case.sync(reset_time - 1)
    emitted = case.model.control_words[case.control_mark:]
    maybe = replay(case, case.model.copy(), [place for place in uncertain if case.word_times[place] < reset_time])
    assert len(before) > 50

    case.emit("reset", argument=CORE_RESET, a=hold, b=3, c=estimator_address(9, 0))
    case.control_check(slack=len(maybe) + 6, choices=[emitted + maybe])
    case.mark_base = 0

    # everything after the release starts from reset
    case.model.now = release
    case.model.reset_core()
    case.control_mark = 0
    case.reschedule_records(cut, release + 3 * TS)
    case.time = release
    case.read(PARAMS)
    case.read(0x0000)
    for address in (0x0008, channel_register(0, 0x04), channel_register(1, 0x08), channel_register(1, 0x00)):
        case.read(address)
    case.read(0x000C, mask=0x3F00)
    case.ts_wait()
    case.syn_wait()
    case.wait(300)
    case.rx_check()
    window_registers(case)
    case.poll(0x000C, 0x1, 0x1)
    case.read(0x0020)
    choices = []
    post = [place for place in uncertain if case.word_times[place] >= release]
    for skip in range(len(post) + 1):
        fresh = pte.Pte()
        fresh.now = release
        fresh.frame_start = release
        result = replay(case, fresh, post[skip:] + after)
        if result not in choices:
            choices.append(result)
    case.control_check(choices=choices)

    # core_rst_n as an access is taken on the first or second axi_clk edge
    # after the fall, from both core_clk phases. The access answers SLVERR
    # and data 0, a write leaves its register at the reset value, and the
    # next access is offered in the first axi_clk cycle after the release.
    # An access offered later in the pulse waits for the release.
    cuts = [(1, False, 0x0040, 0x1234), (1, True, channel_register(1, 0x04), 0x00C0FFEE),
            (2, False, 0x0060, 0x13), (2, True, 0x0084, 0xA5),
            (1, False, 0x0000, None), (1, True, PARAMS, None),
            (2, False, channel_register(0, 0x08), None), (2, True, 0x0044, None),
            (3, False, 0x0048, 0x0077), (3, True, 0x0000, None),
            (2, False, PARAMS, None), (1, False, PARAMS, 0xFFFFFFFF), (2, True, PARAMS, 0x00010002),
            (3, False, PARAMS, None)]
    for number, (edge, late, address, data) in enumerate(cuts):
        case.reset_edge(edge, late, address, data, hold=12 + 3 * number)
        case.read(address, late=number % 2 == 1)

    # writes of PARAMS are refused and change nothing
    for data in (0x00000000, 0xFFFFFFFF, 0x00010002):
        case.write(PARAMS, data)
        case.read(PARAMS)

    # The same with records and line words running, the pin falling and
    # rising from 1 ps after a core_clk edge to 1 ps before the next
    case.write(0x0040, 0x2222)
    case.write(channel_register(1, 0x0C), 0x0033)
    case.ts_go(common_records(case, 160, 500, delays=(3000, 9000), gap=2))
    case.syn_go(case.traffic(160, channels=()))
    points = [(1, False, 1, -1, 0x0040, 0x1111), (1, True, 1, 1, 0x0000, None),
              (1, False, -1, 1, channel_register(0, 0x10), 0x0777), (1, True, -1, -1, 0x0084, None),
              (2, False, 1, -1, 0x0044, None), (2, True, 1, 1, 0x0014, 0x00FF0000),
              (2, False, -1, -1, 0x0008, None), (2, True, -1, 1, 0x00A0, 0x0102),
              (1, False, 267, 800, channel_register(1, 0x0C), None), (2, True, 800, 267, 0x0048, 0x0055),
              (3, False, -1, -1, 0x0040, None), (3, True, 1, 1, 0x0060, 0x0013),
              (1, True, -1, 1, PARAMS, None), (3, True, 267, 800, PARAMS, None)]
    for number, (edge, late, fall, rise, address, data) in enumerate(points):
        case.reset_edge(edge, late, address, data, hold=10 + 2 * number, fall=fall, rise=rise)
        case.read(address, late=number % 2 == 0)
        case.read(0x0000)
    case.ts_wait()
    case.syn_wait()
    case.wait(300)
    case.mark_base = 0
    case.rx_check()
    case.end()
    return case


def reset_axi():
    case = Case("reset_axi", 99, 200)
    case.write(channel_register(0, 0x04), 0x00ABCDEF)
    start_lines(case)
    settle_estimator(case, 4321)
    case.write(channel_register(0, 0x00), select_line(2))
    case.write(channel_register(1, 0x00), SELECT_ESTIMATOR)
    records, words = reset_traffic(case, 4321, 500)
    case.ts_mark()
    first = case.ts_go(records)
    case.syn_go(words)

    # axi_rst_n while an estimator read is open, then an access at once
    case.ts_at(first + 200)
    case.emit("reset", argument=AXI_RESET, a=30, b=1, c=estimator_address(5, 1))
    case.time += 30 * CORE
    case.read(PARAMS)
    case.read(0x0000)
    case.read(channel_register(0, 0x04))
    case.read(estimator_address(2, 0))
    case.read(0x0024)
    # a short pulse, with the slave idle
    case.ts_at(first + 350)
    case.emit("reset", argument=AXI_RESET, a=3, b=0, c=0)
    case.time += 3 * CORE
    case.read(channel_register(1, 0x00))

    # axi_rst_n in the cycle in which a write, then a read, is offered: neither is taken
    case.emit("reset", argument=AXI_RESET, a=6, b=1 << 2, c=0x0054)
    case.time += 4 * AXI + 6 * CORE
    case.read(0x0054)
    case.emit("reset", argument=AXI_RESET, a=6, b=2 << 2, c=0x0000)
    case.time += 4 * AXI + 6 * CORE
    case.read(0x0000)

    # axi_rst_n falling and rising from 1 ps after a core_clk edge to 1 ps
    # before the next, alone or as an offered access has its ready, and a
    # read in the first axi_clk cycle after each release
    case.write(0x0054, 0x0321)
    points = [(1, False, 1, -1, 0x0054), (2, True, -1, 1, channel_register(0, 0x04)),
              (0, False, -1, -1, 0x0054), (0, True, 1, 1, channel_register(0, 0x04)),
              (1, True, 1, -1, channel_register(1, 0x00)), (2, False, -1, 1, 0x0000),
              (0, False, 267, 800, 0x0054), (2, True, 800, 267, PARAMS),
              (1, False, 1, 1, PARAMS), (0, True, -1, -1, PARAMS)]
    for number, (offer, late, fall, rise, address) in enumerate(points):
        hold = 6 + number
        case.emit("reset", argument=AXI_RESET | (int(late) << 8), a=pulse_timing(hold, fall, rise),
                  b=offer << 2, c=address)
        case.time += 4 * AXI + hold * CORE
        case.read(address, late=number % 2 == 1)
    case.ts_wait()
    case.drain()
    case.control_check()
    case.rx_check()
    case.read(0x0020)
    case.end()
    return case


def reset_ts():
    case = Case("reset_ts", 111, 200)
    start_lines(case)
    settle_estimator(case, -777)
    case.write(channel_register(0, 0x00), SELECT_ESTIMATOR)
    case.write(channel_register(1, 0x00), select_line(7))
    records, words = reset_traffic(case, -777, 400)
    tail = [(0, build_record(case.rng, port % 16, -777, 100 + port)) for port in range(48)]
    case.ts_mark()
    first = case.ts_go(records + tail)
    case.syn_go(words)

    # ts_rst_n while record 250 waits: records still in the FIFO are lost
    cut = first + 250
    case.ts_at(cut)
    hold = 25
    release = case.time + hold * CORE + 700 * PS
    case.emit("reset", argument=TS_RESET, a=hold, b=0, c=0)
    case.reschedule_records(cut, release + 3 * TS)
    case.time = release
    case.read(PARAMS)
    case.ts_wait()
    case.drain()
    case.wait(200)
    case.control_check()
    case.rx_check(tolerance=6)
    for port in range(pte.PORTS):
        case.read(0x0800 + 8 * port)
        case.read(0x0804 + 8 * port)
    case.read(0x0020)
    case.read(0x000C, mask=0x3)

    # ts_rst_n with the ingest region off, where ts_rec_ready follows the
    # link's reset alone: the waiting record is not taken before the fourth
    # ts_clk edge after the release
    case.write(0x0008, REGION_ALL & ~0x1)
    first = case.ts_go([(0, build_record(case.rng, port % 16, -777, 100 + port)) for port in range(64)])
    case.ts_at(first + 20)
    hold = 10
    case.emit("reset", argument=TS_RESET, a=hold, b=0, c=0)
    case.reschedule_records(first + 20, case.time + hold * CORE + 5 * TS)
    case.time += hold * CORE
    case.read(PARAMS)
    case.ts_wait()
    case.end()
    return case


def reset_syn():
    case = Case("reset_syn", 122, 200)
    start_lines(case)
    settle_estimator(case, 2222)
    case.write(channel_register(0, 0x00), SELECT_ESTIMATOR)
    case.write(channel_register(1, 0x00), select_line(1))
    records, words = reset_traffic(case, 2222, 300)
    case.ts_mark()
    case.ts_go(records)
    syn_first = case.syn_go(words)
    syn_last = syn_first + len(words)

    # syn_rst_n as word 120 goes out: words in both FIFOs are lost
    cut = syn_first + 120
    case.syn_at(cut)
    reset_time = case.word_times[cut - 1] - SYN // 2 + 300 * PS
    hold = 30
    release = reset_time + hold * CORE + 400 * PS
    uncertain = [place for place in range(syn_first, syn_last)
                 if reset_time - 4 * SYN <= case.word_times[place] < release + 8 * SYN]
    after = [place for place in range(syn_first, syn_last) if case.word_times[place] >= release + 8 * SYN]
    pre = [place for place in uncertain if case.word_times[place] < reset_time]
    post = [place for place in uncertain if case.word_times[place] >= release]
    case.drop_actions(lambda tag: not (tag and tag[0] == "word" and tag[1] in uncertain + after))
    case.sync(reset_time - 1)
    emitted = case.model.control_words[case.control_mark:]
    at_reset = case.model.copy()
    for place in uncertain + after:
        case.resolve_word(place)

    case.emit("reset", argument=SYN_RESET, a=hold, b=0, c=0)
    maybe = replay(case, at_reset.copy(), pre)
    case.control_check(slack=len(maybe) + 6, choices=[emitted + maybe])
    case.time = release
    case.read(PARAMS)
    case.read(0x0000)
    case.ts_wait()
    case.drain()
    choices = []
    for taken in range(len(pre) + 1):
        start = at_reset.copy()
        replay(case, start, pre[:taken])
        for skip in range(len(post) + 1):
            result = replay(case, start.copy(), post[skip:] + after)
            if result not in choices:
                choices.append(result)
    replay(case, case.model, pre + post[3:] + after)
    case.control_mark = len(case.model.control_words)
    case.control_check(choices=choices)
    case.rx_check()
    case.read(0x000C, mask=0x0F03)
    case.end()
    return case


CASES = [workload, window, estimator, dpll, holdover, idle, axi, reset_core, reset_axi, reset_ts, reset_syn, select]


def main():
    names = sys.argv[1:]
    for builder in CASES:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        case.write_files()
        print(f"{case.name}: {len(case.commands)} commands, {len(case.records)} records, "
              f"{len(case.words)} phase words, {len(case.expected)} expected words, "
              f"about {case.time / US:.1f} us")


if __name__ == "__main__":
    main()
