import hashlib
import math
import random
import sys
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import engine, make_cases
from model.accuracy import (BEAMS, COMBINED_ROWS, INR_POINTS_DB, WIDE, Z_AND_RANGE, code_errors,
                            factor_counts, float_sinr, large_error_counts, random_channel, summary)
from model.arith import SEED, accumulate, narrow, recip, rshift_round, sat
from model.descriptor import Bank, bank_image, precoder_word
from model.schedule import LARGEST, latency_breakdown, report_latency
from model.stream import (CONFIG_ERROR, EARLY_HEADER, HEADER_ONLY, IDLE, NO_CONFIG, ORDER_ERROR, RELEASES,
                          RESERVED_SEEN, RESET, Beat, Event, PortModel, channel_beat, configuration_beats,
                          header_beat, reserved_beat)
from model.tables import E, LOG, LOG2_STEP, N1, N2, QW, dft_weight

RECIP_WORST_LSB = 1.13


# SHARED SETUP

def reference_round(value, shift):
    exact = Fraction(value, 1 << shift)
    magnitude = math.floor(abs(exact) + Fraction(1, 2))
    return magnitude if exact >= 0 else -magnitude


def simple_bank(hypotheses=1, co_users=0, n1=1, n2=0, sigma2=100000, co_user_words=None,
                rank1_codebook=None, rank2_codebook=None, candidate_lists=None):
    co_user_words = co_user_words or [[precoder_word([7] + [0] * 7, [0] * 8)] * co_users] * hypotheses
    rank1_codebook = rank1_codebook or [precoder_word([7] + [0] * 7, [0] * 8)] * 8
    rank2_codebook = rank2_codebook or [(precoder_word([7] + [0] * 7, [0] * 8),
                                         precoder_word([0, 7] + [0] * 6, [0] * 8))] * 8
    candidate_lists = candidate_lists or [(list(range(8)), list(range(8)))] * hypotheses
    return bank_image(hypotheses, co_users, n1, n2, BEAMS, sigma2, co_user_words,
                      candidate_lists, rank1_codebook, rank2_codebook)


def random_words(rng, hypotheses, co_users, n1, n2, sigma2):
    return make_cases.random_bank(rng, hypotheses, co_users, n1, n2, sigma2, beams=list(BEAMS))


def occasion(number, channel):
    return make_cases.occasion_beats(number, channel)


def isotropic_channel(gain):
    """Beam-domain channel G = gain [I, jI] on beams 0, 4, 8 and 12, which are orthogonal over 16 ports."""
    channel = []
    for _ in range(16):
        rows = []
        for rx in range(4):
            row = []
            for port in range(32):
                beam_port = rx if port < 16 else 4 + rx
                weight = dft_weight(port, beam_port, BEAMS)
                value = complex(weight[0], -weight[1]) * gain / 512 * (1 if port < 16 else 1j)
                row.append((round(value.real), round(value.imag)))
            rows.append(row)
        channel.append(rows)
    return channel


def header_flags(report):
    return report.words[0] & (0x3F << 32)


# OPERATIONS

def test_rshift_round_ties_away_from_zero():
    assert rshift_round(5, 1) == 3
    assert rshift_round(-5, 1) == -3
    assert rshift_round(3, 1) == 2
    assert rshift_round(-3, 1) == -2
    assert rshift_round(6, 2) == 2
    assert rshift_round(-6, 2) == -2
    assert rshift_round(-2, 2) == -1
    assert rshift_round(1, 2) == 0
    assert rshift_round(-1, 2) == 0


def test_rshift_round_matches_exact_rounding():
    for shift in range(1, 9):
        for value in range(-1100, 1100):
            assert rshift_round(value, shift) == reference_round(value, shift)


def test_rshift_round_zero_and_negative_shifts():
    assert rshift_round(-7, 0) == -7
    assert rshift_round(3, -2) == 12
    assert rshift_round(-3, -4) == -48


def test_saturation_and_narrow():
    assert sat(32768, 16) == 32767
    assert sat(-32769, 16) == -32768
    assert sat(-32768, 16) == -32768
    assert narrow((1 << 20) - 1, 4, 16) == 32767
    assert narrow(-(1 << 19) - 8, 4, 16) == -32768
    assert narrow(24, 4, 16) == 2
    assert narrow(-24, 4, 16) == -2


def test_accumulator_saturates_after_every_addition():
    top = (1 << 35) - 1
    big = 1 << 17
    assert accumulate((top - 5, 0), [((big, 0), (big, 0))]) == (top, 0)
    assert accumulate((top, 0), [((big, 0), (big, 0)), ((-big, 0), (big, 0))]) == (top - (1 << 34), 0)
    assert accumulate((0, -top), [((0, -big), (big, 0))] * 3) == (0, -(1 << 35))


# RECIPROCAL

def test_seed_table():
    assert len(SEED) == 128
    for i, seed in enumerate(SEED):
        assert abs(seed - 2 ** 30 / (32768 + 256 * i + 128)) <= 0.5


def test_recip_over_the_16_bit_range():
    worst = 0.0
    for value in range(1, 1 << 16):
        rm, p = recip(value)
        x = value << (16 - p)
        error = rm - 2 ** 30 / x
        worst = max(worst, abs(error))
        assert rm * 2.0 ** -(p + 14) == pytest.approx(1 / value, rel=4e-5)
    assert worst <= RECIP_WORST_LSB
    assert worst > 1.0


def test_recip_rounds_up_to_the_next_power():
    rm, p = recip((1 << 20) - 1)
    assert p == 21
    assert rm == 32767
    rm, p = recip(1)
    assert (rm, p) == (32767, 1)


# TABLES

def test_tables_follow_their_formulas():
    assert QW[0] == 511
    assert QW[8] == 362
    assert QW[16] == 0
    assert E[7][0] == (16384, 0)
    assert E[7][1] == (11585, 11585)
    assert N1[64] == 2048
    assert N2[1] == 11585
    assert LOG2_STEP == 6165
    assert LOG[0] == 69


def test_no_table_entry_sits_on_a_rounding_tie():
    exact = [512 * math.cos(2 * math.pi * i / 64) for i in range(17)]
    exact += [16384 * math.sqrt(pa / 64) * math.cos(math.pi * f / 4)
              for pa in (1, 2, 4, 8, 16, 32, 64) for f in range(8)]
    exact += [16384 / math.sqrt(s) for s in range(1, 65)] + [16384 / math.sqrt(2 * s) for s in range(1, 65)]
    exact += [20480 * math.log10(1 + (f + 0.5) / 64) for f in range(64)]
    for value in exact:
        assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


def test_dft_weights_are_orthogonal_beams():
    for bp in range(8):
        for other in range(8):
            total = 0
            for port in range(32):
                a = complex(*dft_weight(port, bp, BEAMS))
                b = complex(*dft_weight(port, other, BEAMS))
                total += a * b.conjugate()
            if bp == other:
                assert abs(total) == pytest.approx(16 * 511 ** 2, rel=0.01)
            else:
                assert abs(total) < 0.002 * 16 * 512 ** 2


# EXPANSION

def test_single_full_beam_saturates():
    coefficients = engine.expand(precoder_word([7] + [0] * 7, [0] * 8))
    assert coefficients[0] == (511, 0)
    assert all(c == (0, 0) for c in coefficients[1:])
    assert engine.expand(precoder_word([0] * 8, [3] * 8)) == [(0, 0)] * 8


def test_expansion_gives_unit_power():
    rng = random.Random(3)
    for _ in range(300):
        amplitudes = [rng.randint(0, 7) for _ in range(8)]
        if not any(amplitudes):
            continue
        word = precoder_word(amplitudes, [rng.randint(0, 7) for _ in range(8)])
        for layer, target in ((False, 512 ** 2), (True, 512 ** 2 / 2)):
            power = sum(i * i + q * q for i, q in engine.expand(word, rank2_layer=layer))
            assert power == pytest.approx(target, rel=0.05)


# CODES

def test_code_end_points():
    assert engine.sinr_code(0) == 0
    assert engine.sinr_code(-5) == 0
    assert engine.sinr_code(1) == 0
    assert engine.sinr_code(1 << 16) == 160
    assert engine.sinr_code((1 << 31) - 1) == 511


def test_codes_follow_decibels():
    rng = random.Random(5)
    previous = -1
    for sinr in sorted(rng.randint(1 << 10, (1 << 31) - 1) for _ in range(5000)):
        code = engine.sinr_code(sinr)
        ideal = 8 * (10 * math.log10(sinr / 65536) + 20)
        assert abs(code - min(max(ideal, 0), 511)) <= 0.8
        assert code >= previous
        previous = code


# SOLVER

def test_factor_inverts_the_covariance():
    rng = random.Random(11)
    for _ in range(50):
        vectors = [[(round(rng.gauss(0, 3000)), round(rng.gauss(0, 3000))) for _ in range(4)] for _ in range(3)]
        cov = engine.covariance(vectors, 4_000_000)
        fac = engine.factor(cov)
        rn = np.zeros((4, 4), dtype=complex)
        for (i, j), value in cov.normalized.items():
            rn[i, j] = value if i == j else complex(*value)
            rn[j, i] = np.conj(rn[i, j])
        linv = np.eye(4, dtype=complex)
        for (i, j), value in fac.linv.items():
            linv[i, j] = complex(*value) / 4096
        d_inverse = np.diag([fac.rm[i] * 2.0 ** -(fac.p[i] + 14) for i in range(4)])
        approximate = linv.conj().T @ d_inverse @ linv
        exact = np.linalg.inv(rn)
        assert np.abs(approximate - exact).max() <= 0.01 * np.abs(exact).max()
        assert not any(fac.floors)


def test_pivot_floors_without_noise():
    no_one = engine.factor(engine.covariance([], 0))
    assert no_one.floors == (1, 1, 1, 1)
    assert no_one.pivots == (1, 1, 1, 1)

    rng = random.Random(12)
    floored = 0
    for _ in range(20):
        vectors = [[(round(rng.gauss(0, 3000)), round(rng.gauss(0, 3000))) for _ in range(4)] for _ in range(3)]
        fac = engine.factor(engine.covariance(vectors, 0))
        assert fac.floors[:3] == (0, 0, 0)
        floored += fac.floors[3]
    assert floored >= 10


# SINR AGAINST FLOATING POINT

def test_codes_match_floating_point_at_moderate_interference():
    rng = random.Random(21)
    words = random_words(rng, 2, 3, 4, 4, sigma2=150_000)
    channel = random_channel(rng, 3000)
    bank = Bank(tuple(words))
    results = engine.evaluate(bank, channel)
    errors = []
    for (h, rank, position, index), sinr in float_sinr(bank, channel).items():
        code = results[h].candidate_codes[(rank, position)][index]
        ideal = 8 * (10 * math.log10(sinr) + 20) if sinr > 0 else -1
        if 1 < ideal < 510:
            errors.append(code - ideal)
    errors = np.array(errors)
    assert len(errors) > 200
    assert np.abs(errors).max() <= 2.0
    assert np.sqrt(np.mean(errors ** 2)) <= 0.5


def test_code_error_against_interference_to_noise_ratio():
    rows = [(inr,) + summary(code_errors(inr)) for inr in INR_POINTS_DB]
    table = "\n".join([f"SINR code error against floating point, {rows[0][3]} codes per INR",
                        "INR dB   max    rms"]
                       + [f"{inr:6.1f} {largest:5d} {rms:6.2f}" for inr, largest, rms, _ in rows])
    print("\n" + table)
    maxima = [row[1] for row in rows]
    rms = [row[2] for row in rows]
    assert maxima[0] <= 1 and maxima[1] <= 1, table
    assert rms[1] < rms[2] < rms[3] < rms[4], table
    assert maxima[1] < maxima[3] < maxima[4], table


def test_widened_formats_remove_the_error_at_high_interference():
    built = code_errors(32)
    assert (code_errors(32, WIDE) == built).all()
    assert summary(built)[0] >= 20
    assert summary(code_errors(32, replace(WIDE, factor_bits=24)))[0] < summary(built)[0]
    assert summary(code_errors(32, Z_AND_RANGE))[0] <= 12
    assert summary(code_errors(32, COMBINED_ROWS[-1][1]))[0] <= 1

    # L and L^-1 two bits narrower in range already miss the one-code bound at 12 dB
    assert summary(code_errors(12, replace(engine.BUILT, factor_bits=14)))[0] > 1


def test_interference_term():
    m00 = (3 << 16, 0)
    m11 = (1 << 16, 0)
    m01 = (1 << 16, 1 << 16)
    sinr0, sinr1 = engine.rank2_sinr(m00, m11, m01)
    assert sinr0 / 65536 == pytest.approx(3 - 2 / 2, abs=1e-3)
    assert sinr1 / 65536 == pytest.approx(1 - 2 / 4, abs=1e-3)


def test_saturated_gram_gives_the_lowest_rank2_code():
    top = (1 << 31) - 1
    assert engine.interference((top, top), top) > top
    sinr0, sinr1 = engine.rank2_sinr((top, 0), (top, 0), (top, top))
    assert engine.sinr_code(sinr0) == 0
    assert engine.sinr_code(sinr1) == 0


# DR2: ABSOLUTE SCALE

EQUAL_POWER_SHAPES = (
    ([7] * 8, [0] * 8),
    ([4] * 8, [0] * 8),
    ([5] * 8, [0] * 8),
    ([7, 7, 7, 7, 0, 0, 0, 0], [0] * 8),
)


@pytest.mark.parametrize("amplitudes,phases", EQUAL_POWER_SHAPES)
def test_co_users_of_equal_power_give_equal_codes(amplitudes, phases):
    one_beam = precoder_word([7] + [0] * 7, [0] * 8)
    spread = precoder_word(amplitudes, phases)
    own = precoder_word([7, 7] + [0] * 6, [0] * 8)
    words = simple_bank(hypotheses=2, co_users=1, n1=1, sigma2=1_600_000,
                        co_user_words=[[one_beam], [spread]], rank1_codebook=[own] * 8)
    results = engine.evaluate(Bank(tuple(words)), isotropic_channel(4000))
    first = results[0].candidate_codes[(1, 0)]
    second = results[1].candidate_codes[(1, 0)]
    assert max(abs(a - b) for a, b in zip(first, second)) <= 1
    assert first == second
    assert 210 <= first[0] <= 225


@pytest.mark.parametrize("amplitudes,phases", EQUAL_POWER_SHAPES)
def test_candidates_of_equal_power_give_equal_codes(amplitudes, phases):
    one_beam = precoder_word([7] + [0] * 7, [0] * 8)
    spread = precoder_word(amplitudes, phases)
    co_user = precoder_word([7, 7] + [0] * 6, [0] * 8)
    words = simple_bank(hypotheses=1, co_users=1, n1=2, sigma2=1_600_000,
                        co_user_words=[[co_user]], rank1_codebook=[one_beam, spread] + [one_beam] * 6)
    results = engine.evaluate(Bank(tuple(words)), isotropic_channel(4000))
    first = results[0].candidate_codes[(1, 0)]
    second = results[0].candidate_codes[(1, 1)]
    assert first == second


def test_rank2_layers_of_equal_power_give_equal_codes():
    narrow_pair = (precoder_word([7] + [0] * 7, [0] * 8), precoder_word([0, 7] + [0] * 6, [0] * 8))
    wide_pair = (precoder_word([7, 0, 0, 0, 7, 0, 0, 0], [0] * 8),
                 precoder_word([0, 7, 0, 0, 0, 7, 0, 0], [0] * 8))
    words = simple_bank(n1=0, n2=2, sigma2=1_600_000, rank2_codebook=[narrow_pair, wide_pair] * 4)
    results = engine.evaluate(Bank(tuple(words)), isotropic_channel(4000))
    first = results[0].candidate_codes[(2, 0)]
    second = results[0].candidate_codes[(2, 1)]
    assert max(abs(a - b) for a, b in zip(first, second)) <= 1


@pytest.mark.parametrize("scale", (1, 2, 3))
def test_scaled_covariance_gives_the_same_codes(scale):
    rng = random.Random(7)
    words = random_words(rng, 2, 3, 4, 4, sigma2=50_000)
    channel = random_channel(rng, 900)
    reference = engine.evaluate(Bank(tuple(words)), channel)

    scaled_words = list(words)
    scaled_words[1] = words[1] << (2 * scale)
    scaled_channel = [[[(i << scale, q << scale) for i, q in row] for row in rows] for rows in channel]
    scaled = engine.evaluate(Bank(tuple(scaled_words)), scaled_channel)

    differences = []
    for a, b in zip(reference, scaled):
        for key, codes in a.candidate_codes.items():
            differences += [x - y for x, y in zip(codes, b.candidate_codes[key])]
        assert [block.position for block in a.blocks] == [block.position for block in b.blocks]
        for block_a, block_b in zip(a.blocks, b.blocks):
            assert abs(block_a.metric - block_b.metric) <= 4
    assert max(abs(d) for d in differences) <= 1
    assert sum(1 for d in differences if d) <= 0.2 * len(differences)


# SCHEDULE

def test_latency_of_the_largest_configuration():
    assert report_latency(8, 3, 8, 8, 3, release="2.1") == 64327
    assert report_latency(8, 3, 8, 8, 4, release="2.1") == 44359
    assert report_latency(8, 3, 8, 8, 5) > report_latency(8, 3, 8, 8, 4)
    assert report_latency(8, 3, 8, 8, 6) > report_latency(8, 3, 8, 8, 5)
    assert report_latency(8, 3, 8, 8, 3) < 70000


def test_latency_rows_of_the_schedule_table():
    three = latency_breakdown(8, 3, 8, 8, 3, release="2.1")
    four = latency_breakdown(8, 3, 8, 8, 4, release="2.1")
    assert (three.start, three.phase_a, three.handoff, three.phases_bc, three.drain, three.phase_d,
            three.last_block) == (4, 2816, 16, 6240, 148, 55088, 15)
    assert (four.start, four.phase_a, four.handoff, four.phases_bc, four.drain, four.phase_d,
            four.last_block) == (4, 2048, 16, 5120, 228, 36928, 15)


def test_release_3_0_latency_within_the_bound():
    assert report_latency(**LARGEST, lanes=3) <= 70000
    assert report_latency(**LARGEST, lanes=3) >= report_latency(**LARGEST, lanes=3, release="2.1")
    with pytest.raises(ValueError):
        report_latency(**LARGEST, lanes=3, release="2.0")


# SHA-256 of the expected report files of release 2.1 (commit 7ee4e99). Release 3.0 changes the
# schedule alone, so these stay byte-equal.
RELEASE_2_1_EXPECTED = {
    "backpressure/expected.hex": "79cc104fc86f14f78dd91ce55cd6cfe5ee3df3f7c0530257eb5c9020a319ce39",
    "backpressure/expected_1.1.hex": "79cc104fc86f14f78dd91ce55cd6cfe5ee3df3f7c0530257eb5c9020a319ce39",
    "backpressure/expected_2.1.hex": "79cc104fc86f14f78dd91ce55cd6cfe5ee3df3f7c0530257eb5c9020a319ce39",
    "bit35_window/expected.hex": "713474edf7c61e1707e3a284d01ce4dfb87c875266c6cef22503110eb8c2a5ca",
    "bit35_window/expected_1.1.hex": "713474edf7c61e1707e3a284d01ce4dfb87c875266c6cef22503110eb8c2a5ca",
    "bit35_window/expected_2.1.hex": "73f72b25ff46b73c4f790535040759678e2d51cc9e8f438189c49dfc401f007f",
    "config_during/expected.hex": "347a87d5a4cbd3214839be1feecefb35e110d3aec4086a82ca86247eb9026315",
    "config_during/expected_1.1.hex": "347a87d5a4cbd3214839be1feecefb35e110d3aec4086a82ca86247eb9026315",
    "config_during/expected_2.1.hex": "347a87d5a4cbd3214839be1feecefb35e110d3aec4086a82ca86247eb9026315",
    "config_errors/expected.hex": "995ee351f63b92a2cc8a00c677282fdc6241b43b13c510ae5e8b8418e8e5a31b",
    "config_errors/expected_1.1.hex": "995ee351f63b92a2cc8a00c677282fdc6241b43b13c510ae5e8b8418e8e5a31b",
    "config_errors/expected_2.1.hex": "995ee351f63b92a2cc8a00c677282fdc6241b43b13c510ae5e8b8418e8e5a31b",
    "noise_zero/expected.hex": "bab798dc163ffae7e4850dce17cf28527c8236eb0ef3c9410aa0e7ea0e9516ee",
    "noise_zero/expected_1.1.hex": "db7e0db0358d5cb0ef334deca4cbc9da7e41de533f1ff7ece4828fef5e9fd038",
    "noise_zero/expected_2.1.hex": "db7e0db0358d5cb0ef334deca4cbc9da7e41de533f1ff7ece4828fef5e9fd038",
    "order_errors/expected.hex": "d8a8f05f509b56eb8fe94cf0c5b425f438cb90638285a5230f1d90f14a54cee8",
    "order_errors/expected_1.1.hex": "d8a8f05f509b56eb8fe94cf0c5b425f438cb90638285a5230f1d90f14a54cee8",
    "order_errors/expected_2.1.hex": "d8a8f05f509b56eb8fe94cf0c5b425f438cb90638285a5230f1d90f14a54cee8",
    "repeated/expected.hex": "1bbe28cd2a959769085bf6d2fd675614c09c8a4a3e45666143ae69e8ebb08733",
    "repeated/expected_1.1.hex": "1bbe28cd2a959769085bf6d2fd675614c09c8a4a3e45666143ae69e8ebb08733",
    "repeated/expected_2.1.hex": "1bbe28cd2a959769085bf6d2fd675614c09c8a4a3e45666143ae69e8ebb08733",
    "reserved_beats/expected.hex": "cef22938a717391f28c8e654004719c393c6e9ceff3526b38c67e882300e8a87",
    "reserved_beats/expected_1.1.hex": "cef22938a717391f28c8e654004719c393c6e9ceff3526b38c67e882300e8a87",
    "reserved_beats/expected_2.1.hex": "7100e703ea1b4d704e41d55b98760473856912774d784a87da4d9b480e8eba91",
    "reserved_idle/expected.hex": "b3296eb81cfda278912092c557ab8537096a949ba03221dd6f635686487ac03f",
    "reserved_idle/expected_1.1.hex": "b3296eb81cfda278912092c557ab8537096a949ba03221dd6f635686487ac03f",
    "reserved_idle/expected_2.1.hex": "cae641404c1405b76585bbe6d9601ced3cea3f97cdbb520a6330fda1ade94dcb",
    "reserved_reset/expected.hex": "3585f1185805ed0a9ef725515bdd1650ae61722eaf6dd0038d7cb701528994c7",
    "reserved_reset/expected_1.1.hex": "3585f1185805ed0a9ef725515bdd1650ae61722eaf6dd0038d7cb701528994c7",
    "reserved_reset/expected_2.1.hex": "3585f1185805ed0a9ef725515bdd1650ae61722eaf6dd0038d7cb701528994c7",
    "reserved_stall/expected.hex": "6583d6b2bb9957ba0bffd6bdcbba7859103418d2595acba5f47265b607e4dafd",
    "reserved_stall/expected_1.1.hex": "6583d6b2bb9957ba0bffd6bdcbba7859103418d2595acba5f47265b607e4dafd",
    "reserved_stall/expected_2.1.hex": "f85300acb371ed17445539d56c7c3e2ccfc0620811039df9d5475d69e2ea3d21",
    "saturation/expected.hex": "7fb1c04991798da6dde472a953be7f5addcac1ff726885b5dc4589028b437b4f",
    "saturation/expected_1.1.hex": "54f7a2fdc37ae24ee1b3438870b3c54be594b8e38ede15ae5d933009d449e193",
    "saturation/expected_2.1.hex": "54f7a2fdc37ae24ee1b3438870b3c54be594b8e38ede15ae5d933009d449e193",
    "saturation_flag/expected.hex": "1424c291bd05939c38c74a8136268567eaf130660f47fbbfddd92129d375b34b",
    "saturation_flag/expected_1.1.hex": "9013df5ad287a53801d6824e27253da8e5d7445426cb17c24d2573827496cab8",
    "saturation_flag/expected_2.1.hex": "9013df5ad287a53801d6824e27253da8e5d7445426cb17c24d2573827496cab8",
    "small/expected.hex": "79adeb222c0e3f45849d02fc691b5134fc227066bf46bab29d0823cd3ddf200b",
    "small/expected_1.1.hex": "79adeb222c0e3f45849d02fc691b5134fc227066bf46bab29d0823cd3ddf200b",
    "small/expected_2.1.hex": "79adeb222c0e3f45849d02fc691b5134fc227066bf46bab29d0823cd3ddf200b",
    "stall/expected.hex": "cae5e4a501e6bad19748b1357d1e6b765747f1599a2b18bcb4e77a29d3110165",
    "stall/expected_1.1.hex": "cae5e4a501e6bad19748b1357d1e6b765747f1599a2b18bcb4e77a29d3110165",
    "stall/expected_2.1.hex": "cae5e4a501e6bad19748b1357d1e6b765747f1599a2b18bcb4e77a29d3110165",
    "workload/expected.hex": "6a69de6013399d0fea8a5582d3020a66f77329a6e1045698ffe252bef1b53ddc",
    "workload/expected_1.1.hex": "6a69de6013399d0fea8a5582d3020a66f77329a6e1045698ffe252bef1b53ddc",
    "workload/expected_2.1.hex": "6a69de6013399d0fea8a5582d3020a66f77329a6e1045698ffe252bef1b53ddc",
}


# Cases added since release 2.1. Their files have no release digest, and make_cases --check holds
# them to the model.
NEW_CASES = ("low_amplitudes", "config_to_end")


def test_expected_reports_equal_release_2_1():
    found = {str(path.relative_to(ROOT / "tests" / "cases")): hashlib.sha256(path.read_bytes()).hexdigest()
             for path in (ROOT / "tests" / "cases").glob("*/expected*.hex")}
    changed = sorted(name for name, digest in RELEASE_2_1_EXPECTED.items() if found.get(name) != digest)
    unknown = sorted(name for name in found
                     if name not in RELEASE_2_1_EXPECTED and name.split("/")[0] not in NEW_CASES)
    assert not changed, f"release 2.1 files changed or missing: {changed}"
    assert not unknown, f"expected files of no release 2.1 case and no new case: {unknown}"
    assert not {name.split("/")[0] for name in RELEASE_2_1_EXPECTED} & set(NEW_CASES)


def test_latency_of_small_configurations():
    assert report_latency(1, 0, 1, 0, 4, release="2.1") == 4 + 2048 + 16 + 1 * 4 * 160 + 228 + (16 + 4 * 92 + 16 + 32 + 8) + 6
    assert report_latency(2, 1, 0, 3, 3, release="2.1") == 4 + 2816 + 16 + 2 * 6 * 120 + 148 + 2 * (16 + 6 * 288 + 16 + 32 + 6) + 10
    assert report_latency(1, 0, 9, 15, 4) == report_latency(1, 0, 8, 8, 4)
    with pytest.raises(ValueError):
        report_latency(1, 0, 0, 0, 4)


# PORT MODEL

@pytest.fixture(scope="module")
def setup():
    rng = random.Random(31)
    words = random_words(rng, 2, 1, 2, 1, sigma2=80_000)
    other = random_words(rng, 1, 2, 1, 2, sigma2=80_000)
    channel = random_channel(rng, 3000)
    return words, other, channel


def test_processed_report_layout(setup):
    words, _, channel = setup
    reports = PortModel().run(configuration_beats(words) + occasion(9, channel))
    assert len(reports) == 1
    report = reports[0]
    assert len(report.words) == 1 + 2 * (5 + 9)
    header = report.words[0]
    assert header & 0xFFFF == 9
    assert (header >> 16) & 7 == 1
    assert (header >> 19) & 3 == 1
    assert (header >> 21) & 15 == 2
    assert (header >> 25) & 15 == 1
    assert header >> 32 == 0
    block = report.words[1]
    assert block & 15 == 0
    assert block >> 22 == 0
    assert [last for _, last in report.beats] == [0] * 28 + [1]
    rank2 = report.words[6]
    assert rank2 & 15 == 8
    for word in report.words[2:6] + report.words[7:15]:
        for n in range(4):
            assert (word >> (16 * n + 9)) & 0x7F == 0


def test_no_configuration_after_reset(setup):
    words, _, channel = setup
    model = PortModel()
    model.run(configuration_beats(words) + occasion(1, channel))
    model.reset()
    reports = model.run(occasion(2, channel))
    assert reports[0].words == [2 | HEADER_ONLY | NO_CONFIG]


def test_bank_swaps_only_when_pending(setup):
    words, other, channel = setup
    reports = PortModel().run(configuration_beats(words) + occasion(1, channel) + occasion(2, channel)
                              + configuration_beats(other) + occasion(3, channel))
    assert reports[0].words[1:] == reports[1].words[1:]
    assert reports[2].bank.words == tuple(other)
    assert reports[0].bank.words == tuple(words)


def test_short_packet_cancels_pending_bank(setup):
    words, other, channel = setup
    beats = (configuration_beats(words) + occasion(1, channel) + configuration_beats(other)
             + configuration_beats(other, length=31) + occasion(2, channel) + occasion(3, channel))
    reports = PortModel().run(beats)
    assert header_flags(reports[1]) == CONFIG_ERROR
    assert reports[1].bank.words == tuple(words)
    assert header_flags(reports[2]) == 0


def test_long_packet_writes_only_32_beats(setup):
    words, other, channel = setup
    long_packet = configuration_beats(other, length=33)
    long_packet[32] = Beat(long_packet[32].tuser, (1 << 128) - 1, 1)
    beats = configuration_beats(words) + occasion(1, channel) + long_packet + occasion(2, channel)
    reports = PortModel().run(beats)
    assert header_flags(reports[1]) == CONFIG_ERROR
    assert reports[1].bank.words == tuple(words)
    assert reports[1].words[1:] == reports[0].words[1:]


def test_packet_ended_by_channel_beat(setup):
    words, other, channel = setup
    beats = configuration_beats(words) + [header_beat(1)] + occasion(1, channel)[1:100]
    beats += configuration_beats(other)[:5] + occasion(1, channel)[100:]
    reports = PortModel().run(beats + occasion(2, channel))
    assert header_flags(reports[0]) == CONFIG_ERROR
    assert header_flags(reports[1]) == 0


def test_stray_and_extra_channel_beats_are_discarded(setup):
    words, _, channel = setup
    clean = PortModel().run(configuration_beats(words) + occasion(1, channel))
    stray = [channel_beat(3, 4, [(1, 2)] * 4)] * 7
    body = occasion(1, channel)
    reports = PortModel().run(stray + configuration_beats(words) + stray + body + stray + [body[1]])
    assert len(reports) == 1
    assert reports[0].words == clean[0].words


def test_order_errors_and_early_headers(setup):
    words, _, channel = setup
    swapped = occasion(1, channel)
    swapped[5], swapped[6] = swapped[6], swapped[5]
    beats = configuration_beats(words) + swapped + occasion(2, channel)[:50] + [header_beat(3), header_beat(4)]
    reordered = occasion(5, channel)
    reordered[300] = reordered[299]
    beats += reordered[:400] + occasion(6, channel)
    reports = PortModel().run(beats)
    assert [r.occasion for r in reports] == [1, 2, 3, 4, 5, 6]
    assert reports[0].words == [1 | HEADER_ONLY | ORDER_ERROR]
    assert reports[1].words == [2 | HEADER_ONLY | EARLY_HEADER]
    assert reports[2].words == [3 | HEADER_ONLY | EARLY_HEADER]
    assert reports[3].words == [4 | HEADER_ONLY | EARLY_HEADER]
    assert reports[4].words == [5 | HEADER_ONLY | EARLY_HEADER | ORDER_ERROR]
    assert reports[5].processed


def test_zero_candidate_configuration(setup):
    _, _, channel = setup
    words = simple_bank(hypotheses=3, co_users=2, n1=0, n2=0)
    reports = PortModel().run(configuration_beats(words) + occasion(7, channel))
    assert reports[0].words == [7 | HEADER_ONLY]


def test_counts_above_eight_are_taken_as_eight(setup):
    _, _, channel = setup
    words = simple_bank(hypotheses=1, n1=13, n2=9)
    report = PortModel().run(configuration_beats(words) + occasion(7, channel))[0]
    assert (report.words[0] >> 21) & 0xFF == 8 | (8 << 4)
    assert len(report.words) == 1 + 5 + 9


def test_config_error_is_reported_once(setup):
    words, _, channel = setup
    beats = configuration_beats(words, length=3) + configuration_beats(words) + occasion(1, channel)
    beats += occasion(2, channel)
    reports = PortModel().run(beats)
    assert header_flags(reports[0]) == CONFIG_ERROR
    assert header_flags(reports[1]) == 0


# SATURATION FLAG

def flag_factor(*vectors):
    return engine.factor(engine.covariance(list(vectors), make_cases.FLAG_SIGMA2))


def flag_occasion(number, projections_by_subband, seed=1):
    """Projections of co-users on beam-ports 0 and 4, keyed by (subband, polarization), clean elsewhere."""
    rng = random.Random(seed)
    projections = [[make_cases.clean_projection(rng) for _ in range(2)] for _ in range(16)]
    for (sb, pol), u in projections_by_subband.items():
        projections[sb][pol] = u
    return occasion(number, make_cases.flag_channel(rng, projections))


def block_header_indices(report):
    bank = report.bank
    sizes = ([5] if bank.rank1_count else []) + ([9] if bank.rank2_count else [])
    indices = []
    n = 1
    while n < len(report.words):
        for size in sizes:
            indices.append(n)
            n += size
    return indices


def block_headers(report):
    return [report.words[n] for n in block_header_indices(report)]


@pytest.fixture(scope="module")
def flag_bank():
    return make_cases.flag_bank(random.Random(5), [[0], [4]])


@pytest.mark.parametrize("row,part", [(1, 0), (2, 1), (3, 0)])
def test_saturated_lower_entry_sets_the_flag(row, part):
    fac = flag_factor(make_cases.lower_projection(row, part))
    assert fac.saturations == {("L", row, row - 1)}
    assert fac.lower[(row, row - 1)][part] == 32767
    assert fac.linv[(row, row - 1)][part] == -32767
    assert fac.saturated and not any(fac.floors)


def test_saturated_inverse_entry_sets_the_flag():
    fac = flag_factor(*make_cases.inverse_projections())
    assert fac.saturations == {("Linv", 2, 0)}
    assert max(abs(part) for entry in fac.lower.values() for part in entry) < 32767
    assert fac.linv[(2, 0)] == (32767, 0)


@pytest.mark.parametrize("row,part", [(row, part) for row in (1, 2, 3) for part in (0, 1)])
def test_subdiagonal_lower_of_minus_32768_sets_the_flag(row, part):
    u = make_cases.negation_projection(row, part)
    fac = flag_factor(u)
    assert fac.lower[(row, row - 1)][part] == -32768
    assert fac.linv[(row, row - 1)][part] == 32767
    assert fac.saturations == {("Linv", row, row - 1)}

    # A slightly smaller entry leaves the flag clear
    smaller = list(u)
    smaller[row] = tuple(value + (value < 0) * 16 for value in u[row])
    fac = flag_factor(smaller)
    assert fac.lower[(row, row - 1)][part] > -32768
    assert not fac.saturated


def test_inverse_tie_at_the_limit_sets_the_flag():
    fac = flag_factor(*make_cases.tie_projections())
    total = make_cases.inverse_sum(fac, 2, 0)
    assert total[0] == -32768 * 4096 - 2048
    assert fac.linv[(2, 0)][0] == -32768
    assert fac.saturations == {("Linv", 2, 0)}
    assert fac.lower[(2, 0)] == (0, 0) and not any(fac.floors)

    # One LSB of the sum toward zero rounds to -32768 and fits
    assert narrow(total[0] + 1, 12, 16) == rshift_round(total[0] + 1, 12) == -32768


def test_lower_narrowing_has_no_tie_at_the_negative_limit():
    # A tie needs W rm = -65537 2^(p + 1). 65537 is prime and rm < 65537, so W = -65537, the only
    # negative multiple in 18 bits, and rm = 2^(p + 1), which no pivot gives.
    for pivot in range(1, 32768):
        rm, p = recip(pivot)
        w, remainder = divmod(-65537 << (p + 1), rm)
        assert remainder != 0 or not -(1 << 17) <= w < (1 << 17), pivot


def test_lower_entry_below_the_range_saturates_twice():
    fac = flag_factor(make_cases.pair_projection(2, (2500, 0), (-22500, 0)))
    assert fac.lower[(2, 1)] == (-32768, 0)
    assert fac.saturations == {("L", 2, 1), ("Linv", 2, 1)}


def test_well_conditioned_draws_leave_the_flag_clear():
    rng = random.Random(11)
    for _ in range(50):
        vectors = [[(round(rng.gauss(0, 3000)), round(rng.gauss(0, 3000))) for _ in range(4)] for _ in range(3)]
        assert not engine.factor(engine.covariance(vectors, 4_000_000)).saturated

    words = random_words(rng, 2, 3, 4, 4, sigma2=150_000)
    results = engine.evaluate(Bank(tuple(words)), random_channel(rng, 3000))
    assert not any(result.saturated for result in results)


def test_floor_and_saturation_flags_are_independent(flag_bank):
    floored = engine.factor(engine.covariance([], 0))
    assert all(floored.floors) and not floored.saturated

    words = simple_bank(hypotheses=1, co_users=0, n1=1, n2=1, sigma2=0)
    beats = configuration_beats(words) + occasion(1, isotropic_channel(4000))
    beats += configuration_beats(flag_bank) + flag_occasion(2, {(6, 0): make_cases.lower_projection(1, 0)})
    first, second = PortModel(release="1.1").run(beats)

    assert [(r.floored, r.saturated) for r in first.results] == [(True, False)]
    assert [(r.floored, r.saturated) for r in second.results] == [(False, True), (False, False)]
    assert [word >> 21 for word in block_headers(first)] == [1, 1]
    assert [word >> 21 for word in block_headers(second)] == [2, 2, 0, 0]


def test_release_switch(flag_bank):
    beats = configuration_beats(flag_bank)
    beats += flag_occasion(1, {(0, 1): make_cases.negation_projection(3, 1)})
    beats += flag_occasion(2, {})
    old = PortModel().run(beats)
    new = PortModel(release="1.1").run(beats)
    assert [[word >> 22 for word in block_headers(report)] for report in old] == [[0, 0, 0, 0], [0, 0, 0, 0]]
    assert [[word >> 22 for word in block_headers(report)] for report in new] == [[0, 0, 1, 1], [0, 0, 0, 0]]
    for a, b in zip(old, new):
        headers = block_header_indices(b)
        assert [x ^ y for x, y in zip(a.words, b.words)] == [word & (1 << 22) if n in headers else 0
                                                             for n, word in enumerate(b.words)]
    with pytest.raises(ValueError):
        PortModel(release="1.2")


def test_strong_candidate_saturates_the_gram_without_the_flag():
    bank = Bank(tuple(simple_bank(n1=1, sigma2=100)))
    channel = isotropic_channel(4000)
    beam_domain = engine.beam_transform(channel, bank.beams)
    fac = engine.subband_factors(bank, beam_domain, 0)[0]
    column = engine.expand(bank.rank1_candidate(0, 0))
    m00, _, _ = engine.item_gram(beam_domain[0], fac, column, [(0, 0)] * 8, cross=False)
    assert m00[0] == (1 << 31) - 1

    result = engine.evaluate(bank, channel)[0]
    assert result.candidate_codes[(1, 0)] == (511,) * 16
    assert not result.saturated and not result.floored


def test_z_never_saturates():
    # |y| <= 2^15 and rm < 2^15, and the shift is at least 15
    fac = replace(engine.factor(engine.covariance([], 1)), rm=(32767,) * 4, p=(3, 3, 3, 3))
    assert engine.scale_pivots([(-32768, 32767)] * 4, fac) == [(-32767, 32766)] * 4


def test_flagged_factors_and_large_errors_against_interference():
    assert factor_counts(12)[0] == 0
    assert factor_counts(32)[0] > 0
    flagged, unflagged, from_z = large_error_counts(32)
    assert flagged > 0
    assert 0 < from_z < unflagged


def test_lanes_of_the_flagged_subbands():
    assert [make_cases.lane_of(sb, 3) for sb in (0, 15, 13, 7, 10, 3, 8, 5, 12, 2)] == [0, 1, 2, 1, 2, 0, 0, 2, 1, 2]
    assert [make_cases.lane_of(sb, 4) for sb in (0, 5, 6, 7, 8, 15)] == [0, 1, 2, 3, 0, 3]


# RESERVED BEATS AND EVENTS

def reserved(count=1):
    return [reserved_beat(0x5A5A << (16 * n), tuser=n, tlast=n & 1) for n in range(count)]


def reserved_flags(reports):
    return [bool(report.words[0] & RESERVED_SEEN) for report in reports]


def test_reserved_flag_follows_stream_order(setup):
    words, _, channel = setup
    third = occasion(3, channel)
    beats = reserved() + configuration_beats(words) + occasion(1, channel) + occasion(2, channel)
    beats += third[:100] + reserved() + third[100:] + reserved(2) + occasion(4, channel)
    fifth = occasion(5, channel)
    beats += fifth[:-1] + reserved() + fifth[-1:] + occasion(6, channel)
    reports = PortModel(release="2.1").run(beats)
    assert [report.occasion for report in reports] == [1, 2, 3, 4, 5, 6]
    assert all(report.processed for report in reports)
    assert reserved_flags(reports) == [True, False, True, True, True, False]

    # Earlier releases send the same reports with bit 37 clear
    for release in ("1.0", "1.1"):
        old = PortModel(release=release).run(beats)
        assert [report.words for report in old] == [[report.words[0] & ~RESERVED_SEEN] + report.words[1:]
                                                     for report in reports]


def test_reserved_flag_in_header_only_reports(setup):
    words, _, channel = setup
    swapped = occasion(2, channel)
    swapped[5], swapped[6] = swapped[6], swapped[5]
    beats = reserved() + occasion(1, channel) + configuration_beats(words)
    beats += swapped[:50] + reserved() + swapped[50:]
    beats += occasion(3, channel)[:20] + reserved() + [header_beat(4)] + reserved(3) + [header_beat(5)]
    beats += occasion(6, channel)
    reports = PortModel(release="2.1").run(beats)
    assert [(report.occasion, header_flags(report)) for report in reports] == [
        (1, HEADER_ONLY | NO_CONFIG | RESERVED_SEEN),
        (2, HEADER_ONLY | ORDER_ERROR | RESERVED_SEEN),
        (3, HEADER_ONLY | EARLY_HEADER | RESERVED_SEEN),
        (4, HEADER_ONLY | EARLY_HEADER | RESERVED_SEEN),
        (5, HEADER_ONLY | EARLY_HEADER),
        (6, 0),
    ]


def test_configuration_beats_leave_the_reserved_flag_clear(setup):
    words, other, channel = setup
    beats = configuration_beats(words) + occasion(1, channel) + configuration_beats(other)
    beats += configuration_beats(words, length=5) + configuration_beats(other) + occasion(2, channel)
    reports = PortModel(release="2.1").run(beats)
    assert [header_flags(report) for report in reports] == [0, CONFIG_ERROR]


def test_config_error_follows_stream_order_in_every_release(setup):
    words, _, channel = setup
    first = occasion(1, channel)
    bad = configuration_beats(words, length=1)
    beats = configuration_beats(words) + first[:-1] + bad + first[-1:]
    beats += bad + occasion(2, channel) + occasion(3, channel)
    for release in RELEASES:
        reports = PortModel(release=release).run(beats)
        assert [header_flags(report) & CONFIG_ERROR for report in reports] == [CONFIG_ERROR, CONFIG_ERROR, 0]


def test_reset_event_drops_flags_and_unsent_reports(setup):
    words, _, channel = setup
    beats = configuration_beats(words) + occasion(1, channel)[:100] + reserved()
    beats += configuration_beats(words, length=3)
    events = [Event(RESET, 0, len(beats) - 1)]
    first_after_reset = len(beats)
    beats += configuration_beats(words) + occasion(2, channel)
    alone = PortModel(release="2.1").run(beats[first_after_reset:])
    beats += occasion(3, channel) + [header_beat(4)] + reserved()
    events.append(Event(RESET, len(alone[0].words), len(beats) - 1))
    beats += occasion(5, channel)

    reports = PortModel(release="2.1").run(beats, events)
    assert [report.occasion for report in reports] == [2, 5]
    assert reports[0].words == alone[0].words
    assert header_flags(reports[0]) == 0
    assert reports[1].words == [5 | HEADER_ONLY | NO_CONFIG]

    # Without the resets both flags reach a report
    unreset = PortModel(release="2.1").run(beats)
    assert header_flags(unreset[0]) == HEADER_ONLY | EARLY_HEADER | CONFIG_ERROR | RESERVED_SEEN


def test_reset_event_count_must_end_a_report(setup):
    words, _, channel = setup
    beats = configuration_beats(words) + occasion(1, channel) + reserved()
    report_length = len(PortModel().run(beats)[0].words)
    for count in (0, report_length):
        assert len(PortModel().run(beats, [Event(RESET, count, len(beats) - 1)])) == int(count > 0)
    for count in (1, report_length - 1, report_length + 1):
        with pytest.raises(ValueError):
            PortModel().run(beats, [Event(RESET, count, len(beats) - 1)])


def test_idle_event_changes_no_report(setup):
    words, _, channel = setup
    third = occasion(3, channel)
    beats = configuration_beats(words) + occasion(1, channel) + reserved() + occasion(2, channel)
    beats += third[:-1] + reserved() + third[-1:]
    plain = PortModel(release="2.1").run(beats)
    idle = PortModel(release="2.1").run(beats, [Event(IDLE, len(plain[0].words), 545)])
    assert [report.words for report in idle] == [report.words for report in plain]
    assert reserved_flags(idle) == [False, True, True]
    with pytest.raises(ValueError):
        PortModel().run(beats, [Event(3, 0, 0)])


# CASES

def test_cases_are_up_to_date():
    assert make_cases.compare(ROOT / "tests" / "cases", list(make_cases.CASES)) == []


def test_case_files_are_consistent():
    for name in make_cases.CASES:
        folder = ROOT / "tests" / "cases" / name
        stimulus = (folder / "stimulus.hex").read_text().split()
        expected = (folder / "expected.hex").read_text().split()
        info = [int(line, 16) for line in (folder / "info.hex").read_text().split()]
        assert all(len(line) == 36 for line in stimulus)
        assert all(len(line) == 17 for line in expected)
        assert info[0] == len(stimulus)
        assert info[1] == len(expected)
        assert len(info) == 3 + 6 * info[2]
        assert int(expected[-1], 16) >> 64 == 1
        for n in range(info[2]):
            end, last = info[3 + 6 * n: 5 + 6 * n]
            assert (int(stimulus[end], 16) >> 138) & 3 == 0
            assert int(expected[last], 16) >> 64 == 1

        # Release 1.1 can only set bit 22 where release 1.0 has it clear, and release 2.1 can
        # also set bit 37 of a report header
        flagged = (folder / "expected_1.1.hex").read_text().split()
        reserved = (folder / "expected_2.1.hex").read_text().split()
        assert len(flagged) == len(reserved) == len(expected)
        headers = [n == 0 or int(expected[n - 1], 16) >> 64 == 1 for n in range(len(expected))]
        for old, new, newest, header in zip(expected, flagged, reserved, headers):
            assert int(new, 16) in (int(old, 16), int(old, 16) | 1 << 22)
            assert int(newest, 16) in ((int(new, 16), int(new, 16) | 1 << 37) if header else (int(new, 16),))

        # One ending beat per report, a channel beat or a header, in stream order
        ends = [int(line, 16) for line in (folder / "ends.hex").read_text().split()]
        assert len(ends) == sum(headers)
        assert ends == sorted(set(ends)) and ends[-1] < len(stimulus)
        assert all((int(stimulus[end], 16) >> 138) & 3 in (0, 2) for end in ends)
        assert {info[3 + 6 * n] for n in range(info[2])} <= set(ends)

        events = folder / "events.hex"
        if events.exists():
            lines = events.read_text().split()
            assert lines and all(len(line) == 16 and line[0] in "12" for line in lines)
            indices = [int(line[8:], 16) for line in lines]
            assert indices == sorted(indices) and indices[-1] < len(stimulus)
