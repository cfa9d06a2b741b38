Fine scale of the partial sums
==============================

Every beamlet (slot ``b``) gets a scale g = 2^(e + 7) / U with an exponent
``e`` of 0 to 15 and a mantissa ``U`` of 128 to 255. The host loads the word
w x g for a beam weight ``w``. The closing board multiplies each sum by ``U``
and drops ``REQUANT_SHIFT`` + e + 7 bits with a single rounding, so a grid
unit is U / 2^(e + 9) LSB and an output LSB stays 2^(``REQUANT_SHIFT`` - 2)
LSB. Lanes, adder trees, ring adders, ring word counts, frame formats, hop
latency and the 8-bit beamlets are those of the grid. With U = 128 and
e <= 3 every weight word, sum and beamlet equals that of the grid.

The fine scale is a designed and reviewed change that is not in the RTL.
The model has it behind ``fine_scale`` (``Board``, ``Ring``), off by
default, and the release RTL keeps the 2-bit grid of the specification
("Partial-sum grid"). The review below found four faults that the RTL must
fix when the change is built.

We prefer it to a wider exponent because any power-of-two scale leaves the
largest weight word somewhere between half and full scale, and a beamlet
carried by one path then reaches +3 dB. The 7-bit mantissa puts the largest
word within 1/128 of full scale for every weight set, and the only new
arithmetic is one multiply per sum at the closing board. Applying the scale
in the lanes would put that multiply into all six lanes of every board.

Host rule
---------

For each slot the host takes the largest ``g`` at which every weight word of
the slot, on all 96 station paths, stays legal after scaling, and never a
``g`` below 1. Legal means I^2 + Q^2 <= 2^30 and each component within
+/-32,767, as in "Grid rule". A word W scales to W x 2^(e + 7) / U, rounded
half away from zero. The code index 128 e + 255 - U orders the codes by
``g``, and legality only falls as ``g`` grows, so a bisection over the index
finds the code (``bfmodel.beamformer.fine_scale``).

A host that keeps its weights in floating point can instead take the largest
``g`` with g max(abs(w)) <= 1 and quantize w x g at 32,767 a unit
(``scale_code``). Rounding then adds at most 46,341 to I^2 + Q^2 <=
32,767^2, which stays below 2^30, so its words are always legal.

.. list-table::
   :header-rows: 1

   * - Largest word of the slot
     - e
     - U
     - Largest scaled word
   * - 32,767
     - 0
     - 128
     - 32,767
   * - 16,384
     - 1
     - 129
     - 32,514
   * - 4,096 (the grid's e = 3 would give +32,768)
     - 3
     - 129
     - 32,514
   * - 2,064
     - 4
     - 130
     - 32,516
   * - 1
     - 15
     - 129
     - 32,514
   * - 0 (all zero)
     - 15
     - 128
     - 0

Loader
------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``1C00`` + slot
     - ``GRID_EXPONENT``
     - RW
     - 0
     - idle bank, [3:0] exponent ``e`` of slot 0 to 191
   * - ``1D00`` + slot
     - ``GRID_MANTISSA``
     - RW
     - 128
     - idle bank, [7:0] mantissa ``U`` of slot 0 to 191
   * - ``4C00`` + slot
     - ``GRID_EXPONENT_ACTIVE``
     - R
     -
     - [3:0] exponent of the slot in the active bank
   * - ``4D00`` + slot
     - ``GRID_MANTISSA_ACTIVE``
     - R
     -
     - [7:0] mantissa of the slot in the active bank

The loader refuses an exponent above 15 and a mantissa outside 128 to 255
with ``RANGE``, and both while a weight arm is pending with ``ARMED``. The
mantissas are path 13 of the weight port, next to the exponents on path 12.
As with the grid, the loader cannot check that the words were scaled by the
code written, and such a mistake gives a wrongly scaled beam but overflows
no stage. The host writes ``WEIGHT_SET_NUMBER`` before the codes of a new
set, as it does for the exponents. A host that never writes
``GRID_MANTISSA`` keeps U = 128 and gets the grid, except that exponents of
4 to 15 are now accepted.

Range
-----

Every bound in "Formats and word widths" depends only on legal weight words,
so none changes. A lane product stays within 2,896.3 LSB of the word, a
local partial within 69,512 grid units, and the 40 dB tone in all 48 paths
of a polarization within 376,242 grid units at position ``N - 1``. A set is
loaded with its largest word near full scale whatever its beam weights, so
in grid units the tone never exceeds what unit weights give. In the run
below no stage clips the tone for any of the seven weight sets in either
mode. The ring sum keeps at least 3.8 dB of headroom in 200 MHz mode and
2.9 dB in 160 MHz mode at equal magnitudes of 1, 0.1, 0.01 and 0.001, and
more with the tapers and the one-path set.

Requantizer
-----------

The beamlet is out = round(sum x U, s = ``REQUANT_SHIFT`` + e + 7),
saturated to +/-127, with the rounding of "Rounding and saturation". The
product is exact in 28 bits (abs < 2^27) and ``s`` runs from 7 to 37. Any
``s`` of 28 or more gives 0. With U = 128 the output equals that of the
grid for every sum, shift and e <= 3. The tone passes at the same shift as
on the grid, for example 12 for unit weights and 9 at abs(w) = 0.1.

.. list-table::
   :header-rows: 1

   * - Sum
     - U
     - e
     - ``REQUANT_SHIFT``
     - Beamlet
   * - 1,000
     - 200
     - 4
     - 3
     - 12
   * - 2 and -2
     - 191
     - 0
     - 1
     - 1 and -1 (dropping the 7 mantissa bits first gives 2 and -2)
   * - -1
     - 191
     - 0
     - 0
     - -1
   * - 86
     - 192
     - 0
     - 0
     - 127, clipped

Noise
-----

Eight roundings of step 2^-2 / g q add q^2 / (24 g^2) per component, which
against the carried input noise sum(abs(w)^2) q^2 / 12 is
1 / (2 g^2 sum(abs(w)^2)). The host rule gives g m >= 128 / 129 for a
largest weight ``m`` of at least 2^-15, which covers every weight that a
Q1.15 word can hold. The ratio is then at most
(129 / 128)^2 m^2 / (2 sum(abs(w)^2)), which is -2.94 dB when a single path
carries the beamlet and less for any other set (-19.75 dB for equal
magnitudes and -15.67 dB for the Hamming taper, at any level). The
requirement of section 2.2 of the station document is therefore met, with
at least 2.9 dB of margin, by every weight set whose two polarizations have
the same largest weight.

The code belongs to the slot, so both polarizations of a beamlet share it,
as they share the grid exponent. A polarization whose largest weight is
smaller than the other's by a factor ``k`` gets k^2 more added noise than
the bound. X weights of magnitude 1 with Y weights of 0.1 give +0.2 dB on
Y by the formula (not run), on the grid and on the fine scale alike. A code
per polarization would remove this, at 384 codes, a latch of 44 bits a slot
(11 more DP16KD than below) and two more register ranges.

We measured it in the bit-exact model on eight boards, 2,000 blocks of
Gaussian input noise, with commit 07ddad1 and
``python3 model/runs/tone_noise.py --seed 1 --blocks 2000 --noise-blocks 2000 --fine-scale``
(``runs/model-tone-noise.md``). The one-path set has 0.063 on one path, just
above 2^-4 where the grid takes e = 3, and 0.063 / 16 on one path of each
other board.

.. list-table::
   :header-rows: 1

   * - Weight set (48 paths)
     - Input noise, LSB rms
     - Grid, e
     - Grid, measured
     - Fine, e and U
     - Fine, measured
     - Fine, formula
   * - abs(w) = 1
     - 1
     - 0
     - -19.83 dB
     - 0, 128
     - -19.83 dB
     - -19.82 dB
   * - abs(w) = 0.1
     - 1
     - 3
     - -17.88 dB
     - 4, 205
     - -19.82 dB
     - -19.81 dB
   * - Hamming taper, largest 1
     - 1
     - 0
     - -15.73 dB
     - 0, 128
     - -15.73 dB
     - -15.73 dB
   * - Hamming taper, largest 0.1
     - 1
     - 3
     - -13.81 dB
     - 4, 205
     - -15.72 dB
     - -15.73 dB
   * - One path
     - 1
     - 3
     - -2.44 dB
     - 4, 130
     - -4.55 dB
     - -3.06 dB
   * - One path
     - 4
     - 3
     - +2.77 dB
     - 4, 130
     - -3.06 dB
     - -3.06 dB
   * - abs(w) = 0.01
     - 1
     - 3
     - +2.11 dB
     - 7, 164
     - -19.82 dB
     - -19.81 dB
   * - abs(w) = 0.001
     - 1
     - 3
     - +11.14 dB
     - 10, 132
     - -19.75 dB
     - -19.76 dB

At 1 LSB rms the boards that hold 0.063 / 16 form partials well inside one
grid step, which round with less than a step's error, so the one-path set
reaches its formula only at a higher input level. The grid misses at
abs(w) = 0.01 and 0.001 and on the one-path set at 4 LSB rms. The fine
scale meets every row.

Weight switch and statistics
----------------------------

The latch of "Weight switch" keeps ``e`` and ``U`` of both banks for each
block (22 bits a slot instead of 4). The closing board takes the own bank,
then the idle bank, and sends zeros with bit 3 set when neither number
matches, as for the grid.

Beamlet power words stay in grid units squared and keep 57 bits, because
the sums keep 20. The host multiplies a word by U^2 / 2^(2e + 18) to get
LSB^2, with the code of the weight set carried by the frames of the bank's
second (``bfmodel.stats.beamlet_power_lsb``). The cases of mixed sets in
"Requantizer and statistics" are unchanged.

``REQUANT_SHIFT`` cannot go below 0, so the output LSB is never finer than
a quarter LSB. For small weights the beamlet noise then lies below the
output LSB, and the 8-bit output loses it to its own rounding as on the
grid. The fine scale improves the ring sums and the beamlet power, not the
8-bit format.

RTL cost
--------

The figures are estimates by count, not synthesized. The design of the
release RTL has 153 DP16KD of 208 and 86 MULT18X18D of 156.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - MULT18X18D
     - DP16KD
     - LUT4
     - Flip-flops
   * - ``regbus``
     - Path 13 decoded at ``1D00`` and ``4D00``, range checks of e <= 15 and
       128 <= U <= 255
     - 0
     - 0
     - +20
     - 0
   * - ``beamformer``
     - Code memory from 2 to 11 bits (still one DP16KD), read-back copy in a
       second DP16KD instead of 96 TRELLIS_DPR16X4, code outputs of 11 bits
     - 0
     - +1
     - +20
     - +40
   * - ``ring_composer``
     - Latch from 4 to 22 bits by 8,192 words (2 to 11 tiles of 8,192 x 2),
       read pipeline and bank select of 11 bits
     - 0
     - +9
     - +15
     - +40
   * - ``beamlet_packer`` and ``requant``
     - sum[19:2] x U in one MULT18X18D a component with sum[1:0] x U added
       in fabric, shift and both offsets decoded a cycle ahead from
       ``REQUANT_SHIFT`` + 7 + e, 29-bit rounding add, 28-bit shifter in two
       stages, saturation, latency from 3 to about 7 cycles
     - +2
     - 0
     - +300
     - +200
   * - Total
     -
     - +2 (88)
     - +10 (163)
     - about +350
     - about +280

The power statistics and correlator do not change. The header path of
``beamlet_packer`` must be delayed by the cycles the requantizer gains, so
that the header still meets the first beamlet. The requantizer is behind
the ring adder, so hop latency does not change.

Timing risks
------------

The core clock is 100 MHz, and each unit is timed alone at 133 MHz. The
figures below are grade 7 out of context (``runs/ooc-units.md``).

- ``ring_composer`` has little slack (142.7 MHz at 89f57a6, 133.6 MHz before
  its own-store fix). The latch read address would drive 11 DP16KD instead
  of 2, and the wider select follows. We rate this high. It can be avoided
  by moving the latch into ``beamlet_packer`` (166.9 MHz with the grid), with
  the composer passing only the row and the own or idle choice of each frame.
- The requantizer runs at about one sum a cycle. A fabric register into a
  MULT18X18D limits the beamformer at 143.1 MHz on grade 7, so the multiply
  must have a stage of its own, and the low-bit add must go in the next
  stage. The rounding offset must be formed a cycle ahead of the add, since
  forming it in front of the add held the grid version to 113.4 MHz. We
  rate this medium.
- The 28-bit shifter needs two stages for five mux levels. This is low risk.
- ``beamformer`` and ``regbus`` only widen memories and checks. This is low
  risk.

Not done
--------

There is no RTL, unit or board bench, ring case or out-of-context timing
for the fine scale. The model tests are in ``model/tests/test_fine_scale.py``
and run a four-board ring with short seconds. ``bfmodel.case`` has no
fine-scale option, so no board or ring case can set it yet.

Review
------

The change was reviewed before any RTL by a reviewer who had no part in it,
against the requirements, the design as built and the model on commit
07ddad1. The arithmetic, the range, the noise bounds (-2.94 dB for a single
carrying path, -19.75 dB for equal magnitudes, -15.67 dB for the Hamming
taper) and the grid equivalence at U = 128 were worked through and hold.
Four faults were found, and each must be fixed in the RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Severity
     - Fix required
   * - With the hold of the idle grid exponents (specification, "Weight
       switch"), a ``GRID_MANTISSA`` write to the closing board's idle bank
       while frames use it is still accepted. Slot 10 at 255 instead of 128
       sends 5 instead of 3 for a sum of 696 (+5.99 dB), with no flag.
     - medium
     - The hold refuses ``GRID_MANTISSA`` writes with ``HELD`` as it does
       ``GRID_EXPONENT``, and the interface gains the row for a mantissa
       write against the latch.
   * - ``e`` and ``U`` in one 11-bit word written by two registers: the
       block RAM has no byte enables, so each write clears the other field.
       ``GRID_MANTISSA`` 5 = 205 followed by ``GRID_EXPONENT`` 5 = 4 stores
       U = 128, 4.09 dB low, while a read-back copy kept per field still
       shows 205. A read-back copy in a second DP16KD takes the mixed-width
       shape that the netlist smoke test rejected (``runs/smoke.md``).
     - low
     - Two memories (512 x 4 and 512 x 7, one more DP16KD, 164 of 208), or a
       merge with the ctrl copy before each write; the read-back copy stays
       in LUT RAM or is an explicit ``ebr_ram``.
   * - Both polarizations share the code. With the Y weights of the one-path
       set 1.45 times smaller than X (2.9 dB), Y measures +0.17 dB at 4 LSB
       rms on the fine scale (+5.56 dB on the grid). Any X to Y ratio of the
       largest weights above 1.40 misses.
     - low
     - A code per polarization (384 codes, 11 more DP16KD), or the 2.9 dB
       condition stated as a limit.
   * - Two board checks change meaning: ``0x1D00`` becomes ``GRID_MANTISSA``
       (the ``ctrl_frames`` case expects ``BAD_ADDRESS``), and
       ``GRID_EXPONENT`` = 4 is accepted (the case expects ``RANGE``).
     - low
     - Both cases updated with the RTL.

The latch is to be moved into ``beamlet_packer``, so that its read does not
drive eleven block RAMs from ``ring_composer``, and the requantizer and the
packer are to be timed alone on grade 7 before the change is merged.

