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
| `make release` | every full-size result from committed files, with the release criterion |
| `make coverage` | line coverage of the unit, board and ring testbenches together, and of the board and ring testbenches alone |
| `make link-test` | the link training cases of the unit testbench |
| `make full-length` | three full-length seconds of one board side by side (about an hour), judged against the stated rates |

CI runs `.ci/run`, which installs what it uses and calls `make test PYTHON=/usr/bin/python3`.

## Status

Whole-design figures come from release run A of commit 7aff899 (`runs/release.md`), whose
RTL is the RTL of this commit. Testbench figures come from the same run, from the
clean-clone CI run of 7aff899 (`runs/ci.md`), and from the records named in each row. Release
run A failed its ring cases, full-length runs and coverage on testbench and flow faults that
3692b66 fixes, so those figures still come from earlier commits, named in their rows.
Release 1.0 is not declared. What is met and what is open at the commit that last changed
this file:

| Item | State | Record |
|---|---|---|
| Specification, interface, clock, pin, budget, review and verification documents | written | `doc/` |
| Bit-exact model of a board and of the eight-board ring, 162 unit tests (`cd model && python3 -m pytest -q` at b6801b7, model unchanged since) | passing | `model/tests` |
| 40 dB tone unclipped up to the requantizer in both modes and four weight sets on their partial-sum grid, and through it at shift 12 - e | met in the model (rerun on the model of ad52e7c, figures unchanged) | `runs/model-tone-noise.md` |
| Ring rounding noise against input quantization, model with the partial-sum grid: -19.83 dB at abs(w) = 1, -17.88 dB at abs(w) = 0.1, -15.73 and -13.81 dB with Hamming tapers of largest weight 1 and 0.1 | met in the model; the RTL of 49f1d17 carries the grid and matches the model bit for bit in the beamformer and ring path benches and the board case `grid` (known issue 1) | `runs/model-tone-noise.md` |
| Murphi models of ring join and control replay, 26 s and 117 s; 22 broken variants fail | passing (`make model`) | `doc/protocol_models.rst` |
| Full-width RTL of every unit and the top level, lint-clean | written | `rtl/` |
| Unit testbenches against the model (correlator, beamformer, ring path, filterbank deframer, timebase) and of the flash controller against a flash model, 22 cases | passing in CI | `tb/unit` |
| Link training testbench (`link_phy` at bit level against an eye of known centre, 11 cases, 116 checks) | passing on the RTL of be23116 (`make link-test`), not yet run in CI | `runs/link-training.md` |
| Single-board testbench, nine cases, 10,855 checks in the CI runs of `runs/ci.md`; `ctrl_reset_in_flight` (891 checks) and `session_reboot` (257) run outside CI at 7469fa9 | passing | `tb/top`, `runs/ci.md`, `doc/protocol_models.rst` |
| Single-board testbench in 160 MHz mode, five cases, 8,623 checks, and `train_in_return`, 1,225 checks | passing outside CI on the RTL of 3e6e20a; `end_160` and `train_in_return` are in the CI list but have not run there | `runs/tb-board.md` |
| All 23 board cases in release run A (7aff899), 200 and 160 MHz modes | 22 passed; `ctrl_frames` failed 1 check on the grid register map, fixed in 3692b66 and passing there (1,504 checks) | `runs/release.md` |
| Replays of protocol counterexamples: stale buffer entry, mid-second release | passing in CI (cases `stale_entry`, `mid_second_release`) | `doc/protocol_models.rst` |
| Replays of the jump counterexamples in the board testbench, cases `jump_forward` (657 checks, in CI) and `jump_back` (660 checks, outside CI) | passing on the RTL of 517f3a7 | `doc/protocol_models.rst`, `runs/tb-top-jumps.md` |
| Replays of a ctrl reset with a sync and a write in flight, and of `control_session_reused` across a reboot | passing (cases `ctrl_reset_in_flight`, `session_reboot`) | `doc/protocol_models.rst` |
| Eight-board ring testbench, base case (station beamlets and the 96 x 96 matrix of four subbands against the model), 7,392 checks | passing in CI | `tb/ring`, `runs/tb-ring.md` |
| Eight-board ring testbench, `links_lost` (free oscillators, every filterbank link lost and restored), 9,914 checks | passing outside CI on the RTL of 3e6e20a; with the free-running reads from the model, run to 2,100 us only (known issue 5) | `runs/tb-ring.md`, `runs/tb-top-jumps.md` |
| Eight-board ring testbench, `quick` case (weight swap, bank of one second, training of 128 words a step), 4,386 checks | passing on 6c7a973 outside CI, a CI step from fd5ece2 on, about 16 minutes with its build (known issue 4) | `tb/ring`, `runs/tb-ring.md` |
| Eight-board ring testbench, `ring_loss` (cable into board 3 cut for 2.4 seconds, link A of board 5 lost for a second, both retrained and rejoined), 11,684 checks | passing outside CI on 409b92c; the first run on cb88087 failed one read, a fault of the case fixed in b23efff | `runs/tb-ring.md` |
| Eight-board ring testbench, `mode160` (the base case in 160 MHz mode), 6,266 checks | passing outside CI on cb88087 | `runs/tb-ring.md` |
| Eight-board ring testbench, `matrix` case | not run (known issue 5) | |
| Four-state Icarus run of the top after reset: no unknown on any output | passing in CI (40 checks) | `runs/smoke.md` |
| Smoke test of the synthesized netlist with traffic at position 7, against the model and the RTL | passing outside CI (29 checks), control path alone passing in CI (23 checks) | `runs/smoke.md` |
| Flash image from `ecpmulti` with its layout check | passing (`make flash-image`, tested in CI) | `doc/interface.rst` |
| Board cases of refused and malformed control requests, `ctrl_frames` 1,488 and `ctrl_arms` 1,134 checks | passing at 98d5468, run outside CI; listed in CI, where they have not run yet | `runs/coverage.md` |
| Oversized frame and wrong UDP checksum on the control port (`ctrl_limits`, 239 checks) | passing on the RTL of the commit that adds the UDP checksum, outside CI | `doc/interface.rst` |
| Out-of-context timing of every unit at a third above its clock | met on grade 8 and grade 7 at the commits that timed each unit; the units changed since 8d5d405 were timed only in the whole design, except corr_cell and beamlet_packer on grade 7; the timebase, which missed on grade 7 at 131.5 MHz at 517f3a7, meets at a676116 (138.2 MHz on grade 7, 153.0 on grade 8) | `runs/ooc-units.md` |
| Whole design placed, routed and packed on grade 8, no allow-fail option | every clock met on all four seeds (core 114.7, 125.7, 117.0, 117.9 MHz), all pack, hold, pulse-width, crossing and interface-budget checks pass, at 7aff899 | `runs/release.md` |
| Whole design on grade 7, no allow-fail option | every clock met and every check passing on seeds 1, 2 (committed) and 4 (core 108.6, 117.6, 113.7 MHz) at 7aff899; seed 3 misses the core (98.7 MHz, known issue 2) | `runs/release.md` |
| Line coverage of the RTL by the board and ring testbenches (90% required) | 92.6% (3,572 of 3,858 lines), 95.6% with the unit testbenches, on the RTL of 122c062, with six files below 90% (known issue 8) | `runs/coverage.md` |
| Hold, from nextpnr's routed min-delay analysis with `flow/check_hold.py` | no violation on any seed of either grade; skew inside a clock tree not modelled (known issue 2) | `runs/pnr-grade8.md` |
| Crossing check on the routed design (every crossing listed, synchronized, within its bound) | passing on every seed that routes, both grades (56 synchronizers, 27 table rows) | `runs/pnr-grade8.md` |
| Data words of every handshake and FIFO memory reads within their protocol bounds, no other path between domains | passing on run 10, seed 2, both grades (11 data crossings, 451 paths) | `runs/pnr-grade8.md` |
| Interface budgets from the routed design (`flow/io_budget.py`) | every margin positive on run 10, seed 2, both grades (7 budgets), assumed figures marked | `doc/timing_budgets.rst` |
| Pulse-width check | passing on every seed that routes, both grades (383 checks) | `runs/pnr-grade8.md` |
| Planted faults caught by the checks (3 rows) | passing in CI | `tests/cases/planted_bugs.tsv` |
| Full-length seconds of one board in Verilator (195,313 and 195,312 blocks at 200 MHz, 156,250 at 160 MHz), every count at its stated rate and every ring frame, packet and bank equal to the model | met on the RTL of 3e6e20a, outside CI (`make full-length`, 61 minutes) | `runs/full-length.md` |

## Known issues

1. The partial-sum grid (specification, "Partial-sum grid") is in the RTL of 49f1d17 and
   matches the model in the beamformer and ring path benches and the board case `grid`.
   Two limits of the method remain: equal weights below abs(w) = 0.0128, where the exponent
   would need more than 2 bits, and a beamlet carried by one path with small nonzero weights
   on the other boards, which can reach +3 dB. The whole design with the grid has had one
   CI-style build a grade, on seed 2. On grade 7 it missed ring_rx SCLK by 0.8% (148.85
   MHz) in the ring receiver's training logic, which the grid does not change, and no fix
   or other seed was tried. No ring testbench case sets a grid. A closing board whose frames fall back to its
   idle bank is tested in the ring path bench only, not through the control port. A host
   write to the idle exponents of the closing board while its frames use that bank can
   change the scale of those blocks (specification, "Weight switch"), and the weight-set
   number is not kept with each beamlet power bank.
2. Timing: at 7aff899 grade-7 seed 3 misses the core (98.70 MHz) on the ring composer's
   own-store write address, the path that missed on seed 2 of 883edfb; registering the write
   one cycle earlier is not applied (`runs/release.md`). Earlier: grade 7 met the release criterion (committed seed and one other) but misses on
   two seeds of four in run 10, on a synchronized reset routed across the device, and its
   core margin on the passing seeds is about 8%. The timebase alone reaches 138.2 MHz on
   grade 7 against its 133 MHz out-of-context target, 3.9% margin on the default seed only
   (`runs/ooc-units.md`). On the RTL of 7469fa9 (ctrl reset and session draw, before the reset copies) seeds 1, 2
   and 3 of grade 7 each missed a link SCLK on link receiver paths. Hold is checked by nextpnr's own
   min-delay analysis, which gives the ECP5 global clock network no delay, so skew inside
   one clock tree is not in the check.
3. While ticks return to their phase at `MIN_SPACING` in 200 MHz mode, ring frames are only
   5 idle words apart, which marks no delay step good. The sweep now makes two passes and
   ORs them, which covers one return or a seat's return followed by a late frame's (review
   row 22, `runs/link-training.md`). Two returns that start one pass (88 blocks) apart can
   still hide a step from both passes, and the tap is then set in the widest part of the
   split eye, inside the true eye but nearer its edge. The placement error of the sweep on
   even steps is one step. The board case `train_in_return` retrains the ring input during
   a seat return and a late-frame return. On the one-pass receiver it passed, and a traced
   run placed the taps after the seat return 4 to 8 taps from the nearest bad tap, against
   31 to 33 (`runs/tb-board.md`).
4. CI takes longer than the twenty minutes aimed at. The clean-clone run of 7aff899 took
   1,476 s, set by synthesis and place and route, and failed two steps fixed in 3692b66
   (`runs/ci.md`). Clean-clone runs of `.ci/run` took
   29 and 31 minutes (`runs/ci.md`), set by the ring base case (a 7-minute build and 24 minutes of
   simulation) with synthesis and place and route (26 minutes) beside it. Verilator threads
   and router2 were tried and did not help. CI now runs the ring case `quick` instead, about
   9 minutes of simulation after a 7-minute build, so synthesis and place and route set the
   time, and the ring case itself misses the 15 minutes aimed at by about one. No clean-clone
   run of `.ci/run` has been made since. CI packs the design with
   `--timing-allow-fail`, which it prints, so its bitstream does not prove timing.
5. The ring testbench runs the station with locked oscillators of one phase, equal cable
   delays and no pair skew or jitter, because Verilator's scheduler time grows with the
   number of distinct event times (`doc/verification.rst`). Skew, jitter and drift are
   covered by the board testbench. The ring base case loads weights in 48 of 192 slots to
   shorten the load through the control port. The `links_lost` case (free-running
   oscillators, every filterbank link stopped and restored, 2.3 hours of simulation) passed
   all 9,914 checks on the RTL of 8d5d405 (commit 986d310) and again on the RTL of 3e6e20a,
   outside CI (`runs/tb-ring.md`). The `matrix` case (the
   whole bank through every control port, about 37 ms of simulated time) has not been run;
   the same comparison is made by copying the banks from the cells. Since the model gives
   the free-running reads, `links_lost` has been run for its first 2,100 of 3,204 us only
   (`runs/tb-top-jumps.md`). The `quick` case gives
   every board the same filterbank timing and trains its links with 128 words a delay step
   instead of 1,024.
6. Resources: the control, timebase, register bus and flash units use about 3,900 LUTs
   against 2,500, the ring transmitter 10 EBR against 2. The ctrl reset and the session
   draw added 151 LUT4 and 237 flip-flops to the synthesized design (17,795 LUT4 at
   7469fa9 against 17,644 in run 10 at 3e6e20a, `runs/pnr-grade8.md`). The grid exponents add 3 EBR,
   which the budget in the specification includes.
7. Accumulator tags alias after 16 jumps or core resets without a write to the bank
   (review row 14).
8. Release items not done or not whole: coverage is measured by line only, outside CI
   (`make coverage`). The ring cases run in 200 MHz mode only, and five board cases also
   in 160 MHz mode. Boot and fallback of the flash image have not been tried on a board.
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
    No case floods the control port with long frames during a ctrl reset (review row 31).
12. `ecpmulti` sets the update image's boot address to the golden image, so a `REBOOT` from
    the update image is expected to load the golden image, and a second `REBOOT` the update
    (`doc/interface.rst`, Flash access).
13. The four-state run carries no filterbank or ring traffic and leaves the beamlet ports
    disabled. The netlist smoke test is two-state, runs its links in step without skew or
    jitter, and checks 76 blocks of traffic at one ring position, with weighted sums in the
    last six (`runs/smoke.md`). The board and ring testbenches compile every file in
    `tb/sim_models`, so a stray file there breaks their build.
14. No case fills the control port's receive FIFO, so the drop of a frame that finds it
    full is not simulated.
15. The full-length runs (`make full-length`) drive the links at word level with locked
    clocks, at ring position 7 only, with the upstream board's frames taken from the model,
    and with noise that repeats every 104 blocks of a second (125 in 160 MHz mode). A fault
    that shows only with more distinct blocks, with drift, at another position or behind the
    deserializers' bit capture is not covered by them (`doc/verification.rst`).
16. The ring margin for tick skew between neighbors is about 390 core cycles, not the
    specification's 500. Of the 1,024 cycles from the sender's tick to the tick that uses
    its frame, the transmit lead takes 130 and the frame 501. In `ring_loss`, with board 5
    0.5 block later than board 6 and 128 cycles late on its B frame while link A was lost,
    board 6's tick came 0.095 us after the last word of board 5's frame. Every frame still
    counted, but a larger skew or a seat delay on top of it loses the upstream frames until
    a later second (`runs/tb-ring.md`). The specification's figure has not been corrected.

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
