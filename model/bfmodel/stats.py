from fractions import Fraction

import numpy as np

from .arith import MANTISSA_BITS, make_tag

NO_SLOT = 255
OVERFLOW_CODE = 2047
MIXED_SETS = 1 << 16
NO_FRAME = 1 << 17


class BankHistory:
    def __init__(self):
        self.seconds = [[], []]
        self.epoch = [0, 0]
        self.disturbed = {}

    def written(self, second, epoch):
        history = self.seconds[second & 1]
        if not history or history[-1] != second:
            history.append(second)
            del history[:-4]
        self.epoch[second & 1] = epoch & 0xF

    def intact(self, second):
        history = self.seconds[second & 1]
        return bool(history) and history[-1] == second and (len(history) < 2 or history[-2] < second)

    def header(self, second):
        return {"second": second, "bank": second & 1, "epoch": self.epoch[second & 1],
                "intact": self.intact(second)}


class TaggedAccumulator:
    def __init__(self, shape):
        self.value = np.zeros((2,) + shape, np.int64)
        self.tag = np.zeros((2,) + shape, np.int64)
        self.history = BankHistory()

    # A block that restarts its bank writes every word it reaches, whatever the stored tag.
    def add(self, second, epoch, value, index=Ellipsis, restart=False):
        bank = second & 1
        tag = make_tag(epoch, second)
        current = self.value[bank][index]
        fresh = (self.tag[bank][index] != tag) | restart
        self.value[bank][index] = np.where(fresh, value, current + value)
        self.tag[bank][index] = tag
        self.history.written(second, epoch)

    def snapshot(self, second):
        out = self.history.header(second)
        out["value"] = self.value[second & 1].copy()
        return out


class SubbandPower(TaggedAccumulator):
    def __init__(self):
        super().__init__((12, 192))

    def add_block(self, second, epoch, x_i, x_q, restart=False):
        x_i = np.asarray(x_i, np.int64)
        x_q = np.asarray(x_q, np.int64)
        self.add(second, epoch, x_i * x_i + x_q * x_q, restart=restart)


class BeamletPower(TaggedAccumulator):
    def __init__(self):
        super().__init__((384,))
        self.sets = [NO_FRAME, NO_FRAME]
        self.sets_tag = [-1, -1]

    def add_block(self, second, epoch, s_i, s_q, weight_set=None, restart=False):
        s_i = np.asarray(s_i, np.int64)
        s_q = np.asarray(s_q, np.int64)
        self.add(second, epoch, s_i * s_i + s_q * s_q, restart=restart)
        if weight_set is not None:
            self._add_set(second, epoch, weight_set, restart)

    # Weight-set numbers of the frames summed: [7:0] first, [15:8] last,
    # [16] another number than the first, [17] no frame summed.
    def _add_set(self, second, epoch, weight_set, restart=False):
        bank = second & 1
        tag = make_tag(epoch, second)
        number = weight_set & 0xFF
        word = self.sets[bank]
        if restart or self.sets_tag[bank] != tag or word & NO_FRAME:
            self.sets[bank] = number | (number << 8)
        else:
            mixed = bool(word & MIXED_SETS) or number != word & 0xFF
            self.sets[bank] = (word & 0xFF) | (number << 8) | (MIXED_SETS if mixed else 0)
        self.sets_tag[bank] = tag

    def clear_sets(self):
        self.sets = [NO_FRAME, NO_FRAME]
        self.sets_tag = [-1, -1]

    def snapshot(self, second):
        return dict(super().snapshot(second), sets=self.sets[second & 1])


# Per path of each bank: overflow count, DC-offset sums of I and of Q. Per
# bank: the DC slot summed and the blocks summed of links A and B.
class PathCounts(TaggedAccumulator):
    def __init__(self):
        super().__init__((12, 3))
        self.blocks = np.zeros((2, 2), np.int64)
        self.blocks_tag = np.full(2, -1, np.int64)
        self.slot = [NO_SLOT, NO_SLOT]

    def add_block(self, second, epoch, x_i, x_q, slot, links, restart=False):
        x_i = np.asarray(x_i, np.int64)
        x_q = np.asarray(x_q, np.int64)
        counts = np.zeros((12, 3), np.int64)
        counts[:, 0] = ((np.abs(x_i) >= OVERFLOW_CODE) | (np.abs(x_q) >= OVERFLOW_CODE)).sum(axis=1)
        if slot != NO_SLOT:
            counts[:, 1] = x_i[:, slot]
            counts[:, 2] = x_q[:, slot]
        self.add(second, epoch, counts, restart=restart)

        bank = second & 1
        tag = make_tag(epoch, second)
        valid = np.asarray(links, bool).astype(np.int64)
        self.blocks[bank] = valid if restart or self.blocks_tag[bank] != tag else self.blocks[bank] + valid
        self.blocks_tag[bank] = tag
        self.slot[bank] = slot

    # A core reset clears the counts of both banks. The stored slots read
    # as none, so that cleared sums are never taken for a measured offset.
    def clear(self):
        self.value[:] = 0
        self.tag[:] = -1
        self.blocks[:] = 0
        self.blocks_tag[:] = -1
        self.slot = [NO_SLOT, NO_SLOT]

    def snapshot(self, second):
        out = self.history.header(second)
        bank = second & 1
        out.update(overflow=self.value[bank, :, 0].copy(), dc_i=self.value[bank, :, 1].copy(),
                   dc_q=self.value[bank, :, 2].copy(), dc_slot=self.slot[bank],
                   blocks=self.blocks[bank].copy())
        return out


# A sum on the scale (e, U) of its slot and polarization counts U / 2^(e + 9) LSB, so a power word
# counts its square. Word i = 2 slot + pol takes the code of that polarization.
def beamlet_power_lsb(value, exponent=0, mantissa=1 << MANTISSA_BITS):
    return Fraction(int(value) * int(mantissa) ** 2, 1 << (2 * (int(exponent) + MANTISSA_BITS + 2)))
