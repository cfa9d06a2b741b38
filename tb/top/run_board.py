import argparse
import bisect
import copy
import fcntl
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from fractions import Fraction
from pathlib import Path

TOP_DIR = Path(__file__).resolve().parent
REPO = TOP_DIR.parents[1]
sys.path.insert(0, str(REPO / "model"))

from bfmodel.board import (ARM_STATUS, BEAMLET_POWER, CORR_COMPLETE, CORRELATION, CRC_ERRORS,  # noqa: E402
                           EPOCH, GRID_EXPONENT, GRID_EXPONENT_ACTIVE, INPUT_STATE, RING_CONFIG, SAT_COUNT,
                           STATUS, SUBBAND_POWER, TIME_SECOND, VALID_COUNT, WEIGHT_ACTIVE, Timeline)
from bfmodel.board import (ARMED_SECOND, CORR_FLAGS, DISARM, REQUANT_SHIFT, SELECT_SET_NUMBER,  # noqa: E402
                           SELECT_SLOTS, TIME_BLOCK, WEIGHT)
from bfmodel.board import (BEAMLET_POWER_SETS, BLOCKS_SUMMED_A, BLOCKS_SUMMED_B, DC_SLOT,  # noqa: E402
                           PATH_STATS, STATS_BANK, STATS_DC_SLOT)
from bfmodel.board import (GRID_EXPONENT_POL, GRID_EXPONENT_POL_ACTIVE, GRID_MANTISSA,  # noqa: E402
                           GRID_MANTISSA_ACTIVE, GRID_MANTISSA_POL, GRID_MANTISSA_POL_ACTIVE, HOLD_RELEASE_TICKS)
from bfmodel.case import CaseRun, normalize  # noqa: E402
from bfmodel.frames import flip_bit, retime_ring_frame  # noqa: E402
from bfmodel.gen import write_outputs  # noqa: E402
from bfmodel.stats import beamlet_power_lsb  # noqa: E402
from bfmodel.timebase import MIN_SPACING  # noqa: E402

COVERAGE = os.environ.get("TB_COVERAGE") == "1"
BUILD = Path(os.environ.get("TB_TOP_BUILD", REPO / "build" / ("coverage/tb_top" if COVERAGE else "tb_top")))
RTL = Path(os.environ.get("TB_TOP_RTL", REPO / "rtl"))
SIM_MODELS = REPO / "tb" / "sim_models"
CASES = REPO / "tests" / "cases"
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)

# REGISTERS THE MODEL DOES NOT KEEP
IMAGE_ID = 0x0000
BUILD_ID = 0x0001
SCRATCH = 0x0002
BOARD_ID = 0x0003
DOMAIN_RESET = 0x0005
PPS_CYCLES = 0x0013
RESET_STATUS = 0x0019
PACKET_DROPS = 0x001A
WEIGHT_SET_NUMBER = 0x0020
DEST_MAC_HI = 0x0044
ARM_WEIGHTS = 0x0023
ARM_SELECT = 0x0024
REBOOT = 0x0006
PPS_OFFSET = 0x0008
MAC_HI = 0x0040
IP_ADDRESS = 0x0042
CTRL_UDP_PORT = 0x0043
FLASH_ADDRESS = 0x0060
FLASH_COMMAND = 0x0061
FLASH_STATUS = 0x0062
FLASH_PAGE = 0x0100

OK = 0
IN_RESET = 9
BAD_SESSION, BAD_REQUEST, BAD_ADDRESS, READ_ONLY = 1, 2, 3, 4
ARMED, LATE, BUSY, RANGE, UNSEATED, HELD = 5, 6, 7, 8, 10, 11
REQUIRED, EXACT, HEADER = 1, 2, 3       # ring and packet frame modes
DOMAINS = {"fb_a": 0, "fb_b": 1, "ring_rx": 2, "ring_tx": 3, "core": 4, "eth": 5, "eth_rx": 6}

HOST_MAC = 0x02000000AB01
HOST_IP = 0x0A000001
HOST_PORT = 50000
CONTROL_PORT = 4660
DEST_MAC = 0x02000000BE01
DEST_IP = 0x0A000002
DEST_PORTS = (4661, 4662)

WORD_PS = 1e12 / 150e6
FRAME_PS = 697 * WORD_PS
TICK_LATENCY_PS = 190_000           # last frame word to tick, measured
# A seat can come up to MIN_SPACING late, and ticks return by 8 cycles a block.
SETTLE_BLOCKS = {200: 65, 160: 81}
TX_LEAD_PS = 1_300_000              # tick to the first ring word of the upstream board
TRAINING_PS = 1_150_000_000         # link clock start to the first frame, for a training of about 920 us
PPS_LEAD_PS = 5_300_000             # PPS to the first word of block 0 of an even second
CONFIG_START_PS = 80_000_000        # power-on, sync and the first reads
CONFIG_WORD_PS = 1_050_000          # weight word, range check included
CONFIG_REQUEST_PS = 12_000_000
READ_WORD_PS = 2_000_000            # a bank word read through the control port, idle issue cycle included
CODE_READ_WORD_PS = 1_500_000       # a code word read, which waits for a cycle the requantizer leaves free
CODE_READ_PS = 700_000              # and once a request
COUNT_WORD_PS = 700_000             # a valid-block count word
REQUEST_PS = 3_000_000              # one short request and its response
LOST_RETRY_PS = 45_000_000          # time-out and repeat of a request whose response may be lost
RAW_WAIT_PS = 10_000_000            # the host waits this long to see that nothing comes back

# CONFIGURATION FLASH
# The flash model of the bench takes the part's page program and sector erase
# times over FLASH_TIME_SCALE. The part's times are assumed figures.
FLASH_PROGRAM_NS = 700_000
FLASH_ERASE_NS = 150_000_000
FLASH_TIME_SCALE = 1000

# RAW FRAMES
SESSION_NONE, SESSION_CURRENT, SESSION_FLIPPED, SESSION_PREVIOUS = 0, 1, 2, 3
RAW_IP_SUM, RAW_UDP_SUM, RAW_BAD_IP_SUM, RAW_BAD_UDP_SUM, RAW_NO_FCS, RAW_BAD_FCS, RAW_RX_ERROR = 1, 2, 4, 8, 16, 32, 64
DROPPED, ARP_REPLY = -1, 100
STATUS_NAMES = {code: name for name, code in STATUS.items()}


def _code_register(address):
    return GRID_EXPONENT <= address < GRID_MANTISSA + 256 or GRID_EXPONENT_POL <= address < GRID_MANTISSA_POL + 512 \
        or GRID_EXPONENT_ACTIVE <= address < GRID_MANTISSA_ACTIVE + 256 \
        or GRID_EXPONENT_POL_ACTIVE <= address < GRID_MANTISSA_POL_ACTIVE + 512


def _read_cost(address, count):
    """Time a read of count words takes, as measured on the closing board."""
    if _code_register(address):
        return REQUEST_PS + CODE_READ_PS + count * CODE_READ_WORD_PS
    return REQUEST_PS + count * _word_cost(address)


def _word_cost(address):
    """Time a word adds to a request, as measured on the board."""
    if 0x1000 <= address < 0x4000:
        return CONFIG_WORD_PS
    if address >= CORRELATION:
        return READ_WORD_PS
    if address >= VALID_COUNT:
        return COUNT_WORD_PS
    return 100_000


def _zero_weight(write):
    """The first load skips zero weights and exponents and mantissas of 128, which the idle bank already holds
    after configuration."""
    _, address, data, status = write
    mantissa = GRID_MANTISSA <= address < GRID_MANTISSA + 192 or GRID_MANTISSA_POL <= address < GRID_MANTISSA_POL + 512
    return 0x1000 <= address < 0x4000 and data == (128 if mantissa else 0) and status == "OK"


class Bench:
    """One board at ring position k, driven and checked from a model case."""

    def __init__(self, name, case_file, position, osc_ppb=-80_000, fb_ppb=0, ring_ppb=20_000, host_ppb=30_000,
                 b_late_ps=0, skew_ps=350, jitter_ps=200, t0_ps=1_300_000_000, station_ppb=0, ring_late_ps=0):
        self.name = name
        self.case_file = case_file
        with open(CASES / case_file) as handle:
            self.case = normalize(json.load(handle))
        self.k = position
        self.size = self.case["ring_size"]
        self.mode = self.case["mode"]
        self.short = tuple(self.case["short"]) if self.case["short"] is not None else None
        self.timeline = Timeline(self.mode, tuple(self.case["start"]), self.short)
        # The station clock, which times the filterbank links, the blocks and
        # the PPS, runs station_ppb off the simulation time. The board's core
        # clock does not follow osc_ppb, because the PLL model rounds its
        # half periods to whole picoseconds, so the drift between the links
        # and the core is set here.
        self.station_ppb = station_ppb
        self.block_ps = (5_120_000 if self.mode == 200 else 6_400_000) / (1 + station_ppb * 1e-9)
        self.osc_ppb = osc_ppb
        self.fb_ppb = fb_ppb + station_ppb
        self.ring_ppb = ring_ppb
        self.host_ppb = host_ppb
        self.b_late_ps = b_late_ps
        self.ring_late_ps = ring_late_ps
        self.skew_ps = skew_ps
        self.jitter_ps = jitter_ps
        self.t0 = t0_ps
        self.fixed_t0 = False
        self.tick_lag = FRAME_PS + min(b_late_ps, 1_280_000) + TICK_LATENCY_PS
        self.board_mac = 0x025042460000 + position
        self.board_ip = 0x0A000010 + position
        self.steps = []
        self.snapshots = {}
        self.emulation = []
        self.disturbed = []
        self.ring_optional = []
        self.ring_windows = []
        self.packet_optional = []
        self.eth_windows = []
        self.link_stops = {}
        self.link_phases = (1_000, 1_700)
        self.end_n = None
        self.notes = []
        self.seats = [0]
        self.packet_identity = None         # destination MAC, source MAC, source IP, destination IP, ports
        self.upstream_late = {}         # upstream tick to extra delay of its ring frame, ps
        self.slips = [(self.timeline.index(*slip["at"]), slip["blocks"]) for slip in self.case["slips"]
                      if slip["board"] == position]
        self.pps_lost = None
        self.after_run = []             # checks of the logs, each taking the run folder
        self.upstream_frames = []       # block of every frame in ring_in.txt, in order
        self.model_actions = {}
        self.model_writes = []
        self.model_status = {}
        self.model_expect = {}          # model write to the status that the specification gives it
        self.model_answer = {}          # model write to the status the board gave, where the model cannot time it
        self.model_checks = []          # checks of the expected model run, each taking it and the read values
        self.flash_content = []         # (address, bytes) preset in the flash model
        self.flash_reboots = 0          # reboot_n pulses the bench allows
        self.flash_errors = 0           # commands that the flash model must refuse
        self.seeds = []                 # one run each with every flop that has no initial value at random
        self.plusargs = []              # simulator run-time options

    # TIMES
    def n(self, second, block=0):
        return self.timeline.index(second, block)

    def start(self, n):
        """Start of station block n. A slip of the board's timebase moves every later station event."""
        shift = sum(blocks for at, blocks in self.slips if at <= n)
        return self.t0 + (n + shift) * self.block_ps

    def after_tick(self, n, offset=600_000):
        """A time at which the latest tick is n and the next is at least 3 us away."""
        return round(self.start(n) + self.tick_lag + offset)

    # HOST STEPS
    def group(self, name):
        self.steps.append(("line", f"G {name}"))

    def at(self, n, offset=600_000):
        self.steps.append(("at", n, offset))

    def at_time(self, ps):
        self.steps.append(("line", f"T {round(ps)}"))

    def wait(self, ps):
        self.steps.append(("line", f"A {round(ps)}"))

    def sync(self):
        self.steps.append(("line", "S"))

    def write(self, address, words, status=OK, done=None):
        words = list(words)
        done = len(words) if done is None else done
        self.steps.append(("line", f"W {address:x} {status} {done} {len(words)} "
                           + " ".join(f"{w & 0xFFFFFFFF:x}" for w in words)))

    def write_retried(self, address, words, status=OK):
        """A write whose response may be lost, so the host repeats it."""
        words = list(words)
        self.steps.append(("line", f"L {address:x} {status} {len(words)} {len(words)} "
                           + " ".join(f"{w & 0xFFFFFFFF:x}" for w in words)))

    def write_lost(self, address, words):
        words = list(words)
        self.steps.append(("line", f"N {address:x} {len(words)} " + " ".join(f"{w:x}" for w in words)))

    def read(self, address, count=1, tick=None, words=None, mask=0xFFFFFFFF, status=OK, patch=None, timed=False,
             hold=0):
        """Read and compare, with the model's values after tick unless words are given. A patch turns the
        model's words into what the board must show where the model cannot follow it. A timed read soon
        after a seat must not change around its tick, because the tick phase is not yet known, and a read
        with a hold must not change over that many ticks after its own."""
        if words is None:
            key = (tick, address, count)
            if timed and tick - max(self.seats) < SETTLE_BLOCKS[self.mode]:
                ticks = range(tick - 2, tick + 2 + hold)
            else:
                ticks = range(tick, tick + 1 + hold)
            for t in ticks:
                self.snapshots.setdefault(t, []).append((t, address, count))
            self.steps.append(("read", address, count, mask, status, key, patch, list(ticks)))
        else:
            self.steps.append(("line", f"R {address:x} {status} {count} {mask:x} "
                               + " ".join(f"{w & 0xFFFFFFFF:x}" for w in words)))

    def read_range(self, address, low, high):
        self.steps.append(("line", f"V {address:x} {low & 0xFFFFFFFF:x} {high & 0xFFFFFFFF:x}"))

    def remember(self, address):
        self.steps.append(("line", f"M {address:x}"))

    def duplicate(self):
        self.steps.append(("line", "D"))

    def old_duplicate(self):
        self.steps.append(("line", "O"))

    def stop_host_clock(self, ps):
        self.steps.append(("line", f"K {round(ps)}"))

    def release_then_access(self, address, write, value, gap_ps):
        self.steps.append(("line", f"Y {address:x} {int(write)} {value:x} {round(gap_ps)}"))

    def hold(self, slot):
        """Keeps a copy of the last request to deliver later."""
        self.steps.append(("line", f"C {slot}"))

    def deliver(self, slot, status=None, wait_ps=60_000_000):
        """Sends a held copy once. Without a status it must be dropped and never answered."""
        self.steps.append(("line", f"H {slot} {-1 if status is None else status} {round(wait_ps)}"))

    def stale_request(self, opcode, session, sequence, address, word, status=None, wait_ps=60_000_000):
        """A request as a copy from an earlier configuration carries it. Session and sequence may be
        placeholders that are filled in once that configuration has run."""
        self.steps.append(("line", f"F {opcode} {session} {sequence} {address:x} {word:x} "
                           f"{-1 if status is None else status} {round(wait_ps)}"))

    def check_session(self, value, mask=0xFFFFFFFF):
        self.steps.append(("line", f"Q {value:x} {mask:x}"))

    def known_session(self, value):
        """A session drawn by an earlier configuration, which no later draw may repeat."""
        self.steps.append(("line", f"B {value}"))

    def ctrl_reset_then_sync(self, gap_ps):
        """Resets ctrl through DOMAIN_RESET bit 7 and syncs gap_ps after the response has ended."""
        self.steps.append(("line", f"Z {round(gap_ps)}"))

    def release_straddled(self):
        self.steps.append(("line", "U"))

    def recover(self, period_ps, count, clear=False, arp_first=False):
        """A sync with session 0 and an ARP request every period_ps, count times, each after a write of
        DOMAIN_RESET = 0 with the host's session if clear is set. With arp_first, syncs are sent only once an
        ARP request has been answered. At least one sync and one ARP request must be answered."""
        self.steps.append(("line", f"RC {round(period_ps)} {count} {int(clear)} {int(arp_first)}"))

    def old_sync(self, back):
        """A sync sent once with a sequence number back below the host's last, and no response awaited."""
        self.steps.append(("line", f"OS {back}"))

    def read_partial(self, address, count, status, words, mask=0xFFFFFFFF):
        """A multi-word read that stops at its first refused word, with the words read before it."""
        self.steps.append(("line", f"P {address:x} {status} {len(words)} {count} {mask:x} "
                           + " ".join(f"{w & 0xFFFFFFFF:x}" for w in words)))

    def raw(self, frame, expect, done=0, session=SESSION_CURRENT, session_value=0, flags=RAW_IP_SUM):
        """A frame built here and sent once by the host, which fills in its sequence number, a session,
        the checksums and the FCS. expect is DROPPED, ARP_REPLY or the status of the response."""
        data = frame["data"]
        fields = [expect, done, session, f"{session_value:x}", frame["sequence_at"], frame["session_at"],
                  frame["ip_at"], frame["udp_at"], frame["body_at"], flags, len(data)]
        self.steps.append(("line", "X " + " ".join(str(f) for f in fields) + " "
                           + " ".join(f"{b:02x}" for b in data)))

    def burst(self, frames, reset=False, limit_ps=0, wait_ps=60_000_000, full=-1):
        """Frames sent back to back at line rate, each given as (frame, expect, done, session), while every
        response is collected and then matched to its frame. A reset burst sends a write of DOMAIN_RESET bit 7
        right ahead of the frames and starts the last frame limit_ps after the response to that write has ended.
        full names the frame during which the request FIFO must fill up."""
        fields = [f"BURST {int(reset)} {round(limit_ps)} {round(wait_ps)} {full} {len(frames)}"]
        for frame, expect, done, session in frames:
            data = frame["data"]
            flags = RAW_IP_SUM if frame["ip_at"] >= 0 else 0
            fields += [str(f) for f in (expect, done, session, 0, frame["sequence_at"], frame["session_at"],
                                        frame["ip_at"], frame["udp_at"], frame["body_at"], flags, len(data))]
            fields += [f"{b:02x}" for b in data]
        self.steps.append(("line", " ".join(fields)))

    def identity(self, mac, ip, port, responses_only=False):
        """The board identity that the host addresses, or only the one its responses must come from."""
        self.steps.append(("line", f"{'J' if responses_only else 'I'} {mac:012x} {ip:08x} {port}"))

    def configure(self):
        self.steps.append(("config", None, True))

    def model_write(self, tick, address, data, status=None):
        """A single-word write that both model runs make after tick, expecting the model's status. A status
        given here is the one that the specification fixes, and the model must give it too."""
        key = len(self.model_writes)
        self.model_writes.append((tick, address, data, key))
        if status is not None:
            self.model_expect[key] = status
        self.steps.append(("model_write", key, address, data))
        return key

    def arm(self, second, block, fresh_bank=False, timing="arms", offset=600_000):
        """The writes the model made at tick (second, block), the arm itself timed offset after that tick.
        With fresh_bank the idle bank has held zeros since configuration, so zero weights need not be sent.
        With timing "codes" the scale codes wait for the tick as well, with "all" every write does, and with
        "none" none does, which suits a weight-set number that the case places ahead of its codes while the
        host sends it with the rest of the set."""
        self.steps.append(("config", (second, block), fresh_bank, timing, offset))

    def fault(self, link, kind, n_first, count=1, **fields):
        """A fault of the stimulus, seen by both model runs."""
        self.case["faults"] = list(self.case["faults"]) + [dict(
            board=self.k, link=link, kind=kind, at=list(self.timeline.timestamp(n_first)), count=count, **fields)]

    # EXPECTATIONS THE MODEL CANNOT MAKE ITSELF
    def emulate_loss(self, link, n_first, count):
        """The board loses an input for these blocks, as seen by the model (expected outputs only)."""
        self.emulation.append({"board": self.k, "link": link, "kind": "drop",
                               "at": list(self.timeline.timestamp(n_first)), "count": count})

    def disturb(self, n_first):
        second, block = self.timeline.timestamp(n_first)
        self.disturbed.append({"board": self.k, "second": second, "block": block})

    def ring_frames_optional(self, n_first, n_last, mode=EXACT):
        self.ring_optional.append((n_first, n_last, mode))

    def ring_cut_window(self, n, before_ps=1_000_000, after_ps=10_000_000):
        """A reset asserted by a request sent after tick n may cut the ring frame on the line."""
        self.ring_windows.append(("at", n, before_ps, after_ps))

    def packets_optional(self, n_first, n_last):
        self.packet_optional.append((n_first, n_last))

    def stop_link(self, link, from_ps, to_ps):
        self.link_stops[link] = (round(from_ps), round(to_ps))

    def end_at(self, n):
        self.end_n = n

    def lose_pps(self, second):
        """No PPS edge from that of second onward."""
        self.pps_lost = second

    def model_action(self, n, action):
        """A change that the model makes to the board after tick n, in both model runs, for host writes that
        the case file cannot name and for the statistics cleared by a core reset."""
        self.model_actions.setdefault(n, []).append(action)

    # MODEL RUNS
    def _model_case(self, expected):
        case = copy.deepcopy(self.case)
        case["blocks"] = self.end_n + 6
        case["input_state"] = "excluded"
        first_second, first_block = self.timeline.timestamp(0)
        case["disturbed"] = list(case["disturbed"]) + [{"board": "all", "second": first_second,
                                                          "block": first_block}]
        if expected:
            case["faults"] = list(case["faults"]) + self.emulation
            case["disturbed"] += self.disturbed
        return normalize(case)

    def _run_model(self, case, snapshots):
        run = CaseRun(case)
        values = {}
        for tick, actions in self.model_actions.items():
            for action in actions:
                run.actions.setdefault(tick, []).append(lambda ring, action=action: action(ring.boards[self.k]))
        for tick, address, data, key in self.model_writes:
            def write(ring, address=address, data=data, key=key):
                self.model_status[key] = ring.boards[self.k].write(address, data)
            run.actions.setdefault(tick, []).append(write)
        for tick, keys in snapshots.items():
            def snap(ring, keys=keys):
                board = ring.boards[self.k]
                for key in keys:
                    _, address, count = key
                    values[key] = [board.read(address + i) for i in range(count)]
            run.actions.setdefault(tick, []).append(snap)
        run.run()
        return run, values

    # FILES
    def prepare(self, workdir):
        workdir = Path(workdir)
        if workdir.exists():
            shutil.rmtree(workdir)
        workdir.mkdir(parents=True)
        assert self.end_n is not None, "scenario sets no end"

        stimulus_case = self._model_case(False)
        expected_case = self._model_case(True)
        stimulus, _ = self._run_model(stimulus_case, {})
        expected, values = self._run_model(expected_case, self.snapshots)
        for key, status in self.model_expect.items():
            if self.model_status[key] != status:
                tick, address, data, _ = self.model_writes[key]
                raise ValueError(f"{self.name}: the model answers {self.model_status[key]} to the write of "
                                 f"{data:#x} to {address:#x} after tick {self.timeline.timestamp(tick)}, where "
                                 f"the specification gives {status}")
        for check in self.model_checks:
            self.notes.extend(check(expected, values))

        # Frames start once the configuration is loaded, because the first
        # arm comes a few blocks after the board seats.
        # Frames start early enough for the board to have settled on them by
        # the first timed step after the configuration is loaded.
        if not self.fixed_t0:
            lines = self._host_lines(expected, values)
            loaded = self._busy_after(lines[:lines.index("CONFIGURED")])
            first = min(step[1] if step[0] == "at" else self.timeline.index(*step[1])
                        for step in self.steps[self.steps.index(("config", None, True)):]
                        if step[0] == "at" or (step[0] == "config" and step[1] is not None))
            self.t0 = max(self.t0, int(round(loaded + 20_000_000 - first * self.block_ps, -6)))
        self.notes.append(f"t0 {self.t0} ps")
        write_outputs(stimulus, str(workdir / "model_stimulus"))
        write_outputs(expected, str(workdir / "model_expected"))
        with open(workdir / "case_expected.json", "w") as handle:
            json.dump(expected_case, handle, indent=1)

        self._write_links(workdir, stimulus)
        self._write_ring_expect(workdir, expected)
        self._write_packets(workdir, expected)
        self._write_host(workdir, expected, values)
        self._write_bench(workdir)
        self._write_flash(workdir)
        with open(workdir / "notes.txt", "w") as handle:
            handle.write("\n".join(self.notes) + "\n")
        return workdir

    def _quiet(self):
        """The link clocks start in time for training before the first frame, which saves simulation."""
        return (0, max(0, round(self.t0 - TRAINING_PS)))

    def _write_links(self, workdir, run):
        k = self.k
        for link, index in (("a", 0), ("b", 1)):
            offset = self.b_late_ps if link == "b" else 0
            stop = self.link_stops.get(link, self._quiet())
            phase = self.link_phases[index]
            lines = [f"C {self.fb_ppb} {phase} {self.skew_ps} {self.jitter_ps} {stop[0]} {stop[1]}"]
            for (second, block), status, words in run.fb_log[(k, index)]:
                if words is None:
                    continue
                n = self.timeline.index(second, block)
                lines.append(f"F {round(self.start(n) + offset)} {len(words)}")
                lines.extend(f"{w:010X}" for w in words)
            (workdir / f"fb_{link}.txt").write_text("\n".join(lines) + "\n")

        # The upstream board sends frame T from its tick T + 2 + 2 (k - 1),
        # or T + 2N at position 0, where T is the wrapped block.
        sender = (k - 1) % self.size
        faults = {(board, tuple(stamp)): fault for board, stamp, fault in run.ring_faults}
        stop = self.link_stops.get("ring", self._quiet())
        lines = [f"C {self.ring_ppb} 1300 {self.skew_ps} {self.jitter_ps} {stop[0]} {stop[1]}"]
        self.upstream_frames = []
        for frame in run.ring.frames[sender]:
            n = self.timeline.index(frame["second"], frame["block"])
            sent = n + 2 + 2 * sender
            words = frame["words"]
            fault = faults.get((k, (frame["second"], frame["block"])))
            if fault is not None:
                if fault["kind"] == "drop":
                    continue
                if fault["kind"] == "corrupt":
                    words = flip_bit(words, fault.get("word", 100), fault.get("bit", 0))
                else:
                    words = retime_ring_frame(words, *self.timeline.timestamp(n + 1))
            late = self.upstream_late.get(sent, 0)
            self.upstream_frames.append(n)
            lines.append(f"F {round(self.start(sent) + self.tick_lag + TX_LEAD_PS + self.ring_late_ps + late)} "
                         f"{len(words)}")
            lines.extend(f"{w:08X}" for w in words)
        (workdir / "ring_in.txt").write_text("\n".join(lines) + "\n")

    def _mode(self, n, windows, default):
        for first, last, *mode in windows:
            if first <= n <= last:
                return mode[0] if mode else EXACT
        return default

    def _write_ring_expect(self, workdir, run):
        k = self.k
        frames = run.ring.frames[k]
        windows = []
        for _, n, before, after in self.ring_windows:
            at = self.after_tick(n)
            windows.append(f"W {at - before} {at + after}")
        lines = [f"H {k} {self.size} {len(frames)} {len(windows)}"] + windows
        for frame in frames:
            n = self.timeline.index(frame["second"], frame["block"])
            sent = n + 2 + 2 * k
            default = REQUIRED if sent <= self.end_n - 4 else EXACT
            lines.append(f"F {frame['second']} {frame['block']} {self._mode(n, self.ring_optional, default)}")
            lines.extend(f"{w:08X}" for w in frame["words"])
        (workdir / "ring_expect.txt").write_text("\n".join(lines) + "\n")

    def _write_packets(self, workdir, run):
        k = self.k
        packets = [p for frame in run.ring.frames[k] for p in frame["packets"]]
        windows = [f"W {a} {b}" for a, b in self.eth_windows]
        dest_mac, source_mac, source_ip, dest_ip, dest_ports = self.packet_identity or (
            DEST_MAC, self.board_mac, self.board_ip, DEST_IP, DEST_PORTS)
        for port in (0, 1):
            chosen = [p for p in packets if p["port"] == port]
            lines = [f"H {dest_mac:012x} {source_mac:012x} {source_ip:08x} {dest_ip:08x} "
                     f"{dest_ports[port]} {port} {len(chosen)} {len(windows)}"] + windows
            for packet in chosen:
                n_last = self.timeline.index(packet["second"], packet["block"] + packet["count"] - 1)
                sent = n_last + 2 + 2 * k
                default = REQUIRED if sent + 5 <= self.end_n else EXACT
                mode = default
                for first, last in self.packet_optional:
                    if first <= n_last and self.timeline.index(packet["second"], packet["block"]) <= last:
                        mode = EXACT
                payload = packet["payload"]
                lines.append(f"P {packet['second']} {packet['block']} {mode} {len(payload)}")
                for start in range(0, len(payload), 32):
                    lines.append(" ".join(f"{b:02x}" for b in payload[start:start + 32]))
            (workdir / f"packets_p{port}.txt").write_text("\n".join(lines) + "\n")

    def _config_lines(self, writes):
        """Consecutive writes become one request of up to 256 words, refused ones stay alone."""
        lines = []
        run_start, run_words = None, []

        def flush():
            if run_words:
                lines.append(f"W {run_start:x} {OK} {len(run_words)} {len(run_words)} "
                             + " ".join(f"{w:x}" for w in run_words))

        for _, address, data, status in writes:
            if status == "OK" and run_words and address == run_start + len(run_words) and len(run_words) < 256:
                run_words.append(data & 0xFFFFFFFF)
                continue
            flush()
            run_start, run_words = None, []
            if status == "OK":
                run_start, run_words = address, [data & 0xFFFFFFFF]
            else:
                lines.append(f"W {address:x} {STATUS[status]} 0 1 {data & 0xFFFFFFFF:x}")
        flush()
        return lines

    def _write_host(self, workdir, run, values):
        lines = [line for line in self._host_lines(run, values) if line != "CONFIGURED"]
        self._check_schedule(lines)
        (workdir / "host.txt").write_text("\n".join(lines) + "\n")

    def _host_lines(self, run, values):
        config = run.config[self.k]
        lines = [f"H {self.board_mac:012x} {self.board_ip:08x} {CONTROL_PORT} {HOST_MAC:012x} {HOST_IP:08x} "
                 f"{HOST_PORT} {self.host_ppb}"]
        for step in self.steps:
            kind = step[0]
            if kind == "line":
                lines.append(step[1])
            elif kind == "at":
                lines.append(f"T {self.after_tick(step[1], step[2])}")
            elif kind == "read":
                _, address, count, mask, status, key, patch, ticks = step
                seen = {tuple(values[(t, address, count)]) for t in ticks}
                if len(seen) > 1:
                    raise ValueError(f"{self.name}: read of {address:#x} at tick {key[0]} is too close to a seat "
                                     "or a change of the register")
                words = values[key] if patch is None else patch(list(values[key]))
                lines.append(f"R {address:x} {status} {count} {mask:x} " + " ".join(f"{w:x}" for w in words))
            elif kind == "model_write":
                _, key, address, data = step
                status = self.model_answer.get(key, self.model_status[key])
                lines.append(f"W {address:x} {STATUS[status]} {int(status == 'OK')} 1 {data & 0xFFFFFFFF:x}")
            elif kind == "config":
                stamp, fresh_bank = step[1], step[2]
                timing, offset = step[3:5] if len(step) > 3 else ("arms", 600_000)
                writes = [w for w in config if w[0] == stamp]
                assert writes, f"the model made no writes at {stamp}"
                if fresh_bank:
                    writes = [w for w in writes if not _zero_weight(w)]
                if stamp is None:
                    lines.extend(self._config_lines(writes))
                    lines.append("CONFIGURED")
                elif timing == "none":
                    assert not any(w[1] in (ARM_WEIGHTS, ARM_SELECT) for w in writes), "an arm must be timed"
                    lines.extend(self._config_lines(writes))
                else:
                    arms = [w for w in writes if w[1] in (ARM_WEIGHTS, ARM_SELECT) or timing == "all"
                            or (timing == "codes" and GRID_EXPONENT <= w[1] < WEIGHT_ACTIVE)]
                    lines.extend(self._config_lines([w for w in writes if w not in arms]))
                    lines.append(f"T {self.after_tick(self.timeline.index(*stamp), offset)}")
                    lines.extend(self._config_lines(arms))
        lines.append("E")
        return lines

    def _check_schedule(self, lines):
        self._busy_after(lines, check=True)

    def _busy_after(self, lines, check=False):
        """Estimates when the host is free, and refuses a script that would reach a timed request late."""
        busy = 0
        for number, line in enumerate(lines, 1):
            fields = line.split()
            op = fields[0]
            if op == "T":
                target = int(fields[1])
                if check and busy > target - 200_000:
                    raise ValueError(f"{self.name}: host script line {number} at {target} ps, but the host is "
                                     f"busy until about {busy} ps")
                busy = target
            elif op == "A":
                busy += int(fields[1])
            elif op == "K":
                busy += int(fields[1])
            elif op in ("W", "L"):
                address = int(fields[1], 16)
                busy += REQUEST_PS + int(fields[4]) * _word_cost(address) + (LOST_RETRY_PS if op == "L" else 0)
            elif op == "R":
                busy += _read_cost(int(fields[1], 16), int(fields[3]))
            elif op == "P":
                busy += _read_cost(int(fields[1], 16), int(fields[4]))
            elif op == "X":
                busy += REQUEST_PS + 8_000 * int(fields[11])
                if int(fields[1]) in (DROPPED, ARP_REPLY):
                    busy += RAW_WAIT_PS
            elif op in ("S", "D", "M", "V", "N"):
                busy += REQUEST_PS
            elif op == "O":
                busy += REQUEST_PS + 60_000_000
            elif op == "OS":
                busy += REQUEST_PS
            elif op == "RC":
                busy += int(fields[1]) * int(fields[2])
            elif op == "Y":
                busy += 3 * REQUEST_PS + 20_000_000
            elif op == "H":
                busy += REQUEST_PS + int(fields[3])
            elif op == "F":
                busy += REQUEST_PS + int(fields[7])
            elif op == "Z":
                busy += 2 * REQUEST_PS + int(fields[1]) + LOST_RETRY_PS
            elif op == "BURST":
                busy += REQUEST_PS + int(fields[2]) + int(fields[3]) + 8_000 * len(fields)
        return busy

    def _write_flash(self, workdir):
        (workdir / "flash.txt").write_text(f"F {self.flash_reboots} {self.flash_errors}\n")
        lines = []
        for address, data in self.flash_content:
            lines.append(f"{address:06x} {len(data):x}")
            lines.extend(" ".join(f"{b:02x}" for b in data[start:start + 32]) for start in range(0, len(data), 32))
        (workdir / "flash_content.txt").write_text("".join(line + "\n" for line in lines))

    def _write_bench(self, workdir):
        pair = sum(self.short)
        edges = []
        second = self.timeline.timestamp(int(-self.t0 // self.block_ps))[0]
        while True:
            n = self.timeline.first(second)
            edge = self.start(n) - PPS_LEAD_PS - (self.block_ps // 2 if pair % 2 and second % 2 else 0)
            if n > self.end_n + 2 or (self.pps_lost is not None and second >= self.pps_lost):
                break
            if edge > 50_000_000:
                edges.append(round(edge))
            second += 1
        end = round(self.start(self.end_n) + 500_000)
        timeout = end + 400_000_000
        lines = [f"B {self.osc_ppb} {end} {timeout} {self.k} {len(edges)}"] + [str(e) for e in edges]
        (workdir / "bench.txt").write_text("\n".join(lines) + "\n")


# BUILD AND RUN
def sources(simulator):
    """RTL, primitive models and testbench."""
    files = sorted(str(p) for p in RTL.glob("*/*.v"))
    files += sorted(str(p) for p in SIM_MODELS.glob("*.v"))
    files += [str(TOP_DIR / name) for name in ("lvds_link_source.v", "ring_monitor.v", "rgmii_monitor.v",
                                               "rgmii_host.v", "tb_board.v")]
    return files


def content_hash(path):
    """A build is redone when its sources change, not their dates, because a checkout is laid anew."""
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def build(seconds, simulator="verilator"):
    """Build the board testbench once per second length and return the command that runs it. Runs started
    side by side wait for one build rather than each clearing the folder of the other."""
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / f"{simulator}_{seconds[0]}_{seconds[1]}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return _build_locked(seconds, simulator)


def _build_locked(seconds, simulator):
    even, odd = seconds
    out = BUILD / f"{simulator}_{even}_{odd}"
    stamp = out / "sources.txt"
    files = sources(simulator)
    listing = "\n".join(f"{f} {content_hash(f)}" for f in files)
    if simulator == "verilator":
        binary = out / "sim"
        run_command = [str(binary)]
    else:
        binary = out / "sim.vvp"
        run_command = ["vvp", "-n", str(binary)]
    parameters = {"SECOND_BLOCKS_EVEN": even, "SECOND_BLOCKS_ODD": odd, "FLASH_PROGRAM_NS": FLASH_PROGRAM_NS,
                  "FLASH_ERASE_NS": FLASH_ERASE_NS, "FLASH_TIME_SCALE": FLASH_TIME_SCALE}
    if COVERAGE and simulator != "verilator":
        raise RuntimeError("TB_COVERAGE needs the verilator build, because Icarus keeps no line coverage")
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-TIMESCALEMOD", "--timescale", "1ps/1ps", "--top-module", "tb_board",
                   "-O3", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
                   "-Mdir", str(out), "-o", "sim", "-j", os.environ.get("TB_BUILD_JOBS", "2")]
        if COVERAGE:
            command.append("--coverage-line")
        command += [f"-G{name}={value}" for name, value in parameters.items()] + files
    else:
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_board"]
        command += [f"-Ptb_board.{name}={value}" for name, value in parameters.items()] + files
    listing = " ".join(command) + "\n" + listing
    if binary.exists() and stamp.exists() and stamp.read_text() == listing:
        return run_command, 0.0
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    elapsed = time.time() - start
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"{simulator} build failed, see {out / 'build.log'}:\n{result.stderr[-4000:]}")
    stamp.write_text(listing)
    return run_command, elapsed


def simulate(run_command, workdir, timeout):
    coverage = Path(workdir) / "coverage.dat"
    if COVERAGE and coverage.exists():
        coverage.unlink()
    start = time.time()
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=timeout, cwd=workdir)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else \
            (error.stdout or "")
        text += f"\nsimulation killed after {timeout} s\n"
        code = None
    elapsed = time.time() - start
    (Path(workdir) / "sim.log").write_text(text)
    found = RESULT.findall(text)
    passed, failed = (int(v) for v in found[-1]) if found else (0, 0)
    if code != 0 or not found:
        failed += 1
    if COVERAGE and not coverage.exists():
        text += f"\nFAIL no coverage written to {coverage}\n"
        failed += 1
    return passed, failed, elapsed, text


def run(name, simulator="verilator", timeout=3600, t0=None, workdir=None):
    bench = SCENARIOS[name]()
    if t0 is not None:
        bench.t0, bench.fixed_t0 = t0, True
    workdir = Path(workdir) if workdir else BUILD / "runs" / name
    start = time.time()
    bench.prepare(workdir)
    prepared = time.time() - start
    run_command, built = build(bench.short, simulator)

    # A case with seeds runs once a seed, each in its own folder with
    # copies of the inputs, and the groups of every run are kept.
    runs = [(workdir, bench.plusargs)]
    if bench.seeds:
        if simulator != "verilator":
            raise RuntimeError(f"{name} needs the verilator build, because only it starts flops at random")
        runs = []
        for seed in bench.seeds:
            folder = workdir / f"seed_{seed}"
            folder.mkdir()
            for path in workdir.glob("*.txt"):
                shutil.copy(path, folder)
            runs.append((folder, bench.plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]))
    passed, failed, elapsed, text = 0, 0, 0.0, ""
    for folder, plusargs in runs:
        run_passed, run_failed, run_elapsed, run_text = simulate(run_command + plusargs, folder, timeout)
        for check_after in bench.after_run:
            more_passed, more_failed, lines = check_after(folder)
            run_passed += more_passed
            run_failed += more_failed
            run_text += "".join(line + "\n" for line in lines)
        if bench.seeds:
            run_text += f"group {folder.name}: {run_passed} passed, {run_failed} failed\n"
        passed += run_passed
        failed += run_failed
        elapsed += run_elapsed
        text += run_text
    summary = (f"{name}: model and files {prepared:.0f} s, build {built:.0f} s, simulation {elapsed:.0f} s, "
               f"{passed} passed, {failed} failed")
    (workdir / "summary.txt").write_text(summary + "\n")
    return passed, failed, summary, text


# SCENARIOS


def base_bench(name, case_file="board_k3.json", position=3, mode=200, before_configuration=None, **settings):
    if mode != 200:
        name = f"{name}_{mode}"
        case_file = case_file.replace(".json", f"_{mode}.json")
    bench = Bench(name, case_file, position, **settings)
    assert bench.mode == mode, f"{case_file} is not a {mode} MHz case"
    bench.group("power_on")
    bench.at_time(60_000_000)
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00, status=1)
    bench.sync()
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00)
    bench.read(BOARD_ID, words=[position])
    bench.read(BUILD_ID, words=[0])
    # The link clocks start later, so their domains are still held by the
    # clock detectors, and the ctrl bit shows the power-on until read.
    bench.read(RESET_STATUS, words=[0x87], mask=0xFF)
    bench.read(RESET_STATUS, words=[0x07], mask=0xFF)

    # A repeated write gets the stored response, and an old duplicate none.
    bench.group("replay")
    bench.write(SCRATCH, [0x5EED0001])
    bench.duplicate()
    bench.old_duplicate()
    bench.read(SCRATCH, words=[0x5EED0001])
    if position == bench.size - 1:
        bench.write(DEST_MAC_HI, [DEST_MAC >> 32, DEST_MAC & 0xFFFFFFFF, DEST_IP, *DEST_PORTS])
    if before_configuration is not None:
        before_configuration(bench)
    bench.group("configuration")
    bench.configure()
    return bench


def readout(bench, second, reads, epoch=None):
    """Reads of the bank of second, between its completion and the first tick of second + 2. A board
    whose epoch the model cannot follow gets its own epoch in CORR_FLAGS. A read may carry a patch."""
    complete = bench.n(second + 1) + 4 * bench.size - 1
    closes = bench.n(second + 2)
    needed = 2 * REQUEST_PS + sum(_read_cost(read[0], read[1]) for read in reads)
    assert needed < (closes - complete - 1) * bench.block_ps, f"readout of {second} does not fit its window"
    patch = None if epoch is None else patch_field(4, 4, epoch, word=1)
    bench.group(f"readout_{second}")
    bench.at(complete)
    bench.read(CORR_COMPLETE, 2, tick=complete, patch=patch)
    for address, count, *read_patch in reads:
        bench.read(address, count, tick=complete, patch=read_patch[0] if read_patch else None)
    bench.read(CORR_COMPLETE, 2, tick=complete, patch=patch)


def blocks_before(bench, second, count):
    """The timestamp count blocks ahead of the first block of second, where the case files place arms."""
    return bench.timeline.timestamp(bench.n(second) - count)


def number_ahead(bench, second, block):
    """The new weight-set number that the case writes HOLD_RELEASE_TICKS blocks ahead of an arm with codes.
    The host sends it with the rest of the set, so that the hold has ended before the codes arrive."""
    bench.arm(*bench.timeline.timestamp(bench.n(second, block) - HOLD_RELEASE_TICKS), timing="none")


def timed_read(bench, address, count, tick, offset=600_000, patch=None):
    """A register that changes with the ticks, read as the first request after tick."""
    bench.at(tick, offset)
    bench.read(address, count, tick=tick, patch=patch, timed=True)


def scenario_base(mode=200):
    """Position 3 of 8, B 50 ns late, a corrupt B frame, a corrupt ring frame, stalls, arms, replays and
    bank readouts."""
    bench = base_bench("base", mode=mode, b_late_ps=50_000, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n
    k = bench.k

    # Arms at 65 and 64 blocks before second 21 are accepted, and a repeated
    # arm gets the stored response instead of BUSY.
    bench.group("arms")
    armed = blocks_before(bench, 21, 64)
    bench.arm(*blocks_before(bench, 21, 65))
    bench.arm(*armed)
    bench.duplicate()
    bench.read(ARM_STATUS, 3, tick=n(*armed))

    bench.group("seated")
    bench.read(EPOCH, words=[1])
    bench.read(RING_CONFIG, tick=n(*armed))

    bench.group("inputs")
    timed_read(bench, INPUT_STATE, 1, n(20, 3))
    timed_read(bench, TIME_SECOND, 2, n(20, 4))
    timed_read(bench, CRC_ERRORS, 3, n(20, 12))
    timed_read(bench, INPUT_STATE, 1, n(20, 13))
    timed_read(bench, INPUT_STATE, 1, n(20, 36))

    bench.group("swapped")
    timed_read(bench, ARM_STATUS, 3, n(21, 2))
    bench.read(WEIGHT_ACTIVE + 256 * 5 + 64, 4, tick=n(21, 2))
    timed_read(bench, INPUT_STATE, 1, n(21, 4))
    timed_read(bench, CRC_ERRORS, 3, n(21, 14))

    readout(bench, 20, [(VALID_COUNT + 32 * (20 % 2), 32),
                        (CORRELATION + 0x8000 * (20 % 2) + 4 * (384 * 2 + 96 * 1 + 12 * k), 8),
                        (CORRELATION + 0x8000 * (20 % 2) + 4 * (384 * 7 + 96 * 2 + 12 * (k - 1) + 3), 8),
                        (SUBBAND_POWER + 0x2000 * (20 % 2) + 2 * (192 * 4 + 5), 6),
                        (SUBBAND_POWER + 0x2000 * (20 % 2) + 2 * (192 * 9 + 100), 4),
                        (BEAMLET_POWER + 0x800 * (20 % 2) + 2 * 10, 4)])

    # A weight arm 63 blocks before second 23 and a select arm for a second
    # already begun are refused with LATE.
    bench.group("late_arms")
    bench.arm(*blocks_before(bench, 23, 63))
    bench.arm(22, 1)
    bench.read(ARM_STATUS, 3, tick=n(22, 1))

    readout(bench, 21, [(VALID_COUNT + 32 * (21 % 2), 32),
                        (CORRELATION + 0x8000 * (21 % 2) + 4 * (384 * 0 + 96 * 3 + 12 * k + 4), 8),
                        (SUBBAND_POWER + 0x2000 * (21 % 2) + 2 * (192 * 1 + 5), 4),
                        (BEAMLET_POWER + 0x800 * (21 % 2) + 2 * 10, 8),
                        (BEAMLET_POWER + 0x800 * (21 % 2) + 2 * 200, 4)])
    final_reads(bench, n(22, 57))
    return bench


def pps_read(bench):
    """The PPS interval in core cycles, with the core clock at its nominal rate."""
    pair = sum(bench.short)
    cycles = pair * (256 if bench.mode == 200 else 320) / (1 + bench.station_ppb * 1e-9)
    bench.read_range(PPS_CYCLES, int(cycles - 3), int(cycles + 3))


def final_reads(bench, last, epoch=1, pps=True):
    bench.group("end")
    timed_read(bench, CRC_ERRORS, 3, last)
    timed_read(bench, SAT_COUNT, 1, last + 1, offset=2_500_000)
    timed_read(bench, INPUT_STATE, 1, last + 3)
    bench.read(EPOCH, words=[epoch])
    if pps:
        pps_read(bench)
    bench.end_at(last + 6)


def scenario_end(mode=200):
    """Position 7 of 8, the beamlet packets of both ports, ring adder saturation and a corrupt A frame."""
    bench = base_bench("end", "board_k7.json", 7, mode=mode, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n
    k = bench.k

    bench.group("arms")
    armed = blocks_before(bench, 21, 64)
    bench.arm(*blocks_before(bench, 21, 65))
    bench.arm(*armed)
    bench.read(ARM_STATUS, 3, tick=n(*armed))

    bench.group("inputs")
    timed_read(bench, INPUT_STATE, 1, n(20, 3))
    timed_read(bench, TIME_SECOND, 2, n(20, 4))
    timed_read(bench, INPUT_STATE, 1, n(21, 3))
    timed_read(bench, SAT_COUNT, 1, n(21, 10), offset=2_500_000)
    timed_read(bench, CRC_ERRORS, 3, n(21, 21))
    timed_read(bench, INPUT_STATE, 1, n(21, 22))

    readout(bench, 21, [(VALID_COUNT + 32 * (21 % 2), 32),
                        (BEAMLET_POWER + 0x800 * (21 % 2) + 2 * 80, 8),
                        (BEAMLET_POWER + 0x800 * (21 % 2) + 2 * 14, 4),
                        (SUBBAND_POWER + 0x2000 * (21 % 2) + 2 * (192 * 3 + 40), 4),
                        (CORRELATION + 0x8000 * (21 % 2) + 4 * (384 * 5 + 96 * 1 + 12 * 2), 16),
                        (CORRELATION + 0x8000 * (21 % 2) + 4 * (384 * 11 + 96 * 1 + 12 * k + 6), 8)])
    final_reads(bench, n(22, 57))
    return bench


def scenario_short_ring():
    """Position 1 of a ring of 3 with both filterbank links and the ring input running from position 0.
    Every frame sent is compared with the model, and the ring monitor checks that groups 2 to 6 are zero
    from the first frame on, while the ring input is unused and once it is used."""
    bench = base_bench("short_ring", "board_k1_ring3.json", 1, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n

    bench.group("inputs")
    bench.read(RING_CONFIG, words=[0x121])
    timed_read(bench, INPUT_STATE, 1, n(19, 30))
    timed_read(bench, INPUT_STATE, 1, n(20, 3))
    final_reads(bench, n(20, 10), pps=False)
    return bench


def scenario_b_on_time():
    """Position 3 with link B on time and a corrupt B frame, the board oscillator fast and the ring slow."""
    bench = base_bench("b_on_time", "board_k3_links.json", osc_ppb=70_000, station_ppb=-80_000, ring_ppb=90_000,
                       host_ppb=-40_000)
    n = bench.n
    bench.fault("b", "corrupt", n(20, 20))
    bench.group("inputs")
    timed_read(bench, INPUT_STATE, 1, n(20, 12))
    timed_read(bench, CRC_ERRORS, 3, n(20, 24))
    timed_read(bench, INPUT_STATE, 1, n(20, 26))
    timed_read(bench, INPUT_STATE, 1, n(21, 1))
    readout(bench, 20, [(VALID_COUNT + 32 * (20 % 2), 32),
                        (CORRELATION + 0x8000 * (20 % 2) + 4 * (384 * 8 + 96 * 2 + 12 * 3), 16),
                        (SUBBAND_POWER + 0x2000 * (20 % 2) + 2 * (192 * 9 + 0), 8)])
    final_reads(bench, n(21, 54))
    return bench


def scenario_b_late():
    """Link B 0.3 block late, beyond the 128-cycle limit, so it is never used, with a corrupt B frame."""
    bench = base_bench("b_late", "board_k3_links.json", b_late_ps=1_536_000, station_ppb=60_000)
    n = bench.n
    corrupt = n(20, 20)
    bench.fault("b", "corrupt", corrupt)

    # Every B frame arrives after its tick and disagrees with the next
    # block, so the model sees link B missing except for the rejected frame.
    bench.emulate_loss("b", 0, corrupt)
    bench.emulate_loss("b", corrupt + 1, 10_000)
    bench.group("inputs")
    timed_read(bench, INPUT_STATE, 1, n(20, 12))
    timed_read(bench, CRC_ERRORS, 3, n(20, 24))
    timed_read(bench, INPUT_STATE, 1, n(21, 3))
    readout(bench, 20, [(VALID_COUNT + 32 * (20 % 2), 32),
                        (CORRELATION + 0x8000 * (20 % 2) + 4 * (384 * 8 + 96 * 2 + 12 * 3), 16),
                        (SUBBAND_POWER + 0x2000 * (20 % 2) + 2 * (192 * 9 + 0), 8)])
    final_reads(bench, n(21, 54))
    return bench


def patch_field(shift, width, value, word=0):
    mask = ((1 << width) - 1) << shift

    def patch(words):
        words[word] = (words[word] & ~mask) | (value << shift)
        return words
    return patch


def patch_fields(*fields):
    def patch(words):
        for shift, width, value in fields:
            words = patch_field(shift, width, value)(words)
        return words
    return patch


RETRAIN_PS = 935_000_000            # reset request to a trained link


def rejoin_second(bench, n_reset):
    """The second from which a link reset in the frame of block n_reset is used again."""
    trained = n_reset + math.ceil(RETRAIN_PS / bench.block_ps)
    second = bench.timeline.timestamp(trained)[0] + 1
    assert bench.n(second) - 6 - trained >= 8, f"{bench.name}: a link reset at block {n_reset} retrains too close " \
                                                "to the end of its second"
    return second


def link_reset(bench, link, domain, n_reset):
    """A link domain held in reset for about 20 us in the frame of block n_reset. The link retrains for
    about 180 blocks (146 in 160 MHz mode), so the model sees it lost until shortly before the second in
    which it is used again, and it is Down while it retrains. Returns that second."""
    n = bench.n
    bench.group(f"{domain}_reset")
    bench.at(n_reset - 1)
    bench.write(DOMAIN_RESET, [1 << DOMAINS[domain]])
    bench.read(RESET_STATUS, words=[1 << DOMAINS[domain]], mask=0x7F)
    bench.write(DOMAIN_RESET, [0])
    rejoin = rejoin_second(bench, n_reset)
    lost_until = n(rejoin) - 6
    if link == "ring":
        first = n_reset - 2 - 2 * bench.k
        bench.emulate_loss("ring", first, lost_until - first)
    else:
        bench.emulate_loss(link, n_reset, lost_until - n_reset)
    return rejoin


def scenario_link_resets(mode=200):
    """Each link domain reset alone in mid-traffic through DOMAIN_RESET, then retrained and rejoined."""
    bench = base_bench("link_resets", "board_k3_links.json", mode=mode, station_ppb=80_000)
    n = bench.n
    timed_read(bench, INPUT_STATE, 1, n(20, 12))

    # The 160 MHz resets come earlier, because a block is longer and the
    # links would otherwise finish training just before a second boundary.
    first = (20, 20) if mode == 200 else (20, 14)
    second = (20, 30) if mode == 200 else (20, 18)
    rejoin = link_reset(bench, "a", "fb_a", n(*first))
    rejoin_ring = link_reset(bench, "ring", "ring_rx", n(*second))
    assert rejoin_ring == rejoin, "link A and the ring input rejoin in different seconds"
    bench.group("retraining")
    timed_read(bench, INPUT_STATE, 1, n(21, 50), patch=patch_fields((0, 2, 0), (4, 2, 0)))
    timed_read(bench, INPUT_STATE, 1, n(rejoin, 2))

    rejoin_b = link_reset(bench, "b", "fb_b", n(rejoin, 10))
    bench.group("retraining_b")
    timed_read(bench, INPUT_STATE, 1, n(rejoin + 1, 50), patch=patch_field(2, 2, 0))
    timed_read(bench, INPUT_STATE, 1, n(rejoin_b, 2))
    bench.group("cut_frames")
    for register in range(3):
        bench.read_range(CRC_ERRORS + register, 0, 1)
    bench.group("end")
    timed_read(bench, SAT_COUNT, 1, n(rejoin_b, 5), offset=2_500_000)
    bench.read(EPOCH, words=[1])
    bench.end_at(n(rejoin_b, 10))
    return bench


def ring_tx_reset(bench, n_reset, release_offset_ps):
    """ring_tx held in reset for about two blocks, released at an offset after a tick."""
    bench.group(f"ring_tx_reset_{n_reset}")
    bench.at(n_reset - 1)
    bench.ring_cut_window(n_reset - 1)
    bench.write(DOMAIN_RESET, [1 << DOMAINS["ring_tx"]])
    bench.read(RESET_STATUS, words=[1 << DOMAINS["ring_tx"]], mask=0x7F)
    bench.at(n_reset + 1, offset=release_offset_ps)
    bench.write(DOMAIN_RESET, [0])
    sent = n_reset - 2 - 2 * bench.k
    bench.ring_frames_optional(sent - 2, sent + 3)


def core_reset(bench, m, hold, gap_ps, epoch, in_reset=None):
    """Core reset from the frame of block m to the frame of block m + hold, so the last tick before it is
    m - 1 and the board seats again on block m + hold + 1. The release is followed by a write of the idle
    weight-set number gap_ps after it, which must be applied whole or refused whole. in_reset adds requests
    sent while the core is held. The model clears the board's path statistics after tick m - 1."""
    r = m + hold
    bench.group(f"core_reset_{m}")
    bench.remember(WEIGHT_SET_NUMBER)
    bench.at(m - 1)
    bench.ring_cut_window(m - 1)
    bench.write(DOMAIN_RESET, [1 << DOMAINS["core"]])
    bench.read(RESET_STATUS, words=[1 << DOMAINS["core"]], mask=0x7F)
    bench.read(TIME_SECOND, words=[0], status=IN_RESET)
    bench.write(WEIGHT_SET_NUMBER, [0x5A], status=IN_RESET, done=0)
    if in_reset is not None:
        in_reset()
    bench.at(r - 1)
    bench.release_then_access(WEIGHT_SET_NUMBER, True, 0x40 + epoch, gap_ps)
    bench.read(EPOCH, words=[epoch])
    return core_reset_seen(bench, m, hold)


def core_reset_seen(bench, m, hold, new_epoch=False):
    """What the model sees of a core reset from the frame of block m to that of m + hold, and the seat that
    follows. With new_epoch the model also moves its epoch on and marks both banks at the seat."""
    seat = m + hold + 1
    k = bench.k
    bench.emulate_loss("a", m, hold + 1)
    bench.emulate_loss("b", m, hold + 1)
    bench.emulate_loss("ring", m - 8, hold + 9)
    bench.disturb(m)
    bench.disturb(seat)
    bench.model_action(m - 1, lambda board: board.reset_statistics())
    if new_epoch:
        bench.model_action(seat - 1, lambda board: board.new_epoch())
    bench.seats.append(seat)
    bench.ring_frames_optional(m - 2 - 2 * k - 2, seat - 1, HEADER)
    return seat


def scenario_port_resets(mode=200):
    """The core reset across the first block of a second, further core resets with accesses at the
    release, ring_tx, eth and eth_rx resets alone in mid-traffic, and eth_rx reset pulses."""
    bench = base_bench("port_resets", "board_k3_links.json", mode=mode, station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n

    ring_tx_reset(bench, n(20, 10), 500_000)
    ring_tx_reset(bench, n(20, 20), 2_000_000)
    ring_tx_reset(bench, n(20, 30), 3_600_000)
    timed_read(bench, INPUT_STATE, 1, n(20, 55))

    # Core reset across the first block of second 21 (review finding 3).
    epoch = 2
    core_reset(bench, n(21) - 1, 3, 0, epoch)
    bench.group("after_core_reset")
    timed_read(bench, INPUT_STATE, 1, n(21, 30))

    # eth: the response to the write that sets the reset is lost, the
    # clearing write is repeated until its response comes.
    bench.group("eth_reset")
    bench.at(n(21, 40))
    bench.write_lost(DOMAIN_RESET, [1 << DOMAINS["eth"]])
    bench.wait(20_000_000)
    bench.write_retried(DOMAIN_RESET, [0])
    bench.read(RESET_STATUS, words=[0], mask=0x7F)
    bench.read(PACKET_DROPS, words=[0])

    # eth_rx: the PHY clock stops, the clock detector holds the domain, and
    # the first request after the clock returns is repeated until answered.
    bench.group("eth_rx_reset")
    bench.stop_host_clock(10_000_000)
    bench.write_retried(SCRATCH, [0x0E7A0001])
    bench.read(SCRATCH, words=[0x0E7A0001])

    # DOMAIN_RESET bit 6 only pulses eth_rx, so the write that sets it and
    # the next request are answered first time. A request sent right behind
    # the write, without waiting for its response, may meet the pulse and is
    # then repeated.
    bench.group("eth_rx_pulse")
    bench.write(DOMAIN_RESET, [1 << DOMAINS["eth_rx"]])
    bench.write(SCRATCH, [0x0E7A0002])
    bench.read(SCRATCH, words=[0x0E7A0002])
    bench.read(RESET_STATUS, words=[0], mask=0x7F)
    bench.read(DOMAIN_RESET, words=[0])
    bench.write_lost(DOMAIN_RESET, [1 << DOMAINS["eth_rx"]])
    bench.write_retried(SCRATCH, [0x0E7A0003])
    bench.read(SCRATCH, words=[0x0E7A0003])
    bench.read(RESET_STATUS, words=[0], mask=0x7F)
    bench.read(DOMAIN_RESET, words=[0])

    bench.at(n(22, 35))
    bench.read_range(CORR_COMPLETE, 0, 19)
    readout(bench, 22, [(VALID_COUNT + 32 * (22 % 2), 32),
                        (CORRELATION + 0x8000 * (22 % 2) + 4 * (384 * 1 + 96 * 2 + 12 * 3), 16),
                        (CORRELATION + 0x8000 * (22 % 2) + 4 * (384 * 6 + 96 * 0 + 12 * 2), 8),
                        (SUBBAND_POWER + 0x2000 * (22 % 2) + 2 * (192 * 2 + 0), 8)], epoch=epoch)

    # The first PPS edge after a core reset only starts the interval.
    pps_read(bench)
    for gap in (40_000, 80_000, 120_000, 160_000):
        epoch += 1
        core_reset(bench, n(21 + epoch, 25), 3, gap, epoch)
    final_reads(bench, n(21 + epoch, 50), epoch, pps=False)
    return bench


def scenario_readout(mode=200):
    """A long second read back through the control port: every cell and subband, the valid counts, the
    subband power of every path."""
    bench = base_bench("readout", "board_k3_long.json", mode=mode, station_ppb=40_000)
    n = bench.n
    k = bench.k
    bank = 20 % 2
    reads = [(VALID_COUNT + 32 * bank, 32)]
    for cell in range(12):
        for subband in range(4):
            source = (cell + 3 * subband) % 8
            column = 12 * source + 4 * (cell % 3)
            reads.append((CORRELATION + 0x8000 * bank + 4 * (384 * cell + 96 * subband + column), 16))
    for path in range(12):
        reads.append((SUBBAND_POWER + 0x2000 * bank + 2 * (192 * path + 4 * path), 8))
    reads.append((BEAMLET_POWER + 0x800 * bank + 2 * 4 * k, 16))
    readout(bench, 20, reads)
    final_reads(bench, n(22) - 6)
    return bench


def scenario_stale_entry():
    """Every frame of one buffer entry lost for blocks in a row. The ring loses the frames from (20, 1) to
    (21, 58), so the last frame received carries the block index of the slot at (21, 0) and again at
    (22, 0), where the input is back in use. Link A loses every fourth frame for five rounds."""
    bench = base_bench("stale_entry", "board_k3_links.json", station_ppb=80_000)
    n = bench.n

    # Two early frames are dropped so that frame (20, 0) lands in receive slot 3, which wins the lookup
    # over the slot of (22, 0) when both match.
    bench.fault("ring", "drop", n(19, 56), 2)
    bench.fault("ring", "drop", n(20, 1), n(21, 59) - n(20, 1))
    bench.group("ring_lost")
    timed_read(bench, INPUT_STATE, 1, n(20, 40))
    for block in (7, 8, 9):
        timed_read(bench, INPUT_STATE, 1, n(21, block))

    for block in range(20, 40, 4):
        bench.fault("a", "drop", n(21, block))
    bench.group("a_entry_lost")
    timed_read(bench, INPUT_STATE, 1, n(21, 22))
    timed_read(bench, INPUT_STATE, 1, n(21, 38))
    timed_read(bench, INPUT_STATE, 1, n(22, 2))
    timed_read(bench, INPUT_STATE, 1, n(22, 7))
    final_reads(bench, n(22, 10))
    return bench


def session_word(bench, n):
    """The session that a sync draws while tick n is the latest."""
    second, block = bench.timeline.timestamp(n)
    return 1 << 31 | (second & 0x1FFF) << 18 | block


CTRL_RESET = 0x80
OP_WRITE = 2

# Host gaps from the end of the response to a ctrl reset write to the sync sent after it. The reset ends
# about 41.1 us after that response, and the sync must meet the release from both sides.
RELEASE_GAPS_PS = [40_900_000 + 40_000 * step for step in range(8)]


def scenario_ctrl_reset_in_flight():
    """A ctrl reset alone in mid-traffic. Copies of a sync and a write held by the host are dropped while ctrl
    is in reset and delivered again after it: the sync executes and the write is refused. Syncs sent at
    steps of one ctrl cycle across the end of further resets are either dropped whole or taken."""
    bench = base_bench("ctrl_reset_in_flight", "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n

    # The power-on sync comes before the timebase is seated.
    bench.check_session(1, 0x80000001)
    timed_read(bench, INPUT_STATE, 1, n(20, 5))

    bench.group("seated_sync")
    bench.at(n(20, 8))
    bench.sync()
    bench.check_session(session_word(bench, n(20, 8)))
    bench.hold(0)
    bench.write(SCRATCH, [0xC7A10001])
    bench.hold(1)
    bench.write(SCRATCH, [0xC7A10002])

    bench.group("copies_in_reset")
    bench.write(DOMAIN_RESET, [CTRL_RESET])
    bench.deliver(0, wait_ps=10_000_000)
    bench.deliver(1, wait_ps=10_000_000)
    bench.wait(30_000_000)

    bench.group("copies_after_reset")
    bench.read(RESET_STATUS, words=[0], status=BAD_SESSION)
    bench.deliver(0, OK, wait_ps=20_000_000)
    bench.deliver(1, BAD_SESSION, wait_ps=20_000_000)
    bench.read(SCRATCH, words=[0], status=BAD_SESSION)
    bench.sync()
    bench.read(SCRATCH, words=[0xC7A10002])
    bench.read(RESET_STATUS, words=[0x80], mask=0xFF)
    bench.read(RESET_STATUS, words=[0], mask=0xFF)
    bench.read(DOMAIN_RESET, words=[0])
    bench.read(RING_CONFIG, tick=n(20, 8))
    timed_read(bench, INPUT_STATE, 1, n(20, 50))

    bench.group("first_cycle")
    for gap in RELEASE_GAPS_PS:
        bench.ctrl_reset_then_sync(gap)
    bench.release_straddled()
    bench.read(RESET_STATUS, words=[0x80], mask=0xFF)
    bench.write(SCRATCH, [0xC7A10003])
    bench.read(SCRATCH, words=[0xC7A10003])

    bench.group("after")
    timed_read(bench, INPUT_STATE, 1, n(23, 40))
    final_reads(bench, n(23, 50))
    return bench


# The previous configuration runs the same script up to its seated sync, with the station six seconds
# earlier, so that its whole run lies before the power-on of the one under test.
REBOOT_SHIFT = 6
REBOOT_WRITE = 0xB0070001


def reboot_bench(name, shift):
    bench = base_bench(name, "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
    second, block = bench.case["start"]
    bench.case["start"] = [second - shift, block]
    bench.timeline = Timeline(bench.mode, tuple(bench.case["start"]), bench.short)
    return bench


def scenario_session_reboot_previous():
    bench = reboot_bench("session_reboot_previous", REBOOT_SHIFT)
    n = bench.n
    second = 20 - REBOOT_SHIFT
    timed_read(bench, INPUT_STATE, 1, n(second, 5))
    bench.group("seated_sync")
    bench.at(n(second, 8))
    bench.sync()
    bench.check_session(session_word(bench, n(second, 8)))
    bench.write(SCRATCH, [REBOOT_WRITE])
    bench.read(SCRATCH, words=[REBOOT_WRITE])
    bench.end_at(n(second, 20))
    return bench


def previous_session(log):
    """The seated session of the previous configuration and the sequence number of its write."""
    session = sequence = None
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if fields[1:2] == ["session"] and int(fields[2], 16) >> 31:
            session = int(fields[2], 16)
        elif session is not None and fields[1:2] == ["response"] and int(fields[7], 16) == SCRATCH:
            sequence = int(fields[5], 16)
            break
    if session is None or sequence is None:
        raise RuntimeError(f"{log}: no seated session and write of the previous configuration")
    return session, sequence


def scenario_session_reboot():
    """The replay control_session_reused across a reboot. The previous configuration syncs once seated and
    writes SCRATCH. The board is then powered on again while the station runs on, and the same sync reaches
    it at the same ctrl cycle after configuration, followed by a stale copy of the write."""
    bench = reboot_bench("session_reboot", 0)
    n = bench.n
    bench.known_session("PREVIOUS_SESSION")
    timed_read(bench, INPUT_STATE, 1, n(20, 5))

    bench.group("stale_sync")
    bench.at(n(20, 8))
    bench.sync()
    bench.check_session(session_word(bench, n(20, 8)))
    bench.stale_request(OP_WRITE, "PREVIOUS_SESSION", "PREVIOUS_SEQUENCE", SCRATCH, REBOOT_WRITE, BAD_SESSION)
    bench.read(SCRATCH, words=[0x5EED0001])
    final_reads(bench, n(20, 30))

    def prepare(workdir):
        workdir = Bench.prepare(bench, workdir)
        previous = scenario_session_reboot_previous()
        previous.t0, previous.fixed_t0 = bench.t0, True
        previous.prepare(workdir / "previous")
        run_command, _ = build(previous.short)
        passed, failed, elapsed, _ = simulate(run_command, workdir / "previous", 3600)
        if failed or not passed:
            raise RuntimeError(f"previous configuration: {passed} passed, {failed} failed, see {workdir}/previous")
        session, sequence = previous_session(workdir / "previous" / "host_seen.txt")
        host = workdir / "host.txt"
        host.write_text(host.read_text().replace("PREVIOUS_SESSION", f"{session:x}")
                        .replace("PREVIOUS_SEQUENCE", f"{sequence:x}"))
        with open(workdir / "notes.txt", "a") as handle:
            handle.write(f"previous configuration: {passed} passed in {elapsed:.0f} s, session {session:08x}, "
                         f"write sequence number {sequence:08x}\n")
        return workdir

    bench.prepare = prepare
    return bench


def scenario_mid_second_release():
    """Inputs that turn good in mid-second: the first frames after power-on, a core reset released in
    mid-second, and one released so that the first good frames are those of block 0."""
    bench = base_bench("mid_second_release", "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n

    bench.group("power_on_seat")
    timed_read(bench, INPUT_STATE, 1, n(19, 57))
    timed_read(bench, INPUT_STATE, 1, n(20, 14))

    core_reset(bench, n(20, 20), 3, 0, 2)
    bench.group("mid_second")
    timed_read(bench, INPUT_STATE, 1, n(20, 40))
    timed_read(bench, INPUT_STATE, 1, n(20, 52))

    # The board seats on (21, 0), so its inputs wait for the second after.
    core_reset(bench, n(21) - 4, 3, 80_000, 3)
    bench.group("first_block")
    timed_read(bench, INPUT_STATE, 1, n(21, 10))
    timed_read(bench, INPUT_STATE, 1, n(21, 57))
    timed_read(bench, INPUT_STATE, 1, n(22, 2))
    final_reads(bench, n(22, 10), epoch=3, pps=False)
    return bench


# CONTROL PORT REQUESTS
PREAMBLE = bytes([0x55] * 7 + [0xD5])
BROADCAST = 0xFFFFFFFFFFFF
STRAP_MAC = 0x025042460000
STRAP_IP = 0x0A000010


def control_frame(identity, opcode=2, address=SCRATCH, words=(), count=None, magic=0x5042, version=1,
                  dest_mac=None, ethertype=0x0800, vlan=False, version_ihl=None, options=b"", fragment=0,
                  protocol=17, dest_ip=None, total_delta=0, udp_delta=0, dest_port=None, pad_to=60,
                  preamble=PREAMBLE, payload_extra=b""):
    """A request frame from the host, field by field, without its FCS. identity is the board's MAC, IP
    and control port. The session and sequence number are left zero for the host to fill in."""
    mac, ip, port = identity
    if count is None:
        count = len(words) if opcode == 2 else 1
    payload = (magic.to_bytes(2, "big") + bytes([version, opcode]) + bytes(8) + address.to_bytes(4, "big")
               + count.to_bytes(2, "big") + bytes(2) + b"".join(w.to_bytes(4, "big") for w in words)
               + payload_extra)
    udp_length = 8 + len(payload) + udp_delta
    udp = (HOST_PORT.to_bytes(2, "big") + (port if dest_port is None else dest_port).to_bytes(2, "big")
           + (udp_length & 0xFFFF).to_bytes(2, "big") + bytes(2) + payload)
    header_length = 20 + len(options)
    total = header_length + len(udp) + total_delta
    if version_ihl is None:
        version_ihl = 0x40 | header_length // 4
    ipv4 = (bytes([version_ihl, 0])
            + (total & 0xFFFF).to_bytes(2, "big") + (0x1234).to_bytes(2, "big") + fragment.to_bytes(2, "big")
            + bytes([64, protocol]) + bytes(2) + HOST_IP.to_bytes(4, "big")
            + (ip if dest_ip is None else dest_ip).to_bytes(4, "big") + options)
    ethernet = ((mac if dest_mac is None else dest_mac).to_bytes(6, "big") + HOST_MAC.to_bytes(6, "big")
                + ((0x8100).to_bytes(2, "big") + (5).to_bytes(2, "big") if vlan else b"")
                + ethertype.to_bytes(2, "big"))
    body = ethernet + ipv4 + udp
    body += bytes(max(0, pad_to - len(body)))
    ip_at = len(preamble) + len(ethernet)
    udp_at = ip_at + len(ipv4)
    return {"data": preamble + body, "body_at": len(preamble), "ip_at": ip_at, "udp_at": udp_at,
            "session_at": udp_at + 12, "sequence_at": udp_at + 16}


def arp_frame(target_ip, dest_mac=BROADCAST, operation=1, pad_to=60):
    """An ARP request from the host for target_ip."""
    body = (dest_mac.to_bytes(6, "big") + HOST_MAC.to_bytes(6, "big") + (0x0806).to_bytes(2, "big")
            + bytes.fromhex("000108000604") + operation.to_bytes(2, "big") + HOST_MAC.to_bytes(6, "big")
            + HOST_IP.to_bytes(4, "big") + bytes(6) + target_ip.to_bytes(4, "big"))
    body += bytes(max(0, pad_to - len(body)))
    return {"data": PREAMBLE + body, "body_at": len(PREAMBLE), "ip_at": -1, "udp_at": -1, "session_at": -1,
            "sequence_at": -1}


def control_bench(name, case_file, position, **settings):
    """Power-on with requests before any sync and arms before the board has seated."""
    bench = Bench(name, case_file, position, **settings)
    bench.group("before_sync")
    bench.at_time(60_000_000)
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00, status=BAD_SESSION)
    bench.write(SCRATCH, [0x0BAD5E55], status=BAD_SESSION, done=0)
    bench.write(ARM_WEIGHTS, [21], status=BAD_SESSION, done=0)
    bench.sync()
    bench.read(SCRATCH, words=[0])
    bench.read(RESET_STATUS, words=[0x87], mask=0xFF)
    bench.group("unseated")
    bench.write(ARM_WEIGHTS, [21], status=UNSEATED, done=0)
    bench.write(ARM_SELECT, [21], status=UNSEATED, done=0)
    bench.read(ARM_STATUS, words=[0], mask=0x3)
    return bench


def scenario_ctrl_frames():
    """Malformed and refused requests at position 3: framing, ARP, IPv4 and UDP faults, protocol refusals,
    the register map, weight checks, the flash registers while the flash is busy, and a change of the
    board's own identity."""
    bench = control_bench("ctrl_frames", "board_k3_links.json", 3, station_ppb=40_000)
    n = bench.n
    strap = (STRAP_MAC + 3, STRAP_IP + 3, CONTROL_PORT)
    bench.group("configuration")
    bench.configure()

    # Each frame that must be dropped writes SCRATCH, so a read afterwards
    # shows that none of them was executed.
    bench.group("framing")
    bench.at(n(19, 58))
    bench.write(SCRATCH, [0x600D0000])

    def bad(tag, **fields):
        return control_frame(strap, words=[0xDEAD0000 + tag], **fields)

    bench.raw(bad(1), DROPPED, flags=RAW_IP_SUM | RAW_BAD_FCS)
    bench.raw(bad(2), DROPPED, flags=RAW_IP_SUM | RAW_RX_ERROR)
    runt = bad(3)
    runt["data"] = runt["data"][:8 + 40]
    bench.raw(runt, DROPPED)
    bench.raw(bad(4, pad_to=2100), DROPPED)
    bench.raw(bad(5, preamble=bytes([0x55, 0x55, 0x5A, 0x55, 0xD5])), DROPPED)
    preamble_only = bad(6)
    preamble_only["data"] = bytes([0x55] * 6)
    bench.raw(preamble_only, DROPPED, flags=RAW_NO_FCS)
    bench.read(SCRATCH, words=[0x600D0000])
    bench.raw(control_frame(strap, words=[0x600D0001], pad_to=1514), OK, done=1)
    bench.raw(control_frame(strap, words=[0x600D0002], preamble=bytes([0xD5])), OK, done=1)
    bench.raw(control_frame(strap, words=[0x600D0003], preamble=bytes([0x55, 0x55, 0xD5])), OK, done=1)
    bench.read(SCRATCH, words=[0x600D0003])

    bench.group("ethernet")
    bench.raw(bad(7, ethertype=0x86DD), DROPPED)
    bench.raw(bad(8, vlan=True), DROPPED)
    bench.raw(bad(9, dest_mac=BROADCAST), DROPPED)
    bench.raw(bad(10, dest_mac=0x025042460004), DROPPED)
    bench.read(SCRATCH, words=[0x600D0003])

    bench.group("arp")
    bench.raw(arp_frame(strap[1]), ARP_REPLY)
    bench.raw(arp_frame(strap[1], dest_mac=strap[0]), ARP_REPLY)
    bench.raw(arp_frame(strap[1] + 1), DROPPED)
    bench.raw(arp_frame(strap[1], dest_mac=0x025042460004), DROPPED)
    bench.raw(arp_frame(strap[1], operation=2), DROPPED)
    bench.raw(arp_frame(strap[1], pad_to=0), DROPPED)
    bench.raw(arp_frame(strap[1]), DROPPED, flags=RAW_BAD_FCS)

    bench.group("ipv4")
    bench.raw(bad(11), DROPPED, flags=RAW_IP_SUM | RAW_BAD_IP_SUM)
    bench.raw(bad(12, total_delta=4), DROPPED)
    bench.raw(bad(13, total_delta=-4), DROPPED)
    bench.raw(bad(14, total_delta=200, pad_to=400), DROPPED)
    bench.raw(bad(15, fragment=0x2000), DROPPED)
    bench.raw(bad(16, fragment=0x0004), DROPPED)
    bench.raw(bad(17, options=bytes([0x94, 0x04, 0x00, 0x00])), DROPPED)
    bench.raw(bad(18, version_ihl=0x65), DROPPED)
    bench.raw(bad(19, protocol=6), DROPPED)
    bench.raw(bad(20, dest_ip=strap[1] + 1), DROPPED)
    bench.raw(bad(21, dest_ip=0xFFFFFFFF), DROPPED)
    bench.read(SCRATCH, words=[0x600D0003])
    bench.raw(control_frame(strap, words=[0x600D0004], fragment=0x4000), OK, done=1)
    bench.read(SCRATCH, words=[0x600D0004])

    bench.group("udp")
    bench.raw(bad(22, dest_port=CONTROL_PORT + 1), DROPPED)
    bench.raw(bad(23, udp_delta=-4), DROPPED)
    bench.raw(bad(24, udp_delta=4, total_delta=4), DROPPED)
    bench.raw(bad(25, udp_delta=-12, total_delta=-12), DROPPED)
    bench.read(SCRATCH, words=[0x600D0004])
    bench.raw(control_frame(strap, words=[0x600D0005]), OK, done=1, flags=RAW_IP_SUM | RAW_UDP_SUM)
    bench.read(SCRATCH, words=[0x600D0005])

    # A refusal moves no sequence number, so a repeat of the last executed
    # request after one still gets its stored response.
    bench.group("bad_request")
    bench.raw(bad(26, magic=0x5043), BAD_REQUEST)
    bench.raw(bad(27, version=2), BAD_REQUEST)
    bench.raw(bad(28, opcode=4), BAD_REQUEST)
    bench.raw(bad(29, opcode=0), BAD_REQUEST)
    bench.raw(control_frame(strap, opcode=1, address=SCRATCH, count=0), BAD_REQUEST)
    bench.raw(control_frame(strap, opcode=1, address=SCRATCH, count=257), BAD_REQUEST)
    bench.raw(control_frame(strap, opcode=3, address=0, count=2), BAD_REQUEST, session=SESSION_NONE)
    bench.raw(bad(30, count=2), BAD_REQUEST)
    bench.raw(bad(31, payload_extra=bytes(4)), BAD_REQUEST)
    bench.raw(control_frame(strap, opcode=1, address=SCRATCH, payload_extra=bytes(4)), BAD_REQUEST)
    bench.raw(bad(32, magic=0x5043), BAD_REQUEST, session=SESSION_FLIPPED, session_value=0x00010000)
    bench.write(SCRATCH, [0x600D0006])
    bench.raw(bad(33, opcode=4), BAD_REQUEST)
    bench.duplicate()
    bench.read(SCRATCH, words=[0x600D0006])

    bench.group("sessions")
    bench.write(SCRATCH, [0x600D0007])
    bench.raw(bad(34), BAD_SESSION, session=SESSION_FLIPPED, session_value=0x00010000)
    bench.duplicate()
    bench.raw(bad(35), BAD_SESSION, session=SESSION_NONE)
    bench.sync()
    bench.raw(bad(36), BAD_SESSION, session=SESSION_PREVIOUS)
    bench.raw(control_frame(strap, opcode=1, address=SCRATCH), BAD_SESSION, session=SESSION_PREVIOUS)
    bench.read(SCRATCH, words=[0x600D0007])

    bench.group("no_register")
    for address in (0x0009, 0x000F, 0x00FF, 0x0140, 0x1000 + 192, 0x1C00 + 192, 0x4000 + 11 * 256 + 200, 0x4C00 + 192,
                    0x10040, 0x20000 + 0x4800, 0x28000 + 0x4800, 0x41200, 0x48300, 0x80000, 0xFFFFFFFF):
        bench.read_partial(address, 1, BAD_ADDRESS, [])
    bench.read(GRID_MANTISSA, tick=n(19, 58))
    bench.read(GRID_EXPONENT_POL, tick=n(19, 58))
    for address in (0x0009, 0x00FF, 0x1000 + 192, 0x10040, 0xFFFFFFFF):
        bench.write(address, [1], status=BAD_ADDRESS, done=0)
    bench.write(PPS_OFFSET, [0xFFFF0000 | 1000])
    bench.write(SAT_COUNT, [0])
    bench.read_partial(REQUANT_SHIFT, 3, BAD_ADDRESS, [6, 1000])

    # The statuses come from the model, which must give the READ_ONLY that
    # the interface fixes.
    bench.group("read_only")
    for address in (IMAGE_ID, BUILD_ID, BOARD_ID, TIME_SECOND, TIME_BLOCK, EPOCH, PPS_CYCLES, INPUT_STATE,
                    CRC_ERRORS, RESET_STATUS, PACKET_DROPS, ARM_STATUS, ARMED_SECOND, CORR_COMPLETE, CORR_FLAGS,
                    FLASH_STATUS, WEIGHT_ACTIVE, VALID_COUNT, CORRELATION, SUBBAND_POWER, BEAMLET_POWER):
        bench.model_write(n(19, 58), address, 0, status="READ_ONLY")
    for address in (REBOOT, ARM_WEIGHTS, ARM_SELECT, DISARM, FLASH_COMMAND):
        bench.read(address, words=[0])
    bench.write(SCRATCH, [0x600D0008, 0x600D0009, 0x0170], status=READ_ONLY, done=1)
    bench.read(SCRATCH, 3, words=[0x600D0008, 3, 0x0173])
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00)

    # I^2 + Q^2 = 2^30 is the largest weight accepted.
    bench.group("weights")
    path_2 = WEIGHT + 2 * 256
    bench.write(path_2, [0x40000000, 0x5A825A82, 0x5A835A83, 0x00010001], status=RANGE, done=2)
    bench.read(path_2, 4, words=[0x40000000, 0x5A825A82, 0, 0])
    for word, status in ((0x80000000, OK), (0x00008000, OK), (0x80000001, RANGE), (0x00018000, RANGE),
                         (0x7FFF7FFF, RANGE), (0x80008000, RANGE), (0xA57E5A82, OK), (0xA57DA57D, RANGE)):
        bench.write(path_2 + 8, [word], status=status, done=int(status == OK))
    bench.read(path_2 + 8, words=[0xA57E5A82])
    bench.write(SELECT_SLOTS, [0x000000C0], status=RANGE, done=0)
    bench.write(SELECT_SLOTS, [0xC0000000], status=RANGE, done=0)
    bench.read(SELECT_SLOTS, words=[0x03020100])

    # An erase in the unused range keeps the flash busy through the group,
    # and the erase keeps its address when FLASH_ADDRESS is written.
    bench.group("flash_busy")
    flash_command(bench, ERASE_SECTOR, BUSY_SECTOR)
    bench.write(FLASH_ADDRESS, [0xFF123456])
    bench.read(FLASH_ADDRESS, words=[0x123456])
    bench.write(FLASH_COMMAND, [1], status=BUSY, done=0)
    bench.read(FLASH_STATUS, words=[3], mask=0x3)
    bench.read(FLASH_PAGE, words=[0], status=BUSY)
    bench.write(FLASH_PAGE + 5, [0x12345678], status=BUSY, done=0)
    flash_idle(bench, FLASH_ERASE_PS, 2)
    bench.read(SCRATCH, words=[0x600D0008])
    bench.after_run.append(lambda workdir: flash_array_check(workdir, [BUSY_SECTOR], []))

    # The response to a write of the identity comes from the new identity,
    # and the host addresses the board by it from then on.
    bench.group("identity")
    new_mac, new_ip, new_port = 0x0250424601A3, 0x0A000113, 4700
    bench.identity(strap[0], strap[1], new_port, responses_only=True)
    bench.write(CTRL_UDP_PORT, [new_port])
    bench.identity(strap[0], strap[1], new_port)
    bench.raw(control_frame(strap, words=[0xDEAD0040]), DROPPED)
    bench.write(SCRATCH, [0x600D000A])
    bench.identity(strap[0], new_ip, new_port, responses_only=True)
    bench.write(IP_ADDRESS, [new_ip])
    bench.identity(strap[0], new_ip, new_port)
    bench.raw(arp_frame(strap[1]), DROPPED)
    bench.raw(control_frame((strap[0], strap[1], new_port), words=[0xDEAD0041]), DROPPED)
    bench.identity(new_mac, new_ip, new_port, responses_only=True)
    bench.write(MAC_HI, [new_mac >> 32, new_mac & 0xFFFFFFFF])
    bench.identity(new_mac, new_ip, new_port)
    bench.raw(arp_frame(new_ip), ARP_REPLY)
    bench.raw(control_frame((strap[0], new_ip, new_port), words=[0xDEAD0042]), DROPPED)
    bench.raw(control_frame((new_mac, new_ip, new_port), words=[0x600D000B]), OK, done=1)
    bench.read(MAC_HI, 4, words=[new_mac >> 32, new_mac & 0xFFFFFFFF, new_ip, new_port])
    bench.read(SCRATCH, words=[0x600D000B])
    bench.identity(*strap, responses_only=True)
    bench.write(MAC_HI, [0xABCD0000 | strap[0] >> 32, strap[0] & 0xFFFFFFFF, strap[1], 0x10000 | CONTROL_PORT])
    bench.identity(*strap)
    bench.read(MAC_HI, 4, words=[strap[0] >> 32, strap[0] & 0xFFFFFFFF, strap[1], CONTROL_PORT])
    bench.raw(arp_frame(strap[1]), ARP_REPLY)

    bench.group("destination")
    bench.read(DEST_MAC_HI, 5, words=[0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 4661, 4662])
    bench.write(DEST_MAC_HI, [0x12340002, 0x0000BE03, 0x0A000003, 0xABCD1389, 5002])
    bench.read(DEST_MAC_HI, 6, words=[0x0002, 0x0000BE03, 0x0A000003, 0x1389, 5002, 0])
    bench.write(DEST_MAC_HI, [0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 4661, 4662])

    final_reads(bench, n(23, 50))
    return bench


def scenario_ctrl_arms():
    """Position 7 under a new board and destination identity: late and racing arms, writes to an armed
    bank, and the beamlet packets from the new identity."""
    bench = control_bench("ctrl_arms", "board_k7.json", 7, station_ppb=-40_000, ring_ppb=30_000)
    n = bench.n
    strap = (STRAP_MAC + 7, STRAP_IP + 7, CONTROL_PORT)
    board_mac, board_ip = 0x02504246A107, 0x0A000217
    dest_mac, dest_ip, dest_ports = 0x02000000BE07, 0x0A000003, (5001, 5002)

    bench.group("identity")
    bench.identity(board_mac, board_ip, CONTROL_PORT, responses_only=True)
    bench.write(MAC_HI, [board_mac >> 32, board_mac & 0xFFFFFFFF, board_ip])
    bench.identity(board_mac, board_ip, CONTROL_PORT)
    bench.write(DEST_MAC_HI, [dest_mac >> 32, dest_mac & 0xFFFFFFFF, dest_ip, *dest_ports])
    bench.read(MAC_HI, 10, words=[board_mac >> 32, board_mac & 0xFFFFFFFF, board_ip, CONTROL_PORT, dest_mac >> 32,
                                  dest_mac & 0xFFFFFFFF, dest_ip, *dest_ports, 0])
    bench.raw(arp_frame(board_ip), ARP_REPLY)
    bench.raw(arp_frame(strap[1]), DROPPED)
    bench.packet_identity = (dest_mac, board_mac, board_ip, dest_ip, dest_ports)
    bench.group("configuration")
    bench.configure()

    # Both kinds are armed for second 21 by the case. A second arm of either
    # kind and every write to an armed bank are refused, reads are not.
    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    bench.group("racing_arms")
    bench.at(n(20, 1))
    bench.write(ARM_WEIGHTS, [22], status=BUSY, done=0)
    bench.write(ARM_SELECT, [21], status=BUSY, done=0)
    bench.write(ARM_WEIGHTS, [21], status=BUSY, done=0)
    bench.write(WEIGHT + 5 * 256 + 7, [0x00010001, 0x00020002, 0x00030003], status=ARMED, done=0)
    bench.write(WEIGHT_SET_NUMBER, [0x33], status=ARMED, done=0)
    bench.write(SELECT_SLOTS, [0x03020100], status=ARMED, done=0)
    bench.write(SELECT_SET_NUMBER, [0x44], status=ARMED, done=0)
    bench.write(SCRATCH, [0x5EED0001, 0x5EED0002], status=READ_ONLY, done=1)
    bench.read(WEIGHT + 5 * 256 + 7, 3, tick=n(20, 1))
    bench.read(ARM_STATUS, 3, tick=n(20, 1))
    bench.read(WEIGHT_SET_NUMBER, 3, tick=n(20, 1))

    bench.group("inputs")
    timed_read(bench, INPUT_STATE, 1, n(20, 20))
    timed_read(bench, TIME_SECOND, 2, n(20, 21))

    # After the swap the old active bank is the idle one and takes writes.
    # Arms for the second that has begun, or 58 blocks ahead, are late.
    bench.group("after_swap")
    timed_read(bench, ARM_STATUS, 3, n(21, 2))
    bench.write(ARM_WEIGHTS, [21], status=LATE, done=0)
    bench.write(ARM_SELECT, [21], status=LATE, done=0)
    bench.write(ARM_WEIGHTS, [22], status=LATE, done=0)
    bench.write(ARM_SELECT, [20], status=LATE, done=0)
    bench.read(ARM_STATUS, words=[0], mask=0x3)
    bench.write(WEIGHT + 1 * 256 + 5, [0x12345678])
    bench.read(WEIGHT + 1 * 256 + 5, words=[0x12345678])
    bench.read(WEIGHT_ACTIVE + 1 * 256 + 5, tick=n(21, 2))
    bench.write(WEIGHT_SET_NUMBER, [0x22])
    bench.read(WEIGHT_SET_NUMBER, words=[0x22])

    # Arms for 23 are accepted and withdrawn before they could swap, so the
    # model, which never sees them, still holds for the rest of the case.
    bench.group("disarm")
    bench.write(ARM_WEIGHTS, [23])
    bench.write(ARM_SELECT, [23])
    bench.write(ARM_SELECT, [24], status=BUSY, done=0)
    bench.read(ARM_STATUS, words=[3], mask=0x3)
    bench.read(ARMED_SECOND, 2, words=[23, 23])
    bench.write(WEIGHT + 1 * 256 + 5, [0], status=ARMED, done=0)
    bench.write(WEIGHT_SET_NUMBER, [0], status=ARMED, done=0)
    bench.write(SELECT_SLOTS, [0x03020100], status=ARMED, done=0)
    bench.write(DISARM, [1])
    bench.read(ARM_STATUS, words=[2], mask=0x3)
    bench.write(WEIGHT + 1 * 256 + 5, [0])
    bench.write(WEIGHT_SET_NUMBER, [0])
    bench.write(DISARM, [2])
    bench.read(ARM_STATUS, words=[0], mask=0x3)
    bench.read(ARMED_SECOND, 2, words=[0, 0])

    final_reads(bench, n(21, 40))
    return bench


def scenario_ctrl_limits():
    """An oversized frame and a request with a wrong nonzero UDP checksum, both dropped."""
    bench = control_bench("ctrl_limits", "board_k3_links.json", 3, station_ppb=40_000)
    n = bench.n
    strap = (STRAP_MAC + 3, STRAP_IP + 3, CONTROL_PORT)
    bench.group("configuration")
    bench.configure()
    bench.group("misses")
    bench.at(n(19, 58))
    bench.write(SCRATCH, [0x600D0000])
    bench.raw(control_frame(strap, words=[0xDEAD0001], pad_to=1515), DROPPED)
    bench.read(SCRATCH, words=[0x600D0000])
    bench.raw(control_frame(strap, words=[0xDEAD0002]), DROPPED, flags=RAW_IP_SUM | RAW_UDP_SUM | RAW_BAD_UDP_SUM)
    bench.read(SCRATCH, words=[0x600D0000])
    final_reads(bench, n(20, 30))
    return bench


# A frame of the largest size that the control port takes, 1,514 bytes without the FCS, and one byte more.
LONGEST_FRAME = 1514
# The last frame of a reset burst starts this long after the response to the reset write, 3 us before the
# reset ends, and ends 9 us after it.
BURST_LAST_PS = 38_000_000


def scenario_ctrl_reset_flood():
    """Long and oversized frames back to back at line rate behind a write of DOMAIN_RESET bit 7: the first is
    under way when the ctrl reset starts and the last ends after it. None may be answered or executed, and the
    port answers normally afterwards."""
    bench = control_bench("ctrl_reset_flood", "board_k3_links.json", 3, station_ppb=40_000)
    n = bench.n
    strap = (STRAP_MAC + 3, STRAP_IP + 3, CONTROL_PORT)
    bench.group("configuration")
    bench.configure()

    bench.group("flood")
    bench.at(n(19, 58))
    bench.write(SCRATCH, [0x600D0000])
    bench.burst([
        (control_frame(strap, words=[0xF100D001], pad_to=LONGEST_FRAME), DROPPED, 0, SESSION_CURRENT),
        (control_frame(strap, opcode=3, pad_to=LONGEST_FRAME + 1), DROPPED, 0, SESSION_NONE),
        (control_frame(strap, opcode=3, pad_to=LONGEST_FRAME), DROPPED, 0, SESSION_NONE),
        (arp_frame(STRAP_IP + 3, pad_to=LONGEST_FRAME), DROPPED, 0, SESSION_NONE),
    ], reset=True, limit_ps=BURST_LAST_PS, wait_ps=60_000_000)

    bench.group("after_reset")
    bench.read(SCRATCH, words=[0], status=BAD_SESSION)
    bench.sync()
    bench.read(SCRATCH, words=[0x600D0000])
    bench.read(RESET_STATUS, words=[0x80], mask=0xFF)
    bench.raw(arp_frame(STRAP_IP + 3), ARP_REPLY)
    bench.raw(control_frame(strap, words=[0x600D0001], pad_to=LONGEST_FRAME), OK, done=1)
    bench.read(SCRATCH, words=[0x600D0001])
    final_reads(bench, n(21, 10))
    return bench


def scenario_ctrl_fifo_full():
    """A read of 64 correlator words holds the parser for about 90 us while long writes follow it back to
    back. The second of them finds the request FIFO full and is dropped whole, the next starts while its closing
    word waits and is dropped too, and the read and the first write are answered. The port then answers
    normally."""
    bench = control_bench("ctrl_fifo_full", "board_k3_links.json", 3, station_ppb=40_000)
    n = bench.n
    strap = (STRAP_MAC + 3, STRAP_IP + 3, CONTROL_PORT)
    bench.group("configuration")
    bench.configure()

    bench.group("fill")
    bench.at(n(19, 58))
    bench.write(SCRATCH, [0x600D0000])
    bench.burst([
        (control_frame(strap, opcode=1, address=CORRELATION, count=64), OK, 64, SESSION_CURRENT),
        (control_frame(strap, words=[0xF1F00001], pad_to=LONGEST_FRAME), OK, 1, SESSION_CURRENT),
        (control_frame(strap, words=[0xF1F00002], pad_to=LONGEST_FRAME), DROPPED, 0, SESSION_CURRENT),
        (control_frame(strap, words=[0xF1F00003], pad_to=LONGEST_FRAME), DROPPED, 0, SESSION_CURRENT),
    ], wait_ps=200_000_000, full=2)

    bench.group("recovered")
    bench.read(SCRATCH, words=[0xF1F00001])
    bench.write(SCRATCH, [0xF1F00004])
    bench.read(SCRATCH, words=[0xF1F00004])
    bench.raw(arp_frame(STRAP_IP + 3), ARP_REPLY)
    final_reads(bench, n(21, 10))
    return bench


def upstream_return(bench, sent, late_ps):
    """The upstream board ticks late_ps late at its tick sent and closes the lag at MIN_SPACING, so its
    ring frames come closer than a block apart until they are back in phase. Returns the blocks it takes."""
    step = bench.block_ps - MIN_SPACING[bench.mode] * 10_000
    blocks = math.ceil(late_ps / step)
    for j in range(blocks):
        bench.upstream_late[sent + j] = round(late_ps - j * step)
    return blocks


def scenario_train_in_return():
    """The ring input retrains while the upstream ticks return to their phase at MIN_SPACING, with ring
    frames 5 idle words apart: once after a seat of the upstream board and once after one late upstream
    frame. The upstream frames keep the content of an undisturbed board, and only their timing follows the
    seat and the late frame."""
    bench = base_bench("train_in_return", "board_k3_links.json", station_ppb=80_000)
    n = bench.n
    k = bench.k
    timed_read(bench, INPUT_STATE, 1, n(20, 12))

    # The sweep after a ring_rx reset watches tap t about 1.3 + 1.375 t
    # blocks after the reset, and the eyes of the bench lie between taps 50
    # and 125. The upstream board sends nothing for four ticks and seats
    # 503 cycles late, the longest return, which then covers taps 67 to 110.
    reset = n(20, 20)
    rejoin = link_reset(bench, "ring", "ring_rx", reset)
    seat = reset + 90
    bench.fault("ring", "drop", seat - 2 * k - 4, 4)
    blocks = upstream_return(bench, seat, 5_030_000)
    bench.notes.append(f"upstream seat at tick {seat}, return of {blocks} blocks")
    bench.group("seat_return")
    timed_read(bench, INPUT_STATE, 1, n(21, 50), patch=patch_field(4, 2, 0))
    timed_read(bench, INPUT_STATE, 1, n(rejoin, 2))

    # One upstream frame comes 128 cycles late, and the return of the ticks
    # after it covers taps 85 to 97.
    reset = n(rejoin, 10)
    rejoin_late = link_reset(bench, "ring", "ring_rx", reset)
    late = reset + 116
    blocks = upstream_return(bench, late, 1_280_000)
    bench.notes.append(f"upstream frame late at tick {late}, return of {blocks} blocks")
    bench.group("late_return")
    timed_read(bench, INPUT_STATE, 1, n(rejoin + 1, 50), patch=patch_field(4, 2, 0))
    timed_read(bench, INPUT_STATE, 1, n(rejoin_late, 2))

    # Each reset may cut the ring frame on the line.
    bench.group("end")
    bench.read_range(CRC_ERRORS, 0, 0)
    bench.read_range(CRC_ERRORS + 1, 0, 0)
    bench.read_range(CRC_ERRORS + 2, 0, 2)
    timed_read(bench, SAT_COUNT, 1, n(rejoin_late, 5), offset=2_500_000)
    bench.read(EPOCH, words=[1])
    bench.end_at(n(rejoin_late, 10))
    return bench


def jump_bench(name, case_file, jump_tick_read=False, arms=(), readout_21=None):
    """Position 3 loses both filterbank links from (21, 20) to (21, 56) and its PPS from second 22, and its
    free-running timebase slips a block against the station at (21, 30). The links return in time with the
    station, and the board jumps onto (22, 0). Upstream frames arrive 1 us later than usual, because free
    ticks come 1.28 us after the frames and would otherwise meet the frames that complete at the same time.
    The arms of the case are sent at the stamps in arms, and readout_21 reads the bank of second 21."""
    bench = base_bench(name, case_file, station_ppb=60_000, ring_ppb=40_000, ring_late_ps=1_000_000)
    n = bench.n
    bench.lose_pps(22)
    for stamp in arms:
        bench.arm(*stamp)

    bench.group("in_use")
    timed_read(bench, INPUT_STATE, 1, n(21, 12))

    bench.group("free_run")
    timed_read(bench, TIME_SECOND, 2, n(21, 26), offset=2_500_000)
    timed_read(bench, INPUT_STATE, 1, n(21, 29), offset=2_500_000)
    timed_read(bench, TIME_SECOND, 2, n(21, 40), offset=2_500_000)
    timed_read(bench, INPUT_STATE, 1, n(21, 45), offset=2_500_000)
    timed_read(bench, TIME_SECOND, 2, n(21, 58), offset=2_500_000)

    bench.group("jump")
    if jump_tick_read:
        timed_read(bench, INPUT_STATE, 1, n(22, 0), offset=2_500_000)
    else:
        timed_read(bench, TIME_SECOND, 2, n(22, 0), offset=2_500_000)
    bench.read(EPOCH, tick=n(22, 0))
    timed_read(bench, TIME_SECOND, 2, n(22, 2))
    timed_read(bench, INPUT_STATE, 1, n(22, 8))
    if readout_21 is not None:
        readout(bench, 21, readout_21)

    # Every input is back in use within two seconds of the links' return.
    bench.group("rejoined")
    timed_read(bench, CORR_COMPLETE, 1, n(22, 40))
    timed_read(bench, INPUT_STATE, 1, n(23, 0))
    timed_read(bench, INPUT_STATE, 1, n(23, 8))
    final_reads(bench, n(23, 10), epoch=2, pps=False)
    return bench


def scenario_jump_back():
    """Replay of ring_jump_keeps_inputs. The board runs a block ahead of the station and jumps back, so it
    ticks (22, 0) twice. Both frames of (22, 0) must go out without upstream, and no upstream frame may be
    used twice. INPUT_STATE at the jump tick shows every input Excluded."""
    return jump_bench("jump_back", "board_k3_jump_back.json", jump_tick_read=True)


def scenario_jump_forward():
    """Replay of ring_jump_backward_only and ring_jump_waits_for_input. The board runs a block behind the
    station, still using upstream frames that it holds, and jumps forward over (21, 59). The frames after
    the jump must go out without upstream, and every input must be back by (23, 8)."""
    return jump_bench("jump_forward", "board_k3_jump_forward.json")


def scenario_grid():
    """Position 7 of 8 with a switch from grid 0 to 3 at second 21 and from 3 to 0 at second 23, the
    exponent registers of both banks and their refusals."""
    bench = base_bench("grid", "board_grid.json", 7, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n

    # Code reads wait for cycles that the requantizer leaves free, so these
    # requests are timed rather than squeezed in ahead of the first arm.
    bench.group("grid_registers")
    bench.at(n(19, 2))
    bench.read(GRID_EXPONENT + 38, 4, tick=n(19, 2))
    bench.read(GRID_EXPONENT_ACTIVE + 38, 4, tick=n(19, 2))
    bench.write(GRID_EXPONENT_ACTIVE + 5, [1], status=STATUS["READ_ONLY"], done=0)
    bench.write(GRID_EXPONENT + 192, [1], status=STATUS["BAD_ADDRESS"], done=0)

    # An exponent of 4 is taken now, once the number of the configuration has
    # released the hold. Slot 100 carries no weight, so its beamlets stay zero.
    bench.at(n(19, 20))
    bench.model_write(n(19, 20), GRID_EXPONENT + 100, 4, "OK")

    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    bench.write(GRID_EXPONENT + 5, [1], status=STATUS["ARMED"], done=0)
    bench.read(ARM_STATUS, 3, tick=n(19, 57))

    # A code read waits for a cycle that the requantizer leaves free, so the
    # idle exponents are read as soon as the host is free.
    bench.group("grid_3")
    timed_read(bench, GRID_EXPONENT_ACTIVE + 38, 4, n(21, 2))
    bench.read(GRID_EXPONENT + 38, 4, tick=n(21, 3))
    timed_read(bench, SAT_COUNT, 1, n(21, 6), offset=2_500_000)

    bench.group("second_arm")
    number_ahead(bench, 21, 56)
    bench.arm(21, 56, fresh_bank=True)
    bench.read(ARM_STATUS, 3, tick=n(21, 56))

    bench.group("grid_0")
    timed_read(bench, GRID_EXPONENT_ACTIVE + 38, 4, n(23, 2))
    bench.read(GRID_EXPONENT + 38, 4, tick=n(23, 3))

    readout(bench, 22, [(BEAMLET_POWER + 0x800 * (22 % 2) + 2 * 80, 8),
                        (BEAMLET_POWER + 0x800 * (22 % 2) + 2 * 14, 4)])
    final_reads(bench, n(23, 40))
    return bench


# RING MARGIN
# An upstream ring frame is used when its report reaches the timebase no later than the cycle in which
# the tick that judges it is decided. ring_timing.txt stamps both, so the margin is counted in core
# cycles. The monitor stamps a frame where its sync word has been read, half a bit after the word's last
# edge, so its first edge at the pins is 3.5 bits earlier.
SYNC_READ_PS = round(3.5 * WORD_PS / 4)


def _link_word_starts(path):
    """Start of every frame that a link source sends, at its first edge, as lvds_link_source.v times it."""
    lines = Path(path).read_text().split("\n")
    ppb, phase, _, _, stop_from, stop_to = (int(v) for v in lines[0].split()[1:])
    if stop_from > phase:
        raise ValueError(f"{path}: a stop after the first edge is not followed here")
    interval = 1e12 / 600e6 / (1 + ppb * 1e-9)
    slot = round((stop_to - phase) / interval + 4.0) & ~3 if stop_to > phase else 0
    starts = []
    for line in lines[1:]:
        if line.startswith("F "):
            due, words = (int(v) for v in line.split()[1:3])
            if due < stop_to:
                starts.append(None)
                continue
            while round(phase + slot * interval) < due:
                slot += 4
            starts.append(round(phase + slot * interval))
            slot += 4 * words + 4
    return starts, 4 * interval


def ring_timing(bench, workdir):
    """Per upstream block that arrived whole: the core cycles from its report to the decision of the tick
    that judges it (negative when it came too late), the ring input's valid bit at that tick, the receive
    time from the end of its last word at the pins to its report, and the margin, which is the slack plus
    how much later it started at the pins than the board's own frame of the tick at which it was sent."""
    workdir = Path(workdir)
    decisions, ticks, reports, own_starts = [], {}, {}, {}
    for line in (workdir / "ring_timing.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "D" and len(fields) == 2:
            decisions.append(int(fields[1]))
        elif fields[0] == "K" and len(fields) == 5:
            time, second, block, valid = (int(v) for v in fields[1:])
            ticks[bench.n(second, block)] = (time, valid)
        elif fields[0] == "R" and len(fields) == 5:
            time, ok, second, block = (int(v) for v in fields[1:])
            if ok:
                reports.setdefault(bench.n(second, block), time)
        else:
            raise ValueError(f"ring_timing.txt: unparsed line {line!r}")
    for line in (workdir / "ring_seen.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[3] == "crc=1":
            own_starts[bench.n(int(fields[1]), int(fields[2]))] = int(fields[0]) - SYNC_READ_PS

    if not ticks or not reports:
        raise ValueError("ring_timing.txt holds no seated tick or no upstream frame")

    # Each tick reaches the tick bus three cycles after its decision.
    decided = {}
    for n, (time, _) in ticks.items():
        before = bisect.bisect_left(decisions, time)
        if before == 0:
            raise ValueError(f"ring_timing.txt: no decision before the tick at {time} ps")
        decided[n] = decisions[before - 1]
    lags = {ticks[n][0] - decided[n] for n in ticks}
    if len(lags) != 1:
        raise ValueError(f"ring_timing.txt: ticks follow their decisions by {sorted(lags)} ps")
    period = lags.pop() / 3

    # Upstream frame t leaves at upstream tick t + 2k and is judged at tick t + 2 + 2k.
    starts, word_ps = _link_word_starts(workdir / "ring_in.txt")
    start_of = {t: start for t, start in zip(bench.upstream_frames, starts) if start is not None}
    k = bench.k
    delay = 2 + 2 * k if k else 2 + 2 * bench.size
    result = {}
    for t, report in reports.items():
        use, sent = t + delay, t + delay - 2
        own = own_starts.get(sent - 2 - 2 * k)
        if use not in decided or t not in start_of or own is None:
            continue
        slack = (decided[use] - report) / period
        received = report - (start_of[t] + 751 * word_ps)
        result[t] = {"slack": round(slack), "valid": ticks[use][1], "receive_ps": round(received),
                     "lead_ps": own - decided[sent],
                     "margin": round(slack) + (start_of[t] - own) / period}
    return result, period


def ring_margin_check(bench, workdir, kept, lost, unused=()):
    """Every frame of kept must reach its tick in time and, unless it is in unused, where the input waits
    to rejoin, be used. Every frame of lost must miss its tick."""
    passed, failed, lines = 0, 0, []
    try:
        timing, period = ring_timing(bench, workdir)
    except (OSError, ValueError) as error:
        return 0, 1, [f"FAIL ring margin: {error}"]
    table = []
    for name, blocks, want in (("kept", kept, True), ("lost", lost, False)):
        missing = [t for t in blocks if t not in timing]
        if missing:
            failed += 1
            lines.append(f"FAIL ring margin: no report or tick for {len(missing)} {name} frames, first "
                         f"{bench.timeline.timestamp(missing[0])}")
        seen = [timing[t] for t in blocks if t in timing]
        for t in blocks:
            if t not in timing:
                continue
            entry = timing[t]
            good = entry["slack"] >= 0 and (entry["valid"] == 1 or not want or t in unused)
            if good == want:
                passed += 1
            else:
                failed += 1
                lines.append(f"FAIL ring margin: {name} frame {bench.timeline.timestamp(t)} slack "
                             f"{entry['slack']} cycles, ring input valid {entry['valid']}")
        if seen:
            table.append(f"ring margin {name}: {len(seen)} frames, slack {min(e['slack'] for e in seen)} to "
                         f"{max(e['slack'] for e in seen)} cycles, margin {min(e['margin'] for e in seen):.2f} to "
                         f"{max(e['margin'] for e in seen):.2f} cycles, receive "
                         f"{min(e['receive_ps'] for e in seen)} to {max(e['receive_ps'] for e in seen)} ps, lead "
                         f"{min(e['lead_ps'] for e in seen)} to {max(e['lead_ps'] for e in seen)} ps")
    with open(Path(workdir) / "ring_margin.txt", "w") as handle:
        handle.write(f"core period {period:.1f} ps\n")
        for t in sorted(timing):
            entry = timing[t]
            handle.write(f"{bench.timeline.timestamp(t)} slack {entry['slack']} valid {entry['valid']} "
                         f"margin {entry['margin']:.2f} receive {entry['receive_ps']} lead {entry['lead_ps']}\n")
    lines = ["group " + line for line in table] + lines
    return passed, failed, lines


# Upstream lateness beyond the bench's transmit lead (ring_late_ps) up to which every frame of ring_skew
# reaches its tick decision, and from which none does, whatever the phases of the link words and the
# crossings. Both were measured with the lateness ramped by 4 ns a block (runs/tb-top-skew.md), and the
# two settings of the case lie RING_STEP_PS outside them.
RING_EDGE_PS = {200: (3_768_000, 3_806_000), 160: (6_330_000, 6_366_000)}
RING_STEP_PS = 20_000


def scenario_ring_skew(mode=200, kept_ps=None, lost_ps=None):
    """Position 3 with the upstream ring frames a step inside the ring margin, so that every frame is used,
    and for ten blocks a step beyond it, so that those frames are lost, the masks and groups show it and the
    ring input rejoins at the next second. The slack of every frame at its tick decision is counted."""
    keep_edge, lose_edge = RING_EDGE_PS[mode]
    kept_ps = keep_edge - RING_STEP_PS if kept_ps is None else kept_ps
    lost_ps = lose_edge + RING_STEP_PS if lost_ps is None else lost_ps
    bench = base_bench("ring_skew", "board_k3_skew.json", mode=mode, station_ppb=80_000, ring_ppb=-20_000,
                       ring_late_ps=kept_ps)
    n = bench.n
    k = bench.k

    bench.group("arms")
    armed = blocks_before(bench, 21, 64)
    bench.arm(*blocks_before(bench, 21, 65))
    bench.arm(*armed)
    bench.read(ARM_STATUS, 3, tick=n(*armed))

    bench.group("kept")
    timed_read(bench, INPUT_STATE, 1, n(20, 3))
    timed_read(bench, INPUT_STATE, 1, n(21, 30))

    # Ten upstream frames from the upstream tick (22, 10) come late, so the
    # board misses blocks (22, 4) to (22, 13) at its ticks (22, 12) to
    # (22, 21). The input is good again from tick (22, 22) and in use from
    # tick (23, 8), which judges upstream block (23, 0).
    first_late = n(22, 10)
    for sent in range(first_late, first_late + 10):
        bench.upstream_late[sent] = lost_ps - kept_ps
    lost = range(first_late - 2 * k, first_late - 2 * k + 10)
    bench.emulate_loss("ring", lost[0], len(lost))
    bench.group("lost")
    timed_read(bench, INPUT_STATE, 1, n(22, 16))
    readout(bench, 21, [(VALID_COUNT + 32 * (21 % 2), 32),
                        (CORRELATION + 0x8000 * (21 % 2) + 4 * (384 * 0 + 96 * 1 + 12 * (k - 1)), 8),
                        (CORRELATION + 0x8000 * (21 % 2) + 4 * (384 * 4 + 96 * 2 + 12 * 6 + 2), 8)])
    bench.group("rejoined")
    timed_read(bench, INPUT_STATE, 1, n(22, 52))
    timed_read(bench, INPUT_STATE, 1, n(23, 12))
    readout(bench, 22, [(VALID_COUNT + 32 * (22 % 2), 32),
                        (CORRELATION + 0x8000 * (22 % 2) + 4 * (384 * 0 + 96 * 1 + 12 * (k - 1)), 8),
                        (CORRELATION + 0x8000 * (22 % 2) + 4 * (384 * 4 + 96 * 2 + 12 * 6 + 2), 8)])
    final_reads(bench, n(23, 50))

    kept = [t for t in range(n(20) - 2 - 2 * k, bench.end_n - 8 - 2 * k) if t not in lost]
    unused = range(lost[0], n(23))
    bench.after_run.append(lambda workdir: ring_margin_check(bench, workdir, kept, list(lost), unused))
    bench.notes.append(f"upstream frames {kept_ps} ps late, {lost_ps} ps from tick {first_late} for 10 blocks")
    return bench


# PATH STATISTICS
# Figures that follow from the patches of board_k3_stats.json alone. The model's words must equal them
# before the case runs, so the RTL is held to the specification and not only to the model.
OVERFLOW_PER_BLOCK = (1, 1, 1, 3, 2, 0, 2, 2, 1, 2, 0, 0)
WIDE_PATH = 10                          # every slot at -2048 in block 3
DC_CODES = {64: {0: (37, -23), 6: (-2048, 2047), 11: (-5, 9)},
            130: {0: (41, -19), 6: (2047, -2048), 11: (7, -3)}}
NO_SLOT = 255
NO_FRAME = 1 << 17
MIXED_SETS = 1 << 16
WRITE_ROUND_TRIP_PS = 2_520_000      # one-word write to its response, measured


def stats_reads(bank, expected):
    """Every PATH_STATS word of a bank and its four bank words, each checked against the expected
    figures where they are given. A multi-word read stops at w = 3, so each path is read alone."""
    base = PATH_STATS + STATS_BANK * bank
    paths, bank_words = expected
    reads = [(base + 4 * path, 3, spec_check(f"path {path} of bank {bank}", paths[path])) for path in range(12)]
    reads.append((STATS_DC_SLOT + STATS_BANK * bank, 4, spec_check(f"bank {bank}", bank_words)))
    return reads


def spec_check(name, expected):
    def patch(words):
        for index, value in enumerate(expected):
            if value is not None and words[index] != value & 0xFFFFFFFF:
                raise ValueError(f"{name}, word {index}: the model gives {words[index]:#x} where the patches give "
                                 f"{value & 0xFFFFFFFF:#x}")
        return words
    return patch


def stats_expected(slot, blocks_a, blocks_b, sets=None):
    """Path words and bank words of a second whose links were valid for these blocks. DC sums of paths
    with noise in the DC slot are left to the model."""
    paths = []
    for path in range(12):
        blocks = blocks_a if path < 6 else blocks_b
        overflow = OVERFLOW_PER_BLOCK[path] * blocks + (192 if path == WIDE_PATH and blocks_b > 3 else 0)
        if slot == NO_SLOT:
            sums = (0, 0)
        elif path in DC_CODES[slot]:
            sums = tuple(code * blocks for code in DC_CODES[slot][path])
        else:
            sums = (None, None)
        paths.append((overflow, *sums))
    return paths, (slot, blocks_a, blocks_b, sets)


def dc_slot_write(bench, n, value, offset=600_000, status="OK", timed=True):
    """A DC_SLOT write sent offset after tick n, or as the host's next request, which the model takes after
    tick n."""
    def action(board):
        outcome = board.write(DC_SLOT, value)
        if outcome != status:
            raise ValueError(f"{bench.name}: the model answers {outcome} to DC_SLOT {value}, expected {status}")
    if timed:
        bench.at(n, offset)
    bench.write(DC_SLOT, [value], status=STATUS[status], done=1 if status == "OK" else 0)
    bench.model_action(n, action)


def scenario_path_stats(mode=200):
    """Overflow counts, DC-offset sums and blocks summed through the control port: full-scale codes on both
    links, DC_SLOT written in block 0 and just before the tick of block 0, DC_SLOT 255, refused slots, link A
    reset in mid-second, two weight sets in one second, and a core reset in mid-second that keeps DC_SLOT."""
    bench = base_bench("path_stats", "board_k3_stats.json", mode=mode, station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n
    length = bench.timeline.length
    slot_first, slot_second = 64, 130
    bench.group("dc_slot_configured")
    bench.read(DC_SLOT, words=[slot_first])

    # This board takes set 6 at second 21 and the upstream board set 5, so
    # the frames carry set 5 until the ring frame of (22, 20) is lost, and
    # set 6 after, and the beamlet power bank of 22 holds both.
    # The arm's number goes out with the configuration, ahead of the tick at
    # which the model writes it, so the hold it sets ends on the board before
    # it ends in the model, and bit 2 is left out of the compare.
    bench.group("arms")
    armed = blocks_before(bench, 21, 65)
    bench.arm(*armed)
    bench.read(ARM_STATUS, tick=n(*armed), mask=0xFFFFFFFB)
    bench.read(ARMED_SECOND, 2, tick=n(*armed))

    # 255 written after the tick of (20, 0) is summed from second 21 on, so
    # second 20 still sums slot 64.
    bench.group("dc_slot_in_block_0")
    dc_slot_write(bench, n(20), NO_SLOT)
    bench.read(DC_SLOT, words=[NO_SLOT])

    # Link A lost in mid-second 20, retrained and used again from rejoin.
    loss = n(20, 20) if mode == 200 else n(20, 14)
    rejoin = link_reset(bench, "a", "fb_a", loss)
    assert rejoin <= 24, f"{bench.name}: link A rejoins at {rejoin}, after the core reset"

    # Second 19 sums slot 64 with both links valid throughout.
    readout(bench, 19, stats_reads(19 % 2, stats_expected(slot_first, length(19), length(19), 0)))
    timed_read(bench, INPUT_STATE, 1, n(21, 8), patch=patch_field(0, 2, 0))
    readout(bench, 20, stats_reads(20 % 2, stats_expected(slot_first, loss - n(20), length(20), 0)))

    # 130 written just before the tick of (22, 0) is summed in second 22.
    # Link A is still retraining, so that tick comes 128 cycles after the
    # frame of link B, and the write is sent for its response to arrive
    # about 0.4 us before it. Refused slots leave the register as it is.
    bench.group("dc_slot_before_tick")
    early = round(bench.block_ps + 1_280_000 - WRITE_ROUND_TRIP_PS - 400_000)
    dc_slot_write(bench, n(22) - 1, slot_second, offset=early)
    bench.read(DC_SLOT, words=[slot_second])
    bench.group("dc_slot_refused")
    for value in (192, 254, 256):
        dc_slot_write(bench, n(22, 4), value, status="RANGE", timed=value == 192)
    bench.read(DC_SLOT, words=[slot_second])

    # Addresses of the region without a register, and writes to its words.
    bench.group("stats_addresses")
    bench.at(n(22, 12))
    for address in (PATH_STATS + 3, PATH_STATS + STATS_BANK + 4 * 11 + 3, PATH_STATS + 0x34, PATH_STATS + 0x3F,
                    PATH_STATS + STATS_BANK + 0x34, PATH_STATS + 2 * STATS_BANK):
        bench.read(address, words=[0], status=BAD_ADDRESS)
    bench.read_partial(PATH_STATS + STATS_BANK + 4 * 5, 4, BAD_ADDRESS, [0, 0, 0], mask=0)
    for address in (PATH_STATS + 4 * 2 + 1, STATS_DC_SLOT, BLOCKS_SUMMED_A + STATS_BANK, BLOCKS_SUMMED_B,
                    BEAMLET_POWER_SETS + STATS_BANK):
        bench.write(address, [1], status=READ_ONLY, done=0)
    for address in (PATH_STATS + 4 * 7 + 3, PATH_STATS + STATS_BANK + 0x34):
        bench.write(address, [1], status=BAD_ADDRESS, done=0)

    # Second 21 sums nothing and reports slot 255, second 22 sums slot 130.
    readout(bench, 21, stats_reads(21 % 2, stats_expected(NO_SLOT, 0, length(21), 0x0505)))
    readout(bench, 22, stats_reads(22 % 2, stats_expected(slot_second, 0, length(22), MIXED_SETS | 0x0605)))
    timed_read(bench, INPUT_STATE, 1, n(24, 4))

    # Core reset in mid-second 24. The bank of 23 is cleared before it
    # completes, and the bank of 24 sums the kept slot 130 after the seat.
    def in_reset():
        bench.read(DC_SLOT, words=[0], status=IN_RESET)
        bench.write(DC_SLOT, [7], status=IN_RESET, done=0)
        bench.read(PATH_STATS, words=[0], status=IN_RESET)
    core_reset(bench, n(24, 12), 5, 0, 2, in_reset)
    bench.group("after_core_reset")
    bench.read(DC_SLOT, words=[slot_second])
    bench.read(STATS_DC_SLOT + STATS_BANK * (23 % 2), 4, words=[NO_SLOT, 0, 0, NO_FRAME])
    for path in (0, 6, WIDE_PATH):
        bench.read(PATH_STATS + STATS_BANK * (23 % 2) + 4 * path, 3, words=[0, 0, 0])
    timed_read(bench, INPUT_STATE, 1, n(24, 50))

    # The bank of the reset second as it stands, before its restart at 26.
    bench.group("reset_second")
    bench.at(n(25, 3))
    for address, count, patch in stats_reads(24 % 2, stats_expected(slot_second, 0, 0, 0x0606)):
        bench.read(address, count, tick=n(25, 3), patch=patch)

    # The first whole second after the core reset.
    readout(bench, 25, stats_reads(25 % 2, stats_expected(slot_second, length(25), length(25), 0x0505)), epoch=2)

    bench.group("end")
    for register in range(3):
        bench.read_range(CRC_ERRORS + register, 0, 1)
    last = n(27) - 3
    timed_read(bench, SAT_COUNT, 1, last, offset=2_500_000)
    timed_read(bench, INPUT_STATE, 1, last + 2)
    bench.read(EPOCH, words=[2])
    pps_read(bench)
    bench.end_at(last + 6)
    return bench


def scenario_grid_hold():
    """Position 7 of 8 with position 0 left out of the weight arm for second 23, so the frames keep set 1
    and the closing board takes their grid from its idle bank. Exponent writes are held from the swap until
    the 17th tick after a new idle number, and the frames on set 1 go out as zeros with flag bit 3 from the
    first block issued after it."""
    bench = base_bench("grid_hold", "board_grid_hold.json", 7, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n

    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    timed_read(bench, ARM_STATUS, 3, n(21, 2))
    number_ahead(bench, 21, 56)
    bench.arm(21, 56, fresh_bank=True)
    bench.read(ARM_STATUS, 3, tick=n(21, 56))

    # The swap sets the hold, and a number of the same value keeps it.
    bench.group("held_after_swap")
    timed_read(bench, ARM_STATUS, 3, n(23, 2))
    bench.write(GRID_EXPONENT + 40, [1], status=HELD, done=0)
    bench.model_write(n(23, 2), WEIGHT_SET_NUMBER, 1)
    timed_read(bench, ARM_STATUS, 3, n(23, 6))
    bench.write(GRID_EXPONENT + 40, [1], status=HELD, done=0)
    bench.write(GRID_EXPONENT + 40, [4], status=HELD, done=0)
    bench.read(GRID_EXPONENT + 38, 4, tick=n(23, 6))
    bench.model_write(n(23, 6), WEIGHT + 3 * 256 + 100, 0x01000100)
    bench.read(WEIGHT + 3 * 256 + 100, words=[0x01000100])

    # ARMED comes before HELD.
    bench.group("armed_and_held")
    bench.at(n(23, 12))
    bench.model_write(n(23, 12), ARM_WEIGHTS, 25)
    bench.write(GRID_EXPONENT + 40, [1], status=ARMED, done=0)
    bench.read(ARM_STATUS, words=[5], mask=0x7)
    bench.model_write(n(23, 12), DISARM, 1)
    bench.read(ARM_STATUS, words=[4], mask=0x7)

    # The frames on set 1 reach the closing board's fallback from (23, 16).
    bench.group("held_on_idle_frames")
    timed_read(bench, ARM_STATUS, 3, n(23, 20))
    bench.write(GRID_EXPONENT + 40, [1], status=HELD, done=0)

    # A new number ends the hold at its 17th tick, (23, 41), so exponent
    # writes in the same block and two blocks later are still refused.
    bench.group("new_number")
    bench.at(n(23, 24))
    bench.model_write(n(23, 24), WEIGHT_SET_NUMBER, 3)
    bench.model_write(n(23, 24), GRID_EXPONENT + 40, 1)
    timed_read(bench, ARM_STATUS, 3, n(23, 26))
    bench.model_write(n(23, 26), GRID_EXPONENT + 40, 1)
    bench.read(GRID_EXPONENT + 38, 4, tick=n(23, 26))
    bench.read(WEIGHT_SET_NUMBER, words=[3])

    # Frames of blocks issued before the number take the idle bank up to
    # (23, 40), and they must not set the hold again.
    bench.group("released")
    timed_read(bench, ARM_STATUS, 3, n(23, 44))
    bench.model_write(n(23, 44), GRID_EXPONENT + 41, 2)
    final_reads(bench, n(23, 50))
    return bench


# SCALE CODES
X, Y = 0, 1
CODE_FIELDS = ("exponent", "mantissa")
POWER_ON_CODE = {"exponent": 0, "mantissa": 128}


def code_address(field, slot, pol=None, active=False):
    """A scale code register, at the slot address when pol is None."""
    if pol is None:
        base = GRID_EXPONENT if field == "exponent" else GRID_MANTISSA
        return base + slot + (GRID_EXPONENT_ACTIVE - GRID_EXPONENT if active else 0)
    base = GRID_EXPONENT_POL if field == "exponent" else GRID_MANTISSA_POL
    return base + 256 * pol + slot + (GRID_EXPONENT_POL_ACTIVE - GRID_EXPONENT_POL if active else 0)


def code_write(bench, n, field, slot, value, status="OK", pol=None, active=False):
    """A code write that the model takes after tick n, with the status that the specification gives it."""
    return bench.model_write(n, code_address(field, slot, pol, active), value, status)


def code_reads(bench, n, slots, active=False):
    """Both fields at the slot address and at both polarizations, for each run of slots (first, count)."""
    for field in CODE_FIELDS:
        for pol in (None, X, Y):
            for first, count in slots:
                bench.read(code_address(field, first, pol, active), count, tick=n)


def power_on_codes(bench):
    """Every code range reads e = 0 and U = 128 before any write, at its first and last slots."""
    bench.group("codes_at_power_on")
    for active in (False, True):
        for field in CODE_FIELDS:
            for pol in (None, X, Y):
                for first in (0, 188):
                    bench.read(code_address(field, first, pol, active), 4, words=[POWER_ON_CODE[field]] * 4)


def beamlets_seen(bench, second, sums, blocks=10):
    """A model check that the closing board sends beamlets of these sums (2 slot + pol) that are neither
    zero nor clipped in at least one of the first blocks of second, so that a wrong code cannot pass."""
    def check(run, values):
        frames = [f for f in run.ring.frames[bench.k] if f["second"] == second and f["block"] < blocks]
        if len(frames) < blocks:
            raise ValueError(f"{bench.name}: the model sends {len(frames)} frames of the first {blocks} blocks "
                             f"of second {second}")
        missing = []
        for index in sums:
            values_seen = [abs(int(f[part][index])) for f in frames for part in ("out_i", "out_q")]
            if not any(0 < value < 127 for value in values_seen):
                missing.append(f"slot {index // 2} {'XY'[index % 2]}")
        if missing:
            raise ValueError(f"{bench.name}: no beamlet of {', '.join(missing)} in second {second} is between "
                             "zero and the clip level")
        return [f"beamlets of {len(sums)} sums in second {second} are neither zero nor clipped"]
    bench.model_checks.append(check)


ONE_PATH = 2                        # path 2 of the closing board, antenna 1 polarization X
ONE_PATH_SLOT = 120
# The largest word 2,064 (abs(w) = 0.063) takes code (4, 130) and scales to 32,516, and an
# all-zero polarization takes (15, 128).
ONE_PATH_CODE = (4, 130)
ONE_PATH_WORD = 32516
ZERO_CODE = (15, 128)


def scenario_fine(mode=200):
    """Position 7 of 8 on the fine scale. Set 1 holds equal weights of abs(w) = 0.01 on the codes of the host
    rule, and the host writes different X and Y codes in slot 1, a mantissa before an exponent in slot 20 and
    the reverse in slot 21, GRID_EXPONENT = 4 in slot 30 and a single path carrying slot 120. Every code range
    is read at power-on, and every refusal of a code write is tried: RANGE, READ_ONLY, BAD_ADDRESS, ARMED while
    armed and HELD after the swap."""
    bench = base_bench("fine", "board_fine.json", 7, mode=mode, before_configuration=power_on_codes,
                       station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n

    # The number that the configuration writes holds the codes for 17 ticks.
    loaded = n(19, 20)
    bench.group("codes")
    bench.at(loaded)
    for pol, exponent, mantissa in ((X, 6, 255), (Y, 8, 129)):
        code_write(bench, loaded, "exponent", 1, exponent, pol=pol)
        code_write(bench, loaded, "mantissa", 1, mantissa, pol=pol)
    code_write(bench, loaded, "mantissa", 20, 200)
    code_write(bench, loaded, "exponent", 20, 6)
    code_write(bench, loaded, "exponent", 21, 8)
    code_write(bench, loaded, "mantissa", 21, 150)
    code_write(bench, loaded, "exponent", 30, 4)
    bench.model_write(loaded, WEIGHT + 256 * ONE_PATH + ONE_PATH_SLOT, ONE_PATH_WORD << 16, "OK")
    for pol, (exponent, mantissa) in ((X, ONE_PATH_CODE), (Y, ZERO_CODE)):
        code_write(bench, loaded, "exponent", ONE_PATH_SLOT, exponent, pol=pol)
        code_write(bench, loaded, "mantissa", ONE_PATH_SLOT, mantissa, pol=pol)

    # Exponents above 15 and mantissas outside 128 to 255, unused bits included.
    bench.group("range")
    for field, pol, value in (("exponent", None, 16), ("exponent", None, 0x10000003), ("exponent", X, 16),
                              ("exponent", Y, 0xFFFFFFFF), ("mantissa", None, 127), ("mantissa", None, 256),
                              ("mantissa", None, 0), ("mantissa", X, 0x1C8), ("mantissa", Y, 0x7F),
                              ("mantissa", Y, 0x80000080)):
        code_write(bench, loaded, field, 5, value, "RANGE", pol=pol)

    # ARMED comes before the range check, and the idle bank is read while armed.
    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    armed = n(19, 57)
    bench.group("armed_codes")
    for field, pol, value in (("exponent", None, 1), ("mantissa", None, 129), ("exponent", X, 1), ("exponent", Y, 2),
                              ("mantissa", X, 130), ("mantissa", Y, 131), ("exponent", None, 16),
                              ("mantissa", Y, 127)):
        code_write(bench, armed, field, 5, value, "ARMED", pol=pol)
    bench.read(ARM_STATUS, 3, tick=armed)
    written = [(1, 1), (20, 2), (30, 1), (ONE_PATH_SLOT, 1)]
    code_reads(bench, armed, written)
    bench.read(code_address("mantissa", 0, Y), 8, tick=armed)
    bench.read(WEIGHT + 256 * ONE_PATH + ONE_PATH_SLOT, tick=armed)

    # After the swap the active copies show set 1, the new idle bank reads its
    # power-on codes, and HELD comes before the range check.
    bench.group("swapped_codes")
    swapped = n(21, 2)
    timed_read(bench, ARM_STATUS, 3, swapped)
    code_reads(bench, swapped, written, active=True)
    code_reads(bench, swapped, [(0, 2)])
    for field, pol, value in (("exponent", None, 1), ("mantissa", None, 129), ("exponent", X, 1), ("exponent", Y, 2),
                              ("mantissa", X, 130), ("mantissa", Y, 131), ("exponent", None, 16),
                              ("mantissa", X, 256)):
        code_write(bench, swapped, field, 5, value, "HELD", pol=pol)
    bench.model_write(swapped, WEIGHT + 5, 0x00010001, "OK")
    bench.read(code_address("exponent", 0), 8, tick=swapped)

    # The active copies are read-only, and slots above 191 have no register.
    bench.group("read_only")
    for field in CODE_FIELDS:
        for pol in (None, X, Y):
            code_write(bench, swapped, field, 5, POWER_ON_CODE[field], "READ_ONLY", pol=pol, active=True)
    bench.group("no_register")
    for address in (GRID_MANTISSA + 192, GRID_EXPONENT_POL + 192, GRID_EXPONENT_POL + 256 + 255,
                    GRID_MANTISSA_POL + 192, GRID_MANTISSA_POL + 256 + 192, 0x1E00, 0x2400, GRID_MANTISSA_ACTIVE + 192,
                    GRID_EXPONENT_POL_ACTIVE + 256 + 192, 0x4E00, 0x6400):
        bench.model_write(swapped, address, 1, "BAD_ADDRESS")
        bench.read_partial(address, 1, BAD_ADDRESS, [])
    bench.read_partial(GRID_MANTISSA_POL + 256 + 190, 4, BAD_ADDRESS, [0, 0], mask=0)
    bench.read_partial(GRID_EXPONENT_POL_ACTIVE + 188, 8, BAD_ADDRESS, [0] * 4, mask=0)

    beamlets_seen(bench, 21, [2 * 1 + X, 2 * 1 + Y, 2 * 20, 2 * 20 + 1, 2 * 21, 2 * 21 + 1, 2 * 30, 2 * 30 + 1,
                              2 * ONE_PATH_SLOT + X])
    final_reads(bench, n(22, 25))
    return bench


def scenario_fine_power():
    """Position 7 of 8 with slot 40 on code (7, 165) in set 1 and on (7, 214) in set 2 from second 23, the
    beamlet power banks of seconds 22 and 23 read through the control port and converted to LSB^2 with the
    codes of the set that BEAMLET_POWER_SETS names for each bank."""
    bench = base_bench("fine_power", "board_fine_power.json", 7, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n

    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    timed_read(bench, ARM_STATUS, 3, n(21, 2))

    # The number goes 17 blocks ahead of the codes of set 2.
    bench.group("second_arm")
    bench.arm(21, 4, timing="all")
    timed_read(bench, ARM_STATUS, 3, n(21, 22))
    bench.arm(21, 56, fresh_bank=True)
    bench.read(ARM_STATUS, 3, tick=n(21, 56))

    # The host keeps the codes of each set as it runs, because the active
    # copies show the next set while a bank is read out.
    slot = 40
    kept = {}
    for second in (22, 23):
        bench.group(f"codes_{second}")
        tick = n(second, 8)
        bench.at(tick)
        bench.read(ARM_STATUS, tick=tick)
        for field in CODE_FIELDS:
            bench.read(code_address(field, slot, X, active=True), tick=tick)
            bench.read(code_address(field, slot, Y, active=True), tick=tick)
        kept[second] = tick

    banks = {}
    for second in (22, 23):
        bank = second & 1
        power = BEAMLET_POWER + 0x800 * bank + 2 * (2 * slot)
        sets = BEAMLET_POWER_SETS + STATS_BANK * bank
        readout(bench, second, [(power, 4), (BEAMLET_POWER + 0x800 * bank + 2 * (2 * 7), 4),
                                (BEAMLET_POWER + 0x800 * bank + 2 * (2 * 41), 4), (sets, 1)])
        banks[second] = (bench.n(second + 1) + 4 * bench.size - 1, power, sets)

    def conversion(run, values):
        codes = {}
        for second, tick in kept.items():
            number = (values[(tick, ARM_STATUS, 1)][0] >> 8) & 0xFF
            codes[number] = [(values[(tick, code_address("exponent", slot, pol, True), 1)][0],
                              values[(tick, code_address("mantissa", slot, pol, True), 1)][0]) for pol in (X, Y)]
        if len(codes) != 2:
            raise ValueError(f"{bench.name}: seconds 22 and 23 do not run on two sets: {codes}")
        converted, words, named = {}, {}, {}
        for second, (tick, power, sets) in banks.items():
            number = values[(tick, sets, 1)][0] & 0xFF
            if values[(tick, sets, 1)][0] != number * 0x101:
                raise ValueError(f"{bench.name}: BEAMLET_POWER_SETS of {second} is "
                                 f"{values[(tick, sets, 1)][0]:#x}, not one set")
            raw = values[(tick, power, 4)]
            words[second] = [raw[0] | raw[1] << 32, raw[2] | raw[3] << 32]
            named[second] = number
            converted[second] = [beamlet_power_lsb(word, *codes[number][pol]) for pol, word in enumerate(words[second])]
        lines = []
        # The weight words of slot 40 are 328 and 426, so the beam power of a block grows by (426 / 328)^2.
        wanted = Fraction(426, 328) ** 2
        blocks = Fraction(bench.timeline.length(22), bench.timeline.length(23))
        for pol in (X, Y):
            ratio = converted[23][pol] / converted[22][pol] * blocks
            same_code = beamlet_power_lsb(words[23][pol], *codes[named[22]][pol]) / converted[22][pol] * blocks
            if abs(ratio / wanted - 1) > 0.01 or abs(same_code / wanted - 1) < 0.2:
                raise ValueError(f"{bench.name}: slot {slot} {'XY'[pol]} power ratio {float(ratio):.4f} with the "
                                 f"codes of the named sets, {float(same_code):.4f} with those of set "
                                 f"{named[22]} alone, where the weights give {float(wanted):.4f}")
            lines.append(f"slot {slot} {'XY'[pol]}: {float(converted[22][pol]):.6g} and "
                         f"{float(converted[23][pol]):.6g} LSB^2 in seconds 22 and 23, {float(ratio):.4f} times "
                         f"the power a block ({float(same_code):.4f} with one set's codes)")
        return lines
    bench.model_checks.append(conversion)
    final_reads(bench, n(24, 50))
    return bench


# Code writes of the weight switch test. One request fits in a tick interval, so each is sent 0.6 us after
# the tick that the model takes it at.
def timed_code_write(bench, n, field, slot, value, status, pol=None):
    bench.at(n)
    code_write(bench, n, field, slot, value, status, pol)


def scenario_fine_hold():
    """Position 7 of 8 with slot 10 X on code (4, 205) in set 1. Set 2 swaps in at second 23, the host writes
    number 7 after tick (23, 1) and an exponent of 0 into slot 10 X 1, 16 and 17 blocks later, where only the
    last is taken, while the frames of second 22 are still requantized with the codes of that bank up to
    (23, 15). Positions 0 to 6 then take set 1 again as number 3 for second 25, so the closing board reads it
    from its idle bank, and the host writes number 9 after tick (25, 20) and the exponent 1, 16 and 17 blocks
    later, while the frames of blocks issued up to (25, 20) still take that bank. In between, number 3 holds
    the codes for 17 ticks although the hold was clear."""
    bench = base_bench("fine_hold", "board_fine_hold.json", 7, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n
    slot = 10

    bench.group("arms")
    bench.arm(19, 56)
    timed_read(bench, ARM_STATUS, 3, n(21, 2))
    bench.arm(21, 4, timing="all")
    bench.arm(21, 56, fresh_bank=True)
    bench.read(ARM_STATUS, 3, tick=n(21, 56))
    bench.read(code_address("exponent", slot, X), 4, tick=n(21, 56))

    # The swap sets the hold and a new number releases it at its 17th tick.
    for second, number, restore in ((23, 7, True), (25, 9, False)):
        write = n(second, 1) if second == 23 else n(second, 20)
        bench.group(f"hold_{second}")
        timed_read(bench, ARM_STATUS, 3, write - 1)
        bench.at(write)
        bench.model_write(write, WEIGHT_SET_NUMBER, number, "OK")
        timed_code_write(bench, write + 1, "exponent", slot, 0, "HELD", pol=X)
        timed_read(bench, ARM_STATUS, 3, write + 15)
        timed_code_write(bench, write + 16, "exponent", slot, 0, "HELD", pol=X)
        timed_code_write(bench, write + 17, "exponent", slot, 0, "OK", pol=X)
        timed_read(bench, ARM_STATUS, 3, write + 18)
        bench.read(code_address("exponent", slot, X), 4, tick=write + 18)
        bench.read(code_address("mantissa", slot, X), 4, tick=write + 18)

        # The idle bank becomes set 3 of the closing board, with the code of set 1 back in slot 10.
        if restore:
            bench.group("idle_set")
            bench.at(n(23, 24))
            bench.model_write(n(23, 24), WEIGHT_SET_NUMBER, 3, "OK")
            timed_read(bench, ARM_STATUS, 3, n(23, 26))
            timed_code_write(bench, n(23, 40), "exponent", slot, 4, "HELD", pol=X)
            timed_code_write(bench, n(23, 41), "exponent", slot, 4, "OK", pol=X)
            bench.read(code_address("exponent", slot, X), 4, tick=n(23, 41))
            timed_read(bench, ARM_STATUS, 3, n(25, 2))
            timed_read(bench, ARM_STATUS, 3, n(25, 17))

    beamlets_seen(bench, 22, [2 * slot + X, 2 * slot + Y, 2 * 40])
    beamlets_seen(bench, 25, [2 * slot + X, 2 * slot + Y, 2 * 40])
    final_reads(bench, n(25, 44))
    return bench


# CODE WRITES AT THE FIRST IDLE DECISION
# The closing board of fine_decision is never armed while the frames carry set 1, its idle number. Each
# round writes another number, then number 1 again 17 ticks later, when the hold of the first has ended.
# The hold of number 1 ends at its 17th tick, and the frame of the first block issued after it decides for
# the idle bank some 25 core cycles after that tick, so the hold is clear only between the two. A code write
# is sent at an offset from the decision tick that steps by one core cycle across each edge of that gap.
# The edges are the offsets at which a write sent then met the release and the decision on the board.
DECISION_EDGES_PS = (-1_400_000, -1_280_000)
DECISION_STEP_PS = 5_000
DECISION_STEPS = 10
DECISION_WRITES = (("mantissa", None, 180), ("mantissa", X, 230), ("mantissa", Y, 180), ("exponent", None, 5),
                   ("exponent", X, 6), ("exponent", Y, 5))
RESPONSE_LINE = re.compile(r"^(\d+) response op 2 sequence_number ([0-9a-f]+) address ([0-9a-f]+) count \d+ "
                           r"status (\d+)$")


def code_landed(board, field, slot, pol, value):
    """A code write that the board took, put straight into the model's idle bank."""
    memory = board.exponent if field == "exponent" else board.mantissa
    memory[board.idle["weights"], slot, [X, Y] if pol is None else [pol]] = value


def written_answers(log, addresses):
    """The status of the last response to a write of each address in the host log. The configuration's
    writes of many words start at some of these addresses, and the code write comes after them."""
    answers = {}
    for line in Path(log).read_text().splitlines():
        found = RESPONSE_LINE.match(line)
        if found and int(found.group(3), 16) in addresses:
            answers[int(found.group(3), 16)] = int(found.group(4))
    return answers


def scenario_fine_decision(edges=DECISION_EDGES_PS, step_ps=DECISION_STEP_PS, steps=DECISION_STEPS):
    """Position 7 of 8, never armed, with the frames on its idle number from second 21. Code writes are
    stepped cycle by cycle across the release of the hold and the first idle decision of a number, each to a
    slot of its own in slots 0 to 19. A write answered OK must reach every frame of the set and one answered
    HELD none, and both answers must occur. The answers are taken from a first run of the same script. The
    model cannot place a write between a tick and the decision that follows it, so a write answered OK is put
    into its idle bank before that tick, and the second run checks every packet and status against it."""
    bench = base_bench("fine_decision", "board_fine_decision.json", 7, station_ppb=0, ring_ppb=-20_000)
    n = bench.n
    timed_read(bench, ARM_STATUS, 3, n(21, 2))
    timed_read(bench, ARM_STATUS, 3, n(21, 17))
    critical = []
    start = n(21, 18)
    offsets = [edge + (step - steps // 2) * step_ps for edge in edges for step in range(steps)]
    for round_number, offset in enumerate(offsets):
        release = start + HOLD_RELEASE_TICKS
        decision = release + HOLD_RELEASE_TICKS
        field, pol, value = DECISION_WRITES[round_number % len(DECISION_WRITES)]
        slot = round_number
        bench.group(f"decision_{round_number}")
        bench.at(start)
        bench.model_write(start, WEIGHT_SET_NUMBER, 0x40 + round_number, "OK")
        timed_read(bench, ARM_STATUS, 3, start + HOLD_RELEASE_TICKS - 1)
        bench.at(release)
        bench.model_write(release, WEIGHT_SET_NUMBER, 1, "OK")
        timed_read(bench, ARM_STATUS, 3, release + 2)

        # The model refuses the write after the decision's tick. One that the
        # board takes is put into the model's bank before that tick instead.
        bench.at(decision, offset)
        key = code_write(bench, decision, field, slot, value, None, pol)
        critical.append((key, decision, slot, offset))
        timed_read(bench, ARM_STATUS, 3, decision + 1)
        start = decision + 2
    for base in (GRID_EXPONENT_POL, GRID_EXPONENT_POL + 256, GRID_MANTISSA_POL, GRID_MANTISSA_POL + 256):
        bench.read(base, len(offsets), tick=start)
    final_reads(bench, start + 36)
    addresses = {bench.model_writes[key][1]: key for key, *_ in critical}

    def prepare(workdir):
        workdir = Path(workdir)
        probe = workdir.with_name(workdir.name + "_probe")
        Bench.prepare(bench, probe)
        bench.fixed_t0 = True
        run_command, _ = build(bench.short)
        _, _, elapsed, _ = simulate(run_command, probe, 3600)
        answers = written_answers(probe / "host_seen.txt", addresses)
        if set(answers) != set(addresses) or not set(answers.values()) <= {STATUS["OK"], STATUS["HELD"]}:
            raise RuntimeError(f"first run of {bench.name}: code writes answered {answers}, see {probe}")
        for key, decision, slot, _ in critical:
            _, address, data, _ = bench.model_writes[key]
            if answers[address] == STATUS["OK"]:
                field, pol, _ = DECISION_WRITES[slot % len(DECISION_WRITES)]
                bench.model_answer[key] = "OK"
                bench.model_action(decision - 1, lambda board, field=field, slot=slot, pol=pol, data=data:
                                   code_landed(board, field, slot, pol, data))
        bench.notes.append(f"first run in {elapsed:.0f} s, answers "
                           + " ".join(f"{name}" for name in (STATUS_NAMES[answers[a]] for a in addresses)))
        return Bench.prepare(bench, workdir)

    def both_answers(workdir):
        answers = written_answers(Path(workdir) / "host_seen.txt", addresses)
        lines = []
        for key, decision, slot, offset in critical:
            address = bench.model_writes[key][1]
            second, block = bench.timeline.timestamp(decision)
            lines.append(f"group decision: write of {address:#06x} (slot {slot}) {offset / 1000:+.0f} ns from tick "
                         f"({second}, {block}): {STATUS_NAMES.get(answers.get(address), 'no answer')}")
        seen = set(answers.values())
        if {STATUS["OK"], STATUS["HELD"]} <= seen and len(answers) == len(critical):
            return 1, 0, lines
        return 0, 1, lines + [f"FAIL decision: the code writes at the decision got {sorted(seen)}, not both "
                              "OK and HELD"]

    bench.prepare = prepare
    bench.after_run.append(both_answers)
    return bench


# EPOCH CHANGES AND BANK RESTARTS
def scenario_jump_last_block():
    """jump_forward with weights in use from second 21. The board jumps over the last block of second 21,
    and the products of its blocks still in the pipeline carry the old epoch and add to the bank of 21,
    whose correlator and beamlet-power words must keep every block of the second."""
    bank = 21 % 2
    reads = [(CORRELATION + 0x8000 * bank + 4 * (384 * 2 + 96 * 1 + 12 * 3 + 5), 4),
             (BEAMLET_POWER + 0x800 * bank + 2 * (2 * 10), 4)]
    return jump_bench("jump_last_block", "board_k3_jump_last.json", arms=[(19, 56)], readout_21=reads)


# Ticks come up to MIN_SPACING late after a seat, so a reset soon after one may cut a frame that started
# before the tick at which its request is timed.
SEAT_CUT_PS = 5_000_000


def quick_core_reset(bench, m):
    """A core reset from the frame of block m to that of m + 1, set and released by two writes alone, after
    which the model moves its epoch on. Returns the seat."""
    bench.at(m - 1)
    bench.ring_cut_window(m - 1, before_ps=SEAT_CUT_PS)
    bench.write(DOMAIN_RESET, [1 << DOMAINS["core"]])
    bench.at(m)
    bench.write(DOMAIN_RESET, [0])
    return core_reset_seen(bench, m, 1, new_epoch=True)


def scenario_core_resets():
    """Position 3 with the bank of second 20 written and 16 core resets before the bank is written again:
    15 short ones in second 21 and one that holds the core from (21, 58) to (23, 3), so that no block of
    second 22 is issued. The epoch is then back at 1 and second 24 has the tag of second 20, so only the
    restart of the marked bank keeps second 20 out of the bank of 24."""
    bench = base_bench("core_resets", "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n
    k = bench.k
    timed_read(bench, INPUT_STATE, 1, n(20, 40))

    bench.group("short_resets")
    for step in range(15):
        quick_core_reset(bench, n(21, 2 + 3 * step))
    bench.read(EPOCH, words=[16 & 0xF])

    bench.group("long_reset")
    m = n(21, 58)
    bench.at(m - 1)
    bench.ring_cut_window(m - 1, before_ps=SEAT_CUT_PS)
    bench.write(DOMAIN_RESET, [1 << DOMAINS["core"]])
    bench.at(n(22, 20))
    bench.read(TIME_SECOND, words=[0], status=IN_RESET)
    bench.at(n(23, 2))
    bench.write(DOMAIN_RESET, [0])
    seat = core_reset_seen(bench, m, n(23, 3) - m, new_epoch=True)
    bench.read(EPOCH, words=[17 & 0xF])
    timed_read(bench, INPUT_STATE, 1, seat + 30)

    readout(bench, 24, [(VALID_COUNT + 32 * (24 % 2), 32),
                        (CORRELATION + 0x8000 * (24 % 2) + 4 * (384 * 1 + 96 * 2 + 12 * k), 8),
                        (CORRELATION + 0x8000 * (24 % 2) + 4 * (384 * 6 + 96 * 0 + 12 * 2), 8),
                        (SUBBAND_POWER + 0x2000 * (24 % 2) + 2 * (192 * 4 + 2), 4)])
    final_reads(bench, n(25, 52), epoch=17 & 0xF)
    return bench


# CONFIGURATION FLASH CASES
READ_PAGE, PROGRAM_PAGE, ERASE_SECTOR, READ_IDENTIFICATION = 1, 2, 3, 4
REBOOT_MAGIC = 0x52454254
FLASH_IDENTIFICATION = 0x5A6018         # the flash model's
CTRL_CYCLE_PS = 40_000
PAGE = 256
SECTOR = 0x10000
BUSY_SECTOR = 0x800000                  # unused range
PROTECTED = ((0x400000, 0x7FFFFF), (0xFF0000, 0xFFFFFF))
REBOOT_PULSE_PS = 2_000_000_000         # 1 ms delay and 1 ms low


def spi_ps(count):
    """One transaction of count bytes: 35 ctrl cycles a byte and 6 around them."""
    return (35 * count + 6) * CTRL_CYCLE_PS


POLL_PS = spi_ps(2)
FLASH_ID_PS = spi_ps(4)
FLASH_READ_PS = spi_ps(260)
FLASH_PROGRAM_PS = spi_ps(1) + spi_ps(2) + spi_ps(260) + FLASH_PROGRAM_NS * 1000 // FLASH_TIME_SCALE + 2 * POLL_PS
FLASH_ERASE_PS = spi_ps(1) + spi_ps(2) + spi_ps(4) + FLASH_ERASE_NS * 1000 // FLASH_TIME_SCALE + 2 * POLL_PS


def flash_file():
    """The held contents, the new update image and the last byte of the earlier update image."""
    with open(CASES / "flash_update.json") as handle:
        case = json.load(handle)

    def record(entry):
        return int(entry["address"], 16), bytes.fromhex("".join(entry["data"]))

    return [record(entry) for entry in case["held"]], record(case["update"]), int(case["old_update_end"], 16)


def held_bytes(held, address, count=PAGE):
    for start, data in held:
        if start <= address and address + count <= start + len(data):
            return data[address - start:address - start + count]
    raise ValueError(f"flash_update.json holds no {count} bytes from {address:06X}")


def image_pages(image):
    """The pages of an image, the last filled up with erased bytes."""
    address, data = image
    data = data + b"\xff" * (-len(data) % PAGE)
    return [(address + start, data[start:start + PAGE]) for start in range(0, len(data), PAGE)]


def page_words(data):
    return [int.from_bytes(data[start:start + 4], "big") for start in range(0, PAGE, 4)]


def flash_command(bench, code, address, status=OK):
    bench.write(FLASH_ADDRESS, [address])
    bench.write(FLASH_COMMAND, [code], status=status, done=int(status == OK))


def flash_idle(bench, command_ps, status_word=0):
    """The host reads FLASH_STATUS once the command must have ended, which stands for its polls."""
    bench.wait(round(command_ps * 1.05) + 5_000_000)
    bench.read(FLASH_STATUS, words=[status_word])


def flash_read(bench, address, data):
    flash_command(bench, READ_PAGE, address)
    flash_idle(bench, FLASH_READ_PS)
    bench.read(FLASH_PAGE, PAGE // 4, words=page_words(data))


def flash_program(bench, address, data):
    bench.write(FLASH_PAGE, page_words(data))
    flash_command(bench, PROGRAM_PAGE, address)
    flash_idle(bench, FLASH_PROGRAM_PS)


def flash_erase(bench, address, status_word=0):
    flash_command(bench, ERASE_SECTOR, address)
    flash_idle(bench, FLASH_ERASE_PS, status_word)


def programmed(pages):
    return [(address, data) for address, data in pages if data != b"\xff" * PAGE]


def flash_log(workdir):
    """flash_seen.txt by kind of record, each as its fields after the kind."""
    fields = {"S": 2, "C": 6, "P": 3, "E": 3, "X": 5, "A": 5, "D": 4, "R": 3, "B": 2, "L": 2, "H": 2}
    log = {kind: [] for kind in fields}
    for line in (Path(workdir) / "flash_seen.txt").read_text().splitlines():
        parts = line.split()
        if not parts or parts[0] not in fields or len(parts) != fields[parts[0]]:
            raise ValueError(f"flash_seen.txt: unparsed line {line!r}")
        log[parts[0]].append([int(parts[1])] + parts[2:])
    return log


def protected(address):
    return any(low <= address <= high for low, high in PROTECTED)


class Checks:
    def __init__(self, name):
        self.name = name
        self.passed = self.failed = 0
        self.lines = []

    def __call__(self, ok, what):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.lines.append(f"FAIL {self.name}: {what}")

    def result(self):
        return self.passed, self.failed, self.lines


def flash_array_check(workdir, erases, programs, checks=None):
    """What reached the flash array, in order, and no command aimed at a protected range."""
    checks = checks or Checks("flash array")
    try:
        log = flash_log(workdir)
    except (OSError, ValueError) as error:
        checks(False, str(error))
        return checks.result()
    seen_erases = [int(fields[1], 16) for fields in log["E"]]
    seen_programs = [int(fields[1], 16) for fields in log["P"]]
    checks(seen_erases == erases, f"sector erases {[f'{a:06X}' for a in seen_erases]}, expected "
                                  f"{[f'{a:06X}' for a in erases]}")
    checks(seen_programs == programs, f"page programs {[f'{a:06X}' for a in seen_programs]}, expected "
                                      f"{[f'{a:06X}' for a in programs]}")
    aimed = [fields for fields in log["C"] if fields[1] in ("02", "d8") and protected(int(fields[2], 16))]
    checks(not aimed, f"program or erase sent into a protected range: {aimed[:3]}")
    return checks.result()


def host_responses(workdir, address):
    """Time and status of every response to a request at address."""
    found = []
    for line in (Path(workdir) / "host_seen.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 12 and fields[1] == "response" and int(fields[7], 16) == address:
            found.append((int(fields[0]), int(fields[11])))
    return found


def release_tries(workdir):
    """Gap and tries of every sync after a ctrl reset of the host's Z step."""
    found = []
    for line in (Path(workdir) / "host_seen.txt").read_text().splitlines():
        fields = line.split()
        if fields[1:4] == ["ctrl", "release", "gap"]:
            found.append((int(fields[4]), int(fields[6])))
    return found


def flash_end(bench, first, margin_ps=150_000_000):
    """The first tick at least margin_ps after the host's estimated end of the steps from index first on, which
    must begin with a timed step and hold no other."""
    kind, start_n, offset = bench.steps[first]
    assert kind == "at" and all(step[0] == "line" for step in bench.steps[first + 1:])
    busy = bench._busy_after([step[1] for step in bench.steps[first + 1:]])
    end = bench.after_tick(start_n, offset) + busy * 1.1 + margin_ps
    last = start_n
    while bench.after_tick(last) < end:
        last += 1
    bench.notes.append(f"flash steps from tick {bench.timeline.timestamp(start_n)}, host busy about "
                       f"{busy / 1e6:.0f} us, next step at tick {bench.timeline.timestamp(last)}")
    return last


def bank_reads(bench, second):
    k = bench.k
    return [(VALID_COUNT + 32 * (second % 2), 32),
            (CORRELATION + 0x8000 * (second % 2) + 4 * (384 * 2 + 96 * 1 + 12 * k), 8),
            (CORRELATION + 0x8000 * (second % 2) + 4 * (384 * 9 + 96 * 3 + 12 * (k - 1) + 5), 8)]


def closing_readout(bench, last):
    """A readout of the first bank completed after tick last, and the final reads after it."""
    second = bench.timeline.timestamp(last)[0]
    if bench.n(second + 1) + 4 * bench.size - 1 <= last:
        second += 1
    readout(bench, second, bank_reads(bench, second))
    final_reads(bench, bench.n(second + 1, 45))


def scenario_flash_update():
    """A remote update at position 3 under traffic. Identification and both image headers are read, the
    sectors of the earlier update image erased and the new image programmed and read back. Commands aimed at
    the golden image and the jump sector are refused, as are a command and a reboot while the flash is busy.
    A wrong REBOOT is refused, the right one pulls reboot_n, and a command after it never starts."""
    bench = base_bench("flash_update", "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n
    held, image, old_end = flash_file()
    bench.flash_content = held
    bench.flash_reboots = 1
    pages = image_pages(image)
    sectors = list(range(0, old_end + 1, SECTOR))

    timed_read(bench, INPUT_STATE, 1, n(20, 5))
    readout(bench, 20, bank_reads(bench, 20))
    first = len(bench.steps)
    bench.at(n(21, 50))

    bench.group("identification")
    flash_command(bench, READ_IDENTIFICATION, 0)
    flash_idle(bench, FLASH_ID_PS)
    bench.read(FLASH_PAGE, words=[FLASH_IDENTIFICATION])

    # The golden header is read from 8 bytes before its page, across the page end.
    bench.group("headers")
    flash_read(bench, 0x000100, held_bytes(held, 0x000100))
    flash_read(bench, 0x4000F8, held_bytes(held, 0x4000F8))

    bench.group("erase")
    flash_command(bench, ERASE_SECTOR, sectors[0])
    bench.write(FLASH_COMMAND, [READ_PAGE], status=BUSY, done=0)
    bench.write(REBOOT, [REBOOT_MAGIC], status=BUSY, done=0)
    bench.read(FLASH_PAGE + 5, status=BUSY, words=[0])
    bench.read(FLASH_STATUS, words=[3])
    flash_idle(bench, FLASH_ERASE_PS, 2)
    for sector in sectors[1:]:
        flash_erase(bench, sector)

    bench.group("program")
    for address, data in programmed(pages):
        flash_program(bench, address, data)

    bench.group("read_back")
    for address, data in pages:
        flash_read(bench, address, data)

    bench.group("golden")
    for address in (0x400000, 0x7FFF00, 0xFFFF00):
        flash_command(bench, ERASE_SECTOR, address, status=RANGE)
        bench.read(FLASH_STATUS, words=[2])
        bench.write(FLASH_COMMAND, [PROGRAM_PAGE], status=RANGE, done=0)
        bench.read(FLASH_STATUS, words=[2])
    flash_read(bench, 0x4000F8, held_bytes(held, 0x4000F8))

    bench.group("reboot")
    bench.write(REBOOT, [REBOOT_MAGIC ^ 1], status=RANGE, done=0)
    bench.write(REBOOT, [REBOOT_MAGIC])
    flash_command(bench, READ_PAGE, 0x000100, status=BUSY)
    bench.read(FLASH_STATUS, words=[2])
    bench.wait(REBOOT_PULSE_PS + 50_000_000)
    bench.read(FLASH_STATUS, words=[2])

    closing_readout(bench, flash_end(bench, first))
    bench.after_run.append(lambda workdir: reboot_check(workdir, flash_array_check(
        workdir, sectors, [address for address, _ in programmed(pages)], Checks("flash_update"))))
    return bench


def reboot_check(workdir, counts):
    """The REBOOT response leaves before reboot_n falls, and no chip select falls after the reboot is taken."""
    passed, failed, lines = counts
    checks = Checks("reboot")
    try:
        log = flash_log(workdir)
        accepted = [time for time, status in host_responses(workdir, REBOOT) if status == OK]
    except (OSError, ValueError) as error:
        return passed, failed + 1, lines + [f"FAIL reboot: {error}"]
    checks(len(log["B"]) == 1 and len(log["L"]) == 1 and len(log["H"]) == 1 and len(accepted) == 1,
           f"{len(log['B'])} reboots taken, {len(log['L'])} falls, {len(log['H'])} rises, {len(accepted)} "
           "accepting responses")
    if checks.failed == 0:
        taken, fall, rise = log["B"][0][0], log["L"][0][0], log["H"][0][0]
        checks(accepted[0] < fall, f"response at {accepted[0]} ps, reboot_n low at {fall} ps")
        late = [fields for fields in log["S"] if fields[0] > taken]
        checks(not late, f"{len(late)} chip-select falls after the reboot was taken, first at {late[:1]}")
        lines.append(f"group reboot: reboot_n low {(fall - taken) / 1e6:.3f} us after the REBOOT write was "
                     f"taken, for {(rise - fall) / 1e6:.3f} us, response {(fall - accepted[0]) / 1e6:.3f} us "
                     "before the fall")
    return passed + checks.passed, failed + checks.failed, lines + checks.lines


# Host waits from the response of a page program, and of a sector erase, to the write of DOMAIN_RESET bit 7
# that cuts it. The first puts the reset inside a data byte near the middle of the page, measured. The sync
# after each reset goes at the earliest gap that ctrl_reset_in_flight saw taken at the first try.
CUT_PROGRAM_PS = 165_700_000
CUT_ERASE_PS = 25_000_000
FLASH_RELEASE_GAP_PS = 41_020_000


def scenario_flash_interrupted():
    """A ctrl reset in a page program of an update and another in the sector erase that starts the second
    attempt, each followed at once by a sync and flash accesses. The host reads back what the cut program
    left, and the second attempt completes the image, which reads back equal."""
    bench = base_bench("flash_interrupted", "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
    n = bench.n
    held, image, old_end = flash_file()
    bench.flash_content = held
    bench.flash_errors = 1              # the program cut inside a byte, which the part ignores
    pages = image_pages(image)
    written = programmed(pages)
    sectors = list(range(0, old_end + 1, SECTOR))
    erased = b"\xff" * PAGE

    timed_read(bench, INPUT_STATE, 1, n(20, 5))
    readout(bench, 20, bank_reads(bench, 20))
    first = len(bench.steps)
    bench.at(n(21, 50))

    bench.group("first_attempt")
    for sector in sectors:
        flash_erase(bench, sector)
    flash_program(bench, *written[0])
    cut_address, cut_data = written[1]
    bench.write(FLASH_PAGE, page_words(cut_data))
    flash_command(bench, PROGRAM_PAGE, cut_address)
    bench.wait(CUT_PROGRAM_PS)

    bench.group("reset_in_program")
    bench.ctrl_reset_then_sync(FLASH_RELEASE_GAP_PS)
    bench.read(FLASH_ADDRESS, words=[0])
    bench.wait(10_000_000)
    bench.read(FLASH_STATUS, words=[0])
    bench.read(FLASH_PAGE, PAGE // 4, words=page_words(cut_data))
    bench.read(RESET_STATUS, words=[0x80], mask=0xFF)

    bench.group("incomplete_image")
    flash_read(bench, *written[0])
    flash_read(bench, cut_address, erased)

    bench.group("second_attempt")
    flash_command(bench, ERASE_SECTOR, sectors[0])
    bench.wait(CUT_ERASE_PS)

    bench.group("reset_in_erase")
    bench.ctrl_reset_then_sync(FLASH_RELEASE_GAP_PS)
    bench.write(FLASH_COMMAND, [READ_PAGE], status=BUSY, done=0)
    bench.read(FLASH_STATUS, words=[3])
    bench.read(FLASH_ADDRESS, words=[0])
    flash_idle(bench, FLASH_ERASE_PS, 2)
    bench.read(RESET_STATUS, words=[0x80], mask=0xFF)
    flash_read(bench, written[0][0], erased)

    bench.group("completed")
    for address, data in written:
        flash_program(bench, address, data)
    for address, data in pages:
        flash_read(bench, address, data)

    closing_readout(bench, flash_end(bench, first))
    programs = [written[0][0]] + [address for address, _ in written]
    bench.after_run.append(lambda workdir: cut_check(workdir, cut_address, flash_array_check(
        workdir, sectors + sectors[:1], programs, Checks("flash_interrupted"))))
    return bench


def cut_check(workdir, cut_address, counts):
    """The first ctrl reset cuts the program of cut_address inside a data byte, which the flash model refuses,
    and the second a status poll of the erase, which the flash ends after the reset. Each sync after a reset
    is taken at its first try."""
    passed, failed, lines = counts
    checks = Checks("cut")
    try:
        log = flash_log(workdir)
        tries = release_tries(workdir)
    except (OSError, ValueError) as error:
        return passed, failed + 1, lines + [f"FAIL cut: {error}"]
    starts = [fields[0] for fields in log["R"] if fields[1] == "1" and fields[0] > 0]
    ends = [fields[0] for fields in log["R"] if fields[1] == "0" and starts and fields[0] > starts[0]]
    checks(len(starts) == 2 and len(ends) == 2, f"{len(starts)} ctrl resets after power-on, {len(ends)} releases")
    checks(len(tries) == 2 and all(count == 1 for _, count in tries), f"syncs after the resets took {tries} tries")
    if checks.failed:
        return passed + checks.passed, failed + checks.failed, lines + checks.lines

    def cut_at(start):
        found = [fields for fields in log["C"] if start <= fields[0] <= start + 2 * CTRL_CYCLE_PS]
        return found[0] if len(found) == 1 else None

    program = cut_at(starts[0])
    checks(program is not None and program[1] == "02" and int(program[2], 16) == cut_address
           and program[4] != "0" and 40 <= int(program[3]) <= 220,
           f"first reset cuts the program of {cut_address:06X} inside a data byte near the middle, cut {program}")
    errors = [fields for fields in log["X"] if fields[0] > 0]
    checks(len(errors) == 1 and program is not None and errors[0][0] == program[0],
           f"one flash model error, at the cut of the program, seen {errors}")
    poll = cut_at(starts[1])
    checks(poll is not None and poll[1] == "05", f"second reset cuts a status poll, cut {poll}")
    finished = [fields[0] for fields in log["E"] if fields[0] > ends[1]]
    checks(len(finished) == 1, f"the cut erase ends after the reset, erases after it at {finished}")
    for number, (start, end) in enumerate(zip(starts, ends), 1):
        accesses = [fields[0] for fields in log["A"] if fields[0] > end]
        first = (accesses[0] - end) / CTRL_CYCLE_PS if accesses else None
        lines.append(f"group cut: reset {number} from {start} to {end} ps, cut "
                     f"{cut_at(start)}, first flash register access {first} ctrl cycles after the release")
    return passed + checks.passed, failed + checks.failed, lines + checks.lines


def scenario_eth_resets():
    """Defined in eth_cases.py, which builds on this module."""
    import eth_cases
    return eth_cases.scenario_eth_resets()


def scenario_eth_drops():
    import eth_cases
    return eth_cases.scenario_eth_drops()


def scenario_power_up_random():
    """Defined in quiet_cases.py, as are the other cases with quiet links."""
    import quiet_cases
    return quiet_cases.scenario_power_up_random()


def scenario_eth_hold_ctrl_reset():
    import quiet_cases
    return quiet_cases.scenario_eth_hold_ctrl_reset()


def scenario_eth_hold_arp():
    import quiet_cases
    return quiet_cases.scenario_eth_hold_arp()


def scenario_eth_hold_old_sync():
    import quiet_cases
    return quiet_cases.scenario_eth_hold_old_sync()


SCENARIOS = {
    "base": scenario_base,
    "end": scenario_end,
    "short_ring": scenario_short_ring,
    "grid": scenario_grid,
    "grid_hold": scenario_grid_hold,
    "b_on_time": scenario_b_on_time,
    "b_late": scenario_b_late,
    "link_resets": scenario_link_resets,
    "port_resets": scenario_port_resets,
    "readout": scenario_readout,
    "stale_entry": scenario_stale_entry,
    "ctrl_reset_in_flight": scenario_ctrl_reset_in_flight,
    "session_reboot": scenario_session_reboot,
    "mid_second_release": scenario_mid_second_release,
    "ctrl_frames": scenario_ctrl_frames,
    "ctrl_arms": scenario_ctrl_arms,
    "ctrl_limits": scenario_ctrl_limits,
    "ctrl_reset_flood": scenario_ctrl_reset_flood,
    "ctrl_fifo_full": scenario_ctrl_fifo_full,
    "train_in_return": scenario_train_in_return,
    "base_160": lambda: scenario_base(160),
    "end_160": lambda: scenario_end(160),
    "readout_160": lambda: scenario_readout(160),
    "port_resets_160": lambda: scenario_port_resets(160),
    "link_resets_160": lambda: scenario_link_resets(160),
    "jump_back": scenario_jump_back,
    "jump_forward": scenario_jump_forward,
    "ring_skew": scenario_ring_skew,
    "ring_skew_160": lambda: scenario_ring_skew(160),
    "path_stats": scenario_path_stats,
    "path_stats_160": lambda: scenario_path_stats(160),
    "fine": scenario_fine,
    "fine_160": lambda: scenario_fine(160),
    "fine_power": scenario_fine_power,
    "fine_hold": scenario_fine_hold,
    "fine_decision": scenario_fine_decision,
    "jump_last_block": scenario_jump_last_block,
    "core_resets": scenario_core_resets,
    "flash_update": scenario_flash_update,
    "flash_interrupted": scenario_flash_interrupted,
    "eth_resets": scenario_eth_resets,
    "eth_drops": scenario_eth_drops,
    "power_up_random": scenario_power_up_random,
    "eth_hold_ctrl_reset": scenario_eth_hold_ctrl_reset,
    "eth_hold_old_sync": scenario_eth_hold_old_sync,
    "eth_hold_arp": scenario_eth_hold_arp,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Board testbench against the model")
    parser.add_argument("scenario", nargs="*", help="cases: " + ", ".join(sorted(SCENARIOS)))
    parser.add_argument("--list", action="store_true", help="print the names of every case and stop")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--build-only", action="store_true", help="build the simulations that the cases need")
    args = parser.parse_args(argv)
    if args.list:
        print(" ".join(SCENARIOS))
        return 0
    if not args.scenario:
        parser.error("name at least one case")
    unknown = [name for name in args.scenario if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown cases: {', '.join(unknown)}")
    if args.build_only:
        for seconds in sorted({SCENARIOS[name]().short for name in args.scenario}):
            _, built = build(seconds, args.simulator)
            print(f"build for seconds of {seconds[0]} and {seconds[1]} blocks: {built:.0f} s")
        return 0
    failures = 0
    for name in args.scenario:
        passed, failed, summary, text = run(name, args.simulator, args.timeout)
        print("\n".join(line for line in text.splitlines() if line.startswith(("FAIL", "group"))))
        print(summary)
        failures += failed > 0 or passed == 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
