import math
from fractions import Fraction

import numpy as np
import pytest

from bfmodel.arith import RING_LIMIT, round_half_away
from bfmodel.beamformer import (LOCAL_SHIFT, TOP_CODE, fine_scale, grid_exponent, lane_products, legal_words,
                                local_partial, scale_code, scale_factor, scale_words, to_fine_scale, to_grid)
from bfmodel.board import (ARM_WEIGHTS, GRID_EXPONENT, GRID_EXPONENT_ACTIVE, GRID_MANTISSA, GRID_MANTISSA_ACTIVE,
                           WEIGHT_SET_NUMBER, Board, Timeline)
from bfmodel.packets import unpack_payload
from bfmodel.ring import Ring, requantize, requantize_fine
from bfmodel.stats import beamlet_power_lsb
from bfmodel.stimulus import Stimulus, quantize, quantize_weights, random_weights

SLOTS = [3, 50, 100, 191]


def code_index(exponent, mantissa):
    return 128 * np.asarray(exponent) + 255 - np.asarray(mantissa)


def index_code(index):
    return index >> 7, 255 - (index & 127)


def one_word(value, path=7, slot=40):
    words = np.zeros((12, 192), np.int64)
    words[path, slot] = value
    return words


# SCALE COMPUTATION

@pytest.mark.parametrize("magnitude, exponent, mantissa", [
    (32767, 0, 128), (16384, 1, 129), (16383, 1, 128), (4096, 3, 129), (4095, 3, 128),
    (2064, 4, 130), (3277, 4, 205), (1, 15, 129), (0, 15, 128)])
def test_scale_thresholds(magnitude, exponent, mantissa):
    for w_i, w_q in ((one_word(magnitude), one_word(0)), (one_word(0), one_word(-magnitude))):
        e, u = fine_scale(w_i, w_q)
        assert (e[40], u[40]) == (exponent, mantissa)


def test_scale_is_the_largest_legal_code():
    rng = np.random.default_rng(11)
    magnitude = 10.0 ** rng.uniform(-5, 0, (8, 12, 192))
    phase = rng.uniform(-np.pi, np.pi, (8, 12, 192))
    w_i, w_q = quantize_weights(magnitude * np.exp(1j * phase))
    exponent, mantissa = fine_scale(w_i, w_q)
    assert legal_words(*scale_words(w_i, w_q, exponent, mantissa)).all()
    index = code_index(exponent, mantissa)
    below_top = index < TOP_CODE
    assert below_top.any()
    larger = scale_words(w_i, w_q, *index_code(index + 1))
    assert not legal_words(*larger).all(axis=(0, 1))[below_top].any()


def test_scale_is_within_a_mantissa_step_of_full_scale():
    # the largest scaled word reaches 128/129 of the word range, which the noise bound takes
    rng = np.random.default_rng(12)
    magnitude = 10.0 ** rng.uniform(-4.5, 0, (12, 192))
    w_i, w_q = quantize_weights(magnitude * np.exp(1j * rng.uniform(-np.pi, np.pi, (12, 192))))
    exponent, mantissa = fine_scale(w_i, w_q)
    s_i, s_q = scale_words(w_i, w_q, exponent, mantissa)
    largest = np.sqrt((s_i ** 2 + s_q ** 2).max(axis=0))
    assert (largest >= 32767 * 128 / 129 - 1).all()


def test_scale_takes_the_largest_weight_of_every_board():
    w_i = np.full((8, 12, 192), 100, np.int64)
    w_i[5, 11, 9] = 9000
    exponent, mantissa = fine_scale(w_i, np.zeros_like(w_i))
    assert (exponent[9], mantissa[9]) == (2, 141)
    assert (np.delete(exponent, 9) == 9).all() and (np.delete(mantissa, 9) == 201).all()


def test_scale_keeps_every_component_a_word():
    # 0.125 at a scale of 8 is +32,768, which the power check passes and Q1.15 cannot hold
    w_i, w_q = quantize_weights(np.full((12, 192), 0.125 + 0j))
    exponent, mantissa = fine_scale(w_i, w_q)
    assert (exponent == 3).all() and (mantissa == 129).all()
    s_i, _ = to_fine_scale(w_i, w_q, exponent, mantissa)
    assert s_i.max() == 32514


def test_scale_never_falls_below_one():
    w_i = one_word(-32768)
    exponent, mantissa = fine_scale(w_i, one_word(0))
    assert (exponent[40], mantissa[40]) == (0, 128)
    assert scale_words(w_i, one_word(0), 0, 128)[0][7, 40] == -32768


def test_unit_mantissa_gives_the_grid_words():
    w_i, w_q = random_weights(4, 2)
    w_i, w_q = w_i // 5, w_q // 7
    exponent = grid_exponent(w_i, w_q)
    scaled = scale_words(w_i, w_q, exponent, 128)
    grid = to_grid(w_i, w_q, exponent)
    assert (scaled[0] == grid[0]).all() and (scaled[1] == grid[1]).all()
    fine_exponent, fine_mantissa = fine_scale(w_i, w_q)
    assert (scale_factor(fine_exponent, fine_mantissa) >= 2.0 ** exponent).all()


def test_refuses_a_code_that_breaks_a_word():
    with pytest.raises(ValueError):
        to_fine_scale(one_word(16384), one_word(0), 1, 128)
    with pytest.raises(ValueError):
        to_fine_scale(one_word(23170), one_word(23170), 0, 127)
    to_fine_scale(one_word(16384), one_word(0), 1, 129)


@pytest.mark.parametrize("largest, exponent, mantissa", [
    (1.0, 0, 128), (0.5, 1, 128), (0.1, 4, 205), (0.063, 4, 130), (0.01, 7, 164), (0.001, 10, 132),
    (2.0 ** -15, 15, 128), (0.0, 15, 128)])
def test_scale_code_of_a_largest_weight(largest, exponent, mantissa):
    e, u = scale_code(np.array([largest]))
    assert (e[0], u[0]) == (exponent, mantissa)
    assert largest * scale_factor(e[0], u[0]) <= 1.0
    if code_index(e[0], u[0]) < TOP_CODE:
        assert largest * scale_factor(*index_code(code_index(e[0], u[0]) + 1)) > 1.0
    w_i, w_q = quantize_weights(largest * scale_factor(e[0], u[0]) * np.exp(1j * np.linspace(-3, 3, 97)))
    assert legal_words(w_i, w_q).all()


# REQUANTIZER

def test_unit_mantissa_requantizes_as_the_grid():
    rng = np.random.default_rng(13)
    sums = np.concatenate([rng.integers(-RING_LIMIT, RING_LIMIT + 1, 2000),
                           [RING_LIMIT, -RING_LIMIT, 0, 1, -1, 2, -2, 3, -3, 4, -4]])
    for exponent in range(4):
        for shift in range(16):
            old = requantize(sums, -sums, shift, exponent)
            new = requantize_fine(sums, -sums, shift, exponent, 128)
            assert all((a == b).all() if isinstance(a, np.ndarray) else a == b for a, b in zip(old, new))


def test_requantizer_undoes_the_scale():
    # 1000 x 200 / 2^14, ties of 1.5 x sum away from zero, saturation, and a total shift of 37
    out_i, _, clipped = requantize_fine([1000], [0], 3, 4, 200)
    assert out_i.tolist() == [12] and clipped == 0
    # 2 x 191 / 256 = 1.49 rounds once to 1, where dropping the 7 mantissa bits first would give 2
    assert requantize_fine([2, -2], [0, 0], 1, 0, 191)[0].tolist() == [1, -1]
    # -191 / 128 = -1.49 rounds to -1, and only an exact product keeps it off the tie at -1.5
    assert requantize_fine([-1, 1], [0, 0], 0, 0, 191)[0].tolist() == [-1, 1]
    sums = np.array([1, -1, 3, -3, 84, -84])
    out_i, out_q, clipped = requantize_fine(sums, -sums, 0, 0, 192)
    assert out_i.tolist() == [2, -2, 5, -5, 126, -126]
    assert out_q.tolist() == [-2, 2, -5, 5, -126, 126]
    assert clipped == 0
    out_i, _, clipped = requantize_fine([RING_LIMIT, -RING_LIMIT, 86, -85], [0, 0, 0, 0], 0, 0, 192)
    assert out_i.tolist() == [127, -127, 127, -127] and clipped == 4
    out_i, out_q, _ = requantize_fine([RING_LIMIT, -RING_LIMIT], [1, -1], 15, 15, 255)
    assert out_i.tolist() == [0, 0] and out_q.tolist() == [0, 0]


@pytest.mark.parametrize("shift", [0, 3, 9])
def test_output_scale_does_not_depend_on_the_scale(shift):
    # one physical sum, in LSB, on many scales: the output unit is 2^(shift - 2) LSB on each
    physical = 1234.56 / 2 ** (12 - shift)
    for exponent in range(0, 16, 3):
        for mantissa in (128, 129, 171, 200, 255):
            grid_sum = int(round(physical * 4 * float(scale_factor(exponent, mantissa))))
            if abs(grid_sum) > RING_LIMIT:
                continue
            out_i, _, _ = requantize_fine([grid_sum], [0], shift, exponent, mantissa)
            assert abs(out_i[0] - physical / 2 ** (shift - 2)) <= 0.5 + 2.0 ** -shift


# LOADER

def make_board():
    timeline = Timeline(200, (3, 0), (40, 40))
    return Board(0, 2, timeline), timeline


def test_scale_registers():
    board, _ = make_board()
    assert board.read(GRID_MANTISSA + 7) == 128 and board.read(GRID_MANTISSA_ACTIVE + 7) == 128
    assert board.write(GRID_EXPONENT + 7, 15) == "OK"
    assert board.write(GRID_EXPONENT + 8, 16) == "RANGE"
    for value, status in ((128, "OK"), (255, "OK"), (200, "OK"), (127, "RANGE"), (256, "RANGE"), (0, "RANGE")):
        assert board.write(GRID_MANTISSA + 9, value) == status
    assert board.read(GRID_MANTISSA + 9) == 200 and board.read(GRID_EXPONENT + 7) == 15
    assert board.write(GRID_MANTISSA + 192, 130) == "BAD_ADDRESS"
    assert board.write(GRID_MANTISSA_ACTIVE + 9, 130) == "READ_ONLY"
    assert board.write(GRID_MANTISSA_ACTIVE + 192, 130) == "BAD_ADDRESS"
    assert board.read(GRID_MANTISSA_ACTIVE + 9) == 128


def test_mantissas_swap_with_the_weights():
    board, timeline = make_board()
    board.write(GRID_EXPONENT + 10, 9)
    board.write(GRID_MANTISSA + 10, 201)
    zeros = (np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64))
    board.step(0, zeros, (True, True))
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    assert board.write(GRID_MANTISSA + 11, 130) == "ARMED"
    for tick in range(1, timeline.first(5) + 1):
        board.step(tick, zeros, (True, True))
    assert board.read(GRID_MANTISSA_ACTIVE + 10) == 201 and board.read(GRID_EXPONENT_ACTIVE + 10) == 9
    assert board.read(GRID_MANTISSA + 10) == 128

    # the swap holds mantissas as well, until the 17th tick after a new number
    assert board.write(GRID_MANTISSA + 11, 130) == "HELD"
    assert board.write(WEIGHT_SET_NUMBER, 4) == "OK"
    for tick in range(timeline.first(5) + 1, timeline.first(5) + 17):
        board.step(tick, zeros, (True, True))
    assert board.write(GRID_MANTISSA + 11, 130) == "HELD"
    board.step(timeline.first(5) + 17, zeros, (True, True))
    assert board.write(GRID_MANTISSA + 11, 130) == "OK" and board.read(GRID_MANTISSA_ACTIVE + 11) == 128


# RING

def station_weights(boards=4):
    return {k: tuple(w // 37 for w in random_weights(3, k)) for k in range(boards)}


def fine_ring(codes, numbers=None, shift=0, rms=40.0, boards=4):
    timeline = Timeline(200, (10, 0), (34, 33))
    ring = Ring(boards, timeline, requant_shift=shift)
    stimulus = Stimulus(5, rms)
    weights = station_weights(boards)
    for k, board in ring.boards.items():
        exponent, mantissa = codes
        board.load_active(*to_fine_scale(*weights[k], exponent, mantissa), number=(numbers or {}).get(k, 1),
                          slots=SLOTS, exponent=exponent, mantissa=mantissa)
        board.output_enable = 3

    def inputs(k, tick):
        return stimulus.board_samples(k, *timeline.timestamp(tick)), (True, True), False
    return ring, timeline, stimulus, weights, inputs


def expected_sums(stimulus, stamp, weights, exponent, mantissa):
    expected_i = np.zeros(384, np.int64)
    physical_i = np.zeros(384)
    for k, (w_i, w_q) in weights.items():
        x_i, x_q = stimulus.board_samples(k, *stamp)
        s_i, s_q = scale_words(w_i, w_q, exponent, mantissa)
        product_i, _ = lane_products(x_i, x_q, s_i, s_q, (True, True))
        expected_i += round_half_away(product_i.reshape(6, 2, -1).sum(axis=0).T.ravel(), LOCAL_SHIFT)
        product_i, _ = lane_products(x_i, x_q, w_i, w_q, (True, True))
        physical_i += product_i.reshape(6, 2, -1).sum(axis=0).T.ravel() / 2.0 ** 15
    return expected_i, physical_i


def test_ring_sums_and_beamlets_on_the_fine_scale():
    weights = station_weights()
    exponent, mantissa = fine_scale(np.stack([w[0] for w in weights.values()]),
                                    np.stack([w[1] for w in weights.values()]))
    assert len(set(mantissa.tolist())) > 10 and exponent.min() >= 5
    ring, timeline, stimulus, weights, inputs = fine_ring((exponent, mantissa), shift=2)
    ring.run(16, inputs)
    frames = ring.frames[3]
    assert frames
    for frame in frames:
        expected_i, physical_i = expected_sums(stimulus, timeline.timestamp(frame["tick"]), weights,
                                               exponent, mantissa)
        assert (frame["sums_i"] == expected_i).all()
        out_i, _, _ = requantize_fine(frame["sums_i"], frame["sums_q"], 2, np.repeat(exponent, 2),
                                      np.repeat(mantissa, 2))
        assert (frame["out_i"] == out_i).all()

        # the beamlets keep the unit of 2^(shift - 2) LSB of the unscaled beam
        inside = np.abs(physical_i) < 120
        error = np.abs(frame["out_i"] - physical_i)[inside]
        assert inside.mean() > 0.9 and error.max() <= 0.55
    assert ring.packets and all(not unpack_payload(p["payload"])["flags"] & 8 for p in ring.packets)


def switch_ring(late):
    old = (np.full(192, 5), np.full(192, 171))
    new = (np.full(192, 3), np.full(192, 200))
    ring, timeline, stimulus, weights, inputs = fine_ring(old)
    for board in ring.boards.values():
        statuses = {board.write(GRID_EXPONENT + slot, int(new[0][slot])) for slot in range(192)}
        statuses |= {board.write(GRID_MANTISSA + slot, int(new[1][slot])) for slot in range(192)}
        assert statuses == {"OK"} and board.write(WEIGHT_SET_NUMBER, 2) == "OK"
    switch = timeline.first(12)

    def arm(ring):
        assert all(board.write(ARM_WEIGHTS, 12) == "OK" for k, board in ring.boards.items() if k != late)
    ring.run(switch + 12, inputs, {switch - 65: [arm]})
    return ring, switch, old, new


@pytest.mark.parametrize("late", [None, 3, 0])
def test_old_blocks_keep_their_scale_after_a_switch(late):
    ring, switch, old, new = switch_ring(late)
    sent_after = [f for f in ring.frames[3] if f["sent_at"] >= switch]
    assert any(f["tick"] < switch for f in sent_after) and any(f["tick"] >= switch for f in sent_after)
    for frame in sent_after:
        scale = old if frame["tick"] < switch or late == 0 else new
        out_i, _, _ = requantize_fine(frame["sums_i"], frame["sums_q"], 0, scale[0][0], scale[1][0])
        assert (frame["out_i"] == out_i).all() and not frame["grid_lost"]


# TONE RANGE

@pytest.mark.parametrize("mode, amplitude", [(200, 1752.7), (160, 1959.6)])
def test_tone_fits_the_ring_on_every_scale(mode, amplitude):
    # the 40 dB tone in phase on all 48 paths of a polarization, weights of magnitude m on scale (e, U)
    rng = np.random.default_rng(mode)
    phases = rng.uniform(-np.pi, np.pi, (8, 12))
    for largest in (1.0, 0.3, 0.1, 0.063, 0.01, 0.001, 2.0 ** -15):
        exponent, mantissa = scale_code(np.array([largest]))
        g = float(scale_factor(exponent[0], mantissa[0]))
        total_i = np.zeros(384, np.int64)
        for board in range(8):
            field = amplitude * np.exp(1j * phases[board])[:, None] * np.ones((12, 192))
            x_i, x_q = quantize(field.real), quantize(field.imag)
            w_i, w_q = quantize_weights(largest * g * np.exp(-1j * phases[board])[:, None] * np.ones((12, 192)))
            assert legal_words(w_i, w_q).all()
            local_i, _ = local_partial(x_i, x_q, w_i, w_q, (True, True))
            total_i += local_i
        peak = np.abs(total_i).max()
        assert peak <= 48 * 4 * (amplitude + 0.71) * largest * g + 8
        assert 20 * math.log10(RING_LIMIT / peak) >= (2.88 if mode == 160 else 3.85)


# BEAMLET POWER

def test_beamlet_power_counts_the_scale():
    rng = np.random.default_rng(14)
    sums = rng.integers(-RING_LIMIT, RING_LIMIT + 1, 50)
    word = int((sums.astype(object) ** 2).sum())
    for exponent, mantissa in ((0, 128), (3, 128), (4, 205), (15, 129)):
        unit = Fraction(mantissa, 2 ** (exponent + 9))
        assert beamlet_power_lsb(word, exponent, mantissa) == sum((int(s) * unit) ** 2 for s in sums)
    assert beamlet_power_lsb(word, 2) == Fraction(word, 16 * 4 ** 2)
