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
committed seed 2 in release run D (commit f9b006c, ``runs/release.md``),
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
     - 3 to 123
     - 49 to 85
     - none
     - none
   * - Deframers and buffers
     - 6,781
     - 24 to 97 (19 to 98)
     - 55 to 88
     - 46 (2), 70 (7), 82 (9), grade 7 46 (1), 70 (7), 82 (10)
     - none
   * - Timebase, arms and aligner
     - 3,868
     - 40 to 112 (35 to 113)
     - 48 to 79
     - none
     - none
   * - Beamformer lanes and partial delay
     - 4,334
     - 24 to 86 (29 to 90)
     - 51 to 77
     - 46 (1), 70 (12), 82 (16), grade 7 46 (1), 70 (9), 82 (19)
     - 58 (24)
   * - Ring composer and transmitter
     - 6,269
     - 68 to 121
     - 59 to 81
     - 46 (1), 70 (11), grade 7 70 (12)
     - none
   * - Correlator
     - 14,110
     - 23 to 105 (20 to 97)
     - 14 to 48
     - 22 (46), 46 (18), grade 7 22 (45), 46 (19)
     - 10 (10), 34 (38), grade 7 10 (18), 34 (30)
   * - Power statistics
     - 3,288
     - 37 to 72 (23 to 69)
     - 43 to 71
     - 46 (8), 70 (14), grade 7 46 (5), 70 (17)
     - 34 (1), 58 (13), grade 7 34 (2), 58 (12)
   * - Overflow and DC-offset counts
     - 5,656
     - 64 to 98 (58 to 101)
     - 41 to 59
     - none
     - none
   * - Beamlet ports
     - 4,324
     - 82 to 111
     - 4 to 59
     - 22 (3), 46 (1), grade 7 22 (4)
     - none
   * - Control port, registers and flash
     - 8,055
     - 36 to 85 (44 to 96)
     - 4 to 48
     - 22 (3), 46 (1)
     - none

The layout follows the data flow:

- Each link's capture logic sits at its pins, the filterbank links at the
  left edge and the ring receiver at the right. The receive FIFOs and the
  deframers behind them use the block RAM rows 70 and 82 between the two
  sides, because the aligned samples of both links meet in the core.
- The beamformer sits in the middle of the device above them, with its
  block RAMs in rows 46 and 70 and its multipliers in row 58. The ring
  composer and transmitter run along the lower right, with their block RAMs
  in row 70, and the transmitter sits next to bank 3.
- The correlator is the largest unit, with 64 of the 153 block RAMs and 48
  of the 86 multipliers. It has no pins and takes the upper half of the
  device, across rows 22 and 46 and the multiplier rows 10 and 34. Its
  fan-out tree spreads the ring samples over the whole width.
- The overflow and DC-offset counts (``path_statistics``) are registers and
  carry chains only. They sit in the middle of the device between the
  beamformer and the ring composer, next to the aligner that feeds them.
- The beamlet packer and its packet buffers sit under bank 1, where ports 0
  and 1 leave, and the control port under bank 0.

Placement pictures
------------------

``runs/placement-grade8.png`` and ``runs/placement-grade7.png`` show the
committed seed on each grade, drawn by ``flow/placement_png.py`` with four
pixels a tile (its default scale) and the colour of the unit that holds most cells of the tile:
link capture red, deframers and buffers orange, timebase yellow, beamformer
green, ring composer and transmitter cyan, correlator blue, power statistics
purple, overflow and DC-offset counts olive, beamlet ports magenta and the
control port brown. They are from the
same run as the table.
