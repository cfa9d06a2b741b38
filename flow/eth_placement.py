#!/usr/bin/env python3
"""Where the beamlet ports' cells, block RAMs and pins sit in a routed design, and their longest eth nets."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

BEL = re.compile(r"X(\d+)/Y(\d+)/")
CLOCK_PORTS = {"TRELLIS_FF": ["CLK"], "DP16KD": ["CLKA", "CLKB"], "TRELLIS_RAMW": [], "TRELLIS_COMB": ["WCK"]}


class RoutedError(Exception):
    pass


def load(path):
    try:
        modules = json.loads(Path(path).read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise RoutedError(f"cannot read {path}: {error}")
    if len(modules) != 1:
        raise RoutedError(f"{path} holds {len(modules)} modules, a routed design has one")
    return next(iter(modules.values()))


def position(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if bel is None:
        raise RoutedError(f"cell {name} is not placed")
    match = BEL.match(bel)
    if match is None:
        raise RoutedError(f"cell {name} has a BEL name not understood: {bel}")
    return int(match.group(1)), int(match.group(2))


def clock_bit(module, name):
    """The routed clock net, which nextpnr renames when it puts it on a global buffer."""
    for candidate in (f"$glbnet${name}", name):
        net = module["netnames"].get(candidate)
        if net is not None and len(net["bits"]) == 1:
            return net["bits"][0]
    raise RoutedError(f"no clock net {name}")


def span(points):
    xs, ys = np.array(points).T
    return (f"x {np.percentile(xs, 5):.0f} to {np.percentile(xs, 95):.0f}, "
            f"y {np.percentile(ys, 5):.0f} to {np.percentile(ys, 95):.0f}, centre ({xs.mean():.0f}, {ys.mean():.0f})")


def analyse(module, ports=(0, 1), longest=6):
    eth_clock = clock_bit(module, "eth_clk")
    core_clock = clock_bit(module, "core_clk")

    # NETS
    # Every bit's driver and sinks, with the cell positions
    places = {name: position(name, cell) for name, cell in module["cells"].items()}
    drivers = {}
    sinks = defaultdict(list)
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    sinks[bit].append((name, port))
    bit_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or len(name) < len(bit_name[bit])):
                bit_name[bit] = name

    def clock_of(name):
        cell = module["cells"][name]
        for port in CLOCK_PORTS.get(cell["type"], []):
            bits = cell.get("connections", {}).get(port, [])
            if bits and bits[0] in (eth_clock, core_clock):
                return "eth" if bits[0] == eth_clock else "core"
        return None

    report = []
    for port in ports:
        prefix = f"packer.ports[{port}]."
        groups = defaultdict(list)
        members = set()
        for name, cell in module["cells"].items():
            if not name.startswith(prefix):
                continue
            members.add(name)
            clock = clock_of(name)
            kind = cell["type"]
            if kind == "DP16KD":
                groups["block RAM"].append(places[name])
            elif kind == "TRELLIS_FF":
                groups[f"{clock} flip-flops"].append(places[name])
            else:
                groups["other"].append(places[name])
        pins = [places[name] for name, cell in module["cells"].items()
                if cell["type"] == "TRELLIS_IO" and name.startswith((f"eth{port}_txd", f"eth{port}_tx_ctl",
                                                                       f"eth{port}_txc"))]
        if not members:
            raise RoutedError(f"no cell named {prefix}*")
        if not pins:
            raise RoutedError(f"no pin of port {port}")
        report.append(f"port {port}")
        for group in ("eth flip-flops", "core flip-flops", "other"):
            if groups[group]:
                report.append(f"  {group:16s} {len(groups[group]):5d}  {span(groups[group])}")
        report.append("  block RAM        " + ", ".join(f"({x}, {y})" for x, y in sorted(groups["block RAM"])))
        report.append(f"  RGMII pins       {len(pins):5d}  {span(pins)}")

        # Longest nets of the port that end on eth flip-flops or block RAM
        rows = []
        for bit, (driver, _) in drivers.items():
            if driver not in members:
                continue
            ends = [(name, pin) for name, pin in sinks[bit] if clock_of(name) == "eth" or
                    (module["cells"][name]["type"] == "DP16KD" and name in members)]
            if not ends:
                continue
            x0, y0 = places[driver]
            far, end = max((abs(places[name][0] - x0) + abs(places[name][1] - y0), (name, pin)) for name, pin in ends)
            rows.append((far, bit_name.get(bit, str(bit)), len(sinks[bit]), (x0, y0), places[end[0]], end))
        rows.sort(reverse=True)
        report.append("  longest nets to eth flip-flops and block RAM (tiles, net, fan-out, from, to, sink)")
        for far, name, fanout, start, stop, (cell, pin) in rows[:longest]:
            report.append(f"    {far:3d}  {name}  {fanout}  {start} -> {stop}  {cell}.{pin}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=Path, nargs="+", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--longest", type=int, default=6)
    args = parser.parse_args()
    for path in args.routed:
        try:
            lines = analyse(load(path), longest=args.longest)
        except RoutedError as error:
            sys.exit(f"eth_placement: {path}: {error}")
        print(f"{path}")
        print("\n".join(lines))


if __name__ == "__main__":
    main()
