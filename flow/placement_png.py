#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

# UNITS OF BF_TOP
# Each colour covers the top-level instances of one unit.
UNITS = [
    ("link capture", (230, 25, 75), ["fb_a_phy", "fb_b_phy", "ring_rx_phy"]),
    ("deframers and buffers", (245, 130, 48),
     ["fb_a_deframer", "fb_a_buffer", "fb_b_deframer", "fb_b_buffer", "ring_receiver"]),
    ("timebase, arms, aligner, codes", (255, 225, 25), ["block_timebase", "arms", "sample_aligner", "codes"]),
    ("beamformer", (60, 180, 75), ["lanes", "partials"]),
    ("ring composer and transmitter", (70, 240, 240), ["composer", "ring_transmitter"]),
    ("correlator", (0, 130, 200), ["cells"]),
    ("power statistics", (145, 30, 180), ["subband_statistics", "beamlet_statistics"]),
    ("overflow and DC counts", (128, 128, 0), ["path_statistics"]),
    ("beamlet ports", (240, 50, 230), ["packer", "port0_rgmii", "port1_rgmii"]),
    ("control port and registers", (170, 110, 40),
     ["control_rgmii_rx", "control_port", "control_framer", "port2_rgmii", "registers",
      "core_registers", "flash"]),
]
GLUE = ("top-level glue", (255, 255, 255))
UNKNOWN = ("unattributed", (110, 110, 110))
BACKGROUND = (24, 24, 24)

INSTANCE_UNIT = {instance: index for index, (_, _, instances) in enumerate(UNITS) for instance in instances}
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of_name(name):
    """Unit index for a hierarchical name, len(UNITS) for glue, None if anonymous."""
    if name.startswith("$"):
        return None
    instance = name.split(".", 1)[0]
    if "." not in name:
        return len(UNITS)
    return INSTANCE_UNIT.get(instance, len(UNITS))


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed nextpnr-ecp5 netlist.")
    parser.add_argument("routed", type=Path, help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("png", type=Path)
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--regions", action="store_true", help="also print where each unit sits")
    args = parser.parse_args()

    # nextpnr writes the routed design as one module named top
    try:
        modules = json.loads(args.routed.read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"placement_png: cannot read {args.routed}: {error}")
    if len(modules) != 1:
        sys.exit(f"placement_png: {args.routed} holds {len(modules)} modules, a routed design has one")
    module = next(iter(modules.values()))

    # Anonymous cells take the unit of the first named net on their ports.
    net_unit = {}
    for name, net in module["netnames"].items():
        unit = unit_of_name(name)
        if unit is not None and unit < len(UNITS):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    net_unit.setdefault(bit, unit)

    tiles = defaultdict(Counter)
    totals = Counter()
    spots = defaultdict(list)
    blocks = defaultdict(Counter)
    unplaced = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if match is None:
            sys.exit(f"placement_png: cell {name} has a BEL name not understood: {bel}")
        unit = unit_of_name(name)
        if unit is None:
            bits = [bit for bits in cell.get("connections", {}).values() for bit in bits if isinstance(bit, int)]
            unit = next((net_unit[bit] for bit in bits if bit in net_unit), len(UNITS) + 1)
        tiles[int(match.group(1)), int(match.group(2))][unit] += 1
        totals[unit] += 1
        spots[unit].append((int(match.group(1)), int(match.group(2))))
        if cell["type"] in ("DP16KD", "MULT18X18D"):
            blocks[unit][cell["type"], int(match.group(2))] += 1

    if not tiles:
        sys.exit(f"placement_png: no placed cell in {args.routed}")

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    colours = [colour for _, colour, _ in UNITS] + [GLUE[1], UNKNOWN[1]]
    image = np.empty((height * args.scale, width * args.scale, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    for (x, y), counts in tiles.items():
        unit = counts.most_common(1)[0][0]
        image[y * args.scale:(y + 1) * args.scale - 1, x * args.scale:(x + 1) * args.scale - 1] = colours[unit]
    write_png(args.png, image)

    names = [name for name, _, _ in UNITS] + [GLUE[0], UNKNOWN[0]]
    print(f"{args.png}: {width} x {height} tiles, {sum(totals.values())} placed cells, {unplaced} without a BEL")
    for unit, name in enumerate(names):
        print(f"  {'#%02x%02x%02x' % colours[unit]}  {totals[unit]:6d}  {name}")

    # REGIONS
    # The box holds the middle 90% of a unit's cells in each direction.
    if args.regions:
        print("unit | cells | x (5% to 95%) | y (5% to 95%) | centre | EBR by row | MULT18 by row")
        for unit, name in enumerate(names):
            if not spots[unit]:
                continue
            xs, ys = np.array(spots[unit]).T
            rows = {kind: ", ".join(f"{row}: {count}" for (other, row), count in sorted(blocks[unit].items())
                                    if other == kind) or "none" for kind in ("DP16KD", "MULT18X18D")}
            print(f"{name} | {len(xs)} | {np.percentile(xs, 5):.0f} to {np.percentile(xs, 95):.0f} | "
                  f"{np.percentile(ys, 5):.0f} to {np.percentile(ys, 95):.0f} | "
                  f"({xs.mean():.0f}, {ys.mean():.0f}) | {rows['DP16KD']} | {rows['MULT18X18D']}")


if __name__ == "__main__":
    main()
