import numpy as np
import pytest

from bfmodel.board import Board, Timeline
from bfmodel.stimulus import Stimulus

from reference import (ARM_SELECT, ARM_STATUS, ARM_WEIGHTS, BEAMLET_POWER, BEAMLET_POWER_SETS, BLOCKS_SUMMED_A,
                       BLOCKS_SUMMED_B, CORRELATION, DISARM, GRID_EXPONENT, GRID_EXPONENT_ACTIVE,
                       GRID_EXPONENT_POL, GRID_EXPONENT_POL_ACTIVE, GRID_MANTISSA, GRID_MANTISSA_ACTIVE,
                       GRID_MANTISSA_POL, GRID_MANTISSA_POL_ACTIVE, PATH_STATS, STATS_BANK, STATS_DC_SLOT,
                       SUBBAND_POWER, VALID_COUNT, WEIGHT, WEIGHT_ACTIVE, WEIGHT_SET_NUMBER, code_address, held,
                       weight_word)

SLOTS = [0, 10, 97, 191]
IDLE_PAGES = {GRID_EXPONENT: ("exponent", None), GRID_MANTISSA: ("mantissa", None),
              GRID_EXPONENT_POL: ("exponent", 0), GRID_EXPONENT_POL + 256: ("exponent", 1),
              GRID_MANTISSA_POL: ("mantissa", 0), GRID_MANTISSA_POL + 256: ("mantissa", 1)}
ACTIVE_PAGES = {GRID_EXPONENT_ACTIVE: ("exponent", 0), GRID_MANTISSA_ACTIVE: ("mantissa", 0),
                GRID_EXPONENT_POL_ACTIVE: ("exponent", 0), GRID_EXPONENT_POL_ACTIVE + 256: ("exponent", 1),
                GRID_MANTISSA_POL_ACTIVE: ("mantissa", 0), GRID_MANTISSA_POL_ACTIVE + 256: ("mantissa", 1)}
RESET = {"exponent": 0, "mantissa": 128}
ZEROS = (np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64))


def make_board(seat=True):
    timeline = Timeline(200, (3, 0), (40, 40))
    board = Board(0, 2, timeline)
    if seat:
        board.step(0, ZEROS, (True, True))
    return board, timeline


def codes(board, slot, active=False):
    """(e X, e Y, U X, U Y) of a slot, read through the per-polarization registers."""
    return tuple(board.read(code_address(field, pol, slot, active))
                 for field in ("exponent", "mantissa") for pol in (0, 1))


def every_code(board):
    return [codes(board, slot, active) for slot in range(192) for active in (False, True)]


# RESET VALUES AND ADDRESSING

def test_codes_read_their_reset_values():
    board, _ = make_board(seat=False)
    for slot in range(192):
        for base, (field, _) in list(IDLE_PAGES.items()) + list(ACTIVE_PAGES.items()):
            assert board.read(base + slot) == RESET[field], hex(base + slot)
    assert board.read(GRID_MANTISSA + 5) == 128 and board.read(GRID_MANTISSA_ACTIVE + 5) == 128


def test_slot_address_writes_both_polarizations_and_reads_x():
    board, _ = make_board()
    for n, slot in enumerate(SLOTS):
        assert board.write(GRID_EXPONENT + slot, 3 + n) == "OK"
        assert board.write(GRID_MANTISSA + slot, 200 + n) == "OK"
        assert codes(board, slot) == (3 + n, 3 + n, 200 + n, 200 + n)
        assert board.read(GRID_EXPONENT + slot) == 3 + n and board.read(GRID_MANTISSA + slot) == 200 + n

        # one polarization at a time, and the slot address follows X only
        assert board.write(code_address("exponent", 1, slot), 11) == "OK"
        assert codes(board, slot) == (3 + n, 11, 200 + n, 200 + n)
        assert board.write(code_address("mantissa", 1, slot), 131) == "OK"
        assert codes(board, slot) == (3 + n, 11, 200 + n, 131)
        assert board.read(GRID_EXPONENT + slot) == 3 + n and board.read(GRID_MANTISSA + slot) == 200 + n
        assert board.write(code_address("exponent", 0, slot), 14) == "OK"
        assert board.write(code_address("mantissa", 0, slot), 250) == "OK"
        assert codes(board, slot) == (14, 11, 250, 131)
        assert board.read(GRID_EXPONENT + slot) == 14 and board.read(GRID_MANTISSA + slot) == 250

    # other slots and the active bank keep their values
    for slot in range(192):
        assert codes(board, slot, active=True) == (0, 0, 128, 128)
        if slot not in SLOTS:
            assert codes(board, slot) == (0, 0, 128, 128)


def test_exponent_and_mantissa_writes_leave_each_other():
    board, _ = make_board()
    assert board.write(GRID_MANTISSA + 40, 201) == "OK"
    assert board.write(GRID_EXPONENT + 40, 9) == "OK"
    assert codes(board, 40) == (9, 9, 201, 201)
    assert board.write(GRID_EXPONENT + 40, 0) == "OK"
    assert codes(board, 40) == (0, 0, 201, 201)
    assert board.write(code_address("mantissa", 0, 40), 128) == "OK"
    assert board.write(code_address("exponent", 1, 40), 15) == "OK"
    assert codes(board, 40) == (0, 15, 128, 201)
    assert board.write(GRID_MANTISSA + 40, 255) == "OK"
    assert codes(board, 40) == (0, 15, 255, 255)
    assert codes(board, 39) == codes(board, 41) == (0, 0, 128, 128)


def test_active_copies_are_read_only():
    board, _ = make_board()
    assert board.write(GRID_EXPONENT + 7, 5) == "OK" and board.write(GRID_MANTISSA + 7, 170) == "OK"
    before = every_code(board)
    for base in ACTIVE_PAGES:
        for slot in range(192):
            assert board.write(base + slot, 3) == "READ_ONLY", hex(base + slot)
            assert board.write(base + slot, 200) == "READ_ONLY", hex(base + slot)
    assert every_code(board) == before


@pytest.mark.parametrize("base", list(IDLE_PAGES) + list(ACTIVE_PAGES) + [0x2400, 0x6400])
def test_slots_above_191_have_no_register(base):
    board, _ = make_board()
    before = every_code(board)
    for slot in (192, 200, 255) if base not in (0x2400, 0x6400) else (0, 100, 191):
        assert board.write(base + slot, 1) == "BAD_ADDRESS", hex(base + slot)
        assert board.write(base + slot, 130) == "BAD_ADDRESS", hex(base + slot)
        with pytest.raises(KeyError):
            board.read(base + slot)
    assert every_code(board) == before


@pytest.mark.parametrize("base", list(IDLE_PAGES))
def test_code_range(base):
    field = IDLE_PAGES[base][0]
    board, _ = make_board()
    legal, illegal = ((0, 15, 4), (16, 31, 255)) if field == "exponent" else ((128, 255, 205), (127, 256, 0))
    for value in legal:
        assert board.write(base + 12, value) == "OK"
        assert board.read(base + 12) == value
    for value in illegal:
        assert board.write(base + 12, value) == "RANGE"
        assert board.read(base + 12) == legal[-1]


# ORDER OF REFUSALS

def test_armed_before_held_before_range():
    board, timeline = make_board()
    assert board.write(ARM_WEIGHTS, 4) == "LATE" and held(board)
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    for base in IDLE_PAGES:
        field = IDLE_PAGES[base][0]
        bad, good = (16, 1) if field == "exponent" else (127, 130)
        assert board.write(base + 3, bad) == "ARMED" and board.write(base + 3, good) == "ARMED"
    assert board.write(WEIGHT_SET_NUMBER, 1) == "ARMED"
    assert board.write(WEIGHT + 3, weight_word(100, 0)) == "ARMED"

    assert board.write(DISARM, 1) == "OK" and board.read(ARM_STATUS) & 7 == 4
    for base in IDLE_PAGES:
        field = IDLE_PAGES[base][0]
        bad, good = (16, 1) if field == "exponent" else (127, 130)
        assert board.write(base + 3, bad) == "HELD" and board.write(base + 3, good) == "HELD"
    assert codes(board, 3) == (0, 0, 128, 128)

    assert board.write(WEIGHT_SET_NUMBER, 1) == "OK"
    for tick in range(1, 18):
        board.step(tick, ZEROS, (True, True))
    assert not held(board)
    for base in IDLE_PAGES:
        field = IDLE_PAGES[base][0]
        bad, good = (16, 1) if field == "exponent" else (127, 130)
        assert board.write(base + 3, bad) == "RANGE" and board.write(base + 3, good) == "OK"


def test_select_arm_does_not_hold_codes():
    board, _ = make_board()
    assert board.write(ARM_SELECT, 5) == "OK" and board.read(ARM_STATUS) & 7 == 2
    assert board.write(GRID_EXPONENT + 3, 2) == "OK" and board.write(GRID_MANTISSA + 3, 140) == "OK"
    assert codes(board, 3) == (2, 2, 140, 140)


# SWAP

def test_codes_swap_with_the_weights():
    board, timeline = make_board()
    assert board.write(WEIGHT + 10, weight_word(3000, -20)) == "OK"
    assert board.write(WEIGHT + 256 + 10, weight_word(300, 7)) == "OK"
    for field, pol, value in (("exponent", 0, 4), ("mantissa", 0, 205), ("exponent", 1, 7), ("mantissa", 1, 164)):
        assert board.write(code_address(field, pol, 10), value) == "OK"
    assert board.write(GRID_EXPONENT + 11, 2) == "OK" and board.write(GRID_MANTISSA + 11, 150) == "OK"

    # the hold is clear since configuration, so the number follows the codes
    assert board.write(WEIGHT_SET_NUMBER, 4) == "OK"
    assert board.write(ARM_WEIGHTS, 5) == "OK"
    assert board.write(GRID_EXPONENT + 12, 1) == "ARMED"

    swap = timeline.first(5)
    for tick in range(1, swap):
        board.step(tick, ZEROS, (True, True))
    assert board.read(ARM_STATUS) & 7 == 1
    assert codes(board, 10, active=True) == (0, 0, 128, 128) and codes(board, 10) == (4, 7, 205, 164)
    board.step(swap, ZEROS, (True, True))

    # the written bank is active, the old active bank is idle
    assert board.read(ARM_STATUS) & 0xFF07 == 0x0404
    assert codes(board, 10, active=True) == (4, 7, 205, 164) and codes(board, 11, active=True) == (2, 2, 150, 150)
    assert board.read(GRID_EXPONENT_ACTIVE + 10) == 4 and board.read(GRID_MANTISSA_ACTIVE + 10) == 205
    assert board.read(WEIGHT_ACTIVE + 10) == weight_word(3000, -20)
    assert board.read(WEIGHT_ACTIVE + 256 + 10) == weight_word(300, 7)
    assert codes(board, 10) == codes(board, 11) == (0, 0, 128, 128)
    assert board.read(WEIGHT + 10) == 0 and board.read(WEIGHT_SET_NUMBER) == 0

    # the next set is written into the old bank once the hold is released
    assert board.write(code_address("exponent", 1, 10), 9) == "HELD"
    assert board.write(WEIGHT_SET_NUMBER, 6) == "OK"
    for tick in range(swap + 1, swap + 18):
        board.step(tick, ZEROS, (True, True))
    assert board.write(code_address("exponent", 1, 10), 9) == "OK"
    assert codes(board, 10) == (0, 9, 128, 128) and codes(board, 10, active=True) == (4, 7, 205, 164)


# READ-ONLY REGIONS

SINGLE_READ_ONLY = [0x0000, 0x0001, 0x0003, 0x0010, 0x0011, 0x0012, 0x0013, 0x0014, 0x0015, 0x0016, 0x0017,
                    0x0019, 0x001A, 0x0025, 0x0026, 0x0027, 0x0030, 0x0031, 0x0062]


def read_only_regions():
    """Every address of every R region of the register map, by name."""
    regions = {"registers": SINGLE_READ_ONLY,
               "WEIGHT_ACTIVE": [WEIGHT_ACTIVE + 256 * path + slot for path in range(12) for slot in range(192)],
               "VALID_COUNT": [VALID_COUNT + 32 * bank + n for bank in (0, 1) for n in range(32)],
               "CORRELATION": [CORRELATION + 0x8000 * bank + n for bank in (0, 1) for n in range(4 * 384 * 12)],
               "SUBBAND_POWER": [SUBBAND_POWER + 0x2000 * bank + n for bank in (0, 1) for n in range(2 * 192 * 12)],
               "BEAMLET_POWER": [BEAMLET_POWER + 0x800 * bank + n for bank in (0, 1) for n in range(2 * 384)],
               "PATH_STATS": [PATH_STATS + STATS_BANK * bank + 4 * path + w
                              for bank in (0, 1) for path in range(12) for w in range(3)],
               "bank words": [base + STATS_BANK * bank for bank in (0, 1)
                              for base in (STATS_DC_SLOT, BLOCKS_SUMMED_A, BLOCKS_SUMMED_B, BEAMLET_POWER_SETS)]}
    regions.update({name: [base + slot for slot in range(192)] for base, name in (
        (GRID_EXPONENT_ACTIVE, "GRID_EXPONENT_ACTIVE"), (GRID_MANTISSA_ACTIVE, "GRID_MANTISSA_ACTIVE"),
        (GRID_EXPONENT_POL_ACTIVE, "GRID_EXPONENT_POL_ACTIVE X"),
        (GRID_EXPONENT_POL_ACTIVE + 256, "GRID_EXPONENT_POL_ACTIVE Y"),
        (GRID_MANTISSA_POL_ACTIVE, "GRID_MANTISSA_POL_ACTIVE X"),
        (GRID_MANTISSA_POL_ACTIVE + 256, "GRID_MANTISSA_POL_ACTIVE Y"))})
    return regions


@pytest.fixture(scope="module")
def busy_board():
    # a board with data in both statistics banks, an active set and a pending arm
    timeline = Timeline(200, (3, 0), (40, 41))
    board = Board(0, 2, timeline)
    stimulus = Stimulus(9, 300.0)
    w_i, w_q = np.random.default_rng(43).integers(-20000, 20000, (2, 12, 192))
    board.load_active(w_i, w_q, number=3, exponent=2, mantissa=150)
    assert board.write(0x0032, 17) == "OK"
    for tick in range(45):
        board.step(tick, stimulus.board_samples(0, *timeline.timestamp(tick)), (True, True))
    assert board.write(ARM_WEIGHTS, 6) == "OK"
    return board


@pytest.mark.parametrize("name", list(read_only_regions()))
def test_writes_to_read_only_regions_are_refused(busy_board, name):
    addresses = read_only_regions()[name]
    modelled = [a for a in addresses if a not in (0x0000, 0x0001, 0x0003, 0x0013, 0x0019, 0x001A, 0x0062)]
    before = [busy_board.read(a) for a in modelled]
    if name != "registers":
        assert any(before), name
    for address in addresses:
        for data in (0, 0xFFFFFFFF, 0x12345678):
            assert busy_board.write(address, data) == "READ_ONLY", hex(address)
    assert [busy_board.read(a) for a in modelled] == before


@pytest.mark.parametrize("address", [
    WEIGHT_ACTIVE + 192, WEIGHT_ACTIVE + 256 * 11 + 192, WEIGHT_ACTIVE + 256 * 11 + 255, VALID_COUNT + 64,
    CORRELATION + 4 * 384 * 12, CORRELATION + 0x8000 + 4 * 384 * 12, CORRELATION + 0x10000,
    SUBBAND_POWER + 2 * 192 * 12, SUBBAND_POWER + 0x2000 + 2 * 192 * 12, SUBBAND_POWER + 0x4000,
    BEAMLET_POWER + 768, BEAMLET_POWER + 0x800 + 768, BEAMLET_POWER + 0x1000,
    PATH_STATS + 3, PATH_STATS + STATS_BANK + 4 * 11 + 3, PATH_STATS + 0x34, PATH_STATS + 2 * STATS_BANK])
def test_gaps_beside_read_only_regions_have_no_register(busy_board, address):
    assert busy_board.write(address, 1) == "BAD_ADDRESS"
    with pytest.raises(KeyError):
        busy_board.read(address)
