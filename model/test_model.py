# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model and test cases
# ----------------------------------------------------------------------------

import filecmp
import io
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_cases
import stitch_cases
import gen_cases
import otdoa_model as model

CASE_NAMES = [case.name for case in gen_cases.CASES]
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(14))


def case_folder(name):
    return os.path.join(gen_cases.CASES_FOLDER, name)


def planted_delay(name):
    name = name[len("clip_"):] if name.startswith("clip_") and name[len("clip_"):] in gen_cases.REVISED else name
    return next(case for case in gen_cases.CASES + gen_cases.CLIP_CASES if case.name == name).paths[0][0]


# Listed misses of the released cases under the predictor stitch, with their
# released THRESHOLD and POWER_SHIFT: clip_both's two-hop step is pulled by
# its planted near-full-scale pilots (16.36 bins for 17.4), and
# cell_change/a's peak bin reaches the power limit at POWER_SHIFT 20.
PATH_MISSES = {"clip_both"}
PEAK_MISSES = {"cell_change/a"}


def listed(name, misses, reason):
    return pytest.param(name, marks=pytest.mark.xfail(strict=True, reason=reason)) if name in misses else name


# ============================================================================
# Gold sequence
# ============================================================================


def gold_by_recursion(c_init, length):
    total = length + model.GOLD_NC
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + model.GOLD_NC] + x2[n + model.GOLD_NC]) % 2 for n in range(length)]


@pytest.mark.parametrize("identity, slot, symbol", [
    (0, 0, 0), (301, 7, 4), (511, 19, 6), (512, 3, 3), (2049, 18, 5), (4095, 19, 6),
])
def test_gold_sequence_matches_recursion(identity, slot, symbol):
    c_init = model.c_init_for(identity, slot, symbol)
    assert c_init < 2 ** 31
    assert list(model.gold_sequence(c_init, 702)) == gold_by_recursion(c_init, 702)


def test_c_init_matches_crs_form_below_512():
    for identity in (0, 17, 503):
        for slot in (0, 9, 19):
            for symbol in (0, 4):
                crs_form = 2 ** 10 * (7 * (slot + 1) + symbol + 1) * (2 * identity + 1) + 2 * identity + 1
                assert model.c_init_for(identity, slot, symbol) == crs_form


# ============================================================================
# CORDIC
# ============================================================================


def angle_error(got, want):
    return (got - want + 32768) % 65536 - 32768


def test_cordic_vector_within_a_tenth_of_a_degree():
    rng = random.Random(11)
    limit = 0.1 * 65536 / 360
    points = [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)), (-(1 << 21), -(1 << 21)),
              ((1 << 43) - 1, -(1 << 43))]
    points += [(0, -1), (-1, -1), (-1, 0), (3, 4), (-5, 2), (1, -7)]
    for _ in range(3000):
        radius = 2.0 ** rng.uniform(4, 44)
        angle = rng.uniform(0, 2 * math.pi)
        points.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    for x, y in points:
        want = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs(angle_error(model.cordic_vector(x, y), want)) <= limit, (x, y)
    assert model.cordic_vector(0, 0) == 0


def test_cordic_rotate_matches_scaled_rotation():
    rng = random.Random(12)
    cases = [(65535, -65536, 0), (-65536, -65536, 32768), (65535, 65535, 16384), (-65536, 0, 49152)]
    cases += [(rng.randint(-65536, 65535), rng.randint(-65536, 65535), rng.randint(0, 65535)) for _ in range(5000)]
    for x, y, angle in cases:
        turn = angle / 65536 * 2 * math.pi
        want_x = CORDIC_GAIN * (x * math.cos(turn) - y * math.sin(turn)) / 8
        want_y = CORDIC_GAIN * (x * math.sin(turn) + y * math.cos(turn)) / 8
        tolerance = 2 + math.hypot(want_x, want_y) * 2 * math.pi * 4 / 65536
        got_x, got_y = model.cordic_rotate(x, y, angle)
        assert abs(got_x - want_x) <= tolerance and abs(got_y - want_y) <= tolerance, (x, y, angle)


def test_cordic_vector_normalizes_both_ways():
    assert model.cordic_vector(3, 4) == model.cordic_vector(3 << 18, 4 << 18)
    assert model.cordic_vector(-3, -4) == model.cordic_vector(-3 << 18, -4 << 18)
    assert model.cordic_vector((3 << 30) + 5, 4 << 30) == model.cordic_vector(3 << 18, 4 << 18)


# ============================================================================
# Strip, combiner, capture and detector details
# ============================================================================


def test_strip_largest_pilot_needs_eighteen_bits():
    assert model.strip(-32768, -32768, 1, 1) == (65536, 0)
    assert model.strip(-32768, 32767, 1, 0) == (65535, 1)
    assert 65536 < 2 ** (model.PILOT_BITS - 1) and 65536 >= 2 ** (model.PILOT_BITS - 2)

    # full_scale carries that pilot in every hop
    config, elements = model.load_case(case_folder("full_scale"))
    banks = model.CaptureBanks()
    model.capture_occasions(elements, config.hops, 1, banks, lambda occasion: None)
    for hop in range(config.hops):
        stripped = [model.strip(*banks.read(hop, symbol, k), a, b) for symbol, m, k, a, b in model.hop_pilots(config, hop)]
        assert (65536, 0) in stripped


def test_correlation_operand_saturates():
    combiner = model.Combiner()
    for s, value in enumerate((2 ** 23 - 1, -2 ** 23, 1000, -1, 524287, -524289)):
        combiner.add(s, value, -value if value > -2 ** 23 else 0)
    assert [combiner.correlation_operand(s)[0] for s in range(6)] == [32767, -32768, 62, -1, 32767, -32768]
    assert [combiner.correlation_operand(s)[1] for s in range(6)] == [-32768, 0, -63, 0, -32768, 32767]


def test_capture_word_layout_and_discards():
    banks = model.CaptureBanks()
    elements = [model.Element(0, 0x13, 5, 5)]
    elements += [model.Element(0, 0x00, 100 + k, -k) for k in range(73)]
    elements += [model.Element(0, 0x20, 7, 7)]
    elements += [model.Element(0, 0x1D, 1000 + k, k) for k in range(72)]
    captured = model.capture_occasions(elements, 2, 1, banks, lambda occasion: None)
    assert captured == 1
    assert banks.words[0][0] == (101 << 48) | ((-1 & 0xFFFF) << 32) | (100 << 16)
    assert banks.words[0][36] == 0
    assert banks.read(1, 13, 71) == (1071, 71)
    assert all(word == 0 for word in banks.words[2])


def test_capture_opens_only_on_a_new_run_of_tag_zero():
    banks = model.CaptureBanks()
    first = [model.Element(0, 0x00, k, 0) for k in range(72)]
    first += [model.Element(0, 0x0D, 500 + k, 0) for k in range(72)]
    # Armed again at the wait flag in the middle of a run of tag 0x00, which
    # must not be stored at a shifted position
    second = [model.Element(0, 0x00, 900 + k, 0) for k in range(5)]
    second += [model.Element(1, 0x00, 2000, 0)]
    second += [model.Element(0, 0x00, 2001 + k, 0) for k in range(71)]
    second += [model.Element(0, 0x0D, 3000 + k, 0) for k in range(72)]
    second += [model.Element(0, 0x00, 4000 + k, 0) for k in range(72)]
    second += [model.Element(0, 0x0D, 5000 + k, 0) for k in range(72)]
    starts = []
    model.capture_occasions(first + second, 1, 2, banks,
                            lambda occasion: starts.append(banks.read(0, 0, 0)))
    assert starts == [(0, 0), (4000, 0)]
    assert banks.read(0, 0, 71) == (4071, 0)


def test_detector_interpolation_and_no_path():
    powers = [10] * 256
    powers[40:43] = [500, 1000, 800]
    result = model.detect(powers, 0x40)
    assert (result.detected, result.bin, result.peak) == (True, 41, 1000)
    assert result.fraction == (800 - 500) * 128 // (2 * (2000 - 1300))
    assert result.noise == (sum(powers) >> 8)
    nothing = model.detect([7] * 256, 0x40)
    assert (nothing.path_word, nothing.peak, nothing.noise) == (0, 0, 7)


# ============================================================================
# Cases
# ============================================================================


def test_cases_regenerate_identically(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in CASE_NAMES:
        for file_name in ("regs.hex", "elements.hex", "expected.hex"):
            assert filecmp.cmp(tmp_path / name / file_name, os.path.join(case_folder(name), file_name),
                               shallow=False), f"{name}/{file_name}"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_expected_file_matches_model(name):
    result = model.run_case(case_folder(name))
    assert model.read_hex(os.path.join(case_folder(name), "expected.hex")) == result.expected_words()
    assert result.cycles == 576 * 256 // model.DESIGN_LANES


def released_names():
    return CASE_NAMES + [case.name for case in gen_cases.CLIP_CASES] + ["clip_" + name for name in gen_cases.REVISED]


@pytest.mark.parametrize("name", [listed(name, PATH_MISSES, "listed miss: first path 1.04 bins early")
                                  for name in released_names()])
def test_detected_path_near_planted_delay(name):
    path = model.read_hex(os.path.join(case_folder(name), "expected.hex"))[0]
    fraction = model.wrap(path >> 8, 8)
    assert (path >> 16) & 1
    assert abs((path & 0xFF) + fraction / 128 - planted_delay(name)) <= 1.0


@pytest.mark.parametrize("name", [listed(name, PEAK_MISSES, "listed miss: peak bin at the power limit")
                                  for name in released_names()])
def test_peak_below_the_power_limit(name):
    peak = model.read_hex(os.path.join(case_folder(name), "expected.hex"))[1]
    assert peak < 2 ** 31


@pytest.mark.parametrize("name", ["workload", "crs", "full_scale"])
def test_lane_counts_give_one_profile(name):
    results = {lanes: model.run_case(case_folder(name), lanes) for lanes in (2, 3, 4)}
    for lanes, result in results.items():
        assert result.cycles == 576 * 256 // lanes
        assert result.bins_i == results[3].bins_i
        assert result.bins_q == results[3].bins_q
        assert result.powers == results[3].powers


@pytest.mark.parametrize("crs, hops", [(False, 8), (True, 4)])
@pytest.mark.parametrize("delay", [0.4, 12.0, 30.0, 43.0, 85.0, 120.0, 200.0, 250.0])
def test_single_path_without_noise_lands_on_its_bin(crs, hops, delay):
    case = gen_cases.Case("sweep", crs=crs, cell_id=301 if crs else 1234, subframe=2, hops=hops, occasions=1,
                          seq_offset=62, paths=[(delay, 0.0)], frequency_offset=35.0, snr_db=60.0, seed=1)
    cell, measure_word, detect_word = model.encode_registers(case.cell_id, crs, case.subframe, hops, 1,
                                                             case.seq_offset, 0, 0)
    config = model.Config.from_registers(cell, measure_word, detect_word)
    elements = gen_cases.element_stream(*gen_cases.quantize(case, gen_cases.simulate(case, config)))
    result = model.measure(config, elements)
    powers = model.bin_powers(result.bins_i, result.bins_q, gen_cases.power_shift_for(result))
    strongest = max(range(model.BINS), key=powers.__getitem__)
    assert abs(strongest - delay) <= 1.0


def test_trace_lists_subcarrier_correlation():
    result = model.run_case(case_folder("small"))
    trace = io.StringIO()
    model.print_trace(result, trace)
    header = next(line for line in trace.getvalue().splitlines() if line.startswith("occ hop"))
    assert header.split()[6:9] == ["DI", "DQ", "step"]
    row = next(line for line in trace.getvalue().splitlines() if line.startswith("  0   1 "))
    record = result.records[1]
    assert row.split()[6:9] == [str(record.slope_i), str(record.slope_q), str(record.step)]


def test_occasion_phase_recovers_flipped_occasion():
    config, elements = model.load_case(case_folder("occasion_flip"))
    both = model.measure(config, elements)
    single_config = model.Config(**{**config.__dict__, "occasions": 1})
    single = model.measure(single_config, elements)
    without = model.measure(config, elements, occasion_phase=False)

    delay = planted_delay("occasion_flip")
    assert abs(both.detection.delay_bins - delay) <= 1.0
    assert abs(single.detection.delay_bins - delay) <= 1.0
    assert 3.0 <= both.detection.peak / single.detection.peak <= 6.0
    second_hop0 = next(r for r in both.records if r.occasion == 1 and r.hop == 0)
    assert abs(model.signed_angle(second_hop0.psi - 32768)) < 1000

    # Without the occasion phase the two occasions cancel at the path, to
    # 5% of the combined peak (28% of one occasion's)
    near_path = max(without.powers[max(0, round(delay) - 1):round(delay) + 2])
    assert near_path < 0.1 * both.detection.peak


# ============================================================================
# First path of a clean path
# =====================================================================

def test_detector_skips_a_bin_at_an_eighth_of_the_strongest():
    powers = [10] * 256
    powers[60:63] = [8000, 64000, 9000]
    powers[57] = 64000 >> 3
    result = model.detect(powers, 0x40)
    assert (result.bin, result.peak) == (61, 64000)
    powers[57] += 1
    result = model.detect(powers, 0x40)
    assert (result.bin, result.peak) == (57, 8001)


@pytest.mark.parametrize("name, hops, delay", fault_cases.SIDELOBE_CASES)
def test_sidelobe_case_reports_the_path(name, hops, delay):
    registers, elements, result = fault_cases.clean_path_case(hops, delay)
    assert registers[1] == 0x0014_0100 | hops and registers[2] & 0xFF == 0x40
    d = result.detection
    assert d.detected and d.peak == max(result.powers)
    assert abs(d.bin - delay) <= 0.5
    assert abs(d.delay_bins - delay) <= 0.1


@pytest.mark.parametrize("crs", [False, True])
@pytest.mark.parametrize("hops", range(1, 9))
def test_clean_path_reported_at_its_delay(crs, hops):
    for delay in (14.3, 100.5, 181.7):
        registers, elements, result = fault_cases.clean_path_case(hops, delay, crs)
        d = result.detection
        assert abs(d.bin - delay) <= 0.5, delay
        assert abs(d.delay_bins - delay) <= 0.15, delay


def test_fix_case_files_regenerate_identically(tmp_path):
    fault_cases.main(["--out", str(tmp_path)])
    for name in [case[0] for case in fault_cases.SIDELOBE_CASES] + ["no_path"]:
        folder = os.path.join(fault_cases.FIXES_FOLDER, name, "small")
        for file_name in ("regs.hex", "elements.hex", "expected.hex"):
            assert filecmp.cmp(tmp_path / name / "small" / file_name, os.path.join(folder, file_name),
                               shallow=False), f"{name}/{file_name}"
        result = model.run_case(folder)
        assert model.read_hex(os.path.join(folder, "expected.hex")) == result.expected_words()
        assert result.detection.detected == (name != "no_path")


# ============================================================================
# Stitch of multipath channels
# ============================================================================
STITCH_FOLDER = os.path.join(stitch_cases.FIXES_FOLDER, "stitch_8", "small")


def multipath_measurement(crs, hops, paths, seed, hop_phases=None):
    identity = 301 if crs else 1234
    cell, measure_word, detect_word = model.encode_registers(identity, crs, 3, hops, 1, 20, stitch_cases.THRESHOLD, 0)
    config = model.Config.from_registers(cell, measure_word, detect_word)
    elements = stitch_cases.multipath_elements(config, paths, seed, hop_phases)
    return stitch_cases.fitted_measure(config, elements)


def test_predicted_stitch_keeps_two_equal_paths():
    registers, elements, result = stitch_cases.stitch_8_case()
    assert abs(result.detection.delay_bins - 40.0) <= 1.0
    assert all(abs(model.signed_angle(record.phi)) < 16 for record in result.records)


def test_stitch_case_matches_predicted_stitch(tmp_path):
    stitch_cases.main(["--out", str(tmp_path)])
    for file_name in ("regs.hex", "elements.hex", "expected.hex"):
        assert filecmp.cmp(tmp_path / "small" / file_name, os.path.join(STITCH_FOLDER, file_name),
                           shallow=False), file_name
    result = model.run_case(STITCH_FOLDER)
    assert model.compare_expected(result, STITCH_FOLDER, io.StringIO()) == 0


@pytest.mark.parametrize("crs, hops", [(False, 8), (False, 4), (True, 8), (True, 3)])
@pytest.mark.parametrize("ratio, spacing", [(1.0, 10.0), (0.6, 27.5), (1.0, 60.0)])
def test_predicted_stitch_removes_hop_phase_steps(crs, hops, ratio, spacing):
    rng = random.Random(hops * 100 + int(spacing))
    hop_phases = [rng.uniform(0, 2 * math.pi) for _ in range(hops)]
    paths = [(33.3, 1.1, ratio), (33.3 + spacing, 2.9, 1.0)]
    result = multipath_measurement(crs, hops, paths, 5, hop_phases)
    # The loading of the predictor leaves up to three degrees over eight hops with unequal paths
    for record, phase in zip(result.records, hop_phases):
        want = round((phase - hop_phases[0]) * model.TURN / (2 * math.pi))
        assert abs(model.signed_angle(record.phi - want)) <= 600
    assert abs(result.detection.delay_bins - paths[0][0]) <= 1.0


@pytest.mark.parametrize("crs, hops", [(False, 8), (True, 4)])
@pytest.mark.parametrize("delay", [0.4, 30.0, 85.0, 170.0, 250.0])
def test_predicted_stitch_keeps_single_paths(crs, hops, delay):
    hop_phases = [0.0, 2.5, 4.0, 1.0, 5.5, 3.0, 0.5, 2.0][:hops]
    result = multipath_measurement(crs, hops, [(delay, 0.7, 1.0)], 6, hop_phases)
    strongest = max(range(model.BINS), key=result.powers.__getitem__)
    assert abs(strongest - delay) <= 1.0
    assert abs(result.detection.delay_bins - delay) <= 1.0


@pytest.mark.parametrize("hops", [8, 4])
def test_two_path_channels_keep_their_first_path(hops):
    jobs = [(stitch_cases.FIRST_SEED + n, hops, "two", hop_phase, "predict", None, 0.0, False)
            for n in range(12) for hop_phase in (False, True)]
    errors = [stitch_cases.first_path_error(job) for job in jobs]
    assert max(errors) <= 1.0


# ============================================================================
# Clip revision
# ============================================================================
CLIP_CASE_NAMES = [case.name for case in gen_cases.CLIP_CASES] + ["clip_" + name for name in gen_cases.REVISED]


def test_clip_cases_regenerate_identically(tmp_path):
    gen_cases.main(["--out", str(tmp_path), "--revision", "clip"])
    for name in CLIP_CASE_NAMES + [gen_cases.COMBINER_CASE]:
        committed = sorted(os.listdir(case_folder(name)))
        assert sorted(os.listdir(tmp_path / name)) == committed, name
        for file_name in committed:
            assert filecmp.cmp(tmp_path / name / file_name, os.path.join(case_folder(name), file_name),
                               shallow=False), f"{name}/{file_name}"


@pytest.mark.parametrize("name", CLIP_CASE_NAMES)
def test_clip_expected_files_match_model(name):
    result = model.run_case(case_folder(name), revision="clip")
    assert model.read_hex(os.path.join(case_folder(name), "expected.hex")) == result.expected_words()
    assert model.read_hex(os.path.join(case_folder(name), "clip.hex")) == result.clip_words()
    assert model.compare_expected(result, case_folder(name), io.StringIO()) == 0


def test_base_revision_stores_clipped_elements_and_never_sets_clip():
    base = model.run_case(case_folder("clip_i"))
    clip = model.run_case(case_folder("clip_i"), revision="clip")
    assert base.clipped == clip.clipped and len(clip.clipped) == len(gen_cases.CLIP_PILOTS)
    assert not base.clip and clip.clip
    assert base.expected_words() != clip.expected_words()


def test_writer_zeroes_stored_elements_at_either_extreme():
    elements = [model.Element(0, 0x00, value_i, value_q) for value_i, value_q in
                [(-32768, 5), (32767, 5), (5, -32768), (5, 32767), (-32767, 32766), (32766, -32767)]]
    elements += [model.Element(0, 0x00, 7, 7) for _ in range(66)]
    elements += [model.Element(0, 0x00, -32768, 0)]
    elements += [model.Element(0, 0x0D, 9, 9) for _ in range(72)]
    for revision, zero in (("base", False), ("clip", True)):
        banks = model.CaptureBanks()
        clipped = []
        model.capture_occasions(elements, 1, 1, banks, lambda occasion: None, zero_clipped=zero, clipped=clipped)
        stored = [banks.read(0, 0, k) for k in range(6)]
        if zero:
            assert stored == [(0, 0)] * 4 + [(-32767, 32766), (32766, -32767)]
        else:
            assert stored == [(e.value_i, e.value_q) for e in elements[:6]]
        # the 73rd element of the run is discarded, so it is not a clipped one
        assert clipped == [0, 1, 2, 3]


def test_outside_case_has_full_scale_elements_only_where_discarded():
    config, elements = model.load_case(case_folder("clip_outside"))
    full_scale = [index for index, element in enumerate(elements) if model.is_clipped(element)]
    result = model.measure(config, elements, revision="clip")
    assert len(full_scale) >= 40 and result.clipped == [] and not result.clip
    assert result.expected_words() == model.measure(config, elements).expected_words()
    assert any(element.value_i == -32767 for element in elements)


def test_burst_case_starts_with_eight_clipped_elements_in_a_row():
    words = model.read_hex(os.path.join(case_folder("clip_burst"), "clip.hex"))
    indices = words[1:]
    assert words[0] == 1
    assert indices[:8] == list(range(indices[0], indices[0] + 8))
    assert all(later - earlier >= model.HOP_SUBCARRIERS for earlier, later in zip(indices[8:], indices[9:]))


def test_revised_cases_keep_the_base_stimulus():
    for name in gen_cases.REVISED:
        for file_name in ("regs.hex", "elements.hex"):
            assert filecmp.cmp(os.path.join(case_folder(name), file_name),
                               os.path.join(case_folder("clip_" + name), file_name), shallow=False)
    full_scale = model.run_case(case_folder("clip_full_scale"), revision="clip")
    assert len(full_scale.clipped) == 651
    assert model.read_hex(os.path.join(case_folder("weak"), "expected.hex")) == \
        model.read_hex(os.path.join(case_folder("clip_weak"), "expected.hex"))


def test_combiner_saturates_at_both_limits():
    combiner = model.Combiner(saturating=True)
    wrapping = model.Combiner()
    for _ in range(260):
        for target in (combiner, wrapping):
            target.add(0, 32767, -32768)
            target.add(1, 32767, -32768)
        combiner.add(1, -1, 1)
        wrapping.add(1, -1, 1)
    assert (combiner.sum_i[0], combiner.sum_q[0]) == (2 ** 23 - 1, -2 ** 23)
    assert (combiner.sum_i[1], combiner.sum_q[1]) == (2 ** 23 - 2, -2 ** 23 + 1)
    assert (wrapping.sum_i[0], wrapping.sum_q[0]) == (model.wrap(260 * 32767, 24), model.wrap(-260 * 32768, 24))
    combiner.add(0, -32768, 32767)
    assert (combiner.sum_i[0], combiner.sum_q[0]) == (2 ** 23 - 1 - 32768, -2 ** 23 + 32767)


def test_combiner_vectors_reach_both_limits():
    requests = gen_cases.combiner_requests()
    words, checks, limited = gen_cases.combiner_expected(requests)
    sums = [(model.wrap(word >> 24, 24), model.wrap(word, 24)) for word in words]
    assert limited > 1000
    assert any(-2 ** 23 in pair for pair in sums) and any(2 ** 23 - 1 in pair for pair in sums)
    assert len(checks) == sum(1 for request in requests if request[0] == gen_cases.OP_CHECK)


@pytest.mark.parametrize("name", CASE_NAMES + CLIP_CASE_NAMES)
def test_case_sums_stay_far_from_the_combiner_limits(name):
    # The ports can't drive a sum to its limit, so saturation is checked only
    # by the combiner unit bench
    result = model.run_case(case_folder(name), revision="clip")
    assert max(max(abs(v) for v in result.combiner.sum_i), max(abs(v) for v in result.combiner.sum_q)) < 2 ** 20


# ============================================================================
# Change order M1
# ============================================================================
M1_CASE_NAMES = [m1_case.name for m1_case in gen_cases.M1_CASES]
EVENT_FLAGS = ("done", "aborted", "start_ignored")
START = (model.ADDRESS_CTRL, model.CTRL_START)


def m1_folder(name):
    return os.path.join(gen_cases.M1_FOLDER, name)


def idle_registers(revision, **flags):
    registers = model.RegisterFile(revision)
    registers.step(write=(model.ADDRESS_IRQ_ENABLE, model.IRQ_ENABLE_MASK))
    for name, value in flags.items():
        setattr(registers, name, value)
    return registers


def busy_registers(revision):
    registers = idle_registers(revision)
    assert registers.step(write=START)
    return registers


def test_m1_revisions_measure_as_release_1_1():
    for name, before, after in (("small", "base", "m1"), ("clip_i", "clip", "clip_m1")):
        first = model.run_case(case_folder(name), revision=before)
        second = model.run_case(case_folder(name), revision=after)
        assert first.expected_words() == second.expected_words()
        assert first.clip == second.clip and first.clipped == second.clipped


def test_id_per_release():
    values = {revision: model.RegisterFile(revision).read(model.ADDRESS_ID) for revision in model.REVISIONS}
    assert values == {"base": 0x4F540001, "clip": 0x4F540001, "m1": 0x4F540002, "clip_m1": 0x4F540002}


@pytest.mark.parametrize("revision", ["base", "clip"])
def test_release_1_1_start_clears_nothing(revision):
    registers = idle_registers(revision, done=True, aborted=True, start_ignored=True)
    assert registers.step(write=START)
    assert (registers.busy, registers.done, registers.aborted, registers.start_ignored, registers.irq) == \
        (True, True, True, True, True)


@pytest.mark.parametrize("revision", model.M1_REVISIONS)
@pytest.mark.parametrize("flags", [("done",), ("aborted",), ("start_ignored",), ("done", "start_ignored"),
                                   ("aborted", "start_ignored"), EVENT_FLAGS])
def test_accepted_start_clears_the_event_flags(revision, flags):
    registers = idle_registers(revision, **{flag: True for flag in flags})
    registers.step()
    assert registers.irq == any(flag in ("done", "aborted") for flag in flags)
    assert registers.step(write=START)
    assert registers.status() & 0xFF == model.STATUS_BUSY
    assert not registers.irq


@pytest.mark.parametrize("revision", model.M1_REVISIONS)
def test_start_while_busy_clears_nothing(revision):
    registers = busy_registers(revision)
    registers.step(write=START)
    assert registers.start_ignored and registers.busy
    registers.step(write=START)
    assert registers.start_ignored
    registers.step(report=model.REPORT_RESULT, path=1 << 16)
    assert (registers.done, registers.start_ignored, registers.irq) == (True, True, True)


@pytest.mark.parametrize("revision", model.M1_REVISIONS)
def test_start_with_the_core_down_clears_nothing(revision):
    registers = busy_registers(revision)
    registers.step(core_up=False)
    assert (registers.busy, registers.aborted, registers.irq) == (False, True, True)
    assert not registers.step(write=START)
    assert (registers.aborted, registers.start_ignored, registers.irq) == (True, True, True)
    assert registers.status() & model.STATUS_CORE_DOWN
    registers.step(core_up=True)
    assert registers.step(write=START)
    assert registers.status() & 0xFF == model.STATUS_BUSY and not registers.irq


@pytest.mark.parametrize("revision", model.M1_REVISIONS)
def test_abort_while_idle_clears_nothing(revision):
    registers = idle_registers(revision, done=True)
    registers.step(write=(model.ADDRESS_CTRL, model.CTRL_ABORT))
    assert registers.done and not registers.busy


@pytest.mark.parametrize("revision", model.M1_REVISIONS)
@pytest.mark.parametrize("report, flag", [(model.REPORT_RESULT, "done"), (model.REPORT_ABORT, "aborted")])
def test_event_in_the_cycle_of_the_clear_wins(revision, report, flag):
    # Neither meeting arises at the ports, because the core reports only
    # while BUSY is high and START is accepted only while it is low, but the
    # model keeps the rule of the change order.
    registers = idle_registers(revision)
    assert registers.step(write=START, report=report)
    assert getattr(registers, flag) and registers.irq
    registers = idle_registers(revision)
    registers.step(write=(model.ADDRESS_STATUS, model.STATUS_DONE | model.STATUS_ABORTED), report=report)
    assert getattr(registers, flag)


def test_clip_survives_an_accepted_start():
    registers = busy_registers("clip_m1")
    registers.step(clip=True)
    registers.step(report=model.REPORT_RESULT)
    assert registers.step(write=START)
    assert registers.clip and not registers.done
    registers.step(write=(model.ADDRESS_STATUS, model.STATUS_CLIP), clip=True)
    assert registers.clip
    registers.step(write=(model.ADDRESS_STATUS, model.STATUS_CLIP))
    assert not registers.clip

    # CLIP reads 0 in m1, and is no interrupt source
    registers = busy_registers("m1")
    registers.step(clip=True)
    assert not registers.clip and not registers.status() & model.STATUS_CLIP
    registers = idle_registers("clip_m1", clip=True)
    registers.step()
    assert not registers.irq


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_irq_follows_the_flags_and_enables(revision):
    rng = random.Random(17)
    registers = model.RegisterFile(revision)
    for _ in range(3000):
        choice = rng.randrange(6)
        if choice == 0:
            registers.step(write=(model.ADDRESS_CTRL, rng.randrange(4)))
        elif choice == 1:
            registers.step(write=(model.ADDRESS_STATUS, rng.randrange(512)))
        elif choice == 2:
            registers.step(write=(model.ADDRESS_IRQ_ENABLE, rng.randrange(512)))
        elif choice == 3:
            registers.step(report=rng.choice([model.REPORT_RESULT, model.REPORT_ABORT]) if registers.busy else None)
        elif choice == 4:
            registers.step(core_up=rng.random() < 0.7)
        else:
            registers.step(clip=True)
        assert registers.irq == ((registers.done and bool(registers.irq_enable & model.STATUS_DONE)) or
                                 (registers.aborted and bool(registers.irq_enable & model.STATUS_ABORTED)))
        if registers.revision in model.M1_REVISIONS:
            # Every result or abort needs an accepted START, which clears the other
            assert not (registers.done and registers.aborted)


class RecordingRegisterFile(model.RegisterFile):
    """Keeps the flags set before each START that is accepted or ignored."""

    def __init__(self, revision):
        self.accepted = []
        self.ignored = []
        super().__init__(revision)

    def step(self, write=None, **events):
        before = frozenset(flag for flag in EVENT_FLAGS + ("clip",) if getattr(self, flag))
        busy = self.busy
        accepted = super().step(write, **events)
        if write == START:
            (self.accepted if accepted else self.ignored).append((before, busy, not self.core_up))
        return accepted


@pytest.mark.parametrize("name", M1_CASE_NAMES)
def test_m1_sequence_file_matches_model(name):
    m1_case = next(m1_case for m1_case in gen_cases.M1_CASES if m1_case.name == name)
    folder = m1_folder(name)
    result = model.run_case(folder, revision=m1_case.revision)
    sequence = gen_cases.Sequence(m1_case.revision, result)
    sequence.registers = RecordingRegisterFile(m1_case.revision)
    gen_cases.start_clear_steps(sequence, model.read_hex(os.path.join(folder, "regs.hex"))[:3])
    assert model.read_hex(os.path.join(folder, "sequence.hex")) == sequence.words()

    # Flags that an accepted START meets, alone and with START_IGNORED
    met = {flags - {"clip"} for flags, busy, core_down in sequence.registers.accepted}
    for flags in ({"done"}, {"aborted"}, {"start_ignored"}, {"done", "start_ignored"},
                  {"aborted", "start_ignored"}):
        assert frozenset(flags) in met, flags

    # Ignored STARTs while busy and while the core is down, one with ABORTED pending
    ignored = sequence.registers.ignored
    assert any(busy and not core_down for flags, busy, core_down in ignored)
    assert any(core_down and "aborted" in flags for flags, busy, core_down in ignored)
    if m1_case.revision in model.CLIP_REVISIONS:
        assert sum(1 for flags, busy, core_down in sequence.registers.accepted if "clip" in flags) >= 3


@pytest.mark.parametrize("name", M1_CASE_NAMES)
def test_m1_measurement_is_the_case_it_names(name):
    m1_case = next(m1_case for m1_case in gen_cases.M1_CASES if m1_case.name == name)
    for file_name in sorted(os.listdir(case_folder(m1_case.measurement.name))):
        assert filecmp.cmp(os.path.join(m1_folder(name), file_name),
                           os.path.join(case_folder(m1_case.measurement.name), file_name), shallow=False)


def test_m1_cases_regenerate_identically(tmp_path):
    gen_cases.main(["--m1", "--out", str(tmp_path)])
    for name in M1_CASE_NAMES:
        committed = sorted(os.listdir(m1_folder(name)))
        assert sorted(os.listdir(tmp_path / name)) == committed, name
        for file_name in committed:
            assert filecmp.cmp(tmp_path / name / file_name, os.path.join(m1_folder(name), file_name),
                               shallow=False), f"{name}/{file_name}"
