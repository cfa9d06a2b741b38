import shutil
from pathlib import Path

import run_board
from run_board import (BAD_SESSION, BOARD_ID, DC_SLOT, DEST_MAC_HI, DOMAIN_RESET, DOMAINS, FLASH_ADDRESS,
                       IMAGE_ID, MAC_HI, REQUANT_SHIFT, RESET_STATUS, RING_CONFIG, SAT_COUNT, SCRATCH, WEIGHT,
                       WEIGHT_SET_NUMBER, power_on_codes)

NEVER_PS = 1_000_000_000_000        # a link clock stopped for the whole run
FIRST_REQUEST_PS = 60_000_000
WATCH_FROM_PS = 1_000_000           # frames that start earlier are cut by the power-on reset

# REGISTERS WITH A RESET VALUE
# First address and the words from there on, for a board at position k.
def reset_values(k):
    return [
        (SCRATCH, [0]),
        (RING_CONFIG, [0x170, 0]),
        (REQUANT_SHIFT, [3, 1000]),
        (SAT_COUNT, [0]),
        (WEIGHT_SET_NUMBER, [0, 0, 0x03020100]),
        (DC_SLOT, [255]),
        (MAC_HI, [0x0250, 0x42460000 + k, 0x0A000010 + k, 4660]),
        (DEST_MAC_HI, [0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 4661, 4662, 0]),
        (FLASH_ADDRESS, [0]),
        (WEIGHT, [0] * 4),
        (WEIGHT + 256 * 11 + 188, [0] * 4),
    ]


class QuietBench(run_board.Bench):
    """A board whose links, ring input and PPS stay quiet, driven through the control port alone. The run
    ends shortly after the host script, so it needs neither the model nor a configuration."""

    def __init__(self, name, position=3):
        super().__init__(name, "board_k3.json", position)
        self.end_ps = None
        self.plusargs = ["+unseated"]

    def prepare(self, workdir):
        workdir = Path(workdir)
        if workdir.exists():
            shutil.rmtree(workdir)
        workdir.mkdir(parents=True)
        assert all(step[0] == "line" for step in self.steps), "a quiet bench takes host lines only"

        quiet = f"C 0 1000 0 0 0 {NEVER_PS}\n"
        for name in ("fb_a.txt", "fb_b.txt", "ring_in.txt"):
            (workdir / name).write_text(quiet)
        (workdir / "ring_expect.txt").write_text(f"H {self.k} {self.size} 0 0\n")
        for port in (0, 1):
            (workdir / f"packets_p{port}.txt").write_text(
                f"H {run_board.DEST_MAC:012x} {self.board_mac:012x} {self.board_ip:08x} {run_board.DEST_IP:08x} "
                f"{run_board.DEST_PORTS[port]} {port} 0 0\n")

        lines = [f"H {self.board_mac:012x} {self.board_ip:08x} {run_board.CONTROL_PORT} "
                 f"{run_board.HOST_MAC:012x} {run_board.HOST_IP:08x} {run_board.HOST_PORT} {self.host_ppb}"]
        lines += [step[1] for step in self.steps] + ["E"]
        self._check_schedule(lines)
        self.end_ps = self._busy_after(lines) + 30_000_000
        (workdir / "host.txt").write_text("\n".join(lines) + "\n")
        (workdir / "bench.txt").write_text(f"B {self.osc_ppb} {self.end_ps} {self.end_ps + 400_000_000} "
                                           f"{self.k} 0\n")
        self._write_flash(workdir)
        (workdir / "notes.txt").write_text("links, ring input and PPS quiet\n")
        return workdir


def synced(bench):
    bench.group("power_on")
    bench.at_time(FIRST_REQUEST_PS)
    bench.read(IMAGE_ID, words=[0xBF010100], mask=0xFFFFFF00, status=BAD_SESSION)
    bench.sync()
    bench.read(BOARD_ID, words=[bench.k])
    bench.read(RESET_STATUS, words=[0x87], mask=0xFF)
    bench.read(RESET_STATUS, words=[0x07], mask=0xFF)


# POWER-UP
def pins_log(workdir):
    leds, ring, probe, early = [], None, None, []
    for line in (Path(workdir) / "pins_seen.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "L":
            leds.append((int(fields[1]), fields[2]))
        elif fields[0] == "R":
            ring = tuple(int(field) for field in fields[1:])
        elif fields[0] == "P":
            probe = fields[1]
        elif fields[0] == "E":
            early.append(int(fields[1]))
    return leds, ring, probe, early


def power_up_check(bench):
    """LEDs 2 and 3 dark until the first request, LED 3 dark for good without a PPS, the ring transmitter
    sending its idle pattern to the end, and a start probe that differs from seed to seed."""
    probes = []

    def check(workdir):
        passed, failed, lines = 0, 0, []

        def verdict(ok, text):
            nonlocal passed, failed
            passed += ok
            failed += not ok
            if not ok:
                lines.append(f"FAIL power_up: {text}")

        leds, ring, probe, early_frames = pins_log(workdir)
        early = [(at, value) for at, value in leds if at < FIRST_REQUEST_PS and value[1] == "1"]
        verdict(not early, f"LED 2 lit before the first request, at {early[:1]}")
        pps = [(at, value) for at, value in leds if value[0] == "1"]
        verdict(not pps, f"LED 3 lit without a PPS, at {pps[:1]}")
        last, edges, locked = ring
        verdict(bench.end_ps - last < 1_000_000 and locked == 1,
                f"ring transmitter sending at the end: last clock edge {last} ps, {edges} edges, idle "
                f"pattern {'seen' if locked else 'not seen'}")
        verdict(probe is not None and probe != "00000000" and probe not in probes,
                f"start probe {probe} after {probes}: flops do not start at random")
        probes.append(probe)
        lines.append(f"group power_up: {passed} passed, {failed} failed, {len(early_frames)} Ethernet frame starts "
                     f"before {WATCH_FROM_PS} ps left to the power-on reset")
        return passed, failed, lines

    return check


def scenario_power_up_random():
    """Power-up with every flop that has no initial value at a random start, one run per seed, no request
    before 60 us and no PPS: every register with a reset value reads it, no domain is held, LEDs 2 and 3
    stay dark and the ring transmitter sends."""
    bench = QuietBench("power_up_random")
    bench.seeds = list(range(1, 13))
    bench.plusargs.append(f"+watch_from={WATCH_FROM_PS}")
    synced(bench)
    bench.group("reset_values")
    bench.read(DOMAIN_RESET, words=[0])
    for address, words in reset_values(bench.k):
        bench.read(address, len(words), words=words)
    power_on_codes(bench)
    bench.after_run.append(power_up_check(bench))
    return bench


# CONTROL PORT BEHIND A HELD ETH RESET
RECOVERY_PERIOD_PS = 60_000_000
RECOVERY_COUNT = 6


def regained(bench):
    """The host reads DOMAIN_RESET with bit 5 clear and writes with its new session."""
    bench.group("regained")
    bench.read(DOMAIN_RESET, words=[0], mask=1 << DOMAINS["eth"])
    bench.write(SCRATCH, [0x5EED0002])
    bench.read(SCRATCH, words=[0x5EED0002])
    bench.read(RESET_STATUS, words=[0x07], mask=0x7F)


def scenario_eth_hold_ctrl_reset():
    """A ctrl reset written together with a held eth reset (DOMAIN_RESET = A0), then syncs and ARP requests
    every 60 us for 360 us: a sync is answered, ARP is answered, and the host regains the control port."""
    bench = QuietBench("eth_hold_ctrl_reset")
    synced(bench)
    bench.group("hold")
    bench.write_lost(DOMAIN_RESET, [0xA0])
    bench.recover(RECOVERY_PERIOD_PS, RECOVERY_COUNT)
    regained(bench)
    return bench


def scenario_eth_hold_old_sync():
    """A held eth reset (DOMAIN_RESET = 20), then an old copy of a sync 1,000 sequence numbers back that
    draws a new session. For 360 us the host writes DOMAIN_RESET = 0 with its old session, syncs and sends
    ARP requests: a sync is answered and the host regains the control port."""
    bench = QuietBench("eth_hold_old_sync")
    synced(bench)
    bench.group("hold")
    bench.write_lost(DOMAIN_RESET, [1 << DOMAINS["eth"]])
    bench.wait(5_000_000)
    bench.old_sync(1000)
    bench.wait(5_000_000)
    bench.recover(RECOVERY_PERIOD_PS, RECOVERY_COUNT, clear=True)
    regained(bench)
    return bench


def scenario_eth_hold_arp():
    """A held eth reset (DOMAIN_RESET = 20) met by a host that sends a sync only once the board has answered
    its ARP request, every 60 us for 360 us: the ARP request ends the hold, and the host regains the control
    port."""
    bench = QuietBench("eth_hold_arp")
    synced(bench)
    bench.group("hold")
    bench.write_lost(DOMAIN_RESET, [1 << DOMAINS["eth"]])
    bench.wait(5_000_000)
    bench.recover(RECOVERY_PERIOD_PS, RECOVERY_COUNT, arp_first=True)
    regained(bench)
    return bench
