#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

from check_crossings import run_dump
from check_pulse_width import Clocks, Netlist, parameter, read_lpf, speed_folder

# Board figures that no run gives, in ns. Each is printed as assumed.
ASSUMED = {
    "rx_offset": (2.0, "PHY receive clock delay, RGMII-ID mode"),
    "rx_phy_skew": (0.5, "PHY output skew"),
    "trace": (0.1, "trace mismatch"),
    "tx_phy_setup": (1.0, "PHY setup"),
    "tx_phy_hold": (0.8, "PHY hold"),
    "tree_skew": (0.5, "skew between two global clock trees"),
    "delay_step": (0.025, "DELAYF step"),
    "lvds_static_skew": (0.5, "static skew of a pair against its forwarded clock after length matching"),
}
DELAY_STEPS = 128
LVDS_UNIT_INTERVAL = 1e3 / 600


class Missing(Exception):
    pass


class Figures:
    def __init__(self, netlist, pins, speed):
        self.netlist = netlist
        self.clocks = None
        self.pins = pins
        with open(speed_folder(speed) / "cells.json") as source:
            self.cells = json.load(source)
        self.speed = speed

    def device(self, key, start, end, field="rising"):
        """Smallest and largest delay of one path in the Trellis data, in ns."""
        values = [value for entry in self.cells.get(key, [])
                  if entry["type"] == "IOPath" and entry["from_pin"] == start and entry["to_pin"] == end
                  for value in entry[field] + entry.get("falling", [])]
        if not values:
            raise Missing(f"no {key} {start} to {end} delay in the grade {self.speed} timing data")
        return min(values) / 1000, max(values) / 1000

    def constraint(self, key, pin, clock):
        entries = [entry for entry in self.cells.get(key, [])
                   if entry["type"] == "SetupHold" and entry.get("pin") == pin and entry.get("clock", [None, None])[1] == clock]
        if not entries:
            raise Missing(f"no {key} setup and hold of {pin} to {clock} in the grade {self.speed} timing data")
        return max(max(entry["setup"]) for entry in entries) / 1000, max(max(entry["hold"]) for entry in entries) / 1000

    def route(self, cell_name, pin):
        delay = self.pins.get(cell_name, {}).get(pin)
        if delay is None:
            raise Missing(f"no routed delay for {cell_name}.{pin}")
        return delay

    def pad(self, port):
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] == "TRELLIS_IO" and self.netlist.port(self.netlist.bit(cell_name, "B")) == port:
                return cell_name
        raise Missing(f"port {port} is not in the routed design")

    def io_type(self, cell_name):
        cell = self.netlist.cells[cell_name]
        value = cell["attributes"].get("IO_TYPE") or cell["parameters"].get("IO_TYPE")
        if value is None:
            raise Missing(f"{cell_name} has no IO_TYPE")
        return str(parameter(value))

    def user(self, cell_name, pin, kinds):
        """The one cell of the given types that a pin output drives."""
        bit = self.netlist.bit(cell_name, pin)
        users = [(user, port) for user, port in self.netlist.users.get(bit, []) if self.netlist.cells[user]["type"] in kinds]
        if len(users) != 1:
            raise Missing(f"{cell_name}.{pin} drives {len(users)} cells of type {'/'.join(kinds)}, expected one")
        return users[0]

    def driver(self, cell_name, pin, kinds):
        bit = self.netlist.bit(cell_name, pin)
        driver = self.netlist.drivers.get(bit)
        if driver is None or self.netlist.cells[driver[0]]["type"] not in kinds:
            raise Missing(f"{cell_name}.{pin} is not driven by {'/'.join(kinds)}")
        return driver

    def ports(self, name):
        if name not in self.netlist.ports:
            raise Missing(f"port {name} is not in the routed design")
        bits = self.netlist.ports[name]["bits"]
        return [name] if len(bits) == 1 else [f"{name}[{index}]" for index in range(len(bits))]

    def clock_path(self, cell_name, pin, source):
        """Routed delay from the output of a clock cell through edge clock buffers to a pin."""
        total = self.route(cell_name, pin)
        driver = self.netlist.drivers.get(self.netlist.bit(cell_name, pin))
        while driver is not None and driver[0] != source:
            if self.netlist.cells[driver[0]]["type"] != "TRELLIS_ECLKBUF":
                raise Missing(f"{cell_name}.{pin} is clocked through {self.netlist.cells[driver[0]]['type']} {driver[0]}, not from {source}")
            total += self.route(driver[0], "ECLKI")
            driver = self.netlist.drivers.get(self.netlist.bit(driver[0], "ECLKI"))
        if driver is None:
            raise Missing(f"{cell_name}.{pin} is not clocked from {source}")
        return total

    def data_route(self, logic):
        routes = [self.route(logic, pin) for pin in ("PADDI", "DI") if self.netlist.bit(logic, pin) is not None]
        if not routes:
            raise Missing(f"{logic} has no data input")
        return min(routes)


def assumed(key):
    return ASSUMED[key][0]


# RGMII RECEIVE
def rgmii_receive(figures, prefix):
    clock_pad = figures.pad(f"{prefix}_rxc")
    buffer, _ = figures.user(clock_pad, "O", ("DCCA",))
    to_buffer = figures.route(buffer, "CLKI")
    data_ports = figures.ports(f"{prefix}_rxd") + figures.ports(f"{prefix}_rx_ctl")
    input_buffer = figures.device(f"PIO:IOTYPE={figures.io_type(clock_pad)}", "PAD", "PADDI")
    setup, hold = figures.constraint("IOLOGIC:MODE=IDDRX1F", "DI", "CLK")

    skews = []
    for port in data_ports:
        pad = figures.pad(port)
        logic, _ = figures.user(pad, "O", ("SIOLOGIC", "IOLOGIC"))
        data_buffer = figures.device(f"PIO:IOTYPE={figures.io_type(pad)}", "PAD", "PADDI")
        clock = input_buffer[1] + to_buffer + figures.clock_path(logic, "CLK", buffer)
        data = data_buffer[0] + figures.data_route(logic)
        skews.append((clock - data, port))
    insertion = max(skews)[0]

    frequency = figures.clocks.of(figures.netlist.bit(buffer, "CLKO")).frequency
    if not frequency:
        raise Missing(f"{prefix}_rxc has no frequency")
    half = 500 / frequency
    offset, phy_skew, trace = assumed("rx_offset"), assumed("rx_phy_skew"), assumed("trace")
    rows = [
        ("Half period", half, "specification"),
        ("Clock to data offset at the pins", offset, "assumed, " + ASSUMED["rx_offset"][1]),
        ("PHY output skew", phy_skew, "assumed"),
        ("Trace mismatch", trace, "assumed"),
        ("Clock insertion less data input delay, worst pin", insertion,
         f"routed, {max(skews)[1]}, pad to DCCA {to_buffer:.3f} ns, global network as nextpnr models it"),
        ("IDDRX1F setup and hold", (setup, hold), "device"),
    ]
    setup_margin = offset - phy_skew - trace - setup + min(skews)[0]
    hold_margin = (half - offset) - phy_skew - trace - hold - insertion
    return f"RGMII receive, {prefix}", rows, setup_margin, hold_margin


# RGMII TRANSMIT
def pll_offset(figures, clocks, data_bit, clock_bit):
    """Phase of the clock pin's PLL output after the data's, in ns."""
    data_root, clock_root = clocks.of(data_bit).root, clocks.of(clock_bit).root
    if not data_root or not clock_root or data_root.rsplit(".", 1)[0] != clock_root.rsplit(".", 1)[0]:
        raise Missing(f"transmit data and clock are not two outputs of one PLL ({data_root}, {clock_root})")
    cell_name = data_root.rsplit(".", 1)[0]
    values = {key: parameter(value) for key, value in figures.netlist.cells[cell_name]["parameters"].items()}
    frequency = clocks.of(data_bit).frequency
    data_pin, clock_pin = data_root.rsplit(".", 1)[1], clock_root.rsplit(".", 1)[1]
    if not frequency or values.get(f"{data_pin}_DIV") != values.get(f"{clock_pin}_DIV"):
        raise Missing(f"{cell_name} outputs {data_pin} and {clock_pin} differ in divider or frequency")
    vco_period = 1e3 / (frequency * values[f"{data_pin}_DIV"])

    def phase(pin):
        return values.get(f"{pin}_CPHASE", 0) + values.get(f"{pin}_FPHASE", 0) / 8
    return (phase(clock_pin) - phase(data_pin)) * vco_period, f"{cell_name} {data_pin} and {clock_pin}"


def rgmii_transmit(figures, clocks, prefix):
    clock_pad = figures.pad(f"{prefix}_txc")
    clock_logic, _ = figures.driver(clock_pad, "IOLDO", ("SIOLOGIC", "IOLOGIC"))
    output = figures.device("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")

    def path(pad):
        logic, _ = figures.driver(pad, "IOLDO", ("SIOLOGIC", "IOLOGIC"))
        buffer = figures.device(f"PIO:IOTYPE={figures.io_type(pad)}", "PADDO", "PAD")
        routed = figures.route(logic, "CLK") + figures.route(pad, "IOLDO")
        return logic, routed + output[0] + buffer[0], routed + output[1] + buffer[1]

    _, clock_early, clock_late = path(clock_pad)
    data = []
    for port in figures.ports(f"{prefix}_txd") + figures.ports(f"{prefix}_tx_ctl"):
        logic, early, late = path(figures.pad(port))
        data.append((early, late, port, logic))
    data_clock = figures.netlist.bit(data[0][3], "CLK")
    if any(figures.netlist.bit(logic, "CLK") != data_clock for _, _, _, logic in data):
        raise Missing(f"the data pins of {prefix} are not on one clock")
    offset, source = pll_offset(figures, clocks, data_clock, figures.netlist.bit(clock_logic, "CLK"))

    half = 500 / clocks.of(data_clock).frequency
    tree_skew, trace = assumed("tree_skew"), assumed("trace")
    setup, hold = assumed("tx_phy_setup"), assumed("tx_phy_hold")
    earliest = min(early for early, _, _, _ in data)
    latest = max(late for _, late, _, _ in data)
    skew = max(latest - clock_early, clock_late - earliest)
    rows = [
        ("Half period", half, "specification"),
        ("Clock to data offset", offset, f"PLL phase, {source}"),
        ("Output skew between data and clock pins", skew,
         "device and routed, ODDRX1F and output buffer spread and the routed difference"),
        ("Skew between the two global trees", tree_skew, "assumed"),
        ("Trace mismatch", trace, "assumed"),
        ("PHY setup and hold", (setup, hold), "assumed"),
    ]
    setup_margin = offset - (latest - clock_early) - tree_skew - trace - setup
    hold_margin = (half - offset) - (clock_late - earliest) - tree_skew - trace - hold
    return f"RGMII transmit, {prefix}", rows, setup_margin, hold_margin


# LVDS LINKS
def lvds_link(figures, prefix):
    clock_pad = figures.pad(f"{prefix}_clk")
    edge, _ = figures.user(clock_pad, "O", ("ECLKSYNCB",))
    to_edge = figures.route(edge, "ECLKI")
    insertions = []
    for port in figures.ports(f"{prefix}_data"):
        logic, _ = figures.user(figures.pad(port), "O", ("IOLOGIC",))
        insertions.append((to_edge + figures.clock_path(logic, "ECLK", edge) - figures.data_route(logic), port))
    insertion = max(insertions)
    step, skew = assumed("delay_step"), assumed("lvds_static_skew")
    span = DELAY_STEPS * step
    rows = [
        ("DELAYF range, 128 steps", span, "assumed step of 25 ps"),
        ("Forwarded clock insertion less data input delay, worst pair", insertion[0],
         f"routed, {insertion[1]}, pad to ECLKSYNCB {to_edge:.3f} ns, edge clock as nextpnr models it"),
        ("Static skew after length matching", skew, "assumed"),
        ("Unit interval, a whole eye for the search", LVDS_UNIT_INTERVAL, "specification"),
    ]
    margin = span - insertion[0] - skew - LVDS_UNIT_INTERVAL
    return f"LVDS link, {prefix}", rows, margin, None


def shown(value):
    if isinstance(value, tuple):
        return " and ".join(f"{part:.3f}" for part in value)
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="External interface budgets from a routed nextpnr-ecp5 netlist.")
    parser.add_argument("routed", type=Path, help="netlist written by nextpnr-ecp5 --write")
    parser.add_argument("--lpf", type=Path, help="constraints used for the run (default: the one recorded in the netlist)")
    parser.add_argument("--delays", type=Path, help="delays written by flow/crossing_delays.py (default: beside the netlist, made when missing)")
    parser.add_argument("--rgmii-receive", default="eth2", help="port prefixes of RGMII receivers, comma separated")
    parser.add_argument("--rgmii-transmit", default="eth0,eth1,eth2", help="port prefixes of RGMII transmitters")
    parser.add_argument("--lvds", default="fb_a,fb_b,ring_rx", help="port prefixes of the LVDS receive links")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.routed)
        speed = netlist.speed()
        lpf = args.lpf or netlist.settings.get("input/lpf")
        if lpf is None or speed is None:
            raise ValueError("LPF or speed grade not given and not recorded in the netlist")
        clocks = Clocks(netlist, read_lpf(lpf))
        dump = args.delays or args.routed.with_name(args.routed.stem + ".crossings.json")
        # A dump older than the netlist belongs to an earlier run of the same name.
        if args.delays is None and (not dump.exists() or dump.stat().st_mtime < args.routed.stat().st_mtime):
            run_dump(args.routed, netlist, dump)
        with open(dump) as source:
            pins = json.load(source).get("pins")
        if pins is None:
            raise ValueError(f"{dump}: the routed delay dump has no pin delays")
        figures = Figures(netlist, pins, speed)
        figures.clocks = clocks
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        sys.exit(f"io_budget: {error}")

    budgets = []
    failures = []
    work = [(rgmii_receive, (figures, prefix)) for prefix in filter(None, args.rgmii_receive.split(","))]
    work += [(rgmii_transmit, (figures, clocks, prefix)) for prefix in filter(None, args.rgmii_transmit.split(","))]
    work += [(lvds_link, (figures, prefix)) for prefix in filter(None, args.lvds.split(","))]
    for function, arguments in work:
        try:
            budgets.append(function(*arguments))
        except (Missing, KeyError, ValueError, ZeroDivisionError) as error:
            failures.append(f"{function.__name__.replace('_', ' ')} {arguments[-1]}: {error}")

    print(f"Interface budgets on grade {speed} from {args.routed} (delays {dump})")
    for title, rows, first, second in budgets:
        print(f"  {title}")
        for item, value, source in rows:
            print(f"    {item:58s} {shown(value):>14s} ns  {source}")
        names = ("setup margin", "hold margin") if second is not None else ("range left",)
        for name, margin in zip(names, (first, second)):
            verdict = "PASS" if margin >= 0 else "FAIL"
            print(f"    {name:58s} {margin:14.3f} ns  {verdict}")
            if margin < 0:
                failures.append(f"{title}: {name} {margin:.3f} ns")
    for message in failures:
        print(f"  {message}  FAIL")
    if failures:
        print(f"io_budget: FAIL, {len(failures)} problem{'s' if len(failures) != 1 else ''} in {len(work)} budgets")
        sys.exit(1)
    print(f"io_budget: PASS, {len(work)} budgets")


if __name__ == "__main__":
    main()
