import json
from pathlib import Path

from bfmodel.board import CANDIDATE, EXCLUDED, INPUT_STATE, TIME_SECOND, USED
from bfmodel.case import CaseRun
from bfmodel.timebase import Frame, Timebase, next_timestamp

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
FREE_RUNNING = 1 << 30


def states(value):
    return value & 3, (value >> 2) & 3, (value >> 4) & 3


# CYCLE LEVEL: ONE SECOND WITHOUT FRAMES OR PPS

def test_free_run_at_50_ppm_over_a_second():
    # The core runs 50 ppm fast, so a block is 512.0256 cycles. Two PPS
    # edges measure L, then the links and the PPS are lost for the whole of
    # second 3. The board model takes one tick a block through the loss,
    # which holds while every free tick stays near its frame.
    block = 512.0256
    pps_phase = 1000

    def arrival(timestamp):
        second, index = timestamp
        blocks = second * 195_312.5 + index + (0.5 if second % 2 else 0)
        return round(pps_phase + 977 + blocks * block)

    pps = [round(pps_phase + s * 195_312.5 * block) for s in (2, 3)]
    frames, expected = [], {}
    timestamp = (1, 195_100)
    while timestamp != (4, 300):
        cycle = arrival(timestamp)
        expected[timestamp] = cycle
        if not (3, 0) <= timestamp < (4, 200):
            frames += [Frame(cycle, 0, timestamp), Frame(cycle, 1, timestamp)]
        timestamp = next_timestamp(timestamp, 200)

    result = Timebase(200, pps_offset=977).run(frames, pps, end=expected[(4, 299)] + 100)
    assert result.pps[-1][2] and result.pps[-1][3] == 33_556_110
    free = [t for t in result.ticks if t.kind == "free"]
    assert len(free) == 195_312 + 200
    assert [t.timestamp for t in free[:2]] == [(3, 0), (3, 1)] and free[-1].timestamp == (4, 199)
    assert max(abs(t.cycle - expected[t.timestamp] - 128) for t in free) <= 3
    back = [t for t in result.ticks if t.timestamp is not None and t.timestamp >= (4, 200)]
    assert back[0].kind == "frames" and all(t.kind == "frames" for t in back)
    assert result.jumps == []


# BOARD LEVEL

def one_board(faults, blocks=60, short=(10, 10)):
    case = {"ring_size": 2, "positions": [0], "start": [3, 0], "short": list(short), "blocks": blocks,
            "input_state": "excluded", "faults": faults}
    run = CaseRun(case)
    reads = {}

    def snapshot(ring, n):
        board = ring.boards[0]
        reads[n] = (board.read(TIME_SECOND), board.read(TIME_SECOND + 1), board.read(INPUT_STATE), board.epoch)
    for n in range(blocks):
        run.actions.setdefault(n, []).append(lambda ring, n=n: snapshot(ring, n))
    run.run()
    return run, reads


def lost(first, count, links="ab"):
    return [{"board": 0, "link": link, "kind": "drop", "at": list(first), "count": count} for link in links]


def test_free_run_keeps_the_timestamps_and_sets_the_status_bit():
    run, reads = one_board(lost((4, 2), 14))
    timeline = run.timeline
    board = run.ring.boards[0]
    frames = run.ring.frames[0]
    assert [(f["second"], f["block"]) for f in frames] == [timeline.timestamp(n) for n in range(len(frames))]
    assert board.jumps == []
    for n in range(12, 26):
        second, block = timeline.timestamp(n)
        assert reads[n][:2] == (second, block | FREE_RUNNING | 1 << 31)
        assert states(reads[n][2])[:2] == (EXCLUDED, EXCLUDED)
    assert reads[26][1] == 6 | 1 << 31
    assert reads[26][3] == reads[11][3] == 1

    # The links are used from (4, 0), lost from (4, 2), and used again from
    # (6, 0), so only those blocks carry the own partial and valid bits.
    for frame in frames:
        stamp = (frame["second"], frame["block"])
        used = (4, 0) <= stamp < (4, 2) or stamp >= (6, 0)
        assert frame["contributor_mask"] == int(used)
        assert frame["groups"][0]["link_a"] == frame["groups"][0]["link_b"] == used


def test_return_of_one_link():
    faults = lost((4, 2), 14, "a") + lost((4, 2), 9, "b")
    run, reads = one_board(faults)
    timeline = run.timeline
    back = timeline.index(4, 11)
    assert reads[back - 1][1] & FREE_RUNNING
    assert reads[back][1] == 1 | 1 << 31
    assert states(reads[back][2])[:2] == (EXCLUDED, CANDIDATE)
    assert states(reads[timeline.index(5, 9)][2])[:2] == (CANDIDATE, CANDIDATE)
    assert states(reads[timeline.index(6, 0)][2])[:2] == (USED, USED)
    assert run.ring.boards[0].jumps == []
    frames = {(f["second"], f["block"]): f for f in run.ring.frames[0]}
    assert frames[(5, 5)]["contributor_mask"] == 0 and frames[(6, 0)]["contributor_mask"] == 1
    assert frames[(6, 0)]["partial_mask"] == 0


def test_return_with_another_second_jumps():
    # Both links come back 25 blocks ahead, so their frame of block 0 at
    # station (4, 5) carries (7, 0).
    faults = lost((4, 0), 3) + [{"board": 0, "link": link, "kind": "time", "at": [4, 3], "offset": 25,
                                 "count": 40} for link in "ab"]
    run, reads = one_board(faults)
    timeline = run.timeline
    board = run.ring.boards[0]
    at = timeline.index(4, 5)
    assert [(tick, timeline.timestamp(old), timeline.timestamp(new), link)
            for tick, old, new, link in board.jumps] == [(at, (4, 4), (7, 0), 0)]
    assert reads[at - 1][:2] == (4, 4 | FREE_RUNNING | 1 << 31)
    assert reads[at][:2] == (7, 1 << 31) and reads[at][3] == 2
    assert states(reads[at][2])[:2] == (EXCLUDED, EXCLUDED)
    assert states(reads[at + 1][2])[:2] == (CANDIDATE, CANDIDATE)
    assert states(reads[at + 9][2])[:2] == (CANDIDATE, CANDIDATE)
    assert states(reads[at + 10][2])[:2] == (USED, USED)
    assert {4, 7} <= board.disturbed and not {5, 6} & board.disturbed

    # The frames skip from (4, 4) to (7, 0), and those of second 7 are flagged.
    frames = run.ring.frames[0]
    assert [(f["second"], f["block"]) for f in frames[at - 1:at + 2]] == [(4, 4), (7, 0), (7, 1)]
    assert all(f["disturbed"] for f in frames[at:at + 10])
    assert not frames[at + 10]["disturbed"]


def test_jump_backward_repeats_a_block():
    # The links come back a block late, so the board ticks (5, 0) twice.
    faults = lost((4, 4), 3) + [{"board": 0, "link": link, "kind": "time", "at": [4, 7], "offset": -1,
                                 "count": 60} for link in "ab"]
    run, reads = one_board(faults)
    timeline = run.timeline
    board = run.ring.boards[0]
    at = timeline.index(5, 1)
    assert [(tick, timeline.timestamp(old), timeline.timestamp(new)) for tick, old, new, _ in board.jumps] == [
        (at, (5, 0), (5, 0))]
    stamps = [(f["second"], f["block"]) for f in run.ring.frames[0]]
    assert stamps.count((5, 0)) == 2 and stamps.index((5, 0)) == at - 1
    assert [f["contributor_mask"] for f in run.ring.frames[0][at - 1:at + 1]] == [0, 0]
    assert states(reads[at][2])[:2] == (EXCLUDED, EXCLUDED)
    assert states(reads[timeline.index(6, 0) + 1][2])[:2] == (USED, USED)

    # Second 5 was entered twice at block 0 and its bank completes once, flagged.
    assert board.completed[5]["correlator"]["disturbed"]
    assert board.completed[4]["correlator"]["disturbed"] is False


# SLIPS OF THE BOARD TESTBENCH CASES

def slip_run(name):
    with open(CASES / f"{name}.json") as handle:
        case = json.load(handle)
    case["input_state"] = "excluded"
    return CaseRun(case).run()


def upstream_used(frame):
    return bool(frame["contributor_mask"] & (1 << 2))


def test_fast_board_sends_the_repeated_block_without_upstream():
    run = slip_run("board_k3_jump_back")
    timeline = run.timeline
    board = run.ring.boards[3]
    assert [(timeline.timestamp(old), timeline.timestamp(new)) for _, old, new, _ in board.jumps] == [
        ((22, 0), (22, 0))]
    frames = run.ring.frames[3]
    repeated = [f for f in frames if (f["second"], f["block"]) == (22, 0)]
    assert len(repeated) == 2 and not any(upstream_used(f) for f in repeated)
    used = [(f["second"], f["block"]) for f in frames if upstream_used(f)]
    assert len(used) == len(set(used))
    # The board is out of time from the slip at (21, 30), where it composes
    # the frame of (21, 24), until its inputs rejoin at (23, 0).
    assert (21, 23) in used and (23, 0) in used
    assert not [s for s in used if (21, 24) <= s < (23, 0)]


def test_slow_board_holds_upstream_and_jumps_forward():
    run = slip_run("board_k3_jump_forward")
    timeline = run.timeline
    board = run.ring.boards[3]
    assert [(timeline.timestamp(old), timeline.timestamp(new)) for _, old, new, _ in board.jumps] == [
        ((21, 58), (22, 0))]
    frames = run.ring.frames[3]
    stamps = [(f["second"], f["block"]) for f in frames]
    assert (21, 59) not in stamps and len(stamps) == len(set(stamps))

    # A block behind, the board still finds each upstream frame held, so its
    # ring input turns Candidate, but no first block comes before the jump.
    used = [(f["second"], f["block"]) for f in frames if upstream_used(f)]
    assert len(used) == len(set(used))
    assert (21, 22) in used and (23, 0) in used
    assert not [s for s in used if (21, 23) <= s < (23, 0)]
