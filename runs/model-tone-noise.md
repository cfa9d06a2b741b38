# Model run: 40 dB tone and ring rounding noise

This record is written by `model/runs/tone_noise.py`, and every figure in it comes from
that script, run on the model and script of commit cc7a21f.

```
python3 model/runs/tone_noise.py --seed 1 --blocks 2000
```

We drive eight boards of the bit-exact model in both clock modes with Gaussian filterbank noise
on all 96 paths and the mode's 40 dB tone in slot 77 of all 96 paths, with a random phase per
path and steering weights that bring it into phase. The tone turns by 0.0773 rad a block, so
its I and Q components both reach the full amplitude of 1752.7 LSB at 200 MHz and 1959.6 LSB at
160 MHz. Every weight set of one mode and input level sees the same 2000 blocks, and both
modes see the same noise. The 4 LSB rows keep the tone amplitude of the 1 LSB rows. The
run took 76 s in 4 processes.

Each slot and polarization has the code (e, U) of the scale g = 2^(e + 7) / U, taken by the
host rule for weights kept in floating point (`bfmodel.beamformer.scale_code`) from the largest
weight of that polarization. Every weight is loaded as w g, quantized after scaling. The
arithmetic is that of `bfmodel.beamformer.local_partial`, `bfmodel.ring.ring_add` and
`bfmodel.ring.requantize_fine`. For comparison the same blocks are run with one code a slot,
taken from the larger polarization, and with the 2-bit grid (U = 128, e <= 3 from the larger
polarization), which is what release 1.1 built.

The one-path set has 0.063 on path 0 of X (and of Y), just above 2^-4 where the grid takes
e = 3, and 0.063 / 16 on one path of each other board. The Hamming taper runs across the 48
paths of a polarization.

| Weight set | Largest X | Largest Y | Sum abs(w)^2 X | Sum abs(w)^2 Y | Code X | Code Y | Shared code | Grid e |
|---|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 1.0000 | 1.0000 | 48.00000 | 48.00000 | 0, 128 | 0, 128 | 0, 128 | 0 |
| abs(w) = 0.1 | 0.1000 | 0.1000 | 0.48000 | 0.48000 | 4, 205 | 4, 205 | 4, 205 | 3 |
| Hamming, largest 1 | 1.0000 | 1.0000 | 18.72265 | 18.72265 | 0, 128 | 0, 128 | 0, 128 | 0 |
| Hamming, largest 0.1 | 0.1000 | 0.1000 | 0.18723 | 0.18723 | 4, 205 | 4, 205 | 4, 205 | 3 |
| One path 0.063, others 0.0039 | 0.0630 | 0.0630 | 0.00408 | 0.00408 | 4, 130 | 4, 130 | 4, 130 | 3 |
| abs(w) = 0.01 | 0.0100 | 0.0100 | 0.00480 | 0.00480 | 7, 164 | 7, 164 | 7, 164 | 3 |
| abs(w) = 0.001 | 0.0010 | 0.0010 | 0.00005 | 0.00005 | 10, 132 | 10, 132 | 10, 132 | 3 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1.0000 | 0.1000 | 48.00000 | 0.48000 | 0, 128 | 4, 205 | 0, 128 | 0 |
| One path, Y 1.45 times smaller | 0.0630 | 0.0434 | 0.00408 | 0.00194 | 4, 130 | 5, 178 | 4, 130 | 3 |

## Ring rounding noise

The ring output at position 7 is compared with the exact sum of the same weighted 12-bit
samples, kept in units of 2^-15 LSB of the scaled weights. Their difference is the noise that
the eight roundings add. It is set against the input quantization noise carried through the
sum, the sum over the 48 paths of the polarization of abs(w)^2 q^2 / 12 per component, taken
from the quantized weights, so the scale cancels. The formula is 1 / (2 g^2 sum abs(w)^2) over
the polarization. All 192 slots are measured, the tone slot included.

| Weight set | Input noise (LSB rms) | Pol | Code | 200 MHz | 160 MHz | Formula |
|---|---|---|---|---|---|---|
| abs(w) = 1 | 1 | X | 0, 128 | -19.83 dB | -19.83 dB | -19.82 dB |
| abs(w) = 1 | 1 | Y | 0, 128 | -19.84 dB | -19.84 dB | -19.82 dB |
| abs(w) = 0.1 | 1 | X | 4, 205 | -19.82 dB | -19.82 dB | -19.81 dB |
| abs(w) = 0.1 | 1 | Y | 4, 205 | -19.83 dB | -19.83 dB | -19.81 dB |
| Hamming, largest 1 | 1 | X | 0, 128 | -15.73 dB | -15.73 dB | -15.73 dB |
| Hamming, largest 1 | 1 | Y | 0, 128 | -15.74 dB | -15.74 dB | -15.73 dB |
| Hamming, largest 0.1 | 1 | X | 4, 205 | -15.73 dB | -15.73 dB | -15.73 dB |
| Hamming, largest 0.1 | 1 | Y | 4, 205 | -15.72 dB | -15.73 dB | -15.73 dB |
| One path 0.063, others 0.0039 | 1 | X | 4, 130 | -4.51 dB | -4.52 dB | -3.06 dB |
| One path 0.063, others 0.0039 | 1 | Y | 4, 130 | -4.49 dB | -4.49 dB | -3.06 dB |
| abs(w) = 0.01 | 1 | X | 7, 164 | -19.82 dB | -19.82 dB | -19.81 dB |
| abs(w) = 0.01 | 1 | Y | 7, 164 | -19.83 dB | -19.83 dB | -19.81 dB |
| abs(w) = 0.001 | 1 | X | 10, 132 | -19.76 dB | -19.76 dB | -19.76 dB |
| abs(w) = 0.001 | 1 | Y | 10, 132 | -19.76 dB | -19.76 dB | -19.76 dB |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | X | 0, 128 | -19.83 dB | -19.83 dB | -19.82 dB |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | Y | 4, 205 | -19.83 dB | -19.83 dB | -19.81 dB |
| One path, Y 1.45 times smaller | 1 | X | 4, 130 | -4.51 dB | -4.52 dB | -3.06 dB |
| One path, Y 1.45 times smaller | 1 | Y | 5, 178 | -4.55 dB | -4.54 dB | -3.13 dB |
| One path 0.063, others 0.0039 | 4 | X | 4, 130 | -3.01 dB | -3.01 dB | -3.06 dB |
| One path 0.063, others 0.0039 | 4 | Y | 4, 130 | -3.06 dB | -3.06 dB | -3.06 dB |
| One path, Y 1.45 times smaller | 4 | X | 4, 130 | -3.01 dB | -3.01 dB | -3.06 dB |
| One path, Y 1.45 times smaller | 4 | Y | 5, 178 | -3.13 dB | -3.13 dB | -3.13 dB |

The same blocks with one code a slot and with the grid, 200 MHz mode:

| Weight set | Input noise (LSB rms) | Pol | Shared code | Shared | Formula | Grid e | Grid | Formula |
|---|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 1 | X | 0, 128 | -19.83 dB | -19.82 dB | 0 | -19.83 dB | -19.82 dB |
| abs(w) = 1 | 1 | Y | 0, 128 | -19.84 dB | -19.82 dB | 0 | -19.84 dB | -19.82 dB |
| abs(w) = 0.1 | 1 | X | 4, 205 | -19.82 dB | -19.81 dB | 3 | -17.88 dB | -17.88 dB |
| abs(w) = 0.1 | 1 | Y | 4, 205 | -19.83 dB | -19.81 dB | 3 | -17.90 dB | -17.88 dB |
| Hamming, largest 1 | 1 | X | 0, 128 | -15.73 dB | -15.73 dB | 0 | -15.73 dB | -15.73 dB |
| Hamming, largest 1 | 1 | Y | 0, 128 | -15.74 dB | -15.73 dB | 0 | -15.74 dB | -15.73 dB |
| Hamming, largest 0.1 | 1 | X | 4, 205 | -15.73 dB | -15.73 dB | 3 | -13.79 dB | -13.80 dB |
| Hamming, largest 0.1 | 1 | Y | 4, 205 | -15.72 dB | -15.73 dB | 3 | -13.80 dB | -13.80 dB |
| One path 0.063, others 0.0039 | 1 | X | 4, 130 | -4.51 dB | -3.06 dB | 3 | -2.24 dB | +2.82 dB |
| One path 0.063, others 0.0039 | 1 | Y | 4, 130 | -4.49 dB | -3.06 dB | 3 | -2.96 dB | +2.82 dB |
| abs(w) = 0.01 | 1 | X | 7, 164 | -19.82 dB | -19.81 dB | 3 | +2.12 dB | +2.12 dB |
| abs(w) = 0.01 | 1 | Y | 7, 164 | -19.83 dB | -19.81 dB | 3 | +2.11 dB | +2.12 dB |
| abs(w) = 0.001 | 1 | X | 10, 132 | -19.76 dB | -19.76 dB | 3 | +11.79 dB | +22.12 dB |
| abs(w) = 0.001 | 1 | Y | 10, 132 | -19.76 dB | -19.76 dB | 3 | +11.71 dB | +22.12 dB |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | X | 0, 128 | -19.83 dB | -19.82 dB | 0 | -19.83 dB | -19.82 dB |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | Y | 0, 128 | +0.18 dB | +0.18 dB | 0 | +0.18 dB | +0.18 dB |
| One path, Y 1.45 times smaller | 1 | X | 4, 130 | -4.51 dB | -3.06 dB | 3 | -2.24 dB | +2.82 dB |
| One path, Y 1.45 times smaller | 1 | Y | 4, 130 | -3.20 dB | +0.17 dB | 3 | -0.47 dB | +6.05 dB |
| One path 0.063, others 0.0039 | 4 | X | 4, 130 | -3.01 dB | -3.06 dB | 3 | +2.82 dB | +2.82 dB |
| One path 0.063, others 0.0039 | 4 | Y | 4, 130 | -3.06 dB | -3.06 dB | 3 | +2.79 dB | +2.82 dB |
| One path, Y 1.45 times smaller | 4 | X | 4, 130 | -3.01 dB | -3.06 dB | 3 | +2.82 dB | +2.82 dB |
| One path, Y 1.45 times smaller | 4 | Y | 4, 130 | +0.18 dB | +0.17 dB | 3 | +5.62 dB | +6.05 dB |

At 1 LSB rms the boards that hold the small weights of the one-path sets form partials well
inside one step, which round with less than a step's error, so those sets reach their formula
only at a higher input level.

## Tone

Headroom is the distance in dB from the largest I or Q component seen at a stage, over all
blocks, slots and boards, to the stage limit: the 12-bit rail for the input, 2,896.3 LSB for a
lane product of a scaled weight, 131,071 grid units for the local partial and 524,287 for the
ring sum. Clips counts samples on the rail, products above the bound, partials outside 18 bits
and ring-adder saturations, over every stage.

| Weight set | Input noise (LSB rms) | Mode | Input (dB) | Lane product (dB) | Local partial (dB) | Ring sum (dB) | Clips |
|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 1 | 200 MHz | 1.3 | 4.3 | 9.9 | 3.8 | 0 |
| abs(w) = 1 | 1 | 160 MHz | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| abs(w) = 0.1 | 1 | 200 MHz | 1.3 | 4.4 | 9.9 | 3.9 | 0 |
| abs(w) = 0.1 | 1 | 160 MHz | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| Hamming, largest 1 | 1 | 200 MHz | 1.3 | 4.3 | 10.3 | 9.3 | 0 |
| Hamming, largest 1 | 1 | 160 MHz | 0.4 | 3.4 | 9.3 | 8.4 | 0 |
| Hamming, largest 0.1 | 1 | 200 MHz | 1.3 | 4.4 | 10.3 | 9.4 | 0 |
| Hamming, largest 0.1 | 1 | 160 MHz | 0.4 | 3.4 | 9.3 | 8.4 | 0 |
| One path 0.063, others 0.0039 | 1 | 200 MHz | 1.3 | 4.4 | 25.5 | 34.4 | 0 |
| One path 0.063, others 0.0039 | 1 | 160 MHz | 0.4 | 3.4 | 24.5 | 33.4 | 0 |
| abs(w) = 0.01 | 1 | 200 MHz | 1.3 | 4.4 | 9.9 | 3.9 | 0 |
| abs(w) = 0.01 | 1 | 160 MHz | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| abs(w) = 0.001 | 1 | 200 MHz | 1.3 | 4.4 | 9.9 | 3.9 | 0 |
| abs(w) = 0.001 | 1 | 160 MHz | 0.4 | 3.4 | 9.0 | 2.9 | 0 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 200 MHz | 1.3 | 4.3 | 9.9 | 3.8 | 0 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 160 MHz | 0.4 | 3.4 | 8.9 | 2.9 | 0 |
| One path, Y 1.45 times smaller | 1 | 200 MHz | 1.3 | 4.4 | 25.4 | 34.3 | 0 |
| One path, Y 1.45 times smaller | 1 | 160 MHz | 0.4 | 3.4 | 24.5 | 33.3 | 0 |
| One path 0.063, others 0.0039 | 4 | 200 MHz | 1.3 | 4.4 | 25.5 | 34.4 | 0 |
| One path 0.063, others 0.0039 | 4 | 160 MHz | 0.3 | 3.4 | 24.5 | 33.4 | 0 |
| One path, Y 1.45 times smaller | 4 | 200 MHz | 1.3 | 4.3 | 25.4 | 34.3 | 0 |
| One path, Y 1.45 times smaller | 4 | 160 MHz | 0.3 | 3.4 | 24.4 | 33.3 | 0 |

## Requantizer

The requantizer drops `REQUANT_SHIFT` + e + 7 bits of the sum times U, with the code of the
sum's polarization, so its output is in units of 2^(`REQUANT_SHIFT` - 2) LSB for every code.
The tone columns are slot 77 X and Y at position 7, two complex samples a block, and the other
382 sums carry noise only. A sample counts as clipped when either component saturates. The
shift that passes is the smallest one at which every tone sample fits 8 bits, and the row
below it shows the tone clipping. The reset value 3 is shown as well.

| Weight set | Input noise (LSB rms) | Mode | Shift | Tone samples clipped | Noise samples clipped | Noise rms X (output LSB) | Noise rms Y (output LSB) |
|---|---|---|---|---|---|---|---|
| abs(w) = 1 | 1 | 200 MHz | 12 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0070 | 0.0070 |
| abs(w) = 1 | 1 | 200 MHz | 11 | 3,478 of 4,000 | 0 of 764,000 | 0.0141 | 0.0141 |
| abs(w) = 1 | 1 | 200 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 3.6090 | 3.6092 |
| abs(w) = 1 | 1 | 160 MHz | 12 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0070 | 0.0070 |
| abs(w) = 1 | 1 | 160 MHz | 11 | 4,000 of 4,000 | 0 of 764,000 | 0.0141 | 0.0141 |
| abs(w) = 1 | 1 | 160 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 3.6090 | 3.6092 |
| abs(w) = 0.1 | 1 | 200 MHz | 9 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0056 | 0.0056 |
| abs(w) = 0.1 | 1 | 200 MHz | 8 | 1,254 of 4,000 | 0 of 764,000 | 0.0113 | 0.0113 |
| abs(w) = 0.1 | 1 | 200 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 0.3609 | 0.3609 |
| abs(w) = 0.1 | 1 | 160 MHz | 9 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0056 | 0.0056 |
| abs(w) = 0.1 | 1 | 160 MHz | 8 | 2,656 of 4,000 | 0 of 764,000 | 0.0113 | 0.0113 |
| abs(w) = 0.1 | 1 | 160 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 0.3609 | 0.3609 |
| Hamming, largest 1 | 1 | 200 MHz | 11 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0088 | 0.0088 |
| Hamming, largest 1 | 1 | 200 MHz | 10 | 3,829 of 4,000 | 0 of 764,000 | 0.0176 | 0.0176 |
| Hamming, largest 1 | 1 | 200 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 2.2549 | 2.2554 |
| Hamming, largest 1 | 1 | 160 MHz | 11 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0088 | 0.0088 |
| Hamming, largest 1 | 1 | 160 MHz | 10 | 4,000 of 4,000 | 0 of 764,000 | 0.0176 | 0.0176 |
| Hamming, largest 1 | 1 | 160 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 2.2549 | 2.2554 |
| Hamming, largest 0.1 | 1 | 200 MHz | 8 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0070 | 0.0070 |
| Hamming, largest 0.1 | 1 | 200 MHz | 7 | 2,140 of 4,000 | 0 of 764,000 | 0.0141 | 0.0141 |
| Hamming, largest 0.1 | 1 | 200 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 0.2255 | 0.2255 |
| Hamming, largest 0.1 | 1 | 160 MHz | 8 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0070 | 0.0070 |
| Hamming, largest 0.1 | 1 | 160 MHz | 7 | 3,134 of 4,000 | 0 of 764,000 | 0.0141 | 0.0141 |
| Hamming, largest 0.1 | 1 | 160 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 0.2255 | 0.2255 |
| One path 0.063, others 0.0039 | 1 | 200 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0337 | 0.0333 |
| One path 0.063, others 0.0039 | 1 | 200 MHz | 2 | 3,250 of 4,000 | 0 of 764,000 | 0.0674 | 0.0667 |
| One path 0.063, others 0.0039 | 1 | 160 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0337 | 0.0333 |
| One path 0.063, others 0.0039 | 1 | 160 MHz | 2 | 3,918 of 4,000 | 0 of 764,000 | 0.0674 | 0.0667 |
| abs(w) = 0.01 | 1 | 200 MHz | 5 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0090 | 0.0090 |
| abs(w) = 0.01 | 1 | 200 MHz | 4 | 4,000 of 4,000 | 0 of 764,000 | 0.0180 | 0.0180 |
| abs(w) = 0.01 | 1 | 200 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 0.0361 | 0.0361 |
| abs(w) = 0.01 | 1 | 160 MHz | 5 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0090 | 0.0090 |
| abs(w) = 0.01 | 1 | 160 MHz | 4 | 4,000 of 4,000 | 0 of 764,000 | 0.0180 | 0.0180 |
| abs(w) = 0.01 | 1 | 160 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 0.0361 | 0.0361 |
| abs(w) = 0.001 | 1 | 200 MHz | 3 | 0 of 4,000 | 0 of 764,000 | 0.0036 | 0.0036 |
| abs(w) = 0.001 | 1 | 200 MHz | 2 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0072 | 0.0072 |
| abs(w) = 0.001 | 1 | 200 MHz | 1 | 3,620 of 4,000 | 0 of 764,000 | 0.0144 | 0.0144 |
| abs(w) = 0.001 | 1 | 160 MHz | 3 | 0 of 4,000 | 0 of 764,000 | 0.0036 | 0.0036 |
| abs(w) = 0.001 | 1 | 160 MHz | 2 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0072 | 0.0072 |
| abs(w) = 0.001 | 1 | 160 MHz | 1 | 4,000 of 4,000 | 0 of 764,000 | 0.0144 | 0.0144 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 200 MHz | 12 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0070 | 0.0007 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 200 MHz | 11 | 1,739 of 4,000 | 0 of 764,000 | 0.0141 | 0.0014 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 200 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 3.6090 | 0.3609 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 160 MHz | 12 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0070 | 0.0007 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 160 MHz | 11 | 2,000 of 4,000 | 0 of 764,000 | 0.0141 | 0.0014 |
| X abs(w) = 1, Y abs(w) = 0.1 | 1 | 160 MHz | 3 | 4,000 of 4,000 | 0 of 764,000 | 3.6090 | 0.3609 |
| One path, Y 1.45 times smaller | 1 | 200 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0337 | 0.0231 |
| One path, Y 1.45 times smaller | 1 | 200 MHz | 2 | 1,623 of 4,000 | 0 of 764,000 | 0.0674 | 0.0461 |
| One path, Y 1.45 times smaller | 1 | 160 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.0337 | 0.0231 |
| One path, Y 1.45 times smaller | 1 | 160 MHz | 2 | 1,960 of 4,000 | 0 of 764,000 | 0.0674 | 0.0461 |
| One path 0.063, others 0.0039 | 4 | 200 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.1282 | 0.1281 |
| One path 0.063, others 0.0039 | 4 | 200 MHz | 2 | 3,250 of 4,000 | 0 of 764,000 | 0.2564 | 0.2563 |
| One path 0.063, others 0.0039 | 4 | 160 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.1282 | 0.1281 |
| One path 0.063, others 0.0039 | 4 | 160 MHz | 2 | 3,921 of 4,000 | 0 of 764,000 | 0.2564 | 0.2563 |
| One path, Y 1.45 times smaller | 4 | 200 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.1282 | 0.0883 |
| One path, Y 1.45 times smaller | 4 | 200 MHz | 2 | 1,620 of 4,000 | 0 of 764,000 | 0.2564 | 0.1767 |
| One path, Y 1.45 times smaller | 4 | 160 MHz | 3 (passes) | 0 of 4,000 | 0 of 764,000 | 0.1282 | 0.0883 |
| One path, Y 1.45 times smaller | 4 | 160 MHz | 2 | 1,962 of 4,000 | 0 of 764,000 | 0.2564 | 0.1767 |

## Result

- No stage clips the tone in any weight set in either mode.
- The tone passes the requantizer unclipped at the shift given in every row, and clips one shift lower.
- With a code per slot and polarization the added noise is below the carried input noise in every
  row, polarization and mode. The highest is -3.01 dB (One path, Y 1.45 times smaller, 4 LSB rms, X).
- With one code a slot, 2 rows measure at or above the carried input noise: X abs(w) = 1, Y abs(w) = 0.1 at 1 LSB rms, Y; One path, Y 1.45 times smaller at 4 LSB rms, Y.
- With the grid, 9 rows measure at or above it: abs(w) = 0.01 at 1 LSB rms, X; abs(w) = 0.01 at 1 LSB rms, Y; abs(w) = 0.001 at 1 LSB rms, X; abs(w) = 0.001 at 1 LSB rms, Y; X abs(w) = 1, Y abs(w) = 0.1 at 1 LSB rms, Y; One path 0.063, others 0.0039 at 4 LSB rms, X; One path 0.063, others 0.0039 at 4 LSB rms, Y; One path, Y 1.45 times smaller at 4 LSB rms, X; One path, Y 1.45 times smaller at 4 LSB rms, Y.

Not checked by this run: the sums pass from board to board as arrays rather than through
packed ring frames, the code writes, the weight switch and the closing board's choice of bank
are not exercised, and inputs near the complex corner (abs(x) above 2,730 LSB in every path),
which can saturate the ring adder, are not driven. The input noise is Gaussian, and the carried
input noise is taken as q^2 / 12.
