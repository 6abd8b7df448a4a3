#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : demodulator stimulus and expected results
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import otdoa_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
M1_FOLDER = os.path.join(REPOSITORY, "eco", "m1_cases")

SYMBOL_PERIOD = 1e-3 / 14
SUBFRAME_PERIOD = 1e-3
CENTRE_SUBCARRIER = model.SUBCARRIERS // 2

FLAG_WAIT = 1
FLAG_LAST = 2

# ============================================================================
# Case table
# ============================================================================
# Paths are (delay in bins of 65.1 ns, power in dB relative to the first).
# occasion_phases fixes the carrier phase of each occasion in turns, and
# same_hop_phases repeats the first occasion's retuning phases in the others.
# Both are drawn at random where a case leaves them out. power_shift, where a
# case gives it, replaces the smallest shift that keeps the bin sums in 16 bits.


@dataclass
class Case:
    name: str
    crs: bool
    cell_id: int
    subframe: int
    hops: int
    occasions: int
    seq_offset: int
    paths: list
    frequency_offset: float
    snr_db: float
    seed: int
    rms: float = 5000.0
    full_scale: bool = False
    occasion_phases: list = None
    same_hop_phases: bool = False
    power_shift: int = None
    revision: str = "base"
    edit: object = None


CASES = [
    Case("workload", crs=False, cell_id=1234, subframe=2, hops=8, occasions=3, seq_offset=62,
         paths=[(23.6, 0.0), (31.1, -3.0), (47.4, -8.0)], frequency_offset=35.0, snr_db=6.0, seed=101),
    Case("crs", crs=True, cell_id=301, subframe=0, hops=4, occasions=1, seq_offset=84,
         paths=[(63.2, 0.0), (72.7, -4.0)], frequency_offset=-22.0, snr_db=12.0, seed=202),
    Case("full_scale", crs=False, cell_id=77, subframe=5, hops=8, occasions=2, seq_offset=60,
         paths=[(170.4, 0.0)], frequency_offset=18.0, snr_db=30.0, seed=303, full_scale=True),
    Case("small", crs=False, cell_id=2049, subframe=9, hops=2, occasions=1, seq_offset=100,
         paths=[(35.6, 0.0), (42.4, -6.0)], frequency_offset=27.0, snr_db=10.0, seed=404),
    Case("occasion_flip", crs=False, cell_id=511, subframe=1, hops=8, occasions=2, seq_offset=62,
         paths=[(2.2, 0.0), (20.5, -6.0), (33.0, -10.0)], frequency_offset=-31.0, snr_db=3.0, seed=505,
         occasion_phases=[0.13, 0.63], same_hop_phases=True),
    Case("cell_change/a", crs=False, cell_id=3000, subframe=0, hops=8, occasions=2, seq_offset=62,
         paths=[(240.6, 0.0), (247.3, -3.0)], frequency_offset=12.0, snr_db=8.0, seed=606),
    Case("cell_change/b", crs=True, cell_id=58, subframe=4, hops=3, occasions=1, seq_offset=90,
         paths=[(1.2, 0.0), (21.7, -5.0)], frequency_offset=-40.0, snr_db=12.0, seed=707),
    # Elements of a few LSBs give vector inputs of a few bits, and the large
    # shift leaves bins of zero power
    Case("weak", crs=False, cell_id=1500, subframe=3, hops=2, occasions=2, seq_offset=70,
         paths=[(12.3, 0.0), (19.8, -4.0)], frequency_offset=15.0, snr_db=10.0, seed=808, rms=3.0,
         power_shift=19),
]

# ============================================================================
# Demodulator output
# ============================================================================


def pilot_map(config, hop):
    """Pilot reference symbol by (symbol, k) for one hop."""
    references = {}
    for symbol, m, k, a, b in model.hop_pilots(config, hop):
        references[(symbol, k)] = complex(1 - 2 * a, 1 - 2 * b) / np.sqrt(2)
    return references


def simulate(case, config):
    """Complex element values, shape (occasions, hops, 14, 72), and unit signal power."""
    rng = np.random.default_rng(case.seed)
    occasions, hops = case.occasions, case.hops

    subcarriers = np.arange(hops * model.HOP_SUBCARRIERS) - CENTRE_SUBCARRIER
    channel = np.zeros(subcarriers.size, dtype=complex)
    for delay, power_db in case.paths:
        gain = 10 ** (power_db / 20) * np.exp(2j * np.pi * rng.random())
        channel += gain * np.exp(-2j * np.pi * subcarriers * delay / 1024)
    channel /= np.sqrt(np.mean(np.abs(channel) ** 2))
    channel = channel.reshape(hops, model.HOP_SUBCARRIERS)

    if case.occasion_phases is None:
        occasion_phases = rng.random(occasions)
    else:
        occasion_phases = np.array(case.occasion_phases)
    hop_phases = rng.random((occasions, hops))
    if case.same_hop_phases:
        hop_phases[:] = hop_phases[0]

    values = np.empty((occasions, hops, model.SYMBOLS, model.HOP_SUBCARRIERS), dtype=complex)
    for hop in range(hops):
        references = pilot_map(config, hop)
        transmitted = (rng.choice([-1, 1], (occasions, model.SYMBOLS, model.HOP_SUBCARRIERS)) +
                       1j * rng.choice([-1, 1], (occasions, model.SYMBOLS, model.HOP_SUBCARRIERS))) / np.sqrt(2)
        for (symbol, k), reference in references.items():
            transmitted[:, symbol, k] = reference
        for occasion in range(occasions):
            times = hop * SUBFRAME_PERIOD + np.arange(model.SYMBOLS) * SYMBOL_PERIOD
            phase = 2 * np.pi * (case.frequency_offset * times + occasion_phases[occasion] + hop_phases[occasion, hop])
            values[occasion, hop] = transmitted[occasion] * channel[hop][None, :] * np.exp(1j * phase)[:, None]

    noise_scale = 10 ** (-case.snr_db / 20) / np.sqrt(2)
    noise = noise_scale * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
    return values + noise


def quantize(case, values):
    """16-bit I and Q at the case's level, or with 2% of the parts clipped at full scale."""
    if case.full_scale:
        parts = np.abs(np.concatenate([values.real.ravel(), values.imag.ravel()]))
        scale = 32767 / np.quantile(parts, 0.98)
    else:
        scale = case.rms / np.sqrt(np.mean(values.real ** 2))
    value_i = np.clip(np.round(values.real * scale), -32768, 32767).astype(int)
    value_q = np.clip(np.round(values.imag * scale), -32768, 32767).astype(int)
    return value_i, value_q


def plant_largest_pilot(config, value_i, value_q):
    """Set the first pilot with a = b = 1 of every hop of occasion 0 to -32768 in I and Q.

    Its stripped value zI = 65536 is the one that needs the 18th bit of z.
    """
    for hop in range(value_i.shape[1]):
        symbol, m, k, a, b = next(pilot for pilot in model.hop_pilots(config, hop) if pilot[3:] == (1, 1))
        value_i[0, hop, symbol, k] = -32768
        value_q[0, hop, symbol, k] = -32768


def element_stream(value_i, value_q):
    occasions, hops = value_i.shape[:2]
    elements = []
    for occasion in range(occasions):
        for hop in range(hops):
            for symbol in range(model.SYMBOLS):
                tag = (hop << 4) | symbol
                for k in range(model.HOP_SUBCARRIERS):
                    flags = FLAG_WAIT if occasion > 0 and hop == 0 and symbol == 0 and k == 0 else 0
                    elements.append(model.Element(flags, tag, int(value_i[occasion, hop, symbol, k]),
                                                  int(value_q[occasion, hop, symbol, k])))
    elements[-1].flags |= FLAG_LAST
    return elements


# ============================================================================
# Clipped elements
# ============================================================================
# Plants are (symbol, m) of a pilot of hop 0 in every occasion, taken in
# order with the values of a plant table. None keeps the simulated part.
CLIP_PILOTS = ((3, 2), (5, 7), (8, 4), (10, 9), (12, 1))
NEAR_PILOTS = ((6, 5), (9, 3), (13, 10))

CLIP_I    = ((-32768, None), (32767, None), (-32768, None), (32767, None), (-32768, None))
CLIP_Q    = ((None, -32768), (None, 32767), (None, -32768), (None, 32767), (None, -32768))
CLIP_BOTH = ((-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768), (-32768, -32768))
NEAR      = ((-32767, -32767), (32766, 32766), (-32767, 32766))

# Every way an element can sit at full scale, for the elements that must be
# discarded and for the burst
FULL_SCALE_PARTS = ((-32768, 1000), (32767, -1000), (1000, -32768), (-1000, 32767),
                    (-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768))


def set_element(value_i, value_q, place, values):
    occasion, hop, symbol, k = place
    part_i, part_q = values
    if part_i is not None:
        value_i[occasion, hop, symbol, k] = part_i
    if part_q is not None:
        value_q[occasion, hop, symbol, k] = part_q


def plant_pilots(config, value_i, value_q, pilots, table):
    k_of = {(symbol, m): k for symbol, m, k, a, b in model.hop_pilots(config, 0)}
    for occasion in range(value_i.shape[0]):
        for (symbol, m), values in zip(pilots, table):
            set_element(value_i, value_q, (occasion, 0, symbol, k_of[(symbol, m)]), values)


def planted(table):
    """Edit that plants the table at CLIP_PILOTS and the near values at NEAR_PILOTS."""
    def edit(config, value_i, value_q):
        plant_pilots(config, value_i, value_q, CLIP_PILOTS, table)
        plant_pilots(config, value_i, value_q, NEAR_PILOTS, NEAR)
        return element_stream(value_i, value_q)
    return edit


def full_scale_elements(tag, count, first=0):
    return [model.Element(0, tag, *FULL_SCALE_PARTS[(first + n) % len(FULL_SCALE_PARTS)]) for n in range(count)]


def outside_edit(config, value_i, value_q):
    """Near values stored, and full-scale elements only where they are discarded."""
    plant_pilots(config, value_i, value_q, NEAR_PILOTS, NEAR)
    elements = element_stream(value_i, value_q)
    elements[-1].flags &= ~FLAG_LAST
    hops = value_i.shape[1]
    occasion_length = hops * model.SYMBOLS * model.HOP_SUBCARRIERS

    def position(occasion, hop, symbol, k):
        return ((occasion * hops + hop) * model.SYMBOLS + symbol) * model.HOP_SUBCARRIERS + k

    insertions = [
        # after the last occasion, with the writer done
        (len(elements), full_scale_elements(0x00, 4) + full_scale_elements(0x10, 4, 4)),
        # between the occasions, with the writer waiting for its next arm
        (occasion_length, full_scale_elements(0x01, 8)),
        # beyond subcarrier 71 of a run
        (position(0, 1, 7, 72), full_scale_elements(0x17, 2, 2)),
        (position(0, 0, 4, 72), full_scale_elements(0x04, 2)),
        # hops at and above HOPS, and symbols 14 and 15, inside the capture
        (position(0, 1, 0, 0), full_scale_elements(0x20, 2) + full_scale_elements(0x7D, 2, 2)
         + full_scale_elements(0xF0, 2, 4) + full_scale_elements(0x0E, 1, 6)),
        (position(0, 0, 9, 0), full_scale_elements(0x0E, 3, 1) + full_scale_elements(0x0F, 3, 5)),
        # before the first run of tag 0x00, with the writer armed
        (0, full_scale_elements(0x0D, 8)),
    ]
    # Inserted from the back, so that the positions before stay valid
    for index, extra in sorted(insertions, key=lambda insertion: insertion[0], reverse=True):
        elements[index:index] = extra
    elements[-1].flags |= FLAG_LAST
    return elements


BURST_SYMBOL = 3
SINGLE_SUBCARRIER = 40


def burst_edit(config, value_i, value_q):
    """Eight clipped elements in a row, then one clipped element in each later symbol."""
    for k, values in enumerate(FULL_SCALE_PARTS):
        set_element(value_i, value_q, (0, 0, BURST_SYMBOL, k), values)
    singles = [(0, hop, symbol, SINGLE_SUBCARRIER) for hop in range(value_i.shape[1]) for symbol in range(model.SYMBOLS)
               if hop > 0 or symbol > BURST_SYMBOL + 1]
    for number, place in enumerate(singles):
        set_element(value_i, value_q, place, FULL_SCALE_PARTS[number % len(FULL_SCALE_PARTS)])
    return element_stream(value_i, value_q)


# ============================================================================
# Cases of the clip revision
# ============================================================================
# REVISED lists base cases whose stimulus and registers are kept and
# whose results are those of the clip revision, as clip_ cases of their own.
CLIP_CASES = [
    Case("clip_i", crs=False, cell_id=2217, subframe=6, hops=2, occasions=1, seq_offset=74,
         paths=[(41.3, 0.0), (55.8, -6.0)], frequency_offset=20.0, snr_db=10.0, seed=911, revision="clip",
         edit=planted(CLIP_I)),
    Case("clip_q", crs=False, cell_id=806, subframe=8, hops=2, occasions=1, seq_offset=66,
         paths=[(89.1, 0.0), (109.1, -6.0)], frequency_offset=-17.0, snr_db=10.0, seed=912, revision="clip",
         edit=planted(CLIP_Q)),
    Case("clip_both", crs=False, cell_id=3391, subframe=1, hops=2, occasions=1, seq_offset=80,
         paths=[(17.4, 0.0), (31.9, -6.0)], frequency_offset=25.0, snr_db=10.0, seed=913, revision="clip",
         edit=planted(CLIP_BOTH)),
    Case("clip_outside", crs=False, cell_id=1029, subframe=4, hops=2, occasions=2, seq_offset=70,
         paths=[(131.2, 0.0), (151.2, -6.0)], frequency_offset=-12.0, snr_db=10.0, seed=914, revision="clip",
         edit=outside_edit),
    Case("clip_burst", crs=False, cell_id=640, subframe=7, hops=2, occasions=1, seq_offset=62,
         paths=[(55.5, 0.0), (70.0, -6.0)], frequency_offset=30.0, snr_db=10.0, seed=915, revision="clip",
         edit=burst_edit),
]
REVISED = ("full_scale", "weak")
COMBINER_CASE = "clip_combiner"

# ============================================================================
# Scaling and threshold
# ============================================================================


def power_shift_for(result):
    """Smallest shift that keeps every bin sum within 16 bits."""
    largest = max(max(abs(value) for value in result.bins_i), max(abs(value) for value in result.bins_q))
    return max(0, largest.bit_length() - 15)


def threshold_for(powers, first_delay):
    """Middle of the THRESHOLD range at which the noise threshold alone finds the planted first path.

    The floor below the strongest bin is left out, because with it most cases
    find their path at every THRESHOLD.
    """
    good = []
    for threshold in range(1, 256):
        detection = model.detect(powers, threshold, peak_shift=None)
        if detection.detected and abs(detection.delay_bins - first_delay) <= 1.0:
            good.append(threshold)
    if not good:
        return None, (0, 0)
    return good[len(good) // 2], (good[0], good[-1])


# ============================================================================
# Case generation
# ============================================================================
# THRESHOLD and POWER_SHIFT of the released cases. They were fitted by
# power_shift_for and threshold_for when the cases were first made and are
# part of each case's registers, which stay fixed, so a case built again
# keeps them while its expected results follow the model.
RELEASED_DETECT = {
    "workload":     (129, 22),
    "crs":          (173, 19),
    "full_scale":   (201, 24),
    "small":        (142, 19),
    "occasion_flip": (128, 21),
    "cell_change/a": (162, 20),
    "cell_change/b": (128, 18),
    "weak":         (197, 19),
    "clip_i":       (151, 19),
    "clip_q":       (151, 19),
    "clip_both":    (154, 19),
    "clip_outside": (148, 20),
    "clip_burst":   (144, 19),
}


def build_case(case, lanes=model.DESIGN_LANES):
    cell, measure, detect = model.encode_registers(case.cell_id, case.crs, case.subframe, case.hops,
                                                   case.occasions, case.seq_offset, 0, 0)
    config = model.Config.from_registers(cell, measure, detect)
    value_i, value_q = quantize(case, simulate(case, config))
    if case.full_scale:
        plant_largest_pilot(config, value_i, value_q)
    if case.edit is None:
        elements = element_stream(value_i, value_q)
    else:
        elements = case.edit(config, value_i, value_q)

    trial = model.measure(config, elements, lanes, revision=case.revision)
    config.power_shift = power_shift_for(trial) if case.power_shift is None else case.power_shift
    powers = model.bin_powers(trial.bins_i, trial.bins_q, config.power_shift)
    config.threshold, threshold_range = threshold_for(powers, case.paths[0][0])
    if case.name in RELEASED_DETECT:
        config.threshold, config.power_shift = RELEASED_DETECT[case.name]
    if config.threshold is None:
        raise RuntimeError(f"{case.name}: no THRESHOLD finds the path at {case.paths[0][0]} bins")

    result = model.measure(config, elements, lanes, revision=case.revision)
    registers = model.encode_registers(case.cell_id, case.crs, case.subframe, case.hops, case.occasions,
                                       case.seq_offset, config.threshold, config.power_shift)
    return registers, elements, result, threshold_range


def build_revised(name, lanes=model.DESIGN_LANES):
    """A base case's stimulus and registers, with the results of the clip revision."""
    registers, elements, base_result, threshold_range = build_case(next(c for c in CASES if c.name == name), lanes)
    config = model.Config.from_registers(*registers)
    result = model.measure(config, elements, lanes, revision="clip")
    return registers, elements, result, threshold_range


def write_case(folder, registers, elements, result):
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "regs.hex"), registers, 8)
    model.write_hex(os.path.join(folder, "elements.hex"), [model.element_word(e) for e in elements], 12)
    model.write_hex(os.path.join(folder, "expected.hex"), result.expected_words(), 8)
    if result.revision in model.CLIP_REVISIONS:
        model.write_hex(os.path.join(folder, "clip.hex"), result.clip_words(), 8)


# ============================================================================
# Combiner vectors
# ============================================================================
# Requests of the combiner unit bench, one a line: operation, subcarrier, I
# and Q. The sums run into both limits and back, with back-to-back requests
# on one subcarrier for the forwarding paths, and correlate requests read
# the saturated sums.
OP_ADD         = 0
OP_CORRELATE   = 1
OP_CLEAR       = 2
OP_CHECK       = 3
OP_END         = 0xF
LIMIT_SUBCARRIERS = (0, 1, 2, 191, 192, 300, 383, 384, 575)


def combiner_requests(seed=909):
    rng = np.random.default_rng(seed)
    requests = []
    for phase in range(6):
        sign = 1 if phase % 2 == 0 else -1
        for n in range(5000):
            subcarrier = int(rng.choice(LIMIT_SUBCARRIERS)) if n % 4 else LIMIT_SUBCARRIERS[n % len(LIMIT_SUBCARRIERS)]
            value_i = int(sign * rng.integers(26000, 32768))
            value_q = int(-sign * rng.integers(26000, 32768))
            if rng.random() < 0.1:
                value_i = int(rng.choice(model.FULL_SCALE))
            if rng.random() < 0.1:
                value_q = int(rng.choice(model.FULL_SCALE))
            if rng.random() < 0.03:
                value_i = -value_i if abs(value_i) < 32768 else value_i
            requests.append((OP_ADD, subcarrier, value_i, value_q))
            if rng.random() < 0.2:
                requests.append((OP_ADD, subcarrier, value_i, value_q))
            if rng.random() < 0.05:
                requests.append((OP_CORRELATE, subcarrier, int(rng.integers(-32768, 32768)),
                                 int(rng.integers(-32768, 32768))))
        requests.append((OP_CHECK, 0, 0, 0))
        requests.append((OP_CLEAR, 0, 0, 0))
    # Sums that end exactly at each limit (subcarrier 12) and one past it (13)
    for n in range(256):
        requests.append((OP_ADD, 12, 32767, -32768))
        requests.append((OP_ADD, 13, 32767, -32768 if n < 255 else -32767))
    requests.append((OP_ADD, 12, 255, 0))
    requests.append((OP_ADD, 13, 256, -2))
    for subcarrier in (12, 13):
        requests.append((OP_CORRELATE, subcarrier, 32767, -32768))
    requests.append((OP_CHECK, 0, 0, 0))
    return requests


def combiner_expected(requests):
    """Final combiner words, the correlation sums at each check, and the adds that met a limit."""
    combiner = model.Combiner(saturating=True)
    corr_i = corr_q = 0
    checks = []
    limited = 0
    for operation, subcarrier, value_i, value_q in requests:
        if operation == OP_ADD:
            exact = (combiner.sum_i[subcarrier] + value_i, combiner.sum_q[subcarrier] + value_q)
            combiner.add(subcarrier, value_i, value_q)
            limited += exact != (combiner.sum_i[subcarrier], combiner.sum_q[subcarrier])
        elif operation == OP_CORRELATE:
            c_i, c_q = combiner.correlation_operand(subcarrier)
            corr_i = model.wrap(corr_i + value_i * c_i + value_q * c_q, model.CORRELATION_BITS)
            corr_q = model.wrap(corr_q + value_q * c_i - value_i * c_q, model.CORRELATION_BITS)
        elif operation == OP_CLEAR:
            corr_i = corr_q = 0
        elif operation == OP_CHECK:
            checks.append(((corr_i & 0xFFFFFFFFFF) << 40) | (corr_q & 0xFFFFFFFFFF))
    return [combiner.word(s) for s in range(model.SUBCARRIERS)], checks, limited


def write_combiner_vectors(folder):
    requests = combiner_requests()
    words, checks, limited = combiner_expected(requests)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "requests.hex"),
                    [(operation << 42) | (subcarrier << 32) | ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
                     for operation, subcarrier, value_i, value_q in requests] + [OP_END << 42], 12)
    model.write_hex(os.path.join(folder, "words.hex"), words, 12)
    model.write_hex(os.path.join(folder, "correlation.hex"), checks, 20)
    return len(requests), limited


# ============================================================================
# Register sequences of change order M1
# ============================================================================
# One step a line, 48 bits: the operation in bits 47:44, a register address
# in 43:32 and data in 31:0. A READ or IRQ step holds the value that the
# model expects at that point. The measurement case of the sequence is
# written beside it, so that the folder is a case of its own.
STEP_END        = 0x0
STEP_WRITE      = 0x1
STEP_READ       = 0x2
STEP_IRQ        = 0x3
STEP_MEASURE    = 0x4
STEP_WAIT_IDLE  = 0x5
STEP_CORE_RESET = 0x6
STEP_AHB_RESET  = 0x7


@dataclass
class M1Case:
    name: str
    revision: str
    measurement: Case


M1_CASES = [
    M1Case("start_clear", "m1", next(case for case in CASES if case.name == "small")),
    M1Case("clip_start_clear", "clip_m1", next(case for case in CLIP_CASES if case.name == "clip_i")),
]


class Sequence:
    """Register steps with the values that the register file model gives."""

    def __init__(self, revision, result):
        self.registers = model.RegisterFile(revision)
        self.result = result
        self.steps = []
        self.abort_sent = False

    def add(self, operation, address, data, note):
        self.steps.append((operation, address, data, note))

    def write(self, address, data, note):
        if address == model.ADDRESS_CTRL and data & model.CTRL_ABORT and self.registers.busy:
            self.abort_sent = True
        self.registers.step(write=(address, data))
        self.add(STEP_WRITE, address, data, note)

    def read(self, address, note):
        self.add(STEP_READ, address, self.registers.read(address), note)

    def irq(self, note):
        self.add(STEP_IRQ, 0, int(self.registers.irq), note)

    def start(self, note):
        self.write(model.ADDRESS_CTRL, model.CTRL_START, note)
        self.irq("irq in the cycle after START")
        self.read(model.ADDRESS_STATUS, "STATUS after START")

    def measure(self, note):
        if not self.registers.busy:
            raise RuntimeError("a measurement step needs an accepted START before it")
        if self.result.clip:
            self.registers.step(clip=True)
        self.registers.step(report=model.REPORT_RESULT, path=self.result.detection.path_word)
        self.add(STEP_MEASURE, 0, 0, note)

    def wait_idle(self, note):
        if not self.abort_sent:
            raise RuntimeError("waiting for idle needs an ABORT accepted before it")
        self.registers.step(report=model.REPORT_ABORT)
        self.abort_sent = False
        self.add(STEP_WAIT_IDLE, 0, 0, note)

    def core_reset(self, asserted, note):
        self.registers.step(core_up=not asserted)
        self.abort_sent = False
        self.add(STEP_CORE_RESET, 0, int(asserted), note)

    def ahb_reset(self, note):
        self.registers.reset()
        self.abort_sent = False
        self.add(STEP_AHB_RESET, 0, 0, note)

    def words(self):
        return [(operation << 44) | (address << 32) | data for operation, address, data, note in self.steps] + [0]


def start_clear_steps(sequence, registers):
    """Every flag that an accepted START clears, alone and with START_IGNORED."""
    s = sequence
    status = model.ADDRESS_STATUS
    ctrl = model.ADDRESS_CTRL
    cell, measure, detect = registers

    s.ahb_reset("AHB reset")
    s.read(model.ADDRESS_ID, "ID")
    s.read(status, "STATUS after the reset")
    s.write(model.ADDRESS_CELL, cell, "CELL")
    s.write(model.ADDRESS_MEASURE, measure, "MEASURE")
    s.write(model.ADDRESS_DETECT, detect, "DETECT")
    s.write(model.ADDRESS_IRQ_ENABLE, model.IRQ_ENABLE_MASK | model.STATUS_CLIP, "IRQ_ENABLE, DONE and ABORTED")
    s.read(model.ADDRESS_IRQ_ENABLE, "IRQ_ENABLE")

    # START_IGNORED alone
    s.core_reset(True, "core reset while idle")
    s.read(status, "STATUS with the core down")
    s.write(ctrl, model.CTRL_START, "START with the core down, ignored")
    s.irq("irq after the ignored START")
    s.read(status, "STATUS after the ignored START")
    s.core_reset(False, "core reset released")
    s.read(status, "STATUS with START_IGNORED alone")
    s.start("START clears START_IGNORED")

    # DONE alone
    s.write(ctrl, model.CTRL_START, "START while busy, ignored")
    s.irq("irq after the ignored START")
    s.read(status, "STATUS after the ignored START")
    s.write(status, model.STATUS_START_IGNORED, "clear START_IGNORED")
    s.read(status, "STATUS after the clear")
    s.measure("measurement to its result")
    s.read(status, "STATUS with DONE alone")
    s.irq("irq with DONE")
    s.read(model.ADDRESS_PATH, "PATH")
    s.write(ctrl, model.CTRL_ABORT, "ABORT while idle, ignored")
    s.irq("irq after ABORT while idle")
    s.read(status, "STATUS after ABORT while idle")
    s.start("START clears DONE")

    # DONE with START_IGNORED, and CLIP set again by the measurement
    s.write(status, model.STATUS_CLIP, "clear CLIP")
    s.write(ctrl, model.CTRL_START, "START while busy, ignored")
    s.irq("irq after the ignored START")
    s.read(status, "STATUS after the ignored START")
    s.measure("measurement to its result")
    s.read(status, "STATUS with DONE and START_IGNORED")
    s.irq("irq with DONE")
    s.start("START clears DONE and START_IGNORED")

    # ABORTED alone
    s.write(ctrl, model.CTRL_ABORT, "ABORT while busy")
    s.wait_idle("measurement aborted")
    s.read(status, "STATUS with ABORTED alone")
    s.irq("irq with ABORTED")
    s.start("START clears ABORTED")

    # ABORTED with START_IGNORED
    s.write(ctrl, model.CTRL_START, "START while busy, ignored")
    s.read(status, "STATUS after the ignored START")
    s.write(ctrl, model.CTRL_ABORT, "ABORT while busy")
    s.wait_idle("measurement aborted")
    s.read(status, "STATUS with ABORTED and START_IGNORED")
    s.irq("irq with ABORTED")
    s.start("START clears ABORTED and START_IGNORED")

    # Core reset while busy, and a START while the core is down
    s.core_reset(True, "core reset while busy")
    s.read(status, "STATUS after the core reset")
    s.irq("irq with ABORTED")
    s.write(ctrl, model.CTRL_START, "START with the core down, ignored")
    s.irq("irq after the ignored START")
    s.read(status, "STATUS after the ignored START")
    s.core_reset(False, "core reset released")
    s.read(status, "STATUS with the core up")
    s.irq("irq with ABORTED")
    s.start("START clears ABORTED and START_IGNORED")

    # Interrupt disabled
    s.write(model.ADDRESS_IRQ_ENABLE, 0, "IRQ_ENABLE off")
    s.write(ctrl, model.CTRL_ABORT, "ABORT while busy")
    s.wait_idle("measurement aborted")
    s.irq("irq with ABORTED disabled")
    s.write(model.ADDRESS_IRQ_ENABLE, model.STATUS_DONE, "IRQ_ENABLE, DONE only")
    s.irq("irq with ABORTED disabled")
    s.write(model.ADDRESS_IRQ_ENABLE, model.STATUS_ABORTED, "IRQ_ENABLE, ABORTED only")
    s.irq("irq with ABORTED enabled")
    s.start("START clears ABORTED")

    # End
    s.write(model.ADDRESS_IRQ_ENABLE, model.IRQ_ENABLE_MASK, "IRQ_ENABLE, DONE and ABORTED")
    s.write(ctrl, model.CTRL_ABORT, "ABORT while busy")
    s.wait_idle("measurement aborted")
    s.read(status, "STATUS with ABORTED")
    s.write(status, model.STATUS_DONE | model.STATUS_ABORTED | model.STATUS_START_IGNORED | model.STATUS_CLIP,
            "clear every event")
    s.irq("irq after the clear")
    s.read(status, "STATUS at the end")
    s.read(model.ADDRESS_ID, "ID at the end")


def write_sequence(folder, m1_case, sequence):
    header = (f"// revision {m1_case.revision}, measurement case {m1_case.measurement.name} "
              f"(regs.hex, elements.hex, expected.hex)\n")
    with open(os.path.join(folder, "sequence.hex"), "w") as handle:
        handle.write(model.HEADER)
        handle.write(header)
        for word, (operation, address, data, note) in zip(sequence.words(), sequence.steps):
            handle.write(f"{word:012x} // {note}\n")
        handle.write(f"{STEP_END << 44:012x} // end\n")


def build_m1_case(m1_case, lanes=model.DESIGN_LANES):
    registers, elements, measured, threshold_range = build_case(m1_case.measurement, lanes)
    config = model.Config.from_registers(*registers)
    result = model.measure(config, elements, lanes, revision=m1_case.revision)
    sequence = Sequence(m1_case.revision, result)
    start_clear_steps(sequence, registers)
    return registers, elements, result, sequence


def write_m1_cases(out, only=None):
    print(f"{'case':18s} {'revision':8s} {'measurement':12s} {'steps':>5s} {'reads':>5s} {'irq':>4s}")
    for m1_case in M1_CASES:
        if only and m1_case.name not in only:
            continue
        registers, elements, result, sequence = build_m1_case(m1_case)
        folder = os.path.join(out, m1_case.name)
        write_case(folder, registers, elements, result)
        write_sequence(folder, m1_case, sequence)
        reads = sum(1 for step in sequence.steps if step[0] == STEP_READ)
        irqs = sum(1 for step in sequence.steps if step[0] == STEP_IRQ)
        print(f"{m1_case.name:18s} {m1_case.revision:8s} {m1_case.measurement.name:12s} "
              f"{len(sequence.steps):5d} {reads:5d} {irqs:4d}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="generate the otdoa_rx test cases")
    parser.add_argument("--out", help="folder to hold the case folders (tests/cases, or eco/m1_cases with --m1)")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    parser.add_argument("--revision", choices=("base", "clip"), default="base",
                        help="base: the base cases; clip: the clip_ cases of the clip revision")
    parser.add_argument("--m1", action="store_true",
                        help="only the register sequences of change order M1, for m1 and clip_m1")
    args = parser.parse_args(argv)

    if args.m1:
        write_m1_cases(args.out or M1_FOLDER, args.only)
        return 0
    args.out = args.out or CASES_FOLDER

    if args.revision == "base":
        builds = [(case.name, case, lambda case=case: build_case(case)) for case in CASES]
    else:
        builds = [(case.name, case, lambda case=case: build_case(case)) for case in CLIP_CASES]
        builds += [("clip_" + name, next(c for c in CASES if c.name == name), lambda name=name: build_revised(name))
                   for name in REVISED]

    print(f"{'case':16s} {'signal':6s} {'id':>4s} {'hops':>4s} {'occ':>3s} {'planted':>8s} "
          f"{'found':>8s} {'shift':>5s} {'thr':>4s} {'thr range':>10s} {'peak':>11s} {'noise':>9s} {'clip':>4s}")
    for name, case, build in builds:
        if args.only and name not in args.only:
            continue
        registers, elements, result, threshold_range = build()
        write_case(os.path.join(args.out, name), registers, elements, result)
        d = result.detection
        clip = f"{len(result.clipped):4d}" if args.revision == "clip" else ""
        print(f"{name:16s} {'CRS' if case.crs else 'PRS':6s} {case.cell_id:4d} {case.hops:4d} "
              f"{case.occasions:3d} {case.paths[0][0]:8.2f} {d.delay_bins:8.2f} {result.config.power_shift:5d} "
              f"{result.config.threshold:4d} {threshold_range[0]:4d}-{threshold_range[1]:<5d} "
              f"{d.peak:11d} {d.noise:9d} {clip}")

    if args.revision == "clip" and (not args.only or COMBINER_CASE in args.only):
        count, limited = write_combiner_vectors(os.path.join(args.out, COMBINER_CASE))
        print(f"{COMBINER_CASE:16s} {count} requests, {limited} adds held at a limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
