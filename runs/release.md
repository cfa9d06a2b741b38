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

Run B was started on e3353ad and had not finished at the time of this record. Its ring
cases, full-length runs and coverage (each one to two and a half hours) are not in this
record.
