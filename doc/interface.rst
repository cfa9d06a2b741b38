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
     - 0 timebase seated, 1 all inputs used, 2 control request seen, 3 PPS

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
Multi-word writes run in order and stop at the first refused word. The
response gives the number of words executed and the status of the first
refusal.

Replay
~~~~~~

The board keeps its session number, the sequence number of the last request
it executed and that request's stored response.

- Sync executes whatever the session field holds, unless its sequence number
  equals the last one and the stored response is a sync response, in which
  case that response is sent again. It draws a new nonzero session number from
  a free-running counter, sets the last sequence number to its own and
  returns the session in its one data word.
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

A control-domain reset clears the session, the last sequence number and the
stored response. The counter that session numbers are drawn from is not
cleared by that reset, because a stale sync arriving after the reset would
otherwise draw the old session again and let an old read execute twice. An
old duplicate arriving after the reset is therefore refused, and every write
is applied at most once per sequence number. A duplicated old sync can end
the host's session or move the last sequence number backwards. The host then
syncs again and nothing is executed twice, because reads and writes carry the
session. The sequence space must exceed the numbers in flight by two, which
32 bits do by far. These rules were checked with the control-port model in
``protocol_models.rst``.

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
     - magic, version, opcode or count out of range
   * - 3
     - ``BAD_ADDRESS``
     - no register at the address
   * - 4
     - ``READ_ONLY``
     - write to a read-only register
   * - 5
     - ``ARMED``
     - weight, grid exponent or select write while a swap is armed
   * - 6
     - ``LATE``
     - arm less than 64 blocks before the first block of its second
   * - 7
     - ``BUSY``
     - second arm of one kind, reboot or flash command while the flash is busy
   * - 8
     - ``RANGE``
     - weight with I^2 + Q^2 > 2^30, grid exponent above 3, slot above 191,
       protected flash address
   * - 9
     - ``IN_RESET``
     - the domain behind the register is in reset
   * - 10
     - ``UNSEATED``
     - arm while the timebase is unseated

Register map
------------

Addresses count 32-bit words. Unused bits read as zero. Registers marked R
are read-only, W write-only (reads return zero).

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
       [3] ring_tx, [4] core, [5] eth. [6] eth_rx is self-clearing and
       always reads 0. Writing it as 1 resets eth_rx for 8 ctrl cycles
       (320 ns), and ``RESET_STATUS`` bit 6 is then set from the next ctrl
       cycle until 12 or 13 ctrl cycles after the write.
   * - ``0006``
     - ``REBOOT``
     - W
     -
     - writing ``52454254`` reloads the device
   * - ``0007``
     - ``REQUANT_SHIFT``
     - RW
     - 3
     - [3:0] ``REQUANT_SHIFT`` + e bits are dropped by the requantizer, with e
       the grid exponent of the beamlet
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
     - beamlet packets dropped while their port was in reset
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
     - [0] weights armed, [1] select armed, [15:8] active weight-set
       number, [23:16] active select-set number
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
       [1] disturbed, [2] bank, [7:4] epoch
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
       weight times 2^e of the slot
   * - ``1C00`` + slot
     - ``GRID_EXPONENT``
     - RW
     - 0
     - idle bank, [1:0] grid exponent of slot 0 to 191
   * - ``4000`` + 256 path + slot
     - ``WEIGHT_ACTIVE``
     - R
     -
     - active bank
   * - ``4C00`` + slot
     - ``GRID_EXPONENT_ACTIVE``
     - R
     -
     - [1:0] grid exponent of the slot in the active bank
   * - ``10000`` + 32 bank + 4 s + 2 h + l
     - ``VALID_COUNT``
     - R
     -
     - [17:0] valid blocks, source position s, source half h, own half l
   * - ``20000`` + 8000 bank + 4 (384 c + 96 j + m) + w
     - ``CORRELATION``
     - R
     -
     - cell c, subband j, column m; w 0 and 1 real part low and high, 2 and
       3 imaginary part low and high, high words sign-extended
   * - ``40000`` + 2000 bank + 2 (192 path + slot) + w
     - ``SUBBAND_POWER``
     - R
     -
     - w 0 low, 1 high
   * - ``48000`` + 800 bank + 2 i + w
     - ``BEAMLET_POWER``
     - R
     -
     - sum i = 2 slot + pol, w 0 low, 1 high, in grid units squared

Arm rules
~~~~~~~~~

An arm for second ``S`` is evaluated when it reaches the core, against the
timestamp ``T`` of the latest tick. It is accepted when the first block of
``S`` is at least 64 blocks after ``T``, so 64 blocks before is accepted and
63 refused with ``LATE``, as is any ``S`` whose first block is not after
``T``. A seated timebase is needed. Arms for later seconds are accepted. While
a weight arm is pending, writes to ``WEIGHT``, ``GRID_EXPONENT`` and
``WEIGHT_SET_NUMBER`` are refused with ``ARMED``, and a second weight arm with
``BUSY``. The grid exponents are part of the weight bank and swap with it. The
loader checks an exponent only against its 2-bit range, never against the
weights of its slot, so exponents and weights can be written in any order.
The host writes the word ``w x 2^e`` for a beam weight ``w`` and gives every
board the same exponents for one weight-set number (specification,
"Partial-sum grid"). The select set
follows the same rules with its own registers. At the tick of block
``(S, 0)``, or the first tick of a later second if that block was missed,
the banks swap and the arm clears. The previously active bank
becomes the idle bank and is written next.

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
chip select at once and clears ``FLASH_ADDRESS``. The flash finishes a cut
erase on its own, and a program cut at a byte boundary leaves the page partly
programmed, so the host erases and writes it again. After the reset the
controller reads the flash status until the flash is idle and shows bit 0
set meanwhile, so a command is never sent to a flash that is still busy.

The flash image is made by ``make flash-image`` from the packed bitstream with
``ecpmulti``, and ``flow/check_flash_image.py`` checks its layout. ``ecpmulti``
sets the update image's boot address to the golden image and the golden
image's to 0, so a ``REBOOT`` from the update image is expected to load the
golden image and a ``REBOOT`` from the golden image the update. This has not
been tried on a board. The jump is the last 256 bytes of the flash, at
``FFFF00``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Weight or grid exponent write and swap tick in the same core cycle
     - The write is evaluated against the state before the tick and is
       refused with ``ARMED``. A write in any later cycle goes to the new idle
       bank.
   * - ``GRID_EXPONENT`` write and the latch of the same slot of the idle
       bank for a block
     - The order is free, and the idle-bank exponent latched for that slot
       and block can be any value from 0 to 3, because the block RAM is read
       while it is written. It is used only if the frames of that block carry
       the idle bank's weight-set number at the closing board. The exponent
       of the active bank is never affected.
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
   * - Two control requests to one register
     - Requests are executed one at a time in arrival order, each whole.
   * - Flash command and reboot
     - A reboot while the flash is busy is refused with ``BUSY``. A flash
       command after an accepted reboot is never started.
   * - Flash command and ctrl reset
     - A command cut by the reset is not resumed. Commands after the reset
       are refused with ``BUSY`` until the flash reports idle.
   * - Register access and reset of the domain behind it
     - Refused with ``IN_RESET``. Nothing is written.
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
