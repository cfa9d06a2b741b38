# Grid hold of the idle exponents

The grid hold (specification, "Weight switch") is in the RTL of 4ca38f1, the model of
b58851e, the case generator of 2e46c84 and the board case `grid_hold` of 7521524. The runs
below were made on working trees whose RTL, model and case generator equal those of
2e46c84. The first `grid_hold` run had the testbench of 5749194, the second that of 7521524. The machine carried other work on its 15
cores, so the times are those of a loaded machine.

## Cause and fix

A `GRID_EXPONENT` write to the closing board's idle bank reached the exponent latch of every
block issued after it. While the frames carried the idle number (position 0 out of an arm,
or the closing board refused one) that changed the scale of those blocks without a flag. The
hold refuses such writes with `HELD` from the swap, a late weight arm, a core reset or the
closing board's first idle decision, until a changed `WEIGHT_SET_NUMBER`. Two points of the
reviewed rule were changed while it was built:

- The clear waits for the next tick. The block in issue at the number write has latched the
  old number at its tick and latches its exponents for about 4 us after it.
- An idle decision sets the hold only while the frame's number is the present idle number.
  Frames of blocks latched before a new number reach the fallback for up to 16 ticks, and
  taken literally they set the hold again at once.

The hold rises with the bank swap, one core cycle before the armed flag clears, and crosses
to ctrl as the third bit of `registers.arm_sync`, so the spread bound of that row keeps ctrl
from seeing the arm cleared without the hold.

## Board cases

`python3 tb/top/run_board.py grid end` and `python3 tb/top/run_board.py ctrl_arms
ctrl_frames`, side by side, after `run_board.py --build-only grid end ctrl_arms ctrl_frames`
(39 s), then `python3 tb/top/run_board.py grid_hold`. `grid` was also run on 87ddfb4 before
the change.

| Case | Checks passed | Failed | Simulation (s) |
|---|---|---|---|
| `grid`, 87ddfb4 | 1,497 | 0 | 186 |
| `grid` | 1,497 | 0 | 179 |
| `end` | 1,267 | 0 | 175 |
| `ctrl_arms` | 1,135 | 0 | 162 |
| `ctrl_frames` | 1,504 | 0 | 148 |
| `grid_hold` | 1,580 | 0 | 196 |

```
group host: 601 passed, 0 failed, 0 retries
group ring: 583 passed, 0 failed, 291 frames, 0 cut by resets
group port0: 197 passed, 0 failed, 98 frames, 0 cut by resets
group port1: 197 passed, 0 failed, 98 frames, 0 cut by resets
grid_hold: model and files 13 s, build 0 s, simulation 196 s, 1580 passed, 0 failed
```

The first version of the case (5749194, without the armed check at (23, 12)) passed 1,542
checks in 178 s.

In `grid_hold` the second-23 packets of port 0 carry contributor mask 1 and flags 4 (bit 2,
200 MHz mode) up to block 23, with beamlet 40 up to 77 on e = 3 at shift 6. The packet of
blocks 24 to 26 has flags 12 (bit 3 added) and only block 24 nonzero, and the later ones are
zero with flags 12. Every packet matched the model.

The exponent write in the block of the new number was refused with `HELD`. Its response
reached the host at 2,731,414,510 ps, and the board's ring frame of (23, 9), sent about
1.13 us after the tick of (23, 25), was seen at 2,732,219,320 ps, so the response came about
0.3 us after that tick. The margin of this check is below one response latency and was not
measured.

The arms of `grid` at (21, 56) would now get `HELD` for all 192 exponents, because the case
wrote them before the new number, right after the swap at second 21. The rule is right and
the case order was not, so the case generator writes the number of a weight arm one block
ahead of its other writes, under the same stamp. The case keeps its 1,497 checks.

### Seen to fail

A copy of the tree with the number compare removed from the hold's set term in
`arm_control.v` (`frame_idle_grid` alone), built in its own folder:

```
FAIL 2740372878 host line 88 (new_number): read word expected 2500010200 got 10204
FAIL 2742700770 host line 89 (new_number): write status and words done expected 1 got b00000000
FAIL 2746356701 host line 90 (new_number): read word expected 1c2800000001 got 3
FAIL 2832530113 host line 94 (released): read word expected 2500010200 got 10204
FAIL 2834858005 host line 95 (released): write status and words done expected 1 got b00000000
grid_hold: model and files 13 s, build 0 s, simulation 187 s, 1575 passed, 5 failed
```

The case of 5749194 failed the same five checks on the same copy (1,537 passed).

## Model and unit benches

`cd model && python3 -m pytest -q`: 176 passed. Two existing tests changed: a swap now reads
`ARM_STATUS` bit 2 in `test_ring.py`, and `test_exponents_swap_with_the_weights` writes a new
number before its exponent after the swap. Each fault below was put into
`model/bfmodel/board.py` alone and the hold tests run with
`python3 -m pytest -q -k grid_hold tests/test_grid.py` (6 tests):

| Fault | Result |
|---|---|
| no set at the swap | 2 failed |
| no set at a late weight arm | 1 failed |
| no set at a core reset | 1 failed |
| no set by an idle decision | 1 failed |
| idle decision without the number compare | 2 failed |
| a number of the same value clears | 1 failed |
| clear at the number write | 3 failed |
| a set keeps a pending clear | 1 failed |
| `HELD` after the range check | 1 failed |

`python3 -m pytest -q tb/unit/test_ring_path.py`: 4 passed in 91 s.
`python3 -m pytest -q tb/unit/test_timebase.py`: 4 passed (its bench ties the new inputs of
`arm_control` low). `make lint`: no warning. `python3 -m pytest -q flow/tests`: 146 passed in
71 s.

## Out-of-context timing

`flow/ooc.sh` on grade 7, default seed, static placer, as in `runs/ooc-units.md`. Before is
the RTL of 87ddfb4 (`git archive 87ddfb4 rtl`). Figures are routed maximum frequencies in MHz.

```
C="rtl/common/ebr_ram.v rtl/common/sync_bits.v rtl/common/handshake.v rtl/common/crc32.v rtl/common/crc32_next.v rtl/common/async_fifo.v"
flow/ooc.sh arm_control 7 build/ooc/arm_control_s7 clk=133 rtl/core/arm_control.v
flow/ooc.sh regbus 7 build/ooc/regbus_s7 clk=33,eth_clk=167 rtl/ctrl/regbus.v rtl/ctrl/weight_check.v $C
flow/ooc.sh ring_composer 7 build/ooc/ring_composer_s7 clk=133 rtl/ring/ring_composer.v $C
```

| Unit | Clock | Target | Before | After | Limiting path after |
|---|---|---|---|---|---|
| arm_control | core | 133 | 177.5 | 160.4 | `weights_second` compare through `swap_weights` into `clear_pending`, 6.23 ns (3.17 logic) |
| regbus | ctrl | 33 | 95.4 | 91.7 | weight range check into `range_check.ok`, unchanged logic |
| regbus | eth | 167 | 305.8 | 257.9 | |
| ring_composer | core | 133 | not run | 145.5 | `position_zero` into `grid_idle`, 6.87 ns, a path of 89f57a6 |

| Unit | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after |
|---|---|---|---|---|
| arm_control | 259 | 289 | 372 | 375 |

Every unit keeps its target on grade 7, arm_control with 21% to spare. Grade 8 was not run.
The composer figure before the change is the 142.7 MHz of `runs/ooc-units.md` (89f57a6).

## Whole design on grade 8

`make build-check` (synthesis, place and route on grade 8, seed 2, with
`--timing-allow-fail`, pack, pulse width and hold) and then
`python3 flow/check_crossings.py build/top/pnr_s8_seed2.json`, on the RTL of 4ca38f1. The
run does not prove timing, but every clock met, and the hold bit passes the spread bound of
the arm synchronizer:

```
Max frequency for clock               '$glbnet$core_clk': 119.79 MHz (PASS at 100.00 MHz)
check_pulse_width: PASS, 389 checks
check_hold: PASS, build/top/pnr_s8_seed2.log, no hold violation, 8 clocks in the routed report
  registers.arm_sync.bits_sync0      core -> ctrl   3 code   1.17  40.00   1.26  10.00  PASS
check_crossings: PASS, 59 synchronizers with 120 bits, 12 data crossings with 502 paths, 30 table rows
```

Synthesis gave 20,479 LUT4, 33,134 TRELLIS_FF, 293 TRELLIS_DPR16X4 and 153 DP16KD. The
four-state run (`python3 tb/top/run_xprop.py`) passed 40 of 40 checks on the same RTL.

## Not run

The ring cases, the other board cases, the coverage runs, the netlist smoke test and the
release runs were not run on this tree. No grade-7 whole-design build and no other seed was
made.
