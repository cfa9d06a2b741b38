import math
from pathlib import Path

import run_board
from run_board import (ARM_STATUS, DOMAIN_RESET, DOMAINS, PACKET_DROPS, REQUIRED, RESET_STATUS, SCRATCH,
                       base_bench, blocks_before, final_reads)

# PACKET TIMES
# Offsets from the tick that sends a packet's last block, at position 7 in
# 200 MHz mode. The line start was measured in the case end. The frame
# header reaches the packer 23 core cycles after its tick, and the publish
# follows the last sum, about 400 cycles after the tick.
CLAIM_PS = 230_000                  # header of a packet's first frame, which claims a slot
PUBLISH_PS = 4_200_000              # header words written, the packet count moves on
LINE_START_PS = 4_290_000           # first preamble byte on a line that is idle
PORT_SKEW_PS = 10_000               # port 1 after port 0
LINE_GAP_PS = 104_000               # line end to the next start when a packet waits
BYTE_PS = 8_000
FRAME_BYTES = 54                    # preamble, Ethernet, IPv4 and UDP headers and FCS
HEADER_BYTES = 50                   # preamble and headers ahead of the payload
LONGEST_PS = (3 * 384 + 20 + FRAME_BYTES) * BYTE_PS

# HOST TO RESET
# Measured in this case from the cut frames and from the responses to the
# clearing writes. Without a hold the clear waits for the port to finish
# the setting write, so a reset lasts at least 1.24 us.
EXECUTE_PS = 1_420_000              # start of the request frame to the end of a cut frame
REQUEST_FRAME_PS = 720_000          # one-word write and its interframe gap
SHORTEST_PS = 1_240_000
MARGIN_PS = 400_000                 # a claim, publish or release this near leaves the outcome open
LINE_MARGIN_PS = 150_000            # the same for a line edge against the reset start
STEPS_PS = 40_000_000               # host steps of one reset without its hold

CUT, DROPPED, QUEUED = "cut", "dropped", "queued"


class Packet:
    def __init__(self, bench, second, first):
        self.second, self.first = second, first
        self.count = min(3, bench.timeline.length(second) - first)
        self.n_first = bench.n(second, first)
        self.n_last = self.n_first + self.count - 1
        self.sent = self.n_last + 2 + 2 * bench.k
        self.claim = (self.n_first + 2 + 2 * bench.k) * bench.block_ps + CLAIM_PS
        self.publish = self.sent * bench.block_ps + PUBLISH_PS
        self.bytes = 384 * self.count + 20 + FRAME_BYTES
        self.line = [None, None]                # start and end on each port

    def name(self):
        return f"({self.second}, {self.first})"


def beamlet_packets(bench):
    """Every packet from the first whole one to the end, with its line times on both ports. Times count
    from the bench's estimate of the first tick."""
    packets = [Packet(bench, *bench.timeline.timestamp(n)) for n in range(1, bench.end_n + 1)
               if bench.timeline.timestamp(n)[1] % 3 == 0]
    for port in (0, 1):
        free = -math.inf
        for packet in packets:
            start = max(packet.sent * bench.block_ps + LINE_START_PS, free + LINE_GAP_PS)
            free = start + packet.bytes * BYTE_PS
            packet.line[port] = (start + port * PORT_SKEW_PS, free + port * PORT_SKEW_PS)
    return packets


class EthReset:
    """An eth reset that starts phase_ps after the tick that sends the last block of a packet, with a hold
    between the setting and the clearing write."""

    def __init__(self, bench, label, packet, phase_ps, hold_ps):
        self.label = label
        self.phase = phase_ps
        self.hold = hold_ps
        self.tick = Packet(bench, *packet).sent
        self.start = self.tick * bench.block_ps + phase_ps
        self.end = self.start + max(REQUEST_FRAME_PS + hold_ps, SHORTEST_PS)
        self.outcomes = {}

    def window(self, bench):
        """A frame that starts in here may be cut: the longest frame ahead of the reset, and a margin."""
        return (round(bench.after_tick(self.tick, self.phase - LONGEST_PS - MARGIN_PS)),
                round(bench.after_tick(self.tick, self.phase + self.end - self.start + MARGIN_PS)))

    def judge(self, packets):
        """The outcome of every packet that the reset reaches, on each port. A packet with an edge within
        the margin of the reset is refused, because its outcome would rest on the estimates."""
        for packet in packets:
            if packet.claim > self.end + MARGIN_PS or packet.line[1][1] < self.start - MARGIN_PS:
                continue

            # A packet on the line was published before it, so its publish
            # matters only when the reset comes first.
            edges = [(packet.claim, self.end, MARGIN_PS)]
            if self.start < packet.line[0][0]:
                edges.append((packet.publish, self.start, MARGIN_PS))
            edges += [(edge, self.start, LINE_MARGIN_PS) for line in packet.line for edge in line]
            close = [abs(edge - mark) for edge, mark, margin in edges if abs(edge - mark) < margin]
            if close:
                raise ValueError(f"eth reset {self.label}: packet {packet.name()} has an edge "
                                 f"{min(close) / 1e6:.2f} us from the reset")

            for port in (0, 1):
                start, end = packet.line[port]
                if packet.claim < self.end and packet.publish > self.start:
                    outcome = DROPPED
                elif packet.publish < self.start < start:
                    outcome = QUEUED
                elif start < self.start < end:
                    outcome = CUT
                else:
                    continue
                self.outcomes[(packet.second, packet.first, port)] = (outcome, packet)

    def dropped(self):
        """Packets never sent on either port."""
        return sum(outcome != CUT for outcome, _ in self.outcomes.values())

    def lost(self):
        """Packets that the reset kept from leaving whole, a cut one included, which PACKET_DROPS counts."""
        return len(self.outcomes)


class ResetBench(run_board.Bench):
    """The windows of the packet monitors follow the ticks, so they are placed once t0 is settled."""

    def _write_packets(self, workdir, run):
        self.eth_windows = [reset.window(self) for reset in self.eth_resets]
        super()._write_packets(workdir, run)


def eth_reset(bench, reset, value):
    """Sets DOMAIN_RESET bit 5 with a write whose response is lost, and clears it with a write that must be
    answered, followed right behind by a SCRATCH write. Every packet that the reset reaches becomes
    optional, and PACKET_DROPS must then hold every packet lost so far."""
    bench.group(f"eth_reset_{reset.label}")
    bench.at(reset.tick, reset.phase - EXECUTE_PS)
    bench.write_lost(DOMAIN_RESET, [1 << DOMAINS["eth"]])
    if reset.hold:
        bench.wait(reset.hold)
    bench.release_then_access(SCRATCH, True, value, 0)
    bench.read(RESET_STATUS, words=[0], mask=0x7F)

    # The core counts a drop when the packet would have been published, so
    # the read waits for the last one.
    last = max([packet.publish for _, packet in reset.outcomes.values()] + [reset.end])
    ready = max(last + 2_000_000, reset.start - EXECUTE_PS + reset.hold + STEPS_PS)
    bench.at(math.ceil((ready - 600_000) / bench.block_ps))
    bench.drops += reset.lost()
    bench.read(PACKET_DROPS, words=[bench.drops])
    for _, packet in reset.outcomes.values():
        bench.packets_optional(packet.n_first, packet.n_last)


# Packet by its second and first block, phase from the tick that sends its
# last block, and the hold between the two writes.
ETH_RESETS = [
    ("idle_line", (20, 0), -600_000, 1_300_000),
    ("last_block", (20, 15), 2_000_000, 1_300_000),
    ("at_publish", (20, 30), 3_400_000, 0),
    ("header", (20, 45), 4_500_000, 900_000),
    ("one_block", (20, 60), 10_500_000, 1_300_000),
    ("early_payload", (21, 9), 5_800_000, 0),
    ("middle", (21, 21), 9_200_000, 1_300_000),
    ("line_end", (21, 33), 13_650_000, 1_300_000),
    ("long", (21, 45), 9_000_000, 32_000_000),
    ("queued", (22, 57), 10_000_000, 900_000),
]


def read_logs(workdir, port):
    modes, seen, cut = {}, {}, []
    for line in (workdir / f"packets_p{port}.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "P":
            modes[(int(fields[1]), int(fields[2]))] = int(fields[3])
    for line in (workdir / f"packets_p{port}_seen.txt").read_text().splitlines():
        fields = line.split()
        if "bad framing" in line:
            cut.append((int(fields[0]), int(fields[3])))
        elif len(fields) >= 6:
            seen[(int(fields[1]), int(fields[2]))] = fields[5] == "model=match"
    return modes, seen, cut


def where_cut(length, packet):
    if length <= HEADER_BYTES:
        return "headers, reader in READ_STREAM with its queue full"
    if length <= packet.bytes - 4:
        return f"payload byte {length - HEADER_BYTES}, reader in READ_STREAM"
    return "FCS, reader in READ_IDLE"


def how_dropped(reset, outcome, packet):
    if outcome == QUEUED:
        return "published and waiting for the line, stepped over by the reader in reset"
    if reset.start <= packet.claim <= reset.end:
        return "slot refused at its first block"
    return "reset seen while its blocks were written"


def eth_resets_check(bench, workdir):
    """The packet logs against the outcome of every reset. A cut packet shows as one frame with bad framing
    in its window, a dropped one never shows, the first packet after each reset arrives whole and equal to
    the model on both ports, and every packet that no reset reaches is required."""
    workdir = Path(workdir)
    passed, failed, lines, table = 0, 0, [], []

    def check(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        if not ok:
            lines.append(f"FAIL eth_resets: {text}")

    reached = {key for reset in bench.eth_resets for key in reset.outcomes}
    for port in (0, 1):
        modes, seen, cut = read_logs(workdir, port)

        # REQUIRED PACKETS
        for packet in bench.eth_packets:
            if packet.sent + 5 > bench.end_n:
                continue
            key = (packet.second, packet.first)
            check(key in modes, f"port {port} packet {packet.name()} expected by the model")
            if key in modes and (*key, port) not in reached:
                check(modes[key] == REQUIRED, f"port {port} packet {packet.name()} outside every reset is "
                      f"required, mode {modes[key]}")

        # OUTCOMES
        placed = set()
        for reset in bench.eth_resets:
            mine = sorted((value for key, value in reset.outcomes.items() if key[2] == port),
                          key=lambda value: value[1].n_first)
            low, high = reset.window(bench)
            for outcome, packet in mine:
                key = (packet.second, packet.first)
                if outcome != CUT:
                    check(key not in seen, f"port {port} packet {packet.name()} {outcome} by reset {reset.label} "
                          "is never sent")
                    table.append(f"{reset.label} port {port} {packet.name()} {outcome} "
                                 f"({how_dropped(reset, outcome, packet)})")
                    continue
                line_start = bench.after_tick(0, packet.line[port][0])
                frames = [(at, length) for at, length in cut
                          if low <= at <= high and abs(at - line_start) < 1_000_000]
                check(len(frames) == 1 and key not in seen,
                      f"port {port} packet {packet.name()} cut once by reset {reset.label}, {len(frames)} cut")
                for at, length in frames:
                    placed.add((at, length))
                    stop = (at + length * BYTE_PS - bench.after_tick(reset.tick, 0)) / 1e6
                    table.append(f"{reset.label} port {port} {packet.name()} cut after {length} of "
                                 f"{packet.bytes} bytes, {stop:.3f} us after the tick "
                                 f"({where_cut(length, packet)})")

            # RESUMED
            last = max(packet.n_last for _, packet in mine)
            after = next(packet for packet in bench.eth_packets
                         if packet.n_first > last and (packet.second, packet.first, port) not in reached)
            got = seen.get((after.second, after.first))
            check(got is True, f"port {port} packet {after.name()} after reset {reset.label} whole and equal to "
                  "the model")
            table.append(f"{reset.label} port {port} resumes with {after.name()}: "
                         f"{'equal to the model' if got else 'missing or different'}")
        check(placed == set(cut), f"port {port}: {len(cut)} cut frames, {len(placed)} of them placed at a reset")

    for reset in bench.eth_resets:
        table.append(f"{reset.label}: {reset.dropped()} packets never sent on the two ports")
    (workdir / "eth_resets.txt").write_text("\n".join(table) + "\n")
    lines.append(f"group eth_resets: {passed} passed, {failed} failed")
    return passed, failed, lines


def scenario_eth_resets():
    """Position 7 of 8 with both beamlet ports sending: eth resets at phases across the packet, each cleared
    by a write that must be answered, with the cut and dropped packets and PACKET_DROPS after each."""
    bench = base_bench("eth_resets", "board_k7.json", 7, station_ppb=80_000, ring_ppb=-20_000)
    bench.__class__ = ResetBench
    n = bench.n

    bench.group("arms")
    armed = blocks_before(bench, 21, 64)
    bench.arm(*blocks_before(bench, 21, 65))
    bench.arm(*armed)
    bench.read(ARM_STATUS, 3, tick=n(*armed))
    bench.read(PACKET_DROPS, words=[0])

    final = n(23, 30)
    bench.end_at(final + 6)
    bench.eth_packets = beamlet_packets(bench)
    bench.eth_resets = [EthReset(bench, *entry) for entry in ETH_RESETS]
    bench.drops = 0
    for number, reset in enumerate(bench.eth_resets):
        reset.judge(bench.eth_packets)
        eth_reset(bench, reset, 0xE7E50000 + number)
    bench.after_run.append(lambda workdir: eth_resets_check(bench, workdir))

    final_reads(bench, final)
    return bench
