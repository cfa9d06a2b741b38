import argparse
import math
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bfmodel.arith import MANTISSA_BITS, RING_LIMIT  # noqa: E402
from bfmodel.beamformer import (LOCAL_SHIFT, MANTISSA_LOW, lane_products, legal_words, local_partial,  # noqa: E402
                                scale_code, scale_factor)
from bfmodel.ring import requantize_fine, ring_add  # noqa: E402
from bfmodel.stimulus import Stimulus, Tone, path_phases, quantize_weights  # noqa: E402

BOARDS = 8
MODES = (200, 160)
TONE = {200: 1752.7, 160: 1959.6}
TONE_SLOT = 77
TONE_SUMS = [2 * TONE_SLOT, 2 * TONE_SLOT + 1]
TONE_RATE = 2 * math.pi * 0.0123         # radians a block, so both components reach the peak
PRODUCT_BOUND = 2048 * math.sqrt(2)
PARTIAL_LIMIT = (1 << 17) - 1            # grid units, 18 bits
SAMPLE_RAIL = 2047
RESET_SHIFT = 3                           # REQUANT_SHIFT after reset
SHIFTS = range(16)
GRID_LIMIT = 3
STAGES = ("input", "product", "partial", "ring")
LIMITS = {"input": SAMPLE_RAIL, "product": PRODUCT_BOUND, "partial": PARTIAL_LIMIT, "ring": RING_LIMIT}

# WEIGHT SETS
# Each set gives the magnitudes of the 48 X paths and the 48 Y paths, entry 6 board + antenna.
HAMMING = 0.54 - 0.46 * np.cos(2 * np.pi * np.arange(48) / 47)
HAMMING = HAMMING / HAMMING.max()

# One path carries the beamlet at just above 2^-4, where the grid takes e = 3, and one path of each
# other board has 1/16 of it, enough to spread the rounding error of its board over the step.
ONE_PATH = np.zeros(48)
ONE_PATH[0] = 0.063
ONE_PATH[6::6] = 0.063 / 16
ONE_PATH_NAME = "One path 0.063, others 0.0039"
SMALLER_Y_NAME = "One path, Y 1.45 times smaller"

WEIGHT_SETS = {
    "abs(w) = 1": (np.ones(48), np.ones(48)),
    "abs(w) = 0.1": (np.full(48, 0.1), np.full(48, 0.1)),
    "Hamming, largest 1": (HAMMING, HAMMING),
    "Hamming, largest 0.1": (0.1 * HAMMING, 0.1 * HAMMING),
    ONE_PATH_NAME: (ONE_PATH, ONE_PATH),
    "abs(w) = 0.01": (np.full(48, 0.01), np.full(48, 0.01)),
    "abs(w) = 0.001": (np.full(48, 0.001), np.full(48, 0.001)),
    "X abs(w) = 1, Y abs(w) = 0.1": (np.ones(48), np.full(48, 0.1)),
    SMALLER_Y_NAME: (ONE_PATH, ONE_PATH / 1.45),
}
ROWS = [(name, 1.0) for name in WEIGHT_SETS] + [(ONE_PATH_NAME, 4.0), (SMALLER_Y_NAME, 4.0)]

# The code of release 1.2 belongs to a slot and a polarization. The shared code (one code a slot
# from the larger polarization) and the 2-bit grid (U = 128, e <= 3) are run for comparison only.
SCHEMES = ("polarization", "shared", "grid")


def grid_code(largest):
    exponent = 0
    while exponent < GRID_LIMIT and largest * 2 ** (exponent + 1) <= 1:
        exponent += 1
    return exponent, MANTISSA_LOW


def set_codes(scheme, magnitudes):
    """(e, U) of X and of Y for a weight set."""
    largest = [float(m.max()) for m in magnitudes]
    if scheme == "polarization":
        codes = [scale_code(np.array([m])) for m in largest]
        return [(int(e[0]), int(u[0])) for e, u in codes]
    if scheme == "shared":
        e, u = scale_code(np.array([max(largest)]))
        return [(int(e[0]), int(u[0]))] * 2
    return [grid_code(max(largest))] * 2


def board_weights(phases, magnitudes, codes, board):
    """Steering weights of one board times the scale of each path's polarization, quantized after scaling."""
    amplitude = np.empty(12)
    for pol in (0, 1):
        # path 2a + pol of the board is entry 6 board + a of its polarization's magnitudes
        amplitude[pol::2] = magnitudes[pol][6 * board:6 * board + 6] * float(scale_factor(*codes[pol]))
    local = np.asarray(phases)[12 * board:12 * board + 12]
    w_i, w_q = quantize_weights(np.repeat((amplitude * np.exp(-1j * local))[:, None], 192, axis=1))
    assert legal_words(w_i, w_q).all()
    return w_i, w_q


def predicted(magnitudes, code):
    # eight roundings of step 2^-2 / g against q^2 / 12 carried by each weight of the polarization
    return BOARDS / 16 / float(scale_factor(*code)) ** 2 / (magnitudes ** 2).sum()


# RUN
# One run per clock mode and input level drives every weight set and scheme with the same blocks: noise
# of the given rms on all 96 paths and the mode's 40 dB tone in slot 77 of all 96 paths.

class Configuration:
    def __init__(self, name, scheme, magnitudes, phases, blocks):
        self.name, self.scheme = name, scheme
        self.codes = set_codes(scheme, magnitudes)
        self.weights = [board_weights(phases, magnitudes, self.codes, board) for board in range(BOARDS)]
        self.exponent = np.tile([e for e, _ in self.codes], 192)
        self.mantissa = np.tile([u for _, u in self.codes], 192)
        self.peak = dict.fromkeys(STAGES, 0.0)
        self.clips = dict.fromkeys(STAGES, 0)
        self.error = np.zeros(2)
        self.count = np.zeros(2)
        self.noise_power = np.zeros(2)
        self.noise_count = np.zeros(2)
        self.tone = np.zeros((blocks, 2, 2), np.int64)
        self.noise_clipped = np.zeros(len(SHIFTS), np.int64)
        squares = sum(w_i.astype(float) ** 2 + w_q.astype(float) ** 2 for w_i, w_q in self.weights)
        self.carried = np.array([squares[pol::2, 0].sum() for pol in (0, 1)]) / 12

    def block(self, n, samples, requantize):
        for board, (x_i, x_q) in enumerate(samples):
            w_i, w_q = self.weights[board]
            product_i, product_q = lane_products(x_i, x_q, w_i, w_q, (True, True))
            largest = max(np.abs(product_i).max(), np.abs(product_q).max()) / 2 ** 15
            self.peak["product"] = max(self.peak["product"], largest)
            self.clips["product"] += int(largest > PRODUCT_BOUND)

            local_i, local_q = local_partial(x_i, x_q, w_i, w_q, (True, True))
            self.peak["partial"] = max(self.peak["partial"], np.abs(local_i).max(), np.abs(local_q).max())
            outside = (np.abs(local_i) > PARTIAL_LIMIT).sum() + (np.abs(local_q) > PARTIAL_LIMIT).sum()
            self.clips["partial"] += int(outside)
            partial_i = product_i.reshape(6, 2, -1).sum(axis=0).T.ravel()
            partial_q = product_q.reshape(6, 2, -1).sum(axis=0).T.ravel()
            if board == 0:
                sum_i, sum_q, exact_i, exact_q = local_i, local_q, partial_i, partial_q
            else:
                sum_i, sum_q, saturated = ring_add(sum_i, sum_q, local_i, local_q)
                self.clips["ring"] += saturated
                exact_i, exact_q = exact_i + partial_i, exact_q + partial_q
            self.peak["ring"] = max(self.peak["ring"], np.abs(sum_i).max(), np.abs(sum_q).max())

        # both in units of 2^-15 LSB of the scaled weights, so the difference is exact
        error_i = (sum_i << LOCAL_SHIFT) - exact_i
        error_q = (sum_q << LOCAL_SHIFT) - exact_q
        for pol in (0, 1):
            self.error[pol] += float((error_i[pol::2].astype(float) ** 2).sum()
                                     + (error_q[pol::2].astype(float) ** 2).sum())
            self.count[pol] += 2 * 192
        if not requantize:
            return

        self.tone[n] = np.stack([sum_i[TONE_SUMS], sum_q[TONE_SUMS]], axis=1)
        noise = np.ones(384, bool)
        noise[TONE_SUMS] = False
        for pol in (0, 1):
            columns = noise & (np.arange(384) % 2 == pol)
            self.noise_power[pol] += float((sum_i[columns].astype(float) ** 2
                                            + sum_q[columns].astype(float) ** 2).sum())
            self.noise_count[pol] += 2 * columns.sum()
        for shift in SHIFTS:
            _, _, clipped = requantize_fine(sum_i[noise], sum_q[noise], shift, self.exponent[noise],
                                            self.mantissa[noise])
            self.noise_clipped[shift] += clipped

    def result(self, samples_peak, samples_clips):
        out = {"codes": self.codes, "peak": dict(self.peak, input=samples_peak),
               "clips": dict(self.clips, input=samples_clips),
               "ratio": [self.error[pol] / self.count[pol] / self.carried[pol] for pol in (0, 1)]}
        if self.noise_count.any():
            out["requantizer"] = self._requantizer()
        return out

    def _requantizer(self):
        tone_i, tone_q = self.tone[:, :, 0].ravel(), self.tone[:, :, 1].ravel()
        exponent = np.tile(self.exponent[TONE_SUMS], len(self.tone))
        mantissa = np.tile(self.mantissa[TONE_SUMS], len(self.tone))
        clipped = {s: requantize_fine(tone_i, tone_q, s, exponent, mantissa)[2] for s in SHIFTS}
        shift = next((s for s in SHIFTS if clipped[s] == 0), None)
        rows = {}
        for s in sorted({s for s in (shift, None if shift is None else shift - 1, RESET_SHIFT) if s in SHIFTS}):
            rms = [math.sqrt(self.noise_power[pol] / self.noise_count[pol]) * self.codes[pol][1]
                   / 2 ** (s + self.codes[pol][0] + MANTISSA_BITS) for pol in (0, 1)]
            rows[s] = {"tone_clipped": clipped[s], "noise_clipped": int(self.noise_clipped[s]), "noise_rms": rms}
        return {"shift": shift, "rows": rows}


def run_group(mode, rms, blocks, seed):
    """Every weight set of input level rms, in one clock mode, as {(name, scheme): result}."""
    phases = path_phases(seed)
    stimulus = Stimulus(seed, rms, [Tone(TONE[mode], [TONE_SLOT], phases=phases, rate=TONE_RATE)])
    configurations = {}
    for name, level in ROWS:
        if level != rms:
            continue
        for scheme in SCHEMES:
            configuration = Configuration(name, scheme, WEIGHT_SETS[name], phases, blocks)
            twin = next((c for c in configurations.values()
                         if c.name == name and c.codes == configuration.codes), None)
            configurations[(name, scheme)] = twin or configuration

    samples_peak, samples_clips = 0, 0
    unique = {id(c): c for c in configurations.values()}.values()
    for n in range(blocks):
        samples = [stimulus.board_samples(board, 0, n, n) for board in range(BOARDS)]
        for x_i, x_q in samples:
            samples_peak = max(samples_peak, np.abs(x_i).max(), np.abs(x_q).max())
            samples_clips += int((np.abs(x_i) >= SAMPLE_RAIL).sum() + (np.abs(x_q) >= SAMPLE_RAIL).sum())
        for configuration in unique:
            configuration.block(n, samples, configuration.scheme == "polarization")
    return mode, rms, {key: c.result(samples_peak, samples_clips) for key, c in configurations.items()}


# RECORD

def db(value):
    return 10 * math.log10(value)


def commit():
    root = Path(__file__).resolve().parents[2]
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "model"], cwd=root, capture_output=True, text=True)
    if head.returncode != 0 or dirty.returncode != 0:
        raise SystemExit("git could not name the commit of the model")
    name = head.stdout.strip()
    return f"the working tree on top of {name}" if dirty.stdout.strip() else f"commit {name}"


def code_text(code):
    return "{}, {}".format(*code)


def headroom(result):
    return [20 * math.log10(LIMITS[stage] / result["peak"][stage]) for stage in STAGES]


def record(args, results, seconds):
    main = {key: value for key, value in results.items() if key[3] == "polarization"}
    lines = [
        "# Model run: 40 dB tone and ring rounding noise",
        "",
        "This record is written by `model/runs/tone_noise.py`, and every figure in it comes from",
        "that script, run on the model and script of {}.".format(commit()),
        "",
        "```",
        "python3 model/runs/tone_noise.py --seed {} --blocks {}".format(args.seed, args.blocks),
        "```",
        "",
        "We drive eight boards of the bit-exact model in both clock modes with Gaussian filterbank noise",
        "on all 96 paths and the mode's 40 dB tone in slot {} of all 96 paths, with a random phase per"
        .format(TONE_SLOT),
        "path and steering weights that bring it into phase. The tone turns by {:.4f} rad a block, so"
        .format(TONE_RATE),
        "its I and Q components both reach the full amplitude of {} LSB at 200 MHz and {} LSB at"
        .format(TONE[200], TONE[160]),
        "160 MHz. Every weight set of one mode and input level sees the same {} blocks, and both".format(args.blocks),
        "modes see the same noise. The 4 LSB rows keep the tone amplitude of the 1 LSB rows. The",
        "run took {:.0f} s in {} processes.".format(seconds, args.jobs),
        "",
        "Each slot and polarization has the code (e, U) of the scale g = 2^(e + 7) / U, taken by the",
        "host rule for weights kept in floating point (`bfmodel.beamformer.scale_code`) from the largest",
        "weight of that polarization. Every weight is loaded as w g, quantized after scaling. The",
        "arithmetic is that of `bfmodel.beamformer.local_partial`, `bfmodel.ring.ring_add` and",
        "`bfmodel.ring.requantize_fine`. For comparison the same blocks are run with one code a slot,",
        "taken from the larger polarization, and with the 2-bit grid (U = 128, e <= 3 from the larger",
        "polarization), which is what release 1.1 built.",
        "",
        "The one-path set has 0.063 on path 0 of X (and of Y), just above 2^-4 where the grid takes",
        "e = 3, and 0.063 / 16 on one path of each other board. The Hamming taper runs across the 48",
        "paths of a polarization.",
        "",
        "| Weight set | Largest X | Largest Y | Sum abs(w)^2 X | Sum abs(w)^2 Y | Code X | Code Y | Shared code"
        " | Grid e |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    for name, (x, y) in WEIGHT_SETS.items():
        codes = {scheme: set_codes(scheme, (x, y)) for scheme in SCHEMES}
        lines.append("| {} | {:.4f} | {:.4f} | {:.5f} | {:.5f} | {} | {} | {} | {} |".format(
            name, x.max(), y.max(), (x ** 2).sum(), (y ** 2).sum(), code_text(codes["polarization"][0]),
            code_text(codes["polarization"][1]), code_text(codes["shared"][0]), codes["grid"][0][0]))

    lines += [
        "",
        "## Ring rounding noise",
        "",
        "The ring output at position 7 is compared with the exact sum of the same weighted 12-bit",
        "samples, kept in units of 2^-15 LSB of the scaled weights. Their difference is the noise that",
        "the eight roundings add. It is set against the input quantization noise carried through the",
        "sum, the sum over the 48 paths of the polarization of abs(w)^2 q^2 / 12 per component, taken",
        "from the quantized weights, so the scale cancels. The formula is 1 / (2 g^2 sum abs(w)^2) over",
        "the polarization. All 192 slots are measured, the tone slot included.",
        "",
        "| Weight set | Input noise (LSB rms) | Pol | Code | 200 MHz | 160 MHz | Formula |",
        "|---|---|---|---|---|---|---|",
    ]
    worst = None
    for name, rms in ROWS:
        for pol, letter in enumerate("XY"):
            measured = [db(main[(mode, rms, name, "polarization")]["ratio"][pol]) for mode in MODES]
            code = main[(MODES[0], rms, name, "polarization")]["codes"][pol]
            worst = max(worst or (max(measured), name, rms, letter), (max(measured), name, rms, letter))
            lines.append("| {} | {:g} | {} | {} | {:+.2f} dB | {:+.2f} dB | {:+.2f} dB |".format(
                name, rms, letter, code_text(code), *measured, db(predicted(WEIGHT_SETS[name][pol], code))))

    lines += [
        "",
        "The same blocks with one code a slot and with the grid, 200 MHz mode:",
        "",
        "| Weight set | Input noise (LSB rms) | Pol | Shared code | Shared | Formula | Grid e | Grid | Formula |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    misses = {"shared": [], "grid": []}
    for name, rms in ROWS:
        for pol, letter in enumerate("XY"):
            cells = []
            for scheme in ("shared", "grid"):
                result = results[(200, rms, name, scheme)]
                code = result["codes"][pol]
                measured = db(result["ratio"][pol])
                if measured >= 0:
                    misses[scheme].append("{} at {:g} LSB rms, {}".format(name, rms, letter))
                cells += [code_text(code) if scheme == "shared" else code[0], "{:+.2f} dB".format(measured),
                          "{:+.2f} dB".format(db(predicted(WEIGHT_SETS[name][pol], code)))]
            lines.append("| {} | {:g} | {} | {} | {} | {} | {} | {} | {} |".format(name, rms, letter, *cells))

    lines += [
        "",
        "At 1 LSB rms the boards that hold the small weights of the one-path sets form partials well",
        "inside one step, which round with less than a step's error, so those sets reach their formula",
        "only at a higher input level.",
        "",
        "## Tone",
        "",
        "Headroom is the distance in dB from the largest I or Q component seen at a stage, over all",
        "blocks, slots and boards, to the stage limit: the 12-bit rail for the input, 2,896.3 LSB for a",
        "lane product of a scaled weight, 131,071 grid units for the local partial and 524,287 for the",
        "ring sum. Clips counts samples on the rail, products above the bound, partials outside 18 bits",
        "and ring-adder saturations, over every stage.",
        "",
        "| Weight set | Input noise (LSB rms) | Mode | Input (dB) | Lane product (dB) | Local partial (dB)"
        " | Ring sum (dB) | Clips |",
        "|---|---|---|---|---|---|---|---|",
    ]
    for name, rms in ROWS:
        for mode in MODES:
            result = main[(mode, rms, name, "polarization")]
            lines.append("| {} | {:g} | {} MHz | {:.1f} | {:.1f} | {:.1f} | {:.1f} | {} |".format(
                name, rms, mode, *headroom(result), sum(result["clips"].values())))

    lines += [
        "",
        "## Requantizer",
        "",
        "The requantizer drops `REQUANT_SHIFT` + e + 7 bits of the sum times U, with the code of the",
        "sum's polarization, so its output is in units of 2^(`REQUANT_SHIFT` - 2) LSB for every code.",
        "The tone columns are slot {} X and Y at position 7, two complex samples a block, and the other"
        .format(TONE_SLOT),
        "382 sums carry noise only. A sample counts as clipped when either component saturates. The",
        "shift that passes is the smallest one at which every tone sample fits 8 bits, and the row",
        "below it shows the tone clipping. The reset value 3 is shown as well.",
        "",
        "| Weight set | Input noise (LSB rms) | Mode | Shift | Tone samples clipped | Noise samples clipped |"
        " Noise rms X (output LSB) | Noise rms Y (output LSB) |",
        "|---|---|---|---|---|---|---|---|",
    ]
    for name, rms in ROWS:
        for mode in MODES:
            quantizer = main[(mode, rms, name, "polarization")]["requantizer"]
            for shift, row in sorted(quantizer["rows"].items(), reverse=True):
                lines.append("| {} | {:g} | {} MHz | {}{} | {:,} of {:,} | {:,} of {:,} | {:.4f} | {:.4f} |".format(
                    name, rms, mode, shift, " (passes)" if shift == quantizer["shift"] else "",
                    row["tone_clipped"], 2 * args.blocks, row["noise_clipped"], 382 * args.blocks, *row["noise_rms"]))

    clean = all(sum(result["clips"].values()) == 0 for result in main.values())
    passes = all(result["requantizer"]["shift"] is not None for result in main.values())
    lowest = all(result["requantizer"]["shift"] == 0
                 or result["requantizer"]["rows"][result["requantizer"]["shift"] - 1]["tone_clipped"] > 0
                 for result in main.values() if result["requantizer"]["shift"] is not None)
    below = worst[0] < 0
    lines += [
        "",
        "## Result",
        "",
        "- {} in either mode.".format("No stage clips the tone in any weight set" if clean
                                      else "A stage CLIPS the tone"),
        "- The tone passes the requantizer {} at the shift given in every row{}.".format(
            "unclipped" if passes else "NOT", ", and clips one shift lower" if lowest
            else ", but does NOT clip one shift lower in every row"),
        "- With a code per slot and polarization the added noise is {} the carried input noise in every".format(
            "below" if below else "NOT below"),
        "  row, polarization and mode. The highest is {:+.2f} dB ({}, {:g} LSB rms, {}).".format(*worst),
        "- With one code a slot, {} rows measure at or above the carried input noise: {}.".format(
            len(misses["shared"]), "; ".join(misses["shared"]) or "none"),
        "- With the grid, {} rows measure at or above it: {}.".format(
            len(misses["grid"]), "; ".join(misses["grid"]) or "none"),
        "",
        "Not checked by this run: the sums pass from board to board as arrays rather than through",
        "packed ring frames, the code writes, the weight switch and the closing board's choice of bank",
        "are not exercised, and inputs near the complex corner (abs(x) above 2,730 LSB in every path),",
        "which can saturate the ring adder, are not driven. The input noise is Gaussian, and the carried",
        "input noise is taken as q^2 / 12.",
        "",
    ]
    return "\n".join(lines), clean and passes and lowest and below


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output", default=str(Path(__file__).resolve().parents[2] / "runs" / "model-tone-noise.md"))
    args = parser.parse_args()

    start = time.time()
    groups = [(mode, rms) for mode in MODES for rms in sorted({rms for _, rms in ROWS})]
    results = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_group, mode, rms, args.blocks, args.seed) for mode, rms in groups]
        for future in futures:
            mode, rms, group = future.result()
            results.update({(mode, rms, name, scheme): result for (name, scheme), result in group.items()})
    text, met = record(args, results, time.time() - start)
    Path(args.output).write_text(text)
    print(text)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
