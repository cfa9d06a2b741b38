from .arith import ring_add, requantize, requantize_fine  # noqa: F401
from .board import Board, Timeline, USED, second_length  # noqa: F401
from .frames import flip_bit, retime_ring_frame, unpack_ring_frame

CORRUPT_WORD = 100
CORRUPT_BIT = 0


class Ring:
    def __init__(self, size, timeline, positions=None, requant_shift=3, epoch=1, input_state=USED, slips=None):
        self.size = size
        self.timeline = timeline
        positions = range(size) if positions is None else positions
        self.boards = {k: Board(k, size, timeline, requant_shift, epoch, input_state)
                       for k in positions}
        self.slips = {k: sorted(entries) for k, entries in (slips or {}).items()}
        self.faults = {}
        self.sent = {k: {} for k in self.boards}
        self.arrived = {k: {} for k in self.boards}
        self.frames = {k: [] for k in self.boards}
        self.packets = []

    def add_fault(self, receiver, stamp, kind, word=CORRUPT_WORD, bit=CORRUPT_BIT):
        """Fault on the ring input of position receiver, for the frame carrying timestamp stamp."""
        self.faults[(receiver, tuple(stamp))] = {"kind": kind, "word": word, "bit": bit}

    # A slip moves every station event after it by whole blocks against the
    # board's own ticks, as a free-running timebase that gains or loses a
    # block does. The board's tick index counts its own ticks.
    def shift(self, k, n):
        return sum(blocks for at, blocks in self.slips.get(k, ()) if at <= n)

    def _arrived(self, k, slot):
        cache = self.arrived[k]
        if slot in cache:
            return cache[slot]
        frame = self.sent[(k - 1) % self.size][slot]
        stamp = (frame["second"], frame["block"])
        words = frame["words"]
        fault = self.faults.get((k, stamp))
        if fault is not None:
            if fault["kind"] == "drop":
                words = None
            elif fault["kind"] == "corrupt":
                words = flip_bit(words, fault["word"], fault["bit"])
            elif fault["kind"] == "time":
                words = retime_ring_frame(words, *self.timeline.timestamp(self.timeline.index(*stamp) + 1))
            else:
                raise ValueError(f"unknown ring fault {fault['kind']}")
        cache[slot] = None if words is None else unpack_ring_frame(words)
        return cache[slot]

    def received(self, k, tick, expected=None):
        """The upstream frame that own tick index tick judges. The receiver holds its latest frame until the
        next one arrives, so a tick sees the frame held when the previous tick was taken and any frame
        completed since. A frame sent in station slot m is complete before tick m + 2. The held frame is
        taken when it carries the expected timestamp, which happens only on a board a block behind."""
        sender = (k - 1) % self.size
        held, fresh = None, None
        for slot in sorted(self.sent.get(sender, {}), reverse=True):
            done = slot + self.shift(k, slot) + 2
            if done > tick:
                continue
            frame = self._arrived(k, slot)
            if frame is None:
                continue
            if done == tick and fresh is None:
                fresh = frame
            elif done < tick:
                held = frame
                break
        if held is not None and expected is not None and held["crc_ok"] and \
                (held["second"], held["block"]) == self.timeline.timestamp(expected):
            if fresh is None or (fresh["second"], fresh["block"]) != self.timeline.timestamp(expected):
                return held
        return fresh if fresh is not None else held

    def tick(self, tick, inputs):
        for k, board in self.boards.items():
            fb, link_valid, disturbed = inputs(k, tick)
            now = tick + self.shift(k, tick)
            before = tick - 1 + self.shift(k, tick - 1)
            own_ticks = list(range(before + 1, now + 1))
            if not own_ticks and any(words is not None and not hasattr(words, "shape") for words in fb):
                raise ValueError(f"board {k} slips at block {tick} with a filterbank frame present")
            for own in own_ticks:
                frames = fb if own == now else (None, None)
                frame = board.step(own, frames, link_valid, self.received(k, own, board.ring_expected()), disturbed)
                if frame is not None:
                    frame["sent_at"] = tick
                    self.sent[k][tick] = frame
                    self.frames[k].append(frame)
                    self.packets.extend(frame["packets"])
            self.sent[k].pop(tick - 6, None)
            self.arrived[k].pop(tick - 8, None)

    def run(self, ticks, inputs, actions=None):
        for tick in range(ticks):
            self.tick(tick, inputs)
            for action in (actions or {}).get(tick, []):
                action(self)
        return self

    def completed(self):
        return {k: board.completed for k, board in self.boards.items()}
