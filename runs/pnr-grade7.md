# Whole design on speed grade 7

Grade 7 is closed by the release criterion on commit 3e6e20a (run 10): every clock is met
on the committed seed 2 and on seed 3, without any allow-fail option, and seeds 1 and 4
miss, seed 1 on the fb_b SCLK and seed 4 on the core. The flow is the grade-8 flow of
`runs/pnr-grade8.md` with `TOP_SPEED=7`, run from the same synthesis as grade-8 run 10, four
seeds side by side. Each run moves the grade-7 misses to other seeds and other paths, so the
margin is thin, and the limiting paths of run 10 are synchronized resets routed across the
device.

## Clocks

Figures in MHz, routed. Targets: core 100, eth and eth_rx 125, link SCLKs 150, ctrl 25.

| Run | Commit | Seed | Option | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 5 | 81dc905 | 1 | allow-fail | 90.71 FAIL | 180.6 | 136.1 | 176.6 | 165.0 | 159.1 | 148.0 FAIL | 66.8 |
| 8 | 8d5d405 | 1 | none | **108.25** | 195.16 | 156.05 | 153.09 | 163.05 | 157.90 | 196.93 | 69.30 |
| 8 | 8d5d405 | 2 | none | **108.11** | 147.78 | 145.45 | 164.58 | 168.49 | 161.63 | 194.36 | 64.39 |
| 8 | 8d5d405 | 3 | none | **109.41** | 135.24 | 149.43 | 155.57 | 158.98 | 164.58 | 222.97 | 67.73 |
| 8 | 8d5d405 | 4 | none | 99.54 FAIL | 164.12 | 109.24 FAIL | 162.52 | 164.23 | 156.62 | 176.09 | 67.21 |
| 9 | 95f3133 | 1 | none | 98.83 FAIL | 179.02 | 154.54 | 155.13 | 174.00 | 148.72 FAIL | 203.09 | 70.21 |
| 9 | 95f3133 | 2 | none | **104.57** | 162.68 | 149.68 | 165.45 | 161.26 | 154.89 | 201.65 | 71.54 |
| 9 | 95f3133 | 3 | none | **105.92** | 191.24 | 153.70 | 165.18 | 177.09 | 154.94 | 213.95 | 68.11 |
| 9 | 95f3133 | 4 | none | **104.30** | 150.04 | 125.66 | 158.68 | 158.30 | 151.54 | 203.50 | 68.38 |
| 10 | 3e6e20a | 1 | none | 105.90 | 195.39 | 146.09 | 157.46 | 143.47 FAIL | 172.68 | 192.94 | 66.58 |
| 10 | 3e6e20a | 2 (committed) | none | **108.52** | 189.29 | 143.06 | 166.78 | 159.26 | 166.36 | 193.87 | 66.59 |
| 10 | 3e6e20a | 3 | none | **109.04** | 182.95 | 146.97 | 179.50 | 162.26 | 152.93 | 193.61 | 70.62 |
| 10 | 3e6e20a | 4 | none | 96.96 FAIL | 202.02 | 166.83 | 171.32 | 163.91 | 159.11 | 200.36 | 74.73 |
| 11 | 390e3b6 | 1 | none | 106.96 | 149.68 | 152.04 | 148.88 FAIL | 163.69 | 166.78 | 175.10 | 69.16 |
| 11 | 390e3b6 | 4 | none | **101.95** | 176.87 | 145.22 | 164.39 | 165.04 | 157.26 | 196.97 | 70.87 |

In run 8 seeds 1 to 3 pack, in run 9 seeds 2 to 4, and in run 10 seeds 2 and 3. A seed
that misses stops after routing, as `flow/pnr.sh` does on a timing failure without the
allow-fail option, so it has no bitstream. The core figure of a seed that misses another
clock is shown without bold.

## Cause and fix

Run 5 missed the core on the subband power readout's divide (fixed by ef53604, see the
grade-8 record) and the ring_tx SCLK on a released reset routed 5.46 ns into the FIFO's
empty flag. Out of context, the eth packet buffer and the control port's response memory
missed 167 MHz on the block RAM's clock-to-output without its output register (5.05 ns).
Commit b9a63ae put those memories behind DP16KD's output register (`runs/ooc-units.md`),
and 8d5d405 removed the configuration fan-out of the core domain and shortened the arm and
timebase paths. In run 8 the ring_tx SCLK has 17% margin or more on every seed.

Limiting paths of run 8:

```
clock '$glbnet$core_clk': 9.24 ns (2.33 logic, 6.91 routing)     seed 1
  from packer.block_second_TRELLIS_FF_Q_3.Q
  to   packer.frame_open_TRELLIS_FF_Q.M
clock '$glbnet$core_clk': 10.05 ns (1.65 logic, 8.40 routing)    seed 4, misses
  from cells.path[6].unit.word2_TRELLIS_FF_Q_84.Q
  to   cells.path[6].unit.base_im_TRELLIS_FF_Q_39.LSR
clock '$glbnet$eth_clk': 9.15 ns (1.59 logic, 7.56 routing)      seed 4, misses
  from packer.ports[0].fetch_left_TRELLIS_FF_Q_3.Q
  to   packer.ports[0].buffer.g_tile[1].block.CEB
```

The core margin is about 8% on the passing seeds. On seed 4 a correlator cell's word
register drives a synchronous clear 8.4 ns away, and the packet port's fetch counter drives
the packet buffer's clock enable across the device. Commit 9ee4052 gave each quarter of a
cell's base word its own copy of the tag compare, and reads the packet buffer on every
cycle, because its words are used only two cycles after their address (run 9).

Run 9 met seeds 2 to 4 and missed seed 1 on two compares that feed a decision directly:

```
clock '$glbnet$core_clk': 10.12 ns (2.96 logic, 7.16 routing)     run 9, seed 1
  from packer.block_second_TRELLIS_FF_Q_20.Q
  to   packer.frame_open_TRELLIS_FF_Q.M
clock '$glbnet$ring_rx_sclk': 6.72 ns (1.92 logic, 4.81 routing)  run 9, seed 1
  from ring_rx_phy.tap_TRELLIS_FF_Q_4.Q
  to   ring_rx_phy.timer_TRELLIS_FF_Q_7.DI
```

Commit 7a56775 registers both compares a cycle before use, since their inputs hold still
for at least two cycles before it, and a simulation check in each unit compares the
registered value with its inputs at every use. Run 10 met seeds 2 and 3, and its misses are
a released reset routed across the device:

```
clock '$glbnet$core_clk': 10.31 ns (1.52 logic, 8.80 routing)     run 10, seed 4
  from core_reset.reset_sync1_TRELLIS_FF_Q.Q
  to   composer.own_memory.0.0.ADA3
clock '$glbnet$fb_b_sclk': 6.97 ns (1.71 logic, 5.26 routing)     run 10, seed 1
  from fb_b_reset.reset_sync1_TRELLIS_FF_Q.Q
  to   fb_b_phy.pair_fifo.full_TRELLIS_FF_Q.DI
```

The same reset flops limit eth on grade 7 (`eth_reset` into the packet ports' read counts)
and the core on grade-8 seeds 3 and 4. The next fix is a registered copy of each domain's
reset for every unit, asserted with the synchronizer and released a cycle after it, which
would take these routes off one flop. It is not applied.

Commit 390e3b6 gives every unit of the core, eth and eth_rx domains its own registered
reset copy (`rtl/common/reset_copy.v`). Run 11 routed only the two seeds that missed in
run 10, from one synthesis. Seed 4 now meets every clock, with the core at 101.95 MHz
against 96.96. Seed 1 meets the core and fb_b but misses fb_a by 1 ns on the eye search of
the link receiver, a path inside one unit:

```
clock '$glbnet$fb_a_sclk': 6.72 ns (2.29 logic, 4.43 routing)     run 11, seed 1
  from fb_a_phy.span_less_one_TRELLIS_FF_Q_3.Q
  to   fb_a_phy.write_track_TRELLIS_FF_Q_29.DI
clock '$glbnet$eth2_rxc$TRELLIS_IO_IN': 5.65 ns (1.50 logic, 4.15 routing)   run 11, seed 4
  from control_port_eth_rx_copy.reset_copy_TRELLIS_FF_Q.Q
  to   control_port.request_fifo.full_TRELLIS_FF_Q.DI
```

The second path shows the receive FIFO's full flag still taking the reset of its domain
through logic. Commit 136b246 gives each side of the asynchronous FIFO a local reset flop.
Run 11 was not checked for hold, pulse width or crossings, and seeds 2 and 3 were not
routed.

## Checks on run 10

Seeds 2 and 3 passed the hold, pulse-width (`--speed 7`) and crossing checks, and seeds 1
and 4 passed the hold check of their logs:

```
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 383 checks
check_crossings: PASS, 56 synchronizers with 116 bits, 27 table rows
```

## Data words and interface budgets

The new data-word rules of the crossing check and `flow/io_budget.py` (`runs/pnr-grade8.md`)
ran with the scripts at 326f2fe on the routed netlist of run 10, seed 2:

```
python3 flow/check_crossings.py build/top/pnr_s7_seed2.json          run 10, seed 2
  core_registers.request_handshake        ctrl -> core     56 handshake   1.70  19.54  PASS
  registers.address_handshake             ctrl -> eth      36 handshake   1.55  15.71  PASS
  ring_transmitter.line_fifo              core -> ring_tx  66 fifo        0.94  19.71  PASS
check_crossings: PASS, 56 synchronizers with 116 bits, 11 data crossings with 451 paths, 27 table rows
python3 flow/io_budget.py build/top/pnr_s7_seed2.json
  RGMII receive, eth2      setup margin 1.330 ns, hold margin 0.902 ns  PASS
  RGMII transmit, eth0     setup margin 0.393 ns, hold margin 0.593 ns  PASS
  LVDS link, fb_a          range left 0.733 ns                          PASS
io_budget: PASS, 7 budgets
```

The grade-7 device data are slower (distributed RAM WCK to F 0.823 ns against 0.717 ns),
but the data paths stay below 1.8 ns against bounds of 15.7 ns and more. The receive hold
margin of 0.90 ns is the smaller of the two grades and is the figure that
`doc/timing_budgets.rst` gives for the unmodelled `eth2_rxc` tree insertion.

A new route of 883edfb on seed 2 (`make pnr TOP_SPEED=7`) missed the core at 93.69 MHz, so
pnr.sh kept no netlist. Seed 3 (`make pnr` and `make timing-check`, `TOP_SPEED=7 TOP_SEED=3`) met every
clock (core 118.23 MHz, eth 149.37, ring_rx 160.23) and passed the hold, pulse-width,
crossing and budget checks:

```
check_crossings: PASS, 56 synchronizers with 116 bits, 11 data crossings with 451 paths, 27 table rows
  core_config.refresh                     ctrl -> core     29 handshake   1.75  19.55  PASS
io_budget: PASS, 7 budgets
```

| Route | Commit | Seed | core (MHz) | Data crossings | Budgets |
|---|---|---|---|---|---|
| run 10 | 3e6e20a | 2 | 108.52 | 11 PASS | 7 PASS |
| new | 883edfb | 2 | 93.69 FAIL | not run, no netlist | not run |
| new | 883edfb | 3 | 118.23 | 11 PASS | 7 PASS |

## Not run or not met

- At 883edfb the committed seed 2 misses the core (93.69 MHz) on grade 7. Seed 3 meets
  every clock. Seeds 1 and 4 were not routed at 883edfb.
- The clock skew of the crossing check and the insertion of the global and edge clock trees
  in the interface budgets stay assumed, as on grade 8.

- Seed 1 misses fb_b (143.47 MHz) and seed 4 the core (96.96 MHz) in run 10.
- Hold inside a clock tree is not checked, because nextpnr gives the ECP5 global network no
  delay (`runs/pnr-grade8.md`).
- On the passing seeds of run 10 the eth clock has 14 to 18% margin and the link SCLKs 2 to
  20% (ring_rx 152.93 MHz on seed 3).
- In run 9 the per-seed checks ran beside place and route under `make -j`, so those of seeds
  2 and 3 read unfinished logs and failed. The hold check was then run on all eight logs of
  run 9 and passed. Commit 7a56775 makes the checks wait for the routed result.

## Ctrl reset and session draw (commit 7469fa9)

The ctrl reset and the session draw add 151 LUT4 and 237 flip-flops to the synthesis. The
design was synthesized afresh (`make synth`) and placed and routed on grade 7 with
`make timing-check TOP_SPEED=7` (seed 2) and `flow/pnr.sh 7 N build/top` (seeds 3 and 1),
without any allow-fail option. Every seed run misses a link SCLK, on paths in the link
receivers that the change does not touch:

```
$glbnet$fb_b_sclk      137.21 MHz  FAIL at 150.01 MHz        seed 2
  clock '$glbnet$fb_b_sclk' (posedge -> posedge): 7.29 ns (2.12 logic, 5.16 routing)
    from fb_b_phy.span_less_one_TRELLIS_FF_Q.Q
    to   fb_b_phy.write_track_TRELLIS_FF_Q_20.DI
$glbnet$ring_rx_sclk   141.24 MHz  FAIL at 150.01 MHz        seed 1
  clock '$glbnet$ring_rx_sclk' (posedge -> posedge): 7.08 ns (1.71 logic, 5.37 routing)
    from ring_rx_reset.reset_sync1_TRELLIS_FF_Q.Q
    to   ring_rx_phy.pair_fifo.full_TRELLIS_FF_Q.DI
```

| Run | Commit | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl |
|---|---|---|---|---|---|---|---|---|---|---|
| 10 | 3e6e20a | 2 (committed) | 108.52 | 189.29 | 143.06 | 166.78 | 159.26 | 166.36 | 193.87 | 66.59 |
| 10 | 3e6e20a | 3 | 109.04 | 182.95 | 146.97 | 179.50 | 162.26 | 152.93 | 193.61 | 70.62 |
| 10 | 3e6e20a | 1 | 105.90 | 195.39 | 146.09 | 157.46 | 143.47 FAIL | 172.68 | 192.94 | 66.58 |
| ctrl | 7469fa9 | 2 (committed) | 101.41 | 168.27 | 137.38 | 165.26 | 137.21 FAIL | 164.91 | 191.94 | 65.05 |
| ctrl | 7469fa9 | 3 | 100.15 | 159.72 | 145.14 | 179.86 | 141.66 FAIL | 167.34 | 182.02 | 68.47 |
| ctrl | 7469fa9 | 1 | 120.21 | 150.53 | 140.88 | 171.85 | 158.73 | 141.24 FAIL | 178.60 | 67.49 |

The added logic sits in the ctrl domain, which keeps 2.6 times its 25 MHz target. The
misses are the thin link-SCLK and reset-path margins of grade 7 that run 10 already showed
on seed 1, moved by a changed placement, and the core lost 7 to 9 MHz on seeds 2 and 3 for
the same reason. No fix is applied here. The registered reset copies on main since 8664431
are aimed at the reset paths (the seed 1 miss is one) and have not been combined with this
change, and the fb_b path of seeds 2 and 3 is inside link_phy.

Seed 2 was run again with `--timing-allow-fail` to keep the routed netlist for the checks.
The placement is the same, and so are the clocks:

```
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 383 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 30 table rows
  control_port.ctrl_reset_sync.bits_sync0                   ctrl -> eth_rx        1 level    1.97   8.00      -      -  PASS
  session_clock.refresh.acknowledge_sync0                   ctrl -> core          1 level    1.05  10.00      -      -  PASS
  session_clock.refresh.request_sync0                       core -> ctrl          1 level    1.30  40.00      -      -  PASS
```

Seed 4 was not run. The grade-8 run of the same synthesis is in `runs/pnr-grade8.md`.

## Run 12 (commit 6a8a894)

Run 12 placed and routed the RTL of 6a8a894 (reset copies, two-pass link training with the
pipelined eye search, ctrl reset and session draw, control-port frame checks) on all four
seeds of grade 7 with `make -k -j4 release-seeds TOP_SPEED=7`, without any allow-fail
option. Every clock is met on every seed. The logs were not kept, and the hold, pulse-width
and crossing checks were not run on them.

| Run | Commit | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx |
|---|---|---|---|---|---|---|---|---|---|
| 12 | 6a8a894 | 1 | **115.35** | 175.22 | 138.43 | 174.83 | 171.35 | 166.17 | 191.24 |
| 12 | 6a8a894 | 2 (committed) | **117.84** | 199.04 | 157.88 | 167.70 | 163.32 | 153.87 | 219.44 |
| 12 | 6a8a894 | 3 | **111.79** | 158.18 | 158.40 | 176.27 | 169.46 | 174.61 | 185.12 |
| 12 | 6a8a894 | 4 | **109.03** | 171.17 | 153.26 | 171.70 | 187.93 | 165.04 | 236.24 |

The limiting SCLK paths of run 12 run in `link_phy` from `words_since_idle` to the training
timer. The margins are 9 to 18% on the core, 2.6% on the thinnest link SCLK (ring_rx,
seed 2) and 10% on eth. The grid RTL (8a090af) and the timebase change (a676116) came after
run 12, and the first grade-7 build of the grid RTL missed ring_rx on seed 2 (148.85 MHz,
above), so run 12 does not close the final RTL.

## Release run C (commit 89f57a6)

All four seeds of this grade were placed and routed again in release run C of the release
commit, and their figures and checks are in `runs/release.md`.

## Release run D (commit f9b006c)

The four seeds of release 1.1 are in `runs/release.md`. Seeds 1, 2 and 4 met every clock
with every check passing (core 118.32, 109.93 and 115.93 MHz), and seed 3 missed the core at
97.40 MHz on the subband power's squares, which the section of run D there traces.
