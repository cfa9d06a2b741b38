RTL partition
=============

The RTL is split into units that meet at a few fixed interfaces in the core
domain. Each unit is timed alone out of context (see ``clocks.rst`` for the
targets) and tested against the model at these interfaces before the top
level is assembled.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Files
     - Clock domains
   * - Clocks and resets
     - ``rtl/top/clocks.v``, ``rtl/common/reset_sync.v``,
       ``rtl/common/clock_present.v``
     - all
   * - Link capture
     - ``rtl/link/link_phy.v`` (parameter ``PAIRS`` = 10 or 8)
     - fb_a, fb_b, ring_rx, core
   * - Filterbank deframer and buffer
     - ``rtl/link/fb_deframer.v``, ``rtl/link/fb_buffer.v``
     - core
   * - Timebase and input states
     - ``rtl/core/timebase.v``, ``rtl/core/input_state.v``
     - core
   * - Aligner
     - ``rtl/core/aligner.v``
     - core
   * - Beamformer lanes, adder tree, local partial delay buffer
     - ``rtl/bf/beamformer.v``, ``rtl/bf/bf_lane.v``, ``rtl/bf/bf_tree.v``,
       ``rtl/bf/partial_delay.v``
     - core, ctrl (weight write port)
   * - Ring deframer, composer and transmitter
     - ``rtl/ring/ring_deframer.v``, ``rtl/ring/ring_composer.v``,
       ``rtl/ring/ring_tx.v``
     - core, ring_tx
   * - Correlator
     - ``rtl/corr/own_store.v``, ``rtl/corr/fanout.v``,
       ``rtl/corr/corr_cell.v``, ``rtl/corr/correlator.v``
     - core
   * - Power statistics
     - ``rtl/stats/subband_power.v``, ``rtl/stats/beamlet_power.v``
     - core
   * - Overflow and DC-offset counts
     - ``rtl/stats/path_stats.v``
     - core
   * - Requantizer and beamlet ports
     - ``rtl/eth/requant.v``, ``rtl/eth/beamlet_packer.v``,
       ``rtl/eth/eth_tx.v``, ``rtl/eth/rgmii_tx.v``
     - core, eth
   * - Control port and register bus
     - ``rtl/ctrl/rgmii_rx.v``, ``rtl/ctrl/ctrl_port.v``,
       ``rtl/ctrl/regbus.v``, ``rtl/ctrl/core_regs.v``,
       ``rtl/ctrl/flash_ctrl.v``
     - eth_rx, eth, ctrl, core
   * - Shared primitives
     - ``rtl/common/async_fifo.v``, ``rtl/common/sync_bits.v``,
       ``rtl/common/handshake.v``, ``rtl/common/crc32.v``,
       ``rtl/common/ebr_ram.v``
     -
   * - Top level
     - ``rtl/top/bf_top.v``
     -

Block RAM with registered output
--------------------------------

yosys maps an inferred memory to DP16KD without its output register, whose
clock-to-output of 5.05 ns on grade 7 leaves too little of an eth or core
cycle. ``ebr_ram`` instantiates DP16KD as a simple dual-port RAM with the
output register always on (ports ``wr_clk``, ``wr_en``, ``wr_address``,
``wr_data``, ``rd_clk``, ``rd_en``, ``rd_address``, ``rd_data``). Data leave two
read-clock edges after their address, the RAM reset pins are unused and the
contents start at zero. It takes the narrowest tile that holds the depth, the
36-bit mode up to 512 words. With ``ENABLES`` set to 4, a 512 x 36 tile
takes one write enable for each 9-bit lane. The eth packet buffer, the control
port's response memory, the local partial delay buffer, the filterbank frame
buffers and the scale codes use it. The delay buffer and the frame buffers select between tiles
after the output registers, so their read data are combinational from those
registers.

Core-domain interfaces
----------------------

Every signal below is registered at its source and named as in the RTL. A
pulse is high for one core cycle.

Tick bus (timebase to every unit):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tick``
     - 1
     - pulse that starts block ``T``
   * - ``tick_second``, ``tick_block``
     - 32, 18
     - timestamp ``T``
   * - ``tick_seated``
     - 1
     - timebase seated; when clear, no unit writes accumulators or frames
   * - ``tick_disturbed``
     - 1
     - second of ``T`` is disturbed
   * - ``tick_epoch``
     - 4
     - epoch for tags
   * - ``tick_valid_a``, ``tick_valid_b``, ``tick_valid_ring``
     - 1 each
     - input valid for block ``T`` (ring: for the upstream frame used in
       this slot)
   * - ``tick_last_block``
     - 1
     - ``T`` is the last block of its second

Frame report (each deframer to the timebase): ``frame_done`` pulse,
``frame_ok`` (accepted), ``frame_second``, ``frame_block``, ``frame_slot``
(buffer slot written, 2 bits). A filterbank buffer holds four frames in slots
used round robin. Each slot keeps its timestamp and an accepted bit, and the
aligner finds block ``T`` by comparing the four tags.

Sample issue (aligner to lanes, subband power and own store): in cycles 0 to
383 after a tick (plus a fixed latency), ``issue_valid``, ``issue_index``
(9 bits, ``2 b + pol``) and ``issue_i[a]``, ``issue_q[a]`` for lanes
``a`` = 0 to 5, zero for an invalid link. The filterbank buffer is 72 bits
wide and holds paths ``pol``, ``pol + 2``, ``pol + 4`` of one link in one
word, so each issue cycle reads one word of each link.

Local partial (adder tree to the delay buffer and the composer):
``partial_valid``, ``partial_index`` (9 bits), ``partial_i``, ``partial_q``
(18 bits each). The delay buffer is written in slot ``T mod 17`` and read
``2 + 2k`` slots behind.

Ring composition (composer): at tick ``T'`` the composer forms the frame of
block ``T = T' - 2 - 2k``. Two paths run side by side, because one write port
cannot take the 751 words of a frame within ``MIN_SPACING`` cycles.

- Sums path: it reads the upstream sums of that frame from the ring receive
  sums buffer and the local partial from the delay buffer, adds with
  saturation and writes one 40-bit sum a cycle into the transmit sums buffer.
- Group path: it reads the own group (kept by the composer for ``2 + 2k``
  blocks) and the upstream groups from the ring receive group buffer, one
  sample a cycle, writes them into the transmit group buffer and sends the
  same samples to the correlator.

Both transmit buffers are core-clock EBRs with two frame slots. A core-side
reader starts ``TX_LEAD`` = 100 core cycles after the tick, packs the 40-bit
sums into 32-bit words, adds the CRC and passes word pairs through an
``async_fifo`` to ring_tx, which holds only the FIFO read, a word select and
the ODDRX2F outputs. The EBR clock-to-output of 5.05 ns on speed 7 exceeds the
5 ns of the 200 MHz SCLK target, so no EBR is read in the SCLK domain. The
reader forms up to one pair a cycle against the line's 0.75, so the line never
runs dry, and the closest read follows its write by 16 cycles.

Frame code bank (composer to the packer): ``out_code_bank``, valid with
``out_header_valid``, is the physical weight bank whose codes the frame's sums
take. The composer stores the block's ``active_bank`` in the own-store row of
the block at its history write, beside both weight-set numbers, and the frame
decision takes that bank or the other one. With ``out_grid_lost`` the packer
sends zeros.

Link capture output (link_phy to a deframer): ``pair_valid`` and
``pair_data`` (two words, the earlier in the upper half). Pairs arrive on 75%
of core cycles. Idle words are passed on, and the deframer finds the sync
word in either half.

Correlator stream (composer to the fan-out): for each of the eight groups of
the slot, 48 entries with ``corr_valid``, ``corr_source`` (3), ``corr_j``
(2), ``corr_p`` (4), ``corr_r_i``, ``corr_r_q`` (12 each),
``corr_store_block`` (5 bits, own store slot of the group's block),
``corr_bank``, ``corr_tag`` (6), ``corr_restart`` (the restart bit of the
group's block, from the own-store row of block A or W), ``corr_product_valid`` (source link and group
valid; each cell adds its own link validity). The fan-out registers the stream
in a tree so that each cell sees it a fixed number of cycles later.

Partial-sum scale
-----------------

The scale codes live in the core, in ``grid_codes``: one 512 x 36
``ebr_ram`` tile addressed by {bank, slot}, with a 9-bit lane each for the
exponents (4 bits) and mantissas (7 bits, U - 128, so that an empty memory
reads U = 128) of polarizations X and Y. Each lane has its own write enable,
so an exponent and a mantissa write never touch each other, and a write of
both polarizations enables two lanes in the same cycle. The memories have one read port, shared by the
requantizer and the host. A host read takes a cycle in which the packer does
not read, at most one block later.

Code registers are not weight-port paths. ``regbus`` decodes the eight code
ranges into core target 27 with {active, both, field, polarization, slot} in
the request index and the range check of the write data in the request word,
and ``core_regs`` passes the request to ``grid_codes`` as a one-cycle
``code_req``. In that cycle ``grid_codes`` judges the write against
``weights_armed``, ``grid_hold`` and ``grid_hold_rise`` (the hold-set term of
``arm_control`` in the same cycle), in the order ``ARMED``, ``HELD``,
``RANGE``, and registers the write into the idle bank, which lands on the
next edge. ``core_regs`` launches the answer from ``C_WAIT`` in the cycle of
``code_done``, so the answer and the memory write take the same edge, and a
core reset on that edge stops both.

The hold is a flop in ``arm_control``. A ``WEIGHT_SET_NUMBER`` write that
changes the idle number loads a release count of 17, each later tick counts
it down, and the hold clears at the 17th. A hold set, a core reset or
configuration cancel the count. At the closing board the composer sends
``out_idle_grid`` with ``out_weight_set`` for a frame that takes the other
bank, and this sets the hold only when the number equals the idle number
that the cycle leaves.

The packer reads the code of every sum from the frame's code bank with the
sum's slot and polarization, and waits four cycles for it. The requantizer
``requant`` then takes seven stages:

- operand registers, and the drop ``REQUANT_SHIFT`` + e clamped at 21, which
  is s - 7 clamped at s = 28;
- sum[19:2] x U on one 18 x 9 signed MULT18X18D a component, with registers
  on both sides only, and sum[1:0] x U formed in fabric beside it, because a
  20 x 9 product maps to two multipliers;
- the 28-bit product add, with both rounding offsets decoded from the drop a
  cycle ahead of the rounding add;
- the offset select and the 29-bit rounding add;
- a shifter in two stages (by 8, then by 1);
- saturation to +/-127.

The header strobe is delayed by the seven cycles the code read and the new
stages add, so packets and beamlet positions are those of release 1.1 at
U = 128 and e <= 3.

Each port's reader counts the packets that an eth reset loses: every step of
its read count in reset, and a frame whose last byte has not reached the line
register when the reset starts. The count is a Johnson code modulo 8 that
crosses to the core in the read count's synchronizer, where one loss a cycle
is taken from it. ``packet_drop`` carries up to four drops a cycle (a writer
drop and a reader loss on each port), and ``core_regs`` adds them with
saturation.

Accumulator memory
------------------

Each correlator cell keeps its 768 words of 90 bits in five 1,024 x 18 EBRs
used as one read port and one write port. The read-modify-write pipeline reads
a word, forms ``tag_match ? acc + product : product``, and writes it back a
fixed number of cycles later. Because every word is touched once a block, the
pipeline needs no bypass. Readout reads the same port in cycles without an
issue.

The timebase keeps one mark per bank, set at configuration, at the release
of a core reset and at a jump, and not cleared by a core reset. A seated tick
of a block whose second has a marked bank's parity carries ``tick_restart``
and clears the mark. The composer stores the bit in the block's own-store
row, so the group of a block carries it on ``corr_restart`` whether it is
issued in the block's own slot or 2N blocks later, and the fan-out gives
each group of three cells a copy. In a cell four copies of it block the tag
match of each quarter of the word, so the product is written and not added.
The fan-out starts the valid-block count of a restart entry from a cleared
word. The subband power and ``path_stats`` take ``tick_restart`` with the
block context at the tick, and ``beamlet_power`` keeps a 17-entry history of
it beside its epoch history and takes the bit of the frame's block,
2 + 2k ticks back, for its power words and its ``BEAMLET_POWER_SETS`` word.

Power statistics
----------------

The subband power squares each sample on a MULT18X18D with only its output
register in use (``rtl/common/mult_square.v``), so the product leaves the
block from a flop. Its input flops load only on issue cycles. Without the
enable yosys merged the other units' copies of the issue stream into them,
and the flops drove 996 loads across the device, where they now drive 432
multipliers of their own (``runs/ooc-units.md``).

Overflow and DC-offset counts
-----------------------------

``path_stats`` sits beside the subband power on the issue stream and keeps
both banks in flip-flops, 86 bits a path and bank (overflow count, DC sums
of I and Q) and the bank words (blocks summed, DC slot, tag). It uses no
EBR or multiplier, and a read does not wait for an idle issue cycle as the
power statistics do.

- Each path has one adder per count, shared by its two banks and used in the
  cycles of its polarization. The operand is the word of the block's bank,
  or zero at the path's first sample in a restarted bank.
- The restart is decided at the tick from the bank's tag and taken over at
  the first issue. It reaches the counters through a flop of its own for
  each path, one load per bit of the path's 86-bit word. A correlator cell's
  tag compare that drove a clear of 84 bits in the same cycle missed the core
  clock on grade 7 (``runs/pnr-grade7.md``, run 8).
- A core reset writes zero into both banks through the same adders, so the
  words need no reset net. ``DC_SLOT`` and its latched copy take only the
  power-on reset ``core_por``.
- The DC-slot compare takes a registered copy of the issue index for each
  lane, so the index flops of the aligner do not reach the comparators.
- Between its own cycles a path's operand is zero unless the readout asks
  for the path, and then shows the requested bank. The readout takes the OR
  of the six paths of one polarization in a cycle in which they do not add,
  so it needs no 24-way multiplexer. It answers 4 or 5 core cycles after
  ``rd_req``.

``beamlet_power`` keeps the ``BEAMLET_POWER_SETS`` word of each bank from
``out_weight_set``, the composer's weight-set number of the outgoing frame,
valid with ``out_header_valid``. The word restarts with the first frame
whose tag differs from the bank's or whose block restarts the bank, as the
power words do. ``path_stats``
only multiplexes it into its readout.
