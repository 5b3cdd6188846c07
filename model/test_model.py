#!/usr/bin/env python3
# ============================================================================
# test_model.py  Unit checks of the ddc_channel reference model
# ============================================================================

import os
import sys
import random
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ddc_model import (                                          # noqa: E402
    CLEAR_CYCLES, HIST_WRITE_LATENCY, LATENCY, READBACK_CYCLES, RESET_SYNC_EDGES,
    STATUS_BUSY, STATUS_FRAMING_ERROR, STATUS_LATE_FIT, STATUS_READY, STATUS_RECORD_LOST,
    STATUS_SWATH_ACTIVE, Channel, EventQueue, FitBank, FitResult, QueueEntry,
    Registration, check_band_pixel, check_pixel, correct_interpolated, correct_reference,
    fit_window, interpolate, interpolated_sum, neighbour_weight, noise_index, pack_event,
    pack_record, unpack_word,
)

ADDRESS_STATUS         = 0x040
ADDRESS_EVENT_COUNT    = 0x044
ADDRESS_DROP_COUNT     = 0x048
ADDRESS_IGNORED_STARTS = 0x04C
ADDRESS_FRAMING_ERRORS = 0x050
ADDRESS_SWATH_COUNT    = 0x054

COUNTERS = (ADDRESS_EVENT_COUNT, ADDRESS_DROP_COUNT, ADDRESS_IGNORED_STARTS,
            ADDRESS_FRAMING_ERRORS, ADDRESS_SWATH_COUNT)

NO_THRESHOLDS = (0, 0, 0, 0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Pixel driver
# ----------------------------------------------------------------------------
class Bench:

    def __init__(self, depth=16, limit=0x3232, revision='base', drop_clear=False, kind=Channel):
        self.channel = kind(depth, revision, drop_clear)
        self.tready = 1
        self.outputs = []
        for _ in range(3):
            self.step(rst_n=0)
        self.idle(RESET_SYNC_EDGES + CLEAR_CYCLES)
        assert self.channel.write_settings('CTRL', 0)
        for index in range(256):
            assert self.channel.write_table(index, limit)
        assert self.channel.write_settings('CTRL', 1)

    @property
    def now(self):
        return self.channel.edge_number

    def step(self, valid=0, test=0, ref=0, line_start=0, swath_start=0, swath_end=0, rst_n=1):
        number = self.now
        result = self.channel.edge(valid, test, ref, line_start, swath_start, swath_end,
                                   self.tready, rst_n)
        self.outputs.append(result)
        return number

    def idle(self, count):
        for _ in range(count):
            self.step()

    def line(self, pixel, line, swath_start=False, swath_end=False, stop=256, first=0):
        edges = []
        for x in range(first, stop):
            test, ref = pixel(line, x)
            edges.append(self.step(1, test, ref, int(x == 0), int(swath_start and x == 0),
                                   int(swath_end and x == 255)))
        return edges

    def swath(self, pixel, lines, gap=0):
        edges = {}
        for line in range(lines):
            if line:
                self.idle(gap)
            for x, number in enumerate(self.line(pixel, line, line == 0, line == lines - 1)):
                edges[(line, x)] = number
        return edges

    def drain(self, count=LATENCY + 40):
        self.idle(count)

    def words(self):
        return [(t.edge, unpack_word(t.data), t.last, t.pixel_edge) for t in self.channel.transfers]

    def read(self, address):
        return self.channel.read_register(address)


def flat(test, ref, defects=None):
    defects = defects or {}

    def pixel(line, x):
        return defects.get((line, x), test), ref
    return pixel


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def test_fit_hand_worked_window():
    bins = {(2, 1): 20, (4, 3): 10, (5, 5): 6, (0, 9): 4}
    thresholds = (100, 300, 584, 585, 1000, 2000, 65535)
    assert fit_window(bins, 4, 0, thresholds) == FitResult(816, 88, 584, 3)

    samples = []
    for (test_bin, ref_bin), count in bins.items():
        if count > 4:
            samples += [(8 * (2 * test_bin + 1), 8 * (2 * ref_bin + 1))] * count
    n = len(samples)
    mean_t = Fraction(sum(t for t, _ in samples), n)
    mean_r = Fraction(sum(r for _, r in samples), n)
    var_r = sum((r - mean_r) ** 2 for _, r in samples) / n
    cov = sum((r - mean_r) * (t - mean_t) for t, r in samples) / n
    gain = int(cov / var_r * 1024)
    offset = int((mean_t - Fraction(gain, 1024) * mean_r) * 4)
    assert (gain, offset, int(var_r)) == (816, 88, 584)

    assert fit_window(bins, 3, 0, thresholds) != FitResult(816, 88, 584, 3)


def test_fit_negative_offset_truncates_toward_zero():
    bins = {(2, 10): 10, (5, 12): 14, (3, 11): 5}
    thresholds = (50, 60, 70, 80, 206, 207, 208)
    assert fit_window(bins, 0, 0, thresholds) == FitResult(1551, -864, 206, 5)


def test_fit_degenerate_rules():
    hand_worked = {(2, 1): 20, (4, 3): 10, (5, 5): 6}
    assert fit_window(hand_worked, 0, 36, NO_THRESHOLDS).gain == 816
    assert fit_window(hand_worked, 0, 37, NO_THRESHOLDS) == FitResult(1024, 53, 0, 0)

    no_spread = {(5, 3): 10, (7, 3): 10}
    assert fit_window(no_spread, 0, 0, NO_THRESHOLDS) == FitResult(1024, 192, 0, 0)

    assert fit_window({}, 0, 0, NO_THRESHOLDS) == FitResult(1024, 0, 0, 0)
    assert fit_window({(4, 4): 9, (9, 2): 7}, 9, 0, NO_THRESHOLDS) == FitResult(1024, 0, 0, 0)

    falling = {(4, 1): 10, (1, 4): 10}
    assert fit_window(falling, 0, 0, NO_THRESHOLDS) == FitResult(0, 192, 576, 7)

    flat_test = {(15, 0): 10, (15, 1): 10}
    assert fit_window(flat_test, 0, 0, NO_THRESHOLDS) == FitResult(0, 992, 64, 7)

    steep = {(0, 14): 10, (5, 15): 10}
    assert fit_window(steep, 0, 0, NO_THRESHOLDS) == FitResult(4095, -2048, 64, 7)


# ----------------------------------------------------------------------------
# Registration
# ----------------------------------------------------------------------------
def test_interpolation_weights():
    assert interpolate(3, 5, 200, 100, 50, 10) == 138
    assert interpolate(0, 0, 77, 1, 2, 3) == 77
    assert interpolate(15, 15, 255, 255, 255, 255) == 255


def test_registration_edges_of_the_swath():
    registration = Registration()
    registration.start_swath(8, 8)
    first = [51, 7, 9, 11, 10, 21] + [0] * 250
    results = [registration.register(x, ref) for x, ref in enumerate(first)]
    assert results[0] == 51
    assert results[5] == 16
    registration.end_line()

    assert registration.register(0, 100) == 76
    for x in range(1, 256):
        registration.register(x, 200)
    registration.end_line()

    registration.start_swath(8, 8)
    assert registration.register(0, 10) == 10
    assert registration.register(1, 30) == 20

    registration.start_swath(3, 5)
    line = [0] * 256
    line[6], line[7] = 10, 50
    for x, ref in enumerate(line):
        registration.register(x, ref)
    registration.end_line()
    for x in range(7):
        registration.register(x, 100 if x == 6 else 0)
    assert registration.register(7, 200) == 138


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------
def test_corrected_reference():
    assert correct_reference(1024, 0, 100) == 100
    assert correct_reference(1536, -10, 77) == 113
    assert correct_reference(2048, -40, 200) == 255
    assert correct_reference(0, -8, 123) == 0
    assert noise_index(100, 5) == 101
    assert noise_index(7, 3) == 3


def test_defect_at_limits():
    table = [0] * 256
    table[98] = 0xABCD0000 | (20 << 8) | 10
    fit = FitResult(1024, 0, 0, 2)
    assert check_pixel(110, 100, fit, table) == (100, 10, False)
    assert check_pixel(111, 100, fit, table) == (100, 11, True)
    assert check_pixel(80, 100, fit, table) == (100, -20, False)
    assert check_pixel(79, 100, fit, table) == (100, -21, True)


# ----------------------------------------------------------------------------
# Interpolated correction (final revision)
# ----------------------------------------------------------------------------
def exact_interpolated(g, o, gn, on, weight, reference):
    """C from fractions, rounded half up once at the end."""
    gain = Fraction(64 * g + weight * (gn - g), 64 * 1024)
    offset = Fraction(64 * o + weight * (on - o), 64 * 4)
    value = gain * reference + offset
    return max(0, min(255, int((value + Fraction(1, 2)) // 1)))


def test_neighbour_weights():
    expected = {
        0:   (-1, 0),  15:  (-1, 0),  16:  (1, 1),   17:  (1, 3),   31:  (1, 31),
        32:  (0, 31),  33:  (0, 29),  47:  (0, 1),   48:  (2, 1),   63:  (2, 31),
        224: (6, 31),  239: (6, 1),   240: (8, 0),   255: (8, 0),   207: (5, 1),
        208: (7, 1),   223: (7, 31),
    }
    for x, pair in expected.items():
        assert neighbour_weight(x) == pair, x

    # the weights fall by 2 towards the centre and are never 32 or more
    for x in range(256):
        neighbour, weight = neighbour_weight(x)
        assert 0 <= weight <= 31 and weight % 2 == (1 if 0 <= neighbour < 8 else 0)
        assert abs(neighbour - (x >> 5)) == 1

    # across every inner edge the pair of pixels weights the two fits 33 to 31 and 31 to 33
    for window in range(7):
        left = 32 * window + 31
        assert neighbour_weight(left) == (window + 1, 31)
        assert neighbour_weight(left + 1) == (window, 31)


def test_interpolated_equals_base_at_zero_weight():
    rng = random.Random(5)
    corners = [(g, o, r) for g in (0, 1, 1023, 1024, 1025, 4095) for o in (-2048, -1, 0, 1, 2047)
               for r in (0, 1, 127, 128, 254, 255)]
    samples = corners + [(rng.randint(0, 4095), rng.randint(-2048, 2047), rng.randint(0, 255))
                         for _ in range(20000)]
    for g, o, r in samples:
        other = (rng.randint(0, 4095), rng.randint(-2048, 2047))
        assert correct_interpolated(g, o, other[0], other[1], 0, r) == correct_reference(g, o, r)
        assert interpolated_sum(g, o, g, o, 31, r) == 64 * (4 * g * r + 1024 * o + 2048)


def test_interpolated_hand_worked():
    # G = 65,536 + 31 x 1,024 = 97,280 and O = 31 x -40 = -1,240, so the sum is
    # 38,912,000 - 1,269,760 + 131,072 = 37,773,312, and 37,773,312 >> 18 = 144
    assert interpolated_sum(1024, 0, 2048, -40, 31, 100) == 37773312
    assert correct_interpolated(1024, 0, 2048, -40, 31, 100) == 144
    assert correct_reference(1024, 0, 100) == 100
    assert correct_reference(2048, -40, 100) == 190

    # One rounding at the end. G = 64,975 and O = 861 give 52,992,736, so
    # C = 202, where G and O rounded to the base format (1,015 and 13) give 201.
    assert interpolated_sum(945, 13, 1100, 14, 29, 200) == 52992736
    assert correct_interpolated(945, 13, 1100, 14, 29, 200) == 202
    assert correct_reference((64975 + 32) >> 6, (861 + 32) >> 6, 200) == 201

    rng = random.Random(9)
    for _ in range(20000):
        g, gn = rng.randint(0, 4095), rng.randint(0, 4095)
        o, on = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        weight, r = rng.randint(0, 31), rng.randint(0, 255)
        assert correct_interpolated(g, o, gn, on, weight, r) == exact_interpolated(g, o, gn, on, weight, r)


def test_interpolated_extremes():
    sums = [interpolated_sum(g, o, gn, on, weight, r)
            for g in (0, 4095) for gn in (0, 4095) for o in (-2048, 2047) for on in (-2048, 2047)
            for weight in (0, 1, 31) for r in (0, 255)]
    assert min(sums) == -134086656
    assert max(sums) == 401604864
    assert -(1 << 29) <= min(sums) and max(sums) < (1 << 29)

    assert correct_interpolated(4095, 2047, 4095, 2047, 31, 255) == 255
    assert correct_interpolated(0, -2048, 0, -2048, 31, 255) == 0
    assert correct_interpolated(4095, -2048, 4095, -2048, 17, 0) == 0
    assert correct_interpolated(4095, -2048, 4095, -2048, 17, 128) == 0
    assert correct_interpolated(4095, -2048, 4095, -2048, 17, 255) == 255
    assert correct_interpolated(0, 992, 0, 992, 9, 17) == 248

    # The own fit alone clamps at 255 (C = 260). The blend with a gain-0
    # neighbour gives G = 135,135 and O = -36,832, and a sum of 66,739,324.
    assert correct_reference(4095, -2048, 193) == 255
    assert interpolated_sum(4095, -2048, 0, 992, 31, 193) == 66739324
    assert correct_interpolated(4095, -2048, 0, 992, 31, 193) == 254
    assert correct_interpolated(0, 992, 4095, -2048, 31, 200) == 255
    assert correct_interpolated(0, 992, 4095, -2048, 1, 200) == 249


def test_interpolated_step_is_continuous():
    # two windows a step apart: the base rule jumps at the edge, the final
    # rule moves by at most two gray levels a pixel
    left = FitResult(900, 40, 100, 2)
    right = FitResult(1300, -60, 100, 5)
    fits = [left] * 4 + [right] * 4
    table = [0] * 256
    base = [check_band_pixel(0, 160, x, fits, table, 'base')[0] for x in range(64, 192)]
    final = [check_band_pixel(0, 160, x, fits, table, 'final')[0] for x in range(64, 192)]
    assert base[63] == correct_reference(900, 40, 160) == 151
    assert base[64] == correct_reference(1300, -60, 160) == 188
    steps = [later - earlier for earlier, later in zip(final, final[1:])]
    assert max(steps) == 2 and min(steps) == 0 and sum(steps) == base[-1] - base[0]
    assert final[:16] == base[:16] and final[-16:] == base[-16:]
    assert final[63] == correct_interpolated(900, 40, 1300, -60, 31, 160) == 169
    assert final[64] == correct_interpolated(1300, -60, 900, 40, 31, 160) == 170


def test_interpolated_edge_windows():
    table = [0] * 256
    fits = [FitResult(1024 + 100 * w, 8 * w, 0, w) for w in range(8)]
    wild = list(fits)
    wild[7] = FitResult(4095, -2048, 0, 7)
    for x in range(16):
        assert check_band_pixel(50, 90, x, wild, table, 'final') == check_pixel(50, 90, fits[0], table)
    wild = list(fits)
    wild[0] = FitResult(0, 992, 0, 0)
    for x in range(240, 256):
        assert check_band_pixel(50, 90, x, wild, table, 'final') == check_pixel(50, 90, fits[7], table)
    for x in (24, 31):
        assert check_band_pixel(50, 90, x, fits, table, 'final') != check_pixel(50, 90, fits[0], table)
    for x in (224, 231):
        assert check_band_pixel(50, 90, x, fits, table, 'final') != check_pixel(50, 90, fits[7], table)


def test_interpolated_class_and_index_from_own_window():
    table = [0] * 256
    table[(170 >> 3) << 3 | 2] = (3 << 8) | 3
    own = FitResult(1024, 0, 100, 2)
    neighbour = FitResult(1024, 40, 5000, 6)
    fits = [own, neighbour] + [own] * 6
    corrected, residual, defect = check_band_pixel(173, 160, 31, fits, table, 'final')
    assert corrected == correct_interpolated(1024, 0, 1024, 40, 31, 160) == 165
    assert (residual, defect) == (8, True)
    # 165 is on gray row 20 of the table, so the own class 2 picks entry 162
    table[162] = (8 << 8) | 8
    assert check_band_pixel(173, 160, 31, fits, table, 'final')[2] is False
    table[166] = (8 << 8) | 8
    table[162] = 0
    assert check_band_pixel(173, 160, 31, fits, table, 'final')[2] is True


def test_interpolated_tag_mismatch():
    table = [0] * 256
    fits = [FitResult(1024 + 300 * (w & 1), 16 * w, 0, 1) for w in range(8)]
    missing = list(fits)
    missing[3] = None
    for x in range(64, 96):
        if x >= 80:
            assert check_band_pixel(40, 200, x, missing, table, 'final') == check_pixel(40, 200, fits[2], table)
        else:
            assert check_band_pixel(40, 200, x, missing, table, 'final') != check_pixel(40, 200, fits[2], table)
    for x in range(96, 128):
        assert check_band_pixel(40, 200, x, missing, table, 'final') is None
    for x in range(128, 144):
        assert check_band_pixel(40, 200, x, missing, table, 'final') == check_pixel(40, 200, fits[4], table)


def test_interpolated_degenerate_neighbour():
    sparse = {(9, 6): 40, (1, 1): 2, (2, 14): 2, (15, 3): 1}
    neighbour = fit_window(sparse, 2, 64, NO_THRESHOLDS)
    assert neighbour == FitResult(1024, 192, 0, 0)
    empty = fit_window({(4, 4): 2, (7, 9): 1}, 2, 0, NO_THRESHOLDS)
    assert empty == FitResult(1024, 0, 0, 0)

    own = FitResult(980, -30, 300, 4)
    table = [0] * 256
    for neighbour_fit in (neighbour, empty):
        fits = [own, neighbour_fit] + [own] * 6
        for x in (16, 23, 31):
            _, weight = neighbour_weight(x)
            corrected = correct_interpolated(980, -30, 1024, neighbour_fit.offset, weight, 120)
            assert check_band_pixel(0, 120, x, fits, table, 'final')[0] == corrected
    fits = [own, neighbour] + [own] * 6
    assert check_band_pixel(0, 120, 31, fits, table, 'final')[0] == 137
    assert check_band_pixel(0, 120, 31, fits, table, 'base')[0] == 107


def test_final_channel_matches_base_on_even_fits():
    # every window fits the same, so the blend changes nothing
    words = []
    for revision in ('base', 'final'):
        bench = Bench(limit=(1 << 8) | 1, revision=revision)
        bench.swath(lambda line, x: (53 + 4 * (x & 31) + 3 * line + 7 * (((x & 31) * 5 + line) % 3),
                                     60 + 4 * (x & 31) + 3 * line), 8)
        bench.drain()
        words.append([(edge, tuple(sorted(word.items()))) for edge, word, _, _ in bench.words()])
    assert len(words[0]) > 100
    assert words[0] == words[1]


def test_final_channel_interpolates_between_bands_windows():
    # test = reference + 6 in windows 0 to 3 and reference - 6 in windows 4 to 7,
    # with the same picture in every window
    def pixel(line, x):
        reference = 40 + ((x & 31) * 7 + line * 13) % 160
        return reference + (6 if x < 128 else -6), reference

    events = {}
    for revision in ('base', 'final'):
        bench = Bench(limit=0, revision=revision)
        bench.swath(pixel, 8)
        bench.drain()
        events[revision] = {(w['line'], w['x']): (w['corrected'], w['residual'])
                            for _, w, _, _ in bench.words() if w['kind'] == 'event'}
    bins = [dict() for _ in range(8)]
    for line in range(8):
        for x in range(256):
            test, reference = pixel(line, x)
            key = (test >> 4, reference >> 4)
            bins[x >> 5][key] = bins[x >> 5].get(key, 0) + 1
    fits = [fit_window(window, 0, 16, NO_THRESHOLDS) for window in bins]
    for (line, x), outcome in events['final'].items():
        test, reference = pixel(line, x)
        assert check_band_pixel(test, reference, x, fits, [0] * 256, 'final')[:2] == outcome
    changed = [key for key in events['base'] if events['final'].get(key) != events['base'][key]]
    assert all(112 <= x < 144 for _, x in changed) and len(changed) > 100
    for key in events['base']:
        if not 112 <= key[1] < 144:
            assert events['final'].get(key) == events['base'][key]


def test_final_channel_neighbour_tag_mismatch():
    # the fit of window 5 is taken back to an older band just before its band is corrected
    def pixel(line, x):
        reference = 30 + (x * 11 + line * 7) % 180
        return (reference * (5 + (x >> 5)) // 8 + 20) & 0xFF, reference

    outcome = {}
    for poke in (False, True):
        bench = Bench(limit=0, revision='final')
        edges = bench.swath(pixel, 8)
        bench.idle(edges[(0, 0)] + LATENCY - 20 - bench.now)
        if poke:
            entry = bench.channel.fit_bank.entries[0][5]
            bench.channel.fit_bank.entries[0][5] = (entry[0] + 2, entry[1])
        bench.drain()
        outcome[poke] = {(w['line'], w['x']): w['corrected'] for _, w, _, _ in bench.words()
                         if w['kind'] == 'event'}
    fits = bench.channel.fit_bank.entries[0]
    changed = {key for key in set(outcome[False]) | set(outcome[True])
               if outcome[False].get(key) != outcome[True].get(key)}
    assert changed and all(144 <= x < 208 for _, x in changed)
    assert not any(160 <= x < 192 for _, x in outcome[True])
    for (line, x), corrected in outcome[True].items():
        if 144 <= x < 160 or 192 <= x < 208:
            own = fits[x >> 5][1]
            assert corrected == correct_reference(own.gain, own.offset, pixel(line, x)[1])


# ----------------------------------------------------------------------------
# Word layout
# ----------------------------------------------------------------------------
def test_event_and_record_layout():
    assert pack_event(0xA5, 0x123, 0xFE, -3, 0x81, 5) == 0x69448FFBFB034000
    assert pack_event(0, 0, 0, 255, 0, 0) == 0x4000000000000000 | (0x0FF << 25)
    assert pack_event(0, 0, 0, -255, 0, 0) == 0x4000000000000000 | (0x101 << 25)
    assert pack_record(0x3C, 24, 0x1234, 0x1FFFF, True) == 0x8F006048D3FFFE00
    assert pack_record(0, 0, 0, 0, False) == 0x8000000000000000

    event = unpack_word(0x69448FFBFB034000)
    assert (event['swath'], event['line'], event['x'], event['residual'],
            event['corrected'], event['contrast_class']) == (0xA5, 0x123, 0xFE, -3, 0x81, 5)
    record = unpack_word(0x8F006048D3FFFE00)
    assert (record['swath'], record['lines'], record['admitted'], record['dropped'],
            record['abandoned']) == (0x3C, 24, 0x1234, 0xFFFF, 1)


# ----------------------------------------------------------------------------
# Event queue
# ----------------------------------------------------------------------------
def entry(kind, tag):
    return QueueEntry(kind, tag, int(kind == 'record'), tag, tag)


def filled(depth, count):
    queue = EventQueue(depth)
    for index in range(count):
        queue.entries.append(entry('event', index))
    return queue


def test_queue_admission_at_three_and_two_free():
    queue = filled(16, 13)
    assert queue.step(False, None, entry('event', 100))[:2] == (False, True)
    assert len(queue.entries) == 14
    assert queue.step(False, None, entry('event', 101))[:2] == (False, False)
    assert len(queue.entries) == 14

    queue = filled(16, 14)
    assert queue.step(True, None, entry('event', 102))[:2] == (False, False)
    assert len(queue.entries) == 13

    queue = filled(16, 15)
    assert queue.step(False, entry('record', 103), None)[:2] == (True, False)
    assert queue.step(False, entry('record', 104), None)[:2] == (False, False)

    queue = filled(8, 5)
    assert queue.step(False, None, entry('event', 105))[:2] == (False, True)
    assert queue.step(False, None, entry('event', 106))[:2] == (False, False)


def test_queue_two_offers_in_one_edge():
    queue = filled(16, 13)
    assert queue.step(False, entry('record', 200), entry('event', 201))[:2] == (True, False)
    assert queue.entries[-1].data == 200

    queue = filled(16, 12)
    assert queue.step(False, entry('record', 202), entry('event', 203))[:2] == (True, True)
    assert [e.data for e in queue.entries][-2:] == [202, 203]

    queue = filled(16, 16)
    assert queue.step(True, entry('record', 204), entry('event', 205))[:2] == (False, False)
    assert len(queue.entries) == 15


# ----------------------------------------------------------------------------
# Channel: latency, records and admission
# ----------------------------------------------------------------------------
def test_event_latency_and_record():
    bench = Bench()
    edges = bench.swath(flat(100, 100, {(3, 40): 200}), 8)
    bench.drain()

    words = bench.words()
    assert len(words) == 2
    handshake, event, last, pixel_edge = words[0]
    assert pixel_edge == edges[(3, 40)]
    assert handshake == edges[(3, 40)] + LATENCY
    assert last == 0
    assert (event['swath'], event['line'], event['x'], event['residual'],
            event['corrected'], event['contrast_class']) == (0, 3, 40, 100, 100, 0)

    handshake, record, last, _ = words[1]
    assert handshake == edges[(7, 255)] + LATENCY + 1
    assert last == 1
    assert (record['lines'], record['admitted'], record['dropped'], record['abandoned']) == (8, 1, 0, 0)

    offer = edges[(3, 40)] + LATENCY - 1
    assert bench.outputs[offer] == ((0, 0, 0), False)
    assert bench.outputs[offer + 1] == ((1, pack_event(0, 3, 40, 100, 100, 0), 0), True)
    assert bench.outputs[offer + 2] == ((0, 0, 0), False)
    assert bench.read(ADDRESS_EVENT_COUNT) == 1
    assert bench.read(ADDRESS_SWATH_COUNT) == 1
    assert bench.read(ADDRESS_STATUS) == STATUS_READY


def test_status_busy_until_record_offered():
    bench = Bench()
    edges = bench.swath(flat(100, 100), 8)
    assert bench.read(ADDRESS_STATUS) & STATUS_BUSY
    assert not bench.read(ADDRESS_STATUS) & STATUS_SWATH_ACTIVE
    bench.idle(edges[(7, 255)] + LATENCY - bench.now)
    assert bench.read(ADDRESS_STATUS) & STATUS_BUSY
    bench.idle(1)
    assert not bench.read(ADDRESS_STATUS) & STATUS_BUSY


def test_line_zero_ignores_previous_swath():
    bench = Bench(limit=(40 << 8) | 40)
    bench.swath(flat(200, 200), 8)
    bench.idle(20)
    assert bench.channel.write_settings('SHIFT', 0x88)
    edges = bench.swath(flat(10, 10, {(0, 0): 60}), 8)
    bench.drain()
    events = [(w, p) for _, w, _, p in bench.words() if w['kind'] == 'event']
    assert len(events) == 1
    event, pixel_edge = events[0]
    assert pixel_edge == edges[(0, 0)]
    assert (event['swath'], event['line'], event['x'], event['residual'], event['corrected']) == (1, 0, 0, 50, 10)


def test_back_to_back_record_and_event_in_one_edge():
    bench = Bench()
    first = bench.swath(flat(100, 100), 8)
    second = bench.swath(flat(100, 100, {(0, 0): 200}), 8)
    assert second[(0, 0)] == first[(7, 255)] + 1
    bench.drain()

    words = bench.words()
    kinds = [(w['kind'], w['swath']) for _, w, _, _ in words]
    assert kinds == [('record', 0), ('event', 1), ('record', 1)]
    offers = [o for o in bench.channel.offers if o.edge == first[(7, 255)] + LATENCY]
    assert [o.kind for o in offers] == ['record', 'event']
    assert words[0][0] == first[(7, 255)] + LATENCY + 1
    assert words[1][0] == second[(0, 0)] + LATENCY + 1
    assert words[1][2] == 0 and words[0][2] == 1


def test_backpressure_drops_and_record():
    bench = Bench(depth=8)
    bench.tready = 0
    defects = {(1, 10 * k): 200 for k in range(10)}
    bench.swath(flat(100, 100, defects), 8)
    bench.drain()
    assert bench.read(ADDRESS_EVENT_COUNT) == 6
    assert bench.read(ADDRESS_DROP_COUNT) == 4
    assert len(bench.channel.queue.entries) == 7
    assert not bench.read(ADDRESS_STATUS) & STATUS_RECORD_LOST

    bench.tready = 1
    bench.idle(10)
    words = bench.words()
    assert [w['kind'] for _, w, _, _ in words] == ['event'] * 6 + ['record']
    assert [w['x'] for _, w, _, _ in words[:6]] == [0, 10, 20, 30, 40, 50]
    record = words[-1][1]
    assert (record['admitted'], record['dropped']) == (6, 4)


def test_record_lost_when_full():
    bench = Bench(depth=8)
    bench.tready = 0
    bench.swath(flat(100, 100, {(1, k): 200 for k in range(6)}), 8)
    bench.idle(1)
    bench.swath(flat(100, 100), 8)
    bench.idle(1)
    bench.swath(flat(100, 100), 8)
    bench.drain()
    assert len(bench.channel.queue.entries) == 8
    lost = [unpack_word(o.data)['swath'] for o in bench.channel.offers if o.kind == 'record' and not o.admitted]
    assert lost == [2]
    assert bench.read(ADDRESS_STATUS) & STATUS_RECORD_LOST
    bench.channel.write_register(ADDRESS_STATUS, STATUS_RECORD_LOST)
    assert not bench.read(ADDRESS_STATUS) & STATUS_RECORD_LOST


# ----------------------------------------------------------------------------
# Channel: acceptance, reset and framing errors
# ----------------------------------------------------------------------------
def start_pixel(bench):
    return bench.step(1, 100, 100, 1, 1, 0)


def test_reset_clear_timing():
    channel = Channel()
    for _ in range(2):
        channel.edge(0, 0, 0, 0, 0, 0, 1, 0)
    for _ in range(RESET_SYNC_EDGES):
        channel.edge(0, 0, 0, 0, 0, 0, 1, 1)
    assert channel.write_settings('CTRL', 1)
    for _ in range(CLEAR_CYCLES - 1):
        channel.edge(0, 0, 0, 0, 0, 0, 1, 1)
    assert not channel.read_register(ADDRESS_STATUS) & STATUS_READY
    channel.edge(1, 0, 0, 1, 1, 0, 1, 1)
    assert channel.read_register(ADDRESS_IGNORED_STARTS) == 1
    assert channel.read_register(ADDRESS_SWATH_COUNT) == 0
    assert channel.read_register(ADDRESS_STATUS) & STATUS_READY
    channel.edge(1, 0, 0, 1, 1, 0, 1, 1)
    assert channel.read_register(ADDRESS_SWATH_COUNT) == 1
    assert channel.read_register(ADDRESS_STATUS) & STATUS_SWATH_ACTIVE


def test_reset_in_mid_traffic():
    bench = Bench()
    bench.tready = 0
    bench.swath(flat(100, 100, {(0, 5): 200}), 8)
    bench.drain()
    assert bench.outputs[-1][0][0] == 1
    assert bench.read(ADDRESS_EVENT_COUNT) == 1
    bench.step(rst_n=0)
    assert bench.outputs[-1] == ((0, 0, 0), False)
    assert bench.channel.access_error(ADDRESS_STATUS, False)
    assert not bench.channel.write_settings('CTRL', 1)
    bench.tready = 1
    bench.idle(RESET_SYNC_EDGES)
    assert bench.outputs[-1] == ((0, 0, 0), False)
    assert bench.read(ADDRESS_EVENT_COUNT) == 0
    assert bench.read(ADDRESS_STATUS) == 0
    assert bench.channel.read_register(0x000) == 0
    assert bench.channel.write_settings('CTRL', 1)
    bench.idle(CLEAR_CYCLES)
    start_pixel(bench)
    assert bench.read(ADDRESS_SWATH_COUNT) == 1
    assert bench.channel.transfers == []


def test_start_carrying_swath_end_is_ignored():
    bench = Bench()
    bench.step(1, 100, 100, 1, 1, 1)
    assert bench.read(ADDRESS_IGNORED_STARTS) == 1
    assert bench.read(ADDRESS_SWATH_COUNT) == 0
    assert bench.read(ADDRESS_FRAMING_ERRORS) == 0


def test_start_ignored_while_disabled():
    bench = Bench()
    bench.channel.write_settings('CTRL', 0)
    start_pixel(bench)
    bench.channel.write_settings('CTRL', 1)
    start_pixel(bench)
    assert bench.read(ADDRESS_IGNORED_STARTS) == 1
    assert bench.read(ADDRESS_SWATH_COUNT) == 1


def abandon_case(error_line, error, clear_expected=True, ignored=0):
    bench = Bench()
    pixel = flat(100, 100, {(1, 7): 200, (error_line, 3): 200})
    edges = {}
    for line in range(error_line + 1):
        if line < error_line:
            for x, number in enumerate(bench.line(pixel, line, line == 0)):
                edges[(line, x)] = number
    error_edge = error(bench, pixel, error_line)
    assert bench.read(ADDRESS_IGNORED_STARTS) == ignored
    assert bench.read(ADDRESS_FRAMING_ERRORS) == 1
    assert bench.read(ADDRESS_STATUS) & STATUS_FRAMING_ERROR
    assert not bench.read(ADDRESS_STATUS) & STATUS_SWATH_ACTIVE

    # READY through the clear
    clear_end = error_edge + HIST_WRITE_LATENCY + 1 + CLEAR_CYCLES
    assert not bench.read(ADDRESS_STATUS) & STATUS_READY
    if clear_expected:
        bench.idle(clear_end - 1 - bench.now)
        assert not bench.read(ADDRESS_STATUS) & STATUS_READY
        bench.idle(1)
        assert bench.read(ADDRESS_STATUS) & STATUS_READY

    # no start until BUSY falls behind the abandon record
    bench.idle(error_edge + LATENCY - 1 - bench.now)
    assert bench.read(ADDRESS_STATUS) & STATUS_BUSY
    start_pixel(bench)
    assert bench.read(ADDRESS_IGNORED_STARTS) == ignored + 1
    assert bench.read(ADDRESS_SWATH_COUNT) == 1
    assert not bench.read(ADDRESS_STATUS) & STATUS_BUSY
    assert start_pixel(bench) == error_edge + LATENCY
    assert bench.read(ADDRESS_SWATH_COUNT) == 2
    bench.drain()

    words = bench.words()
    events = [w for _, w, _, _ in words if w['kind'] == 'event' and w['swath'] == 0]
    records = [(t, w, p) for t, w, _, p in words if w['kind'] == 'record' and w['swath'] == 0]
    assert len(records) == 1
    handshake, record, pixel_edge = records[0]
    assert pixel_edge == error_edge
    assert handshake == error_edge + LATENCY
    assert (record['swath'], record['abandoned']) == (0, 1)
    return bench, events, record


def error_short_line(bench, pixel, line):
    bench.line(pixel, line, stop=100)
    return bench.step()


def error_early_line_start(bench, pixel, line):
    bench.line(pixel, line, stop=37)
    return bench.step(1, 100, 100, 1)


def error_stray_pixel(bench, pixel, line):
    bench.idle(4)
    return bench.step(1, 100, 100)


def error_long_gap(bench, pixel, line):
    bench.idle(16)
    return bench.step()


def error_swath_end_mid_line(bench, pixel, line):
    bench.line(pixel, line, stop=100)
    return bench.step(1, 100, 100, 0, 0, 1)


def error_swath_end_mid_band(bench, pixel, line):
    bench.line(pixel, line, stop=255)
    return bench.step(1, 100, 100, 0, 0, 1)


def error_start_in_swath(bench, pixel, line):
    bench.idle(2)
    return start_pixel(bench)


def test_framing_error_a_short_line():
    _, events, record = abandon_case(10, error_short_line)
    assert [(e['line'], e['x']) for e in events] == [(1, 7)]
    assert record['lines'] == 10 and record['admitted'] == 1


def test_framing_error_b_early_line_start():
    _, events, record = abandon_case(3, error_early_line_start)
    assert events == [] and record['lines'] == 3


def test_framing_error_c_stray_pixel():
    _, events, record = abandon_case(5, error_stray_pixel)
    assert events == [] and record['lines'] == 5


def test_framing_error_d_long_gap():
    bench = Bench()
    pixel = flat(100, 100)
    bench.line(pixel, 0, swath_start=True)
    bench.idle(16)
    bench.line(pixel, 1)
    assert bench.read(ADDRESS_FRAMING_ERRORS) == 0
    _, events, record = abandon_case(2, error_long_gap)
    assert events == [] and record['lines'] == 2

    _, events, record = abandon_case(8, error_long_gap, clear_expected=False)
    assert [(e['line'], e['x']) for e in events] == [(1, 7)]
    assert record['lines'] == 8


def test_framing_error_e_misplaced_swath_end():
    _, events, record = abandon_case(2, error_swath_end_mid_line)
    assert events == [] and record['lines'] == 2
    _, events, record = abandon_case(11, error_swath_end_mid_band)
    assert [(e['line'], e['x']) for e in events] == [(1, 7)]
    assert record['lines'] == 11


def test_swath_start_inside_swath():
    _, events, record = abandon_case(4, error_start_in_swath, ignored=1)
    assert events == [] and record['lines'] == 4


def test_start_waits_for_busy_after_abandoned_swath():
    bench = Bench(limit=(4 << 8) | 4)
    first = bench.swath(flat(100, 109), 8)

    # swath 1 back to back, short line at its second pixel
    assert start_pixel(bench) == first[(7, 255)] + 1
    error_edge = bench.step()
    assert bench.read(ADDRESS_FRAMING_ERRORS) == 1

    # swath 2 tried at every edge until one is accepted
    while True:
        number = start_pixel(bench)
        if bench.read(ADDRESS_SWATH_COUNT) == 3:
            break
    assert number == error_edge + LATENCY
    assert bench.read(ADDRESS_IGNORED_STARTS) == LATENCY - 1
    later = flat(100, 120)
    bench.line(later, 0, first=1)
    for line in range(1, 8):
        bench.line(later, line, swath_end=line == 7)
    bench.drain()

    # One bin per window gives C = 109, so every pixel of swath 0 is an event.
    events = [w for _, w, _, _ in bench.words() if w['kind'] == 'event' and w['swath'] == 0]
    assert len(events) == 8 * 256
    assert not bench.read(ADDRESS_STATUS) & STATUS_LATE_FIT


def readback_then_abandon(bench):
    pixel = flat(100, 100)
    for line in range(7):
        bench.line(pixel, line, swath_start=line == 0)
    bench.line(pixel, 7, stop=255)
    assert bench.read(ADDRESS_STATUS) & STATUS_READY
    swath_end = bench.step(1, 100, 100, 0, 0, 1)
    assert not bench.read(ADDRESS_STATUS) & STATUS_READY
    assert start_pixel(bench) == swath_end + 1
    bench.step()
    return swath_end


def test_start_refused_while_readback_pending():
    bench = Bench()
    swath_end = readback_then_abandon(bench)
    assert start_pixel(bench) == swath_end + 3
    assert bench.read(ADDRESS_IGNORED_STARTS) == 1
    assert bench.read(ADDRESS_SWATH_COUNT) == 2

    # The same start with the framing error hold taken away, so that only
    # the clear and the read-back pending at this edge can refuse it.
    bench = Bench()
    swath_end = readback_then_abandon(bench)
    bench.channel.error_hold = False
    assert start_pixel(bench) == swath_end + 3
    assert bench.read(ADDRESS_IGNORED_STARTS) == 1
    assert bench.read(ADDRESS_SWATH_COUNT) == 2


def test_ready_low_while_readback_pending():
    bench = Bench()
    swath_end = bench.swath(flat(100, 100), 8)[(7, 255)]
    assert not bench.read(ADDRESS_STATUS) & STATUS_READY
    bench.idle(swath_end + HIST_WRITE_LATENCY + READBACK_CYCLES - bench.now)
    assert not bench.read(ADDRESS_STATUS) & STATUS_READY
    bench.idle(1)
    assert bench.read(ADDRESS_STATUS) & STATUS_READY


def test_counter_writes_change_nothing():
    bench = Bench()
    start_pixel(bench)
    bench.idle(2)
    before = {address: bench.read(address) for address in COUNTERS}
    assert before[ADDRESS_SWATH_COUNT] == 1 and before[ADDRESS_FRAMING_ERRORS] == 1
    for address in COUNTERS:
        assert not bench.channel.access_error(address, True)
        assert bench.channel.write_register(address, 0xFFFFFFFF)
        assert bench.channel.write_register(address, 0)
    assert {address: bench.read(address) for address in COUNTERS} == before


# ----------------------------------------------------------------------------
# Channel: abandoned bands and the fit bank
# ----------------------------------------------------------------------------
class WrappedFitBank(FitBank):

    def lookup(self, bank, window, tag):
        entry = self.entries[bank][window]
        if entry is None or (entry[0] - tag) & 0xFF:
            return None
        return entry[1]


class WrappedTagChannel(Channel):
    """Fit bank tags of 8 bits, as ddc_fit_bank compares them."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.fit_bank = WrappedFitBank()


def ramp(line, x):
    reference = 20 + (x * 7 + line * 13) % 200
    return (reference * 3 // 4 + 30) & 0xFF, reference


def abandon_band_at_second_pixel(bench, line):
    bench.line(flat(90, 90), line, stop=1)
    return bench.step()


def stale_bank_run(kind=Channel, revision='base'):
    # Band 0 fills bank 0, then every even band up to 254 is abandoned at its
    # second pixel, each behind a complete odd band, and band 256 runs for
    # seven lines and 200 pixels before its swath is abandoned as well.
    bench = Bench(limit=0, revision=revision, kind=kind)
    for line in range(2 * 8):
        bench.line(ramp if line < 8 else flat(90, 90), line, swath_start=line == 0)
    error_edge = abandon_band_at_second_pixel(bench, 16)
    for swath in range(1, 128):
        bench.idle(error_edge + LATENCY - bench.now)
        for line in range(8):
            bench.line(flat(90, 90), line, swath_start=line == 0)
        if swath < 127:
            error_edge = abandon_band_at_second_pixel(bench, 8)
    assert bench.channel.band_seq & 0xFF == 0
    for line in range(8, 15):
        bench.line(flat(200, 40), line)
    bench.line(flat(200, 40), 15, stop=200)
    bench.step()
    bench.drain()
    return bench


def test_abandoned_band_takes_no_fit_after_256_bands():
    for revision in ('base', 'final'):
        bench = stale_bank_run(revision=revision)
        words = [w for _, w, _, _ in bench.words()]
        events = [(w['swath'], w['line']) for w in words if w['kind'] == 'event']
        assert events and all(swath == 0 and line < 8 for swath, line in events)
        record = [w for w in words if w['kind'] == 'record'][-1]
        assert (record['swath'], record['lines'], record['admitted'], record['abandoned']) == (127, 15, 0, 1)

        # the same input with 8-bit tags corrects band 256 with band 0's fits
        stale = stale_bank_run(WrappedTagChannel, revision)
        events = [w for _, w, _, _ in stale.words() if w['kind'] == 'event' and w['swath'] == 127]
        assert len(events) == 7 * 256 + 200 and all(8 <= w['line'] < 16 for w in events)


def test_abandoned_band_leaves_the_complete_band_before():
    # band 0 is still being corrected when band 2 of its bank begins and is
    # abandoned, and gives the same events as when the swath ends after band 1
    outcome = []
    for abandon in (True, False):
        bench = Bench(limit=0)
        edges = bench.swath(ramp, 8)
        for line in range(8, 16):
            bench.line(flat(90, 90), line, swath_end=line == 15 and not abandon)
        if abandon:
            assert abandon_band_at_second_pixel(bench, 16) < edges[(7, 0)] + LATENCY
        bench.drain()
        outcome.append([(t, w) for t, w, _, _ in bench.words() if w['kind'] == 'event'])
    assert outcome[0] == outcome[1]
    assert len([w for _, w in outcome[0] if w['line'] == 7]) > 50


def test_final_neighbour_entry_from_256_bands_before():
    # window 5's entry is given the tag of band 0 + 256 and takes no part,
    # while an 8-bit comparison would blend it in
    def pixel(line, x):
        reference = 30 + (x * 11 + line * 7) % 180
        return (reference * (5 + (x >> 5)) // 8 + 20) & 0xFF, reference

    outcome = {}
    for kind in (Channel, WrappedTagChannel):
        bench = Bench(limit=0, revision='final', kind=kind)
        edges = bench.swath(pixel, 8)
        bench.idle(edges[(0, 0)] + LATENCY - 20 - bench.now)
        entry = bench.channel.fit_bank.entries[0][5]
        bench.channel.fit_bank.entries[0][5] = (entry[0] + 256, entry[1])
        bench.drain()
        outcome[kind] = {(w['line'], w['x']): w['corrected'] for _, w, _, _ in bench.words()
                         if w['kind'] == 'event'}
    assert not any(160 <= x < 192 for _, x in outcome[Channel])
    assert any(160 <= x < 192 for _, x in outcome[WrappedTagChannel])
    fits = bench.channel.fit_bank.entries[0]
    for (line, x), corrected in outcome[Channel].items():
        if 144 <= x < 160 or 192 <= x < 208:
            own = fits[x >> 5][1]
            assert corrected == correct_reference(own.gain, own.offset, pixel(line, x)[1])


# ----------------------------------------------------------------------------
# Channel: STATUS and FRAMING_ERRORS at the error edge
# ----------------------------------------------------------------------------
ERRORS = (error_short_line, error_early_line_start, error_stray_pixel, error_long_gap,
          error_swath_end_mid_line, error_swath_end_mid_band, error_start_in_swath)


def test_status_changes_at_the_error_edge():
    # The state after edge n is what a read carried out at edge n + 1 returns.
    for error in ERRORS:
        for line in (2, 8):
            bench = Bench()
            pixel = flat(100, 100)
            for number in range(line):
                bench.line(pixel, number, swath_start=number == 0)
            begun = error not in (error_stray_pixel, error_long_gap, error_start_in_swath) or line % 8
            seen = []

            def watch(channel):
                seen.append((channel.read_register(ADDRESS_STATUS),
                             channel.read_register(ADDRESS_FRAMING_ERRORS)))
            original = bench.channel.edge

            def edge(*inputs):
                result = original(*inputs)
                watch(bench.channel)
                return result
            bench.channel.edge = edge
            watch(bench.channel)
            error_edge = error(bench, pixel, line)
            bench.channel.edge = original
            before, after = seen[-2], seen[-1]
            what = (error.__name__, line, before, after)
            assert (before[0] & ~STATUS_READY, before[1]) == (STATUS_BUSY | STATUS_SWATH_ACTIVE, 0), what
            assert (after[0] & ~STATUS_READY, after[1]) == (STATUS_BUSY | STATUS_FRAMING_ERROR, 1), what
            if begun:
                assert not after[0] & STATUS_READY, what
            else:
                assert after[0] & STATUS_READY == before[0] & STATUS_READY, what

            # the sticky bit, the counter and SWATH_ACTIVE move together at every edge
            for status, errors in seen:
                assert bool(status & STATUS_FRAMING_ERROR) == (errors == 1)
                assert bool(status & STATUS_SWATH_ACTIVE) != bool(errors)
                assert status & STATUS_BUSY
            assert error_edge == bench.now - 1




# ----------------------------------------------------------------------------
# DROP_COUNT clear of release 1.2
# ----------------------------------------------------------------------------
def stalled_bench(revision='base', drop_clear=True):
    bench = Bench(depth=8, revision=revision, drop_clear=drop_clear)
    bench.tready = 0
    return bench


def drop_edges(bench):
    return [offer.edge for offer in bench.channel.offers if offer.kind == 'event' and not offer.admitted]


def run_through(bench, edge):
    """Steps through the given edge, so that a write passed next stands for a take at that edge."""
    bench.idle(edge + 1 - bench.now)


def test_drop_clear_mid_count():
    for revision in ('base', 'final'):
        bench = stalled_bench(revision)
        bench.swath(flat(100, 100, {(1, 4 * k): 200 for k in range(16)}), 8)
        bench.drain()
        drops = drop_edges(bench)
        assert len(drops) == 10 and bench.read(ADDRESS_DROP_COUNT) == 10

        # same swath again, cleared after its fifth drop
        bench.swath(flat(100, 100, {(1, 4 * k): 200 for k in range(16)}), 8)
        first = len(drop_edges(bench))
        while len(drop_edges(bench)) < first + 5:
            bench.idle(1)
        assert bench.read(ADDRESS_DROP_COUNT) == 15
        assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0x12345678)
        assert bench.read(ADDRESS_DROP_COUNT) == 0
        bench.drain()
        assert bench.read(ADDRESS_DROP_COUNT) == 11
        assert bench.read(ADDRESS_EVENT_COUNT) == 6


def test_drop_clear_write_value_does_not_matter():
    for value in (0, 1, 0xFFFF, 0xFFFFFFFF):
        bench = stalled_bench()
        bench.swath(flat(100, 100, {(1, k): 200 for k in range(9)}), 8)
        bench.drain()
        assert bench.read(ADDRESS_DROP_COUNT) == 3
        assert not bench.channel.access_error(ADDRESS_DROP_COUNT, True)
        assert bench.channel.write_register(ADDRESS_DROP_COUNT, value)
        assert bench.read(ADDRESS_DROP_COUNT) == 0


def test_drop_clear_at_saturation():
    bench = stalled_bench()
    bench.swath(flat(100, 100, {(1, k): 200 for k in range(6)}), 8)
    bench.drain()
    assert bench.read(ADDRESS_DROP_COUNT) == 0

    # start just below the top instead of driving 65,535 drops
    bench.channel.drop_count = 0xFFFD
    bench.swath(flat(100, 100, {(2, k): 200 for k in range(5)}), 8)
    bench.drain()
    assert bench.read(ADDRESS_DROP_COUNT) == 0xFFFF
    assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0xFFFFFFFF)
    assert bench.read(ADDRESS_DROP_COUNT) == 0
    bench.swath(flat(100, 100, {(3, k): 200 for k in range(2)}), 8)
    bench.drain()
    assert bench.read(ADDRESS_DROP_COUNT) == 2


def test_drop_clear_edge_against_a_drop():
    # take at the drop's edge, one before and one after it
    spots = {(1, k): 200 for k in range(8)}
    spots[(3, 40)] = 200
    probe = stalled_bench()
    probe.swath(flat(100, 100, spots), 8)
    probe.drain()
    drop = drop_edges(probe)[-1]
    assert len(drop_edges(probe)) == 3 and drop_edges(probe)[-2] < drop - 100

    expected = {-1: 1, 0: 0, 1: 0}
    for offset, count in expected.items():
        bench = stalled_bench()
        bench.swath(flat(100, 100, spots), 8)
        run_through(bench, drop + offset)
        assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0)
        bench.drain()
        assert drop_edges(bench)[-1] == drop
        assert bench.read(ADDRESS_DROP_COUNT) == count, offset


def test_drop_clear_same_edge_then_next():
    spots = {(1, k): 200 for k in range(8)}
    spots.update({(3, 40): 200, (3, 41): 200})
    probe = stalled_bench()
    probe.swath(flat(100, 100, spots), 8)
    probe.drain()
    first, second = drop_edges(probe)[-2:]
    assert second == first + 1

    bench = stalled_bench()
    bench.swath(flat(100, 100, spots), 8)
    run_through(bench, first)
    bench.channel.write_register(ADDRESS_DROP_COUNT, 0)
    bench.drain()
    assert bench.read(ADDRESS_DROP_COUNT) == 1


def test_drop_clear_leaves_other_counters_and_record():
    bench = stalled_bench()
    bench.swath(flat(100, 100, {(1, k): 200 for k in range(9)}), 8)
    bench.step(1, 100, 100, 1, 1, 1)
    bench.drain()
    before = {address: bench.read(address) for address in COUNTERS}
    assert before[ADDRESS_DROP_COUNT] == 3 and before[ADDRESS_IGNORED_STARTS] == 1
    for address in COUNTERS:
        if address != ADDRESS_DROP_COUNT:
            assert bench.channel.write_register(address, 0xFFFFFFFF)
    assert {address: bench.read(address) for address in COUNTERS} == before
    assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0)
    assert {address: bench.read(address) for address in COUNTERS} == {**before, ADDRESS_DROP_COUNT: 0}

    # the swath's own drop field is not cleared
    bench.tready = 1
    bench.idle(16)
    record = [w for _, w, _, _ in bench.words() if w['kind'] == 'record'][-1]
    assert (record['admitted'], record['dropped']) == (6, 3)


def test_drop_clear_and_reset():
    bench = stalled_bench()
    bench.swath(flat(100, 100, {(1, k): 200 for k in range(9)}), 8)
    bench.drain()
    assert bench.read(ADDRESS_DROP_COUNT) == 3
    bench.step(rst_n=0)
    assert bench.channel.access_error(ADDRESS_DROP_COUNT, True)
    assert not bench.channel.write_register(ADDRESS_DROP_COUNT, 0)
    bench.idle(RESET_SYNC_EDGES)
    assert bench.read(ADDRESS_DROP_COUNT) == 0
    assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0)
    assert bench.read(ADDRESS_DROP_COUNT) == 0


def test_drop_count_write_ignored_without_clear():
    for revision in ('base', 'final'):
        bench = stalled_bench(revision, drop_clear=False)
        bench.swath(flat(100, 100, {(1, k): 200 for k in range(9)}), 8)
        bench.drain()
        assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0xFFFFFFFF)
        assert bench.channel.write_register(ADDRESS_DROP_COUNT, 0)
        assert bench.read(ADDRESS_DROP_COUNT) == 3


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith('test_') and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print('FAIL %s: %s: %s' % (name, type(error).__name__, error))
        else:
            print('pass %s' % name)
    print('%d checks, %d failed' % (len(tests), failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
