import os

# One BLAS thread per process. The matrices are 4x4, and idle BLAS threads would still spin
# on every core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import math
import random
from dataclasses import replace
from functools import lru_cache
from multiprocessing import Pool

import numpy as np

from .descriptor import NOISE_WORD, Bank
from .engine import BUILT, beam_transform, evaluate, expand, subband_factors
from .make_cases import random_bank

BEAMS = (0, 4, 8, 12)
INR_POINTS_DB = (6, 12, 22, 27.5, 32)
SEED = 31
DRAWS = 8
CHANNEL_LEVEL = 3000


# FORMATS UNDER TEST

# Every widened row also takes a 64-bit lane accumulator, so that a wider operand never
# saturates it. The second row shows that the wider accumulator alone changes nothing.
WIDE = replace(BUILT, accumulator_bits=64)
Z_ONLY = replace(WIDE, scaled_fraction=8)
Z_AND_RANGE = replace(WIDE, scaled_fraction=8, factor_bits=24)
AND_FRACTION = replace(Z_AND_RANGE, factor_fraction=20, factor_bits=32)
AND_COVARIANCE = replace(AND_FRACTION, covariance_bits=24)

SINGLE_ROWS = (
    ("as built", BUILT),
    ("lane accumulator, 64 bits", WIDE),
    ("Rn, 24 bits", replace(WIDE, covariance_bits=24)),
    ("L and L^-1 fraction, Q20 in 24 bits", replace(WIDE, factor_fraction=20, factor_bits=24)),
    ("L and L^-1 range, Q12 in 24 bits", replace(WIDE, factor_bits=24)),
    ("pivot, 8 fraction bits", replace(WIDE, pivot_fraction=8)),
    ("reciprocal, 24 bits", replace(WIDE, reciprocal_bits=24)),
    ("z, 8 fraction bits in 24 bits", Z_ONLY),
)

# Each row adds one format to the row above
COMBINED_ROWS = (
    ("z, and L and L^-1 range", Z_AND_RANGE),
    ("+ L and L^-1 fraction", AND_FRACTION),
    ("+ Rn", AND_COVARIANCE),
    ("+ reciprocal", replace(AND_COVARIANCE, reciprocal_bits=24)),
)

ROWS = SINGLE_ROWS + COMBINED_ROWS


# FLOATING-POINT REFERENCE

def column(coefficients):
    return np.array([complex(*c) for c in coefficients]) / 512


def subband_matrix(beam_domain, sb):
    return np.array([[complex(*v) for v in row] for row in beam_domain[sb]])


def float_sinr(bank, channel):
    """SINR per code position from the same G and coefficients, without narrowing."""
    beam_domain = beam_transform(channel, bank.beams)
    sinr = {}
    for h in range(bank.hypotheses):
        co_users = [column(expand(bank.co_user(h, k))) for k in range(bank.co_users)]
        for sb in range(16):
            g = subband_matrix(beam_domain, sb)
            r = bank.sigma2 * np.eye(4, dtype=complex)
            for c in co_users:
                u = g @ c
                r += np.outer(u, u.conj())
            inverse = np.linalg.inv(r)
            for position in range(bank.rank1_count):
                own = g @ column(expand(bank.rank1_candidate(h, position)))
                sinr[(h, 1, position, sb)] = (own.conj() @ inverse @ own).real
            for position in range(bank.rank2_count):
                layers = bank.rank2_candidate(h, position)
                own = np.stack([g @ column(expand(w, rank2_layer=True)) for w in layers], 1)
                m = own.conj().T @ inverse @ own
                cross = abs(m[0, 1]) ** 2
                sinr[(h, 2, position, 2 * sb)] = m[0, 0].real - cross / (1 + m[1, 1].real)
                sinr[(h, 2, position, 2 * sb + 1)] = m[1, 1].real - cross / (1 + m[0, 0].real)
    return sinr


def co_user_power(bank, channel):
    """Co-user power per Rx antenna, summed over the co-users and averaged."""
    beam_domain = beam_transform(channel, bank.beams)
    total = 0.0
    for h in range(bank.hypotheses):
        co_users = [column(expand(bank.co_user(h, k))) for k in range(bank.co_users)]
        for sb in range(16):
            g = subband_matrix(beam_domain, sb)
            total += sum(np.sum(np.abs(g @ c) ** 2) for c in co_users)
    return total / (bank.hypotheses * 16 * 4)


# DRAWS AND ERRORS

def random_channel(rng, level):
    return [[[(round(rng.gauss(0, level)), round(rng.gauss(0, level))) for _ in range(32)]
             for _ in range(4)] for _ in range(16)]


@lru_cache(maxsize=None)
def draws(seed=SEED, count=DRAWS):
    """Two hypotheses of three co-users, four rank-1 and two rank-2 candidates, per draw."""
    rng = random.Random(seed)
    result = []
    for _ in range(count):
        words = random_bank(rng, 2, 3, 4, 2, sigma2=1, beams=list(BEAMS))
        channel = random_channel(rng, CHANNEL_LEVEL)
        result.append((tuple(words), channel, co_user_power(Bank(tuple(words)), channel)))
    return tuple(result)


def ideal_code(sinr):
    return min(max(round(80 * math.log10(sinr)) + 160, 0), 511) if sinr > 0 else 0


def banks(inr, seed=SEED):
    """Each draw with the noise power set for the given INR in dB."""
    for words, channel, power in draws(seed):
        scaled = list(words)
        scaled[NOISE_WORD] = round(power / 10 ** (inr / 10))
        yield Bank(tuple(scaled)), channel


def flagged_errors(inr, formats=BUILT, seed=SEED):
    """Absolute code errors against floating point, and the saturation flag of each code's hypothesis."""
    errors = []
    flags = []
    for bank, channel in banks(inr, seed):
        results = evaluate(bank, channel, formats)
        for (h, rank, position, index), sinr in float_sinr(bank, channel).items():
            errors.append(abs(results[h].candidate_codes[(rank, position)][index] - ideal_code(sinr)))
            flags.append(results[h].saturated)
    return np.array(errors), np.array(flags, dtype=bool)


def code_errors(inr, formats=BUILT, seed=SEED):
    return flagged_errors(inr, formats, seed)[0]


def factor_counts(inr, seed=SEED):
    """Built factors that saturate an L or L^-1 narrowing, with a floored pivot, and in all."""
    saturated = floored = total = 0
    for bank, channel in banks(inr, seed):
        beam_domain = beam_transform(channel, bank.beams)
        for h in range(bank.hypotheses):
            for fac in subband_factors(bank, beam_domain, h):
                saturated += fac.saturated
                floored += any(fac.floors)
                total += 1
    return saturated, floored, total


# LARGE ERRORS BY FLAG

LARGE_ERROR = 2


def large_error_counts(inr, seed=SEED):
    """Codes with an error above LARGE_ERROR in flagged and in unflagged hypotheses, and the
    unflagged ones whose error falls to LARGE_ERROR or less when only z is widened."""
    built, flagged = flagged_errors(inr, BUILT, seed)
    widened, _ = flagged_errors(inr, Z_ONLY, seed)
    large = built > LARGE_ERROR
    unflagged = large & ~flagged
    return int((large & flagged).sum()), int(unflagged.sum()), int((unflagged & (widened <= LARGE_ERROR)).sum())


def summary(errors):
    return int(errors.max()), float(np.sqrt(np.mean(errors ** 2))), len(errors)


def _row_point(task):
    row, inr, seed = task
    return summary(code_errors(inr, ROWS[row][1], seed))


def error_table(jobs=2, seed=SEED):
    """(label, [(largest, rms, codes) per INR point]) for every row."""
    tasks = [(row, inr, seed) for row in range(len(ROWS)) for inr in INR_POINTS_DB]
    if jobs > 1:
        with Pool(jobs) as pool:
            points = pool.map(_row_point, tasks)
    else:
        points = [_row_point(task) for task in tasks]
    width = len(INR_POINTS_DB)
    return [(ROWS[row][0], points[width * row:width * (row + 1)]) for row in range(len(ROWS))]


def large_error_table(jobs=2, seed=SEED):
    """(label, [count per INR point]) for flagged, unflagged, and unflagged from z."""
    tasks = [(inr, seed) for inr in INR_POINTS_DB]
    if jobs > 1:
        with Pool(jobs) as pool:
            points = pool.starmap(large_error_counts, tasks)
    else:
        points = [large_error_counts(*task) for task in tasks]
    labels = ("in a flagged hypothesis", "in an unflagged hypothesis", "of these, from z")
    return [(label, [point[n] for point in points]) for n, label in enumerate(labels)]


# OUTPUT

def cell(point):
    return f"{point[0]} ({point[1]:.2f})"


def text_table(table):
    lines = [f"{'formats widened':38s}" + "".join(f"{inr:>13g}" for inr in INR_POINTS_DB)]
    for label, points in table:
        lines.append(f"{label:38s}" + "".join(f"{cell(point):>13s}" for point in points))
    return "\n".join(lines)


def rst_table(table):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Formats widened"]
    lines += [f"     - {inr:g} dB" for inr in INR_POINTS_DB]
    for label, points in table:
        label = label.replace("L^-1", "L\\ :sup:`-1`")
        lines.append(f"   * - {label}")
        lines += [f"     - {cell(point)}" for point in points]
    return "\n".join(lines)


def text_counts(table):
    lines = [f"{f'codes with an error above {LARGE_ERROR}':38s}" + "".join(f"{inr:>13g}" for inr in INR_POINTS_DB)]
    for label, counts in table:
        lines.append(f"{label:38s}" + "".join(f"{count:13d}" for count in counts))
    return "\n".join(lines)


def rst_counts(table):
    lines = [".. list-table::", "   :header-rows: 1", "", f"   * - Codes with an error above {LARGE_ERROR}"]
    lines += [f"     - {inr:g} dB" for inr in INR_POINTS_DB]
    for label, counts in table:
        lines.append(f"   * - {label}")
        lines += [f"     - {count}" for count in counts]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy",
                                     description="Largest and RMS SINR code error against floating "
                                                 "point, with the solver's formats widened.")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    parser.add_argument("--seed", type=int, default=SEED, help="seed of the draws")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--large-errors", action="store_true",
                        help=f"print only the codes with an error above {LARGE_ERROR}, by the saturation flag")
    args = parser.parse_args()

    if args.large_errors:
        counts = large_error_table(args.jobs, args.seed)
        print(rst_counts(counts) if args.rst else text_counts(counts))
        return

    table = error_table(args.jobs, args.seed)
    if args.rst:
        print(rst_table(table))
        return

    print(f"largest (RMS) code error, {table[0][1][0][2]} codes per INR point (dB)")
    print(text_table(table))
    counts = [factor_counts(inr, args.seed) for inr in INR_POINTS_DB]
    print(f"\nbuilt factors of {counts[0][2]} per INR point")
    print(f"{'with the saturation flag':38s}" + "".join(f"{count[0]:13d}" for count in counts))
    print(f"{'with a floored pivot':38s}" + "".join(f"{count[1]:13d}" for count in counts))
    print()
    print(text_counts(large_error_table(args.jobs, args.seed)))


if __name__ == "__main__":
    main()
