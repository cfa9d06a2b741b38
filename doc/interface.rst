Board interface
===============

This note gives what is seen at the board's ports and registers. Formats,
timing and ring behavior are in ``specification.rst``. The pins are in
``pins.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Signal
     - Protocol
   * - Filterbank link A
     - in
     - ``fb_a_clk``, ``fb_a_data[9:0]``, LVDS
     - 600 Mb/s a pair, filterbank frames
   * - Filterbank link B
     - in
     - ``fb_b_clk``, ``fb_b_data[9:0]``, LVDS
     - as link A
   * - Ring receive
     - in
     - ``ring_rx_clk``, ``ring_rx_data[7:0]``, LVDS
     - 600 Mb/s a pair, ring frames
   * - Ring transmit
     - out
     - ``ring_tx_clk``, ``ring_tx_data[7:0]``, LVDS
     - as ring receive
   * - Beamlet port 0 and 1
     - out
     - ``eth0_*``, ``eth1_*``, RGMII transmit
     - Ethernet, IPv4, UDP beamlet packets
   * - Control port
     - in and out
     - ``eth2_*``, RGMII
     - ARP, IPv4, UDP register protocol
   * - PHY management
     - out, in and out
     - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``
     - held in reset until the Ethernet PLL locks; MDIO left to the PHY
       defaults
   * - PPS
     - in
     - ``pps_in``
     - rising edge marks the second
   * - Reboot
     - out
     - ``reboot_n``
     - low for 1 ms reloads the device (wired to PROGRAMN)
   * - Flash
     - in and out
     - configuration SPI pins, clock through USRMCLK
     - SPI mode 0
   * - Board identity
     - in
     - ``board_id[2:0]``
     - strap pins, read once after configuration
   * - Status LEDs
     - out
     - ``led[3:0]``
     - 0 timebase seated, 1 all inputs used, 2 lit for about 84 ms after
       each control request, 3 lit for about 84 ms after each PPS rising
       edge

Control port
------------

The board answers ARP requests for its own IPv4 address and ignores every
other frame except IPv4 UDP datagrams to its control UDP port. The reset
address is ``10.0.0.(16 + board_id)``, MAC ``02:50:42:46:00:(board_id)``,
control port 4660. Requests are executed one at a time, in arrival order.

Every request and response starts with a 20-byte header, big-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic ``5042``
   * - 2
     - version, 1
   * - 3
     - opcode: 1 read, 2 write, 3 sync
   * - 4 to 7
     - session
   * - 8 to 11
     - sequence number
   * - 12 to 15
     - register address (32-bit words)
   * - 16 to 17
     - word count, 1 to 256 (sync: 1)
   * - 18 to 19
     - status (zero in a request)

A write request carries its words after the header. A read response carries
the words read. A request of ``count`` words reaches consecutive addresses.
Multi-word reads and writes run in order and stop at the first refused word.
The response gives the number of words executed, the status of the first
refusal and, for a read, the words read before it.

The header is checked first. A request whose magic, version or opcode is
wrong, whose count is out of range, or whose UDP payload is not 20 bytes
plus 4 for each word of a write (20 bytes for a read or a sync) gets
``BAD_REQUEST``, whatever its session. A request refused with
``BAD_REQUEST`` or ``BAD_SESSION`` is answered with its own sequence number
and changes neither the session, the last sequence number nor the stored
response.

Frame checks
~~~~~~~~~~~~

A frame that fails any check below is dropped without a response and changes
nothing. No register counts these drops, and no ICMP message is sent.

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
   * - FCS wrong, RX_ER in the frame, or shorter than 64 bytes with the FCS
     - dropped
   * - Longer than 1,518 bytes with the FCS
     - dropped
   * - A byte other than ``55`` before the start frame delimiter
     - dropped. Any number of preamble bytes is accepted, none included.
   * - EtherType other than ``0800`` and ``0806``, VLAN-tagged frames
       included
     - dropped
   * - ARP request (hardware type 1, protocol ``0800``, lengths 6 and 4,
       operation 1) for the board's IPv4 address, to the broadcast address
       or the board's MAC
     - ARP reply from the board's MAC and IPv4 address to the sender
   * - Any other ARP frame
     - dropped
   * - IPv4 to a MAC other than the board's, broadcast included
     - dropped
   * - IPv4 header with options, a version other than 4, a wrong checksum,
       MF set or a fragment offset, a protocol other than UDP, or a
       destination other than ``IP_ADDRESS``
     - dropped. DF may be set.
   * - IPv4 total length beyond the frame, or other than the UDP length
       plus 20 (the frame may be padded beyond it)
     - dropped
   * - UDP length below 28, a payload shorter than the request header
     - dropped
   * - UDP checksum not zero and wrong
     - dropped. A zero checksum is not checked.
   * - UDP destination port other than ``CTRL_UDP_PORT``
     - dropped

Replay
~~~~~~

The board keeps its session number, the sequence number of the last request
it executed and that request's stored response.

- Sync executes whatever the session field holds, unless its sequence number
  equals the last one and the stored response is a sync response, in which
  case that response is sent again. It draws a new nonzero session number
  (below), sets the last sequence number to its own and returns the session
  in its one data word.
- A sync that executes or gets the stored response also clears
  ``DOMAIN_RESET`` bit 5, which ends a held eth reset, and its response is
  sent once the eth domain is out of reset (Requests that meet). An ARP
  request for the board's address does the same.
- A read or write whose session differs from the board's, or that arrives
  before any sync, gets status ``BAD_SESSION`` and changes nothing.
- Otherwise, with ``d = (sequence - last) mod 2^32``: ``d = 0`` sends the
  stored response again without executing; ``0 < d < 2^31`` executes and
  stores the new response; any other ``d`` is an old duplicate and is dropped
  without a response.

The host keeps one request outstanding, repeats it with the same sequence
number until it sees the response, and then moves to the next number. It
ignores a response with another sequence number. ``BAD_SESSION`` echoes the
request's sequence number. After it the host sends a sync with its next
number, and reads back or rewrites a write that was refused this way,
because an earlier copy of it may have been applied.

A ctrl reset and a reboot both clear the session, the last sequence number
and the stored response. A stale sync that arrives afterwards executes, so the
session it draws must differ from the one that old copies of reads and writes
still carry. Sessions are drawn as follows.

- While the timebase is seated, the session is the timestamp of the latest
  tick, as ctrl sees it a few ctrl cycles after the core: bit 31 set, the
  second modulo 2^13 in bits 30 to 18 and the block index in bits 17 to 0. A sync whose latest tick is the one of the previous
  seated draw waits for the next tick. After a backward timestamp jump, or
  after 1,023 ctrl cycles without a new tick, it takes the previous draw plus
  one instead. Draws are ordered on the whole second and the block, and the
  previous draw is kept from configuration on, so every seated draw is later
  than the one before it and a ctrl reset never repeats one.
- Before the timebase is seated, after configuration or after a core reset,
  bit 31 is clear, bits 30 to 1 come from a free-running 32-bit LFSR and bit 0
  is set. The LFSR is not touched by a ctrl reset.

Two seated draws can take the same session only when they lie a multiple of
2^13 seconds (2 h 16 min) apart. Across a reboot the station time runs on, so
a seated session drawn after the reboot differs from every seated session
drawn before it less than 2^13 seconds earlier, and seated and unseated
sessions never meet. This holds by design. Two cases are left to timing. The
LFSR restarts at configuration, so an unseated sync that executes at the same
ctrl cycle after configuration as an unseated sync before the reboot draws
the same session. A station time that jumps backwards before a reboot can
also bring a later draw onto an earlier session.

An old duplicate arriving after a reset or a reboot is therefore refused, and
every write is applied at most once per sequence number. A duplicated old
sync can end the host's session or move the last sequence number backwards.
The host then syncs again and nothing is executed twice, because reads and
writes carry the session. The sequence space must exceed the numbers in flight
by two, which 32 bits do by far. These rules were checked with the
control-port model in ``protocol_models.rst``.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     -
   * - 1
     - ``BAD_SESSION``
     - no sync since reset, or another session
   * - 2
     - ``BAD_REQUEST``
     - magic, version, opcode or count out of range, or a payload length
       that does not match the count
   * - 3
     - ``BAD_ADDRESS``
     - no register at the address
   * - 4
     - ``READ_ONLY``
     - write to a read-only register
   * - 5
     - ``ARMED``
     - weight, scale code or select write while a swap is armed
   * - 6
     - ``LATE``
     - arm less than 64 blocks before the first block of its second
   * - 7
     - ``BUSY``
     - second arm of one kind, reboot or flash command while the flash is busy
   * - 8
     - ``RANGE``
     - weight with I^2 + Q^2 > 2^30, exponent above 15, mantissa outside 128
       to 255, slot above 191, ``DC_SLOT`` from 192 to 254 or above 255,
       protected flash address
   * - 9
     - ``IN_RESET``
     - the domain behind the register is in reset, or a core register gave
       no answer within 4,096 ctrl cycles
   * - 10
     - ``UNSEATED``
     - arm while the timebase is unseated
   * - 11
     - ``HELD``
     - scale code write while the grid hold is set (Arm rules)

Register map
------------

Addresses count 32-bit words. Unused bits read as zero. Registers marked R
are read-only, W write-only (reads return zero). An address with no register
gives ``BAD_ADDRESS``, and a write to an R register or R region
``READ_ONLY``. Weight and code slots above 191 and weight paths above 11 have
no register. Values in code font are hexadecimal, the others decimal. Both
banks of ``WEIGHT``, ``SELECT_SLOTS`` and the code ranges start with the reset
values below, and the active and idle set numbers with 0.

A write of ``MAC_HI``, ``MAC_LO``, ``IP_ADDRESS`` or ``CTRL_UDP_PORT``
applies to every frame received after it. Its own response is sent from the
new identity, so the host sends the next request, and any repeat of this one,
to the new identity, and ARP is answered for the new address only. Beamlet
packets carry the board's MAC and IPv4 address and the destination registers.
Like ``OUTPUT_ENABLE``, these are meant to be written while the beamlet
outputs are disabled.

``RING_CONFIG``, ``REQUANT_SHIFT``, ``PPS_OFFSET`` and ``OUTPUT_ENABLE`` are
held in the ctrl domain and copied to the core by a free-running handshake.
Every core unit takes its own registered copy, all in the same core cycle, so
a write takes effect in the core at no defined tick, within one handshake
round trip (a few ctrl cycles) and one core cycle after its response. They are
meant to be written while the board is off the ring or its outputs are
disabled.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0000``
     - ``IMAGE_ID``
     - R
     -
     - [31:16] ``BF01``, [15:8] image kind (1 update, 2 golden), [7:0] version
   * - ``0001``
     - ``BUILD_ID``
     - R
     -
     - build identifier set by the flow
   * - ``0002``
     - ``SCRATCH``
     - RW
     - 0
     -
   * - ``0003``
     - ``BOARD_ID``
     - R
     -
     - [2:0] strap pins
   * - ``0004``
     - ``RING_CONFIG``
     - RW
     - ``170``
     - [2:0] position, [6:4] ring size minus one, [8] 200 MHz mode
   * - ``0005``
     - ``DOMAIN_RESET``
     - RW
     - 0
     - a set bit holds its domain in reset: [0] fb_a, [1] fb_b, [2] ring_rx,
       [3] ring_tx, [4] core, [5] eth. [6] eth_rx and [7] ctrl are
       self-clearing and always read 0. Writing [6] as 1 resets eth_rx for
       8 ctrl cycles (320 ns), and ``RESET_STATUS`` bit 6 is then set from
       the next ctrl cycle until 12 or 13 ctrl cycles after the write.
       Writing [7] as 1 resets ctrl for 1,024 ctrl cycles once the response
       has left or was lost to a held eth reset (Ctrl reset below). A sync
       that the control port accepts, or an ARP request for the board's
       address, clears [5] (Replay).
   * - ``0006``
     - ``REBOOT``
     - W
     -
     - writing ``52454254`` reloads the device
   * - ``0007``
     - ``REQUANT_SHIFT``
     - RW
     - 3
     - [3:0] ``REQUANT_SHIFT`` + e + 7 bits of sum x U are dropped by the
       requantizer, with (e, U) the scale code of the beamlet's slot and
       polarization
   * - ``0008``
     - ``PPS_OFFSET``
     - RW
     - 1000
     - [15:0] core cycles from PPS to the first frame of an even second,
       used until measured
   * - ``0010``
     - ``TIME_SECOND``
     - R
     -
     - second of the latest tick
   * - ``0011``
     - ``TIME_BLOCK``
     - R
     -
     - [17:0] block index, [30] free-running, [31] seated
   * - ``0012``
     - ``EPOCH``
     - R
     -
     - [3:0]
   * - ``0013``
     - ``PPS_CYCLES``
     - R
     -
     - core cycles of the last accepted PPS interval
   * - ``0014``
     - ``INPUT_STATE``
     - R
     -
     - [1:0] link A, [3:2] link B, [5:4] ring (0 down, 1 excluded,
       2 candidate, 3 used)
   * - ``0015`` to ``0017``
     - ``CRC_ERRORS_A``, ``_B``, ``_RING``
     - R
     -
     - rejected frames, saturating
   * - ``0018``
     - ``SAT_COUNT``
     - RW
     - 0
     - ring adder saturations, saturating, a write clears
   * - ``0019``
     - ``RESET_STATUS``
     - R
     -
     - domains in reset, bit order as ``DOMAIN_RESET``, [7] ctrl since read
   * - ``001A``
     - ``PACKET_DROPS``
     - R
     -
     - beamlet packets meant for the line (their port enabled when they
       were formed) that an eth reset kept from leaving whole, a packet cut
       on the line included, saturating. A packet formed around an
       ``OUTPUT_ENABLE`` write may be counted or not.
   * - ``0020``
     - ``WEIGHT_SET_NUMBER``
     - RW
     - 0
     - [7:0] number of the idle weight bank
   * - ``0021``
     - ``SELECT_SET_NUMBER``
     - RW
     - 0
     - [7:0] number of the idle select bank
   * - ``0022``
     - ``SELECT_SLOTS``
     - RW
     - ``03020100``
     - idle select bank, [8j+7:8j] slot of subband j
   * - ``0023``
     - ``ARM_WEIGHTS``
     - W
     -
     - second at whose first block the weight banks swap
   * - ``0024``
     - ``ARM_SELECT``
     - W
     -
     - second at whose first block the select banks swap
   * - ``0025``
     - ``ARM_STATUS``
     - R
     -
     - [0] weights armed, [1] select armed, [2] grid hold, [15:8] active
       weight-set number, [23:16] active select-set number
   * - ``0026``, ``0027``
     - ``ARMED_SECOND_W``, ``_S``
     - R
     -
     - second of the pending arm
   * - ``0028``
     - ``DISARM``
     - W
     -
     - [0] weights, [1] select
   * - ``0030``
     - ``CORR_COMPLETE``
     - R
     -
     - second of the latest complete bank
   * - ``0031``
     - ``CORR_FLAGS``
     - R
     -
     - [0] the bank of ``CORR_COMPLETE`` is complete and not yet reused,
       [1] disturbed, [2] bank, [7:4] epoch of the second's last tick, which
       a jump after that second does not change
   * - ``0032``
     - ``DC_SLOT``
     - RW
     - 255
     - [7:0] slot whose samples the DC-offset sums take from the next second
       on, 0 to 191, or 255 for none. Set to 255 only at configuration, kept
       across a core reset.
   * - ``0040``, ``0041``
     - ``MAC_HI``, ``MAC_LO``
     - RW
     - strap
     - board MAC, [15:0] and [31:0]
   * - ``0042``
     - ``IP_ADDRESS``
     - RW
     - strap
     -
   * - ``0043``
     - ``CTRL_UDP_PORT``
     - RW
     - 4660
     -
   * - ``0044``, ``0045``
     - ``DEST_MAC_HI``, ``_LO``
     - RW
     - broadcast
     - beamlet destination
   * - ``0046``
     - ``DEST_IP``
     - RW
     - ``FFFFFFFF``
     -
   * - ``0047``, ``0048``
     - ``DEST_UDP_PORT_0``, ``_1``
     - RW
     - 4661, 4662
     -
   * - ``0049``
     - ``OUTPUT_ENABLE``
     - RW
     - 0
     - [0] port 0, [1] port 1
   * - ``0060``
     - ``FLASH_ADDRESS``
     - RW
     - 0
     - [23:0]
   * - ``0061``
     - ``FLASH_COMMAND``
     - W
     -
     - 1 read page, 2 program page, 3 erase sector, 4 read identification
   * - ``0062``
     - ``FLASH_STATUS``
     - R
     -
     - [0] busy, [1] refused, [2] flash error
   * - ``0100`` to ``013F``
     - ``FLASH_PAGE``
     - RW
     -
     - 256-byte page buffer, big-endian
   * - ``1000`` + 256 path + slot
     - ``WEIGHT``
     - RW
     - 0
     - idle bank, [31:16] I, [15:0] Q, path 0 to 11, slot 0 to 191, the beam
       weight times the scale g of the slot and the path's polarization
   * - ``1C00`` + slot
     - ``GRID_EXPONENT``
     - RW
     - 0
     - idle bank, [3:0] exponent ``e`` of slot 0 to 191. A write sets both
       polarizations, a read returns polarization X.
   * - ``1D00`` + slot
     - ``GRID_MANTISSA``
     - RW
     - 128
     - idle bank, [7:0] mantissa ``U``. A write sets both polarizations, a
       read returns polarization X.
   * - ``2000`` + 256 pol + slot
     - ``GRID_EXPONENT_POL``
     - RW
     - 0
     - idle bank, [3:0] exponent of polarization pol (0 X, 1 Y)
   * - ``2200`` + 256 pol + slot
     - ``GRID_MANTISSA_POL``
     - RW
     - 128
     - idle bank, [7:0] mantissa of polarization pol
   * - ``4000`` + 256 path + slot
     - ``WEIGHT_ACTIVE``
     - R
     -
     - active bank
   * - ``4C00`` + slot, ``4D00`` + slot
     - ``GRID_EXPONENT_ACTIVE``, ``GRID_MANTISSA_ACTIVE``
     - R
     -
     - active bank, polarization X
   * - ``6000`` + 256 pol + slot, ``6200`` + 256 pol + slot
     - ``GRID_EXPONENT_POL_ACTIVE``, ``GRID_MANTISSA_POL_ACTIVE``
     - R
     -
     - active bank, polarization pol
   * - ``10000`` + 32 bank + 4 s + 2 h + l
     - ``VALID_COUNT``
     - R
     -
     - [17:0] valid blocks, source position s, source half h, own half l
   * - ``20000`` + ``8000`` bank + 4 (384 c + 96 j + m) + w
     - ``CORRELATION``
     - R
     -
     - cell c, subband j, column m; w 0 and 1 real part low and high, 2 and
       3 imaginary part low and high, high words sign-extended
   * - ``40000`` + ``2000`` bank + 2 (192 path + slot) + w
     - ``SUBBAND_POWER``
     - R
     -
     - w 0 low, 1 high
   * - ``48000`` + ``800`` bank + 2 i + w
     - ``BEAMLET_POWER``
     - R
     -
     - sum i = 2 slot + pol, w 0 low, 1 high, in grid units squared
   * - ``4A000`` + ``40`` bank + 4 path + w
     - ``PATH_STATS``
     - R
     -
     - path 0 to 11. w 0: [25:0] overflow count. w 1 and 2: DC-offset sum of
       I and of Q, 30 bits, sign-extended. w 3 has no register.
   * - ``4A030`` + ``40`` bank
     - ``STATS_DC_SLOT``
     - R
     -
     - [7:0] slot that the bank's DC-offset sums took, 255 for none
   * - ``4A031`` + ``40`` bank, ``4A032`` + ``40`` bank
     - ``BLOCKS_SUMMED_A``, ``_B``
     - R
     -
     - [17:0] blocks of the bank's second with link A (B) valid
   * - ``4A033`` + ``40`` bank
     - ``BEAMLET_POWER_SETS``
     - R
     -
     - weight-set numbers of the frames summed into ``BEAMLET_POWER`` bank
       ``bank``: [7:0] first frame, [15:8] last frame, [16] a frame of the
       second carried another number than the first, [17] no frame summed

Arm rules
~~~~~~~~~

An arm for second ``S`` is evaluated when it reaches the core, against the
timestamp ``T`` of the latest tick. It is accepted when the first block of
``S`` is at least 64 blocks after ``T``, so 64 blocks before is accepted and
63 refused with ``LATE``, as is any ``S`` whose first block is not after
``T``. An arm before the timebase has seated is refused with ``UNSEATED``.
Arms for later seconds are accepted. While a weight arm is pending, writes to
``WEIGHT``, the four code ranges and ``WEIGHT_SET_NUMBER`` are refused with
``ARMED``, and a second weight arm with ``BUSY``, whatever second it names.
Reads of the idle bank are allowed. ``DISARM`` clears the pending arm, and the
idle bank then takes writes again. The scale codes are part of the weight
bank and swap with it. The loader checks a code only against its range,
never against the weights of its slot, so codes and weights can be written in
any order. The host writes the word w x g for a beam weight ``w`` and gives
every board the same codes for one weight-set number (specification,
"Partial-sum scale"). The select set follows the same rules
with ``SELECT_SLOTS``, ``SELECT_SET_NUMBER`` and ``ARM_SELECT``. At the tick of block
``(S, 0)``, or the first tick of a later second if that block was missed,
the banks swap and the arm clears. The previously active bank
becomes the idle bank and is written next.

The swap also sets the grid hold (``ARM_STATUS`` bit 2), because the closing
board may still requantize frames of the old set with the codes of what is
now its idle bank (specification, "Weight switch"). While the hold is set and
no weight arm is pending, a write to any of the four code ranges is refused
with ``HELD``. Code writes are judged in the core, ``ARMED`` first, then
``HELD``, then the range check (``RANGE``). ``WEIGHT`` and
``WEIGHT_SET_NUMBER`` writes and all reads are not held. The hold is also set
by a weight arm refused with ``LATE``, by a core reset, at the closing
board by a frame that takes the block's other bank while the frame's number
is the present idle number, and by a ``WEIGHT_SET_NUMBER`` write that changes
the idle number. Configuration clears it, and the power-on reset leaves it
clear. Afterwards only such a number write clears it, at the 17th tick after
the write. A write of the same number leaves the hold set, and
any event that sets the hold before the 17th tick cancels the release. The
host therefore writes the new number first and the codes at least 17 blocks
later, or reads ``ARM_STATUS`` until bit 2 clears.

A code read shares the memories' read port with the requantizer, which reads
384 codes in every block on every board, and waits for a core cycle that the
requantizer leaves free. It is therefore answered up to one block (5.12 us,
6.4 us in 160 MHz mode) later than another core register. The board cases
measured 4.6 to 5.1 us for one word through the control port.

A host of release 1.1 that writes ``GRID_EXPONENT`` values of 0 to 3 and no
mantissa keeps its outputs, because a ``GRID_EXPONENT`` write sets both
polarizations and every mantissa reads 128 until written. It must wait
17 blocks after a new number instead of one.

Flash access
~~~~~~~~~~~~

The host writes ``FLASH_ADDRESS``, then a code to ``FLASH_COMMAND``, and polls
``FLASH_STATUS`` until bit 0 clears. A read takes the 256 bytes from
``FLASH_ADDRESS`` on into ``FLASH_PAGE``, across a page end if the address is
not aligned. A program writes ``FLASH_PAGE`` into the page that holds
``FLASH_ADDRESS``, and an erase clears the 64 KiB sector that holds it. The
identification puts the three ID bytes in bits 23 to 0 of ``FLASH_PAGE``
word 0. The controller sends write enable ahead of a program or erase, checks
the write-enable latch, and polls the flash status until the write is done.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Code outside 1 to 4, or a program or erase in ``400000`` to ``7FFFFF``
       or ``FF0000`` to ``FFFFFF``
     - ``RANGE``, nothing starts, ``FLASH_STATUS`` bit 1 set
   * - ``FLASH_COMMAND`` while busy or after an accepted reboot
     - ``BUSY``, bit 1 set
   * - ``FLASH_PAGE`` access while busy
     - ``BUSY``, nothing written
   * - ``FLASH_ADDRESS`` write while busy
     - accepted, the running command keeps its address
   * - Write-enable latch not seen, or 4,000,000 status polls (about 12 s)
       without the end of a write
     - bit 2 set and the command ends
   * - ``REBOOT`` with another value than ``52454254``
     - ``RANGE``
   * - Accepted ``REBOOT``
     - ``reboot_n`` falls 1 ms later and stays low for 1 ms

Bits 1 and 2 are cleared by the next accepted command. A ctrl reset releases
chip select at once and clears ``FLASH_ADDRESS``, and the page buffer keeps
its contents. After the reset the controller reads the flash status until the
flash is idle and shows bit 0 set meanwhile, so a command is never sent to a
flash that is still busy. What the flash does with the cut command depends on
where chip select rises:

- An erase that the flash has begun runs on while the controller's status
  poll is cut. The flash finishes it, and the sector reads back erased once
  bit 0 clears. An erase command cut before its fourth byte has ended is
  ignored.
- A program cut between two data bytes programs the bytes received, so the
  page reads back with its first bytes written and the rest as they were.
- A program cut inside a byte, or before its first data byte, is ignored by
  the flash, and the page reads back as it was.

An update cut in a program therefore reads back with the pages programmed
before the cut as written, the cut page erased or holding a first part of
its bytes, and the later pages erased. The host cannot tell the two cases of
the cut page apart from the status, so it erases the sector and writes every
page again.

The flash image of each grade is made by ``make flash-image`` with
``ecpmulti`` from the update bitstream and the golden bitstream, which is
built with ``IMAGE_KIND`` 2. ``flow/check_flash_image.py`` checks the layout
and the image kind that each bitstream's header names. ``ecpmulti``
sets the update image's boot address to the golden image and the golden
image's to 0, so a ``REBOOT`` from the update image is expected to load the
golden image and a ``REBOOT`` from the golden image the update. This has not
been tried on a board. The jump is the last 256 bytes of the flash, at
``FFFF00``.

Ctrl reset
~~~~~~~~~~

A write that sets ``DOMAIN_RESET`` bit 7 resets the ctrl domain alone. Its
request executes whole, with any other bits of the word taking effect at once,
and its response is sent. The control port parses no further frame from then
on. The reset starts when the transmitter reports the response sent, or when
the eth domain is in reset or 4,096 ctrl cycles pass without that report, and
it lasts 1,024 ctrl cycles (40.96 us). A repeated copy of the write gets the
stored response and starts no reset. The pulse is long enough for the request
FIFO, which empties one word a ctrl cycle during the reset, to be empty at its
end even when it was full.

A write that sets bits 7 and 5 together holds the eth domain in reset, so its
response is lost and the ctrl reset starts as soon as ctrl sees eth in reset.
Bit 5 stays set through the ctrl reset, and the first sync after it clears
the bit and is answered (Replay).

.. list-table::
   :header-rows: 1

   * - Port or state
     - During the ctrl reset
     - After it
   * - Control port receive
     - Frames that follow the write are dropped without a response. Frames
       waiting in the request FIFO are emptied, a frame under way when the
       receiver sees the reset is closed as bad, and a frame that starts
       while the receiver sees it is dropped whole.
     - The receiver sees the release two or three eth_rx cycles after ctrl.
       A frame that starts after that is taken by the rules above.
   * - Session and replay state
     - cleared
     - A read or write gets ``BAD_SESSION`` until a sync (Replay).
   * - Control port transmit
     - nothing is sent, no response being in progress at the start
     - normal
   * - Core registers reached from ctrl
     - no request is sent, and a response arriving is dropped. No core
       access is open at the start, because the write has finished.
     - normal, the core keeps running through the reset
   * - Weight memories
     - the ctrl write port is idle
     - normal
   * - Configuration registers, ``SCRATCH``, the address registers and
       ``DOMAIN_RESET`` bits 0 to 5
     - keep their values, and so do their core and eth copies
     - unchanged
   * - Flash
     - A command in progress is cut (Flash access) and ``FLASH_ADDRESS`` is
       cleared. An accepted ``REBOOT`` is kept and ``reboot_n`` falls at its
       time.
     - ``FLASH_STATUS`` shows busy until the flash is idle
   * - ``RESET_STATUS``
     - bit 7 set, bits 0 to 6 follow their domains
     - bit 7 clears when the register is read
   * - Beamlet ports, ring, filterbank links and the core
     - unaffected, their resets and clock detectors do not follow the ctrl
       reset
     - unaffected
   * - ``phy_reset_n`` and the LEDs
     - unchanged
     - unchanged

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Weight write and swap tick
     - The write is checked against ctrl's view of the arm state, which
       reaches ctrl through two synchronizer flops a few ctrl cycles after
       the tick. Until then the write is refused with ``ARMED``. After it the
       write goes to the new idle bank.
   * - Code write and swap tick
     - The write is judged in the core. In the swap cycle and before it the
       arm is pending and the write is refused with ``ARMED``. In a later
       cycle the hold is set and the write is refused with ``HELD``.
   * - Code write and a late weight arm, a core reset or an idle decision of
       the closing board in the same core cycle
     - The write is refused with ``HELD``, because it is judged against the
       hold and the events that set it in that cycle. A write judged one
       cycle earlier is written, and the frame of the idle decision and every
       later frame of the set use the new code. A write that meets a core
       reset is refused with ``IN_RESET`` and nothing is written.
   * - Code write and a ``WEIGHT_SET_NUMBER`` write that changes the idle
       number
     - The hold clears at the 17th tick after the core cycle of the number
       write. A code write judged before or in the cycle of that tick is
       refused with ``HELD``, and one judged in a later cycle is written. A
       ``LATE`` weight arm, a core reset or an idle decision on the new number
       before that tick keeps the hold.
   * - Code write and the requantization of a frame that reads the same
       bank and slot
     - Does not occur. A bank that a frame can still read is held, from the
       swap or the first idle decision until 17 ticks after a new number, so
       the idle bank is written only while no frame reads it.
   * - ``WEIGHT_SET_NUMBER``, ``SELECT_SET_NUMBER`` or ``SELECT_SLOTS`` write
       and swap tick in the same core cycle
     - The write is checked in the core against the state before the tick
       and is refused with ``ARMED``. A write in any later core cycle goes to
       the new idle bank.
   * - Read of ``WEIGHT`` or ``WEIGHT_ACTIVE`` and swap tick
     - The bank is chosen by ctrl's view of the arm state, so a read in the
       few ctrl cycles before that view changes returns the bank that was
       idle, or active, before the swap.
   * - Read of a code register and swap tick
     - The bank is chosen in the core in the cycle of the read, so a read
       after the swap cycle returns the new idle, or active, bank.
   * - ``WEIGHT_SET_NUMBER`` write and the latch of the idle number for a
       block
     - The order is free. The block latches the old or the new number, and
       every block issued after the write latches the new one
       (specification, "Weight switch").
   * - ``SAT_COUNT`` write and a ring adder saturation in the same core cycle
     - The count is cleared and the saturation is counted after the clear,
       so the register reads 1.
   * - Arm and tick in the same core cycle
     - The arm is evaluated against the new ``T``.
   * - Disarm and swap tick in the same core cycle
     - The swap happens and the disarm finds nothing armed.
   * - Readout and bank completion
     - The order is free. A read returns the word as it is in that cycle. A
       bank is consistent from the cycle ``CORR_COMPLETE`` shows its second
       until the first block of the second two later, when ``CORR_FLAGS``
       bit 0 clears. The host reads ``CORR_COMPLETE`` and ``CORR_FLAGS``
       before and after a readout and keeps the data only if both are
       unchanged and bit 0 is set.
   * - ``DC_SLOT`` write and the tick of block 0 of a second
     - The tick latches the value that the register holds before the core
       cycle of the write. A write that reaches the core before the tick of
       block ``(S, 0)`` is summed in second ``S``. A write in the same core
       cycle or later, including one in the last block of ``S - 1`` that
       reaches the core after the tick, is summed from ``S + 1``, and the bank
       of ``S`` reports the old slot. The host reads ``STATS_DC_SLOT`` with
       the bank rather than assuming a second.
   * - ``PATH_STATS`` read and the restart of its bank
     - The bank of second ``S`` restarts with the first block of ``S + 2``,
       each path word at its first sample of that block. A read returns the
       word as it is in that cycle, old or new. ``CORR_FLAGS`` bit 0 clears
       at the first tick of ``S + 2``, before the first issue, so the host's
       check of ``CORR_COMPLETE`` and ``CORR_FLAGS`` after the readout
       rejects it.
   * - Core reset in mid-second
     - The counts, the blocks summed, the weight-set numbers and the issue
       pipeline of both banks are cleared, and ``DC_SLOT`` and its latched
       copy are kept. Until a bank restarts, its ``STATS_DC_SLOT`` reads 255
       and its ``BEAMLET_POWER_SETS`` reads bit 17 alone. The second of the
       reset is disturbed (specification, "Epoch and disturbed seconds"), the
       epoch moves on, and the first whole second after the board seats
       again is summed with the kept ``DC_SLOT``.
   * - Two control requests to one register
     - Requests are executed one at a time in arrival order, each whole.
   * - Flash command and reboot
     - A reboot while the flash is busy is refused with ``BUSY``. A flash
       command after an accepted reboot is never started.
   * - Flash command and ctrl reset
     - A command cut by the reset is not resumed. Commands after the reset
       are refused with ``BUSY`` until the flash reports idle.
   * - Accepted ``REBOOT`` and ctrl reset
     - The reboot goes ahead at its time.
   * - Write of ``DOMAIN_RESET`` bit 7 and its own response
     - The response is sent first and the reset starts after it. A write
       that also sets bit 5 loses its response (Ctrl reset).
   * - Write of ``DOMAIN_RESET`` bit 5 and its own response
     - The response is lost to the eth reset. Reads and writes that arrive
       while bit 5 is set are executed, and their responses and ARP replies
       are lost.
   * - Sync or ARP request and a held eth reset (``DOMAIN_RESET`` bit 5)
     - A sync that executes or gets the stored response, or an ARP request
       for the board's address, clears bit 5 in the ctrl cycle after the port
       decides on it. Its response or reply waits until
       ctrl sees eth out of reset and the eth copies of the address registers
       are current, then leaves. Ctrl sees the release about 5 ctrl cycles
       after the decision. The wait for it is cut 64 ctrl cycles (2.56 us)
       after the decision, and a response sent then is lost if eth is still
       held by the PLL1 lock. A read or write does not end the hold.
   * - Write of ``DOMAIN_RESET`` bit 7 and later requests
     - Every frame received after the write until the receiver sees the end
       of the reset is dropped without a response. The host repeats its
       request after its time-out. A read or write then gets ``BAD_SESSION``
       and a sync executes.
   * - Two syncs with the same latest tick, seated
     - The second waits for the next tick and draws that tick's timestamp.
   * - Register access and reset of the domain behind it
     - An access that the domain executes before its reset is answered with
       its own status, so a write answered ``OK`` has been written. One that
       meets the reset is refused with ``IN_RESET``, and nothing is written.
   * - Write of ``DOMAIN_RESET`` bit 6 and its own response
     - The response is sent, unless the same write sets bit 5. It leaves
       through the eth domain, and eth_rx is out of reset again before the
       response frame has left the port.
   * - eth_rx reset pulse and a frame on the receive line
     - A frame that is still being received when the pulse starts, or whose
       start frame delimiter arrives before eth_rx leaves reset, is dropped
       without a response, and the host repeats the request after its
       time-out. A request received whole before the pulse is executed in its
       turn.
   * - Write of ``DOMAIN_RESET`` bit 6 during a pulse
     - The pulse starts again and lasts 8 ctrl cycles from the new write.
   * - Ring frame and ring transmit reset
     - The frame is not sent. The core keeps its schedule and the next frame
       after reset release is sent whole.
