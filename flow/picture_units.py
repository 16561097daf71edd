#!/usr/bin/env python3
"""Draws a placed DEF as a PNG with each unit's registers in a colour of its
own, macros in grey and every other cell in dark grey."""

import argparse
import re
import struct
import sys
import zlib

# Unit colours, by register name prefix
UNITS = [
    ("u_core.u_slicer.", (230, 60, 60)),        # red
    ("u_core.g_interp", (240, 200, 40)),         # yellow
    ("u_core.u_phase.", (60, 200, 240)),         # cyan: phase loop
    ("u_core.u_loop.", (60, 200, 240)),
    ("u_core.u_phase_detect.", (60, 200, 240)),
    ("u_core.u_classify.", (60, 200, 240)),
    ("u_core.u_adapt.", (250, 130, 220)),        # pink
    ("u_bin.", (255, 150, 30)),                  # orange
    ("g_bank", (80, 170, 80)),                   # green
    ("u_edge_out.", (150, 110, 255)),            # violet
    ("u_input.", (255, 255, 255)),               # white
    ("u_advance.", (255, 255, 255)),
]
MACRO_COLOUR = (120, 120, 120)
CELL_COLOUR = (45, 45, 45)


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return None


def write_png(path, width, height, image):
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        print(f"picture_units: {args.def_file} has no DIEAREA", file=sys.stderr)
        return 1
    x0, y0, x1, y1 = map(int, die.groups())
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [bytearray(args.width * 3) for _ in range(height)]

    def fill(xa, ya, xb, yb, colour):
        for y in range(max(0, int((y1 - yb) * scale)), min(height, int((y1 - ya) * scale) + 1)):
            row = image[y]
            for x in range(max(0, int((xa - x0) * scale)), min(args.width, int((xb - x0) * scale) + 1)):
                row[3 * x:3 * x + 3] = bytes(colour)

    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    registers = []
    count = 0
    for found in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)[^;]*;", body, re.M):
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        count += 1
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master == "fakeregfile_128x64":
            # 8.36 x 33.6 um; orientation does not change the box of a mirrored macro
            fill(x, y, x + 8360, y + 33600, MACRO_COLOUR)
            continue
        colour = colour_of(name)
        if colour is None:
            fill(x, y, x + 300, y + 270, CELL_COLOUR)
        else:
            registers.append((x, y, colour))
    for x, y, colour in registers:
        fill(x - 300, y - 300, x + 600, y + 570, colour)
    if not count:
        print(f"picture_units: {args.def_file} has no placed component", file=sys.stderr)
        return 1
    write_png(args.png, args.width, height, image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
