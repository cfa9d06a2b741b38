# Line coverage of the testbenches


## Release run I (commit 756b779)

Release run I (`runs/release.md`) ran `make coverage COVERAGE_JOBS=6` in its clean clone,
with the same case lists as run H. Every case passed. The six board cases that release 1.4
adds and `eth_resets` are not in `COVERAGE_TOP_CASES`, so the lines of the eth hold release
and of the packer's loss count are counted only as far as the listed cases reach them.

```
ALL TESTBENCHES
total                         4439     4352      350    98.0%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
RTL lines covered 98.0%, meets 90%

TOP-LEVEL TESTBENCHES
rtl/ctrl/ctrl_port.v           396      390        5    98.5%
rtl/ctrl/flash_ctrl.v          218      211        2    96.8%
rtl/ctrl/regbus.v              444      429        5    96.6%
rtl/eth/beamlet_packer.v       297      289      115    97.3%
rtl/eth/eth_tx.v               125      119        3    95.2%
rtl/ring/ring_composer.v       474      474       13   100.0%
total                         4439     4331      258    97.6%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
RTL lines covered 97.6%, meets 90%
```

The CRC files are below 90% for the reason given under run G.

## Release run H (commit fef8290)

Release run H (`runs/release.md`) ran `make coverage COVERAGE_JOBS=6` in its clean clone.
Every case passed: the unit cases, the link training bench, the 35 board cases of
`COVERAGE_TOP_CASES` (now with `flash_update` and `flash_interrupted`, whose flash model sits
on the top's pins), and the ring cases `ring_loss`, `base`, `mode160`, `quick`, `grid` and
`fine`. The case `eth_resets` is not among them, because it fails one check.

```
ALL TESTBENCHES
total                         4374     4298      346    98.3%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
RTL lines covered 98.3%, meets 90%

TOP-LEVEL TESTBENCHES
total                         4374     4277      254    97.8%
rtl/ctrl/flash_ctrl.v          214      207        2    96.7%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
RTL lines covered 97.8%, meets 90%
```

`flash_ctrl.v` was at 57.5% from the board and ring cases in run G, because every flash
command at the top met a flash that read busy. The seven lines still missed at the top are
the two flash-error paths (write-enable latch not seen, poll limit reached), which the unit
bench covers. The CRC files are below 90% for the reason given under run G.

## Release run G (commit 2916c0c)

Release run G (`runs/release.md`) ran `make coverage COVERAGE_JOBS=6` in its clean clone.
Every case passed: the unit cases, now with the requantizer, code memory, hold and restart
benches, the link training bench, the 33 board cases of `COVERAGE_TOP_CASES` (now with
`fine`, `fine_160`, `fine_power`, `fine_hold`, `fine_decision`, `jump_last_block` and
`core_resets`), and the ring cases `ring_loss`, `base`, `mode160`, `quick`, `grid` and
`fine`.

```
ALL TESTBENCHES
total                         4355     4279      343    98.3%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
RTL lines covered 98.3%, meets 90%

TOP-LEVEL TESTBENCHES
total                         4355     4174      261    95.8%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%, rtl/ctrl/flash_ctrl.v 57.5%
RTL lines covered 95.8%, meets 90%
```

| File | All testbenches | Board and ring |
|---|---|---|
| `rtl/core/grid_codes.v` (new) | 100.0% of 53 | 100.0% |
| `rtl/eth/requant.v` (new) | 100.0% of 51 | 100.0% |
| `rtl/core/arm_control.v` | 100.0% of 119 | 99.2% |
| `rtl/eth/beamlet_packer.v` | 98.9% of 265 | 98.9% |
| `rtl/ring/ring_composer.v` | 99.4% of 472 | 99.4% |
| `rtl/stats/path_stats.v` | 98.6% of 140 | 98.6% |
| `rtl/corr/correlator.v` | 100.0% of 75 | 100.0% |
| `rtl/link/link_phy.v` | 96.2% of 235 | 93.2% |

| | Run D (f9b006c) | Run G (2916c0c) |
|---|---|---|
| Lines counted | 4,218 | 4,355 |
| Board and ring testbenches | 95.6% (4,034) | 95.8% (4,174) |
| All testbenches | 98.2% (4,143) | 98.3% (4,279) |

The files below 90% at the top level are those of runs C and D, for the reasons given under
run C. Run F of e41456f gave 95.8% by the board and ring cases; its file table was not kept.

## Release run D (commit f9b006c)

Release run D (`runs/release.md`) ran `make coverage COVERAGE_JOBS=6` in its clean clone.
Every case passed: the unit cases with the path statistics and register bus benches, the link
training bench in Verilator (its own job since c57b52e), the 27 board cases of
`COVERAGE_TOP_CASES` (now with `path_stats`, `path_stats_160`, `ring_skew`,
`ctrl_reset_flood`, `ctrl_fifo_full` and `grid_hold`), and the ring cases `ring_loss`,
`base`, `mode160`, `quick` and `grid`.

```
ALL TESTBENCHES
total                         4218     4143      347    98.2%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
RTL lines covered 98.2%, meets 90%

TOP-LEVEL TESTBENCHES
rtl/stats/path_stats.v         138      136        0    98.6%
total                         4218     4034      260    95.6%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%, rtl/ctrl/flash_ctrl.v 57.5%
RTL lines covered 95.6%, meets 90%
```

| | Run C (89f57a6) | Run D (f9b006c) |
|---|---|---|
| Lines counted | 3,986 | 4,218 |
| Board and ring testbenches | 95.3% (3,797) | 95.6% (4,034) |
| All testbenches | 97.7% | 98.2% (4,143) |
| `path_stats.v`, board and ring | | 98.6% (136 of 138) |
| `link_phy.v`, all / board and ring | | 96.2% / 93.2% |

The link bench's loss and retry lines now count in the figure for all testbenches, which
explains most of its gain. The files below 90% at the top level are those of run C, for the
reasons given there.

## Link training bench (commit c57b52e)

`make coverage` now runs the link training bench (`tb/unit/test_link_phy.py`) in Verilator
with the other unit cases, as a job of its own (`coverage-link`). Icarus 13.0 keeps no line
coverage, so Verilator was the only way to count the bench. Its line model drove each
transition with `link_data[i] <= #(phase + late) level`, and a transition can still be
pending when the next one starts, because phase and zone together exceed one bit. In a small
probe Verilator 5.046 placed one of two such overlapping updates at the wrong time and lost
the other. Commit 76bfc58 keeps the transitions of each pair in a queue with their due times,
as the DELAYF model does, and takes the release of `link_rst` at the first SCLK edge that
sees it low, because Verilator resumed the initial block after the cycle count had moved on
and the first training time came out one word short. Icarus gives the same log as before on
all 13 cases. The Verilator logs equal the Icarus logs except one idle-word count of the
final stream check in `ring_gap_209` (895 against 896).

On c57b52e, `make coverage-link` passed all 13 cases in 176 s, and `python3
flow/coverage.py --out build/coverage/report_link build/coverage/tb_unit/link_phy/*/coverage.dat`
gave:

```
rtl/common/async_fifo.v      53       53        1   100.0%
rtl/common/sync_bits.v        6        6        0   100.0%
rtl/link/link_phy.v         235      225        9    95.7%
total                       294      284       10    96.6%
```

To see what the bench adds to the release figures, we ran the same bench on an export of
1cd961d, whose `rtl/` equals that of 89f57a6, and merged its 13 coverage files with the 47
that run C left in its clone, their source paths rewritten to the export. The 47 alone give
run C's figures again.

| Runs merged | `link_phy.v` | Total |
|---|---|---|
| run C, board and ring cases (top level) | 214 of 230 | 3,797 of 3,986, 95.3% |
| run C, all | 214 of 230 | 3,895 of 3,986, 97.7% |
| run C, all, with the link bench | 221 of 230 | 3,902 of 3,986, 97.9% |
| link bench alone | 220 of 230 | |

The seven lines gained are the drop of a locked link (3) and the repeated watch of a pair
that saw no idle run at its placed tap (4). The link bench leaves nine lines of `link_phy.v`
unrun: the restart after 63 such watches (3), the default state (4), the placement below a
single unstable zone and `place_failed` (1 each). The top-level figure does not change,
because the link bench is a unit testbench and the 90% applies to the board and ring cases
alone.

On c57b52e `link_phy.v` has 235 lines. The five new ones are in the reset branch, FILL,
LOCKED and the simulation check, which every board case runs, so we expect 3,802 of 3,991
(95.3%) at the top level and 3,907 of 3,991 (97.9%) for all runs. These two figures are
not measured. The whole `make coverage` was not run on c57b52e, because its ring case
`ring_loss` alone took 2,278 s of simulation in the run of 122c062, which puts the flow
well over 30 minutes with three jobs.

## Release run C (commit 89f57a6)

Release run C (`runs/release.md`) ran `make coverage COVERAGE_JOBS=6` in its clean clone.
Every case passed: the 23 unit cases, the 20 board cases of `COVERAGE_TOP_CASES` (among
them five in 160 MHz mode and the control-port, ctrl reset and training cases), and the ring
cases `ring_loss` (11,692 checks), `base` (7,400), `mode160` (6,274) and `quick` (4,394).
The top-level figure, which decides the result, is 95.3%.

```
total                         3986     3895      309    97.7%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
coverage files merged: 47
RTL lines covered 97.7%, meets 90%

TOP-LEVEL TESTBENCHES
total                         3986     3797      242    95.3%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%, rtl/ctrl/flash_ctrl.v 57.5%
coverage files merged: 24
RTL lines covered 95.3%, meets 90%
```

| Runs merged | Lines | Covered | Percent |
|---|---|---|---|
| board and ring cases (top level) | 3,986 | 3,797 | 95.3% |
| all, with the unit cases | 3,986 | 3,895 | 97.7% |

Against the run of 122c062 below, `regbus.v` (98.0%), `rgmii_rx.v` (100%) and `eth_tx.v`
(95.2%) are above 90% at the top level, through the control-port cases. `flash_ctrl.v` is
the one file of real logic below 90% at the top level (123 of 214 lines), and its unit
testbench covers every line. The CRC files cannot be reached in simulation, as the notes
below explain. The RTL grew from 3,858 to 3,986 lines with coverage points since 122c062.

## Run on commit 122c062

The requirement's 90% applies to the top-level testbenches, so `flow/coverage.py` now also
tabulates the board and ring runs alone (`--top`), and that figure decides the result of
`make coverage`. We ran `make coverage` in the worktree of commit 122c062 with nothing
uncommitted in `rtl/` or `tb/`. Its ring cases started after commit b23efff, whose only
change to the testbench is the fixed `ring_loss` case, and which the ring runs used. Every
case passed: the 22 unit cases, the nine board cases, and the ring cases `ring_loss`
(11,684 checks), `base` (7,392), `mode160` (6,266) and `quick` (4,386).

```
RTL lines covered 95.6%, meets 90%
TOP-LEVEL TESTBENCHES
total                         3858     3572      249    92.6%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%, rtl/ctrl/flash_ctrl.v 49.5%, rtl/ctrl/regbus.v 84.6%, rtl/ctrl/rgmii_rx.v 87.5%, rtl/eth/eth_tx.v 84.7%
coverage files merged: 13
RTL lines covered 92.6%, meets 90%
```

| Runs merged | Lines | Covered | Percent |
|---|---|---|---|
| unit cases | 2057 | 2003 | 97.4% |
| board cases | 3858 | 3565 | 92.4% |
| ring base case | 3858 | 3498 | 90.7% |
| four ring cases | 3858 | 3502 | 90.8% |
| board and ring cases (top level) | 3858 | 3572 | 92.6% |
| all | 3858 | 3687 | 95.6% |

The figures of single sets come from `flow/coverage.py` on the same coverage files. Against
the board cases and the ring base case together (3,570 lines), the three new ring cases add
two lines of `link_phy.v`, and `flash_ctrl.v` is the largest gap of the top level, because
only its unit testbench reaches it (106 of 214 lines from the board and ring cases). The
ring builds with coverage took 535 s (dwell 128) and 605 s with three jobs, and the ring
cases ran three at a time, `ring_loss` in 2,278 s of simulation.

## Earlier run

We measured line coverage of the RTL with Verilator's `--coverage-line`, through the
`TB_COVERAGE` option of the three runners, `flow/coverage.py` and `make coverage`. The run
used a clean export of commit 1cdbacc (`git archive`) with the coverage option added, so no
uncommitted file of the working tree was built. Its `rtl/`, `model/` and `tests/` equal
those of commit e75a180, and so do its testbenches apart from `tb/top/test_board.py`, which
`make coverage` does not use. Every case passed, and 3,685 of the 3,858 RTL lines that
carry a coverage point were run, which is 95.5% against the target of 90%. With the
control port cases of commit 98d5468 the figure is 97.8%, and no file but the two CRC
files is below 90% (section Control port cases).

```
total                         3858     3685      312    95.5%
RTL files without coverage points: rtl/common/ebr_ram.v, rtl/top/clocks.v
coverage files merged: 32
verilator_coverage, all sources and points: Total coverage (5823/7189) 80.00%
RTL lines covered 95.5%, meets 90%
```

### Cases

| Testbench | Case | Checks passed | Failed | Simulation (s) |
|---|---|---|---|---|
| `tb/unit` | 22 cases of six units | 22 cases | 0 | 481 for all 22 |
| `tb/top` | `readout` | 3,511 | 0 | 673 |
| `tb/top` | `port_resets` | 1,605 | 0 | 382 |
| `tb/top` | `link_resets` | 1,248 | 0 | 442 |
| `tb/top` | `end` | 1,266 | 0 | 392 |
| `tb/top` | `stale_entry` | 496 | 0 | 270 |
| `tb/top` | `mid_second_release` | 555 | 0 | 246 |
| `tb/top` | `base` | 1,131 | 0 | 347 |
| `tb/top` | `b_on_time` | 526 | 0 | 264 |
| `tb/top` | `b_late` | 517 | 0 | 286 |
| `tb/ring` | `base`, 2,123 us simulated | 7,392 | 0 | 1,369 after a 577 s build |

The unit cases, as one job, and the board cases ran three jobs at a time, and the ring
case ran alone after them. `stale_entry` and `mid_second_release` joined the target after
the other cases had run, so they ran afterwards as two jobs, and the report step was then
repeated on all 32 coverage files. They added no covered line. Under `TB_COVERAGE=1` every
unit is built with Verilator, because Icarus keeps no coverage. CI builds five of the six
units with Icarus, so this was also the first run of those five testbenches in Verilator,
and all of them passed. The ring cases `links_lost` and `matrix` were not run.

## Counting

A line counts when Verilator placed at least one line or branch point on it, which leaves
out declarations, comments and plain `assign` statements. It is covered when at least one
of its points was reached in any run (`--annotate-min 1`). A partial line was run, but one
of its branches never was (the arm of a conditional expression, for example). The points
of every run are merged after their instance path is removed, so a statement reached in
one testbench and missed in another counts once, as covered.

`rtl/common/ebr_ram.v` and `rtl/top/clocks.v` hold only primitive instances, so they have
no points and are not in the table.

| File | Lines | Covered | Partial | Percent |
|---|---|---|---|---|
| rtl/bf/beamformer.v | 25 | 25 | 1 | 100.0% |
| rtl/bf/bf_lane.v | 36 | 36 | 0 | 100.0% |
| rtl/bf/bf_tree.v | 9 | 9 | 0 | 100.0% |
| rtl/bf/partial_delay.v | 41 | 41 | 0 | 100.0% |
| rtl/common/async_fifo.v | 47 | 47 | 1 | 100.0% |
| rtl/common/clock_present.v | 16 | 16 | 0 | 100.0% |
| rtl/common/crc32.v | 28 | 11 | 1 | 39.3% |
| rtl/common/crc32_next.v | 14 | 0 | 0 | 0.0% |
| rtl/common/handshake.v | 25 | 25 | 1 | 100.0% |
| rtl/common/reset_sync.v | 9 | 9 | 0 | 100.0% |
| rtl/common/sync_bits.v | 6 | 6 | 0 | 100.0% |
| rtl/core/aligner.v | 38 | 38 | 0 | 100.0% |
| rtl/core/arm_control.v | 98 | 97 | 38 | 99.0% |
| rtl/core/input_state.v | 17 | 17 | 0 | 100.0% |
| rtl/core/timebase.v | 303 | 291 | 26 | 96.0% |
| rtl/corr/corr_cell.v | 68 | 68 | 0 | 100.0% |
| rtl/corr/correlator.v | 73 | 73 | 1 | 100.0% |
| rtl/corr/fanout.v | 128 | 128 | 0 | 100.0% |
| rtl/corr/own_store.v | 37 | 37 | 2 | 100.0% |
| rtl/ctrl/core_regs.v | 135 | 127 | 6 | 94.1% |
| rtl/ctrl/ctrl_port.v | 352 | 334 | 12 | 94.9% |
| rtl/ctrl/flash_ctrl.v | 214 | 214 | 78 | 100.0% |
| rtl/ctrl/regbus.v | 403 | 341 | 9 | 84.6% |
| rtl/ctrl/rgmii_rx.v | 40 | 35 | 1 | 87.5% |
| rtl/ctrl/weight_check.v | 19 | 19 | 0 | 100.0% |
| rtl/eth/beamlet_packer.v | 227 | 224 | 90 | 98.7% |
| rtl/eth/eth_tx.v | 124 | 105 | 4 | 84.7% |
| rtl/eth/requant.v | 26 | 26 | 0 | 100.0% |
| rtl/eth/rgmii_tx.v | 4 | 4 | 0 | 100.0% |
| rtl/link/fb_buffer.v | 24 | 23 | 0 | 95.8% |
| rtl/link/fb_deframer.v | 144 | 144 | 17 | 100.0% |
| rtl/link/link_phy.v | 194 | 184 | 8 | 94.8% |
| rtl/ring/ring_composer.v | 452 | 449 | 10 | 99.3% |
| rtl/ring/ring_deframer.v | 124 | 124 | 0 | 100.0% |
| rtl/ring/ring_tx.v | 131 | 131 | 0 | 100.0% |
| rtl/stats/beamlet_power.v | 78 | 78 | 0 | 100.0% |
| rtl/stats/subband_power.v | 91 | 91 | 6 | 100.0% |
| rtl/top/bf_top.v | 54 | 54 | 0 | 100.0% |
| rtl/top/config_sync.v | 4 | 4 | 0 | 100.0% |
| total | 3858 | 3685 | 312 | 95.5% |

Each testbench on its own, from the same coverage files, is given below. The unit
testbenches elaborate fewer files, so they have fewer lines.

| Runs merged | Lines | Covered | Percent |
|---|---|---|---|
| unit cases | 2057 | 2003 | 97.4% |
| board cases | 3858 | 3565 | 92.4% |
| ring base case | 3858 | 3498 | 90.7% |
| all | 3858 | 3685 | 95.5% |

## Uncovered lines

Five files are below 90%. The 173 uncovered lines fall into a few groups:

- The flash controller is covered in full by its unit testbench, but no board case
  reaches it through the register bus. In `regbus.v`, 33 lines that decode the flash
  registers and wait for the controller's answer are not run.
- Error answers of the register bus are never requested: a bad address, a write to a
  read-only register and a read of a write-only one (10 lines), weight access during a
  core reset or while a swap is armed (7), a weight out of range (2) and the core time-out
  with its reset grace count (4). In `core_regs.v` the `ARMED` and `RANGE` refusals of the
  number and slot writes, the `SAT_COUNT` clear and the `PACKET_DROPS` count are not
  reached (8 lines).
- No case writes `PPS_OFFSET`, `MAC_HI`, `MAC_LO`, `IP_ADDRESS` or `CTRL_UDP_PORT` (5 lines
  of `regbus.v`).
- The control port never sees an ARP request, a frame for another port or protocol, or a
  malformed request (9 lines of `ctrl_port.v`), and its receive FIFO is never full, so the
  held trailer and the overflow drop do not run (7 lines). Because no ARP reply is sent,
  the raw frame start and the padding of short frames in `eth_tx.v` are not covered
  (19 lines), since every other frame is longer than the minimum. `rgmii_rx.v` never
  receives a frame without a preamble, with a preamble cut short or with a bad preamble
  byte (5 lines).
- `crc32.v` and `crc32_next.v` build their XOR sets in a constant function, which Verilator
  evaluates at elaboration, so those 30 lines can never be reached in simulation. The one
  other line of `crc32.v` restarts the CRC in a cycle without data.
- Smaller recovery paths: the pending tick and PPS replays and the PPS rephase in
  `timebase.v` (12 lines), the loss of lock of a trained link, two placement fallbacks,
  two word alignment choices and a default state in `link_phy.v` (10), a ring group with
  no header in `ring_composer.v` (3), a packet dropped after a reader reset and a default
  state in `beamlet_packer.v` (3), and the default arms of a decode in `regbus.v`, a read
  mux in `fb_buffer.v` and the state machine of `ctrl_port.v` (4).
- The 160 MHz second length in `arm_control.v` (1 line). Every board and ring case runs in
  200 MHz mode, and 160 MHz mode is simulated only in the unit cases.

Without the 30 lines of the two constant functions, the total would be 3,685 of 3,828,
or 96.3%. A board case of refused and malformed requests (bad addresses, read-only
writes, out-of-range weights, ARP, other UDP ports) and flash register accesses through
the control port would cover most of the rest.

## Runs that failed or changed

The first `make coverage` ran in the working tree and stopped at the build of the
`readout` case, because the board testbench compiles every file in `tb/sim_models`, and an
uncommitted model there did not parse in Verilator. The run was repeated on an export of
commit 95f3133, and all of its cases passed. That commit had no flash controller
testbench, and the figure rose when the flash unit cases came in with 3e6e20a, whose
reset fix also changed `flash_ctrl.v`.

| Run | `flash_ctrl.v` | Total |
|---|---|---|
| 95f3133, unit, seven board cases and ring base | 46 of 214, 21.5% | 3508 of 3849, 91.1% |
| 1cdbacc, with the flash unit cases and nine board cases | 214 of 214, 100.0% | 3685 of 3858, 95.5% |

On 95f3133 the report step was first run with a merge that kept the instance path of
each point. A line run in the board testbench and missed by the ring then showed as
partial, and verilator_coverage's own total fell when the ring was added (5000/6491,
77.00%, against 5084/6491, 78.00% without the paths). `flow/coverage.py` now removes
the path before the merge. The covered count was 3508 either way.

Toggle and expression coverage were not measured. The smoke test on the synthesized
netlist and the four-state run in Icarus are separate checks and are not part of this
record.

## Control port cases

The board cases `ctrl_frames` and `ctrl_arms` of commit 98d5468 were run with
`TB_COVERAGE=1 python3 tb/top/run_board.py CASE`. They passed with 1,488 and 1,134 checks,
in 243 s and 232 s of simulation. The RTL of 98d5468 equals that of 1cdbacc, so the 32
coverage files of the 1cdbacc run above (22 unit cases, nine board cases, ring base) were
not run again. Their source paths were rewritten to the new checkout, and the report step
was run on all 34 files:

```
python3 flow/coverage.py --out build/coverage/report <32 files of 1cdbacc> \
  build/coverage/tb_top/runs/ctrl_frames/coverage.dat build/coverage/tb_top/runs/ctrl_arms/coverage.dat
total                         3858     3773      297    97.8%
files below 90%: rtl/common/crc32.v 39.3%, rtl/common/crc32_next.v 0.0%
coverage files merged: 34
RTL lines covered 97.8%, meets 90%
```

The same 32 files alone gave 3,685 lines again, which checks the rewritten paths.

| File | 1cdbacc | With the control port cases | The two cases alone |
|---|---|---|---|
| rtl/ctrl/regbus.v | 341 of 403, 84.6% | 395 of 403, 98.0% | 387, 96.0% |
| rtl/eth/eth_tx.v | 105 of 124, 84.7% | 118 of 124, 95.2% | 118, 95.2% |
| rtl/ctrl/rgmii_rx.v | 35 of 40, 87.5% | 40 of 40, 100.0% | 39, 97.5% |
| rtl/ctrl/ctrl_port.v | 334 of 352, 94.9% | 343 of 352, 97.4% | 342, 97.2% |
| rtl/ctrl/core_regs.v | 127 of 135, 94.1% | 134 of 135, 99.3% | |
| board cases merged | 3565 of 3858, 92.4% | 3671, 95.2% | |
| all | 3685 of 3858, 95.5% | 3773, 97.8% | 3591, 93.1% |

The lines still not run in these files are a weight access while the core is in reset
and the reset grace count of a core access (8 lines of `regbus.v`), an empty payload in
`eth_tx.v`, which no sender of the design starts (6), the held trailer and the overflow
drop of a full receive FIFO (7 lines of `ctrl_port.v`) and its default state (2). The
case `ctrl_limits` (then a listed miss) was not run with coverage.
