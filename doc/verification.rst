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
``SECOND_BLOCKS_ODD``. The ring case ``quick`` also sets ``TAP_DWELL`` to 128,
so that every link receiver trains in about 150 us instead of 913 us. Its
links train only before the first frame, while every word is idle, so a
shorter watch sees the same runs of equal nibbles. Training under traffic
needs the full dwell and is left to the other cases. Nothing else in the
design is reduced: every unit runs at full width and count.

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

A cable fault of the ring testbench either flips pins for a few nanoseconds
in the middle of a frame, or cuts the cable, holding all nine pins of its far
end low. A cut starts and ends 1.5 us after a tick of the receiving board,
in the middle of an upstream frame. A filterbank link is stopped by holding
its clock from the first word of a frame. The model has no receiver and no
Down state, so the bench gives it each such loss as lost frames, from the
first block judged after the loss to two blocks after the expected end of
training (913.6 us after the clock returns). The case asserts that this end
falls between blocks 10 and 30 of a second, so that the rejoin second does
not depend on the estimate. Reads of ``INPUT_STATE`` while an input is Down
expect Down where the model shows Excluded.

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

Ring cases
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Banks compared
     - Runs in
   * - ``quick``
     - seated at (20, 5), no skew between boards, weights swapped at second
       22, one lost B frame on board 5, training dwell of 128 words
     - second 21
     - CI, release, coverage
   * - ``base``
     - 0.5 block of skew between neighbors, B late on boards 3 and 4, two
       lost B frames on board 5, a corrupt frame into board 2, weight and
       select swaps at second 22
     - seconds 21 to 23
     - release, coverage
   * - ``ring_loss``
     - the cable into board 3 cut from (22, 32) to (25, 3), link A of board
       5 stopped from (23, 4) to (24, 4), both retrained under traffic
     - seconds 21, 23, 27 and 30
     - release, coverage
   * - ``mode160``
     - the base case in 160 MHz mode (640 core cycles a block)
     - seconds 21 to 23
     - release, coverage
   * - ``links_lost``
     - free oscillators, every filterbank link stopped for 14 blocks
     - seconds 26 and 28
     - release
   * - ``matrix``
     - the whole bank of second 22 through every control port
     - second 22
     - by hand

Every case checks every ring frame sent by every board word for word,
contributor and partial masks and flags included, every beamlet packet of
board 7, every control response and its register reads. The bank copies are
compared with the model word for word, and where every product of a second
was valid the model's 96 x 96 matrix is also compared with the sums of the
samples.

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
- the ``quick`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks.

``make release`` runs the ring cases ``base``, ``quick``, ``ring_loss``,
``mode160`` and ``links_lost`` as well. The ``matrix`` case is run by hand.

Coverage
--------

``make coverage`` measures line coverage of the RTL in Verilator, outside CI.
It runs the unit testbenches, the nine board cases and the ring cases
``ring_loss``, ``base``, ``mode160`` and ``quick``, and ``flow/coverage.py``
reports two tables: every testbench together, and the board and ring
testbenches alone. The 90% target applies to the second, which decides the
result.
