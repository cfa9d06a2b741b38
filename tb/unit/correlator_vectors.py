import argparse
import copy
import os

import numpy as np

from bfmodel.arith import make_tag
from bfmodel.board import EXCLUDED, Board, InputState, same_time
from bfmodel.correlator import Correlator
from bfmodel.frames import pack_ring_frame, unpack_ring_frame
from vectors_common import RING_SIZE, VectorFile, hex_field, pack_lanes, random_samples, short_timeline

N = RING_SIZE
STORE_SLOTS = 32
ISSUE_START = 3
CORR_START = 8
SLOTS_FIRST = [5, 17, 5, 190]          # subband 2 repeats the slot of subband 0
SLOTS_SECOND = [0, 100, 191, 100]

# SCHEDULE (timeline indices, second 2 starts at 0, seconds of 41 and 40 blocks)
SEAT = 0
LAST = 239                              # block (7, 36)
EPOCH_CHANGE = 76                       # (3, 35)
SELECT_SWAP = 81                        # (4, 0)
RESET_TICK = 137                        # (5, 15), reset in the middle of its stream
RESET_ENTRY = 160
RESET_CYCLES = 20
RESEAT = 144                            # (5, 22)
FRAME_DROPS = (20, 100, 170)


def group_stream(calls, board, k, n, frame, up_valid, timeline, slot_of):
    """Correlator entries of tick n in issue order, from the model's issue calls, or [] when no frame is formed.

    found marks entries whose samples come from a present group of a valid upstream frame (or the own group)."""
    if not calls:
        return []
    T = n - 2 - 2 * k
    assert len(calls) == 8, len(calls)
    entries = []
    for index, call in enumerate(calls):
        source, second, epoch, own_i, own_q, own_valid, src_i, src_q, src_valid, used, restart = call
        if index == 0:
            expected = T
            r_i, r_q = own_i, own_q
            links = own_valid
            group_ok = found = True
            select = board.store[T]["select_set"]
        else:
            g = index - 1
            assert source == (k - 1 - g) % N
            expected = T if (k > 0 and source < k) else T - 2 * N
            group = frame["groups"][g] if frame is not None else None
            stamp = timeline.timestamp(expected)
            assert stamp[0] == second
            found = bool(up_valid and group is not None and group["present"])
            group_ok = bool(found and same_time(group, stamp) and group["source"] == source)
            if group is not None:
                r_i, r_q = group["samples_i"], group["samples_q"]
                links = (group["link_a"], group["link_b"])
                select = group["select_set"]
            else:
                r_i = r_q = np.zeros((4, 12), np.int64)
                links = (False, False)
                select = 0
            mine = board.store.get(expected)
            model_used = group_ok and mine is not None and group["select_set"] == mine["select_set"]
            assert model_used == bool(used), (n, g)
        for j in range(4):
            for p in range(12):
                entries.append({
                    "source": source, "j": j, "p": p, "ri": int(r_i[j, p]), "rq": int(r_q[j, p]),
                    "store": slot_of(expected), "bank": second & 1, "tag": make_tag(epoch, second),
                    "pv": int(group_ok and links[p >= 6]), "select": select, "found": found,
                    "restart": int(restart)})
    return entries


class CorrelatorCase:
    def __init__(self, position, path, seed=7):
        self.k = position
        self.rng = np.random.default_rng([seed, position])
        self.timeline = short_timeline()
        self.board = Board(position, N, self.timeline, epoch=1)
        self.correlator = self.board.correlator
        self.vec = VectorFile(path)
        self.calls = []
        self.up_valid = None
        self.count_base = -4            # tick counter of index n is n - count_base
        self.levels = {"rst": 1, "second": 0, "block": 0, "seated": 0, "disturbed": 0, "epoch": 1,
                       "va": 0, "vb": 0, "last": 0, "slots": 0, "number": 0}
        self.select = (SLOTS_FIRST, 1)
        self.disturbed_from = {2: 0, 3: 35, 5: 22}
        self.latest_complete = None
        self._hook(self.board)

    def _hook(self, board):
        record_issue = board.correlator.issue_group
        record_valid = board._upstream_valid

        # Y lines carry no restart, which the words follow only while every
        # restart meets a word of another tag or a word that is still zero.
        def issue_group(*args):
            source, second, epoch, restart = args[0], args[1], args[2], args[10]
            if restart:
                correlator, bank, tag = board.correlator, second & 1, make_tag(epoch, second)
                columns = slice(12 * source, 12 * source + 12)
                same = correlator.tag[bank, :, columns] == tag
                assert not (correlator.real[bank, :, columns][same].any() or
                            correlator.imag[bank, :, columns][same].any()), "restart on a word of its own tag"
                counts_same = correlator.count_tag[bank, source] == tag
                assert not correlator.count[bank, source][counts_same].any(), "restart on a count of its own tag"
            self.calls.append(args)
            record_issue(*args)

        def upstream_valid(expected, upstream):
            self.up_valid = record_valid(expected, upstream)
            return self.up_valid

        board.correlator.issue_group = issue_group
        board._upstream_valid = upstream_valid

    # STIMULUS

    def select_number_at(self, n):
        return 2 if n >= SELECT_SWAP else 1

    def upstream_frame(self, n):
        k = self.k
        T = n - 2 - 2 * k
        if T in FRAME_DROPS:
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
                     "select_set": self.select_number_at(expected), "present": True,
                     "samples_i": random_samples(self.rng, (4, 12)), "samples_q": random_samples(self.rng, (4, 12))}
            fault = self.rng.random()
            if fault < 0.04:
                group["present"] = False
            elif fault < 0.07:
                group["block"] = (block + 1) % self.timeline.length(second)
            elif fault < 0.09:
                group["source"] = (source + 3) % N
            elif fault < 0.14:
                group["select_set"] = 7
            groups.append(group)
        header = {"second": stamp[0], "block": stamp[1], "sender": (k - 1) % N, "size": N, "weight_set": 0,
                  "contributor_mask": 0, "partial_mask": 0, "saturated": False, "disturbed": False}
        zeros = np.zeros(384, np.int64)
        return unpack_ring_frame(pack_ring_frame(header, zeros, zeros, groups))

    def slot_of(self, n):
        return (n - self.count_base) % STORE_SLOTS

    # STREAM FROM THE MODEL

    def stream(self, board, n, frame):
        return group_stream(self.calls, board, self.k, n, frame, self.up_valid, self.timeline, self.slot_of)

    # VECTOR OUTPUT

    def y_line(self, tick, issue, entry):
        self.vec.add(*self.y_fields(tick, issue, entry))

    def y_fields(self, tick, issue, entry):
        lv = self.levels
        fields = ["Y", int(tick), lv["rst"], hex_field(lv["second"], 32), hex_field(lv["block"], 18), lv["seated"],
                  lv["disturbed"], hex_field(lv["epoch"], 4), lv["va"], lv["vb"], lv["last"]]
        if issue is None:
            fields += [0, 0, 0, 0]
        else:
            fields += [1, hex_field(issue[0], 9), format(issue[1], "x"), format(issue[2], "x")]
        fields += [hex_field(lv["slots"], 32), hex_field(lv["number"], 8)]
        if entry is None:
            fields += [0] * 11
        else:
            fields += [1, entry["source"], entry["j"], hex_field(entry["p"], 4), hex_field(entry["ri"], 12),
                       hex_field(entry["rq"], 12), hex_field(entry["store"], 5), entry["bank"],
                       hex_field(entry["tag"], 6), entry["pv"], hex_field(entry["select"], 8)]
        return fields

    def block(self, length, issue, entries, inserts=None, reset_at=None, after_reset=None):
        """One block from its tick, with issue rows, correlator entries and lines inserted before given cycles."""
        inserts = inserts or {}
        bubbles = set()
        if entries:
            gaps = int(self.rng.integers(0, 25))
            bubbles = set(int(c) for c in self.rng.integers(CORR_START + 1, CORR_START + 384, gaps))
        corr_at = {}
        cycle = CORR_START
        for entry in entries:
            while cycle in bubbles:
                cycle += 1
            corr_at[cycle] = entry
            cycle += 1
        assert cycle < length, "stream runs into the next tick"

        idle = 0
        for c in range(length):
            if reset_at is not None and c == reset_at:
                self.vec.idle(idle)
                idle = 0
                self.levels.update(rst=1, seated=0, va=0, vb=0)
                self.y_line(0, None, None)
                self.vec.idle(RESET_CYCLES - 1)
                self.levels["rst"] = 0
                for line in after_reset:
                    self.vec.add(*line)
                self.y_line(0, None, None)
                self.vec.add("B")
                return
            row = issue[c - ISSUE_START] if issue is not None and ISSUE_START <= c < ISSUE_START + 384 else None
            entry = corr_at.get(c)
            lines = inserts.get(c, [])
            if c == 0 or row is not None or entry is not None or lines:
                self.vec.idle(idle)
                idle = 0
                for line in lines:
                    self.vec.add(*line)
                self.y_line(c == 0, row, entry)
            else:
                idle += 1
        self.vec.idle(idle)

    def issue_rows(self, x_i, x_q):
        rows = []
        for c in range(384):
            b, pol = c >> 1, c & 1
            rows.append((c, pack_lanes(x_i[2 * a + pol, b] for a in range(6)),
                         pack_lanes(x_q[2 * a + pol, b] for a in range(6))))
        return rows

    def full_read(self, name, banks, inserts_at):
        lines = [("G", name)]
        correlator = self.correlator
        for bank in banks:
            for cell in range(12):
                for j in range(4):
                    for m in range(96):
                        lines.append(("R", format(cell, "x"), bank, j, format(m, "x"),
                                      hex_field(correlator.real[bank, j, m, cell], 42),
                                      hex_field(correlator.imag[bank, j, m, cell], 42),
                                      hex_field(correlator.tag[bank, j, m], 6)))
            counts = correlator.count[bank].reshape(-1)
            for address in range(32):
                lines.append(("Q", format(32 * bank + address, "x"), hex_field(counts[address], 18)))
        lines.append(("B",))
        inserts_at.extend(lines)

    def sample_reads(self, snapshot, count):
        bank, real, imag, tag, counts = snapshot
        lines = []
        for _ in range(count):
            cell, j, m = (int(v) for v in (self.rng.integers(12), self.rng.integers(4), self.rng.integers(96)))
            lines.append(("R", format(cell, "x"), bank, j, format(m, "x"), hex_field(real[j, m, cell], 42),
                          hex_field(imag[j, m, cell], 42), hex_field(tag[j, m], 6)))
        address = int(self.rng.integers(32))
        lines.append(("Q", format(32 * bank + address, "x"), hex_field(counts[address], 18)))
        return lines

    # RUN

    def tick_levels(self, n):
        second, block = self.timeline.timestamp(n)
        va, vb = bool(self.rng.random() < 0.85), bool(self.rng.random() < 0.85)
        if n == SEAT + 3:
            va = vb = False
        start = self.disturbed_from.get(second)
        if n == SELECT_SWAP:
            self.select = (SLOTS_SECOND, 2)
        active = self.board.active["select"]
        self.board.select_slots[active] = list(self.select[0])
        self.board.select_number[active] = self.select[1]
        self.levels.update(rst=0, second=second, block=block, seated=1,
                           disturbed=int(start is not None and block >= start and n >= (RESEAT if second == 5 else 0)),
                           epoch=self.board.epoch, va=int(va), vb=int(vb), last=int(self.timeline.is_last(n)),
                           slots=sum(s << (8 * j) for j, s in enumerate(self.select[0])), number=self.select[1])
        return va, vb

    def unseated_block(self, inserts=None):
        self.levels.update(rst=0, second=0, block=0, seated=0, disturbed=0, va=0, vb=0, last=0)
        zero_rows = self.issue_rows(np.zeros((12, 192), np.int64), np.zeros((12, 192), np.int64))
        self.block(512, zero_rows, [], inserts)

    def completion_check(self, n, before):
        correlator = self.board.correlator
        completed = set(self.board.completed)
        new = completed - before
        if new:
            second = max(new)
            self.latest_complete = second
            flags = correlator.flags()
            return ("P", 1, 1, hex_field(second, 32), int(correlator.complete_disturbed), second & 1, (flags >> 4) & 0xF)
        if self.latest_complete is None:
            return ("P", 1, 0, 0, 0, 0, 0)
        return ("P", 0, 1, hex_field(self.latest_complete, 32), 0, 0, 0)

    def run(self):
        vec = self.vec
        vec.add("C", self.k, N - 1)
        vec.add("G", "reset_start")
        self.y_line(0, None, None)
        vec.idle(9)
        self.levels["rst"] = 0
        for count in range(1, 4):
            self.unseated_block({2: [("S", hex_field(count, 5))], 5: [("P", 1, 0, 0, 0, 0, 0)]})

        pending_snapshot = None
        n = SEAT
        while n <= LAST:
            if n == RESET_TICK:
                n = self.reset_and_reseat(n)
                continue
            if n == EPOCH_CHANGE:
                self.board.new_epoch()
            second, block = self.timeline.timestamp(n)
            group_name = {SEAT: "seat_and_first_second", 41: "second_3", EPOCH_CHANGE: "epoch_change",
                          SELECT_SWAP: "select_swap", RESEAT: "after_reset", 162: "second_6",
                          203: "second_7"}.get(n)
            inserts = {}
            if group_name:
                inserts.setdefault(0, []).append(("G", group_name))

            va, vb = self.tick_levels(n)
            x_i = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
            x_q = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
            frame = self.upstream_frame(n)
            before = set(self.board.completed)
            self.calls = []
            self.board.step(n, (x_i, x_q), (va, vb), frame, bool(self.levels["disturbed"]))
            entries = self.stream(self.board, n, frame)

            inserts.setdefault(2, []).append(("S", hex_field(self.slot_of(n), 5)))
            inserts.setdefault(5, []).append(self.completion_check(n, before))

            length = int(self.rng.integers(504, 530))
            # reads of the latest complete bank while streams run
            if pending_snapshot is not None and n < pending_snapshot[1]:
                snapshot = pending_snapshot[0]
                inserts.setdefault(int(self.rng.integers(CORR_START + 20, CORR_START + 300)), []).extend(
                    self.sample_reads(snapshot, 6))
                inserts.setdefault(length - 1, []).extend(self.sample_reads(snapshot, 4))
                if n == pending_snapshot[1] - 1:
                    inserts[length - 1].append(("B",))
                    pending_snapshot = None
            if self.board.completed and set(self.board.completed) != before:
                second_done = max(set(self.board.completed) - before)
                bank = second_done & 1
                if n in (72, 112, 234):
                    end = inserts.setdefault(length - 1, [])
                    self.full_read(f"full_bank_second_{second_done}", [bank], end)
                    end.append(("G", f"stream_and_reads_after_second_{second_done}"))
                    correlator = self.board.correlator
                    snapshot = (bank, correlator.real[bank].copy(), correlator.imag[bank].copy(),
                                correlator.tag[bank].copy(), correlator.count[bank].reshape(-1).copy())
                    pending_snapshot = (snapshot, self.timeline.first(second_done + 2))
            if n == LAST:
                end = inserts.setdefault(length - 1, [])
                self.full_read("full_both_banks_at_end", [0, 1], end)
            self.block(length, self.issue_rows(x_i, x_q), entries, inserts)
            n += 1
        vec.write()

    def reset_and_reseat(self, n):
        """Tick n starts its stream, a core reset cuts it, and the timebase seats again at RESEAT."""
        vec = self.vec
        vec.add("G", "reset_mid_stream")
        del self.board.correlator.issue_group, self.board._upstream_valid
        shadow = copy.deepcopy(self.board)
        self._hook(shadow)
        va, vb = self.tick_levels(n)
        x_i = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
        x_q = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
        frame = self.upstream_frame(n)
        self.calls = []
        shadow.step(n, (x_i, x_q), (va, vb), frame, bool(self.levels["disturbed"]))
        entries = self.stream(shadow, n, frame)
        self._hook(self.board)
        self.calls = []

        # The first access after the reset reads a word of the last group, which the cut stream never reached.
        k = self.k
        T = n - 2 - 2 * k
        source = (k - 7) % N
        expected = T if (k > 0 and source < k) else T - 2 * N
        bank = self.timeline.timestamp(expected)[0] & 1
        correlator = self.board.correlator
        cell, j, p = 5, 3, 11
        m = 12 * source + p
        after = [("G", "access_first_cycle_after_reset"),
                 ("R", format(cell, "x"), bank, j, format(m, "x"), hex_field(correlator.real[bank, j, m, cell], 42),
                  hex_field(correlator.imag[bank, j, m, cell], 42), hex_field(correlator.tag[bank, j, m], 6)),
                 ("Q", format(32 * bank + 4 * source + 3, "x"),
                  hex_field(correlator.count[bank].reshape(-1)[4 * source + 3], 18))]
        self.block(600, self.issue_rows(x_i, x_q), entries, {2: [("S", hex_field(self.slot_of(n), 5))]},
                   reset_at=CORR_START + RESET_ENTRY, after_reset=after)

        # model of the reset: store and partials lost, epoch advanced, ring input out until a later second
        board = self.board
        board.new_epoch()
        board.store.clear()
        board.partials.clear()
        board.seated = None
        board.ring_input = InputState(EXCLUDED)
        board.disturbed.add(self.timeline.timestamp(n)[0])
        self.count_base = n
        vec.add("G", "unseated_after_reset")
        vec.idle(500)
        self.levels["epoch"] = board.epoch
        for index in range(n + 1, RESEAT):
            self.unseated_block({2: [("S", hex_field(self.slot_of(index), 5))],
                                 5: [("P", 0, 1, hex_field(self.latest_complete, 32), 0, 0, 0)]})
        return RESEAT


# RESTART CASE
# Blocks a second in the restart case. The unit keeps no second length, so
# short seconds serve, and the second after the jump is long enough that
# the old second's last products come before its bank is written again.
RESTART_SECONDS = [(2, 12), (3, 12), (6, 30), (7, 12), (8, 12), (9, 12)]
RESEAT_SECONDS = [(12, 12), (13, 12), (14, 20)]
RESETS = 16


class RestartCase(CorrelatorCase):
    """Entries with the restart flag of their block, on W lines: a jump at the last block of a second, whose
    later products still add, and sixteen core resets without a write, after which the tags of both banks come
    back and only the restart keeps the old words out."""

    def __init__(self, position, path, seed=11):
        self.k = position
        self.rng = np.random.default_rng([seed, position])
        self.vec = VectorFile(path)
        self.correlator = Correlator()
        self.levels = {"rst": 1, "second": 0, "block": 0, "seated": 0, "disturbed": 0, "epoch": 1,
                       "va": 0, "vb": 0, "last": 0, "slots": sum(s << (8 * j) for j, s in enumerate(SLOTS_FIRST)),
                       "number": 1}
        self.epoch = 1
        self.marked = [True, True]
        self.store = {}                 # seated ticks of the present run by tick index
        self.ticks_since_reset = 0
        self.n = 0
        self.aliased = [0, 0]           # restart entries that met a nonzero word of their own tag, by bank

    def y_fields(self, tick, issue, entry):
        fields = super().y_fields(tick, issue, entry)
        fields[0] = "W"
        return fields + [entry["restart"] if entry is not None else 0]

    def new_epoch(self):
        self.epoch += 1
        self.marked = [True, True]

    def groups(self, n):
        """Own group and upstream groups of the frame sent at tick n, as the ring composer orders them."""
        k = self.k
        T = n - 2 - 2 * k
        order = [(k, T)]
        for g in range(7):
            source = (k - 1 - g) % N
            order.append((source, T if (k > 0 and source < k) else T - 2 * N))
        return order

    def entries(self, n):
        entries = []
        for index, (source, block) in enumerate(self.groups(n)):
            mine = self.store.get(block)
            if mine is None:
                continue
            if index == 0:
                r_i, r_q, links, used = mine["samples_i"], mine["samples_q"], mine["links"], True
            else:
                used = bool(self.rng.random() < 0.95)
                links = (bool(self.rng.random() < 0.85), bool(self.rng.random() < 0.85)) if used else (False, False)
                shape = (4, 12)
                r_i = random_samples(self.rng, shape) if used else np.zeros(shape, np.int64)
                r_q = random_samples(self.rng, shape) if used else np.zeros(shape, np.int64)
            second, epoch, restart = mine["second"], mine["epoch"], mine["restart"]
            bank, tag = second & 1, make_tag(epoch, second)
            if restart:
                columns = slice(12 * source, 12 * source + 12)
                same = self.correlator.tag[bank, :, columns] == tag
                words = self.correlator.real[bank, :, columns] | self.correlator.imag[bank, :, columns]
                self.aliased[bank] += int((words[same] != 0).sum())
            self.correlator.issue_group(source, second, epoch, mine["samples_i"], mine["samples_q"], mine["links"],
                                        r_i, r_q, links, used, restart)
            for j in range(4):
                for p in range(12):
                    entries.append({"source": source, "j": j, "p": p, "ri": int(r_i[j, p]), "rq": int(r_q[j, p]),
                                    "store": mine["slot"], "bank": bank, "tag": tag,
                                    "pv": int(used and links[p >= 6]), "select": 1, "restart": int(restart)})
        return entries

    def tick(self, second=None, block=None, length=None, reads=()):
        """One tick, seated with its timestamp or unseated, and the entries of the frame it sends."""
        n = self.n
        self.n += 1
        self.ticks_since_reset += 1
        slot = self.ticks_since_reset % STORE_SLOTS
        inserts = {2: [("S", hex_field(slot, 5))]}
        if second is None:
            self.levels.update(rst=0, second=0, block=0, seated=0, va=0, vb=0, last=0, epoch=self.epoch)
            zeros = np.zeros((12, 192), np.int64)
            self.block(512, self.issue_rows(zeros, zeros), [], inserts)
            return
        va, vb = bool(self.rng.random() < 0.85), bool(self.rng.random() < 0.85)
        self.levels.update(rst=0, second=second, block=block, seated=1, va=int(va), vb=int(vb),
                           last=int(block == length - 1), epoch=self.epoch)
        restart = self.marked[second & 1]
        self.marked[second & 1] = False
        x_i = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
        x_q = random_samples(self.rng, (12, 192)) * np.repeat([va, vb], 6)[:, None]
        self.store[n] = {"second": second, "epoch": self.epoch, "restart": restart, "links": (va, vb),
                         "slot": slot, "samples_i": x_i[:, SLOTS_FIRST].T.copy(),
                         "samples_q": x_q[:, SLOTS_FIRST].T.copy()}
        self.store.pop(n - STORE_SLOTS, None)
        entries = self.entries(n)
        length_cycles = int(self.rng.integers(504, 530))
        end = inserts.setdefault(length_cycles - 1, [])
        for name, banks in reads:
            self.full_read(name, banks, end)
        self.block(length_cycles, self.issue_rows(x_i, x_q), entries, inserts)

    def core_reset(self):
        self.levels.update(rst=1, seated=0, va=0, vb=0)
        self.y_line(0, None, None)
        self.vec.idle(RESET_CYCLES - 1)
        self.levels["rst"] = 0
        self.y_line(0, None, None)
        self.store.clear()
        self.ticks_since_reset = 0
        self.new_epoch()

    def seconds(self, seconds, reads=None):
        reads = reads or {}
        first = self.n
        for second, length in seconds:
            for block in range(length):
                self.tick(second, block, length, reads.get(self.n - first, ()))
        return first

    def run(self):
        vec = self.vec
        vec.add("C", self.k, N - 1)
        vec.add("G", "reset_start")
        self.y_line(0, None, None)
        vec.idle(9)
        self.levels["rst"] = 0
        for _ in range(3):
            self.tick()

        # The jump leaves (3, 11) for (6, 0). The old second's wrapped
        # products come up to 24 ticks later and add to bank 1, which stays
        # marked, while (6, 0) restarts bank 0.
        vec.add("G", "seconds_before_jump")
        late = 2 + 2 * self.k + 2 * N           # ticks from a block to its wrapped products
        self.seconds(RESTART_SECONDS[:2])
        self.new_epoch()
        before_resets = sum(length for _, length in RESTART_SECONDS[2:]) - 1
        self.seconds(RESTART_SECONDS[2:], {late - 1: [("jump_keeps_old_second", [1]),
                                                      ("jump_restarts_new_bank", [0])],
                                           before_resets: [("before_core_resets", [0, 1])]})
        assert self.aliased == [0, 0]

        # Sixteen core resets without a seated tick bring the epoch of
        # seconds 8 and 9 back for 12 and 13, and their first blocks restart.
        vec.add("G", "core_resets")
        for _ in range(RESETS):
            self.core_reset()
            self.tick()
        assert self.epoch % 16 == 2
        vec.add("G", "after_core_resets")
        self.seconds(RESEAT_SECONDS, {2 + 2 * self.k: [("first_restart_products", [0])],
                                      12 + late: [("every_column_restarted", [0, 1])],
                                      43: [("restart_blocks_then_add", [0, 1])]})
        assert self.aliased[0] > 0 and self.aliased[1] > 0, self.aliased
        vec.write()


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("position", type=int)
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)
    case = CorrelatorCase(args.position, os.path.join(args.outdir, "correlator.vec"))
    case.run()
    print(f"position {args.position}: {len(case.vec.lines)} lines")


if __name__ == "__main__":
    main()
