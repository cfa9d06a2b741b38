import numpy as np

from .arith import ring_add, requantize_fine, to_signed
from .beamformer import MANTISSA_LOW, bank_codes, local_partial
from .correlator import Correlator
from .frames import GROUPS, SUBBANDS, fb_frame_accepted, pack_ring_frame, unpack_fb_frame
from .packets import Packetizer
from .stats import NO_SLOT, BeamletPower, PathCounts, SubbandPower
from .timebase import second_length

# REGISTERS
RING_CONFIG = 0x0004
REQUANT_SHIFT = 0x0007
TIME_SECOND = 0x0010
TIME_BLOCK = 0x0011
EPOCH = 0x0012
INPUT_STATE = 0x0014
CRC_ERRORS = 0x0015
SAT_COUNT = 0x0018
WEIGHT_SET_NUMBER = 0x0020
SELECT_SET_NUMBER = 0x0021
SELECT_SLOTS = 0x0022
ARM_WEIGHTS = 0x0023
ARM_SELECT = 0x0024
ARM_STATUS = 0x0025
ARMED_SECOND = 0x0026
DISARM = 0x0028
CORR_COMPLETE = 0x0030
CORR_FLAGS = 0x0031
DC_SLOT = 0x0032
OUTPUT_ENABLE = 0x0049
WEIGHT = 0x1000
GRID_EXPONENT = 0x1C00
GRID_MANTISSA = 0x1D00
GRID_EXPONENT_POL = 0x2000
GRID_MANTISSA_POL = 0x2200
WEIGHT_ACTIVE = 0x4000
GRID_EXPONENT_ACTIVE = 0x4C00
GRID_MANTISSA_ACTIVE = 0x4D00
GRID_EXPONENT_POL_ACTIVE = 0x6000
GRID_MANTISSA_POL_ACTIVE = 0x6200
VALID_COUNT = 0x10000
CORRELATION = 0x20000
SUBBAND_POWER = 0x40000
BEAMLET_POWER = 0x48000
PATH_STATS = 0x4A000
STATS_DC_SLOT = 0x4A030
BLOCKS_SUMMED_A = 0x4A031
BLOCKS_SUMMED_B = 0x4A032
BEAMLET_POWER_SETS = 0x4A033
STATS_BANK = 0x40

STATUS = {"OK": 0, "BAD_SESSION": 1, "BAD_REQUEST": 2, "BAD_ADDRESS": 3, "READ_ONLY": 4, "ARMED": 5,
          "LATE": 6, "BUSY": 7, "RANGE": 8, "IN_RESET": 9, "UNSEATED": 10, "HELD": 11}
# IMAGE_ID, BUILD_ID, BOARD_ID, PPS_CYCLES, RESET_STATUS, PACKET_DROPS and FLASH_STATUS are not modelled,
# but a write to them is still refused as to every other read-only register.
UNMODELLED_READ_ONLY = {0x0000, 0x0001, 0x0003, 0x0013, 0x0019, 0x001A, 0x0062}

# Code pages: field, polarization (None for a write of both, a read of X) and the active copy.
CODE_PAGES = {GRID_EXPONENT: ("exponent", None, False), GRID_MANTISSA: ("mantissa", None, False),
              GRID_EXPONENT_ACTIVE: ("exponent", None, True), GRID_MANTISSA_ACTIVE: ("mantissa", None, True)}
CODE_PAGES.update({base + 256 * pol: (field, pol, active)
                   for base, field, active in ((GRID_EXPONENT_POL, "exponent", False),
                                               (GRID_MANTISSA_POL, "mantissa", False),
                                               (GRID_EXPONENT_POL_ACTIVE, "exponent", True),
                                               (GRID_MANTISSA_POL_ACTIVE, "mantissa", True))
                   for pol in (0, 1)})
ARM_LEAD = 64
HOLD_RELEASE_TICKS = 17                  # 2 + 2k + 1 with k = 7, after a new idle weight-set number
KINDS = ("weights", "select")
COUNTER_LIMIT = 0xFFFFFFFF
RUN_LIMIT = 63

DOWN, EXCLUDED, CANDIDATE, USED = 0, 1, 2, 3


def code_register(address):
    """Field, polarization, active flag and slot of a code register, or None."""
    entry = CODE_PAGES.get(address & ~0xFF)
    slot = address & 0xFF
    return None if entry is None or slot > 191 else entry + (slot,)


# TIMESTAMPS

# Short seconds, given as (even, odd) block counts, exist only for simulation cases.
def _evens(low, high):
    return -(-high // 2) + (-low // 2)


class Timeline:
    def __init__(self, mode, start=(0, 0), short=None):
        self.mode = mode
        self.short = tuple(short) if short is not None else None
        self.start_second, self.start_block = start
        self.even_length = second_length(0, mode, self.short)
        self.odd_length = second_length(1, mode, self.short)
        self._timestamps = {}

    @property
    def mode200(self):
        return self.mode == 200

    def length(self, second):
        return self.even_length if second % 2 == 0 else self.odd_length

    def first(self, second):
        low, high = sorted((self.start_second, second))
        evens = _evens(low, high)
        span = evens * self.even_length + (high - low - evens) * self.odd_length
        return -self.start_block + (span if second >= self.start_second else -span)

    def index(self, second, block):
        return self.first(second) + block

    def timestamp(self, n):
        stamp = self._timestamps.get(n)
        if stamp is None:
            second = self.start_second + (n + self.start_block) * 2 // (self.even_length + self.odd_length)
            while n < self.first(second):
                second -= 1
            while n >= self.first(second + 1):
                second += 1
            stamp = self._timestamps[n] = (second, n - self.first(second))
        return stamp

    def is_last(self, n):
        second, block = self.timestamp(n)
        return block == self.length(second) - 1


def same_time(frame, stamp):
    return frame["second"] == (stamp[0] & 0xFFFFFFFF) and frame["block"] == stamp[1]


# INPUT STATE

class InputState:
    def __init__(self, state=USED):
        self.state = state

    def train(self):
        if self.state == DOWN:
            self.state = EXCLUDED

    def update(self, good, second, block):
        if self.state == DOWN:
            return False
        if not good:
            self.state = EXCLUDED
            return False
        if self.state == EXCLUDED:
            self.state = CANDIDATE
            return False

        # One transition a block, so a Candidate made at a first block waits for the next second.
        if self.state == CANDIDATE:
            if block == 0:
                self.state = USED
                return True
            return False
        return True


# BOARD

class Board:
    def __init__(self, position, size, timeline, requant_shift=3, epoch=1, input_state=USED):
        self.position = position
        self.size = size
        self.timeline = timeline
        self.mode200 = timeline.mode200
        self.requant_shift = requant_shift
        self.epoch = epoch
        self.output_enable = 0

        self.weight_i = np.zeros((2, 12, 192), np.int64)
        self.weight_q = np.zeros((2, 12, 192), np.int64)
        self.weight_number = [0, 0]
        self.exponent = np.zeros((2, 192, 2), np.int64)          # bank, slot, polarization
        self.mantissa = np.full((2, 192, 2), MANTISSA_LOW, np.int64)
        self.select_slots = [[0, 1, 2, 3], [0, 1, 2, 3]]
        self.select_number = [0, 0]
        self.active = {"weights": 0, "select": 0}
        self.armed = {"weights": None, "select": None}
        self.grid_hold = False
        self.hold_release = 0                                       # ticks to go
        self.marked = [True, True]                                  # banks to restart, by second parity

        self.links = [InputState(input_state), InputState(input_state)]
        self.ring_input = InputState(input_state)
        self.partials = {}
        self.store = {}
        self.correlator = Correlator()
        self.subband = SubbandPower()
        self.beamlet = BeamletPower()
        self.counts = PathCounts()
        self.dc_slot = NO_SLOT
        self.dc_slot_latched = NO_SLOT
        self.packetizer = Packetizer(self.mode200, timeline.length)

        self.seated = None
        self.last_tick = None
        self.label = None
        self.free_running = False
        self.run_ticks = 0
        self.ring_history = False
        self.jump_second = None
        self.jumps = []
        self.seconds = None
        self.pending = None
        self.disturbed = set()
        self.completed = {}
        self.sat_count = 0
        self.pending_saturation = False
        self.crc_errors = [0, 0, 0]
        self.clipped = 0

    @property
    def idle(self):
        return {kind: 1 - self.active[kind] for kind in KINDS}

    # REGISTER ACCESS

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == RING_CONFIG:
            self.position = data & 7
            self.size = ((data >> 4) & 7) + 1
            self.mode200 = bool((data >> 8) & 1)
            self.packetizer.mode200 = self.mode200
        elif address == REQUANT_SHIFT:
            self.requant_shift = data & 0xF
        elif address == SAT_COUNT:
            self.sat_count = 0
        elif address == OUTPUT_ENABLE:
            self.output_enable = data & 3
        elif address == DC_SLOT:
            if 192 <= data < NO_SLOT or data > NO_SLOT:
                return "RANGE"
            self.dc_slot = data
        elif address in (WEIGHT_SET_NUMBER, SELECT_SET_NUMBER):
            kind = "weights" if address == WEIGHT_SET_NUMBER else "select"
            if self.armed[kind] is not None:
                return "ARMED"
            numbers = self.weight_number if kind == "weights" else self.select_number
            # The closing board reads the codes of a block up to 2 + 2k ticks after its issue, and the
            # blocks issued before the write still carry the old number, so a new number holds the
            # codes for 17 ticks even on a board that never swapped.
            if kind == "weights" and numbers[self.idle[kind]] != data & 0xFF:
                self.grid_hold = True
                self.hold_release = HOLD_RELEASE_TICKS
            numbers[self.idle[kind]] = data & 0xFF
        elif address == SELECT_SLOTS:
            if self.armed["select"] is not None:
                return "ARMED"
            slots = [(data >> (8 * j)) & 0xFF for j in range(SUBBANDS)]
            if max(slots) > 191:
                return "RANGE"
            self.select_slots[self.idle["select"]] = slots
        elif address in (ARM_WEIGHTS, ARM_SELECT):
            return self.arm("weights" if address == ARM_WEIGHTS else "select", data)
        elif address == DISARM:
            for bit, kind in enumerate(KINDS):
                if (data >> bit) & 1:
                    self.armed[kind] = None
        elif code_register(address) is not None:
            return self._write_code(data, *code_register(address))
        elif WEIGHT <= address < WEIGHT + 12 * 256:
            path, slot = (address - WEIGHT) >> 8, address & 0xFF
            if slot > 191:
                return "BAD_ADDRESS"
            if self.armed["weights"] is not None:
                return "ARMED"
            weight_i, weight_q = to_signed(data >> 16, 16), to_signed(data, 16)
            if weight_i * weight_i + weight_q * weight_q > 1 << 30:
                return "RANGE"
            self.weight_i[self.idle["weights"], path, slot] = weight_i
            self.weight_q[self.idle["weights"], path, slot] = weight_q
        elif address in UNMODELLED_READ_ONLY or self._read(address) is not None:
            return "READ_ONLY"
        else:
            return "BAD_ADDRESS"
        return "OK"

    def _write_code(self, data, field, pol, active, slot):
        if active:
            return "READ_ONLY"
        if self.armed["weights"] is not None:
            return "ARMED"
        if self.grid_hold:
            return "HELD"
        legal = data < 16 if field == "exponent" else MANTISSA_LOW <= data < 2 * MANTISSA_LOW
        if not legal:
            return "RANGE"
        memory = self.exponent if field == "exponent" else self.mantissa
        memory[self.idle["weights"], slot, [0, 1] if pol is None else [pol]] = data
        return "OK"

    def arm(self, kind, second):
        if self.last_tick is None:
            return "UNSEATED"
        if self.armed[kind] is not None:
            return "BUSY"
        if self.timeline.first(second) - self.last_tick < ARM_LEAD:
            if kind == "weights":
                self._hold()
            return "LATE"
        self.armed[kind] = second
        return "OK"

    def read(self, address):
        value = self._read(address)
        if value is None:
            raise KeyError(f"no readable register at {address:#x}")
        return value

    def _read(self, address):
        if address == RING_CONFIG:
            return self.position | ((self.size - 1) << 4) | (int(self.mode200) << 8)
        if address == REQUANT_SHIFT:
            return self.requant_shift
        if address in (TIME_SECOND, TIME_BLOCK):
            if self.last_tick is None:
                return 0
            second, block = self.timeline.timestamp(self.last_tick)
            return second & COUNTER_LIMIT if address == TIME_SECOND else block | (int(self.free_running) << 30) | (1 << 31)
        if address == EPOCH:
            return self.epoch & 0xF
        if address == INPUT_STATE:
            return self.links[0].state | (self.links[1].state << 2) | (self.ring_input.state << 4)
        if CRC_ERRORS <= address < CRC_ERRORS + 3:
            return self.crc_errors[address - CRC_ERRORS]
        if address == SAT_COUNT:
            return self.sat_count
        if address == OUTPUT_ENABLE:
            return self.output_enable
        if address == WEIGHT_SET_NUMBER:
            return self.weight_number[self.idle["weights"]]
        if address == SELECT_SET_NUMBER:
            return self.select_number[self.idle["select"]]
        if address == SELECT_SLOTS:
            return sum(slot << (8 * j) for j, slot in enumerate(self.select_slots[self.idle["select"]]))
        if address == ARM_STATUS:
            return (int(self.armed["weights"] is not None) | (int(self.armed["select"] is not None) << 1)
                    | (int(self.grid_hold) << 2) | (self.weight_number[self.active["weights"]] << 8)
                    | (self.select_number[self.active["select"]] << 16))
        if address in (ARMED_SECOND, ARMED_SECOND + 1):
            second = self.armed[KINDS[address - ARMED_SECOND]]
            return 0 if second is None else second & COUNTER_LIMIT
        if address == CORR_COMPLETE:
            second = self.correlator.complete_second
            return 0 if second is None else second & COUNTER_LIMIT
        if address == CORR_FLAGS:
            return self.correlator.flags()
        if address == DC_SLOT:
            return self.dc_slot
        code = code_register(address)
        if code is not None:
            field, pol, active, slot = code
            memory = self.exponent if field == "exponent" else self.mantissa
            return int(memory[self.active["weights"] if active else self.idle["weights"], slot, pol or 0])
        for base, bank in ((WEIGHT, self.idle["weights"]), (WEIGHT_ACTIVE, self.active["weights"])):
            if base <= address < base + 12 * 256 and (address & 0xFF) < 192:
                path, slot = (address - base) >> 8, address & 0xFF
                return ((int(self.weight_i[bank, path, slot]) & 0xFFFF) << 16) | (int(self.weight_q[bank, path, slot]) & 0xFFFF)
        if VALID_COUNT <= address < VALID_COUNT + 64:
            offset = address - VALID_COUNT
            return int(self.correlator.count[offset >> 5].reshape(-1)[offset & 31])
        if CORRELATION <= address < CORRELATION + 0x10000 and (address - CORRELATION) & 0x7FFF < 4 * 4608:
            offset = address - CORRELATION
            bank, word = offset >> 15, offset & 0x7FFF
            cell, rest = divmod(word >> 2, 384)
            subband, column = divmod(rest, 96)
            part = self.correlator.real if (word & 3) < 2 else self.correlator.imag
            return _split(int(part[bank, subband, column, cell]), word & 1)
        if SUBBAND_POWER <= address < SUBBAND_POWER + 0x4000 and (address - SUBBAND_POWER) & 0x1FFF < 4608:
            offset = address - SUBBAND_POWER
            path, slot = divmod((offset & 0x1FFF) >> 1, 192)
            return _split(int(self.subband.value[offset >> 13, path, slot]), offset & 1)
        if BEAMLET_POWER <= address < BEAMLET_POWER + 0x1000 and (address - BEAMLET_POWER) & 0x7FF < 768:
            offset = address - BEAMLET_POWER
            return _split(int(self.beamlet.value[offset >> 11, (offset & 0x7FF) >> 1]), offset & 1)
        if PATH_STATS <= address < PATH_STATS + 2 * STATS_BANK:
            bank, word = divmod(address - PATH_STATS, STATS_BANK)
            if word < 48 and word & 3 != 3:
                return int(self.counts.value[bank, word >> 2, word & 3]) & 0xFFFFFFFF
            if word == STATS_DC_SLOT - PATH_STATS:
                return self.counts.slot[bank]
            if word in (BLOCKS_SUMMED_A - PATH_STATS, BLOCKS_SUMMED_B - PATH_STATS):
                return int(self.counts.blocks[bank, word - (BLOCKS_SUMMED_A - PATH_STATS)])
            if word == BEAMLET_POWER_SETS - PATH_STATS:
                return self.beamlet.sets[bank]
        return None

    # The model has no core reset of its own, so a testbench that resets the
    # core calls this at the last tick before the reset and emulates the rest.
    def reset_statistics(self):
        self.counts.clear()
        self.beamlet.clear_sets()

    # A core reset drops the pending arms and sets the grid hold.
    def reset_arms(self):
        self.armed = {kind: None for kind in KINDS}
        self._hold()

    def _hold(self):
        self.grid_hold = True
        self.hold_release = 0

    # Every epoch change marks both banks, and the next seated tick of each parity restarts its bank.
    # A testbench that emulates a core reset calls this at the release.
    def new_epoch(self):
        self.epoch += 1
        self.marked = [True, True]

    def load_active(self, weight_i, weight_q, number=0, slots=None, select_number=0, exponent=0,
                    mantissa=MANTISSA_LOW):
        """Put a bank straight into the active side, for tests that need no arm. Codes are given as one
        value, one per slot or 192 x 2 (slot, polarization)."""
        bank = self.active["weights"]
        self.weight_i[bank] = weight_i
        self.weight_q[bank] = weight_q
        self.exponent[bank] = bank_codes(exponent)
        self.mantissa[bank] = bank_codes(mantissa)
        self.weight_number[bank] = number
        if slots is not None:
            self.select_slots[self.active["select"]] = list(slots)
            self.select_number[self.active["select"]] = select_number

    # BLOCK PROCESSING

    # Tick is the board's own tick index, which equals the station block
    # index until the timebase slips against the station. The timestamp of
    # the tick is kept apart as a timeline index (label), which a jump moves.
    def step(self, tick, fb, link_valid=None, upstream=None, disturbed=False):
        if self.seated is None:
            self.seated = tick
            self.label = None
            self.seconds = None
            self.pending = None
        frames = self._frames(fb)
        kind, label, winner = self._advance(tick, frames, link_valid)
        previous = self.label
        self.label = self.last_tick = label
        second, block = self.timeline.timestamp(label)
        if block == 0:
            self.dc_slot_latched = self.dc_slot
        if self.hold_release:
            self.hold_release -= 1
            if not self.hold_release:
                self.grid_hold = False
        for kind_name in KINDS:
            if self.armed[kind_name] is not None and second >= self.armed[kind_name]:
                self.active[kind_name] ^= 1
                self.armed[kind_name] = None
                if kind_name == "weights":
                    self._hold()

        # A jump starts a new epoch and disturbs the second it leaves and
        # the one it lands in, from the jump onward.
        if kind == "jump":
            self.new_epoch()
            old_second = self.timeline.timestamp(previous)[0]
            self.disturbed.update((old_second, second))
            self.jump_second = second
            self.jumps.append((tick, previous, label, winner))
        disturbed = disturbed or kind == "jump" or second == self.jump_second
        if disturbed:
            self.disturbed.add(second)

        # Ring history and free-running status. A seat starts a full run,
        # because the ring input is not judged before the first frame at
        # 2 + 2k ticks, and the longer wait of position 0 after a seat is
        # not modelled.
        run_before = self.run_ticks
        if kind == "seat":
            run_before = self.run_ticks = RUN_LIMIT
        else:
            self.run_ticks = 1 if kind == "jump" else min(self.run_ticks + 1, RUN_LIMIT)
        self.ring_history = kind in ("frames", "free") and run_before >= self._ring_back()
        self.free_running = kind == "free"

        restart = self.marked[second & 1]
        self.marked[second & 1] = False

        # The block keeps its physical bank, whose codes the closing board reads when it requantizes.
        x_i, x_q, valid = self._inputs(second, block, fb, link_valid, frames, kind)
        bank = self.active["weights"]
        local_i, local_q = local_partial(x_i, x_q, self.weight_i[bank], self.weight_q[bank], valid)
        self.partials[tick] = {"sums_i": local_i, "sums_q": local_q, "bank": bank,
                               "weight_set": self.weight_number[bank], "idle_weight_set": self.weight_number[bank ^ 1],
                               "links": valid, "disturbed": bool(disturbed), "label": label}
        select = self.active["select"]
        slots = self.select_slots[select]
        self.store[tick] = {"second": second, "block": block, "epoch": self.epoch, "restart": restart,
                            "links": valid, "select_set": self.select_number[select], "label": label,
                            "samples_i": x_i[:, slots].T.copy(), "samples_q": x_q[:, slots].T.copy()}
        self.subband.add_block(second, self.epoch, x_i, x_q, restart)
        self.counts.add_block(second, self.epoch, x_i, x_q, self.dc_slot_latched, valid, restart)

        frame = self._send(tick - 2 - 2 * self.position, upstream)

        self.store.pop(tick - 32, None)
        self.partials.pop(tick - 2 - 2 * self.position, None)
        self.correlator.expire(second)
        self._complete(second, block, disturbed)
        return frame

    def ring_expected(self):
        """Timestamp index of the upstream frame that the next tick judges."""
        if self.label is None:
            return None
        return self.label + 1 - self._ring_back()

    def _ring_back(self):
        """Ticks since a seat or jump before the ring input can be judged, 2N more at position 0."""
        return 2 + 2 * self.position + (2 * self.size if self.position == 0 else 0)

    def _frames(self, fb):
        if isinstance(fb[0], np.ndarray):
            return None
        frames = []
        for link, words in enumerate(fb):
            frame = unpack_fb_frame(words) if words is not None else None
            accepted = fb_frame_accepted(frame, self.mode200, self.timeline.length)
            if frame is not None and not accepted:
                self.crc_errors[link] = min(self.crc_errors[link] + 1, COUNTER_LIMIT)
            frames.append(frame if accepted else None)
        return frames

    def _advance(self, tick, frames, link_valid):
        """Kind and timestamp of this tick: seat, frames, free or jump."""
        if self.label is None:
            return "seat", tick, None
        expected = self.label + 1
        if frames is None:
            return ("frames" if any(link_valid) else "free"), expected, None
        stamp = self.timeline.timestamp(expected)
        if any(frame is not None and same_time(frame, stamp) for frame in frames):
            return "frames", expected, None

        # Link A wins when both links offer another first block.
        for link, frame in enumerate(frames):
            if frame is not None and frame["block"] == 0:
                return "jump", self.timeline.index(frame["second"], 0), link
        return "free", expected, None

    def _inputs(self, second, block, fb, link_valid, frames, kind):
        if frames is None:
            valid = tuple(bool(v) for v in link_valid)
            keep = np.repeat(valid, 6)[:, None]
            return np.asarray(fb[0], np.int64) * keep, np.asarray(fb[1], np.int64) * keep, valid

        # A jump counts as a missing frame on every input.
        x_i = np.zeros((12, 192), np.int64)
        x_q = np.zeros((12, 192), np.int64)
        valid = []
        for link, frame in enumerate(frames):
            good = (kind != "jump" and frame is not None and frame["second"] == (second & 0xFFFFFFFF)
                    and frame["block"] == block)
            used = self.links[link].update(good, second, block)
            if used:
                x_i[6 * link:6 * link + 6] = frame["samples_i"].T
                x_q[6 * link:6 * link + 6] = frame["samples_q"].T
            valid.append(used)
        return x_i, x_q, tuple(valid)

    def _upstream_valid(self, expected, upstream):
        stamp = self.timeline.timestamp(expected)
        complete = upstream is not None and upstream["length_ok"] and upstream["sync_ok"] and upstream["crc_ok"]
        if upstream is not None and not complete and not upstream.get("counted"):
            self.crc_errors[2] = min(self.crc_errors[2] + 1, COUNTER_LIMIT)
        if upstream is not None:
            upstream["counted"] = True
        good = (complete and self.ring_history and same_time(upstream, stamp)
                and upstream["sender"] == (self.position - 1) % self.size)
        return self.ring_input.update(good, *stamp)

    # The frame of the block ticked 2 + 2k ticks ago, which is judged
    # against the timestamp 2 + 2k blocks before this tick.
    def _send(self, T, upstream):
        if T < self.seated:
            return None
        k, size = self.position, self.size
        partial = self.partials[T]
        own = self.store[T]
        block_index = own["label"]
        wrapped = block_index - 2 * size
        judged = self.label - 2 - 2 * k
        up_valid = self._upstream_valid(judged if k > 0 else judged - 2 * size, upstream)
        expected = self.timeline.timestamp(block_index if k > 0 else wrapped)
        up_valid = up_valid and same_time(upstream, expected)
        use_sums = k > 0 and up_valid

        # sums and header
        weight_set = upstream["weight_set"] if use_sums else partial["weight_set"]
        contributes = any(partial["links"]) and partial["weight_set"] == weight_set
        local_i = partial["sums_i"] if contributes else np.zeros(384, np.int64)
        local_q = partial["sums_q"] if contributes else np.zeros(384, np.int64)
        own_bit = (1 << k) if contributes else 0
        half_bit = own_bit if not all(partial["links"]) else 0
        if use_sums:
            sums_i, sums_q, saturations = ring_add(upstream["sums_i"], upstream["sums_q"], local_i, local_q)
            self.sat_count = min(self.sat_count + saturations, COUNTER_LIMIT)
            contributor = upstream["contributor_mask"] | own_bit
            partial_mask = upstream["partial_mask"] | half_bit
            saturated = upstream["saturated"]
            disturbed = upstream["disturbed"] or partial["disturbed"]
        else:
            sums_i, sums_q, saturations = local_i, local_q, 0
            contributor, partial_mask, saturated, disturbed = own_bit, half_bit, False, partial["disturbed"]

        # the header leaves before the last sum is formed, so own saturations go out one frame late
        saturated = saturated or self.pending_saturation
        self.pending_saturation = saturations > 0

        # groups
        groups = [{"second": own["second"], "block": own["block"], "source": k, "link_a": own["links"][0],
                   "link_b": own["links"][1], "select_set": own["select_set"], "present": True,
                   "samples_i": own["samples_i"], "samples_q": own["samples_q"]}]
        for g in range(1, GROUPS):
            if g > size - 2:
                groups.append(None)
            elif up_valid:
                groups.append(upstream["groups"][g - 1])
            else:
                second, block = self.timeline.timestamp(block_index if g <= k else wrapped)
                groups.append({"second": second & 0xFFFFFFFF, "block": block, "source": (k - g) % size,
                               "present": False})

        header = {"second": own["second"] & 0xFFFFFFFF, "block": own["block"], "sender": k, "size": size,
                  "weight_set": weight_set, "contributor_mask": contributor, "partial_mask": partial_mask,
                  "saturated": saturated, "disturbed": disturbed}
        frame = dict(header, tick=T, sums_i=sums_i, sums_q=sums_q, groups=groups,
                     words=pack_ring_frame(header, sums_i, sums_q, groups), packets=[])

        # code bank of the sums: the block's own bank, else its other bank, else unknown
        if partial["weight_set"] == weight_set:
            code_bank = partial["bank"]
        elif partial["idle_weight_set"] == weight_set:
            code_bank = partial["bank"] ^ 1
            # Only frames on the present idle number read codes that a host may still write.
            if k == size - 1 and weight_set == self.weight_number[self.idle["weights"]]:
                self._hold()
        else:
            code_bank = None
        frame["code_bank"], frame["grid_lost"] = code_bank, code_bank is None

        self._issue(T, block_index, own, upstream if up_valid else None)
        self.beamlet.add_block(own["second"], own["epoch"], sums_i, sums_q, weight_set, own["restart"])
        if k == size - 1:
            # The codes are read as the sums are requantized, never latched at issue.
            if code_bank is None:
                out_i, out_q = np.zeros(384, np.int64), np.zeros(384, np.int64)
            else:
                frame["code_exponent"] = self.exponent[code_bank].ravel().copy()
                frame["code_mantissa"] = self.mantissa[code_bank].ravel().copy()
                out_i, out_q, clipped = requantize_fine(sums_i, sums_q, self.requant_shift,
                                                        frame["code_exponent"], frame["code_mantissa"])
                self.clipped += clipped
            frame["out_i"], frame["out_q"] = out_i, out_q
            if self.output_enable:
                entry = dict(header, out_i=out_i, out_q=out_q, saturated=saturated or saturations > 0,
                             set_mismatch=frame["grid_lost"])
                frame["packets"] = [p for p in self.packetizer.add(own["second"], own["block"], entry)
                                    if (self.output_enable >> p["port"]) & 1]
        return frame

    def _issue(self, T, block_index, own, upstream):
        k, size = self.position, self.size
        self.correlator.issue_group(k, own["second"], own["epoch"], own["samples_i"], own["samples_q"],
                                    own["links"], own["samples_i"], own["samples_q"], own["links"], True,
                                    own["restart"])
        zeros = np.zeros((SUBBANDS, 12), np.int64)
        for g in range(GROUPS):
            if g > size - 2:
                continue
            source = (k - 1 - g) % size
            near = k > 0 and source < k
            stamp = self.timeline.timestamp(block_index if near else block_index - 2 * size)
            mine = self.store.get(T if near else T - 2 * size)
            group = upstream["groups"][g] if upstream is not None else None
            used = (group is not None and group["present"] and same_time(group, stamp)
                    and group["source"] == source and mine is not None
                    and group["select_set"] == mine["select_set"])
            if mine is None:
                mine = {"epoch": self.epoch, "restart": False, "samples_i": zeros, "samples_q": zeros,
                        "links": (False, False)}
            source_links = (group["link_a"], group["link_b"]) if used else (False, False)
            self.correlator.issue_group(
                source, stamp[0], mine["epoch"], mine["samples_i"], mine["samples_q"], mine["links"],
                group["samples_i"] if used else zeros, group["samples_q"] if used else zeros, source_links, used,
                mine["restart"])

    # A second completes 4N ticks after the first tick of the next one. It
    # is reported only when it was entered at block 0, and is disturbed
    # when it did not run on into the next second.
    def _complete(self, second, block, disturbed):
        last = block == self.timeline.length(second) - 1
        state = self.seconds
        if state is None or second != state["second"]:
            if state is not None:
                continuous = state["last"] and second == state["second"] + 1 and block == 0
                self.pending = {"second": state["second"], "whole": state["whole"],
                                "disturbed": state["disturbed"] or not continuous, "count": 4 * self.size - 1}
                disturbed = disturbed or not continuous
            else:
                self.pending = None
            self.seconds = {"second": second, "whole": block == 0, "disturbed": disturbed, "last": last}
            return
        state["disturbed"] = state["disturbed"] or disturbed
        state["last"] = last
        pending = self.pending
        if pending is None:
            return
        pending["count"] -= 1
        if pending["count"] > 0:
            return
        self.pending = None
        if not pending["whole"]:
            return
        done, flagged = pending["second"], pending["disturbed"]
        self.completed[done] = {
            "correlator": self.correlator.complete(done, flagged),
            "subband": dict(self.subband.snapshot(done), disturbed=flagged),
            "beamlet": dict(self.beamlet.snapshot(done), disturbed=flagged),
            "counts": dict(self.counts.snapshot(done), disturbed=flagged)}


def _split(value, high):
    return ((value >> 32) if high else value) & 0xFFFFFFFF
