#!/usr/bin/env python3
"""Prints the image kind and build of a synthesized netlist as the bitstream header names them."""
import json
import sys


def image_id(netlist):
    for name, module in netlist["modules"].items():
        values = module.get("parameter_default_values", {})
        if "IMAGE_KIND" in values and "BUILD_ID" in values:
            return int(values["IMAGE_KIND"], 2), int(values["BUILD_ID"], 2)
    raise ValueError("no module of the netlist has IMAGE_KIND and BUILD_ID")


def main(argv):
    if len(argv) != 2:
        print("usage: flow/image_id.py NETLIST", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        kind, build = image_id(json.load(handle))
    print(f"Image: kind {kind}, build {build:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
