import argparse
import cmath
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

# Run as a script, the package is imported from the repository root.
if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    __package__ = "model"

from .arith import bitlen, narrow, rshift_round
from .descriptor import PACKET_BEATS, Bank, bank_image, precoder_codes, precoder_word
from .engine import (PORTS, RX, SUBBANDS, beam_transform, covariance, expand, factor, item_gram,
                     subband_factors)
from .schedule import LANES_RANGE, report_latency
from .stream import (CONFIG_ERROR, EARLY_HEADER, HEADER_ONLY, IDLE, NO_CONFIG, ORDER_ERROR, RELEASES,
                     RESERVED_SEEN, RESET, Beat, Event, PortModel, channel_beat, configuration_beats,
                     header_beat, reserved_beat)
from .tables import dft_weight

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
EXPECTED_FILES = {"1.0": "expected.hex", "1.1": "expected_1.1.hex", "2.1": "expected_2.1.hex"}
CASE_FILES = ("stimulus.hex", *EXPECTED_FILES.values(), "info.hex", "ends.hex", "events.hex")


# CONFIGURATIONS

def random_precoder(rng, beam_count=None):
    beam_count = beam_count or rng.randint(1, 8)
    beam_ports = rng.sample(range(8), beam_count)
    amplitudes = [0] * 8
    phases = [0] * 8
    for bp in beam_ports:
        amplitudes[bp] = rng.randint(4, 7)
        phases[bp] = rng.randint(0, 7)
    return precoder_word(amplitudes, phases)


def random_bank(rng, hypotheses, co_users, n1, n2, sigma2, beams=None, precoder=None):
    precoder = precoder or (lambda: random_precoder(rng))
    beams = beams or sorted(rng.sample(range(64), 4))
    co_user_words = [[precoder() for _ in range(co_users)] for _ in range(hypotheses)]
    candidate_lists = [([rng.randint(0, 7) for _ in range(8)], [rng.randint(0, 7) for _ in range(8)])
                       for _ in range(hypotheses)]
    rank1_codebook = [precoder() for _ in range(8)]
    rank2_codebook = [(precoder(), precoder()) for _ in range(8)]
    return bank_image(hypotheses, co_users, n1, n2, beams, sigma2,
                      co_user_words, candidate_lists, rank1_codebook, rank2_codebook)


def beams_of(words):
    return tuple((words[0] >> (13 + 6 * i)) & 63 for i in range(4))


# CHANNELS

def clip16(value):
    return max(-32768, min(32767, round(value)))


def path_channel(rng, beams, level, paths=4, scatter=0.5):
    """A few plane waves near the configured beams, each with its own delay, plus diffuse scatter."""
    rays = []
    for _ in range(paths):
        direction = rng.choice(beams) + rng.uniform(-1.0, 1.0)
        polarization = (rng.uniform(0.2, 1.0), rng.uniform(0.2, 1.0))
        delay = rng.uniform(0.0, 3.0)
        gains = [level * rng.uniform(0.3, 1.0) * cmath.exp(2j * math.pi * rng.random()) for _ in range(RX)]
        rays.append((direction, polarization, delay, gains))

    channel = []
    for sb in range(SUBBANDS):
        rows = []
        for rx in range(RX):
            row = []
            for port in range(PORTS):
                value = complex(rng.gauss(0, scatter * level), rng.gauss(0, scatter * level))
                for direction, polarization, delay, gains in rays:
                    phase = -2 * math.pi * ((port % 16) * direction / 64 + delay * sb / 16)
                    value += gains[rx] * polarization[port // 16] * cmath.exp(1j * phase)
                row.append((clip16(value.real), clip16(value.imag)))
            rows.append(row)
        channel.append(rows)
    return channel


def occasion_beats(number, channel):
    beats = [header_beat(number)]
    for sb in range(SUBBANDS):
        for port in range(PORTS):
            beats.append(channel_beat(sb, port, [channel[sb][rx][port] for rx in range(RX)]))
    return beats


# CASES

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def header_flags(report):
    return report.words[0] & (0x3F << 32)


@case
def workload(rng):
    words = random_bank(rng, 8, 3, 8, 8, sigma2=20000)
    return configuration_beats(words) + occasion_beats(1, path_channel(rng, beams_of(words), 3000))


@case
def small(rng):
    beats = []
    shapes = ((1, 0, 1, 0), (2, 1, 3, 2), (3, 2, 0, 3), (1, 3, 8, 1), (2, 1, 0, 0))
    for number, (hypotheses, co_users, n1, n2) in enumerate(shapes, start=1):
        words = random_bank(rng, hypotheses, co_users, n1, n2, sigma2=rng.randint(20000, 200000))
        beats += configuration_beats(words)
        beats += occasion_beats(number, path_channel(rng, beams_of(words), 3000))
    return beats


@case
def backpressure(rng):
    words = random_bank(rng, 4, 2, 4, 4, sigma2=80000)
    beats = configuration_beats(words)
    for number in (1, 2):
        beats += occasion_beats(number, path_channel(rng, beams_of(words), 3000))
    return beats


@case
def config_during(rng):
    first = random_bank(rng, 3, 2, 3, 2, sigma2=80000)
    second = random_bank(rng, 2, 3, 2, 3, sigma2=40000)
    occasion1 = occasion_beats(1, path_channel(rng, beams_of(first), 3000))
    occasion2 = occasion_beats(2, path_channel(rng, beams_of(second), 3000))
    beats = configuration_beats(first) + occasion1 + configuration_beats(second) + occasion2

    alone = PortModel().run(configuration_beats(first) + occasion1)
    reports = PortModel().run(beats)
    check(reports[0].words == alone[0].words, "config_during: packet B changed occasion 1")
    check(list(reports[1].bank.words) == second, "config_during: occasion 2 did not use packet B")
    return beats


@case
def config_errors(rng):
    bank_a = random_bank(rng, 2, 1, 2, 1, sigma2=80000)
    bank_b = random_bank(rng, 2, 2, 1, 2, sigma2=80000)
    bank_c = random_bank(rng, 3, 1, 2, 2, sigma2=80000)
    bank_d = random_bank(rng, 1, 1, 1, 1, sigma2=80000)
    beams = beams_of(bank_b)

    beats = occasion_beats(1, path_channel(rng, beams, 3000))
    beats += configuration_beats(bank_a) + configuration_beats(bank_b, length=10)
    beats += occasion_beats(2, path_channel(rng, beams, 3000))
    beats += configuration_beats(bank_b) + configuration_beats(bank_b)
    beats += occasion_beats(3, path_channel(rng, beams, 3000))
    beats += configuration_beats(bank_d, length=33) + configuration_beats(bank_c)
    beats += occasion_beats(4, path_channel(rng, beams_of(bank_c), 3000))
    cut = configuration_beats(bank_d)[:12]
    beats += [Beat(beat.tuser, beat.tdata, 0) for beat in cut]
    beats += occasion_beats(5, path_channel(rng, beams_of(bank_c), 3000))

    reports = PortModel().run(beats)
    flags = [header_flags(r) for r in reports]
    check(flags == [HEADER_ONLY | NO_CONFIG, HEADER_ONLY | CONFIG_ERROR | NO_CONFIG, 0, CONFIG_ERROR,
                    CONFIG_ERROR], f"config_errors: flags {[hex(f) for f in flags]}")
    check([list(r.bank.words) for r in reports[2:]] == [bank_b, bank_c, bank_c], "config_errors: wrong bank")
    return beats


@case
def order_errors(rng):
    words = random_bank(rng, 2, 1, 2, 1, sigma2=80000)
    beams = beams_of(words)
    beats = configuration_beats(words)

    stray = occasion_beats(0, path_channel(rng, beams, 3000))[1:6]
    beats += stray

    swapped = occasion_beats(1, path_channel(rng, beams, 3000))
    swapped[101], swapped[102] = swapped[102], swapped[101]
    beats += swapped

    duplicated = occasion_beats(2, path_channel(rng, beams, 3000))
    beats += duplicated[:301] + [duplicated[300]] + duplicated[301:]

    early = occasion_beats(3, path_channel(rng, beams, 3000))
    beats += early[:201]
    beats += occasion_beats(4, path_channel(rng, beams, 3000))

    beats += [header_beat(5)]
    after = occasion_beats(6, path_channel(rng, beams, 3000))
    beats += after + [after[1]]

    reports = PortModel().run(beats)
    flags = [header_flags(r) for r in reports]
    check(flags == [HEADER_ONLY | ORDER_ERROR, HEADER_ONLY | ORDER_ERROR, HEADER_ONLY | EARLY_HEADER, 0,
                    HEADER_ONLY | EARLY_HEADER, 0], f"order_errors: flags {[hex(f) for f in flags]}")
    return beats


@case
def repeated(rng):
    words = random_bank(rng, 3, 2, 2, 2, sigma2=80000)
    channel = path_channel(rng, beams_of(words), 3000)
    beats = configuration_beats(words) + occasion_beats(10, channel) + occasion_beats(11, channel)

    first, second = PortModel().run(beats)
    check(first.words[1:] == second.words[1:], "repeated: reports differ")
    return beats


@case
def noise_zero(rng):
    beats = []
    for number, co_users in ((1, 0), (2, 3)):
        words = random_bank(rng, 2, co_users, 2, 2, sigma2=0)
        beats += configuration_beats(words) + occasion_beats(number, path_channel(rng, beams_of(words), 3000))

    reports = PortModel().run(beats)
    for report in reports:
        check(all(result.floored for result in report.results), "noise_zero: a hypothesis without a floored pivot")
    return beats


def full_scale_channel(beams, variant):
    full = (32767, -32768)
    channel = []
    for sb in range(SUBBANDS):
        rows = []
        for rx in range(RX):
            row = []
            for port in range(PORTS):
                pattern = (rx + sb + variant) % 4
                if pattern == 0:
                    beam = beams[(sb + port // 16) % 4]
                    weight = cmath.exp(2j * math.pi * ((port % 16) * beam % 64) / 64)
                    value = (full[weight.real < 0], full[weight.imag >= 0])
                elif pattern == 1:
                    value = (32767, 32767)
                elif pattern == 2:
                    value = (-32768, -32768)
                else:
                    value = full if port % 2 else (full[1], full[0])
                row.append(value)
            rows.append(row)
        channel.append(rows)
    return channel


# M01 AT THE ROUNDING EDGE

def edge_bank(rng):
    # Beam 0 gives every port of polarization 0 the weight (511, 0).
    beams = (0,) + tuple(sorted(rng.sample(range(1, 64), 3)))
    amplitudes = [7] + [0] * 7
    layer = precoder_word(amplitudes, [0] * 8)
    opposite = precoder_word(amplitudes, [4] + [0] * 7)
    candidate_lists = [([0] * 8, [0] * 8), ([0] * 8, [1] * 8)]
    rank2_codebook = [(layer, layer), (layer, opposite)] + [(layer, layer)] * 6
    return bank_image(2, 0, 0, 1, beams, 1 << 16, [[], []], candidate_lists, [layer] * 8, rank2_codebook)


def preimage(function, target, guess):
    for offset in range(8):
        for value in (guess + offset, guess - offset):
            if function(value) == target:
                return value
    raise AssertionError(f"no preimage of {target}")


def edge_channel(rng, words):
    coefficient = expand(Bank(tuple(words)).rank2_candidate(0, 0)[0], rank2_layer=True)[0][0]
    weight = dft_weight(0, 0, beams_of(words))[0]

    # With every pivot at 16384, z equals h while |h| <= 16384, so M00 and |M01| are the power
    # of h. A power from 2^30 - 2^14 to 2^30 - 1 rounds to 2^15 at the shift k = 15.
    target = (1 << 30) - 1
    window = 1 << 14

    channel = []
    for sb in range(SUBBANDS):
        while True:
            components = [rng.randint(9000, 12000) for _ in range(2 * RX - 1)]
            rest = target - sum(value * value for value in components)
            last = math.isqrt(rest)
            if last <= 16384 and rest - last * last < window:
                break
        components = [value * rng.choice((1, -1)) for value in components + [last]]

        rows = []
        for rx in range(RX):
            parts = []
            for value in components[2 * rx:2 * rx + 2]:
                beam = preimage(lambda g: narrow(g * coefficient, 9, 16), value, round(value * 512 / coefficient))
                total = preimage(lambda t: narrow(t * weight, 13, 16), beam, round(beam * 8192 / weight))
                base, extra = divmod(total, 16)
                parts.append([base + (port < extra) for port in range(16)])
            rows.append(list(zip(*parts)) + [(0, 0)] * 16)
        channel.append(rows)
    return channel


def check_edge(words, channel):
    bank = Bank(tuple(words))
    beam_domain = beam_transform(channel, bank.beams)
    for hypothesis, sign in ((0, 1), (1, -1)):
        factors = subband_factors(bank, beam_domain, hypothesis)
        layers = [expand(word, rank2_layer=True) for word in bank.rank2_candidate(hypothesis, 0)]
        for sb in range(SUBBANDS):
            check(factors[sb].pivots == (16384,) * RX, "saturation: a pivot is not 16384")
            _, _, m01 = item_gram(beam_domain[sb], factors[sb], *layers, cross=True)
            k = max(0, bitlen(max(abs(m01[0]), abs(m01[1]))) - 15)
            check(rshift_round(m01[0], k) == 32768 * sign, f"saturation: M01 {m01} of subband {sb}")


@case
def saturation(rng):
    def single_beam():
        amplitudes = [0] * 8
        phases = [0] * 8
        bp = rng.randint(0, 7)
        amplitudes[bp] = 7
        phases[bp] = rng.randint(0, 7)
        return precoder_word(amplitudes, phases)

    beats = []
    for number, co_users, sigma2 in ((1, 3, 0xFFFFFFFF), (2, 3, 1), (3, 0, 1)):
        words = random_bank(rng, 2, co_users, 2, 2, sigma2=sigma2, precoder=single_beam)
        channel = full_scale_channel(beams_of(words), number)
        beam_domain = beam_transform(channel, beams_of(words))
        extremes = sum(1 for sb in beam_domain for row in sb for value in row
                       if 32767 in value or -32768 in value)
        check(extremes > 0, "saturation: no beam-domain sample saturates")
        beats += configuration_beats(words) + occasion_beats(number, channel)

    words = edge_bank(rng)
    channel = edge_channel(rng, words)
    check_edge(words, channel)
    beats += configuration_beats(words) + occasion_beats(4, channel)
    return beats


# SATURATION FLAG

# Each co-user is one beam-port at full amplitude and phase 0, whose coefficient is (511, 0).
# Beam 0 weights every port of a polarization with (511, 0) as well, so the sum of the 16 samples
# of a polarization sets the projection u of a co-user on beam-port 0 or 4 exactly.
FLAG_SIGMA2 = 1 << 16
FLAG_SPREAD = 256       # clean projections, about one sigma per part
FLAG_SCATTER = 1000     # opposite sample pairs, seen by beams 1 to 3 only
FLAG_LANES = 3


def full_beam_port(beam_port):
    amplitudes = [0] * 8
    amplitudes[beam_port] = 7
    return precoder_word(amplitudes, [0] * 8)


def flag_bank(rng, co_user_ports):
    beams = [0] + sorted(rng.sample(range(1, 64), 3))
    co_user_words = [[full_beam_port(bp) for bp in ports] for ports in co_user_ports]
    candidate_lists = [([rng.randint(0, 7)] * 8, [rng.randint(0, 7)] * 8) for _ in co_user_ports]
    rank1_codebook = [random_precoder(rng) for _ in range(8)]
    rank2_codebook = [(random_precoder(rng), random_precoder(rng)) for _ in range(8)]
    return bank_image(len(co_user_ports), len(co_user_ports[0]), 1, 1, beams, FLAG_SIGMA2,
                      co_user_words, candidate_lists, rank1_codebook, rank2_codebook)


def clean_projection(rng):
    return [(round(rng.gauss(0, FLAG_SPREAD)), round(rng.gauss(0, FLAG_SPREAD))) for _ in range(RX)]


def pair_projection(row, first, second):
    """A co-user on Rx row - 1 and row only, so L[row][row - 1] is its one nonzero entry."""
    u = [(0, 0)] * RX
    u[row - 1] = first
    u[row] = second
    return u


def part_value(part, value):
    return (value, 0) if part == 0 else (0, value)


def lower_projection(row, part):
    # About +9 in Q12, so L saturates high and its negation fits in L^-1
    return pair_projection(row, (2500, 0), part_value(part, 22500))


def negation_projection(row, part):
    """L[row][row - 1] of exactly -32768 in one part, found by trying ratios near -8."""
    for first in range(2500, 2700):
        second = -8 * (first + FLAG_SIGMA2 // first)
        for offset in range(-4, 5):
            u = pair_projection(row, (first, 0), part_value(part, second + offset))
            fac = factor(covariance([u], FLAG_SIGMA2))
            if (fac.saturations == {("Linv", row, row - 1)}
                    and fac.lower[(row, row - 1)][part] == -32768 and not any(fac.floors)):
                return u
    raise AssertionError(f"saturation_flag: no L[{row}][{row - 1}] of -32768")


def inverse_projections():
    # L10 and L21 near +5 stay in range, and L^-1 20 near +25 saturates
    return [(2500, 0), (12500, 0), (0, 0), (0, 0)], [(0, 0), (2500, 0), (12500, 0), (0, 0)]


# An L^-1 sum of -32768.5 x 2^12, which rounds away from zero to -32769
INVERSE_TIE = -65537 << 11


def inverse_sum(fac, i, j):
    """The sum of L^-1 [i][j] ahead of its narrowing, from the model's L and L^-1."""
    total_i = -(fac.lower[(i, j)][0] << 12)
    total_q = -(fac.lower[(i, j)][1] << 12)
    for k in range(j + 1, i):
        a = fac.lower[(i, k)]
        b = fac.linv[(k, j)]
        total_i -= a[0] * b[0] - a[1] * b[1]
        total_q -= a[0] * b[1] + a[1] * b[0]
    return total_i, total_q


def with_part(sample, part, value):
    return (value, sample[1]) if part == 0 else (sample[0], value)


def tie_projections():
    """Co-users whose L^-1 20 sums to exactly INVERSE_TIE in its I part.

    L20 is zero, so the sum is Re(L21 L10). With L10 = (8192, 2048) that is 2048 (4 c - d) for
    L21 = (c, d), and any L21 near -4 with d = 4 c + 65537 lands on the tie."""
    first = [(2500, 0), (5052, 1263), (0, 0), (0, 0)]
    second = [(0, 0), (2500, 0), (-10500, 0), (0, 0)]

    def lower_by_value(vector, rx, part, entry, values):
        # Each part of L10 and L21 follows one part of one co-user sample
        start = vector[rx]
        found = {}
        for value in values:
            vector[rx] = with_part(start, part, value)
            found.setdefault(factor(covariance([first, second], FLAG_SIGMA2)).lower[entry][part], value)
        vector[rx] = start
        return found

    for part, wanted in enumerate((8192, 2048)):
        found = lower_by_value(first, 1, part, (1, 0), range(first[1][part] - 16, first[1][part] + 16))
        check(wanted in found, f"saturation_flag: no L10 part of {wanted}")
        first[1] = with_part(first[1], part, found[wanted])

    by_i = lower_by_value(second, 2, 0, (2, 1), range(-10700, -10300))
    by_q = lower_by_value(second, 2, 1, (2, 1), range(-100, 100))
    for c in sorted(by_i, key=lambda c: abs(4 * c + 65537)):
        if 4 * c + 65537 in by_q:
            second[2] = (by_i[c], by_q[4 * c + 65537])
            return first, second
    raise AssertionError("saturation_flag: no L21 that gives the tie")


def flag_channel(rng, projections):
    """projections[sb][pol] is the target u of a co-user on beam-port 4 pol."""
    channel = []
    for sb in range(SUBBANDS):
        rows = []
        for rx in range(RX):
            polarizations = []
            for pol in range(2):
                parts = []
                for value in projections[sb][pol][rx]:
                    beam = preimage(lambda g: narrow(g * 511, 9, 16), value, round(value * 512 / 511))
                    total = preimage(lambda t: narrow(t * 511, 13, 16), beam, round(beam * 8192 / 511))
                    base, extra = divmod(total, 16)
                    samples = [base + (port < extra) for port in range(16)]
                    for k in range(8):
                        scatter = round(rng.gauss(0, FLAG_SCATTER))
                        samples[2 * k] += scatter
                        samples[2 * k + 1] -= scatter
                    parts.append(samples)
                polarizations += list(zip(*parts))
            check(all(-32768 <= part <= 32767 for sample in polarizations for part in sample),
                  "saturation_flag: a sample out of range")
            rows.append(polarizations)
        channel.append(rows)
    return channel


def lane_of(subband, lanes):
    return (subband % 8) % lanes


def flag_factors(words, channel):
    bank = Bank(tuple(words))
    beam_domain = beam_transform(channel, bank.beams)
    return {(h, sb): fac for h in range(bank.hypotheses)
            for sb, fac in enumerate(subband_factors(bank, beam_domain, h))}


@case
def saturation_flag(rng):
    bank_x = flag_bank(rng, [[0], [4]])
    bank_y = flag_bank(rng, [[0, 4], [1, 5]])

    # Per occasion the bank and, per flagged hypothesis, its one flagged subband, the kind of
    # saturation, the row of the L or L^-1 entry and its part (0 for I, 1 for Q). The L^-1
    # entries are in column 0.
    plan = (
        (bank_x, {0: (0, "L", 1, 0)}),
        (bank_x, {1: (15, "negation", 1, 1)}),
        (bank_y, {0: (13, "inverse", 2, 0)}),
        (bank_x, {0: (7, "L", 3, 1), 1: (10, "negation", 2, 0)}),
        (bank_x, {0: (3, "negation", 3, 0), 1: (8, "negation", 1, 0)}),
        (bank_x, {0: (5, "negation", 2, 1), 1: (12, "negation", 3, 1)}),
        (bank_y, {0: (2, "tie", 2, 0)}),
    )

    beats = []
    flags = []
    kinds = set()
    negations = set()
    lanes = set()
    active = None
    for number, (words, flagged) in enumerate(plan, start=1):
        # In bank X the co-user of hypothesis h is on polarization h
        projections = [[clean_projection(rng) for _ in range(2)] for _ in range(SUBBANDS)]
        expected = {}
        for h, (sb, kind, row, part) in flagged.items():
            if kind == "L":
                projections[sb][h] = lower_projection(row, part)
                expected[(h, sb)] = {("L", row, row - 1)}
            elif kind == "negation":
                projections[sb][h] = negation_projection(row, part)
                expected[(h, sb)] = {("Linv", row, row - 1)}
                negations.add((row, part))
            else:
                projections[sb] = list(inverse_projections() if kind == "inverse" else tie_projections())
                expected[(h, sb)] = {("Linv", row, 0)}
            kinds.add(kind)
            lanes.add(lane_of(sb, FLAG_LANES))

        channel = flag_channel(rng, projections)
        factors = flag_factors(words, channel)
        for key, fac in factors.items():
            check(fac.saturations == expected.get(key, set()), f"saturation_flag: occasion {number}, "
                  f"(hypothesis, subband) {key} saturates {set(fac.saturations)}")
        check(not any(any(fac.floors) for fac in factors.values()),
              f"saturation_flag: a floored pivot in occasion {number}")

        # The part that saturates, and for the tie a sum that fits only when rounded toward zero
        for h, (sb, kind, row, part) in flagged.items():
            fac = factors[(h, sb)]
            if kind in ("L", "negation"):
                limit = 32767 if kind == "L" else -32768
                found = fac.lower[(row, row - 1)]
                check(found[part] == limit and found[1 - part] != limit,
                      f"saturation_flag: occasion {number}, L{row}{row - 1} of hypothesis {h} is {found}")
            elif kind == "tie":
                total = inverse_sum(fac, row, 0)[part]
                toward_zero = (total + 2048) >> 12
                check(total == INVERSE_TIE and rshift_round(total, 12) == -32769 and toward_zero == -32768,
                      f"saturation_flag: occasion {number}, L^-1 {row}0 sums to {total}")

        if words is not active:
            beats += configuration_beats(words)
            active = words
        beats += occasion_beats(number, channel)
        flags.append([int(h in flagged) for h in range(Bank(tuple(words)).hypotheses)])

    check(kinds == {"L", "inverse", "negation", "tie"}, f"saturation_flag: kinds {kinds}")
    check(negations == {(row, part) for row in (1, 2, 3) for part in (0, 1)},
          f"saturation_flag: negations at {sorted(negations)} only")
    check(lanes == set(range(FLAG_LANES)), f"saturation_flag: flagged subbands on lanes {lanes} only")
    check([1, 0] in flags and [0, 1] in flags, "saturation_flag: no flagged hypothesis beside a clean one")
    check(any(flags[n][h] > flags[n + 1][h] for n in range(len(flags) - 1) for h in range(2)),
          "saturation_flag: no flag that clears in the next occasion")

    # Each hypothesis sends a rank-1 block of 5 beats and a rank-2 block of 9
    flat = [flag for row in flags for flag in row]
    for release, expected in (("1.0", [[0, 0]] * len(flat)), ("1.1", [[flag, flag] for flag in flat])):
        reports = PortModel(release=release).run(beats)
        headers = [[word >> 22 for word in report.words[1 + 14 * h:7 + 14 * h:5]]
                   for report in reports for h in range(len(report.results))]
        check(headers == expected, f"saturation_flag: release {release} block flags {headers}")
    return beats


# BIT 35 WINDOW AND RESERVED BEATS

WINDOW_OFFSETS = range(1, 7)     # beats after the beat that ends an occasion


def reserved(rng, count=1):
    # Random data, tlast and tuser[9:0], all of which must be ignored
    return [reserved_beat(rng.getrandbits(128), rng.getrandbits(10), rng.getrandbits(1)) for _ in range(count)]


def bad_packet(words):
    return configuration_beats(words, length=1)


def small_bank(rng):
    return random_bank(rng, 1, 1, 1, 0, sigma2=80000)


def occasion_source(rng, words):
    beams = beams_of(words)
    return lambda number: occasion_beats(number, path_channel(rng, beams, 3000))


def check_plan(name, reports, plan):
    found = [(report.occasion, header_flags(report)) for report in reports]
    check(found == plan, f"{name}: reports {[(number, hex(flags)) for number, flags in found]}")


def check_offsets(name, reports, distances):
    """distances holds (report, stimulus index, offset) for beats placed after a report's ending beat."""
    for n, index, offset in distances:
        check(index - reports[n].end_index == offset,
              f"{name}: beat {index} is {index - reports[n].end_index} beats after occasion "
              f"{reports[n].occasion}, not {offset}")


def report_beats(beats, events=()):
    return sum(len(report.words) for report in PortModel().run(beats, events))


@case
def bit35_window(rng):
    words = small_bank(rng)
    occasion = occasion_source(rng, words)
    beats = configuration_beats(words)

    # A packet that ends just ahead of the 512th beat belongs to that occasion
    body = occasion(1)
    beats += body[:-1] + bad_packet(words) + body[-1:]
    plan = [(1, CONFIG_ERROR)]

    # The packet's tlast at each offset after a clean occasion, with reserved beats in between,
    # which are never held. Release 2.0 reports offsets 1 to 3 with the earlier occasion.
    distances = []
    number = 2
    for offset in WINDOW_OFFSETS:
        beats += occasion(number) + reserved(rng, offset - 1) + bad_packet(words)
        distances.append((len(plan), len(beats) - 1, offset))
        beats += occasion(number + 1)
        plan += [(number, 0), (number + 1, CONFIG_ERROR | (RESERVED_SEEN if offset > 1 else 0))]
        number += 2

    reports = PortModel(release="2.1").run(beats)
    check_plan("bit35_window", reports, plan)
    check_offsets("bit35_window", reports, distances)
    return beats


@case
def reserved_beats(rng):
    words = small_bank(rng)
    occasion = occasion_source(rng, words)

    # since reset, before an occasion with no configuration
    beats = reserved(rng) + occasion(1)
    plan = [(1, HEADER_ONLY | NO_CONFIG | RESERVED_SEEN)]

    # a packet with no reserved beat between occasions
    beats += configuration_beats(words) + occasion(2)
    plan.append((2, 0))

    # before a header, among the beats, and just ahead of the 512th beat
    beats += reserved(rng, 2) + occasion(3)
    body = occasion(4)
    beats += body[:300] + reserved(rng) + body[300:]
    beats += occasion(5)
    body = occasion(6)
    beats += body[:-1] + reserved(rng) + body[-1:]
    plan += [(3, RESERVED_SEEN), (4, RESERVED_SEEN), (5, 0), (6, RESERVED_SEEN)]

    # At each offset after a clean occasion's 512th beat, behind the first beats of a complete
    # packet. Two beats fit the empty write buffer, so offsets 1 to 3 are also the cycles after
    # the 512th beat.
    distances = []
    number = 7
    for offset in WINDOW_OFFSETS:
        packet = configuration_beats(words)
        beats += occasion(number) + packet[:offset - 1]
        distances.append((len(plan), len(beats), offset))
        beats += reserved(rng) + packet[offset - 1:] + [header_beat(number + 1)]
        plan += [(number, 0), (number + 1, HEADER_ONLY | EARLY_HEADER | RESERVED_SEEN)]
        number += 2

    # in the skid buffer behind a header that waits for the report
    beats += occasion(19) + [header_beat(20)] + reserved(rng) + occasion(20)[1:]
    plan += [(19, 0), (20, RESERVED_SEEN)]

    # at each offset after an early header
    number = 21
    for offset in WINDOW_OFFSETS:
        packet = configuration_beats(words)
        first = occasion(number)
        second = occasion(number + 1)
        beats += first[:4] + second[:1] + packet[:offset - 1]
        distances.append((len(plan), len(beats), offset))
        beats += reserved(rng) + packet[offset - 1:] + second[1:5]
        plan += [(number, HEADER_ONLY | EARLY_HEADER), (number + 1, HEADER_ONLY | EARLY_HEADER | RESERVED_SEEN)]
        number += 2

    # order errors, with and without a reserved beat
    body = occasion(33)
    body[11], body[12] = body[12], body[11]
    beats += body[:100] + reserved(rng) + body[100:]
    body = occasion(34)
    body[21], body[22] = body[22], body[21]
    beats += body
    plan += [(33, HEADER_ONLY | ORDER_ERROR | RESERVED_SEEN), (34, HEADER_ONLY | ORDER_ERROR)]

    # A bad packet beside reserved beats, after a 512th beat and among an occasion's beats. The
    # packet ends past the window of release 2.0, so that only bit35_window fails there.
    beats += occasion(35) + reserved(rng, 3) + bad_packet(words)
    distances.append((len(plan), len(beats) - 1, 4))
    beats += reserved(rng) + occasion(36)
    body = occasion(37)
    beats += body[:400] + reserved(rng) + bad_packet(words) + reserved(rng) + body[400:] + occasion(38)
    plan += [(35, 0), (36, CONFIG_ERROR | RESERVED_SEEN), (37, CONFIG_ERROR | RESERVED_SEEN), (38, 0)]

    reports = PortModel(release="2.1").run(beats)
    check_plan("reserved_beats", reports, plan)
    check_offsets("reserved_beats", reports, distances)
    return beats


@case
def reserved_stall(rng):
    words = random_bank(rng, 2, 1, 1, 1, sigma2=80000)
    occasion = occasion_source(rng, words)
    beats = configuration_beats(words) + occasion(1)

    # The bench stalls the report after its second beat, and the reserved beats wait for that
    events = [Event(IDLE, 2, len(beats))]
    beats += reserved(rng, 4) + occasion(2) + occasion(3)

    reports = PortModel(release="2.1").run(beats, events)
    check_plan("reserved_stall", reports, [(1, 0), (2, RESERVED_SEEN), (3, 0)])
    check(len(reports[0].words) > 3, "reserved_stall: the stalled report has no block")
    return beats, events


@case
def reserved_idle(rng):
    words = small_bank(rng)
    occasion = occasion_source(rng, words)
    body = occasion(1)
    beats = configuration_beats(words) + body[:257] + reserved(rng) + body[257:]

    # The source stays idle until the report of [1] has left
    events = [Event(IDLE, report_beats(beats), len(beats))]
    beats += occasion(2)
    body = occasion(3)
    beats += body[:-1] + reserved(rng) + body[-1:]

    reports = PortModel(release="2.1").run(beats, events)
    check_plan("reserved_idle", reports, [(1, RESERVED_SEEN), (2, 0), (3, RESERVED_SEEN)])
    return beats, events


@case
def reserved_reset(rng):
    words = small_bank(rng)
    occasion = occasion_source(rng, words)

    # reset in an occasion with a reserved beat among its beats
    body = occasion(1)
    beats = configuration_beats(words) + body[:200] + reserved(rng) + body[200:300]
    events = [Event(RESET, 0, len(beats) - 1)]
    beats += configuration_beats(words) + occasion(2)
    sent = report_beats(beats, events)

    # Reset during processing, with the next header held and a reserved beat behind it. The
    # report of [3] never starts.
    beats += occasion(3) + [header_beat(4)] + reserved(rng)
    events.append(Event(RESET, sent, len(beats) - 1))
    beats += configuration_beats(words) + occasion(5)

    reports = PortModel(release="2.1").run(beats, events)
    check_plan("reserved_reset", reports, [(2, 0), (5, 0)])
    unreset = PortModel(release="2.1").run(beats, events[:1])
    check([(report.occasion, report.processed) for report in unreset[1:3]] == [(3, True), (4, False)],
          "reserved_reset: occasion 3 is not processed without the second reset")
    for n, event in enumerate(events):
        model = PortModel(release="2.1")
        model.run(beats[:event.index + 1], events[:n])
        check(model.reserved_seen, f"reserved_reset: no reserved beat is pending at the reset after {event.index}")
    return beats, events


# CONFIGURATION UP TO THE 512TH BEAT

def last_beat_waits(length):
    """Whether the last of length configuration beats, sent back to back into the empty write
    buffer, has to wait for room. The buffer holds two beats and writes one word a cycle while no
    occasion is processed, and beats past the 32nd are not written."""
    count = 0
    words = 0
    for beat in range(length):
        waited = False
        while True:
            room = count < 2
            pop = False
            if count:
                words = (words + 1) % 2
                pop = words == 0
            count += int(room and beat < PACKET_BEATS) - int(pop)
            if room:
                break
            waited = True
    return waited


@case
def config_to_end(rng):
    words = random_bank(rng, 2, 1, 2, 1, sigma2=80000)
    occasion = occasion_source(rng, words)

    # The last beat of each run waits for the write buffer, and the 512th beat is offered
    # behind it
    runs = ((configuration_beats(words)[:3], CONFIG_ERROR),
            (configuration_beats(words), 0),
            (configuration_beats(words, length=34)[:33], CONFIG_ERROR),
            (configuration_beats(words, length=33), CONFIG_ERROR))
    beats = configuration_beats(words)
    plain = configuration_beats(words)
    plan = []
    ends = []
    for number, (run, flags) in enumerate(runs, start=1):
        check(last_beat_waits(len(run)),
              f"config_to_end: the last of {len(run)} configuration beats ahead of [{number}] finds room")
        body = occasion(number)
        beats += body[:-1] + run
        ends.append(len(beats))
        beats += body[-1:]
        plain += body
        plan.append((number, flags))

    reports = PortModel().run(beats)
    check_plan("config_to_end", reports, plan)
    check([report.end_index for report in reports] == ends, "config_to_end: an occasion ends elsewhere")

    # The runs change the header flags alone
    for report, alone in zip(reports, PortModel().run(plain)):
        check(list(report.bank.words) == words, f"config_to_end: occasion {report.occasion} used another bank")
        check(report.words[0] & ~CONFIG_ERROR == alone.words[0] and report.words[1:] == alone.words[1:],
              f"config_to_end: the runs changed the report of {report.occasion}")
    return beats


# LOW AMPLITUDES

# Amplitude code 1 at an odd phase is the smallest element, E = (1448, 1448) up to sign. With
# these power sums every part of it expands to +-128, a single set bit, so an error in any other
# bit of that magnitude changes the coefficient.
LOW_MAGNITUDE = 128


def odd_phase_precoder(rng, beam_ports):
    amplitudes = [0] * 8
    phases = [0] * 8
    for bp in beam_ports:
        amplitudes[bp] = 1
        phases[bp] = rng.choice((1, 3, 5, 7))
    return precoder_word(amplitudes, phases)


def low_precoder(rng):
    # Amplitude codes 1 to 3, which random_precoder leaves out
    amplitudes = [rng.randint(0, 3) for _ in range(8)]
    amplitudes[rng.randrange(8)] = rng.randint(1, 3)
    return precoder_word(amplitudes, [rng.randint(0, 7) for _ in range(8)])


@case
def low_amplitudes(rng):
    low_rank1 = odd_phase_precoder(rng, range(8))
    low_rank2 = (odd_phase_precoder(rng, range(4)), odd_phase_precoder(rng, range(4, 8)))
    low_co_user = odd_phase_precoder(rng, range(8))
    rank1_codebook = [low_rank1] + [low_precoder(rng) for _ in range(7)]
    rank2_codebook = [low_rank2] + [(low_precoder(rng), low_precoder(rng)) for _ in range(7)]

    # Hypothesis 0 has a random co-user and the odd-phase candidates, hypothesis 1 the odd-phase
    # co-user and candidates of amplitude codes 1 to 3
    beams = sorted(rng.sample(range(64), 4))
    candidate_lists = [([0] * 8, [0] * 8), ([rng.randint(1, 7)] * 8, [rng.randint(1, 7)] * 8)]
    words = bank_image(2, 1, 1, 1, beams, 80000, [[random_precoder(rng)], [low_co_user]],
                       candidate_lists, rank1_codebook, rank2_codebook)
    beats = configuration_beats(words) + occasion_beats(1, path_channel(rng, beams, 3000))

    for word, layer in ((low_rank1, False), (low_co_user, False), *((w, True) for w in low_rank2)):
        amplitudes, _ = precoder_codes(word)
        parts = {abs(part) for a, coefficient in zip(amplitudes, expand(word, rank2_layer=layer)) if a
                 for part in coefficient}
        check(parts == {LOW_MAGNITUDE}, f"low_amplitudes: odd-phase coefficients of magnitudes {parts}")

    # The odd-phase candidates are the only ones of hypothesis 0, so their codes are reported,
    # and none is clamped
    report, = PortModel().run(beats)
    codes = [code for block in report.results[0].blocks for code in block.codes]
    check(0 < min(codes) and max(codes) < 511, f"low_amplitudes: codes from {min(codes)} to {max(codes)}")
    return beats


@case
def stall(rng):
    words = random_bank(rng, 4, 2, 2, 2, sigma2=80000)
    return configuration_beats(words) + occasion_beats(1, path_channel(rng, beams_of(words), 3000))


# FILES

def stimulus_line(beat):
    return f"{(beat.tlast << 140) | ((beat.tuser & 0xFFF) << 128) | beat.tdata:036x}"


def expected_line(word, last):
    return f"{(last << 64) | word:017x}"


def event_line(event):
    return f"{event.kind:01x}{event.count:07x}{event.index:08x}"


# Flags that each release adds to release 1.0's reports, in the header and in the other words
RELEASE_FLAGS = {"1.1": (0, 1 << 22), "2.1": (1 << 37, 1 << 22)}


def check_releases(name, reports):
    for release, (header_flag, word_flag) in RELEASE_FLAGS.items():
        check(len(reports[release]) == len(reports["1.0"]), f"{name}: release {release} sends other reports")
        for old, new in zip(reports["1.0"], reports[release]):
            flags = [header_flag] + [word_flag] * (len(old.words) - 1)
            check(len(new.words) == len(old.words)
                  and all(b in (a, a | flag) for a, b, flag in zip(old.words, new.words, flags)),
                  f"{name}: release {release} differs beyond its flags in the report of {old.occasion}")


def check_events(name, beats, events, reports):
    indices = [event.index for event in events]
    check(indices == sorted(indices) and all(0 <= index < len(beats) for index in indices),
          f"{name}: events out of order or range")
    for event in events:
        if event.kind == IDLE:
            ready = sum(len(r.words) for r in reports if r.end_index < event.index)
            check(event.count <= ready, f"{name}: the idle before beat {event.index} waits for {event.count} "
                  f"report beats, and only {ready} can have left")


def write_case(directory, beats, events=()):
    reports = {release: PortModel(release=release).run(beats, events) for release in RELEASES}
    check_releases(directory.name, reports)
    check_events(directory.name, beats, events, reports["1.0"])

    expected = {release: [] for release in RELEASES}
    for release in RELEASES:
        for report in reports[release]:
            expected[release] += [expected_line(word, last) for word, last in report.beats]

    info = [len(beats), len(expected["1.0"]), 0]
    processed = []
    last = -1
    for report in reports["1.0"]:
        last += len(report.words)
        if report.processed:
            bank = report.bank
            shape = (bank.hypotheses, bank.co_users, bank.rank1_count, bank.rank2_count)
            processed += [report.end_index, last]
            processed += [report_latency(*shape, lanes) for lanes in LANES_RANGE]
    info[2] = len(processed) // 6
    info += processed

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text("".join(stimulus_line(b) + "\n" for b in beats))
    for release, file in EXPECTED_FILES.items():
        (directory / file).write_text("".join(line + "\n" for line in expected[release]))
    (directory / "info.hex").write_text("".join(f"{value:08x}\n" for value in info))
    (directory / "ends.hex").write_text("".join(f"{report.end_index:08x}\n" for report in reports["1.0"]))
    if events:
        (directory / "events.hex").write_text("".join(event_line(event) + "\n" for event in events))


def seed_of(name):
    return sum((n + 1) * ord(ch) for n, ch in enumerate(name))


def generate(out, names):
    for name in names:
        stimulus = CASES[name](random.Random(seed_of(name)))
        beats, events = stimulus if isinstance(stimulus, tuple) else (stimulus, ())
        write_case(out / name, beats, events)


def compare(reference, names):
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), names)
        for name in names:
            for file in CASE_FILES:
                written = Path(scratch) / name / file
                committed = reference / name / file
                if written.exists() != committed.exists() or (
                        written.exists() and not filecmp.cmp(written, committed, shallow=False)):
                    stale.append(f"{name}/{file}")
    return stale


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("names", nargs="*", metavar="NAME", help=f"cases to write (default all): {', '.join(CASES)}")
    args = parser.parse_args()
    names = args.names or list(CASES)
    unknown = sorted(set(names) - set(CASES))
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")

    if args.check:
        stale = compare(args.out, names)
        for path in stale:
            print(f"stale: {path}")
        print(f"{len(names) - len({s.split('/')[0] for s in stale})} of {len(names)} cases up to date")
        return 1 if stale else 0

    generate(args.out, names)
    for name in names:
        print(f"{name}: {sum(1 for _ in open(args.out / name / 'stimulus.hex'))} stimulus beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
