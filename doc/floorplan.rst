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
committed seed 2. The figures are from release run 10 (RTL of commit 3e6e20a,
reproduced cell for cell from commit a2eaaa5), grade 8 first and grade 7 in
parentheses where it differs by more than four tiles. The RTL has changed
since 3e6e20a (reset copies, link training, ctrl reset, partial-sum grid,
timebase), and no placement of a later RTL has been tabulated or drawn.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Block RAM rows (count)
     - Multiplier rows (count)
   * - Link capture (``fb_a_phy``, ``fb_b_phy``, ``ring_rx_phy``)
     - 5,615
     - 6 to 123
     - 54 to 83
     - none
     - none
   * - Deframers and buffers
     - 6,799
     - 22 to 102
     - 43 to 77
     - 46 (6), 70 (12)
     - none
   * - Timebase, arms and aligner
     - 3,858
     - 38 to 79
     - 47 to 69
     - none
     - none
   * - Beamformer lanes and partial delay
     - 4,090
     - 52 to 100
     - 56 to 81
     - 70 (9), 82 (19)
     - 58 (24)
   * - Ring composer and transmitter
     - 6,150
     - 64 to 122
     - 54 to 87
     - 70 (10)
     - none
   * - Correlator
     - 14,070
     - 26 to 109
     - 16 to 50
     - 22 (45), 46 (19)
     - 10 (9), 34 (39)
   * - Power statistics
     - 2,992
     - 33 to 95 (30 to 84)
     - 36 to 54
     - 46 (21), 70 (1)
     - 10 (1), 34 (6), 58 (7)
   * - Beamlet ports
     - 3,824
     - 78 to 96
     - 3 to 51
     - 22 (4)
     - none
   * - Control port, registers and flash
     - 7,361
     - 47 to 85 (28 to 79)
     - 4 to 48
     - 22 (3), 46 (1)
     - none

The layout follows the data flow:

- Each link's capture logic sits at its pins, the filterbank links at the
  left edge and the ring receiver at the right. Its receive FIFO and the
  deframers behind it use the block RAM rows 46 and 70 between the two
  sides, because the aligned samples of both links meet in the core.
- The ring path runs along the lower right. The ring deframer, the
  beamformer and the composer hold the ring's sums in rows 70 and 82 and use
  the multiplier row 58, and the transmitter sits next to bank 3.
- The correlator is the largest unit, with 64 of the 150 block RAMs and 48
  of the 86 multipliers. It has no pins and takes the upper half of the
  device, across rows 22 and 46 and the multiplier rows 10 and 34. Its
  fan-out tree spreads the ring samples over the whole width.
- The beamlet packer and its packet buffers sit under bank 1, where ports 0
  and 1 leave, and the control port under bank 0.

Placement pictures
------------------

``runs/placement-grade8.png`` and ``runs/placement-grade7.png`` show the
committed seed on each grade, drawn by ``flow/placement_png.py`` with four
pixels a tile (its default scale) and the colour of the unit that holds most cells of the tile:
link capture red, deframers and buffers orange, timebase yellow, beamformer
green, ring composer and transmitter cyan, correlator blue, power statistics
purple, beamlet ports magenta and the control port brown. They are from the
same runs as the table.
