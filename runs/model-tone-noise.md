# Model run: 40 dB tone and ring rounding noise

This record is written by `model/runs/tone_noise.py`, and every figure in it comes from
that script, run on the model and script of commit 07ddad1.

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
python3 model/runs/tone_noise.py --seed 1 --blocks 2000 --noise-blocks 2000 --fine-scale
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

## Fine scale

With the fine scale every slot has its own scale g = 2^(e + 7) / U, with e from 0 to 15 and U
from 128 to 255. The host takes the largest g with g max abs(w) <= 1
(`bfmodel.beamformer.scale_code`) and loads every weight times g, quantized after scaling. The
requantizer drops `REQUANT_SHIFT` + e + 7 bits of the sum times U
(`bfmodel.arith.requantize_fine`), so its output keeps the unit of 2^(`REQUANT_SHIFT` - 2) LSB.
Lanes, local rounding and ring adder are those of the grid. Three weight sets are added for
the two limits of the grid. In the first, one path (entry 0) carries the beamlet at 0.063,
just above 2^-4, where the grid takes e = 3, and entries 6, 12, ..., 42 (one path of each
other board) have 0.063 / 16. The other two have equal magnitudes of 0.01 and 0.001, below
the 0.0128 at which the grid runs out of exponents.

| Weight set | Largest abs(w) | Sum of abs(w)^2, 48 paths | Grid e | Fine e | U | g |
|---|---|---|---|---|---|---|
| abs(w) = 1 | 1.0000 | 48.00000 | 0 | 0 | 128 | 1.000 |
| abs(w) = 0.1 | 0.1000 | 0.48000 | 3 | 4 | 205 | 9.990 |
| Hamming, largest 1 | 1.0000 | 18.72265 | 0 | 0 | 128 | 1.000 |
| Hamming, largest 0.1 | 0.1000 | 0.18723 | 3 | 4 | 205 | 9.990 |
| One path 0.063, others 0.0039 | 0.0630 | 0.00408 | 3 | 4 | 130 | 15.754 |
| abs(w) = 0.01 | 0.0100 | 0.00480 | 3 | 7 | 164 | 99.902 |
| abs(w) = 0.001 | 0.0010 | 0.00005 | 3 | 10 | 132 | 992.970 |

### Tone on the fine scale

Headroom and clips as in "Tone", with the lane product bound taken for the scaled weight.

| Weight set | Mode | e | U | Input (dB) | Lane product (dB) | Local partial (dB) | Ring sum (dB) | Clips |
|---|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 200 MHz | 0 | 128 | 1.3 | 4.3 | 9.9 | 3.8 | 0 |
| abs(w) = 1 | 160 MHz | 0 | 128 | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| abs(w) = 0.1 | 200 MHz | 4 | 205 | 1.3 | 4.4 | 9.9 | 3.9 | 0 |
| abs(w) = 0.1 | 160 MHz | 4 | 205 | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| Hamming, largest 1 | 200 MHz | 0 | 128 | 1.3 | 4.3 | 10.3 | 9.3 | 0 |
| Hamming, largest 1 | 160 MHz | 0 | 128 | 0.4 | 3.4 | 9.3 | 8.4 | 0 |
| Hamming, largest 0.1 | 200 MHz | 4 | 205 | 1.3 | 4.4 | 10.3 | 9.4 | 0 |
| Hamming, largest 0.1 | 160 MHz | 4 | 205 | 0.4 | 3.4 | 9.3 | 8.4 | 0 |
| One path 0.063, others 0.0039 | 200 MHz | 4 | 130 | 1.3 | 4.4 | 25.5 | 34.4 | 0 |
| One path 0.063, others 0.0039 | 160 MHz | 4 | 130 | 0.4 | 3.4 | 24.5 | 33.4 | 0 |
| abs(w) = 0.01 | 200 MHz | 7 | 164 | 1.3 | 4.4 | 9.9 | 3.9 | 0 |
| abs(w) = 0.01 | 160 MHz | 7 | 164 | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| abs(w) = 0.001 | 200 MHz | 10 | 132 | 1.3 | 4.4 | 9.9 | 3.9 | 0 |
| abs(w) = 0.001 | 160 MHz | 10 | 132 | 0.4 | 3.4 | 9.0 | 2.9 | 0 |

### Requantizer on the fine scale

As in "Requantizer", with `REQUANT_SHIFT` + e + 7 bits dropped from the sum times U.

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
| abs(w) = 0.1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.3609 |
| abs(w) = 0.1 | 160 MHz | 9 | 0 of 2,000 | 0 of 766,000 | 0.0056 |
| abs(w) = 0.1 | 160 MHz | 8 | 1,328 of 2,000 | 0 of 766,000 | 0.0113 |
| abs(w) = 0.1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.3609 |
| Hamming, largest 1 | 200 MHz | 11 | 0 of 2,000 | 0 of 766,000 | 0.0088 |
| Hamming, largest 1 | 200 MHz | 10 | 1,914 of 2,000 | 0 of 766,000 | 0.0176 |
| Hamming, largest 1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 2.2553 |
| Hamming, largest 1 | 160 MHz | 11 | 0 of 2,000 | 0 of 766,000 | 0.0088 |
| Hamming, largest 1 | 160 MHz | 10 | 2,000 of 2,000 | 0 of 766,000 | 0.0176 |
| Hamming, largest 1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 2.2553 |
| Hamming, largest 0.1 | 200 MHz | 8 | 0 of 2,000 | 0 of 766,000 | 0.0070 |
| Hamming, largest 0.1 | 200 MHz | 7 | 1,070 of 2,000 | 0 of 766,000 | 0.0141 |
| Hamming, largest 0.1 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.2255 |
| Hamming, largest 0.1 | 160 MHz | 8 | 0 of 2,000 | 0 of 766,000 | 0.0070 |
| Hamming, largest 0.1 | 160 MHz | 7 | 1,567 of 2,000 | 0 of 766,000 | 0.0141 |
| Hamming, largest 0.1 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.2255 |
| One path 0.063, others 0.0039 | 200 MHz | 3 | 0 of 2,000 | 0 of 766,000 | 0.0335 |
| One path 0.063, others 0.0039 | 200 MHz | 2 | 1,623 of 2,000 | 0 of 766,000 | 0.0670 |
| One path 0.063, others 0.0039 | 160 MHz | 3 | 0 of 2,000 | 0 of 766,000 | 0.0335 |
| One path 0.063, others 0.0039 | 160 MHz | 2 | 1,960 of 2,000 | 0 of 766,000 | 0.0670 |
| abs(w) = 0.01 | 200 MHz | 5 | 0 of 2,000 | 0 of 766,000 | 0.0090 |
| abs(w) = 0.01 | 200 MHz | 4 | 2,000 of 2,000 | 0 of 766,000 | 0.0180 |
| abs(w) = 0.01 | 200 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.0361 |
| abs(w) = 0.01 | 160 MHz | 5 | 0 of 2,000 | 0 of 766,000 | 0.0090 |
| abs(w) = 0.01 | 160 MHz | 4 | 2,000 of 2,000 | 0 of 766,000 | 0.0180 |
| abs(w) = 0.01 | 160 MHz | 3 | 2,000 of 2,000 | 0 of 766,000 | 0.0361 |
| abs(w) = 0.001 | 200 MHz | 3 | 0 of 2,000 | 0 of 766,000 | 0.0036 |
| abs(w) = 0.001 | 200 MHz | 2 | 0 of 2,000 | 0 of 766,000 | 0.0072 |
| abs(w) = 0.001 | 200 MHz | 1 | 1,810 of 2,000 | 0 of 766,000 | 0.0144 |
| abs(w) = 0.001 | 160 MHz | 3 | 0 of 2,000 | 0 of 766,000 | 0.0036 |
| abs(w) = 0.001 | 160 MHz | 2 | 0 of 2,000 | 0 of 766,000 | 0.0072 |
| abs(w) = 0.001 | 160 MHz | 1 | 2,000 of 2,000 | 0 of 766,000 | 0.0144 |

### Ring rounding noise on the fine scale

Measured as in "Ring rounding noise", 2000 blocks and seed 2, on the grid (its own
quantized weights and e) and on the fine scale. The formulas are 1 / (2 4^e sum abs(w)^2) for
the grid and 1 / (2 g^2 sum abs(w)^2) for the fine scale. The one-path set is also run with
4 LSB rms of input noise per component. At 1 LSB the partials of the boards that hold 0.063 / 16
stay well inside one step and round with less than a step's error, and at 4 LSB they spread
over the step as the formula assumes.

| Weight set | Input noise (LSB rms) | Grid e | Grid | Grid formula | Fine e, U | Fine scale | Fine formula |
|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 1 | 0 | -19.83 dB | -19.82 dB | 0, 128 | -19.83 dB | -19.82 dB |
| abs(w) = 0.1 | 1 | 3 | -17.88 dB | -17.88 dB | 4, 205 | -19.82 dB | -19.81 dB |
| Hamming, largest 1 | 1 | 0 | -15.73 dB | -15.73 dB | 0, 128 | -15.73 dB | -15.73 dB |
| Hamming, largest 0.1 | 1 | 3 | -13.81 dB | -13.80 dB | 4, 205 | -15.72 dB | -15.73 dB |
| One path 0.063, others 0.0039 | 1 | 3 | -2.44 dB | +2.82 dB | 4, 130 | -4.55 dB | -3.06 dB |
| abs(w) = 0.01 | 1 | 3 | +2.11 dB | +2.12 dB | 7, 164 | -19.82 dB | -19.81 dB |
| abs(w) = 0.001 | 1 | 3 | +11.14 dB | +22.12 dB | 10, 132 | -19.75 dB | -19.76 dB |
| One path 0.063, others 0.0039 | 4 | 3 | +2.77 dB | +2.82 dB | 4, 130 | -3.06 dB | -3.06 dB |

## Result

- No stage clips the tone in any weight set or mode before the requantizer.
- With the exponent taken into account the tone passes the requantizer unclipped at the shift given, and clips one shift lower.
- With the grid the added noise is below the carried input noise in every weight set.
- With the fine scale no stage clips the tone in any weight set or mode before the requantizer, and the tone passes the requantizer unclipped at the shift given and clips one shift lower.
- With the fine scale the added noise is below the carried input noise in every weight set and
  input level, both limits of the grid included. The highest is -3.06 dB (One path 0.063, others 0.0039, 4 LSB rms).
- On the grid 3 of these rows measure at or above the carried input noise: abs(w) = 0.01 at 1 LSB rms, abs(w) = 0.001 at 1 LSB rms, One path 0.063, others 0.0039 at 4 LSB rms.

Not checked by this run: the sums pass from board to board as arrays rather than through
packed ring frames, the weight-load writes and the switch between weight sets are not
exercised here (they are tested in `model/tests/test_grid.py`), and inputs near the complex corner
(abs(x) above 2,730 LSB in every path), which can saturate the ring adder, are not driven.
The fine scale's registers, the switch between two scales and the closing board's idle-bank
scale are tested in `model/tests/test_fine_scale.py`, not here. The input noise is Gaussian,
and the carried input noise is taken as q^2 / 12, as for the grid.
