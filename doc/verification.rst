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
   * - ``tb/unit`` (``test_regbus.py``)
     - ``regbus`` with ``core_regs`` and ``arm_control``, behind the reset
       synchronizers and reset copies of the top level
     - not the model: the eth copies of the address registers against the
       registers after each ctrl reset, and each core write's status against
       the value read back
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
       together form the 96 x 96 matrix of four subbands, with the overflow
       and DC-offset counts of the same seconds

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
``end``, ``readout``, ``port_resets``, ``link_resets`` and ``path_stats`` also
run in 160 MHz mode as ``base_160`` and so on. Their case files (``*_160.json``) set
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
frames in 200 MHz mode are 2 to 7 idle words apart, which marks no delay step
of the downstream receiver good (specification, Training). The board case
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

Ring margin
-----------

The board bench logs every tick decision, tick and ring frame report of the
board (``ring_timing.txt``), so ``run_board.py`` can count for every upstream
frame the core cycles from its report to the decision of the tick that
judges it. A frame is used when that slack is zero or more. The cases
``ring_skew`` and ``ring_skew_160`` (position 3) send the upstream frames a
fixed time after the bench's estimate of the upstream tick, with the station
clock 80 ppm and the ring link 20 ppm off, so the frames meet every phase of
the crossings:

- from the seat on, 20 ns (two core cycles) inside the lateness up to which
  every frame reached its tick decision when the lateness was ramped by 4 ns
  a block;
- for ten upstream ticks from (22, 10), 20 ns beyond the lateness from which
  no frame reached it.

Every frame of the first setting must have a slack of zero or more and, except
while the input waits for its second boundary, be used. Every frame of the
second must miss its tick. The model is given those ten frames as lost, so the
ring frames, the ``INPUT_STATE`` reads and the banks of seconds 21 and 22 show
the ring input Excluded, Candidate from tick (22, 22) and Used again from
tick (23, 8). The edges are in ``RING_EDGE_PS`` and their measurement in
``runs/tb-top-skew.md``.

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
   * - ``split_eye``
     - 8
     - 7 frames 5 idle words apart after 22 frames, and again 81 frames
       later, otherwise 17-word gaps

Each case passes when every pair lands within the specification's placement
limit of an eye centre, training takes exactly the specified time (in the
return cases up to the return's length and two retries more), and at least
three frames (in ``idle``, 1,000 idle words) arrive intact after
``link_trained``. The link reset is released about 70 words after the source
starts. ``return_at_start``, ``return_early`` and ``late_frame`` then fall in
the first pass, ``return_middle`` spans the change to the second pass, and
``return_late`` covers the end of the second pass and the final watch. On a
single sweep of 128 steps the first four of these split the eye.

In ``split_eye`` the two stretches of short gaps lie one sweep pass apart,
so both passes see taps 32 to 40 bad, and the eye of every pair splits into
taps 20 or 22 to 30 and 42 to 64 or 66. The bench records the steps that each
pass saw good and judges the placement against them: every pair must show two
bounded runs of at least 8 taps with the wider one later, its tap must be the
middle of the wider run (53 or 54) and lie inside the eye, and the link must
train in the specified time and pass the stream check. A receiver that keeps
the first bounded run places every pair at tap 25 or 26 and fails.

After these checks the loss cases send 1,022 fill words between two idle words
of a gap, one word short of a loss, and ``link_trained`` must stay asserted.
They then send fill words until ``link_trained`` falls, which must happen after
more than 1,023 of them and at most 16 later. The 16 words cover the path from the pins to ``trained``
and the synchronizer. The link must then train again in exactly the specified
time and pass the same checks.

Register bus bench
------------------

``tb/unit/tb_regbus.v`` runs ``regbus`` with ``core_regs`` and ``arm_control``
at 25, 100 and 125 MHz, with the eth and core domains reset through
``DOMAIN_RESET`` as at the top level, and drives the ctrl reset itself. The
core reset request can also be raised by the bench at any time, as a loss of
PLL lock would. Each case sweeps a reset across the cycles it is meant to hit
and checks that the sweep reached them.

.. list-table::
   :header-rows: 1

   * - Case
     - Sweep
     - Passes when
   * - ``eth_copies``
     - New values are written to the nine address registers while eth is in
       reset, and a write that clears bit 5 and sets bit 7 releases it. The
       ctrl reset starts 0 to 63 cycles after that write.
     - After every reset each eth copy equals its register, and each of the
       nine words met a reset in the cycle it was fetched for the handshake.
   * - ``core_entry``
     - A ``WEIGHT_SET_NUMBER`` write, with the core reset request raised
       -100 to +299 ns from it in 1 ns steps
     - Every write answers ``OK`` and reads back new, or ``IN_RESET`` and reads
       back old. Both outcomes occur, and a write strobe met the reset on its
       core edge.
   * - ``core_release``
     - The same write, with the request dropped -200 to +199 ns from it
     - As ``core_entry``, and a write was judged in the first ctrl cycle in
       which the core was seen out of reset.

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

Path statistics cases
---------------------

The board cases ``path_stats`` and ``path_stats_160`` run position 3 from
``board_k3_stats.json`` and ``board_k3_stats_160.json``. Their patches set
full-scale codes (-2048, -2047 and +2047 in I or in Q, and both parts at full
scale) and codes of +/-2,046 in chosen paths and slots of both links in every
block, chosen codes and offsets in slots 64 and 130, and every slot of path 10
to -2048 in block 3. The noise and tones stay far below 2,046, so the overflow
counts, the blocks summed and the DC sums of the paths with chosen codes
follow from the patches alone. The case generator compares the model's words
with these figures before the simulation, and the board is then compared with
the model.

.. list-table::
   :header-rows: 1

   * - Second
     - Slot summed
     - Events
   * - 19
     - 64, from the configuration
     - both links valid throughout
   * - 20
     - 64
     - 255 written 0.6 us after the tick of (20, 0). Link A reset through
       ``DOMAIN_RESET`` in block 20 (14 in 160 MHz mode)
   * - 21
     - none
     - link A retraining
   * - 22
     - 130
     - 130 written so that its response arrives about 0.4 us before the tick
       of (22, 0), then 192, 254 and 256 refused with ``RANGE``. The ring
       frame of (22, 20) is lost, so the frames carry the upstream weight set
       5 before it and the board's own set 6 after it
   * - 23
     - 130
     - link A used again from 24 (23 in 160 MHz mode)
   * - 24
     - 130
     - core reset from block 12 for 5 blocks, with ``DC_SLOT`` and
       ``PATH_STATS`` requests in it
   * - 25
     - 130
     - the first whole second after the reset

Every ``PATH_STATS`` word and the words ``STATS_DC_SLOT``, ``BLOCKS_SUMMED_A``,
``BLOCKS_SUMMED_B`` and ``BEAMLET_POWER_SETS`` of seconds 19, 20, 21, 22 and
25 are read between completion and reuse, with ``CORR_COMPLETE`` and
``CORR_FLAGS`` before and after. A path takes a request of its own, because a
read of four words stops at word 3. The core reset clears the bank of 23
before it completes, so that bank is read after the release, where it must
show slot 255, no blocks and no frame summed. The bank of 24 is read during
25 as it stands, where it must show the kept slot 130. ``DC_SLOT`` is read
back after every write and after the reset. Reads of word 3 of a path, of
words 34 and 3F hex of a bank and of ``4A080`` give ``BAD_ADDRESS``, writes to
the read-only words give ``READ_ONLY``, and writes to the unused words
``BAD_ADDRESS``.

The cases do not reach a ``DC_SLOT`` write in the core cycle of the tick,
which the unit testbench of ``path_stats`` covers, nor the 30-bit sums near
their limit, which need the longest second. They run at position 3 only.

Partial-sum scale
-----------------

The scale codes are checked at five levels:

- The requantizer bench (``tb/unit/test_requant.py``) drives 59,065 pairs of
  sums through ``requant`` against a reference written from the formula of
  the specification: its example table, every shift of 0 to 15 with every
  exponent and eight mantissas, corner sums, 20,000 random sums and U = 128
  with e <= 3 against the release 1.1 grid output. The code bench
  (``test_grid_codes.py``) checks the verdict order, a write in the cycle of
  the hold's rise, both banks and both polarizations, the requantizer's read
  port 3 edges after its address and a host read that waits while the port
  is busy. The hold bench (``test_arm_control.py``) checks the release at the
  17th tick and its cancellation cycle by cycle.
- The ring path bench checks ``out_code_bank`` on every header, with
  upstream frames on the board's idle set or on an unknown set.
- The board cases ``fine`` and ``fine_160`` load abs(w) = 0.01 on code
  (7, 165), a one-path slot on (4, 130), a slot with different X and Y codes,
  and slots written mantissa first and exponent first. They read every code
  range before and after the swap and send every refusal (``RANGE`` for
  e = 16 and U = 127, 256 and 0, ``READ_ONLY``, ``BAD_ADDRESS``, ``ARMED``,
  ``HELD``), and ``GRID_EXPONENT`` = 4 is accepted. ``fine_power`` reads both
  beamlet power banks across a change of code and converts them with the
  codes of the set that ``BEAMLET_POWER_SETS`` names.
- ``fine_hold`` writes a new number after a swap and codes 1, 16 and 17
  blocks after it (``HELD``, ``HELD``, ``OK``), once with the closing board
  armed and once unarmed, and shows that a new number on a clear hold holds
  the codes too. ``fine_decision`` sends 20 rounds of code writes a core
  cycle apart across the hold release and the first idle decision of an
  unarmed closing board. A first run takes the board's answers, and a second
  checks every answer and every packet against the model with each accepted
  write placed before the tick that follows it, so an ``OK`` must show on
  every block of the set and a ``HELD`` on none. The case needs at least one
  answer of each kind. It depends on two measured send offsets (-1,400 and
  -1,280 ns from the decision tick), which a change of latency would move.
- The ring case ``fine`` runs random weights on every board with codes per
  polarization from the host rule and a second set from second 25, and reads
  the beamlet power of all eight boards for seconds 24 and 25. The
  full-length run ``fine`` takes mantissas of 232 to 255 on both
  polarizations over a whole second.

The release 1.1 cases ``grid`` and ``grid_hold`` and the ring case ``grid``
keep their weights and grids, with U = 128 throughout, and their packets are
unchanged. Their number writes now go 17 blocks ahead of the codes, or after
the codes where the hold is clear, and the exponent of 4 that ``grid`` sent
as a refusal is now accepted.

The accumulator restart is checked by the unit cases ``epoch_wrap`` and
``jump_last_block`` of the path statistics bench and
``test_correlator_restart`` (16 core resets that bring the tags back, and a
jump at a second's last block), by the timebase bench's ``tick_restart``
group, and by the board cases ``core_resets`` (15 short core resets and one
across a whole second, so second 24 has the tag of second 20) and
``jump_last_block`` (a jump over (21, 59) with the correlator and beamlet
power words of second 21 compared with the model).

The ring base case loads weights only for slots 0 to 23 and 144 to 167 and
leaves the rest zero, which shortens the weight load through the control port
from 2.4 ms to 0.6 ms of simulated time. Every lane still sees every one of its
paths weighted, and the packets still carry all 192 beamlets of each
polarization, the zero ones included.

Control port cases
------------------

Five board cases send what a network can deliver to the control port. The
host model sends frames built byte by byte in ``run_board.py``, from the
preamble on, and fills in its own sequence number, a session (its own, a
wrong one, its previous one or none), the IPv4 and UDP checksums and the FCS,
each of which can be made wrong. It can also assert RX_ER on one byte. A frame
that must be dropped writes ``SCRATCH``, and the host checks that no frame at
all comes back within 10 us and reads ``SCRATCH`` afterwards. The expected
outcome of every request is the one in ``interface.rst``.

The host can also send a burst, frames back to back at line rate, and match
every response and ARP reply to its frame afterwards. The testbench enters
the times of the ctrl reset and of the request FIFO filling up into the host,
so a burst can check that its frames met them.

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
   * - ``ctrl_reset_flood``
     - 3
     - a burst behind a write of ``DOMAIN_RESET`` bit 7: a write of 1,518
       bytes with the FCS under way when the ctrl reset starts, a sync of
       1,519 and one of 1,518 bytes in the reset, and an ARP request of 1,518
       bytes that starts 3 us before the reset ends and ends after it. None is
       answered, and the port answers normally afterwards.
   * - ``ctrl_fifo_full``
     - 3
     - a burst of a 64-word correlator read, which holds the parser for
       about 90 us, and three writes of 1,518 bytes. The second fills the
       request FIFO and is dropped whole, the third starts while its closing
       word waits and is dropped too, and the read and the first write are
       answered.

Configuration flash
-------------------

The board bench connects the SPI flash model (``tb/sim_models/spi_flash.v``)
to the flash pins of ``bf_top``, with its clock taken from the pin net of the
USRMCLK model, as the flash controller bench does. The specification names no
part, so we assume the program and erase times of a 128 Mbit SPI NOR flash
and divide them by ``FLASH_TIME_SCALE``, a parameter of ``tb_board.v`` that
``run_board.py`` sets to 1,000:

.. list-table::
   :header-rows: 1

   * - Operation
     - Part (assumed)
     - Model
   * - Page program
     - 0.7 ms
     - 0.7 us
   * - 64 KiB sector erase
     - 150 ms
     - 150 us

The controller's status polling is left as it is, so an erase takes about 50
polls. Every case gives the bench the bytes that the model holds before the
run, the number of reboot pulses it allows and the number of commands that
the model must refuse. A case fails when the model's error count differs, and
when ``reboot_n`` falls in a case that allows no pulse. In a case that allows
one, ``reboot_n`` must fall 25,000 ctrl cycles after the cycle in which the
controller takes the ``REBOOT`` write and stay low for 25,000 cycles, each
within one cycle (1 ms at 25 MHz). The bench logs every chip-select edge with
the command as the model took it, every program and erase that reached the
array, the controller's register accesses, the ctrl reset and ``reboot_n``,
and ``run_board.py`` checks from that log which sectors and pages were
changed and that no program or erase was sent into ``400000`` to ``7FFFFF``
or ``FF0000`` to ``FFFFFF``.

The host model has no polling loop. It reads ``FLASH_STATUS`` once, 5% and
5 us after the time that the command takes, and expects it idle. The SPI runs
at a quarter of the ctrl clock, 35 ctrl cycles a byte, so a page read takes
364 us.

``ctrl_frames`` keeps its accesses to a busy flash. A sector erase at
``800000``, in the unused range, is started ahead of them, so the accesses
(about 20 us) lie inside the erase. ``FLASH_STATUS`` then reads 2, the refused
bit alone, and the log must show that one erase, at ``800000``. We chose the
erase over a bench control of the model's write-in-progress bit, so that the
busy state is the one a host meets.

``tests/cases/flash_update.json`` holds the first two pages of an earlier
update image at ``000000`` and of the golden image at ``400000``, each 256
erased bytes and a bitstream header as ``ecpmulti`` places them, and a new
update image of 928 bytes. The earlier image is taken to end at ``01A3BF``,
so its sectors 0 and 1 are erased. The rest of the array holds the model's
pattern, in which few bytes are FF. Both cases run at position 3 from
``board_k3_links.json``, with both filterbank links and the ring input
carrying traffic throughout. Every ring frame is compared, the banks of
second 20 and of the first second after the flash steps are read out, and
the final reads follow.

.. list-table::
   :header-rows: 1

   * - Case
     - Requests
   * - ``flash_update``
     - identification, the header page of both images (the golden one from
       ``4000F8``, across the page end), sectors 0 and 1 erased, with a read
       command, a ``REBOOT`` and a page buffer read refused with ``BUSY``
       during the first erase, pages 1 to 3 programmed (page 3 holds 160
       bytes, page 0 is the erased pad), pages 0 to 3 read back, erase and
       program at ``400000``, ``7FFF00`` and ``FFFF00`` refused with
       ``RANGE`` and status 2, the golden header read again, ``REBOOT`` with
       a wrong value refused with ``RANGE``, the right value accepted, and a
       read command after it refused with ``BUSY``. The bench checks the
       reboot pulse, that the response left before ``reboot_n`` fell, and
       that no chip select fell after the reboot was taken.
   * - ``flash_interrupted``
     - both sectors erased and page 1 programmed, then a ctrl reset inside a
       data byte of the program of page 2, near its middle. After the reset
       ``FLASH_ADDRESS`` reads 0, ``FLASH_STATUS`` 0 and the page buffer
       still holds page 2, and pages 1 and 2 read back as written and as
       erased. The second attempt erases sector 0 and a ctrl reset cuts a
       status poll 25 us into the erase. A read command is then refused with
       ``BUSY``, ``FLASH_STATUS`` reads 3 and later 2, and page 1 reads back
       erased. Pages 1 to 3 are programmed again and pages 0 to 3 read back
       equal. The log must show the cut program with its bytes and bits, the
       model's one refusal at it, and the erase ending after the reset.

In both resets of ``flash_interrupted`` the host's sync goes 41.02 us after
the response to the reset write, the earliest gap that ``ctrl_reset_in_flight``
saw taken at the first try, and the case fails unless both syncs are taken at
the first try. The flash accesses follow the sync, which is as early as a
request can reach the controller after a ctrl reset, because every read and
write gets ``BAD_SESSION`` until a sync. The cut is placed by a host wait of
165.7 us from the response to the program command, which was measured, and
the case fails if the reset moves onto a byte boundary. With a wait 0.7 us
shorter the reset fell between two bytes, after the 113th data byte, and the
page read back with those bytes written, as the interface gives it. The flash
controller bench also cuts a program, and accepts either outcome.

Eth resets at the closing board
-------------------------------

The board case ``eth_resets`` (``tb/top/eth_cases.py``) runs position 7 from
``board_k7.json`` with both beamlet ports sending, and resets the eth domain
ten times through ``DOMAIN_RESET`` bit 5 while packets flow. Each reset is set
by a write whose response is lost, because the control port transmits in the
eth domain, and cleared by a write that must be answered without a repeat. A
``SCRATCH`` write follows the clearing write on the line without a gap and is
read back. The clearing response is the first transfer into the eth domain
after the reset. The port holds it until the nine eth copies of the address
registers are current, so it comes about 1.4 us later than an ordinary
response, and the host does not time it further.

The runner places every reset against a timing model of the packets, taken
from the tick that sends a packet's last block:

- a packet claims its buffer slot 0.23 us after the tick of its first block,
  and is published 4.2 us after the tick of its last block;
- on an idle line its frame starts 4.29 us after that tick (measured in the
  case ``end``) and lasts 9.81 us for three blocks, so a one-block packet
  waits behind the packet before it;
- the reset starts 1.42 us after the start of the setting request and lasts
  the setting frame and the hold, at least 1.24 us, because the clearing
  write waits for the port to finish the setting write (both measured in this
  case).

A schedule with a claim, publish or release within 0.4 us of the reset, or a
line edge within 0.15 us of its start, is refused. Every packet that a reset
reaches is optional and is compared with the model if it arrives whole, and a
frame with bad framing is accepted only if it starts in the window from
10.2 us before the reset to 0.4 us after its end. Every other packet is
required.
After the run the runner reads the packet logs and checks that each cut packet
shows as one frame with bad framing in its window, that each dropped packet
never shows, and that the first packet after each reset arrives whole and
equal to the model on both ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Start after the tick of the last block
     - Length
     - What it reaches on each port
   * - ``idle_line``
     - -0.6 us
     - 2.02 us
     - line idle, the packet dropped between its second and third block
   * - ``last_block``
     - 2.0 us
     - 2.02 us
     - the packet dropped while its last block is written
   * - ``at_publish``
     - 3.4 us
     - 1.24 us
     - the same, released about 0.4 us after the packet would have been
       published
   * - ``header``
     - 4.5 us
     - 1.62 us
     - the packet cut after 22 bytes, in its headers, and the next one
       refused its slot
   * - ``one_block``
     - 10.5 us
     - 2.02 us
     - the one-block packet of (20, 60) cut, the next one dropped
   * - ``early_payload``
     - 5.8 us
     - 1.24 us
     - the packet cut at payload byte 45, the next one dropped after its
       claim
   * - ``middle``
     - 9.2 us
     - 2.02 us
     - cut at payload byte 561, the next one dropped
   * - ``line_end``
     - 13.65 us
     - 2.02 us
     - cut 59 bytes before its end, the next one dropped
   * - ``long``
     - 9.0 us
     - 32.72 us
     - cut, and the next three dropped
   * - ``queued``
     - 10.0 us
     - 1.62 us
     - (22, 57) cut while the one-block packet of (22, 60) waits for the
       line, then (23, 0) refused its slot

``PACKET_DROPS`` is read after each reset and must hold every packet not
sent whole on either port since power-on, a packet cut on the line included.
The expected figure is exact for each reset, because
the schedule keeps every edge outside the margins. A looser bound follows from
the timing alone. A reset through ``DOMAIN_RESET`` lasts at least 1.24 us,
longer than the 1.15 us between a publish and the next claim, so while
packets flow it drops at least one packet a port. It drops at most the
packets with a block formed during the reset and one packet a port that waits
for the line.

The packer counts a packet that the writer drops at its publish, each packet
that the reader steps over in reset, and a frame whose last byte had not
reached the line register when the reset started.

The case does not reach the reader states between a publish and the frame
start (``READ_WAIT``, ``READ_LAND``, ``READ_COUNT`` and ``READ_START``, about
four eth cycles), the FCS bytes of a frame, an eth reset from a loss of PLL1
lock, or 160 MHz mode. It depends on the measured offsets above, so a change
of latency in the control port or the packer makes the runner refuse the
schedule or the case fail.

Power-up, held resets and short rings
-------------------------------------

These board cases check rules that need no long traffic, or a ring smaller
than eight. The cases with quiet links (``tb/top/quiet_cases.py``) drive the
board through the control port alone, with the links, the ring input and the
PPS stopped, and end shortly after the host script.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``short_ring``
     - position 1 of a ring of 3 (``RING_CONFIG`` = ``121``): every ring frame
       equal to the model, and groups 2 to 6 all zero, header included, from
       the first frame on
   * - ``power_up_random``
     - twelve power-ups with every flop that has no initial value at a random
       start (Verilator ``+verilator+rand+reset+2``, one seed each): every
       register with a reset value reads it, no domain is held, LEDs 2 and 3
       stay dark before the first request and without a PPS, the ring
       transmitter sends, and a start probe differs from seed to seed
   * - ``eth_hold_ctrl_reset``
     - ``DOMAIN_RESET`` = ``A0``, then a sync and an ARP request every 60 us
       for 360 us: a sync and an ARP request are answered, ``DOMAIN_RESET``
       reads bit 5 clear and the host writes with its new session
   * - ``eth_hold_old_sync``
     - ``DOMAIN_RESET`` = ``20`` and an old sync 1,000 sequence numbers back,
       then writes of 0 with the old session, syncs and ARP requests for
       360 us: the host regains the control port as above
   * - ``eth_hold_arp``
     - ``DOMAIN_RESET`` = ``20``, then a host that sends a sync only once its
       ARP request has been answered, every 60 us for 360 us: the ARP
       request ends the hold and the host regains the control port
   * - ``eth_drops``
     - the closing board of a ring of 2 (``board_k1_ring2.json``, seconds of
       41 and 40 blocks) with six eth resets of 4 us, each 3 to 11 us after
       the requantization of a three-block packet's last block:
       ``PACKET_DROPS`` equals the packets that the model expects and that
       did not arrive whole at the port monitors

The ring monitor checks the zero groups (g >= 1 and g > N - 2) of every frame
in every case, so ``eth_drops`` checks groups 1 to 6 of its ring of two as
well. In ``power_up_random`` the monitors of the three Ethernet ports look
only from 1 us on, because the transmitters can send a byte or two before the
power-on reset reaches them. The runner logs these frame starts and does not
fail them.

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
       select swaps at second 22, ``DC_SLOT`` 40 (64 on board 3, 255 on
       board 6, 191 on board 1 from second 22), DC offsets and full-scale
       codes patched in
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
   * - ``grid``
     - the base case with weights on grids 0 to 3 from second 22 and a
       second weight set from second 24 that moves slot 2 from grid 0 to 3
       and slot 3 from grid 3 to 0
     - seconds 21 to 23
     - release
   * - ``fine``
     - random weights on every board with codes per polarization, a second
       set from second 25
     - seconds 24 and 25, beamlet power of every board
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

With each correlator bank the bench copies the bank of the same second from
``path_stats`` on every board: the twelve path words, the slot summed, the
blocks summed of both links, the weight-set numbers of the beamlet power bank,
the tag and the empty flag. The runner turns the copy into the 40 register
words of ``PATH_STATS``, ``STATS_DC_SLOT``, ``BLOCKS_SUMMED_A``, ``_B`` and
``BEAMLET_POWER_SETS`` and compares them and the tag with the model, one check
a board and second. The copy bypasses the readout of ``path_stats`` and the
register bus. A whole bank through the control port takes 13 requests,
because word 3 of each path has no register, and does not fit the nine blocks
between completion and reuse of a short second, so ``base`` reads only the
four bank words of second 22 through the port of every board. The path words
are not read through the control port by any ring case.

The patches of ``base`` put the DC offset (+37 in I, -21 in Q) on paths 1
and 6 of slot 40 and the full-scale codes in slots 100, 101, 120 and 180,
with codes +2,046 and -2,046 in slot 130. No weight and no select set uses
these slots, so the ring frames, packets and correlator banks that the model
expects are the same as without the patches, and only the subband power and
the counts change.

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
  ``jump_forward``, ``ctrl_reset_in_flight``, ``session_reboot``,
  ``path_stats``, ``fine``, ``flash_interrupted``, ``eth_hold_ctrl_reset``
  and, in 160 MHz mode, ``end_160``, the shortest case that carries ring
  frames and beamlet packets.
  The other cases, ``jump_back``, ``ctrl_limits``, ``ring_skew``,
  ``ring_skew_160``, ``ctrl_reset_flood``, ``ctrl_fifo_full``,
  ``path_stats_160``, ``fine_160``, ``fine_power``, ``fine_hold``,
  ``fine_decision``, ``jump_last_block``, ``core_resets``, ``flash_update``,
  ``short_ring``, ``power_up_random``, ``eth_hold_old_sync``,
  ``eth_hold_arp``, ``eth_drops`` and ``eth_resets``, run
  with ``make top-test`` and in the release;
- the ``quick`` case of the ring testbench;
- the four-state run of the top after reset (``tb/top/run_xprop.py``) and the
  smoke test of the synthesized netlist (``tb/top/run_netlist.py``), which
  carries filterbank and ring traffic at position 7 and checks its ring frames
  and beamlet packets against the model (``runs/smoke.md``);
- whole-design synthesis, place and route with ``--timing-allow-fail``, and
  packing, with the pulse-width and hold checks. The build check runs outside
  the suite's job slots, so it starts as soon as synthesis ends.

``make release`` runs the ring cases ``base``, ``grid``, ``fine``, ``quick``,
``ring_loss``, ``mode160`` and ``links_lost`` as well. The ``matrix`` case is run by hand.

Full-length runs
----------------

``tb/full`` runs one ``bf_top`` with the real second lengths at the closing
position 7 of 8, over one whole second, to show the stated rates. Five runs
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
   * - ``limit``
     - 200 MHz
     - 22
     - 195,313
   * - ``fine``
     - 200 MHz
     - 22
     - 195,313

The ``limit`` run is the ``even`` run with local path 9 of the board held at
-2048 in I and Q in every slot and block (a patch of
``tests/cases/full_200_limit.json``) and ``DC_SLOT`` set to 140 with the
configuration, so that the overflow count and the DC-offset sums of that path
reach the largest values of the widths table in the specification ("Overflow
and DC-offset counts"). The other eleven paths keep their noise. A patch
limited to some seconds or blocks is refused, because it would not follow the
noise period below. The ``fine`` run is the ``even`` run with random
weights loaded on codes of the fine scale, mantissas of 232 to 255 on both
polarizations (``tests/cases/full_200_fine.json``), so every beamlet passes
the requantizer's multiplier with U above 128.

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
  words of the bank, 128 correlator words, the 36 ``PATH_STATS`` words of the
  bank, its ``STATS_DC_SLOT``, ``BLOCKS_SUMMED_A`` and ``_B`` and
  ``BEAMLET_POWER_SETS``.

The expected banks come from one short model run whose even seconds hold one
period and whose odd seconds hold a period and the remainder of the second.
The bank of a second of m periods and the remainder is m - 1 times the first
plus the second, which is exact because no accumulator can overflow in a
second. The overflow counts, DC-offset sums and blocks summed are combined
the same way. The DC slot and the weight-set word are not sums, so the runner
stops unless both seconds of the short run and the exact run give the same
ones. The filterbank frames themselves are stimulus and are not compared.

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
   * - ``BLOCKS_SUMMED_A`` and ``_B``
     - L
   * - ``STATS_DC_SLOT``
     - the case's ``dc_slot`` (255 in ``even``, ``odd`` and ``slow``, whose
       DC-offset sums must then all be zero)
   * - ``BEAMLET_POWER_SETS``
     - the case's weight set as first and last number (``0303``), bit 16 and
       bit 17 clear
   * - overflow count of a held path
     - 192 L (37,500,096 in ``limit``)
   * - DC-offset sums of I and Q of a held path
     - -2,048 L (-400,001,024 in ``limit``)

The path statistics that the judge checks are the words that the host
compared with the board's, so they are the board's own only in a run with
every check passed, which the judge requires first.

``tb/full/test_full.py`` shows the judge failing on each count and path
statistic off its stated value, and the ``even`` and ``limit`` runs with
seconds of 401 and 2,600 blocks failing on a fault planted in one expected
ring word, one packet byte, one accumulator and the overflow count of the held
path (path 0 in ``even``). It takes about two
minutes and is not part of CI. Results are in ``runs/full-length.md``.

Coverage
--------

``make coverage`` measures line coverage of the RTL in Verilator, outside CI.
It runs the unit testbenches, the board cases of ``COVERAGE_TOP_CASES`` in the ``Makefile`` and the ring cases
``ring_loss``, ``base``, ``mode160`` and ``quick``, and ``flow/coverage.py``
reports two tables: every testbench together, and the board and ring
testbenches alone. The 90% target applies to the second, which decides the
result.
