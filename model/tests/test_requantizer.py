import numpy as np
import pytest

from bfmodel.board import Timeline
from bfmodel.packets import unpack_payload
from bfmodel.ring import Ring, requantize_fine

from reference import REQUANT_SHIFT, RING_LIMIT, beamlet, round_half_away, saturate

# Example rows: sums, U, e, REQUANT_SHIFT and beamlets
TABLE = [([1000], 200, 4, 3, [12]),
         ([2, -2], 191, 0, 1, [1, -1]),
         ([-1], 191, 0, 0, [-1]),
         ([86], 192, 0, 0, [127]),
         ([RING_LIMIT], 255, 15, 15, [0])]


def model_beamlets(sums, mantissa, exponent, shift):
    sums = np.asarray(sums, np.int64)
    out_i, out_q, _ = requantize_fine(sums, -sums, shift, exponent, mantissa)
    assert (out_q == -out_i).all()
    return out_i.tolist()


# FORMULA

@pytest.mark.parametrize("sums, mantissa, exponent, shift, expected", TABLE)
def test_example_table(sums, mantissa, exponent, shift, expected):
    assert [beamlet(s, mantissa, exponent, shift) for s in sums] == expected
    assert model_beamlets(sums, mantissa, exponent, shift) == expected


def test_one_rounding_of_the_exact_product():
    # 2 x 191 / 256 = 1.49 and -191 / 128 = -1.49, which two roundings would take to 2 and -2
    assert model_beamlets([2, -2, 1, -1], 191, 0, 1) == [1, -1, 1, -1]
    assert model_beamlets([-1, 1], 191, 0, 0) == [-1, 1]

    # exact ties go away from zero: 1.5 x 128 / 128 and odd sums at U = 128, one bit dropped
    assert model_beamlets([1, -1, 3, -3], 192, 0, 0) == [2, -2, 5, -5]
    assert model_beamlets([1, -1, 3, -3, 5, -5], 128, 0, 1) == [1, -1, 2, -2, 3, -3]


def test_every_code_and_shift_follows_the_formula():
    rng = np.random.default_rng(41)
    sums = np.concatenate([rng.integers(-RING_LIMIT, RING_LIMIT + 1, 60),
                           [0, 1, -1, 2, -2, 3, -3, RING_LIMIT, -RING_LIMIT]])
    for exponent in range(16):
        for shift in range(16):
            for mantissa in (128, 129, 164, 191, 205, 254, 255):
                expected = [beamlet(s, mantissa, exponent, shift) for s in sums]
                assert model_beamlets(sums, mantissa, exponent, shift) == expected, (exponent, shift, mantissa)


def test_grid_codes_give_the_grid_output():
    rng = np.random.default_rng(42)
    sums = np.concatenate([rng.integers(-RING_LIMIT, RING_LIMIT + 1, 400),
                           np.arange(-70, 71), [RING_LIMIT, -RING_LIMIT]])
    for exponent in range(4):
        for shift in range(16):
            grid = [saturate(round_half_away(s, shift + exponent), 127) for s in sums]
            assert model_beamlets(sums, 128, exponent, shift) == grid, (exponent, shift)


def test_a_shift_of_28_or_more_gives_zero():
    extremes = [RING_LIMIT, -RING_LIMIT, RING_LIMIT - 1, 1, -1]
    for exponent in range(16):
        for shift in range(16):
            dropped = shift + exponent + 7
            for mantissa in (128, 255):
                out = model_beamlets(extremes, mantissa, exponent, shift)
                if dropped >= 28:
                    assert out == [0] * len(extremes), (exponent, shift, mantissa)

    # the largest product, 524,287 x 255, is above 2^26 and keeps one LSB at 27 bits
    assert model_beamlets([RING_LIMIT, -RING_LIMIT], 255, 15, 5) == [1, -1]
    assert model_beamlets([RING_LIMIT, -RING_LIMIT], 255, 15, 6) == [0, 0]


# CLOSING BOARD

# Slot and polarization that carry each sum of the table
ROWS = {(20, 0): 1000, (20, 1): 2, (21, 0): -2, (21, 1): -1, (22, 0): 86, (23, 0): RING_LIMIT}


def table_ring(shift):
    timeline = Timeline(200, (10, 0), (34, 33))
    ring = Ring(8, timeline)
    codes = {(20, 0): (4, 200), (20, 1): (0, 191), (21, 0): (0, 191), (21, 1): (0, 191), (22, 0): (0, 192),
             (23, 0): (15, 255)}
    exponent = np.zeros((192, 2), np.int64)
    mantissa = np.full((192, 2), 128, np.int64)
    for (slot, pol), (e, u) in codes.items():
        exponent[slot, pol], mantissa[slot, pol] = e, u

    # one path of board 0 carries each small sum, and every X path of every board the saturating one
    w_i = np.full((12, 192), 8192, np.int64)
    w_q = np.zeros((12, 192), np.int64)
    w_i[:, 23], w_q[:, 23] = 23170, -23170
    samples = {}
    for k, board in ring.boards.items():
        board.load_active(w_i, w_q, number=1, exponent=exponent, mantissa=mantissa)
        board.output_enable = 3
        x_i = np.zeros((12, 192), np.int64)
        x_q = np.zeros((12, 192), np.int64)
        if k == 0:
            for (slot, pol), total in ROWS.items():
                if slot != 23:
                    x_i[pol, slot] = total
        x_i[0::2, 23] = x_q[0::2, 23] = 2047
        samples[k] = (x_i, x_q)
    assert ring.boards[7].write(REQUANT_SHIFT, shift) == "OK"

    def inputs(k, tick):
        return samples[k], (True, True), False
    return ring, codes, inputs


@pytest.mark.parametrize("shift", [0, 1, 3, 15])
def test_closing_board_gives_the_table(shift):
    ring, codes, inputs = table_ring(shift)
    ring.run(20, inputs)
    frames = ring.frames[7]
    assert len(frames) == 4
    for frame in frames:
        assert frame["contributor_mask"] == 0xFF
        for (slot, pol), total in ROWS.items():
            i = 2 * slot + pol
            assert frame["sums_i"][i] == total and frame["sums_q"][i] == 0
            e, u = codes[slot, pol]
            assert frame["out_i"][i] == beamlet(total, u, e, shift) and frame["out_q"][i] == 0

    # every row of the table at this shift, read from the frames
    rows = [row for row in TABLE if row[3] == shift]
    assert rows
    for sums, mantissa, exponent, _, expected in rows:
        for total, out in zip(sums, expected):
            places = [2 * slot + pol for (slot, pol), value in ROWS.items()
                      if value == total and codes[slot, pol] == (exponent, mantissa)]
            assert len(places) == 1
            assert all(frame["out_i"][places[0]] == out for frame in frames)

    # the packets carry the same bytes, X then Y of each beamlet
    packets = [unpack_payload(p["payload"]) for p in ring.packets if p["port"] == 0]
    assert packets
    for packet in packets:
        for n in range(packet["count"]):
            for (slot, pol), total in ROWS.items():
                e, u = codes[slot, pol]
                assert packet["beamlets"][n, slot, pol, 0] == beamlet(total, u, e, shift)
