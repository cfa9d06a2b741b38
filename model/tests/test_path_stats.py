import numpy as np
import pytest

from bfmodel.board import Board, Timeline
from bfmodel.case import CaseRun, case_stimulus, normalize
from bfmodel.frames import pack_fb_frame

# ADDRESSES AND FIELDS
DC_SLOT = 0x0032
EPOCH = 0x0012
WEIGHT_SET_NUMBER = 0x0020
ARM_WEIGHTS = 0x0023
PATH_STATS = 0x4A000
STATS_DC_SLOT = 0x4A030
BLOCKS_SUMMED_A = 0x4A031
BLOCKS_SUMMED_B = 0x4A032
BEAMLET_POWER_SETS = 0x4A033
BANK = 0x40

NONE = 255
MIXED = 1 << 16
NO_FRAME = 1 << 17
LONGEST_SECOND = 195313

# Sample codes (I, Q) and whether the sample is an overflow
CODES = [((-2048, 0), 1), ((-2047, 0), 1), ((2047, 0), 1), ((0, -2048), 1), ((0, -2047), 1), ((0, 2047), 1),
         ((-2048, -2048), 1), ((2047, -2047), 1), ((-2047, 2047), 1),
         ((2046, 0), 0), ((-2046, 0), 0), ((0, 2046), 0), ((0, -2046), 0), ((2046, -2046), 0), ((0, 0), 0),
         ((-5, 31), 0)]
FULL_SCALE = [pair for pair, counted in CODES if counted]


def zeros():
    return np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64)


def make_board(start=(4, 0), short=(40, 41)):
    return Board(0, 2, Timeline(200, start, short))


def signed(word):
    assert 0 <= word <= 0xFFFFFFFF
    return word - (1 << 32) if word & (1 << 31) else word


def read_bank(board, bank):
    base = PATH_STATS + BANK * bank
    return {"overflow": [board.read(base + 4 * path) for path in range(12)],
            "dc_i": [signed(board.read(base + 4 * path + 1)) for path in range(12)],
            "dc_q": [signed(board.read(base + 4 * path + 2)) for path in range(12)],
            "slot": board.read(STATS_DC_SLOT + BANK * bank),
            "blocks": (board.read(BLOCKS_SUMMED_A + BANK * bank), board.read(BLOCKS_SUMMED_B + BANK * bank)),
            "sets": board.read(BEAMLET_POWER_SETS + BANK * bank)}


def assert_cleared(bank):
    assert bank["overflow"] == [0] * 12 and bank["dc_i"] == [0] * 12 and bank["dc_q"] == [0] * 12
    assert bank["slot"] == NONE and bank["blocks"] == (0, 0) and bank["sets"] == NO_FRAME


def run(board, first, samples, links=(True, True)):
    """Step the board from tick first, one block per entry of samples."""
    for offset, (x_i, x_q) in enumerate(samples):
        board.step(first + offset, (x_i, x_q), links)
    return first + len(samples)


def fb_frames(timeline, n, x_i, x_q, drop=()):
    second, block = timeline.timestamp(n)
    return [None if link in drop else
            pack_fb_frame(second, block, timeline.mode200, 0, x_i[6 * link:6 * link + 6].T,
                          x_q[6 * link:6 * link + 6].T)
            for link in (0, 1)]


# OVERFLOW COUNT

def test_overflow_codes_in_every_path():
    x_i, x_q = zeros()
    expected = []
    for path in range(12):
        used = 96 + 8 * path
        for slot in range(used):
            x_i[path, slot], x_q[path, slot] = CODES[(slot + 5 * path) % len(CODES)][0]
        expected.append(sum(CODES[(slot + 5 * path) % len(CODES)][1] for slot in range(used)))
    assert len(set(expected)) > 1

    board = make_board()
    run(board, 0, [(x_i, x_q)] * 3)
    assert read_bank(board, 0)["overflow"] == [3 * count for count in expected]
    assert read_bank(board, 1)["overflow"] == [0] * 12


def test_overflow_every_path_and_slot():
    # Block b puts one full-scale sample in every path, path p at slot
    # (b + 17 p) mod 192, and fills the rest with codes +/-2046.
    board = make_board(short=(200, 201))
    signs = np.where(np.arange(192) % 2 == 0, 1, -1)
    for block in range(192):
        x_i = np.tile(2046 * signs, (12, 1))
        x_q = np.tile(-2046 * signs, (12, 1))
        for path in range(12):
            slot = (block + 17 * path) % 192
            x_i[path, slot], x_q[path, slot] = FULL_SCALE[(block + path) % len(FULL_SCALE)]
        board.step(block, (x_i, x_q), (True, True))
        assert read_bank(board, 0)["overflow"] == [block + 1] * 12, f"block {block}"


# DC-OFFSET SUMS

def test_dc_sums_take_the_latched_slot_only():
    rng = np.random.default_rng(31)
    blocks = [(rng.integers(-2048, 2048, (12, 192)), rng.integers(-2048, 2048, (12, 192))) for _ in range(10)]
    board = make_board()
    assert board.write(DC_SLOT, 37) == "OK"
    run(board, 0, blocks)

    bank = read_bank(board, 0)
    assert bank["slot"] == 37
    assert bank["dc_i"] == [sum(int(x_i[path, 37]) for x_i, _ in blocks) for path in range(12)]
    assert bank["dc_q"] == [sum(int(x_q[path, 37]) for _, x_q in blocks) for path in range(12)]
    assert min(bank["dc_i"] + bank["dc_q"]) < 0 < max(bank["dc_i"] + bank["dc_q"])
    overflow = [sum(int(((abs(x_i[path]) >= 2047) | (abs(x_q[path]) >= 2047)).sum()) for x_i, x_q in blocks)
                for path in range(12)]
    assert bank["overflow"] == overflow and sum(overflow) > 0


def test_dc_slot_none_sums_nothing():
    x_i = np.full((12, 192), -2048, np.int64)
    x_q = np.full((12, 192), 2047, np.int64)
    board = make_board()
    assert board.read(DC_SLOT) == NONE
    tick = run(board, 0, [(x_i, x_q)] * 40)
    bank = read_bank(board, 0)
    assert bank["slot"] == NONE and bank["dc_i"] == [0] * 12 and bank["dc_q"] == [0] * 12
    assert bank["overflow"] == [40 * 192] * 12

    # a slot for seconds 5 and 6, then none again from second 7
    assert board.write(DC_SLOT, 0) == "OK"
    tick = run(board, tick, [(x_i, x_q)] * 41)
    assert read_bank(board, 1)["slot"] == 0 and read_bank(board, 1)["dc_i"] == [-2048 * 41] * 12
    tick = run(board, tick, [(x_i, x_q)] * 3)
    assert board.write(DC_SLOT, NONE) == "OK"
    tick = run(board, tick, [(x_i, x_q)] * 37)
    assert read_bank(board, 0)["slot"] == 0 and read_bank(board, 0)["dc_q"] == [2047 * 40] * 12
    run(board, tick, [(x_i, x_q)] * 5)
    bank = read_bank(board, 1)
    assert bank["slot"] == NONE and bank["dc_i"] == [0] * 12 and bank["dc_q"] == [0] * 12
    assert bank["overflow"] == [5 * 192] * 12


def test_dc_slot_latched_at_block_0():
    # Slot s carries I = s and Q = -s - path, so each sum names the slot it took.
    x_i = np.tile(np.arange(192), (12, 1))
    x_q = -x_i - np.arange(12)[:, None]
    board = make_board()
    assert board.write(DC_SLOT, 11) == "OK"
    run(board, 0, [(x_i, x_q)] * 6)

    # mid-second write waits for the next second
    assert board.write(DC_SLOT, 44) == "OK"
    tick = run(board, 6, [(x_i, x_q)] * 34)
    bank = read_bank(board, 0)
    assert bank["slot"] == 11 and bank["dc_i"] == [11 * 40] * 12
    assert bank["dc_q"] == [(-11 - path) * 40 for path in range(12)]

    # write in the last block of the second, before the tick of block 0
    assert board.write(DC_SLOT, 33) == "OK"
    tick = run(board, tick, [(x_i, x_q)])
    assert board.write(DC_SLOT, 22) == "OK"
    tick = run(board, tick, [(x_i, x_q)] * 40)
    bank = read_bank(board, 1)
    assert bank["slot"] == 33 and bank["dc_i"] == [33 * 41] * 12
    assert bank["dc_q"] == [(-33 - path) * 41 for path in range(12)]
    assert read_bank(board, 0)["slot"] == 11

    run(board, tick, [(x_i, x_q)])
    bank = read_bank(board, 0)
    assert bank["slot"] == 22 and bank["dc_i"] == [22] * 12


def test_seat_in_mid_second_keeps_the_old_slot():
    # DC_SLOT is written before the seat, and the second of the seat has no
    # tick of block 0, so its bank sums nothing and reports none.
    x_i, x_q = zeros()
    x_i[:, 0], x_q[:, 0] = 100, -7
    board = make_board(start=(4, 7))
    assert board.write(DC_SLOT, 0) == "OK"
    tick = run(board, 0, [(x_i, x_q)] * 33)
    bank = read_bank(board, 0)
    assert bank["slot"] == NONE and bank["dc_i"] == [0] * 12 and bank["blocks"] == (33, 33)
    run(board, tick, [(x_i, x_q)] * 41)
    bank = read_bank(board, 1)
    assert bank["slot"] == 0 and bank["dc_i"] == [4100] * 12 and bank["dc_q"] == [-287] * 12


# DC_SLOT REGISTER

def test_dc_slot_register_range():
    board = make_board()
    assert board.read(DC_SLOT) == NONE
    for data, status, value in [(0, "OK", 0), (191, "OK", 191), (192, "RANGE", 191), (254, "RANGE", 191),
                                (255, "OK", 255), (256, "RANGE", 255), (256 + 7, "RANGE", 255),
                                (0xFFFFFFFF, "RANGE", 255), (100, "OK", 100), (0x1C0, "RANGE", 100)]:
        assert board.write(DC_SLOT, data) == status, data
        assert board.read(DC_SLOT) == value, data

    # a refused write leaves the slot summed
    x_i = np.tile(np.arange(192), (12, 1))
    assert board.write(DC_SLOT, 192) == "RANGE"
    run(board, 0, [(x_i, x_i)] * 2)
    assert read_bank(board, 0)["slot"] == 100 and read_bank(board, 0)["dc_i"] == [200] * 12


def test_core_reset_keeps_dc_slot():
    x_i = np.tile(np.arange(192) + 1, (12, 1))
    x_q = np.zeros((12, 192), np.int64)
    x_q[4, 150] = 2047
    board = make_board(start=(3, 35))
    board.load_active(np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64), number=6)
    assert board.write(DC_SLOT, 17) == "OK"
    tick = run(board, 0, [(x_i, x_q)] * 16)
    assert read_bank(board, 0)["slot"] == 17 and read_bank(board, 0)["blocks"] == (10, 10)
    assert read_bank(board, 1)["blocks"] == (6, 6) and read_bank(board, 1)["overflow"][4] == 6
    assert read_bank(board, 0)["sets"] == read_bank(board, 1)["sets"] == 0x0606

    # reset at the last tick of (4, 9)
    assert board.write(DC_SLOT, 40) == "OK"
    board.reset_statistics()
    assert board.read(DC_SLOT) == 40
    assert_cleared(read_bank(board, 0))
    assert_cleared(read_bank(board, 1))

    # the latched copy still names 17 for the rest of the second
    tick = run(board, tick, [(x_i, x_q)])
    bank = read_bank(board, 0)
    assert bank["slot"] == 17 and bank["dc_i"] == [18] * 12 and bank["blocks"] == (1, 1)
    assert bank["overflow"] == [0] * 4 + [1] + [0] * 7
    run(board, tick, [(x_i, x_q)] * 30)
    bank = read_bank(board, 1)
    assert bank["slot"] == 40 and bank["dc_i"] == [41] * 12 and bank["blocks"] == (1, 1)


# BLOCKS SUMMED

def test_invalid_link_adds_nothing():
    x_i = np.full((12, 192), -2048, np.int64)
    x_q = np.full((12, 192), -2048, np.int64)
    links = [(True, True)] * 10 + [(False, True)] * 4 + [(True, False)] * 7 + [(False, False)] * 3
    board = make_board()
    assert board.write(DC_SLOT, 3) == "OK"
    for tick, valid in enumerate(links):
        board.step(tick, (x_i, x_q), valid)
    bank = read_bank(board, 0)
    assert bank["blocks"] == (17, 14)
    assert bank["overflow"] == [17 * 192] * 6 + [14 * 192] * 6
    assert bank["dc_i"] == bank["dc_q"] == [-2048 * 17] * 6 + [-2048 * 14] * 6


def test_blocks_summed_after_a_seat_and_a_loss():
    # Seated at (4, 7). Link B loses (4, 20) and rejoins at (5, 0).
    board = make_board(start=(4, 7))
    timeline = board.timeline
    x_i, x_q = zeros()
    x_i[0, 0], x_q[6, 0] = -2048, 2047
    assert board.write(DC_SLOT, 0) == "OK"
    for n in range(33 + 41):
        drop = (1,) if timeline.timestamp(n) == (4, 20) else ()
        board.step(n, fb_frames(timeline, n, x_i, x_q, drop))
        if n == 32:
            bank = read_bank(board, 0)
            assert bank["blocks"] == (33, 13)
            assert bank["overflow"] == [33] + [0] * 5 + [13] + [0] * 5
            assert bank["dc_i"] == [0] * 12 and bank["slot"] == NONE
    bank = read_bank(board, 1)
    assert bank["blocks"] == (41, 41) and bank["slot"] == 0
    assert bank["overflow"] == [41] + [0] * 5 + [41] + [0] * 5
    assert bank["dc_i"] == [-2048 * 41] + [0] * 11 and bank["dc_q"] == [0] * 6 + [2047 * 41] + [0] * 5


def test_free_running_second_latches_and_sums_nothing():
    x_i = np.full((12, 192), -2048, np.int64)
    board = make_board(start=(4, 30))
    assert board.write(DC_SLOT, 9) == "OK"
    tick = run(board, 0, [(x_i, x_i)] * 10)
    bank = read_bank(board, 0)
    assert bank["slot"] == NONE and bank["blocks"] == (10, 10) and bank["overflow"] == [1920] * 12

    run(board, tick, [(x_i, x_i)] * 12, links=(False, False))
    bank = read_bank(board, 1)
    assert bank["slot"] == 9 and bank["blocks"] == (0, 0)
    assert bank["overflow"] == bank["dc_i"] == bank["dc_q"] == [0] * 12
    assert read_bank(board, 0)["overflow"] == [1920] * 12


def test_nothing_summed_before_the_seat():
    board = make_board()
    assert_cleared(read_bank(board, 0))
    assert_cleared(read_bank(board, 1))


# WIDTHS

def test_widths_at_the_longest_second():
    # The board's statistics object is fed directly, because stepping the
    # board through 195,313 blocks is too slow for the unit tests.
    board = make_board(start=(4, 0), short=None)
    x_i, x_q = zeros()
    x_i[7], x_q[7] = -2048, -2048
    x_i[2] = 2047
    for _ in range(LONGEST_SECOND):
        board.counts.add_block(4, 1, x_i, x_q, 100, (True, True))

    base = PATH_STATS + 4 * 7
    assert board.read(base) == 37500096 == 0x23C34C0
    assert board.read(base + 1) == board.read(base + 2) == 0xE8287800
    assert signed(board.read(base + 1)) == -400001024
    base = PATH_STATS + 4 * 2
    assert board.read(base) == 37500096 and board.read(base + 1) == 399805711 and board.read(base + 2) == 0
    assert board.read(BLOCKS_SUMMED_A) == board.read(BLOCKS_SUMMED_B) == LONGEST_SECOND
    assert board.read(STATS_DC_SLOT) == 100
    assert [board.read(PATH_STATS + 4 * path) for path in range(12) if path not in (2, 7)] == [0] * 10


# BANKS

def test_bank_parity_and_restart():
    board = make_board()
    samples = {}
    for count in (1, 2, 3):
        x_i, x_q = zeros()
        x_i[2, 9:9 + count] = -2047
        x_q[2, 60] = 5 * count
        samples[count] = (x_i, x_q)
    assert board.write(DC_SLOT, 60) == "OK"
    tick = run(board, 0, [samples[1]] * 40)
    assert read_bank(board, 0)["overflow"][2] == 40 and read_bank(board, 1)["overflow"][2] == 0

    tick = run(board, tick, [samples[2]] * 41)
    first, second = read_bank(board, 0), read_bank(board, 1)
    assert first["overflow"][2] == 40 and first["dc_q"][2] == 200 and first["blocks"] == (40, 40)
    assert second["overflow"][2] == 82 and second["dc_q"][2] == 410 and second["blocks"] == (41, 41)

    # first block of second 6 restarts bank 0 only
    run(board, tick, [samples[3]])
    first, second = read_bank(board, 0), read_bank(board, 1)
    assert first["overflow"][2] == 3 and first["dc_q"][2] == 15 and first["blocks"] == (1, 1)
    assert second["overflow"][2] == 82 and second["dc_q"][2] == 410 and second["blocks"] == (41, 41)


def test_jump_back_restarts_the_bank():
    # Both links present (4, 0) at the tick of (4, 15). The board jumps back,
    # the epoch moves on and every input is out until second 5.
    board = make_board()
    timeline = board.timeline
    x_i, x_q = zeros()
    x_i[1, 5], x_q[1, 5] = -2047, 300
    assert board.write(DC_SLOT, 5) == "OK"
    for n in range(15):
        board.step(n, fb_frames(timeline, n, x_i, x_q))
    bank = read_bank(board, 0)
    assert bank["overflow"][1] == 15 and bank["dc_i"][1] == -2047 * 15 and bank["blocks"] == (15, 15)
    assert board.read(EPOCH) == 1

    # the jump lands on block 0, so it latches the slot written meanwhile
    assert board.write(DC_SLOT, 6) == "OK"
    for n in range(15, 15 + 40):
        board.step(n, fb_frames(timeline, n - 15, x_i, x_q))
        bank = read_bank(board, 0)
        assert bank["overflow"] == bank["dc_i"] == bank["dc_q"] == [0] * 12 and bank["blocks"] == (0, 0)
    assert board.read(EPOCH) == 2 and bank["slot"] == 6
    x_q[1, 6] = -9
    board.step(55, fb_frames(timeline, 40, x_i, x_q))
    bank = read_bank(board, 1)
    assert bank["overflow"][1] == 1 and bank["dc_i"][1] == 0 and bank["dc_q"][1] == -9 and bank["blocks"] == (1, 1)


def test_epoch_change_restarts_a_bank():
    board = make_board()
    x_i, x_q = zeros()
    x_i[11, 191] = 2047
    for epoch, expected in ((1, 1), (1, 2), (2, 1), (2, 2), (1, 1)):
        board.counts.add_block(4, epoch, x_i, x_q, 191, (True, False))
        assert board.read(PATH_STATS + 4 * 11) == expected and board.read(PATH_STATS + 4 * 11 + 1) == 2047 * expected
        assert board.read(BLOCKS_SUMMED_A) == expected and board.read(BLOCKS_SUMMED_B) == 0


# REGISTER MAP

def test_register_map_of_both_banks():
    board = make_board()
    expected = {}
    for bank, second, slot, sets in ((0, 4, 50, (3, 8)), (1, 5, 191, (0xFE,))):
        x_i, x_q = zeros()
        for path in range(12):
            x_i[path, :path + 1 + 12 * bank] = -2048
            x_i[path, slot] = 100 * path - 550 - bank
            x_q[path, slot] = 7 - 3 * path + 1000 * bank
        blocks_b = 3 + bank
        for block in range(5):
            link_b = block < blocks_b
            fed_i, fed_q = x_i.copy(), x_q.copy()
            fed_i[6:] *= link_b
            fed_q[6:] *= link_b
            board.counts.add_block(second, 1, fed_i, fed_q, slot, (True, link_b))
        for number in sets:
            board.beamlet.add_block(second, 1, np.zeros(384), np.zeros(384), number)

        base = PATH_STATS + BANK * bank
        for path in range(12):
            blocks = 5 if path < 6 else blocks_b
            expected[base + 4 * path] = blocks * (path + 1 + 12 * bank)
            expected[base + 4 * path + 1] = (blocks * (100 * path - 550 - bank)) & 0xFFFFFFFF
            expected[base + 4 * path + 2] = (blocks * (7 - 3 * path + 1000 * bank)) & 0xFFFFFFFF
        expected[base + 0x30] = slot
        expected[base + 0x31] = 5
        expected[base + 0x32] = blocks_b
        expected[base + 0x33] = sets[0] | (sets[-1] << 8) | (MIXED if len(set(sets)) > 1 else 0)
    assert expected[PATH_STATS + 1] == 0xFFFFF542 and expected[PATH_STATS + 0x33] == 0x10803

    for address in range(PATH_STATS, PATH_STATS + 2 * BANK):
        if address in expected:
            assert board.read(address) == expected[address], hex(address)
            assert board.write(address, 0) == "READ_ONLY", hex(address)
        else:
            offset = (address - PATH_STATS) % BANK
            assert offset % 4 == 3 if offset < 0x30 else offset > 0x33
            with pytest.raises(KeyError):
                board.read(address)
            assert board.write(address, 0) == "BAD_ADDRESS", hex(address)
    assert len(expected) == 2 * 40
    for address in (PATH_STATS - 1, PATH_STATS + 2 * BANK, PATH_STATS + 0xFF):
        with pytest.raises(KeyError):
            board.read(address)
        assert board.write(address, 0) == "BAD_ADDRESS", hex(address)
    assert all(board.read(address) == value for address, value in expected.items())


# BEAMLET_POWER_SETS

@pytest.mark.parametrize("numbers, word", [
    ([], NO_FRAME), ([5], 0x0505), ([5, 5, 5], 0x0505), ([5, 7], MIXED | 0x0705), ([5, 7, 5], MIXED | 0x0505),
    ([0xC8, 0xC8], 0xC8C8), ([0, 0xFF, 0xFF], MIXED | 0xFF00)])
def test_beamlet_power_sets(numbers, word):
    board = make_board()
    for number in numbers:
        board.beamlet.add_block(7, 1, np.ones(384), np.ones(384), number)
    assert board.read(BEAMLET_POWER_SETS + BANK) == word
    assert board.read(BEAMLET_POWER_SETS) == NO_FRAME


def test_beamlet_power_sets_restart():
    board = make_board()
    for number in (4, 9, 4):
        board.beamlet.add_block(6, 1, np.ones(384), np.ones(384), number)
    assert board.read(BEAMLET_POWER_SETS) == MIXED | 0x0404
    board.beamlet.add_block(8, 1, np.ones(384), np.ones(384), 12)
    assert board.read(BEAMLET_POWER_SETS) == 0x0C0C
    board.beamlet.add_block(8, 2, np.ones(384), np.ones(384), 13)
    assert board.read(BEAMLET_POWER_SETS) == 0x0D0D


def test_beamlet_power_sets_across_a_weight_swap():
    # Frames leave two ticks after their block at position 0, so the last
    # frames of second 5 are summed after the swap with their own number.
    board = make_board()
    x_i, x_q = zeros()
    x_i[:, :] = 50
    board.load_active(np.full((12, 192), 1000, np.int64), np.zeros((12, 192), np.int64), number=1)
    assert read_bank(board, 0)["sets"] == read_bank(board, 1)["sets"] == NO_FRAME
    tick = run(board, 0, [(x_i, x_q)])
    assert board.write(WEIGHT_SET_NUMBER, 2) == "OK" and board.write(ARM_WEIGHTS, 6) == "OK"
    tick = run(board, tick, [(x_i, x_q)] * 41)
    assert read_bank(board, 0)["sets"] == 0x0101 and read_bank(board, 1)["sets"] == NO_FRAME
    tick = run(board, tick, [(x_i, x_q)] * 40)
    assert read_bank(board, 1)["sets"] == 0x0101
    run(board, tick, [(x_i, x_q)] * 5)
    assert read_bank(board, 0)["sets"] == 0x0202 and read_bank(board, 1)["sets"] == 0x0101


# CASE PATCHES

def patched(patches, ring_size=3):
    return case_stimulus(normalize({"ring_size": ring_size, "noise_rms": 0.0, "patches": patches}))


def test_patch_replacement_and_saturation():
    stimulus = patched([
        {"paths": [0], "slots": [4], "i": 2000, "add_i": 100},
        {"paths": [1], "slots": [4], "i": -2000, "add_i": -100},
        {"paths": [2], "slots": [4], "add_q": 3000},
        {"paths": [3], "slots": [4], "add_i": 10}, {"paths": [3], "slots": [4], "i": 7},
        {"paths": [4], "slots": [4], "i": 7}, {"paths": [4], "slots": [4], "add_i": 10},
        {"paths": [5], "slots": [4], "add_i": -1500}, {"paths": [5], "slots": [4], "add_i": -1500},
        {"paths": [6], "slots": [4], "i": 2047, "add_i": -5000},
        {"paths": [7], "slots": [4], "i": -2048, "q": 2047},
        {"paths": [8], "slots": [4], "q": 100, "add_q": -101}])
    x_i, x_q = stimulus.board_samples(1, 4, 0)
    assert x_i[:, 4].tolist() == [2047, -2048, 0, 7, 17, -2048, -2048, -2048, 0, 0, 0, 0]
    assert x_q[:, 4].tolist() == [0, 0, 2047, 0, 0, 0, 0, 2047, -1, 0, 0, 0]
    assert not np.delete(x_i, 4, axis=1).any() and not np.delete(x_q, 4, axis=1).any()


def test_patch_selection():
    stimulus = patched([
        {"boards": [1], "paths": [2, 5], "slots": [7, 8], "seconds": [4], "blocks": [3, 5], "i": 2047},
        {"boards": 2, "q": -2048},
        {"paths": [0], "slots": [0], "add_i": 5}])
    for board in range(3):
        for second in (3, 4, 5):
            for block in range(8):
                x_i, x_q = stimulus.board_samples(board, second, block)
                want_i, want_q = zeros()
                want_i[0, 0] = 5
                if board == 1 and second == 4 and 3 <= block <= 5:
                    want_i[np.ix_([2, 5], [7, 8])] = 2047
                if board == 2:
                    want_q[:] = -2048
                assert np.array_equal(x_i, want_i) and np.array_equal(x_q, want_q), (board, second, block)


@pytest.mark.parametrize("patch", [
    {"paths": [12], "i": 0}, {"paths": [-1], "i": 0}, {"slots": [192], "i": 0}, {"slots": [-1], "i": 0},
    {"boards": 3, "i": 0}, {"boards": [0, 3], "i": 0}, {"boards": -1, "i": 0},
    {}, {"add_i": 0, "add_q": 0}, {"paths": [], "i": 0}, {"slots": [], "i": 0}, {"seconds": [], "i": 0},
    {"i": 2048}, {"i": -2049}, {"q": 2048}, {"q": -2049}, {"blocks": [5, 4], "i": 0}])
def test_patch_refused(patch):
    with pytest.raises(ValueError):
        normalize({"ring_size": 3, "patches": [patch]})


def test_patch_accepted_at_the_limits():
    case = normalize({"ring_size": 3, "dc_slot": 191, "patches": [
        {"boards": 2, "paths": [11], "slots": [191], "i": -2048, "q": 2047},
        {"boards": [0, 1, 2], "paths": [0], "slots": [0], "blocks": [4, 4], "add_i": -5000}]})
    assert len(case["patches"]) == 2
    assert normalize({"dc_slot": 255})["dc_slot"] == 255


@pytest.mark.parametrize("dc_slot, writes", [(None, []), (255, []), (0, [0]), (191, [191])])
def test_case_dc_slot_written_with_the_configuration(dc_slot, writes):
    case = {"ring_size": 2, "start": [4, 0], "short": [40, 41], "blocks": 1}
    if dc_slot is not None:
        case["dc_slot"] = dc_slot
    config = CaseRun(case).config
    for k in (0, 1):
        assert [(stamp, data, status) for stamp, address, data, status in config[k] if address == DC_SLOT] == \
            [(None, data, "OK") for data in writes]


@pytest.mark.parametrize("dc_slot", [192, 254, 256, -1])
def test_case_dc_slot_refused(dc_slot):
    with pytest.raises(ValueError):
        normalize({"dc_slot": dc_slot})


def test_case_patches_reach_the_counts():
    case = {"ring_size": 2, "start": [4, 0], "short": [40, 41], "blocks": 92, "noise_rms": 0.0, "dc_slot": 10,
            "patches": [{"boards": [1], "paths": [3], "slots": [10, 11], "seconds": [4], "i": -2048},
                        {"boards": [1], "paths": [3], "slots": [10], "add_q": 9},
                        {"boards": 0, "paths": [11], "slots": [191], "blocks": [5, 9], "q": 2047}]}
    result = CaseRun(case).run()
    counts = {k: board.completed for k, board in result.ring.boards.items()}
    four, five = counts[1][4]["counts"], counts[1][5]["counts"]
    assert four["overflow"].tolist() == [0, 0, 0, 80] + [0] * 8 and four["dc_slot"] == 10
    assert four["dc_i"].tolist() == [0, 0, 0, -2048 * 40] + [0] * 8
    assert four["dc_q"].tolist() == [0, 0, 0, 9 * 40] + [0] * 8 and four["blocks"].tolist() == [40, 40]
    assert five["overflow"].tolist() == [0] * 12 and five["dc_i"].tolist() == [0] * 12
    assert five["dc_q"].tolist() == [0, 0, 0, 9 * 41] + [0] * 8 and five["blocks"].tolist() == [41, 41]
    for second in (4, 5):
        other = counts[0][second]["counts"]
        assert other["overflow"].tolist() == [0] * 11 + [5]
        assert not other["dc_i"].any() and not other["dc_q"].any()

    bank = read_bank(result.ring.boards[1], 1)
    assert bank["slot"] == 10 and bank["dc_q"] == [0, 0, 0, 9 * 41] + [0] * 8 and bank["blocks"] == (41, 41)
