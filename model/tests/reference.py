import numpy as np

# REGISTERS
REQUANT_SHIFT = 0x0007
EPOCH = 0x0012
WEIGHT_SET_NUMBER = 0x0020
SELECT_SET_NUMBER = 0x0021
ARM_WEIGHTS = 0x0023
ARM_SELECT = 0x0024
ARM_STATUS = 0x0025
DISARM = 0x0028
WEIGHT = 0x1000
GRID_EXPONENT = 0x1C00
GRID_MANTISSA = 0x1D00
GRID_EXPONENT_POL = 0x2000
GRID_MANTISSA_POL = 0x2200
WEIGHT_ACTIVE = 0x4000
GRID_EXPONENT_ACTIVE = 0x4C00
GRID_MANTISSA_ACTIVE = 0x4D00
GRID_EXPONENT_POL_ACTIVE = 0x6000
GRID_MANTISSA_POL_ACTIVE = 0x6200
VALID_COUNT = 0x10000
CORRELATION = 0x20000
SUBBAND_POWER = 0x40000
BEAMLET_POWER = 0x48000
PATH_STATS = 0x4A000
STATS_DC_SLOT = 0x4A030
BLOCKS_SUMMED_A = 0x4A031
BLOCKS_SUMMED_B = 0x4A032
BEAMLET_POWER_SETS = 0x4A033
STATS_BANK = 0x40

HOLD_BIT = 4
GRID_UNKNOWN_FLAG = 8
RING_LIMIT = 524287
OUT_LIMIT = 127


def held(board):
    return bool(board.read(ARM_STATUS) & HOLD_BIT)


def weight_word(w_i, w_q):
    return ((int(w_i) & 0xFFFF) << 16) | (int(w_q) & 0xFFFF)


def code_address(field, pol, slot, active=False):
    base = {("exponent", False): GRID_EXPONENT_POL, ("mantissa", False): GRID_MANTISSA_POL,
            ("exponent", True): GRID_EXPONENT_POL_ACTIVE, ("mantissa", True): GRID_MANTISSA_POL_ACTIVE}
    return base[field, active] + 256 * pol + slot


def read_pair(board, address):
    """Two words, low first, as one unsigned value."""
    return board.read(address) | (board.read(address + 1) << 32)


def read_signed_pair(board, address):
    value = read_pair(board, address)
    return value - (1 << 64) if value >> 63 else value


# ARITHMETIC

def round_half_away(value, bits):
    """(v + 2^(s-1) - (v < 0)) >> s, on Python integers."""
    value = int(value)
    if bits == 0:
        return value
    return (value + (1 << (bits - 1)) - (1 if value < 0 else 0)) >> bits


def saturate(value, limit):
    return max(-limit, min(limit, int(value)))


def beamlet(total, mantissa, exponent, shift):
    """round(sum x U, REQUANT_SHIFT + e + 7), saturated to +/-127."""
    return saturate(round_half_away(int(total) * int(mantissa), int(shift) + int(exponent) + 7), OUT_LIMIT)


def beamlets(sums, mantissa, exponent, shift):
    """Beamlets of 384 sums (i = 2 slot + pol) with codes given as 192 x 2 arrays."""
    mantissa = np.asarray(mantissa).reshape(-1)
    exponent = np.asarray(exponent).reshape(-1)
    return np.array([beamlet(s, u, e, shift) for s, u, e in zip(sums, mantissa, exponent)], np.int64)


def local_partial(x_i, x_q, w_i, w_q, links=(True, True)):
    """Six lane products of path 2a + pol, summed exactly and rounded once with s = 13, as 384 sums."""
    keep = np.repeat(np.asarray(links, bool), 6)[:, None]
    x_i = np.asarray(x_i, np.int64) * keep
    x_q = np.asarray(x_q, np.int64) * keep
    product_i = x_i * np.asarray(w_i, np.int64) - x_q * np.asarray(w_q, np.int64)
    product_q = x_i * np.asarray(w_q, np.int64) + x_q * np.asarray(w_i, np.int64)
    out_i = np.zeros(384, np.int64)
    out_q = np.zeros(384, np.int64)
    for slot in range(192):
        for pol in (0, 1):
            out_i[2 * slot + pol] = round_half_away(int(product_i[pol::2, slot].sum()), 13)
            out_q[2 * slot + pol] = round_half_away(int(product_q[pol::2, slot].sum()), 13)
    return out_i, out_q


def ring_sums(partials):
    """Partials of positions 0 to N - 1 added hop by hop, each hop saturated."""
    total_i, total_q = partials[0]
    for part_i, part_q in partials[1:]:
        total_i = np.clip(total_i + part_i, -RING_LIMIT, RING_LIMIT)
        total_q = np.clip(total_q + part_q, -RING_LIMIT, RING_LIMIT)
    return total_i, total_q


# HOST SIDE

def quantize_words(weights):
    """Complex weights of magnitude at most 1 as Q1.15 words, 32,767 a unit, half away from zero."""
    weights = np.asarray(weights, complex)

    def component(value):
        return (np.sign(value) * np.floor(np.abs(value) * 32767 + 0.5)).astype(np.int64)
    return component(weights.real), component(weights.imag)


def write_set(board, number, words_i, words_q, exponent, mantissa):
    """Weights, per-polarization codes (192 x 2) and then the number into the idle bank of a board whose
    hold is clear, every status OK."""
    statuses = []
    for path in range(12):
        for slot in range(192):
            statuses.append(board.write(WEIGHT + 256 * path + slot, weight_word(words_i[path, slot], words_q[path, slot])))
    for slot in range(192):
        for pol in (0, 1):
            statuses.append(board.write(code_address("exponent", pol, slot), int(exponent[slot, pol])))
            statuses.append(board.write(code_address("mantissa", pol, slot), int(mantissa[slot, pol])))

    # a new number holds the codes for 17 ticks, so it comes last
    statuses.append(board.write(WEIGHT_SET_NUMBER, number))
    assert set(statuses) == {"OK"}
