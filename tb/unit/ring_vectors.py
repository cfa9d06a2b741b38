import copy
import os

import numpy as np

from bfmodel.board import EXCLUDED, Board, InputState, Timeline
from bfmodel.frames import IDLE_RING, flip_bit, pack_ring_frame, retime_ring_frame, unpack_ring_frame
from correlator_vectors import SLOTS_FIRST, SLOTS_SECOND, group_stream
from vectors_common import RING_SIZE, hex_field, pack_lanes, random_samples, short_timeline

N = RING_SIZE
ISSUE_START = 3
PARTIAL_START = 14
LAST = 100
TX_RESET = (30, 200, 300)           # block, cycle in the block, length
CORE_RESET = (65, 250, 12)
RESEAT = 71
# Blocks T whose upstream frame is faulty. A missing or rejected frame keeps
# the ring input out until the next second, which in real seconds is never.
MISSING = (22,)
CORRUPT = (44, 95)
WRONG_SENDER = (50,)
WRONG_TIME = (55,)
WRONG_WEIGHT_SET = (18, 42, 90)
IDLE_WEIGHT_SET = (25, 60, 88)      # upstream on the board's other bank
NEAR_LIMIT = (12, 13, 14, 15, 41, 42, 92)


def weights(rng):
    magnitude = np.sqrt(rng.uniform(0, 1, (12, 192)))
    phase = rng.uniform(-np.pi, np.pi, (12, 192))
    w_i = np.round(magnitude * np.cos(phase) * 32000).astype(np.int64)
    w_q = np.round(magnitude * np.sin(phase) * 32000).astype(np.int64)
    return w_i, w_q


class RingCase:
    def __init__(self, position, outdir, real_seconds=False, seed=23):
        self.k = position
        self.out = outdir
        self.rng = np.random.default_rng([seed, position])
        # Real seconds start 40 blocks before second 3, short ones are 41 and 40 blocks long.
        self.timeline = Timeline(200, start=(2, 195273)) if real_seconds else short_timeline()
        self.swap = self.timeline.first(3)          # weight and select sets swap at (3, 0)
        self.board = Board(position, N, self.timeline, epoch=1)
        w_i, w_q = weights(self.rng)
        # The sets swap banks at (3, 0), so old-set blocks still on the ring
        # after it must keep the bank they were issued on.
        slots = np.arange(192)
        old_grid = np.where(slots % 5 == 1, 1, 3)
        new_grid = np.where(slots % 7 == 2, 2, 0)
        self.board.load_active(w_i, w_q, number=5, slots=SLOTS_FIRST, select_number=1, exponent=old_grid)
        self.board.exponent[1] = new_grid[:, None]
        w_i, w_q = weights(self.rng)
        self.board.weight_i[1], self.board.weight_q[1] = w_i, w_q
        self.board.weight_number[1] = 6
        self.board.select_slots[1] = list(SLOTS_SECOND)
        self.board.select_number[1] = 2
        self.board.armed = {"weights": 3, "select": 3}
        self.calls = []
        self.up_valid = None
        self._hook(self.board)
        self.count_base = -4
        self.lines = []
        self.expect = {name: [] for name in ("reports", "headers", "sums", "corr", "tx")}
        self.words = []                 # pending line words
        self.pair_phase = 0
        self.frame_marks = []           # (word position, report) of queued frames
        self.word_count = 0
        self.crc_errors = 0
        self.levels = {"rst": 1, "tx_rst": 0, "second": 0, "block": 0, "seated": 0, "disturbed": 0, "epoch": 1,
                       "va": 0, "vb": 0, "vring": 0, "last": 0, "wsn": 0, "ssn": 0, "slots": 0, "iwsn": 0,
                       "bank": 0, "restart": 0}

    def _hook(self, board):
        record_issue = board.correlator.issue_group
        record_valid = board._upstream_valid

        def issue_group(*args):
            self.calls.append(args)
            record_issue(*args)

        def upstream_valid(expected, upstream):
            self.up_valid = record_valid(expected, upstream)
            return self.up_valid

        board.correlator.issue_group = issue_group
        board._upstream_valid = upstream_valid

    def slot_of(self, n):
        return (n - self.count_base) % 32

    # UPSTREAM FRAMES

    def upstream_words(self, T):
        """Words of the frame that position k uses for block T, or None when it is never sent."""
        k = self.k
        if T in MISSING:
            return None
        stamp_index = T if k > 0 else T - 2 * N
        stamp = self.timeline.timestamp(stamp_index)
        groups = []
        for g in range(7):
            source = (k - 1 - g) % N
            expected = T if (k > 0 and source < k) else T - 2 * N
            second, block = self.timeline.timestamp(expected)
            group = {"second": second, "block": block, "source": source,
                     "link_a": bool(self.rng.random() < 0.85), "link_b": bool(self.rng.random() < 0.85),
                     "select_set": 2 if expected >= self.swap else 1, "present": True,
                     "samples_i": random_samples(self.rng, (4, 12)), "samples_q": random_samples(self.rng, (4, 12))}
            fault = self.rng.random()
            if fault < 0.05:
                group.update(present=False, samples_i=np.zeros((4, 12), np.int64),
                             samples_q=np.zeros((4, 12), np.int64))
            elif fault < 0.08:
                group["block"] = (block + 1) % self.timeline.length(second)
            elif fault < 0.10:
                group["source"] = (source + 3) % N
            elif fault < 0.14:
                group["select_set"] = 9
            groups.append(group)
        limit = 524287 if T in NEAR_LIMIT else 300000
        sums_i = self.rng.integers(-limit, limit + 1, 384)
        sums_q = self.rng.integers(-limit, limit + 1, 384)
        if T in NEAR_LIMIT:
            sums_i[:40] = 524287 - self.rng.integers(0, 50, 40)
            sums_q[40:80] = -524287 + self.rng.integers(0, 50, 40)
        weight_set = 6 if T >= self.swap else 5
        if T in WRONG_WEIGHT_SET:
            weight_set = 77
        if T in IDLE_WEIGHT_SET:
            weight_set = 5 if T >= self.swap else 6
        header = {"second": stamp[0], "block": stamp[1], "sender": (k - 1) % N, "size": N,
                  "weight_set": weight_set, "contributor_mask": int(self.rng.integers(256)) & ~(1 << k),
                  "partial_mask": int(self.rng.integers(256)) & ~(1 << k),
                  "saturated": bool(self.rng.random() < 0.15), "disturbed": bool(self.rng.random() < 0.15)}
        if T in WRONG_SENDER:
            header["sender"] = (k - 2) % N
        words = pack_ring_frame(header, sums_i, sums_q, groups)
        if T in WRONG_TIME:
            words = retime_ring_frame(words, *self.timeline.timestamp(stamp_index + 1))
        if T in CORRUPT:
            words = flip_bit(words, 100, 7)
        return words

    def report_of(self, words, frame):
        ok = frame["crc_ok"] and frame["sender"] == (self.k - 1) % N and frame["size"] == N
        w2, w3 = words[2], words[3]
        return [int(ok), hex_field(words[1], 32), hex_field(w2 & 0x3FFFF, 18), hex_field(w2 >> 24, 8),
                hex_field(w3 & 0xFF, 8), hex_field((w3 >> 8) & 0xFF, 8), (w3 >> 16) & 1, (w3 >> 17) & 1,
                int(not frame["crc_ok"])]

    def queue_frame(self, words):
        idles = int(self.rng.integers(1, 4))
        self.words.extend([IDLE_RING] * idles)
        start = self.word_count + len(self.words)
        self.frame_marks.append((start, start + len(words), self.report_of(words, unpack_ring_frame(words))))
        self.words.extend(words)

    def next_pair(self):
        """Pair of the link capture for this cycle, three cycles in four."""
        self.pair_phase = (self.pair_phase + 1) % 4
        if self.pair_phase == 0:
            return None
        while len(self.words) < 2:
            self.words.append(IDLE_RING)
        upper, lower = self.words[0], self.words[1]
        del self.words[:2]
        self.word_count += 2
        return (upper << 32) | lower

    def reports_done(self, upto):
        """Frames whose last word has gone by word position upto are reported."""
        kept = []
        for start, end, report in self.frame_marks:
            if end <= upto:
                self.crc_errors += report[-1]
                self.expect["reports"].append(["F"] + report[:-1] + [hex_field(self.crc_errors, 32)])
            else:
                kept.append((start, end, report))
        self.frame_marks = kept

    # VECTOR LINES

    def y_line(self, tick=0, issue=None, partial=None, pair=None):
        lv = self.levels
        fields = ["Y", tick, lv["rst"], lv["tx_rst"], hex_field(lv["second"], 32), hex_field(lv["block"], 18),
                  lv["seated"], lv["disturbed"], hex_field(lv["epoch"], 4), lv["va"], lv["vb"], lv["vring"],
                  lv["last"], hex_field(lv["wsn"], 8), hex_field(lv["ssn"], 8), hex_field(lv["slots"], 32),
                  hex_field(lv["iwsn"], 8), lv["bank"], lv["restart"]]
        fields += [1, hex_field(issue[0], 9), format(issue[1], "x"), format(issue[2], "x")] if issue else [0, 0, 0, 0]
        fields += ([1, hex_field(partial[0], 9), hex_field(partial[1], 18), hex_field(partial[2], 18)]
                   if partial else [0, 0, 0, 0])
        fields += [1, format(pair, "x")] if pair is not None else [0, 0]
        self.lines.append(" ".join(str(f) for f in fields))

    def block(self, length, x_i, x_q, partial_i, partial_q, reset=None):
        for c in range(length):
            if reset is not None and c == reset[0]:
                self.levels.update(rst=1, seated=0, va=0, vb=0, vring=0)
                for _ in range(reset[1]):
                    self.next_pair_in_reset()
                self.levels["rst"] = 0
                self.restart_line()
                return
            if self.tx_reset is not None and c == self.tx_reset[0]:
                self.levels["tx_rst"] = 1
            if self.tx_reset is not None and c == self.tx_reset[0] + self.tx_reset[1]:
                self.levels["tx_rst"] = 0
                self.tx_reset = None
            issue = partial = None
            if ISSUE_START <= c < ISSUE_START + 384:
                i = c - ISSUE_START
                b, pol = i >> 1, i & 1
                issue = (i, pack_lanes(x_i[2 * a + pol, b] for a in range(6)),
                         pack_lanes(x_q[2 * a + pol, b] for a in range(6)))
            if PARTIAL_START <= c < PARTIAL_START + 384:
                i = c - PARTIAL_START
                partial = (i, int(partial_i[i]), int(partial_q[i]))
            pair = self.next_pair()
            self.y_line(int(c == 0), issue, partial, pair)
            self.reports_done(self.word_count)
        return length

    def restart_line(self):
        """After a core reset the line carries a frame whose sync word comes in the first cycle, as idle and sync."""
        dropped = self.word_count + len(self.words)
        self.frame_marks = [(s, e, r) for s, e, r in self.frame_marks if s >= dropped]
        self.word_count += len(self.words)
        self.words = []
        if self.pair_phase == 3:
            self.pair_phase = 0
        T = CORE_RESET[0] + 1 - 2 * self.k
        words = self.upstream_words(T)
        start = self.word_count + 1
        frame = unpack_ring_frame(words)
        self.frame_marks.append((start, start + len(words), self.report_of(words, frame)))
        self.words = [IDLE_RING] + list(words)

    def next_pair_in_reset(self):
        """Pairs keep arriving during a core reset and are lost, with the frame they belong to."""
        pair = self.next_pair()
        self.y_line(0, None, None, pair)
        self.frame_marks = [(s, e, r) for s, e, r in self.frame_marks if s >= self.word_count]

    # EXPECTED OUTPUTS

    def expect_frame(self, frame, entries, saturations, optional, cut, code_bank):
        cut = int(cut)
        self.expect["headers"].append(["H", cut, hex_field(frame["second"], 32), hex_field(frame["block"], 18),
                                       hex_field(frame["contributor_mask"], 8), hex_field(frame["partial_mask"], 8),
                                       int(frame["saturated"]), int(frame["disturbed"]), int(frame["grid_lost"]),
                                       code_bank])
        for i in range(384):
            self.expect["sums"].append(["S", cut, hex_field(i, 9), hex_field(frame["sums_i"][i], 20),
                                        hex_field(frame["sums_q"][i], 20), saturations[i]])
        for e in entries:
            self.expect["corr"].append(["C", cut, e["source"], e["j"], hex_field(e["p"], 4), hex_field(e["ri"], 12),
                                        hex_field(e["rq"], 12), hex_field(e["store"], 5), e["bank"],
                                        hex_field(e["tag"], 6), e["restart"], e["pv"], hex_field(e["select"], 8),
                                        int(e["found"])])
        self.expect["tx"].append(["T", int(optional)] + [format(w, "08x") for w in frame["words"]])

    # RUN

    def tick_levels(self, n, seated=True):
        if not seated:
            self.levels.update(rst=0, second=0, block=0, seated=0, disturbed=0, va=0, vb=0, vring=0, last=0,
                               restart=0)
            return False, False
        second, block = self.timeline.timestamp(n)
        # the model takes the mark of the bank in its step for this tick
        restart = self.board.marked[second & 1]
        va, vb = bool(self.rng.random() < 0.85), bool(self.rng.random() < 0.85)
        if n in (5, 33):
            va = vb = False
        active_w, active_s = self.board.active["weights"], self.board.active["select"]
        if n >= self.swap:
            active_w, active_s = 1, 1
        disturbed = second == 2 or (second == 3 and n >= RESEAT)
        self.levels.update(rst=0, second=second, block=block, seated=1, disturbed=int(disturbed),
                           epoch=self.board.epoch, va=int(va), vb=int(vb), last=int(self.timeline.is_last(n)),
                           wsn=self.board.weight_number[active_w], ssn=self.board.select_number[active_s],
                           iwsn=self.board.weight_number[active_w ^ 1], bank=active_w, restart=int(restart),
                           slots=sum(s << (8 * j) for j, s in enumerate(self.board.select_slots[active_s])))
        return va, vb

    def run(self):
        self.tx_reset = None
        self.used_frames = {}
        self.lines.append(f"C {self.k} {N - 1}")
        for _ in range(8):
            self.y_line()
        self.levels["rst"] = 0
        zeros = np.zeros((12, 192), np.int64)
        zero_partial = np.zeros(384, np.int64)
        for _ in range(3):
            self.tick_levels(0, seated=False)
            self.block(512, zeros, zeros, zero_partial, zero_partial)

        n = 0
        while n <= LAST:
            # the frame used two ticks later goes on the line now
            T_later = n - 2 * self.k
            words = self.upstream_words(T_later)
            if words is not None:
                self.queue_frame(words)
                self.used_frames[n + 2] = unpack_ring_frame(words)
            seated = not (CORE_RESET[0] < n < RESEAT)
            va, vb = self.tick_levels(n, seated)
            length = int(self.rng.integers(504, 540))
            if not seated:
                self.levels["epoch"] = self.board.epoch
                self.block(length, zeros, zeros, zero_partial, zero_partial)
                n += 1
                continue

            x_i = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
            x_q = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
            upstream = self.used_frames.pop(n, None)
            cut = n == CORE_RESET[0]
            board = self.board
            if cut:
                del board.correlator.issue_group, board._upstream_valid
                board = copy.deepcopy(self.board)
                self._hook(board)
            T = n - 2 - 2 * self.k
            local = board.partials.get(T)
            self.calls = []
            self.up_valid = None
            sat_before = board.sat_count
            frame = board.step(n, (x_i, x_q), (va, vb), upstream, bool(self.levels["disturbed"]))
            self.levels["vring"] = int(bool(self.up_valid))
            partial = board.partials[n]
            if frame is not None:
                entries = group_stream(self.calls, board, self.k, n, upstream, self.up_valid, self.timeline,
                                       self.slot_of)
                flags = self.saturation_flags(upstream, local, frame)
                assert sum(flags) == board.sat_count - sat_before
                optional = cut or TX_RESET[0] <= n <= TX_RESET[0] + 2
                code_bank = local["bank"] if frame["code_bank"] is None else frame["code_bank"]
                self.expect_frame(frame, entries, flags, optional, cut, code_bank)
            if cut:
                self._hook(self.board)
                self.block(length, x_i, x_q, partial["sums_i"], partial["sums_q"],
                           reset=(CORE_RESET[1], CORE_RESET[2]))
                self.after_core_reset(n)
            else:
                if n == TX_RESET[0]:
                    self.tx_reset = (TX_RESET[1], TX_RESET[2])
                self.block(length, x_i, x_q, partial["sums_i"], partial["sums_q"])
            n += 1
        self.write()

    def saturation_flags(self, upstream, local, frame):
        """Sums whose raw value leaves the 20-bit range, by the adder rule of the specification."""
        if self.k == 0 or not self.up_valid:
            return [0] * 384
        contributes = (frame["contributor_mask"] >> self.k) & 1
        raw_i = np.asarray(upstream["sums_i"], np.int64) + (local["sums_i"] if contributes else 0)
        raw_q = np.asarray(upstream["sums_q"], np.int64) + (local["sums_q"] if contributes else 0)
        return [int(v) for v in (np.abs(raw_i) > 524287) | (np.abs(raw_q) > 524287)]

    def after_core_reset(self, n):
        board = self.board
        board.new_epoch()
        board.store.clear()
        board.partials.clear()
        board.seated = None
        board.ring_input = InputState(EXCLUDED)
        self.count_base = n
        self.crc_errors = 0

    def write(self):
        with open(os.path.join(self.out, "ring.vec"), "w") as handle:
            handle.write("\n".join(self.lines + ["E"]) + "\n")
        for name, records in self.expect.items():
            with open(os.path.join(self.out, f"{name}.exp"), "w") as handle:
                handle.write("\n".join(" ".join(str(f) for f in r) for r in records + [["E"]]) + "\n")
