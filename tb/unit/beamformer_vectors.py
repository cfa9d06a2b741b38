import argparse
import os

import numpy as np

from bfmodel.beamformer import local_partial
from vectors_common import VectorFile, hex_field, pack_lanes, random_samples

TIE_SLOTS = 32                   # slots whose weights and samples give exact halves
DELAYS = [2 + 2 * k for k in range(8)]
BLOCKS = 56
SWAP_TO_1 = 20
SWAP_TO_0 = 40
RESET_BLOCK = 46
RESET_CYCLE = 200
RESET_CYCLES = 10


def random_weights(rng, count):
    """Q1.15 weights with I^2 + Q^2 <= 2^30, with the corners of the legal range."""
    magnitude = np.sqrt(rng.uniform(0, 1, count))
    phase = rng.uniform(-np.pi, np.pi, count)
    w_i = np.clip(np.round(magnitude * np.cos(phase) * 32768), -32768, 32767).astype(np.int64)
    w_q = np.clip(np.round(magnitude * np.sin(phase) * 32768), -32768, 32767).astype(np.int64)
    over = w_i * w_i + w_q * w_q > 1 << 30
    w_i[over] = (w_i[over] * 0.999).astype(np.int64)
    w_q[over] = (w_q[over] * 0.999).astype(np.int64)
    corners = [(-32768, 0), (0, -32768), (32767, 0), (0, 32767), (23170, -23170), (-23170, 23170)]
    for n, (ci, cq) in enumerate(corners):
        w_i[n * 97 % count], w_q[n * 97 % count] = ci, cq
    assert np.all(w_i * w_i + w_q * w_q <= 1 << 30)
    return w_i, w_q


def tie_weights(rng, count):
    return (4096 * rng.integers(-1, 2, count)).astype(np.int64), (4096 * rng.integers(-1, 2, count)).astype(np.int64)


class BeamformerCase:
    def __init__(self, path, seed=11):
        self.rng = np.random.default_rng(seed)
        self.core = VectorFile(os.path.join(path, "beamformer_core.vec"))
        self.ctrl = VectorFile(os.path.join(path, "beamformer_ctrl.vec"))
        self.memory_i = np.zeros((2, 12, 192), np.int64)       # what the weight memories hold
        self.memory_q = np.zeros((2, 12, 192), np.int64)
        self.active = 0
        self.partials = {}
        self.reset_epoch_start = 0

    # WEIGHT SETS

    def weight_set(self):
        w_i, w_q = random_weights(self.rng, 12 * 192)
        w_i, w_q = w_i.reshape(12, 192), w_q.reshape(12, 192)
        t_i, t_q = tie_weights(self.rng, 12 * TIE_SLOTS)
        w_i[:, :TIE_SLOTS] = t_i.reshape(12, TIE_SLOTS)
        w_q[:, :TIE_SLOTS] = t_q.reshape(12, TIE_SLOTS)
        return w_i, w_q

    # CTRL SIDE

    def port_line(self, en, we, bank, path, slot, data, rst=0, expect=None):
        fields = ["W", en, we, bank, format(path, "x"), format(slot, "x"), hex_field(data, 32), rst]
        fields += [1, hex_field(expect, 32)] if expect is not None else [0, 0]
        self.ctrl.add(*fields)

    def write_weight(self, bank, path, slot, w_i, w_q, rst=0):
        self.port_line(1, 1, bank, path, slot, ((int(w_i) & 0xFFFF) << 16) | (int(w_q) & 0xFFFF), rst)
        if not rst:
            self.memory_i[bank, path, slot] = w_i
            self.memory_q[bank, path, slot] = w_q

    def read_weight(self, bank, path, slot):
        word = ((int(self.memory_i[bank, path, slot]) & 0xFFFF) << 16) | (int(self.memory_q[bank, path, slot]) & 0xFFFF)
        self.port_line(1, 0, bank, path, slot, 0)
        self.port_line(0, 0, 0, 0, 0, 0)
        self.port_line(0, 0, 0, 0, 0, 0, expect=word)

    def load(self, bank, w_i, w_q, readback_bank, reads=48, gaps=True):
        order = [(path, slot) for path in range(12) for slot in range(192)]
        self.rng.shuffle(order)
        for number, (path, slot) in enumerate(order):
            self.write_weight(bank, path, slot, w_i[path, slot], w_q[path, slot])
            if gaps and self.rng.random() < 0.1:
                self.ctrl.idle(int(self.rng.integers(1, 4)))
            if number % (len(order) // reads) == 0:
                self.read_weight(readback_bank, int(self.rng.integers(12)), int(self.rng.integers(192)))
                self.read_weight(bank, path, slot)

    # CORE SIDE

    def core_line(self, tick=0, rst=0, issue=None, expected=None, read=None):
        fields = ["Y", tick, rst, self.active]
        if issue is None:
            fields += [0, 0, 0, 0, 0, 0]
        else:
            fields += [1, hex_field(issue[0], 9), format(issue[1], "x"), format(issue[2], "x")]
            fields += [hex_field(expected[0], 18), hex_field(expected[1], 18)] if expected else [0, 0]
        if read is None:
            fields += [0, 0, 0, 0, 0]
        else:
            fields += [1, hex_field(read[0], 5), hex_field(read[1], 9), hex_field(read[2], 18), hex_field(read[3], 18)]
        self.core.add(*fields)

    def block_samples(self):
        x_i = random_samples(self.rng, (12, 192))
        x_q = random_samples(self.rng, (12, 192))
        x_i[:, :TIE_SLOTS] = self.rng.integers(-3, 4, (12, TIE_SLOTS))
        x_q[:, :TIE_SLOTS] = self.rng.integers(-3, 4, (12, TIE_SLOTS))
        return x_i, x_q

    def block(self, number, length, weights, issue_start=3, read_start=None, delay=None, reset_at=None,
              garbage_in_reset=False):
        x_i, x_q = self.block_samples()
        part_i, part_q = local_partial(x_i, x_q, weights[0], weights[1], (True, True))
        self.partials[number] = (part_i, part_q)
        rows = {}
        for c in range(384):
            b, pol = c >> 1, c & 1
            rows[issue_start + c] = (c, pack_lanes(x_i[2 * a + pol, b] for a in range(6)),
                                     pack_lanes(x_q[2 * a + pol, b] for a in range(6)),
                                     (int(part_i[c]), int(part_q[c])))
        reads = {}
        if delay is not None:
            old_i, old_q = self.partials[number - delay]
            for c in range(384):
                reads[read_start + c] = (delay, c, int(old_i[c]), int(old_q[c]))
        idle = 0
        for c in range(length):
            if reset_at is not None and c == reset_at:
                self.core.idle(idle)
                for r in range(RESET_CYCLES):
                    junk = None
                    if garbage_in_reset and r in (3, 4, 5):
                        junk = (r, int(self.rng.integers(1 << 62)), int(self.rng.integers(1 << 62)))
                    self.core_line(rst=1, issue=junk)
                return
            row, read = rows.get(c), reads.get(c)
            if c == 0 or row is not None or read is not None:
                self.core.idle(idle)
                idle = 0
                self.core_line(tick=int(c == 0), issue=row[:3] if row else None,
                               expected=row[3] if row else None, read=read)
            else:
                idle += 1
        self.core.idle(idle)

    def run(self):
        core, ctrl = self.core, self.ctrl

        # resets, then bank 0 loaded before any block
        ctrl.group("ctrl_reset")
        for _ in range(3):
            self.port_line(0, 0, 0, 0, 0, 0, rst=1)
        ctrl.group("load_bank_0")
        set_a = self.weight_set()
        self.load(0, *set_a, readback_bank=1, gaps=False)
        phase = [(self.memory_i[0].copy(), self.memory_q[0].copy())]
        ctrl.add("M", 1)

        core.group("core_reset")
        for _ in range(10):
            self.core_line(rst=1)
        core.add("A", 1)
        core.group("bank_0_while_bank_1_written")
        core.add("M", 1)

        # bank 1 written while bank 0 is in use
        ctrl.add("A", 1)
        ctrl.group("write_idle_bank_1")
        set_b = self.weight_set()
        self.load(1, *set_b, readback_bank=0)
        phase.append((self.memory_i[1].copy(), self.memory_q[1].copy()))
        ctrl.add("M", 2)

        # bank 0 rewritten in part while bank 1 is in use, with a ctrl reset in the middle
        ctrl.add("A", 2)
        ctrl.group("write_idle_bank_0")
        set_c = self.weight_set()
        cells = [(path, slot) for path in range(12) for slot in range(192) if self.rng.random() < 0.4]
        half = len(cells) // 2
        for number, (path, slot) in enumerate(cells[:half]):
            self.write_weight(0, path, slot, set_c[0][path, slot], set_c[1][path, slot])
            if number % 50 == 0:
                self.read_weight(0, path, slot)
                self.read_weight(1, int(self.rng.integers(12)), int(self.rng.integers(192)))
        ctrl.group("ctrl_reset_mid_writes")
        for path, slot in cells[half:half + 6]:
            self.write_weight(0, path, slot, set_c[0][path, slot], set_c[1][path, slot], rst=1)
        path, slot = cells[half + 6]
        self.write_weight(0, path, slot, set_c[0][path, slot], set_c[1][path, slot])
        for path, slot in cells[half:half + 7]:
            self.read_weight(0, path, slot)
        ctrl.group("write_idle_bank_0_after_reset")
        for path, slot in cells[half + 7:]:
            self.write_weight(0, path, slot, set_c[0][path, slot], set_c[1][path, slot])
        for _ in range(40):
            self.read_weight(int(self.rng.integers(2)), int(self.rng.integers(12)), int(self.rng.integers(192)))
        phase.append((self.memory_i[0].copy(), self.memory_q[0].copy()))
        ctrl.add("M", 3)

        first_block = 0
        for number in range(BLOCKS):
            if number == SWAP_TO_1:
                core.add("A", 2)
                core.group("bank_1_while_bank_0_written")
                self.active = 1
                core.add("M", 2)
            if number == SWAP_TO_0:
                core.add("A", 3)
                core.group("bank_0_after_rewrite")
                self.active = 0
            if number == RESET_BLOCK + 1:
                core.group("first_cycle_after_core_reset")
            if number == RESET_BLOCK + 2:
                core.group("after_core_reset")
            usable = [d for d in DELAYS if number - d >= first_block]
            delay = usable[number % len(usable)] if usable else None
            read_start = 0 if number % 5 == 0 else int(self.rng.integers(1, 100))
            length = int(self.rng.integers(504, 540))
            weights = phase[0 if number < SWAP_TO_1 else 1 if number < SWAP_TO_0 else 2]
            if number == RESET_BLOCK:
                core.group("core_reset_mid_stream")
                self.block(number, length, weights, delay=delay, read_start=read_start,
                           reset_at=RESET_CYCLE, garbage_in_reset=True)
                first_block = number + 1
            elif number == RESET_BLOCK + 1:
                self.block(number, length, weights, issue_start=0)
            else:
                self.block(number, length, weights, delay=delay, read_start=read_start)
        core.add("M", 4)
        ctrl.add("A", 4)
        core.write()
        ctrl.write()


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)
    BeamformerCase(args.outdir).run()


if __name__ == "__main__":
    main()
