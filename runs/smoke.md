# Four-state run and netlist smoke test

Both were first run on the design of commit 3e6e20a (BUILD_ID `3e6e20a8`) with Yosys 0.69+post, Icarus Verilog
13.0 and Verilator 5.046, outside CI. The netlist run with traffic of commit 629d1ed ran on the netlist of
a2eaaa5, whose RTL is that of 3e6e20a. Each script ends with one line `N passed, N failed` and exits non-zero on a
failure, a missing tool, a crash or a time-out.

| Run | Command | Result | Time (s) |
|---|---|---|---|
| Four-state run | `python3 tb/top/run_xprop.py` | 40 passed, 0 failed | 101 |
| Four-state run, planted fault | `python3 tb/top/run_xprop.py --plant` | 39 passed, 1 failed | 103 |
| Netlist smoke test | `python3 tb/top/run_netlist.py` | 23 passed, 0 failed | 603 |
| Netlist smoke test, planted fault | `python3 tb/top/run_netlist.py --plant --json <netlist>` | 20 passed, 4 failed | 313 |
| Netlist smoke test with traffic, commit 629d1ed | `python3 tb/top/run_netlist.py --json build/top/bf_top.json` | 29 passed, 0 failed | 800 |
| Same, planted fault | `python3 tb/top/run_netlist.py --plant --json build/top/bf_top.json` | 23 passed, 7 failed | 710 |

## Four-state run

`tb_xprop.v` runs `bf_top` from its RTL in Icarus for 120 us from power-up. The 25 MHz oscillator
starts at 0.5 ns. Both filterbank links and the ring input have their clocks running from power-up and
carry the idle word on every pair. The control PHY's receive clock also runs from power-up, and the
configuration flash is the project's SPI flash model with a pull-up on MISO. Flip-flops and block RAM
start as the RTL and the primitive models write them. Nothing is forced.

The host model reads `IMAGE_ID` and `BOARD_ID` after a sync at 50 us, then writes and reads back
`SCRATCH`. It then sets `DOMAIN_RESET` to `38` (ring_tx, core and eth) without waiting for the lost
response, clears it 5 us later and reads `RESET_STATUS` and `SCRATCH` again. A PPS pulse starts at 90 us.

Every output of `bf_top`, and the configuration clock that leaves through USRMCLK, is checked bit by bit
at every change and every 1 ns from 42 us to 120 us. The window opens after the power-on reset of 1,024
ctrl cycles (40.96 us), and the script checks that ctrl, core, ring_tx, eth, the core power-on copy and
both PLL locks were released before it opens.

| Reset | First release (us) | Last release (us) |
|---|---|---|
| ctrl | 40.941 | 40.941 |
| fb_a, fb_b | 41.068 | 41.068 |
| ring_rx | 41.034 | 41.034 |
| ring_tx | 40.989 | 68.588 |
| core | 41.001 | 68.600 |
| eth | 40.996 | 68.597 |
| eth_rx | 41.033 | 41.033 |
| PLL0 and PLL1 lock | 0.941 | 0.941 |

No output was unknown in the window. The last column shows when each output was last unknown before it.

| Output | Bits | First unknown | Last unknown before 42 us (us) | Changes in the window |
|---|---|---|---|---|
| `ring_tx_clk` | 1 | none | never | 43,355 |
| `ring_tx_data` | 8 | none | 0.000 | 173,416 |
| `eth2_txc`, `eth0_txc`, `eth1_txc` | 1 each | none | never | 19,500 each |
| `eth2_tx_ctl`, `eth2_txd` | 1, 4 | none | 0.148 | 16, 1,246 |
| `eth0_tx_ctl`, `eth0_txd`, `eth1_tx_ctl`, `eth1_txd` | 1, 4, 1, 4 | none | 0.148 | 0 |
| `phy_mdc`, `phy_reset_n` | 1, 1 | none | never | 0 |
| `reboot_n` | 1 | none | 0.020 | 0 |
| `led` | 4 | none | 0.150 | 2 |
| `flash_cs_n`, `flash_mosi` | 1, 1 | none | 0.020 | 1, 3 |
| `flash_wp_n`, `flash_hold_n` | 1, 1 | none | never | 0 |
| flash clock (USRMCLK) | 1 | none | 0.020 | 21 |

No output is ever tri-stated, so no high-impedance state is allowed. `phy_mdio` is an input of `bf_top`
and is never driven by the FPGA, which leaves MDIO to the PHY defaults as `doc/interface.rst` states.
USRMCLK has its tristate input tied low, so the flash clock is always driven. The host saw 62 checks
pass, and the flash model took one status poll after reset with no refused command.

With `--plant`, the script builds a copy of `rtl/ctrl/flash_ctrl.v` in the build folder whose reset
branch no longer sets `reboot_n`. The run failed as intended:

```
reboot_n            1          42.000 (x)                          41.999         0
FAIL reboot_n unknown at 42.000 (x) us
39 passed, 1 failed
```

## Netlist smoke test

`run_netlist.py` synthesizes `bf_top` with `flow/synth.sh` into `build/smoke/netlist/syn`, or takes a
JSON netlist given with `--json`. It writes the netlist with `write_verilog -noattr` after deleting the
`$scopeinfo` cells, and simulates it in Verilator with the yosys cell models (`common_sim.vh` and
`ccu2c_sim.vh` for LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4) and the primitive models in
`tb/sim_models`. The same bench runs on the RTL in Icarus with the netlist's BUILD_ID.

Two primitives needed attention:

- MULT18X18D had no model, because yosys ships only a black box. `tb/sim_models/mult18x18d.v` models
  the combinational mode that yosys maps every product to and stops the simulation on any register,
  bypass or shift-input setting. A separate check of 404 products against Python, signed and unsigned
  operands included, passed, and failed once on a wrong expected value. That check is not kept in the
  repository.
- The synthesized DP16KD cells carry `CLKAMUX`, `CLKBMUX` and `INITVAL_00` to `INITVAL_3F`, which the
  project's DP16KD model does not declare. The script removes them only where they hold `CLKA`, `CLKB`
  and zero, and fails otherwise. All 150 blocks passed that check.

The script also fails if a cell type of the netlist has no model. With `mult18x18d.v` moved away it
reported `FAIL every netlist primitive has a model (missing: MULT18X18D)`.

The rest of this section describes the control-path run of commit 3e6e20a. The run with traffic
that replaced it is described under "Netlist run with traffic" below.

The bench leaves the link clocks absent, so the link domains stay held by their clock detectors. At 46 us
it sends an ARP request for `10.0.0.19` (board ID 3), and from 52 us the host model makes these
requests. Every response frame of both runs is logged.

| Request | Expected |
|---|---|
| read `IMAGE_ID` before a sync | `BAD_SESSION` |
| sync | nonzero session |
| read `IMAGE_ID` | `BF0101xx` |
| read `BUILD_ID` | `3e6e20a8` |
| read `BOARD_ID` | 3 |
| read `RING_CONFIG` | `170` |
| write `SCRATCH`, read it back | `5EED1234` |
| read `EPOCH` (core domain) | equal in both runs |

| Run | Frames on the control port | Host checks | ARP reply | Frames on ports 0 and 1 |
|---|---|---|---|---|
| Netlist, Verilator | 10 | 70 passed, 0 failed | correct | none |
| RTL, Icarus | 10 | 70 passed, 0 failed | correct | none |

The ten frames of the netlist equal those of the RTL byte for byte, and their start times are equal
to the picosecond.

| Step | Time (s) |
|---|---|
| Synthesis with `flow/synth.sh` | 295 |
| `write_verilog` | 4 |
| Verilator build of the netlist (C++ at -O0, two jobs) | 289 |
| Netlist simulation, 75 us | 13 |
| RTL build and simulation in Icarus, beside the netlist build | 9 and 9 |
| Whole run | 603 |

With a synthesized netlist given by `--json`, for example the one CI makes, the run takes about 5
minutes. Icarus can also run the netlist (`--simulator icarus`), four-state, but on the netlist of
commit 0db2b07 it took 938 s to build and 506 s for the same 75 us. The frames again equalled the RTL's.
On that netlist a Verilator build with C++ at -O1 took 464 s and ran in 3 s, so we use -O0.

With `--plant`, the output register of `eth2_txd[0]` has its two data inputs swapped in the netlist. The
run failed as intended:

```
netlist: FAIL 48162500 host line 3 (identity): response frame with bad preamble, FCS or RX_ER expected 0 got 48
FAIL netlist one ARP reply, correct (FCS, fields 02000000ba10024142460012...)
FAIL netlist frames equal the RTL frames (2 and 10)
20 passed, 4 failed
```

## Netlist run with traffic

Since commit 629d1ed the netlist carries filterbank and ring traffic at ring position 7 (board ID 7,
`10.0.0.23`). `run_netlist.py` writes the stimulus and the expected frames with the board bench's
`Bench` from `tests/cases/netlist_k7.json`, and `tb_netlist.v` drives them with the board bench's link
sources and checks them with its ring and packet monitors. Seconds have their full length, because the
netlist is synthesized without the simulation parameters. The timeline is:

- the three links run from power-on and have trained before the first frame, on which the board
  seats as the model requires;
- after the control-path requests above, the host loads the configuration of position 7, the
  destination registers and the weights of slots 0 to 7 (96 words);
- filterbank frames start at 1.0 ms with block (19, 195242), 70 blocks before second 20, and the board
  seats on the first of them;
- weights and select set are armed for second 20 at 68 and 67 blocks before it;
- every input is used from the first block of second 20, the ring input from the upstream frame of
  (20, 0), which arrives 16 blocks later;
- the run ends at 1.48 ms after block (20, 22), once the ring frame of (20, 5) and the packets of
  (20, 0) to (20, 2) are out.

The ring frames and packets of second 20 therefore carry the weighted sums of all eight boards. In
frame (20, 0) 20 of the 480 partial-sum words are nonzero, and in its packet on port 0 65 of the 1,152
beamlet bytes.
The links run in step, with one phase, no frequency offset and no skew or jitter, so that the
simulator meets their edges at common times. The RTL run in Icarus makes only the control-path
requests, with every link stopped and monitors that expect nothing, and its control-port frames are
compared with the first ten of the netlist.

It was run as `python3 tb/top/run_netlist.py --json build/top/bf_top.json` with the testbench of
commit 629d1ed, on a netlist made by `make synth` of commit a2eaaa5 (BUILD_ID `a2eaaa54`, RTL
unchanged since 3e6e20a), and passed.

```
netlist: 82 frames, host 246 passed, 0 failed
rtl: 10 frames, host 70 passed, 0 failed
largest difference of frame start times: 0 ps
times: write_verilog 6 s, model 12 s, netlist build 320 s, netlist simulation 455 s, rtl build 18 s, rtl simulation 22 s
29 passed, 0 failed
```

| Run | Ring frames | Port 0 packets | Port 1 packets | Host checks | Control frames |
|---|---|---|---|---|---|
| Netlist, Verilator | 76 seen, 153 checks passed | 24 seen, 49 passed | 24 seen, 49 passed | 246 passed, 0 failed | 82 |
| RTL, Icarus | none | none | none | 70 passed, 0 failed | 10, equal to the netlist's first 10 |

The whole run took about 14 minutes on a loaded machine, against 5 for the control path alone. It has
not been run in CI yet. In the clean-clone CI run of 4803d33 place and route with its checks took
1,075 s after synthesis, so the netlist step, which also starts after synthesis, should end before it.

| Version | Build (s) | Simulation (s) | Simulated |
|---|---|---|---|
| first run, links at phases 1.0, 1.7 and 1.3 ns, ring 20 ppm fast | 363 | 544 | 1.46 ms |
| links in step (committed) | 320 | 455 | 1.48 ms |
| links in step, the binary of the first run | | 382 | 1.48 ms |
| C++ at -O1 | stopped after 12 minutes of building | | |

The first run ended 20 us too early, because the bench stops 2 us after the last host request, and
it failed on frames that the model required:

```
netlist: FAIL 1460607000 ring frame (20, 2) never sent
netlist: FAIL 1460607000 port 0 packet (20, 0) never sent
FAIL netlist ring frames: 144 passed, 2 failed, 72 seen
26 passed, 3 failed
```

A last register read at block (20, 22) now keeps the host busy to the end. With `--plant` the host
never gets a clean response, so the board is never configured and sends its ring frames as position 0,
and the run failed as intended:

```
netlist: FAIL 1019836898 ring frame (19, 195242): header word 2 00e2faaa names sender 0 of 8
FAIL netlist host script finished before the limit
FAIL netlist register reads and write: 1 passed, 16 failed, 6 retries
FAIL netlist ring frames: 1 passed, 266 failed, 133 seen
FAIL netlist packets on port 0: 0 passed, 24 failed, 0 seen
FAIL netlist control frames equal the RTL frames (9 and 10)
23 passed, 7 failed
```

The monitors were also
seen to fail on a bad expectation. With one bit of word 10 of ring frame (20, 0) and one bit of
payload byte 37 of packet (20, 0) on port 0 flipped in the expected files, the same netlist binary
reported both:

```
FAIL 1446288838 ring frame (20, 0) word 10: expected 740004a1 got 740004a0
FAIL 1459626500 port 0 packet (20, 0) of 1172 bytes, byte 37: expected 00 got 01
```

## Partial-sum grid

On the RTL of b6801b7 the netlist run stopped at time 0, 15 passed and 1 failed:

```
FAIL netlist simulation ran to its end (exit code 0)
DP16KD tb_netlist.dut.lanes.exponent_copy.0.0.unmodelled: a mixed port width is not modelled
```

yosys had mapped the beamformer's 512 x 2 read-back copy of the grid exponents to a DP16KD
with different port widths, which our DP16KD model refuses. The copy is now marked for LUT
RAM (`ram_style`). On the RTL of 49f1d17 the netlist run passed 23 checks with none failed
(`make synth`, then `python3 tb/top/run_netlist.py --json build/top/bf_top.json`), and the
four-state run passed its 40 checks on both commits (`python3 tb/top/run_xprop.py`).

## Not covered

- The four-state run has no filterbank or ring frames and leaves `OUTPUT_ENABLE` at zero. Outputs under
  traffic (ring frames with data, beamlet packets) are not checked for unknowns, and neither are the
  resets of fb_a, fb_b, ring_rx and eth_rx alone.
- The netlist run is two-state in Verilator, so it checks function, not unknowns. It carries traffic
  at position 7 only, with the links in step and without link faults, resets in mid-traffic or a PPS.
  The correlator and statistics banks are filled but never read back, and only the weights of slots 0
  to 7 are nonzero.
- The netlist bench has no flash model and holds `flash_miso` high, because the USRMCLK pin has no
  stable hierarchical name after synthesis.
- The PLL model locks after 20 reference cycles (0.94 us), far sooner than the device. The resets wait
  for the lock, so the window does not depend on it.
- The netlist is taken after synthesis, not after place and route, and runs without delays.
