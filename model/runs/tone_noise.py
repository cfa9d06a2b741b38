import argparse
import math
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bfmodel.arith import RING_LIMIT, round_half_away  # noqa: E402
from bfmodel.beamformer import WEIGHT_POWER_LIMIT, grid_exponent, local_partial  # noqa: E402
from bfmodel.ring import ring_add, requantize  # noqa: E402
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


# TONE THROUGH THE RING

def tone_run(mode, taper, blocks, seed):
    phases = path_phases(seed)
    tone = Tone(TONE[mode], [TONE_SLOT], paths=X_PATHS, phases=phases, rate=TONE_RATE)
    stimulus = Stimulus(seed, 1.0, [tone])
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
    shift = next(s for s in range(16) if abs(round_half_away(int(tone_peak), s + exponent)) <= 127)
    requantized = {}
    for s in (shift, shift - 1, 3):
        _, _, clipped_tone = requantize(closing_i[:, tone_index], closing_q[:, tone_index], s, exponent)
        _, _, clipped_noise = requantize(closing_i[:, noise_columns], closing_q[:, noise_columns], s, exponent)
        noise = np.concatenate([closing_i[:, noise_columns], closing_q[:, noise_columns]])
        requantized[s] = {"tone_clipped": clipped_tone, "noise_clipped": clipped_noise,
                          "noise_rms": np.sqrt(np.mean(noise ** 2.0)) / 2**(s + exponent)}
    return {"exponent": exponent, "peak": peak, "clips": clips, "shift": shift, "requantized": requantized}


# ROUNDING NOISE

def rounding_noise(blocks, seed, taper, grid):
    phases = path_phases(seed)
    stimulus = Stimulus(seed, 1.0)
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
    added /= count * scale

    # input quantization noise q^2/12 per component, carried by the quantized weights
    squares = sum((w_i.astype(float) ** 2 + w_q.astype(float) ** 2).sum() for w_i, w_q in weights)
    carried = squares / scale / 12 / (2 * 192)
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


def record(args, tone, noise):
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
            args.seed, args.blocks, args.noise_blocks),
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
        "",
        "Not checked by this run: the sums pass from board to board as arrays rather than through",
        "packed ring frames, the weight-load writes and the switch between weight sets are not",
        "exercised here (they are tested in `model/tests/test_grid.py`), and inputs near the complex corner",
        "(abs(x) above 2,730 LSB in every path), which can saturate the ring adder, are not driven.",
        "",
    ]
    return "\n".join(lines), clean and passes and clipped and below


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=2000)
    parser.add_argument("--noise-blocks", type=int, default=2000)
    parser.add_argument("--output", default=str(Path(__file__).resolve().parents[2] / "runs" / "model-tone-noise.md"))
    args = parser.parse_args()

    tone = {(name, mode): tone_run(mode, taper, args.blocks, args.seed)
            for name, taper in WEIGHT_SETS for mode in (200, 160)}
    noise = {name: {grid: rounding_noise(args.noise_blocks, args.seed + 1, taper, grid) for grid in (False, True)}
             for name, taper in WEIGHT_SETS}
    text, met = record(args, tone, noise)
    Path(args.output).write_text(text)
    print(text)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
