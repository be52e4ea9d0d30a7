#!/usr/bin/env python3
"""Placement picture"""

import argparse
import re
import struct
import sys
import zlib

# Colours of the units, by instance name prefix
UNITS = [
    ("u_qr.", (214, 39, 40)),
    ("g_lane[0]", (31, 119, 180)),
    ("g_lane[1]", (23, 190, 207)),
    ("g_lane[2]", (44, 160, 44)),
    ("g_lane[3]", (148, 103, 189)),
    ("u_min_tree.", (255, 127, 14)),
    ("u_broadcast.", (188, 189, 34)),
    ("u_llr", (227, 119, 194)),
    ("u_tone", (140, 86, 75)),
    ("u_factor_buffer.", (140, 86, 75)),
    ("u_axi", (0, 0, 0)),
    ("u_regs.", (0, 0, 0)),
    ("u_irq.", (0, 0, 0)),
]
OTHER = (200, 200, 200)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    # Read die and components
    print("layout_png: reading %s" % arguments.def_file)
    text = open(arguments.def_file).read()
    units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    width = arguments.width
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for x in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                offset = 3 * (y * width + x)
                pixels[offset:offset + 3] = bytes(colour)

    # Paint macros as blocks and cells as points
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    counted = 0
    for match in pattern.finditer(components):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        x = int(match.group(3))
        y = int(match.group(4))
        if master.startswith("fakeram"):
            size = (16.72, 84.0) if "256x128" in master else (16.72, 42.0)
            paint(x, y, x + size[0] * units_per_um, y + size[1] * units_per_um, MACRO)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        colour = OTHER
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix):
                colour = unit_colour
                break
        paint(x, y, x + units_per_um // 2, y + units_per_um // 4, colour)
        counted += 1
    write_png(arguments.png, width, height, pixels)
    print("layout_png: %d cells drawn, wrote %s (%d x %d)" % (counted, arguments.png, width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
