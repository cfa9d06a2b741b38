from fractions import Fraction

import numpy as np

from .arith import MANTISSA_BITS, make_tag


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

    def add(self, second, epoch, value, index=Ellipsis):
        bank = second & 1
        tag = make_tag(epoch, second)
        current = self.value[bank][index]
        fresh = self.tag[bank][index] != tag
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

    def add_block(self, second, epoch, x_i, x_q):
        x_i = np.asarray(x_i, np.int64)
        x_q = np.asarray(x_q, np.int64)
        self.add(second, epoch, x_i * x_i + x_q * x_q)


class BeamletPower(TaggedAccumulator):
    def __init__(self):
        super().__init__((384,))

    def add_block(self, second, epoch, s_i, s_q):
        s_i = np.asarray(s_i, np.int64)
        s_q = np.asarray(s_q, np.int64)
        self.add(second, epoch, s_i * s_i + s_q * s_q)


# A sum on the fine scale (e, U) counts U / 2^(e + 9) LSB, so a power word counts its square.
def beamlet_power_lsb(value, exponent=0, mantissa=1 << MANTISSA_BITS):
    return Fraction(int(value) * int(mantissa) ** 2, 1 << (2 * (int(exponent) + MANTISSA_BITS + 2)))
