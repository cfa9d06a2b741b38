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
| `doc/specification.rst` | timing, formats and widths, frames, timebase, ring, correlator, statistics, packets, flash, resources |
| `doc/interface.rst` | ports, control protocol, register map, arm rules, requests that meet |
| `doc/clocks.rst` | clock and reset plan, every crossing with its bound |
| `doc/pins.rst` | pin and bank plan, generated from the Trellis database |
| `doc/timing_budgets.rst` | external interface budgets, assumed figures marked |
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

CI runs `.ci/run`, which installs what it uses and calls `make test PYTHON=/usr/bin/python3`.

## Status

Whole-design figures come from commit 3e6e20a (release run 10 in `runs/pnr-grade8.md` and
`runs/pnr-grade7.md`), testbench figures from the clean-clone CI runs of commits 4803d33 and 4e9e7fe
recorded in `runs/ci.md` and from `runs/tb-ring.md`, the four-state and netlist figures from
`runs/smoke.md` (commit 3e6e20a), and unit figures from the commits that landed each unit.
The RTL has not changed since 3e6e20a apart from the simulation parameter `TAP_DWELL` of
`bf_top`, whose default keeps the training of 1,024 words a delay step. What is met and what
is open at the commit that last changed this file:

| Item | State | Record |
|---|---|---|
| Specification, interface, clock, pin, budget, review and verification documents | written | `doc/` |
| Bit-exact model of a board and of the eight-board ring, 132 unit tests | passing | `model/tests` |
| 40 dB tone unclipped up to the requantizer in both modes, and at shift 12 through it | met | `runs/model-tone-noise.md` |
| Ring rounding noise against input quantization: -19.83 dB at abs(w) = 1 | met | `runs/model-tone-noise.md` |
| Same at abs(w) = 0.1: +0.17 dB | **not met** (known issue 1) | `runs/model-tone-noise.md` |
| Murphi models of ring join and control replay, under a minute each; 22 broken variants fail | passing (`make model`) | `doc/protocol_models.rst` |
| Full-width RTL of every unit and the top level, lint-clean | written | `rtl/` |
| Unit testbenches against the model (correlator, beamformer, ring path, filterbank deframer, timebase) and of the flash controller against a flash model, 22 cases | passing in CI | `tb/unit` |
| Single-board testbench, nine cases, 10,855 checks | passing in CI | `tb/top`, `runs/ci.md` |
| Replays of protocol counterexamples: stale buffer entry, mid-second release | passing in CI (cases `stale_entry`, `mid_second_release`) | `doc/protocol_models.rst` |
| Replays of the jump cases and of a ctrl reset with requests in flight | **not replayed** (known issue 8) | `doc/protocol_models.rst` |
| Eight-board ring testbench, `quick` case (weight swap, bank of one second, training of 128 words a step), 4,386 checks | passing on 6c7a973 outside CI, a CI step from fd5ece2 on, about 16 minutes with its build (known issue 4) | `tb/ring`, `runs/tb-ring.md` |
| Eight-board ring testbench, base case (station beamlets and the 96 x 96 matrix of four subbands against the model), 7,392 checks | passing in the CI runs of 4803d33 and 4e9e7fe, now run by `make release` | `tb/ring`, `runs/tb-ring.md` |
| Eight-board ring testbench, `ring_loss` (cable into board 3 cut for 2.4 seconds, link A of board 5 lost for a second, both retrained and rejoined), 11,684 checks | passing outside CI on 409b92c; the first run on cb88087 failed one read, a fault of the case fixed in b23efff | `runs/tb-ring.md` |
| Eight-board ring testbench, `mode160` (the base case in 160 MHz mode), 6,266 checks | passing outside CI on cb88087 | `runs/tb-ring.md` |
| Eight-board ring testbench, `links_lost` (free oscillators, every filterbank link lost and restored), 9,914 checks | passing outside CI on the RTL of 3e6e20a | `runs/tb-ring.md` |
| Eight-board ring testbench, `matrix` case | not run (known issue 5) | |
| Four-state Icarus run of the top after reset: no unknown on any output | passing in CI (40 checks) | `runs/smoke.md` |
| Smoke test of the synthesized netlist against the RTL | passing in CI (23 checks) | `runs/smoke.md` |
| Flash image from `ecpmulti` with its layout check | passing (`make flash-image`, tested in CI) | `doc/interface.rst` |
| Line coverage of the RTL by the board and ring testbenches (90% required) | 92.6% (3,572 of 3,858 lines), 95.6% with the unit testbenches, on the RTL of 122c062, with six files below 90% (known issue 8) | `runs/coverage.md` |
| Out-of-context timing of every unit at a third above its clock | met on grade 8 and grade 7 at the commits that timed each unit; the units changed since 8d5d405 were timed only in the whole design, except corr_cell and beamlet_packer on grade 7 | `runs/ooc-units.md` |
| Whole design placed, routed and packed on grade 8, no allow-fail option | every clock met on all four seeds (core 112.7, 120.6, 119.4, 107.8 MHz), all pack | `runs/pnr-grade8.md` |
| Whole design on grade 7, no allow-fail option | every clock met on the committed seed 2 and on seed 3 (core 108.5, 109.0 MHz); seed 1 misses fb_b (143.5) and seed 4 the core (97.0) | `runs/pnr-grade7.md` |
| Hold, from nextpnr's routed min-delay analysis with `flow/check_hold.py` | no violation on any seed of either grade; skew inside a clock tree not modelled (known issue 2) | `runs/pnr-grade8.md` |
| Crossing check on the routed design (every crossing listed, synchronized, within its bound) | passing on every seed that routes, both grades (56 synchronizers, 27 table rows) | `runs/pnr-grade8.md` |
| Pulse-width check | passing on every seed that routes, both grades (383 checks) | `runs/pnr-grade8.md` |
| Planted faults caught by the checks (3 rows) | passing in CI | `tests/cases/planted_bugs.tsv` |

## Known issues

1. The ring's rounding noise exceeds the input quantization noise carried through the sum
   for abs(w) below 0.102 (+0.17 dB at 0.1). A 21-bit partial sum would need 775 of the 768
   ring word slots. Weights are not restricted, and the limit is recorded in the
   specification.
2. Timing: grade 7 meets the release criterion (committed seed and one other) but misses on
   two seeds of four in run 10, on a synchronized reset routed across the device, and its
   core margin on the passing seeds is about 8%. A registered copy of each domain's reset
   for every unit is the next fix and is not applied. Hold is checked by nextpnr's own
   min-delay analysis, which gives the ECP5 global clock network no delay, so skew inside
   one clock tree is not in the check.
3. While ticks return to their phase at `MIN_SPACING` in 200 MHz mode, ring frames are only
   5 idle words apart, which marks no delay step good. A ring receiver that trains during
   such a stretch (up to 63 blocks after a seat) sees part of its eye as bad and sets its
   delay inside the true eye but nearer its edge (review row 22, medium). The eye search
   now takes the widest part. A second sweep would remove the case and is not built. No
   testbench case trains a ring input during a return.
4. CI takes longer than the twenty minutes aimed at. Clean-clone runs of `.ci/run` took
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
   the same comparison is made by copying the banks from the cells. The `quick` case gives
   every board the same filterbank timing and trains its links with 128 words a delay step
   instead of 1,024. The model keeps no tick phase, so a case must not need ring frames in
   the blocks after a seat in which a board's ticks still return to their phase.
6. Resources: the control, timebase, register bus and flash units use about 3,900 LUTs
   against 2,500, the ring transmitter 10 EBR against 2.
7. Accumulator tags alias after 16 jumps or core resets without a write to the bank
   (review row 14).
8. Release items not done or not whole: coverage is measured by line only, outside CI
   (`make coverage`), and `regbus.v`, `eth_tx.v` and `rgmii_rx.v` stay below 90%, because no
   case sends a refused or malformed request or writes the network identity registers.
   From the board and ring testbenches alone `flash_ctrl.v` is at 49.5%, because only its
   unit testbench drives the flash, and the two CRC files build their tables in constant
   functions that never run in simulation. Every board case and every ring case except
   `mode160` runs in 200 MHz mode. The jump counterexamples are not replayed,
   because the board model keeps no flywheel and cannot follow a free-running board. The
   ctrl reset with a sync and a write in flight is a listed miss (`ctrl_reset_in_flight`,
   strict xfail), because the ctrl domain has no reset after power-on that the bench can
   drive. Boot and fallback of the flash image have not been tried on a board.
9. The crossing check times the toggle of each handshake but not the data word it carries,
   nor FIFO memory reads, and its clock skew (0.5 ns a tree) is an assumed figure. The PLL
   simulation model rounds half periods to whole picoseconds, so clock drift in the board
   testbench is applied on the station side.
10. `RESET_STATUS` bit 6 during an eth_rx pulse cannot be seen through the control port,
    because a request takes longer to parse than the pulse lasts. Only the clearing is
    checked.
11. The only ctrl reset after power-up is a reconfiguration, which also restarts the session
    LFSR from its initial value. A stale sync that runs at the same ctrl cycle after
    configuration as the original one draws the old session again, so across a reboot
    the replay case `control_session_reused` is closed only by timing.
12. `ecpmulti` sets the update image's boot address to the golden image, so a `REBOOT` from
    the update image is expected to load the golden image, and a second `REBOOT` the update
    (`doc/interface.rst`, Flash access).
13. The four-state run carries no filterbank or ring traffic and leaves the beamlet ports
    disabled, and the netlist smoke test is two-state and exercises the control path only
    (`runs/smoke.md`). The board and ring testbenches compile every file in
    `tb/sim_models`, so a stray file there breaks their build.
14. The ring margin for tick skew between neighbors is about 390 core cycles, not the
    specification's 500. Of the 1,024 cycles from the sender's tick to the tick that uses
    its frame, the transmit lead takes 130 and the frame 501. In `ring_loss`, with board 5
    0.5 block later than board 6 and 128 cycles late on its B frame while link A was lost,
    board 6's tick came 0.095 us after the last word of board 5's frame. Every frame still
    counted, but a larger skew or a seat delay on top of it loses the upstream frames until
    a later second (`runs/tb-ring.md`). The specification's figure has not been corrected.

## Tests in CI

`make test` runs `flow/run_suite.py`, which runs side by side, each with its own log in
`build/suite`: the model's unit tests, the pin, timing-check and flash-image tests, the
planted faults, the lint of the whole RTL, the unit testbenches, nine cases of the
single-board testbench, the `quick` case of the eight-board ring testbench, the four-state run,
and the whole-design synthesis with the netlist smoke test, place and route and pack with
the pulse-width and hold checks. It ends on one line of passed and failed steps. Shortened seconds of 41 and 40 blocks (even and odd) in the ring testbench
and the short board cases, marked in the filterbank model's frames and set in the RTL by
the simulation parameters `SECOND_BLOCKS_EVEN` and `SECOND_BLOCKS_ODD`, are used by the
testbenches in CI, and the `quick` ring case also shortens link training through
`TAP_DWELL`. `doc/verification.rst` describes the benches.
