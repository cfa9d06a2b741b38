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
| `doc/specification.rst` | timing, formats and widths, partial-sum grid, frames, timebase, ring and its margin, correlator, statistics with the overflow and DC-offset counts, packets, flash, resources |
| `doc/interface.rst` | ports, control protocol, register map, arm rules, requests that meet |
| `doc/clocks.rst` | clock and reset plan, every crossing with its bound |
| `doc/pins.rst` | pin and bank plan, generated from the Trellis database |
| `doc/timing_budgets.rst` | external interface budgets, assumed figures marked |
| `doc/floorplan.rst` | where each unit sits against the banks and the block RAM and multiplier rows |
| `doc/design_review.rst` | review table |
| `doc/fine_scale.rst` | a finer per-beamlet scale of the partial sums, modelled and reviewed, not built |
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
| `make release` | every full-size result from committed files, with the release criterion (2 hours 1 minute for release run D on 15 cores) |
| `make coverage` | line coverage of the unit, board and ring testbenches together, and of the board and ring testbenches alone |
| `make link-test` | the link training cases of the unit testbench |
| `make full-length` | four full-length seconds of one board side by side (37 to 38 minutes each in release run D), judged against the stated rates and the stated path statistics |

CI runs `.ci/run`, which installs what it uses and calls `make test PYTHON=/usr/bin/python3`.

## Status

Release 1.1 is commit f9b006c. It adds to release 1.0 (89f57a6) the per-path overflow and
DC-offset counts with `DC_SLOT`, the weight-set numbers kept with each beamlet power bank, the
grid hold of the closing board's idle exponents, the link receiver's registered loss flag and
three grade-7 timing fixes. `make release` in a clean clone of it (release run D,
`runs/release.md`) and `.ci/run` in another (`runs/ci.md`) made the figures below, unless a
row names another record. Commits after f9b006c change only documents, run records and the
unit list of the placement picture script.

| Item | State | Record |
|---|---|---|
| Specification, interface, clock, pin, budget, floorplan, review and verification documents | written, current with the RTL of f9b006c | `doc/` |
| Bit-exact model of a board and of the eight-board ring, 270 unit tests (55 of them on the overflow and DC-offset counts, written from the specification apart from the model) | passing in CI of f9b006c | `model/tests`, `runs/ci.md` |
| 40 dB tone unclipped up to the requantizer in both modes and four weight sets on their partial-sum grid, and through it at shift 12 - e | met in the model | `runs/model-tone-noise.md` |
| Ring rounding noise against input quantization with the partial-sum grid: -19.83 dB at abs(w) = 1, -17.88 dB at abs(w) = 0.1, -15.73 and -13.81 dB with Hamming tapers of largest weight 1 and 0.1; +2.77 dB for one carrying path at 4 LSB rms and +2.11 dB at abs(w) = 0.01 | met for the four weight sets, missed at the two limits (known issue 1) | `runs/model-tone-noise.md` |
| Fine scale of the partial sums, 2^(e + 7) / U per beamlet: -3.06 dB for one carrying path, -19.82 dB at abs(w) = 0.01, the four weight sets at -19.83 to -15.72 dB, the 40 dB tone unclipped in both modes | met in the model of 07ddad1, reviewed with four faults for its RTL, not built (known issue 1) | `doc/fine_scale.rst`, `runs/model-tone-noise.md` |
| Murphi models of ring join and control replay, 20 s and 98 s; 22 broken variants fail | passing in run D (`make model`) | `doc/protocol_models.rst` |
| Full-width RTL of every unit and the top level, lint-clean | passing in CI | `rtl/` |
| Unit testbenches against the model or a reference written from the specification (correlator, beamformer, ring path, filterbank deframer, timebase, path statistics, register bus) and of the flash controller against a flash model, 34 cases | passing in CI of f9b006c and in the coverage step of run D | `tb/unit`, `runs/ci.md` |
| Link training testbench (`link_phy` at bit level against an eye of known centre), 14 cases, among them a locked link that loses its idle words (`loss_ring`, `loss_fb`) and a split eye (`split_eye`) | passing in CI of f9b006c | `runs/link-training.md` |
| Single-board testbench, all 30 cases in both clock modes, among them the overflow and DC-offset counts (`path_stats` 2,474, `path_stats_160` 2,504 checks), the grid hold (`grid_hold` 1,580), the ring margin edge (`ring_skew` 1,322, `ring_skew_160` 1,349), a ctrl reset under line-rate long frames (`ctrl_reset_flood` 367) and a full request FIFO (`ctrl_fifo_full` 350) | every case passing in run D, 37,506 checks; 18 of them in CI | `runs/release.md`, `runs/ci.md` |
| Eight-board ring testbench, `base` (station beamlets, the 96 x 96 matrix of four subbands and the counts of all eight boards against the model) 7,590 checks, `mode160` 6,298, `grid` (weights on grids 0 to 3 at every board across two swaps) 9,092, `ring_loss` 11,724, `quick` 4,402 | passing in run D; `quick` also in CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `links_lost` (free oscillators, every filterbank link lost and restored) | passing in run D, 9,938 checks, 3,204 us in 6,296 s of simulation, outside CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `matrix` case | not run (known issue 5) | |
| Four-state Icarus run of the top after reset, 40 checks | passing in CI and in run D | `runs/smoke.md` |
| Smoke test of the synthesized netlist with traffic at position 7, 29 checks | passing in CI and in run D | `runs/smoke.md` |
| Flash image from `ecpmulti` with its layout check | passing in run D (`make flash-image`) | `doc/interface.rst` |
| Full-length seconds of one board in Verilator (195,313 and 195,312 blocks at 200 MHz, 156,250 at 160 MHz), every count at its stated rate, the hop latency unchanged, and every ring frame, packet and bank equal to the model | met in run D, outside CI (known issue 15) | `runs/full-length.md` |
| Full-length second with one path held at -2048 (`limit`): overflow count 37,500,096 and DC-offset sums -400,001,024 read through `PATH_STATS`, the widths at their limit | met in run D, 533,411 checks | `runs/full-length.md` |
| Whole design on grade 8, no allow-fail option | every clock met on all four seeds (core 130.3, 117.9, 117.2, 130.6 MHz), every seed packs and passes the hold, pulse-width (389), crossing (59 synchronizers with 120 bits, 12 data crossings) and interface-budget (7) checks | `runs/release.md` |
| Whole design on grade 7, no allow-fail option | every clock met and every check passing on seeds 1, 2 (committed) and 4 (core 118.3, 109.9, 115.9 MHz); seed 3 misses the core at 97.40 MHz (known issue 2) | `runs/release.md` |
| Release criterion (committed seed 2 and at least one other of four on each grade) | met on both grades in run D | `runs/release.md` |
| Out-of-context timing of every unit at a third above its clock | met at the commits that timed each unit; `path_stats` 156.6 MHz on grade 7 against 133 | `runs/ooc-units.md` |
| Resources against the specification's budget (52,500 LUTs, 151 EBR, 88 multipliers) | 20,424 LUT4 with 3,696 carry cells, 33,169 flip-flops, 153 DP16KD, 86 MULT18X18D in run D (known issue 6) | `runs/release.md` |
| Line coverage of the RTL by the board and ring testbenches (90% required) | 95.6% (4,034 of 4,218 lines), 98.2% with the unit and link testbenches, in run D; below 90% at the top level: `crc32.v`, `crc32_next.v` and `flash_ctrl.v` (known issue 8) | `runs/coverage.md` |
| Interface budgets from the routed design (`flow/io_budget.py`) | every margin positive on every seed, assumed figures marked | `doc/timing_budgets.rst` |
| Planted faults caught by the checks (4 rows, one of them in the LPF) | passing in CI | `tests/cases/planted_bugs.tsv` |
| CI time, aimed at twenty minutes | 1,268 s (21 min 8 s) for the clean-clone run of 66ce12b (RTL of f9b006c) on an idle machine; 1,721 s for f9b006c beside release run D (known issue 4) | `runs/ci.md` |

## Known issues

1. The partial-sum grid (specification, "Partial-sum grid") matches the model in the
   beamformer and ring path benches, the board cases `grid` and `grid_hold` and the ring case
   `grid`. Two limits of the method remain in the RTL of f9b006c: equal weights below
   abs(w) = 0.0128 (+2.11 dB at 0.01), where the exponent would need more than 2 bits, and a
   beamlet carried by one path with small nonzero weights on the other boards (+2.77 dB at
   4 LSB rms). A third method, a per-beamlet scale 2^(e + 7) / U undone by one multiply at
   the closing board, meets both in the model (-3.06 dB and -19.82 dB) and was reviewed
   (`doc/fine_scale.rst`). It is not built: its RTL changes the loader, the beamformer's code
   memory, the exponent latch and the requantizer with two more multipliers and about ten
   block RAMs, and the review asked for four fixes and out-of-context timing of the packer
   and requantizer on grade 7 before a merge, which did not fit before this release. Both
   polarizations of a beamlet share the grid exponent (and would share the fine scale), so
   a polarization whose largest weight is more than 1.40 times smaller than the other's
   misses the noise requirement on either method. The grid hold refuses writes to the idle
   exponents while frames may use them, except in one window (specification, "Weight
   switch"): a board never armed for the set, disarmed or refused with `UNSEATED` has no
   hold until its first idle decision, and a host write then can still change the scale of
   those blocks.
2. Timing: in run D, grade-7 seed 3 misses the core at 97.40 MHz, on the subband power's
   squares: an input flop that synthesis shares with the ring composer's sample copy sits
   3.88 ns from its multiplier in the top multiplier row, whose unregistered output takes
   2.43 ns back to the squares register (`runs/release.md`). The fix in view is the
   multiplier's output register and a separate composer copy. The thinnest margins of the
   seeds that met are 9.9% on the core (grade 7, seed 2, 109.93 MHz) and 9.9% on a link SCLK
   (grade 7, seed 2, fb_b 164.80 MHz). The ring_rx SCLK miss of run C is gone: the loss
   decision reads a flag registered a cycle ahead since c57b52e, and every grade-7 seed of
   run D meets the link SCLKs. The two grade-7 core paths that the extension first brought to
   about 102 MHz (tick into the read slot of the partial delay buffer, and the packer's
   header count into the port buffers) were cut in 253c57b and 55b2e5f
   (`runs/ooc-units.md`). Hold is checked by nextpnr's own min-delay analysis, which gives
   the ECP5 global clock network no delay, so skew inside one clock tree is not in the
   check.
3. While ticks return to their phase at `MIN_SPACING` in 200 MHz mode, ring frames are only
   5 idle words apart, which marks no delay step good. The sweep now makes two passes and
   ORs them, which covers one return or a seat's return followed by a late frame's (review
   row 22, `runs/link-training.md`). Two returns that start one pass (88 blocks) apart can
   still hide a step from both passes, and the tap is then set in the widest part of the
   split eye, inside the true eye but nearer its edge (link case `split_eye`). The placement
   error of the sweep on even steps is one step. The board case `train_in_return` retrains the ring input during
   a seat return and a late-frame return, and passes on the release RTL (1,226 checks, run
   D). On the one-pass receiver it also passed, and a traced run placed the taps after the
   seat return 4 to 8 taps from the nearest bad tap, against 31 to 33 (`runs/tb-board.md`).
4. CI time: the clean-clone run of 66ce12b, whose RTL and scripts are those of f9b006c,
   took 1,268 s on an idle machine, about a minute over the twenty minutes aimed at
   (`runs/ci.md`). Its longest chain is synthesis (197 s) and the build check (939 s), which
   waits for a free job slot after synthesis. The run of f9b006c beside release run D took
   1,721 s. CI packs the design with `--timing-allow-fail`, which it prints, so its
   bitstream does not prove timing.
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
   against 2,500, the ring transmitter 10 EBR against 2, so the design takes 153 DP16KD
   against a budget of 151. The overflow and DC-offset counts take about 1,900 LUT4 and 550
   carry cells against the first estimate of 1,200 LUTs, because each count's adder has a
   bank select in front of it; the specification's budget for them is now 2,500. The
   release image synthesizes to 20,424 LUT4, 33,169 flip-flops, 153 DP16KD and 86
   MULT18X18D (run D), against 18,278 LUT4 and 30,488 flip-flops in release 1.0.
7. Accumulator tags alias after 16 jumps or core resets without a write to the bank
   (review row 14).
8. Release items not done or not whole: coverage is measured by line only, outside CI
   (`make coverage`). At the top level `flash_ctrl.v` is at 57.5% in run D,
   because most of it is driven by its unit testbench only, and the two CRC files are below
   90% because their XOR sets are built in a constant function that Verilator evaluates at
   elaboration, so those lines cannot be reached in simulation (`runs/coverage.md`). One ring case (`mode160`) and seven board cases run in 160 MHz mode.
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
    and the first write are answered (350 checks in run D). It covers one timing only, and it
    depends on how long correlator reads take.
15. The full-length runs (`make full-length`) drive the links at word level with locked
    clocks, at ring position 7 only, with the upstream board's frames taken from the model,
    and with noise that repeats every 104 blocks of a second (125 in 160 MHz mode). A fault
    that shows only with more distinct blocks, with drift, at another position or behind the
    deserializers' bit capture is not covered by them (`doc/verification.rst`). All four runs
    read the overflow and DC-offset counts of their bank.
16. The ring margin for tick skew between neighbors is 394 core cycles in 200 MHz mode
    and 649 in 160 MHz mode, measured by the board cases `ring_skew` and `ring_skew_160`
    on a12c185 (`runs/tb-top-skew.md`), which pass in run D (1,322 and 1,349 checks). The specification gave about 500 before its section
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
17. Review rows 17, 24, 31 and 32 have their cases since release 1.0, and each passed in
    run D or the CI run of f9b006c (`doc/design_review.rst`). Row 17 is shown on a two-link
    test design (`flow/tests/test_edge_clock_order.py`), not on the whole netlist. Row 24 is
    shown in the link training bench (`split_eye`), not at board level. Row 32 is shown in
    the register bus bench (`eth_copies`), because the cycle cannot be aimed at from the
    port, and the same bench shows both outcomes of a core write that meets a core reset.
18. The ring testbench copies the banks of the overflow and DC-offset counts from the RTL of
    all eight boards, and reads only the four bank words of second 22 through each control
    port, because a whole bank takes 13 requests and a short second leaves nine blocks. The
    control-port path of every word is covered by the board cases `path_stats` and
    `path_stats_160`. The full-length runs see no overflow code other than -2048 and no
    `DC_SLOT` write during a second.
19. The model answers a write to the read-only regions `SUBBAND_POWER`, `BEAMLET_POWER`,
    `CORRELATION` and `VALID_COUNT` with `BAD_ADDRESS`, where the interface and the RTL give
    `READ_ONLY`. The board case `ctrl_frames` checks the RTL's `READ_ONLY` for each of them
    with its status written in the case, not taken from the model.

## Tests in CI

`make test` runs `flow/run_suite.py`, which runs side by side, each with its own log in
`build/suite`: the model's unit tests, the pin, timing-check and flash-image tests, the
planted faults, the lint of the whole RTL, the unit testbenches, the link training cases, eighteen cases of the
single-board testbench, the `quick` case of the eight-board ring testbench, the four-state run,
and the whole-design synthesis with the netlist smoke test, place and route and pack with
the pulse-width and hold checks. It ends on one line of passed and failed steps. Shortened seconds of 41 and 40 blocks (even and odd) in the ring testbench
and the short board cases, marked in the filterbank model's frames and set in the RTL by
the simulation parameters `SECOND_BLOCKS_EVEN` and `SECOND_BLOCKS_ODD`, are used by the
testbenches in CI, and the `quick` ring case also shortens link training through
`TAP_DWELL`. `doc/verification.rst` describes the benches.
