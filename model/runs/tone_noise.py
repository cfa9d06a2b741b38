import argparse
import math
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bfmodel.arith import MANTISSA_BITS, RING_LIMIT, round_half_away  # noqa: E402
from bfmodel.beamformer import (WEIGHT_POWER_LIMIT, grid_exponent, legal_words, local_partial,  # noqa: E402
                                scale_code, scale_factor)
from bfmodel.ring import ring_add, requantize, requantize_fine  # noqa: E402
from bfmodel.stimulus import Stimulus, Tone, path_phases, steering_weights  # noqa: E402

BOARDS = 8
TONE = {200: 1752.7, 160: 1959.6}
TONE_SLOT = 77
TONE_RATE = 2 * math.pi * 0.0123         # radians a block, so both components reach the peak
PRODUCT_BOUND = 2048 * math.sqrt(2)
PARTIAL_LIMIT = (1 << 17) - 1            # grid units, 18 bits
SAMPLE_RAIL = 2047
X_PATHS = [12 * board + 2 * antenna for board in range(BOARDS) for antenna in range(6)]
HAMMING = 0.54 - 0.46 * np.cos(2 * np.pi * np.arange(48) / 47)
HAMMING = HAMMING / HAMMING.max()

WEIGHT_SETS = [
    ("abs(w) = 1", np.ones(48)),
    ("abs(w) = 0.1", np.full(48, 0.1)),
    ("Hamming, largest 1", HAMMING),
    ("Hamming, largest 0.1", 0.1 * HAMMING),
]

# One path carries the beamlet at just above 2^-(e+1) of grid 3, and one path of each other
# board has 1/16 of it, enough to spread the rounding error of its board over the step.
SINGLE_PATH = np.zeros(48)
SINGLE_PATH[0] = 0.063
SINGLE_PATH[6::6] = 0.063 / 16
CORNER_SETS = [
    ("One path 0.063, others 0.0039", SINGLE_PATH),
    ("abs(w) = 0.01", np.full(48, 0.01)),
    ("abs(w) = 0.001", np.full(48, 0.001)),
]
NOISE_ROWS = [(name, 1.0) for name, _ in WEIGHT_SETS + CORNER_SETS] + [("One path 0.063, others 0.0039", 4.0)]


def lane_products(x_i, x_q, w_i, w_q):
    return x_i * w_i - x_q * w_q, x_i * w_q + x_q * w_i


def exact_partial(x_i, x_q, w_i, w_q):
    product_i, product_q = lane_products(x_i, x_q, w_i, w_q)
    return (product_i.reshape(6, 2, -1).sum(axis=0).T.ravel(),
            product_q.reshape(6, 2, -1).sum(axis=0).T.ravel())


# WEIGHTS ON THE GRID

def board_taper(taper, board):
    # path 2a + pol of the board is entry 6 board + a of its polarization's taper
    return np.repeat(taper[6 * board:6 * board + 6], 2)[:, None]


def beam_weights(phases, taper, grid):
    """Steering weights with a taper, quantized after scaling onto the grid, and the exponent."""
    physical = [steering_weights(phases, board, board_taper(taper, board)) for board in range(BOARDS)]
    exponent = 0
    if grid:
        exponents = grid_exponent(np.stack([w[0] for w in physical]), np.stack([w[1] for w in physical]))
        exponent = int(exponents.min())
        assert (exponents == exponent).all()
    scaled = [steering_weights(phases, board, board_taper(taper, board) * 2**exponent) for board in range(BOARDS)]
    for w_i, w_q in scaled:
        assert (w_i * w_i + w_q * w_q <= WEIGHT_POWER_LIMIT).all()
    return scaled, exponent


def predicted_ratio(taper, exponent):
    # eight roundings of step 2^-(2+e) against q^2/12 carried by each of the 48 weights
    added = BOARDS / 12 / 16 / 4**exponent
    carried = (taper**2).sum() / 12
    return added / carried


def fine_beam_weights(phases, taper):
    """Steering weights with a taper, scaled by the largest fine scale that keeps abs(w g) <= 1, then quantized."""
    exponent, mantissa = (int(v[0]) for v in scale_code(np.array([taper.max()])))
    gain = float(scale_factor(exponent, mantissa))
    scaled = [steering_weights(phases, board, board_taper(taper, board) * gain) for board in range(BOARDS)]
    for w_i, w_q in scaled:
        assert legal_words(w_i, w_q).all()
    return scaled, exponent, mantissa


def predicted_fine(taper, gain):
    # eight roundings of step 2^-2 / g
    return BOARDS / 16 / gain**2 / (taper**2).sum()


# TONE THROUGH THE RING

def tone_run(mode, taper, blocks, seed, fine=False):
    phases = path_phases(seed)
    tone = Tone(TONE[mode], [TONE_SLOT], paths=X_PATHS, phases=phases, rate=TONE_RATE)
    stimulus = Stimulus(seed, 1.0, [tone])
    if fine:
        weights, exponent, mantissa = fine_beam_weights(phases, taper)
    else:
        weights, exponent = beam_weights(phases, taper, True)
    valid = (True, True)

    peak = {"input": 0, "product": 0, "partial": 0, "ring": 0}
    clips = {"input": 0, "product": 0, "partial": 0, "ring": 0}
    closing_i = np.zeros((blocks, 384), np.int64)
    closing_q = np.zeros((blocks, 384), np.int64)

    for block in range(blocks):
        for board in range(BOARDS):
            x_i, x_q = stimulus.board_samples(board, 0, block, block)
            w_i, w_q = weights[board]
            peak["input"] = max(peak["input"], np.abs(x_i).max(), np.abs(x_q).max())
            clips["input"] += int((np.abs(x_i) >= SAMPLE_RAIL).sum() + (np.abs(x_q) >= SAMPLE_RAIL).sum())

            # products of the scaled weights, in LSB of the scaled beam
            product_i, product_q = lane_products(x_i, x_q, w_i, w_q)
            largest = max(np.abs(product_i).max(), np.abs(product_q).max()) / 2**15
            peak["product"] = max(peak["product"], largest)
            clips["product"] += int(largest > PRODUCT_BOUND)

            local_i, local_q = local_partial(x_i, x_q, w_i, w_q, valid)
            peak["partial"] = max(peak["partial"], np.abs(local_i).max(), np.abs(local_q).max())
            clips["partial"] += int((np.abs(local_i) > PARTIAL_LIMIT).sum() + (np.abs(local_q) > PARTIAL_LIMIT).sum())

            if board == 0:
                sum_i, sum_q = local_i, local_q
            else:
                sum_i, sum_q, saturated = ring_add(sum_i, sum_q, local_i, local_q)
                clips["ring"] += saturated
            peak["ring"] = max(peak["ring"], np.abs(sum_i).max(), np.abs(sum_q).max())

        closing_i[block] = sum_i
        closing_q[block] = sum_q

    # smallest shift that passes the tone, and the one below it
    tone_index = 2 * TONE_SLOT
    noise_columns = np.ones(384, bool)
    noise_columns[tone_index] = False
    tone_peak = max(np.abs(closing_i[:, tone_index]).max(), np.abs(closing_q[:, tone_index]).max())
    if fine:
        return fine_requantized(closing_i, closing_q, tone_index, noise_columns, exponent, mantissa,
                                {"exponent": exponent, "mantissa": mantissa, "peak": peak, "clips": clips})
    shift = next(s for s in range(16) if abs(round_half_away(int(tone_peak), s + exponent)) <= 127)
    requantized = {}
    for s in (shift, shift - 1, 3):
        _, _, clipped_tone = requantize(closing_i[:, tone_index], closing_q[:, tone_index], s, exponent)
        _, _, clipped_noise = requantize(closing_i[:, noise_columns], closing_q[:, noise_columns], s, exponent)
        noise = np.concatenate([closing_i[:, noise_columns], closing_q[:, noise_columns]])
        requantized[s] = {"tone_clipped": clipped_tone, "noise_clipped": clipped_noise,
                          "noise_rms": np.sqrt(np.mean(noise ** 2.0)) / 2**(s + exponent)}
    return {"exponent": exponent, "peak": peak, "clips": clips, "shift": shift, "requantized": requantized}


def fine_requantized(closing_i, closing_q, tone_index, noise_columns, exponent, mantissa, result):
    tone_peak = max(np.abs(closing_i[:, tone_index]).max(), np.abs(closing_q[:, tone_index]).max())
    shift = next(s for s in range(16)
                 if abs(round_half_away(int(tone_peak) * mantissa, s + exponent + MANTISSA_BITS)) <= 127)
    requantized = {}
    for s in sorted({shift, max(shift - 1, 0), 3}):
        _, _, clipped_tone = requantize_fine(closing_i[:, tone_index], closing_q[:, tone_index], s, exponent,
                                             mantissa)
        _, _, clipped_noise = requantize_fine(closing_i[:, noise_columns], closing_q[:, noise_columns], s,
                                              exponent, mantissa)
        noise = np.concatenate([closing_i[:, noise_columns], closing_q[:, noise_columns]])
        requantized[s] = {"tone_clipped": clipped_tone, "noise_clipped": clipped_noise,
                          "noise_rms": np.sqrt(np.mean(noise ** 2.0)) * mantissa / 2**(s + exponent + MANTISSA_BITS)}
    return dict(result, shift=shift, requantized=requantized)


# ROUNDING NOISE

def rounding_noise(blocks, seed, taper, grid, fine=False, rms=1.0):
    phases = path_phases(seed)
    stimulus = Stimulus(seed, rms)
    if fine:
        weights, exponent, mantissa = fine_beam_weights(phases, taper)
    else:
        weights, exponent = beam_weights(phases, taper, grid)
    valid = (True, True)
    added = 0.0
    count = 0
    for block in range(blocks):
        exact_i = exact_q = 0
        for board in range(BOARDS):
            x_i, x_q = stimulus.board_samples(board, 0, block, block)
            w_i, w_q = weights[board]
            local_i, local_q = local_partial(x_i, x_q, w_i, w_q, valid)
            partial_i, partial_q = exact_partial(x_i, x_q, w_i, w_q)
            exact_i = exact_i + partial_i
            exact_q = exact_q + partial_q
            if board == 0:
                sum_i, sum_q = local_i, local_q
            else:
                sum_i, sum_q, _ = ring_add(sum_i, sum_q, local_i, local_q)

        # both in units of 2^-(15 + e) LSB, so the difference is exact
        error_i = (sum_i << 13) - exact_i
        error_q = (sum_q << 13) - exact_q
        added += float((error_i.astype(float) ** 2).sum() + (error_q.astype(float) ** 2).sum())
        count += error_i.size + error_q.size
    scale = 2.0 ** (30 + 2 * exponent)
    if fine:
        scale = 2.0 ** 30 * float(scale_factor(exponent, mantissa)) ** 2
    added /= count * scale

    # input quantization noise q^2/12 per component, carried by the quantized weights
    squares = sum((w_i.astype(float) ** 2 + w_q.astype(float) ** 2).sum() for w_i, w_q in weights)
    carried = squares / scale / 12 / (2 * 192)
    if fine:
        return {"exponent": exponent, "mantissa": mantissa, "added": added, "carried": carried,
                "predicted": predicted_fine(taper, float(scale_factor(exponent, mantissa)))}
    return {"exponent": exponent, "added": added, "carried": carried,
            "predicted": predicted_ratio(taper, exponent)}


# RECORD

def db(value):
    return 10 * math.log10(value)


def commit():
    root = Path(__file__).resolve().parents[2]
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "model"], cwd=root, capture_output=True, text=True)
    if head.returncode != 0 or dirty.returncode != 0:
        raise SystemExit("git could not name the commit of the model")
    return head.stdout.strip() + (" with uncommitted model changes" if dirty.stdout.strip() else "")


def fine_record(args, fine):
    """Sections of the fine scale, their result lines and whether they meet."""
    tone, fine_noise, grid_noise = fine["tone"], fine["noise"], fine["grid_noise"]
    lines = [
        "",
        "## Fine scale",
        "",
        "With the fine scale every slot has its own scale g = 2^(e + 7) / U, with e from 0 to 15 and U",
        "from 128 to 255. The host takes the largest g with g max abs(w) <= 1",
        "(`bfmodel.beamformer.scale_code`) and loads every weight times g, quantized after scaling. The",
        "requantizer drops `REQUANT_SHIFT` + e + 7 bits of the sum times U",
        "(`bfmodel.arith.requantize_fine`), so its output keeps the unit of 2^(`REQUANT_SHIFT` - 2) LSB.",
        "Lanes, local rounding and ring adder are those of the grid. Three weight sets are added for",
        "the two limits of the grid. In the first, one path (entry 0) carries the beamlet at 0.063,",
        "just above 2^-4, where the grid takes e = 3, and entries 6, 12, ..., 42 (one path of each",
        "other board) have 0.063 / 16. The other two have equal magnitudes of 0.01 and 0.001, below",
        "the 0.0128 at which the grid runs out of exponents.",
        "",
        "| Weight set | Largest abs(w) | Sum of abs(w)^2, 48 paths | Grid e | Fine e | U | g |",
        "|---|---|---|---|---|---|---|",
    ]
    for name, taper in WEIGHT_SETS + CORNER_SETS:
        entry = fine_noise[(name, 1.0)]
        lines.append("| {} | {:.4f} | {:.5f} | {} | {} | {} | {:.3f} |".format(
            name, taper.max(), (taper**2).sum(), grid_noise[(name, 1.0)]["exponent"], entry["exponent"],
            entry["mantissa"], float(scale_factor(entry["exponent"], entry["mantissa"]))))

    lines += [
        "",
        "### Tone on the fine scale",
        "",
        "Headroom and clips as in \"Tone\", with the lane product bound taken for the scaled weight.",
        "",
        "| Weight set | Mode | e | U | Input (dB) | Lane product (dB) | Local partial (dB) | Ring sum (dB) | Clips |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    limits = {"input": SAMPLE_RAIL, "product": PRODUCT_BOUND, "partial": PARTIAL_LIMIT, "ring": RING_LIMIT}
    for name, _ in WEIGHT_SETS + CORNER_SETS:
        for mode in (200, 160):
            result = tone[(name, mode)]
            room = [20 * math.log10(limits[key] / result["peak"][key]) for key in ("input", "product", "partial", "ring")]
            lines.append("| {} | {} MHz | {} | {} | {:.1f} | {:.1f} | {:.1f} | {:.1f} | {} |".format(
                name, mode, result["exponent"], result["mantissa"], *room, sum(result["clips"].values())))

    lines += [
        "",
        "### Requantizer on the fine scale",
        "",
        "As in \"Requantizer\", with `REQUANT_SHIFT` + e + 7 bits dropped from the sum times U.",
        "",
        "| Weight set | Mode | Shift | Tone samples clipped | Noise samples clipped | Noise rms (output LSB) |",
        "|---|---|---|---|---|---|",
    ]
    for name, _ in WEIGHT_SETS + CORNER_SETS:
        for mode in (200, 160):
            result = tone[(name, mode)]
            for shift, entry in sorted(result["requantized"].items(), reverse=True):
                lines.append("| {} | {} MHz | {} | {:,} of {:,} | {:,} of {:,} | {:.4f} |".format(
                    name, mode, shift, entry["tone_clipped"], args.blocks, entry["noise_clipped"],
                    383 * args.blocks, entry["noise_rms"]))

    lines += [
        "",
        "### Ring rounding noise on the fine scale",
        "",
        "Measured as in \"Ring rounding noise\", {} blocks and seed {}, on the grid (its own".format(
            args.noise_blocks, args.seed + 1),
        "quantized weights and e) and on the fine scale. The formulas are 1 / (2 4^e sum abs(w)^2) for",
        "the grid and 1 / (2 g^2 sum abs(w)^2) for the fine scale. The one-path set is also run with",
        "4 LSB rms of input noise per component. At 1 LSB the partials of the boards that hold 0.063 / 16",
        "stay well inside one step and round with less than a step's error, and at 4 LSB they spread",
        "over the step as the formula assumes.",
        "",
        "| Weight set | Input noise (LSB rms) | Grid e | Grid | Grid formula | Fine e, U | Fine scale"
        " | Fine formula |",
        "|---|---|---|---|---|---|---|---|",
    ]
    worst = None
    for name, rms in NOISE_ROWS:
        grid, entry = grid_noise[(name, rms)], fine_noise[(name, rms)]
        measured = db(entry["added"] / entry["carried"])
        worst = max(worst or (measured, name, rms), (measured, name, rms))
        lines.append("| {} | {:g} | {} | {:+.2f} dB | {:+.2f} dB | {}, {} | {:+.2f} dB | {:+.2f} dB |".format(
            name, rms, grid["exponent"], db(grid["added"] / grid["carried"]), db(grid["predicted"]),
            entry["exponent"], entry["mantissa"], measured, db(entry["predicted"])))

    clean = all(sum(result["clips"].values()) == 0 for result in tone.values())
    passes = all(result["requantized"][result["shift"]]["tone_clipped"] == 0 for result in tone.values())
    clipped = all(result["shift"] == 0 or result["requantized"][result["shift"] - 1]["tone_clipped"] > 0
                  for result in tone.values())
    below = worst[0] < 0
    grid_over = [(name, rms) for name, rms in NOISE_ROWS
                 if db(grid_noise[(name, rms)]["added"] / grid_noise[(name, rms)]["carried"]) >= 0]
    bullets = [
        "- With the fine scale {} before the requantizer, and the tone passes the requantizer {} at the"
        " shift given and {} one shift lower.".format(
            "no stage clips the tone in any weight set or mode" if clean else "a stage CLIPS the tone",
            "unclipped" if passes else "CLIPPED", "clips" if clipped else "does NOT clip"),
        "- With the fine scale the added noise is {} the carried input noise in every weight set and".format(
            "below" if below else "NOT below"),
        "  input level, both limits of the grid included. The highest is {:+.2f} dB ({}, {:g} LSB rms).".format(
            *worst),
        "- On the grid {} of these rows measure at or above the carried input noise: {}.".format(
            len(grid_over), ", ".join("{} at {:g} LSB rms".format(*row) for row in grid_over) or "none"),
    ]
    return lines, bullets, clean and passes and clipped and below


def record(args, tone, noise, fine=None):
    lines = [
        "# Model run: 40 dB tone and ring rounding noise",
        "",
        "This record is written by `model/runs/tone_noise.py`, and every figure in it comes from",
        "that script, run on the model and script of commit {}.".format(commit()),
        "",
        "We drive eight boards of the bit-exact model with filterbank noise of 1 LSB rms per",
        "component and a tone in slot {} on the 48 X paths, with a random phase per path and steering".format(TONE_SLOT),
        "weights that bring it into phase. The tone turns by {:.4f} rad a block, so the I and Q".format(TONE_RATE),
        "components both reach its full amplitude. Four weight sets are run, each with the same",
        "magnitudes on the X and Y paths. The Hamming taper runs across the 48 paths of a",
        "polarization (entry 6 board + antenna), scaled so that its largest weight is 1 or 0.1.",
        "With the partial-sum grid, each set is loaded as its weights times 2^e, quantized after",
        "scaling, where e is the largest exponent (at most 3) that keeps every scaled weight at",
        "abs(w) <= 1. The arithmetic is that of `bfmodel.beamformer.local_partial`,",
        "`bfmodel.ring.ring_add` and `bfmodel.ring.requantize`.",
        "",
        "```",
        "python3 model/runs/tone_noise.py --seed {} --blocks {} --noise-blocks {}".format(
            args.seed, args.blocks, args.noise_blocks) + (" --fine-scale" if fine else ""),
        "```",
        "",
        "Without the grid every board rounds its partial to a quarter LSB whatever the size of its",
        "weights, so at abs(w) = 0.1 the eight roundings matched the input quantization noise carried",
        "by the small weights. The grid shrinks the step by 2^e where the weights allow it, and the",
        "tone keeps the same headroom in grid units because the weight words are as large as before.",
        "",
        "| Weight set | Largest abs(w) | Smallest abs(w) | Sum of abs(w)^2, 48 paths | Exponent e |",
        "|---|---|---|---|---|",
    ]
    for name, taper in WEIGHT_SETS:
        lines.append("| {} | {:.4f} | {:.4f} | {:.3f} | {} |".format(
            name, taper.max(), taper.min(), (taper**2).sum(), noise[name][True]["exponent"]))
    lines += [
        "",
        "## Tone",
        "",
        "Headroom is the distance in dB from the largest I or Q component seen at a stage, over all",
        "blocks, slots and boards, to the stage limit: the 12-bit rail for the input, 2,896.3 LSB",
        "for a lane product of a scaled weight, 131,071 grid units for the local partial and",
        "524,287 for the ring sum. Clips counts samples on the rail, products above the bound,",
        "partials outside 18 bits and ring-adder saturations, over every stage.",
        "",
        "| Weight set | Mode | e | Input (dB) | Lane product (dB) | Local partial (dB) | Ring sum (dB) | Clips |",
        "|---|---|---|---|---|---|---|---|",
    ]
    limits = {"input": SAMPLE_RAIL, "product": PRODUCT_BOUND, "partial": PARTIAL_LIMIT, "ring": RING_LIMIT}
    for name, _ in WEIGHT_SETS:
        for mode in (200, 160):
            result = tone[(name, mode)]
            room = [20 * math.log10(limits[key] / result["peak"][key]) for key in ("input", "product", "partial", "ring")]
            lines.append("| {} | {} MHz | {} | {:.1f} | {:.1f} | {:.1f} | {:.1f} | {} |".format(
                name, mode, result["exponent"], *room, sum(result["clips"].values())))
    lines += [
        "",
        "## Requantizer",
        "",
        "The requantizer drops `REQUANT_SHIFT` + e bits, so its output is in units of",
        "2^(`REQUANT_SHIFT` - 2) LSB whatever the grid. The tone column is slot {} X at position 7,".format(TONE_SLOT),
        "one complex sample a block, and the other 383 columns carry noise only. A sample counts",
        "as clipped when either component saturates. The shift that passes is the smallest one at",
        "which the tone peak fits 8 bits.",
        "",
        "| Weight set | Mode | Shift | Tone samples clipped | Noise samples clipped | Noise rms (output LSB) |",
        "|---|---|---|---|---|---|",
    ]
    for name, _ in WEIGHT_SETS:
        for mode in (200, 160):
            result = tone[(name, mode)]
            for shift, entry in sorted(result["requantized"].items(), reverse=True):
                lines.append("| {} | {} MHz | {} | {:,} of {:,} | {:,} of {:,} | {:.4f} |".format(
                    name, mode, shift, entry["tone_clipped"], args.blocks, entry["noise_clipped"],
                    383 * args.blocks, entry["noise_rms"]))
    lines += [
        "",
        "## Ring rounding noise",
        "",
        "The ring output at position 7 is compared with the exact sum of the same weighted 12-bit",
        "samples, kept in units of 2^-(15 + e) LSB. Their difference is the noise that the eight",
        "roundings add. It is set against the input quantization noise carried through the sum, the",
        "sum over the 48 paths of abs(w)^2 q^2 / 12 per component, taken from the quantized weights.",
        "Without the grid every set runs at e = 0, which is the arithmetic of the previous model.",
        "The arithmetic does not depend on the clock mode, so this part runs once, with noise only,",
        "{} blocks and seed {}. The specification column is 1 / (2 4^e sum abs(w)^2).".format(
            args.noise_blocks, args.seed + 1),
        "",
        "| Weight set | Without grid | With grid | e | Added noise (LSB^2) | Carried input noise (LSB^2)"
        " | Specification |",
        "|---|---|---|---|---|---|---|",
    ]
    for name, _ in WEIGHT_SETS:
        before, after = noise[name][False], noise[name][True]
        lines.append("| {} | {:+.2f} dB | {:+.2f} dB | {} | {:.6f} | {:.6f} | {:+.2f} dB |".format(
            name, db(before["added"] / before["carried"]), db(after["added"] / after["carried"]),
            after["exponent"], after["added"], after["carried"], db(after["predicted"])))

    lines += [
        "",
        "The specification column assumes a rounding error spread evenly over the step. Partials",
        "much smaller than the step round with less error, so without the grid the Hamming taper",
        "with largest weight 0.1 measures below the formula, which is an upper bound there.",
    ]

    clean = all(sum(result["clips"].values()) == 0 for result in tone.values())
    passes = all(result["requantized"][result["shift"]]["tone_clipped"] == 0 for result in tone.values())
    clipped = all(result["requantized"][result["shift"] - 1]["tone_clipped"] > 0 for result in tone.values())
    below = all(db(noise[name][True]["added"] / noise[name][True]["carried"]) < 0 for name, _ in WEIGHT_SETS)
    fine_lines, fine_bullets, fine_met = fine_record(args, fine) if fine else ([], [], True)
    lines += fine_lines
    lines += [
        "",
        "## Result",
        "",
        "- {} before the requantizer.".format(
            "No stage clips the tone in any weight set or mode" if clean else "A stage CLIPS the tone"),
        "- With the exponent taken into account the tone passes the requantizer {} at the shift"
        " given, and {} one shift lower.".format("unclipped" if passes else "CLIPPED",
                                                 "clips" if clipped else "does NOT clip"),
        "- With the grid the added noise is {} the carried input noise in every weight set."
        .format("below" if below else "NOT below"),
    ] + fine_bullets + [
        "",
        "Not checked by this run: the sums pass from board to board as arrays rather than through",
        "packed ring frames, the weight-load writes and the switch between weight sets are not",
        "exercised here (they are tested in `model/tests/test_grid.py`), and inputs near the complex corner",
        "(abs(x) above 2,730 LSB in every path), which can saturate the ring adder, are not driven.",
        "",
    ]
    if fine:
        lines[-1:] = [
            "The fine scale's registers, the switch between two scales and the closing board's idle-bank",
            "scale are tested in `model/tests/test_fine_scale.py`, not here. The input noise is Gaussian,",
            "and the carried input noise is taken as q^2 / 12, as for the grid.",
            "",
        ]
    return "\n".join(lines), clean and passes and clipped and below and fine_met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=2000)
    parser.add_argument("--noise-blocks", type=int, default=2000)
    parser.add_argument("--fine-scale", action="store_true")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parents[2] / "runs" / "model-tone-noise.md"))
    args = parser.parse_args()

    tone = {(name, mode): tone_run(mode, taper, args.blocks, args.seed)
            for name, taper in WEIGHT_SETS for mode in (200, 160)}
    noise = {name: {grid: rounding_noise(args.noise_blocks, args.seed + 1, taper, grid) for grid in (False, True)}
             for name, taper in WEIGHT_SETS}
    fine = None
    if args.fine_scale:
        sets = dict(WEIGHT_SETS + CORNER_SETS)
        fine = {"tone": {(name, mode): tone_run(mode, sets[name], args.blocks, args.seed, True)
                         for name in sets for mode in (200, 160)},
                "noise": {(name, rms): rounding_noise(args.noise_blocks, args.seed + 1, sets[name], True, True, rms)
                          for name, rms in NOISE_ROWS},
                "grid_noise": {(name, rms): noise[name][True] if rms == 1.0 and name in noise else
                               rounding_noise(args.noise_blocks, args.seed + 1, sets[name], True, False, rms)
                               for name, rms in NOISE_ROWS}}
    text, met = record(args, tone, noise, fine)
    Path(args.output).write_text(text)
    print(text)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
