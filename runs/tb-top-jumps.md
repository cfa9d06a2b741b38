# Board testbench, jump replays and the flywheel model

The board model gained a flywheel in commit 9ca07d0, and the board testbench the cases
`jump_back` and `jump_forward` in 10300c6. Both cases were run with
`TB_BUILD_JOBS=3 python3 tb/top/run_board.py CASE` on the RTL of 3e6e20a (unchanged since),
with the model of 10300c6. The model of cfaf4e5 gives the same host script and expected ring
frames for both cases, byte for byte.

| Case | Checks passed | Checks failed | Ring frames | Simulation |
|---|---|---|---|---|
| `jump_back` | 659 | 1 | 194 | 247 s |
| `jump_forward` | 657 | 0 | 192 | 243 s |

```
FAIL 1960068256 host line 38 (jump): read word expected 1400000015 got 1a
group host: 268 passed, 1 failed, 0 retries
group ring: 389 passed, 0 failed, 194 frames, 0 cut by resets
jump_back: model and files 4 s, build 0 s, simulation 247 s, 659 passed, 1 failed
```

Every ring frame matched the model in both cases, including both copies of (22, 0) sent by
`jump_back` and the missing (21, 59) of `jump_forward`. The failing check is the read of
`INPUT_STATE` at the jump tick. The model gives 15 (every input Excluded), which is what the
specification asks for, and the RTL gives 1a, with both links Candidate. The timebase takes
the links that carry the jump's first block as good for that block (`good_a` and `good_b`
for `KIND_JUMP` in `rtl/core/timebase.v`). The RTL was not changed. The case is a strict
xfail in `tb/top/test_board.py` and review row 33.

The upstream frames of both cases arrive 1 us later than in the other board cases. Without
that, the free ticks of a board a block fast would come about 0.1 us after the completion of
the upstream frame one block ahead of the expected one, and the ring input would depend on
the deframer latency. This was found by working the timing through, and no run was made
without the extra 1 us.

## Planted fault

`jump_forward` was run once more on a copy of the RTL in which the timebase judges the ring
input without waiting `2 + 2k` ticks after a seat or jump (`ring_seen <= ring_good &&
from_frames;` in `timebase.v`), with the same command and `TB_TOP_BUILD` set to the copy's
own build folder. It failed 63 checks of 657. The ring input turned Candidate right after
the jump and Used at (22, 8), a second early, and the frames from (22, 0) carried the
upstream contribution.

```
FAIL 1988971391 host line 43 (jump): read word expected 140000002a got 3a
FAIL 1987530412 ring frame (22, 0) word 3: expected 00020000 got 00020004
jump_forward: model and files 4 s, build 94 s, simulation 233 s, 594 passed, 63 failed
```

## Unchanged cases

The cases that must still pass were run on commit 324d352 with the same command.

| Case | Checks passed | Checks failed | Simulation |
|---|---|---|---|
| `base` | 1,131 | 0 | 260 s |
| `mid_second_release` | 555 | 0 | 202 s |
| `link_resets` | 1,248 | 0 | 349 s |

`python3 -m pytest -q` in `model/` passed 139 tests on cfaf4e5.

The model's outputs were also compared with those of a2eaaa5 by script, outside the
repository. The files that `Bench.prepare` writes for the nine older board cases, and those
that `RingBench.prepare` writes for `links_lost`, are identical apart from the copy of the
case, which gained an empty `slips` field. For `links_lost` this means that the model now
gives the free-running bit exactly where the hand-added patch put it. `python3 -m bfmodel.gen`
gives identical outputs for every case file of a2eaaa5, and the vectors of the correlator
and ring-path unit testbenches (positions 0, 3 and 7, and 0 and 3 with real and short
seconds) are identical on cfaf4e5. The first model version also changed the position-0 unit
vectors, because it held the ring input of position 0 out for 18 ticks after every seat. That
gate now follows jumps only (cfaf4e5).

## Ring case links_lost, shortened

`python3 tb/ring/run_ring.py --timeout 7200 links_lost` was started on commit 345a1e2 (the
ring testbench built with `TB_BUILD_JOBS=2`) and stopped by hand after 2,100 us of the
case's 3,204 us, 84 minutes of simulation on a machine shared with three other ring
simulations. The runner has no option to end a case early, so the case was not completed
and gave no summary line. Up to the stop, `sim.log` held no `FAIL` line, and the ring frame
logs of all eight boards, flushed up to frame (24, 4), held 166 frames each, every one with
a good CRC and equal to the model. That span covers the links stopped from (22, 30) to
(23, 3) and the `free_run` reads at (23, 20), which now take the free-running bit from the
model (board 0 expects `TIME_BLOCK` = c0000014). The rejoin at second 28, the bank copies
and the end reads were not reached.

## Not run

- The CI suite, with `jump_forward` added to it, was not run.
- The other board cases (`end`, `b_on_time`, `b_late`, `port_resets`, `readout`,
  `stale_entry`) were not run, only compared through their prepared files.
- `jump_back` was not run on an RTL with a planted fault. Its only failure seen is the
  jump-tick read on the committed RTL.
- The unit testbenches and the ring base case were not rerun.

## Jump rule fixed in the timebase

Cause. The specification counts a jump as a missing frame on every input, and the board
model and the Murphi ring model follow it. The timebase instead passed `good_a` and
`good_b` of a jump tick to the input states, and those are true for the links that carry
the jump's first block. An Excluded link therefore turned Candidate at the jump tick, and a
link that was Candidate or Used stayed in use through the jump. The unit vectors of the
timebase took their input states from `link_trace`, which read the jump's frame as OK, so
the unit bench agreed with the RTL and not with the board model. We kept the specification,
because the rule is what closes the repeated and skipped slots of the jump counterexamples
and nothing in the cases shows it wrong.

Fix (517f3a7). `next_good` is cleared for `KIND_JUMP`. `good_a` and `good_b` still pick
the cycle `F` of the jump, and the jump still needs a block-0 frame with no agreeing link,
link A still wins and the epoch still increments, so review rows 13 and 14 are untouched.
`link_trace` takes a jump tick as missing for both links, and `test_inputs.py` gained a
jump of two links in use.

| Run | Before (RTL 003e9ac) | After (RTL 517f3a7) |
|---|---|---|
| `jump_back` | 659 passed, 1 failed | 660 passed, 0 failed, 325 s |
| `jump_forward` | 657 passed | 657 passed, 261 s |
| `mid_second_release` | 555 passed | 555 passed, 272 s |
| `link_resets` | 1,248 passed | 1,248 passed, 396 s |
| `base` | 1,131 passed | 1,131 passed, 379 s |
| `tb/unit` timebase `jump_reset`, new vectors | 117,708 passed, 40 failed | 117,748 passed, 0 failed |
| `tb/unit/test_timebase.py` | not run | 4 passed |
| `model/` pytest | 139 passed | 140 passed |

The board cases were run with `TB_BUILD_JOBS=3 python3 tb/top/run_board.py CASE` after
`--build-only`. The "before" board figures are those of the tables above. The 40 unit
failures are the ticks of second 7, where the RTL of 003e9ac kept both links valid after
the jump from (4, 10) to (7, 0):

```
FAIL tick 96 at cycle 49239 (model 49239, offset 3) fields: seated 1 7.0 epoch 2 valid 11 dist 1 last 0, expected seated 1 7.0 epoch 2 valid 00 dist 1 last 0
group jump: 20 passed, 40 failed
```

That run used the old `timebase.v` in a copy of `rtl/` through `TB_UNIT_RTL`. The timebase
was also timed out of context on grade 7 before and after (`runs/ooc-units.md`). It misses
133 MHz on both, at 131.7 and 131.5 MHz, on paths that the fix does not touch.

`make lint` passed on 517f3a7 with no warning. Not run on 517f3a7: the rest of the CI suite, the other board cases, the ring cases including
`links_lost`, the timebase out of context on speed 8, and any whole-design run.
