import numpy as np

from .crc import ethernet_fcs

VERSION = 1
HEADER_BYTES = 20
PORT_BEAMLETS = 96
BLOCKS_PER_PACKET = 3


def packet_block_count(block, length):
    return min(BLOCKS_PER_PACKET, length - BLOCKS_PER_PACKET * (block // BLOCKS_PER_PACKET))


def port_beamlets(out_i, out_q, port):
    sums = slice(2 * PORT_BEAMLETS * port, 2 * PORT_BEAMLETS * (port + 1))
    both = np.stack([np.asarray(out_i)[sums], np.asarray(out_q)[sums]], axis=-1)
    return both.astype(np.int8).tobytes()


def packet_payload(port, second, first_block, blocks, mode200):
    flags = (int(any(b["disturbed"] for b in blocks))
             | (int(any(b["saturated"] for b in blocks)) << 1)
             | (int(bool(mode200)) << 2)
             | (int(any(b.get("set_mismatch", False) for b in blocks)) << 3))
    contributors = bytes(b["contributor_mask"] for b in blocks).ljust(4, b"\0")
    partials = bytes(b["partial_mask"] for b in blocks).ljust(4, b"\0")
    head = (bytes([VERSION, port, len(blocks), flags]) + (second & 0xFFFFFFFF).to_bytes(4, "big")
            + first_block.to_bytes(4, "big") + contributors + partials)
    return head + b"".join(port_beamlets(b["out_i"], b["out_q"], port) for b in blocks)


def unpack_payload(payload):
    count = payload[2]
    beamlets = np.frombuffer(payload[HEADER_BYTES:], np.int8).astype(np.int64)
    return {"version": payload[0], "port": payload[1], "count": count, "flags": payload[3],
            "second": int.from_bytes(payload[4:8], "big"), "block": int.from_bytes(payload[8:12], "big"),
            "contributor_masks": list(payload[12:12 + count]), "partial_masks": list(payload[16:16 + count]),
            "beamlets": beamlets.reshape(count, PORT_BEAMLETS, 2, 2)}


class Packetizer:
    def __init__(self, mode200, second_length):
        self.mode200 = mode200
        self.second_length = second_length
        self.pending = None

    def add(self, second, block, entry):
        group = block // BLOCKS_PER_PACKET
        if block % BLOCKS_PER_PACKET == 0:
            self.pending = {"second": second, "group": group, "blocks": []}
        pending = self.pending

        # A packet whose first block was never formed is dropped whole.
        if (pending is None or pending["second"] != second or pending["group"] != group
                or len(pending["blocks"]) != block % BLOCKS_PER_PACKET):
            self.pending = None
            return []
        pending["blocks"].append(entry)
        if len(pending["blocks"]) < packet_block_count(block, self.second_length(second)):
            return []
        self.pending = None
        first = group * BLOCKS_PER_PACKET
        return [{"port": port, "second": second, "block": first, "count": len(pending["blocks"]),
                 "payload": packet_payload(port, second, first, pending["blocks"], self.mode200)}
                for port in (0, 1)]


# ETHERNET FRAMING

def ipv4_checksum(header):
    total = sum(int.from_bytes(header[n:n + 2], "big") for n in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet_frame(payload, dest_mac, source_mac, source_ip, dest_ip, source_port, dest_port,
                   identification=0, ttl=64):
    udp = (source_port.to_bytes(2, "big") + dest_port.to_bytes(2, "big")
           + (8 + len(payload)).to_bytes(2, "big") + bytes(2))
    ip = bytearray(bytes([0x45, 0]) + (28 + len(payload)).to_bytes(2, "big")
                   + identification.to_bytes(2, "big") + bytes([0x40, 0, ttl, 17, 0, 0])
                   + source_ip.to_bytes(4, "big") + dest_ip.to_bytes(4, "big"))
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    frame = dest_mac.to_bytes(6, "big") + source_mac.to_bytes(6, "big") + b"\x08\x00" + bytes(ip) + udp + payload
    return frame + ethernet_fcs(frame).to_bytes(4, "little")


def parse_ethernet_frame(frame):
    body, fcs = frame[:-4], int.from_bytes(frame[-4:], "little")
    ip = frame[14:34]
    length = int.from_bytes(frame[38:40], "big") - 8
    return {"fcs_ok": ethernet_fcs(body) == fcs, "ip_checksum_ok": ipv4_checksum(ip) == 0,
            "dest_mac": int.from_bytes(frame[0:6], "big"), "source_mac": int.from_bytes(frame[6:12], "big"),
            "source_ip": int.from_bytes(ip[12:16], "big"), "dest_ip": int.from_bytes(ip[16:20], "big"),
            "source_port": int.from_bytes(frame[34:36], "big"), "dest_port": int.from_bytes(frame[36:38], "big"),
            "payload": frame[42:42 + length]}
