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
# Scaling and threshold
# ============================================================================


def power_shift_for(result):
    """Smallest shift that keeps every bin sum within 16 bits."""
    largest = max(max(abs(value) for value in result.bins_i), max(abs(value) for value in result.bins_q))
    return max(0, largest.bit_length() - 15)


def threshold_for(powers, first_delay):
    """Middle of the THRESHOLD range that finds the planted first path."""
    good = []
    for threshold in range(1, 256):
        detection = model.detect(powers, threshold)
        if detection.detected and abs(detection.delay_bins - first_delay) <= 1.0:
            good.append(threshold)
    if not good:
        return None, (0, 0)
    return good[len(good) // 2], (good[0], good[-1])


# ============================================================================
# Case generation
# ============================================================================


def build_case(case, lanes=model.DESIGN_LANES):
    cell, measure, detect = model.encode_registers(case.cell_id, case.crs, case.subframe, case.hops,
                                                   case.occasions, case.seq_offset, 0, 0)
    config = model.Config.from_registers(cell, measure, detect)
    value_i, value_q = quantize(case, simulate(case, config))
    if case.full_scale:
        plant_largest_pilot(config, value_i, value_q)
    elements = element_stream(value_i, value_q)

    trial = model.measure(config, elements, lanes)
    config.power_shift = power_shift_for(trial) if case.power_shift is None else case.power_shift
    powers = model.bin_powers(trial.bins_i, trial.bins_q, config.power_shift)
    config.threshold, threshold_range = threshold_for(powers, case.paths[0][0])
    if config.threshold is None:
        raise RuntimeError(f"{case.name}: no THRESHOLD finds the path at {case.paths[0][0]} bins")

    result = model.measure(config, elements, lanes)
    registers = model.encode_registers(case.cell_id, case.crs, case.subframe, case.hops, case.occasions,
                                       case.seq_offset, config.threshold, config.power_shift)
    return registers, elements, result, threshold_range


def write_case(folder, registers, elements, result):
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "regs.hex"), registers, 8)
    model.write_hex(os.path.join(folder, "elements.hex"), [model.element_word(e) for e in elements], 12)
    model.write_hex(os.path.join(folder, "expected.hex"), result.expected_words(), 8)


def main(argv=None):
    parser = argparse.ArgumentParser(description="generate the otdoa_rx test cases")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder to hold the case folders")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    args = parser.parse_args(argv)

    print(f"{'case':14s} {'signal':6s} {'id':>4s} {'hops':>4s} {'occ':>3s} {'planted':>8s} "
          f"{'found':>8s} {'shift':>5s} {'thr':>4s} {'thr range':>10s} {'peak':>11s} {'noise':>9s}")
    for case in CASES:
        if args.only and case.name not in args.only:
            continue
        registers, elements, result, threshold_range = build_case(case)
        write_case(os.path.join(args.out, case.name), registers, elements, result)
        d = result.detection
        print(f"{case.name:14s} {'CRS' if case.crs else 'PRS':6s} {case.cell_id:4d} {case.hops:4d} "
              f"{case.occasions:3d} {case.paths[0][0]:8.2f} {d.delay_bins:8.2f} {result.config.power_shift:5d} "
              f"{result.config.threshold:4d} {threshold_range[0]:4d}-{threshold_range[1]:<5d} "
              f"{d.peak:11d} {d.noise:9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
