# Four-state run and netlist smoke test

Both were run on the design of commit 3e6e20a (BUILD_ID `3e6e20a8`) with Yosys 0.69+post, Icarus Verilog 13.0 and
Verilator 5.046, outside CI. Each script ends with one line `N passed, N failed` and exits non-zero on a
failure, a missing tool, a crash or a time-out.

| Run | Command | Result | Time (s) |
|---|---|---|---|
| Four-state run | `python3 tb/top/run_xprop.py` | 40 passed, 0 failed | 101 |
| Four-state run, planted fault | `python3 tb/top/run_xprop.py --plant` | 39 passed, 1 failed | 103 |
| Netlist smoke test | `python3 tb/top/run_netlist.py` | 23 passed, 0 failed | 603 |
| Netlist smoke test, planted fault | `python3 tb/top/run_netlist.py --plant --json <netlist>` | 20 passed, 4 failed | 313 |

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
- The netlist run is two-state in Verilator, so it checks function, not unknowns. It exercises the
  control path and the resets only. The link, beamformer, correlator and statistics logic see no data,
  so the multipliers and most block RAM in the netlist only ever see zeros.
- The netlist bench has no flash model and holds `flash_miso` high, because the USRMCLK pin has no
  stable hierarchical name after synthesis.
- The PLL model locks after 20 reference cycles (0.94 us), far sooner than the device. The resets wait
  for the lock, so the window does not depend on it.
- The netlist is taken after synthesis, not after place and route, and runs without delays.
