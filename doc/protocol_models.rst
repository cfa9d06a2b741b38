Protocol models
===============

The ring join and rejoin rules and the control-port replay rules are checked
as two Murphi models before their RTL is written. ``protocol/ring.m`` holds the
ring and ``protocol/control.m`` the control port. ``protocol/run_models.sh``
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it
for at most 300 s and fails on an error, a deadlock, a liveness violation, a
cover that is never reached, a time-out, a crash or a missing state count. It
prints the state count and run time of each model. With ``--expect-fail`` it
applies each patch in ``protocol/bad/`` to its model and requires the error
that the patch names on its ``Expect:`` line, so every check is seen to fail
on a broken protocol. ``make model`` runs the script, outside CI.

Both models are kept at the smallest size at which requests collide. Every
field that carries no information in a state (an empty buffer entry or network
slot, a ghost outside its window) is left undefined.

Ring model
----------

The model contains three boards at positions 0, 1 and 2.

- All boards tick in lockstep, once a block. One tick of delay per hop stands
  for the two blocks of the real ring. Every decision is keyed to timestamps,
  so the real latency only shifts each board's slot by a constant.
- A second holds three blocks and the second counter runs modulo 4, so a
  timestamp takes 12 values.
- Each receiver has a buffer of two entries indexed by timestamp. An entry is
  not cleared when it is read, so a lost frame leaves the older frame in place.
- A frame carries its timestamp, the contributor mask and a CRC bit. Three
  ghost fields travel beside them: the positions whose partial is really in
  the sum, a flag for a sum that holds corrupt or misaligned data, and a flag
  set once the receiver has added the frame.
- In one run there are at most two lost or corrupt frames on either hop (both
  in the same tick is allowed), one loss of a board's own filterbank input,
  one loss of a PPS, and one slip of a free-running timebase by one block.
  Inputs and PPS can be restored at any time.
- A timebase that has lost both its PPS and its filterbank input free-runs. A
  fast one ticks twice between two station ticks, a slow one skips a tick.
- When the filterbank input returns, the timebase jumps to the filterbank
  timestamps at the station's next first block of a second, so a slot is
  repeated or skipped. When only the PPS returns, it moves the ticks instead,
  and the timestamps run on. A late board then ticks twice at the first
  block, and an early board skips that tick.

The model leaves out the following.

- Correlator groups, and with them the hop from position 2 back to 0, whose
  partial sums position 0 ignores.
- Weight-set and subband-select numbers, the sender-position check and the
  partial mask.
- The split of a board's input over two filterbank links. One own input
  stands for the rule that a board contributes while at least one link is
  valid.
- The Down state. A link that has lost training behaves as Excluded, which
  differs only in the block in which Candidate can first be reached.
- The adder arithmetic and its saturation.
- Skew within a block, slips of more than one block, and the half-block PPS
  offset of odd seconds in 200 MHz mode.
- More than three boards, and board power cycles.

.. list-table:: Ring properties
   :header-rows: 1

   * - Property
     - How it is checked
   * - Data
     - At every frame a board sends, the mask equals the ghost set of
       contributions, and the sum holds no corrupt or misaligned data.
   * - No rejoin mid-second
     - An input moves into use only at block 0 of a second. The mask a board
       sends never gains a position within a second.
   * - Order
     - An upstream frame is added at most once. While an input stays in use,
       each frame added is the one after the frame added before it.
   * - The ring never stops
     - Every board sends a frame on each tick of its timebase. No state is a
       deadlock, and from every state the block counter comes round again.
   * - Recovery without a reload
     - From every state, a state with every input in use can be reached.

Covers require that a ring input is seen Excluded and Candidate, an own input
Candidate, a timebase ahead and behind, a free-running board with its PPS
back, a board out of time with its filterbank input back, and a corrupt frame
in a buffer.

Rules checked for the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every board at position k > 0 keeps an input state (Used, Excluded,
  Candidate) for its ring input, and every board keeps one for its own
  filterbank input. The model gives position 0 no ring-input state, since its
  sums ignore the ring input.
- A frame is good when it is present, passes its CRC and carries the
  timestamp of the slot in full, second word and block index. Everything
  else counts as a bad frame.
- The state is stepped on every block before the use of that block is
  decided, and the input is used in the block exactly when the new state is
  Used. Used stays on a good frame and goes to Excluded on a bad one. Excluded
  goes to Candidate on a good frame. Candidate goes to Excluded on a bad frame
  and to Used on a good frame at block 0 of a second. An input that becomes
  Candidate at block 0 therefore waits a full second.
- One decision gates the adder and sets the mask bit. With the ring input out
  the board sends its own partial alone, and with its own input out it adds
  zeros and clears its own bit.
- Every board sends one frame on every tick of its timebase, whatever it
  received.
- The receive buffer is not cleared on read, so the timestamp compare is what
  rejects a stale entry.
- A timestamp jump lands on the first block of a second and counts as a bad
  frame on every input of the board, which all go to Excluded. The repeated or
  skipped slot therefore never reaches the adder. The specification took this
  rule from the findings below (Block timebase, Timestamps, seating and jumps).
- A PPS re-phase moves ticks without a jump and leaves the input states alone.
- While a board's timebase disagrees with its filterbank timestamps, its own
  input sees no good frame.
- A frame with the right timestamp is used even when its sender's or
  receiver's timebase is a block off, as long as it is in the buffer at the
  slot. The model allows this and every property holds.

Control model
-------------

The model checks the replay rules of the interface document. The board keeps a
session number, the last sequence number and the stored response. A sync
draws a new session and sets the last number. Reads and writes carry the
session and are refused with ``BAD_SESSION`` when it differs or no sync has
run since reset. Otherwise a repeated number gets the stored response, a newer
number executes, and an older one is dropped.

The model contains one host, one board and the network between them.

- The host has one request outstanding and retransmits it by putting another
  copy into a free request slot. Its first request is a sync.
- The network has three request slots and two response slots. Any message can
  be lost or delivered in any order, and the network makes up to two copies of
  messages in a run. A response that finds no free slot is dropped.
- Sequence numbers run modulo 4. A message leaves the network once the host
  has moved two numbers past it, which models a bounded packet lifetime and is
  the window that the wrap rules must cover.
- A sync draws its session from the station clock, a counter modulo 8 that
  advances by one at every draw and that neither a control-domain reset nor a
  reboot touches. This is the seated draw of the interface document, the
  timestamp of the latest tick with no two draws on one tick. Its 2^13-second
  wrap stands far beyond any packet lifetime, and the modulus of 8 is more
  than the sessions that the messages, the host and the board can hold at
  once.
- One register is written by WRITE with the request's sequence number, and the
  core side changes it once per run, so that a replayed read can be told from
  a second read.
- After power-up the board has one control-domain reset or reboot, which
  clears the session, the last number and the stored response and leaves the
  station clock running.
- Ghosts hold the number of times each write in the window has been applied,
  whether the host's current request has executed, and the data of that
  execution.

The model leaves out a host restart, more than one host, the unseated draw,
multi-word requests and their partial refusals, status codes other than
``OK`` and ``BAD_SESSION``, more than one register, and the framing, ARP and
UDP layers. The unseated draw comes from an LFSR that restarts at
configuration, which across a reboot is the broken variant
``control_session_reused``.

.. list-table:: Control properties
   :header-rows: 1

   * - Property
     - How it is checked
   * - Writes
     - A write is applied at most once per sequence number. A write whose
       ``OK`` the host accepts has been applied, because ``OK`` is accepted
       only after an execution.
   * - Order
     - The board executes only the read or write the host is waiting on, and
       at most once. A sync may execute again, which the interface document
       allows.
   * - Responses
     - The ``OK`` the host accepts carries its request's sequence number and
       operation and was produced by an execution of that request. For a read
       or write it carries that execution's data.
   * - Progress
     - From every state the host's sequence number comes round again, and a
       read or write executes.

Covers require an old request arriving after a newer one, a request of an
ended session arriving, a stale sync ending the host's session, and a write
executed before a reset that the host has not yet seen answered.

Decisions on the control port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document leaves the following open, and the model settles
them.

- A control-domain reset clears the session, the last number and the stored
  response.
- The source that session numbers are drawn from must not restart at a
  control-domain reset or a reboot. With a source that restarts, the first
  sync after a reset can draw the session that old copies in the network
  still carry (``control_session_reused`` below). A free-running counter in
  ctrl meets the rule for a ctrl reset only, because configuration restarts
  it. The station time meets it for both.
- Two syncs must not draw one session, even with no reset between them, or a
  stale sync can revive the session of the read it was followed by
  (``control_session_same_tick``). A seated sync therefore waits for the next
  tick when the previous draw took the latest one.
- ``BAD_SESSION`` carries the request's sequence number. The host ignores every
  response with another number.
- After ``BAD_SESSION`` the host sends its sync with the next sequence number.
  The outcome of earlier copies of the refused request is unknown, so a write
  refused this way may have been applied once, and the host must read it back
  or write again.
- An older number is dropped without an answer, so a burst of stale copies
  does not draw a burst of responses.

A stale copy of a sync executes, which the interface document accepts. It
ends the host's session and sets the last number back to its own. The model
shows that this is safe, but only because reads and writes carry the session.
Without the session compare an old copy of a read or write is newer than the
lowered last number and executes a second time (``control_no_session_check``).

Wrap bounds
~~~~~~~~~~~

A number s is newer than the last one when 0 < (s - last) mod M < M/2. Two
bounds follow for a window of W numbers in flight.

- Reads and writes. In a live session the last number is the host's number or
  the one before it, and a copy in flight is at most W - 1 behind it. It is
  taken for newer only when it is more than M/2 behind, so W <= floor(M/2) + 1.
- Syncs. A stale sync can leave the last number W + 1 behind the host's next
  sync. That sync then equals the last number after a wrap and gets the stale
  sync's stored response, so M >= W + 2.

For 32-bit numbers both bounds allow more than 2^31 numbers in flight. The
committed model has M = 4 and W = 2. A modulus of 5 with a window of 3 explored
21.8 million states in 300 s without finishing, so the model was cut down to a
window of 2.

.. list-table:: Wrap bound runs
   :header-rows: 1

   * - Modulus
     - Window
     - Result
     - States
   * - 3
     - 2
     - host accepted a response that no execution produced
     - 23,498
   * - 4
     - 2
     - no error (the committed model)
     - 1,361,427
   * - 4
     - 3
     - host accepted a response that no execution produced
       (``control_window_too_wide``)
     - 314,718

Runs
----

``make model`` with two verifier threads gave the following at commit
11968da. The times are rumur's own and vary by a few seconds with the load on
the machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ring
     - 3 boards, 3 blocks a second, 12 timestamps, 2 frame faults
     - 315,178
     - 938,817
     - 26 s
   * - control
     - modulus 4, window 2, 3 + 2 slots, 2 copies, 1 reset, station clock
       modulo 8
     - 2,856,728
     - 25,834,490
     - 117 s

The station clock doubled the control model, from 1,361,427 states in 49 s
with the abstract draw. Two larger configurations also passed on the earlier
model, the ring with three frame faults (1,268,949 states in 95 s) and the
control port with two resets (3,208,688 states in 122 s). Both were run by
editing the constants, neither is part of ``make model``, and the control
port with two resets has not been run again with the clock.

``run_models.sh --expect-fail`` runs the 22 patches in ``protocol/bad/`` with
one verifier thread, so that each counterexample is the same on every run. All
22 fail with their named error. The whole of ``make model`` took 435 s, and
the longest patch is ``control_replay_dropped`` at 130 s.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below is a case that the RTL testbench must replay.
Slots are written as (second, block). So far the top-level testbench's base
case replays a lost (corrupt) ring frame with the board sending its own
partial in that slot, and duplicated and old duplicate control requests. The
unit testbench of the timebase replays the jump and reseat cases tick for
tick against the model. The jump cases, the stale buffer entry, the
mid-second release, the control-domain reset with a sync and a write in
flight, and the same across a reboot have board testbench cases of their own,
described at the end of this section, where the buffer and input effects at
the top level are checked too.

Found while the rules were settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A jump that leaves the inputs alone (``ring_jump_keeps_inputs``). Board 2
  loses its filterbank input and PPS while its ring input is Candidate. Its
  timebase gains a block, and in the extra tick it processes slot (0,0), where
  the ring input rejoins on the upstream frame (0,0). The filterbank input
  returns, the timebase jumps onto the true slot, which is (0,0) again, and the
  same frame is added a second time. In the RTL its correlator groups would
  also be accumulated twice. Testbench: a board free-running one block fast
  has its filterbank link restored before a second boundary. The repeated slot
  must go out without upstream, and every upstream frame must be used once.
- Emptying buffer entries on read instead of excluding the inputs at a jump.
  This closed the case above but failed the order check on a forward jump,
  which ``ring_jump_backward_only`` keeps. Board 2, in use, loses its
  filterbank input and PPS and its timebase skips a tick. At the jump onto
  (1,0) it skips slot (0,2), keeps its input in use and adds frame (1,0) after
  frame (0,1). Testbench: a board free-running one block slow has its
  filterbank link restored. The block after the jump must go out without
  upstream.
- A stale buffer entry taken for a current one. An earlier version of the
  model, with two blocks a second, an 8-value timestamp and three frame faults,
  failed with a frame added twice. Board 1 stored frame 0, and the next four
  writes into that entry were missing (frames 2, 4 and 6 lost, and frame 8
  skipped by a slow upstream timebase). Eight blocks on, the old frame matched
  the slot again. This is why the compare must use the full timestamp, and why
  the committed model has 12 timestamps with two frame faults. Testbench: lose
  every frame that lands in one buffer entry for several blocks in a row. The
  old frame must never be used.
- A sync with nothing that changes at a reset. Before the interface document
  fixed the session scheme, we modelled the proposal in which reads and writes
  are refused until a sync sets the last number and the host starts above any
  number it used. The host sends sync 1 twice, the board executes the first
  copy, applies write 2 and is reset while the host retransmits write 2. The
  second copy of sync 1 synchronizes the board at 1, and the retransmitted
  write 2 is newer than 1, so it is applied a second time. The session number
  closes this. Testbench: the same sequence, with the write applied once.
- The sync rule at the bound (``control_window_too_wide``). With a window of 3
  and a modulus of 4, a stale copy of sync 0 sets the last number back to 0
  and draws session 1. The host's read 3 is refused, its sync takes number 4,
  which is 0 again, and it gets the stored response of the stale sync.
- Session numbers drawn again after a reset or reboot
  (``control_session_reused``). Sync 0 draws session 0, and read 1 executes.
  The board is reset and its clock restarts, a stale copy of sync 0 draws
  session 0 again and sets the last number to 0, and the old copy of read 1
  then executes a second time. Testbench: reset the control domain while
  copies of a sync and a write are in flight, and deliver them after the
  reset, and replay the same across a reboot. The write must not be applied
  again.
- Two draws on one tick (``control_session_same_tick``). The same trace
  without the reset: the stale copy of sync 0 arrives after read 1 has
  executed, draws session 0 again because the clock has not moved, and the
  second copy of read 1 executes again.
- A host that keeps its first session (``control_host_keeps_session``). Its
  reads and writes are refused and it syncs again and again, until the clock
  comes round to the kept session and an old copy executes a second time. On
  the board the clock comes round after 2^13 seconds.

Broken variants
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Patch
     - Error found
     - Testbench case
   * - ``ring_rejoin_mid_second``
     - own input rejoined mid-second. After power-up board 2 sees good
       filterbank frames from slot (3,1) and rejoins at (3,2).
     - Release reset with good links in mid-second. No input may be used
       before block 0 of the next second, and a first good frame at block 0
       waits a full second.
   * - ``ring_candidate_added``
     - mask gained a position mid-second, with the per-input asserts taken
       out.
     - Same case, checked on the sent masks alone.
   * - ``ring_data_gated_by_link``
     - contributor mask differs from the sum in the first block.
     - Same case. The own partial must be zero while the own bit is clear.
   * - ``ring_no_timestamp_check``
     - sum holds misaligned data. Frame (0,1) from board 1 is lost, and board
       2 adds frame (3,2) still in that entry.
     - Lose one ring frame. The stale entry must not be used.
   * - ``ring_ticks_on_upstream``
     - deadlock after frame (0,1) to board 2 is lost.
     - Lose one ring frame to a board in use. It must send its own partial in
       that slot.
   * - ``ring_ticks_on_upstream_liveness``
     - ring keeps ticking violated, the same fault with deadlock detection
       off.
     - As above.
   * - ``ring_holds_frame``
     - board sent no frame in the first block.
     - With the ring input out, a frame must still leave every block.
   * - ``ring_jump_keeps_inputs``, ``ring_jump_backward_only``
     - upstream frame added twice, frames added out of order.
     - The two jump cases above (``jump_back``, ``jump_forward``).
   * - ``ring_jump_waits_for_input``
     - every input rejoins violated. Board 0 free-runs a block slow and never
       jumps after its filterbank input returns.
     - Restore the link of a board that is out of time. All its inputs must be
       back within two seconds (``jump_forward``, and ``jump_back`` for a
       board a block fast).
   * - ``control_replay_executes``
     - request executed twice. A second copy of read 1 executes again.
     - Deliver two copies of one request. The second gets the stored response.
   * - ``control_write_replay_executes``
     - write applied twice. A second copy of write 1 is applied again.
     - Two copies of one write. It is applied once.
   * - ``control_replay_rereads``
     - response data differs from its execution. The core changes the register
       between read 1 and its copy.
     - Change the register from the core side between a read and its
       retransmission. The retransmission returns the first value.
   * - ``control_replay_dropped``
     - host keeps advancing violated. The response to read 1 is lost and the
       board drops every retransmission.
     - Lose a response. The retransmission must be answered.
   * - ``control_stored_response_kept``
     - response to another operation. The board keeps the response to sync 0
       and sends it for a copy of read 2.
     - Two requests, the second response lost. The retransmission returns the
       second response.
   * - ``control_older_executes``
     - board executed a read or write the host has finished with. A copy of
       read 1 arrives after read 2.
     - Deliver an old copy after a newer request. Nothing executes and no
       answer is sent.
   * - ``control_no_session_check``
     - request executed twice. A stale copy of sync 0 sets the last number
       back, and an old copy of read 1 executes again.
     - Deliver a stale sync and then an old read or write of the ended
       session. The read or write gets ``BAD_SESSION``.
   * - ``control_session_reused``, ``control_session_same_tick``,
       ``control_window_too_wide``
     - request executed twice for the first two, host accepted a response
       that no execution produced for the third.
     - The cases above. At 32 bits the window cannot be replayed, so the
       compare is tested at its edges instead, with last = 2^32 - 1 and s = 0
       newer, s - last = 2^31 older, and s - last = 2^31 - 1 newer.
   * - ``control_host_ignores_sequence``, ``control_host_keeps_session``
     - response to another operation, and board executed a read or write the
       host has finished with.
     - Host software. The host takes only a response with its own number,
       and the session from the latest sync.

Board testbench replays
~~~~~~~~~~~~~~~~~~~~~~~

Seven cases in ``tb/top/run_board.py`` replay the counterexamples above. They
run like every other board case, with the model giving every ring frame and
register read, and start from ``board_k3_links.json`` (position 3 of 8,
seconds of 61 and 60 blocks) or from a copy of it with the faults of the
case. ``stale_entry`` and ``mid_second_release`` simulate 2.03 ms each,
``ctrl_reset_in_flight`` 2.54 ms and ``session_reboot`` 1.43 ms and 1.51 ms
in its two runs, against 3.61 ms for ``base``.

Stale buffer entry (``stale_entry``). The RTL judges a ring frame on the frame
report that the receiver holds until the next frame arrives, and the composer
looks the upstream frame up by timestamp in four receive slots. A lost frame
therefore leaves the older report and the older slots in place. The case
drops the ring frames from (20, 1) to (21, 58), so the held frame (20, 0)
carries the block index of the frame judged at tick (21, 8), and again of
block (22, 0), the first block in which the input is back in use. Two early
frames are also dropped so that frame (20, 0) sits in the slot that wins the
lookup. ``INPUT_STATE`` must show the ring input Excluded at ticks (21, 7) to
(21, 9), and the frames sent from (22, 0) must carry upstream frame (22, 0).
Link A loses every fourth frame from (21, 20) to (21, 36), which are the
frames that one entry of a four-block buffer indexed by timestamp would hold.
A filterbank link is judged on the frame reports of its own block and not on
the buffer, so it goes Excluded and Candidate in turn and is used again from
(22, 0).

Control-domain reset with a sync and a write in flight
(``ctrl_reset_in_flight``). The board syncs at tick (20, 8), once seated, and
must draw session ``80500008``, the timestamp of that tick. The host keeps a
copy of that sync and of a write of ``SCRATCH``, writes ``SCRATCH`` again with
another value, and sets ``DOMAIN_RESET`` bit 7 with the filterbank links and
the ring running. Both copies are delivered during the reset and must never
be answered. After the reset the sync copy executes and draws a new session,
the write copy gets ``BAD_SESSION``, and ``SCRATCH`` keeps the second value,
so the write was applied once. ``RESET_STATUS`` shows bit 7 once, the
configuration registers keep their values, every ring frame is sent as the
model gives it and ``EPOCH`` stays 1, so neither the core nor the links saw
the reset. Eight more ctrl resets follow, each with a sync sent 40.90 to
41.18 us after the end of the response to the write, in steps of 40 ns (one
ctrl cycle). The host requires that some of these syncs meet the reset and
go unanswered and that the others are taken at once. In the run at commit
7469fa9 the syncs at 40.90, 40.94 and 40.98 us were dropped and answered on their
repeat, and those from 41.02 us on were answered first time. Every sync of
the run must draw a session never drawn before in it.

Stale session across a reboot (``session_reboot``). The reboot is modelled as
a power-on of the whole design while the station runs on. The case first
runs the same host script on a previous configuration whose station time is
six seconds earlier, so that the whole of that run lies before the power-on
of the second, with the board timed alike to the cycle. The previous
configuration syncs once seated, at its tick (14, 8), draws session
``80380008`` and writes ``SCRATCH``. In the second run the same sync frame
reaches the board at the same ctrl cycle after configuration, which is when
the LFSR used to draw the old session again. It must draw a session that the
previous configuration never drew, here ``80500008``. A copy of the previous
write, with the old session and sequence number, must get ``BAD_SESSION``,
and ``SCRATCH`` must still hold the value written at power-on. The power-on
syncs of both runs come before seating and draw the same unseated session
(``3ad012cf``), which the interface document allows and the case does not
count as a failure.

Mid-second release (``mid_second_release``). The board first seats on the
frames of (19, 55) after power-on, which is the ``ring_rejoin_mid_second``
case. Its links stay Candidate and are used from (20, 0). A core reset is
then released so that the board seats again on (20, 24), and every input must
stay Candidate to the end of the second. A second core reset is released so
that the board seats on (21, 0). Its first good frames are those of block 0,
so the links wait a full second and are used from (22, 0). The ring input
follows at tick (22, 8), the tick that uses upstream frame (22, 0).

Jumps (``jump_back``, ``jump_forward``). The counterexamples have a board
gain or lose a block while it has neither filterbank frames nor PPS. The
board testbench makes the same happen by moving every station event (both
filterbank links, the ring input and the PPS) a block later or earlier from
(21, 30), while the board free-runs on its own oscillator. Both links are lost
from (21, 20) to (21, 56) and the PPS from second 22 on, so nothing re-phases
the board before its links return in time with the station at (21, 57). Its
timebase jumps at the first block 0 that they carry, (22, 0). The model
follows the same slip (the ``slips`` field of ``board_k3_jump_back.json`` and
``board_k3_jump_forward.json``). Ring frames arrive 1 us later than in the
other cases, because a free-running board ticks 1.28 us after its frames, and
the upstream frames that complete at the same time would make the judged
frame depend on a few nanoseconds.

- ``jump_back`` replays ``ring_jump_keeps_inputs``. The board runs a block
  ahead, so its ring input goes Excluded at the slip, and it ticks (22, 0)
  twice. Both frames of (22, 0) must go out without upstream, every upstream
  frame is used at most once (``test_flywheel.py`` checks this on the
  model's frames, and the bench compares every frame with them), and every
  input is back in use at (23, 8). It also reads ``INPUT_STATE`` at the jump
  tick, where the specification wants every input Excluded.
- ``jump_forward`` replays ``ring_jump_backward_only`` and
  ``ring_jump_waits_for_input``. The board runs a block behind. It still
  finds every upstream frame held at its tick, so its ring input is judged
  good and turns Candidate, but it is never used because no block 0 of the
  upstream comes before the jump. The jump skips (21, 59), so that frame is
  never sent, the frames after the jump go out without upstream, and every
  input is back at (23, 8). The upstream frame of (21, 23) is dropped,
  because after the slip it would leave at the same time as that of (21, 24).

The RTL of 003e9ac failed one check of ``jump_back``. At the jump tick
``INPUT_STATE`` read ``1a`` (both links Candidate, ring Excluded) where the
model gives ``15`` (every input Excluded). The timebase took the links that
carry the jump's first block as good for that block, so a link that was
Excluded turned Candidate a block early, and a link that was Candidate or
Used before the jump stayed in use through it. In this case the links are
used from (23, 0) either way and every ring frame matched, so only the state
read differed. Since 517f3a7 a jump tick clears the good flags of both links,
and the case passes (review row 33). The unit testbench case ``jump_reset``
covers the other half, with both links in use across a jump.

``stale_entry``, ``mid_second_release`` and ``jump_forward`` were also run
once each on a copy of the RTL with one fault. For ``jump_forward`` the
timebase judged the ring input without its wait after a seat or jump. The ring
input was then used from (22, 8), a second early, and 61 ring frames and two
``INPUT_STATE`` reads differed. Without the
second in the ring report compare, ``INPUT_STATE`` at tick (21, 8) shows the
ring input Candidate instead of Excluded. Without it in the lookup, the frame
sent for (22, 0) carries the groups of upstream frame (20, 0), and its first
copied group header holds second 20 instead of 22. With Candidate going to
Used on any good frame, the inputs are used in mid-second, and six
``INPUT_STATE`` reads and the masks of 85 ring frames differ. The two ctrl
cases were run on copies of commit 17c440a. With the clock detectors cleared
by the ctrl reset again, the first ctrl reset takes both
filterbank links and the ring input out, and 226 ring frame checks and five
register reads fail. With every session drawn from the LFSR, the previous
configuration already fails its check of the seated session. Without that
check in either run, the second run draws the previous session ``9992335c``
again at the same cycle, the stale write is applied, and the next read gets
the write's stored response, because the stale write took its sequence
number.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - Checks passed
     - Checks failed
   * - ``stale_entry``
     - as committed
     - 496
     - 0
   * - ``stale_entry``
     - ring report compared without the second (``timebase.v``)
     - 495
     - 1
   * - ``stale_entry``
     - upstream lookup compared without the second (``ring_composer.v``)
     - 495
     - 1
   * - ``mid_second_release``
     - as committed
     - 555
     - 0
   * - ``mid_second_release``
     - Candidate goes to Used without waiting for block 0 (``input_state.v``)
     - 464
     - 91
   * - ``jump_back``
     - 003e9ac, links good at a jump tick
     - 659
     - 1 (``INPUT_STATE`` at the jump tick)
   * - ``jump_back``
     - as committed
     - 660
     - 0
   * - ``jump_forward``
     - as committed
     - 657
     - 0
   * - ``jump_forward``
     - ring input judged without the wait after a seat or jump
       (``timebase.v``)
     - 594
     - 63
   * - ``ctrl_reset_in_flight``
     - as committed (7469fa9)
     - 891
     - 0
   * - ``ctrl_reset_in_flight``
     - clock detectors cleared by the ctrl reset (``bf_top.v``)
     - 660
     - 231
   * - ``session_reboot``
     - as committed (7469fa9)
     - 257
     - 0
   * - ``session_reboot``
     - every session drawn from the LFSR (``ctrl_port.v``), checks of the
       seated session taken out of both runs
     - 252
     - 4

Findings for the specification
------------------------------

- The specification lets a timestamp jump land on the block just ticked and
  process it twice, but says nothing about the input states. The model shows
  that the jumping board's own ring input, still Used, adds the repeated
  upstream frame a second time, and that a forward jump skips a slot with the
  input still Used. The specification should say that a jump counts as a
  missing frame on every input of the board.
- The specification says the neighbors find the repeated frame out of slot.
  In the model the copy sent again carries the right timestamp, replaces the
  early copy in the neighbor's buffer and is used once, which is also correct.
  The sentence should be changed to say so.
- The PPS re-phases the first block of a second, but a board one block early
  has already ticked that block when the PPS arrives. The model assumes the
  PPS then holds the next tick back, so the timestamps run on without a jump.
  The specification should state it.
- The interface document should add the decisions on the control port listed
  above, in particular that the session source is restarted neither by a
  control-domain reset nor by a reboot, and that two syncs never draw one
  session.
- A stale sync lowers the last number. This is safe, and it is why reads and
  writes must carry the session. It also tightens the wrap bound to
  M >= W + 2, which 32-bit numbers meet by far.
- The ring frame carries the full second and block index, and the receive
  buffer must compare both with the stored frame, not only the index used to
  address the buffer.
- One contributor bit per position cannot describe a board that has lost one
  of its two filterbank links. The specification settles this with the
  partial mask, and the model's single own input stands for "at least one link
  valid". A weight-set mismatch is settled too, since a board on another set
  adds nothing and is missing from the mask.
