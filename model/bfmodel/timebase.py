from dataclasses import dataclass
from typing import NamedTuple

BLOCK_CYCLES = {200: 512, 160: 640}
MIN_SPACING = {200: 504, 160: 632}
SKEW_CYCLES = 128
SECOND_CYCLES = 100_000_000
PPS_TOLERANCE = 10_000
FRACTION_BITS = 16
OFFSET_LIMIT = 1 << 16
EPOCH_MODULUS = 16
LINKS = 2

OK = "ok"
MISSING = "missing"
REJECTED = "rejected"
DISAGREEING = "disagreeing"


def second_length(second, mode, short=None):
    if short is not None:
        return short[second & 1]
    if mode == 200:
        return 195_313 if second % 2 == 0 else 195_312
    if mode == 160:
        return 156_250
    raise ValueError(f"unknown clock mode {mode}")


def next_timestamp(timestamp, mode, short=None):
    second, block = timestamp
    if block + 1 < second_length(second, mode, short):
        return second, block + 1
    return second + 1, 0


def accumulator_tag(epoch, second):
    return (epoch % EPOCH_MODULUS) << 2 | (second & 3)


def block_length(interval, pair_blocks, fraction_bits=FRACTION_BITS):
    # L = interval / (pair_blocks / 2), rounded to nearest, ties up
    return ((interval << (fraction_bits + 1)) + pair_blocks // 2) // pair_blocks


def pps_accepted(interval, second_cycles=SECOND_CYCLES, tolerance=None):
    if tolerance is None:
        tolerance = second_cycles * PPS_TOLERANCE // SECOND_CYCLES
    return interval is not None and abs(interval - second_cycles) <= tolerance


class Frame(NamedTuple):
    cycle: int
    link: int                  # 0 link A, 1 link B
    timestamp: tuple = None    # (second, block)
    accepted: bool = True


@dataclass(slots=True)
class Tick:
    cycle: int
    timestamp: tuple           # None while unseated
    kind: str                  # unseated, seat, frames, free, jump
    condition: str             # both, first, predicted, nominal, spacing
    status: tuple              # per link
    first: int                 # F of the block, None without a counted frame
    prediction: int            # P of the block in 2^-f cycles, None if not used
    epoch: int
    released: bool             # first tick after a core reset ends
    restart: bool = False      # first seated tick of its bank since an epoch change


class Window:
    __slots__ = ("counted", "candidates", "rejected", "disagreeing", "presented", "deferred")

    def __init__(self):
        self.counted = {}
        self.candidates = {}
        self.rejected = set()
        self.disagreeing = set()
        self.presented = set()
        self.deferred = []


@dataclass
class Result:
    ticks: list
    jumps: list
    disturbed: set
    resets: list
    pps: list
    offsets: list
    epoch: int


class Timebase:
    def __init__(self, mode, pps_offset=1000, short=None,
                 fraction_bits=FRACTION_BITS, epoch=0, pps_tolerance=None):
        self.mode = mode
        self.short = short
        self.fraction_bits = fraction_bits
        self.pps_offset = pps_offset
        self.block_cycles = BLOCK_CYCLES[mode]
        self.min_spacing = MIN_SPACING[mode]
        self.pair_blocks = second_length(0, mode, short) + second_length(1, mode, short)
        self.second_cycles = self.pair_blocks * self.block_cycles // 2
        self.pps_tolerance = pps_tolerance
        self.half_block = self.block_cycles // 2 if self.pair_blocks % 2 else 0
        self.epoch = epoch % EPOCH_MODULUS
        self.marked = [True, True]             # by second parity, kept across a core reset

    # RESET

    def _release(self, cycle):
        self.in_reset = False
        self.seated = False
        self.timestamp = None
        self.expected = None
        self.free = False
        self.last_tick = None
        self.next_nominal = cycle + self.block_cycles
        self.prediction = None
        self.length = self.block_cycles << self.fraction_bits
        self.offset = [self.pps_offset, self.pps_offset + self.half_block]
        self.last_pps = None
        self.edges = {}
        self.window = Window()
        self.released = True
        self.now = cycle

    def _reset_start(self, cycle):
        if self.seated:
            self.disturbed.add(self.timestamp[0])
        self.in_reset = True
        self.resets.append((cycle, None))

    def _reset_end(self, cycle):
        self.epoch = (self.epoch + 1) % EPOCH_MODULUS
        self.marked = [True, True]
        self.resets[-1] = (self.resets[-1][0], cycle)
        self._release(cycle)

    # TICK CONDITIONS

    def _frames_due(self, counted):
        first = min(counted.values())
        if len(counted) == LINKS:
            both = max(counted.values())
            if both <= first + SKEW_CYCLES:
                return both, "both"
        return first + SKEW_CYCLES, "first"

    def _winner(self):
        candidates = self.window.candidates
        link = 0 if 0 in candidates else 1
        timestamp = candidates[link][1]
        counted = {l: c for l, (c, t) in candidates.items() if t == timestamp}
        return link, timestamp, counted

    # A seating frame counts for conditions 1 and 2 like a frame of T. A
    # disagreeing block-0 frame does not, so a jump waits for the predicted
    # tick and a link that lags by one block never pulls the timebase back.
    def _due(self):
        window = self.window
        if not self.seated:
            if window.candidates:
                due, condition = self._frames_due(self._winner()[2])
            else:
                due, condition = self.next_nominal, "nominal"
        elif window.counted:
            due, condition = self._frames_due(window.counted)
        else:
            scale = 1 << self.fraction_bits
            due = -(-self.prediction // scale) + SKEW_CYCLES    # first whole cycle
            condition = "predicted"
        if self.last_tick is not None and self.last_tick + self.min_spacing > due:
            due, condition = self.last_tick + self.min_spacing, "spacing"
        return max(due, self.now), condition

    # FRAMES

    # A link presents one frame a window. A later one waits for the next
    # window, so a burst is not taken as a frame out of time.
    def _frame(self, frame):
        window = self.window
        link = frame.link
        if link in window.presented:
            window.deferred.append(frame)
            return
        if not frame.accepted:
            window.rejected.add(link)
            return
        if not self.seated:
            window.candidates[link] = (frame.cycle, frame.timestamp)
            window.presented.add(link)
            return
        if frame.timestamp == self.expected:
            window.counted[link] = frame.cycle
            window.presented.add(link)
            return
        window.disagreeing.add(link)
        if frame.timestamp[1] == 0 and link not in window.candidates:
            window.candidates[link] = (frame.cycle, frame.timestamp)

    # PPS

    def _pps(self, cycle):
        interval = None if self.last_pps is None else cycle - self.last_pps
        self.last_pps = cycle
        accepted = pps_accepted(interval, self.second_cycles, self.pps_tolerance)
        if accepted:
            self.length = block_length(interval, self.pair_blocks, self.fraction_bits)
        self.pps_log.append((cycle, interval, accepted, self.length))
        if not accepted or not self.seated:
            return

        # An edge belongs to the first block nearest the pending block. It
        # re-phases at once only when that block is pending, otherwise at the
        # tick before it.
        second, block = self.expected
        if 2 * block >= second_length(second, self.mode, self.short):
            second += 1
        self.edges[second] = cycle
        if self.free and block == 0 and not self.window.counted:
            self.prediction = (cycle + self.offset[second & 1]) << self.fraction_bits

    # TICK

    def _status(self, link, counted):
        window = self.window
        if link in counted:
            return OK
        if link in window.rejected:
            return REJECTED
        if link in window.disagreeing or link in window.candidates:
            return DISAGREEING
        return MISSING

    def _tick(self, cycle, condition):
        window = self.window
        previous = self.timestamp
        prediction = self.prediction
        counted = {}

        # outcome
        if not self.seated:
            if window.candidates:
                _, timestamp, counted = self._winner()
                kind = "seat"
                self.seated = True
                self.disturbed.add(timestamp[0])
            else:
                timestamp, kind = None, "unseated"
                self.next_nominal += self.block_cycles
        elif window.counted:
            timestamp, kind, counted = self.expected, "frames", window.counted
        elif window.candidates:
            link, timestamp, counted = self._winner()
            kind = "jump"
            self.epoch = (self.epoch + 1) % EPOCH_MODULUS
            self.marked = [True, True]
            self.disturbed.update((previous[0], timestamp[0]))
            self.jumps.append((cycle, previous, timestamp, link))
            self.edges.clear()
        else:
            timestamp, kind = self.expected, "free"
        first = min(counted.values()) if counted else None
        status = tuple(self._status(link, counted) for link in range(LINKS))

        # pps offset
        if kind == "frames" and timestamp[1] == 0 and timestamp[0] in self.edges:
            offset = first - self.edges[timestamp[0]]
            if 0 <= offset < OFFSET_LIMIT:
                self.offset[timestamp[0] & 1] = offset
                self.offset_log.append((cycle, timestamp[0], offset))

        restart = timestamp is not None and self.marked[timestamp[0] & 1]
        if timestamp is not None:
            self.marked[timestamp[0] & 1] = False
        self.ticks.append(Tick(cycle, timestamp, kind, condition, status, first,
                               prediction, self.epoch, self.released, restart))
        self.released = False
        self.last_tick = cycle
        self.now = cycle
        self.timestamp = timestamp
        self.free = kind == "free"
        self.window = Window()

        # prediction
        if timestamp is not None:
            self.expected = next_timestamp(timestamp, self.mode, self.short)
            if first is not None:
                self.prediction = (first << self.fraction_bits) + self.length
            else:
                self.prediction += self.length
            second, block = self.expected
            if block == 0:
                if self.free and second in self.edges:
                    self.prediction = (self.edges[second] + self.offset[second & 1]) << self.fraction_bits
                for old in [s for s in self.edges if s < second]:
                    del self.edges[old]

        # held frames
        for frame in window.deferred:
            self._frame(frame)

    # EVENT LOOP

    def run(self, frames, pps=(), resets=(), end=None, start=0):
        if end is None:
            raise ValueError("run needs an end cycle")
        self.ticks, self.jumps, self.resets = [], [], []
        self.disturbed, self.pps_log, self.offset_log = set(), [], []
        self._release(start)

        # Within one cycle resets come first, then the PPS, link A and link B,
        # and the tick decision sees all of them.
        events = [(c0, 0, "reset_start", None) for c0, _ in resets]
        events += [(c1, 1, "reset_end", None) for _, c1 in resets]
        events += [(c, 2, "pps", None) for c in pps]
        events += [(f.cycle, 3 + f.link, "frame", f) for f in frames]
        events.sort(key=lambda e: (e[0], e[1]))

        index = 0
        while True:
            due = None if self.in_reset else self._due()
            upcoming = events[index][0] if index < len(events) else None
            if due is not None and (upcoming is None or due[0] < upcoming):
                if due[0] >= end:
                    break
                self._tick(*due)
                continue
            if upcoming is None or upcoming >= end:
                break
            cycle, _, kind, frame = events[index]
            index += 1
            if kind == "reset_start":
                self._reset_start(cycle)
            elif kind == "reset_end":
                self._reset_end(cycle)
            elif self.in_reset:
                continue
            else:
                self.now = cycle
                if kind == "pps":
                    self._pps(cycle)
                else:
                    self._frame(frame)

        return Result(self.ticks, self.jumps, self.disturbed, self.resets,
                      self.pps_log, self.offset_log, self.epoch)
