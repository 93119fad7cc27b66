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
from .descriptor import Bank, bank_image, precoder_word
from .engine import PORTS, RX, SUBBANDS, beam_transform, expand, item_gram, subband_factors
from .schedule import LANES_RANGE, report_latency
from .stream import (CONFIG_ERROR, EARLY_HEADER, HEADER_ONLY, NO_CONFIG, ORDER_ERROR, Beat,
                     PortModel, channel_beat, configuration_beats, header_beat)
from .tables import dft_weight

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"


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
    return report.words[0] & (0x1F << 32)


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


@case
def stall(rng):
    words = random_bank(rng, 4, 2, 2, 2, sigma2=80000)
    return configuration_beats(words) + occasion_beats(1, path_channel(rng, beams_of(words), 3000))


# FILES

def stimulus_line(beat):
    return f"{(beat.tlast << 140) | ((beat.tuser & 0xFFF) << 128) | beat.tdata:036x}"


def expected_line(word, last):
    return f"{(last << 64) | word:017x}"


def write_case(directory, beats):
    reports = PortModel().run(beats)
    expected = []
    info = [len(beats), 0, 0]
    processed = []
    for report in reports:
        for word, last in report.beats:
            expected.append(expected_line(word, last))
        if report.processed:
            bank = report.bank
            shape = (bank.hypotheses, bank.co_users, bank.rank1_count, bank.rank2_count)
            processed += [report.end_index, len(expected) - 1]
            processed += [report_latency(*shape, lanes) for lanes in LANES_RANGE]
    info[1] = len(expected)
    info[2] = len(processed) // 6
    info += processed

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text("".join(stimulus_line(b) + "\n" for b in beats))
    (directory / "expected.hex").write_text("".join(line + "\n" for line in expected))
    (directory / "info.hex").write_text("".join(f"{value:08x}\n" for value in info))


def seed_of(name):
    return sum((n + 1) * ord(ch) for n, ch in enumerate(name))


def generate(out, names):
    for name in names:
        write_case(out / name, CASES[name](random.Random(seed_of(name))))


def compare(reference, names):
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), names)
        for name in names:
            for file in ("stimulus.hex", "expected.hex", "info.hex"):
                committed = reference / name / file
                if not committed.exists() or not filecmp.cmp(Path(scratch) / name / file, committed, shallow=False):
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
