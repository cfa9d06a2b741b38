# Whole design on speed grade 8

The whole design was synthesized with `flow/synth.sh` (`synth_ecp5 -nowidelut`) and placed
and routed with `flow/pnr.sh` (nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, `--placer static`,
`constraints/board.lpf`, no `--lpf-allow-unconstrained`). Every port has its pin and I/O
standard. Synthesis takes 8 to 10 minutes and place and route 20 to 35 minutes, with four
runs side by side.

## Resources (run 10, commit 3e6e20a)

| Resource | Used | Device | Specification estimate |
|---|---|---|---|
| LUT4 (yosys) | 17,644 | | |
| CCU2C (two LUTs each) | 2,987 | | |
| TRELLIS_COMB (nextpnr) | 26,274 | 83,640 (31%) | 50,000 |
| TRELLIS_FF | 29,438 | 83,640 (35%) | |
| DP16KD | 150 | 208 (72%) | 148 |
| MULT18X18D | 86 | 156 (55%) | 88 |
| DPR16X4 | 229 | | |

Run 8 (8d5d405) used 17,509 LUT4, 26,145 TRELLIS_COMB and 28,873 TRELLIS_FF. The 565 more
flip-flops are the four tag copies of each correlator cell (576 flops).

The LUT count is about half the estimate. The units are register-heavy pipelines with few
wide multiplexers, and the correlator's accumulators and the power statistics live in block
RAM. The EBR count is two above the estimate: the ring composer and transmitter use 10
instead of 2 (two transmit slots of sums, split even and odd to keep pace with the line,
the group buffer and the composer's own store), the delay buffer 16 instead of 13, and the
Ethernet ports 4 instead of 12. Run 5 (commit 81dc905) used 25,940 TRELLIS_COMB and 28,982
TRELLIS_FF with the same block RAM and multiplier counts.

## Clocks

Figures in MHz, routed. Targets: core 100, eth and eth_rx 125, link SCLKs 150, ctrl 25.

| Run | Commit | Seed | Option | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | before 81dc905 | 1 | none | 89.40 FAIL | 119.55 FAIL | 169.1 | 184.0 | 169.9 | 192.3 | 217.8 | 75.6 |
| 2 | before 81dc905 | 1 | allow-fail | 102.13 | 198.1 | 160.3 | 194.6 | 180.7 | 173.6 | 229.9 | 80.0 |
| 3 | before 81dc905 | 1 | none | 93.23 FAIL | 170.0 | 160.9 | 209.9 | 179.0 | 197.2 | 222.9 | 79.3 |
| 4 | before 81dc905 | 1 | allow-fail | 92.95 FAIL | 185.2 | 158.0 | 195.5 | 203.5 | 169.5 | 228.7 | 76.1 |
| 5 | 81dc905 | 1 | none | 94.55 FAIL | 197.9 | 158.3 | 209.6 | 172.2 | 188.0 | 189.8 | 84.0 |
| 5 | 81dc905 | 2 | none | 96.69 FAIL | 216.8 | 149.1 | 195.5 | 207.2 | 196.4 | 257.4 | 80.2 |
| 5 | 81dc905 | 3 | none | **101.72** | 204.3 | 133.2 | 200.7 | 193.3 | 185.5 | 198.3 | 79.9 |
| 6 | b54f44c | 3 | none | 99.45 FAIL | 212.9 | 160.9 | 174.7 | 192.4 | 205.6 | 204.5 | 77.6 |
| 7 | ef53604 | 1 | none | **110.68** | 181.1 | 173.0 | 188.2 | 187.3 | 180.9 | 213.0 | see log |
| 7 | ef53604 | 3 | none | **114.89** | 186.8 | 151.3 | 183.7 | 174.9 | 180.9 | 216.6 | see log |
| 7 | ef53604 | 2 | none | **102.42** | 219.01 | 141.48 | 189.36 | 199.64 | 183.02 | 236.85 | 80.26 |
| 7 | ef53604 | 4 | none | 96.24 FAIL | 189.3 | 153.2 | 184.4 | 189.5 | 181.6 | 201.2 | see log |
| 8 | 8d5d405 | 1 | none | **110.49** | 198.97 | 169.72 | 166.09 | 178.70 | 175.44 | 239.58 | 75.06 |
| 8 | 8d5d405 | 2 | none | **120.63** | 212.00 | 178.44 | 188.89 | 184.37 | 195.27 | 250.31 | 79.57 |
| 8 | 8d5d405 | 3 | none | **126.10** | 154.25 | 180.28 | 202.76 | 186.99 | 176.18 | 218.96 | 72.67 |
| 8 | 8d5d405 | 4 | none | **125.33** | 183.69 | 160.44 | 181.82 | 188.43 | 180.67 | 219.44 | 74.49 |
| 9 | 95f3133 | 1 | none | **113.21** | 226.91 | 186.39 | 194.33 | 196.16 | 181.46 | 234.14 | 81.61 |
| 9 | 95f3133 | 2 | none | **127.05** | 165.56 | 176.30 | 192.20 | 187.58 | 187.20 | 203.09 | 78.46 |
| 9 | 95f3133 | 3 | none | **118.95** | 190.01 | 182.82 | 184.26 | 186.88 | 183.52 | 212.40 | 86.56 |
| 9 | 95f3133 | 4 | none | **121.62** | 167.53 | 178.70 | 191.75 | 187.09 | 178.99 | 186.53 | 72.44 |
| 10 | 3e6e20a | 1 | none | **112.73** | 218.53 | 154.23 | 187.83 | 172.09 | 192.16 | 229.04 | 74.75 |
| 10 | 3e6e20a | 2 (committed) | none | **120.63** | 187.34 | 169.35 | 180.51 | 196.73 | 187.86 | 230.47 | 82.16 |
| 10 | 3e6e20a | 3 | none | **119.36** | 230.04 | 177.84 | 204.00 | 179.63 | 180.34 | 240.38 | 78.68 |
| 10 | 3e6e20a | 4 | none | **107.79** | 230.15 | 175.96 | 180.41 | 197.94 | 168.46 | 209.25 | 79.12 |

Runs 8, 9 and 10 are release runs: one synthesis and four seeds side by side with
`make release-seeds`, no allow-fail option. In each of them every clock is met on all four
seeds, and every seed packs. Run 10 is the release run of the current RTL, and its seed 2
is the committed seed (`flow/top.mk`), because seed 1 misses on grade 7
(`runs/pnr-grade7.md`). The ctrl column is the 25 MHz oscillator clock.

Run 6 was stopped after its first seed had routed, because that seed showed the divide
itself still limiting, and run 7 followed with the fix. Run 7's seed 2 finished routing
after its first record was written. Runs 1 to 4 were made while units were still changing, so they are not comparable with each
other. Runs 2 and 4 used `--timing-allow-fail` so that a routed design existed; `flow/pnr.sh`
writes that into the first line of the log. Run 5 used no such option, and seed 3 met every
clock. The pulse-width check
(`flow/check_pulse_width.py`) passed 383 checks on run 4's netlist, with 9.4% margin on the
IDDRX2F and 17.0% on the ODDRX2F edge clocks against the speed-7 limits.

## What limits timing

In every seed of run 5 the core clock was limited by the subband power readout's divide by
three. Commit b54f44c gave the divide its own stage, and commit ef53604 replaced it with a
36-entry table. In run 7 the core limit moved to the configuration copy in the core domain,
one flop a bit fanning out across the device:

```
clock '$glbnet$core_clk': 10.39 ns (2.38 logic, 8.02 routing)   run 7, seed 4
  from core_config.dst_config_TRELLIS_FF_Q_23.Q
  to   composer.frame_partial_TRELLIS_FF_Q_6.DI
```

On seeds 1 and 3 the same bits reached the delay buffer's block RAM reset pins, because the
buffer cleared its unselected read registers through RSTB with a select decoded from the
position. Commit b9a63ae moved the select behind the RAM output registers (every RST pin
is now constant), and commit 8d5d405 gave every unit its own registered copy of the
configuration, kept apart with a keep attribute on the always block (a keep on the
declaration did not stop yosys from merging the copies). It also registered the arm
controller's second arithmetic and moved the timebase's last-block compare a phase earlier.
In run 8 no configuration bit drives more than 14 loads, and the core limits are ordinary
pipeline paths:

```
clock '$glbnet$core_clk': 9.05 ns (3.46 logic, 5.59 routing)    run 8, seed 1
  from lanes.g_lane[4].lane.w_i_TRELLIS_FF_Q_7.Q
  to   lanes.g_lane[4].lane.product_ii_TRELLIS_FF_Q_5.M
```

| Seed | Core before (run 7) | Core after (run 8) |
|---|---|---|
| 1 | 110.68 | 110.49 |
| 2 | 102.42 | 120.63 |
| 3 | 114.89 | 126.10 |
| 4 | 96.24 FAIL | 125.33 |

The other clocks are limited by
the link PHYs' idle-word timers, released resets into FIFO flags on SCLK, and the packet
port's fetch counter on eth.

Runs 9 and 10 carry the grade-7 fixes of `runs/pnr-grade7.md`. In run 10 the core is limited
by the ring receiver's CRC into its error counter enable, and on seeds 3 and 4 by the
synchronized core reset routed to the composer's block RAM address:

```
clock '$glbnet$core_clk': 9.28 ns (1.32 logic, 7.96 routing)    run 10, seed 4
  from core_reset.reset_sync1_TRELLIS_FF_Q.Q
  to   composer.own_memory.0.1.ADA2
```

## Placement

`runs/placement-grade8.png` (and `runs/placement-grade7.png` for grade 7) is run 10, seed 2, drawn by `flow/placement_png.py` (one pixel a
tile). Colours: red link capture (left, banks 6; right, bank 3), orange deframers and
buffers, yellow timebase and aligner, green beamformer, cyan ring composer and transmitter,
blue correlator, purple power statistics, magenta beamlet ports, brown control port and
registers, white top-level glue, grey unattributed.

## Checks on run 10

Every seed of run 10 passed the hold, pulse-width and crossing checks (`make
release-seeds` runs them on each routed seed):

```
check_hold: PASS, build/top/pnr_s8_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 383 checks
check_crossings: PASS, 56 synchronizers with 116 bits, 27 table rows
```

nextpnr-ecp5 0.11.1 analyses hold on the routed design and prints violations only when
there are any, and `flow/check_hold.py` fails a log with a violation, without a finished
routed report, or with a related clock pair (`flow/tests/test_hold_check.py` shows nextpnr
flagging a violation and the check refusing a delayed capture clock that nextpnr passes).
The eight logs of run 8 also pass it. nextpnr gives the global clock network no delay, so
skew inside one clock tree is not in the hold analysis. The I/O interfaces are covered by
`doc/timing_budgets.rst`, not by this check.

## Data words and interface budgets

The crossing check used to time only the toggle or pointer of each crossing. It now also
traces every path between two domains and bounds the data word of each handshake and the
memory read of each asynchronous FIFO by the protocol (`doc/clocks.rst`, Data words).
`flow/io_budget.py` takes the RGMII and LVDS figures of `doc/timing_budgets.rst` from the
routed design. Both ran with the scripts at 326f2fe on the routed netlist of run 10, seed 2
(RTL of 3e6e20a), and through `make timing-check TOP_SPEED=8` on a new route of 883edfb,
seed 2, which met every clock (core 125.71 MHz):

```
python3 flow/check_crossings.py build/top/pnr_s8_seed2.json          run 10, seed 2
  core_registers.request_handshake        ctrl -> core     56 handshake   1.68  20.03  PASS
  ring_transmitter.line_fifo              core -> ring_tx  66 fifo        0.83  19.49  PASS
  control_port.request_fifo             eth_rx -> ctrl      1 fifo EBR       - 119.86  PASS
check_crossings: PASS, 56 synchronizers with 116 bits, 11 data crossings with 451 paths, 27 table rows
python3 flow/io_budget.py build/top/pnr_s8_seed2.json
  RGMII receive, eth2      setup margin 1.345 ns, hold margin 0.953 ns  PASS
  RGMII transmit, eth0     setup margin 0.366 ns, hold margin 0.566 ns  PASS
  LVDS link, fb_a          range left 0.733 ns                          PASS
io_budget: PASS, 7 budgets
```

The tightest data bound is that of the ctrl to eth handshakes (1.38 ns against 15.71 ns on
883edfb). Every data path is shorter than 1.8 ns, so the margins are
set by the protocol and not by placement.

| Check | Before | After |
|---|---|---|
| Handshake data words timed | none | 6 handshakes, 161 paths |
| FIFO memory reads timed | none | 4 in distributed RAM (290 paths), 1 in block RAM |
| Other paths between domains | not searched | searched, none found |
| Interface figures from the routed design | none | receive clock insertion, transmit skew and PLL phase, LVDS insertion |

The tests in `flow/tests/test_timing_checks.py` and `flow/tests/test_io_budget.py` see each
new rule fail: a handshake with 32 ns of LUTs in its data path, a core register read on the
transmit clock, a FIFO read slowed in the delay file, a capture flop without its request, a
late receive clock, a forwarded clock beyond the DELAYF range, a PLL phase of 72 degrees and
missing figures. Seeds 1, 3 and 4 of run 10 were not routed again, so the new checks have
run on seed 2 only.

## Not run or not met

- Hold inside a clock tree: nextpnr models no clock-tree delay on ECP5, so the hold check
  assumes zero skew between two flops of one global clock.
- The clock skew of the crossing check (0.5 ns per clock tree) and the insertion of the
  global and edge clock trees in the interface budgets are not modelled by nextpnr and stay
  assumed. The dual-clock block RAMs that no FIFO pointer guards are listed, not timed.
- No run used another placer or router option than `--placer static` with the default
  router.

## Ctrl reset and session draw (commit 7469fa9)

The synthesis of `runs/pnr-grade7.md` (ctrl reset and session draw, 17,795 LUT4 and 29,675
flip-flops against 17,644 and 29,438 in run 10) was placed and routed on grade 8, seed 2
only, with `flow/pnr.sh 8 2 build/top` and no allow-fail option. Every clock is met, and the
hold, pulse-width and crossing checks pass:

| Run | Commit | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl |
|---|---|---|---|---|---|---|---|---|---|---|
| 10 | 3e6e20a | 2 (committed) | 120.63 | 187.34 | 169.35 | 180.51 | 196.73 | 187.86 | 230.47 | 82.16 |
| ctrl | 7469fa9 | 2 (committed) | 128.50 | 167.17 | 165.21 | 189.07 | 154.77 | 188.01 | 193.31 | 77.65 |

```
check_hold: PASS, build/top/pnr_s8_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 383 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 30 table rows
```

fb_b keeps 3% and ring_tx fell by 37 MHz with the new placement. Seeds 1, 3 and 4 were not
run, and the design was not packed.

## Run 12 (commit 6a8a894)

The synthesis of grade-7 run 12 was placed and routed on grade 8, seed 2, with
`flow/pnr.sh 8 2 build/top` and no allow-fail option. Every clock is met. The log was not
kept, and the checks were not run on it.

| Run | Commit | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx |
|---|---|---|---|---|---|---|---|---|---|
| 12 | 6a8a894 | 2 (committed) | 131.91 | 174.76 | 179.50 | 199.68 | 216.45 | 192.68 | 242.31 |

## Release run C (commit 89f57a6)

All four seeds of this grade were placed and routed again in release run C of the release
commit, and their figures and checks are in `runs/release.md`.

## Release run D (commit f9b006c)

The four seeds of release 1.1 are in `runs/release.md`. All four met every clock with every
check passing (core 130.31, 117.91, 117.19 and 130.57 MHz).
