# poissy-bf

Production image of the station beamformer board: an LFE5U-85F in CABGA554, one of
eight boards in the ring of a 96-path station. Each board takes twelve signal paths
from two filterbank links, forms weighted partial sums that travel around the ring,
correlates its paths against all 96, keeps power statistics, and at the end of the
ring sends 8-bit beamlets on two gigabit ports. A third port carries register
access, weight loads, readout and flash updates.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | timing, formats and widths, partial-sum grid, frames, timebase, ring, correlator, statistics, packets, flash, resources |
| `doc/interface.rst` | ports, control protocol, register map, arm rules, requests that meet |
| `doc/clocks.rst` | clock and reset plan, every crossing with its bound |
| `doc/pins.rst` | pin and bank plan, generated from the Trellis database |
| `doc/timing_budgets.rst` | external interface budgets, assumed figures marked |
| `doc/floorplan.rst` | where each unit sits against the banks and the block RAM and multiplier rows |
| `doc/design_review.rst` | review table |
| `doc/protocol_models.rst` | the two Murphi models |
| `doc/rtl_design.rst` | RTL partition and internal interfaces |
| `doc/verification.rst` | testbenches, their stimulus and the cases in CI |

## Commands

| Command | What it runs |
|---|---|
| `make test` | the test command that CI runs (see below) |
| `python3 tb/top/run_board.py CASE`, `python3 tb/ring/run_ring.py CASE` | one case of the board or ring testbench |
| `make model` | both Murphi models and their broken variants with rumur, outside CI |
| `make synth`, `make pnr`, `make pack` | whole-design synthesis, place and route (grade 8 and seed 2 by default, `TOP_SPEED=7`, `TOP_SEED=N`), bitstream |
| `make flash-image` | the 16 MiB configuration flash image from the bitstream, with its layout check |
| `python3 tb/top/run_xprop.py`, `python3 tb/top/run_netlist.py` | four-state run after reset, smoke test of the synthesized netlist |
| `make release` | every full-size result from committed files, with the release criterion (1 hour 59 minutes for release run C on 15 cores) |
| `make coverage` | line coverage of the unit, board and ring testbenches together, and of the board and ring testbenches alone |
| `make link-test` | the link training cases of the unit testbench |
| `make full-length` | four full-length seconds of one board side by side (about 36 minutes each in release run C), judged against the stated rates and the stated path statistics |

CI runs `.ci/run`, which installs what it uses and calls `make test PYTHON=/usr/bin/python3`.

## Status

Release 1.0 is commit 89f57a6. `make release` in a clean clone of it (release run C,
`runs/release.md`) and `.ci/run` in another (`runs/ci.md`) made the figures below, unless a
row names another record. Commits after 89f57a6 change only documents, run records and
testbenches, on the unchanged RTL: the link training bench gained three cases, a register bus bench
and two board cases were added, and a flow test of the pulse-width check (known issue 17).

| Item | State | Record |
|---|---|---|
| Specification, interface, clock, pin, budget, floorplan, review and verification documents | written | `doc/` |
| Bit-exact model of a board and of the eight-board ring, 170 unit tests | passing in CI of 89f57a6 | `model/tests`, `runs/ci.md` |
| 40 dB tone unclipped up to the requantizer in both modes and four weight sets on their partial-sum grid, and through it at shift 12 - e | met in the model of 89f57a6 | `runs/model-tone-noise.md` |
| Ring rounding noise against input quantization with the partial-sum grid: -19.83 dB at abs(w) = 1, -17.88 dB at abs(w) = 0.1, -15.73 and -13.81 dB with Hamming tapers of largest weight 1 and 0.1 | met in the model of 89f57a6; the RTL matches the model bit for bit in the beamformer and ring path benches and the board case `grid` (known issue 1) | `runs/model-tone-noise.md` |
| Murphi models of ring join and control replay, 28 s and 104 s; 22 broken variants fail | passing in run C (`make model`) | `doc/protocol_models.rst` |
| Full-width RTL of every unit and the top level, lint-clean | passing in CI | `rtl/` |
| Unit testbenches against the model (correlator, beamformer, ring path, filterbank deframer, timebase) and of the flash controller against a flash model, 23 cases | passing in CI and in the coverage step of run C | `tb/unit` |
| Register bus testbench (`regbus` with the core registers and arm control), 3 cases: a ctrl reset across the refresh of the eth address copies, and a core write across the entry and the release of a core reset | passing at fff72c2 (`make unit-test`), added after 89f57a6 (known issue 17) | `tb/unit/test_regbus.py` |
| Link training testbench (`link_phy` at bit level against an eye of known centre), 14 cases, two of them a locked link that loses its idle words and retrains, one a split eye | passing in CI; the loss cases were added after 89f57a6 and found that a link drops after 1,023 words without an idle word, not 1,024 (review row 40); `split_eye` passing at fff72c2 (`make link-test`) | `runs/link-training.md` |
| Single-board testbench, all 23 cases in both clock modes, among them the replays of the protocol counterexamples (`stale_entry`, `mid_second_release`, `jump_forward`, `jump_back`, `ctrl_reset_in_flight`, `session_reboot`), the control-port cases (`ctrl_frames` 1,504, `ctrl_arms` 1,135, `ctrl_limits` 239 checks) and five 160 MHz cases | every case passing in run C, 27,560 checks; 17 of them in CI | `runs/release.md`, `runs/ci.md` |
| Board cases `ring_skew` and `ring_skew_160`, upstream ring frames two cycles inside the measured ring margin all used and ten frames two cycles beyond it lost and rejoined, slack of every frame counted at its tick decision, 1,322 and 1,349 checks | passing on a12c185, outside CI and not yet in a release run (known issue 16) | `runs/tb-top-skew.md` |
| Single-board testbench, `ctrl_reset_flood` (line-rate frames of up to 1,519 bytes across a ctrl reset) 367 checks, `ctrl_fifo_full` (request FIFO filled behind a stalled read) 350 checks | passing at fff72c2 (`python3 tb/top/run_board.py NAME`), added after 89f57a6, outside CI | `doc/verification.rst` |
| Eight-board ring testbench, `base` (station beamlets and the 96 x 96 matrix of four subbands against the model) 7,400 checks, `mode160` (the same in 160 MHz mode) 6,274 | passing in run C, outside CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `grid` (weights on grids 0 to 3 at every board, a second swap that moves slot 2 from grid 0 to 3 and slot 3 from grid 3 to 0), 9,068 checks | passing on ac48b14, outside CI, not yet in a release run | `runs/tb-ring.md` |
| Eight-board ring testbench, `ring_loss` (cable into board 3 cut for 2.4 seconds, link A of board 5 lost for a second, both retrained and rejoined), 11,692 checks | passing in run C, outside CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `links_lost` (free oscillators, every filterbank link lost and restored, free-running reads from the model) | passing in run C, 9,922 checks, 3,204 us in 6,463 s of simulation, outside CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `quick` (weight swap, bank of one second, training of 128 words a step), 4,394 checks | passing in CI and in run C | `runs/ci.md` |
| Eight-board ring testbench, `matrix` case | not run (known issue 5) | |
| Four-state Icarus run of the top after reset, 40 checks | passing in CI and in run C | `runs/smoke.md` |
| Smoke test of the synthesized netlist with traffic at position 7, against the model and the RTL, 29 checks | passing in CI and in run C | `runs/smoke.md` |
| Flash image from `ecpmulti` with its layout check | passing in run C (`make flash-image`) | `doc/interface.rst` |
| Full-length seconds of one board in Verilator (195,313 and 195,312 blocks at 200 MHz, 156,250 at 160 MHz), every count at its stated rate and every ring frame, packet and bank equal to the model | met in run C, outside CI (known issue 15) | `runs/full-length.md` |
| Full-length second with one path held at -2048 (`limit`): overflow count 37,500,096 and DC-offset sums -400,001,024 read through `PATH_STATS`, every other count and comparison as in `even` | met on 7384dec, outside CI (known issue 15) | `runs/full-length.md` |
| Whole design on grade 8, no allow-fail option | every clock met on all four seeds (core 126.2, 130.6, 128.5, 129.1 MHz), every seed packs and passes the hold, pulse-width (389), crossing (59 synchronizers, 12 data crossings) and interface-budget (7) checks | `runs/release.md` |
| Whole design on grade 7, no allow-fail option | every clock met and every check passing on seeds 1, 2 (committed) and 3 (core 111.1, 109.4, 118.1 MHz); seed 4 misses the ring_rx SCLK at 142.98 MHz against 150 (known issue 2) | `runs/release.md` |
| Release criterion (committed seed 2 and at least one other of four on each grade) | met on both grades | `runs/release.md` |
| Out-of-context timing of every unit at a third above its clock | met at the commits that timed each unit; the ring composer of 89f57a6 reaches 142.7 MHz on grade 7 and 164.4 on grade 8 against 133 | `runs/ooc-units.md`, `runs/release.md` |
| Line coverage of the RTL by the board and ring testbenches (90% required) | 95.3% (3,797 of 3,986 lines), 97.7% with the unit testbenches, in run C; below 90% at the top level: `crc32.v`, `crc32_next.v` and `flash_ctrl.v` (known issue 8) | `runs/coverage.md` |
| Interface budgets from the routed design (`flow/io_budget.py`) | every margin positive on every seed that met, assumed figures marked | `doc/timing_budgets.rst` |
| Planted faults caught by the checks (4 rows, one of them in the LPF) | passing in CI | `tests/cases/planted_bugs.tsv` |
| CI time, aimed at twenty minutes | 943 s for the clean-clone run of 6f6aab5 on an idle machine, 1,199 s for 89f57a6 beside the release run (known issue 4) | `runs/ci.md` |

## Known issues

1. The partial-sum grid (specification, "Partial-sum grid") is in the RTL of 49f1d17 and
   matches the model in the beamformer and ring path benches and the board case `grid`.
   Two limits of the method remain: equal weights below abs(w) = 0.0128, where the exponent
   would need more than 2 bits, and a beamlet carried by one path with small nonzero weights
   on the other boards, which can reach +3 dB. The ring case `grid` runs every board on grids 0
   to 3 and across a swap between grids, with its second set in two slots only. A closing
   board whose frames fall back to its idle bank is tested in the ring path bench and,
   through the control port, in the board case `grid_hold`. The grid hold refuses writes to
   the idle exponents while frames may use them, except in one window (specification,
   "Weight switch"), where a host write can still change the scale of those blocks.
2. Timing: in run C, grade-7 seed 4 misses the ring_rx SCLK at 142.98 MHz against 150, on
   the ring receiver's training logic, from `words_since_idle` through the loss compare into
   the training timer (1.92 ns logic, 5.08 ns routing). The same path limits the link SCLKs
   on grade 7 in run 12 (`runs/pnr-grade7.md`). Since c57b52e the loss decision reads a flag
   registered a cycle ahead, so the count and its compare no longer feed the timer, and the
   link still drops after 1,023 words. Placed alone on its pins, the link receiver meets
   200 MHz on both grades, and none of four grade-7 seeds is limited by this path any more
   (`runs/ooc-units.md`). No whole-design build has been made on c57b52e, so the grade-7
   figure of the whole design waits for the next release run. In run C the thinnest margins
   of the seeds that met are 9.4% on the core (grade 7, seed 2, 109.40 MHz) and 5.1% on a
   link SCLK (grade 7, seed 3, fb_a 157.63 MHz).
   The ring composer's own-store write, which missed the core on grade-7 seed 3 of run A
   (98.70 MHz), is registered in 89f57a6. Hold is checked by nextpnr's own min-delay
   analysis, which gives the ECP5 global clock network no delay, so skew inside one clock
   tree is not in the check.
3. While ticks return to their phase at `MIN_SPACING` in 200 MHz mode, ring frames are only
   5 idle words apart, which marks no delay step good. The sweep now makes two passes and
   ORs them, which covers one return or a seat's return followed by a late frame's (review
   row 22, `runs/link-training.md`). Two returns that start one pass (88 blocks) apart can
   still hide a step from both passes, and the tap is then set in the widest part of the
   split eye, inside the true eye but nearer its edge (link case `split_eye`). The placement
   error of the sweep on even steps is one step. The board case `train_in_return` retrains the ring input during
   a seat return and a late-frame return, and passes on the release RTL (1,226 checks, run
   C). On the one-pass receiver it also passed, and a traced run placed the taps after the
   seat return 4 to 8 taps from the nearest bad tap, against 31 to 33 (`runs/tb-board.md`).
4. CI time: the clean-clone run of 6f6aab5 took 943 s on an idle machine, and that of
   89f57a6 1,199 s beside release run C (`runs/ci.md`). The CI of 94685a5 took 1,411 s.
   Synthesis and the build check set the time (829 s together in the run of 6f6aab5), so on
   a slower or busier machine the time goes above twenty minutes.
   Verilator threads and router2 were tried earlier and did not help. CI packs the design
   with `--timing-allow-fail`, which it prints, so its bitstream does not prove timing.
5. The ring testbench runs the station with locked oscillators of one phase, equal cable
   delays and no pair skew or jitter, because Verilator's scheduler time grows with the
   number of distinct event times (`doc/verification.rst`). Skew, jitter and drift are
   covered by the board testbench. The ring base case loads weights in 48 of 192 slots to
   shorten the load through the control port. The `matrix` case (the whole bank through
   every control port, about 37 ms of simulated time) has not been run; the same comparison
   is made by copying the banks from the cells. The `quick` case gives
   every board the same filterbank timing and trains its links with 128 words a delay step
   instead of 1,024.
6. Resources: the control, timebase, register bus and flash units use about 3,900 LUTs
   against 2,500, the ring transmitter 10 EBR against 2. The ctrl reset and the session
   draw added 151 LUT4 and 237 flip-flops to the synthesized design (17,795 LUT4 at
   7469fa9 against 17,644 in run 10 at 3e6e20a, `runs/pnr-grade8.md`). The grid exponents add 3 EBR,
   which the budget in the specification includes. The release image synthesizes to 18,278
   LUT4, 30,488 flip-flops, 153 DP16KD and 86 MULT18X18D (run C).
7. Accumulator tags alias after 16 jumps or core resets without a write to the bank
   (review row 14).
8. Release items not done or not whole: coverage is measured by line only, outside CI
   (`make coverage`). At the top level `flash_ctrl.v` is at 57.5% (123 of 214 lines),
   because most of it is driven by its unit testbench only, and the two CRC files are below
   90% because their XOR sets are built in a constant function that Verilator evaluates at
   elaboration, so those lines cannot be reached in simulation (`runs/coverage.md`). One ring case (`mode160`) and five board cases run in 160 MHz mode.
   Boot and fallback of the flash image have not been tried on a board.
9. nextpnr gives the ECP5 global clock network no delay and the Trellis data have no figure
   for it, so the crossing check's clock skew (0.5 ns a tree) is assumed, and the control
   port's receive budget holds only for up to 0.90 ns of `eth2_rxc` tree insertion
   (`doc/timing_budgets.rst`). The dual-clock block RAMs that no FIFO pointer guards are not
   timed. The PLL simulation model rounds half periods to whole picoseconds, so clock drift
   in the board testbench is applied on the station side.
10. `RESET_STATUS` bit 6 during an eth_rx pulse cannot be seen through the control port,
    because a request takes longer to parse than the pulse lasts. Only the clearing is
    checked.
11. A session drawn before the timebase is seated comes from an LFSR that restarts at
    configuration. Across a reboot, an unseated stale sync that executes at the same ctrl
    cycle after configuration as the original draws the old session again, so there the
    replay case `control_session_reused` is closed only by timing. Seated sessions are the
    station time and are safe by design within 2^13 seconds (`doc/interface.rst`, Replay).
12. `ecpmulti` sets the update image's boot address to the golden image, so a `REBOOT` from
    the update image is expected to load the golden image, and a second `REBOOT` the update
    (`doc/interface.rst`, Flash access).
13. The four-state run carries no filterbank or ring traffic and leaves the beamlet ports
    disabled. The netlist smoke test is two-state, runs its links in step without skew or
    jitter, and checks 76 blocks of traffic at one ring position, with weighted sums in the
    last six (`runs/smoke.md`). The board and ring testbenches compile every file in
    `tb/sim_models`, so a stray file there breaks their build.
14. The board case `ctrl_fifo_full` fills the control port's request FIFO with writes of
    1,518 bytes behind a 64-word correlator read. The write that finds it full is dropped
    whole, the next, which starts while its closing word waits, is dropped too, and the read
    and the first write are answered (350 checks at fff72c2). It covers one timing only, and
    it has not yet run in a release. A receiver that closed such a frame as good executed its
    write and failed the case.
15. The full-length runs (`make full-length`) drive the links at word level with locked
    clocks, at ring position 7 only, with the upstream board's frames taken from the model,
    and with noise that repeats every 104 blocks of a second (125 in 160 MHz mode). A fault
    that shows only with more distinct blocks, with drift, at another position or behind the
    deserializers' bit capture is not covered by them (`doc/verification.rst`). The `even`,
    `odd` and `slow` runs have read the path statistics only with shortened seconds, and no
    full-length run sees an overflow code other than -2048.
16. The ring margin for tick skew between neighbors is 394 core cycles in 200 MHz mode
    and 649 in 160 MHz mode, measured by the board cases `ring_skew` and `ring_skew_160`
    on a12c185 (`runs/tb-top-skew.md`). The specification gave about 500 before its section
    "Ring margin" derived the figure, and the earlier estimate of about 390 took the bench's
    1.3 us as the transmit lead and left out the receive time. The RTL's lead is 1.140 to
    1.147 us and the receive time 12.3 to 14.0 cycles. The skew budget of 276 cycles
    leaves 118 and 373, but it rests on figures that the station architectural design
    document does not give: a spread of at most 128 cycles (1.28 us) between the
    filterbank frames of one block across the station, ring cables of at most 5 m and a
    board oscillator that changes by at most 0.1 ppm in a second. Filterbank frames spread
    by more than 246 cycles (2.46 us) in 200 MHz mode can lose upstream frames. The ring cases
    `base` and `ring_loss` use 0.5 block (256 cycles) between neighbors, beyond that
    assumption, and with board 5's link A lost in `ring_loss` the skew of 384 cycles came
    within about 10 cycles of the margin (`runs/tb-ring.md`). No ring case runs free run
    without a PPS, whose drift uses up the 118 cycles in about 4.6 s.
17. Review rows 17, 24, 31 and 32 gained their cases after 89f57a6, on its RTL. Each has
    passed at fff72c2, but none has run in CI or a release yet (`doc/design_review.rst`).
    Row 17 is shown on a two-link test design (`flow/tests/test_edge_clock_order.py`), not
    on the whole netlist. Row 24 is shown in the link training bench (`split_eye`), not at
    board level. Row 31 is the board case `ctrl_reset_flood`, outside CI. Row 32 is shown in
    the register bus bench (`eth_copies`), because the cycle cannot be aimed at from the
    port, and the same bench shows both outcomes of a core write that meets a core reset.

## Tests in CI

`make test` runs `flow/run_suite.py`, which runs side by side, each with its own log in
`build/suite`: the model's unit tests, the pin, timing-check and flash-image tests, the
planted faults, the lint of the whole RTL, the unit testbenches, the link training cases, seventeen cases of the
single-board testbench, the `quick` case of the eight-board ring testbench, the four-state run,
and the whole-design synthesis with the netlist smoke test, place and route and pack with
the pulse-width and hold checks. It ends on one line of passed and failed steps. Shortened seconds of 41 and 40 blocks (even and odd) in the ring testbench
and the short board cases, marked in the filterbank model's frames and set in the RTL by
the simulation parameters `SECOND_BLOCKS_EVEN` and `SECOND_BLOCKS_ODD`, are used by the
testbenches in CI, and the `quick` ring case also shortens link training through
`TAP_DWELL`. `doc/verification.rst` describes the benches.
