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
| `doc/specification.rst` | timing, formats and widths, the partial-sum scale with its code per slot and polarization, frames, timebase, ring and its margin, correlator with the accumulator restart, statistics with the overflow and DC-offset counts, packets, flash, resources |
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
| `make ooc` | out-of-context timing on grade 7 of the units that releases 1.2 and 1.3 changed, side by side |
| `make flash-image` | the 16 MiB configuration flash image from the bitstream, with its layout check |
| `python3 tb/top/run_xprop.py`, `python3 tb/top/run_netlist.py` | four-state run after reset, smoke test of the synthesized netlist |
| `make release` | every full-size result from committed files, with the release criterion (1 hour 25 minutes for release run G on 15 cores) |
| `make coverage` | line coverage of the unit, board and ring testbenches together, and of the board and ring testbenches alone |
| `make link-test` | the link training cases of the unit testbench |
| `make full-length` | five full-length seconds of one board side by side (32 minutes each in release run G), judged against the stated rates and the stated path statistics |

CI runs `.ci/run`, which installs what it uses and calls `make test PYTHON=/usr/bin/python3`.

## Status

Release 1.2 is commit 2916c0c. It adds to release 1.1 (f9b006c) the fine scale of the partial
sums with a code (e, U) per slot and polarization, the 17-tick hold after a new weight-set
number, the accumulator restart at the first write of a new epoch, the subband power's squares
on the multiplier's output register, and `READ_ONLY` answers in the model. `make release` in a
clean clone of it (release run G, `runs/release.md`) and `.ci/run` in another (`runs/ci.md`)
made the figures below, unless a row names another record. Release run F ran the same RTL,
cases and release scripts at e41456f and gave the same figures where both were read; commit
2916c0c adds the dry run of `flow/ooc_units.sh` that the CI run of e41456f found missing.
Commits after 2916c0c change only documents and run records.

| Item | State | Record |
|---|---|---|
| Specification, interface, clock, pin, budget, floorplan, review and verification documents | written, current with the RTL of 2916c0c | `doc/` |
| Bit-exact model of a board and of the eight-board ring, 386 unit tests, those of the scale codes, the hold and the restart written from the specification apart from the model | passing in CI of 2916c0c | `model/tests`, `runs/ci.md` |
| Ring rounding noise against input quantization, fine scale with a code per polarization, both clock modes: -19.83 to -15.72 dB for the four weight sets of release 1.1, -4.51 dB for one carrying path at 1 LSB rms and -3.01 dB at 4 LSB rms, -19.82 dB at abs(w) = 0.01, -19.76 dB at 0.001, -19.83 dB for X at 1 with Y at 0.1, -3.13 dB for one path with Y 1.45 times smaller | every row below the input quantization noise, in the model of cc7a21f | `runs/model-tone-noise.md` |
| 40 dB tone through every stage and the requantizer at its shift, both clock modes | unclipped in the model of cc7a21f | `runs/model-tone-noise.md` |
| Murphi models of ring join (315,178 states) and control replay (2,856,728 states); 22 broken variants fail | passing in run G (`make model`) | `doc/protocol_models.rst` |
| Full-width RTL of every unit and the top level, lint-clean | passing in CI | `rtl/` |
| Unit testbenches against the model or a reference written from the specification, among them the requantizer (59,065 sum pairs), the code memories and their verdicts, the hold release and the accumulator restart, and the flash controller against a flash model, 41 cases | passing in CI of 2916c0c and in the coverage step of run G | `tb/unit`, `runs/ci.md` |
| Link training testbench (`link_phy` at bit level against an eye of known centre), 14 cases | passing in CI of 2916c0c | `runs/link-training.md` |
| Single-board testbench, all 37 cases in both clock modes, among them the fine scale (`fine` 2,254, `fine_160` 2,300, `fine_power` 1,813, `fine_hold` 2,031, `fine_decision` 4,542 checks) and the restart (`jump_last_block` 923, `core_resets` 1,009) | every case passing in run G, 52,394 checks; 19 of them in CI | `runs/release.md`, `runs/ci.md` |
| Eight-board ring testbench, `fine` (codes per polarization on every board across a swap, beamlets and beamlet power bit for bit against the model) 14,022 checks, `base` 7,590, `grid` 9,100, `mode160` 6,298, `ring_loss` 11,724, `quick` 4,402 | passing in run G; `quick` also in CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `links_lost` (free oscillators, every filterbank link lost and restored) | passing in run G, 9,938 checks, outside CI | `runs/tb-ring.md` |
| Eight-board ring testbench, `matrix` case | not run (known issue 6) | |
| Four-state Icarus run of the top after reset, 40 checks | passing in CI and in run G | `runs/smoke.md` |
| Smoke test of the synthesized netlist with traffic at position 7, 29 checks | passing in CI and in run G | `runs/smoke.md` |
| Flash image from `ecpmulti` with its layout check | passing in run G (`make flash-image`) | `doc/interface.rst` |
| Full-length seconds of one board in Verilator (`even`, `odd`, `slow`, `limit` and `fine`, the last on codes with mantissas of 232 to 255 on both polarizations), every count at its stated rate, the hop latency unchanged, and every ring frame, packet and bank equal to the model | met in run G, 533,404, 533,402, 428,068, 533,411 and 534,468 checks, outside CI (known issue 14) | `runs/full-length.md` |
| Whole design on grade 8, no allow-fail option | every clock met on all four seeds (core 128.06, 126.42, 121.64, 135.87 MHz), every seed packs and passes the hold, pulse-width (391), crossing (59 synchronizers with 119 bits, 12 data crossings) and interface-budget (7) checks; thinnest eth margin 3.6% (seed 1, 129.52 MHz) | `runs/release.md` |
| Whole design on grade 7, no allow-fail option | every clock met and every check passing on seeds 1, 2 (committed) and 4 (core 112.44, 111.32, 120.57 MHz); seed 3 misses the eth clock at 123.26 MHz (known issue 2) | `runs/release.md` |
| Release criterion (committed seed 2 and at least one other of four on each grade) | met on both grades in run G | `runs/release.md` |
| Out-of-context timing on grade 7 of every unit that release 1.2 changed, at a third above its clock | met at 7cc947f (RTL of 19b949f); register bus 131.32 MHz before, 153.05 after | `runs/ooc-units.md` |
| Resources against the specification's budget (52,800 LUTs, 152 EBR, 90 multipliers) | 20,637 LUT4 with 3,742 carry cells, 33,531 flip-flops, 154 DP16KD, 88 MULT18X18D in run G (known issue 5) | `runs/release.md` |
| Line coverage of the RTL by the board and ring testbenches (90% required) | 95.8% (4,174 of 4,355 lines), 98.3% with the unit and link testbenches, in run G; below 90% at the top level: `crc32.v`, `crc32_next.v` and `flash_ctrl.v` (known issue 7) | `runs/coverage.md` |
| Interface budgets from the routed design (`flow/io_budget.py`) | every margin positive on every seed that met, assumed figures marked | `doc/timing_budgets.rst` |
| Planted faults caught by the checks (4 rows, one of them in the LPF) | passing in CI | `tests/cases/planted_bugs.tsv` |
| CI time, aimed at twenty minutes | 898 s (14 min 58 s) for the clean-clone run of 2916c0c on an idle machine, every step passing; the run of e41456f before it failed one flow test (no dry run for `flow/ooc_units.sh`), fixed in 2916c0c | `runs/ci.md` |

## Known issues

1. Fine scale, hold and restart. Every row of the noise table is below the input
   quantization noise in the model, the worst at -3.01 dB (one carrying path at 4 LSB rms),
   against the specification's bound of -2.94 dB. What the tests leave open:
   - `fine_decision` aims its code writes at the hold release and the first idle decision
     with two measured send offsets (-1,400 and -1,280 ns from the decision tick), which a
     change of latency in the control port or the core would move; the case fails if it no
     longer sees both answers.
   - A code read waits for a core cycle that the requantizer leaves free, so it is answered
     up to one block later than another register (4.6 to 5.1 us measured through the port,
     `doc/interface.rst`).
   - The model applies register writes at tick granularity. The board cases `path_stats` and
     `path_stats_160` send the arm's weight-set number with the configuration, one tick away
     from where the model writes it, so they leave the hold bit (bit 2) out of the
     `ARM_STATUS` compare at the arm (release run E, `runs/release.md`).
   - `core_resets` runs 16 core resets without a write, the count that brings the epoch tag
     back to the value of the bank's earlier second, and not 17. The unit benches run 16
     epoch changes as well.
   - A restart block whose frame is not composed (board not seated when the frame is due)
     leaves its words with their old tags, which alias only when the epoch has moved by a
     multiple of 16 since they were written (specification, "Epoch and disturbed seconds"). No case
     reaches it.
2. Timing: in run G, grade-7 seed 3 misses the eth clock at 123.26 MHz against 125, on the
   beamlet packer's port 1 from its read state through the fetch into the LSR of the fetch
   address, 1.86 ns of logic and 6.26 ns of routing (`runs/release.md`). The logic is that
   of release 1.1; the core of that seed, which missed in release 1.1, now meets at
   113.06 MHz. The thinnest margins of the seeds that met are 3.6% on eth (grade 8, seed 1,
   129.52 MHz), 11.3% on the core (grade 7, seed 2, 111.32 MHz) and 15.3% on a link SCLK
   (grade 7, seed 4, fb_b 172.98 MHz). Hold is checked by nextpnr's own min-delay
   analysis, which gives the ECP5 global clock network no delay, so skew inside one clock
   tree is not in the check.
3. While ticks return to their phase at `MIN_SPACING` in 200 MHz mode, ring frames are only
   5 idle words apart, which marks no delay step good. The sweep makes two passes and ORs
   them, which covers one return or a seat's return followed by a late frame's (review row
   22, `runs/link-training.md`). Two returns that start one pass (88 blocks) apart can still
   hide a step from both passes, and the tap is then set in the widest part of the split
   eye, inside the true eye but nearer its edge (link case `split_eye`). The placement error
   of the sweep on even steps is one step. The board case `train_in_return` retrains the ring
   input during a seat return and a late-frame return, and passes on the release RTL (1,226
   checks, run G). On the one-pass receiver it also passed, and a traced run placed the taps
   after the seat return 4 to 8 taps from the nearest bad tap, against 31 to 33
   (`runs/tb-board.md`).
4. CI time: the clean-clone run of 2916c0c took 898 s on an idle machine, inside the twenty
   minutes aimed at (`runs/ci.md`). A run beside other work takes longer: the run of f9b006c
   beside release run D took 1,721 s. CI packs the design with `--timing-allow-fail`, which
   it prints, so its bitstream does not prove timing.
5. Resources: the design takes 154 DP16KD against the specification's budget of 152, and
   88 MULT18X18D against 90 (run G). In release 1.1 the control, timebase, register bus and
   flash units used about 3,900 LUTs against 2,500 and the ring transmitter 10 EBR against 2;
   per-unit counts were not taken again for release 1.2, which adds one DP16KD and two
   MULT18X18D to release 1.1. The release image synthesizes to 20,637 LUT4 with 3,742 carry
   cells, 33,531 flip-flops, 154 DP16KD and 88 MULT18X18D (run G), against 20,424 LUT4,
   3,696, 33,169, 153 and 86 in release 1.1 (run D).
6. The ring testbench runs the station with locked oscillators of one phase, equal cable
   delays and no pair skew or jitter, because Verilator's scheduler time grows with the
   number of distinct event times (`doc/verification.rst`). Skew, jitter and drift are
   covered by the board testbench. The ring base case loads weights in 48 of 192 slots to
   shorten the load through the control port. The `matrix` case (the whole bank through
   every control port, about 37 ms of simulated time) has not been run; the same comparison
   is made by copying the banks from the cells. The `quick` case gives every board the same
   filterbank timing and trains its links with 128 words a delay step instead of 1,024.
7. Release items not done or not whole: coverage is measured by line only, outside CI
   (`make coverage`). At the top level `flash_ctrl.v` is at 57.5% in run G,
   because most of it is driven by its unit testbench only, and the two CRC files are below
   90% because their XOR sets are built in a constant function that Verilator evaluates at
   elaboration, so those lines cannot be reached in simulation (`runs/coverage.md`). One ring case (`mode160`) and eight board cases (those named `_160`) run
   in 160 MHz mode. Boot and fallback of the flash image have not been tried on a board.
8. nextpnr gives the ECP5 global clock network no delay and the Trellis data have no figure
   for it, so the crossing check's clock skew (0.5 ns a tree) is assumed, and the control
   port's receive budget holds only for up to 0.90 ns of `eth2_rxc` tree insertion
   (`doc/timing_budgets.rst`). The dual-clock block RAMs that no FIFO pointer guards are not
   timed. The PLL simulation model rounds half periods to whole picoseconds, so clock drift
   in the board testbench is applied on the station side.
9. `RESET_STATUS` bit 6 during an eth_rx pulse cannot be seen through the control port,
   because a request takes longer to parse than the pulse lasts. Only the clearing is
   checked.
10. A session drawn before the timebase is seated comes from an LFSR that restarts at
    configuration. Across a reboot, an unseated stale sync that executes at the same ctrl
    cycle after configuration as the original draws the old session again, so there the
    replay case `control_session_reused` is closed only by timing. Seated sessions are the
    station time and are safe by design within 2^13 seconds (`doc/interface.rst`, Replay).
11. `ecpmulti` sets the update image's boot address to the golden image, so a `REBOOT` from
    the update image is expected to load the golden image, and a second `REBOOT` the update
    (`doc/interface.rst`, Flash access).
12. The four-state run carries no filterbank or ring traffic and leaves the beamlet ports
    disabled. The netlist smoke test is two-state, runs its links in step without skew or
    jitter, and checks 76 blocks of traffic at one ring position, with weighted sums in the
    last six (`runs/smoke.md`). The board and ring testbenches compile every file in
    `tb/sim_models`, so a stray file there breaks their build. The MULT18X18D simulation model
    covers only the combinational mode and the output register, and stops on any other
    setting; it lets a high reset win over a low enable, an order that no instance relies on
    because each ties its reset low.
13. The board case `ctrl_fifo_full` fills the control port's request FIFO with writes of
    1,518 bytes behind a 64-word correlator read. The write that finds it full is dropped
    whole, the next, which starts while its closing word waits, is dropped too, and the read
    and the first write are answered (350 checks in run G). It covers one timing only, and it
    depends on how long correlator reads take.
14. The full-length runs (`make full-length`) drive the links at word level with locked
    clocks, at ring position 7 only, with the upstream board's frames taken from the model,
    and with noise that repeats every 104 blocks of a second (125 in 160 MHz mode). A fault
    that shows only with more distinct blocks, with drift, at another position or behind the
    deserializers' bit capture is not covered by them (`doc/verification.rst`). All five runs
    read the overflow and DC-offset counts of their bank.
15. The ring margin for tick skew between neighbors is 394 core cycles in 200 MHz mode
    and 649 in 160 MHz mode, measured by the board cases `ring_skew` and `ring_skew_160`
    on a12c185 (`runs/tb-top-skew.md`), which pass in run G (1,322 and 1,349 checks). The
    specification gave about 500 before its section "Ring margin" derived the figure, and
    the earlier estimate of about 390 took the bench's 1.3 us as the transmit lead and left
    out the receive time. The RTL's lead is 1.140 to 1.147 us and the receive time 12.3 to
    14.0 cycles. The skew budget of 276 cycles leaves 118 and 373, but it rests on figures
    that the station architectural design document does not give: a spread of at most 128
    cycles (1.28 us) between the filterbank frames of one block across the station, ring
    cables of at most 5 m and a board oscillator that changes by at most 0.1 ppm in a second.
    Filterbank frames spread by more than 246 cycles (2.46 us) in 200 MHz mode can lose
    upstream frames. The ring cases `base` and `ring_loss` use 0.5 block (256 cycles)
    between neighbors, beyond that assumption, and with board 5's link A lost in
    `ring_loss` the skew of 384 cycles came within about 10 cycles of the margin
    (`runs/tb-ring.md`). No ring case runs free run without a PPS, whose drift uses up the
    118 cycles in about 4.6 s.
16. Review rows 17, 24, 31 and 32 have their cases since release 1.0, and each passed in
    run G or the CI run of 2916c0c (`doc/design_review.rst`). Row 17 is shown on a two-link
    test design (`flow/tests/test_edge_clock_order.py`), not on the whole netlist. Row 24 is
    shown in the link training bench (`split_eye`), not at board level. Row 32 is shown in
    the register bus bench (`eth_copies`), because the cycle cannot be aimed at from the
    port, and the same bench shows both outcomes of a core write that meets a core reset.
17. The ring testbench copies the banks of the overflow and DC-offset counts from the RTL of
    all eight boards, and reads only the four bank words of second 22 through each control
    port, because a whole bank takes 13 requests and a short second leaves nine blocks. The
    control-port path of every word is covered by the board cases `path_stats` and
    `path_stats_160`. The full-length runs see no overflow code other than -2048 and no
    `DC_SLOT` write during a second.
18. The squares of the subband power come from a MULT18X18D with only its output register,
    whose unused clock, enable, reset and shift inputs are left open as synthesis leaves
    them (`rtl/common/mult_square.v`), because the router found no way to tie the shift
    inputs to a constant. The netlist smoke test and the whole-design runs use it this way;
    it has not been tried on a board.

## Earlier releases

| Release | Commit | Release run | What it met and what it left open |
|---|---|---|---|
| 1.1 | f9b006c | run D, `make release` in a clean clone, 47 steps passed in 2 hours 1 minute | adds the per-path overflow and DC-offset counts with `DC_SLOT`, the weight-set numbers of each beamlet power bank, the grid hold and three grade-7 timing fixes; grade 8 met on all four seeds (core 117.19 to 130.57 MHz), grade 7 on seeds 1, 2 and 4 with seed 3 missing the core at 97.40 MHz; 30 board cases with 37,506 checks; 20,424 LUT4, 153 DP16KD, 86 MULT18X18D; coverage 95.6%; the 2-bit partial-sum grid missed the noise requirement for one carrying path (+2.77 dB at 4 LSB rms) and for equal weights below abs(w) = 0.0128 (+2.11 dB at 0.01); CI 1,268 s on an idle machine (66ce12b) |
| 1.0 | 89f57a6 | run C, `make release` in a clean clone, 38 steps passed in 1 hour 59 minutes | grade 8 met on all four seeds, grade 7 on seeds 1, 2 and 3 with seed 4 missing the ring_rx SCLK at 142.98 MHz; 23 board cases with 27,560 checks; 18,278 LUT4, 153 DP16KD, 86 MULT18X18D; coverage 95.3% |

The seed tables, log excerpts and step results of both are in `runs/release.md`, and their
CI runs in `runs/ci.md`.

## Tests in CI

`make test` runs `flow/run_suite.py`, which runs side by side, each with its own log in
`build/suite`: the model's unit tests, the pin, timing-check and flash-image tests, the
planted faults, the lint of the whole RTL, the unit testbenches, the link training cases, nineteen cases of the
single-board testbench, the `quick` case of the eight-board ring testbench, the four-state run,
and the whole-design synthesis with the netlist smoke test, place and route and pack with
the pulse-width and hold checks. It ends on one line of passed and failed steps. Shortened seconds of 41 and 40 blocks (even and odd) in the ring testbench
and the short board cases, marked in the filterbank model's frames and set in the RTL by
the simulation parameters `SECOND_BLOCKS_EVEN` and `SECOND_BLOCKS_ODD`, are used by the
testbenches in CI, and the `quick` ring case also shortens link training through
`TAP_DWELL`. `doc/verification.rst` describes the benches.
