import math


def round_half_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(0.5 - value)


# DFT WEIGHTS

QW = tuple(min(511, round_half_away(512 * math.cos(2 * math.pi * i / 64))) for i in range(17))


def dft_coefficient(n):
    quadrant, r = divmod(n % 64, 16)
    if quadrant == 0:
        return (QW[r], QW[16 - r])
    if quadrant == 1:
        return (-QW[16 - r], QW[r])
    if quadrant == 2:
        return (-QW[r], -QW[16 - r])
    return (QW[16 - r], -QW[r])


def dft_weight(port, beam_port, beams):
    if port // 16 != beam_port // 4:
        return (0, 0)
    beam = beams[beam_port % 4]
    return dft_coefficient(((port % 16) * beam) % 64)


# COEFFICIENT EXPANSION

PA = (0, 1, 2, 4, 8, 16, 32, 64)


def _element(amplitude_code, phase_code):
    amplitude = math.sqrt(PA[amplitude_code] / 64)
    angle = math.pi * phase_code / 4
    return (round_half_away(16384 * amplitude * math.cos(angle)),
            round_half_away(16384 * amplitude * math.sin(angle)))


E = tuple(tuple(_element(a, f) for f in range(8)) for a in range(8))

# Index 0 is a placeholder, because a precoder with no power expands to zeros.
N1 = (0,) + tuple(round_half_away(2048 * 8 / math.sqrt(s)) for s in range(1, 65))
N2 = (0,) + tuple(round_half_away(2048 * 8 / math.sqrt(2 * s)) for s in range(1, 65))


# SINR CODES

LOG = tuple(round_half_away(256 * 80 * math.log10(1 + (f + 0.5) / 64)) for f in range(64))
LOG2_STEP = round_half_away(256 * 80 * math.log10(2))
