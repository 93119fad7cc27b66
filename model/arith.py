ACCUMULATOR_BITS = 36


# ROUNDING AND SATURATION

def bitlen(value):
    if value < 0:
        raise ValueError(f"bitlen of a negative number: {value}")
    return value.bit_length()


def rshift_round(value, shift):
    if shift <= 0:
        return value << -shift
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def narrow(value, shift, width):
    return sat(rshift_round(value, shift), width)


def narrow_saturates(value, shift, width):
    rounded = rshift_round(value, shift)
    return sat(rounded, width) != rounded


def narrow_complex(value, shift, width):
    return (narrow(value[0], shift, width), narrow(value[1], shift, width))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# COMPLEX ARITHMETIC

ZERO = (0, 0)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def accumulate(preset, operands, width=ACCUMULATOR_BITS):
    total_i, total_q = preset
    for a, b in operands:
        product_i = a[0] * b[0] - a[1] * b[1]
        product_q = a[0] * b[1] + a[1] * b[0]
        total_i = sat(total_i + product_i, width)
        total_q = sat(total_q + product_q, width)
    return (total_i, total_q)


# RECIPROCAL

def _round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


SEED = tuple(_round_ratio(1 << 30, 32768 + 256 * i + 128) for i in range(128))


def recip(value, bits=16):
    if value < 1:
        raise ValueError(f"recip of {value}")
    exponent = bitlen(value)

    # Wider than built: the exact rounded reciprocal, for accuracy experiments only
    if bits > 16:
        mantissa = _round_ratio(1 << (exponent + bits - 2), value)
        return min(mantissa, (1 << (bits - 1)) - 1), exponent

    x = rshift_round(value, exponent - 16)
    if x == 65536:
        x = 32768
        exponent += 1
    seed = SEED[(x >> 8) & 127]
    t = (1 << 31) - x * seed
    refined = rshift_round(seed * rshift_round(t, 14), 16)
    return min(refined, 32767), exponent
