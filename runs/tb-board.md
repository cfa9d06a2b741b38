# Board testbench in 160 MHz mode and the ring input trained during a return

We ran the new board cases one at a time with `python3 tb/top/run_board.py CASE` on the RTL
of commit 3e6e20a (unchanged at a2eaaa5), with the testbench of commit 74db2d8 for the
160 MHz cases and cd8bba4 for `train_in_return`. The stimulus and expected files of every
case were regenerated at cd8bba4 and equalled those of the runs. The machine carried 18 to
26 other jobs on 15 cores, so the times are those of a loaded machine.

| Case | Checks passed | Failed | Simulation (s) |
|---|---|---|---|
| `base_160` | 1,157 | 0 | 272 |
| `end_160` | 1,316 | 0 | 294 |
| `readout_160` | 3,517 | 0 | 656 |
| `port_resets_160` | 1,617 | 0 | 368 |
| `link_resets_160` | 1,016 | 0 | 335 |
| `train_in_return` | 1,225 | 0 | 351, after an 82 s build |

```
group ring: 501 passed, 0 failed, 250 frames, 0 cut by resets
group port0: 171 passed, 0 failed, 85 frames, 0 cut by resets
group port1: 171 passed, 0 failed, 85 frames, 0 cut by resets
end_160: model and files 26 s, build 0 s, simulation 294 s, 1316 passed, 0 failed
```

The 160 MHz build (seconds of 61 blocks) took 51 s and that of `readout_160` (500 blocks)
60 s. The two cases added to CI also passed through the suite runner at commit d17f1de, as
`python3 flow/run_suite.py --only top-end_160 top-train_in_return --jobs 2`:

```
[   203 s] top-build: passed in 203 s, log build/suite_check/top-build.log
[   578 s] top-train_in_return: passed in 374 s, log build/suite_check/top-train_in_return.log
[   582 s] top-end_160: passed in 378 s, log build/suite_check/top-end_160.log
3 passed, 0 failed
```

The `top-build` step now also builds the 61-block seconds of `end_160`. No RTL fault was found.
The 200 MHz cases `base`, `end`, `readout`, `port_resets` and `link_resets` write the same
files at cd8bba4 as at a2eaaa5, so their CI results stand. We did not run them again.


## Timing constants in 160 MHz mode

The first `base_160` was refused by the case generator before any simulation:

```
ValueError: base_160: read of 0x10 at tick 76 is too close to a seat or a change of the register
```

The read of `TIME_SECOND` at (20, 4) came 76 blocks after the seat, inside the 81 blocks that
ticks need to return after a seat at `MIN_SPACING` 632, and `SETTLE_BLOCKS` had been the
200 MHz figure of 65. `SETTLE_BLOCKS` now follows the mode, and the 160 MHz case files of
`base` and `end` start at (18, 40) instead of (18, 50).

The other constants were checked against the runs.

| Figure | 200 MHz mode | 160 MHz mode | Source |
|---|---|---|---|
| estimated tick to the start of the board's ring frame, median | 1.128 us | 1.127 to 1.133 us | `ring_seen.txt` of `train_in_return`, `base_160`, `end_160`, `port_resets_160` |
| 16-word correlator bank read, previous response to response | | 25.6 us median of 49, 1.4 us a word | `host_seen.txt` of `readout_160` |
| 32-word valid-count read | | 19.8 us, 0.53 us a word | same |
| 192-word weight write | | 194.1 us median of 12, 1.01 us a word | `host_seen.txt` of `end_160` |

The tick-to-frame time does not depend on the mode, so `TX_LEAD_PS` stays at 1.3 us, and
every read cost stays below the figure that the schedule check assumes.

The rejoin second of a link reset is now derived from `RETRAIN_PS`, and the case generator
refuses a reset whose training would end less than 14 blocks before that second. With the
200 MHz reset block (20, 30) in 160 MHz mode it stopped as intended, which is why
`link_resets_160` resets link A and the ring input at (20, 14) and (20, 18):

```
AssertionError: x_160: a link reset at block 36 retrains too close to the end of its second
```

## Ring input trained during a return

For `train_in_return` we built a copy of `tb_board.v` outside the repository that prints, for
the ring receiver, the taps each sweep marks good and the taps it places. It ran the same
case files (its end-of-run CRC range was 0 to 1 on all three counters, against 0, 0 and 0 to 2
in the committed case), and passed all 1,225 checks. The seat return made taps 67 to 110 bad
on all eight pairs, and the late-frame return taps 85 to 95.

| Training | Placed taps, pairs 0 to 7 |
|---|---|
| at power-on, undisturbed | 90, 92, 94, 97, 81, 84, 86, 88 |
| after the reset at (20, 20), during the seat return | 115, 116, 117, 118, 59, 60, 61, 62 |
| after the reset at (24, 10), during the late-frame return | 72, 109, 109, 110, 68, 69, 70, 71 |

After the seat return every pair sits 4 to 8 taps from the nearest bad tap, against 31 to 33
after the undisturbed training. Pair 0, for example, has its unstable zone at taps 120 to 126
and was placed at 115, the middle of the 9 good taps between the return and that zone. After
the late-frame return the pairs sit 12 to 16 taps from the nearest bad tap. Both times the link
trained in one sweep and was used again from the first block of the next second (24 and 28),
and every ring frame matched the model, so the 200 ps of jitter in the bench did not make the
receiver reject a frame at these taps. The case does not measure the remaining margin, which
the bench model of DELAYF, with its assumed 25 ps a tap, cannot give for the device.

# Path statistics cases

We ran `python3 tb/top/run_board.py path_stats path_stats_160` at commit 06672f7, whose RTL
is that of 87ddfb4. Both cases passed, with no RTL or model fault found. The machine ran at
a load average of 3 to 10 on 15 cores.

| Case | Checks passed | Failed | Simulation (s) |
|---|---|---|---|
| `path_stats` | 2,474 | 0 | 243 |
| `path_stats_160` | 2,504 | 0 | 302 |

```
group host: 1526 passed, 0 failed, 0 retries
group ring: 976 passed, 0 failed, 488 frames, 1 cut by resets
path_stats: model and files 5 s, build 0 s, simulation 243 s, 2474 passed, 0 failed
path_stats_160: model and files 5 s, build 0 s, simulation 302 s, 2504 passed, 0 failed
```

The command took 9 min 16 s. Earlier runs of each case alone, on a working tree whose generated
files equal those of the commit, gave the same counts in 247 s and 300 s. `path_stats` takes
about 4 minutes with its model, so it joined the CI cases, where it shares the build of the 61-
and 60-block seconds. We did not run it through `flow/run_suite.py`.

Every expected word came from the model. Before the simulation the case generator also checked
the model's overflow counts, blocks summed, slots, weight-set words and the DC sums of paths 0,
6 and 11 against the figures that the patches give by themselves. The DC sums of the paths with
noise in the DC slot are checked against the model only. Some of the words at 200 MHz:

| Bank | `STATS_DC_SLOT` | Blocks A, B | `BEAMLET_POWER_SETS` | Path 6 DC sums, I and Q |
|---|---|---|---|---|
| 19 | 64 | 60, 60 | 0 | -122,880, 122,820 |
| 20, slot 255 written in block 0 | 64 | 20, 61 | 0 | -124,928, 124,867 |
| 21 | 255 | 0, 60 | 505 hex | 0, 0 |
| 22, slot 130 written before the tick | 130 | 0, 61 | 10605 hex | 124,867, -124,928 |
| 23, read after the core reset | 255 | 0, 0 | 20000 hex | 0, 0 |
| 24, the reset second during 25 | 130 | 0, 0 | 606 hex | 0, 0 |
| 25 | 130 | 60, 60 | 505 hex | 122,820, -122,880 |

## Timing of the DC_SLOT writes

We took each tick as the start of the board's ring frame sent at it, less the 1.128 us measured
above. The write in block 0 of second 20 left the host 0.59 us after the tick of (20, 0), so it
reached the core after it. The write before second 22 was answered 0.40 us (0.37 us at 160 MHz)
before the tick of (22, 0), so it reached the core at least that much earlier. That tick came
1.28 us after its nominal time because link A was still retraining, and the case sends the
write with that wait included. A read of three `PATH_STATS` words took 3.76 us (median of 69),
against the 9 us that the schedule check assumes.

## Checks seen to fail

We ran mutated copies of the cases through a script outside the repository. It turned off the
check against the patches' figures, so that every mutation reached the comparison with the
board, and put the mutations of each mode into one run. The check against the patches' figures
was made to fail in the case generator, without a simulation.

| Bad input | Mode | Check that failed |
|---|---|---|
| Q = 2047 seen by the RTL only in path 5, (19, 0) | 200 | `readout_19`: overflow of path 5 expected 0, got 1 |
| +2047 seen by the RTL where the case has +2046 (path 5, (25, 0)) | 160 | `readout_25`: expected 0, got 1 |
| block-0 write sent 2 us before the tick | 200 | `readout_20`: `STATS_DC_SLOT` expected 40 hex, got ff, DC sums 0 |
| before-tick write sent 0.6 us after the tick | 200 | `readout_22`: expected 82 hex, got ff, DC sums 0 |
| model loses `DC_SLOT` and its latched copy at the core reset | 200 | `reset_second` and `readout_25`: expected ff, got 82 |
| model not told that link A was lost | 200 | `readout_20`: `BLOCKS_SUMMED_A` expected 3d hex, got 14 |
| model not told of the lost ring frame | 160 | `readout_22`: `BEAMLET_POWER_SETS` expected 505, got 10605 |
| DC sum of path 6 in bank 25 expected one higher | 160 | `readout_25`: expected 1e7c4, got 1e7c3 |
| a read of word 3, a read-only write and a read in reset expected `OK` | 200 | status expected 0, got 3, 4 and 9 |
| 4 overflows a block in path 3 instead of 3 | 200 | generator: `the model gives 0xb4 where the patches give 0xf0` |
| the patch of path 8, slot 23 removed | 160 | generator: `the model gives 0x0 where the patches give 0x3d` |
| `DC_SLOT` 192 expected `OK` | 200 | generator: `the model answers RANGE to DC_SLOT 192` |

The 200 MHz mutant ended with 2,148 passed and 319 failed (ring frames included), the 160 MHz
one with 2,460 passed and 44 failed. The 200 MHz mutant ran on the case as it was before the
board took its own weight set 6 and lost the ring frame of (22, 20), which the 160 MHz mutant
includes.

## Not checked

A `DC_SLOT` write in the core cycle of the tick and the 30-bit sums near their limit are left
to the unit testbench of `path_stats`. The cases run at position 3 only, so the closing board's
`BEAMLET_POWER_SETS` and packets are not checked with these patches. The tick times above are
estimates from the ring frames, not taken from the RTL.

## Release run D (commit f9b006c)

All 30 board cases passed in release run D, 37,506 checks with 0 failed, among them the
cases added since release 1.0: `path_stats` 2,474, `path_stats_160` 2,504, `grid_hold` 1,580,
`ring_skew` 1,322, `ring_skew_160` 1,349, `ctrl_reset_flood` 367 and `ctrl_fifo_full` 350
(`runs/release.md`).

## Release run G (commit 2916c0c)

All 37 board cases passed in release run G, 52,394 checks with 0 failed (`runs/release.md`),
among them the cases added for release 1.2: `fine` 2,254, `fine_160` 2,300, `fine_power`
1,813, `fine_hold` 2,031, `fine_decision` 4,542, `jump_last_block` 923 and `core_resets`
1,009. `ctrl_frames` makes 1,506 checks (1,504 in run D), with the status of every
read-only region taken from the model, and `path_stats` and `path_stats_160` 2,481 and
2,511 (2,474 and 2,504), with the armed seconds read apart and the hold bit left out of the
`ARM_STATUS` compare at the arm (README, known issue 1). Run F of e41456f gave the same
counts.

## Flash update and eth resets at the top level (release 1.3)

The board testbench now carries a model of the configuration flash on the top's pins, with
erase and program 1,000 times shorter than the assumed part (150 us and 0.7 us) and the
status polling unchanged. Release run H (fef8290, `runs/release.md`) ran the three new cases:

| Case | Checks passed | Failed | What it covers |
|---|---|---|---|
| `flash_update` | 4,591 | 0 | identification and image headers read, two sectors erased, a 928-byte image with a partial last page programmed and read back, golden-image erase and program refused with `RANGE`, a command on a busy flash refused with `BUSY`, `REBOOT` refused then taken, `reboot_n` low after 1000.080 us for 1000.080 us, no chip select after it |
| `flash_interrupted` | 4,118 | 0 | a ctrl reset in a page program (cut inside a byte, page left erased) and in a sector erase (the flash finishes it), the first flash register access 82 and 85 ctrl cycles after each release, the update completed by a second attempt and read back |
| `eth_resets` | 1,878 | 1 | ten eth resets across the packets of the closing board, every cut, drop and resume as predicted; the listed miss is `PACKET_DROPS` after the reset `queued`, 24 where the interface gives 26 |

In a run of the same cases before the release, on the same RTL with the machine loaded by
the release's first steps, `flash_update` took 441 s of simulation, `flash_interrupted` 389 s
and `eth_resets` 169 s. The first flash access after a ctrl reset cannot come sooner than
82 cycles, because every read or write is answered `BAD_SESSION` until a sync.

Checks seen to fail on a bad input: a planted RTL copy (`REBOOT_DELAY` 24,990, the jump
sector unguarded, commands taken after a reboot) failed `flash_update` on its statuses, the
guarded-range log check, the reboot cycle count and the chip-select check after the reboot.
A missing `flash.txt` or `flash_content.txt` failed the run. The after-run check of
`eth_resets` failed on four planted faults in its packet logs (a missing resume packet, a
stray cut frame, an untouched packet marked optional, a cut replaced by a whole packet).
Not seen failing: the check that the `REBOOT` response leaves before `reboot_n` falls, the
low-width count and the first-try sync after a ctrl reset. A ctrl reset while SCK is high,
an eth reset in the four reader states between a publish and the frame start, and an eth
reset from a loss of PLL1 lock are not run.

## Short rings, power-up, eth hold and packet drops (release 1.4)

Six board cases were written from the specification and the interface document for the
faults that release 1.4 mends, and each was run on the RTL before its mend. On 8d650bf:

| Case | Checks | Failed on 8d650bf | Failing line |
|---|---|---|---|
| `short_ring` | 424 | 162 of 244 | `ring frame (18, 50) group 2 of a ring of 3 not zero: word 560 is 00000012` |
| `power_up_random` | 5,124 | 58, on 10 of 12 seeds | `LED 2 lit before the first request`, `LED 3 lit without a PPS`, `CTRL_UDP_PORT` and `DEST_UDP_PORT_0` overwritten |
| `eth_hold_ctrl_reset` | 113 | 5 | `a sync answered behind the held eth reset expected 1 got 0` |
| `eth_hold_old_sync` | 155 | 5 | the same |
| `eth_drops` | 930 | `PACKET_DROPS` | `PACKET_DROPS 14 after 24 packets that the model expects were not sent whole` |

`eth_hold_arp` was written for the review's finding that a host which resolves the board by
ARP before it syncs could not get back. On the RTL of c86bd37, whose release took a sync
alone, it failed 5 of 50 checks: no ARP reply and no sync.
The "Checks" column gives the counts of release run I, where every case passed. In
`power_up_random` the three Ethernet transmitters can send a byte or two in the first
microsecond, before the power-on reset reaches them, and the monitors look from 1 us on.
