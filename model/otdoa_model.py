#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# otdoa_model.py : bit-exact reference model of otdoa_rx
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

# ============================================================================
# Sizes and tables
# ============================================================================
HOP_SUBCARRIERS = 72
SYMBOLS         = 14
MAX_HOPS        = 8
SUBCARRIERS     = MAX_HOPS * HOP_SUBCARRIERS
BANK_WORDS      = 512
COMBINER_BANKS  = 3
BANK_SUBCARRIERS = SUBCARRIERS // COMBINER_BANKS
BINS            = 256
TURN            = 65536
GOLD_NC         = 1600

# Lane count of the design (the LANES parameter of otdoa_rx)
DESIGN_LANES    = 2

CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

PRS_SYMBOLS = (3, 5, 6, 8, 9, 10, 12, 13)
CRS_SYMBOLS = (0, 4, 7, 11)
PRS_PAIRS   = ((3, 10), (5, 12), (6, 13))
CRS_PAIRS   = ((0, 7), (4, 11))

QUARTER_SINE = tuple(int(np.round(32767 * np.sin(2 * np.pi * i / 1024))) for i in range(257))

COMBINER_BITS    = 24
COMBINER_LOW     = -(1 << (COMBINER_BITS - 1))
COMBINER_HIGH    = (1 << (COMBINER_BITS - 1)) - 1
CORRELATION_BITS = 40
LANE_BITS        = 50
ROTATE_BITS      = 21
VECTOR_BITS      = 26
PILOT_BITS       = 18

# Element parts that the clip revision's capture writer takes as clipped
FULL_SCALE = (-32768, 32767)

# The clip revision zeroes clipped elements, saturates the combiner sums and
# reports STATUS.CLIP. The base wraps and stores every element as it comes.
# Release 1.2 adds change order M1 to both, as m1 and clip_m1, which measure
# as base and clip and differ only in the register file.
REVISIONS      = ("base", "clip", "m1", "clip_m1")
CLIP_REVISIONS = ("clip", "clip_m1")
M1_REVISIONS   = ("m1", "clip_m1")

# ============================================================================
# Integer arithmetic
# ============================================================================


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_angle(angle):
    return wrap(angle, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def magnitude(value):
    return value if value >= 0 else -value - 1


# ============================================================================
# Registers
# ============================================================================


@dataclass
class Config:
    cell_id: int
    crs: bool
    subframe: int
    hops: int
    occasions: int
    seq_offset: int
    threshold: int
    power_shift: int

    @classmethod
    def from_registers(cls, cell, measure, detect):
        hops = measure & 0xF
        occasions = (measure >> 8) & 0xF
        return cls(
            cell_id=cell & 0xFFF,
            crs=bool((cell >> 12) & 1),
            subframe=(cell >> 16) & 0xF,
            hops=min(max(hops, 1), MAX_HOPS),
            occasions=max(occasions, 1),
            seq_offset=(measure >> 16) & 0xFF,
            threshold=detect & 0xFF,
            power_shift=(detect >> 8) & 0x3F,
        )


def encode_registers(cell_id, crs, subframe, hops, occasions, seq_offset, threshold, power_shift):
    cell = (cell_id & 0xFFF) | (int(crs) << 12) | ((subframe & 0xF) << 16)
    measure = (hops & 0xF) | ((occasions & 0xF) << 8) | ((seq_offset & 0xFF) << 16)
    detect = (threshold & 0xFF) | ((power_shift & 0x3F) << 8)
    return cell, measure, detect


# ============================================================================
# Gold sequence
# ============================================================================
# Both registers run as 31-bit words, bit j holding x(n + j). The x2 start is
# advanced by Nc through a precomputed matrix, one column per initial bit.


def _step_x1(state):
    bit = (state ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def _step_x2(state):
    bit = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def _advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


X1_AFTER_NC = _advance(_step_x1, 1, GOLD_NC)
X2_ADVANCE_COLUMNS = tuple(_advance(_step_x2, 1 << bit, GOLD_NC) for bit in range(31))


@lru_cache(maxsize=4096)
def gold_sequence(c_init, length):
    x2 = 0
    for bit in range(31):
        if (c_init >> bit) & 1:
            x2 ^= X2_ADVANCE_COLUMNS[bit]
    x1 = X1_AFTER_NC
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = _step_x1(x1)
        x2 = _step_x2(x2)
    return tuple(bits)


def c_init_for(identity, slot, symbol_in_slot):
    low = identity % 512
    return ((identity // 512) << 28) + \
        (1 << 10) * (7 * (slot + 1) + symbol_in_slot + 1) * (2 * low + 1) + 2 * low + 1


# ============================================================================
# Pilot pattern and reference
# ============================================================================


def pilot_symbols(crs):
    return CRS_SYMBOLS if crs else PRS_SYMBOLS


def first_pilot_subcarrier(crs, identity, symbol):
    symbol_in_slot = symbol % 7
    v_shift = identity % 6
    if crs:
        v = 0 if symbol_in_slot == 0 else 3
        return (v + v_shift) % 6
    return (6 - symbol_in_slot + v_shift) % 6


def hop_subframe(config, hop):
    return (config.subframe + hop) % 10


def reference_bits(config, hop, symbol):
    """Twelve (a, b) pairs for the pilots of one symbol of one hop."""
    slot = 2 * hop_subframe(config, hop) + (symbol >= 7)
    sequence = gold_sequence(c_init_for(config.cell_id, slot, symbol % 7), 2 * (255 + 12 * MAX_HOPS) + 2)
    first = config.seq_offset + 12 * hop
    return tuple((sequence[2 * (first + m)], sequence[2 * (first + m) + 1]) for m in range(12))


def hop_pilots(config, hop):
    """(symbol, m, k, a, b) of every pilot of a hop in visiting order."""
    pilots = []
    for symbol in pilot_symbols(config.crs):
        k0 = first_pilot_subcarrier(config.crs, config.cell_id, symbol)
        for m, (a, b) in enumerate(reference_bits(config, hop, symbol)):
            pilots.append((symbol, m, k0 + 6 * m, a, b))
    return pilots


def strip(y_i, y_q, a, b):
    sign_a = 1 - 2 * a
    sign_b = 1 - 2 * b
    return sign_a * y_i + sign_b * y_q, sign_a * y_q - sign_b * y_i


# ============================================================================
# CORDIC
# ============================================================================


def cordic_rotate(x, y, angle):
    angle = signed_angle(angle)
    if angle > 16384:
        x, y, angle = -y, x, angle - 16384
    elif angle < -16384:
        x, y, angle = y, -x, angle + 16384
    x = wrap(x, ROTATE_BITS)
    y = wrap(y, ROTATE_BITS)
    for i, step in enumerate(CORDIC_TABLE):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        x = wrap(x, ROTATE_BITS)
        y = wrap(y, ROTATE_BITS)
    return wrap(x >> 3, 16), wrap(y >> 3, 16)


def cordic_vector(x, y):
    if x == 0 and y == 0:
        return 0

    # normalize both ways
    shift = max(magnitude(x), magnitude(y)).bit_length() - 21
    if shift > 0:
        x >>= shift
        y >>= shift
    else:
        x <<= -shift
        y <<= -shift

    if x < 0 and y >= 0:
        x, y, angle = y, -x, 16384
    elif x < 0:
        x, y, angle = -y, x, 49152
    else:
        angle = 0

    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        x = wrap(x, VECTOR_BITS)
        y = wrap(y, VECTOR_BITS)
    return angle % TURN


# ============================================================================
# Capture writer and banks
# ============================================================================


class CaptureBanks:
    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(MAX_HOPS)]

    def write(self, hop, symbol, k, value_i, value_q):
        element = HOP_SUBCARRIERS * symbol + k
        half = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
        word = self.words[hop][element >> 1]
        if element & 1:
            word = (word & 0xFFFFFFFF) | (half << 32)
        else:
            word = (word & ~0xFFFFFFFF) | half
        self.words[hop][element >> 1] = word

    def read(self, hop, symbol, k):
        element = HOP_SUBCARRIERS * symbol + k
        half = (self.words[hop][element >> 1] >> (32 * (element & 1))) & 0xFFFFFFFF
        return wrap(half >> 16, 16), wrap(half, 16)


@dataclass
class Element:
    flags: int
    tag: int
    value_i: int
    value_q: int

    @property
    def wait(self):
        return bool(self.flags & 1)

    @property
    def last(self):
        return bool(self.flags & 2)


def is_clipped(element):
    return element.value_i in FULL_SCALE or element.value_q in FULL_SCALE


def capture_occasions(elements, hops, occasions, banks, on_occasion, zero_clipped=False, clipped=None):
    """Run the capture writer over the element stream.

    The writer is armed for occasion 0 at the start and again at the first
    element that carries the wait flag after an occasion has ended. This
    stands for the equalizer finishing within the 40 us gap.
    on_occasion(o) is called as soon as occasion o is captured.
    With zero_clipped, a stored element with I or Q at full scale is stored
    as zero. The stream index of every stored clipped element is appended to
    clipped, when given.
    """
    state = "armed"
    occasion = 0
    previous_tag = None
    k = 0
    for index, element in enumerate(elements):
        if state == "ended" and element.wait:
            state = "armed"

        run_start = element.tag != previous_tag
        if run_start:
            k = 0
        else:
            k += 1
        previous_tag = element.tag

        # Capture opens only on the first element of a run of tag 0x00
        if state == "armed" and element.tag == 0 and run_start:
            state = "running"
        if state != "running":
            continue

        hop = element.tag >> 4
        symbol = element.tag & 0xF
        if hop < hops and symbol <= 13 and k <= 71:
            value_i, value_q = element.value_i, element.value_q
            if is_clipped(element):
                if clipped is not None:
                    clipped.append(index)
                if zero_clipped:
                    value_i = value_q = 0
            banks.write(hop, symbol, k, value_i, value_q)
        if hop == hops - 1 and symbol == 13 and k == 71:
            on_occasion(occasion)
            occasion += 1
            state = "ended" if occasion < occasions else "done"
            if state == "done":
                return occasion
    return occasion


# ============================================================================
# Occasion combiner
# ============================================================================


def saturate(value):
    return max(COMBINER_LOW, min(COMBINER_HIGH, value))


class Combiner:
    def __init__(self, saturating=False):
        self.sum_i = [0] * SUBCARRIERS
        self.sum_q = [0] * SUBCARRIERS
        self.limit = saturate if saturating else lambda value: wrap(value, COMBINER_BITS)

    def add(self, subcarrier, value_i, value_q):
        self.sum_i[subcarrier] = self.limit(self.sum_i[subcarrier] + value_i)
        self.sum_q[subcarrier] = self.limit(self.sum_q[subcarrier] + value_q)

    def correlation_operand(self, subcarrier):
        return sat16(self.sum_i[subcarrier] >> 4), sat16(self.sum_q[subcarrier] >> 4)

    def word(self, subcarrier):
        return ((self.sum_i[subcarrier] & 0xFFFFFF) << 24) | (self.sum_q[subcarrier] & 0xFFFFFF)

    def bank_address(self, subcarrier):
        return subcarrier // BANK_SUBCARRIERS, subcarrier % BANK_SUBCARRIERS


# ============================================================================
# Hop equalizer
# ============================================================================


@dataclass
class HopRecord:
    occasion: int
    hop: int
    corr_i: int
    corr_q: int
    t7: int
    theta: int
    statistics: list
    slope_i: int
    slope_q: int
    step: int
    phi: int
    psi: int
    occasion_i: int = 0
    occasion_q: int = 0


def conjugate_products(pairs):
    """Sum of zb times the conjugate of za over (za, zb) pairs."""
    sum_i = sum_q = 0
    for (a_i, a_q), (b_i, b_q) in pairs:
        sum_i += b_i * a_i + b_q * a_q
        sum_q += b_q * a_i - b_i * a_q
    return sum_i, sum_q


# The stitch carries each hop across the boundary with a two-tap linear
# predictor, forward from hop h - 1 and backward from hop h, which is exact
# for two paths at any spacing (specification 4.5 step 3).
PREDICT_BITS     = 18
PREDICT_LOADING  = 10


def normalize(values, bits=PREDICT_BITS):
    """Shift every value right by one amount so that the largest fits in bits."""
    shift = max(magnitude(value) for value in values).bit_length() - (bits - 1)
    if shift <= 0:
        return list(values)
    return [value >> shift for value in values]


def predicted_step(statistics, cross_near, cross_far):
    """Stitch step from the summed statistics of both hops and the cross products."""
    inner, outer, lag_i, lag_q, far_i, far_q = normalize(statistics)
    inner += inner >> PREDICT_LOADING
    outer += outer >> PREDICT_LOADING

    # coefficients times the determinant
    near_i = outer * lag_i - (lag_i * far_i + lag_q * far_q)
    near_q = outer * lag_q - (lag_i * far_q - lag_q * far_i)
    far_i, far_q = inner * far_i - (lag_i * lag_i - lag_q * lag_q), inner * far_q - 2 * lag_i * lag_q
    near_i, near_q, far_i, far_q = normalize((near_i, near_q, far_i, far_q))

    # The one lag-6 pair across the boundary counts twice, once for each direction of prediction
    x_near_i, x_near_q, x_far_i, x_far_q = normalize((2 * cross_near[0], 2 * cross_near[1]) + cross_far)

    step_i = near_i * x_near_i + near_q * x_near_q + far_i * x_far_i + far_q * x_far_q
    step_q = near_i * x_near_q - near_q * x_near_i + far_i * x_far_q - far_q * x_far_i
    return cordic_vector(step_i, step_q)


def prediction_statistics(rows, slope):
    """Sums of the predictor's forward and backward normal equations over m = 0 to 9.

    rows holds the pilots of each symbol and slope is the hop's D.
    """
    inner = outer = 0
    for row in rows:
        power = [z_i * z_i + z_q * z_q for z_i, z_q in row]
        inner += 2 * sum(power[1:11])
        outer += sum(power[0:10]) + sum(power[2:12])
    edge_i, edge_q = conjugate_products(pair for row in rows for pair in ((row[0], row[1]), (row[10], row[11])))
    far_i, far_q = conjugate_products((row[m], row[m + 2]) for row in rows for m in range(10))
    return [inner, outer, 2 * slope[0] - edge_i, 2 * slope[1] - edge_q, 2 * far_i, 2 * far_q]


def equalize_occasion(config, banks, combiner, occasion, occasion_phase=True, phases=None):
    """Equalize one occasion into the combiner. phases, when given, replaces phi per hop."""
    records = []
    symbol_pairs = CRS_PAIRS if config.crs else PRS_PAIRS
    phi = 0
    psi = 0

    for hop in range(config.hops):
        pilots = []
        by_symbol = {}
        for symbol, m, k, a, b in hop_pilots(config, hop):
            value_i, value_q = banks.read(hop, symbol, k)
            z = strip(value_i, value_q, a, b)
            pilots.append((symbol, k) + z)
            by_symbol.setdefault(symbol, []).append(z)

        # estimate pass
        corr_i, corr_q = conjugate_products(
            (by_symbol[early][m], by_symbol[late][m]) for early, late in symbol_pairs for m in range(12))
        slope_i, slope_q = conjugate_products(
            (row[m], row[m + 1]) for row in by_symbol.values() for m in range(11))
        statistics = prediction_statistics(list(by_symbol.values()), (slope_i, slope_q))
        edge = {symbol: (row[10], row[11]) for symbol, row in by_symbol.items()}

        # frequency offset
        t7 = signed_angle(cordic_vector(corr_i, corr_q))
        theta = (t7 * 9362 + 32768) >> 16

        # stitching
        step = 0
        if hop > 0:
            cross_near = conjugate_products((previous_edge[symbol][1], row[0]) for symbol, row in by_symbol.items())
            cross_far = conjugate_products(pair for symbol, row in by_symbol.items()
                                           for pair in ((previous_edge[symbol][0], row[0]),
                                                        (previous_edge[symbol][1], row[1])))
            step = predicted_step([now + before for now, before in zip(statistics, previous_statistics)],
                                  cross_near, cross_far)
            phi = (phi + step) % TURN
        previous_statistics, previous_edge = statistics, edge
        if phases is not None:
            phi = phases[hop] % TURN

        # occasion phase
        occasion_i = occasion_q = 0
        if hop == 0 and occasion >= 1 and occasion_phase:
            for symbol, k, z_i, z_q in pilots:
                w_i, w_q = cordic_rotate(z_i, z_q, -(theta * (symbol - 7)) % TURN)
                c_i, c_q = combiner.correlation_operand(k)
                occasion_i = wrap(occasion_i + w_i * c_i + w_q * c_q, CORRELATION_BITS)
                occasion_q = wrap(occasion_q + w_q * c_i - w_i * c_q, CORRELATION_BITS)
            psi = cordic_vector(occasion_i, occasion_q)

        # derotate pass
        for symbol, k, z_i, z_q in pilots:
            alpha = -((theta * (symbol - 7)) % TURN + phi + psi) % TURN
            p_i, p_q = cordic_rotate(z_i, z_q, alpha)
            combiner.add(HOP_SUBCARRIERS * hop + k, p_i, p_q)

        records.append(HopRecord(occasion, hop, corr_i, corr_q, t7, theta, statistics, slope_i, slope_q, step,
                                 phi, psi, occasion_i, occasion_q))
    return records


# ============================================================================
# Delay sweep
# ============================================================================


def twiddle(index):
    """(cos, sin) of 2 pi index / 1024 from the quarter-wave table."""
    def sine(n):
        quarter, r = (n >> 8) & 3, n & 255
        return (QUARTER_SINE[r], QUARTER_SINE[256 - r], -QUARTER_SINE[r], -QUARTER_SINE[256 - r])[quarter]
    index &= 1023
    return sine((index + 256) & 1023), sine(index)


TWIDDLE_COS, TWIDDLE_SIN = (np.array(part, dtype=np.int64) for part in zip(*(twiddle(n) for n in range(1024))))


def lane_sum(sum_i, sum_q, bin_index, first, count):
    subcarriers = np.arange(first, first + count, dtype=np.int64)
    index = (subcarriers * bin_index) & 1023
    w_i = TWIDDLE_COS[index]
    w_q = TWIDDLE_SIN[index]
    c_i = sum_i[first:first + count]
    c_q = sum_q[first:first + count]
    acc_i = int(np.sum(c_i * w_i - c_q * w_q))
    acc_q = int(np.sum(c_i * w_q + c_q * w_i))
    return wrap(acc_i, LANE_BITS), wrap(acc_q, LANE_BITS)


def delay_sweep(combiner, lanes=DESIGN_LANES):
    """Bin sums (AI, AQ) for bins 0 to 255 and the combiner read cycles."""
    if not 2 <= lanes <= 4:
        raise ValueError("LANES must be 2 to 4")
    sum_i = np.array(combiner.sum_i, dtype=np.int64)
    sum_q = np.array(combiner.sum_q, dtype=np.int64)
    bins_i = [0] * BINS
    bins_q = [0] * BINS
    cycles = 0

    full_passes = BINS // lanes
    for sweep_pass in range(full_passes):
        for lane in range(lanes):
            b = sweep_pass * lanes + lane
            bins_i[b], bins_q[b] = lane_sum(sum_i, sum_q, b, 0, SUBCARRIERS)
        cycles += SUBCARRIERS

    # The remaining bin is shared out by combiner bank, one bank per lane.
    remaining = BINS - full_passes * lanes
    if remaining:
        if remaining != 1 or lanes != COMBINER_BANKS:
            raise ValueError("only a single remaining bin at three lanes is split")
        b = BINS - 1
        total_i = total_q = 0
        for lane in range(lanes):
            part_i, part_q = lane_sum(sum_i, sum_q, b, lane * BANK_SUBCARRIERS, BANK_SUBCARRIERS)
            total_i += part_i
            total_q += part_q
        bins_i[b], bins_q[b] = wrap(total_i, LANE_BITS), wrap(total_q, LANE_BITS)
        cycles += BANK_SUBCARRIERS
    return bins_i, bins_q, cycles


def bin_powers(bins_i, bins_q, power_shift):
    powers = []
    for acc_i, acc_q in zip(bins_i, bins_q):
        e_i = sat16(acc_i >> power_shift)
        e_q = sat16(acc_q >> power_shift)
        powers.append(e_i * e_i + e_q * e_q)
    return powers


# ============================================================================
# Detector
# ============================================================================
# The first path must also exceed the strongest bin shifted right by
# PEAK_SHIFT (9.03 dB below it). A clean path's sampled sidelobes reach
# -12.1 dB of its strongest bin, and the noise threshold alone lets them
# through at THRESHOLD below about 0.85 HOPS.
PEAK_SHIFT = 3


@dataclass
class Detection:
    detected: bool
    bin: int
    fraction: int
    peak: int
    noise: int

    @property
    def path_word(self):
        return (self.bin & 0xFF) | ((self.fraction & 0xFF) << 8) | (int(self.detected) << 16)

    @property
    def delay_bins(self):
        return self.bin + self.fraction / 128


def detect(powers, threshold, peak_shift=PEAK_SHIFT):
    noise = sum(powers) >> 8
    limit = (noise * threshold) >> 4
    floor = max(powers) >> peak_shift if peak_shift is not None else 0

    first = next((b for b, power in enumerate(powers) if power > limit and power > floor), None)
    if first is None:
        return Detection(False, 0, 0, 0, noise)

    peak_bin = first
    while peak_bin < BINS - 1 and powers[peak_bin + 1] > powers[peak_bin]:
        peak_bin += 1

    centre = powers[peak_bin]
    before = powers[peak_bin - 1] if peak_bin > 0 else 0
    after = powers[peak_bin + 1] if peak_bin < BINS - 1 else 0
    numerator = after - before
    denominator = 2 * (2 * centre - before - after)
    magnitude = abs(numerator) * 128 // denominator
    fraction = -magnitude if numerator < 0 else magnitude
    fraction = max(-64, min(64, fraction))
    return Detection(True, peak_bin, fraction, centre, noise)


# ============================================================================
# Measurement
# ============================================================================


@dataclass
class Result:
    config: Config
    records: list
    combiner: Combiner
    bins_i: list
    bins_q: list
    powers: list
    detection: Detection
    cycles: int
    lanes: int
    occasions_captured: int = 0
    revision: str = "base"
    clipped: list = None

    def expected_words(self):
        return [self.detection.path_word, self.detection.peak, self.detection.noise, self.cycles] + self.powers

    @property
    def clip(self):
        """STATUS.CLIP at the end of the measurement, which the base never sets."""
        return self.revision in CLIP_REVISIONS and bool(self.clipped)

    def clip_words(self):
        return [int(self.clip)] + self.clipped


def measure(config, elements, lanes=DESIGN_LANES, occasion_phase=True, banks=None, revision="base", phases=None):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")
    clip_revision = revision in CLIP_REVISIONS
    banks = banks if banks is not None else CaptureBanks()
    combiner = Combiner(saturating=clip_revision)
    records = []
    clipped = []

    def on_occasion(occasion):
        records.extend(equalize_occasion(config, banks, combiner, occasion, occasion_phase, phases))

    captured = capture_occasions(elements, config.hops, config.occasions, banks, on_occasion,
                                 zero_clipped=clip_revision, clipped=clipped)
    if captured < config.occasions:
        raise ValueError(f"element stream ends after {captured} of {config.occasions} occasions")

    bins_i, bins_q, cycles = delay_sweep(combiner, lanes)
    powers = bin_powers(bins_i, bins_q, config.power_shift)
    detection = detect(powers, config.threshold)
    return Result(config, records, combiner, bins_i, bins_q, powers, detection, cycles, lanes, captured,
                  revision, clipped)


# ============================================================================
# Register file events
# ============================================================================
ADDRESS_ID         = 0x000
ADDRESS_CTRL       = 0x004
ADDRESS_STATUS     = 0x008
ADDRESS_IRQ_ENABLE = 0x00C
ADDRESS_CELL       = 0x010
ADDRESS_MEASURE    = 0x014
ADDRESS_DETECT     = 0x018
ADDRESS_PATH       = 0x020

CTRL_START = 0x1
CTRL_ABORT = 0x2

STATUS_BUSY          = 0x001
STATUS_DONE          = 0x002
STATUS_ABORTED       = 0x004
STATUS_START_IGNORED = 0x008
STATUS_DETECTED      = 0x010
STATUS_CORE_DOWN     = 0x020
STATUS_CLIP          = 0x100
IRQ_ENABLE_MASK      = STATUS_DONE | STATUS_ABORTED

ID_VALUES = {"base": 0x4F54_0001, "clip": 0x4F54_0001, "m1": 0x4F54_0002, "clip_m1": 0x4F54_0002}

REPORT_RESULT = "result"
REPORT_ABORT  = "abort"


class RegisterFile:
    """Host side of the register file, one hclk cycle a step.

    It holds BUSY, the event flags, IRQ_ENABLE, irq and the last PATH. The
    core is not modelled: its report (a result or an abort) and a clip event
    are inputs of the step in which they reach the register file.
    """

    def __init__(self, revision="base", lanes=DESIGN_LANES):
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")
        self.revision = revision
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.busy = False
        self.core_up = True
        self.done = False
        self.aborted = False
        self.start_ignored = False
        self.clip = False
        self.irq_enable = 0
        self.irq = False
        self.path = 0

    @property
    def start_clears(self):
        return self.revision in M1_REVISIONS

    @property
    def has_clip(self):
        return self.revision in CLIP_REVISIONS

    def step(self, write=None, core_up=None, report=None, path=0, clip=False):
        """One cycle with an optional write (address, data) in its data phase.

        Returns True when the write is a START that is accepted.
        """
        address, data = write if write is not None else (None, 0)
        if core_up is not None:
            self.core_up = core_up

        # Requests
        start_request = address == ADDRESS_CTRL and bool(data & CTRL_START)
        start_accepted = start_request and not self.busy and self.core_up
        reported = report is not None and self.core_up
        link_fell = self.busy and not self.core_up

        # Clears
        done, aborted, start_ignored, clip_flag = self.done, self.aborted, self.start_ignored, self.clip
        if address == ADDRESS_STATUS:
            done &= not data & STATUS_DONE
            aborted &= not data & STATUS_ABORTED
            start_ignored &= not data & STATUS_START_IGNORED
            clip_flag &= not data & STATUS_CLIP
        if start_accepted and self.start_clears:
            done = aborted = start_ignored = False
        if address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & IRQ_ENABLE_MASK

        # Events win over the clears of the same cycle
        if reported and report == REPORT_RESULT:
            done = True
            self.path = path
        if (reported and report == REPORT_ABORT) or link_fell:
            aborted = True
        if start_request and not start_accepted:
            start_ignored = True
        if clip and self.core_up and self.has_clip:
            clip_flag = True

        if start_accepted:
            self.busy = True
        elif reported or not self.core_up:
            self.busy = False
        self.done, self.aborted, self.start_ignored, self.clip = done, aborted, start_ignored, clip_flag
        self.irq = (done and bool(self.irq_enable & STATUS_DONE)) or \
                   (aborted and bool(self.irq_enable & STATUS_ABORTED))
        return start_accepted

    def status(self):
        detected = (self.path >> 16) & 1
        return (int(self.busy) | int(self.done) << 1 | int(self.aborted) << 2 | int(self.start_ignored) << 3
                | detected << 4 | int(not self.core_up) << 5 | int(self.clip) << 8 | self.lanes << 16)

    def read(self, address):
        values = {
            ADDRESS_ID:         ID_VALUES[self.revision],
            ADDRESS_CTRL:       0,
            ADDRESS_STATUS:     self.status(),
            ADDRESS_IRQ_ENABLE: self.irq_enable,
            ADDRESS_PATH:       self.path,
        }
        if address not in values:
            raise ValueError(f"register {address:03x} is not modelled")
        return values[address]


# ============================================================================
# Case files
# ============================================================================
HEADER = "// generated by model/gen_cases.py\n"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def element_word(element):
    return (element.flags << 40) | (element.tag << 32) | ((element.value_i & 0xFFFF) << 16) | (element.value_q & 0xFFFF)


def read_elements(path):
    elements = []
    for word in read_hex(path):
        elements.append(Element((word >> 40) & 0xFF, (word >> 32) & 0xFF,
                                wrap(word >> 16, 16), wrap(word, 16)))
    return elements


def load_case(folder):
    cell, measure_word, detect_word = read_hex(os.path.join(folder, "regs.hex"))[:3]
    config = Config.from_registers(cell, measure_word, detect_word)
    elements = read_elements(os.path.join(folder, "elements.hex"))
    return config, elements


def run_case(folder, lanes=DESIGN_LANES, occasion_phase=True, revision="base"):
    config, elements = load_case(folder)
    return measure(config, elements, lanes, occasion_phase, revision=revision)


# ============================================================================
# Trace output
# ============================================================================


def print_trace(result, out=sys.stdout):
    config = result.config
    signal = "CRS" if config.crs else "PRS"
    out.write(f"config  {signal} id {config.cell_id} subframe {config.subframe} hops {config.hops} "
              f"occasions {config.occasions} seq_offset {config.seq_offset} "
              f"threshold {config.threshold} power_shift {config.power_shift} lanes {result.lanes}\n\n")

    out.write("occ hop            CI            CQ     t7  theta            DI            DQ   step"
              "    phi    psi            QI            QQ\n")
    for r in result.records:
        out.write(f"{r.occasion:3d} {r.hop:3d} {r.corr_i:13d} {r.corr_q:13d} {r.t7:6d} {r.theta:6d} "
                  f"{r.slope_i:13d} {r.slope_q:13d} {r.step:6d} "
                  f"{r.phi:6d} {r.psi:6d} {r.occasion_i:13d} {r.occasion_q:13d}\n")

    out.write("\ncombiner  s  bank addr  word          I        Q\n")
    for s in range(SUBCARRIERS):
        bank, address = result.combiner.bank_address(s)
        out.write(f"       {s:3d}  {bank:4d} {address:4d}  {result.combiner.word(s):012x} "
                  f"{result.combiner.sum_i[s]:8d} {result.combiner.sum_q[s]:8d}\n")

    out.write("\nprofile  b                 AI                 AQ           P\n")
    for b in range(BINS):
        out.write(f"       {b:3d} {result.bins_i[b]:18d} {result.bins_q[b]:18d} {result.powers[b]:11d}\n")

    d = result.detection
    out.write(f"\nresult  detected {int(d.detected)} bin {d.bin} fraction {d.fraction} "
              f"({d.delay_bins:.3f} bins, {d.delay_bins * 1e3 / 15.36:.1f} ns) peak {d.peak} noise {d.noise} "
              f"cycles {result.cycles}\n")
    out.write(f"words   PATH {d.path_word:08x} PEAK {d.peak:08x} NOISE {d.noise:08x} "
              f"SWEEP_CYCLES {result.cycles:08x}\n")


def compare_expected(result, folder, out=sys.stdout):
    expected = read_hex(os.path.join(folder, "expected.hex"))
    names = ["PATH", "PEAK", "NOISE", "SWEEP_CYCLES"] + [f"P({b})" for b in range(BINS)]
    mismatches = 0
    for name, want, got in zip(names, expected, result.expected_words()):
        if want != got:
            mismatches += 1
            out.write(f"mismatch {name}: expected {want:08x} model {got:08x}\n")

    # A case of the clip revision also states STATUS.CLIP and the clipped elements
    clip_path = os.path.join(folder, "clip.hex")
    if result.revision in CLIP_REVISIONS and os.path.exists(clip_path):
        if read_hex(clip_path) != result.clip_words():
            mismatches += 1
            out.write(f"mismatch clip.hex: CLIP {int(result.clip)}, {len(result.clipped)} clipped elements in the model\n")
    return mismatches


# ============================================================================
# Command line
# ============================================================================


def main(argv=None):
    parser = argparse.ArgumentParser(description="otdoa_rx reference model")
    parser.add_argument("case", help="case folder holding regs.hex and elements.hex")
    parser.add_argument("--trace", action="store_true", help="print per-hop values, combiner words and profile")
    parser.add_argument("--lanes", type=int, default=DESIGN_LANES)
    parser.add_argument("--no-occasion-phase", action="store_true", help="leave psi at 0 on every occasion")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="design revision to model")
    parser.add_argument("--check", action="store_true", help="compare with the case's expected.hex (and clip.hex)")
    args = parser.parse_args(argv)

    result = run_case(args.case, args.lanes, not args.no_occasion_phase, args.revision)
    if args.trace:
        print_trace(result)
    else:
        d = result.detection
        print(f"detected {int(d.detected)} bin {d.bin} fraction {d.fraction} ({d.delay_bins:.3f} bins) "
              f"peak {d.peak} noise {d.noise} cycles {result.cycles}")
    if args.revision in CLIP_REVISIONS:
        print(f"clip {int(result.clip)}, {len(result.clipped)} clipped elements stored")
    if args.check:
        mismatches = compare_expected(result, args.case)
        print(f"{mismatches} mismatches against expected.hex")
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
