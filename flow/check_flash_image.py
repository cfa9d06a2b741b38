#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLASH_SIZE = 16 * 1024 * 1024
IMAGES = {"update": 0x000000, "golden": 0x400000}
KINDS = {"update": 1, "golden": 2}
IMAGE_SPACE = 0x400000
UNUSED = (0x800000, 0xFF0000)
JUMP_SECTOR = 0xFF0000
JUMP_RECORD = 0xFFFF00

# ecpmulti puts 256 erased bytes ahead of every bitstream
PAD = 256
PREAMBLE = bytes.fromhex("ffffbdb3")

# LFE5U-85F, as in the Trellis device database
IDCODE = 0x41113043
FRAMES = 13294
FRAME_BYTES = 1136 // 8
EBR_FRAME_BYTES = 9

# The jump record of Trellis: 16 dummy bytes, the preamble, 4 dummy bytes,
# a zero control register 0, JUMP with the plain read opcode and the golden
# address, then 18 dummy bytes.
JUMP = (b"\xff" * 16 + PREAMBLE + b"\xff" * 4 + bytes.fromhex("2200000000000000")
        + bytes.fromhex("7e00000003") + IMAGES["golden"].to_bytes(3, "big") + b"\xff" * 18)


def erased(data, start, end):
    """Offset of the first byte in start..end that is not FF, or None."""
    stripped = data[start:end].lstrip(b"\xff")
    return None if not stripped else end - len(stripped)


# written by flow/pack.sh from the netlist's IMAGE_KIND and BUILD_ID
IMAGE_COMMENT = re.compile(r"Image: kind (\d+), build ([0-9a-f]{8})")


def parse_bitstream(data, start, end):
    """Walk the commands of one bitstream from its .bit header; return (end offset, problems, (kind, build))."""
    if data[start:start + 2] != b"\xff\x00":
        return start, [f"no bitstream header at {start:06X}"], None
    position = start + 2
    comments = []
    while position < end and data[position] != 0xFF:
        terminator = data.find(b"\x00", position, end)
        if terminator < 0:
            return position, [f"unterminated header comment at {position:06X}"], None
        comments.append(data[position:terminator].decode("ascii", "replace"))
        position = terminator + 1
    position += 1
    if not any("LFE5U-85F" in comment for comment in comments):
        return position, [f"header at {start:06X} names no LFE5U-85F part: {comments}"], None
    images = [match for match in map(IMAGE_COMMENT.fullmatch, comments) if match]
    if len(images) != 1:
        return position, [f"header at {start:06X} names no single image kind and build: {comments}"], None
    image = int(images[0][1]), images[0][2]
    if data[position:position + 4] != PREAMBLE:
        return position, [f"no preamble after the header at {position:06X}"], None
    position += 4

    # Commands as Trellis writes them. Bit 7 of the first parameter byte
    # adds a CRC16 behind a command's data.
    problems = []
    idcode = None
    while position < end:
        command = data[position]
        params = data[position + 1:position + 4]
        crc = 2 if params and params[0] & 0x80 else 0
        if command == 0xFF:
            position += 1
        elif command in (0x3B, 0x46):
            position += 4
        elif command == 0xE2:
            idcode = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        elif command in (0x22, 0xF6):
            position += 8
        elif command == 0xC2:
            position += 8 + crc
        elif command == 0x82:
            count = int.from_bytes(params[1:3], "big")
            if count != FRAMES:
                problems.append(f"{count} configuration frames at {position:06X}, not {FRAMES}")
            position += 4 + count * (FRAME_BYTES + crc + (params[0] & 0x0F))
        elif command == 0xB2:
            count = int.from_bytes(params[1:3], "big")
            position += 4 + count * EBR_FRAME_BYTES + crc
        elif command == 0x5E:
            position += 4
            if idcode != IDCODE:
                problems.append(f"device ID {idcode if idcode is None else hex(idcode)}, not {IDCODE:#x}")
            return position, problems, image
        else:
            return position, problems + [f"unknown command {command:02X} at {position:06X}"], image
    return position, problems + [f"bitstream from {start:06X} has no DONE command before {end:06X}"], image


def check(data):
    if len(data) != FLASH_SIZE:
        return [f"{len(data)} bytes, not {FLASH_SIZE}"], []
    problems = []
    summary = []

    for name, base in IMAGES.items():
        limit = base + IMAGE_SPACE
        stray = erased(data, base, base + PAD)
        if stray is not None:
            problems.append(f"{name} image: byte {stray:06X} of the pad is not erased")
            continue
        last, found, image = parse_bitstream(data, base + PAD, limit)
        if image is not None and image[0] != KINDS[name]:
            found = found + [f"kind {image[0]}, not {KINDS[name]}"]
        if found:
            problems += [f"{name} image: {problem}" for problem in found]
            continue
        stray = erased(data, last, limit)
        if stray is not None:
            problems.append(f"{name} image: data at {stray:06X} after its bitstream, which ends at {last:06X}")
        summary.append(f"{name} image {base:06X} to {last - 1:06X}, kind {image[0]}, build {image[1]}")

    stray = erased(data, *UNUSED)
    if stray is not None:
        problems.append(f"unused range not erased at {stray:06X}")

    stray = erased(data, JUMP_SECTOR, JUMP_RECORD)
    if stray is not None:
        problems.append(f"jump sector not erased at {stray:06X}")
    record = data[JUMP_RECORD:JUMP_RECORD + len(JUMP)]
    if record != JUMP:
        problems.append(f"no jump to {IMAGES['golden']:06X} at {JUMP_RECORD:06X} (found {record[:40].hex()})")
    stray = erased(data, JUMP_RECORD + len(JUMP), FLASH_SIZE)
    if stray is not None:
        problems.append(f"data at {stray:06X} after the jump record")
    summary.append(f"jump to {IMAGES['golden']:06X} at {JUMP_RECORD:06X}")
    return problems, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="layout check of the 16 MiB configuration flash image")
    parser.add_argument("image")
    args = parser.parse_args(argv)
    path = Path(args.image)
    if not path.is_file():
        problems, summary = [f"{args.image} does not exist"], []
    else:
        problems, summary = check(path.read_bytes())
    if problems:
        print(f"check_flash_image: FAIL, {args.image}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"check_flash_image: PASS, {args.image}")
    for line in summary:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
