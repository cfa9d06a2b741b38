Station beamformer board specification
======================================

The board is one of eight in the ring of a 96-path station. It takes twelve
signal paths (six dual-polarized antennas) from two filterbank boards, weights
them, adds them to the partial sums arriving from its upstream neighbor and
forwards the result. It correlates its twelve paths against all 96 paths on the
ring for four subbands, keeps one-second power statistics, and at the end of
the ring requantizes the finished beamlets to 8 bits and sends them on two
gigabit ports. A third port carries register access, weight loads, readout and
flash updates. The device is an LFE5U-85F in CABGA554, closed first on speed
grade 8 and then on grade 7 with every rate, pin, link format and hop latency
unchanged.

The station architecture follows the LOFAR Station Architectural Design
Document, section 4.4.1 (ring architecture) and section 2.2 (noise
requirement). This document holds every number and rule that verification
needs. The ports and registers are in ``interface.rst``, the clocks, resets
and crossings in ``clocks.rst``, the pins in ``pins.rst`` and the external
timing budgets in ``timing_budgets.rst``.

Station timing
--------------

A block is one subband sample period of 1,024 station clock periods. Every
data item on the board is tagged with a timestamp (second, block), where the
block index counts from 0 at the first block of the second.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 200 MHz mode
     - 160 MHz mode
   * - Block period
     - 5.12 us
     - 6.4 us
   * - Subband width
     - 195.3125 kHz
     - 156.25 kHz
   * - Blocks per second
     - 195,313 (even second), 195,312 (odd second)
     - 156,250
   * - Band of 192 beamlets
     - 37.5 MHz
     - 30 MHz
   * - Core cycles per block, nominal (``BLOCK_CYCLES``)
     - 512
     - 640
   * - Minimum tick spacing (``MIN_SPACING``)
     - 504
     - 632
   * - Link word slots per block at 150 MHz
     - 768
     - 960

Second 0 starts on a block boundary at its PPS. A second holds 195,312.5
blocks in 200 MHz mode, so the first block of an odd second starts half a block
(2.56 us, 256 core cycles) after its PPS, and even seconds hold one block more
than odd ones. The filterbank boards mark the first block of each second, the
one that starts at or after the PPS.

Integration boundaries, weight switches, subband-select changes and rejoins are
keyed to timestamps, never to arrival time, so every board acts on the same
block and the model reproduces every output bit.

Formats and word widths
-----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Filterbank sample
     - 12-bit I and Q, two's complement
     - -2,048 to 2,047 LSB
   * - Weight word
     - 16-bit I and Q, Q1.15, I^2 + Q^2 <= 2^30, the beam weight times ``g``
     - abs(w) g <= 1
   * - Scale code
     - exponent ``e`` (4 bits) and mantissa ``U`` (8 bits) per slot,
       polarization and weight bank, g = 2^(e + 7) / U
     - e 0 to 15, U 128 to 255
   * - Lane product
     - 28-bit I and Q, exact, units of 2^-15 / g LSB
     - abs <= 2,896.3 / g LSB
   * - Local partial
     - 18-bit I and Q, units of 2^-2 / g LSB (grid units)
     - abs <= 69,512 grid units
   * - Ring partial sum
     - 20-bit I and Q, grid units
     - saturated to +/-524,287 grid units, +/-131,071.75 / g LSB
   * - Output beamlet
     - 8-bit I and Q
     - -127 to 127
   * - Correlator accumulator
     - 42-bit I and Q, two's complement
     - abs < 2^41
   * - Accumulator tag
     - 6 bits: epoch (4) and second modulo 4 (2), and the restart bit of the
       product's block, which is not stored
     -
   * - Subband power
     - 41-bit unsigned, LSB^2
     - < 2^41
   * - Beamlet power
     - 57-bit unsigned, (grid unit)^2
     - < 2^57

Derivations (the arithmetic is done on the weight words, so every bound
below holds for any scale code, see "Partial-sum scale"):

- Lane product. The complex magnitude of a sample is at most 2,048 sqrt(2) =
  2,896.3 LSB, and abs(Re(x w)) and abs(Im(x w)) never exceed abs(x) abs(w),
  so a component stays within 2,896.3 LSB for a weight word of magnitude at
  most 1. In units of 2^-15 of the word that is below 2^27, so 28 bits hold it
  exactly. The loader refuses a weight word with I^2 + Q^2 > 2^30 because a
  larger magnitude (up to 1.414 for Q1.15) would break this bound and the
  partial-sum range below.
- Local partial. Six lane products of one polarization are added exactly
  (31 bits) and rounded once with s = 13, onto the grid. Six products never
  exceed 6 x 2,896.3 = 17,378 word LSB, 69,512 grid units, which 18 bits hold.
- Ring partial sum. The range is set by the 40 dB tone (see "Tone and noise
  arithmetic"). A coherent tone of 1,959.6 LSB in each of the 48 paths of one
  polarization, with weight words of magnitude 1, sums to 376,242 grid units,
  2.9 dB inside the 20-bit range. Inputs near the complex corner
  (abs(x) > 2,730 LSB in every path) can exceed it, so the ring adder
  saturates and counts.
- Noise. Each board rounds its local partial once, with a step of
  2^-2 q / g. Eight roundings add 8 (2^-2 q / g)^2 / 12 = q^2 / (24 g^2)
  per component. The input quantization noise carried through the sum is
  sum(abs(w)^2) q^2 / 12 over the 48 paths of the polarization, with ``w``
  the beam weights. The added noise relative to the carried input noise is
  therefore 1 / (2 g^2 sum(abs(w)^2)). The requirement of section 2.2 of the
  station document is met when sum(abs(w)^2) > 1 / (2 g^2). The bound for
  every legal weight set is in "Partial-sum scale".
- Correlator accumulator. One product component is at most
  abs(x) abs(r) <= 2^23. Over at most 195,313 blocks the sum stays below
  2^23 x 195,313 < 2^41, so 42-bit signed accumulators never wrap.
- Subband power. abs(x)^2 <= 2^23 per block, below 2^41 over a second.
- Beamlet power. A 20-bit sum has abs(s)^2 <= 2 x 2^38 = 2^39 grid units
  squared, below 2^57 over a second, for every code.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every rounding on the board is round half away from zero. For a value ``v``
and ``s`` bits to drop, the result is ``(v + 2^(s-1) - (v < 0)) >> s`` with an
arithmetic shift. Examples with s = 2: 6 -> 2, -6 -> -2, 5 -> 1, -5 -> -1,
2 -> 1, -2 -> -1.

- Local partial: the exact sum of six lane products (units of 2^-15 of the
  weight word) is rounded with s = 13.
- Ring adder: sum = upstream + local, saturated to +/-524,287. The value
  -524,288 is never sent. A saturated component increments the ``SAT_COUNT``
  register once per sum and sets the saturation flag of the frame.
- Requantizer: out = round(sum x U, s = ``REQUANT_SHIFT`` + e + 7),
  saturated to +/-127, with the code (``e``, ``U``) of the sum's slot and
  polarization. The output is in units of 2^(``REQUANT_SHIFT`` - 2) LSB for
  every code. The product is formed exactly and rounded once.

Tone and noise arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~

A tone 40 dB above the whitened noise integrated across 30 MHz stands
40 + 10 log10(30 MHz / subband width) above the noise of its own subband:
61.86 dB in 200 MHz mode and 62.83 dB in 160 MHz mode (section 7.1.2 of the
station document). The filterbank output noise is taken as 1 LSB rms per
component (complex noise power 2 LSB^2), the level at which the 160 MHz tone
just fits the 12-bit input.

.. list-table::
   :header-rows: 1

   * - Stage
     - 200 MHz mode
     - 160 MHz mode
     - Limit
   * - Tone amplitude at the input
     - 1,752.7 LSB
     - 1,959.6 LSB
     - 2,047
   * - One lane product, abs(w) = 1
     - 1,752.7
     - 1,959.6
     - 2,896.3 (28-bit)
   * - Local partial, 6 lanes
     - 10,516
     - 11,758
     - 32,768 (18-bit)
   * - Ring sum, 48 paths
     - 84,130 LSB
     - 94,060 LSB
     - 131,072 (20-bit)
   * - Ring sum headroom
     - 3.9 dB
     - 2.9 dB
     -

The 8-bit output cannot hold both. With abs(w) = 1 the ring-sum noise is
sqrt(48 (1 + 1/12)) = 7.2 LSB rms per component, 28.8 quarter LSB. The tone passes the
requantizer unclipped only for a shift of 12 or more (376,242 / 4,096 = 91.9),
where the noise is 0.007 output LSB and is lost. A shift of 3 puts the noise
at 3.6 LSB rms and clips the tone at 47,000 / 127, that is 51 dB too high. The
8-bit output is the customer's format and is kept. ``REQUANT_SHIFT`` is a
register (reset value 3), the model shows the tone unclipped at every stage up
to the requantizer in both modes, and shows it unclipped through the
requantizer at a shift of 12.

The table holds for weight words of magnitude 1. With scale ``g`` (see
"Partial-sum scale") the same figures are reached in grid units by beam
weights of 1 / g, with the same headroom.

Partial-sum scale
-----------------

Every beamlet slot ``b`` and polarization ``p`` has a scale code, an exponent
``e`` of 0 to 15 and a mantissa ``U`` of 128 to 255, which sets the scale
g = 2^(e + 7) / U. The host loads the weight word w x g for a beam weight
``w``. The ring then carries the polarization in grid units of
U / 2^(e + 9) LSB instead of quarter LSB. Lanes, adder trees and ring adders
work as before, and the single rounding of each board (s = 13) lands on the
grid unit. The closing board multiplies each sum by ``U`` and drops
``REQUANT_SHIFT`` + e + 7 bits, so an output LSB stays
2^(``REQUANT_SHIFT`` - 2) LSB for every code. Rates, ring word counts, frame
formats and hop latency do not change.

With U = 128 and e <= 3 every weight word, sum and beamlet equals that of the
2-bit power-of-two grid of release 1.1, whose exponent gave g = 2^e. A host
that writes only exponents of 0 to 3 therefore keeps its outputs.

The codes are written with the weights into the idle bank and become active
with them at the weight arm (``GRID_EXPONENT`` and ``GRID_MANTISSA`` in the
interface document). The host loads the same codes on every board for one
weight-set number.

Host rule
~~~~~~~~~

For each slot and polarization the host takes the largest ``g`` at which
every weight word of that polarization of the slot, on all 48 station paths,
stays legal after scaling, and never a ``g`` below 1. Both conditions must
hold for the scaled word:

- I^2 + Q^2 <= 2^30, the loader's check.
- Each component is within +/-32,767. The power check alone passes a
  component of 32,768, which the 16-bit word stores as -32,768, so the weight
  would change sign without any refusal.

A word W scales to W x 2^(e + 7) / U, rounded half away from zero. The code
index 128 e + 255 - U orders the codes by ``g``, and legality only falls as
``g`` grows, so a bisection over the index finds the code
(``bfmodel.beamformer.fine_scale``). A host that keeps its weights in
floating point can instead take the largest ``g`` with g max(abs(w)) <= 1
and quantize w x g at 32,767 a unit (``bfmodel.beamformer.scale_code``).
Rounding then adds at most 46,341 to I^2 + Q^2 <= 32,767^2, which stays below
2^30, so its words are always legal.

.. list-table::
   :header-rows: 1

   * - Largest word of the polarization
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

Range
~~~~~

Every bound in "Formats and word widths" depends only on legal weight words,
so it holds for every code. A lane product stays within 2,896.3 LSB of the
word and a local partial within 69,512 grid units, so no new saturation
point is added. A set is loaded with its largest word near full scale
whatever its beam weights, so in grid units the 40 dB tone never exceeds
what unit weights give, at most 376,242 grid units at position ``N - 1``
in all 48 paths of a polarization. That is 2.9 dB inside the ring's range in
160 MHz mode and 3.9 dB in 200 MHz mode, for every code.

Loader
~~~~~~

The loader refuses a weight word with I^2 + Q^2 > 2^30, an exponent above 15
and a mantissa outside 128 to 255 with ``RANGE``, any of them while a weight
arm is pending with ``ARMED``, and a code while the grid hold is set with
``HELD`` ("Weight switch"). Code writes are range-checked in ctrl but judged
and written in the core, in one core cycle, with ``ARMED`` first, then
``HELD``, then ``RANGE``. A write to ``GRID_EXPONENT`` or ``GRID_MANTISSA``
sets both polarizations of the slot, and the per-polarization registers set
one. Exponents and mantissas are separate memories, so writing one never
changes the other.

The loader cannot check that the host scaled the words by the code it wrote,
nor that all boards hold the same codes for one weight-set number. Neither
mistake can overflow a stage, because the ranges above hold for any legal
word. It gives a wrongly scaled beam, as any wrong weight does.

Requantizer
~~~~~~~~~~~

The beamlet is out = round(sum x U, s = ``REQUANT_SHIFT`` + e + 7) with the
single rounding of "Rounding and saturation", saturated to +/-127, with the
code of the sum's own slot and polarization. The product is exact in 28 bits
(abs < 2^27) and ``s`` runs from 7 to 37. Any ``s`` of 28 or more gives 0.
With U = 128 the output equals round(sum, ``REQUANT_SHIFT`` + e) for every
sum and e <= 3. The tone passes the requantizer unclipped at the shift that
unit weights need, 12 for abs(w) = 1 (code 0, 128) and 9 at abs(w) = 0.1
(code 4, 205).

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
     - 1 and -1 (dropping the 7 mantissa bits first would give 2 and -2)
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
   * - 524,287
     - 255
     - 15
     - 15
     - 0 (s = 37)

Noise
~~~~~

Eight roundings of step 2^-2 / g q add q^2 / (24 g^2) per component, which
against the carried input noise sum(abs(w)^2) q^2 / 12 of the polarization
is 1 / (2 g^2 sum(abs(w)^2)). The host rule gives g m >= 128 / 129 for a
largest weight ``m`` of at least 2^-15, which covers every weight that a
Q1.15 word can hold. The ratio is then at most
(129 / 128)^2 m^2 / (2 sum(abs(w)^2)). That is -2.94 dB when a single path
carries the beamlet and less for any other set (-19.75 dB for equal
magnitudes and -15.67 dB for the Hamming taper, at any level). Because each
polarization has its own code, the bound holds for each polarization
whatever the weights of the other. The requirement of section 2.2 of the
station document is therefore met, with at least 2.9 dB of margin, by every
weight set.

The table gives the added noise against the carried input noise as measured
in the bit-exact model on eight boards, 2,000 blocks of Gaussian input noise
with the 40 dB tone in another slot, and the formula above. Where both
polarizations have the same code the higher of the two is given. The run,
its command and the commit it ran on are in ``runs/model-tone-noise.md``.

.. list-table::
   :header-rows: 1

   * - Weight set (48 paths)
     - Input noise, LSB rms
     - Code e, U
     - 200 MHz mode
     - 160 MHz mode
     - Formula
   * - abs(w) = 1
     - 1
     - 0, 128
     - -19.83 dB
     - -19.83 dB
     - -19.82 dB
   * - abs(w) = 0.1
     - 1
     - 4, 205
     - -19.82 dB
     - -19.82 dB
     - -19.81 dB
   * - Hamming taper, largest 1
     - 1
     - 0, 128
     - -15.73 dB
     - -15.73 dB
     - -15.73 dB
   * - Hamming taper, largest 0.1
     - 1
     - 4, 205
     - -15.72 dB
     - -15.73 dB
     - -15.73 dB
   * - One path at 0.063, 0.063 / 16 on one path of each other board
     - 1
     - 4, 130
     - -4.49 dB
     - -4.49 dB
     - -3.06 dB
   * - The same
     - 4
     - 4, 130
     - -3.01 dB
     - -3.01 dB
     - -3.06 dB
   * - abs(w) = 0.01
     - 1
     - 7, 164
     - -19.82 dB
     - -19.82 dB
     - -19.81 dB
   * - abs(w) = 0.001
     - 1
     - 10, 132
     - -19.76 dB
     - -19.76 dB
     - -19.76 dB
   * - X at abs(w) = 1, Y at 0.1, polarization Y
     - 1
     - 4, 205
     - -19.83 dB
     - -19.83 dB
     - -19.81 dB
   * - One path, Y 1.45 times smaller than X, polarization Y
     - 1
     - 5, 178
     - -4.55 dB
     - -4.54 dB
     - -3.13 dB
   * - The same
     - 4
     - 5, 178
     - -3.13 dB
     - -3.13 dB
     - -3.13 dB

At 1 LSB rms the boards that hold the small weights of the one-path set form
partials well inside one grid step, which round with less than a step's
error, so that set reaches its formula only at a higher input level.

Weight switch
~~~~~~~~~~~~~

The physical weight bank of every block is stored with the block when its
slots are issued, beside the weight-set numbers of both banks. After a switch
at block ``(S, 0)``, sums of earlier blocks are still on the ring for up to
``2 + 2k`` blocks. Every contributor formed them with the old set, because a
board adds its partial only when its weight-set number for the block equals
the frame's. The closing board requantizes them with the codes of the
physical bank whose number equals the frame's, read as each sum is
requantized:

- The own (active) bank of the block. This is normal operation.
- Otherwise the other bank of the block, the idle bank at its issue. This
  covers a closing board that was refused an arm (its idle bank holds the new
  set that the frames carry) and a position 0 that missed one (the closing
  board's idle bank still holds the old set that the frames keep). The block
  is correctly scaled, and only the closing board's paths are missing, as its
  clear contributor bit shows.
- When neither number matches, the scale of the sums is unknown. The
  beamlets of the block are sent as zeros and bit 3 of the packet flags is
  set.

Codes are read up to ``2 + 2k`` ticks after the block was issued, so a bank
must never be written while a frame that uses it can still be requantized.
Every board therefore keeps a grid hold in the core, which is read as
``ARM_STATUS`` bit 2 and refuses code writes with ``HELD``. Configuration
clears it, and the power-on reset leaves it clear. It is set by:

- the weight swap, in the core cycle that swaps the banks, one cycle before
  the arm clears;
- a weight arm refused with ``LATE``;
- a core reset, which also drops a pending arm;
- at the closing board, a frame decision that takes the other bank while the
  frame's number is the present idle number;
- a ``WEIGHT_SET_NUMBER`` write that changes the idle number.

Only such a number write clears the hold, at the 17th tick after its core
cycle. Any other set between the write and that tick, or in the same core
cycle, keeps the hold. The 17 ticks are 2 + 2k + 1 with k = 7, the last
position of the largest ring. A block issued in the tick interval of the
write still carries the old number and is requantized in the 16th tick
interval after it, so the release comes after its last sum. The number write
sets the hold itself because the blocks issued before it keep the old idle
number. At a closing board that never swapped, whose hold was clear, frames
of those blocks still take the idle bank up to 16 ticks after the write, and
a code written for the new set in that time would scale them unflagged. The blocks issued after the write find no bank at the closing
board while their frames carry the old number, and are sent as zeros with
bit 3 of the packet flags set, so a stale number is flagged and never gives a
wrong scale. The host writes ``WEIGHT_SET_NUMBER`` before the codes of a new
set and waits 17 blocks, or reads ``ARM_STATUS`` until bit 2 clears.

A code write is judged in the same core cycle as the events that set the
hold, and one that meets an event in that cycle is refused with ``HELD``.
A number write never meets a code write, because the core executes one
register request at a time.
A write judged earlier is in the memory before the decided frame reads its
first code, which comes at least four core cycles after the decision. Every
frame of one weight set therefore sees one code, on every board: a write to
the idle bank of a closing board that was never armed since configuration
or its last new number, or whose arm was withdrawn with ``DISARM`` or
refused with ``UNSEATED``, either reaches the bank before its first idle
decision, and every frame of that set uses it, or is refused. Release 1.1
latched the exponents at issue and left a window of 16 ticks here, in which
a write changed the scale of the blocks latched after it. No code is latched
now, so that window is closed.

Requantizer and statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~

Beamlet power sums the squares of the sums as the board sent them, in grid
units squared. The host converts a word to LSB^2 by multiplying it with
U^2 / 2^(2e + 18), with the code of the word's polarization in the weight set
carried by the frames of the bank's second, which ``BEAMLET_POWER_SETS``
names (``bfmodel.stats.beamlet_power_lsb``). The ``_ACTIVE`` code registers
are no guide, because they show the next second's codes from the first block
of that second on, while the bank is read out during that second. A word can
mix codes when the frames of one second carry two weight sets, for example
on a board that forwards a foreign set and then loses its ring input, so
that its own partials with its own codes follow the forwarded sums. Such a
second has disturbed or partial contributor masks in its packets. Subband
power and the correlator take samples, not sums, and are unaffected.

Alternatives
~~~~~~~~~~~~

- A 21-bit sum needs 775 of the 768 ring word slots of a block.
- A power-of-two exponent alone, the grid of release 1.1, leaves the largest
  weight word anywhere between half and full scale. A beamlet carried by one
  path then reaches +2.77 dB at 4 LSB rms, and equal weights below
  abs(w) = 0.0128 miss (+2.11 dB at 0.01), because the exponent stopped at 3.
- The scale applied in the lanes would put a multiplier into all six lanes of
  every board, where the requantizer needs one a component on the closing
  board.
- One code for both polarizations of a slot misses whenever the largest
  weights of X and Y differ by more than a factor of 1.40, because the smaller
  polarization then rounds on the other's grid.
- Latching the codes of both banks per block, as release 1.1 latched its
  exponents, would take 22 bits a slot for 32 ticks (11 more DP16KD in the
  composer). The stored physical bank and the 17-tick release need none.

Filterbank link
---------------

Each filterbank link has ten LVDS data pairs and a forwarded clock. The clock
runs at 300 MHz and data are sent on both edges, 600 Mb/s a pair. The
receiver assembles one 40-bit word a 150 MHz cycle: pair ``i`` carries word
bits ``4i+3``, ``4i+2``, ``4i+1`` and ``4i`` in that order in time. The line
rate is the same in both clock modes, so the word slots per block differ and
idle words absorb the difference. Link clocks are not locked to the core
clock.

.. list-table::
   :header-rows: 1

   * - Word
     - Value (hexadecimal, 40 bits)
     - Use
   * - Idle
     - ``CCCCCCCCCC``
     - Every pair sends 1, 1, 0, 0. Fills every word slot outside a frame and
       trains DELAYF and word alignment.
   * - Sync
     - ``AAAAAAAAAA``
     - Every pair sends 1, 0, 1, 0. First word of a frame.

A frame is 697 words. It is preceded and followed by at least one idle word.
The filterbank sends one frame a block, which leaves 71 idle words a block in
200 MHz mode and 263 in 160 MHz mode. Link training relies on this spacing
(see Training).

.. list-table:: Filterbank frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 39:0
     - sync
   * - 1
     - 39:32
     - frame type, hexadecimal ``46`` for a filterbank frame
   * - 1
     - 31:0
     - second
   * - 2
     - 17:0
     - block index
   * - 2
     - 18
     - clock mode, 1 for 200 MHz and 0 for 160 MHz
   * - 2
     - 39:19
     - zero
   * - 3
     - 15:0
     - slot map number, chosen by the filterbank board and not interpreted
   * - 3
     - 39:16
     - zero
   * - 4 to 695
     - 
     - samples
   * - 696
     - 31:0
     - CRC-32 of words 1 to 695
   * - 696
     - 39:32
     - zero

Samples are ordered slot-major: sample ``n = 6 b + p`` is slot ``b`` (0 to
191) of the link's path ``p`` (0 to 5). Link A carries paths 0 to 5 of the
board and link B paths 6 to 11. Each sample is 24 bits, I in bits 23:12 and Q
in bits 11:0. The 1,152 samples form one bit stream, most significant bit
first, that fills words 4 to 695 from bit 39 down, five samples in three
words. The stream ends at bit 32 of word 695, and bits 31:0 of that word are
zero. Path ``2a`` is the X polarization and path ``2a + 1`` the Y polarization
of antenna ``a``.

A frame is accepted when it starts with the sync word, its CRC matches, its
frame type is hexadecimal ``46``, its clock mode matches ``RING_CONFIG`` and its block
index is below the length of its second. Zero fields are sent as zero and not
checked. ``CRC_ERRORS_A`` and ``_B`` count frames that are not accepted, not
frames whose timestamp merely disagrees.

A sync word starts a frame only directly after an idle word. A frame that
stalls for 32 core cycles is ended and rejected. A stall holds the forwarded
clock and the data after a clock edge, and a frame goes on after a shorter
stall.

Training
~~~~~~~~

Each receiver trains on the idle pattern without a PLL. The DELAYF of every
data bit is swept twice over its even taps 0, 2, ... 126, 64 steps a pass,
and each step is watched for 1,024 words. A step is good for a bit when the
bit shows 12 equal idle nibbles in a row during the watch, and after the
second pass a step counts as good if either pass found it good. The bit is set
in the middle of the widest good window (the first of equal ones) that is at
least 8 taps wide, counted from its first good step to the bad step that
closes it. Without such a window it is set half a bit (33 taps) from a single
unstable zone. Each pair is then aligned in fabric so that it reads 1, 1, 0, 0
in time, which absorbs skew between pairs of less than two bits.

The tap is placed within 2 taps (50 ps at the assumed 25 ps a tap) of the eye
centre when the eye has sharp edges and a bad step on either side within the
range. The unit testbench checks this limit on every pair.

Training takes 137,512 words (917 us) on a filterbank link and 137,254 words
on the ring input, from the release of the link reset to ``trained``. A single
pass over all 128 taps took 505 words less. Each step of a pass now moves the
delay two taps, which adds 2 x 63 x 8 - 127 x 4 = 500 words of moves, and the
second pass adds one delay load of 5 words. One pass lasts 67,837 words on the
ring input and 67,965 on a filterbank link.

After placement every pair must see an idle run at its own tap. A pair that
sees none is watched again, 1,045 words a time and up to 63 times, before the
receiver starts over from the first pass. A receiver retrains after 1,023
words in a row without an idle word, the count of a 10-bit counter at its
end. ``link_trained`` also requires a word pair within
the last 64 core cycles, and the core side discards the receive FIFO while the
link is in reset or untrained.

Training must work under traffic, because a receiver retrains after a cable
fault or a domain reset while its sender keeps sending frames. An idle gap of
``G`` words gives ``G`` or ``G - 1`` equal nibbles, depending on the bit offset
between the sender's words and the receiver's nibbles, so a gap of 13 words is
the shortest that always marks a good step. Every window of 777 words then
holds such a gap, and a step is watched for 1,024.

- Filterbank links leave 71 (263) idle words between frames.
- The ring transmitter leaves 17 idle words between frames at the normal tick
  spacing of 512 cycles in 200 MHz mode, 15 at 511 cycles and 209 in 160 MHz
  mode.
- While ticks return to their phase at ``MIN_SPACING`` (see Block timebase),
  a block in 200 MHz mode has 756 SCLK cycles for a 751-word frame, and the
  first word pair of a frame reaches ring_tx about as the frame before ends.
  The ring gap is 5 words when the pair arrives after that end, and 2 words
  when it is already waiting, because the ``PREFILL`` wait is then skipped.
  The gap after a short one is 7 words. No gap of 2 to 7 words marks a step
  good. This lasts at most 63 blocks after a seat and 16 blocks after one
  late frame.
  The two watches of a step lie one pass apart, 88 blocks in 200 MHz mode, so
  one return, or a seat's return followed at once by a late frame's (79
  blocks), can hide the runs from only one of them. The second pass then
  restores the eye that the first one lost, and the reverse.
- A return over the final watch holds training back until it ends, by at most
  its own length and two further watches.

Two returns that start one pass apart can still hide a step from both passes.
The eye is then split, and the widest part is taken, so the tap lands inside
the true eye but nearer its edge.

CRC-32
~~~~~~

Both links use the CRC-32 polynomial ``04C11DB7`` with the register preset to
all ones, bits fed most significant bit first from each word, no reflection
and no final inversion (the CRC-32/MPEG-2 rule). Over a whole number of bytes
it equals that CRC of the words' big-endian bytes, so the ASCII string
``123456789`` gives ``0376E6E7``.

Ring link and frame
-------------------

The ring link has eight LVDS data pairs and a forwarded clock in each
direction, 600 Mb/s a pair, a 32-bit word a 150 MHz cycle, pair ``i`` carrying
bits ``4i+3`` down to ``4i``. Idle is ``CCCCCCCC`` and sync ``AAAAAAAA``. The
transmitter forwards its clock as the data pattern 1, 0, 1, 0 on a ninth pair.

A ring frame is 751 words, sent once a block. Position ``k`` sends the frame
for block ``T`` at its tick ``T + 2 + 2k``.

.. list-table:: Ring frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - sync
   * - 1
     - 31:0
     - second
   * - 2
     - 17:0
     - block index
   * - 2
     - 20:18
     - sender position
   * - 2
     - 23:21
     - ring size minus one
   * - 2
     - 31:24
     - weight-set number
   * - 3
     - 7:0
     - contributor mask
   * - 3
     - 15:8
     - partial mask
   * - 3
     - 16
     - saturated
   * - 3
     - 17
     - disturbed second
   * - 3
     - 31:18
     - zero
   * - 4 to 483
     -
     - partial sums
   * - 484 to 749
     -
     - seven correlator groups of 38 words
   * - 750
     - 31:0
     - CRC-32 of words 1 to 749

Partial sum ``i = 2 b + pol`` is slot ``b`` of polarization ``pol`` (0 for X,
1 for Y). Each sum is 40 bits, I in bits 39:20 and Q in bits 19:0, and the 384
sums fill words 4 to 483 as one stream, most significant bit first, four sums
in five words.

Group ``g`` (0 to 6) starts at word ``484 + 38 g``. Its first header word is
the second of the group's own block. The second header word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - block index of the group's own block
   * - 20:18
     - source position
   * - 21
     - link A valid at the source
   * - 22
     - link B valid at the source
   * - 30:23
     - select-set number at the source for that block
   * - 31
     - present

The 36 data words carry 48 samples, sample ``n = 12 j + p`` being selected
subband ``j`` (0 to 3) of the source's path ``p`` (0 to 11), 24 bits each as
on the filterbank link, three words for four samples. Group ``g`` of the frame
sent by position ``k`` carries source position ``(k - g) mod N``. Group 0 is
the sender's own group for the frame's block and is always present, even with
both links invalid, and carries zero samples for a link that is not valid for
the block. Groups other than group 0 with ``g > N - 2`` are all 38 words zero,
header included, and issue no products. A placeholder for a missing upstream
group has every data bit zero and select-set number 0.

Block timebase
--------------

Each board keeps a timebase in the core domain. It produces one tick a block
and holds the timestamp ``T`` of the block that the tick starts. Between tick
``T`` and tick ``T + 1`` the aligner reads block ``T`` from the filterbank
buffers and the ring units work on the slots that tick ``T`` opens.

Tick rule
~~~~~~~~~

A filterbank frame counts for block ``T`` when it is accepted and its
timestamp equals ``T``. Tick ``T`` comes at the first core cycle, no earlier
than ``MIN_SPACING`` cycles after tick ``T - 1``, at which one of these holds:

1. frames ``T`` of both links have counted;
2. 128 cycles have passed since the first frame ``T`` counted;
3. no frame ``T`` has counted and 128 cycles have passed since the predicted
   arrival ``P(T)``.

A link whose frame ``T`` has not counted by the tick is missing for block
``T``, and the aligner feeds zeros with the link's flag set. ``MIN_SPACING``
keeps at least 504 (632) cycles between ticks, which the lanes, the correlator
cells and the ring transmitter need. A tick delayed by it returns to its
normal phase by 8 cycles a block, because the following frames arrive on
time.

Prediction and free run
~~~~~~~~~~~~~~~~~~~~~~~

``P(T)`` is the cycle at which the first frame ``T`` is expected. While frames
count, ``P(T + 1) = F(T) + L``, where ``F(T)`` is the cycle at which the first
frame ``T`` counted and ``L`` the block length. Without a counted frame,
``P(T + 1) = P(T) + L``. The board is then free-running, and its ticks stay
128 cycles after the predicted frames, within one skew allowance of the ticks
of boards that still receive frames.

A seated tick without a counted frame that is neither a seat nor a jump is a
free tick. Bit 30 of ``TIME_BLOCK`` shows whether the latest tick was a free
tick. Free ticks advance the timestamp by one block each, so a free-running
board sends a ring frame on every tick, with its filterbank links missing for
every block. A free-running board that gains or loses a block against the
station (a lost PPS, an oscillator step) keeps its own timestamps. Only the
PPS or the return of a filterbank link brings it back.

- ``L`` is fractional, with 16 fractional bits. The timebase counts the core
  cycles ``I`` between accepted PPS edges and sets
  ``L = (2 I 2^16 + D / 2) div D``, with ``D`` = 390,625 (312,500) blocks in
  two seconds. Before a PPS interval has been measured, ``L = BLOCK_CYCLES``.
  A PPS interval is accepted when it is within 100,000,000 +/- 10,000 cycles,
  so the first edge after a reset is never used. Eight fractional bits would
  let free run drift up to 381 cycles in a second, against 1.5 cycles with 16.
- ``P`` is kept in units of 2^-16 cycle. Condition 3 fires at
  ``ceil(P) + 128``.
- The PPS offset ``O`` is the number of cycles from an accepted PPS edge to
  ``F`` of the first block of that second, measured on every tick of a counted
  frame at block 0 (never at a seat or a jump) when ``0 <= O < 2^16``, and kept
  separately for even and odd seconds. Until it has been measured it is taken
  from ``PPS_OFFSET``, plus half a block for odd seconds in 200 MHz mode.
- A PPS edge belongs to the second of the pending block if that block's index
  is below half the second's length, and to the next second otherwise.
- While free-running, the PPS re-phases the prediction: for the first block
  of second ``S`` the timebase sets ``P = PPS + O`` with the offset of that
  parity. A board that has already ticked that block when the PPS arrives
  holds its next tick back (``MIN_SPACING`` still applies) and its timestamps
  run on. Free run therefore follows both the local oscillator and the station
  PPS, and does not drift away from the boards that still have frames.
- Frame reports and the PPS edge are registered at the timebase input, so
  those of cycle ``c`` are seen by the tick decision of cycle ``c + 1``, in
  the order reset, PPS, link A, link B. The tick reaches the tick bus three
  cycles after its decision. Each link presents one
  frame between two ticks; a later frame waits for the next window with its
  arrival cycle kept.

The two filterbank links of a board may arrive up to 128 cycles (1.28 us)
apart. A link that is later than that is flagged on every block once the
ticks are at their phase. While ticks trail their frames after a seat or
jump, its frames can count, and it can be used until the ticks return. Ticks
can trail their frames by up to about one block after a seat or jump, so each
filterbank buffer holds four blocks, two more than the schedule needs.

Timestamps, seating and jumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the timebase is unseated. It ticks every
``BLOCK_CYCLES`` from the release and sends no ring frames. The first accepted
filterbank frame seats it at that frame's timestamp, subject to
``MIN_SPACING`` (link A wins if both links present different timestamps in the
same block). The first ring frame sent after seating is that of the seating
block.

A seated timebase advances ``T`` by one block each tick, taking the second
length from the parity of the second. A filterbank frame whose timestamp
disagrees with ``T`` never counts. Its link is treated as lost for that block
and follows the loss and rejoin rule below.

A jump is applied only when no link presents a frame that agrees with ``T``
and an accepted frame with block index 0 and a different timestamp arrives.
Such a frame does not count for conditions 1 and 2, so the tick comes by
condition 3, and the timebase then takes the frame's timestamp at that tick,
with ``F`` set to the frame's arrival. A jump can land on the block just
ticked (a free-running board that ticked (S, 0) early). The block is then
processed twice. A jump counts as a missing frame on every input of the
board, so every input goes Excluded and rejoins at a later second. Without
this rule a backward jump adds the same upstream frame twice and a forward
jump skips a slot with the input still Used. The repeated frame that the
jumping board sends carries the right timestamp, and its downstream neighbor
uses it once. Link A wins if both links
present different first blocks. The second that the jump ends and the second
that it starts are both disturbed, and the epoch is incremented. A jump is
decided on the frames of one window, so frames that return after a loss
carrying another second, or a block off, move the timebase at their first
block 0 and not before. A single link
that disagrees while the other agrees never moves the timebase, so one
filterbank board restarted with the wrong second number takes only its own six
paths out of the sums.

The frame that a board sends at a tick is that of the block it ticked
``2 + 2k`` ticks earlier, counted in ticks and not in timestamps. After a jump
back the repeated block is sent twice, each copy formed from what the board
held at its own tick of that block, and after a jump forward the skipped
block is never sent. The ring input is not good at a seat or jump tick, nor
at the ``1 + 2k`` ticks after it (``2N + 1`` at position 0), because the
upstream block that those ticks judge was not ticked in the present run.

Ring frames are checked against the timebase and never tick it or seat it,
because boards ticking on one another's frames would form a loop with no time
reference.

Epoch and disturbed seconds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch is a 4-bit counter in the core domain that no core reset clears. It
is 1 at the first tick after configuration, increments when a core reset ends
and at each timestamp jump, and never changes at a seat. The disturbed
seconds are the two seconds of a jump, the second of every seat and the second
of the last tick before a core reset. The disturbed bit is set on every block
that the board ticks in such a second from the disturbance on, whatever its
index. The accumulators of the correlator and the power statistics tag every
word with the epoch and the second modulo 4. A product whose tag differs from
the word's tag writes instead of adding.

The epoch wraps after 16 changes, so a tag alone could match a word left from
16 epochs earlier. Each bank (second parity) is therefore marked at
configuration and whenever the epoch changes. The first seated tick of a
block whose second has a marked bank's parity makes that block a restart
block and clears the mark. Every product, power term and count of a restart
block writes instead of adding, whatever the stored tag. Every word of a
bank takes one product of every block of its parity, so after the restart
block no word holds data from before the epoch change. A tag compare
therefore never decides across a wrapped epoch, even after any number of
core resets or jumps without a write. Products of older blocks that are
still in the pipeline after a jump carry no restart and add as before, so the
second before a jump keeps every block it had.

A restart block whose products are not issued, because its frame is not
composed (the board is not seated when the frame is due, 2 + 2k ticks after
the tick), leaves the words it would have written with their old tags. Those
differ from the next products' tags unless the epoch has moved by a multiple
of 16 since the words were written.

Input states, loss and rejoin
-----------------------------

Each input (filterbank link A, filterbank link B, ring input) has a state
kept in the core domain.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - Down
     - receiver not trained
     - training done: Excluded
   * - Excluded
     - not used
     - an accepted frame that agrees with ``T``: Candidate
   * - Candidate
     - frames good, waiting for a second boundary
     - a missing, rejected or disagreeing frame: Excluded. The first block of
       a later second with its frame counted: Used
   * - Used
     - data enter the sums, correlations and statistics
     - a missing, rejected or disagreeing frame: Excluded

An input is valid for block ``T`` only in state Used with its frame for ``T``
accepted and agreeing. Each input makes at most one transition a block, so an
input that turns Candidate at block 0 is used from the first block of the
next second. Losing training sends an input to Down from any state, and a
core reset sends every input to Down. The ring input's second boundary is
judged on the expected upstream timestamp (``T - 2N`` at position 0), and a
frame from the wrong sender counts as disagreeing. A tick judges the latest
ring frame completed before the previous tick, whether or not it passed its
checks, and any frame completed since. The input is good when one of them
passes its CRC and carries the expected timestamp. A free-running board a
block behind its upstream therefore still finds the expected frame held and
keeps its ring input, while a board a block ahead finds the expected frame not
yet complete and loses it. When two frames pass their CRC with the expected
timestamp, either may be used. A loss takes effect in the block where it
happens, and the input stays out until the first block of a later second,
without a reload. A ring input also needs the frame's sender position to be
``(k - 1) mod N``. Rejoining only at a second boundary keeps every second's
integration either whole or flagged. Every receive buffer keeps the full
second and block index with each frame and compares both, because a lost frame
leaves an older frame in its slot.

Ring operation
--------------

Positions 0 to ``N - 1`` are set in ``RING_CONFIG``. ``N`` is 8 in the
station and may be smaller on a test bench. Position 0 starts the sums and
ignores incoming partial sums. Position ``N - 1`` closes the ring and sends
the beamlets. The hop latency is 2 blocks on both grades.

Schedule
~~~~~~~~

- The beamformer forms the local partial of block ``T`` between ticks ``T``
  and ``T + 1`` and stores it in the local partial delay buffer.
- Position ``k`` sends the frame for block ``T`` from its tick
  ``T + 2 + 2k``. The frame uses the upstream frame that position
  ``k - 1`` sent from its tick ``T + 2k``, which is complete and checked
  before the tick that uses it, so its CRC is known before its sums and
  groups are used. How late the upstream tick may come is derived in "Ring
  margin" below.
- Position 0 uses the upstream frame for block ``T - 2N`` (sent by position
  ``N - 1`` from its tick ``T``) only for its correlator groups.
- The local partial delay buffer holds blocks ``T - 2 - 2k`` to ``T``, at
  most 17 blocks.

Ring margin
~~~~~~~~~~~

The tick that uses an upstream frame also judges it (see "Input states,
loss and rejoin"). The frame counts when its report reaches the timebase no
later than the cycle in which that tick is decided. From the decision of the
sender's tick ``T + 2k`` to the decision of the receiver's tick
``T + 2 + 2k`` there are two blocks, 1,024 core cycles in 200 MHz mode and
1,280 in 160 MHz mode. When both boards decide their ticks in the same cycle,
the frame takes the following part of them.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Decision to the tick bus
     - 3
   * - Tick bus to the first word pair in the line FIFO (``TX_LEAD`` and five
       cycles of the reader)
     - 105
   * - FIFO synchronizer, ``PREFILL`` wait and ODDRX2F to the first bit at
       the pins, 9 or 10 cycles of the 150 MHz SCLK
     - 6.0 to 6.7
   * - 751 words at 150 MHz
     - 500.7
   * - End of the last word at the receiver's pins to the frame report: one
       or two more words to complete the word pair, capture, the FIFO into the
       core and four deframer cycles
     - 12.3 to 14.0
   * - Margin, 200 MHz mode
     - 394
   * - Margin, 160 MHz mode
     - 649

The margin is how far the upstream tick may lag the receiver's own tick of
the same block, the smallest figure over the phases of the link words and of
the crossings. The first two steps follow from the RTL, and the other figures
were measured by the board cases ``ring_skew`` and ``ring_skew_160`` on commit
a12c185 (``python3 tb/top/run_board.py ring_skew ring_skew_160``,
``runs/tb-top-skew.md``), which count the slack of every upstream frame at
its tick decision. An upstream tick that comes early is limited by the next
upstream frame instead, whose report must not replace the expected one before
the receiver looks that one up, 6 cycles after the decision of its previous
tick. That leaves about 620 cycles in either mode. This figure is derived
and was not simulated.

The skew between the ticks of neighbors is budgeted on the late side, which
has the smaller margin.

.. list-table::
   :header-rows: 1

   * - Term
     - 200 MHz
     - 160 MHz
     - Source
   * - Spread of the filterbank frames of one block across the station
     - 128
     - 128
     - assumed, see below
   * - Upstream tick after its first frame, for a late or missing link or
       in free run (conditions 2 and 3 of the tick rule)
     - 128
     - 128
     - Tick rule
   * - Frame report into the core and tick decision, one cycle on each
       board
     - 2
     - 2
     - Prediction and free run
   * - Transmit lead of the sender, SCLK phase
     - 1
     - 1
     - table above
   * - Ring cable of 5 m at 5 ns/m
     - 2.5
     - 2.5
     - assumed
   * - Free run over one second: rounding of ``L``
     - 1.5
     - 1.2
     - Prediction and free run
   * - Free run: PPS interval, PPS offset and re-phase, each sampled within
       one cycle
     - 3
     - 3
     - Prediction and free run
   * - Free run: change of the board oscillator over one second, 0.1 ppm
     - 10
     - 10
     - assumed
   * - Static PPS skew between boards
     - 0
     - 0
     - cancels in the offset ``O`` that each board measures
   * - ``MIN_SPACING`` return in seated operation
     - 0
     - 0
     - Tick rule
   * - Sum
     - 276
     - 276
     -
   * - Left of the margin
     - 118
     - 373
     -

The station architectural design document gives every filterbank board the
same sampling clock, distributed over traces of matched length, and the same
PPS (section 4.6), so every board counts its blocks from the same sample. It
gives no figure for when a filterbank board sends the frame of a block, nor
for the length of the filterbank cables or of the ring cables, which are
Infiniband cables (section 5.4), nor for the board oscillator. We assume
that the filterbank frames of one block reach their boards within 128 cycles
(1.28 us) of each other across the station, the allowance that the tick rule
gives the two links of one board, ring cables of at most 5 m, and a crystal
oscillator that changes by at most 0.1 ppm in a second in the
temperature-controlled housing (section 5.1). With the other terms as above
the margin holds for a spread of filterbank frames of up to 246 cycles
(2.46 us) in 200 MHz mode and 501 cycles (5.01 us) in 160 MHz mode.

- A tick held back by ``MIN_SPACING`` never comes later than the late tick
  that caused it, so in seated operation the return adds nothing. After a
  seat or a jump a board's ticks can trail its frames by up to about one
  block and return by 8 cycles a block. The downstream neighbor loses the
  upstream frames that come beyond the margin and rejoins at a later second,
  as for any missing frame.
- Without the PPS, free run is not re-phased, and its drift grows with the
  rounding and measurement of ``L`` (2.5 cycles a second) and with the
  oscillator's change (5 t^2 cycles after t seconds at 0.1 ppm a second).
  The 118 cycles left in 200 MHz mode then last about 4.6 s, after which the
  downstream neighbor loses the frames until the board has frames or a PPS
  again.

Outgoing frame
~~~~~~~~~~~~~~

The frame that position ``k`` sends for block ``T`` is formed as follows.

- The upstream frame is valid when the ring input is valid for the block (see
  the input states), its timestamp is ``T`` (``T - 2N`` at position 0) and
  its sender is ``(k - 1) mod N``.
- Own contribution. The board contributes when at least one filterbank link
  is valid for block ``T`` and the weight-set number latched with the
  block's partial equals the weight-set number of the frame. The local partial of a contributing board
  includes only valid links. A board that does not contribute adds zero.
- Sums. Position 0, or any position whose upstream frame is not valid, sends
  its own partial alone, and the frame's weight-set number is its own. Any
  other position sends the saturated sum and keeps the upstream weight-set
  number.
- Masks. Contributor mask bit ``s`` is set when position ``s``'s partial is
  in the sum. Partial mask bit ``s`` is set when that partial is in the sum
  and lacks one filterbank link. The disturbed bit is the
  upstream bit (when the upstream frame is used) or-ed with the board's own,
  so position 0 sends its own alone. The saturated bit is the upstream bit
  (when used) or-ed with the board's own saturations in the frame it sent one
  slot earlier, because the header leaves about 112 cycles after the tick and
  the last sum is formed about 400 cycles after it. A packet's saturated flag
  also includes the last board's own saturations in the packet's blocks. ``SAT_COUNT`` counts once per complex
  sum with either component saturated.
- Groups. Group 0 is the board's own group for block ``T``. Groups 1 to 6 are
  groups 0 to 5 of a valid upstream frame, copied unchanged. Without a valid
  upstream frame they are not present, and their header words hold the
  expected source position and timestamp with every valid bit clear.

A board that is switched off or out of time never stops the ring. Its
downstream neighbor finds no valid upstream frame and sends its own partial
with the mask showing the missing positions.

Weight and select sets
~~~~~~~~~~~~~~~~~~~~~~

Weights and the subband-select set are double-banked. The host writes the
idle bank and arms a swap for a second ``S``. At each tick the active bank is
latched from the second of block ``T``, so every board that accepted the arm
switches at block ``(S, 0)``. The arm rules are in the interface document.

The swap happens at the first tick whose second is ``S`` or later, so a board
that misses block ``(S, 0)`` still swaps. The weight-set number (8 bits) and
select-set number (8 bits) are written by the host with the idle bank and
become active with it, as are the scale codes of the weight bank. A board whose active
weight-set number differs from the frame's adds nothing and is missing from
the contributor mask. A group whose select-set number differs from the
receiving board's select-set number for the same block is not used.

Beamformer
----------

Six lanes, one an antenna, each hold two paths. In issue cycle ``c`` (0 to
383) of a block, lane ``a`` multiplies sample ``x`` of path ``2a + pol`` at
slot ``b`` by weight word ``w(path, b)`` of the active bank, with ``b = c >> 1``
and ``pol = c & 1``. An adder tree per polarization sums the six products
exactly, rounds once (s = 13) and writes the 18-bit local partial, in the
grid units of the slot and polarization. A path of a link that is not valid
for the block enters as zero. The lanes do not use the scale code.

Correlator
----------

Each board correlates its twelve local paths against all 96 paths for the
four subbands of the active select set. The select set names four slots
``slot(j)``, j = 0 to 3. The product is ``x_c conj(r_m)``, local path ``c``
(row) against ring path ``m = 12 s + p`` of source position ``s`` (column).

Own samples. At every tick the board stores, for block ``T``, the 48 samples
``x_p(T, slot(j))`` with its select-set number and link validity. The store
holds 32 blocks (``4N``), because a wrapped group is used up to
``2N + 2k + 2 = 30`` blocks after its block.

Issue order. In the slot of its outgoing frame ``T`` a board issues eight
groups, 48 products each, 384 products a cell a block: first its own group of
block ``T``, then groups 0 to 6 of the upstream frame (source positions
``k - 1`` down to ``k - 7``, the last one being consumed here). Within a group
the order is ``n = 12 j + p``. For a group of block ``t`` from source ``s``,
cell ``c`` adds ``x_c(t, slot(j)) conj(r_{s,p}(t, slot(j)))`` to the
accumulator word (bank ``second(t) mod 2``, subband ``j``, column
``12 s + p``).

Expected timestamps. At position ``k`` a group from source ``s`` in the
upstream frame of block ``T`` must carry block ``T`` if ``s < k`` and
``T - 2N`` otherwise (at position 0 every upstream group carries ``T - 2N``).
A group is used only when it is present, its timestamp and source position
are the expected ones, its select-set number equals the own sample's and the
own block is in the store. A group that is not used still issues its 48
products as invalid, in the bank of the expected timestamp. The tag of a
product carries the epoch stored with the own block. A product is valid when the group is used, the source link of ``p`` was
valid and the own link of ``c`` was valid for that block. An invalid product
adds zero but still writes the word's tag, and every accumulator word is
written once a block. No read-after-write hazard exists because no word is
touched twice in one block.

Valid-block counts. Per bank, source position ``s``, source link half ``h``
(paths 0 to 5 or 6 to 11) and own link half ``l``, an 18-bit count gives the
number of blocks for which those products were valid. The counts are tagged
like the accumulators.

Completion and readout. A bank of second ``S`` is complete ``4N`` blocks
after the last block of ``S``, which needs seconds of at least ``4N`` blocks
(simulations that shorten seconds use 40 or more). The delay is counted in
ticks from the first tick of the next second, and a second whose last tick is
not followed by block 0 of the next second (a jump) is disturbed. Seconds that
did not start wholly after seating are not reported. The ``CORR_COMPLETE`` register then holds
``S`` and whether ``S`` is disturbed. The bank stays readable until the first
tick of ``S + 2``, where the complete flag clears because the bank is written
again from block ``(S + 2, 2)``. A read waits for an idle issue cycle of its
cell, at most 390 core cycles. Readout goes through idle issue cycles of the
cells.

Power statistics
----------------

- Subband power: for each local path and slot, the sum over the second of
  ``I^2 + Q^2`` of the samples fed to the lanes, a zero sample for an invalid
  link. Two banks by second parity with the same tags as the correlator.
- Beamlet power: for each of the 384 sums that the board sends, the sum over
  the second of ``I^2 + Q^2``, in grid units squared ((U / 2^(e + 9) LSB)^2,
  quarter LSB squared at e = 0 and U = 128). Two banks, same tags.

Both banks complete at the same time as the correlator bank of their second
and read out the same way.

Overflow and DC-offset counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The station monitors receiver overflow and DC offset (station architectural
design document, section 4.5). The board sees subbands, not ADC samples, so
both are defined on the 12-bit samples that the aligner issues to the lanes
and to the subband power, with a zero sample for an invalid link.

- Overflow count, per local path and second: the number of samples of the
  path, over all 192 slots, with ``abs(I) >= 2047`` or ``abs(Q) >= 2047``
  (codes -2048, -2047 and +2047). A sample with both parts at full scale
  counts once, and codes +/-2,046 are not counted. Both symmetric and
  asymmetric clipping of the filterbank output therefore count.
- DC-offset sums, per local path and second: the signed sums of I and of Q
  of the path's samples in the DC slot. The slot map is the filterbank's, so
  the host names the slot that carries subband 0 in ``DC_SLOT``. The sums
  measure the offset only while that slot carries subband 0. ``DC_SLOT`` = 255
  means none, for a beam that leaves subband 0 out: nothing is summed and the
  bank reports slot 255, so an unmeasured offset is never read as zero.
- Blocks summed, per link and second: the number of seated blocks of the
  second for which the link was valid, so that the host can form a mean
  after a loss. An invalid link feeds zero samples, which add nothing to
  either count.
- Weight-set numbers, per beamlet power bank: the number carried by the
  first frame summed into the bank in its second, the number of the last
  such frame, and a bit set when any frame of the second carried a number
  other than the first. The host takes the exponent ``e`` that divides the
  bank from the set it names (see "Requantizer and statistics").

The core latches ``DC_SLOT`` at the tick of block 0 of each second, and the
bank of that second stores the slot that it summed. A write that reaches the
core after that tick, or in the same core cycle, is used from the next second.

Widths follow from the longest second, 195,313 blocks.

.. list-table::
   :header-rows: 1

   * - Count
     - Largest magnitude in a second
     - Width
   * - Overflow count
     - 195,313 x 192 = 37,500,096
     - 26 bits, unsigned
   * - DC-offset sum of I or Q
     - 195,313 x 2,048 = 400,001,024 (code -2048 in every block)
     - 30 bits, signed
   * - Blocks summed
     - 195,313
     - 18 bits, unsigned

None of them saturates or wraps. The counts use the block context of the
subband power: two banks by second parity, the same epoch and second tag,
only seated blocks, and a bank is restarted by the first block of second
``S + 2``. The restart of a bank is decided at the tick that opens the block,
at least three core cycles before its first issue. A core reset clears the
counts and their pipeline, like the other statistics, and keeps ``DC_SLOT``
and its latched copy, which are set to 255 only at configuration, like the
weights and select slots. The counts complete with the correlator bank of
their second and are read out the same way. A word of a bank is read as it
stands in that cycle, so a read while the bank restarts returns either the
old second's value or the new second's first sums, and the host's check of
``CORR_COMPLETE`` and ``CORR_FLAGS`` around the readout rejects both.

Requantizer and beamlet packets
-------------------------------

Only position ``N - 1`` sends beamlets. It requantizes the 384 sums of its own
outgoing frame with the codes of the physical bank stored with the same block
(see "Partial-sum scale", "Requantizer" and "Weight switch"). Port 0 carries beamlets 0 to
95 and port 1 beamlets 96 to 191. A packet holds the blocks of one second
whose block index ``b`` satisfies ``floor(b / 3)`` equal. It holds 3 blocks,
except the last packet of a second, which holds the remaining blocks (one in
a 195,313-block or 156,250-block second).

.. list-table:: Beamlet packet payload (UDP, big-endian)
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - version, 1
   * - 1
     - port, 0 or 1
   * - 2
     - block count, 1 to 3
   * - 3
     - flags: bit 0 disturbed, bit 1 saturated (ring adder, not requantizer
       clipping), bit 2 200 MHz mode, bit 3 grid unknown (neither bank of
       the closing board holds the frame's weight-set number in a block of
       the packet, whose beamlets are then zeros)
   * - 4 to 7
     - second
   * - 8 to 11
     - block index of the first block
   * - 12 to 14
     - contributor mask of each block
   * - 15
     - zero
   * - 16 to 18
     - partial mask of each block
   * - 19
     - zero
   * - 20 to 1,171
     - beamlets: block major, then beamlet, then X and Y, then I and Q, one
       signed byte each

A one-block packet carries 404 bytes, with the unused mask bytes zero. A
packet whose first block was never formed is dropped. A full frame is 14
(Ethernet) + 20 (IPv4) + 8 (UDP) + 1,172 + 4 (FCS) = 1,218 bytes, 1,238 with
preamble and gap, which is 644.8 Mb/s a port in 200 MHz mode. The IPv4 header
has identification 0, DF set and TTL 64, and its checksum is computed. The
UDP checksum is zero and the source port equals the destination port.
Addresses and ports come from registers.

Flash
-----

The configuration flash is 128 Mbit with 64 KiB sectors and 256-byte pages.
The device boots the image at address 0 and falls back through the jump
command in the last sector, so the update image sits at 0 and the golden image
higher, as ``ecpmulti`` lays them out.

.. list-table::
   :header-rows: 1

   * - Range
     - Content
     - Writes from the control port
   * - ``000000`` to ``3FFFFF``
     - update image
     - allowed
   * - ``400000`` to ``7FFFFF``
     - golden image
     - refused
   * - ``800000`` to ``FEFFFF``
     - unused
     - allowed
   * - ``FF0000`` to ``FFFFFF``
     - jump sector
     - refused

The update is written through USRMCLK. A failed update leaves a bad image at
0, the device falls back to the golden image, and ``IMAGE_ID`` tells the host
which one runs. The golden image is synthesized apart with ``IMAGE_KIND`` 2 and
placed and routed on the committed seed of each grade. The pack step writes
each bitstream's kind and ``BUILD_ID`` into its header, and the flash image
check fails unless the update place holds kind 1 and the golden place kind 2.

Resources
---------

The estimates below are the budget against which synthesis results are
recorded in ``runs/``. Beside each budget figure stands the count that
``flow/resources.py`` gives for the synthesized netlist (``runs/resources.md``).
The counts are those of the release 1.4 RTL (commit 756b779, release run I),
in which the scale codes and the ring transmit sums share block RAM words, as
described below. The generator places every cell of the flattened
netlist in a row by its instance path. The top level holds the clocks, resets,
PPS input and LEDs, for which the budget has no row. A CCU2C takes two LUTs,
so the LUT budget is compared with LUT4 plus twice CCU2C.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - EBR
     - DP16KD
     - Multipliers
     - MULT18X18D
   * - Link receiver, deframer, buffer (filterbank A, B, ring)
     - 3
     - 6,600
     - 5,954
     - 303
     - 5,526
     - 16
     - 18
     - 0
     - 0
   * - Ring adder and transmitter
     - 1
     - 1,500
     - 3,194
     - 128
     - 2,670
     - 2
     - 9
     - 0
     - 0
   * - Beamformer lane and local partial delay buffer
     - 6
     - 8,400
     - 204
     - 370
     - 3,094
     - 12 + 16
     - 28
     - 24
     - 24
   * - Correlator cell
     - 12
     - 18,000
     - 1,363
     - 835
     - 9,040
     - 60
     - 60
     - 48
     - 48
   * - Own sample store and fan-out
     - 1
     - 2,500
     - 401
     - 28
     - 1,190
     - 4
     - 4
     - 0
     - 0
   * - Power statistics
     - 1
     - 3,000
     - 640
     - 302
     - 1,744
     - 22
     - 22
     - 16
     - 14
   * - Overflow and DC-offset counts
     - 1
     - 2,500
     - 1,927
     - 552
     - 2,611
     - 0
     - 0
     - 0
     - 0
   * - Gigabit port with UDP framing, requantizer
     - 3
     - 7,800
     - 2,281
     - 386
     - 2,950
     - 12
     - 4
     - 2
     - 2
   * - Control, timebase, register bus, flash, scale codes
     - 1
     - 2,500
     - 4,530
     - 796
     - 4,649
     - 4 + 4
     - 5
     - 0
     - 0
   * - Top level (clocks, resets, PPS, LEDs)
     -
     -
     - 129
     - 50
     - 181
     -
     - 0
     -
     - 0
   * - Total (device: 83,640 LUTs, 208 EBR, 156 multipliers)
     -
     - 52,800
     - 20,623
     - 3,750
     - 33,655
     - 152
     - 150
     - 90
     - 88

The rows hold these ``bf_top`` instances, each with its reset copies:

- Link receivers: the three ``link_phy``, both ``fb_deframer`` and
  ``fb_buffer``, ``ring_deframer`` and the aligner, which reads the
  filterbank buffers.
- Gigabit ports: the beamlet packer with its requantizer, the three RGMII
  transmitters, the control port's RGMII receiver and its frame transmitter
  (``eth_tx``).
- Control: the control port engine (``ctrl_port``), ``regbus``,
  ``core_regs``, ``flash_ctrl``, the timebase, ``arm_control``,
  ``grid_codes`` and both configuration crossings.

Three rows are over their LUT budget: the ring adder and transmitter (3,450
against 1,500), control (6,122 against 2,500) and the overflow and DC-offset
counts (3,031 against 2,500, of which 1,927 are LUT4). The total of 28,123 is
well inside the 52,800 of the budget. Distributed RAM (261 TRELLIS_DPR16X4) is not in the LUT counts.

Block RAM
~~~~~~~~~

Every memory of the design is listed below with the words and bits that are
addressed. The release 1.2 RTL took 154 DP16KD. Two of its memories took more
tiles than their contents need, and we merged them into shared words:

- The four code memories (512 x 4 and 512 x 7 for each polarization) each
  took a 1,024 x 18 tile for 384 words. They are now one 512 x 36 tile with
  the exponent and mantissa of each polarization in a 9-bit lane of their
  own. ``ebr_ram`` drives the four byte enables of the tile from separate
  write enables, so a field write leaves the other three lanes as they were.
- The even and odd transmit sums (512 x 40 each) each took two 512 x 36 tiles,
  the second holding four bits. They are now one 512 x 80 memory, written
  half at a time through its byte enables, in three tiles.

Reads, latencies and contents are unchanged, so 150 DP16KD remain.

.. list-table::
   :header-rows: 1

   * - Memory
     - Depth x width
     - Addressed
     - DP16KD
   * - Filterbank buffers (``fb_buffer``, two links)
     - 3 x 512 x 72 each
     - 4 slots of 384 words x 72
     - 6 + 6
   * - Ring receive sums (``ring_deframer``)
     - 1,024 x 64
     - 4 slots of 249 pairs
     - 4
   * - Ring receive groups (``ring_deframer``)
     - 512 x 64
     - 4 slots of 126 pairs
     - 2
   * - Own history (``ring_composer``)
     - 512 x 144
     - 32 blocks of 8 issue rows and one history row of 91 bits
     - 4
   * - Transmit sums (``ring_tx``)
     - 512 x 80
     - 2 slots of 194 sum pairs and header words
     - 3 (4 in release 1.2)
   * - Transmit groups, even and odd (``ring_tx``)
     - 512 x 32 each
     - 2 slots of 133 words
     - 1 + 1
   * - Weights (``bf_lane``, six lanes)
     - 1,024 x 32 each, two ports
     - 2 banks x 2 polarizations x 192 slots
     - 6 x 2
   * - Local partial delay (``partial_delay``)
     - 16 x 2,048 x 9
     - 17 slots of 384 x 36 bits
     - 16
   * - Accumulators (``corr_cell``, twelve cells)
     - 1,024 x 90 each
     - 768 words
     - 12 x 5
   * - Own sample store (``own_store``)
     - 256 x 144
     - 32 blocks of 8 issue rows
     - 4
   * - Subband power (``subband_power``, six lanes)
     - 1,024 x 47 each
     - 2 banks x 384
     - 6 x 3
   * - Beamlet power (``beamlet_power``)
     - 1,024 x 63
     - 2 banks x 384
     - 4
   * - Packet buffers (``beamlet_packer``, two ports)
     - 2,048 x 16 each
     - 3 slots of 586 words
     - 2 + 2
   * - Scale codes (``grid_codes``)
     - 512 x 36
     - 2 banks x 192 slots, 22 bits in four lanes
     - 1 (4 in release 1.2)
   * - Request FIFO (``ctrl_port``)
     - 512 x 36
     - 512 words
     - 1
   * - Request data (``ctrl_port``)
     - 256 x 32
     - 256 words
     - 1
   * - Response memory (``ctrl_port``)
     - 512 x 32
     - up to 512 words
     - 1
   * - Flash page buffer (``flash_ctrl``)
     - 64 x 32
     - 64 words
     - 1

Every other memory is small enough for distributed RAM or flip-flops: the
link pair FIFOs and training tracks, the deframer queues, the transmit line
FIFO, the fan-out counts, the own store's block information, the register
copies and the timebase edges.

Two rows remain over their EBR budget, while the total is within it:

- The link receivers take 18 EBR against 16. Each buffer holds four frames,
  and every tile of the filterbank buffers and of the ring receive buffers is
  full at that depth, so only fewer slots would save a tile.
- The ring adder and transmitter take 9 EBR against 2. The transmitter keeps
  two frame slots and reads two words a core cycle to stay ahead of the line,
  so the sums need 80-bit and the groups 64-bit reads (five tiles). The
  composer keeps 32 blocks of its own issue rows and reads a 144-bit row a
  cycle (four tiles). These are the same rows that the own sample store
  keeps for the correlator. A composer that read the own store instead would
  save four tiles but needs a second read port or a share of the store's read
  cycles, which the present schedule does not give.

The control row holds 5 EBR against its 8 and the gigabit ports 4 against 12.
The flash page buffer and the request data memory could move to distributed
RAM to free two more tiles, at the cost of LUTs in the row that is furthest
over its LUT budget.

The delay buffer takes 16 EBRs as 2,048 x 9 slices rather than 13 as
512 x 36, because a 13-way select behind the 5.05 ns EBR clock-to-output of
speed 7 reached only 112.6 MHz. The select of a read follows the word through
both EBR stages, and an AND-OR behind the output registers picks the slice.

The scale codes take one EBR in the core, read by the closing board's
requantizer and by the host. The requantizer adds two MULT18X18D, one a
component.

The overflow and DC-offset counts hold 12 x (26 + 2 x 30) + 2 x 18 bits a
bank with the DC slot and the weight-set numbers, about 2,200 flip-flops for
both banks. Each count is one carry chain shared by the two banks, with a
bank select in front of it, so the counts take no EBR or multiplier but about
1,900 LUT4 and 550 carry cells, more than the first estimate of 1,200 LUTs
(``runs/ooc-units.md``).

A correlator cell has 2 banks x 4 subbands x 96 columns of 90-bit words
(42 + 42 + 6), 768 x 90 bits in five 1,024 x 18 EBRs. At 384 products a block
it is busy 75% of the cycles in 200 MHz mode and 60% in 160 MHz mode.
