import json
import os
import time

import numpy as np
import pytest

from bfmodel import gen
from bfmodel.board import CANDIDATE, EXCLUDED, USED, InputState, Timeline, second_length
from bfmodel.case import CaseRun, load_case, normalize
from bfmodel.frames import unpack_fb_frame, unpack_ring_frame

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def read_records(path, marker):
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == marker:
                records.append((fields[1:], []))
            else:
                records[-1][1].append(int(fields[0], 16))
    return records


def test_second_length():
    assert second_length(4, 200) == 195313 and second_length(5, 200) == 195312
    assert second_length(5, 160) == 156250
    assert second_length(6, 200, (13, 12)) == 13 and second_length(7, 160, (13, 12)) == 12


@pytest.mark.parametrize("mode, start, short", [(200, (7, 195000), None), (160, (3, 5), None),
                                                (200, (20, 4), (13, 12))])
def test_timeline_round_trip(mode, start, short):
    timeline = Timeline(mode, start, short)
    assert timeline.timestamp(0) == start
    for n in range(-700, 700, 7):
        second, block = timeline.timestamp(n)
        assert 0 <= block < timeline.length(second)
        assert timeline.index(second, block) == n
    second, block = timeline.timestamp(-1 - start[1])
    assert (second, block) == (start[0] - 1, timeline.length(start[0] - 1) - 1)


def test_input_state_rejoins_at_a_later_second():
    state = InputState(USED)
    assert state.update(True, 4, 10)
    assert not state.update(False, 4, 11) and state.state == EXCLUDED
    assert not state.update(True, 4, 12) and state.state == CANDIDATE
    assert not state.update(True, 4, 13)
    assert state.update(True, 5, 0) and state.state == USED

    # a candidate made at a first block waits for the next one
    state = InputState(EXCLUDED)
    assert not state.update(True, 6, 0) and state.state == CANDIDATE
    assert not state.update(True, 6, 1)
    assert not state.update(False, 6, 2) and state.state == EXCLUDED
    assert not state.update(True, 7, 0)
    assert state.update(True, 8, 0)


def test_case_validation():
    with pytest.raises(ValueError):
        normalize({"ring_size": 9})
    with pytest.raises(ValueError):
        normalize({"colour": 1})
    with pytest.raises(ValueError):
        normalize({"faults": [{"board": 0, "link": "c", "kind": "drop", "at": [1, 0]}]})


def test_early_first_block_jumps_there_and_back():
    # Link B carries (4, 0) a block early while A is lost, so the board jumps
    # forward onto it, and the true (4, 0) then pulls it back.
    case = {"ring_size": 2, "positions": [0], "start": [3, 0], "short": [10, 10], "blocks": 20,
            "faults": [{"board": 0, "link": "a", "kind": "drop", "at": [3, 9]},
                       {"board": 0, "link": "b", "kind": "time", "at": [3, 9]}]}
    run = CaseRun(case).run()
    timeline = run.timeline
    board = run.ring.boards[0]
    assert [(tick, timeline.timestamp(old), timeline.timestamp(new), link)
            for tick, old, new, link in board.jumps] == [(9, (3, 8), (4, 0), 1), (10, (4, 0), (4, 0), 0)]
    assert board.epoch == 3


def test_late_arm_is_recorded():
    case = {"ring_size": 2, "start": [3, 0], "short": [40, 40], "blocks": 4,
            "arms": [{"board": 0, "kind": "weights", "second": 4, "at": [3, 0]},
                     {"board": 1, "kind": "select", "second": 5, "at": [3, 0], "slots": [9, 8, 7, 6]},
                     {"board": 1, "kind": "select", "second": 6, "at": [3, 1], "number": 4}]}
    run = CaseRun(case).run()
    assert [w[3] for w in run.config[0] if w[1] == 0x23] == ["LATE"]
    assert [(w[0], w[1], w[3]) for w in run.config[1] if w[0] is not None] == \
        [((3, 0), 0x22, "OK"), ((3, 0), 0x24, "OK"), ((3, 1), 0x21, "ARMED"), ((3, 1), 0x24, "BUSY")]


def test_disturbed_second_flags():
    case = {"ring_size": 2, "start": [3, 0], "short": [10, 10], "blocks": 40,
            "disturbed": [{"board": 0, "second": 4}, {"board": 1, "second": 5, "block": 4}]}
    run = CaseRun(case).run()
    flagged = {(f["second"], f["block"]) for f in run.ring.frames[1] if f["disturbed"]}
    assert flagged == {(4, b) for b in range(10)} | {(5, b) for b in range(4, 10)}
    assert not any(f["disturbed"] for f in run.ring.frames[0] if f["second"] == 5)
    flags = {(p["second"], p["block"]): p["payload"][3] for p in run.ring.packets if p["port"] == 0}
    assert all(value == (0b100 | int(second == 4 or (second == 5 and block >= 3)))
               for (second, block), value in flags.items())
    assert (4, 9) in flags and (3, 0) in flags
    assert run.ring.boards[0].completed[4]["correlator"]["disturbed"]
    assert not run.ring.boards[1].completed[4]["correlator"]["disturbed"]
    assert not run.ring.boards[0].completed[3]["subband"]["disturbed"]
    assert run.ring.boards[1].completed[5]["beamlet"]["disturbed"]


@pytest.fixture(scope="module")
def board1(tmp_path_factory):
    outdir = tmp_path_factory.mktemp("board1")
    gen.main([os.path.join(CASES, "board1_basic.json"), str(outdir)])
    return load_case(os.path.join(CASES, "board1_basic.json")), outdir


def test_board1_files(board1):
    case, outdir = board1
    names = set(os.listdir(outdir))
    assert {"fb_b0_a.txt", "fb_b0_b.txt", "ring_b0.txt", "config_b0.txt", "faults.txt", "summary.json"} <= names
    assert {f"corr_b0_s{s}.txt" for s in (4, 5, 6)} <= names and "corr_b0_s7.txt" not in names
    assert not any(name.startswith("pkt_") for name in names)

    records = read_records(outdir / "fb_b0_a.txt", "F")
    assert len(records) == case["blocks"]
    assert all(len(words) == 697 for _, words in records)
    status = {(int(h[0]), int(h[1])): h[2] for h, _ in records}
    assert status[(5, 10)] == "corrupt" and list(status.values()).count("ok") == case["blocks"] - 1
    assert not unpack_fb_frame(records[50][1])["crc_ok"] and unpack_fb_frame(records[49][1])["crc_ok"]

    records = read_records(outdir / "fb_b0_b.txt", "F")
    late = [words for header, words in records if header[2] == "time"]
    assert len(late) == 1
    frame = unpack_fb_frame(late[0])
    assert frame["crc_ok"] and (frame["second"], frame["block"]) == (6, 8) and not frame["mode200"]


def test_board1_ring_frames(board1):
    case, outdir = board1
    records = read_records(outdir / "ring_b0.txt", "F")
    assert len(records) == case["blocks"] - 2
    frames = {(int(h[0]), int(h[1])): unpack_ring_frame(words) for h, words in records}
    assert all(f["crc_ok"] and f["sender"] == 0 and f["size"] == 8 for f in frames.values())
    partial = {stamp for stamp, f in frames.items() if f["partial_mask"]}
    assert partial == {(5, b) for b in range(10, 40)} | {(6, b) for b in range(7, 40)}
    assert {f["contributor_mask"] for f in frames.values()} == {1}
    assert frames[(5, 0)]["weight_set"] == 0 and frames[(6, 0)]["weight_set"] == 1
    assert frames[(6, 0)]["groups"][0]["select_set"] == 1 and frames[(5, 39)]["groups"][0]["select_set"] == 0
    assert not any(g["present"] for f in frames.values() for g in f["groups"][1:])


def test_board1_correlator_files(board1):
    case, outdir = board1
    with open(outdir / "corr_b0_s6.txt") as handle:
        lines = handle.read().split("\n")[:-1]
    header = lines[0].split()
    assert header[:6] == ["C", "6", "0", "1", "0", "1"]
    counts = np.array([int(v) for v in header[6:]]).reshape(8, 2, 2)
    assert counts[0].tolist() == [[40, 7], [7, 7]] and not counts[1:].any()
    assert len(lines) == 1 + 12 * 4 * 96
    values = np.array([[int(v) for v in line.split()] for line in lines[1:]]).reshape(12, 4, 96, 2)
    assert values[:, :, 12:].any() == False  # noqa: E712
    diagonal = [values[c, 0, c, 0] for c in range(12)]
    assert min(diagonal) > 0 and not any(values[c, j, c, 1] for c in range(12) for j in range(4))

    with open(outdir / "subband_b0_s6.txt") as handle:
        lines = handle.read().split("\n")[:-1]
    assert lines[0] == "S 6 0 1 0 1" and len(lines) == 1 + 12 * 192


def test_board1_config(board1):
    _, outdir = board1
    with open(outdir / "config_b0.txt") as handle:
        lines = handle.read().split("\n")[:-1]
    assert lines[0] == "W 00000004 00000070" and lines[1] == "W 00000007 00000003"
    assert len([line for line in lines if line.startswith("W 0000")]) >= 12 * 192
    marker = lines.index("@ 4 0")
    assert lines[marker + 1:] == ["W 00000023 00000006", "W 00000024 00000006"]
    assert "W 00000022 281E140A" in lines


def test_ring8_short(tmp_path):
    start = time.time()
    gen.main([os.path.join(CASES, "ring8_short.json"), str(tmp_path)])
    elapsed = time.time() - start
    assert elapsed < 60
    summary = json.loads((tmp_path / "summary.json").read_text())
    assert summary["2"]["crc_errors"] == [0, 0, 1] and summary["5"]["crc_errors"] == [0, 0, 0]
    assert all(entry["input_state"] == 0x3F for entry in summary.values())
    packets = [line for line in (tmp_path / "pkt_b7_p1.txt").read_text().split("\n") if line.startswith("P")]
    assert packets[:14] == ["P 1172"] * 13 + ["P 788"]
    assert (tmp_path / "faults.txt").read_text() == "R 2 23 4 corrupt\n"
    records = read_records(tmp_path / "fb_b5_b.txt", "F")
    assert [h for h, words in records if h[2] != "ok"] == [["22", "3", "drop"], ["22", "4", "drop"]]
    assert all(not words for h, words in records if h[2] == "drop")


def test_input_state_matches_the_trace_rule():
    from bfmodel.inputs import input_trace
    from bfmodel.timebase import MISSING, OK

    rng = np.random.default_rng(12)
    for start in (USED, EXCLUDED):
        good = rng.random(400) > 0.1
        first = [n % 9 == 0 for n in range(400)]
        states, valid = input_trace([(OK if g else MISSING, f, True, False) for g, f in zip(good, first)], start)
        state = InputState(start)
        mine = [state.update(bool(g), n // 9, n % 9) for n, g in enumerate(good)]
        assert mine == valid


def test_weight_slot_ranges():
    from bfmodel.case import weight_banks
    case = normalize({"tones": [{"amplitude": 100.0, "slots": [3], "phase_seed": 5}]})
    full_i, full_q = weight_banks({"kind": "steer", "tone": 0}, 2, case)
    part_i, part_q = weight_banks({"kind": "steer", "tone": 0, "slot_ranges": [[0, 24], [144, 168]]}, 2, case)
    kept = np.zeros(192, bool)
    kept[0:24] = kept[144:168] = True
    assert np.array_equal(part_i[:, kept], full_i[:, kept]) and np.array_equal(part_q[:, kept], full_q[:, kept])
    assert not part_i[:, ~kept].any() and not part_q[:, ~kept].any()
    with pytest.raises(ValueError):
        weight_banks({"kind": "unit", "slot_ranges": [[150, 193]]}, 0, case)
