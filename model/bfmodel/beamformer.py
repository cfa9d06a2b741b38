import numpy as np

from .arith import round_half_away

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
