# Eight-board ring testbench


## Release run G (commit 2916c0c)

Release run G (`runs/release.md`) ran the seven release cases on the RTL of release 1.2 in a
clean clone, each in one Verilator process beside the other release steps, after one build
for all of them. Every check of every case passed:

```
base: model and files 6 s, build 0 s, simulation 739 s for 2123 us, 7590 passed, 0 failed
fine: model and files 10 s, build 0 s, simulation 860 s for 2584 us, 14022 passed, 0 failed
grid: model and files 6 s, build 0 s, simulation 721 s for 2123 us, 9100 passed, 0 failed
links_lost: model and files 23 s, build 0 s, simulation 4315 s for 3204 us, 9938 passed, 0 failed
mode160: model and files 6 s, build 0 s, simulation 767 s for 2379 us, 6298 passed, 0 failed
quick: model and files 3 s, build 0 s, simulation 279 s for 881 us, 4402 passed, 0 failed
ring_loss: model and files 30 s, build 0 s, simulation 1539 s for 3578 us, 11724 passed, 0 failed
```

The new case `fine` runs random weights on every board with a code per slot and polarization
from the host rule, a second weight set from second 25, and compares the station beamlets
and the beamlet power of all eight boards for seconds 24 and 25 with the model bit for bit.
`base`, `mode160`, `ring_loss`, `quick` and `links_lost` make the checks of run D. `grid`
makes 9,100 against 9,092 in run D; since release 1.2 its number writes go 17 blocks ahead
of the codes (`doc/verification.rst`). Run F of e41456f gave the same counts.

## Release run D (commit f9b006c)

Release run D (`runs/release.md`) ran the six release cases on the RTL of release 1.1 in a
clean clone, each in one Verilator process beside the other release steps, after one build
for all of them. Every check of every case passed:

```
base: model and files 11 s, build 0 s, simulation 1257 s for 2123 us, 7590 passed, 0 failed
grid: model and files 5 s, build 0 s, simulation 946 s for 2123 us, 9092 passed, 0 failed
mode160: model and files 6 s, build 0 s, simulation 1129 s for 2379 us, 6298 passed, 0 failed
ring_loss: model and files 41 s, build 0 s, simulation 2050 s for 3578 us, 11724 passed, 0 failed
quick: model and files 3 s, build 0 s, simulation 422 s for 881 us, 4402 passed, 0 failed
links_lost: model and files 27 s, build 0 s, simulation 6296 s for 3204 us, 9938 passed, 0 failed
```

Against run C, every case that copies correlator banks makes one check more a board for each
bank it copies, the comparison of the overflow and DC-offset counts with the model (`base`
190 more with its new reads and writes, `mode160` 24, `ring_loss` 32, `quick` 8). `grid`
makes 24 more than on ac48b14, where it was first run, for the same reason.

## Release run C (commit 89f57a6)

Release run C (`runs/release.md`) ran the five release cases on the release RTL in a clean
clone, each in one Verilator process beside the other release steps, after one build for
all of them. Every check of every case passed:

```
base: model and files 8 s, build 0 s, simulation 1163 s for 2123 us, 7400 passed, 0 failed
mode160: model and files 7 s, build 0 s, simulation 1327 s for 2379 us, 6274 passed, 0 failed
ring_loss: model and files 29 s, build 0 s, simulation 2085 s for 3578 us, 11692 passed, 0 failed
links_lost: model and files 22 s, build 0 s, simulation 6463 s for 3204 us, 9922 passed, 0 failed
quick: model and files 3 s, build 0 s, simulation 413 s for 881 us, 4394 passed, 0 failed
```

| Case | Checks | Beamlet packets of board 7, each port | Last earlier record |
|---|---|---|---|
| `base` | 7,400 | 62 | 7,392 checks |
| `mode160` | 6,274 | 62 | 6,266 checks |
| `ring_loss` | 11,692 | 160 | 11,684 checks |
| `links_lost` | 9,922 | 134 | 9,914 checks, with the free-running bit added by hand |
| `quick` | 4,394 | 32 | 4,394 checks on 3692b66 (`runs/release.md`) |

Each case makes 8 checks more than in its records on the RTL of 3e6e20a (`quick` 4,386 on
6c7a973). They come from 17c440a, which makes the control host model
(`tb/top/rgmii_host.v`) check at every sync that the session was never drawn before. Every
board's host syncs once, at power-on, so a ring case gains one check on each of its eight
boards. The `grid` run below has exactly one sync and one session line in each board's host
script and log. The same check adds one to each full-length run, where swapping only
`rgmii_host.v` between 17c440a^ and 17c440a moved the count from 841 to 842
(`runs/full-length.md`). The move of the full-length hop delay from 1,104 to 1,107 ns comes
from the longer link training of 73ee278, which delays the ticks of that bench by one core
cycle, and leaves the ring path and its 2 blocks a hop unchanged (`runs/full-length.md`).

`links_lost` is the first whole run of the case since the model gained the free-running
timebase. Its read of `TIME_BLOCK` at (23, 20), which the case once patched by hand with the
free-running bit, now takes its expected word from the model, and all eight boards matched
it. The older records below describe each case and its history.

## Overflow and DC-offset counts (commit 12b38fb)

The ring bench now copies the bank of `path_stats` with every correlator bank it copies, on
all eight boards, and `run_ring.py` compares the 40 register words of `PATH_STATS`,
`STATS_DC_SLOT`, `BLOCKS_SUMMED_A`, `_B` and `BEAMLET_POWER_SETS` and the bank's tag with the
model, one check a board and second. We copy rather than read, because a whole bank takes 13
requests through the control port and does not fit the window of nine blocks that a short
second leaves. The `base` case reads the four bank words of second 22 through the control
port of every board instead, next to its samples of the power banks.

The `base` case file now sets `DC_SLOT` to 40, and the scenario writes 64 on board 3 and 255
on board 6 with the configuration and 191 on board 1 after tick (21, 10). Its patches add
+37 and -21 to I and Q of paths 1 and 6 in slot 40 on every board. They put code 2047 in I
into slots 100 and 101 (boards 0 and 5, second 21), -2048 in Q into slot 180 (every board,
blocks 5 to 9 of second 22), -2047 in I with 2047 in Q into slot 120 (board 7, block 0 of
second 23), and 2046 and -2046 into slot 130 of board 2. No weight or select set uses these
slots. We checked that the ring frames, packets and correlator banks that the model expects
are byte-identical with and without the patches, so only the subband power and the counts
change.

```
base: model and files 5 s, build 0 s, simulation 954 s for 2123 us, 7590 passed, 0 failed
quick: model and files 3 s, build 0 s, simulation 379 s for 881 us, 4402 passed, 0 failed
PASS board 1 statistics bank 22: 40 of 40 register words and the bank tag equal the model
```

These are the runs of `python3 tb/ring/run_ring.py base` and `python3 tb/ring/run_ring.py
quick` on 12b38fb. The same files, before they were committed, gave the same counts in 906 s
and 389 s, after fresh builds of 188 s and 208 s (four and three jobs).

| Case | Checks in run C (89f57a6) | Checks on 12b38fb | Added |
|---|---|---|---|
| `base` | 7,400 | 7,590 | 24 bank copies, 166 host checks of the new writes and reads |
| `quick` | 4,394 | 4,402 | 8 bank copies |

The cases were not run on b5f43eb before the change, so the 166 host checks are the
difference to run C less the 24 copies. The host scripts of that commit differ from the
new ones only by the added lines.

The banks that matched show what the stimulus asked for: an overflow count of 80 on paths 2
and 7 of boards 0 and 5 in second 21, 5 on path 0 of every board in second 22, 1 on path 11
of board 7 in second 23 where I and Q were both at full scale, and 0 for the codes of 2,046.
Board 1 reports slot 40 for second 21 and 191 from second 22, board 6 reports 255 with zero
sums, and board 5 reports 3 blocks summed for link B in second 22, because the link lost at
(22, 3) rejoins only in a later second. `BEAMLET_POWER_SETS` reads 0 in second 21 and `101`
(set 1 first and last) from the swap at second 22.

To see the check fail, we ran the `quick` case once with a full-scale sample at (21, 10),
board 4, path 3, slot 100 that the expected model had and the stimulus lacked, from a driver
script that was not kept. Only the new check failed:

```
FAIL board 4 statistics bank 21: 39 of 40 register words and the bank tag equal the model; PATH_STATS path 3 overflow expected 1 got 0
simulation 377 s, 4401 passed, 1 failed
```

Not run: `mode160`, `ring_loss`, `links_lost`, `matrix` and the coverage build. They copy
and check the counts too, with 8 checks more for every bank they copy. The path words go
through the readout of `path_stats` and the register bus in no ring case, and the bank words
are read through the control port only for bank 0. The power banks are still compared in
one word a board.

## base case

The `base` case of `tb/ring` passed on the RTL of commit ae18029 with the testbench of
commit 15398e7, and again in CI runs on 38e30c1 and cfbeb37 (`runs/ci.md`): 7,392 checks passed, 0 failed. Eight `bf_top` instances ran for 2,123 us of
simulated time in 1,372 s of Verilator simulation after a 277 s build, on a machine shared
with three other simulations and two place-and-route runs.

```
group board7 port0: 125 passed, 0 failed, 62 frames, 0 cut by resets
group board7 port1: 125 passed, 0 failed, 62 frames, 0 cut by resets
base: model and files 16 s, build 277 s, simulation 1372 s for 2123 us, 7392 passed, 0 failed
```

The case covers seconds of 41 and 40 blocks, 0.5 block of skew between neighbouring boards,
link B 50 ns late on board 3 and 0.5 us late on board 4, a lost pair of B frames on board 5
in second 22, a corrupt frame on the cable into board 2 in second 23, and weight and select
swaps at second 22. Every board's ring frames, host responses and register reads matched
the model, as did every beamlet packet of both ports of board 7. The correlator banks of
seconds 21, 22 and 23 were copied from the cells of all eight boards and matched the model
in all 4,608 words a board. For second 21, whose products were all valid, the model's
96 x 96 matrix of four subbands also equalled the sums of the samples directly.

### Speed

| Run | Stimulus | Simulated | Simulation | Result |
|---|---|---|---|---|
| before, on the RTL of 5bfea99 | cable delays 4.0 to 29.9 ns, link A and B phases 0.7 ns apart, full weights, links started 1.15 ms before the first frame | 3,710 us | 7,409 s | 4,516 passed, 1,819 failed |
| after, on ae18029 | equal cables of 5.001 ns, one link phase, weights in 48 of 192 slots, links trained during the load | 2,123 us | 1,372 s | 7,392 passed, 0 failed |

A profile of the earlier build showed that almost all the time went into Verilator's
scheduler (trigger evaluation and coroutine resumption), not into the design. The time
per simulated microsecond fell from 2.0 s to 0.65 s, mainly because the events of the
eight boards now fall on a few common times a bit. Building with `OPT_FAST=-O2` gained a
further 35% in a separate run. The shorter weight load removed 1.4 ms of simulated time.

### Failures before the fix

The ten failures of the first run on the new stimulus (run `ring_a`, 7,174 passed) were all
state reads that landed after the next tick, where the model had changed the register:
`INPUT_STATE` read at (20, 40) after the second boundary, at (21, 3) on board 1 where its
ring input turns Used at (21, 4), and at (22, 2) on board 5 where a B frame is lost at
(22, 3). The case generator now refuses such a read, and the reads moved to (20, 38),
(21, 1), (21, 25) and (22, 1).

## grid case

`grid` is the base case with the partial-sum grid in use on every board. Set 1 has steering
weights of 0.1 in slots 0 to 23 and 144 to 167 on grids 0 to 3 (mostly 2 and 3), from second
22. Set 2 has the same weights in slots 2 and 3 only, from second 24, and takes slot 2 from
grid 0 to 3 and the tone slot 3 from grid 3 to 0. Set 2 can be written only after the first
swap, and its arm must come 64 blocks ahead of second 24, which leaves 16 blocks for the
load. It goes into a bank that has held zeros since configuration, so only its nonzero
words are sent, 14 requests a board. With the two state reads before them they take 74.8 us
by the host model's estimate, of the 80 us until the arm. The noise is 48 LSB rms, which
leaves about one in five noise beamlets of the packets zero.

It passed on commit ac48b14 (`python3 tb/ring/run_ring.py grid`, four build jobs, beside
other simulations at a load of about 10):

```
group board7 host: 732 passed, 0 failed, 0 retries
group board7 port0: 125 passed, 0 failed, 62 frames, 0 cut by resets
group board7 port1: 125 passed, 0 failed, 62 frames, 0 cut by resets
grid: model and files 5 s, build 209 s, simulation 971 s for 2123 us, 9068 passed, 0 failed
```

Every ring frame of the eight boards, every control response and register read, and every
packet of board 7 matched the model. The packets cover blocks (20, 0) to (24, 17), so the
last packets of set 1, sent after the second swap, and 18 blocks of set 2 were compared. The
reads of `GRID_EXPONENT_ACTIVE` and `GRID_EXPONENT` at (23, 5) and (24, 1) showed both banks
on every board, and board 7 read the beamlet power of slot 2 (grid 0) and slot 3 (grid 3) of
second 22, which is kept in grid units squared. The banks of seconds 21 to 23 matched in all
4,608 words a board, and second 21's matrix equalled the sums of the samples.

| Case | Checks | Packets of board 7, each port | Simulated | Simulation |
|---|---|---|---|---|
| `base`, run C on 89f57a6 | 7,400 | 62 | 2,123 us | 1,163 s |
| `grid` on ac48b14 | 9,068 | 62 | 2,123 us | 971 s |

To see the case fail, we ran the same simulation on copies of its files in which every
host writes exponent 0 instead of 3 to slot 2 of set 2, with the model's expectations left
as they were. It failed 22 checks and passed 9,020 (the bank and matrix checks of the runner
were not made). Every board's reads of slot 2 in the idle bank at (23, 5) and in the active
bank at (24, 1) failed, and so did the six port 0 packets of set 2, each first at byte 28,
the I part of slot 2:

```
FAIL 2033222500 port 0 packet (24, 0) of 1172 bytes, byte 28: expected fe got ed
group board7 port0: 119 passed, 6 failed, 62 frames, 0 cut by resets
```

The ring frames all matched, as they must, because only the closing board's requantizer
uses the exponent.

The case does not cover a closing board that falls back to its idle bank, exponents written
while frames use the idle bank, or 160 MHz mode.

## links_lost case

The `links_lost` case ran on commit b0d69c3, whose RTL is that of the release runs without
the configuration copies of 8d5d405: 9,906 checks passed and 8 failed, in 8,498 s of simulation for
3,204 us. The boards run on free oscillators (-50 to +60 ppm), every filterbank link
stops at (22, 30) and is restored at (23, 3), and the boards retrain and rejoin.

```
group board7 port0: 269 passed, 0 failed, 134 frames, 0 cut by resets
links_lost: model and files 39 s, build 276 s, simulation 8498 s for 3204 us, 9906 passed, 8 failed
```

Every ring frame, every beamlet packet of board 7 and the banks of seconds 26 and 28 on all
eight boards matched the model, and second 28's matrix equalled the sums of the samples.
The eight failures are one read on each board, `TIME_BLOCK` at (23, 20) while every link
was lost:

```
FAIL 1837471951 host line 50 (board0_free_run): read word expected 1180000014 got c0000014
```

The board showed bit 30 (free-running) set, as `doc/interface.rst` specifies, and the model
never sets it, because it keeps no flywheel. Commit 493b392 makes the case add the bit to
that read.

The case then ran on commit 986d310, whose RTL is that of the release runs of 8d5d405, and
passed every check:

```
group board7 port0: 269 passed, 0 failed, 134 frames, 0 cut by resets
links_lost: model and files 32 s, build 357 s, simulation 8334 s for 3204 us, 9914 passed, 0 failed
```

It passed again on commit 3e6e20a, the RTL of release run 10, with the grade-7 fixes and
the flash controller's reset poll:

```
links_lost: model and files 36 s, build 307 s, simulation 8400 s for 3204 us, 9914 passed, 0 failed
```

## quick case

`quick` is the ring case that CI runs. Its boards seat at (20, 5), swap weights at
second 22 after an arm 66 blocks ahead, lose one B frame on board 5 at (22, 5), and copy the
bank of second 21. Its links train with `TAP_DWELL` = 128, so the first frame can come
at 300 us instead of 1.1 ms. The case has its own build (`verilator_41_40_dwell128`).

The first run, on commit cb88087 with the base case's 0.5 block of skew between
neighbors, failed 358 of 4,394 checks:

```
board 2 ring_tx_data: FAIL 520997154 ring frame (21, 0) word 3: expected 00000007 got 00000004
FAIL 653487000 host line 47 (board2_used): read word expected 140000003f got 2f
quick: model and files 6 s, build 0 s, simulation 524 s for 883 us, 4036 passed, 358 failed
```

The ring inputs of boards 2 and 4 turned Candidate only in second 21 and were used from
second 22, where the model uses them from second 21. The cause is the seat. A board's
first tick can trail its frame by up to `MIN_SPACING`, and the ticks then return by 8
cycles a block. The first frames left boards 1 and 3 4.4 and 4.1 us after their nominal
time and boards 0 and 2 2.0 and 1.7 us after it, because the odd boards' frames fall at
another phase of the free-running ticks. Their frames therefore reached boards 2 and 4
after the tick that uses them until about (21, 4). The RTL follows the specification here
(a missing frame excludes the input until a later second), but the model keeps no tick
phase and cannot follow it. Commit 6c7a973 gives every board the same filterbank timing
in this case, so that the seat delays every board alike. The base case keeps its skew,
and its seat happens to fall where no frame is late.

The second run, on commit 6c7a973, passed:

```
group board7 port0: 65 passed, 0 failed, 32 frames, 0 cut by resets
quick: model and files 6 s, build 0 s, simulation 537 s for 881 us, 4386 passed, 0 failed
```

Every ring frame of the eight boards, the 64 packets of board 7 and the bank of second 21
on every board (4,608 words each) matched the model, and second 21's matrix equalled the
sums of the samples. The build took 709 s with two jobs on a machine at a load of about 27.
With the 426 s that the ring build took in the last clean-clone CI run (six jobs), the case
needs about 16 minutes in CI, which misses the 15 minutes aimed at. The CI step itself ran
on commit 409b92c (`python3 flow/run_suite.py --only ring-quick`), with the build already
in place:

```
[   597 s] ring-quick: passed in 596 s, log build/suite_quick/ring-quick.log
quick: model and files 6 s, build 0 s, simulation 589 s for 881 us, 4386 passed, 0 failed
```

## ring_loss case

`ring_loss` cuts the cable into board 3 (hop 2) 1.5 us after board 3's tick (22, 32) and
restores it 1.5 us after its tick (25, 3). Every pin of the far end is held low, clock
included, so the cut falls in the middle of board 2's frame. Link A of board 5 is stopped
from the first word of (23, 4) to that of (24, 4). Both receivers retrain under traffic,
board 5's link A rejoins at (29, 0) and board 3's ring input at frame (30, 0). Banks of
seconds 21 (before), 23 and 27 (during) and 30 (after) are copied from all eight boards.

The run on commit cb88087 (`python3 tb/ring/run_ring.py ring_loss`) failed one check:

```
group board7 port0: 321 passed, 0 failed, 160 frames, 0 cut by resets
FAIL 2961327000 host line 57 (board3_link_candidate): read word expected 140000001f got f
ring_loss: model and files 39 s, build 0 s, simulation 2287 s for 3578 us, 11683 passed, 1 failed
```

Every ring frame of every board matched the model, 466 to 481 frames a board, with the
contributor mask `f8` and the groups of positions 0 to 2 absent while the cable was cut
and partial mask `20` while board 5 lacked link A. So did all 320 packets of board 7, the
banks of all four seconds on all eight boards, and the matrices of seconds 21 and 30
against the sums of the samples. `INPUT_STATE` showed Down for the lost inputs at (24, 20),
Candidate for board 3's ring input at (29, 34) and every input Used at the end. The
failing read was a fault of the case. At (28, 36) board 3's ring receiver was still
training, so the input was Down, where the case expected the model's Excluded. Commit
b23efff expects Down there and moves the rejoin read to (30, 12), after board 3 has
judged frame (30, 0). The fixed case passed in the coverage build of `make coverage`
(`runs/coverage.md`) and again in the plain build on commit 409b92c:

```
group board7 port0: 321 passed, 0 failed, 160 frames, 0 cut by resets
ring_loss: model and files 40 s, build 0 s, simulation 2278 s for 3578 us, 11684 passed, 0 failed
ring_loss: model and files 42 s, build 0 s, simulation 2787 s for 3578 us, 11684 passed, 0 failed
```

The first line is the coverage run, the second the plain one, slower on a busier machine.

The case also measured how little ring margin is left when a late filterbank link meets
the skew. Board 5 is 0.5 block later than board 6, and without link A its ticks come 128
cycles after its B frame. From the frame start times in the monitors' logs, board 6's
tick came this long after the last word of board 5's frame:

| Frame | Board 5 link A | Tick after frame end |
|---|---|---|
| (22, 10) | used | 1.375 us |
| (23, 20) | lost | 0.095 us |
| (26, 20) | lost | 0.095 us |
| (29, 30) | used | 1.375 us |

Every frame still arrived in time, but with about 10 core cycles to spare before the
receive pipeline. The specification gives about 500 cycles of margin for tick skew. From
the tick of the sender to the tick that uses its frame are 1,024 cycles, of which the
transmit lead takes 130 and the frame 501, which leaves about 390.

## mode160 case

`mode160` is the base case in 160 MHz mode (`RING_CONFIG` bit 8 clear, 640 core cycles and
960 link word slots a block). It passed on commit cb88087:

```
group board7 port0: 125 passed, 0 failed, 62 frames, 0 cut by resets
mode160: model and files 12 s, build 0 s, simulation 1398 s for 2379 us, 6266 passed, 0 failed
```

Every ring frame, every packet of board 7 and the banks of seconds 21, 22 and 23 on all
eight boards matched the model, and second 21's 96 x 96 matrix of four subbands equalled
the sums of the samples. The build of the full-dwell simulation took 684 s with three jobs
on the loaded machine.

## Not run

The `matrix` case (the whole bank through every control port, about 37 ms of simulated
time a board) has not been run. The RTL differs from 3e6e20a only by the `TAP_DWELL`
parameter of `bf_top`, and `make synth` on commit 859f43a gave the cell counts of
`runs/pnr-grade8.md` (17,644 LUT4, 29,438 TRELLIS_FF, 150 DP16KD, 86 MULT18X18D). It was
not placed and routed. On it the `base` case ran only in the coverage build, where it
passed all 7,392 checks, and `links_lost` was not run again.
