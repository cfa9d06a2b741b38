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
committed seed 2 in release run H (commit fef8290, ``runs/release.md``),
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
     - 6,281
     - 4 to 123
     - 54 to 86 (48 to 84)
     - none
     - none
   * - Deframers and buffers
     - 6,716
     - 28 to 100
     - 48 to 81
     - 46 (9), 70 (9), grade 7 46 (10), 70 (8)
     - none
   * - Timebase, arms, aligner and scale codes
     - 4,025
     - 45 to 75 (40 to 69)
     - 47 to 84
     - 46 (1)
     - none
   * - Beamformer lanes and partial delay
     - 4,234
     - 53 to 102 (54 to 97)
     - 52 to 76 (53 to 81)
     - 70 (24), 82 (4), grade 7 70 (17), 82 (11)
     - 58 (24)
   * - Ring composer and transmitter
     - 6,256
     - 56 to 121
     - 55 to 85 (60 to 86)
     - 70 (9)
     - none
   * - Correlator
     - 14,116
     - 15 to 78
     - 13 to 59
     - 22 (40), 46 (19), 70 (5), grade 7 22 (45), 46 (15), 70 (4)
     - 10 (12), 34 (28), 58 (8), grade 7 10 (18), 34 (26), 58 (4)
   * - Power statistics
     - 3,033
     - 49 to 82 (39 to 80)
     - 35 to 57
     - 22 (4), 46 (17), 70 (1), grade 7 22 (1), 46 (19), 70 (2)
     - 34 (7), 58 (7), grade 7 34 (6), 58 (8)
   * - Overflow and DC-offset counts
     - 5,716
     - 74 to 106
     - 35 to 53 (40 to 56)
     - none
     - none
   * - Beamlet ports
     - 4,715
     - 81 to 109 (76 to 108)
     - 3 to 51
     - 22 (4)
     - 34 (2)
   * - Control port, registers and flash
     - 8,423
     - 33 to 90 (60 to 102)
     - 5 to 59
     - 22 (4), grade 7 22 (2), 46 (2)
     - none

The layout follows the data flow:

- Each link's capture logic sits at its pins, the filterbank links at the
  left edge and the ring receiver at the right. The receive FIFOs and the
  deframers behind them use the block RAM rows 46 and 70 between the two
  sides, because the aligned samples of both links meet in the core.
- The beamformer sits in the middle of the device above them, with its
  block RAMs in rows 70 and 82 and its multipliers in row 58. The scale
  codes sit with the timebase and the arms in row 46. The ring composer and
  transmitter run along the lower right, with their block RAMs in row 70,
  and the transmitter sits next to bank 3.
- The correlator is the largest unit, with 64 of the 150 block RAMs and 48
  of the 88 multipliers. It has no pins and takes the upper half of the
  device, across rows 22 and 46 and the multiplier rows 10, 34 and 58. Its
  fan-out tree spreads the ring samples over the whole width.
- The overflow and DC-offset counts (``path_statistics``) are registers and
  carry chains only. They sit in the middle of the device between the
  beamformer and the ring composer, next to the aligner that feeds them.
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
