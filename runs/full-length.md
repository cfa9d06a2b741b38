# Full-length runs


## Release run I (commit 756b779)

Release run I (`runs/release.md`) ran the five full-length seconds on the RTL of release 1.4.
Every count equals its stated value, every comparison with the model passed, and each
figure is that of run H except the simulation time, which ran beside the other release
steps and the out-of-context run:

| Run | Mode | Second | Blocks | Ring frames | Packets p0 / p1 | Payload bytes p0 | Hop latency | Checks passed / failed | Simulation |
|---|---|---|---|---|---|---|---|---|---|
| even | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 16 ticks, 1,107 ns | 533,404 / 0 | 2,480 s |
| odd | 200 MHz | 23 | 195,312 | 195,312 | 65,104 / 65,104 | 76,301,888 | 16 ticks, 1,107 ns | 533,402 / 0 | 2,465 s |
| slow | 160 MHz | 22 | 156,250 | 156,250 | 52,084 / 52,084 | 61,041,680 | 16 ticks, 1,107 ns | 428,068 / 0 | 2,481 s |
| limit | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 16 ticks, 1,107 ns | 533,411 / 0 | 2,500 s |
| fine | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 16 ticks, 1,107 ns | 534,468 / 0 | 2,110 s |

## Release run H (commit fef8290)

Release run H (`runs/release.md`) ran the five full-length seconds on the RTL of release 1.3,
whose packet reader now registers every signal to and from its buffer. Every count equals
its stated value, every comparison with the model passed, and each figure below is that of
run G except the simulation time:

| Run | Mode | Second | Blocks | Ring frames | Packets p0 / p1 | Payload bytes p0 | Hop latency | Checks passed / failed | Simulation |
|---|---|---|---|---|---|---|---|---|---|
| even | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 16 ticks, 1,107 ns | 533,404 / 0 | 1,760 s |
| odd | 200 MHz | 23 | 195,312 | 195,312 | 65,104 / 65,104 | 76,301,888 | 16 ticks, 1,107 ns | 533,402 / 0 | 1,762 s |
| slow | 160 MHz | 22 | 156,250 | 156,250 | 52,084 / 52,084 | 61,041,680 | 16 ticks, 1,107 ns | 428,068 / 0 | 1,774 s |
| limit | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 16 ticks, 1,107 ns | 533,411 / 0 | 1,766 s |
| fine | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 16 ticks, 1,107 ns | 534,468 / 0 | 1,760 s |

## Release run G (commit 2916c0c)

Release run G (`runs/release.md`) ran the five full-length seconds on the RTL of release 1.2,
side by side with the other release steps in a clean clone. The new run `fine` is the
`even` run with random weights on codes of the fine scale, mantissas of 232 to 255 on both
polarizations (`tests/cases/full_200_fine.json`), so no beamlet of the second is on
U = 128. Every count equals its stated value and every comparison with the
model passed. `tb/full/run_full.py --report even odd slow limit fine` gave:

| Run | Mode | Second | Blocks | FB frames A / B | Gb/s a link | Ring frames | Packets p0 / p1 | Payload bytes p0 | Products in bank | Hop latency | Checks passed / failed | Simulation |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| even | 200 MHz | 22 | 195,313 | 195,313 / 195,313 | 5.4000 | 195,313 | 65,105 / 65,105 | 76,302,292 | 900,002,304 | 16 ticks, 1,107 ns | 533,404 / 0 | 1,900 s |
| odd | 200 MHz | 23 | 195,312 | 195,312 / 195,312 | 5.4000 | 195,312 | 65,104 / 65,104 | 76,301,888 | 899,997,696 | 16 ticks, 1,107 ns | 533,402 / 0 | 1,937 s |
| slow | 160 MHz | 22 | 156,250 | 156,250 / 156,250 | 4.3200 | 156,250 | 52,084 / 52,084 | 61,041,680 | 720,000,000 | 16 ticks, 1,107 ns | 428,068 / 0 | 1,913 s |
| limit | 200 MHz | 22 | 195,313 | 195,313 / 195,313 | 5.4000 | 195,313 | 65,105 / 65,105 | 76,302,292 | 900,002,304 | 16 ticks, 1,107 ns | 533,411 / 0 | 1,902 s |
| fine | 200 MHz | 22 | 195,313 | 195,313 / 195,313 | 5.4000 | 195,313 | 65,105 / 65,105 | 76,302,292 | 900,002,304 | 16 ticks, 1,107 ns | 534,468 / 0 | 1,929 s |

The path statistics of the five runs are those of run D below: `STATS_DC_SLOT` 255 and no
held path in `even`, `odd`, `slow` and `fine`, and in `limit` path 9 held at -2048 with an
overflow count of 37,500,096 and DC-offset sums of -400,001,024 on I and Q. Rates, link
formats, packet counts and the hop latency are unchanged from release 1.1, as release 1.2
requires. Run F of e41456f gave the same check counts; its table was not kept
(`runs/release.md`).

## Path statistics at their limit (commit 7384dec)

The `limit` run is the `even` second (22, 195,313 blocks, 200 MHz mode) with
local path 9 of position 7 held at -2048 in I and Q in every slot and block,
and `DC_SLOT` written as 140 with the configuration. From 7384dec on, every
full-length run reads the 36 `PATH_STATS` words of its bank with
`STATS_DC_SLOT`, `BLOCKS_SUMMED_A`, `_B` and `BEAMLET_POWER_SETS`, and the
judge checks their stated values. We ran `python3 tb/full/run_full.py limit`
on 7384dec, alone beside other work (load average 10 to 12), and
`python3 tb/full/run_full.py --report limit` on 8a5eae7, whose changes after
7384dec touch only the report's layout. The run took about 35 minutes.

```
limit: files 95 s, build 0 s, simulation 1916 s for 1014780 us, 533411 passed, 0 failed
PASS bank 22: 4608 of 4608 accumulators equal the model
0 problems
```

| Run | STATS_DC_SLOT | BLOCKS_SUMMED_A / _B | BEAMLET_POWER_SETS | Held path | Overflow count | DC-offset sums I / Q | Overflow counts of the other paths | Largest other DC-offset sum |
|---|---|---|---|---|---|---|---|---|
| `limit` | 140 | 195,313 / 195,313 | 00303 | 9 | 37,500,096 | -400,001,024 / -400,001,024 | 0 | 349,319 |
| stated | `dc_slot` of the case | L / L | 00303 | | 192 L = 37,500,096 | -2,048 L = -400,001,024 | | |

Every other count of the second equals its stated value, as in the `even`
run of release run C:

| Run | Commit | Filterbank frames A / B | Ring frames | Packets port 0 / 1 | Payload bytes port 0 | Products in the bank | Power blocks (subband / beamlet) | Hop latency |
|---|---|---|---|---|---|---|---|---|
| `even` | 89f57a6 | 195,313 / 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 900,002,304 | 195,313 / 195,313 | 16 ticks, 1,107 ns |
| `limit` | 7384dec | 195,313 / 195,313 | 195,313 | 65,105 / 65,105 | 76,302,292 | 900,002,304 | 195,313 / 195,313 | 16 ticks, 1,107 ns |

The host made 6,057 control-port checks, 197,757 ring frames and 65,918
packets a port were compared, all passing.

The held path also takes the subband power of its 192 slots and the
correlator accumulator of its own column to 8,388,608 L = 1,638,404,194,304,
0.745 of 2^41. The bank copy holds that value in all four subbands of cell 9,
column 93, and the control port read the same subband power words as the
model.

The counts of the other eleven paths come from the short model run of one
period and of a period plus the remainder, combined like the power banks.
A second of 195,313 blocks is 1,878 periods of 104 and one block, so their
DC-offset sums are 1,878 times the sum of one period plus that of one block,
much larger than a random walk over a second would give.
The DC slot and the weight-set word are not sums, and the runner stops unless
both seconds of that model run and the exact run agree on them.

A planted fault is caught. `python3 -m pytest tb/full -k planted` (7384dec,
78 s) ran `even` and `limit` with seconds of 401 and 2,600 blocks, one
expected overflow count raised by one in the host script beside the three
earlier faults. Both runs failed on exactly the four, for `limit`:

```
FAIL 2313254333 ring frame (21, 2410) word 100: expected 00000001 got 00000000
FAIL 2427232500 port 0 packet (21, 2430) of 1226 bytes, byte 100: expected 80 got 00
FAIL 15140152892 host line 71 (readout_22): read word expected 4a02400012cc1 got 12cc0
FAIL bank 22: 4607 of 4608 accumulators equal the model; cell 3 subband 1 column 20 expected (6, 3213, -4012) got (6, 3212, -4012)
```

The 18 quick tests of `tb/full` passed on 7384dec and 8a5eae7, among them a judge that fails on each
path statistic off its stated value. Without a planted fault, `even`, `slow`
and `limit` with seconds of 401 and 2,600 blocks passed (13,640, 12,470 and
13,647 checks, 0 failed) on 7384dec, and so did `odd --short 2600 401` on
8a5eae7, which reads bank 1 (13,640 checks, 0 failed, judged with no problem).

Not run or not covered:

- `even`, `odd` and `slow` were not run at full length with the new reads,
  only with shortened seconds.
- Those three cases write no `DC_SLOT`, so their banks must read slot 255
  and zero DC-offset sums. Noise of 8 LSB RMS never reaches 2,047, so no path
  but the held one counts an overflow, and the codes -2047, +2047 and
  +/-2,046 never occur in these runs.
- A positive limit (+2047 in every block) and a `DC_SLOT` write during the
  run are not part of the full-length runs.

## Release run D (commit f9b006c)

Release run D (`runs/release.md`) ran the four full-length seconds on the RTL of release 1.1,
side by side with the other release steps in a clean clone. Every count equals its stated
value and every comparison with the model passed. `tb/full/run_full.py --report even odd
slow limit` gave:

| Run | Mode | Second | Blocks | Ring frames | Packets p0 / p1 | Products in bank | Hop latency | Checks passed / failed | Simulation |
|---|---|---|---|---|---|---|---|---|---|
| even | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 900,002,304 | 16 ticks, 1,107 ns | 533,404 / 0 | 2,226 s |
| odd | 200 MHz | 23 | 195,312 | 195,312 | 65,104 / 65,104 | 899,997,696 | 16 ticks, 1,107 ns | 533,402 / 0 | 2,242 s |
| slow | 160 MHz | 22 | 156,250 | 156,250 | 52,084 / 52,084 | 720,000,000 | 16 ticks, 1,107 ns | 428,068 / 0 | 2,270 s |
| limit | 200 MHz | 22 | 195,313 | 195,313 | 65,105 / 65,105 | 900,002,304 | 16 ticks, 1,107 ns | 533,411 / 0 | 2,267 s |

| Run | `STATS_DC_SLOT` | Blocks summed A / B | `BEAMLET_POWER_SETS` | Held path | Overflow count | DC-offset sums I / Q | Largest other DC-offset sum |
|---|---|---|---|---|---|---|---|
| even | 255 | 195,313 / 195,313 | 00303 | none | | | 0 |
| odd | 255 | 195,312 / 195,312 | 00303 | none | | | 0 |
| slow | 255 | 156,250 / 156,250 | 00303 | none | | | 0 |
| limit | 140 | 195,313 / 195,313 | 00303 | 9 | 37,500,096 | -400,001,024 / -400,001,024 | 349,319 |

Rates, link formats and the hop latency are those of release 1.0 (run C below). The runs
make more checks than in run C because each now reads its bank of the overflow and DC-offset
counts. The `limit` run holds its counts at the widths' limit, and its other counts equal
those of `even`.

## Release run C (commit 89f57a6)

Release run C (`runs/release.md`) ran the three full-length seconds on the release RTL, side
by side with the other release steps in a clean clone. Every count equals its stated value
and every comparison with the model passed. `tb/full/run_full.py --report even odd slow`
gave:

```
even: files 151 s, build 0 s, simulation 2108 s for 1014660 us, 533213 passed, 0 failed
odd: files 148 s, build 0 s, simulation 2169 s for 1014655 us, 533211 passed, 0 failed
slow: files 127 s, build 0 s, simulation 2137 s for 1014887 us, 427887 passed, 0 failed
0 problems
```

| Mode | Second | Blocks | Filterbank frames A / B | Gb/s a link | Ring frames | Packets port 0 / 1 | Payload bytes port 0 | Products in the bank | Power blocks (subband / beamlet) | Hop latency |
|---|---|---|---|---|---|---|---|---|---|---|
| 200 MHz | 22 | 195,313 | 195,313 / 195,313 | 5.4000 | 195,313 | 65,105 / 65,105 | 76,302,292 | 900,002,304 | 195,313 / 195,313 | 16 ticks, 1,107 ns |
| 200 MHz | 23 | 195,312 | 195,312 / 195,312 | 5.4000 | 195,312 | 65,104 / 65,104 | 76,301,888 | 899,997,696 | 195,312 / 195,312 | 16 ticks, 1,107 ns |
| 160 MHz | 22 | 156,250 | 156,250 / 156,250 | 4.3200 | 156,250 | 52,084 / 52,084 | 61,041,680 | 720,000,000 | 156,250 / 156,250 | 16 ticks, 1,107 ns |

The counts are those of the runs on 3e6e20a below. The sync word of each ring frame now
leaves 1,107 ns after the last of its 16 ticks, against 1,104 ns there, and each run makes one
check more. Both come from changes outside the ring path, traced in the next section. What
these runs leave uncovered is listed below and in the README (known issue 15).

## Hop delay and check count since 3e6e20a

We ran the first 60 blocks of the measured second (`python3 tb/full/run_full.py even --blocks
60`, about a minute with its build) on 777064c, whose RTL is that of 3e6e20a, and on 89f57a6.
The tick to sync word delay was 1,103.833 ns and 1,107.167 ns, with 841 and 842 checks passed.
We then ran the same command in a checkout of 89f57a6 with `rtl/` taken from each of the 17
commits between them that change the RTL. Every RTL that contains 73ee278 gave 1,107.167 ns
and every other one 1,103.833 ns, 73ee278^ included. `slow --blocks 60` gave the same pair
for 73ee278^ and 73ee278. Probes added to the bench for that run only gave these times:

| RTL | Link A trained | Frame (22, 0) done | Tick (22, 16) | `tx_start` | Sync word of frame (22, 0) | Tick to sync word |
|---|---|---|---|---|---|---|
| 73ee278^ | 954,387.667 ns | 3,197,790.5 ns | 3,279,750.5 ns | 3,280,750.5 ns | 3,280,854.333 ns | 1,103.833 ns |
| 73ee278 | 957,754.333 ns | 3,197,800.5 ns | 3,279,760.5 ns | 3,280,760.5 ns | 3,280,867.667 ns | 1,107.167 ns |
| change | 505 word clocks | 1 core cycle | 1 core cycle | 1 core cycle | 2 word clocks | +3.333 ns |

73ee278 gives the link receiver two sweep passes, which makes training 505 word clocks
longer. The gearbox of `link_phy` writes two words at a time into its FIFO to the core, and
its pair phase starts when `trained` rises. An odd number of extra words swaps the pairing,
so the pair that holds the last word of each filterbank frame is written one word clock
later, and the deframer finishes the frame one core cycle (10 ns) later. The tick follows the
frame, and `tx_start` follows the tick by `TX_LEAD`.

`ring_tx` hands each frame to the line through `line_fifo`, read on the 150 MHz transmit word
clock. The 100 MHz core clock and that word clock line up every 20 ns, so a core-side move of
one cycle moves the first word on the line by one or two word clocks (6.667 or 13.333 ns), and
the measured delay by -3.333 or +3.333 ns. Here it is two word clocks. All word clocks of the
bench have one phase (`WORD_FIRST_PS`), so the delay takes only these two values. Second 21
of the same runs, in which the ticks settle after the seat, shows both on either RTL
(1,103.833 to 1,107.167 ns). The ring path itself did not change.

The specification gives the hop latency as 2 blocks, which at position 7 is the frame of block
T sent from tick T + 16. Every frame of every run above and of release run C left 16 ticks
after its own, so the hop latency still meets the specification. The 3.3 ns is a third of a
core cycle. A ring frame arrives about 390 core cycles before the tick that uses it, and about
10 in the thinnest case that `ring_loss` measured on the RTL of 3e6e20a (`runs/tb-ring.md`),
and `ring_loss` passed again on 89f57a6 in release run C.

The extra check comes from 17c440a, which makes the control host model
(`tb/top/rgmii_host.v`) check at every sync that the session was never drawn before. A
full-length run syncs once. With the rest of 89f57a6 unchanged, `rgmii_host.v` of 17c440a^
gave 195 host checks (841 in all) and that of 17c440a 196 (842), with one session line in the
host log.

## Runs on the RTL of 3e6e20a

We ran `make full-length` with `TB_BUILD_JOBS=3` on commit 777064c, whose RTL is that of
3e6e20a. After one 56 s build the three seconds ran side by side, one core each, on a machine
whose load average stayed near 20 from other work. The whole target took 61 minutes. Every
count of the three measured seconds equals its stated value, and every comparison with the
model passed.

```
even: files 459 s, build 0 s, simulation 3201 s for 1014660 us, 533212 passed, 0 failed
odd: files 438 s, build 0 s, simulation 3219 s for 1014655 us, 533210 passed, 0 failed
slow: files 364 s, build 0 s, simulation 3219 s for 1014887 us, 427886 passed, 0 failed
PASS bank 22: 4608 of 4608 accumulators equal the model
0 problems
```

We ran `make full-length` again on f462eb7, which adds only failures by name for a primitive
that finds no source and separate folders for partial runs. It took 66 minutes and gave the
same counts and checks as below, with 0 failures:

```
slow: files 155 s, build 0 s, simulation 3674 s for 1014887 us, 427886 passed, 0 failed
even: files 173 s, build 0 s, simulation 3738 s for 1014660 us, 533212 passed, 0 failed
odd: files 186 s, build 0 s, simulation 3778 s for 1014655 us, 533210 passed, 0 failed
0 problems
```

On f462eb7, a run whose plan names a link that no divider claims (`fb_b` renamed `fb_x` in
`full.txt`) failed with `no link source for tb_full.dut.fb_b_phy.lane[0].deserializer`
(760 passed, 55 failed). Before that commit a partial run (`even --blocks 50`) had replaced
the folder of the whole `even` run of 777064c, whose figures survive only in this record.

## Counts of the measured seconds

| Run | Mode | Second | Blocks | Filterbank frames A / B | Samples a link | Ring frames | Packets a port | Payload bytes a port | Products in the bank | Power blocks (subband / beamlet) | Hop latency |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `even` | 200 MHz | 22 | 195,313 | 195,313 / 195,313 | 5.4000 Gb/s | 195,313 | 65,105 | 76,302,292 | 900,002,304 | 195,313 / 195,313 | 16 ticks, 1,104 ns |
| `odd` | 200 MHz | 23 | 195,312 | 195,312 / 195,312 | 5.4000 Gb/s | 195,312 | 65,104 | 76,301,888 | 899,997,696 | 195,312 / 195,312 | 16 ticks, 1,104 ns |
| `slow` | 160 MHz | 22 | 156,250 | 156,250 / 156,250 | 4.3200 Gb/s | 156,250 | 52,084 | 61,041,680 | 720,000,000 | 156,250 / 156,250 | 16 ticks, 1,104 ns |
| stated | | | L | L | 27,648 L b/s | L | L / 3 up | 384 L + 20 a packet | 4,608 L | L / L | 16 ticks |

Both ports carried the same counts. Every product was valid, and none of a second reached the
other bank. Every ring frame of the three seconds left exactly 16 ticks after the tick of its
block (2 + 2k at position 7, 2 blocks after the upstream board's T + 14), and its sync word
came 1,104 ns after the last of those ticks. With locked clocks the delay did not vary. A ring
frame is 751 words, so the line carried 4.69 Gb/s of frames in 200 MHz mode. The frames of
port 0 held 79,297,122 bytes from destination address to FCS in second 22, which with 20 bytes
of preamble and gap a packet is 644.8 Mb/s, the specification's figure.

## What was compared

- Every ring frame that the board sent, 197,734, 197,733 and 158,236 frames over the whole
  runs, all 751 words each against the model, with its CRC and sender checked apart.
- Every beamlet packet of ports 0 and 1, 65,911, 65,911 and 52,746 a port, every byte from the
  preamble to the FCS.
- All 4,608 accumulators of the measured second's correlator bank, copied from the cells.
- 5,918 control-port checks a run, among them `CORR_COMPLETE` and `CORR_FLAGS`, the 32
  valid-block counts, all 4,608 subband power words and 768 beamlet power words of the bank
  and 128 correlator words, all read in the next second.

Frames after the first 168 blocks of the measured second (189 in 160 MHz mode) are the model's
frames of the same block in the noise period with new timestamps, as `doc/verification.rst`
describes. In each run 64 restamped frames of boards 6 and 7 and 2,208 (2,250) restamped
filterbank frames a link were compared with the model's own before the simulation, and all
were equal.

Not compared or not covered: the filterbank frames, which are stimulus; the RGMII outputs of
ports 0 and 1 behind their GMII bytes; bit capture and delay training, which saw only ideal
words; drift between clocks; positions other than 7; a neighbour built from the RTL, because
the ring input is the model's board 6 timed by the board testbench's schedule; stimulus beyond
104 (125) distinct blocks; and saturation of the ring adder, which the runner refuses.

## Planted faults

`python3 -m pytest tb/full` passed 11 tests in 105 s on 777064c. Its slow test plants one fault
in each kind of expectation of a run with seconds of 401 and 2,600 blocks, and the run fails
on exactly these three:

```
FAIL 2308127667 ring frame (21, 2410) word 100: expected 00000001 got 00000000
FAIL 2423792500 port 0 packet (21, 2430) of 1226 bytes, byte 100: expected 80 got 00
FAIL bank 22: 4607 of 4608 accumulators equal the model; cell 3 subband 1 column 20 expected (6, 3213, -4012) got (6, 3212, -4012)
```

The other ten tests move each count of the judge off its stated value, or mark the run failed
or partial, and the judge reports each one.

## Speed

| Bench | Commit | Simulated | Wall | Speed |
|---|---|---|---|---|
| `tb_board` built with `SECOND_BLOCKS_EVEN=0` and `SECOND_BLOCKS_ODD=0`, files of the board case `base`, bit-level links, alone (its checks fail, because the case has short seconds) | a2eaaa5 | 4.0 ms | 251 s | 14.4 us/s |
| `tb/full`, word-level links, `even --short 401 2600`, alone | 2e56f79 | 16.7 ms | 59 s | 283 us/s |
| same, the three full runs side by side, stopped | 472d11f | 40 ms | 443 to 500 s | 80 to 90 us/s |
| `tb/full`, no edge-clock events, one phase for every word clock, `even --blocks 2000`, beside the three | 777064c | 13.4 ms | 33 s | 419 us/s |
| same, the three full runs side by side | 777064c | 1.015 s | 3,201 to 3,219 s | 332 to 339 us/s |

The first launch of the three runs (472d11f) reached only 80 to 90 us/s on the loaded
machine, which would have taken more than three hours a second, so it was stopped at 40 ms
with no failure. Most of the time went into events that no logic needs: both edges of the
300 MHz transmit edge clock and four word clocks in four phases. In 777064c the PLL model
leaves outputs above 200 MHz low, the transmit divider makes its own word clock, and all word
clocks share one phase, which more than tripled the speed.

## Failure during bring-up

A run of the whole flow with seconds of 401 and 400 blocks (`even --short 401 400`, on the code
of 2e56f79 before its readout check)
passed every ring frame, packet and accumulator but failed 1,177 control-port words of the
subband and beamlet power. The readout takes about 11 ms, longer than the 400-block second
after the measured one, so second 24 had begun to write bank 0 during it. The runner now
refuses a readout that ends after the first block of S + 2, and the test uses a 2,600-block
second after the measured one, where all 5,918 control-port checks pass.
