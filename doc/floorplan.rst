Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. Its block RAMs (DP16KD) sit in
four rows across the device at tile rows 22, 46, 70 and 82, 52 to a row, and
its multipliers (MULT18X18D) in three rows at tile rows 10, 34 and 58, 52 to a
row. Tile row 0 is the top edge, where banks 0 and 1 carry the three RGMII
PHYs. The filterbank links enter bank 6 on the lower left side and the ring
enters and leaves bank 3 on the lower right side (``pins.rst``). Global clocks
reach every tile, so no unit is tied to a clock region. The edge clocks and
dividers of each link sit in the bank of its pins.

We place the design without region constraints. The units fall into place
around their pins and memory rows, as the table below shows. The paths that
limited timing in the release runs were released resets routed across the
device and compares inside one unit, which registered copies shorten better
than a region would.
nextpnr-ecp5 reads no region statement from the LPF (its LPF subset covers
``LOCATE``, ``IOBUF`` and ``FREQUENCY``). A region would need the
``--pre-place`` Python hook, which the flow does not use.

Units
-----

Each box holds the middle 90% of a unit's placed cells in each direction,
from ``flow/placement_png.py --regions`` on the routed netlist of the
committed seed 2 in release run I (commit 756b779, ``runs/release.md``),
grade 8 first and grade 7 in parentheses where it differs by more than four
tiles or in its block RAM or multiplier count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Block RAM rows (count)
     - Multiplier rows (count)
   * - Link capture (``fb_a_phy``, ``fb_b_phy``, ``ring_rx_phy``)
     - 6,269
     - 4 to 122
     - 53 to 86
     - none
     - none
   * - Deframers and buffers
     - 6,773
     - 24 to 100
     - 53 to 86
     - 46 (6), 70 (6), 82 (6)
     - none
   * - Timebase, arms, aligner and scale codes
     - 3,965
     - 40 to 88
     - 48 to 80
     - 46 (1)
     - none
   * - Beamformer lanes and partial delay
     - 4,117
     - 32 to 81 (40 to 88)
     - 51 to 77
     - 70 (18), 82 (10), grade 7 70 (8), 82 (20)
     - 58 (24)
   * - Ring composer and transmitter
     - 6,272
     - 73 to 122 (66 to 122)
     - 59 to 86
     - 70 (9)
     - none
   * - Correlator
     - 14,111
     - 16 to 94
     - 11 to 55
     - 22 (46), 46 (17), 70 (1), grade 7 22 (45), 46 (19)
     - 10 (25), 34 (23)
   * - Power statistics
     - 3,038
     - 23 to 90 (31 to 87)
     - 40 to 60 (47 to 72)
     - 22 (1), 46 (19), 70 (2), grade 7 46 (16), 70 (6)
     - 34 (1), 58 (13), grade 7 34 (2), 58 (12)
   * - Overflow and DC-offset counts
     - 5,716
     - 36 to 98 (32 to 93)
     - 40 to 53
     - none
     - none
   * - Beamlet ports
     - 4,845
     - 84 to 109 (79 to 116)
     - 3 to 56
     - 22 (3), 46 (1), grade 7 22 (4)
     - 34 (2)
   * - Control port, registers and flash
     - 8,419
     - 52 to 96 (52 to 106)
     - 6 to 59
     - 22 (2), 46 (2), grade 7 22 (3), 46 (1)
     - none

The layout follows the data flow:

- Each link's capture logic sits at its pins, the filterbank links at the
  left edge and the ring receiver at the right. The receive FIFOs and the
  deframers behind them use the block RAM rows 46, 70 and 82 between the
  two sides, because the aligned samples of both links meet in the core.
- The beamformer sits in the middle of the device above them, with its
  block RAMs in rows 70 and 82 and its multipliers in row 58. The scale
  codes sit with the timebase and the arms in row 46. The ring composer and
  transmitter run along the lower right, with their block RAMs in row 70,
  and the transmitter sits next to bank 3.
- The correlator is the largest unit, with 64 of the 150 block RAMs and 48
  of the 88 multipliers. It has no pins and takes the upper half of the
  device, across rows 22 and 46 and the multiplier rows 10 and 34. Its
  fan-out tree spreads the ring samples over the whole width.
- The overflow and DC-offset counts (``path_statistics``) are registers and
  carry chains only. They sit in the middle of the device, just above the
  beamformer and next to the aligner that feeds them.
- The beamlet packer sits under bank 1, where ports 0 and 1 leave, with the
  requantizer's two multipliers in row 34, and the control port under bank 0.
  Row 22 is nearly full of correlator tiles, so the four packet buffer tiles
  take whatever room is left there or in rows 46 and 70, up to the far side
  of the device (grade-8 seed 1 of release 1.2 put one tile of port 1 at
  (19, 70) and the other at (120, 22)). Every signal to or from a packet
  buffer is therefore registered at both ends, and so is the control port's
  response memory address (``runs/eth-timing.md``).

Placement pictures
------------------

``runs/placement-grade8.png`` and ``runs/placement-grade7.png`` show the
committed seed on each grade, drawn by ``flow/placement_png.py`` with four
pixels a tile (its default scale) and the colour of the unit that holds most cells of the tile:
link capture red, deframers and buffers orange, timebase, arms, aligner and scale
codes yellow, beamformer
green, ring composer and transmitter cyan, correlator blue, power statistics
purple, overflow and DC-offset counts olive, beamlet ports magenta and the
control port brown. They are from the
same run as the table.
