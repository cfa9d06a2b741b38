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
| `make ooc` | out-of-context timing on grade 7 of the units that releases 1.2 to 1.4 changed, side by side |
| `make flash-image` | the 16 MiB configuration flash image of one grade from the update and golden bitstreams, with its layout and image-kind check |
| `python3 tb/top/run_xprop.py`, `python3 tb/top/run_netlist.py` | four-state run after reset, smoke test of the synthesized netlist |
| `make release` | every full-size result from committed files, with the release criterion (2 hours 9 minutes for release run I on 15 cores, 1 hour 24 minutes for run H) |
| `python3 flow/resources.py build/top` | resources per row of the specification's table from the synthesized netlist, with its budget |
| `make coverage` | line coverage of the unit, board and ring testbenches together, and of the board and ring testbenches alone |
| `make link-test` | the link training cases of the unit testbench |
| `make full-length` | five full-length seconds of one board side by side (35 to 42 minutes each in release run I), judged against the stated rates and the stated path statistics |

CI runs `.ci/run`, which installs what it uses and calls `make test PYTHON=/usr/bin/python3`.

## Status

Release 1.4 is commit 756b779. It mends release 1.3 (fef8290) with no new feature: ring
frames of a ring smaller than eight now carry zeros in every group above N - 2, every flop
whose start reaches state or an output has a start value, a sync or an ARP request for the
board ends a held eth reset so that the control port can always be reached again,
`PACKET_DROPS` counts every packet that an eth reset keeps from leaving whole, the release
builds a golden image with `IMAGE_KIND` 2 and a flash image of each grade, and a seed that
misses can no longer be counted by an earlier run's marker. `make release` in a clean clone of
it (release run I, `runs/release.md`) made the figures below, unless a row names another
record. Commits after 756b779 change only documents, comments, run records and the golden
step's log capture (bd99f95).

| Item | State | Record |
|---|---|---|
| Specification, interface, clock, pin, budget, floorplan, review and verification documents | written, current with the RTL of 756b779 | `doc/` |
| Bit-exact model of a board and of the eight-board ring, 386 unit tests, those of the scale codes, the hold and the restart written from the specification apart from the model | passing in CI | `model/tests`, `runs/ci.md` |
| Ring rounding noise against input quantization, fine scale with a code per polarization, both clock modes: -19.83 to -15.72 dB for the four weight sets of release 1.1, -4.51 dB for one carrying path at 1 LSB rms and -3.01 dB at 4 LSB rms, -19.82 dB at abs(w) = 0.01, -19.76 dB at 0.001, -19.83 dB for X at 1 with Y at 0.1, -3.13 dB for one path with Y 1.45 times smaller | every row below the input quantization noise, in the model of cc7a21f | `runs/model-tone-noise.md` |
| 40 dB tone through every stage and the requantizer at its shift, both clock modes | unclipped in the model of cc7a21f | `runs/model-tone-noise.md` |
| Murphi models of ring join (315,178 states) and control replay (2,856,728 states); 22 broken variants fail | passing in run I (`make model`) | `doc/protocol_models.rst` |
| Full-width RTL of every unit and the top level, lint-clean | passing in CI | `rtl/` |
| Unit testbenches against the model or a reference written from the specification, among them the flash controller against a flash model, 41 cases | passing in CI and in the coverage step of run I | `tb/unit`, `runs/ci.md` |
| Link training testbench (`link_phy` at bit level against an eye of known centre), 14 cases | passing in CI | `runs/link-training.md` |
| Single-board testbench, 46 cases in both clock modes, among them `short_ring` (424 checks), `power_up_random` (twelve power-ups from a random start, 5,124), `eth_hold_ctrl_reset` (113), `eth_hold_old_sync` (155), `eth_hold_arp` (114), `eth_drops` (930) and `eth_resets` (2,150) | every case passing in run I, 84,816 checks passed and 0 failed; 21 cases in CI | `runs/release.md`, `runs/tb-board.md`, `runs/ci.md` |
| Remote update through the control port at the top level: identification, erase, program with a partial last page and read-back, golden image refused, busy flash refused, reboot 1 ms after the write for 1 ms, a ctrl reset in a program and in an erase, the update completed by a second attempt | passing in run I (`flash_update` 6,210, `flash_interrupted` 5,495); boot and fallback on a board not run | `runs/tb-board.md` |
| Eight-board ring testbench, `fine` 16,257 checks, `base` 9,105, `grid` 10,615, `mode160` 7,814, `ring_loss` 15,512, `quick` 5,226, `links_lost` 13,142 | passing in run I; `quick` also in CI, `links_lost` outside CI | `runs/release.md` |
| Eight-board ring testbench, `matrix` case | not run (known issue 6) | |
| Four-state Icarus run of the top after reset, 40 checks | passing in CI and in run I | `runs/smoke.md` |
| Smoke test of the synthesized netlist with traffic at position 7, 29 checks | passing in CI and in run I | `runs/smoke.md` |
| Flash image of each grade, the update image (kind 1) at 000000 and the golden image (`IMAGE_KIND` 2, routed on seed 2) at 400000, with the layout and image-kind check | passing on both grades in run I (`make flash-image`) | `runs/release.md`, `doc/interface.rst` |
| Full-length seconds of one board in Verilator (`even`, `odd`, `slow`, `limit`, `fine`), every count at its stated rate, the hop latency 16 ticks and 1,107 ns, and every ring frame, packet and bank equal to the model | met in run I, 533,404, 533,402, 428,068, 533,411 and 534,468 checks, outside CI (known issue 14) | `runs/full-length.md` |
| Whole design on grade 8, no allow-fail option | every clock met on all four seeds (core 119.02, 121.65, 129.38, 135.30 MHz; eth 167.00 to 180.67 MHz), every seed packs and passes the hold, pulse-width (383), crossing (59 synchronizers with 127 bits, 12 data crossings) and interface-budget (7) checks; the golden image on seed 2 the same | `runs/release.md` |
| Whole design on grade 7, no allow-fail option | every clock met on all four seeds (core 121.04, 106.21, 111.17, 113.68 MHz; eth 144.78 to 159.06 MHz), every seed packs and passes the same checks; the golden image on seed 2 the same | `runs/release.md` |
| Release criterion (committed seed 2 and at least one other of four on each grade, and the golden image on seed 2), and this release's target of all four seeds | both met on both grades in run I | `runs/release.md` |
| Out-of-context timing on grade 7 of every unit that releases 1.2 to 1.4 changed, at a third above its clock | met on the RTL of 756b779; packer eth 196.08 MHz (202.39 in release 1.3) | `runs/ooc-units.md` |
| Resources per unit against the specification's budget (52,800 LUTs, 152 EBR, 90 multipliers) | 20,623 LUT4 with 3,750 carry cells, 33,655 flip-flops, 150 DP16KD, 88 MULT18X18D in run I; rows over budget in known issue 5 | `runs/resources.md`, `doc/specification.rst` |
| Line coverage of the RTL by the board and ring testbenches (90% required) | 97.6% (4,331 of 4,439 lines), 98.0% with the unit and link testbenches, in run I; `crc32.v` and `crc32_next.v` below 90% (known issue 7) | `runs/coverage.md` |
| Interface budgets from the routed design (`flow/io_budget.py`) | every margin positive on every seed, assumed figures marked | `doc/timing_budgets.rst` |
| Planted faults caught by the checks (4 rows, one of them in the LPF) | passing in CI | `tests/cases/planted_bugs.tsv` |
| CI time, aimed at twenty minutes | 930 s for the suite of the clean-clone run of 3418b5a, 846 s for that of b42c265 and 1,155 s for that of 2da0922, the last two on an idle machine, every one of 34 steps passing in all three | `runs/ci.md` |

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
2. Timing: every clock meets on all eight seeds of run I and on both golden images. The
   thinnest margins are 6.2% on the core (grade 7, seed 2, 106.21 MHz, a beamformer lane's
   weight register into its multiplier, 5.46 ns of routing), 6.2% on a link SCLK (grade 7,
   seed 3, ring_rx 159.34 MHz, the pair FIFO's full flag) and 15.8% on eth (grade 7, seed 2,
   144.78 MHz). Neither unit changed in release 1.4. A trial of c86bd37 placed grade-7 seed 2
   with 4.1% on the core and 3.5% on eth_rx, so these margins move by a few percent between
   netlists that differ in a few LUTs (`runs/release.md`). Hold is checked by nextpnr's own
   min-delay analysis, which gives the ECP5 global clock network no delay, so skew inside one
   clock tree is not in the check.
3. While ticks return to their phase at `MIN_SPACING` in 200 MHz mode, ring frames are only
   2 to 7 idle words apart, which marks no delay step good. The sweep makes two passes and ORs
   them, which covers one return or a seat's return followed by a late frame's (review row
   22, `runs/link-training.md`). Two returns that start one pass (88 blocks) apart can still
   hide a step from both passes, and the tap is then set in the widest part of the split
   eye, inside the true eye but nearer its edge (link case `split_eye`). The placement error
   of the sweep on even steps is one step. The board case `train_in_return` retrains the ring
   input during a seat return and a late-frame return, and passes on the release RTL (1,717
   checks, run I). On the one-pass receiver it also passed, and a traced run placed the taps
   after the seat return 4 to 8 taps from the nearest bad tap, against 31 to 33
   (`runs/tb-board.md`).
4. CI time: the suite of the clean-clone run of 3418b5a (release 1.4) took 930 s, with the
   build check's place and route at 727 s and the same routed core figure as run I's seed 2
   (121.65 MHz), that of b42c265 took 846 s and that of 2da0922 1,155 s, both on an idle
   machine, the build check's place and route taking 658 s and 930 s. Runs of the same flow on an idle machine took 867 s to 1,113 s in release
   1.3, the spread coming from the build check's place and route for a reason not found. A
   run beside other work takes longer: the run of f9b006c beside release run D took 1,721 s.
   CI packs the design with `--timing-allow-fail`, which it prints, so its bitstream does
   not prove timing.
5. Resources: the design takes 150 DP16KD against the specification's budget of 152 and 88
   MULT18X18D against 90 (run I, `runs/resources.md`). Per row, the link receivers take 18
   EBR against 16 and the ring adder and transmitter 9 against 2, and three rows are over
   their LUT budget: the ring adder and transmitter (3,450 LUTs, LUT4 plus two per carry
   cell, against 1,500), control, timebase, register bus, flash and codes (6,122 against
   2,500) and the overflow and DC-offset counts (3,031 against 2,500). The specification
   gives the cause of each ("Resources"); the total of 28,123 LUTs is inside 52,800. The
   flash page buffer and the request data memory could move to distributed RAM to free two
   more tiles, which was not done.
6. The ring testbench runs the station with locked oscillators of one phase, equal cable
   delays and no pair skew or jitter, because Verilator's scheduler time grows with the
   number of distinct event times (`doc/verification.rst`). Skew, jitter and drift are
   covered by the board testbench. The ring base case loads weights in 48 of 192 slots to
   shorten the load through the control port. The `matrix` case (the whole bank through
   every control port, about 37 ms of simulated time) has not been run; the same comparison
   is made by copying the banks from the cells. The `quick` case gives every board the same
   filterbank timing and trains its links with 128 words a delay step instead of 1,024.
7. Release items not done or not whole: coverage is measured by line only, outside CI
   (`make coverage`). The two CRC files are below 90% because their XOR sets are built in a
   constant function that Verilator evaluates at elaboration, so those lines cannot be
   reached in simulation (`runs/coverage.md`). One ring case (`mode160`) and eight board
   cases (those named `_160`) run in 160 MHz mode. Boot and fallback of the flash image have
   not been tried on a board. The flash model's erase and program times (150 ms and 0.7 ms
   before the factor of 1,000) are assumed, because the specification names no part, and the
   bench's host reads `FLASH_STATUS` once after each command's known time instead of polling.
   The ring testbench still ties `flash_miso` high.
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
    and the first write are answered (424 checks in run I). It covers one timing only, and it
    depends on how long correlator reads take.
14. The full-length runs (`make full-length`) drive the links at word level with locked
    clocks, at ring position 7 only, with the upstream board's frames taken from the model,
    and with noise that repeats every 104 blocks of a second (125 in 160 MHz mode). A fault
    that shows only with more distinct blocks, with drift, at another position or behind the
    deserializers' bit capture is not covered by them (`doc/verification.rst`). All five runs
    read the overflow and DC-offset counts of their bank.
15. The ring margin for tick skew between neighbors is 394 core cycles in 200 MHz mode
    and 649 in 160 MHz mode, measured by the board cases `ring_skew` and `ring_skew_160`
    on a12c185 (`runs/tb-top-skew.md`), which pass in run I (1,623 and 1,663 checks). The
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
    run I or a CI run (`doc/design_review.rst`). Row 17 is shown on a two-link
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

19. Power-up: every flop whose start reaches state or an output now has a start value, shown
    by `power_up_random` (twelve random starts) and by a four-state run of the synthesized
    netlist from unknown flops to 120 us without traffic. That run still showed unknown
    writes at the first edge of the other clock domains into memories that are rewritten
    before use (link training, deframer queues, correlator and statistics memories, packet
    buffers), which start at 0 on the device; that each is rewritten before it is read was
    not checked. The three Ethernet transmitters can send a byte or two in the first
    microsecond from a random start, before the power-on reset reaches them, and the case
    does not fail them. The four-state netlist run is not a project check.
20. The flash and eth reset cases rest on measured offsets (the host's wait before a cut, the
    reset's start after its request, the packet times from the tick), so a change of latency
    in the control port or the packer makes them fail or refuse their schedule. They do not
    reach a ctrl reset while SCK is high, an eth reset in the four reader states between a
    publish and the frame start, an eth reset from a loss of PLL1 lock, or 160 MHz mode.
    The 64-cycle limit on the wait of a sync or ARP reply for a released eth domain is not
    reached by any case, and a ring of one is not simulated, because the model takes ring
    sizes of 2 to 8. The six cases that release 1.4 adds and `eth_resets` are not in the
    coverage case list. A
    flash access can reach the controller no sooner than 82 ctrl cycles after a ctrl reset,
    because every request is answered `BAD_SESSION` until a sync; the cases make the first
    one then.

## Earlier releases

| Release | Commit | Release run | What it met and what it left open |
|---|---|---|---|
| 1.3 | fef8290 | run H, `make release` in a clean clone, 58 of 59 steps passed in 5,063 s | adds the registered packet and response readers, shared block RAM words (150 DP16KD) and the flash model at the top level; every clock met on all eight seeds (grade-7 eth 132.66 MHz at worst, 6.1%); 40 board cases with 63,160 checks and one listed miss (`eth_resets`, `PACKET_DROPS` 24 where 26 were expected); coverage 97.8%; CI 1,113 s and 867 s on an idle machine |
| 1.2 | 2916c0c | run G, `make release` in a clean clone, 56 steps passed in 5,112 s | adds the fine scale of the partial sums with a code per slot and polarization, the 17-tick hold after a new number and the accumulator restart; grade 8 met on all four seeds (eth 129.52 MHz at worst, 3.6%), grade 7 on seeds 1, 2 and 4 with seed 3 missing eth at 123.26 MHz; 37 board cases with 52,394 checks; 20,637 LUT4, 154 DP16KD, 88 MULT18X18D; coverage 95.8% with `flash_ctrl.v` at 57.5% at the top; CI 898 s on an idle machine |
| 1.1 | f9b006c | run D, `make release` in a clean clone, 47 steps passed in 2 hours 1 minute | adds the per-path overflow and DC-offset counts with `DC_SLOT`, the weight-set numbers of each beamlet power bank, the grid hold and three grade-7 timing fixes; grade 8 met on all four seeds (core 117.19 to 130.57 MHz), grade 7 on seeds 1, 2 and 4 with seed 3 missing the core at 97.40 MHz; 30 board cases with 37,506 checks; 20,424 LUT4, 153 DP16KD, 86 MULT18X18D; coverage 95.6%; the 2-bit partial-sum grid missed the noise requirement for one carrying path (+2.77 dB at 4 LSB rms) and for equal weights below abs(w) = 0.0128 (+2.11 dB at 0.01); CI 1,268 s on an idle machine (66ce12b) |
| 1.0 | 89f57a6 | run C, `make release` in a clean clone, 38 steps passed in 1 hour 59 minutes | grade 8 met on all four seeds, grade 7 on seeds 1, 2 and 3 with seed 4 missing the ring_rx SCLK at 142.98 MHz; 23 board cases with 27,560 checks; 18,278 LUT4, 153 DP16KD, 86 MULT18X18D; coverage 95.3% |

The seed tables, log excerpts and step results of each are in `runs/release.md`, and their
CI runs in `runs/ci.md`.

## Tests in CI

`make test` runs `flow/run_suite.py`, which runs side by side, each with its own log in
`build/suite`: the model's unit tests, the pin, timing-check and flash-image tests, the
planted faults, the lint of the whole RTL, the unit testbenches, the link training cases, twenty-one cases of the
single-board testbench, the `quick` case of the eight-board ring testbench, the four-state run,
and the whole-design synthesis with the netlist smoke test, place and route and pack with
the pulse-width and hold checks. It ends on one line of passed and failed steps. Shortened seconds of 41 and 40 blocks (even and odd) in the ring testbench
and the short board cases, marked in the filterbank model's frames and set in the RTL by
the simulation parameters `SECOND_BLOCKS_EVEN` and `SECOND_BLOCKS_ODD`, are used by the
testbenches in CI, and the `quick` ring case also shortens link training through
`TAP_DWELL`. `doc/verification.rst` describes the benches.
