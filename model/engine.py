from dataclasses import dataclass

from .arith import (ACCUMULATOR_BITS, ZERO, accumulate, bitlen, conj, narrow, narrow_complex,
                    narrow_saturates, recip, rshift_round)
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


# FORMATS

# The defaults are the built design. Other values serve accuracy experiments only.
@dataclass(frozen=True)
class Formats:
    covariance_bits: int = 16       # Rn, with W and the pivot in its units
    factor_fraction: int = 12       # L and L^-1
    factor_bits: int = 16
    pivot_fraction: int = 0
    reciprocal_bits: int = 16
    scaled_fraction: int = 0        # z
    accumulator_bits: int = ACCUMULATOR_BITS

    @property
    def reciprocal_shift(self):     # 1 / X ~ rm 2^-(p + reciprocal_shift)
        return self.reciprocal_bits - 2


BUILT = Formats()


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


def covariance(vectors, sigma2, formats=BUILT):
    full = {}
    for i, j in COVARIANCE_ORDER:
        preset = (sigma2, 0) if i == j else ZERO
        if vectors:
            operands = [(u[i], conj(u[j])) for u in vectors]
        else:
            operands = [(ZERO, ZERO)]
        full[(i, j)] = accumulate(preset, operands, formats.accumulator_bits)

    width = formats.covariance_bits
    largest = max(full[(j, j)][0] for j in range(RX))
    exponent = max(0, bitlen(largest) - (width - 1))

    normalized = {}
    for j in range(RX):
        normalized[(j, j)] = min(rshift_round(full[(j, j)][0], exponent), (1 << (width - 1)) - 1)
    for i, j in LINV_ORDER:
        normalized[(i, j)] = narrow_complex(full[(i, j)], exponent, width)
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
    saturations: frozenset  # ("L" or "Linv", i, j) of every narrowing that saturated

    @property
    def saturated(self):
        return bool(self.saturations)


def factor(cov, formats=BUILT):
    rn = cov.normalized
    fraction = formats.factor_fraction
    width = formats.factor_bits
    pivot_fraction = formats.pivot_fraction
    pivot_max = (1 << (formats.covariance_bits - 1 + pivot_fraction)) - 1
    lower_shift = formats.reciprocal_shift - fraction
    w = {}
    lower = {}
    pivots = [0] * RX
    floors = [0] * RX
    rm = [0] * RX
    p = [0] * RX
    saturations = set()

    for j in range(RX):
        total = rn[(j, j)] << fraction
        for k in range(j):
            product = w[(j, k)][0] * lower[(j, k)][0] + w[(j, k)][1] * lower[(j, k)][1]
            total -= product
        pivot = rshift_round(total, fraction - pivot_fraction)
        if pivot < 1:
            pivot = 1
            floors[j] = 1
        if pivot > pivot_max:
            pivot = pivot_max
        pivots[j] = pivot
        rm[j], p[j] = recip(pivot, formats.reciprocal_bits)
        p[j] -= pivot_fraction

        for i in range(j + 1, RX):
            total_i = rn[(i, j)][0] << fraction
            total_q = rn[(i, j)][1] << fraction
            for k in range(j):
                a = w[(i, k)]
                b = conj(lower[(j, k)])
                total_i -= a[0] * b[0] - a[1] * b[1]
                total_q -= a[0] * b[1] + a[1] * b[0]
            w[(i, j)] = (narrow(total_i, fraction, formats.covariance_bits + 2),
                         narrow(total_q, fraction, formats.covariance_bits + 2))
            products = (w[(i, j)][0] * rm[j], w[(i, j)][1] * rm[j])
            lower[(i, j)] = tuple(narrow(part, p[j] + lower_shift, width) for part in products)
            if any(narrow_saturates(part, p[j] + lower_shift, width) for part in products):
                saturations.add(("L", i, j))

    linv = {}
    for i, j in LINV_ORDER:
        total_i = -(lower[(i, j)][0] << fraction)
        total_q = -(lower[(i, j)][1] << fraction)
        for k in range(j + 1, i):
            a = lower[(i, k)]
            b = linv[(k, j)]
            total_i -= a[0] * b[0] - a[1] * b[1]
            total_q -= a[0] * b[1] + a[1] * b[0]
        linv[(i, j)] = (narrow(total_i, fraction, width), narrow(total_q, fraction, width))

        # A subdiagonal L of exactly -2^15 saturates here as well, because its negation does not fit
        if narrow_saturates(total_i, fraction, width) or narrow_saturates(total_q, fraction, width):
            saturations.add(("Linv", i, j))

    return Factor(linv, tuple(rm), tuple(p), cov.exponent, tuple(floors), tuple(pivots), lower,
                  frozenset(saturations))


# PHASE D

def whiten(h, linv, formats=BUILT):
    fraction = formats.factor_fraction
    y = [h[0]]
    for i in range(1, RX):
        preset = (h[i][0] << fraction, h[i][1] << fraction)
        total = accumulate(preset, ((linv[(i, k)], h[k]) for k in range(i)), formats.accumulator_bits)
        y.append(narrow_complex(total, fraction, 16))
    return y


def scale_pivots(y, fac, formats=BUILT):
    shift = 1 + formats.reciprocal_shift - formats.scaled_fraction - min(fac.p)
    width = 16 + formats.scaled_fraction
    return [narrow_complex(accumulate(ZERO, [(y[i], (fac.rm[i], 0))], formats.accumulator_bits),
                           shift + fac.p[i], width)
            for i in range(RX)]


def gram_entry(ya, zb, fac, formats=BUILT):
    total = accumulate(ZERO, ((conj(ya[i]), zb[i]) for i in range(RX)), formats.accumulator_bits)
    return narrow_complex(total, fac.exponent + min(fac.p) - 17 + formats.scaled_fraction, 32)


def item_gram(g_subband, fac, first, second, cross, formats=BUILT):
    """first and second are expanded columns; returns M00, M11 and M01 (None unless cross)."""
    columns = [project(g_subband, first), project(g_subband, second)]
    whitened = [whiten(h, fac.linv, formats) for h in columns]
    scaled = [scale_pivots(y, fac, formats) for y in whitened]
    m00 = gram_entry(whitened[0], scaled[0], fac, formats)
    m11 = gram_entry(whitened[1], scaled[1], fac, formats)
    m01 = gram_entry(whitened[0], scaled[1], fac, formats) if cross else None
    return m00, m11, m01


# SINR AND CODES

def interference(m01, diagonal, formats=BUILT):
    k = max(0, bitlen(max(abs(m01[0]), abs(m01[1]))) - 15)
    a = narrow(m01[0], k, 16)
    b = narrow(m01[1], k, 16)
    power = a * a + b * b
    denominator = min(diagonal + 65536, (1 << 31) - 1)
    rm, p = recip(denominator, formats.reciprocal_bits)
    shift = p + formats.reciprocal_shift - 2 * k
    return min(rshift_round(power * rm, shift), (1 << 32) - 1)


def rank2_sinr(m00, m11, m01, formats=BUILT):
    return (m00[0] - interference(m01, m11[0], formats), m11[0] - interference(m01, m00[0], formats))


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
    saturated: bool         # an L or L^-1 narrowing of a subband saturated
    blocks: tuple
    candidate_codes: dict   # (rank, position) -> codes, for inspection


def best_block(rank, candidates):
    best = None
    for position, codes in enumerate(candidates):
        metric = sum(codes)
        if best is None or metric > best.metric:
            best = Block(rank, position, metric, tuple(codes))
    return best


def subband_factors(bank, beam_domain, hypothesis, formats=BUILT):
    couser_coefficients = [expand(bank.co_user(hypothesis, k)) for k in range(bank.co_users)]
    factors = []
    for sb in range(SUBBANDS):
        vectors = [project(beam_domain[sb], c) for c in couser_coefficients]
        factors.append(factor(covariance(vectors, bank.sigma2, formats), formats))
    return factors


def evaluate_hypothesis(bank, beam_domain, hypothesis, formats=BUILT):
    factors = subband_factors(bank, beam_domain, hypothesis, formats)
    n1 = bank.rank1_count
    n2 = bank.rank2_count
    codes = {}

    rank1 = [[0] * SUBBANDS for _ in range(n1)]
    for pair in range((n1 + 1) // 2):
        first = expand(bank.rank1_candidate(hypothesis, 2 * pair))
        has_second = 2 * pair + 1 < n1
        second = expand(bank.rank1_candidate(hypothesis, 2 * pair + 1)) if has_second else [ZERO] * BEAM_PORTS
        for sb in range(SUBBANDS):
            m00, m11, _ = item_gram(beam_domain[sb], factors[sb], first, second, cross=False, formats=formats)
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
            m00, m11, m01 = item_gram(beam_domain[sb], factors[sb], first, second,
                                      cross=True, formats=formats)
            sinr0, sinr1 = rank2_sinr(m00, m11, m01, formats)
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
    saturated = any(f.saturated for f in factors)
    return HypothesisResult(hypothesis, floored, saturated, tuple(blocks), codes)


def evaluate(bank, channel, formats=BUILT):
    beam_domain = beam_transform(channel, bank.beams)
    return [evaluate_hypothesis(bank, beam_domain, h, formats) for h in range(bank.hypotheses)]
