from dataclasses import dataclass

from .arith import (ZERO, accumulate, bitlen, conj, narrow, narrow_complex, recip,
                    rshift_round, sat)
from .tables import E, LOG, LOG2_STEP, N1, N2, PA, dft_weight
from .descriptor import precoder_codes

SUBBANDS = 16
RX = 4
PORTS = 32
BEAM_PORTS = 8
HALF_BAND_SUBBANDS = 8

COVARIANCE_ORDER = ((0, 0), (1, 1), (2, 2), (3, 3), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))
LINV_ORDER = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))
CODE_MAX = 511


# COEFFICIENT EXPANSION

def expansion_scale(word):
    amplitudes, _ = precoder_codes(word)
    total = sum(PA[a] for a in amplitudes)
    if total == 0:
        return 0, 0
    shift = 0
    while rshift_round(total, 2 * shift) > 64:
        shift += 1
    return rshift_round(total, 2 * shift), shift


def expand(word, rank2_layer=False):
    amplitudes, phases = precoder_codes(word)
    s, t = expansion_scale(word)
    if s == 0:
        return [ZERO] * BEAM_PORTS
    scale = (N2 if rank2_layer else N1)[s]
    coefficients = []
    for a, f in zip(amplitudes, phases):
        element = E[a][f]
        coefficients.append((narrow(element[0] * scale, 16 + t, 10),
                             narrow(element[1] * scale, 16 + t, 10)))
    return coefficients


# PHASE A

def beam_transform(channel, beams):
    """channel[sb][rx][port] gives G[sb][rx][bp]."""
    weights = [[dft_weight(p, bp, beams) for p in range(PORTS)] for bp in range(BEAM_PORTS)]
    beam_domain = []
    for sb in range(SUBBANDS):
        rows = []
        for rx in range(RX):
            samples = channel[sb][rx]
            row = []
            for bp in range(BEAM_PORTS):
                ports = range(16 * (bp // 4), 16 * (bp // 4) + 16)
                total = accumulate(ZERO, ((samples[p], weights[bp][p]) for p in ports))
                row.append(narrow_complex(total, 13, 16))
            rows.append(row)
        beam_domain.append(rows)
    return beam_domain


# PHASE B

def project(g_subband, coefficients):
    return [narrow_complex(accumulate(ZERO, zip(g_subband[rx], coefficients)), 9, 16) for rx in range(RX)]


@dataclass(frozen=True)
class Covariance:
    full: dict          # (i, j) with i >= j, accumulator values
    exponent: int
    normalized: dict    # diagonal as integers, lower triangle as complex


def covariance(vectors, sigma2):
    full = {}
    for i, j in COVARIANCE_ORDER:
        preset = (sigma2, 0) if i == j else ZERO
        if vectors:
            operands = [(u[i], conj(u[j])) for u in vectors]
        else:
            operands = [(ZERO, ZERO)]
        full[(i, j)] = accumulate(preset, operands)

    largest = max(full[(j, j)][0] for j in range(RX))
    exponent = max(0, bitlen(largest) - 15)

    normalized = {}
    for j in range(RX):
        normalized[(j, j)] = min(rshift_round(full[(j, j)][0], exponent), 32767)
    for i, j in LINV_ORDER:
        normalized[(i, j)] = narrow_complex(full[(i, j)], exponent, 16)
    return Covariance(full, exponent, normalized)


# PHASE C

@dataclass(frozen=True)
class Factor:
    linv: dict          # (i, j) with i > j, Q12 complex
    rm: tuple
    p: tuple
    exponent: int
    floors: tuple
    pivots: tuple
    lower: dict         # L in Q12, kept for inspection


def factor(cov):
    rn = cov.normalized
    w = {}
    lower = {}
    pivots = [0] * RX
    floors = [0] * RX
    rm = [0] * RX
    p = [0] * RX

    for j in range(RX):
        total = rn[(j, j)] << 12
        for k in range(j):
            product = w[(j, k)][0] * lower[(j, k)][0] + w[(j, k)][1] * lower[(j, k)][1]
            total -= product
        pivot = rshift_round(total, 12)
        if pivot < 1:
            pivot = 1
            floors[j] = 1
        if pivot > 32767:
            pivot = 32767
        pivots[j] = pivot
        rm[j], p[j] = recip(pivot)

        for i in range(j + 1, RX):
            total_i = rn[(i, j)][0] << 12
            total_q = rn[(i, j)][1] << 12
            for k in range(j):
                a = w[(i, k)]
                b = conj(lower[(j, k)])
                total_i -= a[0] * b[0] - a[1] * b[1]
                total_q -= a[0] * b[1] + a[1] * b[0]
            w[(i, j)] = (sat(rshift_round(total_i, 12), 18), sat(rshift_round(total_q, 12), 18))
            lower[(i, j)] = (narrow(w[(i, j)][0] * rm[j], p[j] + 2, 16),
                             narrow(w[(i, j)][1] * rm[j], p[j] + 2, 16))

    linv = {}
    for i, j in LINV_ORDER:
        total_i = -(lower[(i, j)][0] << 12)
        total_q = -(lower[(i, j)][1] << 12)
        for k in range(j + 1, i):
            a = lower[(i, k)]
            b = linv[(k, j)]
            total_i -= a[0] * b[0] - a[1] * b[1]
            total_q -= a[0] * b[1] + a[1] * b[0]
        linv[(i, j)] = (narrow(total_i, 12, 16), narrow(total_q, 12, 16))

    return Factor(linv, tuple(rm), tuple(p), cov.exponent, tuple(floors), tuple(pivots), lower)


# PHASE D

def whiten(h, linv):
    y = [h[0]]
    for i in range(1, RX):
        preset = (h[i][0] << 12, h[i][1] << 12)
        total = accumulate(preset, ((linv[(i, k)], h[k]) for k in range(i)))
        y.append(narrow_complex(total, 12, 16))
    return y


def scale_pivots(y, fac):
    pmin = min(fac.p)
    return [narrow_complex(accumulate(ZERO, [(y[i], (fac.rm[i], 0))]), 15 + fac.p[i] - pmin, 16)
            for i in range(RX)]


def gram_entry(ya, zb, fac):
    total = accumulate(ZERO, ((conj(ya[i]), zb[i]) for i in range(RX)))
    return narrow_complex(total, fac.exponent + min(fac.p) - 17, 32)


def item_gram(g_subband, fac, first, second, cross):
    """first and second are expanded columns; returns M00, M11 and M01 (None unless cross)."""
    columns = [project(g_subband, first), project(g_subband, second)]
    whitened = [whiten(h, fac.linv) for h in columns]
    scaled = [scale_pivots(y, fac) for y in whitened]
    m00 = gram_entry(whitened[0], scaled[0], fac)
    m11 = gram_entry(whitened[1], scaled[1], fac)
    m01 = gram_entry(whitened[0], scaled[1], fac) if cross else None
    return m00, m11, m01


# SINR AND CODES

def interference(m01, diagonal):
    k = max(0, bitlen(max(abs(m01[0]), abs(m01[1]))) - 15)
    a = narrow(m01[0], k, 16)
    b = narrow(m01[1], k, 16)
    power = a * a + b * b
    denominator = min(diagonal + 65536, (1 << 31) - 1)
    rm, p = recip(denominator)
    return min(rshift_round(power * rm, p + 14 - 2 * k), (1 << 32) - 1)


def rank2_sinr(m00, m11, m01):
    return (m00[0] - interference(m01, m11[0]), m11[0] - interference(m01, m00[0]))


def sinr_code(sinr):
    if sinr <= 0:
        return 0
    b = bitlen(sinr)
    fraction = ((sinr << 7) >> b) & 63
    v = (b - 17) * LOG2_STEP + LOG[fraction]
    return min(max(rshift_round(v, 8) + 160, 0), CODE_MAX)


# SEARCH

@dataclass(frozen=True)
class Block:
    rank: int
    position: int
    metric: int
    codes: tuple        # rank 1: per subband; rank 2: per subband, layer 0 then layer 1


@dataclass(frozen=True)
class HypothesisResult:
    hypothesis: int
    floored: bool
    blocks: tuple
    candidate_codes: dict   # (rank, position) -> codes, for inspection


def best_block(rank, candidates):
    best = None
    for position, codes in enumerate(candidates):
        metric = sum(codes)
        if best is None or metric > best.metric:
            best = Block(rank, position, metric, tuple(codes))
    return best


def subband_factors(bank, beam_domain, hypothesis):
    couser_coefficients = [expand(bank.co_user(hypothesis, k)) for k in range(bank.co_users)]
    factors = []
    for sb in range(SUBBANDS):
        vectors = [project(beam_domain[sb], c) for c in couser_coefficients]
        factors.append(factor(covariance(vectors, bank.sigma2)))
    return factors


def evaluate_hypothesis(bank, beam_domain, hypothesis):
    factors = subband_factors(bank, beam_domain, hypothesis)
    n1 = bank.rank1_count
    n2 = bank.rank2_count
    codes = {}

    rank1 = [[0] * SUBBANDS for _ in range(n1)]
    for pair in range((n1 + 1) // 2):
        first = expand(bank.rank1_candidate(hypothesis, 2 * pair))
        has_second = 2 * pair + 1 < n1
        second = expand(bank.rank1_candidate(hypothesis, 2 * pair + 1)) if has_second else [ZERO] * BEAM_PORTS
        for sb in range(SUBBANDS):
            m00, m11, _ = item_gram(beam_domain[sb], factors[sb], first, second, cross=False)
            rank1[2 * pair][sb] = sinr_code(m00[0])
            if has_second:
                rank1[2 * pair + 1][sb] = sinr_code(m11[0])

    rank2 = []
    for position in range(n2):
        layer0, layer1 = bank.rank2_candidate(hypothesis, position)
        first = expand(layer0, rank2_layer=True)
        second = expand(layer1, rank2_layer=True)
        candidate = []
        for sb in range(SUBBANDS):
            m00, m11, m01 = item_gram(beam_domain[sb], factors[sb], first, second, cross=True)
            sinr0, sinr1 = rank2_sinr(m00, m11, m01)
            candidate.extend((sinr_code(sinr0), sinr_code(sinr1)))
        rank2.append(candidate)

    for position, row in enumerate(rank1):
        codes[(1, position)] = tuple(row)
    for position, row in enumerate(rank2):
        codes[(2, position)] = tuple(row)

    blocks = []
    if n1:
        blocks.append(best_block(1, rank1))
    if n2:
        blocks.append(best_block(2, rank2))
    floored = any(any(f.floors) for f in factors)
    return HypothesisResult(hypothesis, floored, tuple(blocks), codes)


def evaluate(bank, channel):
    beam_domain = beam_transform(channel, bank.beams)
    return [evaluate_hypothesis(bank, beam_domain, h) for h in range(bank.hypotheses)]
