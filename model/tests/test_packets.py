import zlib

import numpy as np
import pytest

from bfmodel.packets import (Packetizer, ethernet_frame, ipv4_checksum, packet_block_count, packet_payload,
                             parse_ethernet_frame, unpack_payload)


@pytest.mark.parametrize("length, last_count, packets", [(195313, 1, 65105), (195312, 3, 65104),
                                                          (156250, 1, 52084), (13, 1, 5), (12, 3, 4)])
def test_block_counts_at_second_end(length, last_count, packets):
    assert packet_block_count(length - 1, length) == last_count
    assert packet_block_count(0, length) == 3
    assert (length - 1) // 3 + 1 == packets
    assert sum(packet_block_count(3 * n, length) for n in range(packets)) == length


def entry(seed, contributor=0xFF, partial=0, saturated=False, disturbed=False):
    rng = np.random.default_rng(seed)
    return {"out_i": rng.integers(-127, 128, 384), "out_q": rng.integers(-127, 128, 384),
            "contributor_mask": contributor, "partial_mask": partial,
            "saturated": saturated, "disturbed": disturbed}


def run_seconds(lengths, start_block=0):
    packetizer = Packetizer(True, lambda second: lengths[second])
    packets = []
    for second, length in lengths.items():
        for block in range(start_block if second == min(lengths) else 0, length):
            packets += packetizer.add(second, block, entry(block))
    return packets


def test_packetizer_over_short_seconds():
    packets = run_seconds({4: 13, 5: 12})
    port0 = [(p["second"], p["block"], p["count"]) for p in packets if p["port"] == 0]
    assert port0 == [(4, 0, 3), (4, 3, 3), (4, 6, 3), (4, 9, 3), (4, 12, 1),
                     (5, 0, 3), (5, 3, 3), (5, 6, 3), (5, 9, 3)]
    assert [len(p["payload"]) for p in packets[:2]] == [1172, 1172]
    assert len(packets[8]["payload"]) == 20 + 384


def test_packet_without_first_block_is_dropped():
    packets = run_seconds({4: 13}, start_block=1)
    assert [p["block"] for p in packets if p["port"] == 0] == [3, 6, 9, 12]


def test_payload_layout():
    blocks = [entry(1, 0xFE, 0x02), entry(2, 0xFF, 0, saturated=True), entry(3, 0x7F, 0x40, disturbed=True)]
    payload = packet_payload(1, 0x01020304, 195309, blocks, True)
    assert payload[:4] == bytes([1, 1, 3, 0b111])
    assert payload[4:8] == bytes([1, 2, 3, 4])
    assert int.from_bytes(payload[8:12], "big") == 195309
    assert payload[12:16] == bytes([0xFE, 0xFF, 0x7F, 0]) and payload[16:20] == bytes([0x02, 0, 0x40, 0])

    # block major, then beamlet, X and Y, I and Q; port 1 starts at slot 96
    beamlets = np.frombuffer(payload[20:], np.int8)
    block, beamlet, pol, part = 2, 5, 1, 1
    index = 384 * block + 4 * beamlet + 2 * pol + part
    assert beamlets[index] == blocks[block]["out_q"][2 * (96 + beamlet) + pol]
    assert beamlets[384 + 0] == blocks[1]["out_i"][192]
    decoded = unpack_payload(payload)
    assert decoded["count"] == 3 and decoded["beamlets"][0, 95, 0, 1] == blocks[0]["out_q"][2 * 191]

    single = packet_payload(0, 7, 12, [entry(4)], False)
    assert single[:4] == bytes([1, 0, 1, 0]) and len(single) == 404
    assert single[13:16] == bytes(3)


def test_ipv4_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861


def test_ethernet_frame():
    payload = packet_payload(0, 7, 0, [entry(5)] * 3, True)
    frame = ethernet_frame(payload, 0xFFFFFFFFFFFF, 0x025042460003, 0x0A000013, 0xFFFFFFFF, 4661, 4661)
    assert len(frame) == 1218
    assert zlib.crc32(frame) == 0x2144DF1C
    parsed = parse_ethernet_frame(frame)
    assert parsed["fcs_ok"] and parsed["ip_checksum_ok"] and parsed["payload"] == payload
    assert frame[12:14] == b"\x08\x00" and frame[23] == 17 and frame[40:42] == b"\0\0"
    broken = bytearray(frame)
    broken[100] ^= 1
    assert not parse_ethernet_frame(bytes(broken))["fcs_ok"]


def test_set_mismatch_flag():
    blocks = [entry(1), dict(entry(2), set_mismatch=True), entry(3)]
    assert packet_payload(0, 9, 0, blocks, False)[3] == 0b1000
    assert packet_payload(0, 9, 0, blocks[:1], True)[3] == 0b100
