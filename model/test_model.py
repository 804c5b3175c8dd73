# ==========================================================================
# test_model.py  Hand-computed checks of the reference model
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pte_model as model  # noqa: E402


# ------------------------------------------------------------------------
# Ingest
# ------------------------------------------------------------------------

def test_round_trip_paper_example():
    # T0 = 100 ns, T_AB = 530 ns, T_BA = 470 ns, timestamps in 62.5 ps
    offset, delay = model.round_trip(16000, 26080, 32000, 37920, 960)
    assert offset == 1600
    assert delay == 8000


def test_round_trip_wraps_and_rounds_down():
    t1 = (1 << 30) - 100
    assert model.round_trip(t1, 50, 250, 330, 0) == (35, 115)
    assert model.round_trip(t1, 50, 250, 330, -3) == (36, 115)
    assert model.round_trip(0, 10, 20, 101, 0)[0] == -36


def test_reserved_kind_is_dropped_and_counted():
    ingest = model.Ingest()
    assert ingest.take(model.make_record(3, 0, 10, 20, 30, kind=2)) is None
    assert ingest.take(model.make_record(3, 0, 10, 20, 30)) == (3, 0, 10)
    assert (ingest.rx_count, ingest.drop_count) == (2, 1)


# ------------------------------------------------------------------------
# Variance format
# ------------------------------------------------------------------------

def test_variance_code():
    assert model.variance_code(2047) == 2047
    assert model.variance_code(2048) == 0x0C00
    assert model.variance_code(65536) == 0x3400
    assert model.variance_value(0x3400) == 65536
    assert model.variance_code(3000) == 0x0DDC
    assert model.variance_code(3001) == 0x0DDC
    assert model.variance_value(0x0DDC) == 3000
    assert model.variance_code(2047 << 31) == 0xFFFF
    assert model.variance_code(1 << 42) == 0xFFFF


# ------------------------------------------------------------------------
# Filter window
# ------------------------------------------------------------------------

def test_window_minimum_newest_wins_and_wraps():
    window = model.FilterWindow()
    window.write(1, 50)
    window.write(2, -7)
    window.write(3, -7)
    assert window.minimum() == (3, -7)
    for index in range(125):
        window.write(10 + index, 100)
    assert window.count == 128
    assert window.minimum() == (3, -7)
    window.write(500, 200)
    window.write(501, 200)
    assert window.minimum() == (3, -7)
    window.write(502, 200)
    assert window.minimum() == (134, 100)


# ------------------------------------------------------------------------
# Line phase
# ------------------------------------------------------------------------

def test_line_unwrap_settle_and_slip():
    reference = model.LineReference()
    reference.word((1 << 35) - 10, 65536, 2)
    assert (reference.phase, reference.valid) == (0, False)
    reference.word(5, 65536, 2)
    assert (reference.phase, reference.valid) == (15, False)
    reference.word(25, 65536, 2)
    assert (reference.phase, reference.valid) == (35, True)
    assert reference.word(25 + 70000, 65536, 2)
    assert (reference.phase, reference.valid, reference.slip_count) == (35, False, 1)
    reference.word(25 + 70001, 65536, 2)
    reference.word(25 + 70003, 65536, 2)
    assert (reference.phase, reference.valid) == (38, True)


# ------------------------------------------------------------------------
# Estimator
# ------------------------------------------------------------------------

def test_estimator_update_by_hand():
    estimator = model.Estimator()
    estimator.visit(0, 40960)
    item = estimator.inputs[0]
    assert (item.x, item.f, item.p, item.n) == (40960, 0, 0x3400, 0)

    item.x = 0
    item.n = 11
    estimator.visit(0, 40960)
    assert item.x == 20480
    assert item.p == 0x2C00
    assert item.f == 83886080
    assert item.n == 0

    for _ in range(5):
        item.n += 1
    assert model.swrap(item.x + model.asr(item.f * item.n, 22), 46) == 20580


def test_combination_weighted_mean():
    estimator = model.Estimator()
    estimator.exponent = 5
    for index, (x, code) in enumerate([(1000, 0x3400), (2000, 0x2C00)]):
        item = estimator.inputs[index]
        item.x, item.p, item.initialized = x, code, True
        estimator.visit(index, None)
    estimator.end_frame()
    assert estimator.combined_offset == 1666
    assert estimator.est_valid
    assert estimator.exponent == 5


def test_combination_spread_settles_at_weighted_mean():
    estimator = model.Estimator()
    low = -(3 << 31)
    high = 3 << 31
    steps = []
    for _ in range(12):
        for index, x in enumerate((low, high)):
            item = estimator.inputs[index]
            item.x, item.p, item.initialized = x, 0x3400, True
            estimator.visit(index, None)
        before = estimator.combined_offset
        estimator.end_frame()
        steps.append(estimator.combined_offset - before)
    assert estimator.combined_offset == 0
    assert steps[:2] == [0, 0]
    high = (3 << 31) + 777
    for _ in range(4):
        for index, x in enumerate((low, high)):
            item = estimator.inputs[index]
            item.x = x
            estimator.visit(index, None)
        estimator.end_frame()
    assert estimator.combined_offset == 388


def test_combination_slews_by_bounded_steps():
    estimator = model.Estimator()
    target = 5 << 31
    offsets = []
    for _ in range(8):
        item = estimator.inputs[0]
        item.x, item.p, item.initialized = target, 0x3400, True
        estimator.visit(0, None)
        estimator.end_frame()
        offsets.append(estimator.combined_offset)
    most = (1 << 31) - 1
    assert offsets[:5] == [most, 2 * most, 3 * most, 4 * most, 5 * most]
    assert offsets[-1] == target


def test_measuring_visit_counts_whatever_the_timeout():
    estimator = model.Estimator()
    estimator.packet_timeout = 0
    estimator.visit(0, 4096)
    estimator.end_frame()
    assert estimator.est_valid and estimator.combined_offset == 4096
    estimator.visit(0, None)
    estimator.end_frame()
    assert not estimator.est_valid


def test_line_inputs_never_move_the_offset():
    estimator = model.Estimator()
    estimator.visit(0, 4096)
    estimator.visit(16, 1 << 40)
    estimator.end_frame()
    assert estimator.combined_offset == 4096


# ------------------------------------------------------------------------
# DPLL and holdover
# ------------------------------------------------------------------------

def test_dpll_first_update_by_hand():
    channel = model.DpllChannel()
    channel.holdover = False
    control, entered = channel.step(0, True, 1000, model.Holdover(), 0)
    assert not entered
    assert (channel.integral, channel.phase, channel.output_integral, control) == (0, 15, 0, 60)


def test_select_leaving_holdover_after_update_start():
    top = model.Pte()
    select = 0x0200
    top.write(0, select, 0x01)
    top.references[0].valid = True
    top.references[0].phase = 5000
    top.holdover.hold_log = 0
    top.phase_word(0, 8, 0)
    top.phase_word(0, 8, 0)
    top.write(0, select, 0x02)
    channel = top.channels[0]
    hold_freq = channel.hold_freq
    assert top.holdover.valid_count[0] == 2
    phase = channel.phase

    # the update starts in holdover, then SELECT returns to the line
    top.phase_word(0, 8, 0)
    top.write(0, select, 0x01)
    assert not channel.holdover
    assert channel.integral == hold_freq
    assert channel.phase == model.wrap(phase + hold_freq, 48)
    assert top.holdover.valid_count[0] == 2
    assert (top.holdover.sums[0], top.holdover.counts[0]) == (0, 0)

    # the next update tracks and is averaged
    top.phase_word(0, 8, 0)
    assert top.holdover.valid_count[0] == 3
    assert model.sext(top.holdover.stores[0][2], 32) == channel.last_frequency


def test_hold_freq_outside_holdover_is_last_tracking_frequency():
    top = model.Pte()
    select = 0x0200
    top.write(0, select, 0x01)
    top.references[0].valid = True
    top.holdover.hold_log = 0
    top.holdover.mean_log = 2
    for phase in (5000, 9000, 20000, 40000):
        top.references[0].phase = phase
        top.phase_word(0, 8, 0)
    channel = top.channels[0]
    last = channel.last_frequency
    assert top.read(0, select + 0x1C) == (model.OKAY, model.wrap(last, 32))
    top.write(0, select, 0x02)
    assert channel.hold_freq != last
    top.write(0, select, 0x01)
    assert top.read(0, select + 0x1C) == (model.OKAY, model.wrap(last, 32))

    # a fall-back takes the last tracking FR, not the earlier holdover mean
    top.references[0].valid = False
    phase = channel.phase
    top.phase_word(0, 8, 0)
    assert channel.holdover
    assert channel.phase == model.wrap(phase + last, 48)


def test_holdover_split():
    depths = {2: 256, 3: 128, 4: 128, 5: 85, 6: 85}
    for channels, depth in depths.items():
        unit = model.Holdover(channels)
        assert unit.depth == depth
    unit = model.Holdover(3)
    assert [unit.place(channel, 0) for channel in range(3)] == [(0, 0), (0, 128), (1, 0)]
    unit = model.Holdover(5)
    assert unit.place(4, 84) == (1, 169)
    unit = model.Holdover(6)
    assert [unit.place(channel, 0) for channel in range(6)] == [(0, 0), (0, 85), (0, 170), (1, 0), (1, 85), (1, 170)]
    unit = model.Holdover(2)
    assert [unit.place(channel, 255) for channel in range(2)] == [(0, 255), (1, 255)]


def test_holdover_mean_of_valid_records():
    unit = model.Holdover(4)
    unit.hold_log = 0
    for frequency in (10, 20, 30):
        unit.track(1, frequency)
    assert unit.valid_count[1] == 3
    assert unit.stores[0][128:131] == [10, (1 << 32) | 20, (2 << 32) | 30]
    assert unit.enter(1, 99) == 25
    assert unit.enter(2, 99) == 99
    for frequency in (-3, -4):
        unit.track(3, frequency)
    assert unit.enter(3, 0) == -4


def test_holdover_pointer_wraps_at_depth():
    unit = model.Holdover(6)
    unit.hold_log = 0
    for value in range(90):
        unit.track(5, value)
    assert unit.pointer[5] == 5
    assert unit.valid_count[5] == 85
    assert model.sext(unit.stores[1][170], 32) == 85
    assert unit.enter(5, 0) == model.asr(sum(range(82, 90)), 3)


def test_register_map_responses():
    top = model.Pte()
    assert top.read(0, 0x0000) == (model.OKAY, 0x50544531)
    assert top.read(0, 0x0004) == (model.OKAY, 0x00160002)
    assert top.write(0, 0x0000, 1) == model.SLVERR
    assert top.read(0, 0x002C) == (model.SLVERR, 0)
    assert top.read(0, 0x1000 + 16 * 24) == (model.SLVERR, 0)
    assert top.write(0, 0x0008, 0x3B) == model.OKAY
    assert top.read(0, 0x1000) == (model.SLVERR, 0)
    assert top.read(0, 0x0280) == (model.SLVERR, 0)
    assert top.read(0, 0x0200 + 0x20 * model.CHANNELS) == (model.SLVERR, 0)
    assert top.write(0, 0x0200 + 0x20 * model.CHANNELS, 1) == model.SLVERR
    assert top.read(0, 0x021C) == (model.OKAY, 0)
    assert top.write(0, 0x0200, 0x11) == model.OKAY
    assert top.read(0, 0x021C) == (model.OKAY, 0)


def test_params_revision():
    top = model.Pte()
    assert top.read(0, 0x0004) == (model.OKAY, 0x00160002)
    assert top.read(0, 0x0004)[1] >> 16 & 0xFF == model.REVISION == 0x16

    # D = 128 and 85 fit bits 15:8 whole
    assert model.Pte(4).read(0, 0x0004) == (model.OKAY, 0x00168004)
    assert model.Pte(6).read(0, 0x0004) == (model.OKAY, 0x00165506)

    # writes are refused and change nothing, before and after a core reset
    for data in (0, 0xFFFFFFFF, 0x00010002):
        assert top.write(0, 0x0004, data) == model.SLVERR
        assert top.read(0, 0x0004) == (model.OKAY, 0x00160002)
    top.reset_core()
    assert top.read(0, 0x0004) == (model.OKAY, 0x00160002)


# ------------------------------------------------------------------------
# Record drop interrupt
# ------------------------------------------------------------------------

def test_drop_sets_irq_bit_24():
    top = model.Pte()
    drop = model.make_record(4, 0, 10, 20, 30, kind=1)
    cycle = model.CORE_FS
    assert top.write(0, 0x0014, 0xFFFFFFFF) == model.OKAY
    assert top.read(0, 0x0014) == (model.OKAY, 0x01FF3F03)
    top.write(0, 0x0014, 1 << 24)
    # R3 off, so that no estimator event sets a bit
    top.write(0, 0x0008, 0x3B)

    top.record(10 * cycle, model.make_record(4, 0, 10, 20, 30))
    assert top.read(11 * cycle, 0x0010) == (model.OKAY, 0)
    top.record(20 * cycle, drop)
    assert top.read(21 * cycle, 0x0010) == (model.OKAY, 1 << 24)
    assert top.read(21 * cycle, 0x001C) == (model.OKAY, 1)
    assert top.irq

    # a write of 0 leaves it, a write of 1 clears it
    top.write(30 * cycle, 0x0010, 0x00FFFFFF)
    assert top.irq_status == 1 << 24
    top.write(31 * cycle, 0x0010, 1 << 24)
    assert top.irq_status == 0
    assert not top.irq

    # a drop in the cycle of the clearing write keeps the bit, in either order
    top.record(40 * cycle, drop)
    top.write(41 * cycle, 0x0010, 1 << 24)
    assert top.irq_status == 0
    top.record(50 * cycle, drop)
    top.write(50 * cycle + 7, 0x0010, 1 << 24)
    assert top.irq_status == 1 << 24
    top.write(60 * cycle, 0x0010, 1 << 24)
    top.record(60 * cycle + 7, drop)
    assert top.irq_status == 1 << 24
    top.write(61 * cycle, 0x0010, 1 << 24)
    assert top.irq_status == 0

    # disabled, the bit is set and irq stays low
    top.write(70 * cycle, 0x0014, 0x00FF3F03)
    top.record(80 * cycle, drop)
    assert top.irq_status == 1 << 24 and not top.irq
    assert top.read(81 * cycle, 0x001C) == (model.OKAY, 5)


def test_drop_discarded_or_reset():
    top = model.Pte()
    drop = model.make_record(4, 0, 10, 20, 30, kind=3)
    top.write(0, 0x0008, 0x3E)
    top.record(10 * model.CORE_FS, drop)
    assert (top.ingest.drop_count, top.irq_status) == (0, 0)
    top.write(20 * model.CORE_FS, 0x0008, 0x3F)
    top.record(30 * model.CORE_FS, drop)
    assert (top.ingest.drop_count, top.irq_status) == (1, 1 << 24)
    top.reset_core()
    assert (top.ingest.drop_count, top.irq_status, top.registers[0x0014]) == (0, 0, 0)


def test_drop_at_idle_entry():
    top = model.Pte()
    drop = model.make_record(4, 0, 10, 20, 30, kind=2)
    cycle = model.CORE_FS
    top.write(0, 0x0014, 1 << 24)
    top.write(0, 0x0008, 0x3B)

    # taken on R1's last edge: set once, cleared while R1 is off
    top.record(10 * cycle, drop)
    top.write(10 * cycle, 0x0008, 0x3A)
    assert (top.ingest.drop_count, top.irq_status) == (1, 1 << 24) and top.irq
    top.write(20 * cycle, 0x0010, 1 << 24)
    assert top.read(100 * cycle, 0x0010) == (model.OKAY, 0) and not top.irq
    top.write(110 * cycle, 0x0008, 0x3B)
    assert top.read(200 * cycle, 0x0010) == (model.OKAY, 0)

    # one edge late: neither counted nor flagged
    top.write(210 * cycle, 0x0008, 0x3A)
    top.record(211 * cycle, drop)
    top.write(300 * cycle, 0x0008, 0x3B)
    assert (top.ingest.drop_count, top.irq_status) == (1, 0)


def test_counts_hold_through_idle():
    top = model.Pte()
    drop = model.make_record(4, 0, 10, 20, 30, kind=2)
    cycle = model.CORE_FS
    top.write(0, 0x0008, 0x3B)
    top.record(5 * cycle, model.make_record(4, 0, 10, 20, 30))

    # taken on R1's last edge: counted once, then held for the whole idle period
    top.record(10 * cycle, drop)
    top.write(10 * cycle, 0x0008, 0x3A)
    for time in (11, 12, 40, 400, 4000):
        assert top.read(time * cycle, 0x0018) == (model.OKAY, 2)
        assert top.read(time * cycle, 0x001C) == (model.OKAY, 1)

    # R1 back on
    top.write(5000 * cycle, 0x0008, 0x3B)
    for time in (5001, 5002, 5100):
        assert top.read(time * cycle, 0x0018) == (model.OKAY, 2)
        assert top.read(time * cycle, 0x001C) == (model.OKAY, 1)
    top.record(5200 * cycle, drop)
    assert (top.ingest.rx_count, top.ingest.drop_count) == (3, 2)
