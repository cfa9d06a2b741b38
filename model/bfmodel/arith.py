import numpy as np

RING_LIMIT = 524287
OUT_LIMIT = 127
MANTISSA_BITS = 7


def round_half_away(v, s):
    if s == 0:
        return v
    if isinstance(v, np.ndarray):
        v = v.astype(np.int64, copy=False)
        return (v + (1 << (s - 1)) - (v < 0)) >> s
    v = int(v)
    return (v + (1 << (s - 1)) - (1 if v < 0 else 0)) >> s


def sat(v, limit):
    if isinstance(v, np.ndarray):
        return np.clip(v, -limit, limit)
    return max(-limit, min(limit, int(v)))


def ring_add(up_i, up_q, loc_i, loc_q):
    raw_i = np.asarray(up_i, np.int64) + np.asarray(loc_i, np.int64)
    raw_q = np.asarray(up_q, np.int64) + np.asarray(loc_q, np.int64)
    over = (np.abs(raw_i) > RING_LIMIT) | (np.abs(raw_q) > RING_LIMIT)
    return sat(raw_i, RING_LIMIT), sat(raw_q, RING_LIMIT), int(over.sum())


def requantize(s_i, s_q, shift, exponent=0):
    s_i = np.asarray(s_i, np.int64)
    s_q = np.asarray(s_q, np.int64)
    dropped = shift + np.broadcast_to(np.asarray(exponent, np.int64), s_i.shape)
    rounded_i = np.zeros_like(s_i)
    rounded_q = np.zeros_like(s_q)
    for bits in np.unique(dropped):
        lane = dropped == bits
        rounded_i[lane] = round_half_away(s_i[lane], int(bits))
        rounded_q[lane] = round_half_away(s_q[lane], int(bits))
    clipped = (np.abs(rounded_i) > OUT_LIMIT) | (np.abs(rounded_q) > OUT_LIMIT)
    return sat(rounded_i, OUT_LIMIT), sat(rounded_q, OUT_LIMIT), int(clipped.sum())


# The product of a sum and its mantissa is exact in 28 bits, so a total shift of 28 or more gives 0.
def requantize_fine(s_i, s_q, shift, exponent, mantissa):
    """Sums on a scale of 2^(e + 7) / U, undone by one multiply and one rounding."""
    s_i = np.asarray(s_i, np.int64)
    mantissa = np.broadcast_to(np.asarray(mantissa, np.int64), s_i.shape)
    product_i = s_i * mantissa
    product_q = np.asarray(s_q, np.int64) * mantissa
    return requantize(product_i, product_q, shift + MANTISSA_BITS, exponent)


def to_signed(v, bits):
    v = v & ((1 << bits) - 1)
    return v - ((v >> (bits - 1)) << bits)


def make_tag(epoch, second):
    return ((epoch & 0xF) << 2) | (second & 3)
