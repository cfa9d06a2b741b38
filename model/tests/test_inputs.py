from bfmodel.inputs import (
    CANDIDATE, DOWN, EXCLUDED, USED, input_trace, link_trace, next_state, ring_status,
)
from bfmodel.timebase import DISAGREEING, MISSING, OK, REJECTED, Frame, Timebase

D, X, C, U = DOWN, EXCLUDED, CANDIDATE, USED


def blocks(statuses, first_blocks, trained=None, resets=()):
    trained = trained or [True] * len(statuses)
    return [(s, k in first_blocks, trained[k], k in resets) for k, s in enumerate(statuses)]


def test_join_at_a_second_boundary():
    statuses = [MISSING, MISSING] + [OK] * 10
    trained = [False, False] + [True] * 10
    states, valid = input_trace(blocks(statuses, {0, 5, 10}, trained))
    assert states == [D, D, X, C, C, U, U, U, U, U, U, U]
    assert valid == [False] * 5 + [True] * 7


def test_loss_takes_effect_in_its_block():
    statuses = [OK] * 4 + [REJECTED] + [OK] * 7
    states, valid = input_trace(blocks(statuses, {0, 6, 11}), state=USED)
    assert states == [U, U, U, U, X, C, U, U, U, U, U, U]
    assert valid == [True] * 4 + [False, False] + [True] * 6


def test_candidate_at_the_first_block_waits_a_second():
    statuses = [MISSING, OK, OK, OK, OK, OK, OK, OK]
    states, valid = input_trace(blocks(statuses, {1, 4, 7}), state=EXCLUDED)
    assert states == [X, C, C, C, U, U, U, U]
    assert valid == [False] * 4 + [True] * 4


def test_candidate_falls_back():
    for bad in (MISSING, REJECTED, DISAGREEING):
        statuses = [OK, OK, bad, OK, OK, OK]
        states, valid = input_trace(blocks(statuses, {0, 4}), state=EXCLUDED)
        assert states == [C, C, X, C, U, U]
        assert valid == [False] * 4 + [True] * 2


def test_disagreeing_frames_keep_the_input_out():
    statuses = [OK, OK, DISAGREEING, DISAGREEING, DISAGREEING, OK, OK, OK, OK]
    states, valid = input_trace(blocks(statuses, {0, 3, 6}), state=USED)
    assert states == [U, U, X, X, X, C, U, U, U]
    assert valid == [True, True, False, False, False, False, True, True, True]


def test_training_lost_and_reset():
    assert next_state(USED, OK, False, trained=False) == DOWN
    assert next_state(DOWN, OK, True) == EXCLUDED
    statuses = [OK] * 9
    states, _ = input_trace(blocks(statuses, {0, 4, 8}, resets={2}), state=USED)
    assert states == [U, U, X, C, U, U, U, U, U]


def test_ring_status():
    expected = (100, 7)
    assert ring_status(None, None, None, expected, 3, 8) == MISSING
    assert ring_status(False, None, None, expected, 3, 8) == REJECTED
    assert ring_status(True, (100, 7), 2, expected, 3, 8) == OK
    assert ring_status(True, (100, 7), 1, expected, 3, 8) == DISAGREEING
    assert ring_status(True, (100, 6), 2, expected, 3, 8) == DISAGREEING
    assert ring_status(True, (100, 7), 7, expected, 0, 8) == OK
    assert ring_status(True, (100, 7), 3, expected, 0, 4) == OK


def test_corrupt_b_frame_rejoins_at_the_next_second():
    # Seconds of 6 and 5 blocks. The timebase seats at (0, 0), both links
    # are used from (1, 0), link B loses block (1, 2) and rejoins at (2, 0).
    frames = []
    stamp = (0, 0)
    for k in range(18):
        cycle = 1020 + 512 * k
        frames += [Frame(cycle, 0, stamp), Frame(cycle, 1, stamp, k != 8)]
        stamp = (stamp[0], stamp[1] + 1) if stamp[1] + 1 < (6, 5)[stamp[0] & 1] else (stamp[0] + 1, 0)
    ticks = Timebase(200, short=(6, 5)).run(frames, end=1020 + 512 * 17 + 200).ticks
    assert ticks[0].kind == "unseated" and ticks[1].timestamp == (0, 0)
    states_a, valid_a = link_trace(ticks, 0)
    states_b, valid_b = link_trace(ticks, 1)
    assert states_a == [X] + [C] * 6 + [U] * 12
    assert states_b == [X] + [C] * 6 + [U] * 2 + [X] + [C] * 2 + [U] * 7
    assert valid_a == [False] * 7 + [True] * 12
    assert valid_b == [False] * 7 + [True] * 2 + [False] * 3 + [True] * 7


def test_untrained_link_stays_down():
    frames = [Frame(1020 + 512 * k, link, (0, k)) for k in range(6) for link in (0, 1)]
    ticks = Timebase(200, short=(6, 5)).run(frames, end=1020 + 512 * 5 + 1).ticks
    states, valid = link_trace(ticks, 1, trained=lambda cycle: cycle > 2600)
    assert states == [D, D, D, D, D, X, C]
    assert not any(valid)


def test_jump_excludes_every_link():
    # Seconds of 6 and 5 blocks. Both links are used from (1, 0) and jump
    # together from (2, 1) to (4, 0), which takes them out until (5, 0).
    stamps = [(0, k) for k in range(6)] + [(1, k) for k in range(5)] + [(2, 0), (2, 1)]
    stamps += [(4, k) for k in range(6)] + [(5, k) for k in range(5)] + [(6, 0)]
    frames = [Frame(1020 + 512 * k, link, stamp) for k, stamp in enumerate(stamps) for link in (0, 1)]
    ticks = Timebase(200, short=(6, 5)).run(frames, end=1020 + 512 * (len(stamps) - 1) + 200).ticks
    jump = ticks.index(next(t for t in ticks if t.kind == "jump"))
    assert ticks[jump].timestamp == (4, 0) and ticks[jump].status == (OK, OK)
    for link in (0, 1):
        states, valid = link_trace(ticks, link)
        assert states == [X] + [C] * 6 + [U] * 7 + [X] + [C] * 5 + [U] * 6
        assert valid == [False] * 7 + [True] * 7 + [False] * 6 + [True] * 6
