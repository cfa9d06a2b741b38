import numpy as np
import pytest

from bfmodel.arith import RING_LIMIT, round_half_away
from bfmodel.beamformer import LOCAL_SHIFT, grid_exponent, lane_products, local_partial, to_grid
from bfmodel.board import (ARM_SELECT, ARM_STATUS, ARM_WEIGHTS, GRID_EXPONENT, GRID_EXPONENT_ACTIVE, WEIGHT,
                           WEIGHT_ACTIVE, WEIGHT_SET_NUMBER, Board, Timeline)
from bfmodel.case import CaseRun, normalize, weight_banks
from bfmodel.packets import unpack_payload
from bfmodel.ring import Ring, requantize
from bfmodel.stimulus import Stimulus, quantize_weights, random_weights

SLOTS = [3, 50, 100, 191]


def weight_word(w_i, w_q):
    return ((w_i & 0xFFFF) << 16) | (w_q & 0xFFFF)


# EXPONENT RULE

@pytest.mark.parametrize("magnitude, exponent", [
    (0, 3), (1, 3), (4095, 3), (4096, 2), (8191, 2), (8192, 1), (16383, 1), (16384, 0), (32767, 0)])
def test_exponent_thresholds(magnitude, exponent):
    w_i = np.zeros((12, 192), np.int64)
    w_i[7, 40] = magnitude
    assert grid_exponent(w_i, np.zeros_like(w_i))[40] == exponent
    assert grid_exponent(np.zeros_like(w_i), -w_i)[40] == exponent


def test_exponent_of_a_complex_weight():
    w_i = np.zeros((12, 192), np.int64)
    w_i[0, 0], w_i[0, 1] = 2896, 2897
    assert grid_exponent(w_i, w_i)[:2].tolist() == [3, 2]


def test_exponent_takes_the_largest_weight_of_every_board():
    w_i = np.full((8, 12, 192), 3000, np.int64)
    w_i[5, 11, 9] = 9000
    exponent = grid_exponent(w_i, np.zeros_like(w_i))
    assert exponent[9] == 1 and (np.delete(exponent, 9) == 3).all()


def test_exponent_keeps_every_component_a_word():
    # 0.125 scaled by 8 is 32768, which the power check passes and Q1.15 cannot hold
    w_i, w_q = quantize_weights(np.full((12, 192), 0.125 + 0j))
    assert w_i.max() == 4096
    exponent = grid_exponent(w_i, w_q)
    assert (exponent == 2).all()
    s_i, _ = to_grid(w_i, w_q, exponent)
    assert s_i.max() == 16384
    w_i, w_q = quantize_weights(np.full((12, 192), -0.125j))
    assert (grid_exponent(w_i, w_q) == 2).all()


def test_case_grid_auto_at_an_eighth():
    case = {"ring_size": 2, "start": [3, 0], "short": [40, 40], "blocks": 2,
            "weights": {"kind": "unit", "amplitude": 0.125, "grid": "auto"}}
    run = CaseRun(case)
    exponents = [w for w in run.config[0] if GRID_EXPONENT <= w[1] < GRID_EXPONENT + 192]
    assert {(w[2], w[3]) for w in exponents} == {(2, "OK")}
    assert run.ring.boards[0].read(WEIGHT + 9) >> 16 == 16384


def test_scaled_weights_stay_legal():
    w_i, w_q = random_weights(4, 2)
    w_i, w_q = w_i // 5, w_q // 7
    exponent = grid_exponent(w_i, w_q)
    s_i, s_q = to_grid(w_i, w_q, exponent)
    assert (s_i * s_i + s_q * s_q <= 1 << 30).all()
    assert exponent.max() == 3 and exponent.min() >= 2


# LOCAL PARTIAL ON THE GRID

def test_scaled_weights_round_onto_the_grid():
    rng = np.random.default_rng(8)
    x_i = rng.integers(-2048, 2048, (12, 192))
    x_q = rng.integers(-2048, 2048, (12, 192))
    w_i = rng.integers(-4096, 4097, (12, 192))
    w_q = rng.integers(-2896, 2897, (12, 192))
    exponent = rng.integers(0, 4, 192)
    exponent = np.minimum(exponent, grid_exponent(w_i, w_q))
    l_i, l_q = local_partial(x_i, x_q, *to_grid(w_i, w_q, exponent), (True, True))

    # the same partial as the physical weights rounded with 13 - e bits
    product_i, product_q = lane_products(x_i, x_q, w_i, w_q, (True, True))
    exact_i = product_i.reshape(6, 2, -1).sum(axis=0).T.ravel()
    exact_q = product_q.reshape(6, 2, -1).sum(axis=0).T.ravel()
    shift = LOCAL_SHIFT - np.repeat(exponent, 2)
    for e in range(4):
        lane = shift == LOCAL_SHIFT - e
        assert (l_i[lane] == round_half_away(exact_i[lane], LOCAL_SHIFT - e)).all()
        assert (l_q[lane] == round_half_away(exact_q[lane], LOCAL_SHIFT - e)).all()
    assert np.abs(l_i).max() < 1 << 17 and np.abs(l_q).max() < 1 << 17


def test_corner_input_keeps_the_partial_in_18_bits():
    x = np.full((12, 192), -2048, np.int64)
    w_i, w_q = quantize_weights(np.full((12, 192), 0.125 * np.exp(0.25j * np.pi)))
    exponent = grid_exponent(w_i, w_q)
    assert (exponent == 3).all()
    l_i, l_q = local_partial(x, x, *to_grid(w_i, w_q, exponent), (True, True))
    assert np.abs(l_i).max() <= 69512 and np.abs(l_q).max() <= 69512


# REQUANTIZER

def test_requantizer_drops_the_exponent_as_well():
    sums = np.array([8 * 100 + 3, 8 * 100 + 4, -(8 * 100 + 4), 64 * 50, 524287, 0])
    exponent = np.array([3, 3, 3, 3, 0, 2])
    out_i, out_q, clipped = requantize(sums, -sums, 0, exponent)
    assert out_i.tolist() == [100, 101, -101, 127, 127, 0]
    assert out_q.tolist() == [-100, -101, 101, -127, -127, 0]
    assert clipped == 2
    out_i, _, clipped = requantize(sums, sums, 4, exponent)
    assert out_i.tolist() == [6, 6, -6, 25, 127, 0]
    assert clipped == 1
    assert requantize(sums, sums, 4)[0].tolist() == requantize(sums, sums, 4, 0)[0].tolist()


def test_output_scale_does_not_depend_on_the_exponent():
    # one physical sum of 1,000.5 LSB on each grid
    for e in range(4):
        grid_sum = np.array([int(1000.5 * 2 ** (2 + e))])
        out_i, _, _ = requantize(grid_sum, grid_sum, 5, e)
        assert out_i[0] == 125


# LOADER

def make_board():
    timeline = Timeline(200, (3, 0), (40, 40))
    return Board(0, 2, timeline), timeline


def test_exponent_registers():
    board, _ = make_board()
    assert board.write(GRID_EXPONENT + 7, 3) == "OK"
    assert board.write(GRID_EXPONENT + 191, 2) == "OK"
    assert board.write(GRID_EXPONENT + 8, 4) == "OK"
    assert board.write(GRID_EXPONENT + 9, 16) == "RANGE"
    assert board.write(GRID_EXPONENT + 192, 1) == "BAD_ADDRESS"
    assert board.read(GRID_EXPONENT + 7) == 3 and board.read(GRID_EXPONENT + 8) == 4
    assert board.read(GRID_EXPONENT + 9) == 0
    assert board.read(GRID_EXPONENT_ACTIVE + 7) == 0
    assert board.write(GRID_EXPONENT_ACTIVE + 7, 1) == "READ_ONLY"
    assert board.write(GRID_EXPONENT_ACTIVE + 192, 1) == "BAD_ADDRESS"
    assert board.write(WEIGHT_ACTIVE + 256 * 11 + 191, 1) == "READ_ONLY"
    assert board.write(WEIGHT_ACTIVE + 192, 1) == "BAD_ADDRESS"


def test_weight_check_is_unchanged_by_the_exponent():
    board, _ = make_board()
    board.write(GRID_EXPONENT + 5, 3)
    assert board.write(WEIGHT + 5, weight_word(32767, 0)) == "OK"
    assert board.write(WEIGHT + 5, weight_word(23170, 23170)) == "OK"
    assert board.write(WEIGHT + 5, weight_word(23170, 23171)) == "RANGE"


def test_exponents_swap_with_the_weights():
    board, timeline = make_board()
    board.write(GRID_EXPONENT + 10, 2)
    board.write(WEIGHT + 10, weight_word(8000, 0))
    zeros = (np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64))
    board.step(0, zeros, (True, True))
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    assert board.write(GRID_EXPONENT + 11, 1) == "ARMED"
    for tick in range(1, timeline.first(5) + 1):
        board.step(tick, zeros, (True, True))
    assert board.read(GRID_EXPONENT_ACTIVE + 10) == 2 and board.read(WEIGHT_ACTIVE + 10) == 8000 << 16
    assert board.read(GRID_EXPONENT + 10) == 0 and board.read(GRID_EXPONENT + 11) == 0
    assert board.write(GRID_EXPONENT + 11, 1) == "HELD"
    assert board.write(WEIGHT_SET_NUMBER, 2) == "OK"
    for tick in range(timeline.first(5) + 1, timeline.first(5) + 17):
        board.step(tick, zeros, (True, True))
    assert board.write(GRID_EXPONENT + 11, 1) == "HELD"
    board.step(timeline.first(5) + 17, zeros, (True, True))
    assert board.write(GRID_EXPONENT + 11, 1) == "OK"


# RING

def grid_ring(exponents, numbers=None, shift=0, rms=40.0):
    timeline = Timeline(200, (10, 0), (34, 33))
    ring = Ring(4, timeline, requant_shift=shift)
    stimulus = Stimulus(5, rms)
    weights = {}
    for k, board in ring.boards.items():
        w_i, w_q = random_weights(3, k)
        weights[k] = (w_i // 9, w_q // 9)
        e = exponents(k)
        board.load_active(*to_grid(*weights[k], e), number=(numbers or {}).get(k, 1), slots=SLOTS, exponent=e)
        board.output_enable = 3

    def inputs(k, tick):
        return stimulus.board_samples(k, *timeline.timestamp(tick)), (True, True), False
    return ring, timeline, stimulus, weights, inputs


def test_ring_sum_and_beamlets_on_the_grid():
    exponent = np.arange(192) % 4
    ring, timeline, stimulus, weights, inputs = grid_ring(lambda k: exponent)
    ring.run(16, inputs)
    shift = np.repeat(LOCAL_SHIFT - exponent, 2)
    for frame in ring.frames[3]:
        stamp = timeline.timestamp(frame["tick"])
        expected_i = np.zeros(384, np.int64)
        for k in range(4):
            x_i, x_q = stimulus.board_samples(k, *stamp)
            product_i, _ = lane_products(x_i, x_q, *weights[k], (True, True))
            exact_i = product_i.reshape(6, 2, -1).sum(axis=0).T.ravel()
            for e in range(4):
                lane = shift == LOCAL_SHIFT - e
                expected_i[lane] += round_half_away(exact_i[lane], LOCAL_SHIFT - e)
        assert (frame["sums_i"] == np.clip(expected_i, -RING_LIMIT, RING_LIMIT)).all()
        rounded = np.array([round_half_away(int(v), int(e)) for v, e in zip(frame["sums_i"], np.repeat(exponent, 2))])
        assert (frame["out_i"] == np.clip(rounded, -127, 127)).all()
    assert ring.packets and all(not unpack_payload(p["payload"])["flags"] & 8 for p in ring.packets)


def test_old_blocks_keep_their_exponent_after_a_switch():
    old, new = np.full(192, 3), np.zeros(192, np.int64)
    ring, timeline, stimulus, weights, inputs = grid_ring(lambda k: old)
    for board in ring.boards.values():
        assert {board.write(GRID_EXPONENT + slot, int(new[slot])) for slot in range(192)} == {"OK"}
        assert board.write(WEIGHT_SET_NUMBER, 2) == "OK"
    switch = timeline.first(12)

    def arm(ring):
        assert all(board.write(ARM_WEIGHTS, 12) == "OK" for board in ring.boards.values())
    ring.run(switch + 12, inputs, {switch - 65: [arm]})

    # the last board forms frames up to 8 blocks old; those of second 10 still use exponent 3
    sent_after = [f for f in ring.frames[3] if f["sent_at"] >= switch]
    assert any(f["tick"] < switch for f in sent_after) and any(f["tick"] >= switch for f in sent_after)
    for frame in sent_after:
        e = 3 if frame["tick"] < switch else 0
        rounded = np.array([round_half_away(int(v), e) for v in frame["sums_i"]])
        assert (frame["out_i"] == np.clip(rounded, -127, 127)).all()
        assert frame["weight_set"] == (1 if frame["tick"] < switch else 2)


def test_closing_board_zeroes_sums_of_an_unknown_grid():
    ring, timeline, stimulus, weights, inputs = grid_ring(lambda k: np.full(192, 2), numbers={3: 9})
    ring.run(16, inputs)
    flagged = [unpack_payload(p["payload"]) for p in ring.packets]
    assert flagged and all(p["flags"] & 8 for p in flagged)
    assert all(mask & 8 == 0 for p in flagged for mask in p["contributor_masks"])
    assert all(not unpack_payload(p["payload"])["beamlets"].any() for p in ring.packets)
    assert all(f["grid_lost"] and not f["out_i"].any() for f in ring.frames[3])


def switch_ring(late):
    """Switch from grid 3 to grid 0 at second 12, with board late left unarmed."""
    old, new = np.full(192, 3), np.zeros(192, np.int64)
    ring, timeline, stimulus, weights, inputs = grid_ring(lambda k: old)
    for board in ring.boards.values():
        assert {board.write(GRID_EXPONENT + slot, int(new[slot])) for slot in range(192)} == {"OK"}
        assert board.write(WEIGHT_SET_NUMBER, 2) == "OK"
    switch = timeline.first(12)

    def arm(ring):
        assert all(board.write(ARM_WEIGHTS, 12) == "OK" for k, board in ring.boards.items() if k != late)
    ring.run(switch + 12, inputs, {switch - 65: [arm]})
    return ring, switch, inputs


@pytest.mark.parametrize("late", [3, 0])
def test_closing_board_takes_the_grid_of_the_frame_from_its_idle_bank(late):
    # Closing board unarmed: frames carry set 2 (grid 0), its idle bank. Position 0 unarmed:
    # frames keep set 1 (grid 3), which the closing board holds in its idle bank after the switch.
    ring, switch, _ = switch_ring(late)
    after = [f for f in ring.frames[3] if f["tick"] >= switch]
    assert after
    for frame in after:
        assert frame["weight_set"] == (2 if late == 3 else 1) and not frame["grid_lost"]
        e = 0 if late == 3 else 3
        rounded = np.array([round_half_away(int(v), e) for v in frame["sums_i"]])
        assert (frame["out_i"] == np.clip(rounded, -127, 127)).all()
        assert not frame["contributor_mask"] & 8
    late_packets = [p for p in map(unpack_payload, (q["payload"] for q in ring.packets)) if p["second"] >= 12]
    assert late_packets and not any(p["flags"] & 8 for p in late_packets)


# GRID HOLD

ZEROS = (np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64))


def held(board):
    return bool(board.read(ARM_STATUS) & 4)


def test_grid_hold_is_clear_after_configuration():
    board, _ = make_board()
    assert not held(board)
    assert board.write(GRID_EXPONENT + 3, 2) == "OK"
    assert board.write(ARM_WEIGHTS, 5) == "UNSEATED" and not held(board)


def test_grid_hold_set_by_a_swap_and_cleared_by_a_new_number():
    board, timeline = make_board()
    board.write(WEIGHT_SET_NUMBER, 1)
    board.step(0, ZEROS, (True, True))
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    for tick in range(1, timeline.first(5)):
        board.step(tick, ZEROS, (True, True))
    assert not held(board)
    board.step(timeline.first(5), ZEROS, (True, True))
    assert board.read(ARM_STATUS) & 0xFF07 == 0x0104

    # no frame uses the idle bank, and the hold stays
    for tick in range(timeline.first(5) + 1, timeline.first(5) + 41):
        board.step(tick, ZEROS, (True, True))
    assert held(board)

    # reads, weights and numbers are not held, ARMED comes first and HELD before RANGE
    assert board.write(GRID_EXPONENT + 7, 1) == "HELD"
    assert board.write(GRID_EXPONENT + 7, 16) == "HELD"
    assert board.read(GRID_EXPONENT + 7) == 0
    assert board.write(WEIGHT + 7, weight_word(100, 0)) == "OK"
    assert board.write(ARM_WEIGHTS, 8) == "OK"
    assert board.write(GRID_EXPONENT + 7, 1) == "ARMED"
    board.write(0x0028, 1)

    # only a changed number clears the hold, at the 17th tick after it
    assert board.read(WEIGHT_SET_NUMBER) == 0
    assert board.write(WEIGHT_SET_NUMBER, 0) == "OK"
    board.step(timeline.first(5) + 41, ZEROS, (True, True))
    assert held(board) and board.write(GRID_EXPONENT + 7, 1) == "HELD"
    assert board.write(WEIGHT_SET_NUMBER, 2) == "OK" and held(board)
    assert board.write(GRID_EXPONENT + 7, 1) == "HELD"
    for tick in range(timeline.first(5) + 42, timeline.first(5) + 58):
        board.step(tick, ZEROS, (True, True))
        assert held(board)
    board.step(timeline.first(5) + 58, ZEROS, (True, True))
    assert not held(board)
    assert board.write(GRID_EXPONENT + 7, 1) == "OK" and board.read(GRID_EXPONENT + 7) == 1


def test_grid_hold_set_by_a_late_weight_arm():
    board, _ = make_board()
    board.step(0, ZEROS, (True, True))
    assert board.write(ARM_SELECT, 3) == "LATE" and not held(board)
    assert board.write(ARM_WEIGHTS, 3) == "LATE" and held(board)
    assert board.write(GRID_EXPONENT, 1) == "HELD"

    # a set between a new number and the next tick keeps the hold
    assert board.write(WEIGHT_SET_NUMBER, 7) == "OK"
    assert board.write(ARM_WEIGHTS, 3) == "LATE"
    board.step(1, ZEROS, (True, True))
    assert held(board)


def test_grid_hold_set_by_a_core_reset():
    board, _ = make_board()
    board.step(0, ZEROS, (True, True))
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    board.reset_arms()
    assert board.read(ARM_STATUS) & 7 == 4
    assert board.write(GRID_EXPONENT, 1) == "HELD"


def test_grid_hold_set_by_the_idle_decision_of_the_closing_board():
    # The closing board is left unarmed, so the frames carry its idle set 2
    # from the switch on. The number written before tick 0 holds it to tick 16,
    # and after that only its first idle decision sets the hold.
    old, new = np.full(192, 3), np.zeros(192, np.int64)
    ring, timeline, stimulus, weights, inputs = grid_ring(lambda k: old)
    for board in ring.boards.values():
        assert {board.write(GRID_EXPONENT + slot, int(new[slot])) for slot in range(192)} == {"OK"}
        assert board.write(WEIGHT_SET_NUMBER, 2) == "OK" and held(board)
    switch = timeline.first(12)
    closing = ring.boards[3]
    decided = switch + 2 + 2 * 3
    for tick in range(decided + 4):
        ring.tick(tick, inputs)
        if tick == switch - 65:
            assert all(board.write(ARM_WEIGHTS, 12) == "OK" for k, board in ring.boards.items() if k != 3)
        assert held(closing) == (tick < 16 or tick >= decided), tick
    assert all(held(board) for board in ring.boards.values())

    # a new number clears it at the 17th tick, and the frames still on set 2 do not set it again
    assert closing.write(WEIGHT_SET_NUMBER, 2) == "OK"
    ring.tick(decided + 4, inputs)
    assert held(closing)
    assert closing.write(WEIGHT_SET_NUMBER, 5) == "OK" and held(closing)
    for tick in range(decided + 5, decided + 24):
        ring.tick(tick, inputs)
        assert held(closing) == (tick < decided + 21)
    assert closing.write(GRID_EXPONENT + 9, 2) == "OK"
    frames = [f for f in ring.frames[3] if f["tick"] >= switch]
    assert all(f["weight_set"] == 2 for f in frames)
    assert [f["grid_lost"] for f in frames] == [f["tick"] >= decided + 5 for f in frames]
    assert any(not f["grid_lost"] for f in frames) and any(f["grid_lost"] for f in frames)


def test_grid_hold_after_position_0_missed_the_arm():
    # The closing board swaps and takes the old set from its idle bank. A new
    # number ends that, and later blocks go out as zeros with flag bit 3. The
    # frames decided on the old number meanwhile do not hold it again.
    ring, switch, inputs = switch_ring(0)
    closing = ring.boards[3]
    assert held(closing) and closing.write(GRID_EXPONENT + 9, 0) == "HELD"
    assert closing.write(WEIGHT_SET_NUMBER, 1) == "OK" and held(closing)
    assert closing.write(WEIGHT_SET_NUMBER, 6) == "OK" and held(closing)
    first_lost = switch + 12
    for tick in range(switch + 12, switch + 32):
        ring.tick(tick, inputs)
        assert held(closing) == (tick < switch + 28)
    assert closing.write(GRID_EXPONENT + 9, 0) == "OK"
    for frame in [f for f in ring.frames[3] if f["tick"] >= switch]:
        assert frame["weight_set"] == 1
        assert frame["grid_lost"] == (frame["tick"] >= first_lost)
        if not frame["grid_lost"]:
            rounded = np.array([round_half_away(int(v), 3) for v in frame["sums_i"]])
            assert (frame["out_i"] == np.clip(rounded, -127, 127)).all()
        else:
            assert not frame["out_i"].any()
    flagged = [p for p in map(unpack_payload, (q["payload"] for q in ring.packets))
               if p["second"] == 12 and p["block"] + p["count"] - 1 >= first_lost - switch]
    assert flagged and all(p["flags"] & 8 for p in flagged)


# CASES

def test_case_without_grid_writes_no_exponents():
    run = CaseRun({"ring_size": 2, "start": [3, 0], "short": [40, 40], "blocks": 2,
                   "weights": {"kind": "unit", "amplitude": 0.1}})
    assert not [w for w in run.config[0] if GRID_EXPONENT <= w[1] < GRID_EXPONENT + 192]


def test_case_grid_auto():
    case = {"ring_size": 2, "start": [3, 0], "short": [40, 40], "blocks": 2,
            "weights": {"kind": "unit", "amplitude": 0.1, "grid": "auto"}}
    run = CaseRun(case)
    exponents = [w for w in run.config[1] if GRID_EXPONENT <= w[1] < GRID_EXPONENT + 192]
    assert [(w[2], w[3]) for w in exponents] == [(3, "OK")] * 192
    board = run.ring.boards[1]
    assert board.read(WEIGHT + 256 * 4 + 9) >> 16 == 3277 << 3
    physical = weight_banks({"kind": "unit", "amplitude": 0.1}, 1, normalize(case))
    assert (physical[0] == 3277).all()


def test_case_grid_too_large_is_an_error():
    case = {"ring_size": 2, "start": [3, 0], "short": [40, 40], "blocks": 2,
            "weights": {"kind": "unit", "amplitude": 0.3, "grid": [1] * 96 + [2] * 96}}
    with pytest.raises(ValueError):
        CaseRun(case)
    case["weights"]["grid"] = 1
    assert {w[3] for w in CaseRun(case).config[0]} == {"OK"}

