import numpy as np
import pytest

from bfmodel.board import Board, Timeline

from reference import (ARM_SELECT, ARM_STATUS, ARM_WEIGHTS, DISARM, GRID_EXPONENT, GRID_MANTISSA,
                       SELECT_SET_NUMBER, WEIGHT, WEIGHT_SET_NUMBER, code_address, held, weight_word)

ZEROS = (np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64))
CODE_WRITES = [(GRID_EXPONENT + 9, 2), (GRID_MANTISSA + 9, 140), (code_address("exponent", 1, 9), 3),
               (code_address("mantissa", 0, 9), 200)]


def make_board():
    timeline = Timeline(200, (3, 0), (40, 40))
    board = Board(0, 2, timeline)
    board.step(0, ZEROS, (True, True))
    return board, timeline


def step(board, ticks):
    for tick in ticks:
        board.step(tick, ZEROS, (True, True))


def code_statuses(board):
    return {board.write(address, value) for address, value in CODE_WRITES}


def late_hold():
    """A seated board whose hold a late weight arm has set, at tick 0 of a 40-block second."""
    board, timeline = make_board()
    assert board.write(ARM_WEIGHTS, 4) == "LATE" and held(board)
    return board, timeline


# EVENTS THAT SET THE HOLD

def test_configuration_leaves_the_hold_clear():
    board, _ = make_board()
    assert board.read(ARM_STATUS) & 7 == 0
    assert code_statuses(board) == {"OK"}


def test_new_number_sets_the_hold_of_a_clear_board():
    # blocks issued before the write still take the idle bank, so the codes are held to the 17th tick
    board, _ = make_board()
    assert board.read(ARM_STATUS) & 7 == 0 and board.read(WEIGHT_SET_NUMBER) == 0
    assert board.write(WEIGHT_SET_NUMBER, 8) == "OK"
    assert board.read(ARM_STATUS) & 7 == 4
    assert code_statuses(board) == {"HELD"}
    for tick in range(1, 17):
        step(board, [tick])
        assert board.read(ARM_STATUS) & 7 == 4, tick
    step(board, [17])
    assert board.read(ARM_STATUS) & 7 == 0
    assert code_statuses(board) == {"OK"}


def test_same_number_leaves_a_clear_hold():
    board, _ = make_board()
    assert board.write(WEIGHT_SET_NUMBER, 0) == "OK"
    assert board.read(ARM_STATUS) & 7 == 0

    # also a repeat of a number whose release has passed
    assert board.write(WEIGHT_SET_NUMBER, 8) == "OK"
    step(board, range(1, 18))
    assert board.write(WEIGHT_SET_NUMBER, 8) == "OK"
    assert board.read(ARM_STATUS) & 7 == 0
    step(board, range(18, 40))
    assert not held(board)
    assert code_statuses(board) == {"OK"}


def test_swap_sets_the_hold():
    board, timeline = make_board()
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    swap = timeline.first(5)
    for tick in range(1, swap):
        step(board, [tick])
        assert board.read(ARM_STATUS) & 7 == 1
    assert code_statuses(board) == {"ARMED"}
    step(board, [swap])
    assert board.read(ARM_STATUS) & 7 == 4
    assert code_statuses(board) == {"HELD"}

    # weights, the number and reads are not held
    assert board.write(WEIGHT + 9, weight_word(5, 5)) == "OK"
    assert board.read(GRID_EXPONENT + 9) == 0 and board.read(GRID_MANTISSA + 9) == 128
    step(board, range(swap + 1, swap + 60))
    assert held(board)


@pytest.mark.parametrize("lead, status", [(63, "LATE"), (64, "OK")])
def test_late_weight_arm_sets_the_hold(lead, status):
    board, timeline = make_board()
    now = timeline.first(5) - lead
    step(board, range(1, now + 1))
    assert board.write(ARM_WEIGHTS, 5) == status
    assert held(board) == (status == "LATE")
    assert code_statuses(board) == ({"HELD"} if status == "LATE" else {"ARMED"})


def test_late_select_arm_leaves_the_hold():
    board, _ = make_board()
    assert board.write(ARM_SELECT, 4) == "LATE" and not held(board)
    assert code_statuses(board) == {"OK"}


def test_unseated_arm_leaves_the_hold():
    board = Board(0, 2, Timeline(200, (3, 0), (40, 40)))
    assert board.write(ARM_WEIGHTS, 5) == "UNSEATED" and not held(board)
    assert code_statuses(board) == {"OK"}


def test_core_reset_sets_the_hold_and_drops_the_arm():
    board, _ = make_board()
    assert board.write(ARM_WEIGHTS, 5) == "OK" and board.write(ARM_SELECT, 5) == "OK"
    board.reset_arms()
    assert board.read(ARM_STATUS) & 7 == 4
    assert code_statuses(board) == {"HELD"}
    assert board.write(WEIGHT_SET_NUMBER, 3) == "OK"


def test_disarm_leaves_the_hold():
    board, _ = late_hold()
    assert board.write(ARM_WEIGHTS, 6) == "OK"
    assert board.write(DISARM, 1) == "OK" and board.read(ARM_STATUS) & 7 == 4
    assert code_statuses(board) == {"HELD"}


# RELEASE

def test_new_number_releases_the_hold_at_the_17th_tick():
    board, _ = late_hold()
    assert board.read(WEIGHT_SET_NUMBER) == 0
    assert board.write(WEIGHT_SET_NUMBER, 8) == "OK"
    for tick in range(1, 17):
        step(board, [tick])
        assert held(board), tick
        assert code_statuses(board) == {"HELD"}, tick
    step(board, [17])
    assert not held(board)
    assert code_statuses(board) == {"OK"}
    assert (board.read(GRID_EXPONENT + 9), board.read(code_address("exponent", 1, 9))) == (2, 3)


def test_same_number_keeps_the_hold():
    board, _ = late_hold()
    assert board.write(WEIGHT_SET_NUMBER, 0) == "OK"
    step(board, range(1, 40))
    assert held(board)

    # a repeat of a new number neither restarts nor cancels its release
    assert board.write(WEIGHT_SET_NUMBER, 5) == "OK"
    step(board, range(40, 50))
    assert board.write(WEIGHT_SET_NUMBER, 5) == "OK"
    step(board, range(50, 56))
    assert held(board)
    step(board, [56])
    assert not held(board)


def test_other_writes_keep_the_hold():
    board, _ = late_hold()
    assert board.write(SELECT_SET_NUMBER, 9) == "OK"
    assert board.write(WEIGHT + 3, weight_word(100, 0)) == "OK"
    assert board.write(DISARM, 3) == "OK"
    step(board, range(1, 40))
    assert held(board)


def test_number_refused_while_armed_keeps_the_hold():
    board, _ = late_hold()
    assert board.write(ARM_WEIGHTS, 6) == "OK"
    assert board.write(WEIGHT_SET_NUMBER, 8) == "ARMED"
    assert board.write(DISARM, 1) == "OK"
    step(board, range(1, 40))
    assert held(board) and board.read(WEIGHT_SET_NUMBER) == 0


def late_arm(board):
    assert board.write(ARM_WEIGHTS, 4) == "LATE"


@pytest.mark.parametrize("event", [late_arm, Board.reset_arms], ids=["late arm", "core reset"])
@pytest.mark.parametrize("after", [0, 1, 8, 16])
def test_hold_event_before_the_release_cancels_it(event, after):
    board, _ = late_hold()
    assert board.write(WEIGHT_SET_NUMBER, 8) == "OK"
    step(board, range(1, after + 1))
    event(board)
    step(board, range(after + 1, 40))
    assert held(board) and code_statuses(board) == {"HELD"}

    # a further new number releases it again, counted from its own write
    assert board.write(WEIGHT_SET_NUMBER, 9) == "OK"
    step(board, range(40, 56))
    assert held(board)
    step(board, [56])
    assert not held(board) and code_statuses(board) == {"OK"}


def test_hold_event_after_the_release_sets_it_again():
    board, _ = late_hold()
    assert board.write(WEIGHT_SET_NUMBER, 8) == "OK"
    step(board, range(1, 18))
    assert not held(board)
    late_arm(board)
    step(board, range(18, 40))
    assert held(board)
