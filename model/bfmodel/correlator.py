import numpy as np

from .arith import make_tag
from .stats import BankHistory

CELLS = 12
SUBBANDS = 4
COLUMNS = 96
SOURCES = 8
COUNT_MASK = (1 << 18) - 1


class Correlator:
    def __init__(self):
        self.real = np.zeros((2, SUBBANDS, COLUMNS, CELLS), np.int64)
        self.imag = np.zeros((2, SUBBANDS, COLUMNS, CELLS), np.int64)
        self.tag = np.zeros((2, SUBBANDS, COLUMNS), np.int64)
        self.count = np.zeros((2, SOURCES, 2, 2), np.int64)
        self.count_tag = np.zeros((2, SOURCES, 2, 2), np.int64)
        self.history = BankHistory()
        self.complete_second = None
        self.complete_disturbed = False
        self.complete_valid = False

    def issue_group(self, source, second, epoch, own_i, own_q, own_valid, src_i, src_q, src_valid, used,
                    restart=False):
        bank = second & 1
        tag = make_tag(epoch, second)
        columns = slice(CELLS * source, CELLS * source + CELLS)
        own_i = np.asarray(own_i, np.int64)[:, None, :]
        own_q = np.asarray(own_q, np.int64)[:, None, :]
        src_i = np.asarray(src_i, np.int64)[:, :, None]
        src_q = np.asarray(src_q, np.int64)[:, :, None]
        own_valid = np.asarray(own_valid, bool)
        src_valid = np.asarray(src_valid, bool)

        # x_c conj(r_p), indexed [subband, p, c]
        valid = used & np.repeat(src_valid, 6)[:, None] & np.repeat(own_valid, 6)[None, :]
        real = (own_i * src_i + own_q * src_q) * valid
        imag = (own_q * src_i - own_i * src_q) * valid

        fresh = ((self.tag[bank, :, columns] != tag) | restart)[:, :, None]
        self.real[bank, :, columns, :] = np.where(fresh, real, self.real[bank, :, columns, :] + real)
        self.imag[bank, :, columns, :] = np.where(fresh, imag, self.imag[bank, :, columns, :] + imag)
        self.tag[bank, :, columns] = tag

        # valid-block counts by source half h and own half l
        counted = (used & src_valid[:, None] & own_valid[None, :]).astype(np.int64)
        fresh = (self.count_tag[bank, source] != tag) | restart
        self.count[bank, source] = np.where(fresh, counted, (self.count[bank, source] + counted) & COUNT_MASK)
        self.count_tag[bank, source] = tag
        self.history.written(second, epoch)

    def complete(self, second, disturbed):
        self.complete_second = second
        self.complete_disturbed = bool(disturbed)
        self.complete_valid = True
        return self.snapshot(second, disturbed)

    def snapshot(self, second, disturbed=False):
        bank = second & 1
        out = self.history.header(second)
        out["disturbed"] = bool(disturbed)
        out["counts"] = self.count[bank].reshape(-1).copy()
        out["real"] = self.real[bank].transpose(2, 0, 1).copy()
        out["imag"] = self.imag[bank].transpose(2, 0, 1).copy()
        return out

    def expire(self, second):
        # the bank is written again from the first block of second S + 2
        if self.complete_second is not None and second >= self.complete_second + 2:
            self.complete_valid = False

    def flags(self):
        if self.complete_second is None:
            return 0
        bank = self.complete_second & 1
        return int(self.complete_valid) | (int(self.complete_disturbed) << 1) | (bank << 2) | (self.history.epoch[bank] << 4)
