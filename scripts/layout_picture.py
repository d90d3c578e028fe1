#!/usr/bin/env python3
"""Draws a placement dump from scripts/layout_picture.tcl as a PNG.

Usage: layout_picture.py RECTS PNG [PIXELS_PER_UM]

Macros are grey with a light frame, each top-level module has its own
colour, and signal pins are yellow. Marked instances are bright green, and a
green frame 10 um out from their bounding box shows where they are. Written with the standard library only,
so that it runs wherever the flow does.
"""
import struct
import sys
import zlib

COLOURS = {
    "macro": (70, 70, 80),
    "physical": (45, 45, 45),
    "pin": (255, 255, 0),
    "clock": (255, 255, 255),
    "u_input_stage": (230, 80, 80),
    "u_tile_table": (240, 160, 60),
    "u_dispatcher": (250, 220, 80),
    "u_spine_stage": (200, 200, 200),
    "u_cull_return": (120, 220, 120),
    "u_cull_queue": (60, 180, 90),
    "u_resolve_arbiter": (150, 190, 255),
    "u_resolve_queue": (70, 100, 230),
    "u_power_ctrl": (255, 0, 255),
    "g_clamp": (0, 200, 200),
    "top": (150, 150, 150),
    "marked": (0, 255, 0),
}
ORDER = {"macro": 0, "physical": 1, "pin": 3, "marked": 4}


def png(width, height, rows):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0
    lines = [line.split() for line in open(sys.argv[1]) if line.strip()]
    if not lines or lines[0][0] != "die":
        sys.exit("layout_picture.py: the dump does not start with the die")
    die = [float(v) for v in lines[0][1:]]
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    rows = [bytearray(b"\x10\x10\x18" * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, y0), min(height - 1, y1) + 1):
            row = rows[height - 1 - py]
            for px in range(max(0, x0), min(width - 1, x1) + 1):
                row[3 * px:3 * px + 3] = bytes(colour)

    for kind, *box in sorted(lines[1:], key=lambda r: ORDER.get(r[0], 2)):
        x0, y0, x1, y1 = [int((float(v) - o) * scale) for v, o in zip(box, die[:2] * 2)]
        colour = COLOURS.get(kind, COLOURS["top"])
        if kind == "pin":
            fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, colour)
            continue
        fill(x0, y0, max(x0, x1 - 1), max(y0, y1 - 1), colour)
        if kind == "macro":
            frame = (192, 192, 192)
            fill(x0, y0, x0, y1 - 1, frame)
            fill(x1 - 1, y0, x1 - 1, y1 - 1, frame)
            fill(x0, y0, x1 - 1, y0, frame)
            fill(x0, y1 - 1, x1 - 1, y1 - 1, frame)

    marked = [[float(v) for v in box] for kind, *box in lines[1:] if kind == "marked"]
    if marked:
        x0 = int((min(b[0] for b in marked) - 10 - die[0]) * scale)
        y0 = int((min(b[1] for b in marked) - 10 - die[1]) * scale)
        x1 = int((max(b[2] for b in marked) + 10 - die[0]) * scale)
        y1 = int((max(b[3] for b in marked) + 10 - die[1]) * scale)
        for t in range(2):
            fill(x0 - t, y0 - t, x0 - t, y1 + t, COLOURS["marked"])
            fill(x1 + t, y0 - t, x1 + t, y1 + t, COLOURS["marked"])
            fill(x0 - t, y0 - t, x1 + t, y0 - t, COLOURS["marked"])
            fill(x0 - t, y1 + t, x1 + t, y1 + t, COLOURS["marked"])

    with open(sys.argv[2], "wb") as handle:
        handle.write(png(width, height, rows))


if __name__ == "__main__":
    main()
