import numpy as np
import pytest

from bfmodel.beamformer import scale_code
from bfmodel.board import Timeline
from bfmodel.packets import unpack_payload
from bfmodel.ring import Ring
from bfmodel.stimulus import Stimulus

from reference import (ARM_WEIGHTS, GRID_UNKNOWN_FLAG, WEIGHT_SET_NUMBER, beamlet, beamlets, code_address, held,
                       quantize_words, write_set)

SWITCH_SECOND = 12
OLD, NEW, NEXT = 5, 6, 7
OLD_LARGEST = (0.1, 0.01)                   # largest beam weight of X and Y
NEW_LARGEST = (0.3, 0.05)


def set_codes(largest):
    exponent, mantissa = scale_code(np.array(largest))
    return np.tile(exponent, (192, 1)), np.tile(mantissa, (192, 1))


def set_words(seed, k, largest, exponent, mantissa):
    """Words of board k: beam weights up to the largest of each polarization, times g of their code."""
    rng = np.random.default_rng([seed, k])
    pol = np.arange(12) % 2
    magnitude = rng.uniform(0.0, 1.0, (12, 192)) * np.array(largest)[pol][:, None]
    weights = magnitude * np.exp(1j * rng.uniform(-np.pi, np.pi, (12, 192)))
    scale = (2.0 ** (exponent + 7) / mantissa).T[pol]
    return quantize_words(weights * scale)


def switch_ring(size, armed, idle_numbers=None):
    """Set OLD active on every board, set NEW written into every idle bank, and the arm for the switch
    second on the boards in armed. Returns the ring, the switch tick, the codes and the inputs."""
    timeline = Timeline(200, (10, 0), (34, 33))
    ring = Ring(size, timeline)
    stimulus = Stimulus(5, 40.0)
    old_codes, new_codes = set_codes(OLD_LARGEST), set_codes(NEW_LARGEST)
    for k, board in ring.boards.items():
        board.load_active(*set_words(1, k, OLD_LARGEST, *old_codes), number=OLD,
                          exponent=old_codes[0], mantissa=old_codes[1])
        write_set(board, (idle_numbers or {}).get(k, NEW), *set_words(2, k, NEW_LARGEST, *new_codes), *new_codes)
        board.output_enable = 3

    def inputs(k, tick):
        return stimulus.board_samples(k, *timeline.timestamp(tick)), (True, True), False

    ring.tick(0, inputs)
    for k in armed:
        assert ring.boards[k].write(ARM_WEIGHTS, SWITCH_SECOND) == "OK"
    return ring, timeline.first(SWITCH_SECOND), old_codes, new_codes, inputs


def run(ring, ticks, inputs, actions=None):
    for tick in ticks:
        ring.tick(tick, inputs)
        for action in (actions or {}).get(tick, []):
            action()


def with_code(codes, slot, pol, exponent, mantissa):
    out = (codes[0].copy(), codes[1].copy())
    out[0][slot, pol], out[1][slot, pol] = exponent, mantissa
    return out


def write_code(board, slot, pol, exponent, mantissa):
    statuses = {board.write(code_address("exponent", pol, slot), exponent),
                board.write(code_address("mantissa", pol, slot), mantissa)}
    assert len(statuses) == 1
    return statuses.pop()


def check_packets(ring, lost):
    """Flag bit 3 on exactly the packets that hold a block of lost, whose beamlets are zeros."""
    assert ring.packets
    for packet in ring.packets:
        payload = unpack_payload(packet["payload"])
        ticks = [ring.timeline.index(payload["second"], payload["block"] + n) for n in range(payload["count"])]
        assert bool(payload["flags"] & GRID_UNKNOWN_FLAG) == any(tick in lost for tick in ticks), ticks
        for n, tick in enumerate(ticks):
            assert payload["beamlets"][n].any() != (tick in lost), tick


def check_frames(frames, codes_of):
    """Beamlets of each frame by the formula with the codes that codes_of gives for its block, or zeros."""
    for frame in frames:
        codes = codes_of(frame["tick"])
        if codes is None:
            assert not frame["out_i"].any() and not frame["out_q"].any(), frame["tick"]
        else:
            assert (frame["out_i"] == beamlets(frame["sums_i"], codes[1], codes[0], 3)).all(), frame["tick"]
            assert (frame["out_q"] == beamlets(frame["sums_q"], codes[1], codes[0], 3)).all(), frame["tick"]


def test_codes_of_the_example_weights():
    # codes of 0.1 and 0.01, and a sum of 1,000 at shift 3 on the old and the next code
    assert [c[0].tolist() for c in set_codes(OLD_LARGEST)] == [[4, 7], [205, 164]]
    assert beamlet(1000, 205, 4, 3) == 13 and beamlet(1000, 128, 0, 3) == 125


# NEW NUMBER AFTER A SWAP

def test_old_blocks_keep_their_code_after_a_new_number():
    ring, switch, old_codes, new_codes, inputs = switch_ring(8, range(8))
    closing = ring.boards[7]
    number_at = switch + 1
    statuses = {}

    def new_number():
        assert all(board.write(WEIGHT_SET_NUMBER, NEXT) == "OK" for board in ring.boards.values())

    def code_writes(label):
        def action():
            statuses[label] = [(held(board), write_code(board, 10, 0, 0, 128)) for board in ring.boards.values()]
        return action
    run(ring, range(1, switch + 40), inputs, {number_at: [new_number], number_at + 1: [code_writes(1)],
                                               number_at + 16: [code_writes(16)], number_at + 17: [code_writes(17)]})
    assert statuses[1] == statuses[16] == [(True, "HELD")] * 8 and statuses[17] == [(False, "OK")] * 8
    assert closing.read(code_address("exponent", 0, 10)) == 0
    assert closing.read(code_address("exponent", 0, 10, active=True)) == new_codes[0][10, 0]

    # every frame of the old set on the old code, also those requantized after the number write
    assert all(f["weight_set"] == (OLD if f["tick"] < switch else NEW) for f in ring.frames[7])
    check_frames(ring.frames[7], lambda tick: old_codes if tick < switch else new_codes)
    check_packets(ring, set())
    late = [f for f in ring.frames[7] if f["tick"] < switch and f["sent_at"] > number_at]
    set7 = with_code(old_codes, 10, 0, 0, 128)
    assert len(late) == 14
    assert any((f["out_i"] != beamlets(f["sums_i"], set7[1], set7[0], 3)).any() for f in late)


@pytest.mark.parametrize("number_at", [1, 17], ids=["before the first idle decision", "after it"])
def test_new_number_with_the_closing_board_unarmed(number_at):
    ring, switch, old_codes, new_codes, inputs = switch_ring(8, range(7))
    closing = ring.boards[7]
    number_at += switch
    decided = switch + 16
    statuses, holds = {}, []

    def new_number():
        assert all(board.write(WEIGHT_SET_NUMBER, NEXT) == "OK" for board in ring.boards.values())

    def code_writes(label, exponent, mantissa):
        def action():
            statuses[label] = [write_code(board, 10, 0, exponent, mantissa) for board in ring.boards.values()]
        return action

    def watch():
        holds.append(held(closing))
    actions = {tick: [watch] for tick in range(switch, switch + 60)}
    actions[number_at].insert(0, new_number)
    actions[number_at + 1].append(code_writes(1, 0, 128))
    actions[number_at + 16].append(code_writes(16, 1, 130))
    actions[number_at + 17].append(code_writes(17, 2, 131))
    run(ring, range(1, switch + 60), inputs, actions)

    # every board is held until the 17th tick after the number
    assert statuses[1] == statuses[16] == ["HELD"] * 8 and statuses[17] == ["OK"] * 8
    if number_at == switch + 1:
        # The closing board never swapped, so the number write holds it. Its first idle decision comes
        # later, on a frame whose number is no longer the idle one, and does not hold it again.
        assert holds == [number_at <= switch + n < number_at + 17 for n in range(60)]
    else:
        # the first idle decision holds the closing board, and the number keeps it to its own 17th tick
        assert holds == [decided <= switch + n < number_at + 17 for n in range(60)]

    frames = ring.frames[7]
    assert max(f["tick"] for f in frames) > number_at + 17
    for frame in frames:
        assert frame["weight_set"] == (OLD if frame["tick"] < switch else NEW)
        assert frame["contributor_mask"] == (0xFF if frame["tick"] < switch else 0x7F)
    check_frames(frames, lambda tick: old_codes if tick < switch else new_codes if tick <= number_at else None)
    check_packets(ring, {f["tick"] for f in frames if f["tick"] > number_at})

    # blocks of the new set issued before the number and requantized after the first refused write,
    # whose code would have changed them
    early = [f for f in frames if switch <= f["tick"] <= number_at and f["sent_at"] > number_at + 1]
    assert [f["tick"] for f in early] == list(range(max(switch, number_at - 14), number_at + 1))
    refused = with_code(new_codes, 10, 0, 0, 128)
    assert all((f["out_i"] != beamlets(f["sums_i"], refused[1], refused[0], 3)).any() for f in early)


# BANK OF THE CLOSING BOARD

SCENARIOS = {"all armed": (range(4), (NEW, 0xF)), "closing board refused": (range(3), (NEW, 0x7)),
             "position 0 missed": (range(1, 4), (OLD, 0x1)), "unknown number": (range(3), (NEW, 0x7))}


def refuse_closing_arm(ring, switch, inputs):
    """Run to 63 blocks before the switch, where the closing board's arm comes too late."""
    run(ring, range(1, switch - 62), inputs)
    closing = ring.boards[ring.size - 1]
    assert closing.write(ARM_WEIGHTS, SWITCH_SECOND) == "LATE" and held(closing)
    return switch - 62


@pytest.mark.parametrize("scenario", list(SCENARIOS))
def test_closing_board_takes_the_bank_with_the_frame_number(scenario):
    armed, (number, mask) = SCENARIOS[scenario]
    ring, switch, old_codes, new_codes, inputs = switch_ring(4, armed, {3: 9} if scenario == "unknown number" else None)
    first = refuse_closing_arm(ring, switch, inputs) if scenario == "closing board refused" else 1
    run(ring, range(first, switch + 40), inputs)

    frames = ring.frames[3]
    assert len([f for f in frames if f["tick"] >= switch]) == 32
    for frame in frames:
        assert (frame["weight_set"], frame["contributor_mask"]) == ((OLD, 0xF) if frame["tick"] < switch
                                                                    else (number, mask))
    after = {"all armed": new_codes, "closing board refused": new_codes, "position 0 missed": old_codes,
             "unknown number": None}[scenario]
    check_frames(frames, lambda tick: old_codes if tick < switch else after)
    check_packets(ring, {f["tick"] for f in frames if f["tick"] >= switch} if after is None else set())


def test_code_write_reaches_blocks_issued_before_it():
    # The closing board is never armed, and the hold of the number written at setup ends long before
    # the switch, so nothing holds it before its first idle decision at switch + 8. Writes before that
    # reach every frame of the new set, also those of blocks issued before the write.
    ring, switch, old_codes, new_codes, inputs = switch_ring(4, range(3))
    closing = ring.boards[3]
    statuses = []

    def write(slot, pol, exponent, mantissa):
        return lambda: statuses.append((held(closing), write_code(closing, slot, pol, exponent, mantissa)))
    run(ring, range(1, switch + 30), inputs, {switch + 3: [write(10, 0, 0, 128), write(10, 1, 1, 129)],
                                              switch + 7: [write(11, 1, 9, 250)],
                                              switch + 8: [write(12, 0, 3, 170)]})
    assert statuses == [(False, "OK")] * 3 + [(True, "HELD")]
    codes = with_code(with_code(with_code(new_codes, 10, 0, 0, 128), 10, 1, 1, 129), 11, 1, 9, 250)
    after = [f for f in ring.frames[3] if f["tick"] >= switch]
    assert [f["tick"] for f in after] == list(range(switch, switch + 22))
    assert all(f["weight_set"] == NEW for f in after)
    check_frames(ring.frames[3], lambda tick: old_codes if tick < switch else codes)
    check_packets(ring, set())
    assert any((f["out_i"] != beamlets(f["sums_i"], new_codes[1], new_codes[0], 3)).any() for f in after[:4])


def test_idle_decision_on_the_new_number_cancels_the_release():
    # The closing board is refused its arm and its idle bank carries a wrong number, so the new set's
    # frames find no bank. The host then writes the right number, and the frames of blocks issued after
    # it take the idle bank on the present idle number, which holds the board again.
    ring, switch, old_codes, new_codes, inputs = switch_ring(4, range(3), {3: 9})
    closing = ring.boards[3]
    first = refuse_closing_arm(ring, switch, inputs)
    number_at = switch + 10
    holds = []

    def new_number():
        assert closing.write(WEIGHT_SET_NUMBER, NEW) == "OK"
    actions = {tick: [lambda: holds.append(held(closing))] for tick in range(number_at, number_at + 30)}
    actions[number_at].insert(0, new_number)
    run(ring, range(first, number_at + 30), inputs, actions)
    assert len(holds) == 30 and all(holds)
    assert write_code(closing, 10, 0, 0, 128) == "HELD"

    frames = ring.frames[3]
    assert max(f["tick"] for f in frames) > number_at + 17
    assert all(f["weight_set"] == (OLD if f["tick"] < switch else NEW) for f in frames)
    check_frames(frames, lambda tick: old_codes if tick < switch else None if tick <= number_at else new_codes)
    check_packets(ring, set(range(switch, number_at + 1)))
