#!/usr/bin/env python3
"""Draws a static IR-drop map from a sign-off voltage file as a PNG.

Usage: ir_map.py VOLTAGE_CSV NET PNG [LIMIT_PCT]

VOLTAGE_CSV is the NET.voltage.csv that the sign-off command's ir check
writes (instance, terminal, layer, x and y in um, voltage). Each pixel is
half a micron and shows the largest drop of the points in it, as a share
of 0.7 V: black for none, through blue and green to yellow at LIMIT_PCT
(1.8 by default) and red at twice that or more. A rail read at only a few
points, such as a hardened block's pins, gets large marks. The strip along
the bottom is the scale from 0 to twice the limit. Written with the
standard library only.
"""
import csv
import struct
import sys
import zlib

SUPPLY = 0.7
SCALE = 2.0


def colour(share):
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 200, 0)), (0.75, (255, 255, 0)), (1.0, (255, 0, 0))]
    share = max(0.0, min(1.0, share))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    voltages, net, png = sys.argv[1:4]
    limit = float(sys.argv[4]) if len(sys.argv) == 5 else 1.8
    ground = net.upper().startswith("VSS")
    points = []
    with open(voltages) as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY - volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / SUPPLY))
    if not points:
        sys.exit(f"ir_map.py: no points in {voltages}")
    pixels_per_um = 2.0
    width = int(max(x for x, _, _ in points) * pixels_per_um) + 2
    height = int(max(y for _, y, _ in points) * pixels_per_um) + 2
    worst = [[-1.0] * width for _ in range(height)]
    # A rail read only at a few points (a block's pins) gets large marks.
    mark = 1 if len(points) > 1000 else 12
    for x, y, share in points:
        for column in range(int(x * pixels_per_um) - mark // 2, int(x * pixels_per_um) + mark // 2 + 1):
            for row in range(height - 1 - int(y * pixels_per_um) - mark // 2, height - int(y * pixels_per_um) + mark // 2):
                if 0 <= row < height and 0 <= column < width:
                    worst[row][column] = max(worst[row][column], share)
    rows = []
    for line in worst:
        pixels = []
        for share in line:
            pixels.extend((24, 24, 24) if share < 0 else colour(share / (SCALE * limit)))
        rows.append(pixels)
    for _ in range(12):
        rows.append([value for column in range(width) for value in colour(column / (width - 1))])
    write_png(png, width, height + 12, rows)
    top = max(points, key=lambda point: point[2])
    print(f"ir_map.py: {net} worst {top[2]:.2f}% at ({top[0]:.1f}, {top[1]:.1f}) um, {len(points)} points, {png}")


if __name__ == "__main__":
    main()
