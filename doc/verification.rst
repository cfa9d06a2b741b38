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

Partial-sum grid
----------------

The grid is checked at three levels:

- The beamformer bench loads exponents into both banks with read-back,
  writes some in a ctrl reset, and checks the exponent stream of every
  slot. The own exponent is checked in every block. The idle one is checked
  only in blocks where the host is not writing the idle bank, because the
  outcome of that race is free.
- The ring path bench drives the exponent stream and checks
  ``sum_exponent`` on every sum and ``out_grid_lost`` on every header. The
  weight swap at (3, 0) takes most slots from grid 3 to grid 0, and
  upstream frames on the board's idle set or on an unknown set cover the
  fallback. The ``7-short`` case runs the closing position after a 41-block
  second, the case in which an exponent latch addressed by block index
  fails.
- The board case ``grid`` runs position 7 with unit weights of 0.1 in
  slots 0 to 95 on grid 3 from second 21 and steering weights on grid 0 in
  slots 32 to 47 from second 23, so the packets follow both switches. It
  also reads both exponent banks and sends refused exponent writes
  (``READ_ONLY``, ``RANGE``, ``BAD_ADDRESS`` and ``ARMED``). Because the
  idle bank written by the second arm has held zeros since configuration,
  that arm sends only its nonzero weights.

No case runs a closing board whose frames fall back to its idle bank through
the control port, and no ring testbench case sets a grid.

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
- every case of the board testbench (``base``, ``end``, ``grid``, ``b_on_time``,
  ``b_late``, ``port_resets``, ``readout``, ``link_resets``, ``stale_entry``,
  ``mid_second_release``) except ``ctrl_reset_in_flight``, a listed miss that
  cannot run yet (``doc/protocol_models.rst``);
- the ``base`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks.

The ring cases ``links_lost`` and ``matrix`` run with the release only.
