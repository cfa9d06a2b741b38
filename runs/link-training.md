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
- The stream check was seen to fail on a copy of link_phy with the two words of each FIFO
  pair swapped (`ring_gap_17`: 12 word errors, stream 0 of 1).

Not run or not covered: two returns one pass apart, which still split the eye (README known
issue 3); any board or ring testbench case that trains a ring input during a return; the
coverage run, which leaves this bench out; training in 160 MHz mode, where no ring gap is
shorter than 13 words; a real DELAYF, whose step is assumed to be 25 ps.
