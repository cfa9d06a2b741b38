Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Source
     - Frequency
     - Out-of-context target
   * - fb_a, fb_b
     - forwarded filterbank clock on the bank's PCLK pin, ECLKSYNCB, CLKDIVF
     - 300 MHz edge, 150 MHz SCLK
     - 200 MHz fabric
   * - ring_rx
     - forwarded ring clock on PCLKT3_0, ECLKSYNCB, CLKDIVF
     - 300 MHz edge, 150 MHz SCLK
     - 200 MHz fabric
   * - ring_tx
     - PLL0 CLKOP through ECLKSYNCB and CLKDIVF
     - 300 MHz edge, 150 MHz SCLK
     - 200 MHz fabric
   * - core
     - PLL0 CLKOS
     - 100 MHz
     - 133 MHz
   * - eth
     - PLL1 CLKOP, and CLKOS at 90 degrees for the RGMII transmit clocks
     - 125 MHz
     - 167 MHz
   * - eth_rx
     - ``eth2_rxc`` from the control port PHY
     - 125 MHz
     - 167 MHz
   * - ctrl
     - ``clk_osc``, the 25 MHz board oscillator
     - 25 MHz
     - 33 MHz

PLL0 takes the 25 MHz oscillator to a 600 MHz VCO and divides by 2 and 6.
It is placed on the lower-right PLL site, because bank 3's edge clocks accept
PLL outputs only from the right side.
PLL1 takes the same reference to 625 MHz and divides by 5. The customer's
seven clocks are the two filterbank link clocks, ring receive and transmit,
core, 125 MHz Ethernet and control. The receive clock of the control port PHY
is a separate 125 MHz source, so it is an eighth domain here.

The flash clock is not a domain. The flash controller drives it from a ctrl
register at a quarter of ``clk_osc`` (6.25 MHz) through USRMCLK, and its
budget is in ``timing_budgets.rst``.

Both filterbank links sit in bank 6 and both ring links in bank 3. Each side
of the device has two clock dividers, one per edge clock index, so the two
links of a side must use different edge clocks. nextpnr gives the second link
of a bank the second edge clock.

The I/O primitives run at the real 300 MHz edge clock. On grade 7 the
minimum pulse widths of the edge clock (1,524 ps for IDDRX2F and 1,425 ps for
ODDRX2F, Trellis timing data) leave 9% margin at 300 MHz. nextpnr does not
report pulse widths, so the timing script checks every edge clock and block
RAM clock against its grade's limit.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously through two flops of that domain (``reset_sync``). The sources
of each domain's reset are or-ed in one ctrl register (``reset_request``),
except the PLL lock, which is or-ed at the synchronizer because the clock of
that domain is the one that stops. The asynchronous reset input of a
synchronizer is therefore driven either by its ctrl register alone or by that
register and the inverted lock in one LUT. No other logic may drive it,
because a decode of several registers can glitch.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources
     - What a reset of this domain alone does
   * - fb_a, fb_b
     - clock-present detector, ``DOMAIN_RESET``, power-on
     - The link loses training and goes Down. Its six paths enter as zeros
       with their flags set, and it rejoins at a later second after
       training.
   * - ring_rx
     - clock-present detector, ``DOMAIN_RESET``, power-on
     - As above for the ring input. The board sends its own partial with
       the upstream positions missing from the mask.
   * - ring_tx
     - PLL0 lock, ``DOMAIN_RESET``, power-on
     - No frames are sent. The composer keeps its schedule and writes no
       transmit buffer while the reset status is set. The first frame after
       release is sent whole.
   * - core
     - PLL0 lock, ``DOMAIN_RESET``, power-on
     - Timebase unseated, pipelines and deframers cleared. A ring frame
       that is leaving is cut short, and the downstream board rejects it,
       unless its last word pair has already crossed to ring_tx. Accumulator
       and weight memories keep their contents. The epoch increments at
       release and the seconds touched are disturbed. Core registers reached
       from ctrl answer ``IN_RESET``.
   * - eth
     - PLL1 lock, ``DOMAIN_RESET``, power-on
     - Beamlet packets that the reset keeps from leaving whole, a cut one
       included, are dropped and counted in ``PACKET_DROPS``. Control
       responses are lost, the host repeats the request and gets the stored
       response.
   * - eth_rx
     - clock-present detector, ``DOMAIN_RESET``, power-on
     - Control requests are not received.
   * - ctrl
     - ``DOMAIN_RESET`` bit 7 (1,024 cycles, starting once the response
       has left), power-on (1,024 cycles from configuration)
     - Protocol engine, register bus and flash controller cleared, session
       lost, frames received meanwhile dropped. Configuration registers,
       the session sources, the clock detectors and an accepted reboot keep
       their state, because they are cleared only at configuration.

The ctrl reset is a register of its own domain (``ctrl_rst``), set by the
power-on counter or by a 1,024-cycle pulse. The pulse counter is cleared only
at configuration, so the reset it drives cannot cut itself short. The clock
detectors and the domain reset requests do not follow the ctrl reset, so
resetting ctrl resets no other domain.

Every unit of the core, eth and eth_rx domains takes its reset from a flop
of its own (``reset_copy``) that follows the synchronizer one cycle later. The
units then leave reset on the same edge, and no released reset is routed
across the device within one cycle. The reset status that ctrl reads and the
crossings carry back comes from such a copy too, so it changes on the same
edge as the units. Every unit uses its reset synchronously.

The core has a second reset synchronizer (``core_power_on``) that carries the
power-on reset alone. It clears the epoch and the weight banks, which a core
reset leaves untouched. The lock of PLL1 also reaches ctrl through two flops,
and the PHYs are held in reset until it is set.

No port accepts a transfer while the logic behind it is in reset. Every
crossing carries the destination's reset status back to the source, which
then holds its request. Every handshake out of ctrl holds its request while
ctrl is in reset, and the control port receiver sees the ctrl reset through
its own synchronizer and drops the frames that meet it. The tests reset each domain alone, in mid-traffic,
and make an access in the first cycle after each reset ends.

Crossings
---------

Every crossing is asynchronous. nextpnr has no false path, so a script reads
the routed delay of every crossing net and checks it against the bound below.
For a Gray pointer the bound has two parts: the delay of every bit below the
destination period, and the spread between its bits, clock skew included,
below one source clock period, so the bits can never arrive out of order.

A reset synchronizer has its data input tied to a constant and takes the
crossing on its asynchronous reset input. Its bound applies to the path from
the ctrl register or the PLL lock output to that input, the LUT included, and
both of its flops must share the reset net. The lock outputs of the two PLLs
(PLL0 lock and PLL1 lock) are sources of their own, asynchronous to every
domain.

Each row lists the instances that carry it, and the first flop (``_sync0``)
of every synchronizer in the routed design must belong to exactly one row by
instance, source and destination. Every row must in turn be matched by a
synchronizer for each pair of domains that it names. A row may name the
following group of domains, which the script expands as listed:

.. list-table::
   :header-rows: 1

   * - Group
     - Domains
   * - every other domain
     - fb_a, fb_b, ring_rx, ring_tx, core, eth, eth_rx

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Data
     - Synchronizer
     - Instances
     - Bound on routed delay
   * - fb_a, fb_b, ring_rx
     - core
     - word pairs
     - ``async_fifo``, Gray write pointer, two flops
     - ``fb_a_phy.pair_fifo``, ``fb_b_phy.pair_fifo``,
       ``ring_rx_phy.pair_fifo``
     - 10 ns, spread 6.6 ns
   * - core
     - fb_a, fb_b, ring_rx
     - FIFO read pointer
     - ``async_fifo``, Gray read pointer, two flops
     - ``fb_a_phy.pair_fifo``, ``fb_b_phy.pair_fifo``,
       ``ring_rx_phy.pair_fifo``
     - 6.6 ns, spread 10 ns
   * - fb_a, fb_b, ring_rx
     - core
     - ``link_trained``
     - ``sync_bits``
     - ``fb_a_phy.status_sync``, ``fb_b_phy.status_sync``,
       ``ring_rx_phy.status_sync``
     - 10 ns
   * - core
     - ring_tx
     - frame word pairs
     - ``async_fifo``, Gray write pointer, two flops
     - ``ring_transmitter.line_fifo``
     - 6.6 ns, spread 10 ns
   * - ring_tx
     - core
     - FIFO read pointer
     - ``async_fifo``, Gray read pointer, two flops
     - ``ring_transmitter.line_fifo``
     - 10 ns, spread 6.6 ns
   * - ring_tx
     - core
     - running (reset status)
     - ``sync_bits``
     - ``ring_transmitter.running_crossing``
     - 10 ns
   * - eth
     - core
     - reset status of each beamlet port
     - ``sync_bits``
     - ``packer.reader_reset_sync``
     - 10 ns
   * - core
     - eth
     - beamlet packet buffer and packet count
     - dual-clock EBR, Johnson count modulo 6 in ``sync_bits``
     - ``packer.ports[0].write_sync``, ``packer.ports[1].write_sync``
     - 8 ns, spread 10 ns
   * - eth
     - core
     - packet read count and lost count
     - Johnson counts modulo 6 and 8 in ``sync_bits``
     - ``packer.ports[0].read_sync``, ``packer.ports[1].read_sync``
     - 10 ns, spread 8 ns
   * - eth_rx
     - ctrl
     - request FIFO
     - ``async_fifo``, Gray write pointer, two flops
     - ``control_port.request_fifo``
     - 40 ns, spread 8 ns
   * - ctrl
     - eth_rx
     - request FIFO read pointer
     - ``async_fifo``, Gray read pointer, two flops
     - ``control_port.request_fifo``
     - 8 ns, spread 40 ns
   * - ctrl
     - eth
     - response memory
     - dual-clock EBR, read only after the send toggle arrives
     - none
     - none in fabric
   * - ctrl
     - eth
     - response send toggle and slot, done acknowledge
     - ``handshake``, data held
     - ``control_port.send_handshake``, ``control_port.done_handshake``
     - 16 ns
   * - eth
     - ctrl
     - response done toggle, handshake acknowledges
     - ``handshake``
     - ``control_port.done_handshake``, ``control_port.send_handshake``,
       ``registers.address_handshake``
     - 40 ns
   * - ctrl
     - core
     - register request, response acknowledge
     - ``handshake``, data held
     - ``core_registers.request_handshake``,
       ``core_registers.response_handshake``
     - 20 ns
   * - ctrl
     - core
     - copy of the configuration registers
     - ``config_sync`` through ``handshake``, data held
     - ``core_config.refresh``
     - 20 ns
   * - core
     - ctrl
     - register response, handshake acknowledges
     - ``handshake``, data held
     - ``core_registers.response_handshake``,
       ``core_registers.request_handshake``, ``core_config.refresh``
     - 80 ns
   * - core
     - ctrl
     - timebase seated, second and block of the latest tick, for the
       session draw
     - ``config_sync`` through ``handshake``, data held
     - ``session_clock.refresh``
     - 80 ns
   * - ctrl
     - core
     - acknowledge of the station time copy
     - ``handshake``
     - ``session_clock.refresh``
     - 20 ns
   * - ctrl
     - eth_rx
     - ctrl reset, for dropping frames
     - ``sync_bits``
     - ``control_port.ctrl_reset_sync``
     - 8 ns
   * - ctrl
     - core
     - weight memories
     - dual-clock EBR, ctrl side guarded by the arm state
     - none
     - none in fabric
   * - core
     - ctrl
     - arm state (bank, armed) as a 2-bit Gray code
     - ``sync_bits``
     - ``registers.arm_sync``
     - 40 ns, spread 10 ns
   * - ctrl
     - eth
     - addresses and ports
     - ``handshake``, data held
     - ``registers.address_handshake``
     - 16 ns
   * - ``pps_in``
     - core
     - PPS
     - two flops and edge detector
     - ``pps_sync0``
     - pin to first flop only
   * - ctrl
     - every other domain
     - reset request, and the power-on copy for the core
     - ``reset_sync``
     - ``fb_a_reset``, ``fb_b_reset``, ``ring_rx_reset``, ``ring_tx_reset``,
       ``core_reset``, ``core_power_on``, ``eth_reset``, ``eth_rx_reset``
     - destination period
   * - PLL0 lock
     - ring_tx, core
     - loss of lock
     - ``reset_sync``
     - ``ring_tx_reset``, ``core_reset``
     - destination period
   * - PLL1 lock
     - eth
     - loss of lock
     - ``reset_sync``
     - ``eth_reset``
     - destination period
   * - fb_a, fb_b, ring_rx, eth_rx
     - ctrl
     - clock-present toggle
     - ``clock_present``, two flops
     - ``fb_a_watch``, ``fb_b_watch``, ``ring_rx_watch``, ``eth_rx_watch``
     - 40 ns
   * - every other domain
     - ctrl
     - reset status for ``RESET_STATUS`` and ``IN_RESET``
     - ``sync_bits``
     - ``registers.reset_sync``
     - 40 ns
   * - PLL1 lock
     - ctrl
     - lock for the PHY reset
     - ``sync_bits``
     - ``pll1_lock_sync``
     - 40 ns

The weight memories need no fabric bound because the ctrl side writes only the
idle bank, and its view of the arm state moves through a Gray code: 0 (bank 0
active), 1 (bank 0 active, armed), 3 (bank 1 active), 2 (bank 1 active,
armed). A stale view is always an earlier state, which either refuses the
write or names the same idle bank.

The scale codes do not cross. Their memories are in the core, and a code
write travels as a core register request through the request handshake of
``core_regs``. It is judged against the arm state and the grid hold, and
written, in one core cycle, so the grid hold no longer crosses to ctrl.

Data words
~~~~~~~~~~

A synchronizer makes the toggle or pointer safe, but the word it guards
crosses without one, so the script also times every data path between two
domains in the routed design. It traces each path from a flop, distributed
RAM or block RAM output of one domain to a flop, RAM write pin or block RAM
input of another, and adds the routed delay of every pin on the way and the
worst cell delay of the grade for every LUT. A path that does not start at a
handshake's ``data_hold`` register or a FIFO's memory fails, unless it ends on
a ``_sync0`` flop and is timed as above.

For a ``handshake`` (also inside ``config_sync``) the source loads
``data_hold`` and flips ``request`` on the same edge, at time 0. The request
reaches ``request_sync0`` after its earliest clock-to-out and routed delay
``t_r``. The first destination edge that can take it comes no earlier than
``t_r - t_hold``, because a flop sampling within its hold window may still
resolve to the new value. ``request_sync1`` follows one destination period
``T`` later and the capture register loads the word on the edge after that,
so every data bit must settle before

``t_data + t_setup + 2 t_skew < t_r - t_hold + 2 T``

where ``t_data`` is the latest clock-to-out plus path delay of a data bit and
``t_skew`` is the skew of one clock tree, counted once for each side. yosys
merges some ``dst_data`` bits into the registers they feed (for example
``core_registers.write``). Such a register is accepted only if the output of
``request_sync1`` reaches its data or enable input. The other direction needs
no check, because the source changes ``data_hold`` only after the acknowledge
has come back through two source flops.

For an ``async_fifo`` the write side stores the word and moves ``wr_gray`` on
the same edge. The read side takes the pointer into ``wr_gray_sync0`` no
earlier than ``t_p - t_hold``, into ``wr_gray_sync1`` one read period later,
clears ``empty`` on the next edge and loads ``rd_data`` on the one after, so

``t_mem + t_setup + 2 t_skew < t_p - t_hold + 3 T``

with ``t_p`` the shortest pointer path over all bits. For distributed RAM,
``t_mem`` is the WCK to F delay of the RAM (SDPRAME in the Trellis timing
data) plus the routed path to ``rd_data``. A block RAM reads inside itself, so
for ``control_port.request_fifo`` the script requires the time from the write
edge to the first possible read edge, ``t_p - t_hold + 3 T - 2 t_skew``, to
exceed one write period. The device data give no figure for a read on one
port of a word just written on the other, so that one-period figure is
assumed. A writer reuses an entry only after the read pointer has passed its
own two flops, so an entry is never overwritten while it is read.

The dual-clock block RAMs that no FIFO pointer guards (the weight memories,
the response memory and the beamlet packet buffers) are listed by the script
and not timed. Their rows above say what protects them.

Clock skew
~~~~~~~~~~

The skew of a global clock tree is taken as 0.5 ns (assumed), and the script
prints it as such. Neither tool gives a figure. nextpnr gives every pin on the
global network zero delay (0.000 ns on all 113 synchronizer clock pins of
both grades in run 10, seed 2), and the Trellis interconnect data of grades 7
and 8 have delay classes for the fabric wires, slice and EBR only, none for
the global spines and branches.
