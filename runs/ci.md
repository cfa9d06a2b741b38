# CI runs

## Failed run on commit 986d310

CI stopped in the whole-design synthesis after 168 s, with the other 15 steps passing:

```
flow/synth.sh build/top
Segmentation fault
make[2]: *** [flow/top.mk:21: build/top/bf_top.json] Error 139
suite: 16 steps in 1746 s
15 passed, 1 failed
```

The kernel log of the machine shows a write fault of `yosys.bin` one word below a page
boundary of a thread stack, in the prologue of `Yosys::logger()`, so a worker thread of
yosys 0.69 ran out of stack. The same sources synthesized in the clean-clone run of
cfbeb37 below, and in three runs made to look for the fault (two with the default thread
count, one of them with a 1 MiB stack limit, and one on a single thread). None of them
crashed, so the fault was not reproduced. Commit 0db2b07 runs yosys on one thread
(`YOSYS_MAX_THREADS=1` in `flow/synth.sh`, `flow/ooc.sh` and `.ci/run`). One thread took
5 min 52 s for the whole design against 4 min 50 s with threads, both on a loaded machine.

## Clean-clone run of commit 4e9e7fe

The same run on commit 4e9e7fe, which adds the coverage tests to the pin tests and changes
only scripts and records outside the RTL, passed all 21 steps in 1,713 s (29 minutes):

```
[  1474 s] build-check: passed in 1054 s
[  1709 s] ring-base: passed in 1343 s
21 passed, 0 failed
```

## Clean-clone run of commit 4803d33

`.ci/run` was run on a fresh clone of commit 4803d33 with an empty environment (`env -i`,
no HOME, `CI=true`), as CI runs it, on a machine that was also running two ring
simulations and the coverage runs. It passed in 1,855 s (31 minutes).

```
[  1571 s] build-check: passed in 1075 s
[  1851 s] ring-base: passed in 1425 s

suite: 21 steps in 1851 s
21 passed, 0 failed
```

| Step | Result | Time (s) |
|---|---|---|
| lint | passed | 11 |
| plant (3 of 3 planted faults caught) | passed | 36 |
| model-test (132 tests) | passed | 68 |
| pins-test (111 tests: pins, timing checks, hold check, flash image, planted-fault tool) | passed | 196 |
| unit-test (22 cases, 8 of them the flash controller) | passed | 554 |
| xprop (four-state run, 40 checks) | passed | 162 |
| top-build, ring-build | passed | 108, 426 |
| top cases: b_late 517, b_on_time 526, base 1,131, end 1,266, link_resets 1,248, port_resets 1,605, readout 3,511, stale_entry 496, mid_second_release 555 checks | passed, 0 failed | 345 to 880 |
| ring-base, 7,392 checks, 2,123 us simulated in 1,407 s | passed, 0 failed | 1,425 after its build |
| synth | passed | 497 |
| netlist (smoke test of the synthesized netlist, 23 checks) | passed | 293 after synth |
| build-check (place and route with `--timing-allow-fail`, pack, pulse width, hold) | passed | 1,075 after synth |

The build-check routed the committed seed 2 on grade 8 and met every clock (core
120.63 MHz), the same figures as release run 10 of commit 3e6e20a. The ring base case sets
the time, after a 7-minute build of the eight-board simulation, with synthesis and place
and route (26 minutes together) beside it. CI aims at twenty minutes, which this does not
meet.

A build of the ring simulation with Verilator's `--threads 4` ran 1.6 ms of the base case
in about the time of the single-threaded build (about 0.6 s a simulated microsecond),
because the time goes into the scheduler, so it was stopped and not adopted. A run of
router2 on the same netlist still had 1,600 to 3,500 overused wires after 20 iterations
and 14 minutes of routing, where router1 routes in about 18 minutes, so it was stopped too.

## Earlier clean-clone runs

| Commit | Steps | Result | Time (s) | Longest step |
|---|---|---|---|---|
| 38e30c1 | 16 | passed | 2,059 | whole-design build, 34 minutes on a busier machine |
| cfbeb37 | 16 | passed | 1,908 | ring base, 1,548 s after a 355 s build |

## Clean-clone run of 7aff899

`.ci/run` in a clean clone with an empty environment (`env -i PATH=... CI=true`), beside
the first steps of release run A on the same machine: 30 steps in 1,476 s, 28 passed and 2
failed. `ring-quick` failed in 4 s on the ring runner's pre-grid configuration step, and
`top-ctrl_frames` failed 1 of 1,490 checks on a read of `0x1C00`, which is now a grid
exponent register (`runs/release.md`). Both are fixed in 3692b66 and passed there outside
CI. The longest chain was synthesis (218 s) and the build check (1,139 s). No clean-clone
run of 3692b66 or later has been made.

## Clean-clone run of 89f57a6

`.ci/run` in a clean clone of 89f57a6 with an empty environment (`env -i PATH=... CI=true`),
started beside release run C on the same machine (`runs/release.md`). Every step passed.
The whole script took 1,199 s, of which the suite took 1,196 s:

```
[   315 s] synth: passed in 315 s
[   915 s] ring-quick: passed in 455 s
[  1020 s] netlist: passed in 512 s
[  1196 s] build-check: passed in 682 s

suite: 30 steps in 1196 s
30 passed, 0 failed
```

| Step | Result |
|---|---|
| lint, plant (4 of 4 active rows caught) | passed |
| model-test, pins-test | 170 and 146 tests passed |
| unit-test, link-test | 23 and 11 cases passed |
| xprop, netlist | 40 and 29 checks passed |
| 17 board cases | passed, 0 failed: b_late 518, b_on_time 527, base 1,132, ctrl_arms 1,135, ctrl_frames 1,504, ctrl_reset_in_flight 891, end 1,267, end_160 1,317, grid 1,497, jump_forward 658, link_resets 1,249, mid_second_release 556, port_resets 1,606, readout 3,512, session_reboot 257, stale_entry 497, train_in_return 1,226 checks |
| ring-quick | 4,394 checks passed, 0 failed |
| build-check (grade 8, seed 2, `--timing-allow-fail`) | passed, every clock met with the figures of run C's seed 2 (core 130.62 MHz), pulse width 389 checks, no hold violation |

The longest chain is synthesis and the build check, 997 s together. The time sits at the
twenty minutes aimed at, on a machine that was also running the release. The CI of 94685a5,
the commit before, passed in 1,411 s by its own report, of which no log is kept.

## Clean-clone run of 6f6aab5

`.ci/run` in a clean clone of 6f6aab5, which adds the two loss cases to the link training
bench on the RTL of 89f57a6, with an empty environment, on a machine running nothing else.
Every step passed in 943 s for the whole script:

```
[   199 s] synth: passed in 199 s
[   467 s] link-test: passed in 467 s
[   941 s] build-check: passed in 630 s

suite: 30 steps in 941 s
30 passed, 0 failed
```

The link training step ran 13 cases (`13 passed in 466.26s`), the two loss cases among them.
The other steps ran the same cases as the run of 89f57a6 above and passed.

## Clean-clone run of f9b006c

`.ci/run` in a clean clone of f9b006c, the RTL of release 1.1 (`runs/release.md`, run D),
with an empty environment (`env -i PATH=... CI=true`), started a few seconds after release
run D on the same machine. Every step passed. The whole script took 1,721 s (28 min 41 s):

```
[   323 s] synth: passed in 323 s
[   833 s] link-test: passed in 833 s
[   899 s] ring-quick: passed in 464 s
[  1143 s] netlist: passed in 692 s
[  1718 s] build-check: passed in 1396 s

31 passed, 0 failed
```

| Step | Result |
|---|---|
| lint, plant (4 of 4 active rows caught) | passed |
| model-test, pins-test | 270 and 152 tests passed |
| unit-test, link-test | 34 and 14 cases passed, among them `test_path_stats.py` (8), `test_regbus.py` (3) and `split_eye` |
| xprop, netlist | 40 and 29 checks passed |
| 18 board cases | passed, 0 failed: b_late 518, b_on_time 527, base 1,132, ctrl_arms 1,135, ctrl_frames 1,504, ctrl_reset_in_flight 891, end 1,267, end_160 1,317, grid 1,497, jump_forward 658, link_resets 1,249, mid_second_release 556, path_stats 2,474, port_resets 1,606, readout 3,512, session_reboot 257, stale_entry 497, train_in_return 1,226 checks |
| ring-quick | 4,402 checks passed, 0 failed |
| build-check (grade 8, seed 2, `--timing-allow-fail`) | passed, every clock met (core 117.91 MHz), pulse width 389 checks, no hold violation |

The run is over the twenty minutes aimed at. Synthesis and the build check took 1,719 s
together, against 829 s in the idle run of 6f6aab5 above, because release run D used every
core of the machine at the same time. The added steps (the path statistics board case, the
path statistics and register bus unit benches and the split-eye link case) finished inside
that chain. The idle run of 66ce12b below has the same RTL and scripts.

## Idle clean-clone run of 66ce12b

`.ci/run` in a clean clone of 66ce12b, whose RTL and scripts are those of f9b006c apart from
the unit list of the placement picture script, with an empty environment
(`env -i PATH=... CI=true`), on a newly booted machine of 15 cores that ran nothing else.
Every step passed. The whole script took 1,268 s (21 min 8 s), of which the suite took
1,265 s:

```
[   197 s] synth: passed in 197 s
[   616 s] link-test: passed in 616 s
[   822 s] netlist: passed in 485 s
[  1265 s] build-check: passed in 939 s

suite: 31 steps in 1265 s
31 passed, 0 failed
```

| Step | Result |
|---|---|
| lint, plant (4 of 4 active rows caught) | passed |
| model-test, pins-test | 270 and 152 tests passed |
| unit-test, link-test | 34 and 14 cases passed |
| xprop, netlist | 40 and 29 checks passed |
| 18 board cases | passed, 0 failed, with the check counts of the run of f9b006c above (path_stats 2,474) |
| ring-quick | 4,402 checks passed, 0 failed |
| build-check (grade 8, seed 2, `--timing-allow-fail`) | passed, every clock met (core 117.91 MHz, as seed 2 of run D), pulse width 389 checks, no hold violation |

The run is about a minute over the twenty minutes aimed at. The longest chain is synthesis
and the build check: the build check started at 326 s, when a job slot of the suite's 14
came free, not at 197 s when synthesis ended, and took 939 s. Starting it first when
synthesis ends would bring the run near 1,140 s; the suite was not changed.

## Idle clean-clone run of e41456f (failed)

`.ci/run` in a clean clone of e41456f, the commit of release run F (`runs/release.md`), with
an empty environment (`env -i PATH=... CI=true`), on a newly booted machine of 15 cores that
ran nothing else. It failed one step of 32 after 790 s:

```
[    64 s] pins-test: failed in 64 s
[   787 s] build-check: passed in 614 s

suite: 32 steps in 787 s
31 passed, 1 failed
```

The failed test is `test_flow_script_without_dry_run_cannot_be_checked`: the flow check
stopped on `no dry run for flow/ooc_units.sh`, the out-of-context script of this release,
before it reached the planted script that the test expects it to name. The check was right,
since no dry run covered the new script, and `flow/ooc_units.sh` also exited 0 when a unit
missed its clock. Commit 2916c0c makes the script exit 1 when any unit misses or gives no
frequency report, and adds its dry run, which expects exit 0 with twelve out-of-context
calls on grade 7 and exit 1 with a missed clock or no report. Two planted edits of the
script, an `exit 0` and a fixed speed of 8, each fail the check
(`flow/tests/test_plant_bugs.py`). Every other step passed with the figures of the run below.

## Idle clean-clone run of 2916c0c

`.ci/run` in a clean clone of 2916c0c, the commit of release 1.2, in the same way, started
after the run above had ended on the same idle machine. Every step passed. The whole script
took 898 s (14 min 58 s), of which the suite took 896 s:

```
[   195 s] synth: passed in 195 s
[   255 s] unit-test: passed in 255 s
[   602 s] link-test: passed in 602 s
[   611 s] ring-quick: passed in 289 s
[   795 s] netlist: passed in 449 s
[   896 s] build-check: passed in 701 s

suite: 32 steps in 896 s
32 passed, 0 failed
```

| Step | Result |
|---|---|
| lint, plant (4 of 4 active rows caught) | passed |
| model-test, pins-test | 386 and 154 tests passed |
| unit-test, link-test | 41 and 14 cases passed; among the link cases `split_eye` 26 checks, `loss_ring` and `loss_fb` 22 and 26 (the link fell after 1,035 and 1,036 words without an idle word), training after 137,512 words (10 pairs) and 137,254 (8 pairs); among the unit cases `eth_copies` 1,609, `dc_sums` 562, `bank_restart` 794, `core_reset` 801 checks |
| xprop, netlist | 40 and 29 checks passed |
| 19 board cases | passed, 0 failed: b_late 518, b_on_time 527, base 1,132, ctrl_arms 1,135, ctrl_frames 1,506, ctrl_reset_in_flight 891, end 1,267, end_160 1,317, fine 2,254, grid 1,497, jump_forward 658, link_resets 1,249, mid_second_release 556, path_stats 2,481, port_resets 1,606, readout 3,512, session_reboot 257, stale_entry 497, train_in_return 1,226 checks |
| ring-quick | 4,402 checks passed, 0 failed |
| build-check (grade 8, seed 2, `--timing-allow-fail`) | passed, every clock met (core 126.42 MHz, as seed 2 of runs F and G), pulse width 391 checks, no hold violation |

The run is inside the twenty minutes aimed at, against 1,268 s for the idle run of 66ce12b
(release 1.1). The build check now starts as soon as synthesis ends instead of waiting for
a job slot behind the simulations (`flow/run_suite.py`), and its chain of synthesis, place
and route, pack and checks (896 s) is the longest. The link training cases (602 s) come
next.

## Idle clean-clone run of fef8290 (release 1.3)

`env -i PATH="$PATH" CI=true HOME=<empty folder> bash .ci/run` in a clean clone of fef8290,
started after release run H had ended, with nothing else on the machine. It passed, 18 min
35 s with the package install:

```
[   234 s] synth: passed in 234 s
[   603 s] top-flash_interrupted: passed in 501 s
[   669 s] link-test: passed in 669 s
[   697 s] netlist: passed in 462 s
[   746 s] ring-quick: passed in 292 s
[  1113 s] build-check: passed in 879 s

suite: 33 steps in 1113 s
33 passed, 0 failed
```

| Step | Result |
|---|---|
| lint, plant (4 of 4 active rows caught) | passed |
| model-test, pins-test | 386 and 162 tests passed |
| unit-test, link-test | 41 and 14 cases passed |
| xprop, netlist | 40 and 29 checks passed |
| 20 board cases | passed, 0 failed: b_late 520, b_on_time 529, base 1,134, ctrl_arms 1,137, ctrl_frames 1,613, ctrl_reset_in_flight 893, end 1,269, end_160 1,319, fine 2,256, flash_interrupted 4,118, grid 1,499, jump_forward 660, link_resets 1,251, mid_second_release 558, path_stats 2,483, port_resets 1,608, readout 3,514, session_reboot 259, stale_entry 499, train_in_return 1,228 checks |
| ring-quick | 4,402 checks passed, 0 failed |
| build-check (grade 8, seed 2, `--timing-allow-fail`) | passed, every clock met (core 122.58 MHz, as seed 2 of run H), pulse width 383 checks, no hold violation |

The run is inside the twenty minutes aimed at, by 87 s. `flash_interrupted` joined CI in
this release and ended at 603 s, so it does not lengthen the run. The build check's chain is
the longest: its place and route took 879 s against 701 s in the run of 2916c0c, and every
other step had ended by 746 s. We did not find why the place and route took longer; the
design now places a registered address and a landing register on each packet buffer and
frees four block RAMs, and the machine ran every simulation step beside it for its first
12 minutes in both runs.

## Idle clean-clone run of a6c7a62

The same run on a6c7a62, which changes only documents and run records after fef8290, passed
all 33 steps in 867 s, with the build check's place and route at 690 s:

```
[   867 s] build-check: passed in 690 s
suite: 33 steps in 867 s
33 passed, 0 failed
```

The same RTL and flow thus took 1,113 s and 867 s on the idle machine. The place and route of
the build check, 879 s and 690 s, makes the difference; its routed result is the same
(core 122.58 MHz on seed 2).

## Clean-clone run of 3418b5a (release 1.4)

`.ci/run` with an empty HOME in a clean clone of 3418b5a, which adds comments to the RTL and
flow of 756b779 (release 1.4), passed all 34 steps (the board case `eth_hold_ctrl_reset` is
new) in 930 s for the suite and 932 s for the whole script. For its first four minutes it
ran beside the ring case `links_lost` of release run I, and it was otherwise alone:

```
[   926 s] build-check: passed in 727 s
suite: 34 steps in 930 s
34 passed, 0 failed
```

## Idle clean-clone run of b42c265

The same run on b42c265, which changes documents, run records and the golden release step
after 3418b5a, passed all 34 steps in 846 s for the suite on an idle machine, with the build check's place
and route at 658 s:

```
[   846 s] build-check: passed in 658 s
suite: 34 steps in 846 s
34 passed, 0 failed
```

## Clean-clone run of 2da0922

The same run on 2da0922, which changes one paragraph of the specification after c9ec7e5,
passed all 34 steps in 1,155 s for the suite, with nothing else running on the machine. The
build check's place and route took 930 s against 658 s for b42c265 with the same RTL and
flow, so the spread comes from the machine, not the change. The suite stays under twenty
minutes, with less room than before:

```
[  1155 s] build-check: passed in 930 s
suite: 34 steps in 1155 s
34 passed, 0 failed
```
