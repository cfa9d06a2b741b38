# Model run: 40 dB tone and ring rounding noise

This record is written by `model/runs/tone_noise.py`, and every figure in it comes from
that script, run on the model and script of commit 89f57a6.

We drive eight boards of the bit-exact model with filterbank noise of 1 LSB rms per
component and a tone in slot 77 on the 48 X paths, with a random phase per path and steering
weights that bring it into phase. The tone turns by 0.0773 rad a block, so the I and Q
components both reach its full amplitude. Four weight sets are run, each with the same
magnitudes on the X and Y paths. The Hamming taper runs across the 48 paths of a
polarization (entry 6 board + antenna), scaled so that its largest weight is 1 or 0.1.
With the partial-sum grid, each set is loaded as its weights times 2^e, quantized after
scaling, where e is the largest exponent (at most 3) that keeps every scaled weight at
abs(w) <= 1. The arithmetic is that of `bfmodel.beamformer.local_partial`,
`bfmodel.ring.ring_add` and `bfmodel.ring.requantize`.

```
python3 model/runs/tone_noise.py --seed 1 --blocks 2000 --noise-blocks 2000
```

Without the grid every board rounds its partial to a quarter LSB whatever the size of its
weights, so at abs(w) = 0.1 the eight roundings matched the input quantization noise carried
by the small weights. The grid shrinks the step by 2^e where the weights allow it, and the
tone keeps the same headroom in grid units because the weight words are as large as before.

| Weight set | Largest abs(w) | Smallest abs(w) | Sum of abs(w)^2, 48 paths | Exponent e |
|---|---|---|---|---|
| abs(w) = 1 | 1.0000 | 1.0000 | 48.000 | 0 |
| abs(w) = 0.1 | 0.1000 | 0.1000 | 0.480 | 3 |
| Hamming, largest 1 | 1.0000 | 0.0801 | 18.723 | 0 |
| Hamming, largest 0.1 | 0.1000 | 0.0080 | 0.187 | 3 |

## Tone

Headroom is the distance in dB from the largest I or Q component seen at a stage, over all
blocks, slots and boards, to the stage limit: the 12-bit rail for the input, 2,896.3 LSB
for a lane product of a scaled weight, 131,071 grid units for the local partial and
524,287 for the ring sum. Clips counts samples on the rail, products above the bound,
partials outside 18 bits and ring-adder saturations, over every stage.

| Weight set | Mode | e | Input (dB) | Lane product (dB) | Local partial (dB) | Ring sum (dB) | Clips |
|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 200 MHz | 0 | 1.3 | 4.3 | 9.9 | 3.8 | 0 |
| abs(w) = 1 | 160 MHz | 0 | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| abs(w) = 0.1 | 200 MHz | 3 | 1.3 | 6.3 | 11.8 | 5.8 | 0 |
| abs(w) = 0.1 | 160 MHz | 3 | 0.4 | 5.3 | 10.8 | 4.8 | 0 |
| Hamming, largest 1 | 200 MHz | 0 | 1.3 | 4.3 | 10.3 | 9.3 | 0 |
| Hamming, largest 1 | 160 MHz | 0 | 0.4 | 3.4 | 9.3 | 8.4 | 0 |
| Hamming, largest 0.1 | 200 MHz | 3 | 1.3 | 6.3 | 12.2 | 11.3 | 0 |
| Hamming, largest 0.1 | 160 MHz | 3 | 0.4 | 5.3 | 11.2 | 10.3 | 0 |

## Requantizer

The requantizer drops `REQUANT_SHIFT` + e bits, so its output is in units of
2^(`REQUANT_SHIFT` - 2) LSB whatever the grid. The tone column is slot 77 X at position 7,
one complex sample a block, and the other 383 columns carry noise only. A sample counts
as clipped when either component saturates. The shift that passes is the smallest one at
which the tone peak fits 8 bits.

| Weight set | Mode | Shift | Tone samples clipped | Noise samples clipped | Noise rms (output LSB) |
|---|---|---|---|---|---|
| abs(w) = 1 | 200 MHz | 12 | 0 of 2,000 | 0 of 766,000 | 0.0070 |
| abs(w) = 1 | 200 MHz | 11 | 1,739 of 2,000 | 0 of 766,000 | 0.0141 |
| abs(w) = 1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 3.6094 |
| abs(w) = 1 | 160 MHz | 12 | 0 of 2,000 | 0 of 766,000 | 0.0070 |
| abs(w) = 1 | 160 MHz | 11 | 2,000 of 2,000 | 0 of 766,000 | 0.0141 |
| abs(w) = 1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 3.6094 |
| abs(w) = 0.1 | 200 MHz | 9 | 0 of 2,000 | 0 of 766,000 | 0.0056 |
| abs(w) = 0.1 | 200 MHz | 8 | 627 of 2,000 | 0 of 766,000 | 0.0113 |
| abs(w) = 0.1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.3610 |
| abs(w) = 0.1 | 160 MHz | 9 | 0 of 2,000 | 0 of 766,000 | 0.0056 |
| abs(w) = 0.1 | 160 MHz | 8 | 1,328 of 2,000 | 0 of 766,000 | 0.0113 |
| abs(w) = 0.1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.3610 |
| Hamming, largest 1 | 200 MHz | 11 | 0 of 2,000 | 0 of 766,000 | 0.0088 |
| Hamming, largest 1 | 200 MHz | 10 | 1,914 of 2,000 | 0 of 766,000 | 0.0176 |
| Hamming, largest 1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 2.2553 |
| Hamming, largest 1 | 160 MHz | 11 | 0 of 2,000 | 0 of 766,000 | 0.0088 |
| Hamming, largest 1 | 160 MHz | 10 | 2,000 of 2,000 | 0 of 766,000 | 0.0176 |
| Hamming, largest 1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 2.2553 |
| Hamming, largest 0.1 | 200 MHz | 8 | 0 of 2,000 | 0 of 766,000 | 0.0071 |
| Hamming, largest 0.1 | 200 MHz | 7 | 1,070 of 2,000 | 0 of 766,000 | 0.0141 |
| Hamming, largest 0.1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.2257 |
| Hamming, largest 0.1 | 160 MHz | 8 | 0 of 2,000 | 0 of 766,000 | 0.0071 |
| Hamming, largest 0.1 | 160 MHz | 7 | 1,567 of 2,000 | 0 of 766,000 | 0.0141 |
| Hamming, largest 0.1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.2257 |

## Ring rounding noise

The ring output at position 7 is compared with the exact sum of the same weighted 12-bit
samples, kept in units of 2^-(15 + e) LSB. Their difference is the noise that the eight
roundings add. It is set against the input quantization noise carried through the sum, the
sum over the 48 paths of abs(w)^2 q^2 / 12 per component, taken from the quantized weights.
Without the grid every set runs at e = 0, which is the arithmetic of the previous model.
The arithmetic does not depend on the clock mode, so this part runs once, with noise only,
2000 blocks and seed 2. The specification column is 1 / (2 4^e sum abs(w)^2).

| Weight set | Without grid | With grid | e | Added noise (LSB^2) | Carried input noise (LSB^2) | Specification |
|---|---|---|---|---|---|---|
| abs(w) = 1 | -19.83 dB | -19.83 dB | 0 | 0.041631 | 3.999746 | -19.82 dB |
| abs(w) = 0.1 | +0.17 dB | -17.88 dB | 3 | 0.000651 | 0.039998 | -17.88 dB |
| Hamming, largest 1 | -15.73 dB | -15.73 dB | 0 | 0.041707 | 1.560121 | -15.73 dB |
| Hamming, largest 0.1 | +3.17 dB | -13.81 dB | 3 | 0.000649 | 0.015601 | -13.80 dB |

The specification column assumes a rounding error spread evenly over the step. Partials
much smaller than the step round with less error, so without the grid the Hamming taper
with largest weight 0.1 measures below the formula, which is an upper bound there.

## Result

- No stage clips the tone in any weight set or mode before the requantizer.
- With the exponent taken into account the tone passes the requantizer unclipped at the shift given, and clips one shift lower.
- With the grid the added noise is below the carried input noise in every weight set.

Not checked by this run: the sums pass from board to board as arrays rather than through
packed ring frames, the weight-load writes and the switch between weight sets are not
exercised here (they are tested in `model/tests/test_grid.py`), and inputs near the complex corner
(abs(x) above 2,730 LSB in every path), which can saturate the ring adder, are not driven.
