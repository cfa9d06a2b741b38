import argparse
import copy
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP_DIR = Path(__file__).resolve().parent
REPO = TOP_DIR.parents[1]
sys.path.insert(0, str(REPO / "model"))

from bfmodel.board import (ARM_STATUS, BEAMLET_POWER, CORR_COMPLETE, CORRELATION, CRC_ERRORS,  # noqa: E402
                           EPOCH, INPUT_STATE, RING_CONFIG, SAT_COUNT, STATUS, SUBBAND_POWER, TIME_SECOND,
                           VALID_COUNT, WEIGHT_ACTIVE, Timeline)
from bfmodel.case import CaseRun, normalize  # noqa: E402
from bfmodel.frames import flip_bit, retime_ring_frame  # noqa: E402
from bfmodel.gen import write_outputs  # noqa: E402

COVERAGE = os.environ.get("TB_COVERAGE") == "1"
BUILD = Path(os.environ.get("TB_TOP_BUILD", REPO / "build" / ("coverage/tb_top" if COVERAGE else "tb_top")))
RTL = REPO / "rtl"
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

OK = 0
IN_RESET = 9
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
SETTLE_BLOCKS = 65                  # a seat can come up to MIN_SPACING late, and ticks return by 8 cycles a block
TX_LEAD_PS = 1_300_000              # tick to the first ring word of the upstream board
TRAINING_PS = 1_150_000_000         # link clock start to the first frame, for a training of about 920 us
PPS_LEAD_PS = 5_300_000             # PPS to the first word of block 0 of an even second
CONFIG_START_PS = 80_000_000        # power-on, sync and the first reads
CONFIG_WORD_PS = 1_050_000          # weight word, range check included
CONFIG_REQUEST_PS = 12_000_000
READ_WORD_PS = 2_000_000            # a bank word read through the control port, idle issue cycle included
COUNT_WORD_PS = 700_000             # a valid-block count word
REQUEST_PS = 3_000_000              # one short request and its response
LOST_RETRY_PS = 45_000_000          # time-out and repeat of a request whose response may be lost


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
    """The first load skips zero weights, which the idle bank already holds after configuration."""
    _, address, data, status = write
    return 0x1000 <= address < 0x4000 and data == 0 and status == "OK"


class Bench:
    """One board at ring position k, driven and checked from a model case."""

    def __init__(self, name, case_file, position, osc_ppb=-80_000, fb_ppb=0, ring_ppb=20_000, host_ppb=30_000,
                 b_late_ps=0, skew_ps=350, jitter_ps=200, t0_ps=1_300_000_000, station_ppb=0):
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

    # TIMES
    def n(self, second, block=0):
        return self.timeline.index(second, block)

    def start(self, n):
        return self.t0 + n * self.block_ps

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
            if timed and tick - max(self.seats) < SETTLE_BLOCKS:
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

    def configure(self):
        self.steps.append(("config", None))

    def arm(self, second, block):
        """The writes the model made at tick (second, block), the arm itself timed after that tick."""
        self.steps.append(("config", (second, block)))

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

        # Frames start once the configuration is loaded, because the first
        # arm comes a few blocks after the board seats.
        # Frames start early enough for the board to have settled on them by
        # the first timed step after the configuration is loaded.
        if not self.fixed_t0:
            lines = self._host_lines(expected, values)
            loaded = self._busy_after(lines[:lines.index("CONFIGURED")])
            first = min(step[1] if step[0] == "at" else self.timeline.index(*step[1])
                        for step in self.steps[self.steps.index(("config", None)):]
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
            lines.append(f"F {round(self.start(sent) + self.tick_lag + TX_LEAD_PS)} {len(words)}")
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
        for port in (0, 1):
            chosen = [p for p in packets if p["port"] == port]
            lines = [f"H {DEST_MAC:012x} {self.board_mac:012x} {self.board_ip:08x} {DEST_IP:08x} "
                     f"{DEST_PORTS[port]} {port} {len(chosen)} {len(windows)}"] + windows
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
            elif kind == "config":
                stamp = step[1]
                writes = [w for w in config if w[0] == stamp]
                assert writes, f"the model made no writes at {stamp}"
                if stamp is None:
                    lines.extend(self._config_lines([w for w in writes if not _zero_weight(w)]))
                    lines.append("CONFIGURED")
                else:
                    arms = [w for w in writes if w[1] in (ARM_WEIGHTS, ARM_SELECT)]
                    lines.extend(self._config_lines([w for w in writes if w not in arms]))
                    lines.append(f"T {self.after_tick(self.timeline.index(*stamp))}")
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
            elif op in ("W", "L", "R"):
                address = int(fields[1], 16)
                count = int(fields[4] if op != "R" else fields[3])
                busy += REQUEST_PS + count * _word_cost(address) + (LOST_RETRY_PS if op == "L" else 0)
            elif op in ("S", "D", "M", "V", "N"):
                busy += REQUEST_PS
            elif op == "O":
                busy += REQUEST_PS + 60_000_000
            elif op == "Y":
                busy += 3 * REQUEST_PS + 20_000_000
        return busy

    def _write_bench(self, workdir):
        pair = sum(self.short)
        edges = []
        second = self.timeline.timestamp(int(-self.t0 // self.block_ps))[0]
        while True:
            n = self.timeline.first(second)
            edge = self.start(n) - PPS_LEAD_PS - (self.block_ps // 2 if pair % 2 and second % 2 else 0)
            if n > self.end_n + 2:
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
    """Build the board testbench once per second length and return the command that runs it."""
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
    parameters = {"SECOND_BLOCKS_EVEN": even, "SECOND_BLOCKS_ODD": odd}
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
    passed, failed, elapsed, text = simulate(run_command, workdir, timeout)
    summary = (f"{name}: model and files {prepared:.0f} s, build {built:.0f} s, simulation {elapsed:.0f} s, "
               f"{passed} passed, {failed} failed")
    (workdir / "summary.txt").write_text(summary + "\n")
    return passed, failed, summary, text


# SCENARIOS


def base_bench(name, case_file="board_k3.json", position=3, **settings):
    bench = Bench(name, case_file, position, **settings)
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
    bench.group("configuration")
    bench.configure()
    return bench


def readout(bench, second, reads, epoch=None):
    """Reads of the bank of second, between its completion and the first tick of second + 2. A board
    whose epoch the model cannot follow gets its own epoch in CORR_FLAGS."""
    complete = bench.n(second + 1) + 4 * bench.size - 1
    closes = bench.n(second + 2)
    needed = 2 * REQUEST_PS + sum(REQUEST_PS + count * (COUNT_WORD_PS if address < CORRELATION else READ_WORD_PS)
                                  for address, count in reads)
    assert needed < (closes - complete - 1) * bench.block_ps, f"readout of {second} does not fit its window"
    patch = None if epoch is None else patch_field(4, 4, epoch, word=1)
    bench.group(f"readout_{second}")
    bench.at(complete)
    bench.read(CORR_COMPLETE, 2, tick=complete, patch=patch)
    for address, count in reads:
        bench.read(address, count, tick=complete)
    bench.read(CORR_COMPLETE, 2, tick=complete, patch=patch)


def timed_read(bench, address, count, tick, offset=600_000, patch=None):
    """A register that changes with the ticks, read as the first request after tick."""
    bench.at(tick, offset)
    bench.read(address, count, tick=tick, patch=patch, timed=True)


def scenario_base():
    """Position 3 of 8, B 50 ns late, a corrupt B frame, a corrupt ring frame, stalls, arms, replays and
    bank readouts."""
    bench = base_bench("base", b_late_ps=50_000, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n
    k = bench.k

    # Arms at 65 and 64 blocks before second 21 are accepted, and a repeated
    # arm gets the stored response instead of BUSY.
    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    bench.duplicate()
    bench.read(ARM_STATUS, 3, tick=n(19, 57))

    bench.group("seated")
    bench.read(EPOCH, words=[1])
    bench.read(RING_CONFIG, tick=n(19, 57))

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
    bench.arm(21, 58)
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


def scenario_end():
    """Position 7 of 8, the beamlet packets of both ports, ring adder saturation and a corrupt A frame."""
    bench = base_bench("end", "board_k7.json", 7, station_ppb=80_000, ring_ppb=-20_000)
    n = bench.n
    k = bench.k

    bench.group("arms")
    bench.arm(19, 56)
    bench.arm(19, 57)
    bench.read(ARM_STATUS, 3, tick=n(19, 57))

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


def link_reset(bench, link, domain, n_reset, rejoin_second):
    """A link domain held in reset for about 20 us in the frame of block n_reset. The link retrains for
    about 180 blocks, so the model sees it lost until shortly before the second in which it is used
    again, and it is Down while it retrains."""
    n = bench.n
    bench.group(f"{domain}_reset")
    bench.at(n_reset - 1)
    bench.write(DOMAIN_RESET, [1 << DOMAINS[domain]])
    bench.read(RESET_STATUS, words=[1 << DOMAINS[domain]], mask=0x7F)
    bench.write(DOMAIN_RESET, [0])
    lost_until = n(rejoin_second) - 6
    if link == "ring":
        first = n_reset - 2 - 2 * bench.k
        bench.emulate_loss("ring", first, lost_until - first)
    else:
        bench.emulate_loss(link, n_reset, lost_until - n_reset)


def scenario_link_resets():
    """Each link domain reset alone in mid-traffic through DOMAIN_RESET, then retrained and rejoined."""
    bench = base_bench("link_resets", "board_k3_links.json", station_ppb=80_000)
    n = bench.n
    timed_read(bench, INPUT_STATE, 1, n(20, 12))
    link_reset(bench, "a", "fb_a", n(20, 20), 24)
    link_reset(bench, "ring", "ring_rx", n(20, 30), 24)
    bench.group("retraining")
    timed_read(bench, INPUT_STATE, 1, n(21, 50), patch=patch_fields((0, 2, 0), (4, 2, 0)))
    timed_read(bench, INPUT_STATE, 1, n(24, 2))
    link_reset(bench, "b", "fb_b", n(24, 10), 28)
    bench.group("retraining_b")
    timed_read(bench, INPUT_STATE, 1, n(25, 50), patch=patch_field(2, 2, 0))
    timed_read(bench, INPUT_STATE, 1, n(28, 2))
    bench.group("cut_frames")
    for register in range(3):
        bench.read_range(CRC_ERRORS + register, 0, 1)
    bench.group("end")
    timed_read(bench, SAT_COUNT, 1, n(28, 5), offset=2_500_000)
    bench.read(EPOCH, words=[1])
    bench.end_at(n(28, 10))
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


def core_reset(bench, m, hold, gap_ps, epoch):
    """Core reset from the frame of block m to the frame of block m + hold, so the last tick before it is
    m - 1 and the board seats again on block m + hold + 1. The release is followed by a write of the idle
    weight-set number gap_ps after it, which must be applied whole or refused whole."""
    r = m + hold
    seat = r + 1
    k = bench.k
    bench.group(f"core_reset_{m}")
    bench.remember(WEIGHT_SET_NUMBER)
    bench.at(m - 1)
    bench.ring_cut_window(m - 1)
    bench.write(DOMAIN_RESET, [1 << DOMAINS["core"]])
    bench.read(RESET_STATUS, words=[1 << DOMAINS["core"]], mask=0x7F)
    bench.read(TIME_SECOND, words=[0], status=IN_RESET)
    bench.write(WEIGHT_SET_NUMBER, [0x5A], status=IN_RESET, done=0)
    bench.at(r - 1)
    bench.release_then_access(WEIGHT_SET_NUMBER, True, 0x40 + epoch, gap_ps)
    bench.read(EPOCH, words=[epoch])

    bench.emulate_loss("a", m, hold + 1)
    bench.emulate_loss("b", m, hold + 1)
    bench.emulate_loss("ring", m - 8, hold + 9)
    bench.disturb(m)
    bench.disturb(seat)
    bench.seats.append(seat)
    bench.ring_frames_optional(m - 2 - 2 * k - 2, seat - 1, HEADER)
    return seat


def scenario_port_resets():
    """The core reset across the first block of a second, further core resets with accesses at the
    release, ring_tx, eth and eth_rx resets alone in mid-traffic, and eth_rx reset pulses."""
    bench = base_bench("port_resets", "board_k3_links.json", station_ppb=-60_000, ring_ppb=40_000)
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


def scenario_readout():
    """A long second read back through the control port: every cell and subband, the valid counts, the
    subband power of every path."""
    bench = base_bench("readout", "board_k3_long.json", station_ppb=40_000)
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


def scenario_ctrl_reset_in_flight():
    """A ctrl-domain reset with copies of a sync and a write in flight, delivered after the reset. The write
    must be applied once, and the stale copies are refused."""
    raise NotImplementedError(
        "ctrl_reset_in_flight: the ctrl domain is reset only at power-on, DOMAIN_RESET has no ctrl bit, and "
        "the host model cannot hold copies of a sync and a write to deliver after a reset")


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


SCENARIOS = {
    "base": scenario_base,
    "end": scenario_end,
    "b_on_time": scenario_b_on_time,
    "b_late": scenario_b_late,
    "link_resets": scenario_link_resets,
    "port_resets": scenario_port_resets,
    "readout": scenario_readout,
    "stale_entry": scenario_stale_entry,
    "ctrl_reset_in_flight": scenario_ctrl_reset_in_flight,
    "mid_second_release": scenario_mid_second_release,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Board testbench against the model")
    parser.add_argument("scenario", nargs="+", choices=sorted(SCENARIOS))
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--build-only", action="store_true", help="build the simulations that the cases need")
    args = parser.parse_args(argv)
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
