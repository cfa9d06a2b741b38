import pytest

from simulate import BUILD, SIM_MODELS, absent_mark, build, rtl, simulate

UNIT_SOURCES = rtl("link/link_phy.v")
SOURCES = UNIT_SOURCES + rtl("common/sync_bits.v", "common/async_fifo.v") + [
    SIM_MODELS / name for name in ("delayf.v", "iddrx2f.v", "eclksyncb.v", "clkdivf.v")]

UNIT_INTERVAL_PS = 1667             # 599.9 Mb/s, an integer bit time keeps every edge on a whole picosecond
ZONE_PS = 500                       # unstable part of each bit, so the eye is 1,167 ps
STEP_PS = 25                        # DELAYF step of the simulation model
STEPS = 128
MARGIN_STEPS = 2                    # placement limit of the specification, Training
TRAINING_WORDS = {10: 137_512, 8: 137_254}
RETRY_WORDS = 1_045                 # one more watch of the placed taps
SURE_GAP = 13                       # shortest idle gap that always marks a good step
LOSS_WORDS = 1_023                  # words without an idle word before a receiver retrains
SHORT_RUN = 1_022                   # one word short of the loss
SIM_TIMEOUT = 900

RING_FRAME = 751
FB_FRAME = 697
BLOCK_WORDS = 768
RETURN_BLOCKS = 63                  # longest return after a seat
LATE_FRAME_BLOCKS = 16              # return after one late frame

# A case is (pairs, phase of pair 0 in ps, traffic). Traffic segments are ("I", words) or
# ("F", frames, length, gap), and the last one repeats. Pair i lags pair 0 by 25 (i mod 3) ps,
# which keeps every edge clear of a step. With a phase of 1,163 ps a ring pair has one bounded
# eye, steps 21 to 66 (pair 0).
CASES = {
    "idle": (10, 313, [("I", 1)]),
    "fb_gap_71": (10, 613, [("F", 1, FB_FRAME, 71)]),
    "fb_gap_263": (10, 963, [("F", 1, FB_FRAME, 263)]),
    "ring_gap_17": (8, 1163, [("F", 1, RING_FRAME, 17)]),
    "ring_gap_15": (8, 463, [("F", 1, RING_FRAME, 15)]),
    "ring_gap_209": (8, 1163, [("F", 1, RING_FRAME, 209)]),
    "return_at_start": (8, 1163, [("F", RETURN_BLOCKS, RING_FRAME, 5), ("F", 1, RING_FRAME, 17)]),
    "return_early": (8, 1163, [("F", 26, RING_FRAME, 17), ("F", RETURN_BLOCKS, RING_FRAME, 5),
                               ("F", 1, RING_FRAME, 17)]),
    "return_middle": (8, 1163, [("F", 58, RING_FRAME, 17), ("F", RETURN_BLOCKS, RING_FRAME, 5),
                                ("F", 1, RING_FRAME, 17)]),
    "return_late": (8, 1163, [("F", 130, RING_FRAME, 17), ("F", RETURN_BLOCKS, RING_FRAME, 5),
                              ("F", 1, RING_FRAME, 17)]),
    "late_frame": (8, 1163, [("F", 45, RING_FRAME, 17), ("F", LATE_FRAME_BLOCKS, RING_FRAME, 5),
                             ("F", 1, RING_FRAME, 17)]),
}


def eye_centres(phase):
    """Centres of the eyes in hundredths of a step. A sample at delay d reads the line at the clock
    edge less d, so the eye j spans delays j UI - phase to (j + 1) UI - phase - zone."""
    centres = []
    edges = []
    for j in range(-1, 4):
        low = j * UNIT_INTERVAL_PS - phase
        high = (j + 1) * UNIT_INTERVAL_PS - phase - ZONE_PS
        edges += [low, high]
        middle = (low + high) / 2
        if 0 <= middle <= (STEPS - 1) * STEP_PS:
            centres.append(round(100 * middle / STEP_PS))
    # A step this close to an edge would sample in a race with the line.
    assert all(abs(step * STEP_PS - edge) >= 3 for step in range(STEPS) for edge in edges), phase
    return centres


# The specification gives no latency from the line to link_trained. The last fill word of
# the loss is at the IDDRX2F input within 2 words of its start (4 bits, then phase, zone and tap
# under 4.9 ns), in its outputs 1.5 words later, and then passes seven registers to trained. The
# synchronizer and link_trained add up to three core cycles (4.5 words), 15 words in all.
LOSS_ALLOWANCE = 16

# traffic of ring_gap_17 and fb_gap_71
LOSS_CASES = {
    "loss_ring": (8, 1163, [("F", 1, RING_FRAME, 17)]),
    "loss_fb": (10, 613, [("F", 1, FB_FRAME, 71)]),
}


# A stretch of 5-word gaps in each pass of the sweep splits the eye of a ring pair (steps 21 to 66) into
# taps 20 or 22 to 30 and 42 to 64 or 66. Tap 2n is watched from about 1,060 n + 90 to 1,060 n + 1,114 words
# after the source starts, and in the second pass 67,837 words later. 22 frames put the last 17-word
# gap before the stretch into the watch of tap 30, and 7 frames put the first one after it into the watch of
# tap 42, so taps 32 to 40 see no idle run. 81 frames later the second pass meets its stretch 337 words
# earlier, with the same taps bad. The wider run is the later one.
SPLIT_TRAFFIC = [("F", 22, RING_FRAME, 17), ("F", 7, RING_FRAME, 5), ("F", 81, RING_FRAME, 17),
                 ("F", 7, RING_FRAME, 5), ("F", 1, RING_FRAME, 17)]
HALF_EYE = round(100 * (UNIT_INTERVAL_PS - ZONE_PS) / 2 / STEP_PS)


def write_settings(path, pairs, phase, traffic, loss=False, split=False):
    # Short gaps over the last watch hold training back by their length and two retries at most.
    least = TRAINING_WORDS[pairs]
    short_gaps = sum(segment[1] * (segment[2] + segment[3]) for segment in traffic
                     if segment[0] == "F" and segment[3] < SURE_GAP)
    most = least + (short_gaps + 2 * RETRY_WORDS if short_gaps else 0)
    lines = [f"U {UNIT_INTERVAL_PS} {ZONE_PS} {100 * MARGIN_STEPS} {least} {most}"]
    for pair in range(pairs):
        pair_phase = phase + 25 * (pair % 3)
        centres = eye_centres(pair_phase)
        lines.append(f"P {pair} {pair_phase} {len(centres)} " + " ".join(str(c) for c in centres))
    for segment in traffic:
        lines.append(" ".join(str(field) for field in segment))
    if loss:
        lines.append(f"L {LOSS_WORDS} {LOSS_ALLOWANCE} {SHORT_RUN}")
    if split:
        lines.append(f"S {HALF_EYE}")
    (path / "settings.txt").write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("case", list(CASES))
@pytest.mark.parametrize("unit", [pytest.param("link_phy", marks=absent_mark(UNIT_SOURCES))])
def test_link_training(unit, case):
    pairs, phase, traffic = CASES[case]
    workdir = BUILD / unit / case
    workdir.mkdir(parents=True, exist_ok=True)
    write_settings(workdir, pairs, phase, traffic)
    command = build(unit, "tb_link_phy", SOURCES, parameters=[f"PAIRS={pairs}"])
    simulate(command, workdir, [f"dir={workdir}"], timeout=SIM_TIMEOUT)


@pytest.mark.parametrize("case", list(LOSS_CASES))
@pytest.mark.parametrize("unit", [pytest.param("link_phy", marks=absent_mark(UNIT_SOURCES))])
def test_idle_loss(unit, case):
    pairs, phase, traffic = LOSS_CASES[case]
    workdir = BUILD / unit / case
    workdir.mkdir(parents=True, exist_ok=True)
    write_settings(workdir, pairs, phase, traffic, loss=True)
    command = build(unit, "tb_link_phy", SOURCES, parameters=[f"PAIRS={pairs}"])
    simulate(command, workdir, [f"dir={workdir}"], timeout=SIM_TIMEOUT)


@pytest.mark.parametrize("unit", [pytest.param("link_phy", marks=absent_mark(UNIT_SOURCES))])
def test_split_eye(unit):
    workdir = BUILD / unit / "split_eye"
    workdir.mkdir(parents=True, exist_ok=True)
    write_settings(workdir, 8, 1163, SPLIT_TRAFFIC, split=True)
    command = build(unit, "tb_link_phy", SOURCES, parameters=["PAIRS=8"])
    simulate(command, workdir, [f"dir={workdir}"], timeout=SIM_TIMEOUT)
