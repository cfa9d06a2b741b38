import argparse
import copy
import fcntl
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

RING_DIR = Path(__file__).resolve().parent
REPO = RING_DIR.parents[1]
sys.path[:0] = [str(REPO / "model"), str(REPO / "tb" / "top")]

import run_board  # noqa: E402
from run_board import (BOARD_ID, DEST_IP, DEST_MAC, DEST_MAC_HI, DEST_PORTS, IMAGE_ID, PPS_LEAD_PS,  # noqa: E402
                       RESET_STATUS, TX_LEAD_PS, WORD_PS, Bench, readout)
from bfmodel.arith import make_tag  # noqa: E402
from bfmodel.board import (ARM_STATUS, BEAMLET_POWER, CORRELATION, CRC_ERRORS, DC_SLOT, EPOCH,  # noqa: E402
                           EXCLUDED, GRID_EXPONENT, GRID_EXPONENT_ACTIVE, INPUT_STATE, SAT_COUNT, STATS_DC_SLOT,
                           SUBBAND_POWER, TIME_SECOND,
                           VALID_COUNT, Timeline)
from bfmodel.board import (BEAMLET_POWER_SETS, GRID_EXPONENT_POL_ACTIVE, GRID_MANTISSA_POL_ACTIVE,  # noqa: E402
                           STATS_BANK)
from bfmodel.case import CaseRun, case_stimulus, normalize  # noqa: E402
from bfmodel.gen import write_outputs  # noqa: E402

COVERAGE = run_board.COVERAGE
BUILD = Path(os.environ.get("TB_RING_BUILD", REPO / "build" / ("coverage/tb_ring" if COVERAGE else "tb_ring")))
CASES = REPO / "tests" / "cases"
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)

BOARDS = 8
CELLS = 12
SUBBANDS = 4
COLUMNS = 96
BANK_WORDS = CELLS * SUBBANDS * COLUMNS * 4
PATHS = 12
PATH_WORDS = ("overflow", "DC-offset I", "DC-offset Q")
BANK_REGISTERS = ("STATS_DC_SLOT", "BLOCKS_SUMMED_A", "BLOCKS_SUMMED_B", "BEAMLET_POWER_SETS")
READ_WORDS = 256

RING_FRAME_PS = 751 * WORD_PS
TRAINED_PS = 1_100_000_000          # PLL lock, power-on count and 914 us of link training
TAP_DWELL = 1024                    # training words a delay step in the design
SHORT_DWELL = 128                   # a shortened training for the CI case, about 150 us
SHORT_TRAINED_PS = 300_000_000      # PLL lock, power-on count and that training
LINK_TRAINING_PS = 913_600_000      # link clock back to trained, as measured on the filterbank links
CUT_OFFSET_PS = 1_500_000           # a cut or restore this long after the receiving board's tick
FAULT_PS = 20_000                   # a cable fault flips a few words in the middle of a frame
DUMP_DELAY_PS = 2_000_000           # bank copy after the completing tick
STATE_OFFSET_PS = 2_500_000         # state reads after their tick, see read_state
INPUT_FIELDS = ("a", "b", "ring")   # INPUT_STATE, two bits each
BUILD_JOBS = int(os.environ.get("TB_BUILD_JOBS", "4"))

# Clock plans. Locked boards share one oscillator frequency and phase, which
# runs about 2.4 times faster than free ones in Verilator, because fewer
# distinct times carry events.
LOCKED = {"osc_ppb": (0,) * BOARDS, "osc_phase": (500,) * BOARDS, "host_ppb": (0,) * BOARDS}
FREE = {"osc_ppb": (-50_000, 20_000, 45_000, -10_000, 0, -35_000, 30_000, 60_000),
        "osc_phase": tuple(500 + 1_117 * k for k in range(BOARDS)),
        "host_ppb": (30_000, -20_000, 10_000, 0, -40_000, 25_000, -5_000, 15_000)}


def _state_down(word, fields):
    for field in fields:
        shift = 2 * INPUT_FIELDS.index(field)
        if (word >> shift) & 3 != EXCLUDED:
            raise ValueError(f"the model does not show input {field} Excluded in {word:#x}")
        word &= ~(3 << shift)
    return word


def signed(value, bits=42):
    value &= (1 << bits) - 1
    return value - ((value >> (bits - 1)) << bits)


class RingBench:
    """Eight boards in one ring, driven from one model case and checked at every board."""

    def __init__(self, name, case_file, clocks=LOCKED, skew_blocks=(0, 0.5) * 4, b_late_ps=(0,) * BOARDS,
                 pair_skew_ps=0, jitter_ps=0, dwell=TAP_DWELL):
        self.name = name
        self.dwell = dwell
        self.trained_ps = {TAP_DWELL: TRAINED_PS, SHORT_DWELL: SHORT_TRAINED_PS}[dwell]
        self.case_file = case_file
        with open(CASES / case_file) as handle:
            self.case = normalize(json.load(handle))
        if self.case["ring_size"] != BOARDS or self.case["positions"] != list(range(BOARDS)):
            raise ValueError(f"{case_file} is not a case of the full ring")
        self.mode = self.case["mode"]
        self.short = tuple(self.case["short"])
        self.timeline = Timeline(self.mode, tuple(self.case["start"]), self.short)
        self.block_ps = 5_120_000 if self.mode == 200 else 6_400_000
        self.skew_ps = [round(s * self.block_ps) for s in skew_blocks]
        self.osc_ppb = list(clocks["osc_ppb"])
        self.osc_phase = list(clocks["osc_phase"])
        self.boards = [Bench(name, case_file, k, osc_ppb=self.osc_ppb[k], fb_ppb=0, host_ppb=clocks["host_ppb"][k],
                             b_late_ps=b_late_ps[k], skew_ps=pair_skew_ps, jitter_ps=jitter_ps)
                       for k in range(BOARDS)]
        for bench in self.boards:
            bench.link_phases = (1_000, 1_000)
        self._power_on()
        self.t0 = None
        self.end_n = None
        self.simulated_ps = None
        self.link_stop = None
        self.board_stops = []
        self.cut_plan = []
        self.cuts = []
        self.emulation = []
        self.dc_slots = []
        self.dump_seconds = []
        self.matrix_seconds = []
        self.checks = []
        self.notes = []

    # TIMES
    def n(self, second, block=0):
        return self.timeline.index(second, block)

    def tick_ps(self, k, n):
        bench = self.boards[k]
        return bench.start(n) + bench.tick_lag

    # HOST STEPS FOR EVERY BOARD
    # Which link domains are still held by their clock detectors 60 us after
    # power-on depends on when each neighbor starts, so the first reads of
    # RESET_STATUS check only the ctrl bit and the domains of the board's own
    # clocks.
    def _power_on(self):
        self.group("power_on")
        for bench in self.boards:
            bench.at_time(60_000_000)
            bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00, status=1)
            bench.sync()
            bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00)
            bench.read(BOARD_ID, words=[bench.k])
            bench.read(RESET_STATUS, words=[0x80], mask=0xF8)
            bench.read(RESET_STATUS, words=[0x00], mask=0xF8)
        self.boards[-1].write(DEST_MAC_HI, [DEST_MAC >> 32, DEST_MAC & 0xFFFFFFFF, DEST_IP, *DEST_PORTS])
        self.group("configuration")
        for bench in self.boards:
            bench.configure()

    def group(self, name):
        for bench in self.boards:
            bench.group(f"board{bench.k}_{name}")

    def arms(self, stamps=None, fresh_bank=False, name="arms", timing="arms", offset=600_000):
        """The arms of the case at stamps, all of them by default. With fresh_bank the idle bank has held zeros
        since configuration, so only nonzero weights and codes are sent. timing and offset are those of
        Bench.arm."""
        if stamps is None:
            stamps = {tuple(arm["at"]) for arm in self.case["arms"]}
        self.group(name)
        for stamp in sorted(stamps, key=lambda s: self.n(*s)):
            for bench in self.boards:
                bench.arm(*stamp, fresh_bank=fresh_bank, timing=timing, offset=offset)

    # The seating tick can trail its frame by up to MIN_SPACING (504
    # cycles), and the ticks then return by 8 cycles a block, so a read 2.5 us
    # after its tick must come at least 32 blocks after seating. Free-running
    # ticks come 1.28 us late, which the offset also covers.
    def read_state(self, name, n, registers=((TIME_SECOND, 2), (EPOCH, 1), (INPUT_STATE, 1)), down=()):
        """Reads registers on every board after tick n. The model has no Down state, so each (board, field)
        in down, a field of INPUT_STATE, is expected Down where the model shows Excluded."""
        assert n >= 32, "state read before the ticks have settled"
        self.group(name)
        for bench in self.boards:
            bench.at(n, STATE_OFFSET_PS)
            # Only the time changes at every tick. The others are read a few
            # microseconds after their tick and must hold through the next.
            for address, count in registers:
                patch = None
                fields = [field for k, field in down if k == bench.k]
                if address == INPUT_STATE and fields:
                    patch = lambda words, fields=fields: [_state_down(words[0], fields)]
                bench.read(address, count, tick=n, hold=0 if address == TIME_SECOND else 1, patch=patch)

    def read_bank(self, second, reads):
        """Control-port reads of the bank of second on every board, reads(k) giving (address, count) pairs."""
        for bench in self.boards:
            readout(bench, second, reads(bench.k))
            bench.steps = [("line", f"G board{bench.k}_readout_{second}") if step == ("line", f"G readout_{second}")
                           else step for step in bench.steps]

    def read_matrix(self, second):
        """The whole correlator bank of second on every board, through the control ports."""
        bank = second & 1
        reads = [(VALID_COUNT + 32 * bank, 32)]
        reads += [(CORRELATION + 0x8000 * bank + offset, READ_WORDS) for offset in range(0, BANK_WORDS, READ_WORDS)]
        self.read_bank(second, lambda k: reads)
        self.matrix_seconds.append(second)

    def dump_bank(self, second):
        """A copy of the bank of second from the cells of every board, compared with the model after the run."""
        self.dump_seconds.append(second)
        self.matrix_seconds.append(second)

    def set_dc_slot(self, k, slot, at=None):
        """DC_SLOT of board k, written with the configuration, or written by the host after its previous
        step and by the model at tick at."""
        self.dc_slots.append((k, slot, None if at is None else tuple(at)))
        if at is not None:
            assert all(tuple(arm["at"]) != tuple(at) for arm in self.case["arms"]), "DC_SLOT written at an arm"
            self.boards[k].steps.append(("config", tuple(at), False))

    def end_at(self, n):
        self.end_n = n
        for bench in self.boards:
            bench.end_at(n)

    def stop_links(self, from_n, to_n):
        """Stops the clock of every filterbank link from the first word of block from_n to that of to_n."""
        self.link_stop = (from_n, to_n)

    def stop_board_link(self, k, link, from_n, to_n):
        """Stops the clock of one filterbank link of board k from the first word of block from_n to that of
        to_n."""
        self.board_stops.append((k, link, from_n, to_n))

    def cut_cable(self, hop, from_n, to_n):
        """Holds the far end of cable hop low from shortly after tick from_n of the receiving board to shortly
        after its tick to_n."""
        self.cut_plan.append((hop, from_n, to_n))

    def emulate_loss(self, k, link, n_first, count):
        """Board k loses a link for these blocks, as the model sees it (expected outputs only)."""
        self.emulation.append({"board": k, "link": link, "kind": "drop",
                               "at": list(self.timeline.timestamp(n_first)), "count": count})

    # MODEL
    def _model_case(self, expected):
        case = copy.deepcopy(self.case)
        case["blocks"] = self.end_n + 6
        case["input_state"] = "excluded"
        first_second, first_block = self.timeline.timestamp(0)
        case["disturbed"] = list(case["disturbed"]) + [{"board": "all", "second": first_second,
                                                          "block": first_block}]
        if expected:
            case["faults"] = list(case["faults"]) + self.emulation
        return normalize(case)

    def _run_model(self, case, snapshots=True):
        run = CaseRun(case)
        for k, slot, stamp in self.dc_slots:
            if stamp is None:
                run.config[k].append((None, DC_SLOT, slot, run.ring.boards[k].write(DC_SLOT, slot)))
                continue

            def write(ring, k=k, slot=slot, stamp=stamp):
                run.config[k].append((stamp, DC_SLOT, slot, ring.boards[k].write(DC_SLOT, slot)))
            run.actions.setdefault(self.n(*stamp), []).append(write)
        values = {k: {} for k in range(BOARDS)}
        for bench in self.boards if snapshots else []:
            for tick, keys in bench.snapshots.items():
                def snap(ring, keys=keys, k=bench.k):
                    board = ring.boards[k]
                    for key in keys:
                        _, address, count = key
                        values[k][key] = [board.read(address + i) for i in range(count)]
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

        start = time.time()
        expected_case = self._model_case(True)
        expected, values = self._run_model(expected_case)
        stimulus = self._run_model(self._model_case(False), False)[0] if self.emulation else expected
        self.notes.append(f"model {expected_case['blocks']} blocks in {time.time() - start:.0f} s")
        write_outputs(expected, str(workdir / "model"))
        with open(workdir / "case_expected.json", "w") as handle:
            json.dump(expected_case, handle, indent=1)
        self.expected = expected

        # Frames start once every board has trained its links, and early
        # enough that each board's first timed step after its configuration
        # finds it settled on them. Weights go to the idle bank, so their load
        # may still run when the first frames arrive.
        start_ps = self.trained_ps
        for bench in self.boards:
            bench.t0 = 0
            lines = bench._host_lines(expected, values[bench.k])
            loaded = bench._busy_after(lines[:lines.index("CONFIGURED")])
            steps = bench.steps[bench.steps.index(("config", None, True)):]
            first = min(step[1] if step[0] == "at" else self.n(*step[1]) for step in steps
                        if step[0] == "at" or (step[0] == "config" and step[1] is not None))
            start_ps = max(start_ps, loaded + 20_000_000 - first * self.block_ps - self.skew_ps[bench.k])
        self.t0 = int(round(start_ps, -6))
        for bench in self.boards:
            bench.t0 = self.t0 + self.skew_ps[bench.k]
            if self.link_stop is not None:
                for link in "ab":
                    bench.stop_link(link, bench.start(self.link_stop[0]), bench.start(self.link_stop[1]))
        for k, link, from_n, to_n in self.board_stops:
            bench = self.boards[k]
            bench.stop_link(link, bench.start(from_n), bench.start(to_n))
        for hop, from_n, to_n in self.cut_plan:
            self.cuts.append((hop, round(self.tick_ps((hop + 1) % BOARDS, from_n) + CUT_OFFSET_PS),
                              round(self.tick_ps((hop + 1) % BOARDS, to_n) + CUT_OFFSET_PS)))
            self.notes.append(f"cable {hop} cut from {self.cuts[-1][1]} to {self.cuts[-1][2]} ps")
        self.notes.append(f"t0 {self.t0} ps, skews {self.skew_ps} ps")

        # The board writer also makes a ring input for a board alone, which
        # the ring does not use.
        for bench in self.boards:
            folder = workdir / f"b{bench.k}"
            folder.mkdir()
            bench._write_links(folder, stimulus)
            (folder / "ring_in.txt").unlink()
            bench._write_ring_expect(folder, expected)
            bench._write_host(folder, expected, values[bench.k])
        self.boards[-1]._write_packets(workdir / f"b{BOARDS - 1}", expected)
        self._write_bench(workdir, expected)
        self.checks = self._check_model_matrix(expected)
        with open(workdir / "notes.txt", "w") as handle:
            handle.write("\n".join(self.notes) + "\n")
        return workdir

    def _cable_faults(self, run):
        """Ring input faults of the case become bit flips on the cable, in the middle of the frame."""
        faults = []
        for receiver, stamp, fault in run.ring_faults:
            if any(fault is loss for loss in self.emulation):
                continue
            if fault["kind"] != "corrupt":
                raise ValueError(f"a cable can only corrupt a ring frame, not {fault['kind']}")
            sender = (receiver - 1) % BOARDS
            sent = self.timeline.index(*stamp) + 2 + 2 * sender
            middle = round(self.tick_ps(sender, sent) + TX_LEAD_PS + RING_FRAME_PS / 2)
            faults.append((sender, middle, middle + FAULT_PS, 1))
            self.notes.append(f"cable {sender} flips pair 0 at {middle} ps, frame ({stamp[0]}, {stamp[1]})")
        return sorted(faults, key=lambda f: f[1])

    def _dumps(self):
        dumps = []
        for second in self.dump_seconds:
            complete = self.n(second + 1) + 4 * BOARDS - 1
            assert complete + 2 <= self.end_n, f"the run ends before second {second} completes"
            for k in range(BOARDS):
                at = round(self.tick_ps(k, complete) + DUMP_DELAY_PS)
                assert at < self.tick_ps(k, self.n(second + 2)), f"bank of {second} is reused before its copy"
                dumps.append((k, at, second))
        return dumps

    def _write_bench(self, workdir, run):
        pair = sum(self.short)
        edges = []
        second = self.timeline.timestamp(-self.t0 // self.block_ps)[0]
        while True:
            n = self.timeline.first(second)
            if n > self.end_n + 2:
                break
            edge = self.t0 + n * self.block_ps - PPS_LEAD_PS - (self.block_ps // 2 if pair % 2 and second % 2 else 0)
            if edge > 50_000_000:
                edges.append(edge)
            second += 1
        end = self.t0 + self.end_n * self.block_ps + max(self.skew_ps) + 2_000_000
        timeout = end + 500_000_000
        faults = self._cable_faults(run)
        dumps = self._dumps()
        lines = [f"B {end} {timeout} {len(edges)} {len(faults)} {len(self.cuts)} {len(dumps)}"]
        lines += [f"O {ppb} {phase}" for ppb, phase in zip(self.osc_ppb, self.osc_phase)]
        lines += [f"X {hop} {a} {b} {mask:x}" for hop, a, b, mask in faults]
        lines += [f"K {hop} {a} {b}" for hop, a, b in self.cuts]
        lines += [f"D {k} {at} {second}" for k, at, second in dumps]
        lines += [str(e) for e in edges]
        (workdir / "bench.txt").write_text("\n".join(lines) + "\n")
        self.simulated_ps = end

    # MODEL MATRIX
    # The expected banks of the eight boards, put together, must form the
    # Hermitian 96 x 96 matrix that the samples give directly whenever every
    # product of the second was valid.
    def _check_model_matrix(self, run):
        checks = []
        stimulus = case_stimulus(self.case)
        for second in sorted(set(self.matrix_seconds)):
            length = self.timeline.length(second)
            matrix = np.zeros((SUBBANDS, COLUMNS, COLUMNS), complex)
            full = True
            for k in range(BOARDS):
                bank = run.ring.boards[k].completed.get(second)
                if bank is None:
                    checks.append((False, f"model: board {k} never completes second {second}"))
                    full = False
                    continue
                corr = bank["correlator"]
                matrix[:, 12 * k:12 * k + 12, :] = (corr["real"] + 1j * corr["imag"]).transpose(1, 0, 2)
                full = full and bool(np.all(corr["counts"] == length))
            if not full:
                self.notes.append(f"second {second} has invalid products, so its matrix is not checked directly")
                continue
            checks.append((np.array_equal(matrix, matrix.conj().transpose(0, 2, 1)),
                           f"model: second {second} matrix is Hermitian"))
            slots = self._select_slots(second)
            direct = np.zeros((SUBBANDS, COLUMNS, COLUMNS), complex)
            for block in range(length):
                n = self.timeline.index(second, block)
                samples = [stimulus.board_samples(k, second, block, n) for k in range(BOARDS)]
                x = np.concatenate([i + 1j * q for i, q in samples])[:, slots]
                direct += np.einsum("aj,bj->jab", x, x.conj())
            checks.append((np.array_equal(matrix, direct),
                           f"model: second {second} matrix equals the sums of the samples at slots {slots}"))
        return checks

    def _select_slots(self, second):
        slots = [0, 1, 2, 3]
        for arm in sorted(self.case["arms"], key=lambda a: a["second"]):
            if arm["kind"] == "select" and arm["second"] <= second:
                slots = arm.get("slots", self.case["select_slots"])
        return slots

    # BANK COPIES
    def check_dumps(self, workdir):
        checks = []
        for second in self.dump_seconds:
            rows = []
            for k in range(BOARDS):
                path = Path(workdir) / f"b{k}" / f"bank_{second}.txt"
                bank = self.expected.ring.boards[k].completed.get(second)
                if bank is None:
                    checks.append((False, f"board {k} bank {second}: the model never completes it"))
                    continue
                if not path.exists():
                    checks.append((False, f"board {k} bank {second}: no copy was written"))
                    continue
                words = path.read_text().split()
                if len(words) != CELLS * SUBBANDS * COLUMNS:
                    checks.append((False, f"board {k} bank {second}: copy of {len(words)} words"))
                    continue
                corr = bank["correlator"]
                tag = make_tag(corr["epoch"], second)
                mismatches = []
                for index, word in enumerate(words):
                    row, rest = divmod(index, SUBBANDS * COLUMNS)
                    subband, column = divmod(rest, COLUMNS)
                    if "x" in word.lower() or "z" in word.lower():
                        mismatches.append((row, subband, column, "defined", word))
                        continue
                    value = int(word, 16)
                    got = (value >> 84, signed(value >> 42), signed(value))
                    want = (tag, int(corr["real"][row, subband, column]), int(corr["imag"][row, subband, column]))
                    if got != want:
                        mismatches.append((row, subband, column, want, got))
                ok = not mismatches
                text = f"board {k} bank {second}: {CELLS * SUBBANDS * COLUMNS - len(mismatches)} of " \
                       f"{CELLS * SUBBANDS * COLUMNS} words equal the model"
                for row, subband, column, want, got in mismatches[:3]:
                    text += (f"; row {12 * k + row} column {column} subband {subband} expected (tag, re, im) "
                             f"{want} got {got}")
                checks.append((ok, text))
                rows.append(ok)
                checks.append(self._check_stats(workdir, k, second, bank))
            if len(rows) == BOARDS and all(rows):
                self.notes.append(f"second {second}: the 96 x 96 matrix of four subbands equals the model")
        return checks

    # The copy of path_stats is turned into the register words of the
    # interface, so that a mismatch names the word that a host would read.
    def _check_stats(self, workdir, k, second, banks):
        name = f"board {k} statistics bank {second}"
        path = Path(workdir) / f"b{k}" / f"stats_{second}.txt"
        if not path.exists():
            return False, f"{name}: no copy was written"
        lines = path.read_text().splitlines()
        if len(lines) != PATHS + 1 or len(lines[PATHS].split()) != 6:
            return False, f"{name}: copy of {len(lines)} lines"
        if any(c in "xXzZ" for line in lines for c in line):
            return False, f"{name}: undefined bits in the copy"

        counts = banks["counts"]
        want, got = {}, {}
        for p in range(PATHS):
            word = int(lines[p], 16)
            fields = (word >> 60, signed(word >> 30, 30), signed(word, 30))
            expected = (counts["overflow"][p], counts["dc_i"][p], counts["dc_q"][p])
            for w in range(3):
                label = f"PATH_STATS path {p} {PATH_WORDS[w]}"
                want[label] = int(expected[w]) & 0xFFFFFFFF
                got[label] = int(fields[w]) & 0xFFFFFFFF
        slot, blocks_a, blocks_b, sets, tag, empty = (int(v, 16) for v in lines[PATHS].split())
        expected = (counts["dc_slot"], counts["blocks"][0], counts["blocks"][1], banks["beamlet"]["sets"])
        for label, value, model in zip(BANK_REGISTERS, (slot, blocks_a, blocks_b, sets), expected):
            want[label] = int(model)
            got[label] = value
        want["tag"] = (make_tag(counts["epoch"], second), 0)
        got["tag"] = (tag, empty)

        wrong = [label for label in want if want[label] != got[label]]
        words = len(want) - 1
        text = f"{name}: {words - len(set(wrong) - {'tag'})} of {words} register words and " \
               f"{'not ' if 'tag' in wrong else ''}the bank tag equal the model"
        for label in wrong[:4]:
            text += f"; {label} expected {want[label]} got {got[label]}"
        return not wrong, text


# BUILD AND RUN
def sources():
    files = [f for f in run_board.sources("verilator") if Path(f).name != "tb_board.v"]
    return files + [str(RING_DIR / "tb_ring.v")]


def build(seconds, dwell=TAP_DWELL):
    """Builds the ring testbench once per pair of second lengths and training dwell, and returns the command
    that runs it."""
    even, odd = seconds
    out = BUILD / (f"verilator_{even}_{odd}" if dwell == TAP_DWELL else f"verilator_{even}_{odd}_dwell{dwell}")
    stamp = out / "sources.txt"
    files = sources()
    binary = out / "sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--timescale", "1ps/1ps", "--top-module", "tb_ring", "-O3", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
               "-Mdir", str(out), "-o", "sim",
               "-j", str(BUILD_JOBS),
               f"-GSECOND_BLOCKS_EVEN={even}", f"-GSECOND_BLOCKS_ODD={odd}", f"-GTAP_DWELL={dwell}"]
    if COVERAGE:
        command.append("--coverage-line")
    command += files
    # The job count is left out of the stamp, because it does not change the
    # simulation and a run with another count would otherwise rebuild it.
    jobs = command.index("-j")
    listing = " ".join(command[:jobs] + command[jobs + 2:]) + "\n" + "\n".join(
        f"{f} {run_board.content_hash(f)}" for f in files)
    # Runs started side by side wait for one build rather than each clearing
    # the folder of the other.
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / f"{out.name}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return _build_locked(command, out, stamp, binary, listing)


def _build_locked(command, out, stamp, binary, listing):
    if binary.exists() and stamp.exists() and stamp.read_text() == listing:
        return [str(binary)], 0.0
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    elapsed = time.time() - start
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"verilator build failed, see {out / 'build.log'}:\n{result.stderr[-4000:]}")
    stamp.write_text(listing)
    return [str(binary)], elapsed


# EVIDENCE
# The monitors name no board, so a ring failure is tied to its board through
# the frame log that each board's monitor writes, and a host failure through
# the group names.
def first_failures(workdir, text, limit=20):
    workdir = Path(workdir)
    lines = [line for line in text.splitlines() if line.startswith("FAIL")]
    ring_lines = {}
    for line in lines:
        found = re.match(r"FAIL (\d+) ring frame \((\d+), (\d+)\)", line)
        if found:
            ring_lines.setdefault(found.groups(), []).append(line)
    out = []
    for k in range(BOARDS):
        log = workdir / f"b{k}" / "ring_seen.txt"
        if not log.exists():
            continue
        for entry in log.read_text().splitlines():
            fields = entry.split()
            if len(fields) < 6 or (fields[3] == "crc=1" and fields[4] == "model=match"):
                continue
            detail = ring_lines.get(tuple(fields[:3]), [entry])
            out.append(f"board {k} ring_tx_data: {detail[0]}")
            break
    out += [line for line in lines if "ring frame" not in line or "never sent" in line]
    return out[:limit]


def simulate(run_command, workdir, timeout):
    """Runs the simulation with its output going straight to sim.log, which can be followed during a long run."""
    coverage = Path(workdir) / "coverage.dat"
    if COVERAGE and coverage.exists():
        coverage.unlink()
    start = time.time()
    log = Path(workdir) / "sim.log"
    with open(log, "w") as handle:
        try:
            code = subprocess.run(run_command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=workdir).returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text(errors="replace")
    if code is None:
        text += f"\nsimulation killed after {timeout} s\n"
    found = RESULT.findall(text)
    passed, failed = (int(v) for v in found[-1]) if found else (0, 0)
    if code != 0 or not found:
        failed += 1
    if COVERAGE and not coverage.exists():
        text += f"\nFAIL no coverage written to {coverage}\n"
        failed += 1
    return passed, failed, time.time() - start, text


def run(name, timeout=14400):
    bench = SCENARIOS[name]()
    workdir = BUILD / "runs" / name
    start = time.time()
    bench.prepare(workdir)
    prepared = time.time() - start
    run_command, built = build(bench.short, bench.dwell)
    passed, failed, elapsed, text = simulate(run_command + ["+progress=100000000"], workdir, timeout)
    checks = bench.checks + bench.check_dumps(workdir)
    for ok, what in checks:
        passed += ok
        failed += not ok
        text += f"\n{'PASS' if ok else 'FAIL'} {what}"
    (workdir / "checks.txt").write_text("\n".join(f"{'PASS' if ok else 'FAIL'} {what}" for ok, what in checks) + "\n")
    evidence = first_failures(workdir, text)
    summary = (f"{name}: model and files {prepared:.0f} s, build {built:.0f} s, simulation {elapsed:.0f} s for "
               f"{bench.simulated_ps / 1e6:.0f} us, {passed} passed, {failed} failed")
    (workdir / "summary.txt").write_text("\n".join([summary] + bench.notes + evidence) + "\n")
    return passed, failed, summary, text, evidence


# SCENARIOS
def scenario_base():
    """Seconds of 41 and 40 blocks, 0.5 block of skew between neighbors, B links late on boards 3 and 4, a lost
    pair of B frames on board 5 and a corrupt frame on the cable into board 2. DC_SLOT is slot 40 of the case
    file, 64 on board 3, none on board 6, and 191 on board 1 from second 22."""
    ring = RingBench("base", "ring8_base.json", b_late_ps=(0, 0, 0, 50_000, 500_000, 0, 0, 0))
    n = ring.n
    ring.set_dc_slot(3, 64)
    ring.set_dc_slot(6, 255)
    ring.arms()
    ring.read_state("seated", n(20, 38))
    ring.read_state("links_used", n(21, 1))
    ring.set_dc_slot(1, 191, at=(21, 10))
    ring.read_state("ring_used", n(21, 25))
    ring.read_state("swapped", n(22, 1), ((ARM_STATUS, 3), (INPUT_STATE, 1)))

    # Samples of two banks through the control ports, each inside its
    # window of nine blocks, one own and one wrapped column a board.
    def reads_21(k):
        own = 4 * (384 * ((k + 4) % CELLS) + 96 * (k % 4) + 12 * k + 5)
        wrapped = 4 * (384 * (11 - k) + 96 * ((k + 1) % 4) + 12 * ((k + 3) % BOARDS) + 7)
        return [(VALID_COUNT + 32 + 16 * (k % 2), 16), (CORRELATION + 0x8000 + own, 4),
                (CORRELATION + 0x8000 + wrapped, 4)]
    ring.read_bank(21, reads_21)

    def reads_22(k):
        power = BEAMLET_POWER + 2 * (2 * 150) if k == BOARDS - 1 else SUBBAND_POWER + 2 * (192 * k + 150)
        return [(VALID_COUNT + 16 * (1 - k % 2), 16), (power, 2), (STATS_DC_SLOT, 4)]
    ring.read_bank(22, reads_22)

    for second in (21, 22, 23):
        ring.dump_bank(second)
    end = n(24, 34)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_links_lost():
    """Every filterbank link stopped for 14 blocks and restored, with free-running oscillators. The boards
    run on their PPS flywheels, keep the ring going, retrain and rejoin at the first block of second 28."""
    ring = RingBench("links_lost", "ring8_links_lost.json", clocks=FREE)
    n = ring.n
    ring.arms()
    ring.read_state("links_used", n(21, 1))
    stop, restore = n(22, 30), n(23, 3)
    ring.stop_links(stop, restore)

    # Training of 914 us from the restore ends near (27, 20), in the middle
    # of a second, so the rejoin second does not depend on a few blocks.
    trained = restore + round(913_600_000 / ring.block_ps)
    assert ring.timeline.timestamp(trained)[0] == 27
    for k in range(BOARDS):
        for link in "ab":
            ring.emulate_loss(k, link, stop, trained - stop)
    ring.read_state("free_run", n(23, 20), ((TIME_SECOND, 2), (EPOCH, 1)))
    ring.read_state("rejoined", n(28, 3))
    for second in (26, 28):
        ring.dump_bank(second)
    end = n(30, 2)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_matrix():
    """The whole correlator bank of second 22 from every board through its control port, read during the
    long odd second that follows it."""
    ring = RingBench("matrix", "ring8_matrix.json")
    n = ring.n
    ring.arms()
    ring.read_state("inputs_used", n(22, 3))
    ring.read_matrix(22)
    ring.dump_bank(22)
    end = n(24, 20)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_ring_loss():
    """The cable into board 3 cut in the middle of second 22 and restored in second 25, and link A of board 5
    stopped for a second from (23, 4). Both inputs retrain under traffic, board 5's link A rejoins at
    second 29 and board 3's ring input at second 30."""
    ring = RingBench("ring_loss", "ring8_ring_loss.json")
    n = ring.n
    ring.arms()
    ring.read_state("used", n(21, 25))

    # Board 3 goes Down at its first tick after the cut and Excluded at the
    # first tick after training, and judges at tick t the frame of block
    # t - 8. The model drops frames until two blocks after the expected end
    # of training, which must fall well inside a second.
    cut, restore = n(22, 32), n(25, 3)
    ring.cut_cable(2, cut, restore)
    ring_trained = restore + 1 + round(LINK_TRAINING_PS / ring.block_ps)
    assert 10 <= ring.timeline.timestamp(ring_trained)[1] <= 30
    ring.emulate_loss(3, "ring", cut + 1 - 8, ring_trained + 2 - cut)

    stop, restart = n(23, 4), n(24, 4)
    ring.stop_board_link(5, "a", stop, restart)
    link_trained = restart + round(LINK_TRAINING_PS / ring.block_ps)
    assert 10 <= ring.timeline.timestamp(link_trained)[1] <= 30
    ring.emulate_loss(5, "a", stop, link_trained + 2 - stop)

    ring.read_state("lost", n(24, 20), down=((3, "ring"), (5, "a")))
    ring.read_state("link_candidate", n(28, 36), down=((3, "ring"),))
    ring.read_state("ring_candidate", n(29, 34))
    ring.read_state("rejoined", n(30, 12))
    for second in (21, 23, 27, 30):
        ring.dump_bank(second)
    end = n(31, 34)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_mode160():
    """The base case in 160 MHz mode, blocks of 640 core cycles."""
    ring = RingBench("mode160", "ring8_mode160.json", b_late_ps=(0, 0, 0, 50_000, 500_000, 0, 0, 0))
    n = ring.n
    ring.arms()
    ring.read_state("seated", n(20, 38))
    ring.read_state("ring_used", n(21, 25))
    ring.read_state("swapped", n(22, 1), ((ARM_STATUS, 3), (INPUT_STATE, 1)))
    for second in (21, 22, 23):
        ring.dump_bank(second)
    end = n(24, 34)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_grid():
    """The base case with weights on grids 0 to 3 from second 22 and a second weight swap at second 24, which
    moves slot 2 from grid 0 to 3 and slot 3 from grid 3 to 0."""
    ring = RingBench("grid", "ring8_grid.json", b_late_ps=(0, 0, 0, 50_000, 500_000, 0, 0, 0))
    n = ring.n
    ring.arms([(20, 10)])
    ring.read_state("seated", n(20, 38))
    ring.read_state("links_used", n(21, 1))
    ring.read_state("ring_used", n(21, 25))

    # Set 2 can only be written once the first swap has freed the idle bank,
    # and its arm must come 64 blocks ahead of second 24. The case writes
    # its number right after the swap, so the hold ends at tick (22, 17),
    # and the exponents and the arm go out in the interval of that tick.
    ring.arms([(22, 0)], name="number", timing="all")
    ring.read_state("swapped", n(22, 1), ((ARM_STATUS, 3), (INPUT_STATE, 1)))
    ring.arms([(22, 17)], fresh_bank=True, name="second_arm", timing="codes", offset=300_000)

    def reads_21(k):
        own = 4 * (384 * ((k + 4) % CELLS) + 96 * (k % 4) + 12 * k + 5)
        wrapped = 4 * (384 * (11 - k) + 96 * ((k + 1) % 4) + 12 * ((k + 3) % BOARDS) + 7)
        return [(VALID_COUNT + 32 + 16 * (k % 2), 16), (CORRELATION + 0x8000 + own, 4),
                (CORRELATION + 0x8000 + wrapped, 4)]
    ring.read_bank(21, reads_21)
    ring.read_state("grid_1", n(23, 5), ((GRID_EXPONENT_ACTIVE, 4), (GRID_EXPONENT, 4),
                                         (GRID_EXPONENT_ACTIVE + 148, 4)))

    # Beamlet power is kept in grid units squared, so the closing board's
    # slot 2 (grid 0) and slot 3 (grid 3) show the grids of set 1.
    def reads_22(k):
        if k == BOARDS - 1:
            return [(VALID_COUNT + 16 * (1 - k % 2), 16), (BEAMLET_POWER + 2 * (2 * 2), 6)]
        return [(VALID_COUNT + 16 * (1 - k % 2), 16), (SUBBAND_POWER + 2 * (192 * k + 150), 2)]
    ring.read_bank(22, reads_22)

    for second in (21, 22, 23):
        ring.dump_bank(second)
    ring.read_state("swapped_grid", n(24, 1), ((ARM_STATUS, 3), (GRID_EXPONENT_ACTIVE, 4), (GRID_EXPONENT, 4)))
    end = n(24, 34)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_fine():
    """The base case on fine scale codes per slot and polarization, each board with random weights of its
    own: set 1 from second 22, and set 2 in slots 2, 3, 148 and 149 from second 25, whose number goes right
    after the first swap and whose codes follow more than 17 blocks later. The beamlet power of slots 2 and 3
    is read on every board for second 24 on set 1 and second 25 on set 2, and the active codes of both sets."""
    ring = RingBench("fine", "ring8_fine.json", b_late_ps=(0, 0, 0, 50_000, 500_000, 0, 0, 0))
    n = ring.n
    codes = ((ARM_STATUS, 3), (GRID_EXPONENT_POL_ACTIVE, 4), (GRID_EXPONENT_POL_ACTIVE + 256, 4),
             (GRID_MANTISSA_POL_ACTIVE, 4), (GRID_MANTISSA_POL_ACTIVE + 256, 4), (GRID_MANTISSA_POL_ACTIVE + 148, 2))
    ring.arms([(20, 10)])
    ring.read_state("seated", n(20, 38))
    ring.read_state("links_used", n(21, 1))
    ring.read_state("ring_used", n(21, 25))
    ring.read_state("swapped", n(22, 1), ((ARM_STATUS, 3), (INPUT_STATE, 1)))
    ring.arms([(22, 4)], name="number", timing="all")
    ring.read_state("codes_1", n(22, 8), codes)
    ring.arms([(23, 16)], fresh_bank=True, name="second_arm")

    def power(second):
        bank = second & 1
        return lambda k: [(BEAMLET_POWER + 0x800 * bank + 2 * (2 * 2), 8), (BEAMLET_POWER_SETS + STATS_BANK * bank, 1)]
    ring.read_state("codes_2", n(25, 5), codes)
    ring.read_bank(24, power(24))
    ring.read_bank(25, power(25))
    for second in (24, 25):
        ring.dump_bank(second)
    end = n(27, 2)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


def scenario_quick():
    """Seated at (20, 5), one weight swap at second 22 and a lost B frame on board 5, with the bank of second
    21 compared. The links train with a dwell of 128 words a step, because the full training alone would
    take 1 ms of simulated time."""
    # Every board gets the same filterbank timing, because a seat can leave
    # the ticks of one board up to MIN_SPACING late, and with 0.5 block of
    # skew that made the frames of boards 1 and 3 too late for their
    # neighbors until the middle of second 21.
    ring = RingBench("quick", "ring8_quick.json", skew_blocks=(0,) * BOARDS, dwell=SHORT_DWELL)
    n = ring.n
    ring.arms()
    ring.read_state("used", n(21, 30))
    ring.dump_bank(21)
    end = n(22, 34)
    ring.read_state("end", end, ((CRC_ERRORS, 3), (SAT_COUNT, 1), (INPUT_STATE, 1), (EPOCH, 1)))
    ring.end_at(end + 3)
    return ring


SCENARIOS = {
    "base": scenario_base,
    "grid": scenario_grid,
    "fine": scenario_fine,
    "links_lost": scenario_links_lost,
    "matrix": scenario_matrix,
    "ring_loss": scenario_ring_loss,
    "mode160": scenario_mode160,
    "quick": scenario_quick,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Eight-board ring testbench against the model")
    parser.add_argument("scenario", nargs="+", choices=sorted(SCENARIOS))
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--build-only", action="store_true", help="build the simulations that the cases need")
    args = parser.parse_args(argv)
    if args.build_only:
        for seconds, dwell in sorted({(bench.short, bench.dwell) for bench in map(lambda name: SCENARIOS[name](),
                                                                                   args.scenario)}):
            _, built = build(seconds, dwell)
            print(f"build for seconds of {seconds[0]} and {seconds[1]} blocks, dwell {dwell}: {built:.0f} s")
        return 0
    failures = 0
    for name in args.scenario:
        passed, failed, summary, text, evidence = run(name, args.timeout)
        print("\n".join(line for line in text.splitlines() if line.startswith(("group", "%Error"))))
        print("\n".join(evidence))
        print(summary)
        print(f"{passed} passed, {failed} failed")
        failures += failed > 0 or passed == 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
