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
``SECOND_BLOCKS_ODD``. The ring case ``quick`` also sets ``TAP_DWELL`` to 128,
so that every link receiver trains in about 150 us instead of 913 us. Its
links train only before the first frame, while every word is idle, so a
shorter watch sees the same runs of equal nibbles. Training under traffic
needs the full dwell and is left to the other cases. Nothing else in the
design is reduced: every unit runs at full width and count.

Clock modes
-----------

Every board and ring case runs in 200 MHz mode, and the board cases ``base``,
``end``, ``readout``, ``port_resets`` and ``link_resets`` also run in 160 MHz
mode as ``base_160`` and so on. Their case files (``*_160.json``) set
``"mode": 160``, so the model writes ``RING_CONFIG`` bit 8 as 0 and clears the
clock-mode bit of every filterbank frame and packet header. The ring frame has
no such bit, and its timing and second lengths follow the mode. A 160
MHz second always holds the same number of blocks, so these cases use seconds
of 61 blocks (500 for ``readout_160``) and odd seconds start on their PPS.
Arms keep their distance in blocks from the second they name (65, 64 and 63
blocks), which places them one block later than in 200 MHz mode.

The timing constants of ``tb/top/run_board.py`` were measured in 200 MHz mode.
We kept those that do not depend on the block length and derived the others.

.. list-table::
   :header-rows: 1

   * - Constant
     - 200 MHz mode
     - 160 MHz mode
     - Reason
   * - ``FRAME_PS``, ``TICK_LATENCY_PS``
     - 4.647 us, 190 ns
     - same
     - 697 words at 150 MHz, then a fixed number of core cycles to the tick
   * - ``TX_LEAD_PS``
     - 1.3 us
     - same
     - the transmitter starts a fixed number of core cycles after its tick
   * - ``PPS_LEAD_PS``
     - 5.3 us
     - same
     - puts the measured PPS offset (PPS to the count of frame (S, 0), about
       5.3 + 4.65 us) at the ``PPS_OFFSET`` reset value of 1,000 cycles
   * - ``SETTLE_BLOCKS``
     - 65
     - 81
     - a seat can come up to ``MIN_SPACING`` late and the ticks return by 8
       cycles a block, so 504 / 8 + 2 and 632 / 8 + 2
   * - ``CONFIG_WORD_PS``, ``READ_WORD_PS``, ``COUNT_WORD_PS``
     - 1.05, 2.0, 0.7 us
     - same
     - the correlator has more idle issue cycles a block in 160 MHz mode
       (256 of 640 against 128 of 512), and the other costs are set by the
       control port
   * - ``RETRAIN_PS``
     - 935 us
     - same
     - reset request to a trained link (about 137,000 words of training and
       the reset itself), 183 blocks or 147 in 160 MHz mode. The link is used
       again from the next second, which must start at least 14 blocks later

The figures that confirm these choices, and the results of the 160 MHz cases,
are recorded in ``runs/tb-board.md``.

Ring input trained during a return
----------------------------------

While the ticks of a board return to their phase at ``MIN_SPACING``, its ring
frames in 200 MHz mode are 5 idle words apart, which marks no delay step of the
downstream receiver good (specification, Training). The board case
``train_in_return`` (position 3, 200 MHz mode) resets ``ring_rx`` twice
through ``DOMAIN_RESET`` and lets the upstream board return during each sweep:

- 90 blocks after the first reset, the upstream board sends nothing for four
  ticks and then seats 503 cycles late, so its frames are 504 cycles apart for
  about 63 blocks;
- 116 blocks after the second reset, one upstream frame comes 128 cycles late,
  and the return after it lasts 16 blocks.

The sweep watches tap ``t`` about 1.3 + 1.375 ``t`` blocks after the reset
(1,056 words a tap), so the offsets of 90 and 116 blocks put the returns on
the middle of the eyes, whose unstable zones in this bench lie near taps 50
and 120. The upstream frames keep the content of an undisturbed board, and
only their timing follows the seat and the late frame.
The case checks what the specification requires: the ring input trains, is
Down while it trains, is used again from the first block of the second after
training, and every ring frame matches the model, before and after the rejoin.

A traced copy of the bench showed that both returns split the eye of every
pair, on taps 67 to 110 and 85 to 95, and where the taps were then placed
(``runs/tb-board.md``). The case itself cannot see the margin that is lost.

Netlist smoke test
------------------

``tb/top/run_netlist.py`` simulates the synthesized netlist in Verilator at
ring position 7 with seconds of full length. Its stimulus and expected frames
come from the board bench's ``Bench`` and the case ``netlist_k7.json``, and
``tb_netlist.v`` uses the board bench's link sources and monitors. The links
train from power-on, the board seats on the first frame 70 blocks before
second 20, and weights for slots 0 to 7 are armed for that second. Every ring
frame and every packet on ports 0 and 1 up to the frame of (20, 5) must match
the model, and those of second 20 carry weighted sums of all eight boards. The
three links run in step, without skew or jitter, because the netlist
simulation is slow when their edges fall apart. The same bench runs the RTL in
Icarus with the links stopped and only the control-path requests, and its
control-port frames must equal the first ones of the netlist byte for byte.
Figures are in ``runs/smoke.md``.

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
   * - ``loss_ring``, ``loss_fb``
     - 8 or 10
     - as ``ring_gap_17`` or ``fb_gap_71``, then runs without an idle word

Each case passes when every pair lands within the specification's placement
limit of an eye centre, training takes exactly the specified time (in the
return cases up to the return's length and two retries more), and at least
three frames (in ``idle``, 1,000 idle words) arrive intact after
``link_trained``. The link reset is released about 70 words after the source
starts. ``return_at_start``, ``return_early`` and ``late_frame`` then fall in
the first pass, ``return_middle`` spans the change to the second pass, and
``return_late`` covers the end of the second pass and the final watch. On a
single sweep of 128 steps the first four of these split the eye.

After these checks the loss cases send 1,022 fill words between two idle words
of a gap, one word short of a loss, and ``link_trained`` must stay asserted.
They then send fill words until ``link_trained`` falls, which must happen after
more than 1,023 of them and at most 16 later. The 16 words cover the path from the pins to ``trained``
and the synchronizer. The link must then train again in exactly the specified
time and pass the same checks.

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

The host can also keep a copy of a request and deliver it later, once, with
the outcome the interface document gives (no answer at all, for a copy that
meets a ctrl reset), and send a request made up from its fields, as a stale
copy from an earlier configuration would arrive. It fails the case if any
sync of the run draws a session that an earlier one drew. For a reset that
the host itself cannot time to the cycle, it sends its access at a sweep of
delays in steps of one cycle of the reset domain and requires that the sweep
meets the release from both sides.

Free run and jumps
------------------

The board model keeps its own timestamp for every tick, as the timebase
does. A tick without a counted filterbank frame is a free tick that advances
the timestamp by one block and sets the free-running bit of ``TIME_BLOCK``,
and a first block of another second makes the board jump. Frames, the local
partial delay and the own-sample store follow the board's tick count, so a
board that jumps back sends a block twice and one that jumps forward skips
one. The ring input is judged on the frame the receiver holds at each tick.
The model runs one tick per station block, which holds while a free-running
board stays within a few cycles of its frames (``test_flywheel.py``, one
second at 50 ppm without frames or PPS, 3 cycles at most).

A case can slip a board's timebase a block against the station (the
``slips`` field). The model then gives that board two ticks in one station
block, or none, and the board testbench moves every station event after the
slip by the same block, which a board without frames or PPS cannot tell from
its own timebase slipping. This is how ``jump_back`` and ``jump_forward``
replay the jump counterexamples (``doc/protocol_models.rst``). Links that
return with another second are a ``time`` fault with an offset. The ring
testbench case ``links_lost`` takes its free-running reads from the model.

The model holds the ring input out for ``2 + 2k`` ticks after a jump (``2N + 2``
at position 0), as the timebase does. After a seat it waits only for the first
frame that the board sends, so at position 0 it may judge the ring input 16
ticks earlier than the RTL. No board testbench case runs at position 0, and in
the ring cases the frames that position 0 would judge in those ticks belong to
blocks before the first seat, which no board sent. The unit testbench vectors
keep their old form.

Patched samples
---------------

Noise and tones seldom reach full scale, and never carry a DC offset of a
chosen size, so a case can set chosen samples with its ``patches`` field.
Each patch is a JSON object. The patches are applied in list order to the
quantized noise and tones, before the filterbank frames are packed, so the
RTL receives exactly the samples that the model counts.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Default
   * - ``boards``
     - ``"all"``, a ring position or a list of positions
     - ``"all"``
   * - ``paths``
     - ``"all"`` or a list of local paths, 0 to 11
     - ``"all"``
   * - ``slots``
     - ``"all"`` or a list of slots, 0 to 191
     - ``"all"``
   * - ``seconds``
     - a list of seconds, or null for every second
     - null
   * - ``blocks``
     - ``[first, last]``, block indices within the second, both included,
       or null for every block
     - null
   * - ``i``, ``q``
     - a code from -2048 to 2047 that replaces the component, or null
     - null
   * - ``add_i``, ``add_q``
     - an integer added after any replacement, saturated to -2048 and 2047
     - 0

A patch that names a path, slot or position out of range, or that changes no
sample, is refused when the case is loaded. The ``dc_slot`` field is the value
written to ``DC_SLOT`` with the configuration, 0 to 191 or 255. The default
255 is the power-on value and is not written, so a case without the field
sends the same requests as before.

The board model has no core reset. A testbench that resets the core calls
``Board.reset_statistics()`` from an action at the last tick before the
reset. It clears the overflow and DC-offset counts, the blocks summed and the
weight-set numbers of both banks, sets the slot stored with each bank to 255
and keeps ``DC_SLOT`` and its latched copy. The rest of the reset is emulated
as before, with link losses and disturbed seconds, so we compare only the
banks of seconds that start after the board seats again, and reads of a
cleared bank before its restart.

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
- The board case ``grid_hold`` runs the same sets with position 0 left out of
  the arm for second 23, so the closing board requantizes the frames of set 1
  with its idle exponents. It checks the grid hold through the control port:
  ``HELD`` and ``ARM_STATUS`` bit 2 after the swap, after a
  ``WEIGHT_SET_NUMBER`` write of the same value and while the fallback runs,
  ``ARMED`` before ``HELD`` while a weight arm is pending, ``HELD`` for an
  exponent write in the block of a new number, and the hold clear two blocks
  later while frames latched before the number still use the idle bank. The
  packets are compared with the model, so the blocks before the new number
  keep their scale and those after it go out as zeros with flag bit 3. The
  host's writes after the swap are made by the model too (``model_write``),
  which gives the expected status. The refusal in the block of the number
  depends on the host's timing. Its response reaches the host about 0.3 us
  after the next tick, so the write was judged less than one response latency
  before that tick, and the margin was not measured.

No ring testbench case sets a grid.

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
   * - ``ctrl_limits``
     - 3
     - a frame of 1,519 bytes with the FCS and a wrong nonzero UDP checksum,
       both dropped

The bench leaves the flash pins undriven, so the flash controller polls a
flash that never reports idle, and every flash register access through the
control port meets a busy flash. The flash commands themselves are covered by
the flash controller testbench in ``tb/unit``.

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
- the unit testbenches, with the link training bench as a step of its own
  (``make link-test``);
- the board testbench cases ``base``, ``end``, ``grid``, ``b_on_time``, ``b_late``,
  ``port_resets``, ``readout``, ``link_resets``, ``stale_entry``,
  ``mid_second_release``, ``ctrl_frames``, ``ctrl_arms``, ``train_in_return``,
  ``jump_forward``, ``ctrl_reset_in_flight``, ``session_reboot`` and, in
  160 MHz mode, ``end_160``, the shortest case that carries ring frames and
  beamlet packets. The other 160 MHz cases, ``jump_back`` and
  ``ctrl_limits`` run with ``make top-test``;
- the ``quick`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``), which
  carries filterbank and ring traffic at position 7 and checks its ring frames
  and beamlet packets against the model (``runs/smoke.md``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks.

``make release`` runs the ring cases ``base``, ``quick``, ``ring_loss``,
``mode160`` and ``links_lost`` as well. The ``matrix`` case is run by hand.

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

Coverage
--------

``make coverage`` measures line coverage of the RTL in Verilator, outside CI.
It runs the unit testbenches, the board cases of ``COVERAGE_TOP_CASES`` in the ``Makefile`` and the ring cases
``ring_loss``, ``base``, ``mode160`` and ``quick``, and ``flow/coverage.py``
reports two tables: every testbench together, and the board and ring
testbenches alone. The 90% target applies to the second, which decides the
result.
