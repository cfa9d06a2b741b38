import argparse
import os

import numpy as np

from vectors_common import VectorFile, hex_field

SUM_LIMIT = 524287
OUT_LIMIT = 127
MANTISSA_BITS = 7
MANTISSAS = (128, 129, 191, 192, 200, 255)

# Sum, U, e, REQUANT_SHIFT and beamlet of the specification's example table
EXAMPLES = [(1000, 200, 4, 3, 12), (2, 191, 0, 1, 1), (-2, 191, 0, 1, -1), (-1, 191, 0, 0, -1),
            (86, 192, 0, 0, 127), (524287, 255, 15, 15, 0)]


# REFERENCE

def round_half_away(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1)) - (1 if value < 0 else 0)) >> bits


def saturate(value):
    return max(-OUT_LIMIT, min(OUT_LIMIT, value))


def beamlet(total, exponent, mantissa, shift):
    """out = round(sum x U, REQUANT_SHIFT + e + 7), half away from zero, saturated to +/-127."""
    assert -SUM_LIMIT <= total <= SUM_LIMIT and 0 <= exponent <= 15 and 128 <= mantissa <= 255
    product = total * mantissa
    assert abs(product) < 1 << 27
    return saturate(round_half_away(product, shift + exponent + MANTISSA_BITS))


def grid_beamlet(total, exponent, shift):
    """Release 1.1 grid output, round(sum, REQUANT_SHIFT + e), saturated."""
    return saturate(round_half_away(total, shift + exponent))


# STIMULUS

def clip_sums(values):
    return sorted({int(v) for v in values if -SUM_LIMIT <= v <= SUM_LIMIT})


def boundary_sums(exponent, mantissa, shift):
    """Sums whose products lie next to a rounding step of the smallest outputs and of the clip level."""
    drop = shift + exponent + MANTISSA_BITS
    sums = [0, 1, -1, 2, -2, SUM_LIMIT, -SUM_LIMIT, SUM_LIMIT - 1, -SUM_LIMIT + 1]
    for level in (0.5, 1.5, 2.5, 126.5, 127.5):
        edge = level * 2 ** drop / mantissa
        base = int(np.floor(edge))
        for offset in (-1, 0, 1, 2):
            sums += [base + offset, -(base + offset)]
    # exact halves, which only U = 128 reaches
    if mantissa == 128 and drop >= MANTISSA_BITS + 1:
        for odd in (1, 3, 253, 255):
            half = odd << (drop - MANTISSA_BITS - 1)
            sums += [half, -half, half - 1, -half + 1, half + 1, -half - 1]
    return clip_sums(sums)


def random_sums(rng, count):
    """Magnitudes spread evenly in log scale, so every drop sees outputs inside the range."""
    magnitude = np.floor(2.0 ** rng.uniform(0, 19.0, count)).astype(np.int64)
    magnitude = np.minimum(magnitude + rng.integers(0, 2, count), SUM_LIMIT)
    sign = rng.choice([-1, 1], count)
    return [int(v) for v in sign * magnitude]


class RequantCase:
    def __init__(self, path, seed=31):
        self.rng = np.random.default_rng(seed)
        self.vec = VectorFile(path)
        self.shift = None
        self.index = 0
        self.count = 0

    def set_shift(self, shift):
        if shift != self.shift:
            self.vec.add("S", hex_field(shift, 4))
            self.shift = shift

    def sample(self, sum_i, sum_q, exponent, mantissa, expected_i=None, expected_q=None):
        if expected_i is None:
            expected_i = beamlet(sum_i, exponent, mantissa, self.shift)
        if expected_q is None:
            expected_q = beamlet(sum_q, exponent, mantissa, self.shift)
        self.vec.add("V", hex_field(self.index, 9), hex_field(exponent, 4), hex_field(mantissa, 8),
                     hex_field(sum_i, 20), hex_field(sum_q, 20), hex_field(expected_i, 8), hex_field(expected_q, 8))
        self.index = (self.index + 1) % 384
        self.count += 1
        if self.rng.random() < 0.03:
            self.vec.idle(int(self.rng.integers(1, 4)))

    def samples(self, sums, exponent, mantissa, expected=None):
        """Pairs of sums, I and Q, each in turn in both places."""
        sums = list(sums)
        if len(sums) % 2:
            sums.append(sums[0])
        order = self.rng.permutation(len(sums))
        for first, second in zip(order[0::2], order[1::2]):
            a, b = sums[first], sums[second]
            if expected is None:
                self.sample(a, b, exponent, mantissa)
            else:
                self.sample(a, b, exponent, mantissa, expected(a), expected(b))

    # GROUPS

    def examples(self):
        self.vec.group("specification_examples")
        for total, mantissa, exponent, shift, out in EXAMPLES:
            assert beamlet(total, exponent, mantissa, shift) == out, (total, mantissa, exponent, shift)
            self.set_shift(shift)
            self.sample(total, -total, exponent, mantissa, out, -out)
            self.sample(-total, total, exponent, mantissa, -out, out)

    def every_code(self):
        """Every shift, every exponent, the listed mantissas and two random ones."""
        for shift in range(16):
            self.vec.group(f"codes_shift_{shift}")
            self.set_shift(shift)
            extra = [int(u) for u in self.rng.integers(128, 256, 2)]
            for exponent in range(16):
                for mantissa in MANTISSAS + tuple(extra):
                    sums = boundary_sums(exponent, mantissa, shift) + random_sums(self.rng, 12)
                    self.samples(sums, exponent, mantissa)

    def grid_equivalence(self):
        """U = 128 and e <= 3 against the grid output of release 1.1, at every shift."""
        self.vec.group("grid_equivalence")
        for shift in range(16):
            self.set_shift(shift)
            for exponent in range(4):
                sums = boundary_sums(exponent, 128, shift) + random_sums(self.rng, 40)
                sums += [int(v) for v in self.rng.integers(-SUM_LIMIT, SUM_LIMIT + 1, 8)]
                for total in sums:
                    assert grid_beamlet(total, exponent, shift) == beamlet(total, exponent, 128, shift)
                self.samples(sums, exponent, 128, expected=lambda total: grid_beamlet(total, exponent, shift))

    def random(self, count):
        self.vec.group("random_codes")
        for _ in range(count // 64):
            self.set_shift(int(self.rng.integers(0, 16)))
            for _ in range(32):
                exponent = int(self.rng.integers(0, 16))
                mantissa = int(self.rng.integers(128, 256))
                if self.rng.random() < 0.5:
                    sums = random_sums(self.rng, 2)
                else:
                    sums = [int(v) for v in self.rng.integers(-SUM_LIMIT, SUM_LIMIT + 1, 2)]
                self.sample(sums[0], sums[1], exponent, mantissa)

    def back_to_back(self):
        """A full frame of 384 sums without a gap, codes changing on every sum."""
        self.vec.group("back_to_back")
        self.set_shift(9)
        self.index = 0
        for _ in range(384):
            exponent = int(self.rng.integers(0, 6))
            mantissa = int(self.rng.integers(128, 256))
            sums = random_sums(self.rng, 2)
            expected = [beamlet(v, exponent, mantissa, self.shift) for v in sums]
            self.vec.add("V", hex_field(self.index, 9), hex_field(exponent, 4), hex_field(mantissa, 8),
                         hex_field(sums[0], 20), hex_field(sums[1], 20), hex_field(expected[0], 8),
                         hex_field(expected[1], 8))
            self.index = (self.index + 1) % 384
            self.count += 1

    def reset(self):
        """A reset in mid-stream drops the sums in flight, and the first sum after it is served."""
        self.vec.group("reset_mid_stream")
        self.set_shift(4)
        for _ in range(5):
            self.sample(*random_sums(self.rng, 2), 2, 205)
        self.vec.add("Z", 1)
        self.vec.idle(3)
        self.vec.add("Z", 0)
        for _ in range(6):
            self.sample(*random_sums(self.rng, 2), 1, 160)

    def run(self):
        self.examples()
        self.every_code()
        self.grid_equivalence()
        self.random(20000)
        self.back_to_back()
        self.reset()
        self.vec.write()
        return self.count


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("vectors")
    args = parser.parse_args(argv)
    os.makedirs(os.path.dirname(os.path.abspath(args.vectors)), exist_ok=True)
    count = RequantCase(args.vectors).run()
    print(f"{count} sample pairs")


if __name__ == "__main__":
    main()
