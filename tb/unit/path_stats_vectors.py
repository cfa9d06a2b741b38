import argparse
import os

import numpy as np

from vectors_common import VectorFile, hex_field, pack_lanes

PATHS = 12
LANES = 6
SLOTS = 192
ISSUES = 2 * SLOTS
NONE = 255
DRAIN = 32                      # idle cycles between the last issue of a bank and its readout
LONG_SECOND = 195313
FULL_SCALE = 2047

OVERFLOW_BITS = 26
DC_BITS = 30
BLOCKS_BITS = 18

WORD_SLOT = 0x30
WORD_BLOCKS = (0x31, 0x32)
WORD_SETS = 0x33
PATH_WORDS = [4 * path + w for path in range(PATHS) for w in range(3)]
ALL_WORDS = PATH_WORDS + [WORD_SLOT, *WORD_BLOCKS, WORD_SETS]

SCENARIOS = ("full_scale", "dc_sums", "blocks_summed", "bank_restart", "core_reset", "beamlet_sets", "readout",
             "epoch_wrap", "jump_last_block", "limits")

# I and Q codes placed in turn on every path and slot, full scale and just below it
CODES = [(-2048, 0), (-2047, 0), (2047, 0), (0, -2048), (0, -2047), (0, 2047),
         (2047, 2047), (-2048, -2048), (-2048, 2047), (2047, -2047), (-2047, 2047),
         (2046, 0), (-2046, 0), (0, 2046), (0, -2046), (2046, -2046), (-2046, 2046),
         (5, -3), (0, 0), (-1, 1), (2046, 2047), (-2046, -2048)]


# REFERENCE

class Bank:
    def __init__(self):
        self.tag = None
        self.slot = None
        self.clear()

    def clear(self):
        self.overflow = np.zeros(PATHS, np.int64)
        self.dc_i = np.zeros(PATHS, np.int64)
        self.dc_q = np.zeros(PATHS, np.int64)
        self.blocks = [0, 0]


class PathStatsReference:
    """Overflow counts, DC-offset sums and blocks summed of the two banks, one core cycle at a time.

    A value that the specification leaves open (the DC slot of a bank after a core reset) is None."""

    def __init__(self):
        self.register = NONE
        self.latched = NONE
        self.banks = [Bank(), Bank()]
        self.opened = None
        self.current = None
        self.beamlet_sets = 0
        self.marked = [True, True]
        self.marked_epoch = None

    def configure(self):
        self.register = NONE
        self.latched = NONE
        self.marked = [True, True]

    def reset(self):
        for bank in self.banks:
            bank.clear()
            bank.tag = None
            bank.slot = None
        self.opened = None
        self.current = None

    # The latch takes the register as it was before a write in the same cycle.
    # An epoch change marks both banks, and the next seated tick of a bank's
    # parity is a restart block. The scenarios show every epoch on a tick,
    # so the change is seen at the first tick that carries it.
    def tick(self, second, block, epoch, seated, valid_a, valid_b):
        if block == 0:
            self.latched = self.register
        if epoch & 15 != self.marked_epoch:
            self.marked = [True, True]
            self.marked_epoch = epoch & 15
        restart = bool(seated) and self.marked[second & 1]
        if seated:
            self.marked[second & 1] = False
        self.opened = {"seated": bool(seated), "bank": second & 1, "tag": ((epoch & 15) << 2) | (second & 3),
                       "valid": (bool(valid_a), bool(valid_b)), "slot": self.latched, "restart": restart}

    def write(self, slot):
        assert 0 <= slot < SLOTS or slot == NONE
        self.register = slot

    def start(self, context):
        if not context["seated"]:
            return
        bank = self.banks[context["bank"]]
        if context["restart"] or bank.tag != context["tag"]:
            bank.clear()
            bank.tag = context["tag"]
            bank.slot = context["slot"]
        for link in (0, 1):
            bank.blocks[link] += int(context["valid"][link])

    def issue(self, index, lanes_i, lanes_q):
        if index == 0:
            assert self.opened is not None, "issue without a tick"
            self.current = self.opened
            self.start(self.current)
        context = self.current
        if not context["seated"]:
            return
        bank = self.banks[context["bank"]]
        slot, pol = index >> 1, index & 1
        for lane in range(LANES):
            path = 2 * lane + pol
            i, q = int(lanes_i[lane]), int(lanes_q[lane])
            bank.overflow[path] += abs(i) >= FULL_SCALE or abs(q) >= FULL_SCALE
            if slot == context["slot"]:
                bank.dc_i[path] += i
                bank.dc_q[path] += q

    def word(self, bank_index, k):
        bank = self.banks[bank_index]
        if k < WORD_SLOT:
            path, w = k >> 2, k & 3
            if w == 3:
                return None
            value = int((bank.overflow, bank.dc_i, bank.dc_q)[w][path])
            if w == 0:
                assert value < 1 << OVERFLOW_BITS
            else:
                assert -(1 << (DC_BITS - 1)) <= value < 1 << (DC_BITS - 1)
        elif k == WORD_SLOT:
            value = bank.slot
        elif k in WORD_BLOCKS:
            value = bank.blocks[k - WORD_BLOCKS[0]]
            assert value < 1 << BLOCKS_BITS
        elif k == WORD_SETS:
            value = (self.beamlet_sets >> (18 * bank_index)) & 0x3FFFF
        else:
            return None
        return None if value is None else value & 0xFFFFFFFF


# STIMULUS

def lanes_of(samples, index):
    slot, pol = index >> 1, index & 1
    return [int(samples[2 * lane + pol, slot]) for lane in range(LANES)]


class PathStatsCase:
    def __init__(self, scenario, path, seed=23):
        assert scenario in SCENARIOS, scenario
        self.scenario = scenario
        self.rng = np.random.default_rng([seed, SCENARIOS.index(scenario)])
        self.vec = VectorFile(path)
        self.model = PathStatsReference()
        self.tail = []                  # cycles of the block in flight not yet written
        self.epoch = 1
        self.gap_rate = 0.01

    # CYCLES

    def cycle(self, tick=None, write=None, issue=None):
        if tick is not None:
            second, block, epoch, seated, valid_a, valid_b = tick
            self.vec.add("T", hex_field(second, 32), hex_field(block, 18), hex_field(epoch, 4),
                         int(seated), int(valid_a), int(valid_b))
            self.model.tick(*tick)
        if write is not None:
            self.vec.add("W", hex_field(write, 8))
            self.model.write(write)
        if issue is None:
            self.vec.add("N")
        else:
            index, lanes_i, lanes_q = issue
            self.vec.add("S", hex_field(index, 9), hex_field(pack_lanes(lanes_i), 72),
                         hex_field(pack_lanes(lanes_q), 72))
            self.model.issue(index, lanes_i, lanes_q)

    def emit(self, entry, tick=None, write=None):
        if write is not None:
            assert entry.get("write") is None
        else:
            write = entry.get("write")
        self.cycle(tick=tick, write=write, issue=entry.get("issue"))

    def flush(self, keep=0):
        while len(self.tail) > keep:
            self.emit(self.tail.pop(0))

    def idle(self, cycles):
        self.flush()
        self.vec.idle(cycles)

    def settle(self):
        self.idle(DRAIN)

    def levels(self, rst, por):
        self.vec.add("Z", int(rst), int(por))
        if rst:
            self.model.reset()
        if por:
            self.model.configure()

    def start(self):
        self.levels(1, 1)
        self.vec.idle(4)
        self.levels(0, 0)
        self.vec.idle(4)

    def write_now(self, slot):
        self.flush()
        self.cycle(write=slot)
        self.vec.idle(2)
        self.check_dc_slot()

    def check_dc_slot(self):
        self.vec.add("D", hex_field(self.model.register, 8))

    def set_beamlet_sets(self, value):
        self.vec.add("P", hex_field(value, 36))
        self.model.beamlet_sets = value

    # READOUT

    def read(self, bank, k):
        expected = self.model.word(bank, k)
        if expected is not None:
            self.vec.add("R", bank, hex_field(k, 12), hex_field(expected, 32))

    def read_bank(self, bank, words=ALL_WORDS, barrier=True):
        for k in words:
            self.read(bank, k)
        if barrier:
            self.vec.add("B")

    def read_both(self):
        self.read_bank(0)
        self.read_bank(1)

    # BLOCKS

    def random_samples(self, extreme=0.03, scale=2048):
        samples = self.rng.integers(-scale, scale, (PATHS, SLOTS))
        corners = self.rng.random((PATHS, SLOTS)) < extreme
        samples[corners] = self.rng.choice([-2048, -2047, 2047, 2046, -2046], size=int(corners.sum()))
        return samples

    def block(self, second, block, seated=True, valid=(True, True), samples=None, overlap=None, writes=None,
              cut=None, before_tick=None, after_tick=None, tick_write=None, write_before=None, gap=None):
        """Tick of (second, block), then its issue cycles, left in the tail for the next block to overlap."""
        if overlap is None:
            overlap = int(self.rng.choice([0, 0, 0, 1, 2, 3, 6, 20]))
        overlap = min(overlap, len(self.tail))
        self.flush(keep=overlap + (write_before is not None))
        if write_before is not None:
            if self.tail:
                self.emit(self.tail.pop(0), write=write_before)
            else:
                self.cycle(write=write_before)
        if before_tick:
            before_tick()
        tick = (second, block, self.epoch, seated, valid[0], valid[1])
        if self.tail:
            self.emit(self.tail.pop(0), tick=tick, write=tick_write)
        else:
            self.cycle(tick=tick, write=tick_write)
        if after_tick:
            after_tick()
        rest = len(self.tail)
        self.flush()
        if gap is None:
            gap = 3 + int(self.rng.choice([0, 0, 1, 2, 5]))
        self.vec.idle(max(0, gap - 1 - rest))

        if samples is None:
            samples_i, samples_q = self.random_samples(), self.random_samples()
        else:
            samples_i, samples_q = (np.array(s, np.int64) for s in samples)
        if not valid[0]:
            samples_i[:6] = 0
            samples_q[:6] = 0
        if not valid[1]:
            samples_i[6:] = 0
            samples_q[6:] = 0
        writes = writes or {}
        entries = []
        for index in range(ISSUES if cut is None else cut):
            if index > 0 and self.rng.random() < self.gap_rate:
                entries += [{} for _ in range(int(self.rng.integers(1, 4)))]
            entries.append({"issue": (index, lanes_of(samples_i, index), lanes_of(samples_q, index)),
                            "write": writes.get(index)})
        self.tail = entries

    def second(self, second, blocks, first=0, valid=None, samples=None, read_previous=None, options=None):
        """Blocks first to blocks - 1 of a second. read_previous names the group that reads the bank of the
        second before, once the tick of block 1 has come."""
        options = options or {}
        for block in range(first, blocks):
            settings = {"valid": valid(block) if valid else (True, True), "samples": samples() if samples else None}
            settings.update(options.get(block, {}))
            if block == 1 and read_previous:
                settings["after_tick"] = lambda: self.read_previous(read_previous, second - 1)
            self.block(second, block, **settings)

    def read_previous(self, group, second):
        self.vec.group(group)
        self.read_bank(second & 1)

    def fill(self, blocks, second, lanes_i, lanes_q):
        """Tick and issue cycles of blocks 0 to blocks - 1, every sample the same, generated by the testbench."""
        self.flush()
        self.vec.add("L", blocks, hex_field(second, 32), hex_field(self.epoch, 4),
                     hex_field(pack_lanes(lanes_i), 72), hex_field(pack_lanes(lanes_q), 72))
        model = self.model
        bank = model.banks[second & 1]

        def one_block(block):
            model.tick(second, block, self.epoch, True, True, True)
            for index in range(ISSUES):
                model.issue(index, lanes_i, lanes_q)

        one_block(0)
        if blocks > 1:
            before = (bank.overflow.copy(), bank.dc_i.copy(), bank.dc_q.copy(), list(bank.blocks))
            one_block(1)
            repeat = blocks - 2
            bank.overflow += (bank.overflow - before[0]) * repeat
            bank.dc_i += (bank.dc_i - before[1]) * repeat
            bank.dc_q += (bank.dc_q - before[2]) * repeat
            bank.blocks = [now + (now - was) * repeat for now, was in zip(bank.blocks, before[3])]

    # SCENARIOS

    def full_scale(self):
        self.start()
        self.write_now(7)
        self.set_beamlet_sets(int(self.rng.integers(0, 1 << 36)))
        rows = np.arange(PATHS)[:, None]
        columns = np.arange(SLOTS)[None, :]
        self.vec.group("full_scale_codes")
        for second in (10, 11):
            for block in range(4):
                if block < 2:
                    pick = (rows * 7 + columns + 5 * block + 3 * second) % len(CODES)
                    codes = np.array(CODES)[pick]
                    samples = (codes[..., 0], codes[..., 1])
                else:
                    samples = (self.random_samples(0.2), self.random_samples(0.2))
                self.block(second, block, samples=samples)
        self.settle()
        self.read_both()

    def dc_samples(self):
        """Every slot of a path has its own offset, so that a sum of the wrong slot shows."""
        noise = self.rng.integers(-200, 201, (2, PATHS, SLOTS))
        return tuple(np.clip(self.offsets[part] + noise[part], -2048, 2047) for part in (0, 1))

    def dc_sums(self):
        self.offsets = self.rng.integers(-1500, 1501, (2, PATHS, SLOTS))
        self.start()
        self.check_dc_slot()
        samples = self.dc_samples

        # 20: 255 from configuration, 21: 3 written in the cycle before its tick
        self.second(20, 4, samples=samples)
        self.second(21, 4, samples=samples, read_previous="dc_slot_none", options={0: {"write_before": 3}})

        # 22: 100 written in the cycle of its tick, so 3 again
        self.second(22, 4, samples=samples, read_previous="dc_write_before_tick", options={0: {"tick_write": 100}})

        # 23: 100, with 191 written during block 0
        self.second(23, 5, samples=samples, read_previous="dc_write_with_tick",
                    options={0: {"writes": {150: 191}}})

        # 24: 191, 25: slot 0, 26: none, written at the last issue of block 0 of 25
        self.second(24, 4, samples=samples, read_previous="dc_write_during_block_0",
                    options={2: {"writes": {7: 0}}})
        self.second(25, 3, samples=samples, read_previous="dc_slot_last", options={0: {"writes": {383: NONE}}})
        self.second(26, 3, samples=samples, read_previous="dc_slot_first")
        self.settle()
        self.vec.group("dc_slot_none_written")
        self.check_dc_slot()
        self.read_bank(0)

    def blocks_summed(self):
        self.start()
        self.write_now(40)
        pattern = [(True, True), (False, True), (True, False), (False, False), (True, True), (True, False),
                   (False, True), (True, True)]

        def random_links(block):
            return tuple(bool(v) for v in self.rng.random(2) < 0.6)

        self.second(30, 8, valid=lambda block: pattern[block])

        # 31: blocks 3 and 4 unseated between seated blocks of the same tag, with live samples
        unseated = {"seated": False, "valid": (True, True),
                    "samples": (self.random_samples(0.3), self.random_samples(0.3))}
        self.second(31, 7, valid=random_links, read_previous="links_pattern", options={3: unseated, 4: unseated})
        self.second(32, 3, valid=random_links, read_previous="unseated_in_mid_second")

        # core reset in block 3 of 32, unseated blocks with live samples, seated again at block 7
        self.block(32, 3, cut=201)
        self.flush()
        self.levels(1, 0)
        self.vec.idle(5)
        self.levels(0, 0)
        self.epoch += 1
        self.vec.idle(3)
        for block in range(4, 7):
            self.block(32, block, seated=False, samples=(self.random_samples(0.3), self.random_samples(0.3)))
        for block in range(7, 10):
            self.block(32, block, valid=random_links(block))
        self.second(33, 6, valid=random_links, read_previous="unseated_after_reset")
        self.second(34, 3, valid=random_links, read_previous="links_after_reset")
        self.settle()
        self.vec.group("links_last_second")
        self.read_bank(0)

    def bank_restart(self):
        self.start()
        self.write_now(60)

        # 40 in bank 0 with slot 60, 41 in bank 1 with slot 191
        self.second(40, 5, options={2: {"writes": {10: 191}}})
        self.second(41, 5, read_previous="bank_during_next_second", options={2: {"writes": {300: 190}}})

        # bank 0 read again before the tick of 42 and between that tick and its first issue, while the
        # last block of 41 still issues slots 188 to 191
        self.block(42, 0, overlap=8, gap=12,
                   before_tick=lambda: self.read_previous("bank_until_tick", 40),
                   after_tick=lambda: (self.vec.group("bank_until_first_issue"), self.read_bank(0, PATH_WORDS)))
        self.second(42, 5, first=1, read_previous="tick_during_previous_block")
        self.settle()
        self.vec.group("bank_restarted")
        self.read_bank(0)

        # 43 in bank 1 at epoch 1, then a jump back to (43, 0) at epoch 2
        self.second(43, 3)
        self.settle()
        self.vec.group("same_tag_adds")
        self.read_bank(1)
        self.write_now(5)
        self.epoch += 1
        self.second(43, 5)
        self.settle()
        self.vec.group("epoch_restarts_bank")
        self.read_both()

        # every tick 15 cycles before the end of the previous block and 3 before the next issue
        overlap = {block: {"overlap": 15, "gap": 3} for block in range(3)}
        for second in (44, 45, 46):
            self.second(second, 3, options=overlap)
        self.settle()
        self.vec.group("overlapping_ticks")
        self.read_both()

    def reset_core(self, cycles, configure=False):
        self.flush()
        self.levels(1, configure)
        self.vec.idle(cycles)
        self.levels(0, 0)
        self.epoch += 1

    def core_reset(self):
        self.start()
        self.write_now(12)
        self.second(50, 5)

        # 51: 77 written during block 0 (slot 12 stays latched), core reset in block 3
        self.block(51, 0, writes={100: 77})
        self.block(51, 1, after_tick=lambda: self.read_previous("before_reset", 50))
        self.block(51, 2)
        self.block(51, 3, cut=201)
        self.reset_core(6)
        self.vec.group("counts_cleared")
        self.read_both()
        self.check_dc_slot()

        # unseated, then seated from (51, 5): the rest of 51 sums the latched slot 12, 52 and 53 slot 77
        self.block(51, 4, seated=False, valid=(False, False))
        self.block(51, 5)
        self.block(51, 6)
        self.second(52, 6, read_previous="latched_slot_kept")
        self.second(53, 3, read_previous="whole_second_after_reset")
        self.settle()
        self.vec.group("second_after_reset")
        self.read_bank(1)

        # configuration alone sets the register to 255, and a write just after it is taken
        self.vec.group("configuration_sets_none")
        self.levels(0, 1)
        self.vec.idle(3)
        self.levels(0, 0)
        self.check_dc_slot()
        self.second(54, 3)
        self.settle()
        self.read_bank(0)
        self.vec.group("write_after_configuration")
        self.levels(0, 1)
        self.vec.idle(3)
        self.levels(0, 0)
        self.cycle(write=33)
        self.vec.idle(2)
        self.check_dc_slot()

        # configuration with a core reset in mid-second sets the latched copy to 255 too
        self.block(55, 0)
        self.block(55, 1)
        self.flush()
        self.vec.idle(3)
        self.reset_core(4, configure=True)
        self.check_dc_slot()
        for block in range(3, 6):
            self.block(55, block)
        self.second(56, 3, read_previous="configuration_in_mid_second", options={0: {"writes": {50: 9}}})
        self.second(57, 3, read_previous="latched_none_after_configuration")
        self.settle()
        self.vec.group("write_after_configuration_used")
        self.read_bank(1)

    def beamlet_sets(self):
        self.start()
        self.vec.group("beamlet_sets_idle")
        for value in (0, (1 << 36) - 1, 0x2AAAA << 18 | 0x15555, 0x15555 << 18 | 0x2AAAA, 1, 1 << 18, 1 << 35):
            self.set_beamlet_sets(value)
            self.vec.idle(2)
            self.read_bank(0, [WORD_SETS], barrier=False)
            self.read_bank(1, [WORD_SETS])

        def change():
            self.set_beamlet_sets(int(self.rng.integers(0, 1 << 36)))
            self.vec.idle(2)
            self.read_bank(0, [WORD_SETS], barrier=False)
            self.read_bank(1, [WORD_SETS])

        self.vec.group("beamlet_sets_while_issuing")
        for block in range(3):
            self.block(60, block, after_tick=change)
        self.flush()
        change()

    def readout(self):
        self.start()
        self.write_now(150)
        self.set_beamlet_sets(int(self.rng.integers(0, 1 << 36)))
        for second in (70, 71):
            for block in range(3):
                self.block(second, block, samples=(self.random_samples(0.1), self.random_samples(0.1)))
        self.settle()
        self.vec.group("every_word_in_order")
        self.read_both()
        self.vec.group("every_word_shuffled")
        words = [(bank, k) for bank in (0, 1) for k in ALL_WORDS]
        for _ in range(2):
            for index in self.rng.permutation(len(words)):
                self.read(*words[index])
        self.vec.add("B")

    def limits(self):
        self.start()
        self.write_now(191)
        self.set_beamlet_sets(0x3FFFF << 18 | 0x00001)
        low, high = -2048, 2047
        lanes_i = [low if lane % 2 == 0 else high for lane in range(LANES)]
        lanes_q = [high if lane % 2 == 0 else low for lane in range(LANES)]
        self.fill(LONG_SECOND, 200, lanes_i, lanes_q)
        self.settle()
        self.vec.group("longest_second")
        self.read_both()

        # a bank at its limits restarts cleanly at S + 2
        self.block(201, 0)
        self.block(202, 0)
        self.settle()
        self.vec.group("restart_after_longest_second")
        self.read_both()

    def epoch_wrap(self):
        """Sixteen jumps that leave one bank unwritten bring back its tag, and its next block must restart it."""
        self.start()
        self.write_now(20)
        self.second(80, 4)
        self.second(81, 3)
        self.settle()
        self.vec.group("before_the_jumps")
        self.read_both()

        # jumps to odd seconds write only bank 1, and a core reset would clear both
        for jump in range(16):
            self.epoch += 1
            self.block(83 + 4 * jump, 0, overlap=0)
            self.block(83 + 4 * jump, 1)
        self.settle()
        self.vec.group("jumps_leave_bank_0")
        self.read_bank(0)

        # 144 follows 143 at the same epoch and carries the tag of 80 again
        assert self.model.banks[0].tag == ((self.epoch & 15) << 2) | (144 & 3)
        self.block(144, 0, overlap=0)
        self.settle()
        self.vec.group("wrapped_tag_restarts_bank_0")
        self.read_bank(0)
        self.second(144, 3, first=1)
        self.settle()
        self.vec.group("restart_block_then_adds")
        self.read_bank(0)

        # the same for bank 1, last written by 143 at this epoch, and 207 after 206
        for jump in range(16):
            self.epoch += 1
            self.block(146 + 4 * jump, 0, overlap=0)
        self.settle()
        self.vec.group("jumps_leave_bank_1")
        self.read_bank(1)
        assert self.model.banks[1].tag == ((self.epoch & 15) << 2) | (207 & 3)
        self.block(207, 0, overlap=0)
        self.block(207, 1)
        self.settle()
        self.vec.group("wrapped_tag_restarts_bank_1")
        self.read_both()

    def jump_last_block(self):
        """A jump ticked while the last block of a second still issues keeps that block's samples in its bank."""
        self.start()
        self.write_now(33)
        self.second(90, 4)
        self.second(91, 4, read_previous="before_jump")

        # a jump to an even second, the other bank, ticked 20 issues before the end of (91, 3)
        self.epoch += 1
        self.block(94, 0, overlap=20, gap=12)
        self.flush()
        self.settle()
        self.vec.group("jump_keeps_last_block")
        self.read_bank(1)
        self.vec.group("jump_restarts_new_bank")
        self.read_bank(0)
        self.second(94, 3, first=1)

        # a jump to an even second again, the same bank, ticked 20 issues before
        # the end of (94, 2): the tail adds before the new block restarts the bank
        self.epoch += 1
        self.block(96, 0, overlap=20, gap=12)
        self.read_previous("jump_same_bank_tail", 94)
        self.second(96, 3, first=1)

        # the odd bank, still marked, restarts at its first block
        self.second(97, 3, read_previous="same_bank_after_jump")
        self.settle()
        self.vec.group("marked_bank_restarts_later")
        self.read_bank(1)

    def run(self):
        getattr(self, self.scenario)()
        self.flush()
        self.vec.write()


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=SCENARIOS)
    parser.add_argument("vectors")
    args = parser.parse_args(argv)
    os.makedirs(os.path.dirname(os.path.abspath(args.vectors)), exist_ok=True)
    PathStatsCase(args.scenario, args.vectors).run()


if __name__ == "__main__":
    main()
