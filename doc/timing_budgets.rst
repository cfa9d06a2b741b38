External timing budgets
=======================

Every figure marked (assumed) is taken without a data sheet or measurement of
the board and must be confirmed on hardware. The others follow from the
specification or the device timing data that nextpnr uses.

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

Static skew after length matching must stay within the DELAYF range of 128
steps, 3.2 ns (assumed step), including the forwarded clock's own insertion
delay through ECLKSYNCB. Word alignment is per pair, so skew between pairs
may exceed one unit interval.

RGMII
-----

All three ports transmit with the data launched on PLL1's CLKOP and the
clock on CLKOS at 90 degrees, 2 ns after the data at 125 MHz. The control
port PHY adds its own receive clock delay (assumed RGMII-ID mode), so data
are centred on ``eth2_rxc``.

.. list-table::
   :header-rows: 1

   * - Item
     - Transmit (ns)
     - Receive (ns)
   * - Half period
     - 4.0
     - 4.0
   * - Clock to data offset
     - 2.0 from the PLL phase
     - 2.0 from the PHY delay (assumed)
   * - Output skew between data and clock pins (assumed)
     - 0.5
     -
   * - PHY output skew (assumed)
     -
     - 0.5
   * - Trace mismatch (assumed)
     - 0.1
     - 0.1
   * - PHY setup and hold required (assumed)
     - 1.0 and 0.8
     -
   * - FPGA input setup and hold (assumed)
     -
     - 0.5 and 0.5
   * - Setup margin
     - 0.4
     - 0.9
   * - Hold margin
     - 0.6
     - 0.9

SPI flash
---------

The flash clock is ``clk_osc`` divided by 4, 6.25 MHz, a half period of
80 ns, driven through USRMCLK in SPI mode 0. Data out of the flash are
sampled on the next rising edge.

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
   * - Sum against one 160 ns period
     - 27
   * - Margin
     - 133

The slow clock costs nothing that matters, because an update is limited by
the flash's own program and erase times.

PPS
---

The PPS input passes two flops in the core domain and an edge detector. It
is sampled with 10 ns uncertainty (one core cycle), and the timebase uses it
only to measure the block length and to re-phase free run. The ring keeps
about 500 core cycles of margin, so an edge of 100 ns rise time (assumed) with
a single sample of uncertainty is far inside it. PPS pulses shorter than two
core cycles (assumed minimum width 1 us from the station) would be missed.
