"""Unit tests of the reference model's arithmetic and a short end-to-end run."""

import copy
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases  # noqa: E402
import str_model  # noqa: E402


# Interpolator

def test_farrow_returns_x0_at_mu_zero():
    rng = np.random.default_rng(1)
    for _ in range(2000):
        x = [int(v) for v in rng.integers(-2048, 2048, 4)]
        y = str_model.farrow(x[0], x[1], x[2], x[3], 0)
        assert x[1] - 1 <= y <= x[1]


def test_farrow_follows_a_cubic():
    def cubic(t):
        return 40 * t ** 3 - 150 * t ** 2 + 300 * t - 700

    x = [cubic(t) for t in (-1, 0, 1, 2)]
    for mu in (128, 256, 512, 768, 1000):
        expected = cubic(mu / 1024)
        assert abs(str_model.farrow(*x, mu) - expected) <= 2


def test_farrow_extremes_stay_in_range():
    for x in ([2047, -2048, 2047, -2048], [-2048, 2047, 2047, -2048], [2047] * 4):
        for mu in range(0, 1024, 31):
            y = str_model.farrow(*x, mu)
            assert -8192 <= y < 8192


# Coarse timing

@pytest.mark.parametrize("p, q", [(100000, 0), (0, 100000), (-100000, 0), (0, -100000),
                                  (70000, 70000), (-50000, 86603), (123456, -98765),
                                  (-4000000, -3000000)])
def test_cordic_angle(p, q):
    expected = math.atan2(q, p) / (2 * math.pi) * 65536
    angle = str_model.cordic_angle(p, q)
    assert abs(((angle - expected + 32768) % 65536) - 32768) <= 3


def test_estimator_measures_timing_phase():
    settings = str_model.Settings()
    model = str_model.Model(settings)
    tau = 0.6
    k = np.arange(40)
    rng = np.random.default_rng(3)
    values = gen_cases.QPSK_POINTS[rng.integers(0, 4, 30)]
    signal = sum(v * gen_cases.raised_cosine((k - tau - 2 * m) / 2.0) for m, v in enumerate(values))
    for index, sample in enumerate(signal):
        model.estimate(0, 5, index, int(round(sample.real)), int(round(sample.imag)),
                       1 if index == 0 else 0, 0)
    _, carrier, start, phase, _, _ = model.estimates[0]
    assert (carrier, start) == (5, 0)
    assert abs(phase * 2 / 65536 - tau) < 0.15


# Saturation and slicing

def test_saturation():
    assert str_model.sat(200, 8) == 127
    assert str_model.sat(-200, 8) == -128
    assert str_model.sat(-128, 8) == -128
    assert str_model.sat(9000, 14) == 8191
    assert str_model.signed(0x3FFF, 14) == -1


def test_slicer_qpsk_and_8psk():
    soft, d_i, d_q = str_model.slice_symbol(1024, -1024, 0)
    assert soft == 0x00C040 and (d_i, d_q) == (91, -91)
    soft, d_i, d_q = str_model.slice_symbol(4000, 0, 0)
    assert soft & 0xFF == 0x7F and (d_i, d_q) == (91, 91)
    soft, d_i, d_q = str_model.slice_symbol(-1300, 540, 1)
    assert (d_i, d_q) == (-117, 49)
    assert soft >> 16 == (1300 - 540) >> 4


def test_loop_filter_clamps():
    assert str_model.loop_filter(32767, 2040, 0, 0) == (2047, 2047)
    assert str_model.loop_filter(-32768, -2040, 0, 0) == (-2048, -2048)
    assert str_model.loop_filter(32767, 0, 15, 3) == (2047, 2047)
    assert str_model.loop_filter(-32768, 0, 4, 15) == (-1, -2048)


@pytest.mark.parametrize("es, shift, expected", [
    (16, 5, 1), (15, 5, 0), (-16, 5, 0), (-17, 5, -1), (48, 5, 2), (-48, 5, -1),
    (-1, 9, 0), (-1, 4, 0), (-8, 4, 0), (-9, 4, -1), (7, 0, 7), (-7, 0, -7),
    (32767, 15, 1), (-32768, 15, -1), (32767, 3, 4096), (-32768, 3, -4096),
])
def test_loop_filter_rounds_to_nearest(es, shift, expected):
    assert str_model.shift_round(es, shift) == expected
    assert str_model.loop_filter(es, 0, 15, shift)[0] == min(max(expected, -2048), 2047)


def test_loop_filter_terms_are_unbiased():
    # The Gardner error's floor shift loses half a unit of es, which the
    # rounding of halves up gives back, so each term averages e / 2^(12 + k).
    errors = range(-(1 << 22), 1 << 22, 7)
    mean_error = sum(errors) / len(errors)
    for shift in (1, 3, 5, 8):
        terms = [str_model.shift_round(str_model.sat(e >> 12, 16), shift) for e in errors]
        assert abs(sum(terms) / len(terms) - mean_error / (1 << (12 + shift))) < 0.002 / (1 << shift)
        floored = [str_model.sat(e >> 12, 16) >> shift for e in errors]
        assert sum(floored) / len(floored) - mean_error / (1 << (12 + shift)) < -0.4


def test_gardner_sign_for_late_sampling():
    # rising transition sampled late: the mid sample already lies above zero
    _, es = str_model.gardner_error((1000, 1000), (-1000, -1000), (300, 300))
    assert es < 0


# Skirt aiming and words

@pytest.mark.parametrize("offset, expected", [
    (4 * 65536 + 1000, None),
    (4 * 65536, None),
    (4 * 65536 - 1, (1, 255)),
    (3 * 65536, (1, 128)),
    (-10 * 65536, (7, 0)),
    (-10 * 65536 - 1, None),
])
def test_aim(offset, expected):
    t = 0x7FFF1234
    pn = (t + offset) & 0xFFFFFFFF
    assert str_model.aim(t, pn) == expected


def test_skirt_word_packing():
    tap = ((-300 & 0xFFFF) << 16) | 500
    word = str_model.skirt_word(91, -91, tap, 0b1011)
    w_i, w_q, tag = str_model.unpack_word(word)
    assert tag == 0b1011
    assert w_i == (91 * 500 - (-91) * (-300)) >> 10
    assert w_q == (91 * (-300) + (-91) * 500) >> 10


def test_table_half_write_keeps_other_half():
    settings = str_model.Settings()
    settings.write(10, 0x11112222)
    settings.write(11, 0x33334444)
    settings.write(10, 0x55556666)
    assert settings.table[5] == 0x3333444455556666
    assert settings.read(11) == 0x33334444


# Squelch

@pytest.mark.parametrize("rate, threshold, above", [
    (-2048, 2047, True), (2047, 2047, False), (2047, 2046, True), (-2048, 2048, False),
    (-2048, 4095, False), (1, 0, True), (0, 0, False), (-5, 5, False), (-6, 5, True),
])
def test_squelch_compares_magnitude_strictly(rate, threshold, above):
    run, squelched = str_model.squelch_update(0, 0, rate, threshold, 1)
    assert (run, squelched) == ((1, 1) if above else (0, 0))


def test_squelch_engages_at_length_and_saturates():
    run, squelched = 0, 0
    for symbol in range(1, 300):
        run, squelched = str_model.squelch_update(run, squelched, 900, 800, 3)
        assert run == min(symbol, 255)
        assert squelched == (1 if symbol >= 3 else 0)
    assert str_model.squelch_update(run, squelched, 800, 800, 3) == (0, 0)


def test_squelch_off_and_settings_change():
    assert str_model.squelch_update(7, 1, 2047, 0, 0) == (0, 0)
    # a longer length does not release a squelched carrier that stays above
    assert str_model.squelch_update(2, 1, 2047, 0, 200) == (3, 1)


@pytest.mark.parametrize("rate, threshold, state", [
    (50, 100, (0, 0)), (-51, 100, (0, 0)), (80, 100, (0, 0)), (-80, 100, (0, 0)),
    (100, 100, (0, 0)), (-100, 100, (0, 0)), (101, 100, (4, 1)), (-101, 100, (4, 1)),
    (0, 1, (0, 0)), (1, 1, (0, 0)), (-1, 1, (0, 0)), (0, 0, (0, 0)), (1, 0, (4, 1)),
    (2047, 4095, (0, 0)), (-2048, 4095, (0, 0)), (-2048, 2048, (0, 0)), (-2048, 2047, (4, 1)),
])
def test_squelch_releases_at_the_threshold(rate, threshold, state):
    assert str_model.squelch_update(3, 1, rate, threshold, 2) == state


def test_squelch_between_half_and_threshold():
    # a symbol at |rate| 80 with threshold 100 releases a squelched carrier
    # and leaves one that is not squelched alone
    assert str_model.squelch_update(2, 1, 80, 100, 2) == (0, 0)
    assert str_model.squelch_update(1, 0, -80, 100, 2) == (0, 0)
    assert str_model.squelch_update(1, 0, 101, 100, 2) == (2, 1)
    assert str_model.squelch_update(255, 1, 2047, 0, 3) == (255, 1)


def test_squelch_follows_the_rule_in_traffic():
    scenario = small_scenario()
    scenario.squelch(2, 60, 1)
    model = str_model.run_case(scenario.settings, scenario.stimulus())
    updates = gen_cases.squelch_updates(model, 2)
    assert len(updates) > 50
    for edge, rate, before, after in updates:
        run, squelched = str_model.squelch_update(before >> 8, before & 1, rate, 60, 1)
        assert after == (run << 8) | squelched
    assert any(gen_cases.engages(update) for update in updates)
    assert any(gen_cases.releases(update) and 30 < abs(update[1]) <= 60 for update in updates)
    assert not any(update[2] & 1 and update[3] & 1 and abs(update[1]) <= 60 for update in updates)


def test_weak_qpsk_decisions_equal_the_symbols_sent():
    scenario = gen_cases.case_weak_qpsk(6)
    model = str_model.run_case(scenario.settings, scenario.stimulus())
    wrong, total, offset = gen_cases.decisions(scenario, model, gen_cases.WEAK_SETTLED)
    assert total > 2500
    assert wrong == 0
    assert abs(offset) < 0.015



# the reset gains' lock figure in the integration notes' Bring-up section
BRING_UP_RIGHT_FROM = 400


def point_index(value, psk8):
    if not psk8:
        return (value.real >= 0, value.imag >= 0)
    return int(math.floor(np.angle(value) / (math.pi / 4))) % 8


@pytest.mark.parametrize("psk8, seed", [(0, 5291), (1, 5741)])
def test_reset_gains_decide_right_from_bring_up_symbol(psk8, seed):
    # A seed whose 8PSK bursts include one that starts a quarter symbol off
    # and locks late, so an earlier figure fails.
    scenario = gen_cases.Scenario("bring_up", 1200, seed, 6)
    scenario.table = [0] * 256
    scenario.program(gen_cases.KP, gen_cases.KI, psk8_carriers=range(24) if psk8 else ())
    scenario.quiet = True
    timing = np.random.default_rng(seed + 1000)
    bursts = [scenario.span(carrier, 2, 1191, ppm=-500.0, gain=1024 / gen_cases.AMPLITUDE,
                            tau=float(timing.uniform(0.0, 2.0)))
              for carrier in range(scenario.total)]
    assert scenario.settings.window == 32
    model = str_model.run_case(scenario.settings, scenario.stimulus())

    checked = 0
    for burst in bursts:
        jobs = [job for p, job in model.finished_jobs
                if job.ontime and not job.killed and p * 6 + job.carrier == burst.carrier]
        for job in jobs:
            m = int(round((job.context.pos / 65536.0 - burst.instants[0]) / burst.period))
            if BRING_UP_RIGHT_FROM <= m < burst.symbols_count:
                decided = complex(*job.decision)
                assert point_index(decided, psk8) == point_index(burst.values[m], psk8), \
                    "carrier %d symbol %d" % (burst.carrier, m)
                checked += 1
    assert checked > 24 * 180

def test_squelch_registers():
    settings = str_model.Settings(6)
    base = str_model.CARRIER_BASE + 8 * 23
    settings.write(base + 4, 0xFFFFFFFF)
    assert settings.read(base + 4) == 0x00FF0FFF
    assert (settings.threshold(23), settings.length(23)) == (4095, 255)
    settings.write(str_model.CARRIER_BASE + 8 * 24 + 4, 0xFFFFFFFF)
    model = str_model.Model(settings)
    assert model.read_register(str_model.CARRIER_BASE + 8 * 24 + 4) == 0
    assert model.read_register(base + 5) == 0
    assert model.read_register(base + 6) == 0


# End to end

def small_scenario():
    scenario = gen_cases.Scenario("unit", 150, 11)
    scenario.program(gen_cases.KP, gen_cases.KI, psk8_carriers=(3,))
    scenario.span(2, 4, 140)
    scenario.span(3, 6, 60)
    scenario.span(3, 61, 130)
    return scenario


def test_end_to_end_run():
    scenario = small_scenario()
    stimulus = scenario.stimulus()
    first = str_model.run_case(scenario.settings, stimulus)
    again = str_model.run_case(scenario.settings, stimulus)
    assert first.symbols == again.symbols
    assert first.symbol_cycles == again.symbol_cycles

    by_carrier = {}
    for carrier, _, flag in first.symbols:
        by_carrier.setdefault(carrier, []).append(flag)
    assert set(by_carrier) == {2, 3}
    assert by_carrier[2][0] == 1 and sum(by_carrier[2]) == 1
    assert sum(by_carrier[3]) == 2
    assert 55 <= len(by_carrier[2]) <= 68
    assert first.order_errors == 0
    assert first.read_register(str_model.ADDRESS_SYMBOLS) == len(first.symbols)
    status = first.read_register(str_model.CARRIER_BASE + 8 * 3 + 1)
    assert status & 1 == 0 and (status >> 2) & 3 == 2


def test_end_to_end_at_six_carriers(tmp_path):
    scenario = gen_cases.Scenario("unit6", 150, 12, carriers=6)
    scenario.program(gen_cases.KP, gen_cases.KI, psk8_carriers=(6,))
    scenario.span(5, 4, 140)
    scenario.span(6, 6, 140)
    model, lines = gen_cases.emit(scenario, str(tmp_path))

    by_carrier = {}
    for carrier, _, flag in model.symbols:
        by_carrier.setdefault(carrier, []).append(flag)
    assert set(by_carrier) == {5, 6}
    assert all(sum(flags) == 1 and 55 <= len(flags) <= 68 for flags in by_carrier.values())

    # skirt words cross the partition 0/1 edge in both directions
    crossing = {(p, w.partition.index) for p, job in model.finished_jobs for w in job.words}
    assert crossing == {(0, 1), (1, 0)}

    with open(tmp_path / "stim.hex") as handle:
        words = [int(line, 16) for line in handle if not line.startswith("//")][:-1]
    firsts = [i for i, word in enumerate(words) if (word >> 25) & 1]
    assert firsts[:3] == [0, 24, 48]

    reads = {}
    with open(tmp_path / "post.hex") as handle:
        for line in handle:
            if not line.startswith("//"):
                word = int(line, 16)
                reads[(word >> 32) & 0x3FF] = word & 0xFFFFFFFF
    assert reads[str_model.ADDRESS_CONFIG] == 6
    assert reads[str_model.CARRIER_BASE + 8 * 23] == gen_cases.KI << 8
    assert reads[str_model.CARRIER_BASE + 8 * 24] == 0
    assert "carriers per partition: 6, so 24 carriers and rounds of 24 cycles" in lines


@pytest.mark.parametrize("carriers", [6, 7, 8])
def test_cases_fit_every_carrier_count(carriers):
    for name, case in gen_cases.CASES.items():
        scenario = case(carriers)
        assert len(scenario.register_writes) >= 4 * carriers
        spans = {}
        for burst in scenario.bursts:
            assert 0 <= burst.carrier < 4 * carriers, name
            assert burst.start <= burst.last < scenario.rounds, name
            spans.setdefault(burst.carrier, []).append((burst.start, burst.last))
        for carrier, bursts in spans.items():
            bursts.sort()
            assert all(a[1] < b[0] for a, b in zip(bursts, bursts[1:])), (name, carrier)


def test_carriers_from_package(tmp_path):
    package = tmp_path / "str_pkg.sv"
    package.write_text("package str_pkg;\n  parameter int TOTAL_CARRIERS = PARTITIONS * CARRIERS;\n"
                       "  parameter int CARRIERS = 6;\nendpackage\n")
    assert gen_cases.package_carriers(str(package)) == 6
    package.write_text("package str_pkg;\n  parameter int TOTAL_CARRIERS = 24;\nendpackage\n")
    with pytest.raises(SystemExit):
        gen_cases.package_carriers(str(package))
