# Release runs

`make release` runs every full-size step side by side after the synthesis and the
simulation builds, each with its own log and exit code in `build/release`, and ends on
`flow/release_summary.py`, which fails on any step without an exit code or with a nonzero
one.

## Release run A (commit 7aff899, clean clone)

Every seed of both grades was placed and routed without any allow-fail option. Figures in
MHz, routed; targets core 100, eth and eth_rx 125, link SCLKs 150, ctrl 25.

| Grade | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 114.71 | 212.45 | 168.15 | 196.04 | 192.16 | 207.64 | 260.08 | 73.01 | met, packed, checks pass |
| 8 | 2 (committed) | 125.66 | 201.01 | 166.06 | 198.14 | 190.99 | 179.95 | 259.27 | 73.64 | met, packed, checks pass |
| 8 | 3 | 117.01 | 223.71 | 172.03 | 182.62 | 199.28 | 185.74 | 233.26 | 68.52 | met, packed, checks pass |
| 8 | 4 | 117.90 | 201.21 | 175.01 | 180.44 | 194.86 | 208.77 | 219.49 | 70.46 | met, packed, checks pass |
| 7 | 1 | 108.62 | 185.67 | 151.31 | 167.93 | 185.43 | 185.22 | 209.16 | 60.90 | met, packed, checks pass |
| 7 | 2 (committed) | 117.55 | 165.32 | 167.95 | 178.51 | 161.32 | 177.46 | 240.15 | 58.44 | met, packed, checks pass |
| 7 | 3 | 98.70 FAIL | 186.15 | 151.33 | 167.06 | 164.12 | 169.26 | 228.99 | 63.53 | core missed |
| 7 | 4 | 113.74 | 171.67 | 128.70 | 162.76 | 176.99 | 159.87 | 229.73 | 63.47 | met, packed, checks pass |

The release criterion passed on both grades (grade 8 on the committed seed and three
others, grade 7 on the committed seed and two others). On every seed that met, the checks
passed:

```
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 389 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

Grade-7 seed 3 misses the core on the ring composer's own-store write address, from the
lane index delay through seven LUTs (1.71 ns logic, 4.90 ns routing). It is the path that
missed on seed 2 of 883edfb (`runs/pnr-grade7.md`). Registering the write address and data
one cycle ahead of the block RAM is the fix in view, and it is not applied.

Synthesis: 18,404 LUT4, 30,334 flip-flops, 153 DP16KD, 86 MULT18X18D.

Other steps of run A:

| Step | Result |
|---|---|
| 23 board cases | 22 passed; `ctrl_frames` failed 1 of 1,490 checks, a read of `0x1C00`, which the grid made the `GRID_EXPONENT` register of slot 0, so the case expected a refusal that the register map no longer gives |
| Ring cases `links_lost`, `ring_loss`, `base`, `mode160`, `quick` | failed before simulation: the ring runner looked for the board bench's configuration step in its pre-grid form |
| Full-length runs | did not run, because the step list named `FULL_RUNS` before the variable was set; the summary reported the three steps without an exit code and failed, as it should |
| Coverage | failed with the ring cases |
| Protocol models, flash image, four-state run (40 checks), netlist smoke test with traffic (29 checks) | passed |

Commit 3692b66 fixes the three testbench and flow faults. On it, `ctrl_frames` passes
(1,504 checks) and the ring case `quick` passes (4,394 checks, 366 s of simulation). The RTL
is the same in 7aff899, 3692b66 and e3353ad (`git diff 7aff899 e3353ad -- rtl` is empty),
but the synthesized image differs in `BUILD_ID`.

## Release run B (commit e3353ad, clean clone)

Run B was started on e3353ad and stopped before it finished. None of its results were
kept.

## Release run C (commit 89f57a6, clean clone)

Commit 89f57a6 registers the ring composer's own-store write one cycle before the block
RAM, the fix named above. Out of context the composer reached 142.7 MHz on grade 7 (133.6
before) and 164.4 MHz on grade 8, now limited by the block RAM read (5.05 ns clock to output
and 1.96 ns of routing). Run C is `make release PYTHON=python3` in a clean clone of
89f57a6, started at the same time as the clean-clone CI run of the same commit
(`runs/ci.md`).

| Grade | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 126.23 | 183.22 | 176.77 | 190.95 | 191.09 | 196.04 | 268.46 | 69.22 | met, packed, checks pass |
| 8 | 2 (committed) | 130.62 | 215.98 | 181.46 | 194.59 | 189.54 | 192.31 | 242.60 | 73.74 | met, packed, checks pass |
| 8 | 3 | 128.45 | 205.55 | 174.86 | 196.97 | 211.06 | 206.61 | 241.49 | 75.33 | met, packed, checks pass |
| 8 | 4 | 129.08 | 219.15 | 172.18 | 183.92 | 189.04 | 210.00 | 243.66 | 76.19 | met, packed, checks pass |
| 7 | 1 | 111.09 | 211.10 | 157.41 | 176.09 | 158.55 | 164.80 | 210.57 | 64.24 | met, packed, checks pass |
| 7 | 2 (committed) | 109.40 | 147.28 | 156.13 | 165.37 | 164.18 | 172.38 | 192.94 | 60.88 | met, packed, checks pass |
| 7 | 3 | 118.13 | 187.58 | 159.59 | 157.63 | 177.59 | 164.77 | 186.71 | 58.59 | met, packed, checks pass |
| 7 | 4 | 118.39 | 158.68 | 148.72 | 165.32 | 180.34 | 142.98 FAIL | 216.36 | 62.02 | ring_rx missed |

The core gained 5 to 12 MHz on every grade-8 seed against run A, and its thinnest margin on
grade 7 is 9.4% (seed 2). Grade-7 seed 4 misses the ring_rx SCLK (150 MHz) at 142.98 MHz on the training logic
of the ring receiver, from `words_since_idle` through the loss compare and five more LUTs
into the training timer (1.92 ns logic, 5.08 ns routing):

```
Info:   clk-to-q  0.46  0.46 Source ring_rx_phy.words_since_idle_TRELLIS_FF_Q_8.Q
Info:    routing  0.99  1.45 Net ring_rx_phy.words_since_idle[8] (111,69) -> (110,68)
...
Info:      setup  0.00  6.99 Source ring_rx_phy.timer_TRELLIS_FF_Q_7.DI
Info: 1.92 ns logic, 5.08 ns routing
```

It is the path that limits the link SCLKs in run 12 (`runs/pnr-grade7.md`). The fix in
view is a flag registered a cycle ahead for the count reaching its end, so that the all-ones
compare leaves the timer's input. It is not applied, because it would change the RTL that
the rest of this run verifies. On every seed that met, the checks passed:

```
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 389 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

The hold check also passed on grade-7 seed 4. Synthesis: 18,278 LUT4, 30,488 flip-flops,
153 DP16KD, 86 MULT18X18D (run A 18,404 and 30,334).

Other steps of run C, each in its own log under `build/release`:

| Step | Result |
|---|---|
| 23 board cases, both clock modes | every case passed, 27,560 checks, 0 failed (b_late 518, b_on_time 527, base 1,132, base_160 1,158, ctrl_arms 1,135, ctrl_frames 1,504, ctrl_limits 239, ctrl_reset_in_flight 891, end 1,267, end_160 1,317, grid 1,497, jump_back 661, jump_forward 658, link_resets 1,249, link_resets_160 1,017, mid_second_release 556, port_resets 1,606, port_resets_160 1,618, readout 3,512, readout_160 3,518, session_reboot 257, stale_entry 497, train_in_return 1,226) |
| Ring case `base` | 7,400 checks passed, 2,123 us in 1,163 s of simulation |
| Ring case `mode160` | 6,274 checks passed, 2,379 us in 1,327 s |
| Ring case `ring_loss` | 11,692 checks passed, 3,578 us in 2,085 s |
| Ring case `quick` | 4,394 checks passed, 881 us |
| Ring case `links_lost` | 9,922 checks passed, 3,204 us in 6,463 s, with the free-running reads from the model (`runs/tb-ring.md`) |
| Full-length seconds `even`, `odd`, `slow` | every count at its stated value, 533,213, 533,211 and 427,887 checks passed, 0 failed, about 36 minutes each (`runs/full-length.md`) |
| Coverage | 95.3% of 3,986 lines by the board and ring cases, 97.7% with the unit cases, every case passing (`runs/coverage.md`) |
| Protocol models (`make model`) | ring 315,178 states in 28 s, control 2,856,728 states in 104 s, every one of the 22 broken variants fails as expected |
| Flash image | `check_flash_image: PASS`, update image 000000 to 22D486, golden image 400000 to 62D486, jump at FFFF00 |
| Four-state run, netlist smoke test with traffic | 40 and 29 checks passed |
| Release criterion | passed: grade 8 met on the committed seed 2 and on 3 other seeds, grade 7 on the committed seed 2 and on 2 other seeds |

`flow/release_summary.py` ended the run with `release: 38 steps passed, 0 failed`, and
`make release` exited 0 after 1 hour 59 minutes. Every step of the release passed, with one
grade-7 seed of four missing timing, which the criterion allows. Release 1.0 is 89f57a6.

## Release run D (commit f9b006c, clean clone)

Commit f9b006c adds the overflow and DC-offset counts (`rtl/stats/path_stats.v`,
`runs/ooc-units.md`), the grid hold (`runs/grid-hold.md`), the link receiver's
registered loss flag, own input flops for the subband power, and the read-slot and
header-word changes of the partial delay buffer and the beamlet packer
(`runs/ooc-units.md`). Run D is `make release PYTHON=python3` in a clean clone of
f9b006c, started at the same time as the clean-clone CI run of the same commit
(`runs/ci.md`).

| Grade | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 130.31 | 204.21 | 148.61 | 224.72 | 225.02 | 206.87 | 249.94 | 73.23 | met, packed, checks pass |
| 8 | 2 (committed) | 117.91 | 220.36 | 186.19 | 221.93 | 194.02 | 206.95 | 221.93 | 74.82 | met, packed, checks pass |
| 8 | 3 | 117.19 | 185.67 | 201.33 | 211.64 | 202.76 | 210.70 | 220.85 | 75.56 | met, packed, checks pass |
| 8 | 4 | 130.57 | 196.35 | 178.28 | 227.48 | 219.73 | 191.75 | 244.50 | 72.69 | met, packed, checks pass |
| 7 | 1 | 118.32 | 170.36 | 158.25 | 189.50 | 190.51 | 204.62 | 195.69 | 59.73 | met, packed, checks pass |
| 7 | 2 (committed) | 109.93 | 186.25 | 153.92 | 192.01 | 164.80 | 175.53 | 186.78 | 61.26 | met, packed, checks pass |
| 7 | 3 | 97.40 FAIL | 185.60 | 158.93 | 182.75 | 192.27 | 189.83 | 211.06 | 65.46 | missed |
| 7 | 4 | 115.93 | 174.79 | 161.68 | 178.48 | 197.20 | 178.38 | 211.95 | 63.48 | met, packed, checks pass |

Grade-7 seed 3 misses the core at 97.40 MHz. Its path runs from the input flop of lane 3 of
the subband power, which synthesis shares with the ring composer's copy of the issued
sample (the flop carries the composer's net name `composer.issue_row_1[89]`), 3.88 ns across
the device to a multiplier in the top multiplier row, and from the multiplier's
unregistered output 2.43 ns back to the squares register:

```
Info:   clk-to-q  0.46  0.46 Source subband_statistics.lanes[3].s0_i_TRELLIS_FF_Q_6.Q
Info:    routing  3.88  4.34 Net composer.issue_row_1[89] (78,68) -> (79,10)
Info:      logic  3.50  7.83 Source subband_statistics.lanes[3].product_i_MULT18X18D_P9.P6
Info:    routing  2.43 10.27 Net subband_statistics.lanes[3].product_i[6] (79,10) -> (79,37)
Info: 3.96 ns logic, 6.31 ns routing
```

The keep attribute on the subband power's input flops stops them from being merged away, but
not other units' equal flops from being merged into them. The fix in view is to register
the product inside the multiplier (its output register), which takes the 2.43 ns route out
of the multiply cycle, and to keep the composer's copy apart as well. It is not applied,
because it would change the RTL that this run verifies. The release criterion is met on both
grades. The thinnest margins of the seeds that met are 9.9% on the core (grade 7, seed 2,
109.93 MHz) and 9.9% on a link SCLK (grade 7, seed 2, fb_b 164.80 MHz), against 9.4% and
5.1% in run C.

The new unit sets the core's worst path on grade-8 seeds 1, 2 and 4 and on grade-7 seed 1:
the aligner's `issue_index` into the DC-slot compare of `path_statistics` (`s1_hit`), 8.45 to
8.48 ns of which about 6.5 ns is routing, because the aligner's index flops also feed every
other unit on the issue stream. A registered copy of the index in the unit is the fix in view
should the margin be needed. On grade-7 seed 2 the worst core path is in the core register
answer of the register bus (9.10 ns).

On every seed the checks passed, the missed grade-7 seed 3 included for hold:

```
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 389 checks
check_crossings: PASS, 59 synchronizers with 120 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

The crossing check counts one bit more than in run C, the grid hold in the arm state
synchronizer. Synthesis: 20,424 LUT4, 33,169 flip-flops, 3,696 CCU2C, 153 DP16KD and 86
MULT18X18D, against 18,278 LUT4 and 30,488 flip-flops in run C. The extension adds no block
RAM or multiplier.

Other steps of run D, each in its own log under `build/release`:

| Step | Result |
|---|---|
| 30 board cases, both clock modes | every case passed, 37,506 checks, 0 failed (b_late 518, b_on_time 527, base 1,132, base_160 1,158, ctrl_arms 1,135, ctrl_fifo_full 350, ctrl_frames 1,504, ctrl_limits 239, ctrl_reset_flood 367, ctrl_reset_in_flight 891, end 1,267, end_160 1,317, grid 1,497, grid_hold 1,580, jump_back 661, jump_forward 658, link_resets 1,249, link_resets_160 1,017, mid_second_release 556, path_stats 2,474, path_stats_160 2,504, port_resets 1,606, port_resets_160 1,618, readout 3,512, readout_160 3,518, ring_skew 1,322, ring_skew_160 1,349, session_reboot 257, stale_entry 497, train_in_return 1,226) |
| Ring case `base` | 7,590 checks passed, the counts of all eight boards against the model |
| Ring case `grid` | 9,092 checks passed |
| Ring case `mode160` | 6,298 checks passed |
| Ring case `ring_loss` | 11,724 checks passed |
| Ring case `quick` | 4,402 checks passed |
| Ring case `links_lost` | 9,938 checks passed, 3,204 us in 6,296 s of simulation |
| Full-length seconds `even`, `odd`, `slow`, `limit` | every count at its stated value, 533,404, 533,402, 428,068 and 533,411 checks passed, 0 failed, 37 to 38 minutes each (`runs/full-length.md`) |
| Coverage | 95.6% of 4,218 lines by the board and ring cases, 98.2% with the unit cases, every case passing (`runs/coverage.md`) |
| Protocol models (`make model`) | ring 315,178 states in 20 s, control 2,856,728 states in 98 s, every one of the 22 broken variants fails as expected |
| Flash image | `check_flash_image: PASS`, update image 000000 to 22D486, golden image 400000 to 62D486, jump at FFFF00 |
| Four-state run, netlist smoke test with traffic | 40 and 29 checks passed |
| Release criterion | passed: grade 8 met on the committed seed 2 and on 3 other seeds, grade 7 on the committed seed 2 and on 2 other seeds |

`flow/release_summary.py` ended the run with `release: 47 steps passed, 0 failed`, and
`make release` exited 0 after 2 hours 1 minute. Every step of the release passed, with one
grade-7 seed of four missing timing, which the criterion allows. Release 1.1 is f9b006c.

## Release run E (commit 23b500b, clean clone, stopped)

Run E is `make release PYTHON=/usr/bin/python3` in a clean clone of 23b500b, the first
commit with the RTL of release 1.2 (19b949f) and all its cases. It was stopped after
63 minutes, when the coverage step had failed on the board cases `path_stats` and
`path_stats_160` and the same two release steps had failed, each on one check:

```
FAIL 2659719298 host line 41 (arms): read word expected 2500000005 got 1
path_stats: model and files 5 s, build 0 s, simulation 257 s, 2473 passed, 1 failed
```

The read is `ARM_STATUS` at the board's weight arm. Since release 1.2 a new weight-set
number sets the grid hold for 17 ticks. The bench sends the arm's number with the
configuration, while the model writes it one tick before the arm, so the model still holds
at the read (bit 2 set, 5) and the board had released it long before (1). The board follows
the specification for the number it was sent, and the case compared against a number sent
at another time. Commit e41456f leaves bit 2 out of that compare and reads the armed seconds
apart. Both cases then passed on the working tree (2,481 and 2,511 checks).

Until it was stopped, run E had placed and routed all eight seeds. Its figures are those of
run F below, which routes the same netlist, because the RTL did not change. The other steps
that had ended had passed: 29 board cases, the ring cases `base` (7,590 checks), `grid`
(9,100), `fine` (14,022), `mode160` (6,298), `ring_loss` (11,724) and `quick` (4,402), and
the five full-length seconds (533,404, 533,402, 428,068, 533,411 and 534,468 checks for
`even`, `odd`, `slow`, `limit` and `fine`). The ring case `links_lost`, seven board cases,
the protocol models, the flash image, the four-state run and the netlist smoke test were cut
by the stop.

## Release run F (commit e41456f, clean clone)

Run F is `make release PYTHON=/usr/bin/python3` in a clean clone of e41456f, the fix of run
E. It passed: `release: 56 steps passed, 0 failed` after 6,461 s (1 hour 48 minutes). The
machine that ran it was replaced before its logs were copied, so this record keeps the
figures taken from those logs while the run was read: the seed table, the checks, the
synthesis counts and the step results below. Run G repeats the release on 2916c0c, whose
RTL, cases and release scripts are those of e41456f, and has the full record.

| Grade | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 128.06 | 187.76 | 129.52 | 236.02 | 227.84 | 208.94 | 266.95 | 70.84 | met, packed, checks pass |
| 8 | 2 (committed) | 126.42 | 186.57 | 177.68 | 218.67 | 221.83 | 202.02 | 226.09 | 72.71 | met, packed, checks pass |
| 8 | 3 | 121.64 | 202.35 | 183.25 | 208.81 | 220.60 | 217.06 | 231.11 | 67.10 | met, packed, checks pass |
| 8 | 4 | 135.87 | 219.97 | 150.47 | 223.56 | 225.68 | 193.95 | 233.37 | 68.77 | met, packed, checks pass |
| 7 | 1 | 112.44 | 172.21 | 150.29 | 182.52 | 186.67 | 180.80 | 225.99 | 61.83 | met, packed, checks pass |
| 7 | 2 (committed) | 111.32 | 171.85 | 145.56 | 193.65 | 200.68 | 178.57 | 200.56 | 61.61 | met, packed, checks pass |
| 7 | 3 | 113.06 | 160.88 | 123.26 FAIL | 189.21 | 197.16 | 168.15 | 204.88 | 65.86 | missed |
| 7 | 4 | 120.57 | 164.15 | 158.13 | 186.64 | 172.98 | 194.89 | 201.82 | 61.52 | met, packed, checks pass |

Targets are 100 MHz for the core, 125 MHz for eth_rx and eth, 150 MHz for the link SCLKs
and 25 MHz for ctrl. Grade-7 seed 3 misses the eth clock at 123.26 MHz, on the beamlet
packer's port 1 from its read state through the fetch into the LSR of the fetch address:
1.86 ns of logic and 6.26 ns of routing, 2.77 ns of it one route to column 32. The logic of
that path is that of release 1.1; on this seed its routing takes 77% of the path. The core of
the same seed, which missed at 97.40 MHz in run D, meets at 113.06 MHz after the subband
power's squares moved onto the multiplier's output register.

The criterion is met on both grades: grade 8 on all four seeds, grade 7 on the committed
seed 2 and on seeds 1 and 4. The thinnest margins of the seeds that met are:

| Grade | Clock | Thinnest | Seed | Margin |
|---|---|---|---|---|
| 8 | core | 121.64 | 3 | 21.6% |
| 8 | eth | 129.52 | 1 | 3.6% |
| 8 | eth_rx | 186.57 | 2 | 49.3% |
| 8 | link SCLK | 193.95 (ring_rx) | 4 | 29.3% |
| 8 | ctrl | 67.10 | 3 | 168% |
| 7 | core | 111.32 | 2 | 11.3% |
| 7 | eth | 145.56 | 2 | 16.4% |
| 7 | eth_rx | 164.15 | 4 | 31.3% |
| 7 | link SCLK | 172.98 (fb_b) | 4 | 15.3% |
| 7 | ctrl | 61.52 | 4 | 146% |

On every seed that met, and for hold on seed 3 as well, the checks passed:

```
check_hold: PASS, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 391 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

Synthesis: 20,637 LUT4, 3,742 CCU2C, 33,531 flip-flops, 154 DP16KD and 88 MULT18X18D,
against 20,424, 3,696, 33,169, 153 and 86 in run D (release 1.1). The two multipliers are
the requantizer's second lane pair, and the block RAM is the code memory split into an
exponent and a mantissa memory.

The other steps passed: all 37 board cases, the ring cases `base` (7,590 checks), `grid`
(9,100), `fine` (14,022), `mode160` (6,298), `ring_loss` (11,724), `quick` (4,402) and
`links_lost` (9,938, 5,829 s of simulation), the full-length seconds `even`, `odd`, `slow`,
`limit` and `fine` (533,404, 533,402, 428,068, 533,411 and 534,468 checks, 0 failed, about
32 minutes each), coverage (95.8% of the RTL lines by the board and ring cases), the
protocol models, the flash image (`check_flash_image: PASS`, update image 000000 to 22DD94,
golden image 400000 to 62DD94, jump at FFFF00), the four-state run (40 checks), the netlist
smoke test (29 checks) and the release criterion.

The clean-clone CI run of e41456f, started after run F on the idle replacement machine,
failed one of 32 steps: the pin and flow tests, because `flow/ooc_units.sh`, added for the
out-of-context runs of this release, had no dry run in the flow check (`runs/ci.md`).
Commit 2916c0c adds it.

## Release run G (commit 2916c0c, clean clone)

Commit 2916c0c is e41456f with the dry run of `flow/ooc_units.sh` (`runs/ci.md`); its RTL,
cases and release scripts are those of run F. Run G is `make release PYTHON=/usr/bin/python3`
in a clean clone of 2916c0c, started after the clean-clone CI run of the same commit had
ended, on the idle replacement machine of 15 cores. It passed:

```
release: grade 8 met on the committed seed 2 and on 3 other seeds
release: grade 7 met on the committed seed 2 and on 2 other seeds
release: 56 steps passed, 0 failed
```

`make release` exited 0 after 5,112 s (1 hour 25 minutes), against 6,461 s for run F on the
earlier machine. Every seed routed to the same figures as in run F, to the hundredth of a
MHz, so the seed table, the thinnest margins and the grade-7 seed-3 path of run F above stand
for run G as well. Grade-7 seed 3 misses the eth clock at 123.26 MHz:

```
Info:      logic  0.21  4.99 Source packer.ports[1].fetch_LUT4_D_1.F
Info:    routing  2.77  7.76 Net packer.ports[1].fetch_LUT4_D_1_Z (84,18) -> (32,19)
Info:                          Sink packer.ports[1].fetch_address_TRELLIS_FF_Q_5.LSR
Info:      setup  0.36  8.11 Source packer.ports[1].fetch_address_TRELLIS_FF_Q_5.LSR
Info: 1.86 ns logic, 6.26 ns routing
```

The checks passed on all four grade-8 seeds and on grade-7 seeds 1, 2 and 4, and the hold
check on grade-7 seed 3 as well:

```
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 391 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

Synthesis: 20,637 LUT4, 3,742 CCU2C, 33,531 flip-flops, 154 DP16KD and 88 MULT18X18D, as in
run F, against the specification's budget of 52,800 LUTs, 152 EBR and 90 multipliers and
against 20,424 LUT4, 3,696 CCU2C, 33,169 flip-flops, 153 DP16KD and 86 MULT18X18D in release
1.1 (run D). The block RAM count is two over the budget (README, known issue 5).

Other steps of run G, each in its own log under `build/release`:

| Step | Result |
|---|---|
| 37 board cases, both clock modes | every case passed, 52,394 checks, 0 failed (b_late 518, b_on_time 527, base 1,132, base_160 1,158, core_resets 1,009, ctrl_arms 1,135, ctrl_fifo_full 350, ctrl_frames 1,506, ctrl_limits 239, ctrl_reset_flood 367, ctrl_reset_in_flight 891, end 1,267, end_160 1,317, fine 2,254, fine_160 2,300, fine_decision 4,542, fine_hold 2,031, fine_power 1,813, grid 1,497, grid_hold 1,580, jump_back 661, jump_forward 658, jump_last_block 923, link_resets 1,249, link_resets_160 1,017, mid_second_release 556, path_stats 2,481, path_stats_160 2,511, port_resets 1,606, port_resets_160 1,618, readout 3,512, readout_160 3,518, ring_skew 1,322, ring_skew_160 1,349, session_reboot 257, stale_entry 497, train_in_return 1,226) |
| Ring case `fine` | 14,022 checks passed, 2,584 us in 860 s of simulation |
| Ring case `base` | 7,590 checks passed |
| Ring case `grid` | 9,100 checks passed |
| Ring case `mode160` | 6,298 checks passed |
| Ring case `ring_loss` | 11,724 checks passed |
| Ring case `quick` | 4,402 checks passed |
| Ring case `links_lost` | 9,938 checks passed, 3,204 us in 4,315 s of simulation |
| Full-length seconds `even`, `odd`, `slow`, `limit`, `fine` | every count at its stated value, the hop latency 16 ticks and 1,107 ns, 533,404, 533,402, 428,068, 533,411 and 534,468 checks passed, 0 failed, 1,900 to 1,937 s each (`runs/full-length.md`) |
| Coverage | 95.8% of 4,355 lines by the board and ring cases, 98.3% with the unit cases, every case passing (`runs/coverage.md`) |
| Protocol models (`make model`) | ring 315,178 states in 13 s, control 2,856,728 states in 77 s, every one of the 22 broken variants fails as expected |
| Flash image | `check_flash_image: PASS`, update image 000000 to 22DD94, golden image 400000 to 62DD94, jump at FFFF00 |
| Four-state run, netlist smoke test with traffic | 40 and 29 checks passed |
| Release criterion | passed: grade 8 met on the committed seed 2 and on 3 other seeds, grade 7 on the committed seed 2 and on 2 other seeds |

Every step of the release passed, with one grade-7 seed of four missing timing, which the
criterion allows. Release 1.2 is 2916c0c.

## Release run H (commit fef8290, clean clone)

Release 1.3 adds to release 1.2 the registered reader of the beamlet packets and of the
control port's responses, the split hold compares (`runs/eth-timing.md`), the shared block
RAM words of the scale codes and the ring transmit sums, the flash model at the top level
with the cases `flash_update` and `flash_interrupted`, and the case `eth_resets`. Run H
is `make release PYTHON=/usr/bin/python3` in a clean clone of fef8290 on the idle machine
of 15 cores, with three board cases of the same RTL beside it for its first 15
minutes. It ended after 5,063 s (1 hour 24 minutes) with one step failed:

```
release: grade 8 met on the committed seed 2 and on 3 other seeds
release: grade 7 met on the committed seed 2 and on 3 other seeds
release: 58 steps passed, 1 failed
```

The failed step is the board case `eth_resets`, a listed miss: 1,878 checks passed and one
failed, the `PACKET_DROPS` read after the reset `queued`, which gave 24 where the
interface gives 26 (README, known issues). `make release` therefore exited 2.

Every clock met on all eight seeds, and every seed packed and passed its checks:

| Grade | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 135.06 | 188.93 | 167.73 | 231.54 | 209.16 | 214.55 | 256.74 | 73.77 | met, packed, checks pass |
| 8 | 2 (committed) | 122.58 | 225.12 | 182.25 | 227.32 | 200.68 | 180.64 | 219.01 | 70.03 | met, packed, checks pass |
| 8 | 3 | 132.70 | 190.99 | 172.00 | 218.48 | 212.36 | 191.64 | 218.29 | 72.53 | met, packed, checks pass |
| 8 | 4 | 126.76 | 238.10 | 173.16 | 228.89 | 216.45 | 203.75 | 232.61 | 70.46 | met, packed, checks pass |
| 7 | 1 | 110.00 | 168.58 | 137.23 | 172.03 | 179.28 | 177.56 | 199.64 | 59.96 | met, packed, checks pass |
| 7 | 2 (committed) | 112.41 | 202.72 | 132.66 | 185.53 | 189.57 | 172.92 | 206.57 | 61.52 | met, packed, checks pass |
| 7 | 3 | 117.12 | 194.63 | 144.36 | 184.64 | 184.77 | 201.94 | 223.71 | 65.73 | met, packed, checks pass |
| 7 | 4 | 110.82 | 194.89 | 138.66 | 184.16 | 198.33 | 184.88 | 203.54 | 60.39 | met, packed, checks pass |

These are the figures of attempt 3 in `runs/eth-timing.md` to the hundredth of a MHz, so the
BUILD_ID of the commit did not move the placement. The thinnest margins, against release 1.2
(run G):

| Grade | Clock | Thinnest | Seed | Margin | Release 1.2 |
|---|---|---|---|---|---|
| 8 | core | 122.58 | 2 | 22.6% | 21.6% |
| 8 | eth | 167.73 | 1 | 34.2% | 3.6% |
| 8 | eth_rx | 188.93 | 1 | 51.1% | 49.3% |
| 8 | link SCLK | 180.64 (ring_rx) | 2 | 20.4% | 29.3% |
| 8 | ctrl | 70.03 | 2 | 180% | 168% |
| 7 | core | 110.00 | 1 | 10.0% | 11.3% |
| 7 | eth | 132.66 | 2 | 6.1% | -1.4% (seed 3 missed) |
| 7 | eth_rx | 168.58 | 1 | 34.9% | 28.7% |
| 7 | link SCLK | 172.03 (fb_a) | 1 | 14.7% | 12.1% |
| 7 | ctrl | 59.96 | 1 | 140% | 146% |

The worst eth path of each seed is now inside the packer's reader, from the eth reset copy,
the fetch count or the landed word into the registered fetch, 5.49 to 7.54 ns, with no path
from or to a packet buffer among them:

```
grade 7 seed 2: 7.54 ns (1.71 logic, 5.83 routing) packer.ports[1].fetch_left_TRELLIS_FF_Q_6.Q -> packer.ports[1].fetch_TRELLIS_FF_Q.DI
grade 7 seed 1: 7.29 ns (2.12 logic, 5.16 routing) packer_eth_copy.reset_copy_TRELLIS_FF_Q.Q -> packer.ports[0].fetch_TRELLIS_FF_Q.DI
```

On all eight seeds:

```
check_hold: PASS, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 383 checks
check_crossings: PASS, 59 synchronizers with 119 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

The pulse-width check has eight checks fewer than in run G, two clock pins of each of the four
block RAMs that release 1.3 frees. Synthesis: 20,677 LUT4, 3,746 CCU2C, 33,599 flip-flops,
150 DP16KD and 88 MULT18X18D, against 20,637, 3,742, 33,531, 154 and 88 in release 1.2. The
per-unit table is `runs/resources.md`.

Other steps of run H, each in its own log under `build/release`:

| Step | Result |
|---|---|
| 40 board cases, both clock modes | 63,160 checks passed and 1 failed (b_late 520, b_on_time 529, base 1,134, base_160 1,160, core_resets 1,011, ctrl_arms 1,137, ctrl_fifo_full 352, ctrl_frames 1,613, ctrl_limits 241, ctrl_reset_flood 369, ctrl_reset_in_flight 893, end 1,269, end_160 1,319, eth_resets 1,878 passed and 1 failed, fine 2,256, fine_160 2,302, fine_decision 4,544, fine_hold 2,033, fine_power 1,815, flash_interrupted 4,118, flash_update 4,591, grid 1,499, grid_hold 1,582, jump_back 663, jump_forward 660, jump_last_block 925, link_resets 1,251, link_resets_160 1,019, mid_second_release 558, path_stats 2,483, path_stats_160 2,513, port_resets 1,608, port_resets_160 1,620, readout 3,514, readout_160 3,520, ring_skew 1,324, ring_skew_160 1,351, session_reboot 259, stale_entry 499, train_in_return 1,228). Each case carries two more checks than in run G, those of the flash model. |
| Ring cases | `fine` 14,022, `base` 7,590, `grid` 9,100, `mode160` 6,298, `ring_loss` 11,724, `quick` 4,402 and `links_lost` 9,938 checks passed, the same counts as run G; `links_lost` 3,204 us in 4,313 s of simulation |
| Full-length seconds `even`, `odd`, `slow`, `limit`, `fine` | every count at its stated value, the hop latency 16 ticks and 1,107 ns, 533,404, 533,402, 428,068, 533,411 and 534,468 checks passed, 0 failed, 1,760 to 1,774 s each (`runs/full-length.md`) |
| Coverage | 97.8% of 4,374 lines by the board and ring cases, 98.3% with the unit cases; `flash_ctrl.v` at 96.7% from the board and ring cases (`runs/coverage.md`) |
| Protocol models (`make model`) | ring 315,178 states in 14 s, control 2,856,728 states in 78 s, every one of the 22 broken variants fails as expected |
| Flash image | `check_flash_image: PASS`, update image 000000 to 22B95C, golden image 400000 to 62B95C, jump at FFFF00 |
| Four-state run, netlist smoke test with traffic | 40 and 29 checks passed |
| Release criterion | passed: both grades on the committed seed 2 and on 3 other seeds |

Release 1.3 is fef8290. Boot and fallback of its flash image have not been tried on a board.

## Release run I (commit 756b779, clean clone)

Release 1.4 mends four faults found by simulating the top at its ports and two in the
flow, with no new feature:

- Ring frames of a ring smaller than eight carried a copy of upstream group N - 2 in
  group N - 1. The composer now writes every group other than group 0 with g > N - 2 as
  zeros, through the synchronous reset of the frame word register, and the correlator
  still takes upstream group N - 2.
- The register bus's local write strobe had no start value and ignored the reset, so a
  random start wrote a configuration register in about one power-up in five. It and the
  other strobes of the control path, the PPS synchronizer and the request flag now start
  at 0, and the flash page buffer's strobes at their reset values.
- A held eth reset (`DOMAIN_RESET` bit 5) could lock the control port out for good. A sync
  that the port accepts, or an ARP request for the board's address, now clears bit 5, and
  its answer waits up to 64 ctrl cycles for the eth domain to leave reset.
- `PACKET_DROPS` now counts every packet that an eth reset keeps from leaving whole: the
  reader's steps in reset and a frame cut in its tail, as a Johnson count that crosses
  to the core in the read count's synchronizer (127 synchronized bits, was 119).
- The release builds a golden image with `IMAGE_KIND` 2 on seed 2 of each grade and a
  flash image of each grade, whose check reads the kind from each bitstream's header.
- A seed's marker is removed before place and route, so a seed that misses can no longer
  keep an earlier run's marker.

Run I is `make release PYTHON=python3` in a clean clone of 756b779, with an empty HOME. The
out-of-context run of `make ooc` (niced) ran beside its first half hour and the clean-clone
CI run of 3418b5a beside its last 20 minutes. It ended after 7,744 s (2 hours 9 minutes),
most of it the ring case `links_lost`, whose simulation took 6,736 s (4,313 s in run H):

```
release: grade 8 met on the committed seed 2 and on 3 other seeds
release: grade 7 met on the committed seed 2 and on 3 other seeds
release: 68 steps passed, 0 failed
```

Every clock met on all eight seeds, and every seed packed and passed its checks:

| Grade | Seed | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 119.02 | 214.27 | 173.43 | 207.00 | 206.95 | 215.38 | 244.92 | 75.10 | met, packed, checks pass |
| 8 | 2 (committed) | 121.65 | 200.28 | 168.78 | 228.57 | 211.33 | 217.16 | 233.05 | 74.61 | met, packed, checks pass |
| 8 | 3 | 129.38 | 220.22 | 180.67 | 226.71 | 190.95 | 191.68 | 235.85 | 69.98 | met, packed, checks pass |
| 8 | 4 | 135.30 | 195.96 | 167.00 | 233.15 | 221.14 | 213.49 | 236.85 | 71.54 | met, packed, checks pass |
| 7 | 1 | 121.04 | 192.86 | 151.81 | 171.82 | 182.62 | 208.90 | 208.33 | 60.55 | met, packed, checks pass |
| 7 | 2 (committed) | 106.21 | 171.47 | 144.78 | 194.29 | 191.50 | 200.72 | 198.14 | 64.91 | met, packed, checks pass |
| 7 | 3 | 111.17 | 161.52 | 157.38 | 201.53 | 180.31 | 159.34 | 189.25 | 62.14 | met, packed, checks pass |
| 7 | 4 | 113.68 | 165.81 | 159.06 | 190.26 | 190.73 | 195.27 | 202.14 | 59.56 | met, packed, checks pass |

The golden images of seed 2 gave the same figures as the update images of seed 2 on both
grades. Their configurations differ from the update's in two LUT initial values, the
image kind in the register copy memory, and both passed the same checks.

| Grade | Clock | Thinnest | Seed | Margin | Run H |
|---|---|---|---|---|---|
| 8 | core | 119.02 | 1 | 19.0% | 22.6% |
| 8 | eth | 167.00 | 4 | 33.6% | 34.2% |
| 8 | eth_rx | 195.96 | 4 | 56.8% | 51.1% |
| 8 | link SCLK | 190.95 (fb_b) | 3 | 27.3% | 20.4% |
| 8 | ctrl | 69.98 | 3 | 180% | 180% |
| 7 | core | 106.21 | 2 | 6.2% | 10.0% |
| 7 | eth | 144.78 | 2 | 15.8% | 6.1% |
| 7 | eth_rx | 161.52 | 3 | 29.2% | 34.9% |
| 7 | link SCLK | 159.34 (ring_rx) | 3 | 6.2% | 14.7% |
| 7 | ctrl | 59.56 | 4 | 138% | 140% |

The two thinnest grade-7 paths are in units that release 1.4 did not change, and each is
long in routing rather than in logic:

```
grade 7 seed 2 core:    9.41 ns (3.96 logic, 5.46 routing) lanes.g_lane[3].lane.w_q -> lanes.g_lane[3].lane.product_qq (MULT18X18D input)
grade 7 seed 3 ring_rx: 6.28 ns (1.71 logic, 4.57 routing) ring_rx_phy.pair_write -> ring_rx_phy.pair_fifo.full
grade 7 seed 2 eth:     6.91 ns (1.92 logic, 4.99 routing) packer_eth_copy.reset_copy -> packer.ports[1].fetch
```

A trial of commit c86bd37, without the power-up values and the ARP release, placed the
same seeds with grade-7 seed 2 at core 104.11 and eth_rx 129.35 MHz, the request FIFO's
full flag, so these margins move by a few percent from one netlist to the next.

On all eight seeds and both golden images:

```
check_hold: PASS, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 383 checks
check_crossings: PASS, 59 synchronizers with 127 bits, 12 data crossings with 502 paths, 30 table rows
io_budget: PASS, 7 budgets
```

The golden steps' own logs were empty, because the release step wrote only the marker's
output there; their checks are in the release's output. Commit bd99f95 fixes the step.
Synthesis: 20,623 LUT4, 3,750 CCU2C, 33,655 flip-flops, 150 DP16KD and 88 MULT18X18D.

| Step | Result |
|---|---|
| 46 board cases, both clock modes | 84,816 checks passed, 0 failed. The 40 cases of run H carry more checks than there, mostly the ring monitor's check of the zero groups of every ring frame and the pins log. New cases: `short_ring` 424, `power_up_random` 5,124, `eth_hold_ctrl_reset` 113, `eth_hold_old_sync` 155, `eth_hold_arp` 114, `eth_drops` 930. `eth_resets` 2,150 passed, the listed miss of run H now met. |
| Ring cases | `fine` 16,257, `base` 9,105, `grid` 10,615, `mode160` 7,814, `ring_loss` 15,512, `quick` 5,226 and `links_lost` 13,142 checks passed |
| Full-length seconds | 533,404, 533,402, 428,068, 533,411 and 534,468 checks passed, 0 failed, the counts of run H; the report found 0 problems |
| Coverage | 97.6% of 4,439 lines by the board and ring cases, 98.0% with the unit cases (`runs/coverage.md`) |
| Protocol models | ring 315,178 states, control 2,856,728 states, every one of the 22 broken variants fails as expected |
| Flash images | both grades `check_flash_image: PASS`, update image 000000 to 22B97A kind 1, golden image 400000 to 62B97A kind 2, build 756b779e, jump at FFFF00 |
| Four-state run, netlist smoke test with traffic | 40 and 29 checks passed |
| Release criterion | passed: both grades on the committed seed 2 and on 3 other seeds, and the golden image on seed 2 of both |

Release 1.4 is 756b779. Boot and fallback of its flash images have not been tried on a
board.
