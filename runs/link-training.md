# Link training during a return at MIN_SPACING

While ticks return to their phase at `MIN_SPACING`, ring frames are 5 idle words apart,
and no delay step sees the 12 equal idle nibbles that make it good. The single sweep of
128 taps watched each tap once, so a return of up to 63 blocks (about 45 steps) marked a
stretch of good taps as bad. The eye was split, and the widest part was taken.

We wrote the link training cases of `tb/unit/test_link_phy.py` first (commit 13645d7) and
ran them on the RTL of a2eaaa5. The bench drives link_phy at bit level with an eye of
1,167 ps whose centre is known to the picosecond, and checks every pair against the
specification's limit of 2 taps from that centre. Each run below is
`python3 -m pytest -q -s tb/unit/test_link_phy.py` in two groups side by side, with the
committed bench of the commit named.

```
FAIL pair 0 at step 55, 11.50 steps from the nearest eye centre     (return_at_start)
FAIL pair 0 at step 31, 12.50 steps from the nearest eye centre     (return_middle)
FAIL training took 273489 words, expected 136749 to 186467          (return_late)
```

The fix sweeps the even taps twice, 64 steps a pass, and keeps the result of the first
pass in a 64-word memory of one bit a pair. A step counts as good if either pass saw its
run. The two watches of a step are one pass (67,837 words, 88 blocks) apart, longer than a
return. In `return_late` the return also covered the final watch at the placed taps, so
alignment failed and training started over. A pair that sees no run there is now watched
again, up to 63 times. Every pair of every case now lands half a tap from the centre, and
training grows by 505 words.

| Case (8 pairs unless noted) | a2eaaa5, bench 13645d7 | be23116 |
|---|---|---|
| `idle`, `fb_gap_71`, `fb_gap_263` (10 pairs) | 12 passed each, 137,007 words | 12 passed each, 137,512 words |
| `ring_gap_17`, `ring_gap_15`, `ring_gap_209` | 10 passed each, 136,749 words | 10 passed each, 137,254 words |
| `return_at_start` | 8 of 8 pairs 11.5 to 12.5 taps off | passed, 0.5 taps off |
| `return_early` | 8 of 8 pairs 8.8 taps off (single-zone rule) | passed, 0.5 taps off |
| `return_middle` | 8 of 8 pairs 11.5 to 12.5 taps off | passed, 0.5 taps off |
| `return_late` | placed 0.5 taps off after a restart, 273,489 words | passed, 148,749 words (11 retries) |
| `late_frame` | 8 of 8 pairs 11.5 to 12.5 taps off | passed, 0.5 taps off |
| Total | 83 passed, 33 failed, 9 min 8 s | 116 passed, 0 failed, 7 min 46 s |

The first version of the fix decided a retry inside the next-state logic and missed SCLK on
grade 7 with ten pairs (`runs/ooc-units.md`). The decision is now a register, and the
figures above are from be23116 with it.

Other runs on be23116:

- `make lint`: clean.
- `TB_BUILD_JOBS=3 python3 tb/top/run_board.py base` and `link_resets`: 1,131 and 1,248
  checks passed, none failed (343 s and 305 s of simulation), the same counts as in CI.
- `make link-test` on 5886c67 (the same RTL, the bench without an unused counter), one case
  after another as CI runs it: 11 passed in 570 s.
- `python3 tb/top/run_xprop.py` on 5886c67: 40 passed, 0 failed. That run carries no link
  traffic, so it does not reach the second pass. The first-pass memory has no reset, and
  every word of it is written in the first pass before the second pass reads it.
- The stream check was seen to fail on a copy of link_phy with the two words of each FIFO
  pair swapped (`ring_gap_17`: 12 word errors, stream 0 of 1).

- Whole design on 5886c67, `make synth` and `make pnr TOP_SPEED=7` (committed seed 2, no
  allow-fail option), then `flow/check_pulse_width.py`, `flow/check_hold.py` and
  `flow/check_crossings.py`: every clock met, pulse width PASS (383 checks), no hold
  violation, crossings PASS (56 synchronizers, 27 table rows). Against release run 10 of
  3e6e20a on the same seed (`runs/pnr-grade7.md`), in MHz:

| Run | core | eth_rx | eth | fb_a | fb_b | ring_rx | ring_tx | ctrl |
|---|---|---|---|---|---|---|---|---|
| 10, 3e6e20a, seed 2 | 108.52 | 189.29 | 143.06 | 166.78 | 159.26 | 166.36 | 193.87 | 66.59 |
| 5886c67, seed 2 | 106.36 | 188.64 | 156.69 | 171.23 | 170.01 | 165.02 | 213.77 | 74.54 |

  TRELLIS_RAMW is 261 of 10,455. Other seeds and grade 8 were not run on this commit, and
  the design was not packed.

Not run or not covered: two returns one pass apart, which still split the eye (README known
issue 3); any board or ring testbench case that trains a ring input during a return; the
coverage run, which leaves this bench out; training in 160 MHz mode, where no ring gap is
shorter than 13 words; a real DELAYF, whose step is assumed to be 25 ps.

## Loss of idle words on a locked link

The cases `loss_ring` and `loss_fb` train a link with the traffic of `ring_gap_17` and
`fb_gap_71`, then send runs of a fill word without an idle word, on the RTL of 89f57a6. No
earlier bench reached the branch of `link_phy.v` that drops a locked link, and no recorded
coverage run counts it. Both cases pass with `python3 -m pytest tb/unit/test_link_phy.py -k
loss`:

```
pass link_trained held over 1022 words without an idle word, 1022 fill words received
pass link_trained fell after 1035 words without an idle word, expected 1024 to 1039
group loss: 2 passed, 0 failed
```

The fall counts are 1,035 and 1,036 fill words sent, about 12 words of latency from the pins
through the synchronizer, within the 16 allowed. After the loss each link retrained in exactly
the specified time (137,254 words on 8 pairs, 137,512 on 10).

A first version of the cases, written against the specification's 1,024 words, showed in a
probe run that a run of 1,023 words already drops the link: the 10-bit count is tested at its
end. The specification now gives 1,023 (review row 40), and the cases hold 1,022 words and
expect the drop after 1,023. With the held run set to 1,023 the case fails:

```
FAIL link_trained held over 1023 words without an idle word, 1022 fill words received
FAIL link_trained fell after 2046 words without an idle word, expected 1024 to 1039
```

With the expected loss set to 1,324 and to 724 words, the fall check failed as well.

## Loss flag registered a cycle ahead (commit c57b52e)

Commit 160e292 decides the loss from the flag `idle_lost`, registered one word ahead,
instead of the all-ones compare of the count (`runs/ooc-units.md`), and c57b52e sizes its
compare value for lint. `python3 -m pytest -q -s tb/unit/test_link_phy.py`, one case after
another, passed 13 of 13 on 160e292 with the bench of 1cd961d (438 s) and again on c57b52e
with the bench of 76bfc58 (628 s, beside other runs). Every log of both runs is the same as
the other, and the loss cases give the figures recorded above:

```
pass link_trained held over 1022 words without an idle word, 1022 fill words received
pass link_trained fell after 1035 words without an idle word, expected 1024 to 1039    (loss_ring)
pass link_trained fell after 1036 words without an idle word, expected 1024 to 1039    (loss_fb)
```

Retraining took 137,254 and 137,512 words, as before. `make lint` is clean on c57b52e.

We planted three faults in copies of the RTL of 160e292 and ran `loss_ring` on each:

| Planted fault | Result |
|---|---|
| flag set one count late (drop after 1,024 words) | fails, the simulation check in `link_phy.v` stops the run: `idle loss flag differs from the word count` |
| the same, with the simulation check removed | passes, the fall comes after 1,036 words, inside the allowance |
| flag set one count early, simulation check removed | fails, the link falls during the run of 1,022 words |

The bench's fall window of 16 words is wider than one word, so it cannot tell 1,023 from
1,024 on its own. A late count is caught by the check inside `link_phy.v`, which compares
the flag with the count on every cycle in LOCKED. A fall check that knew the exact latency
(12 words on the ring input here) would catch it at the pins too. It was not added, because
the loss cases were kept as they are.
