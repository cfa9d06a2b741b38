import numpy as np

from .arith import MANTISSA_BITS, round_half_away

LOCAL_SHIFT = 13


def lane_products(x_i, x_q, w_i, w_q, link_valid):
    x_i = np.asarray(x_i, np.int64)
    x_q = np.asarray(x_q, np.int64)
    w_i = np.asarray(w_i, np.int64)
    w_q = np.asarray(w_q, np.int64)
    keep = np.repeat(np.asarray(link_valid, bool), 6)[:, None]
    return (x_i * w_i - x_q * w_q) * keep, (x_i * w_q + x_q * w_i) * keep


def local_partial(x_i, x_q, w_i, w_q, link_valid):
    product_i, product_q = lane_products(x_i, x_q, w_i, w_q, link_valid)

    # path 2a + pol, summed over the six antennas of each polarization
    exact_i = product_i.reshape(6, 2, -1).sum(axis=0).T.ravel()
    exact_q = product_q.reshape(6, 2, -1).sum(axis=0).T.ravel()
    return round_half_away(exact_i, LOCAL_SHIFT), round_half_away(exact_q, LOCAL_SHIFT)


# PARTIAL-SUM GRID

GRID_LIMIT = 3
WEIGHT_POWER_LIMIT = 1 << 30
WORD_LIMIT = 32767


def grid_exponent(weight_i, weight_q):
    """Largest exponent of each slot (last axis) at which every weight of the slot, scaled by 2^e, stays legal."""
    weight_i = np.asarray(weight_i, np.int64)
    weight_q = np.asarray(weight_q, np.int64)
    power = (weight_i ** 2 + weight_q ** 2).reshape(-1, weight_i.shape[-1]).max(axis=0)
    component = np.maximum(np.abs(weight_i), np.abs(weight_q)).reshape(-1, weight_i.shape[-1]).max(axis=0)
    exponent = np.zeros(power.shape, np.int64)
    # A scaled component of 32768 passes the power check but reads back as -1.0.
    for e in range(1, GRID_LIMIT + 1):
        exponent[((power << (2 * e)) <= WEIGHT_POWER_LIMIT) & ((component << e) <= WORD_LIMIT)] = e
    return exponent


def to_grid(weight_i, weight_q, exponent):
    exponent = np.asarray(exponent, np.int64)
    scaled_i = np.asarray(weight_i, np.int64) << exponent
    scaled_q = np.asarray(weight_q, np.int64) << exponent
    if max(np.abs(scaled_i).max(), np.abs(scaled_q).max()) > WORD_LIMIT:
        raise ValueError("a weight scaled onto its grid leaves the 16-bit word")
    return scaled_i, scaled_q


# FINE SCALE
# The scale g = 2^(e + 7) / U takes exponents 0 to 15 and mantissas U of 128 to 255. Code
# index 128 e + 255 - U orders the codes by g, and index 127 is g = 1.

SCALE_LIMIT = 15
MANTISSA_LOW = 1 << MANTISSA_BITS
MANTISSA_HIGH = 2 * MANTISSA_LOW - 1
UNIT_CODE = MANTISSA_LOW - 1
TOP_CODE = (SCALE_LIMIT + 1) * MANTISSA_LOW - 1


def scale_factor(exponent, mantissa):
    return 2.0 ** (np.asarray(exponent) + MANTISSA_BITS) / np.asarray(mantissa)


def code_scale(code):
    code = np.asarray(code, np.int64)
    return code >> MANTISSA_BITS, MANTISSA_HIGH - (code & (MANTISSA_LOW - 1))


def scale_words(weight_i, weight_q, exponent, mantissa):
    """Weight words times 2^(e + 7) / U, rounded half away from zero."""
    exponent = np.asarray(exponent, np.int64)
    mantissa = np.asarray(mantissa, np.int64)

    def scaled(word):
        numerator = np.abs(np.asarray(word, np.int64)) << (exponent + MANTISSA_BITS)
        return np.sign(word) * ((2 * numerator + mantissa) // (2 * mantissa))
    return scaled(weight_i), scaled(weight_q)


def legal_words(weight_i, weight_q):
    weight_i = np.asarray(weight_i, np.int64)
    weight_q = np.asarray(weight_q, np.int64)
    return ((weight_i ** 2 + weight_q ** 2 <= WEIGHT_POWER_LIMIT)
            & (np.abs(weight_i) <= WORD_LIMIT) & (np.abs(weight_q) <= WORD_LIMIT))


def fine_scale(weight_i, weight_q):
    """Largest scale of each slot (last axis) at which every weight word of the slot stays legal, never below 1."""
    slots = np.shape(weight_i)[-1]
    weight_i = np.asarray(weight_i, np.int64).reshape(-1, slots)
    weight_q = np.asarray(weight_q, np.int64).reshape(-1, slots)

    # Legality only falls as g grows, so a bisection over the code index finds the largest legal code.
    low = np.full(slots, UNIT_CODE, np.int64)
    high = np.full(slots, TOP_CODE, np.int64)
    while (low < high).any():
        searching = low < high
        middle = (low + high + 1) // 2
        legal = legal_words(*scale_words(weight_i, weight_q, *code_scale(middle))).all(axis=0)
        low = np.where(searching & legal, middle, low)
        high = np.where(searching & ~legal, middle - 1, high)
    return code_scale(low)


def scale_code(largest):
    """Largest scale with g x largest <= 1, for a host that scales its own weights before quantizing them."""
    largest = np.asarray(largest, float)
    exponent = np.zeros(largest.shape, np.int64)
    mantissa = np.full(largest.shape, MANTISSA_LOW, np.int64)
    for e in range(SCALE_LIMIT + 1):
        needed = np.maximum(np.ceil(largest * 2.0 ** (e + MANTISSA_BITS)), MANTISSA_LOW)
        fits = needed <= MANTISSA_HIGH
        exponent = np.where(fits, e, exponent)
        mantissa = np.where(fits, needed, mantissa).astype(np.int64)
    return exponent, mantissa


def to_fine_scale(weight_i, weight_q, exponent, mantissa):
    scaled_i, scaled_q = scale_words(weight_i, weight_q, exponent, mantissa)
    if not legal_words(scaled_i, scaled_q).all():
        raise ValueError("a weight word scaled by its slot's fine scale is not legal")
    return scaled_i, scaled_q


# CODES PER POLARIZATION
# Codes of a bank are kept as 192 x 2 arrays (slot, polarization), which ravel into sum order 2 b + p.

def bank_codes(value):
    """Codes of a bank from one value, one value per slot or one per slot and polarization."""
    value = np.asarray(value, np.int64)
    if value.shape == (192,):
        value = value[:, None]
    return np.broadcast_to(value, (192, 2)).copy()


def path_codes(code):
    """A code per slot and polarization spread onto the 12 paths of a board (path 2a + pol)."""
    return np.tile(np.asarray(code, np.int64).T, (6, 1))


def polarization_scale(weight_i, weight_q):
    """Largest legal scale of each slot and polarization over the station's words (..., 12 paths, 192 slots)."""
    weight_i = np.asarray(weight_i, np.int64)
    weight_q = np.asarray(weight_q, np.int64)
    codes = [fine_scale(weight_i[..., pol::2, :], weight_q[..., pol::2, :]) for pol in (0, 1)]
    exponent = np.stack([codes[0][0], codes[1][0]], axis=1)
    mantissa = np.stack([codes[0][1], codes[1][1]], axis=1)
    return exponent, mantissa


def to_polarization_scale(weight_i, weight_q, exponent, mantissa):
    """Words of one board (12 x 192) scaled by the code of each path's slot and polarization."""
    return to_fine_scale(weight_i, weight_q, path_codes(exponent), path_codes(mantissa))
