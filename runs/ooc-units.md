# Out-of-context timing of the units

Each unit was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`flow/ooc.sh` (nextpnr-ecp5 `--out-of-context --placer static`, default seed, LFE5U-85F,
CABGA554). Targets are a third above the real clock: 133 MHz core, 200 MHz SCLK fabric,
167 MHz eth, 33 MHz ctrl. Figures are the routed maximum frequency from the nextpnr log.

| Unit | Clock | Target | Speed 8 | Speed 7 | Limiting path on speed 7 |
|---|---|---|---|---|---|
| corr_cell | core | 133 | 178.3 | 160.8 | operand register, MULT18X18D, product register |
| correlator (12 cells, store, fan-out) | core | 133 | 161.1 | 144.9 | same, 6.90 ns |
| beamformer (6 lanes, trees) | core | 133 | 150.6 | 136.4 | operand register, MULT18X18D, product register, 7.33 ns |
| beamformer weight port | ctrl | 33 | 128.8 | 115.4 | |
| partial_delay, ports registered | core | 133 | 210.0 | 177.7 | read slot adders to EBR address, 5.63 ns |
| ring_deframer | core | 133 | 190.6 | 165.7 | EBR output to register |
| ring_composer | core | 133 | 179.8 | 142.7 | group counter to group header register |
| ring_tx | core | 133 | 186.2 | 159.2 | EBR output to register |
| ring_tx | SCLK | 200 | 285.3 | 249.9 | FIFO valid to word-select enable |
| ring path (deframer, composer, transmitter) | core | 133 | 144.5 | 137.7 | reader pair counter to stall enable |
| ring path | SCLK | 200 | 329.9 | 286.3 | FIFO read side |
| subband_power | core | 133 | 178.1 | 150.7 | MULT18X18D into the square register, 6.64 ns |
| beamlet_power | core | 133 | 180.3 | 160.1 | MULT18X18D, 6.25 ns |
| beamlet_packer | core | 133 | 191.5 | 163.3 | block number to frame open, 6.12 ns |
| beamlet_packer | eth | 167 | 211.2 | 180.9 | queue flag to packet count enable, 5.53 ns |
| ctrl_port | eth | 167 | 222.8 | 193.9 | byte counter to read address reset, 5.16 ns |
| ctrl_port | eth_rx | 167 | 214.2 | 207.6 | |
| ctrl_port | ctrl | 33 | 89.7 | 76.7 | |

The ring_tx and ring-path SCLK figures come from a copy of ring_tx with the ODDRX2F
outputs replaced by fabric flops, because nextpnr cannot place an ODDRX2F out of context
("Q output must be connected only to a top level output"). Edge-clock timing and the
ODDRX2F pulse width are not covered by these runs.

## Block RAM output registers

yosys maps every inferred memory to DP16KD with `REGMODE NOREG`, whose clock-to-output is
5.05 ns on speed 7, and it has no way to ask for the registered mode. The eth packet buffer
of beamlet_packer and the response memory of ctrl_port both fed a fabric register straight
from the EBR, and missed the 5.99 ns eth budget on speed 7 by their route alone:

```
clk-to-q  5.05  5.05 Source ports[1].buffer.0.1.DOB1
routing   1.10  6.15 Net ports[1].read_word[10] (60,46) -> (62,42)
clk-to-q  5.05  5.05 Source response_memory.0.0.DOB4
routing   1.11  6.16 Net tx_read_data[22] (58,46) -> (60,43)
```

We now instantiate DP16KD through `rtl/common/ebr_ram.v`, a simple dual-port RAM with
`REGMODE_B OUTREG` (both REGMODEs in the 36-bit mode), 0.86 ns clock-to-output on speed 7.
Both eth memories already had a fabric register behind the EBR, which the output register
replaces, so their read latency is unchanged. partial_delay and fb_buffer cleared the EBR
output of the memories not addressed through RSTB and took the OR. Their select now
follows the word through both EBR stages and an AND-OR after the output registers drives
`rd_i`, `rd_q` and `rd_data`, with the same latency as before. The EBR count of every
unit is unchanged.

With the EBR path gone, beamlet_packer still missed on speed 7 at 163.16 MHz, through the
framer's ready into the reader queue (6.13 ns, 1.71 ns logic, 4.42 ns routing). Registered
flags for the stream state and a non-empty queue, and a queue update that takes the pop
last, brought it to 180.86 MHz. The queue update was proved equal to the old one with a
yosys SAT miter.

The figures below compare the files at 38e30c1 (before) with the working tree after
38e30c1 (after). partial_delay and fb_buffer were run inside a wrapper with a register on every
port, as the ring composer and the aligner have them, because their outputs are no longer
registered inside the unit. ctrl_port was run alone.

| Unit | Clock | Target | Before, speed 8 | Before, speed 7 | After, speed 8 | After, speed 7 |
|---|---|---|---|---|---|---|
| beamlet_packer | eth | 167 | 196.5 | **162.7, misses** | 211.2 | 180.9 |
| beamlet_packer | core | 133 | 178.6 | 161.0 | 191.5 | 163.3 |
| ctrl_port | eth | 167 | 189.1 | **162.3, misses** | 222.8 | 193.9 |
| ctrl_port | eth_rx | 167 | 241.9 | 210.4 | 214.2 | 207.6 |
| ctrl_port | ctrl | 33 | 93.2 | 77.5 | 89.7 | 76.7 |
| partial_delay, ports registered | core | 133 | 174.3 | **124.7, misses** | 210.0 | 177.7 |
| fb_buffer, ports registered | core | 133 | 172.5 | 149.8 | 329.3 | 288.9 |

| Unit | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after | DP16KD |
|---|---|---|---|---|---|
| beamlet_packer | 1,577 | 1,592 | 1,793 | 1,765 | 4 |
| ctrl_port | 1,097 | 1,087 | 1,162 | 1,130 | 3 |
| partial_delay, ports registered | 59 | 131 | 196 | 168 | 16 |
| fb_buffer, ports registered | 91 | 160 | 707 | 639 | 6 |

Notes on these runs:

- The static placer timed out after 20 minutes on the old fb_buffer at both grades and on
  the old partial_delay at speed 7, so those three figures come from the heap placer.
  Every figure after the change is from the static placer. The old partial_delay at
  speed 7 missed through its select into RSTB, 8.02 ns with one 3.25 ns net.
- `flow/ooc.sh` did not finish its utilization step on the old partial_delay, whose
  synthesis log is 10 MB from the unrolled initial loop. Its two runs used the same yosys
  and nextpnr commands by hand.
- The AND-OR after partial_delay and fb_buffer now sits in the path into the ring composer
  and the aligner. Only the wrappers time it here, and no whole-design run has been made.
- The 36-bit mode with `OUTREG` (response memory and fb_buffer) follows the yosys mapping
  and nextpnr's handling of that mode. The DP16KD simulation model is our own, and no
  hardware has been run.
- Behaviour at the ports was checked with the unit testbenches (14 passed) and the
  top-level cases base, end and readout (1,131, 1,266 and 3,511 checks, none failed).
  The old and new partial_delay, fb_buffer and beamlet_packer were also run side by side
  on random traffic with resets, and agreed on every cycle. ctrl_port had no such run.

## Link receivers

`flow/ooc.sh` cannot place link_phy out of context ("DELAYF must be connected directly to
top level input or output"), so the link figures come from placed test tops with an LPF on
the pin-plan balls of bank 6. The fb_buffer figure is from the registered-port run above.

| Unit | Clock | Target | Speed 8 | Speed 7 | Limiting path on speed 7 |
|---|---|---|---|---|---|
| link_phy, 10 pairs | SCLK | 200 | 234.3 | 212.8 | pair write to FIFO full, 4.70 ns |
| link_phy, 10 pairs | core | 133 | 333.2 | 254.8 | read Gray pointer to empty |
| link_phy, 8 pairs | SCLK / core | 200 / 133 | 242.0 / 303.8 | 209.1 / 266.3 | tap to timer done |
| fb_deframer | core | 133 | 199.2 | 170.4 | frame pair to CRC, 5.87 ns |
| fb_buffer, ports registered | core | 133 | 329.3 | 288.9 | EBR output register 0.86 ns, two LUTs, 3.46 ns |

## Grade-7 fixes of 9ee4052

The correlator cell's four tag compares and the packet buffer read on every cycle
(`runs/pnr-grade7.md`) were timed out of context on speed 7 only, with the routed figures:

| Unit | Clock | Target | Speed 7 before (8d5d405) | Speed 7 after (9ee4052) |
|---|---|---|---|---|
| corr_cell | core | 133 | 160.8 | 157.7 |
| beamlet_packer | eth | 167 | 180.9 | 177.7 |
| beamlet_packer | core | 133 | 163.3 | 161.1 |

The copies are 48 flip-flops a cell, and the whole netlist has all 576. The compares of
7a56775 in beamlet_packer and link_phy were timed only in the whole design (run 10).

## Ctrl reset and session draw

The ctrl reset and the session draw added the ctrl reset synchronizer on the receive side,
the parse hold and the draw from the station time to ctrl_port, and 7469fa9 widened the
draw to the whole second. ctrl_port was timed out of context on speed 7 only, on the file
of a2eaaa5 (before), of a93adcb and of 7469fa9, in one session with the same tools:

```
flow/ooc.sh ctrl_port 7 OUT "clk=33,rx_clk=167,eth_clk=167" rtl/ctrl/ctrl_port.v \
    rtl/common/async_fifo.v rtl/common/crc32_next.v rtl/common/ebr_ram.v \
    rtl/common/handshake.v rtl/common/sync_bits.v
```

| Unit | Clock | Target | Speed 7, a2eaaa5 | Speed 7, a93adcb | Speed 7, 7469fa9 |
|---|---|---|---|---|---|
| ctrl_port | eth | 167 | 192.3 | 208.7 | 210.5 |
| ctrl_port | eth_rx | 167 | 182.9 | 200.9 | 177.8 |
| ctrl_port | ctrl | 33 | 75.1 | 69.7 | 77.6 |

| Unit | Commit | LUT4 | TRELLIS_FF | CCU2C | DP16KD |
|---|---|---|---|---|---|
| ctrl_port | a2eaaa5 | 1,099 | 1,132 | 168 | 3 |
| ctrl_port | a93adcb | 1,179 | 1,175 | 206 | 3 |
| ctrl_port | 7469fa9 | 1,276 | 1,194 | 224 | 3 |

The eth and eth_rx logic changed by one synchronizer and two terms, so their moves (and
the 182.9 against the 207.6 recorded above for the same file) are placement spread. Every
clock keeps its target, eth_rx with the smallest margin at 6%. regbus and flash_ctrl
changed by a flag, a gated clear and a removed reset term and were not timed alone. Speed 8
was not run.

## Link receiver with two sweep passes

The training fix of be23116 (two passes over the even steps, a 64-word memory of the
first pass per pair, and retries of the final watch) was timed with
`flow/link_timing/run.sh SPEED PAIRS OUTDIR`. It places link_phy in a small test top on the
balls of filterbank A (10 pairs) or ring RX (8 pairs) from `constraints/board.lpf`, with the
link clock at 400 MHz so that SCLK is timed at 200 MHz, and the core clock at 133 MHz. The
pair data leave through registered XOR stages to one pin. Default seed, static placer.
"Before" is the RTL of a2eaaa5 in the same test top, "after" the RTL of be23116. This test
top is not the one behind the link figures above, so the two tables are not comparable.

| Unit | Clock | Target | Before, speed 8 | Before, speed 7 | After, speed 8 | After, speed 7 |
|---|---|---|---|---|---|---|
| link_phy, 10 pairs | SCLK | 200 | 213.0 | 205.3 | 225.3 | 201.9 |
| link_phy, 10 pairs | core | 133 | 311.6 | 263.2 | 299.9 | 243.8 |
| link_phy, 8 pairs | SCLK | 200 | 224.0 | 203.1 | 245.4 | 207.0 |
| link_phy, 8 pairs | core | 133 | 303.3 | 249.4 | 355.1 | 296.9 |

| Test top | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after | TRELLIS_DPR16X4 before | after |
|---|---|---|---|---|---|---|
| 10 pairs | 759 | 803 | 1,021 | 1,039 | 30 | 42 |
| 8 pairs | 648 | 695 | 875 | 891 | 26 | 34 |

The first-pass memory maps to distributed RAM (12 and 8 TRELLIS_DPR16X4). On speed 7 the
limiting SCLK path before and after is the eye search, from `span_less_one` through the
width compare into `new_track` (4.95 ns after, 2.00 ns logic). The ten-pair receiver has
0.9% margin there on this seed.

A first version decided a retry from `&align_retries` and `&seen` inside the next-state
logic of `state`. It missed on speed 7 with ten pairs:

```
ERROR: Max frequency for clock '$glbnet$sclk': 194.10 MHz (FAIL at 200.00 MHz)
Info: 1.71 ns logic, 3.44 ns routing      (align_retries to state, six LUTs)
```

The decision is now the register `retry_allowed`, formed beside `aligned` from the same
inputs, and the path is gone. No other seed was run, and the edge-clock pulse width is not
covered by these runs.

Commit b112f20 registers the width compare and the middle of a closing run a cycle
before the track word is formed (a pair's track is read again only at the next step), and
gives each side of `async_fifo` a local reset flop. The same test top (`flow/link_timing/run.sh`,
default seed) then gives:

| Unit | Clock | Target | Speed 8 | Speed 7 | Limiting path on speed 7 |
|---|---|---|---|---|---|
| link_phy, 10 pairs | SCLK | 200 | 241.8 | 227.1 | |
| link_phy, 10 pairs | core | 133 | 305.6 | 284.3 | |
| link_phy, 8 pairs | SCLK | 200 | 233.5 | 207.8 | `recheck` to the write enable of the first-pass memory, 4.81 ns (1.62 logic) |
| link_phy, 8 pairs | core | 133 | 314.9 | 287.1 | |

The link unit bench (`make link-test`) passed 11 of 11 cases on this RTL.

## Timebase

The timebase had been timed only in the whole design. It was placed and routed alone on
speed 7 after the jump fix of 517f3a7, which clears the two link good flags at a jump tick,
and on the RTL of 003e9ac before it, with
`flow/ooc.sh timebase 7 OUTDIR clk=133 rtl/core/timebase.v rtl/core/input_state.v`
(default seed, static placer). Speed 8 was not run.

| RTL | Clock | Target | Speed 7 | LUT4 | TRELLIS_FF | CCU2C | Limiting path on speed 7 |
|---|---|---|---|---|---|---|---|
| 003e9ac | core | 133 | **131.7, misses** | 1,216 | 1,008 | 276 | `expected_block` through the report compare into `count_1`, 7.59 ns |
| 517f3a7 | core | 133 | **131.5, misses** | 1,215 | 1,008 | 276 | `candidate_now` through `kind` and `good_b` into `first_cycle`, 7.61 ns |

```
ERROR: Max frequency for clock 'clk': 131.70 MHz (FAIL at 133.01 MHz)   003e9ac
ERROR: Max frequency for clock 'clk': 131.48 MHz (FAIL at 133.01 MHz)   517f3a7
Info: 1.92 ns logic, 5.69 ns routing
```

The fix adds no logic to either path. The jump term shares its inputs with `kind`, and the
two results differ by placement. Both paths are about three quarters routing. The unit
misses its out-of-context target by about 1% on both RTLs, and this stays a listed miss. Its
two limiting paths are the 50-bit report compare and the phase-1 choice of `F`, and neither
was changed here.

## Partial-sum grid

The grid exponents changed beamformer, ring_composer, beamlet_packer (with requant) and
regbus. Each was run alone with `flow/ooc.sh` on the RTL of b6801b7 (the beamformer on
that of 49f1d17, which moved its read-back copy into LUT RAM), and the first three
also on the RTL of 390e3b6, the main commit merged into this branch, with the same tools, to
give a before figure on speed 7. Figures are routed maximum frequencies in MHz.

```
C="rtl/common/ebr_ram.v rtl/common/sync_bits.v rtl/common/handshake.v rtl/common/crc32.v rtl/common/crc32_next.v rtl/common/async_fifo.v"
flow/ooc.sh beamformer 7 build/ooc/beamformer_s7 clk=133,ctrl_clk=33 rtl/bf/beamformer.v rtl/bf/bf_lane.v rtl/bf/bf_tree.v $C
flow/ooc.sh ring_composer 7 build/ooc/ring_composer_s7 clk=133 rtl/ring/ring_composer.v $C
flow/ooc.sh beamlet_packer 7 build/ooc/beamlet_packer_s7 clk=133,eth_clk=167 rtl/eth/beamlet_packer.v rtl/eth/requant.v rtl/eth/eth_tx.v $C
flow/ooc.sh regbus 7 build/ooc/regbus_s7 clk=33,eth_clk=167 rtl/ctrl/regbus.v rtl/ctrl/weight_check.v $C
```

The speed-8 runs are the same with 8. The before runs took the files from
`git archive e005335 rtl` (main), whose files for these units equal those of 390e3b6.

| Unit | Clock | Target | Speed 7 before | Speed 7 after | Speed 8 after | Limiting path on speed 7 after |
|---|---|---|---|---|---|---|
| beamformer | core | 133 | 136.4 | 143.1 | 162.3 | weight operand register, MULT18X18D |
| beamformer | ctrl | 33 | 113.7 | 119.0 | 135.1 | |
| ring_composer | core | 133 | 147.9 | 133.6 | 162.3 | issue index to own-store write address, 7.49 ns (5.76 ns routing) |
| beamlet_packer | core | 133 | 175.9 | 166.9 | 212.1 | header count to packet flags, 5.99 ns |
| beamlet_packer | eth | 167 | 168.9 | 179.2 | 215.9 | framer state to payload take |
| regbus | ctrl | 33 | not run | 95.0 | 105.4 | |
| regbus | eth | 167 | not run | 291.2 | 310.7 | |

| Unit | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|
| beamformer (and 32 TRELLIS_DPR16X4 after) | 253 | 394 | 3,040 | 3,052 | 12 | 13 |
| ring_composer | 2,180 | 2,193 | 2,165 | 2,188 | 4 | 6 |
| beamlet_packer | 1,590 | 1,782 | 1,766 | 2,004 | 4 | 4 |

Two misses came first, both in beamlet_packer on speed 7:

- The requantizer shift became REQUANT_SHIFT + e per sum, and the offset 2^(s-1) was
  still formed from it in front of the rounding add. The core clock reached 113.4 MHz,
  through `delay_shift` into three carry chains. The packer now forms the shift and both
  offsets for each exponent from the static REQUANT_SHIFT a cycle ahead, and the
  requantizer only selects between them, which gave 156.3 MHz.
- The eth clock then missed at 159.3 MHz (the before run gave 168.9 MHz on the same
  path), through the zero test of the fetch count into the fetch enable, 6.28 ns with
  4.22 ns of routing. A registered flag for a nonzero count, checked against the count in
  simulation, brought it to 179.2 MHz.

The composer passes with 0.4% to spare. Its limiting path is the own-store write address,
which the change did not touch, and it lost 14 MHz to the placement of the two latch
tiles. The release figures in `runs/pnr-grade7.md` and `runs/pnr-grade8.md` predate the
grid. The speed-8 before figures and regbus before the change were not run.

A whole-design build of 49f1d17 was made as CI makes it (`make synth`, `make build-check`
and `make timing-check`, grade 8, seed 2, with `--timing-allow-fail`). It does not prove
timing, but every clock met, among them the core at 119.5 MHz, and the checks passed:

```
Max frequency for clock               '$glbnet$core_clk': 119.53 MHz (PASS at 100.00 MHz)
check_hold: PASS, build/top/pnr_s8_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 389 checks
check_crossings: PASS, 56 synchronizers with 116 bits, 27 table rows
```

Synthesis gave 153 DP16KD, 17,969 LUT4, 261 TRELLIS_DPR16X4 and 29,791 TRELLIS_FF. Grade 7
and the other seeds were not run.

The same build on grade 7, seed 2 (`make build-check TOP_SPEED=7`, `make timing-check
TOP_SPEED=7`) missed one clock, ring_rx SCLK, by 0.8%:

```
Warning: Max frequency for clock           '$glbnet$ring_rx_sclk': 148.85 MHz (FAIL at 150.01 MHz)
Max frequency for clock               '$glbnet$core_clk': 109.70 MHz (PASS at 100.00 MHz)
check_hold: PASS, build/top/pnr_s7_seed2.log, no hold violation, 8 clocks in the routed report
check_pulse_width: PASS, 389 checks
check_crossings: PASS, 56 synchronizers with 116 bits, 27 table rows
```

The failing path lies inside the ring receiver's training logic, from `words_since_idle`
through the tap-done compare, which the grid does not touch. It is a placement effect of the
larger core-domain netlist, and it is listed in the README. No fix or other seed was tried.
missed its out-of-context target by about 1% on both RTLs, through the 50-bit report
compare and the phase-1 choice of `F`. The second was restructured below.

### Phase-1 choice written from the flags

At 517f3a7 the limiting path on grade 7 ran from the candidate flag through three LUTs
that decode `kind`, two more for `good_b`, then `a_first` and the select of `first_cycle`:

```
Info:   clk-to-q  0.46  0.46 Source g_link[0].candidate_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.35 Source good_b_LUT4_Z.F
Info:    routing  1.59  5.94 Net good_b (76,48) -> (65,45)
Info:      setup  0.00  7.61 Source first_cycle_TRELLIS_FF_Q_18.DI
```

`good_a`, `good_b` and `from_candidate` are now formed straight from `seated`, the counted
and candidate flags and `same_flag`, and `kind` only feeds the registers that store it. The
order test of `a_first` compares `cycle_a` with `cycle_b` beside the subtraction instead of
testing its result for zero. No register was added or moved. The new file was proved equal
to the file of 517f3a7 with a yosys equivalence check (`prep`, `memory_map`, `flatten`,
`equiv_make`, `equiv_simple -undef`, `equiv_induct -undef`, `equiv_status -assert`). The
same script reports an unproven `good_b` when `same_flag` is dropped from the new file, and
fails as it should.

Both grades were run with
`flow/ooc.sh timebase SPEED OUTDIR clk=133 rtl/core/timebase.v rtl/core/input_state.v`
(default seed, static placer) on the file of 517f3a7 (before) and of a676116 (after), in
one session with the same tools.

| RTL | Speed 8 | Speed 7 | LUT4 | TRELLIS_FF | CCU2C |
|---|---|---|---|---|---|
| 517f3a7 | 156.5 | **131.5, misses** | 1,215 | 1,008 | 276 |
| a676116 | 153.0 | 138.2 | 1,213 | 1,008 | 276 |

| RTL | Speed | Limiting path | Delay |
|---|---|---|---|
| 517f3a7 | 8 | `edge_cycle` through the `offset_distance` subtraction into `offset_load` | 6.39 ns (2.43 logic) |
| 517f3a7 | 7 | `candidate_now` through `kind` and `good_b` into `first_cycle` | 7.61 ns (1.92 logic) |
| a676116 | 8 | `prediction` through the `due_distance` compare into `predicted` | 6.53 ns (2.53 logic) |
| a676116 | 7 | `pps_replayed_1` through `pps_accepted` and the seated tick decision into `phase` | 7.23 ns (2.06 logic) |

```
ERROR: Max frequency for clock 'clk': 131.48 MHz (FAIL at 133.01 MHz)   517f3a7, speed 7
Info: Max frequency for clock 'clk': 138.24 MHz (PASS at 133.01 MHz)    a676116, speed 7
Info: Max frequency for clock 'clk': 153.02 MHz (PASS at 133.01 MHz)    a676116, speed 8
```

The unit now meets its target on both grades, with 3.9% margin on grade 7. The report
compare into `count_1` was left as it was. nextpnr names only the worst path, so its delay
after the change is known only to be below the 7.23 ns above. Speed 8 dropped by 3.4 MHz
on a path that the change does not touch, which is placement spread. Other seeds were not
run.

On a676116 the timebase unit bench passed (4 of 4, `python3 -m pytest -q
tb/unit/test_timebase.py`), `make lint` gave no warning, and the board cases below passed
after `run_board.py --build-only base`:

| Case | Checks passed | Failed |
|---|---|---|
| base | 1,132 | 0 |
| jump_back | 661 | 0 |
| mid_second_release | 556 | 0 |

The rest of the CI suite, the ring cases and any whole-design run were not run on a676116.

## Ring composer own-store write (commit 89f57a6)

The own-store write address missed the core on grade-7 seed 3 of release run A
(`runs/release.md`). Commit 89f57a6 registers the write address, data and enable once more
before the block RAM. The composer was run alone with the commands of the grid section above
on the RTL of 89f57a6:

| Unit | Clock | Target | Speed 7 before | Speed 7 after | Speed 8 after | Limiting path on speed 7 after |
|---|---|---|---|---|---|---|
| ring_composer | core | 133 | 133.6 | 142.7 | 164.4 | own-store read, 5.05 ns block RAM clock to output and 1.96 ns routing |

The unit grew to 2,342 flip-flops (2,188 before) and took 2,118 LUT4 and 6 DP16KD. The
speed-8 figure before the change was 162.3 MHz.

## Link receiver idle loss flag (commit c57b52e)

Release run C missed the ring_rx SCLK on grade-7 seed 4 at 142.98 MHz against 150, from
`words_since_idle` through its all-ones compare into the training timer (1.92 ns logic,
5.08 ns routing). The ten counter bits and the compare sat in front of the timer's load
select. Commit 160e292 registers a flag `idle_lost` one cycle ahead instead. It is set when
the count is one below its end and the word being counted is not idle, and it is cleared by
an idle word, the link reset and the entry to LOCKED. The loss decision reads only that
flop, and the link still drops when the count is at its end, after 1,023 words. A
simulation check in `link_phy.v` stops the run if the flag and the all-ones compare ever
differ in LOCKED. Commit c57b52e only sizes the compare value for lint. No other compare
of a wide counter feeds the timer. The other timer inputs are `timer_done`, `tap_end`,
`aligned` and `retry_allowed` (all flops), `second_move` and the two bits of `move_phase`.

In the synthesized test tops, `words_since_idle` no longer has a path to `timer`. Before,
its deepest path to `timer` was four cells. The count now meets the compare in three cells
on the way into `idle_lost`, which reaches `timer` through four cells, as `state` does.

Both RTLs were run with `flow/link_timing/run.sh SPEED PAIRS OUTDIR` (default seed, static
placer), "before" on an export of 1cd961d and "after" on c57b52e, in one session with the
same tools. The before figures equal those recorded for b112f20 above.

| Unit | Clock | Target | Before, speed 8 | Before, speed 7 | After, speed 8 | After, speed 7 |
|---|---|---|---|---|---|---|
| link_phy, 10 pairs | SCLK | 200 | 241.8 | 227.1 | 253.9 | 211.0 |
| link_phy, 10 pairs | core | 133 | 305.6 | 284.3 | 306.8 | 262.1 |
| link_phy, 8 pairs | SCLK | 200 | 233.5 | 207.8 | 248.3 | 206.3 |
| link_phy, 8 pairs | core | 133 | 314.9 | 287.1 | 333.0 | 245.9 |

| Test top | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after |
|---|---|---|---|---|
| 10 pairs | 803 | 801 | 1,108 | 1,109 |
| 8 pairs | 695 | 697 | 959 | 960 |

The worst SCLK paths after the change, default seed:

| Pairs | Speed | Limiting path | Delay |
|---|---|---|---|
| 10 | 7 | `pair_write` through the write pointer into the FIFO `full` flag | 4.74 ns (1.29 logic) |
| 8 | 7 | `span_less_one` through the width compare into `judged_closes` | 4.85 ns (2.00 logic) |
| 10 | 8 | `pass` through `place_failed` into `state` | 3.94 ns (1.12 logic) |
| 8 | 8 | `span_less_one` through the width compare into `judged_closes` | 4.03 ns (1.62 logic) |

The default seed did not show the loss path on either RTL, so the speed-7 placements were
repeated with seeds 1 to 3 on the same netlists and constraints (`nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --lpf OUTDIR/link_phy_top.lpf --json OUTDIR/link_phy_top.json
--placer static --seed N`). Seed 1 of the ten-pair receiver before the change is limited by
the reported path:

```
Info: Max frequency for clock '$glbnet$sclk': 209.64 MHz (PASS at 200.00 MHz)   before, 10 pairs, seed 1
        phy.words_since_idle_TRELLIS_FF_Q_5.Q -> phy.timer_TRELLIS_FF_Q_7.DI, 1.29 ns logic, 3.48 ns routing
```

| Pairs | RTL | Default | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 10 | 1cd961d | 227.1 | 209.6 | 210.4 | 217.7 |
| 10 | c57b52e | 211.0 | 203.9 | 224.2 | 216.7 |
| 8 | 1cd961d | 207.8 | 215.5 | 205.3 | 201.4 |
| 8 | c57b52e | 206.3 | 209.4 | 220.0 | 216.7 |

After the change no seed is limited by `words_since_idle`. The limiting paths are the FIFO
full flag, the timer's own decrement, the eye search and the first-pass memory write enable,
none of which the change touches. Every run meets 200 MHz, but the thinnest margin is 1.9%
(ten pairs, seed 1, on the FIFO full flag), and the spread between seeds is about 20 MHz,
larger than the move of any single figure in the table above.

Not run: a whole-design build on c57b52e, so the grade-7 figure of the ring_rx SCLK in the
whole design is not known yet, and grade-8 seeds other than the default. Edge-clock timing
and the ODDRX2F pulse width are not covered by these runs.

## Overflow and DC-offset counts (commit 51f0d5d)

`path_stats` was placed and routed alone on both grades with

```
flow/ooc.sh path_stats SPEED build/ooc/path_stats_final_sSPEED clk=133 rtl/stats/path_stats.v
```

on the file of 51f0d5d (default seed, static placer). The target is the usual 133 MHz, a
third above the core clock. The two paths we watched were the restart, which reaches each
path word from a flop of its own with 86 loads, and the readout multiplexer.

| Unit | Clock | Target | Speed 8 | Speed 7 | Limiting path on speed 7 |
|---|---|---|---|---|---|
| path_stats | core | 133 | 185.7 | 156.6 | `zero` flop of path 6 through the operand LUT and the 30-bit DC-sum carry chain into `word_0`, 6.39 ns (4.11 ns routing) |

```
Info: Max frequency for clock 'clk': 185.74 MHz (PASS at 133.01 MHz)    speed 8
Info: Max frequency for clock 'clk': 156.59 MHz (PASS at 133.01 MHz)    speed 7
```

On speed 8 the limiting path is the readout, from the bank select of path 6 through the
operand LUT and the polarization OR into the capture register (5.38 ns). The unit takes
1,890 LUT4, 552 CCU2C and 2,713 TRELLIS_FF, with no DP16KD and no MULT18X18D. We counted
the loads in the synthesized netlist (`path_stats.json`): the 48 control flops of the path
words (two write enables, the zero and the bank select of each path) stay apart, each with
exactly 86 loads. Only the default seed was run on each grade.

The whole design was synthesized with `flow/synth.sh` (the command behind `make synth`) on
the RTL of 1cd961d, which equals that of release 1.0, and of f27c23b, which wires the unit in:

| RTL | LUT4 | TRELLIS_FF | CCU2C | DP16KD | MULT18X18D | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|
| 1cd961d | 18,278 | 30,488 | 3,141 | 153 | 86 | 293 |
| f27c23b | 20,351 | 33,127 | 3,693 | 153 | 86 | 293 |

The LUT4 count is above the 1,200 of the resource estimate in the specification, because
each path's two banks share one adder behind a LUT that selects the bank and forces the
restart. Counted in LUT sites (a CCU2C takes two), the unit uses about 3,000. No seed of
the whole design was placed and routed, so the grade-7 core clock with the unit in place is
not known yet.

## Read slot and header word (commits 253c57b and 55b2e5f)

With the overflow and DC-offset counts in place, a whole-design build of 87ddfb4 on grade 7
(`flow/pnr.sh 7 N build/top --timing-allow-fail`) met the 100 MHz core with only 2 to 3%
to spare. Both limiting paths lay outside the new unit:

```
clock '$glbnet$core_clk': 9.71 ns (2.00 logic, 7.71 routing)     seed 1, 102.98 MHz
  from block_timebase.tick_TRELLIS_FF_Q.Q     (2.09 ns route to the read-slot carry-in)
  to   partials.g_memory[1].words.g_tile[0].block.ADB13
clock '$glbnet$core_clk': 9.77 ns (1.92 logic, 7.86 routing)     seed 2, 102.31 MHz
  from packer.header_count_TRELLIS_FF_Q_3.Q   (seven LUTs, two routes of 2.2 and 2.1 ns)
  to   packer.ports[0].buffer_data_TRELLIS_FF_Q_12.M
```

The tick comes from the timebase on the far side of the device, and `partial_delay` put it
on the carry input of both read-slot adders, with the 16 block RAM addresses behind them.
Commit 253c57b forms the read slot with and without the tick side by side, from
`write_slot` and a new register `slot_minus_17` for the first and from `slot_minus_1` and
`slot_minus_18` for the second. The tick now only selects between them, one or two LUTs
before the address. The price is one LUT level more from `rd_delay` to the address.

In `beamlet_packer` the header count decoded the ten header words in front of both port
buffers. Commit 55b2e5f registers the word of the next header cycle a cycle ahead
(`header_ahead`, with `header_ahead_first` for the port bit of word 0), chosen by a one-hot
copy of the count (`header_phase`). In the synthesized unit the header path is now four
cells into `header_ahead` and one cell into `buffer_data`, against five before. The
register is exact only while the packet fields hold still during the ten header cycles.
They change only at a frame header and at the end of a frame's sums, and frames are at
least `MIN_SPACING` cycles apart. A simulation check stops the run if `header_ahead`, its
first flag or the phase ever differ from the word, flag and count that the old logic would
have used.

Both units were run alone on speed 7 (default seed, static placer), before on the files of
578e17f and after on those of 253c57b and 55b2e5f, in one session with the same tools.
`flow/ooc_tops/partial_delay_ports.v` is the wrapper with a register on every port that the
earlier partial_delay figures used, now committed. `$C` is the list of common files from the
grid section above.

```
flow/ooc.sh partial_delay_ports 7 OUTDIR clk=133 rtl/bf/partial_delay.v rtl/common/ebr_ram.v \
    flow/ooc_tops/partial_delay_ports.v
flow/ooc.sh beamlet_packer 7 OUTDIR clk=133,eth_clk=167 rtl/eth/beamlet_packer.v rtl/eth/requant.v \
    rtl/eth/eth_tx.v $C
```

| Unit | Clock | Target | Speed 7 before | Speed 7 after | Limiting path on speed 7 after |
|---|---|---|---|---|---|
| partial_delay, ports registered | core | 133 | 180.8 | 166.5 | `rd_delay` through the read-slot carry chain, the wrap select and the tick select into ADB13, 6.01 ns (4.07 ns routing) |
| beamlet_packer | core | 133 | 166.9 | 180.5 | `beamlet_index` through the block-end test and `frame_live` into the reset of `packet_partial`, 5.54 ns (3.89 ns routing) |
| beamlet_packer | eth | 167 | 179.2 | 193.5 | framer state, not changed here |

| Unit | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after | CCU2C before | CCU2C after |
|---|---|---|---|---|---|---|
| partial_delay, ports registered | 131 | 141 | 169 | 175 | 15 | 24 |
| beamlet_packer | 1,782 | 1,770 | 2,004 | 2,030 | 248 | 248 |

Before the change, the limiting paths out of context were the two paths of the whole design,
the tick through the carry chain into ADB12 (5.53 ns) and the header count through five LUTs
into `buffer_data` (5.99 ns). Note that the partial_delay figure after the change is lower. The
wrapper registers the tick next to the unit, so the cross-device route that limited the whole
design does not appear here, and the extra LUT on the `rd_delay` side does. The unit keeps
25% above its target.

The whole design was synthesized (`make synth`) and routed with
`flow/pnr.sh SPEED SEED build/top --timing-allow-fail` on 55b2e5f, and on 578e17f from
`git archive` with the synthesis command of `flow/synth.sh` and `BUILD_ID` set by hand. These
runs do not prove timing, and the before figures on 578e17f differ from those of 87ddfb4
above, whose RTL differs only in `link_phy`:

| Speed | Seed | core, 87ddfb4 | core, 578e17f | core, 55b2e5f | Limiting core path on 55b2e5f |
|---|---|---|---|---|---|
| 7 | 1 | 102.98 | 101.94 | 112.07 | ring receiver CRC into the `crc_errors` enable, 8.92 ns |
| 7 | 2 | 102.31 | 113.82 | 115.10 | correlator cell accumulator RAM output (5.05 ns clock-to-output) into `word2`, 8.69 ns |
| 8 | 2 | 122.4 | 120.99 | 132.26 | control handshake data into `core_registers.answer`, 7.56 ns |

On 55b2e5f every clock met on the three runs, and the hold check passed on all three logs.
Neither the tick nor the header count limits any of them. On 578e17f neither limits either:
seed 1 stops at a lane sample into the subband power square (9.81 ns) and seed 2 at the
control handshake into `answer` (8.79 ns). The core of one seed moves by about 10 MHz with
placement alone, so two seeds per grade do not measure the gain of this change.

### Checks

- The new `partial_delay` was proved equal to the file of 578e17f at its ports and at every
  block RAM port. yosys built a miter of the two modules with `expose -evert` on the
  `ebr_ram` instances (their inputs become compared outputs and their read data shared
  inputs), and sby (`abc pdr`) proved it unbounded from the first reset. The same proof
  fails with the tick select swapped, with the reset value of `slot_minus_17` one lower, and
  with `slot_minus_17` loaded with `next_slot - 18`. The miter was made with

  ```
  read_verilog -DSYNTHESIS ebr_ram_blackbox.v partial_delay_gold.v partial_delay_gate.v
  hierarchy -check; proc; opt_clean
  flatten partial_delay_gold partial_delay_gate
  expose -evert partial_delay_gold/t:ebr_ram partial_delay_gate/t:ebr_ram
  miter -equiv -flatten -make_outputs -ignore_gold_x partial_delay_gold partial_delay_gate miter
  ```

  and the property asserts that the miter's trigger stays low once a reset has been seen.
  These scripts are not in the repository.
- The beamformer and ring path unit benches passed (5 of 5,
  `python3 -m pytest -q tb/unit/test_beamformer.py tb/unit/test_ring_path.py`) on 253c57b.
- On 55b2e5f the board cases passed (`python3 tb/top/run_board.py base end`): base 1,132
  checks, end 1,267 checks with 79 packets on each port, none failed. The header check was
  seen to stop case end when a copy of the packer inverted `packet_partial` in the cycle before
  word 8 was written.
- On 55b2e5f `make lint` gave no warning, and the netlist smoke test
  (`python3 tb/top/run_netlist.py --json build/top/bf_top.json`) passed 29 of 29.

Not run: speed 8 out of context, other seeds out of context, seeds 3 and 4 of the whole
design, the pulse-width, crossing and budget checks on these routes (the pulse-width check
passed on grade 7 seed 2 of 55b2e5f only), the ring cases, and every board case other than
base and end, and the rest of `make test`. The header register rests on frame spacing, which
the simulation check watches but no proof covers.

## Release 1.2

`make ooc` (`flow/ooc_units.sh 7`) ran in a clean clone of 7cc947f, whose RTL is that of
19b949f, every unit that release 1.2 changed at once on grade 7, default seed, against a
third above its clock. Every unit met. The "before" column ran the same units on copies
of the release 1.1 files (commit 8b434dd) with the same tools on the same day; `packer`
is beamlet_packer with its requantizer, `statistics` is subband_power and path_stats on
one issue stream (`flow/ooc_tops/stats_ports.v`), and `codes` is arm_control with
grid_codes (`flow/ooc_tops/codes_ports.v`), which has no release 1.1 counterpart.

| Unit | Clock | Target | Before | After | Limiting path after |
|---|---|---|---|---|---|
| packer with requantizer | core | 133 | 181.52 | 157.46 | sum register into the MULT18X18D (`high_q_2`) |
| packer with requantizer | eth | 167 | 179.95 | 209.51 | |
| packer with grid_codes (`packer_codes.v`) | core | 133 | | 162.36 | mantissa register into the MULT18X18D |
| packer with grid_codes | eth | 167 | | 172.03 | |
| ring_composer | core | 133 | 145.52 | 151.75 | frame counter carry chain, 2.04 ns logic, 4.55 ns routing |
| register bus (`regs_ports.v`) | core | 133 | 131.32, missed | 153.05 | epoch status bit into the status select |
| register bus | ctrl | 33 | 90.52 | 89.88 | |
| register bus | eth | 167 | 278.55 | 285.47 | |
| codes | core | 133 | | 159.95 | swap compare through the hold-set term, 2.82 ns logic |
| statistics | core | 133 | 148.92 | 159.54 | block RAM clock-to-output (5.05 ns) into `s2_word` |
| subband_power | core | 133 | 155.38 | 155.35 | the same |
| path_stats | core | 133 | 156.59 | 163.67 | slot index copy through four LUTs, 4.46 ns routing |
| corr_cell | core | 133 | 157.65 | 158.48 | operand register, MULT18X18D |
| fanout | core | 133 | 195.50 | 185.53 | valid-count path |
| beamlet_power | core | 133 | 159.41 | 155.47 | MULT18X18D |
| timebase | core | 133 | 138.24 | 143.80 | link count, 2.48 ns logic, 4.47 ns routing |

The register bus missed the core target before this release, on the request flops through
the select of every status word into the answer (7.77 ns, 5.86 ns of it routing). The
status words are now selected in two registered steps, eight targets in `C_DECODE` and
the group in `C_EXECUTE`, and the readout words have a select of their own in `C_WAIT`.
A register answer takes one core cycle more.

The subband power took its squares from the multiplier's combinational output, and its
input flops had 996 loads, 564 of them in the correlator and path_stats, because yosys
merged their copies of the issue stream into it; `(* keep *)` alone does not stop other
copies from being merged into the kept flop. The squares now come from the MULT18X18D's
output register (`rtl/common/mult_square.v`), and the input flops load only on issue
cycles, so no other unit's copy matches them. They now drive 432 loads, all multipliers.
The path statistics compare the DC slot with a registered copy of the issue index.

The requantizer's product has a stage of its own, and the packer still meets the core with
22 MHz to spare, where the fine-scale study had found 113.4 MHz for a rounding offset formed
in front of the add. Synthesis of the packer gives 1,748 LUT4, 2,293 flip-flops and 290
CCU2C (1,767, 2,030 and 248 before), and 2 MULT18X18D.

Not run: speed 8, other seeds, and these units inside the whole design, which the release
runs place and route.

## Release 1.3

`flow/ooc_units.sh 7` on the RTL of cb47111 (the eth and core path fixes and the block RAM
changes, `runs/eth-timing.md`), in a worktree of 4e3d684, passed with every unit at a third
above its clock. The packer before is the RTL of 4e3d684, which release 1.2 shipped:

| Unit | Clock | Target | Speed 7, 4e3d684 | Speed 7, cb47111 |
|---|---|---|---|---|
| beamlet_packer | eth | 167 | 209.51 | 202.39 |
| beamlet_packer | core | 133 | 157.46 | 158.45 |
| packer_codes | eth / core | 167 / 133 | | 195.47 / 163.56 |
| ctrl_port | eth / eth_rx / ctrl | 167 / 167 / 33 | | 217.44 / 189.75 / 64.92 |
| codes_ports (arm_control, grid_codes) | core | 133 | 159.95 | 162.34 |
| register_bus | eth / ctrl / core | 167 / 33 / 133 | | 285.47 / 89.88 / 153.05 |
| ring_composer, subband_power, path_stats, statistics, corr_cell, fanout, beamlet_power, timebase | core | 133 | | 151.75, 155.35, 163.67, 159.54, 158.48, 185.53, 155.47, 143.80 |

The packer alone met its eth target before and after, by far more than the whole device
left it, so the fix was judged on the eight whole-design seeds. With the shared code memory
alone, before the hold compares were split, codes_ports gave 144.78 MHz, limited in
arm_control. ring_tx out of context needs its
ODDRX2F outputs replaced by fabric flops; with that copy it gave 151.15 MHz core and 251.70
MHz SCLK on 4e3d684 and 162.34 and 247.46 with its new sum memory. That copy is not in
`flow/ooc_units.sh`.

## Release 1.4

`flow/ooc_units.sh 7` in the clean clone of release run I (756b779), niced beside the
release, passed with every unit at a third above its clock. Release 1.4 changed
ring_composer (zero groups), beamlet_packer and eth_tx (the loss count and the frame's last
byte), ctrl_port and regbus (the eth hold release), core_regs (the drop sum) and the start
values of some control strobes:

| Unit | Clock | Target | Speed 7, cb47111 (release 1.3) | Speed 7, 756b779 |
|---|---|---|---|---|
| beamlet_packer | eth / core | 167 / 133 | 202.39 / 158.45 | 196.08 / 157.11 |
| packer_codes | eth / core | 167 / 133 | 195.47 / 163.56 | 191.64 / 157.75 |
| ring_composer | core | 133 | 151.75 | 155.35 |
| ctrl_port | eth / eth_rx / ctrl | 167 / 167 / 33 | 217.44 / 189.75 / 64.92 | 231.91 / 213.58 / 63.15 |
| register_bus | eth / ctrl / core | 167 / 33 / 133 | 285.47 / 89.88 / 153.05 | 305.25 / 94.66 / 158.65 |
| codes_ports, subband_power, path_stats, statistics, corr_cell, fanout, beamlet_power, timebase | core | 133 | 162.34, 155.35, 163.67, 159.54, 158.48, 185.53, 155.47, 143.80 | the same |

The packer's worst eth path is still the fetch address increment, not the loss count.
