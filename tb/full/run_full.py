import argparse
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

FULL_DIR = Path(__file__).resolve().parent
REPO = FULL_DIR.parents[1]
sys.path[:0] = [str(REPO / "model"), str(REPO / "tb" / "top")]

import run_board  # noqa: E402
from run_board import (BOARD_ID, DEST_IP, DEST_MAC, DEST_MAC_HI, DEST_PORTS, EXACT, IMAGE_ID, REQUEST_PS,  # noqa: E402
                       READ_WORD_PS, REQUIRED, RESET_STATUS, SCRATCH, TX_LEAD_PS, PPS_LEAD_PS, Bench)
from bfmodel.arith import make_tag  # noqa: E402
from bfmodel.board import (BEAMLET_POWER, CORR_COMPLETE, CORRELATION, PATH_STATS,  # noqa: E402
                           STATS_BANK, STATS_DC_SLOT, SUBBAND_POWER, VALID_COUNT, Board)
from bfmodel.case import CaseRun, board_codes, grid_exponents, normalize, weight_banks  # noqa: E402
from bfmodel.crc import crc32_bytes  # noqa: E402
from bfmodel.frames import (FB_WORD_BYTES, GROUP_BASE, GROUP_WORDS, RING_WORD_BYTES, bytes_from_words,  # noqa: E402
                            pack_fb_frame, unpack_ring_frame)
from bfmodel.packets import Packetizer, ethernet_frame  # noqa: E402
from bfmodel.stimulus import SAMPLE_MIN, Stimulus  # noqa: E402
from bfmodel.timebase import second_length  # noqa: E402

BUILD = Path(os.environ.get("TB_FULL_BUILD", REPO / "build" / "tb_full"))
CASES = REPO / "tests" / "cases"
BUILD_JOBS = os.environ.get("TB_BUILD_JOBS", "3")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)

POSITION = 7
BOARDS = 8
CELLS = 12
SUBBANDS = 4
COLUMNS = 96
READ_WORDS = 256
LEAD_BLOCKS = 200           # blocks of the second before the measured one, in which the board seats
ARM_BLOCKS = 120            # arms this many blocks before the measured second
CHECKED_BLOCKS = 64         # steady blocks after the first period on which the ring restamping is checked
FB_CHECKED = 2000           # filterbank frames past the model run checked against its packer, and the first
                            # blocks of every second
READOUT_AFTER = 40          # blocks after the first block of the next second
WORD_HALF_PS = 1e12 / 150e6 / 2
# Every word clock, the transmit one included, has the same phase, which
# halves the number of event times in the simulation.
WORD_FIRST_PS = 1_000
PREAMBLE = bytes([0x55] * 7 + [0xD5])

# The noise of a block depends only on its block number modulo the period,
# so the banks of a whole second follow from one short model run.
PERIOD = {200: 104, 160: 125}

# name: case file, measured second, local paths that the case holds at -2048
# in I and Q in every slot and block
RUNS = {
    "even": ("full_200.json", 22, ()),
    "odd": ("full_200.json", 23, ()),
    "slow": ("full_160.json", 22, ()),
    "limit": ("full_200_limit.json", 22, (9,)),
    "fine": ("full_200_fine.json", 22, ()),
}
PATH_WORDS = 3


class PeriodicStimulus(Stimulus):
    def __init__(self, stimulus, period):
        super().__init__(stimulus.seed, stimulus.noise_rms, stimulus.tones, stimulus.patches)
        # A patch limited in time would not follow the block numbers of the period.
        if any(p.seconds is not None or p.blocks is not None for p in self.patches):
            raise ValueError("a full-length case may patch only whole seconds")
        self.period = period
        self.blocks = {}

    def board_samples(self, board, second, block, n=0):
        residue = block % self.period
        key = (board, residue)
        if key not in self.blocks:
            self.blocks[key] = super().board_samples(board, 0, residue, residue)
        return self.blocks[key]


def set_codes(spec, board, case):
    """The exponents and mantissas that the host writes with a weight set, per slot and polarization."""
    if "scale" in spec:
        return board_codes(spec, board, case)
    exponent = grid_exponents(spec, case)
    return (0 if exponent is None else exponent), 128


def periodic_run(case, period, active=False):
    """A model run of the case whose noise repeats with the period. With active, every board starts with
    the case weights, their codes and the select set in its active banks."""
    run = CaseRun(case)
    run.stimulus = PeriodicStimulus(run.stimulus, period)
    if active:
        for k, board in run.ring.boards.items():
            weight_i, weight_q = weight_banks(case["weights"], k, run.case)
            exponent, mantissa = set_codes(case["weights"], k, run.case)
            board.load_active(weight_i, weight_q, case["weight_set"], case["select_slots"], case["select_set"],
                              exponent, mantissa)
    return run


class FullBench:
    """One board at the closing position over one whole second, the outputs checked against the model."""

    def __init__(self, name, blocks=None, short=None):
        self.name = name
        case_file, self.second, self.held_paths = RUNS[name]
        with open(CASES / case_file) as handle:
            base = normalize(json.load(handle))
        self.mode = base["mode"]
        self.short = short
        self.period = PERIOD[self.mode]
        self.length = second_length(self.second, self.mode, short)
        self.blocks = self.length if blocks is None else min(blocks, self.length)
        self.whole = self.blocks == self.length
        before = self.second - 1
        lead = second_length(before, self.mode, short)
        self.base = dict(base, short=short, start=[before, lead - LEAD_BLOCKS],
                         arms=[{"board": "all", "kind": kind, "second": self.second, "at": [before, lead - ARM_BLOCKS]}
                               for kind in ("weights", "select")])
        # Shortened and partial runs keep their own folders, so that they never
        # replace the results of a whole run.
        folder = name if short is None else f"{name}_{short[0]}_{short[1]}"
        self.workdir = BUILD / "runs" / (folder if self.whole else f"{folder}_to_{self.blocks}")
        self.notes = []

    # CASE AND BENCH
    def _bench(self):
        path = self.workdir / "case.json"
        with open(path, "w") as handle:
            json.dump(self.base, handle, indent=1)
        bench = Bench(self.name, str(path), POSITION, osc_ppb=0, skew_ps=0, jitter_ps=0)
        bench.link_phases = (WORD_FIRST_PS, WORD_FIRST_PS)
        self.bench = bench
        self.timeline = bench.timeline
        self.first = self.timeline.first(self.second)
        self.next_first = self.timeline.first(self.second + 1)
        self.complete = self.next_first + 4 * BOARDS - 1

        # power-on, configuration and arms as in the board testbench
        bench.group("power_on")
        bench.at_time(60_000_000)
        bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00, status=1)
        bench.sync()
        bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00)
        bench.read(BOARD_ID, words=[POSITION])
        # The word clocks run from power-on, so only the ctrl bit is set.
        bench.read(RESET_STATUS, words=[0x80], mask=0xFF)
        bench.read(RESET_STATUS, words=[0x00], mask=0xFF)
        bench.write(SCRATCH, [0x5EED0001])
        bench.write(DEST_MAC_HI, [DEST_MAC >> 32, DEST_MAC & 0xFFFFFFFF, DEST_IP, *DEST_PORTS])
        bench.group("configuration")
        bench.configure()
        bench.group("arms")
        for stamp in sorted({tuple(arm["at"]) for arm in self.base["arms"]}):
            bench.arm(*stamp)
        return bench

    # MODEL
    def _prefix(self):
        """The exact model run from the first frame to a few periods into the measured second."""
        bench = self.bench
        self.exact_end = self.first + 3 * -(-(self.period + CHECKED_BLOCKS) // 3)
        bench.end_at(self.exact_end + 2 + 2 * POSITION)
        case = bench._model_case(True)
        run = periodic_run(case, self.period)
        entries = {}
        board = run.ring.boards[POSITION]
        add = board.packetizer.add

        def recorded(second, block, entry):
            entries[(second, block)] = entry
            return add(second, block, entry)
        board.packetizer.add = recorded
        start = time.time()
        run.run()
        self.notes.append(f"model run of {case['blocks']} blocks in {time.time() - start:.0f} s")
        if any(b.sat_count for b in run.ring.boards.values()):
            raise ValueError("the stimulus saturates the ring adder, so a block depends on the one before")
        self.run = run
        self.entries = entries
        return run

    def _banks(self):
        """Banks of the whole second from a model run whose even seconds hold one period and odd seconds a
        period and the remainder. The banks complete 32 blocks after their second, so neither can be shorter."""
        cycles, rest = divmod(self.length, self.period)
        case = dict(self.base, start=[2, 0], arms=[], short=[self.period, self.period + rest],
                    blocks=2 * self.period + rest + 4 * BOARDS + 4)
        run = periodic_run(normalize(case), self.period, active=True)
        run.run()
        completed = run.ring.boards[POSITION].completed
        period, longer = completed[2], completed[3]
        if not (np.all(period["correlator"]["counts"] == self.period)
                and np.all(longer["correlator"]["counts"] == self.period + rest)):
            raise ValueError("the short model run has invalid products")

        def combine(get):
            return (cycles - 1) * get(period).astype(np.int64) + get(longer).astype(np.int64)
        self.expected_corr = (combine(lambda b: b["correlator"]["real"]), combine(lambda b: b["correlator"]["imag"]))
        self.expected_counts = combine(lambda b: b["correlator"]["counts"])
        self.expected_subband = combine(lambda b: b["subband"]["value"])
        self.expected_beamlet = combine(lambda b: b["beamlet"]["value"])
        self.epoch = self.run.ring.boards[POSITION].epoch

        # Overflow counts, DC-offset sums and blocks summed add up like the
        # power banks. The DC slot and the weight-set numbers do not, so they
        # must agree between both seconds and with the exact run.
        self.expected_path_counts = combine(lambda b: np.stack([b["counts"]["overflow"], b["counts"]["dc_i"],
                                                                b["counts"]["dc_q"]], axis=1))
        self.expected_blocks = combine(lambda b: b["counts"]["blocks"])
        slots = {period["counts"]["dc_slot"], longer["counts"]["dc_slot"]}
        sets = {period["beamlet"]["sets"], longer["beamlet"]["sets"],
                self.run.ring.boards[POSITION].beamlet.sets[self.second & 1]}
        if slots != {self.base["dc_slot"]} or len(sets) != 1:
            raise ValueError(f"DC slots {slots} or weight-set words {sets} differ between the model runs")
        self.expected_slot = self.base["dc_slot"]
        self.expected_sets = sets.pop()

        # A model board holding these banks gives the register words.
        board = Board(POSITION, BOARDS, self.timeline, epoch=self.epoch)
        bank = self.second & 1
        board.correlator.real[bank] = self.expected_corr[0].transpose(1, 2, 0)
        board.correlator.imag[bank] = self.expected_corr[1].transpose(1, 2, 0)
        board.correlator.count[bank] = self.expected_counts.reshape(board.correlator.count[bank].shape)
        board.subband.value[bank] = self.expected_subband
        board.beamlet.value[bank] = self.expected_beamlet
        board.beamlet.sets[bank] = self.expected_sets
        board.counts.value[bank] = self.expected_path_counts
        board.counts.blocks[bank] = self.expected_blocks
        board.counts.slot[bank] = self.expected_slot
        board.correlator.complete_second = self.second
        board.correlator.complete_valid = True
        board.correlator.history.epoch[bank] = self.epoch
        self.expected_board = board

    def _readout(self):
        bench = self.bench
        board = self.expected_board
        bank = self.second & 1
        reads = [(CORR_COMPLETE, 2), (VALID_COUNT + 32 * bank, 32)]
        reads += [(SUBBAND_POWER + 0x2000 * bank + offset, READ_WORDS) for offset in range(0, 4608, READ_WORDS)]
        reads += [(BEAMLET_POWER + 0x800 * bank + offset, READ_WORDS) for offset in range(0, 768, READ_WORDS)]
        reads += [(CORRELATION + 0x8000 * bank + 4 * (384 * cell + 96 * 2), 64) for cell in (0, 11)]
        # Word 3 of a path has no register, so each path is a read of its own.
        reads += [(PATH_STATS + STATS_BANK * bank + 4 * path, PATH_WORDS) for path in range(CELLS)]
        reads += [(STATS_DC_SLOT + STATS_BANK * bank, 4)]
        reads += [(CORR_COMPLETE, 2)]
        bench.group(f"readout_{self.second}")
        bench.at(self.next_first + READOUT_AFTER)
        for address, count in reads:
            bench.read(address, count, words=[board.read(address + i) for i in range(count)])
        words = sum(count for _, count in reads)
        needed = len(reads) * REQUEST_PS + words * READ_WORD_PS
        end = self.next_first + READOUT_AFTER + int(needed / bench.block_ps) + 20
        if end >= self.timeline.first(self.second + 2):
            raise ValueError(f"the readout of second {self.second} ends after its bank is reused")
        return end

    def path_stats(self):
        """The PATH_STATS words of the bank that the host compares with the board's."""
        counts = self.expected_path_counts
        return {"dc_slot": int(self.expected_slot), "blocks": [int(v) for v in self.expected_blocks],
                "sets": int(self.expected_sets), "overflow": [int(v) for v in counts[:, 0]],
                "dc_i": [int(v) for v in counts[:, 1]], "dc_q": [int(v) for v in counts[:, 2]],
                "dc_slot_written": int(self.base["dc_slot"]), "weight_set": int(self.base["weight_set"])}

    # EXPECTED FRAMES
    # Only the timestamps of the frame and of its groups change between the
    # blocks of a period, so a frame is restamped in its words and given a
    # new CRC. The first restamped frames are checked against the model's.
    def restamp(self, template, second, block):
        frame, words = template
        delta = self.timeline.index(second, block) - self.timeline.index(frame["second"], frame["block"])
        words = list(words)
        words[1] = second & 0xFFFFFFFF
        words[2] = (words[2] & ~0x3FFFF) | block
        for g, group in enumerate(frame["groups"]):
            at = GROUP_BASE + GROUP_WORDS * g
            moved = self.timeline.timestamp(self.timeline.index(group["second"], group["block"]) + delta)
            words[at] = moved[0] & 0xFFFFFFFF
            words[at + 1] = (words[at + 1] & ~0x3FFFF) | moved[1]
        words[-1] = crc32_bytes(bytes_from_words(words[1:-1], RING_WORD_BYTES))
        return words

    def fb_restamp(self, words, second, block):
        words = list(words)
        words[1] = (words[1] & ~0xFFFFFFFF) | (second & 0xFFFFFFFF)
        words[2] = (words[2] & ~0x3FFFF) | block
        words[-1] = crc32_bytes(bytes_from_words(words[1:-1], FB_WORD_BYTES))
        return words

    def _templates(self, k):
        """Frames of board k for each block of the period, taken from the start of the measured second, and
        checked against the model on the steady blocks that follow."""
        frames = {(f["second"], f["block"]): f for f in self.run.ring.frames[k]}
        templates = [(unpack_ring_frame(frames[(self.second, b)]["words"]), frames[(self.second, b)]["words"])
                     for b in range(self.period)]
        checked = 0
        for n in range(self.first + self.period, self.exact_end):
            second, block = self.timeline.timestamp(n)
            if self.restamp(templates[block % self.period], second, block) != frames[(second, block)]["words"]:
                raise ValueError(f"board {k} frame ({second}, {block}) differs from the frame a period earlier")
            checked += 1
        self.notes.append(f"board {k}: {checked} model frames equal their restamped period frames")
        return frames, templates

    def ring_frames(self, k, last):
        """Every frame of board k up to block last, from the model run and then by restamping."""
        frames, templates = self._templates(k)
        for n in range(0, last + 1):
            second, block = self.timeline.timestamp(n)
            if n < self.exact_end:
                frame = frames.get((second, block))
                if frame is not None:
                    yield n, second, block, frame["words"]
            else:
                yield n, second, block, self.restamp(templates[block % self.period], second, block)

    def packets(self, last):
        """Packets of both ports up to block last. The model's own packets come first, then those of a fresh
        packetizer fed with the recorded blocks of the period, which must agree on the blocks they share."""
        model = [p for f in self.run.ring.frames[POSITION] for p in f["packets"]]
        restart = self.first + 3 * -(-self.period // 3)
        packer = Packetizer(self.mode == 200, self.timeline.length)
        shared = 0
        for packet in model:
            n = self.timeline.index(packet["second"], packet["block"])
            if n < restart:
                yield n, packet
        for n in range(restart, last + 1):
            second, block = self.timeline.timestamp(n)
            entry = self.entries.get((second, block)) if n < self.exact_end else None
            if entry is None:
                entry = self.entries[(self.second, block % self.period)]
            for packet in packer.add(second, block, entry):
                first = self.timeline.index(packet["second"], packet["block"])
                if first + packet["count"] <= self.exact_end:
                    same = [p for p in model if p["port"] == packet["port"] and
                            (p["second"], p["block"]) == (packet["second"], packet["block"])]
                    if not same or same[0]["payload"] != packet["payload"]:
                        raise ValueError(f"packet ({packet['second']}, {packet['block']}) of the packetizer "
                                         "differs from the model's")
                    shared += 1
                yield first, packet
        self.notes.append(f"{shared} packets of the restarted packetizer equal the model's")

    # FILES
    def prepare(self):
        if self.workdir.exists():
            shutil.rmtree(self.workdir)
        self.workdir.mkdir(parents=True)
        start = time.time()
        bench = self._bench()
        run = self._prefix()
        self._banks()
        end_n = self._readout() if self.whole else self.first + self.blocks
        bench.end_at(end_n)
        self.end_n = end_n

        # Frames start once the configuration is loaded, as in the board testbench.
        lines = bench._host_lines(run, {})
        loaded = bench._busy_after(lines[:lines.index("CONFIGURED")])
        first_arm = self.timeline.index(*self.base["arms"][0]["at"])
        bench.t0 = max(bench.t0, int(round(loaded + 20_000_000 - first_arm * bench.block_ps, -6)))
        self.notes.append(f"t0 {bench.t0} ps, measured second {self.second} from block {self.first}, "
                          f"run to block {end_n}")
        bench._write_host(self.workdir, run, {})

        self._write_links(run)
        self._write_ring_expect()
        self._write_packets()
        self._write_bench()
        self.notes.append(f"files in {time.time() - start:.0f} s")
        (self.workdir / "notes.txt").write_text("\n".join(self.notes) + "\n")

    def _write_links(self, run):
        bench = self.bench
        last = self.end_n + 4
        for link, index in (("a", 0), ("b", 1)):
            logged = {stamp: words for stamp, _, words in run.fb_log[(POSITION, index)]}
            templates = [logged[(self.second, b)] for b in range(self.period)]
            checked = 0
            with open(self.workdir / f"fb_{link}.bin", "wb") as out:
                for n in range(0, last):
                    stamp = self.timeline.timestamp(n)
                    if stamp in logged:
                        words = logged[stamp]
                    else:
                        words = self.fb_restamp(templates[stamp[1] % self.period], *stamp)
                        if checked < FB_CHECKED or stamp[1] < 2 * self.period:
                            samples = run.stimulus.link_samples(POSITION, index, *stamp, n)
                            if words != pack_fb_frame(*stamp, self.mode == 200, self.base["slot_map"], *samples):
                                raise ValueError(f"restamped frame {stamp} of link {link} differs from the model's")
                            checked += 1
                    if words is None:
                        continue
                    out.write(link_record(round(bench.start(n)), words, FB_WORD_BYTES))
            self.notes.append(f"link {link}: {checked} restamped frames equal the model's")

        # The upstream board sends frame T from its tick T + 2 + 2 (k - 1).
        sender = POSITION - 1
        with open(self.workdir / "ring_in.bin", "wb") as out:
            for n, _, _, words in self.ring_frames(sender, last):
                sent = n + 2 + 2 * sender
                at = round(bench.start(sent) + bench.tick_lag + TX_LEAD_PS)
                out.write(link_record(at, words, RING_WORD_BYTES))

    def _write_ring_expect(self):
        count = 0
        with open(self.workdir / "ring_expect.bin", "wb") as out:
            for n, second, block, words in self.ring_frames(POSITION, self.end_n):
                sent = n + 2 + 2 * POSITION
                if sent > self.end_n + 2:
                    break
                mode = REQUIRED if sent <= self.end_n - 4 else EXACT
                out.write(struct.pack(f"<4I{len(words)}I", second, block, mode, 0, *words))
                count += 1
        self.notes.append(f"{count} ring frames expected")

    def _write_packets(self):
        bench = self.bench
        outs = [open(self.workdir / f"packets_p{port}.bin", "wb") for port in (0, 1)]
        counts = [0, 0]
        for n_first, packet in self.packets(self.end_n):
            n_last = n_first + packet["count"] - 1
            sent = n_last + 2 + 2 * POSITION
            if sent > self.end_n + 2:
                break
            mode = REQUIRED if sent + 5 <= self.end_n else EXACT
            port = packet["port"]
            frame = PREAMBLE + ethernet_frame(packet["payload"], DEST_MAC, bench.board_mac, bench.board_ip, DEST_IP,
                                              DEST_PORTS[port], DEST_PORTS[port])
            outs[port].write(struct.pack("<4I", packet["second"], packet["block"], mode, len(frame)) + frame)
            counts[port] += 1
        for out in outs:
            out.close()
        self.notes.append(f"{counts[0]} and {counts[1]} packets expected on ports 0 and 1")

    def _write_bench(self):
        bench = self.bench
        pair = second_length(0, self.mode, self.short) + second_length(1, self.mode, self.short)
        edges = []
        for second in range(self.base["start"][0], self.second + 3):
            n = self.timeline.first(second)
            if n > self.end_n + 2:
                break
            edge = bench.start(n) - PPS_LEAD_PS - (bench.block_ps // 2 if pair % 2 and second % 2 else 0)
            if edge > 50_000_000:
                edges.append(round(edge))
        end = round(bench.start(self.end_n) + 500_000)
        timeout = end + 50_000_000_000
        dumps = []
        if self.whole:
            dumps.append((bench.after_tick(self.complete, 2_000_000), self.second))
        lines = [f"B 0 {end} {timeout} {POSITION} {len(edges)} {len(dumps)}"] + [str(e) for e in edges]
        lines += [f"D {at} {second}" for at, second in dumps]
        (self.workdir / "bench.txt").write_text("\n".join(lines) + "\n")
        plan = [f"link fb_a fb_a.bin 10 {bench.link_phases[0]} {WORD_HALF_PS}",
                f"link fb_b fb_b.bin 10 {bench.link_phases[1]} {WORD_HALF_PS}",
                f"link ring_rx ring_in.bin 8 {WORD_FIRST_PS} {WORD_HALF_PS}",
                f"clock tx_divider {WORD_FIRST_PS} {WORD_HALF_PS}",
                f"ring ring_expect.bin {POSITION} {BOARDS}",
                "port 0 packets_p0.bin", "port 1 packets_p1.bin"]
        (self.workdir / "full.txt").write_text("\n".join(plan) + "\n")
        self.simulated_ps = end

    # CHECKS AFTER THE RUN
    def check_bank(self):
        if not self.whole:
            return [(True, "bank copy not compared, the run ends before the second does")]
        path = self.workdir / f"bank_{self.second}.txt"
        if not path.exists():
            return [(False, f"bank {self.second}: no copy was written")]
        words = path.read_text().split()
        if len(words) != CELLS * SUBBANDS * COLUMNS:
            return [(False, f"bank {self.second}: copy of {len(words)} words")]
        tag = make_tag(self.epoch, self.second)
        real, imag = self.expected_corr
        bad = []
        for index, word in enumerate(words):
            row, rest = divmod(index, SUBBANDS * COLUMNS)
            subband, column = divmod(rest, COLUMNS)
            if re.search("[xz]", word, re.I):
                bad.append((row, subband, column, "defined", word))
                continue
            value = int(word, 16)
            got = (value >> 84, signed(value >> 42), signed(value))
            want = (tag, int(real[row, subband, column]), int(imag[row, subband, column]))
            if got != want:
                bad.append((row, subband, column, want, got))
        text = f"bank {self.second}: {len(words) - len(bad)} of {len(words)} accumulators equal the model"
        for row, subband, column, want, got in bad[:3]:
            text += f"; cell {row} subband {subband} column {column} expected {want} got {got}"
        return [(not bad, text)]


def link_record(at, words, size):
    return struct.pack("<QII", at, len(words), size) + bytes_from_words(words, size)


def signed(value, bits=42):
    value &= (1 << bits) - 1
    return value - ((value >> (bits - 1)) << bits)


# BUILD AND RUN
REPLACED = {"iddrx2f.v", "delayf.v", "clkdivf.v", "oddrx2f.v", "ehxplll.v"}


def sources():
    files = sorted(str(p) for p in (REPO / "rtl").glob("*/*.v"))
    files += sorted(str(p) for p in (REPO / "tb" / "sim_models").glob("*.v") if p.name not in REPLACED)
    files += [str(REPO / "tb" / "top" / "rgmii_host.v")]
    files += [str(FULL_DIR / name) for name in ("word_primitives.v", "tb_full.v", "full_bench.cpp")]
    return files


def build(short=None):
    even, odd = short or (0, 0)
    out = BUILD / f"verilator_{even}_{odd}"
    files = sources()
    binary = out / "sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--timescale", "1ps/1ps", "--top-module", "tb_full", "-O3",
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1", "-CFLAGS", "-std=c++17",
               "-Mdir", str(out), "-o", "sim", "-j", BUILD_JOBS,
               f"-GSECOND_BLOCKS_EVEN={even}", f"-GSECOND_BLOCKS_ODD={odd}"] + files
    listing = " ".join(command) + "\n" + "\n".join(f"{f} {run_board.content_hash(f)}" for f in files)
    stamp = out / "sources.txt"
    if binary.exists() and stamp.exists() and stamp.read_text() == listing:
        return binary, 0.0
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"verilator build failed, see {out / 'build.log'}:\n{result.stderr[-4000:]}")
    stamp.write_text(listing)
    return binary, time.time() - start


def simulate(binary, workdir, timeout):
    start = time.time()
    log = workdir / "sim.log"
    with open(log, "w") as handle:
        try:
            code = subprocess.run([str(binary), "+progress=10000000000"], stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=workdir).returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text(errors="replace")
    if code is None:
        text += f"\nsimulation killed after {timeout} s\n"
    found = RESULT.findall(text)
    passed, failed = (int(v) for v in found[-1]) if found else (0, 0)
    if code != 0 or not found:
        failed += 1
    return passed, failed, time.time() - start, text


def plant(bench):
    """One fault in each kind of expectation: a word of the tenth ring frame, a byte of the tenth packet of
    port 0, one accumulator of the bank and, where the run reads the bank, the overflow count of the first
    held path (path 0 without one)."""
    with open(bench.workdir / "ring_expect.bin", "r+b") as handle:
        handle.seek(10 * (16 + 4 * RING_FRAME_WORDS) + 16 + 4 * 100)
        word = handle.read(4)
        handle.seek(-4, 1)
        handle.write(bytes([word[0] ^ 1]) + word[1:])
    with open(bench.workdir / "packets_p0.bin", "r+b") as handle:
        for _ in range(10):
            handle.seek(struct.unpack("<4I", handle.read(16))[3], 1)
        handle.seek(16 + 100, 1)
        value = handle.read(1)
        handle.seek(-1, 1)
        handle.write(bytes([value[0] ^ 0x80]))
    bench.expected_corr[0][3, 1, 20] += 1
    if bench.whole:
        path = (*bench.held_paths, 0)[0]
        address = PATH_STATS + STATS_BANK * (bench.second & 1) + 4 * path
        host = bench.workdir / "host.txt"
        lines = host.read_text().splitlines()
        found = [n for n, line in enumerate(lines) if line.startswith(f"R {address:x} ")]
        if len(found) != 1:
            raise ValueError(f"host script holds {len(found)} reads of {address:#x}")
        fields = lines[found[0]].split()
        fields[5] = f"{int(fields[5], 16) + 1:x}"
        lines[found[0]] = " ".join(fields)
        host.write_text("\n".join(lines) + "\n")


def run(name, blocks=None, timeout=6 * 3600, short=None, keep=False, planted=False):
    bench = FullBench(name, blocks, short)
    start = time.time()
    bench.prepare()
    if planted:
        plant(bench)
    prepared = time.time() - start
    binary, built = build(short)
    passed, failed, elapsed, text = simulate(binary, bench.workdir, timeout)
    checks = bench.check_bank()
    for ok, what in checks:
        passed += ok
        failed += not ok
    (bench.workdir / "checks.txt").write_text("\n".join(f"{'PASS' if ok else 'FAIL'} {w}" for ok, w in checks) + "\n")
    results = bench.workdir / "results.json"
    record = json.loads(results.read_text()) if results.exists() else {"seconds": {}}
    record.update(name=name, mode=bench.mode, second=bench.second, length=bench.length, blocks=bench.blocks,
                  whole=bench.whole, path_stats=bench.path_stats(), passed=passed, failed=failed,
                  simulation_s=round(elapsed),
                  simulated_ps=bench.simulated_ps, prepare_s=round(prepared), build_s=round(built),
                  checks=[[ok, what] for ok, what in checks], notes=bench.notes,
                  failures=[line for line in text.splitlines() if line.startswith("FAIL")][:20])
    results.write_text(json.dumps(record, indent=1) + "\n")
    if not keep:
        for stimulus in bench.workdir.glob("*.bin"):
            stimulus.unlink()
    summary = (f"{name}: files {prepared:.0f} s, build {built:.0f} s, simulation {elapsed:.0f} s for "
               f"{bench.simulated_ps / 1e6:.0f} us, {passed} passed, {failed} failed")
    return passed, failed, summary, text


# STATED RATES
LINK_BITS = 192 * 6 * 24            # samples of one filterbank frame
PORT_BYTES = 96 * 2 * 2             # beamlets of one port and block, both polarizations, I and Q
PACKET_HEADER = 20
RING_FRAME_WORDS = 751
PRODUCTS = CELLS * BOARDS * CELLS * SUBBANDS


def stated(mode, length):
    packets = -(-length // 3)
    return {"fb_frames": [length, length], "ring_frames": length, "ring_words": RING_FRAME_WORDS * length,
            "packets": [packets, packets], "payload_bytes": [PORT_BYTES * length + PACKET_HEADER * packets] * 2,
            "products": PRODUCTS * length, "valid_products": PRODUCTS * length, "subband_blocks": length,
            "beamlet_blocks": length, "latency_blocks": [2 + 2 * POSITION] * 2}


def judge(record):
    """Every count of the measured second against its stated value, and the run's own checks."""
    problems = []
    if record.get("passed", 0) == 0 or record.get("failed", 1) != 0:
        problems.append(f"run {record.get('name')}: {record.get('passed', 0)} passed, {record.get('failed')} failed")
    if not record.get("whole"):
        problems.append(f"run {record.get('name')} ends before its second does")
    counts = record.get("seconds", {}).get(str(record.get("second")))
    if counts is None:
        return problems + [f"run {record.get('name')}: no counts for second {record.get('second')}"]
    bank = record["second"] & 1
    want = stated(record["mode"], record["length"])
    for key, value in want.items():
        got = counts.get(key)
        if key in ("products", "valid_products"):
            got = None if got is None else got[bank]
            if counts.get(key, [0, 0])[1 - bank]:
                problems.append(f"second {record['second']}: {key} {counts[key]} reach the other bank")
        if got != value:
            problems.append(f"second {record['second']}: {key} {got}, stated {value}")
    return problems + judge_path_stats(record)


def stated_path_stats(length, held, dc_slot, weight_set):
    """Stated words of a bank whose second carries one weight set, with the held paths at -2048 and the DC
    sums of every path zero when no slot is summed."""
    want = {"dc_slot": dc_slot, "blocks": [length, length], "sets": weight_set | (weight_set << 8)}
    for path in held:
        want[("overflow", path)] = 192 * length
        want[("dc_i", path)] = want[("dc_q", path)] = SAMPLE_MIN * length
    if dc_slot == 255:
        for path in range(CELLS):
            want[("dc_i", path)] = want[("dc_q", path)] = 0
    return want


# These are the words that the host compared with the board's, so with every
# check passed they are the board's own.
def judge_path_stats(record):
    stats = record.get("path_stats")
    second = record.get("second")
    if not stats:
        return [f"run {record.get('name')}: no path statistics for second {second}"]
    held = RUNS.get(record.get("name"), (None, None, ()))[2]
    want = stated_path_stats(record["length"], held, stats.get("dc_slot_written"), stats.get("weight_set", 0))
    problems = []
    for key, value in want.items():
        got = stats.get(key[0], [None] * CELLS)[key[1]] if isinstance(key, tuple) else stats.get(key)
        if got != value:
            name = f"{key[0]} of path {key[1]}" if isinstance(key, tuple) else key
            problems.append(f"second {second}: {name} {got}, stated {value}")
    return problems


def stats_row(record):
    stats = record["path_stats"]
    held = RUNS.get(record["name"], (None, None, ()))[2]
    others = [p for p in range(CELLS) if p not in held]
    held_text = " | ".join(f"{p} | {stats['overflow'][p]:,} | {stats['dc_i'][p]:,} / {stats['dc_q'][p]:,}"
                           for p in held) or "none | | "
    largest = max(abs(stats[key][p]) for key in ("dc_i", "dc_q") for p in others)
    return (f"| {record['name']} | {stats['dc_slot']} | {stats['blocks'][0]:,} / {stats['blocks'][1]:,} | "
            f"{stats['sets']:05X} | {held_text} | {sum(stats['overflow'][p] for p in others):,} | {largest:,} |")


def report(names, out=None):
    rows, stats_rows, problems = [], [], []
    for name in names:
        path = BUILD / "runs" / name / "results.json"
        if not path.exists():
            problems.append(f"run {name}: no results in {path}")
            continue
        record = json.loads(path.read_text())
        problems += judge(record)
        counts = record.get("seconds", {}).get(str(record.get("second")), {})
        if not counts:
            continue
        length, bank = record["length"], record["second"] & 1
        rate = counts["fb_frames"][0] * LINK_BITS / 1e9
        rows.append(f"| {record['name']} | {record['mode']} MHz | {record['second']} | {length:,} | "
                    f"{counts['fb_frames'][0]:,} / "
                    f"{counts['fb_frames'][1]:,} | {rate:.4f} | {counts['ring_frames']:,} | "
                    f"{counts['packets'][0]:,} / {counts['packets'][1]:,} | {counts['payload_bytes'][0]:,} | "
                    f"{counts['products'][bank]:,} | {counts['subband_blocks']:,} / {counts['beamlet_blocks']:,} | "
                    f"{counts['latency_blocks'][0]}, {counts['latency_ps'][0] / 1e3:.0f} to "
                    f"{counts['latency_ps'][1] / 1e3:.0f} ns | {record['passed']:,} / {record['failed']} | "
                    f"{record['simulation_s']:,} s |")
        if record.get("path_stats"):
            stats_rows.append(stats_row(record))
    table = ["| Run | Mode | Second | Blocks | FB frames A / B | Gb/s a link | Ring frames | Packets p0 / p1 | "
             "Payload bytes p0 | Products in bank | Power blocks (subband / beamlet) | Hop latency | "
             "Checks passed / failed | Simulation |", "|" + "---|" * 14] + rows
    table += ["", "| Run | STATS_DC_SLOT | BLOCKS_SUMMED_A / _B | BEAMLET_POWER_SETS | Held path | Overflow count | "
              "DC-offset sums I / Q | Overflow counts of the other paths | Largest other DC-offset sum |",
              "|" + "---|" * 9] + stats_rows
    text = "\n".join(table + [""] + [f"- {p}" for p in problems] + [f"{len(problems)} problems"]) + "\n"
    if out:
        Path(out).write_text(text)
    print(text)
    return 1 if problems or len(rows) != len(names) else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Full-length seconds of one board against the model")
    parser.add_argument("run", nargs="+", choices=sorted(RUNS))
    parser.add_argument("--blocks", type=int, help="end the run this many blocks into the measured second")
    parser.add_argument("--timeout", type=int, default=6 * 3600)
    parser.add_argument("--short", type=int, nargs=2, metavar=("EVEN", "ODD"),
                        help="shortened seconds, for a quick run of the whole flow")
    parser.add_argument("--keep", action="store_true", help="keep the stimulus and expectation files")
    parser.add_argument("--plant", action="store_true", help="plant one fault in each kind of expectation")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--report", action="store_true",
                        help="judge the finished runs against the stated rates instead of running them")
    args = parser.parse_args(argv)
    if args.report:
        return report(args.run, BUILD / "report.md")
    if args.build_only:
        _, built = build(args.short)
        print(f"build {built:.0f} s")
        return 0
    failures = 0
    for name in args.run:
        passed, failed, summary, text = run(name, args.blocks, args.timeout, args.short, args.keep, args.plant)
        print("\n".join(line for line in text.splitlines() if line.startswith(("FAIL", "group", "source"))))
        print(summary)
        failures += failed > 0 or passed == 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
