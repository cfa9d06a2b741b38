Verification
============

Every testbench is self-checking against the bit-exact model in ``model/``. A
case is a JSON file in ``tests/cases/``. The model runs the case first and
writes the stimulus (filterbank frames, ring frames, host requests) and the
expected outputs. The testbench drives the RTL with the stimulus at bit level
and compares every output word, so a check either matches the model exactly
or fails.

Testbenches
-----------

.. list-table::
   :header-rows: 1

   * - Testbench
     - Design under test
     - Compared with the model
   * - ``tb/unit``
     - one unit (correlator, beamformer, ring path, filterbank deframer,
       timebase) at its core-domain interfaces, and the flash controller
       against a model of the SPI flash
     - every output word of the unit; for the flash controller, every
       register response and the flash memory after each command
   * - ``tb/top``
     - one ``bf_top`` at one ring position, with both filterbank links and the
       ring input driven at bit level
     - every ring frame sent, every beamlet packet on ports 0 and 1, every
       control response, and selected register reads after their tick
   * - ``tb/ring``
     - eight ``bf_top`` instances, ring TX of each board cabled to ring RX of
       the next, sixteen filterbank link sources and eight control hosts
     - the same as ``tb/top`` at every board, the beamlet packets of board 7,
       and a copy of every correlator bank of the chosen seconds, which
       together form the 96 x 96 matrix of four subbands

We use shortened seconds in every top-level case that runs in CI: 41 and 40
blocks (even and odd) in the ring testbench and the short cases of the board
testbench. The filterbank model marks them in its frames, and the RTL takes
them from the simulation parameters ``SECOND_BLOCKS_EVEN`` and
``SECOND_BLOCKS_ODD``. Nothing else in the design is reduced: every unit runs
at full width and count.

Link stimulus
-------------

The board testbench gives every data pair its own skew (up to 350 ps) and
random jitter on every edge (up to 200 ps), and runs the board oscillator,
the ring sender and the host off frequency against the station clock, so
training, word alignment and the clock crossings see drifting clocks.

The ring testbench models the station as cabled, with locked oscillators of
one phase, equal cable delays of three edge-clock half periods, and no pair
skew or jitter. Events of the eight boards then fall on a few common times a
bit, which made the simulation three times faster per simulated microsecond
(``runs/tb-ring.md``). Training under skew
and jitter is covered by the board testbench. The ``links_lost`` case runs the
boards on free oscillators with different offsets.

Host requests
-------------

Each board's host model configures its board through the control port, arms
weight and select swaps, and reads registers a few microseconds after a
chosen tick. A register read is compared with the model's value after that
tick. A read that lands after the next tick would see another value, so the
case generator refuses any read whose register changes at the next tick
(only the time registers may). Reads soon after a seat also avoid the ticks
around the seat, because the seating tick can trail its frame by up to
``MIN_SPACING``.

The ring base case loads weights only for slots 0 to 23 and 144 to 167 and
leaves the rest zero, which shortens the weight load through the control port
from 2.4 ms to 0.6 ms of simulated time. Every lane still sees every one of its
paths weighted, and the packets still carry all 192 beamlets of each
polarization, the zero ones included.

Cases in CI
-----------

``make test`` runs ``flow/run_suite.py``, which runs these side by side, each
with its own log in ``build/suite``:

- the model's unit tests, the pin, timing-check and planted-fault tests, and
  the lint of the whole RTL;
- the unit testbenches;
- every case of the board testbench (``base``, ``end``, ``b_on_time``,
  ``b_late``, ``port_resets``, ``readout``, ``link_resets``, ``stale_entry``,
  ``mid_second_release``) except ``ctrl_reset_in_flight``, a listed miss that
  cannot run yet (``doc/protocol_models.rst``);
- the ``base`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks.

The ring cases ``links_lost`` and ``matrix`` run with the release only.

Full-length runs
----------------

``tb/full`` runs one ``bf_top`` with the real second lengths at the closing
position 7 of 8, over one whole second, to show the stated rates. Three runs
make up ``make full-length``, each on its own core after one shared build:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Measured second
     - Blocks
   * - ``even``
     - 200 MHz
     - 22
     - 195,313
   * - ``odd``
     - 200 MHz
     - 23
     - 195,312
   * - ``slow``
     - 160 MHz
     - 22
     - 156,250

With bit-level links one board simulated 14 us a second
(``runs/full-length.md``), so a whole second would take 19 hours. The runs
therefore replace the I/O primitives of the links with simulation-only
word-level models (``tb/full/word_primitives.v``). Each link divider and the
transmit divider make their own 150 MHz word clock, all four in one phase.
Each deserializer takes its nibble of the current word from the link source,
and the ring serializers hand their nibbles to the line checker. The PLL model
leaves its 300 MHz edge-clock output low, because nothing else uses it.
Training, word alignment, the gearbox and the FIFO crossing of ``link_phy``
and everything behind them are the real RTL. The beamlet ports are checked at
their GMII bytes ahead of the DDR outputs. The station clock is the simulation
time, so the core and the link words are locked at 512 cycles and 768 words a
block (640 and 960 in 160 MHz mode). Skew, jitter and drift are left to the
board testbench.

Each run starts 200 blocks before the measured second, seats on the first
frames, arms random weights and four selected subbands for the measured
second, and ends after the readout of its bank in the next second. The noise
of a block depends only on its block number modulo a period (104 blocks in
200 MHz mode, 125 in 160 MHz mode), and no run may saturate the ring adder.
The model runs exactly from the first frame to a period and 64 blocks into
the measured second. Later frames are model frames of the same block in the
period, with the timestamps of the frame and of each group moved and the CRC
renewed.
While it writes the files, the runner compares 64 restamped ring frames of
each board, the packets they carry and at least 2,000 restamped filterbank
frames with the model's own, and stops if one differs.

What is compared with the model:

- every ring frame sent, all 751 words;
- every beamlet packet on ports 0 and 1, every byte from the preamble to the
  FCS, from the model's packetizer fed with the blocks of the period;
- the whole correlator bank of the measured second, all 4,608 accumulator
  words with their tags, copied from the cells 2 us after the completing tick;
- through the control port, ``CORR_COMPLETE`` and ``CORR_FLAGS``, the 32
  valid-block counts, all 4,608 subband power words and 768 beamlet power
  words of the bank, and 128 correlator words.

The expected banks come from one short model run whose even seconds hold one
period and whose odd seconds hold a period and the remainder of the second.
The bank of a second of m periods and the remainder is m - 1 times the first
plus the second, which is exact because no accumulator can overflow in a
second. The filterbank frames themselves are stimulus and are not compared.

The testbench counts, for every second:

- filterbank frames accepted by each deframer;
- ring frames sent, and for each the number of ticks and the time from the
  tick before its sync word back to the tick of its block;
- beamlet packets and payload bytes on each port;
- products issued into each bank at the inputs of the twelve cells;
- ticks, each of which adds one block to the subband power, and beamlet
  blocks formed.

``run_full.py --report`` fails unless every run passed all its checks and each
count of the measured second equals its stated value:

.. list-table::
   :header-rows: 1

   * - Count for a second of L blocks
     - Stated value
   * - filterbank frames on each link
     - L (27,648 bits of samples each, 5.4 Gb/s in 200 MHz mode, 4.32 Gb/s in
       160 MHz mode)
   * - ring frames
     - L, of 751 words
   * - packets on each port
     - L / 3 rounded up
   * - payload bytes on each port
     - 384 L + 20 per packet (96 beamlets of each polarization)
   * - products in the bank of the second
     - 4,608 L, all valid, none in the other bank
   * - subband and beamlet power blocks
     - L
   * - hop latency
     - the last tick before the frame of block T is T + 16 (2 + 2k at k = 7)

``tb/full/test_full.py`` shows the judge failing on each count off by one and
a run with seconds of 401 and 2,600 blocks failing on a fault planted in one
expected ring word, one packet byte and one accumulator. It takes about two
minutes and is not part of CI. Results are in ``runs/full-length.md``.
