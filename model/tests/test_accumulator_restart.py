import numpy as np
import pytest

from bfmodel.board import Board, Timeline
from bfmodel.frames import pack_fb_frame
from bfmodel.stimulus import Stimulus

from reference import (BEAMLET_POWER, BLOCKS_SUMMED_A, CORRELATION, EPOCH, PATH_STATS, STATS_BANK, SUBBAND_POWER,
                       VALID_COUNT, local_partial, read_pair, read_signed_pair)

POSITION = 3                      # frames, and the products of the own group, leave 8 ticks after the block
SIZE = 4
SECOND = 5                        # 41 blocks, ticks 40 to 80
CORR_COMPLETE = 0x0030
CORR_FLAGS = 0x0031


WEIGHTS = np.random.default_rng(51).integers(-23000, 23000, (2, 12, 192))


def make_board():
    timeline = Timeline(200, (4, 0), (40, 41))
    board = Board(POSITION, SIZE, timeline)
    board.load_active(*WEIGHTS, number=1)
    return board, timeline, Stimulus(13, 900.0)


def fb_frames(stimulus, stamp, mode200=True):
    x_i, x_q = stimulus.board_samples(0, *stamp)
    return [pack_fb_frame(stamp[0], stamp[1], mode200, 0, x_i[6 * link:6 * link + 6].T, x_q[6 * link:6 * link + 6].T)
            for link in (0, 1)]


def expected_words(stimulus, stamps):
    """Accumulator words of the own group, subband power, beamlet power and path counts over blocks."""
    subband = np.zeros((12, 192), object)
    beam = np.zeros(384, object)
    real = np.zeros((12, 4, 12), object)
    imag = np.zeros((12, 4, 12), object)
    overflow = np.zeros(12, object)
    for stamp in stamps:
        x_i, x_q = (x.astype(object) for x in stimulus.board_samples(0, *stamp))
        subband += x_i ** 2 + x_q ** 2
        s_i, s_q = local_partial(x_i.astype(np.int64), x_q.astype(np.int64), *WEIGHTS)
        beam += s_i.astype(object) ** 2 + s_q.astype(object) ** 2
        own_i, own_q = x_i[:, :4], x_q[:, :4]
        real += own_i[:, :, None] * own_i.T[None] + own_q[:, :, None] * own_q.T[None]
        imag += own_q[:, :, None] * own_i.T[None] - own_i[:, :, None] * own_q.T[None]
        overflow += ((np.abs(x_i) >= 2047) | (np.abs(x_q) >= 2047)).sum(axis=1)
    return {"subband": subband, "beamlet": beam, "real": real, "imag": imag, "overflow": overflow,
            "blocks": len(stamps)}


def read_words(board, bank):
    subband = np.array([[read_pair(board, SUBBAND_POWER + 0x2000 * bank + 2 * (192 * path + slot))
                         for slot in range(192)] for path in range(12)], object)
    beam = np.array([read_pair(board, BEAMLET_POWER + 0x800 * bank + 2 * i) for i in range(384)], object)
    real = np.zeros((12, 4, 12), object)
    imag = np.zeros((12, 4, 12), object)
    for cell in range(12):
        for subband_index in range(4):
            for path in range(12):
                address = CORRELATION + 0x8000 * bank + 4 * (384 * cell + 96 * subband_index + 12 * POSITION + path)
                real[cell, subband_index, path] = read_signed_pair(board, address)
                imag[cell, subband_index, path] = read_signed_pair(board, address + 2)
    overflow = np.array([board.read(PATH_STATS + STATS_BANK * bank + 4 * path) for path in range(12)], object)
    counts = [board.read(VALID_COUNT + 32 * bank + 4 * POSITION + n) for n in range(4)]
    return {"subband": subband, "beamlet": beam, "real": real, "imag": imag, "overflow": overflow,
            "blocks": board.read(BLOCKS_SUMMED_A + STATS_BANK * bank), "counts": counts}


def assert_words(found, expected, names):
    for name in names:
        if name == "counts":
            assert found["counts"] == [expected["blocks"]] * 4
        elif name == "blocks":
            assert found["blocks"] == expected["blocks"]
        else:
            assert (found[name] == expected[name]).all(), name


TICK_WORDS = ("subband", "overflow", "blocks")            # written at the tick of the block
SENT_WORDS = ("beamlet", "real", "imag", "counts")         # written when the block's frame leaves


# JUMP AT THE END OF A SECOND

@pytest.mark.parametrize("landing", [(SECOND + 1, 0), (SECOND + 3, 0)], ids=["early first block", "other second"])
def test_jump_at_the_last_block_keeps_the_second(landing):
    # An early first block replaces the last block of the second, and a first block of another second
    # follows it. Either way 8 blocks of the second still have their products in the pipeline.
    board, timeline, stimulus = make_board()
    last = timeline.first(SECOND + 1) - (1 if landing[0] == SECOND + 1 else 0)
    for tick in range(last):
        board.step(tick, fb_frames(stimulus, timeline.timestamp(tick)))
    assert board.read(EPOCH) == 1
    board.step(last, fb_frames(stimulus, landing))
    assert board.jumps and board.read(EPOCH) == 2
    label = timeline.index(*landing)
    for tick in range(last + 1, last + 9):
        board.step(tick, fb_frames(stimulus, timeline.timestamp(label + tick - last)))

    stamps = [timeline.timestamp(n) for n in range(timeline.first(SECOND), last)]
    assert len(stamps) == (40 if landing[0] == SECOND + 1 else 41)
    expected = expected_words(stimulus, stamps)
    assert_words(read_words(board, SECOND & 1), expected, TICK_WORDS + SENT_WORDS)

    # the second completes disturbed, and its words stay
    for tick in range(last + 9, last + 20):
        board.step(tick, fb_frames(stimulus, timeline.timestamp(label + tick - last)))
    assert board.read(CORR_COMPLETE) == SECOND and board.read(CORR_FLAGS) & 2
    assert_words(read_words(board, SECOND & 1), expected, TICK_WORDS + SENT_WORDS)


# EPOCH CHANGES WITHOUT A JUMP

@pytest.mark.parametrize("changes", [1, 15, 16, 17, 32])
def test_restart_block_after_epoch_changes_overwrites(changes):
    # The epoch moves between two blocks of the second with no tick between, as core resets do. With
    # 16 or 32 changes the new tag equals the stored one, so only the restart keeps the words apart.
    board, timeline, stimulus = make_board()
    first = timeline.first(SECOND)
    restart = first + 10
    for tick in range(restart):
        board.step(tick, stimulus.board_samples(0, *timeline.timestamp(tick)), (True, True))
    for _ in range(changes):
        board.new_epoch()
    assert board.read(EPOCH) == (1 + changes) & 0xF

    def stamps(low, high):
        return [timeline.timestamp(n) for n in range(low, high)]

    # the restart block writes the tick words at once, and its frame 8 ticks later the others
    for tick in range(restart, restart + 8):
        board.step(tick, stimulus.board_samples(0, *timeline.timestamp(tick)), (True, True))
    found = read_words(board, SECOND & 1)
    assert_words(found, expected_words(stimulus, stamps(restart, restart + 8)), TICK_WORDS)
    assert_words(found, expected_words(stimulus, stamps(first, restart)), SENT_WORDS)

    for tick in range(restart + 8, restart + 14):
        board.step(tick, stimulus.board_samples(0, *timeline.timestamp(tick)), (True, True))
    found = read_words(board, SECOND & 1)
    assert_words(found, expected_words(stimulus, stamps(restart, restart + 14)), TICK_WORDS)
    assert_words(found, expected_words(stimulus, stamps(restart, restart + 6)), SENT_WORDS)


@pytest.mark.parametrize("resets", [15, 31])
def test_jump_after_resets_restarts_the_other_bank(resets):
    # Second 4 leaves bank 0 with tag (1, 0). Core resets in second 5 and a jump to (8, 0) bring the
    # epoch back to 1, so second 8 carries the same tag, and only its restart clears the old words.
    board, timeline, stimulus = make_board()
    jump = timeline.index(SECOND, 20)
    for tick in range(jump):
        board.step(tick, fb_frames(stimulus, timeline.timestamp(tick)))
    assert read_words(board, 0)["subband"].any() and read_words(board, 0)["real"].any()
    for _ in range(resets):
        board.new_epoch()
    label = timeline.index(8, 0)
    for tick in range(jump, jump + 12):
        board.step(tick, fb_frames(stimulus, timeline.timestamp(label + tick - jump)))
    assert board.read(EPOCH) == 1 and board.jumps

    # a jump drops every link until a later second, so second 8 adds nothing yet
    assert_words(read_words(board, 0), expected_words(stimulus, []), TICK_WORDS + SENT_WORDS)
