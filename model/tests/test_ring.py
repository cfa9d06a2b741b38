import numpy as np
import pytest

from bfmodel.board import Board, Timeline
from bfmodel.frames import pack_ring_frame, unpack_ring_frame
from bfmodel.packets import unpack_payload
from bfmodel.ring import Ring, requantize
from bfmodel.stimulus import Stimulus, Tone, quantize_weights, random_weights, steering_weights

SLOTS = [3, 50, 100, 191]


def round13(exact):
    return np.where(exact >= 0, (exact + 4096) >> 13, -((-exact + 4096) >> 13))


def direct_partial(stimulus, weights, k, stamp, links=(True, True)):
    x_i, x_q = stimulus.board_samples(k, *stamp)
    keep = np.repeat(links, 6)[:, None]
    w_i, w_q = weights[k]
    exact_i = ((x_i * w_i - x_q * w_q) * keep).reshape(6, 2, 192).sum(0).T.ravel()
    exact_q = ((x_i * w_q + x_q * w_i) * keep).reshape(6, 2, 192).sum(0).T.ravel()
    return round13(exact_i), round13(exact_q), exact_i, exact_q


def make_ring(size=8, short=(34, 33), start=(10, 0), positions=None, shift=5, rms=20.0, tones=(),
              weights=None, numbers=None, select_numbers=None, mode=200):
    timeline = Timeline(mode, start, short)
    ring = Ring(size, timeline, positions, requant_shift=shift)
    stimulus = Stimulus(5, rms, tones)
    table = {}
    for k, board in ring.boards.items():
        table[k] = weights(k) if weights else random_weights(3, k)
        board.load_active(*table[k], number=(numbers or {}).get(k, 1), slots=SLOTS,
                          select_number=(select_numbers or {}).get(k, 2))
        board.output_enable = 3

    def inputs(k, tick):
        return stimulus.board_samples(k, *timeline.timestamp(tick)), (True, True), False
    return ring, timeline, stimulus, table, inputs


@pytest.fixture(scope="module")
def full_ring():
    ring, timeline, stimulus, weights, inputs = make_ring()
    ring.run(34 + 33 + 32 + 1, inputs)
    return ring, timeline, stimulus, weights


def test_schedule(full_ring):
    ring = full_ring[0]
    for k, frames in ring.frames.items():
        assert frames[0]["tick"] == 0 and frames[0]["sent_at"] == 2 + 2 * k
        assert all(f["sent_at"] == f["tick"] + 2 + 2 * k for f in frames)
        assert [f["tick"] for f in frames] == list(range(len(frames)))


def test_beamlets_are_sum_of_rounded_partials(full_ring):
    ring, timeline, stimulus, weights = full_ring
    single_rounding_differs = 0
    for frame in ring.frames[7]:
        stamp = timeline.timestamp(frame["tick"])
        parts = [direct_partial(stimulus, weights, k, stamp) for k in range(8)]
        sum_i = np.clip(sum(p[0] for p in parts), -524287, 524287)
        sum_q = np.clip(sum(p[1] for p in parts), -524287, 524287)
        assert (frame["sums_i"] == sum_i).all() and (frame["sums_q"] == sum_q).all()
        assert frame["contributor_mask"] == 0xFF and frame["partial_mask"] == 0 and not frame["saturated"]
        single_rounding_differs += int((round13(sum(p[2] for p in parts)) != sum_i).sum())

        # requantizer, shift 5
        out = np.where(sum_i >= 0, (sum_i + 16) >> 5, -((-sum_i + 16) >> 5))
        assert (frame["out_i"] == np.clip(out, -127, 127)).all()
    assert single_rounding_differs > 0


def test_packets_carry_the_requantized_frames(full_ring):
    ring, timeline = full_ring[0], full_ring[1]
    by_block = {(f["second"], f["block"]): f for f in ring.frames[7]}
    assert ring.packets
    for packet in ring.packets:
        decoded = unpack_payload(packet["payload"])
        assert decoded["count"] == min(3, timeline.length(packet["second"]) - packet["block"])
        for n in range(decoded["count"]):
            frame = by_block[(packet["second"], packet["block"] + n)]
            slots = slice(192 * packet["port"], 192 * packet["port"] + 192)
            assert (decoded["beamlets"][n, :, :, 0].ravel() == frame["out_i"][slots]).all()
            assert (decoded["beamlets"][n, :, :, 1].ravel() == frame["out_q"][slots]).all()
            assert decoded["contributor_masks"][n] == 0xFF


def test_correlation_matrix_equals_direct(full_ring):
    ring, timeline, stimulus, _ = full_ring
    second = 11
    blocks = [timeline.timestamp(n) for n in range(timeline.first(second), timeline.first(second + 1))]
    x = np.zeros((96, len(blocks), 4), complex)
    for k in range(8):
        for t, stamp in enumerate(blocks):
            x_i, x_q = stimulus.board_samples(k, *stamp)
            x[12 * k:12 * k + 12, t] = (x_i + 1j * x_q)[:, SLOTS]
    for j in range(4):
        expected = x[:, :, j] @ x[:, :, j].conj().T
        matrix = np.zeros((96, 96), complex)
        for k in range(8):
            bank = ring.boards[k].completed[second]["correlator"]
            assert bank["intact"] and bank["second"] == second and bank["bank"] == 1
            assert bank["counts"].tolist() == [33] * 32
            matrix[12 * k:12 * k + 12] = bank["real"][:, j] + 1j * bank["imag"][:, j]
        assert np.array_equal(matrix, expected)


def test_statistics_match_direct(full_ring):
    ring, timeline, stimulus, weights = full_ring
    second = 11
    stamps = [timeline.timestamp(n) for n in range(timeline.first(second), timeline.first(second + 1))]
    for k in (0, 7):
        power = sum((lambda s: s[0] ** 2 + s[1] ** 2)(stimulus.board_samples(k, *stamp)) for stamp in stamps)
        assert (ring.boards[k].completed[second]["subband"]["value"] == power).all()
    beamlet = 0
    for stamp in stamps:
        parts = [direct_partial(stimulus, weights, k, stamp) for k in range(4)]
        beamlet = beamlet + sum(p[0] for p in parts) ** 2 + sum(p[1] for p in parts) ** 2
    assert (ring.boards[3].completed[second]["beamlet"]["value"] == beamlet).all()


def test_readout_registers(full_ring):
    board = full_ring[0].boards[2]
    bank = 1
    assert board.read(0x20000 + 0x8000 * bank + 4 * (384 * 5 + 96 * 2 + 40) + 2) == \
        int(board.correlator.imag[bank, 2, 40, 5]) & 0xFFFFFFFF
    value = int(board.correlator.real[bank, 3, 95, 11])
    high = board.read(0x20000 + 0x8000 * bank + 4 * (384 * 11 + 96 * 3 + 95) + 1)
    low = board.read(0x20000 + 0x8000 * bank + 4 * (384 * 11 + 96 * 3 + 95))
    assert ((high << 32) | low) - ((high >> 31) << 64) == value
    assert board.read(0x10000 + 32 * bank + 4 * 6 + 2 + 1) == board.correlator.count[bank, 6, 1, 1]
    power = int(board.subband.value[bank, 7, 100])
    assert board.read(0x40000 + 0x2000 * bank + 2 * (192 * 7 + 100)) == power & 0xFFFFFFFF
    assert board.read(0x40000 + 0x2000 * bank + 2 * (192 * 7 + 100) + 1) == power >> 32
    assert board.read(0x48000 + 0x800 * bank + 2 * 300) == int(board.beamlet.value[bank, 300]) & 0xFFFFFFFF
    assert board.read(0x0031) & 1 and board.read(0x0030) == board.correlator.complete_second


def test_wrapped_group_timestamps():
    ring, timeline, _, _, inputs = make_ring(short=(13, 12), start=(5, 0))
    ring.run(40, inputs)
    frames = {k: {f["tick"]: unpack_ring_frame(f["words"]) for f in ring.frames[k]} for k in range(8)}

    # position 0 uses wrapped frames from the first block of second 6 on
    T = timeline.index(7, 5)
    assert T == 30 and timeline.timestamp(T - 16) == (6, 2)
    zero = frames[0][T]["groups"]
    assert [(g["source"], g["second"], g["block"], g["present"]) for g in zero] == \
        [(0, 7, 5, True)] + [(s, 6, 2, True) for s in (7, 6, 5, 4, 3, 2)]
    three = frames[3][T]["groups"]
    assert [(g["source"], g["second"], g["block"]) for g in three] == \
        [(3, 7, 5), (2, 7, 5), (1, 7, 5), (0, 7, 5), (7, 6, 2), (6, 6, 2), (5, 6, 2)]
    assert not frames[0][timeline.index(5, 11) + 16]["groups"][1]["present"]
    assert frames[0][timeline.index(6, 0) + 16]["groups"][1]["present"]
    assert all(g["present"] and g["link_a"] and g["link_b"] and g["select_set"] == 2 for g in three)

    # before the wrapped frames exist, position 0 sends placeholders
    early = frames[0][3]["groups"]
    stamp = timeline.timestamp(3 - 16)
    assert [(g["source"], g["second"], g["block"]) for g in early[1:]] == \
        [(s, stamp[0], stamp[1]) for s in (7, 6, 5, 4, 3, 2)]
    assert not any(g["present"] or g["link_a"] or g["link_b"] or g["samples_i"].any() for g in early[1:])


def test_contributor_masks_with_missing_board():
    ring, timeline, stimulus, weights, inputs = make_ring(positions=[0, 1, 2, 4, 5, 6, 7])
    ring.run(24, inputs)
    masks = {k: {f["contributor_mask"] for f in ring.frames[k]} for k in ring.boards}
    assert masks == {0: {0x01}, 1: {0x03}, 2: {0x07}, 4: {0x10}, 5: {0x30}, 6: {0x70}, 7: {0xF0}}
    assert ring.boards[4].ring_input.state == 1
    for frame in ring.frames[7]:
        stamp = timeline.timestamp(frame["tick"])
        parts = [direct_partial(stimulus, weights, k, stamp) for k in (4, 5, 6, 7)]
        assert (frame["sums_i"] == sum(p[0] for p in parts)).all()
    first = ring.frames[4][0]
    assert [g["present"] for g in first["groups"]] == [True] + [False] * 6
    assert [g["source"] for g in first["groups"]] == [4, 3, 2, 1, 0, 7, 6]
    stamps = [(g["second"], g["block"]) for g in ring.frames[4][10]["groups"]]
    assert stamps == [timeline.timestamp(10)] * 5 + [timeline.timestamp(10 - 16)] * 2


def test_weight_set_mismatch():
    ring, timeline, stimulus, weights, inputs = make_ring(numbers={2: 9})
    ring.run(20, inputs)
    for frame in ring.frames[7]:
        assert frame["contributor_mask"] == 0xFB and frame["weight_set"] == 1
        stamp = timeline.timestamp(frame["tick"])
        parts = [direct_partial(stimulus, weights, k, stamp) for k in (0, 1, 3, 4, 5, 6, 7)]
        assert (frame["sums_q"] == sum(p[1] for p in parts)).all()
    assert {f["weight_set"] for f in ring.frames[2]} == {1}

    ring, timeline, stimulus, weights, inputs = make_ring(numbers={0: 4})
    ring.run(20, inputs)
    assert {(f["contributor_mask"], f["weight_set"]) for f in ring.frames[7]} == {(0x01, 4)}


def test_select_set_mismatch():
    ring, timeline, _, _, inputs = make_ring(short=(40, 40), select_numbers={5: 3})
    ring.run(40 + 40 + 32 + 1, inputs)
    counts = {k: ring.boards[k].completed[11]["correlator"]["counts"].reshape(8, 4) for k in range(8)}
    assert (counts[5][5] == 40).all() and not counts[5][[0, 1, 2, 3, 4, 6, 7]].any()
    for k in (0, 1, 2, 3, 4, 6, 7):
        assert not counts[k][5].any() and (counts[k][[s for s in range(8) if s != 5]] == 40).all()


def test_corrupt_ring_frame_excludes_until_next_second():
    ring, timeline, _, _, inputs = make_ring(short=(13, 12), start=(5, 0))
    ring.add_fault(3, (6, 4), "corrupt")
    ring.run(60, inputs)
    masks = {(f["second"], f["block"]): f["contributor_mask"] for f in ring.frames[3]}
    assert masks[(6, 3)] == 0x0F
    assert all(masks[(6, b)] == 0x08 for b in range(4, 12))
    assert masks[(7, 0)] == 0x0F
    assert ring.boards[3].crc_errors == [0, 0, 1]
    assert ring.boards[3].ring_input.state == 3

    ring, timeline, _, _, inputs = make_ring(short=(13, 12), start=(5, 0))
    ring.add_fault(5, (6, 2), "time")
    ring.add_fault(6, (6, 12), "drop")
    ring.run(60, inputs)
    masks5 = {(f["second"], f["block"]): f["contributor_mask"] for f in ring.frames[5]}
    masks6 = {(f["second"], f["block"]): f["contributor_mask"] for f in ring.frames[6]}
    assert masks5[(6, 1)] == 0x3F and masks5[(6, 2)] == 0x20 and masks5[(7, 0)] == 0x3F

    # a loss in the last block of a second turns Candidate only at the next first block
    assert masks6[(6, 11)] == 0x60 and masks6[(6, 12)] == 0x40
    assert masks6[(7, 0)] == 0x40 and masks6[(7, 11)] == 0x40 and masks6[(8, 0)] == 0x7F
    assert ring.boards[5].crc_errors == [0, 0, 0]


def test_saturation_is_flagged_and_symmetric():
    corner = quantize_weights(np.full((12, 192), (1 - 1j) / np.sqrt(2)))
    ring, timeline, _, _, _ = make_ring(weights=lambda k: corner, shift=0)

    def inputs(k, tick):
        sign = 1 if tick % 2 == 0 else -1
        return (np.full((12, 192), 2047 * sign), np.full((12, 192), 2047 * sign)), (True, True), False
    ring.run(20, inputs)
    frames = ring.frames[7]
    assert frames
    for index, frame in enumerate(frames):
        sign = 1 if frame["tick"] % 2 == 0 else -1
        # own saturations reach the header of the next frame
        assert frame["saturated"] == (index > 0)
        assert (frame["sums_i"] == 524287 * sign).all()
        assert frame["sums_i"].min() > -524288
        assert (frame["out_i"] == 127 * sign).all()
    # seven partials of 69,476 quarter LSB stay in range, the eighth saturates every sum
    assert not any(f["saturated"] for k in range(7) for f in ring.frames[k])
    assert ring.boards[7].sat_count == 384 * len(frames)
    assert ring.boards[7].read(0x0018) == 384 * len(frames)
    ring.boards[7].write(0x0018, 0)
    assert ring.boards[7].read(0x0018) == 0


@pytest.mark.parametrize("mode, amplitude", [(160, 1959.6), (200, 1752.7)])
def test_tone_40db_not_clipped(mode, amplitude):
    tone = Tone(amplitude, [77], phase_seed=8)
    ring, timeline, _, _, inputs = make_ring(mode=mode, short=None, start=(3, 0), rms=1.0, tones=[tone],
                                             weights=lambda k: steering_weights(tone.phases, k), shift=12)
    ring.run(20, inputs)
    expected = 4 * 48 * amplitude
    for frame in ring.frames[7]:
        assert not frame["saturated"]
        for pol in (0, 1):
            s = frame["sums_i"][2 * 77 + pol]
            assert abs(s - expected) < 0.002 * expected
            assert abs(frame["sums_q"][2 * 77 + pol]) < 0.002 * expected
            assert abs(frame["out_i"][2 * 77 + pol]) < 127
    assert ring.boards[7].clipped == 0 and ring.boards[7].sat_count == 0
    assert max(abs(s) for f in ring.frames[7] for s in f["sums_i"]) < 524287

    # the inputs stay inside 12 bits
    for k in range(8):
        x_i, x_q = Stimulus(5, 1.0, [tone]).board_samples(k, 3, 0)
        assert np.abs(x_i[:, 77]).max() < 2047 and np.abs(x_q[:, 77]).max() < 2047

    # shift 3 keeps the noise and clips the tone
    out_i, _, clipped = requantize(ring.frames[7][0]["sums_i"], ring.frames[7][0]["sums_q"], 3)
    assert out_i[154] == 127 and clipped > 0


def test_completion_is_4n_blocks_after_the_second():
    ring, timeline, _, _, inputs = make_ring(size=4, short=(20, 20), start=(2, 0))
    last = timeline.first(3) - 1
    ring.run(last + 16, inputs)
    assert all(2 not in board.completed for board in ring.boards.values())
    ring.tick(last + 16, inputs)
    assert all(2 in board.completed for board in ring.boards.values())
    assert ring.boards[0].read(0x0030) == 2


def test_small_ring_columns():
    ring, timeline, stimulus, _, inputs = make_ring(size=3, short=(20, 20), start=(2, 0))
    ring.run(60, inputs)
    frame = ring.frames[1][30]
    assert [g is None or g["present"] for g in frame["groups"]][:2] == [True, True]
    words = frame["words"]
    assert all(w == 0 for w in words[484 + 2 * 38:750])
    bank = ring.boards[1].completed[3]["correlator"]
    assert bank["counts"].reshape(8, 4)[:3].min() == 20 and not bank["counts"].reshape(8, 4)[3:].any()
    assert not bank["real"][:, :, 36:].any()


def test_weight_arm_and_swap():
    timeline = Timeline(200, (10, 0), (40, 40))
    ring = Ring(2, timeline)
    early, board = ring.boards[1], ring.boards[0]
    assert board.write(0x0023, 12) == "UNSEATED"
    stimulus = Stimulus(1, 10.0)

    def inputs(k, tick):
        return stimulus.board_samples(k, *timeline.timestamp(tick)), (True, True), False
    ring.run(17, inputs)
    assert board.write(0x1000 + 256 * 3 + 9, (16384 << 16) | 0xC000) == "OK"
    assert board.write(0x1000 + 256 * 3 + 9, 0x80008000) == "RANGE"
    assert board.write(0x1000 + 256 * 3 + 200, 0) == "BAD_ADDRESS"
    assert board.write(0x0020, 6) == "OK"

    # second 12 starts at block 80: 64 blocks after tick 16 is accepted, 63 after tick 17 is late
    assert early.write(0x0023, 12) == "OK"
    ring.tick(17, inputs)
    assert board.write(0x0023, 12) == "LATE"
    assert board.write(0x0023, 10) == "LATE"
    assert board.write(0x0023, 13) == "OK"
    assert board.write(0x0023, 14) == "BUSY"
    assert board.write(0x1000, 1) == "ARMED" and board.write(0x0020, 1) == "ARMED"
    assert board.read(0x0025) & 0xFF01 == 1 and board.read(0x0026) == 13
    assert board.write(0x0028, 1) == "OK" and board.read(0x0025) & 1 == 0
    assert board.write(0x0023, 12) == "LATE"
    ring.tick(18, inputs)
    assert board.write(0x0023, 13) == "OK"

    for tick in range(19, 120):
        ring.tick(tick, inputs)
    assert board.read(0x0025) & 1 and board.read(0x4000 + 256 * 3 + 9) == 0
    ring.tick(120, inputs)
    assert board.read(0x0025) == (6 << 8) | 4
    assert board.read(0x4000 + 256 * 3 + 9) == (16384 << 16) | 0xC000
    assert board.write(0x1000 + 256 * 3 + 9, 0) == "OK"
    assert board.partials[120]["weight_set"] == 6 and board.partials[119]["weight_set"] == 0
    assert early.active["weights"] == 1 and early.armed["weights"] is None


def test_upstream_flags_are_or_ed():
    timeline = Timeline(160, (4, 0), (20, 20))
    board = Board(2, 4, timeline)
    board.load_active(*random_weights(1, 2), number=3)
    stimulus = Stimulus(2, 30.0)
    upstream_sums = np.full(384, 1000)
    sent = []
    for tick in range(12):
        header = {"second": 4, "block": tick - 6, "sender": 1, "size": 4, "weight_set": 3,
                  "contributor_mask": 0x03, "partial_mask": 0x02, "saturated": tick == 8, "disturbed": tick == 9}
        words = pack_ring_frame(header, upstream_sums, -upstream_sums, [None] * 7)
        upstream = unpack_ring_frame(words) if tick >= 6 else None
        links = (True, tick != 1)
        frame = board.step(tick, stimulus.board_samples(2, 4, tick), links, upstream, disturbed=tick == 4)
        sent.append(frame)
    flags = [(f["block"], f["contributor_mask"], f["partial_mask"], f["saturated"], f["disturbed"])
             for f in sent if f is not None]
    assert flags == [(0, 0x07, 0x02, False, False), (1, 0x07, 0x06, False, False),
                     (2, 0x07, 0x02, True, False), (3, 0x07, 0x02, False, True),
                     (4, 0x07, 0x02, False, True), (5, 0x07, 0x02, False, False)]
    assert board.disturbed == {4}
