Design review
=============

The plan was reviewed before any design work by readers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. A second reading of the plan added cases 11 to 15. Row 16 records a
change to the bank plan and rows 17 to 20 the findings of its own review. Row
21 is a fault found by the top-level testbench, and rows 22 to 25 come from the
review of its fix. Row 26 and rows 27 to 32 come from the flash controller
testbench and from adding a ctrl reset, row 33 was found by the jump replays and
row 34 by the control port cases. Rows 35 to 39 are the findings of the
review of the partial-sum grid, row 40 was found by the loss cases of the
link training bench, and row 41 by recomputing the ring margin from the RTL.
Row 42 was found in a reading of release 1.0, rows 43 and 44 come from the
review of its fix, and rows 45 and 46 were found while that fix was built.
Every architecture change since then gets the same review, and its serious
findings are added here. Rows 47 to 52 and F1 to F4 come from the review of
release 1.2 and from building it. Rows 47 to 50 are the faults found in the
review of the fine-scale note, row 51 was found by a model test written from
the specification, and row 52 by the board case ``jump_last_block``. Release
1.3 changes no part of the architecture. Rows 53 to 56 come from closing the
eth clock on every seed (``runs/eth-timing.md``), and row 57 was found by the
board case ``eth_resets``, written from the specification for that fix. Rows
58 to 61 were found by simulating the top at its ports against the
specification and the interface document, and rows 62 and 63 come from the
review of their fixes in release 1.4, which changed how a held eth reset ends
and what ``PACKET_DROPS`` counts.

The "Covered by" column names the test or run that covers each row today
and its record in ``runs/``. Release 1.4 is commit 756b779. Release run I
ran ``make release`` in a clean clone of it. It ran 46 board cases in both
clock modes, the 40 of release 1.3 and ``short_ring``, ``power_up_random``,
``eth_hold_ctrl_reset``, ``eth_hold_old_sync``, ``eth_hold_arp`` and
``eth_drops``. It also ran the ring cases ``base``, ``grid``, ``fine``,
``mode160``, ``ring_loss``, ``links_lost`` and ``quick``, the full-length
seconds ``even``, ``odd``, ``slow``, ``limit`` and ``fine``, the coverage runs
with the unit testbench cases and the link training bench, the protocol
models, a flash image of each grade with the golden image (``IMAGE_KIND`` 2)
routed on seed 2 of that grade, the four-state and netlist runs, and place
and route of four seeds on each grade with their checks. Every step passed.
Run I is recorded in ``runs/release.md``, and its counts below are taken from
its step logs. A clean-clone CI run of 3418b5a, which adds only comments to
756b779, passed every step (``runs/ci.md``), but its per-case counts were not
carried into this table. The CI counts below come from the clean-clone CI run
of fef8290, release 1.3 (``runs/ci.md``), which runs the model's tests, the pin and flow
tests, the planted faults, every unit testbench case with the link training
bench, 20 board cases, the ring case ``quick`` and the whole design on grade
8, seed 2. Every reference to a CI run below names that commit.

The board cases of run I carry more checks than those of run H because the
ring monitor now checks the zero groups of every ring frame, one check a
frame. In ``base``, for example, 245 ring frames raise the count from 1,134
to 1,379, and in ``b_late`` 116 frames raise it from 520 to 636.
The pins log that the board bench now writes is checked by
``power_up_random``. A record of an earlier commit is cited only where
neither run repeats it, and the row then names the commit whose RTL it ran
on. A row without a covering test says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Tick T at the end of link A's frame let up to 37 slots of link B be
       read before B's CRC was known, with B 0.1 to 1 us late. A corrupt B
       frame then entered the sums, correlations and subband power
       unflagged.
     - high
     - Tick T waits for both frames T to pass their CRC, or 128 cycles after
       the first. A frame not complete by the tick is flagged for block T.
     - Model ``test_timebase.py`` (B late by 0, 50 ns, a third of a block,
       corrupt B), in the model tests of the CI run of fef8290 (``runs/ci.md``). Board
       cases ``base`` (B 50 ns late, corrupt B frame), ``b_on_time`` and
       ``b_late`` (0.3 block, B never used), 1,379, 645 and 636 checks in run I, and
       1,134, 529 and 520 in the CI run of fef8290.
   * - 2
     - With every filterbank link down, boards ticking on ring frames timed
       themselves in a loop, drifting 1,500 blocks a second with nothing to
       re-seat them.
     - high
     - Core-clock timebase per board, seated by filterbank timestamps,
       flywheel with a PPS-measured block length, never ticked by ring
       frames. Jumps only at a second boundary, that second disturbed.
     - Model ``test_timebase.py`` and ``test_flywheel.py`` free-run cases, in
       the model tests of the CI run of fef8290 (``runs/ci.md``). ``tb/unit`` timebase
       case ``free_run``, in the CI run of fef8290 and the coverage runs of run I.
       Ring case ``links_lost`` in run I, release
       only: the ring kept running on free oscillators and every board
       rejoined at second 28 with banks equal to the model, with the
       free-running reads taken from the model, 13,142 checks
       in run I (the case in ``runs/tb-ring.md``).
   * - 3
     - A 10 us core reset across block (S, 0) left second S - 2 in the bank
       and doubled the correlations and powers of S with normal counts.
     - high
     - Every accumulator word carries a tag. A product for another tag
       writes instead of adding, and a second touched by a reset is flagged.
       The tag was widened by row 14.
     - Model ``test_correlator.py`` tag cases, in the model tests of the CI run of fef8290
       (``runs/ci.md``). ``tb/unit`` correlator groups ``reset_start`` and
       ``reset_mid_stream``, in the CI run of fef8290 and the coverage runs of run I.
       Board case ``port_resets`` (core reset across
       (S, 0), bank of the next second read back bit for bit), 2,009 checks in
       run I and 1,608 in the CI run of fef8290, and ``port_resets_160``
       with 2,027 in run I.
   * - 4
     - A late or racing arm either never fired, blocking later loads, or
       fired late and mixed weight sets under a full contributor mask.
     - high
     - Arms must reach the core 64 blocks before the second or are refused.
       Banks are latched at each tick. Set numbers travel in ring and group
       headers and a mismatch is left out of the mask.
     - Arm at 65, 64 and 63 blocks before and in the tick cycle: model
       ``test_ring.py`` (``test_weight_arm_and_swap``) in the model tests of
       the CI run of fef8290 (``runs/ci.md``), ``tb/unit`` timebase case ``arms`` in the
       CI run of fef8290 and the coverage runs of run I, and
       board case ``base``, 1,379 checks in run I and 1,134 in the CI run of
       fef8290. Late and racing arms: board case ``ctrl_arms``, 1,297 checks
       in run I and 1,137 in the CI run of fef8290.
   * - 5
     - With the golden image at 0, every power cycle booted the golden image
       and a bad update had no fallback.
     - high
     - Update image at 0, golden image at ``400000``, jump in the last
       sector. Writes to the golden range and the last sector are refused.
     - ``tb/unit`` flash cases ``ranges`` (every boundary of the refused
       ranges, flash memory unchanged) and ``access``, in the CI run of fef8290
       (``runs/ci.md``) and the coverage runs of run I.
       ``flow/check_flash_image.py`` with ``flow/tests/test_flash_image.py``,
       in the pin and flow tests of the CI run of fef8290. The flash image of each grade in run I
       passed its check, with the update image at 000000, the golden image
       at 400000 and the jump at FFFF00. Boot and fallback have not
       been tried on a board.
   * - 6
     - A one-word group header could not hold the group's timestamp, so
       groups wrapped from position 7 to 0 landed in the wrong bank near a
       second boundary.
     - medium
     - Two header words a group. The frame is 751 of 768 words.
     - Model ``test_ring.py`` (wrapped group timestamps), in the model tests of
       the CI run of fef8290 (``runs/ci.md``). ``tb/unit`` ring path with short seconds,
       in the CI run of fef8290 and the coverage runs of run I.
       Ring case ``base``, release only (groups wrapped from position 7 to 0
       across the boundaries of seconds 21 to 24, banks of all eight boards
       equal to the model), 9,105 checks in run I.
   * - 7
     - Groups used as soon as their frame arrived had 16 cycles of margin, so
       0.5 block of skew between boards made every upstream group invalid.
     - high
     - Groups are used in the slot of the frame's sums, from the complete,
       checked frame. Own samples are kept 32 blocks for the deepest use of
       30.
     - Model ``test_ring.py``, in the model tests of the CI run of fef8290
       (``runs/ci.md``). Ring cases ``base`` (0.5 block of skew between
       neighbouring boards) and ``ring_loss`` (board 5 0.5 block behind board
       6), release only, 9,105 and 15,512 checks in run I.
   * - 8
     - Ring TX needs nine true LVDS outputs and bank 2 has eight A/B pairs in
       CABGA554.
     - high
     - Ring TX on nine A/B pairs of bank 3. Row 16 later moved ring RX into
       bank 3 as well.
     - ``flow/check_pins.py`` on ``constraints/board.lpf``
       (``flow/tests/test_pins.py``, in the pin and flow tests of the CI run of fef8290,
       ``runs/ci.md``), and the whole design placed, routed and packed with the
       full LPF on both grades in run I.
   * - 9
     - The partial-sum range was derived only in 200 MHz mode and for
       abs(w) <= 1, while Q1.15 allows 1.414. In 160 MHz mode the tone leaves
       2.9 dB, and weights above 1.39 saturate it.
     - medium
     - The loader refuses I^2 + Q^2 > 2^30. Range derived in both modes.
     - ``runs/model-tone-noise.md`` (model of cc7a21f), which neither run
       repeats. Board case ``ctrl_frames``, group ``weights`` (I^2 + Q^2 =
       2^30 accepted, the words just above it refused with ``RANGE`` and not
       written), 1,846 checks in run I and 1,613 in the CI run of fef8290
       of fef8290 (``runs/ci.md``).
   * - 10
     - A third above the clock cannot apply to 600 Mb/s capture. On grade 7
       the edge-clock pulse widths (1,524 ps IDDRX2F, 1,425 ps ODDRX2F) leave
       9% at 300 MHz and nextpnr does not report them.
     - medium
     - The margin applies to fabric paths. A script checks every edge clock
       and block RAM clock against its grade's pulse-width limit.
     - ``flow/check_pulse_width.py``, seen to fail on a 400 MHz edge clock
       (``flow/tests/test_timing_checks.py``, in the pin and flow tests of the
       CI run of fef8290, ``runs/ci.md``). It passed 383 checks on all eight seeds of run
       I and on the grade-8 seed-2 build of the CI run of fef8290.
   * - 11
     - A board that lost both filterbank links ticked on the PPS alone,
       at least 977 core cycles before boards ticking on CRC, leaving 523
       cycles of ring margin. A 50 ppm oscillator drifts 5,000 cycles a
       second, so upstream frames were lost within 0.1 s although the board
       must forward them flagged.
     - high
     - Free run follows the predicted frame time with a block length measured
       between PPS edges and a PPS offset measured per second parity, and
       ticks 128 cycles after the prediction.
     - Model ``test_timebase.py`` (both links lost for 1 s at 50 ppm, compared
       with the PPS-only rule), in the model tests of the CI run of fef8290
       (``runs/ci.md``). ``tb/unit`` timebase case ``free_run``, tick for tick
       against the model, in the CI run of fef8290 and the coverage runs of run I.
   * - 12
     - One bad frame on link B put tick T 128 cycles late, so tick T + 1 came
       384 cycles later. The lanes, the cells and the 501-cycle ring frame all
       need more, so one bit error corrupted unflagged sums and correlations.
     - high
     - Ticks are at least ``MIN_SPACING`` (504, 632) cycles apart. A delayed
       tick returns by 8 cycles a block.
     - Model ``test_timebase.py`` corrupt-B case, in the model tests of the CI run of
       fef8290 (``runs/ci.md``). ``tb/unit`` timebase case ``links``, in the CI run of fef8290
       and the coverage runs of run I.
   * - 13
     - A filterbank board restarted five seconds ahead presented valid frames
       that the plan would have used to jump the timebase, losing link A and
       the upstream sums, and the board could alternate between the two.
     - high
     - A jump needs a block-0 frame and no link agreeing with the timebase.
       A single disagreeing link is treated as lost. Link A wins when both
       disagree with each other.
     - Model ``test_timebase.py`` restart cases, in the model tests of the CI run of
       fef8290 (``runs/ci.md``). ``tb/unit`` timebase case ``jump_reset``, in the
       CI run of fef8290 and the coverage runs of run I.
   * - 14
     - The 2-bit second tag aliased after a two-second jump (100, 103, 104
       added to 100) or a core reset from second 101 into 103, and second 104
       was not flagged.
     - high
     - Tag of 6 bits, a 4-bit epoch and the second modulo 4. The epoch
       increments at each jump and core reset and survives the core reset.
       Aliasing now needs 16 such events without a write to the bank, which
       stays listed.
     - Model ``test_timebase.py`` epoch cases and ``test_correlator.py`` tag
       cases, in the model tests of the CI run of fef8290 (``runs/ci.md``). ``tb/unit``
       correlator group ``epoch_change`` (a tag of a new epoch writes instead
       of adding), in the CI run of fef8290 and the coverage runs of run I.
       Board case ``port_resets`` (core reset, epoch
       read back, bank of the next second bit for bit), 2,009 checks in run I
       and 1,608 in the CI run of fef8290. The 16-event alias is not
       tested.
   * - 15
     - A crossing check against the destination period alone passes a Gray
       pointer whose bits arrive out of order. From eth_rx to ctrl a 20 ns
       spread between bits reads pointer 2 between 3 and 4, so stale request
       data are read.
     - high
     - For every Gray pointer the routed delay spread between its bits, with
       clock skew, must stay below one source clock period, in addition to
       the total delay below the destination period.
     - Rule in ``clocks.rst``. ``flow/check_crossings.py``, seen to fail on a
       planted spread (``flow/tests/test_timing_checks.py``, in the pin and
       flow tests of the CI run of fef8290, ``runs/ci.md``). It passed on all eight seeds
       of run I, with 59 synchronizers of 127 bits and 12 data crossings of
       502 paths.
   * - 16
     - Each side has two CLKDIVF. CLKDIV0 takes only edge clock 0 of either
       bank on the side and CLKDIV1 only edge clock 1, and nextpnr gives the
       first edge clock of every bank index 0. One link per bank (A in 6, B in
       7, ring RX in 2, TX in 3) therefore failed in nextpnr: "failed to route
       bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI".
     - high
     - Both filterbank links in bank 6 (clocks on PCLKT6_1 and PCLKT6_0), ring
       RX and TX both in bank 3 (RX clock on PCLKT3_0). The second link of a
       bank gets edge clock 1 and CLKDIV1. The left and right sides of the
       requirements are kept.
     - Whole design placed and routed on all four seeds of both grades in run
       I, and packed on all eight. The
       ports-only test top described in ``pins.rst`` has no record in
       ``runs/``.
   * - 17
     - Which link of a bank gets edge clock 0 follows netlist order, so a
       script keyed to names such as ``ring_rx_eclk$eclk3_0`` breaks when
       the netlist changes.
     - low
     - No document names an edge clock index. Scripts find edge clocks from
       the driving cell or nextpnr's "Promoted" lines.
     - ``flow/tests/test_edge_clock_order.py`` routes both filterbank links of
       bank 6 at 300 and 250 MHz in two instance orders, which swap ECLK0 and
       ECLK1 (``$eclk6_0`` carries link A in one and link B in the other), and
       reverses the cells, nets and ports of a routed netlist. The check
       finds each link's IDDRX2F with its own rate and the grade-7 limit in
       every order, and fails when link B runs at 400 MHz. A copy of the
       check that takes the rate from the ``$eclk6_N`` name failed it. Passed
       at fff72c2 (``make pins-test``) and among the 162 pin and flow
       tests of the CI run of fef8290 (``runs/ci.md``). The check passed on all eight seeds
       of run I.
   * - 18
     - Bank 3's edge clocks accept PLL outputs only from the right-side PLLs.
       With PLL0 on the upper-left site nextpnr stops: "Unable to route edge
       clock source to pin ECLKI using dedicated routing".
     - low
     - PLL0 carries ``BEL="X124/Y94/EHXPLL_LR"`` in the RTL.
     - Whole design routed on all four seeds of both grades in run I
       and in the grade-8 seed-2 build of the CI run of fef8290
       (``runs/ci.md``).
   * - 19
     - The pin check, the pin plan and several statements of the pin note
       became false with row 16 (22 check failures on the new LPF).
     - low
     - Updated together with the LPF.
     - ``flow/tests/test_pins.py``, and planted fault P003 (the pin check's
       reading of the pin table), caught with the three other active rows in
       the CI run of fef8290 (``runs/ci.md``).
   * - 20
     - Ring RX beside ring TX. With RX on the nearest C/D pairs, 12 of 18 RX
       balls touched a TX ball, and the crosstalk figure of the LVDS budget
       assumed separate banks.
     - low
     - RX data moved to rows 47 to 53 first, 7 of 18 balls adjacent. The
       crosstalk figure stays assumed.
     - ``flow/tests/test_pins.py`` counts the RX balls next to a TX ball in the
       pin table (at most 7, and 12 on the nearest C/D pairs), in the pin and
       flow tests of the CI run of fef8290 (``runs/ci.md``). Planted fault P004
       (``ring_rx_data[4]`` moved from K26 to W25) was caught by
       ``flow/check_pins.py`` in the same run. The crosstalk figure stays
       assumed.
   * - 21
     - A ring_rx reset in mid-traffic leaves the ring input Down for good.
       A delay tap counts as good after 32 equal idle nibbles in a row, and a
       ring block carries only 17 idle words between frames, so the receiver
       trains only while its upstream neighbor sends idle. Position 2 stayed
       missing from every later mask.
     - high
     - A step is good after 12 equal idle nibbles in a row, which a gap of
       13 idle words always gives. Ring gaps are 15 to 18 words at tick
       spacings of 511 to 513 cycles.
     - Board case ``link_resets`` (ring_rx reset in mid-traffic, retrained and
       rejoined), 1,740 checks in run I and 1,251 in the CI run of fef8290
       (``runs/ci.md``), and ``link_resets_160``, 1,392 checks in run I.
       ``tb/unit`` link cases ``ring_gap_15`` and ``ring_gap_17``, in ``make
       link-test`` of the CI run of fef8290 (10 checks each), and in the coverage runs
       of run I, where the link training bench passed 14 of 14.
   * - 22
     - While ticks return to their phase at ``MIN_SPACING`` (504 cycles) in
       200 MHz mode, ring frames are 5 idle words apart, which marks no
       step good at any run length. A ring sweep that meets such a stretch
       (up to 63 blocks after a seat, 16 after one late frame) splits the
       eye. Simulated with the first bounded run taken, the step landed 3
       to 4 steps inside the eye's edge and the link locked there.
     - medium
     - The sweep makes two passes over the even steps, and a step is good if
       either pass saw its run. The two watches of a step are 88 blocks
       apart, more than a return lasts, and the training time grows by 505
       words. A pair that sees no run at its placed tap is watched again up
       to 63 times, so a return over the final watch no longer restarts
       training. Two returns one pass apart still split the eye (README).
     - ``tb/unit`` cases ``return_at_start``, ``return_early``,
       ``return_middle``, ``return_late`` and ``late_frame``
       (``tb/unit/test_link_phy.py``), which fail on the single sweep of
       a2eaaa5 (``runs/link-training.md``) and passed in ``make link-test`` in
       the CI run of fef8290 (``runs/ci.md``). Board case ``train_in_return``, 1,717
       checks in run I and 1,228 in the CI run of fef8290. The traced copy
       that showed the split eye and the placed taps ran on the one-pass
       receiver of 3e6e20a only (``runs/tb-board.md``). Two returns one pass
       apart are not tested.
   * - 23
     - The training text said 32 idle nibbles where the logic needed 34,
       because the run counts repeats and the step is marked one repeat
       after the count is full.
     - low
     - ``IDLE_RUN`` now gives the number of equal nibbles, and the count stops
       two short of it.
     - Board cases ``base`` and ``link_resets`` (training under traffic), 1,379
       and 1,740 checks in run I, and 1,134 and 1,251 in the CI run of fef8290
       (``runs/ci.md``).
   * - 24
     - The specification set the step in the middle of the widest good
       window, but the logic took the first bounded run of at least 8 steps.
     - low
     - The eye search keeps the widest bounded run.
     - ``tb/unit`` link case ``split_eye``: short gaps one pass apart leave
       taps 32 to 40 bad in both passes, so every pair sees two bounded runs,
       the first from tap 20 or 22 and a wider one from 42 to 65 or 67. Every
       pair was placed at the middle of the wider run (53 or 54), inside the
       eye, and the link trained in the specified time and passed its stream
       check, 26 checks in ``make link-test`` of the CI run of fef8290
       (``runs/ci.md``). The case also ran in the coverage runs of run I. The logic that keeps
       the first bounded run placed every pair at 25 or 26 and failed 8
       checks.
   * - 25
     - The filterbank frame spacing was not pinned down, so a sender with
       uneven gaps could leave a 1,024-word step without a 13-word gap. The
       training time was given as 137,044 words where the logic takes
       137,007 (10 pairs) and 136,749 (8 pairs).
     - low
     - One frame a block is now specified for the filterbank, and the
       training times are corrected.
     - Specification. The training times are checked by the ``tb/unit`` link
       cases ``idle``, ``fb_gap_71``, ``fb_gap_263``, ``ring_gap_17``,
       ``ring_gap_15`` and ``ring_gap_209``, which passed in ``make link-test``
       in the CI run of fef8290 (``runs/ci.md``). They gave 137,512 and 137,254 words
       after the two-pass sweep of row 22 on be23116
       (``runs/link-training.md``), and the same in the CI run of fef8290.
   * - 26
     - A ctrl reset during a flash erase or program left the flash busy,
       and the controller took the next command at once. A page read then
       returned the idle bus as data, and a program was dropped by the
       flash while ``FLASH_STATUS`` read clean.
     - medium
     - The controller leaves reset polling the flash status and shows busy
       until the flash is idle (``doc/interface.rst``, Flash access).
     - ``tb/unit`` flash cases ``reset`` and ``reset_busy``, in the CI run of fef8290
       (``runs/ci.md``) and the coverage runs of run I.
       No run of the bench before the fix is recorded.
   * - 27
     - The ctrl domain had no reset after power-on that the design or a
       testbench could drive, so no case could reset it alone in
       mid-traffic. The only ctrl reset after power-up was a
       reconfiguration.
     - medium
     - ``DOMAIN_RESET`` bit 7 resets ctrl for 1,024 ctrl cycles once the
       response to the write has left. The control port parses nothing
       between the write and the reset, and the pulse outlasts the emptying
       of a full request FIFO.
     - Board case ``ctrl_reset_in_flight``, 1,126 checks in run I
       and 893 in the CI run of fef8290 (``runs/ci.md``).
   * - 28
     - The clock detectors of fb_a, fb_b, ring_rx and eth_rx were cleared by
       the ctrl reset. Once ctrl has a reset of its own, every detector then
       reports its clock absent and resets its domain, so a ctrl reset would
       retrain every link and cut the control receiver.
     - medium
     - The detectors are cleared by the power-on reset only.
     - ``ctrl_reset_in_flight`` (every ring frame and ``INPUT_STATE`` read
       unchanged by nine ctrl resets), 1,126 checks in run I
       and 893 in the CI run of fef8290 (``runs/ci.md``). The run with
       the detectors cleared by the ctrl reset (231 failures at 7469fa9) is
       given only in the results table of ``protocol_models.rst``, and no
       record in ``runs/`` shows it.
   * - 29
     - An accepted ``REBOOT`` was cleared by a ctrl reset within its 1 ms
       delay. The board had answered ``OK`` and never reloaded.
     - low
     - The reboot state is cleared only at configuration.
     - ``tb/unit`` flash case ``reboot`` (an accepted reboot followed by a ctrl
       reset), in the CI run of fef8290 (``runs/ci.md``) and the coverage runs of run I.
       No run before the fix is recorded.
   * - 30
     - The session LFSR restarted at configuration, so across a reboot a
       stale sync executed at the same ctrl cycle after configuration as the
       original drew the old session, and a stale copy of a write of that
       session was applied a second time (``control_session_reused``).
     - medium
     - A seated board draws the timestamp of the latest tick, and two draws
       never take one tick. Before seating the draw is still the LFSR and
       the guarantee across a reboot is by timing only
       (``doc/interface.rst``, Replay).
     - Board case ``session_reboot``, 290 checks in run I
       and 259 in the CI run of fef8290 (``runs/ci.md``). The control model and its variants
       ``control_session_reused`` and ``control_session_same_tick``, which fail
       as expected, in ``make model`` of run I.
   * - 31
     - During a ctrl reset, long frames arriving back to back fill the
       request FIFO at up to 31 million words a second, faster than its read
       side empties it at 25 million, so frames received in the reset would
       be left in the FIFO at release and executed after it.
     - low
     - The receiver sees the ctrl reset through its own synchronizer, drops
       a frame that starts while it is set and closes one under way as bad.
     - Board case ``ctrl_reset_flood``: frames of 1,518 and 1,519 bytes with
       the FCS back to back at line rate behind the write, the first under way
       when the reset starts and the last from 3.1 us before its end to 9.1 us
       after. No frame was answered or executed, and the port answered
       normally afterwards. Release only, 441 checks in run I. The receiver without its ctrl reset
       synchronizer answered the last frame, an ARP request, and failed.
   * - 32
     - A write that clears ``DOMAIN_RESET`` bit 5 and sets bit 7 releases eth
       and starts the ctrl reset while the register bus is still sending its
       address registers to the eth copies. A word fetched in the cycle the
       reset starts was refused by the handshake but marked as sent, so that
       eth copy (a source MAC or IP word, for example) stayed stale until the
       register was written again.
     - low
     - A word is marked as sent only when the handshake takes it.
     - ``tb/unit`` register bus case ``eth_copies`` (``tb_regbus.v``): the
       write that clears bit 5 and sets bit 7, and a ctrl reset started 0 to
       63 cycles after it. Every one of the nine words met a reset in its
       fetch cycle, and after every reset each eth copy equalled its register,
       1,609 checks in the unit tests of the CI run of fef8290 (``runs/ci.md``).
       The case also ran in the coverage runs of run I. With a word marked as sent when
       fetched, 8 of the 64 resets left one word stale. The cycle still cannot
       be aimed at from the port, so no board case covers it.
   * - 33
     - A jump counts as a missing frame on every input, but the timebase
       took the links that carry the jump's first block as good for that
       block. In ``jump_back`` both links read Candidate at the jump tick
       instead of Excluded, and a link that was Candidate or Used before a
       jump stayed in use through it.
     - low
     - The timebase clears the good flags of both links at a jump tick, so
       every input goes Excluded and rejoins at a later second. The jump's
       candidate still sets ``F`` and the new timestamp, so the rules of
       rows 13 and 14 are unchanged.
     - Board case ``jump_back`` (``INPUT_STATE`` read at the jump tick), 659
       passed and 1 failed at 003e9ac before the fix
       (``runs/tb-top-jumps.md``), and 857 checks in run I. ``tb/unit`` timebase case ``jump_reset`` (links
       in use across a jump), 40 checks failed before the fix
       (``runs/tb-top-jumps.md``), and passing in the CI run of fef8290 (``runs/ci.md``)
       and the coverage runs of run I.
   * - 34
     - The control port executed a request in a frame of 1,519 bytes with
       its FCS, which ``interface.rst`` drops, because the receiver dropped
       frames only from 2,048 bytes. It also executed a request with a wrong
       nonzero UDP checksum, which it did not compute.
     - medium
     - Frames longer than 1,514 bytes without the FCS are dropped, and the
       UDP checksum over the pseudo-header, header and payload is checked
       unless it is zero.
     - Board case ``ctrl_limits`` (a 1,519-byte frame, a wrong nonzero UDP
       checksum), 272 checks in run I. No run before the
       fix is recorded.
   * - 35
     - An exponent latch addressed by block index modulo 32 loses old-set
       exponents after a switch. An odd second of 195,312 blocks is 16
       modulo 32, so at the closing board block (S, i) writes the row of
       (S - 1, 195,296 + i) in the tick at which that block is read. Every
       switch into an even second in 200 MHz mode would requantize 16
       old-set blocks with the new exponents, unflagged. From e = 3 to 0 at
       shift 9 the 40 dB tone clips at 127. Seconds of 40 blocks lose 8.
     - medium
     - The latch is addressed by the composer's own tick count modulo 32,
       as the own store is. A block is read at most 16 ticks after it was
       written, so no later block can reach its row first.
     - ``tb/unit/test_ring_path.py`` case (7, short) (closing position, switch
       from grid 3 to 0 into second 3 after a 41-block second), in the CI run of fef8290
       (``runs/ci.md``) and the coverage runs of run I.
       Board case ``grid`` (3 to 0 at second 23), 1,780 checks in run I
       and 1,499 in the CI run of fef8290. No record shows the failure
       with the latch addressed by block index.
   * - 36
     - The grid rule admitted a weight word of +32,768. At w = 0.125 and
       e = 3 the word is I = 32,768, which passes the power check but not
       Q1.15. The model's ``grid_exponent`` gave 3, so a ``grid: auto`` case
       with unit weights of 0.125 raised an error, and a host following the
       rule would flip the weight's sign unrefused. The same holds at 0.25
       with e = 2 and 0.5 with e = 1.
     - medium
     - The rule also requires every scaled component within +/-32,767.
       ``grid_exponent`` checks max(abs(I), abs(Q)) << e <= 32,767, and the
       threshold test now expects 4,096 to give e = 2.
     - ``model/tests/test_grid.py`` (thresholds, components, a ``grid: auto``
       case at 0.125), in the model tests of the CI run of fef8290, 386 tests passed
       (``runs/ci.md``).
   * - 37
     - A closing board on a foreign weight set spoiled the whole block.
       When it was refused an arm, or position 0 missed one, it requantized
       frames on grid 3 with its own e = 0, so at shift 9 every tone sample
       clipped and the noise was 8 times too high. Bit 3 was set, but the
       packet carries no weight-set number to rescale by.
     - medium
     - The closing board latches the exponents and numbers of both banks
       for each block. It uses the own bank when its number matches the
       frame's, otherwise the idle bank when that matches, and only when
       neither does it send zeros and set bit 3.
     - ``model/tests/test_grid.py`` (closing board and position 0 left unarmed,
       unknown grid zeroed), in the model tests of the CI run of fef8290 (``runs/ci.md``),
       and ``tb/unit/test_ring_path.py`` (upstream frames on the idle set and
       on an unknown set at positions 0, 3 and 7), in the CI run of fef8290 and the
       coverage runs of run I.
   * - 38
     - The specification did not say which e the host divides beamlet power
       by. ``GRID_EXPONENT_ACTIVE`` already shows the next second's exponents
       while a bank is read, and a board that forwards a foreign set and
       then loses its ring input mixes grids in one word.
     - low
     - The e is that of the weight set carried by the second's frames,
       which the host keeps, and the mixed case is described. The
       weight-set number is not kept with each bank.
     - Board case ``fine_power`` (slot 40 moved from code (7, 165) to
       (7, 214), both beamlet power banks read and converted with the codes
       of the set that ``BEAMLET_POWER_SETS`` names: 1.6869 times the power a
       block, and 1.0028 if converted with one set's codes, within 1% of the
       ratio the case expects from its weights), 2,166 checks in run I. Since release 1.2 the host
       converts with the code of the word's polarization.
   * - 39
     - The ``REQUANT_SHIFT`` row still said "bits dropped by the
       requantizer", and the model answered a write to ``4C00`` or ``4000``
       with ``BAD_ADDRESS`` where the interface and ``regbus.v`` give
       ``READ_ONLY``.
     - low
     - The row says ``REQUANT_SHIFT`` + e, and both active ranges are
       read-only in the model.
     - ``model/tests/test_grid.py`` (register statuses), in the model tests of
       the CI run of fef8290 (``runs/ci.md``), and board case ``grid`` (refused writes to
       ``GRID_EXPONENT_ACTIVE`` and ``GRID_EXPONENT``), 1,780 checks in run I
       and 1,499 in the CI run of fef8290.
   * - 40
     - A locked receiver drops ``link_trained`` after 1,023 words in a row
       without an idle word, where the specification said 1,024, because
       the 10-bit count is tested at its end before the word that would
       make 1,024 is counted. A run of exactly 1,023 such words retrains a
       link that the specification kept.
     - low
     - The specification now gives 1,023, the released behaviour. Frames
       are 751 and 697 words, so a link under traffic never comes near
       either figure. The parameter comment in ``link_phy.v`` gives 1,023
       words since c57b52e, which also decides the loss from a flag
       registered a cycle ahead and keeps the same count.
     - ``tb/unit`` link cases ``loss_ring`` and ``loss_fb``: 1,022 words
       without an idle word keep the link, a longer run drops it within 16
       words of the 1,023rd, and the link retrains in exactly the specified
       time. A run of 1,023 words was seen to drop the link. In ``make
       link-test`` of the CI run of fef8290, 22 and 26 checks (``runs/ci.md``), the
       link fell after 1,035 (ring) and 1,036 (filterbank) words, as on
       c57b52e (``runs/link-training.md``), where a simulation check in
       ``link_phy.v`` compares the flag with the count on every cycle. The
       cases also ran in the coverage runs of run I.
   * - 41
     - The specification gave about 500 core cycles of ring margin for tick
       skew, and no budget said what skew the station presents. The RTL
       leaves 394 in 200 MHz mode: of the 1,024 cycles from the sender's tick
       decision to the decision of the tick that judges its frame, the
       transmit lead takes 114, the frame 501 and the receive path 12 to 14.
       In ``ring_loss`` a board 0.5 block behind its neighbor with a lost
       link came within about 10 cycles of losing the upstream frames.
     - medium
     - The specification derives the margin (394 and 649 cycles) and a skew
       budget of 276 cycles from the station timing and the tick rule, with
       the spread of filterbank frames (1.28 us), the ring cable and the
       oscillator assumed. 118 and 373 cycles are left, so the RTL is
       unchanged. The assumed figures stay listed (README, known issue 16).
     - Board cases ``ring_skew`` and ``ring_skew_160``: upstream frames two
       cycles inside the measured edge all used, ten frames two cycles beyond
       it lost and the ring input back at the next second, with the slack of
       every frame counted at its tick decision, release only, 1,623 and
       1,663 checks in run I. With the two settings
       exchanged they gave 466 failures on a12c185 (``runs/tb-top-skew.md``).
   * - 42
     - The closing board takes the grid of frames on its idle set from the
       exponents latched for its idle bank, which is also the bank the host
       writes. A ``GRID_EXPONENT`` write while the frames carry the idle
       number reached every block issued after it, unflagged. In the case
       ``grid_hold`` (position 0 out of the arm for second 23) beamlet 40
       leaves on e = 3 at shift 6 with values up to 77, and a write of e = 0
       would have sent it 8 times larger, clipped at 127. The specification
       only advised the host to write ``WEIGHT_SET_NUMBER`` first.
     - medium
     - Every board keeps a sticky grid hold in the core, set by the swap, a
       ``LATE`` weight arm, a core reset and the closing board's idle
       decisions, and cleared only by a ``WEIGHT_SET_NUMBER`` write that
       changes the idle number. ctrl refuses ``GRID_EXPONENT`` writes with
       ``HELD`` (11) while it is set and no arm is pending, and
       ``ARM_STATUS`` bit 2 shows it. From the new number on, frames on the
       old one find no bank and are zeroed and flagged. A board never armed
       for the set, disarmed or refused ``UNSEATED`` has no hold until its
       first idle decision, 16 ticks after the first such block. Release 1.2
       reads the codes at requantization instead of latching them, so a
       write in that window reaches every frame of the set and the window is
       closed (rows F2 and 51).
     - Board case ``grid_hold``, release only, 1,873 checks in run I, and the hold tests of
       ``model/tests/test_grid.py``, in the model tests of the CI run of fef8290
       (``runs/ci.md``). Both are described in ``runs/grid-hold.md``.
   * - 43
     - The proposed hold was a timer of 32 ticks, reloaded by the swap, a
       late arm and each idle decision. It lapsed after a ring loss at the
       closing board (frames on its own number for a while), a loss
       upstream, position 0 switched off, or a core reset, and an exponent
       write after the lapse changed the scale of slot 10 four times (sum
       696 sent as 11 instead of 3) with no flag.
     - medium
     - The hold is sticky and only a changed ``WEIGHT_SET_NUMBER`` clears
       it. A core reset sets it and never clears it.
     - ``model/tests/test_grid.py`` (hold kept over 40 ticks without an
       idle decision, set by a core reset), in the model tests of the CI run of fef8290
       (``runs/ci.md``), and board case ``grid_hold`` (hold kept from the
       swap to the new number, 25 ticks), 1,873 checks in run I. No run of the timer is recorded.
   * - 44
     - The proposed hold was logic of the armed state and the timer in
       front of its synchronizer, and could glitch low at the swap edge.
       Two synchronizers for the arm state and the hold would also let ctrl
       see the arm cleared a ctrl cycle before the hold and accept an
       exponent write.
     - low
     - The hold is a flop. It rises with the bank swap, one core cycle
       before the armed flag clears, and crossed as a third bit of the arm
       state synchronizer (``registers.arm_sync``), whose spread bound of
       10 ns kept the two edges in order. Since release 1.2 code writes are
       judged in the core and the hold no longer crosses (row F2).
     - Board case ``grid_hold`` (``HELD`` two blocks after the swap, and
       ``ARMED`` before ``HELD``), 1,873 checks in run I.
       Since release 1.2 ``registers.arm_sync`` has two bits, because the grid
       hold no longer crosses. The crossing check of the whole design passed
       on all eight seeds of run I, with 59 synchronizers of 127 bits, the
       two bits of ``registers.arm_sync`` within its 10 ns spread bound (1.07 to 1.41 ns
       apart).
   * - 45
     - A new number cleared the hold at once, but the block in issue had
       latched the old idle number at its tick and latches its exponents
       slot by slot for about 4 us after it. An exponent write in the same
       block, which the control port allows about 2.5 us after the number,
       reached the slots issued after it on blocks that still use the idle
       bank.
     - low
     - The hold clears at the first tick after the number write, and any
       set before that tick keeps it. An exponent write in the block of the
       number gets ``HELD``. Release 1.2 moves the release to the 17th tick
       (row F1).
     - Board case ``grid_hold`` (exponent writes in the block of the number
       and two blocks later refused, one at (23, 44), after the release at
       (23, 41), accepted), 1,873 checks in run I, and ``model/tests/test_grid.py``, in the model
       tests of the CI run of fef8290 (``runs/ci.md``).
   * - 46
     - Frames of blocks latched before a new number still reach the idle
       fallback of the closing board for up to 16 ticks. Set by every idle
       decision, the hold came back from them at once, so while position 0
       kept the old set it could never be cleared.
     - low
     - An idle decision sets the hold only while the frame's number is the
       present idle number.
     - Board case ``grid_hold`` (``ARM_STATUS`` read at (23, 44) with the
       hold clear and an exponent write accepted, after the idle fallback
       ran until (23, 40)), 1,873 checks in run I. Without the number compare the case fails, and
       so do two model tests (``runs/grid-hold.md``), which passed in the
       model tests of the CI run of fef8290.
   * - S1
     - A beam from 30 to 67.5 MHz in 200 MHz mode carries subbands 154 to
       345, so no slot holds subband 0, and a DC sum taken from a noise
       subband would read as a measured offset of about 0.002 LSB.
     - medium
     - The sums measure the offset only while slot ``DC_SLOT`` carries
       subband 0. ``DC_SLOT`` = 255 means none, the bank reports 255 and sums
       nothing.
     - Board cases ``path_stats`` and ``path_stats_160`` (255 written in
       block 0 of second 20, so second 21 reads slot 255 with zero sums, and
       offsets injected in the DC slot read back exactly), 2,956 and 3,001
       checks in run I, and ``path_stats`` with 2,483
       in the CI run of fef8290 (``runs/ci.md``). Unit bench
       ``test_path_stats.py`` case ``dc_sums``, 562 checks in the CI run of
       fef8290, also in the coverage runs of run I. Ring case ``base`` (board 6
       on 255), release only, 9,105 checks in run I with the counts of all
       eight boards against the model.
   * - S2
     - A bank of 1,068 count bits restarted by the tag compare of its first
       issue cycle drives every flop in one core cycle, where the same shape
       with 84 loads had missed the core on grade 7.
     - medium
     - The restart is decided at the tick and reaches each path word of 86
       bits through a flop of its own, 48 control flops in all, none merged
       in the netlist.
     - ``path_stats`` alone on grade 7 at 163.67 MHz against 133, on the RTL
       of release 1.2 in a clean clone of 7cc947f (``runs/ooc-units.md``).
       Unit bench case ``bank_restart``, 794 checks in the CI run of fef8290
       (``runs/ci.md``), also in the coverage runs of run I. The whole
       design on both grades in run I: the core met on
       every grade-8 seed (135.06, 122.58, 132.70 and 126.76 MHz on seeds 1 to
       4, seed 2 committed) and on every grade-7 seed (110.00, 112.41, 117.12
       and 110.82 MHz), and every other clock met on all eight seeds.
   * - S3
     - A core reset returned ``DC_SLOT`` to its reset value, so every later
       bank summed the wrong slot while the weights and select slots
       survived.
     - medium
     - ``DC_SLOT`` and its latched copy are set only at configuration. The
       core reset clears the counts and their pipeline, and a cleared bank
       reads slot 255 and no frame summed.
     - Board cases ``path_stats`` and ``path_stats_160`` (core reset in
       second 24, ``DC_SLOT`` read back after it, the reset second summed on
       the kept slot and second 25 equal to the model), 2,956 and 3,001
       checks in run I, and ``path_stats`` with 2,483
       in the CI run of fef8290 (``runs/ci.md``). Unit bench case
       ``core_reset``, 801 checks in the CI run of fef8290, also in the
       coverage runs of run I.
   * - S4
     - The plan asked every release seed to meet, while release 1.0 already
       missed grade-7 seed 4 on the ring receiver's training logic, which the
       extension does not touch.
     - medium
     - Closure follows the release criterion of the requirements: the
       committed seed and at least one of three others on each grade, all
       four reported.
     - All eight seeds of run I are reported, and every clock met with
       hold on all of them, the target of release 1.4 as well as the
       criterion. The release criterion step of run I passed (grade 8 and
       grade 7 each on the committed seed and 3 other seeds), and every
       other step of run I passed.
   * - 47
     - The fine scale's mantissa was not held: with the hold of the idle
       exponents, a ``GRID_MANTISSA`` write to the closing board's idle bank
       while frames use it was still accepted. Slot 10 at 255 instead of 128
       sends 5 instead of 3 for a sum of 696 (+5.99 dB), with no flag.
     - medium
     - The hold refuses every code write, exponent and mantissa, for both
       polarizations, and the interface lists the outcomes.
     - Board case ``fine`` (``HELD`` for exponent and mantissa writes while
       the hold is set), 2,461 checks in run I; unit
       bench ``test_grid_codes.py``
       (every field and polarization against the hold), in the CI run of fef8290;
       ``model/tests/test_code_registers.py``, in the model tests of the CI run of
       fef8290.
   * - 48
     - The fine scale kept e and U in one memory word written by two
       registers. The block RAM has no byte enables, so each write cleared the
       other field: ``GRID_MANTISSA`` 5 = 205 followed by ``GRID_EXPONENT``
       5 = 4 stored U = 128, 4.09 dB low, while a read-back copy still showed
       205.
     - low
     - Each field of each polarization has a write enable of its own, in the
       core, read back from the memory that the requantizer uses. Release 1.2
       kept four memories, and release 1.3 keeps one 512 x 36 tile with a 9-bit
       lane and enable for each.
     - Board cases ``fine`` and ``fine_160`` (slot 20 written mantissa first,
       slot 21 exponent first, both fields read back in both banks), 2,461 and
       2,520 checks in run I; ``test_grid_codes.py``
       (exponent and mantissa writes
       never disturb each other), in the CI run of fef8290.
   * - 49
     - With one code for both polarizations of a slot, a polarization whose
       largest weight is smaller than the other's by more than 1.40 misses the
       noise requirement: the one-path set with Y 1.45 times smaller measured
       +0.18 dB on Y at 4 LSB rms with a shared code, +5.62 dB on the grid.
     - low
     - A code per slot and polarization (specification, "Partial-sum
       scale"). The bound of -2.94 dB holds for each polarization alone.
     - ``model/runs/tone_noise.py`` on cc7a21f in both modes: that set at
       -3.13 dB, X at 1 with Y at 0.1 at -19.83 dB, the worst row -3.01 dB
       (``runs/model-tone-noise.md``). Board case ``fine`` (slot 1 with
       different X and Y codes) and ring case ``fine`` (codes per
       polarization on every board), 2,461 and 16,257 checks in run I.
   * - 50
     - Two board checks changed meaning with the fine scale: ``0x1D00``
       became ``GRID_MANTISSA`` where ``ctrl_frames`` expected
       ``BAD_ADDRESS``, and ``GRID_EXPONENT`` = 4 became legal where ``grid``
       expected ``RANGE``.
     - low
     - Both cases follow the new map: ``ctrl_frames`` reads ``1D00`` and
       ``2000`` against the model, and ``grid`` writes e = 4 to a slot without
       weights and expects ``OK``.
     - Board cases ``ctrl_frames`` and ``grid``, 1,846 and 1,780 checks in run
       I, and 1,613 and 1,499 in the CI run of fef8290.
   * - F1
     - Without the latch the codes are read 16 ticks after issue, but the hold
       released one tick after a number write. Set 5 in bank 0 (slot 10 X at
       e = 4, U = 205), swap at (S, 0), number 7 at (S, 1), set 7's codes
       (e = 0, U = 128) into bank 0 from (S, 3): frames of blocks of S - 1
       requantized at (S, 4) to (S, 15) read set 7's code, and a sum of 1,000
       at shift 3 gives 125 instead of 13 (+20 dB), unflagged.
     - high
     - The physical bank is stored with each block at issue and addresses the
       code memories. A new number releases the hold at the 17th tick
       (2 + 2k + 1 with k = 7) after its write.
     - Board case ``fine_hold`` (code writes 1, 16 and 17 blocks after a new
       number, ``HELD``, ``HELD``, ``OK``, every old-set block equal to the
       model, once with the closing board armed and once unarmed), 2,439
       checks in run I; unit bench ``test_arm_control.py`` (release at the
       17th tick, cancelled by a hold event), in the CI run of fef8290;
       ``model/tests/test_weight_switch.py``, in the model tests of the CI run of fef8290.
   * - F2
     - The hold was judged in ctrl against a synchronized copy, and the write
       landed about 75 core cycles after the verdict. With the first idle
       decision at step 11 of tick t, a write accepted at step 5 lands at step
       80, after the requantizer read slot 3 X at step 25: block t goes out
       with e = 0 and later blocks with e = 7, unflagged.
     - low
     - Code writes are judged against the hold and its rise in the same cycle
       and written in the core, in ``grid_codes``, on the next edge. A write in
       the cycle of the first idle decision is refused with ``HELD``.
     - Board case ``fine_decision`` (20 rounds of writes a core cycle apart
       across the hold release and the first idle decision, each answer
       consistent with every packet of the set, both answers seen),
       5,438 checks in run I; ``test_grid_codes.py`` (a write in the cycle of
       ``grid_hold_rise`` refused, one a cycle earlier written), in the CI run of
       fef8290. No run of a copy with the late write of the plan is recorded
       in ``runs/``.
   * - F3
     - With a code per polarization, a release 1.1 host's ``GRID_EXPONENT``
       write set one polarization only. At abs(w) = 0.1 (e = 3) every Y
       beamlet came out 8 times too large and clipped, unflagged.
     - low
     - The slot addresses write both polarizations, the per-polarization
       registers have ranges of their own, and a mantissa reads 128 until
       written.
     - Board cases ``grid`` and ``grid_hold`` and ring case ``grid`` on
       U = 128 with their packets unchanged, 1,780, 1,873 and 10,615 checks in
       run I; board case ``fine`` (different X and Y
       codes in slot 1), 2,461 checks in run I.
   * - F4
     - Marking every bank at an epoch change made the first late product of
       second S restart bank(S) after a jump at its last block, so its
       correlator and beamlet-power words kept 16 of 195,313 blocks, where
       release 1.1 kept the whole (flagged) second.
     - low
     - A bank restarts only at the first seated tick of a block of its
       parity after the mark, and that block's products overwrite. Older
       products carry no restart and add as before.
     - Board cases ``jump_last_block`` (a jump over (21, 59), the words of
       second 21 equal to the model) and ``core_resets`` (16 core resets that
       bring second 24 onto the tag of second 20, no alias), 1,183 and 1,237
       checks in run I; unit cases ``test_correlator_restart``,
       ``epoch_wrap`` and ``jump_last_block`` of the path statistics bench, in
       the CI run of fef8290; ``model/tests/test_accumulator_restart.py``, in the model
       tests of the CI run of fef8290.
   * - 51
     - A new number set no hold on a board whose hold was clear. At a
       closing board that never swapped, with the number written at (S, 1),
       before its first idle decision, frames of blocks (S, 0) and (S, 1)
       still carried the old idle number and took the idle bank at (S, 16)
       and (S, 17), so codes written for the new set from (S, 2) on scaled
       them unflagged. Found by a model test written from the specification.
     - medium
     - A number write that changes the idle number sets the hold itself and
       releases it at the 17th tick.
     - ``model/tests/test_weight_switch.py`` (closing board unarmed, number
       before the first idle decision, ``HELD``, ``HELD``, ``OK``) and
       ``test_grid_hold.py`` (a clear hold set by a new number), in the model
       tests of the CI run of fef8290; board case ``fine_hold`` (a new number on a clear
       hold holds the codes, ``HELD`` at 16 blocks, ``OK`` at 17), 2,439
       checks in run I.
   * - 52
     - ``CORR_FLAGS`` bits 7:4 took the epoch at the completion tick, which
       after a jump is the new epoch, while the bank's words and the model
       carry the epoch of the bank's own second. The board case
       ``jump_last_block`` read 0x27 where the model gave 0x17.
     - low
     - The correlator reports the epoch of the second's last tick, and the
       interface says so.
     - Board case ``jump_last_block``, 1,183 checks in run I.
   * - 53
     - The packet buffer tiles of a beamlet port sit wherever a block RAM row
       has room, up to the far side of the device (grade-7 seed 3: port 1 at
       x = 37 and 44 of row 22, its eth logic and pins at x = 53 to 103). The
       reader's fetch decision and the state-decoded read address reached the
       tiles through several LUTs and then the long route, so that seed
       missed the eth clock at 123.26 MHz and grade-8 seed 1 met it by 3.6%
       (release run G).
     - medium
     - Every signal to or from a packet buffer is a flip-flop with no logic
       after its long route: the fetch, the load and the address are decided
       a cycle ahead from the next state, and each word lands in a register
       before the queue. Simulation checks tie each register to its
       definition (``runs/eth-timing.md``).
     - Eight seeds of run I, every clock met; the packer's simulation checks
       in every board and ring case of run I, and the packets bit for bit in
       ``end``, ``fine`` and the ring cases.
   * - 54
     - The first form of that fix took the next packet count into the header
       address register, so the last-byte compare and the eth reset reached
       its LSR: all four grade-7 seeds missed the eth clock at 119.36 to
       122.85 MHz (attempt 1, ``runs/eth-timing.md``).
     - medium
     - Between fetches the address is word 1 of the slot that the stream
       leaves behind, and the reader waits a cycle after each eth reset.
     - Eight seeds of run I; board case ``eth_resets`` (ten eth resets across
       the packets of the closing board, each cut, drop and resume as
       predicted) in run I.
   * - 55
     - The control port's response read address took the framer's ready from
       across the device into its enable and reset. It was the worst eth path
       on five of the eight seeds of attempt 2, at 130.72 MHz on grade-7
       seed 2.
     - low
     - The port counts the framer's fixed lead to the first payload byte (50
       cycles, 8 for a raw frame). A simulation check compares it with the
       framer's ready on every cycle of a response.
     - Every board case of run I (each carries control port responses), and
       the eight seeds of run I.
   * - 56
     - The grid hold compared the frame's weight-set number with the idle
       number that the arm state had chosen, ten LUTs from
       ``weight_arm_state`` to the code write verdict. Grade-7 seed 1 met the
       core clock at 101.16 MHz in attempt 2.
     - low
     - Both compares run beside the arm state, which chooses last.
     - Eight seeds of run I; board cases ``fine_hold``, ``fine_decision`` and
       ``grid_hold`` in run I.
   * - 57
     - A packet already published and waiting for the line when an eth reset
       starts is stepped over by the reader in reset and never sent, but
       ``PACKET_DROPS`` counts a packet only when the writer drops it at its
       publish. After the reset ``queued`` of ``eth_resets`` the register
       read 24 where the interface gives 26.
     - low
     - The reader counts every packet that it steps over in reset and a
       frame whose last byte has not reached the line register, and the
       count crosses to the core in the read count's synchronizer (row 61).
     - Board case ``eth_resets``, 2,150 checks in run I.
   * - 58
     - On a ring smaller than eight, outgoing group N - 1 of every ring frame
       was formed from upstream group N - 2, the last group that the
       correlator consumes, so it carried a copy of that group, or a
       placeholder header before the ring input was used, where the
       specification gives 38 zero words.
     - low
     - Groups other than group 0 with g > N - 2 are written as zeros, and the
       correlator still takes upstream group N - 2.
     - Board case ``short_ring`` (ring of 3), 424 checks in run I, and the ring monitor's check
       of the zero groups in every board case.
   * - 59
     - The register bus's local write strobe had no start value and ignored
       the reset, so a random start wrote an arbitrary word into a
       configuration register in about one power-up in five (for example
       ``DOMAIN_RESET`` = ``1E``, which held four domains in reset). The
       PPS synchronizer and the request flag had no start value either, and
       could light LEDs 3 and 2 for 84 ms after power-up.
     - medium
     - Every flop whose start reaches state or an output has a start value.
     - Board case ``power_up_random`` (twelve power-ups from a random start), 5,124
       checks in run I.
   * - 60
     - The eth domain could be held in reset through ``DOMAIN_RESET`` bit 5
       without limit and across a ctrl reset, while every response and ARP
       reply leaves through it. After a write of ``A0``, or of ``20`` and an
       old duplicated sync that drew a new session, the board never answered
       again.
     - high
     - A sync that the port accepts clears bit 5, and its response waits up
       to 64 ctrl cycles for the eth domain to leave reset.
     - Board cases ``eth_hold_ctrl_reset`` and ``eth_hold_old_sync``, 113 and
       155 checks in run I.
   * - 61
     - ``PACKET_DROPS`` missed every packet that an eth reset stepped over in
       the reader or cut on the line. Six eth resets on the closing board of
       a ring of two lost 24 packets and the register read 14.
     - medium
     - As row 57. ``packet_drop`` carries up to four drops a core cycle.
     - Board cases ``eth_drops`` and ``eth_resets``, 930 and 2,150 checks in
       run I.
   * - 62
     - A host that must resolve the board's address by ARP before it sends a
       UDP datagram never reached the board behind a held eth reset, because
       only a sync ended the hold and the ARP reply was lost to the reset.
     - medium
     - An ARP request for the board's address also ends the hold, and its
       reply waits for the eth domain as a sync response does.
     - Board case ``eth_hold_arp``, 114 checks in run I.
   * - 63
     - The ``DOMAIN_RESET`` row said the ctrl reset starts once the response
       has left, while the ctrl reset section gave the lost response of a
       write that also sets bit 5.
     - low
     - The row names both.
     - Documents only.
