from fractions import Fraction

import numpy as np
import pytest

from bfmodel.beamformer import scale_code
from bfmodel.board import Timeline
from bfmodel.packets import unpack_payload
from bfmodel.ring import Ring
from bfmodel.stats import beamlet_power_lsb
from bfmodel.stimulus import Stimulus

from reference import (ARM_WEIGHTS, BEAMLET_POWER, BEAMLET_POWER_SETS, beamlets, local_partial, quantize_words,
                       read_pair, ring_sums, round_half_away, saturate, write_set)

# Largest beam weights, their codes by the host rule, four of them on the 2-bit grid
LARGEST = [1.0, 0.5, 0.25, 0.125, 0.1, 0.01, 0.001, 2.0 ** -15]
CODES = [(0, 128), (1, 128), (2, 128), (3, 128), (4, 205), (7, 164), (10, 132), (15, 128)]
SECOND = 12
SHIFT = 3


def slot_largest():
    """Largest beam weight of every slot (rows) and polarization (columns), never equal for X and Y."""
    index = np.arange(192)
    return np.stack([np.array(LARGEST)[index % 8], np.array(LARGEST)[(index + 3) % 8]], axis=1)


def test_host_codes_of_the_largest_weights():
    exponent, mantissa = scale_code(np.array(LARGEST))
    assert list(zip(exponent.tolist(), mantissa.tolist())) == CODES


@pytest.fixture(scope="module")
def polarization_ring():
    timeline = Timeline(200, (10, 0), (34, 33))
    ring = Ring(4, timeline)
    stimulus = Stimulus(7, 40.0)
    largest = slot_largest()
    exponent, mantissa = scale_code(largest)
    scale = 2.0 ** (exponent + 7) / mantissa
    pol = np.arange(12) % 2
    words = {}
    for k, board in ring.boards.items():
        rng = np.random.default_rng([17, k])
        magnitude = rng.uniform(0.0, 1.0, (12, 192)) * largest.T[pol]
        weights = magnitude * np.exp(1j * rng.uniform(-np.pi, np.pi, (12, 192)))
        words[k] = quantize_words(weights * scale.T[pol])
        write_set(board, 1, *words[k], exponent, mantissa)
        board.output_enable = 3

    def inputs(k, tick):
        return stimulus.board_samples(k, *timeline.timestamp(tick)), (True, True), False
    ring.tick(0, inputs)
    assert all(board.write(ARM_WEIGHTS, SECOND) == "OK" for board in ring.boards.values())
    for tick in range(1, timeline.first(SECOND + 1) + 10):
        ring.tick(tick, inputs)

    # sums of every block of the second, formed here from the samples and the words
    sums = {}
    for tick in range(timeline.first(SECOND), timeline.first(SECOND + 1)):
        stamp = timeline.timestamp(tick)
        sums[tick] = ring_sums([local_partial(*stimulus.board_samples(k, *stamp), *words[k]) for k in range(4)])
    return ring, timeline, stimulus, words, exponent, mantissa, sums


def test_x_and_y_codes_differ_in_every_slot(polarization_ring):
    _, _, _, _, exponent, mantissa, _ = polarization_ring
    assert ((exponent[:, 0] != exponent[:, 1]) | (mantissa[:, 0] != mantissa[:, 1])).all()
    assert (exponent[:, 0] != exponent[:, 1]).sum() >= 144


def test_beamlets_of_each_polarization_on_its_own_code(polarization_ring):
    ring, timeline, _, _, exponent, mantissa, sums = polarization_ring
    frames = {f["tick"]: f for f in ring.frames[3] if f["tick"] in sums}
    assert sorted(frames) == sorted(sums)
    for tick, frame in frames.items():
        sums_i, sums_q = sums[tick]
        assert (frame["sums_i"] == sums_i).all() and (frame["sums_q"] == sums_q).all()
        assert frame["weight_set"] == 1 and frame["contributor_mask"] == 0xF
        assert (frame["out_i"] == beamlets(sums_i, mantissa, exponent, SHIFT)).all()
        assert (frame["out_q"] == beamlets(sums_q, mantissa, exponent, SHIFT)).all()

        # slots on the grid codes give round(sum, REQUANT_SHIFT + e)
        for i in range(384):
            e, u = exponent.ravel()[i], mantissa.ravel()[i]
            if u == 128 and e <= 3:
                assert frame["out_i"][i] == saturate(round_half_away(sums_i[i], SHIFT + e), 127)
    assert any(np.abs(f["out_i"]).max() > 20 for f in frames.values())

    # packets: block, then beamlet, then X and Y, then I and Q
    packets = [unpack_payload(p["payload"]) for p in ring.packets if p["second"] == SECOND]
    assert len(packets) == 2 * 12
    for packet in packets:
        beamlet_slots = slice(96 * packet["port"], 96 * packet["port"] + 96)
        for n in range(packet["count"]):
            tick = timeline.index(SECOND, packet["block"] + n)
            out_i = beamlets(sums[tick][0], mantissa, exponent, SHIFT).reshape(192, 2)[beamlet_slots]
            out_q = beamlets(sums[tick][1], mantissa, exponent, SHIFT).reshape(192, 2)[beamlet_slots]
            assert (packet["beamlets"][n, :, :, 0] == out_i).all() and (packet["beamlets"][n, :, :, 1] == out_q).all()
        assert packet["flags"] & 8 == 0


def test_beamlet_power_with_the_codes_of_the_bank_set(polarization_ring):
    ring, timeline, stimulus, words, exponent, mantissa, sums = polarization_ring
    board = ring.boards[3]
    bank = SECOND & 1
    assert board.read(BEAMLET_POWER_SETS + 0x40 * bank) == 0x0101
    expected = sum(s_i.astype(object) ** 2 + s_q.astype(object) ** 2 for s_i, s_q in sums.values())
    words_read = [read_pair(board, BEAMLET_POWER + 0x800 * bank + 2 * i) for i in range(384)]
    assert words_read == list(expected)

    # converted with the code of each word's polarization, and against the beam in LSB
    scale = 2.0 ** (exponent + 7) / mantissa
    beam = np.zeros((192, 2))
    for tick in sums:
        total = np.zeros((192, 2), complex)
        for k in range(4):
            x_i, x_q = stimulus.board_samples(k, *timeline.timestamp(tick))
            product = (x_i + 1j * x_q) * (words[k][0] + 1j * words[k][1])
            total += np.stack([product[0::2].sum(axis=0), product[1::2].sum(axis=0)], axis=1)
        beam += np.abs(total / 2 ** 15 / scale) ** 2
    for i, word in enumerate(words_read):
        slot, pol = divmod(i, 2)
        e, u = int(exponent[slot, pol]), int(mantissa[slot, pol])
        lsb = beamlet_power_lsb(word, e, u)
        assert lsb == Fraction(word * u * u, 2 ** (2 * e + 18))
        assert abs(float(lsb) / beam[slot, pol] - 1) < 0.01, (slot, pol)
