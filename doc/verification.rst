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
   * - ``tb/unit`` (``test_link_phy.py``)
     - ``link_phy`` with 10 or 8 pairs, driven at bit level through the
       DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF models
     - not the model: the tap of every pair against the centre of an eye of
       known position, the training time, and every word after
       ``link_trained``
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

Link training bench
-------------------

The link training bench builds an eye with sharp edges. The forwarded clock
changes at each bit boundary (1,667 ps), and each data pair changes a fixed
phase later, plus 500 ps more on a random half of its transitions. A sample
inside those 500 ps reads old or new data with equal chance, so the eye is
1,167 ps wide and its centre lies at a delay known to the picosecond. Pairs
lag pair 0 by 0, 25 or 50 ps. Phases are chosen so that no DELAYF step lands
within 3 ps of an eye edge. Frames carry a sync word, a frame number and
words derived from both, so the bench can check every word after
``link_trained``.

.. list-table::
   :header-rows: 1

   * - Case
     - Pairs
     - Traffic
   * - ``idle``
     - 10
     - idle only
   * - ``fb_gap_71``, ``fb_gap_263``
     - 10
     - 697-word frames, 71 or 263 idle words apart
   * - ``ring_gap_17``, ``ring_gap_15``, ``ring_gap_209``
     - 8
     - 751-word frames, 17, 15 or 209 idle words apart
   * - ``return_at_start``, ``return_early``, ``return_middle``,
       ``return_late``
     - 8
     - 63 frames 5 idle words apart, starting 0, 26, 58 or 130 blocks after
       the source starts, then 17-word gaps
   * - ``late_frame``
     - 8
     - 16 frames 5 idle words apart after 45 blocks, then 17-word gaps

Each case passes when every pair lands within the specification's placement
limit of an eye centre, training takes exactly the specified time (in the
return cases up to the return's length and two retries more), and at least
three frames (in ``idle``, 1,000 idle words) arrive intact after
``link_trained``. The link reset is released about 70 words after the source
starts. ``return_at_start``, ``return_early`` and ``late_frame`` then fall in
the first pass, ``return_middle`` spans the change to the second pass, and
``return_late`` covers the end of the second pass and the final watch. On a
single sweep of 128 steps the first four of these split the eye.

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

Control port cases
------------------

Three board cases send what a network can deliver to the control port. The
host model sends frames built byte by byte in ``run_board.py``, from the
preamble on, and fills in its own sequence number, a session (its own, a
wrong one, its previous one or none), the IPv4 and UDP checksums and the FCS,
each of which can be made wrong. It can also assert RX_ER on one byte. A frame
that must be dropped writes ``SCRATCH``, and the host checks that no frame at
all comes back within 10 us and reads ``SCRATCH`` afterwards. The expected
outcome of every request is the one in ``interface.rst``.

.. list-table::
   :header-rows: 1

   * - Case
     - Position
     - Requests
   * - ``ctrl_frames``
     - 3
     - bad FCS, RX_ER, runt and 2,100-byte frames, preamble faults, other
       EtherTypes and MACs, ARP for the board and for others, IPv4 header
       faults, fragments and options, UDP length and port faults, a correct
       UDP checksum, ``BAD_REQUEST`` causes, wrong, stale and missing
       sessions, addresses without a register, writes to R registers, reads
       of W registers, multi-word reads and writes that stop at a refused
       word, weights around I^2 + Q^2 = 2^30, flash registers while the
       flash is busy, a change of the board's MAC, IPv4 address and control
       port, and the destination registers
   * - ``ctrl_arms``
     - 7
     - requests before any sync, arms before the seat, a new board and
       destination identity before the configuration with every beamlet
       packet checked against it, second arms of either kind, writes to an
       armed bank, late arms after a swap, ``DISARM``
   * - ``ctrl_misses``
     - 3
     - a frame of 1,519 bytes with the FCS and a wrong nonzero UDP checksum,
       a listed miss (strict xfail in ``tb/top/test_board.py``), because the
       board executes both

The bench leaves the flash pins undriven, so the flash controller polls a
flash that never reports idle, and every flash register access through the
control port meets a busy flash. The flash commands themselves are covered by
the flash controller testbench in ``tb/unit``.

Cases in CI
-----------

``make test`` runs ``flow/run_suite.py``, which runs these side by side, each
with its own log in ``build/suite``:

- the model's unit tests, the pin, timing-check and planted-fault tests, and
  the lint of the whole RTL;
- the unit testbenches, with the link training bench as a step of its own
  (``make link-test``);
- every case of the board testbench (``base``, ``end``, ``b_on_time``,
  ``b_late``, ``port_resets``, ``readout``, ``link_resets``, ``stale_entry``,
  ``mid_second_release``, ``ctrl_frames``, ``ctrl_arms``) except the listed
  misses ``ctrl_reset_in_flight``, which cannot run yet
  (``doc/protocol_models.rst``), and ``ctrl_misses``;
- the ``base`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks.

The ring cases ``links_lost`` and ``matrix`` run with the release only.
