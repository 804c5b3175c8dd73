# ==========================================================================
# pte_model.py  Milkwort-PTE bit-exact reference model
# ==========================================================================

import copy

CHANNELS = 2
PORTS = 16
REFERENCES = 8
INPUTS = PORTS + REFERENCES

CORE_FS = 1066700
FRAME_FS = 24 * CORE_FS
TS_FS = 2560000
SYN_FS = 6400000

# Nominal pipeline delays, in core cycles. Tests are built so that their
# results do not depend on these.
INGEST_CYCLES = 12
SYN_CYCLES = 6

OKAY = 0
SLVERR = 2

# PARAMS bits 23:16, major and minor release
REVISION = 0x16

# IRQ_STATUS bits
IRQ_VALID_FELL = 0
IRQ_CONVERGED_ROSE = 1
IRQ_HOLDOVER = 8
IRQ_SLIP = 16
IRQ_DROP = 24


# ------------------------------------------------------------------------
# Integer functions
# ------------------------------------------------------------------------

def wrap(value, width):
    return value & ((1 << width) - 1)


def sext(value, width):
    value = wrap(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def swrap(value, width):
    return sext(wrap(value, width), width)


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def asr(value, shift):
    return value >> shift


def div(numerator, denominator):
    assert denominator > 0
    return numerator // denominator


def msb(value):
    assert value > 0
    return value.bit_length() - 1


def variance_value(code):
    return (code & 0x7FF) << (code >> 11)


def variance_code(value):
    assert value >= 0
    if value < 2048:
        return value
    exponent = msb(value) - 10
    if exponent > 31:
        return 0xFFFF
    return (exponent << 11) | (value >> exponent)


# ------------------------------------------------------------------------
# Ingest
# ------------------------------------------------------------------------

def record_fields(record):
    return {
        "port": (record >> 124) & 0xF,
        "kind": (record >> 122) & 0x3,
        "t1": (record >> 90) & 0x3FFFFFFF,
        "t2": (record >> 60) & 0x3FFFFFFF,
        "t3": (record >> 30) & 0x3FFFFFFF,
        "t4": record & 0x3FFFFFFF,
    }


def make_record(port, t1, t2, t3, t4, kind=0):
    mask = 0x3FFFFFFF
    return ((port & 0xF) << 124) | ((kind & 3) << 122) | ((t1 & mask) << 90) \
        | ((t2 & mask) << 60) | ((t3 & mask) << 30) | (t4 & mask)


def round_trip(t1, t2, t3, t4, asymmetry):
    forward = swrap(t2 - t1, 30)
    backward = swrap(t4 - t3, 30)
    round_time = swrap(t4 - t1, 30)
    turn = swrap(t3 - t2, 30)
    delay = sat(asr(round_time - turn, 1), 32)
    offset = sat(asr(forward - backward - asymmetry, 1), 32)
    return offset, delay


class Ingest:
    def __init__(self):
        self.asymmetry = [0] * PORTS
        self.rx_count = 0
        self.drop_count = 0

    def take(self, record):
        fields = record_fields(record)
        self.rx_count = wrap(self.rx_count + 1, 32)
        if fields["kind"] != 0:
            self.drop_count = wrap(self.drop_count + 1, 32)
            return None
        port = fields["port"]
        offset, delay = round_trip(fields["t1"], fields["t2"], fields["t3"], fields["t4"],
                                   sext(self.asymmetry[port], 32))
        return port, offset, delay


# ------------------------------------------------------------------------
# Filter window
# ------------------------------------------------------------------------

class FilterWindow:
    DEPTH = 128

    def __init__(self):
        self.flush()

    def flush(self):
        self.entries = [None] * self.DEPTH
        self.pointer = 0
        self.count = 0
        self.fresh = False
        self.sequence = 0

    def write(self, offset, delay):
        self.entries[self.pointer] = (offset, delay, self.sequence)
        self.sequence += 1
        self.pointer = (self.pointer + 1) % self.DEPTH
        self.count = min(self.count + 1, self.DEPTH)
        self.fresh = True

    def minimum(self):
        held = [entry for entry in self.entries if entry is not None]
        if not held:
            return None
        best = min(held, key=lambda entry: (entry[1], -entry[2]))
        return best[0], best[1]

    def take(self):
        self.fresh = False
        return self.minimum()

    def status(self):
        return self.count | (int(self.fresh) << 9) | (int(self.count > 0) << 16)


# ------------------------------------------------------------------------
# Line phase front end
# ------------------------------------------------------------------------

class LineReference:
    def __init__(self):
        self.reset()

    def reset(self):
        self.started = False
        self.last = 0
        self.phase = 0
        self.settle = 0
        self.valid = False
        self.fresh = False
        self.slip_count = 0
        self.silent_frames = 0

    def word(self, word, slip_limit, settle_words):
        """Take one TDC word; returns True on a slip."""
        self.silent_frames = 0
        if not self.started:
            self.started = True
            self.last = word
            self.phase = 0
            self.settle = settle_words
            self.valid = False
            return False
        step = swrap(word - self.last, 35)
        self.last = word
        if abs(step) > slip_limit:
            self.slip_count = min(self.slip_count + 1, 255)
            self.settle = settle_words
            self.valid = False
            self.fresh = False
            return True
        self.phase = wrap(self.phase + step, 48)
        if self.settle > 0:
            self.settle -= 1
        self.valid = self.settle == 0
        if self.valid:
            self.fresh = True
        return False

    def frame(self, line_timeout):
        self.silent_frames += 1
        if self.silent_frames > line_timeout:
            self.valid = False
            self.fresh = False


# ------------------------------------------------------------------------
# Estimator
# ------------------------------------------------------------------------

class EstimatorInput:
    def __init__(self):
        self.reset()

    def reset(self):
        self.x = 0
        self.f = 0
        self.p = 0
        self.n = 0
        self.initialized = False
        self.known = False


class Estimator:
    N_LIMIT = (1 << 24) - 1

    def __init__(self):
        self.r_packet = 0x3400
        self.r_line = 0x3400
        self.q_packet = 0x0001
        self.q_line = 0x0001
        self.kf_packet = 0x0100
        self.kf_line = 0x0100
        self.packet_timeout = 0xFFFFFF
        self.line_timeout = 0xFFFFFF
        self.conv_exp = 0x0A
        self.inputs = [EstimatorInput() for _ in range(INPUTS)]
        self.flush()

    def flush(self):
        for item in self.inputs:
            item.reset()
        self.combined_offset = 0
        self.combined_freq = 0
        self.exponent = 0
        self.est_valid = False
        self.events = []
        self.start_frame()

    def start_frame(self):
        self.sum_weight_offset = 0
        self.sum_offset = 0
        self.sum_weight_freq = 0
        self.sum_freq = 0
        self.next_exponent = 31

    @property
    def converged(self):
        return self.est_valid and self.exponent <= self.conv_exp

    def update(self, item, z, q_code, r_code, kf):
        """One measurement update; item.n is already advanced."""
        n = item.n
        xp = swrap(item.x + asr(item.f * n, 22), 46)
        pp = variance_value(item.p) + asr(variance_value(q_code) * n, 24)
        total = pp + variance_value(r_code)
        if total == 0:
            gain = 0
        else:
            shift = max(0, msb(total) - 15)
            gain = min(65535, div(asr(pp, shift) * (1 << 16), asr(total, shift)))
        innovation = sat(swrap(z - xp, 46), 36)
        item.x = swrap(xp + asr(gain * innovation, 16), 46)
        item.p = variance_code(asr(pp * (65536 - gain), 16))
        item.f = sat(item.f + asr(kf * innovation * (1 << 22), 16 + msb(n)), 30)
        item.n = 0

    def visit(self, index, z, reference_valid=True):
        """Visit input index with measurement z (None when not fresh)."""
        item = self.inputs[index]
        packet = index < PORTS
        timeout = self.packet_timeout if packet else self.line_timeout
        item.n = min(item.n + 1, self.N_LIMIT)
        advanced = item.n
        if item.initialized and advanced > timeout:
            item.initialized = False
            item.known = False
        xp = swrap(item.x + asr(item.f * item.n, 22), 46)
        if z is not None:
            if item.initialized:
                self.update(item, z,
                            self.q_packet if packet else self.q_line,
                            self.r_packet if packet else self.r_line,
                            self.kf_packet if packet else self.kf_line)
                xp = item.x
            else:
                item.x = z
                item.f = 0
                item.p = self.r_packet if packet else self.r_line
                item.n = 0
                item.initialized = True
                item.known = True
                xp = item.x
        valid = item.initialized and (advanced <= timeout or z is not None) and (packet or reference_valid)
        if valid:
            exponent = item.p >> 11
            weight = 1 << (15 - min(15, max(0, exponent - self.exponent)))
            if packet:
                self.sum_weight_offset += weight
                self.sum_offset += weight * swrap(xp - self.combined_offset, 46)
            self.sum_weight_freq += weight
            self.sum_freq += weight * item.f
            self.next_exponent = min(self.next_exponent, exponent)

    def end_frame(self):
        was_valid, was_converged = self.est_valid, self.converged
        if self.sum_weight_offset > 0:
            step = sat(div(self.sum_offset, self.sum_weight_offset), 32)
            self.combined_offset = swrap(self.combined_offset + step, 46)
            self.est_valid = True
        else:
            self.est_valid = False
        if self.sum_weight_freq > 0:
            self.combined_freq = sat(div(self.sum_freq, self.sum_weight_freq), 30)
        self.exponent = self.next_exponent
        if was_valid and not self.est_valid:
            self.events.append("valid_fell")
        if self.converged and not was_converged:
            self.events.append("converged_rose")
        self.start_frame()


# ------------------------------------------------------------------------
# Holdover
# ------------------------------------------------------------------------

class Holdover:
    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.per_store = (channels + 1) // 2
        self.depth = 256 // self.per_store
        self.hold_log = 4
        self.mean_log = 3
        self.stores = [[None] * 256, [None] * 256]
        self.sums = [0] * channels
        self.counts = [0] * channels
        self.sequence = [0] * channels
        self.pointer = [0] * channels
        self.valid_count = [0] * channels

    def place(self, channel, record_index):
        store = channel // self.per_store
        address = (channel % self.per_store) * self.depth + record_index
        return store, address

    def track(self, channel, frequency):
        self.sums[channel] += frequency
        self.counts[channel] += 1
        if self.counts[channel] < (1 << self.hold_log):
            return
        mean = asr(self.sums[channel], self.hold_log)
        store, address = self.place(channel, self.pointer[channel])
        self.stores[store][address] = (self.sequence[channel] << 32) | wrap(mean, 32)
        self.sequence[channel] = wrap(self.sequence[channel] + 1, 32)
        self.pointer[channel] += 1
        if self.pointer[channel] == self.depth:
            self.pointer[channel] = 0
        self.valid_count[channel] = min(self.valid_count[channel] + 1, self.depth)
        self.sums[channel] = 0
        self.counts[channel] = 0

    def enter(self, channel, last_frequency):
        """Holdover frequency on entry to holdover."""
        self.sums[channel] = 0
        self.counts[channel] = 0
        have = min(1 << self.mean_log, self.valid_count[channel])
        if have == 0:
            return last_frequency
        used = 1 << msb(have)
        total = 0
        for back in range(1, used + 1):
            index = (self.pointer[channel] - back) % self.depth
            store, address = self.place(channel, index)
            total += sext(self.stores[store][address], 32)
        return asr(total, msb(used))


# ------------------------------------------------------------------------
# DPLL channel
# ------------------------------------------------------------------------

class DpllChannel:
    def __init__(self):
        self.select = 0x2
        self.phase_offset = 0
        self.kp_ref = 0x0400
        self.ki_ref = 0x0010
        self.kp_out = 0x0400
        self.ki_out = 0x0010
        self.phase = 0
        self.integral = 0
        self.output_integral = 0
        self.holdover = True
        self.last_frequency = 0
        self.hold_freq = 0

    @property
    def source(self):
        return self.select & 0x3

    @property
    def reference(self):
        return (self.select >> 4) & 0x7

    @property
    def hold_frequency(self):
        """HOLD_FREQ: the holdover mean in holdover, else the last tracking FR."""
        return self.hold_freq if self.holdover else self.last_frequency

    def step(self, word, source_valid, source_phase, holdover_unit, index):
        """One update for feedback word; returns (control word, entered holdover).

        The update takes its mode, and in holdover HOLD_FREQ, as it starts
        and is applied whole. A SELECT write after the start, even one that
        lands while the update is still in the channel's pipeline, acts from
        the next update: an update started in holdover gives FR = I =
        HOLD_FREQ and is not averaged.
        """
        entered = False
        if not self.holdover and not source_valid:
            self.holdover = True
            entered = True
            self.hold_freq = holdover_unit.enter(index, self.last_frequency)
            frequency = self.last_frequency
            self.integral = frequency
        elif self.holdover:
            frequency = self.hold_freq
            self.integral = frequency
        else:
            error = sat(swrap(source_phase - self.phase, 48), 32)
            self.integral = sat(self.integral + asr(self.ki_ref * error, 16), 32)
            frequency = sat(self.integral + asr(self.kp_ref * error, 16), 32)
            self.last_frequency = frequency
            holdover_unit.track(index, frequency)
        self.phase = wrap(self.phase + frequency, 48)
        output_error = sat(swrap(self.phase - word, 35), 32)
        self.output_integral = sat(self.output_integral + asr(self.ki_out * output_error, 8), 43)
        control = sat(self.output_integral + asr(self.kp_out * output_error, 8), 43)
        return control, entered

    def write_select(self, value, holdover_unit, index):
        self.select = value & 0x73
        if self.source & 2:
            if not self.holdover:
                self.holdover = True
                self.hold_freq = holdover_unit.enter(index, self.last_frequency)
        else:
            self.holdover = False


# ------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------

RW_REGISTERS = {
    0x0008: (0x3F, 0x3F),
    0x0014: (0x01FF3F03, 0),
    0x0040: (0xFFFF, 0x3400),
    0x0044: (0xFFFF, 0x3400),
    0x0048: (0xFFFF, 0x0001),
    0x004C: (0xFFFF, 0x0001),
    0x0050: (0xFFFF, 0x0100),
    0x0054: (0xFFFF, 0x0100),
    0x0058: (0xFFFFFF, 0xFFFFFF),
    0x005C: (0xFFFFFF, 0xFFFFFF),
    0x0060: (0x1F, 0x0A),
    0x0080: (0xFFFFFFFF, 0x00010000),
    0x0084: (0xFF, 0x04),
    0x00A0: (0x0F0F, 0x0304),
}
for _port in range(PORTS):
    RW_REGISTERS[0x0100 + 4 * _port] = (0xFFFFFFFF, 0)
CHANNEL_RW = {0x00: (0x73, 0x2), 0x04: (0xFFFFFFFF, 0), 0x08: (0xFFFF, 0x0400),
              0x0C: (0xFFFF, 0x0010), 0x10: (0xFFFF, 0x0400), 0x14: (0xFFFF, 0x0010)}


class Pte:
    """Event-driven model of the whole block, on a nominal time line in fs."""

    def __init__(self, channels=CHANNELS):
        self.channels_count = channels
        self.now = 0
        self.reset_core()

    # reset and flush

    def reset_core(self):
        self.ingest = Ingest()
        self.windows = [FilterWindow() for _ in range(PORTS)]
        self.references = [LineReference() for _ in range(REFERENCES)]
        self.estimator = Estimator()
        self.holdover = Holdover(self.channels_count)
        self.channels = [DpllChannel() for _ in range(self.channels_count)]
        self.registers = {address: reset for address, (_, reset) in RW_REGISTERS.items()}
        self.irq_status = 0
        self.flag_cycles = {}
        self.slip_limit = 0x00010000
        self.settle_words = 4
        self.frame_start = self.now
        self.next_slot = 0
        self.pending = []
        self.control_words = []
        self.holdover_entries = []

    def flush_regions(self, regions):
        """Flush of regions 1 to 3 as their gates open."""
        if 1 in regions:
            self.pending = [event for event in self.pending if event[1] != "sample"]
        if 2 in regions:
            for window in self.windows:
                window.flush()
        if 3 in regions:
            self.estimator.flush()
            self.frame_start = self.now
            self.next_slot = 0

    @property
    def region_enable(self):
        return self.registers[0x0008]

    def region_on(self, region):
        return bool(self.region_enable >> (region - 1) & 1)

    # time

    def advance(self, time):
        """Run queued events and estimator visits up to time, events first on a tie."""
        while True:
            event_time = min((event[0] for event in self.pending), default=None)
            visit_time = self.frame_start + self.next_slot * CORE_FS if self.region_on(3) else None
            if event_time is not None and event_time <= time and (visit_time is None or event_time <= visit_time):
                self.run_event()
            elif visit_time is not None and visit_time <= time:
                self.run_visit()
            else:
                break
        self.now = max(self.now, time)

    def run_event(self):
        index = min(range(len(self.pending)), key=lambda number: self.pending[number][0])
        event = self.pending.pop(index)
        if event[1] == "sample":
            _, _, port, offset, delay = event
            if self.region_on(2):
                self.windows[port].write(offset, delay)

    def run_visit(self):
        slot = self.next_slot
        time = self.frame_start + slot * CORE_FS
        if slot < PORTS:
            window = self.windows[slot]
            z = None
            if window.fresh:
                offset = window.take()[0]
                z = offset * (1 << 12)
            self.estimator.visit(slot, z)
        else:
            reference = self.references[slot - PORTS]
            z = None
            if reference.fresh and reference.valid:
                reference.fresh = False
                z = swrap(reference.phase * (1 << 10), 46)
            self.estimator.visit(slot, z, reference.valid)
        self.next_slot += 1
        if self.next_slot == 24:
            self.estimator.end_frame()
            for reference in self.references:
                reference.frame(self.estimator.line_timeout)
            for event in self.estimator.events:
                if event == "valid_fell":
                    self.flag(IRQ_VALID_FELL, time)
                elif event == "converged_rose":
                    self.flag(IRQ_CONVERGED_ROSE, time)
            self.estimator.events = []
            self.next_slot = 0
            self.frame_start += FRAME_FS

    # stimulus

    def record(self, time, record):
        """A record accepted at the timestamp link at time."""
        self.advance(time)
        if not self.region_on(1):
            return None
        dropped = self.ingest.drop_count
        sample = self.ingest.take(record)
        if self.ingest.drop_count != dropped:
            self.flag(IRQ_DROP, time)
        if sample is not None:
            port, offset, delay = sample
            self.pending.append((time + INGEST_CYCLES * CORE_FS, "sample", port, offset, delay))
        return sample

    def phase_word(self, time, slot, word):
        """A phase word taken on the synthesizer link; returns (channel, control) or None.

        A feedback word's update is applied at its start, as its word leaves
        the input FIFO, so register writes after that time act from the
        channel's next update.
        """
        self.advance(time + SYN_CYCLES * CORE_FS)
        if slot < REFERENCES:
            if self.references[slot].word(word, self.slip_limit, self.settle_words):
                self.flag(IRQ_SLIP + slot, time + SYN_CYCLES * CORE_FS)
            return None
        channel_index = slot - REFERENCES
        if channel_index >= self.channels_count:
            return None
        channel = self.channels[channel_index]
        if channel.source == 0:
            valid = self.estimator.est_valid and self.region_on(3)
            source_phase = wrap(asr(self.estimator.combined_offset, 10) + sext(channel.phase_offset, 32), 48)
        elif channel.source == 1:
            reference = self.references[channel.reference]
            valid = reference.valid
            source_phase = reference.phase
        else:
            valid = False
            source_phase = 0
        control, entered = channel.step(word, valid, source_phase, self.holdover, channel_index)
        if entered:
            self.flag(IRQ_HOLDOVER + channel_index, time + SYN_CYCLES * CORE_FS)
            self.holdover_entries.append(channel_index)
        result = (channel_index, wrap(control, 43))
        self.control_words.append(result)
        return result

    # registers

    def channel_address(self, address):
        if 0x0200 <= address < 0x0200 + 0x20 * self.channels_count:
            return (address - 0x0200) // 0x20, (address - 0x0200) % 0x20
        return None

    def write(self, time, address, data):
        """A register write at time; returns the response."""
        self.advance(time)
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address in RW_REGISTERS:
            mask = RW_REGISTERS[address][0]
            old_enable = self.region_enable
            self.registers[address] = data & mask
            self.apply_register(address, old_enable)
            return OKAY
        if address == 0x0010:
            # An event in the cycle of the write keeps its bit
            cycle = time // CORE_FS
            kept = sum(1 << bit for bit, flagged in self.flag_cycles.items() if flagged == cycle)
            self.irq_status &= (~data & 0xFFFFFFFF) | kept
            return OKAY
        place = self.channel_address(address)
        if place is not None and place[1] in CHANNEL_RW:
            channel = self.channels[place[0]]
            value = data & CHANNEL_RW[place[1]][0]
            if place[1] == 0x00:
                channel.write_select(value, self.holdover, place[0])
            elif place[1] == 0x04:
                channel.phase_offset = value
            else:
                setattr(channel, {0x08: "kp_ref", 0x0C: "ki_ref", 0x10: "kp_out", 0x14: "ki_out"}[place[1]], value)
            return OKAY
        return SLVERR

    def apply_register(self, address, old_enable):
        value = self.registers[address]
        estimator = self.estimator
        if address == 0x0008:
            opened = ~old_enable & value
            self.flush_regions([region for region in (1, 2, 3) if opened >> (region - 1) & 1])
        elif 0x0040 <= address <= 0x0060:
            name = {0x40: "r_packet", 0x44: "r_line", 0x48: "q_packet", 0x4C: "q_line",
                    0x50: "kf_packet", 0x54: "kf_line", 0x58: "packet_timeout",
                    0x5C: "line_timeout", 0x60: "conv_exp"}[address]
            setattr(estimator, name, value)
        elif address == 0x0080:
            self.slip_limit = value
        elif address == 0x0084:
            self.settle_words = value
        elif address == 0x00A0:
            self.holdover.hold_log = value & 0xF
            self.holdover.mean_log = (value >> 8) & 0xF
        elif 0x0100 <= address < 0x0140:
            self.ingest.asymmetry[(address - 0x0100) // 4] = value

    def flag(self, bit, time):
        self.irq_status |= 1 << bit
        self.flag_cycles[bit] = time // CORE_FS

    @property
    def irq(self):
        return bool(self.irq_status & self.registers[0x0014])

    def status(self):
        estimator = self.estimator
        value = int(estimator.est_valid) | (int(estimator.converged) << 1) | (estimator.exponent << 16)
        for index, channel in enumerate(self.channels):
            value |= int(channel.holdover) << (8 + index)
        return value

    def read(self, time, address, capture=None):
        """A register read at time; returns (response, data), data None when unspecified."""
        self.advance(time)
        address &= 0xFFFC
        estimator = self.estimator
        if address == 0x0000:
            return OKAY, 0x50544531
        if address == 0x0004:
            return OKAY, REVISION << 16 | wrap(self.holdover.depth << 8, 16) | self.channels_count
        if address in RW_REGISTERS:
            return OKAY, self.registers[address]
        fixed = {
            0x000C: self.status(),
            0x0010: self.irq_status,
            0x0018: self.ingest.rx_count,
            0x001C: self.ingest.drop_count,
            0x0020: wrap(estimator.combined_offset, 32),
            0x0024: wrap(asr(estimator.combined_offset, 32), 32),
            0x0028: wrap(estimator.combined_freq, 32),
            0x0088: self.slip_bytes(0),
            0x008C: self.slip_bytes(4),
            0x0090: sum(int(reference.valid) << index for index, reference in enumerate(self.references)),
        }
        if address in fixed:
            return OKAY, fixed[address]
        place = self.channel_address(address)
        if place is not None:
            channel = self.channels[place[0]]
            if place[1] in CHANNEL_RW:
                value = channel.select if place[1] == 0 else getattr(
                    channel, {0x04: "phase_offset", 0x08: "kp_ref", 0x0C: "ki_ref",
                              0x10: "kp_out", 0x14: "ki_out"}[place[1]])
                return OKAY, value
            if place[1] == 0x18:
                return OKAY, int(channel.holdover) | (self.holdover.valid_count[place[0]] << 16)
            if place[1] == 0x1C:
                return OKAY, wrap(channel.hold_frequency, 32)
        if 0x0800 <= address < 0x0880:
            window = self.windows[(address - 0x0800) // 8]
            minimum = window.minimum()
            if minimum is None:
                return OKAY, None
            return OKAY, wrap(minimum[1] if address % 8 == 0 else minimum[0], 32)
        if 0x0C00 <= address < 0x0C40:
            window = self.windows[(address - 0x0C00) // 4]
            return OKAY, window.status()
        if 0x1000 <= address < 0x1200:
            entry, word = (address - 0x1000) // 16, (address // 4) % 4
            if entry >= INPUTS or not self.region_on(3):
                return SLVERR, 0
            item = estimator.inputs[entry]
            if not item.known:
                return OKAY, None
            return OKAY, wrap([item.x, asr(item.x, 32), item.f, item.p][word], 32)
        if 0x4000 <= address < 0x5000:
            if not self.region_on(6):
                return SLVERR, 0
            store, rest = (address - 0x4000) // 0x800, (address - 0x4000) % 0x800
            record = self.holdover.stores[store][rest // 8]
            if record is None:
                return OKAY, None
            return OKAY, wrap(record >> (32 * ((rest // 4) % 2)), 32)
        return SLVERR, 0

    def slip_bytes(self, first):
        return sum(self.references[first + index].slip_count << (8 * index) for index in range(4))

    def copy(self):
        return copy.deepcopy(self)
