External timing budgets
=======================

Every figure marked (assumed) is taken without a data sheet or measurement of
the board and must be confirmed on hardware. The others follow from the
specification, the device timing data that nextpnr uses, or the routed
design. ``flow/io_budget.py`` computes the LVDS and RGMII budgets below from a
routed netlist and fails when a margin is negative or a figure cannot be
read. ``make timing-check`` runs it on every routed seed.

LVDS links
----------

Filterbank and ring links run at 600 Mb/s a pair, a unit interval of
1,667 ps. The receiver trains one DELAYF a bit on the idle pattern and sets it
in the middle of the stable window, so static skew between pairs and against
the forwarded clock is removed at training time. Only what moves after
training counts against the eye.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Unit interval
     - 1,667
   * - Transmitter data jitter, peak to peak (assumed)
     - 200
   * - Transmitter clock-to-data skew drift over temperature (assumed)
     - 100
   * - Channel jitter and crosstalk (assumed)
     - 150
   * - Receiver sampling window, IDDRX2F setup plus hold (assumed)
     - 400
   * - DELAYF placement error of one step, from the sweep on even steps
       (assumed 25 ps step)
     - 25
   * - Clock jitter at the edge clock (assumed)
     - 100
   * - Sum
     - 975
   * - Margin
     - 692

The DELAYF must also reach the middle of an eye whatever the static phase of
the data against the forwarded clock. We require that the 128 steps cover the
clock's insertion delay less the data input delay, the static skew and one
more unit interval, so a whole eye always lies inside the range. Word
alignment is per pair, so skew between pairs may exceed one unit interval.
``flow/io_budget.py`` takes the insertion from the routed design (pad to
ECLKSYNCB, edge clock buffer and IOLOGIC pins, less the pad to IOLOGIC data
pin). The figures below are from run 10, seed 2, on both grades, read by
``python3 flow/io_budget.py build/top/pnr_s8_seed2.json`` (and ``s7``) at the
commit that added the script. The same script on seed 2 of release runs C
(commit 89f57a6), D (commit f9b006c), F (commit e41456f), G (commit
2916c0c, release 1.2), H (commit fef8290, release 1.3) and I (commit 756b779,
release 1.4, ``runs/release.md``) gave the same figures on both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - DELAYF range, 128 steps of 25 ps (assumed step)
     - 3.200
   * - Clock insertion less data input delay, worst pair (routed)
     - 0.300
   * - Static skew after length matching (assumed)
     - 0.500
   * - One unit interval
     - 1.667
   * - Range left
     - 0.733

The routed insertion is the same on both grades and for all three links,
because nextpnr gives the dedicated clock wires fixed delays and the edge
clock tree none. The Trellis timing data have no DELAYF step and no
ECLKSYNCB delay, so the step and any insertion inside the edge clock tree
beyond nextpnr's model are not checked. The range stays positive for up to
0.73 ns of such delay.

RGMII
-----

All three ports transmit with the data launched on PLL1's CLKOP and the
clock on CLKOS. The control port PHY adds its own receive clock delay
(assumed RGMII-ID mode), so data are centred on ``eth2_rxc``. The script
reads the PLL phase from the routed netlist and the I/O paths from the routed
delays and the Trellis timing data of the grade. Figures are from run 10,
seed 2, read as above, and release runs C, D, F, G, H and I gave the same. Where the grades
differ, grade 8 is given first.

.. list-table:: Receive, ``eth2``
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Half period
     - 4.000
     - specification
   * - Clock to data offset at the pins
     - 2.000
     - PHY delay (assumed)
   * - PHY output skew
     - 0.500
     - assumed
   * - Trace mismatch
     - 0.100
     - assumed
   * - Clock insertion less data input delay, worst pin
     - 0.250, 0.283
     - routed (pad to DCCA 0.250) and input buffer spread
   * - IDDRX1F setup and hold
     - 0.305 and 0.197, 0.353 and 0.215
     - device
   * - Setup margin
     - 1.345, 1.330
     -
   * - Hold margin
     - 0.953, 0.902
     -

.. list-table:: Transmit, ``eth0``, ``eth1`` and ``eth2``
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Half period
     - 4.000
     - specification
   * - Clock to data offset
     - 2.000
     - PLL1 phase, CLKOS 1.25 VCO cycles after CLKOP
   * - Output skew between data and clock pins
     - 0.034, 0.007
     - ODDRX1F and output buffer spread, routed difference
   * - Skew between the CLKOP and CLKOS trees
     - 0.500
     - assumed
   * - Trace mismatch
     - 0.100
     - assumed
   * - PHY setup and hold
     - 1.0 and 0.8
     - assumed
   * - Setup margin
     - 0.366, 0.393
     -
   * - Hold margin
     - 0.566, 0.593
     -

Every margin is positive with these figures, so no input delay is added and
the PLL phase stays at 90 degrees. Note that nextpnr gives the global clock
network no delay, so the receive insertion above holds only the pad to DCCA
wire. The real insertion of the ``eth2_rxc`` tree is larger by an amount that
no run gives, and it moves the receive window towards hold. The receive side
keeps positive hold margin for up to 0.90 ns of it (grade 7). If a board
measurement shows more, the five ``eth2`` data inputs need a fixed DELAYG of
that amount less the margin, which costs setup margin one for one.

SPI flash
---------

The flash clock (SCK) is ``clk_osc`` divided by 4, 6.25 MHz, driven from a
ctrl register through USRMCLK in SPI mode 0. A bit takes four ctrl cycles.
MOSI changes at the first edge of the bit, SCK rises at its third and falls
at its fourth. The first bit starts three ctrl cycles after chip select
falls, and between bytes SCK stays low for six ctrl cycles instead of three.
Within a byte SCK is therefore high for 40 ns and low for 120 ns. The flash
changes MISO after a falling edge of SCK, and MISO is registered at the ctrl
edge that raises SCK, 120 ns after that falling edge.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Flash clock to output valid (assumed)
     - 8
   * - USRMCLK and pad delays, both ways (assumed)
     - 15
   * - Board trace, both ways (assumed)
     - 2
   * - FPGA input setup (assumed)
     - 2
   * - Sum against the 120 ns from the falling edge
     - 27
   * - Margin
     - 93

The slow clock costs nothing that matters, because an update is limited by
the flash's own program and erase times.

PPS
---

The PPS input passes two flops in the core domain and an edge detector. It
is sampled with 10 ns uncertainty (one core cycle), and the timebase uses it
only to measure the block length and to re-phase free run. The ring budget
(specification, "Ring margin") counts one sample of uncertainty for each of
the PPS interval, the offset measurement and the re-phase. A fixed delay of
the edge, such as 100 ns of rise time (assumed), cancels, because each board
measures its offset on its own input. PPS pulses shorter than two core cycles
(assumed minimum width 1 us from the station) would be missed.
