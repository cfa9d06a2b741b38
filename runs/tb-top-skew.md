# Ring margin for tick skew

The specification gave about 500 core cycles of ring margin for tick skew between neighbors,
and the `ring_loss` record estimated about 390 from the bench's transmit lead of 1.3 us and
the frame alone. Neither had been measured. Commit a12c185 adds a log of every tick decision,
tick and ring frame report to the board bench (`ring_timing.txt`) and counts, for every
upstream frame, the core cycles from its report to the decision of the tick that judges it.
All runs below are on a12c185, whose RTL is that of release 1.0 (89f57a6).

## Ramp of the upstream lateness

A script outside the repository built the `ring_skew` bench with both settings at 3.60 us
(6.20 us in 160 MHz mode) and added 4 ns a block to the lateness of the upstream frames from
tick (20, 0) for 120 blocks. It then read the slack of every frame with `ring_timing()` from
`run_board.py`. Every frame with a slack of zero or more was used and every frame at -1 was
lost, 230 frames from (20, 0) in 200 MHz mode and 231 in 160 MHz mode, so the rule that the
report must reach the timebase by the decision cycle holds to the cycle.

```
(20, 39) late 3780000 slack 0 valid 1 margin 395.89 receive 131014
(20, 40) late 3784000 slack 0 valid 1 margin 395.79 receive 130911
(20, 41) late 3788000 slack -1 valid 0 margin 395.37 receive 134142
(20, 42) late 3792000 slack -1 valid 0 margin 395.94 receive 127373
```

The margin column is the slack plus how much later the upstream frame started at the pins
than the board's own frame of the tick at which it was sent, so it is the lag of an upstream
tick that a board of the same RTL could have had. It depends on the phases of the link words,
of the word pair and of the two crossings, not on the lateness.

| Figure | 200 MHz mode | 160 MHz mode |
|---|---|---|
| Margin, core cycles | 394.07 to 396.86 | 649.76 to 652.92 |
| Transmit lead, decision to the first bit at the pins | 1,140.1 to 1,146.7 ns | 1,140.0 to 1,146.7 ns |
| Receive, end of the last word at the pins to the report | 123.4 to 139.5 ns | 123.4 to 140.0 ns |
| Lateness (`ring_late_ps`) up to which every frame is used | 3.768 us | 6.330 us |
| Lateness from which every frame is lost | 3.806 us | 6.366 us |

Each frame gives its lateness plus its slack, in cycles, as a lower bound within one cycle of
the lateness at which it would reach a slack of zero. The smallest bound over the ramp gives
the first edge and the largest bound plus one cycle the second. The band of 3.8 cycles between
them is the spread of phases. These edges are `RING_EDGE_PS`.

## The cases

`ring_skew` and `ring_skew_160` put the upstream frames 20 ns (two core cycles) inside the
first edge, and for ten upstream ticks from (22, 10) 20 ns beyond the second
(`python3 tb/top/run_board.py ring_skew ring_skew_160`):

```
group ring margin kept: 222 frames, slack 3 to 5 cycles, margin 394.19 to 396.89 cycles, receive 123346 to 139455 ps, lead 1140053 to 1146657 ps
group ring margin lost: 10 frames, slack -5 to -4 cycles, margin 394.80 to 396.08 cycles, receive 131286 to 132207 ps, lead 1140877 to 1146521 ps
ring_skew: model and files 4 s, build 0 s, simulation 210 s, 1322 passed, 0 failed
group ring margin kept: 223 frames, slack 2 to 4 cycles, margin 649.78 to 652.91 cycles, receive 123429 to 139984 ps, lead 1140025 to 1146661 ps
group ring margin lost: 10 frames, slack -4 to -4 cycles, margin 651.61 to 652.74 cycles, receive 125108 to 131647 ps, lead 1140325 to 1145713 ps
ring_skew_160: model and files 4 s, build 0 s, simulation 255 s, 1349 passed, 0 failed
```

Every ring frame of the board matched the model (299 and 312 frames). In `ring_skew` the
contributor mask holds position 2 from block (19, 0) on, except in blocks (22, 4) to (22, 60),
the ten lost frames and those judged before the rejoin at tick (23, 8), which carry the
board's own bit alone. The `INPUT_STATE` reads showed the ring input Used
in seconds 20 and 21, Excluded at (22, 16), Candidate at (22, 52) and Used at (23, 12), and the
valid counts and correlation words of the banks of seconds 21 and 22 matched the model.

Before a12c185, the first version of the margin check failed 47 frames of `ring_skew`: it
required every kept frame to be used, also the frames judged while the input waits for its
second boundary. The check now exempts them, and the slack of those frames stays checked.

With the two settings exchanged, so that the kept frames come 20 ns beyond the second edge,
the case failed as it must, in the model checks and in the margin check alike:

```
group ring margin kept: 222 frames, slack -5 to -3 cycles, margin 394.07 to 396.93 cycles, receive 123345 to 139761 ps, lead 1140053 to 1146657 ps
ring_skew_swapped: model and files 3 s, build 0 s, simulation 199 s, 856 passed, 466 failed
```

The check also fails on a missing, empty or unparsed `ring_timing.txt`, which was tried by
hand on a prepared run folder. `base` passed its 1,132 checks with the logging bench, as in
release run C.

| | Ring margin, 200 MHz mode | Ring margin, 160 MHz mode |
|---|---|---|
| Specification before | about 500 cycles | not given |
| `ring_loss` record | about 390 cycles, estimated | not given |
| Measured on a12c185 | 394 cycles | 649 cycles |

## Not run

The cases are not in CI, and no release run has included them. The ring testbench was not run
again, so the 0.095 us of `ring_loss` was not measured with the new log. The early side of the
margin (about 620 cycles) is derived from the RTL and was not simulated. The script that
ramped the lateness is not committed, and its figures are reproduced only by the ramp it
describes.
