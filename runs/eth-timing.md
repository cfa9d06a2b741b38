# Eth clock on every seed

Release run G of 2916c0c missed the eth clock on grade-7 seed 3 at 123.26 MHz, and grade-8
seed 1 met it by 3.6%. We placed and routed all eight seeds of the release 1.2 RTL again
(4e3d684, same RTL as 2916c0c, `flow/pnr.sh` with `--timing-allow-fail` so that the routed
netlist of the missing seed is kept), and every seed gave the figures of run G. The routed
netlists were read with `flow/eth_placement.py`, which lists where each beamlet port's
cells, block RAMs and RGMII pins sit and the longest nets that end on its eth flip-flops or
block RAM.

## Cause

Each beamlet port's packet buffer is two DP16KD. Block RAM row 22, the row nearest the
RGMII pins at the top edge, is full: on grade-7 seed 3 it holds 43 correlator tiles, three of
the control port and the four packet-buffer tiles. The placer puts the buffer tiles wherever
a row has room, so they land far from the port's eth logic on some seeds:

| Seed | Port 0 buffer tiles | Port 1 buffer tiles | Eth flip-flops of both ports (5% to 95%) | Pins |
|---|---|---|---|---|
| grade 8, 1 | (62, 22), (64, 46) | (19, 70), (120, 22) | x 74 to 98, y 2 to 24 | x 74 to 85, y 0 |
| grade 8, 4 | (55, 46), (60, 46) | (118, 22), (120, 22) | x 68 to 99, y 2 to 36 | |
| grade 7, 3 | (118, 22), (120, 22) | (37, 22), (44, 22) | x 53 to 103, y 2 to 18 | |
| grade 7, 4 | (75, 22), (100, 22) | (64, 22), (120, 22) | x 75 to 94, y 2 to 17 | |

The reader's control was a chain of logic from the state and the queue count to the
buffer: the fetch decision drove the enable and, through the constant low bits of the slot
base that yosys turns into a synchronous reset, the LSR of the 11-bit fetch address beside
the block RAM, and the read address was a select decoded from the state in front of the
block RAM's address pins. With a tile 50 to 100 tiles away, the long route came after
several LUTs. The worst eth path of each seed of the release 1.2 RTL:

| Seed | eth MHz | Path | Logic, routing ns |
|---|---|---|---|
| grade 8, 1 | 129.52 | `packer.ports[1].read_count` to buffer `ADB12` | 0.93, 6.79 |
| grade 8, 2 | 177.68 | `control_framer_eth_copy` to `control_port.tx_read_address` LSR | 1.76, 3.87 |
| grade 8, 3 | 183.25 | `packer_eth_copy` to `packer.ports[1].queue_2` CE | 1.29, 4.16 |
| grade 8, 4 | 150.47 | `packer.ports[0].framer.state` to `queue_filled` | 1.29, 5.35 |
| grade 7, 1 | 150.29 | `packer.ports[1].fetch_more` to `fetch_address` LSR | 1.86, 4.80 |
| grade 7, 2 | 145.56 | `control_framer_eth_copy` to `control_port.tx_read_address` LSR | 2.06, 4.81 |
| grade 7, 3 | **123.26** | `packer.ports[1].read_state` to `fetch_address` LSR | 1.86, 6.26 |
| grade 7, 4 | 158.13 | `packer.ports[1].read_state` to `fetch_more` LSR | 1.86, 4.47 |

The control port's path has the same shape: the framer's ready came from the framer beside
the pins into the enable and reset of the response memory's read address.

## Fixes

Every signal to or from a packet buffer is now a flip-flop with no logic after its long
route, and the packets are unchanged:

- The fetch of the next cycle and the load of the fetch address are decided from the next
  state and registered (`fetch`, `loading`).
- The buffer address is a register, computed from the same next state. Between fetches it
  holds word 1 of the slot that the stream leaves behind, so neither the last byte nor the
  reset is in its logic, and the reader waits one cycle after each eth reset.
- Each word lands in `read_word` before the queue, and the reader takes one more state
  (`READ_LAND`) before it reads the block count. The queue stays three words deep: with
  four cycles from fetch to queue, three words in flight still keep one word every two
  cycles.
- The control port counts the framer's fixed lead to the first payload byte (50 cycles, 8
  for a raw frame) instead of taking its ready.

Simulation checks in `beamlet_packer.v` and `ctrl_port.v` stop the run when a registered
fetch, load or address differs from its definition or the counted lead from the framer's
ready. Every board case run since then has passed with the same check counts as run G.

Two core paths were moved by the new placements. The grid hold's compare of the frame's
weight-set number against the idle number sat behind the arm state's choice of that number,
ten LUTs from `weight_arm_state` to `codes.write_mantissa`. Both compares now run beside the
arm state, which chooses last.

## Attempts

All four seeds of each grade, in a worktree of 4e3d684 with the RTL named:

| Attempt | Change | Grade 8 eth, worst | Grade 7 eth, worst | Grade 7 core, worst |
|---|---|---|---|---|
| release 1.2 RTL | | 129.52 | 123.26 (seed 3 misses) | 111.32 |
| 1 | fetch and load registered, word landing, header address register | 136.33 | 119.36 (all four miss) | 103.15 |
| 2 | header address without the last byte and the reset | 155.71 | 130.72 | 101.16 |
| 3 (RTL of cb47111) | address registered, control port lead counted, hold compares split, block RAM changes | 167.73 | 132.66 | 110.00 |

Attempt 1 moved the failure instead of removing it. The header address took the next
packet count, so the last-byte compare and the eth reset reached its LSR, and all four
grade-7 seeds missed on that path at 119.36 to 122.85 MHz. Attempt 2 met every clock on
all eight seeds, with the control port's path the worst eth path on five of them and the
core down to 101.16 MHz on the grade-hold path.

Attempt 3 met every clock on all eight seeds, and `check_hold`, `check_pulse_width` (383
checks), `check_crossings` (59 synchronizers with 119 bits, 12 data crossings) and
`io_budget` (7 budgets) passed on every seed:

| Clock | Grade 8 thinnest, 1.2 | Grade 8 thinnest, attempt 3 | Grade 7 thinnest, 1.2 | Grade 7 thinnest, attempt 3 |
|---|---|---|---|---|
| core (100 MHz) | 21.6% | 22.6% | 11.3% | 10.0% |
| eth (125 MHz) | 3.6% | 34.2% | -1.4% | 6.1% |
| eth_rx (125 MHz) | 49.3% | 51.1% | 28.7% | 34.9% |
| fb_a SCLK (150 MHz) | 39.2% | 45.6% | 21.7% | 14.7% |
| fb_b SCLK | 47.1% | 33.8% | 15.3% | 19.5% |
| ring_rx SCLK | 29.3% | 20.4% | 12.1% | 15.3% |
| tx SCLK | 50.7% | 45.5% | 33.7% | 33.1% |
| ctrl (25 MHz) | 168.4% | 180.1% | 146.1% | 139.8% |

The grade-7 eth figure is now limited inside the reader's own logic (the eth reset copy and
the fetch count into the registered fetch, 7.29 to 7.54 ns), not by the distance to the
buffer. The release figures come from the release run, whose BUILD_ID differs and so
places differently.
