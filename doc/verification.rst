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

The host can also keep a copy of a request and deliver it later, once, with
the outcome the interface document gives (no answer at all, for a copy that
meets a ctrl reset), and send a request made up from its fields, as a stale
copy from an earlier configuration would arrive. It fails the case if any
sync of the run draws a session that an earlier one drew. For a reset that
the host itself cannot time to the cycle, it sends its access at a sweep of
delays in steps of one cycle of the reset domain and requires that the sweep
meets the release from both sides.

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
  ``mid_second_release``, ``ctrl_reset_in_flight``, ``session_reboot``);
- the ``base`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks.

The ring cases ``links_lost`` and ``matrix`` run with the release only.
