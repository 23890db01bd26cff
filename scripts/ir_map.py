#!/usr/bin/env python3
"""IR drop map of one supply net from the sign-off voltage table."""

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    points = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        wanted = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]),
                               float(row["Voltage"]), row.get("Instance", "")))
            except (TypeError, ValueError):
                sys.exit(f"ir_map: {path}:{number}: cannot read {row}")
    if not points:
        sys.exit(f"ir_map: {path} has no points")
    return points


# map a drop from 0 to full scale onto blue, green, yellow and red
def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (0, 160, 80)), (0.66, (240, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


# 5 x 7 glyphs of the scale's labels, a row of five bits each
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def draw_text(pixels, x, y, text, size, ink=(230, 230, 230)):
    for glyph in text:
        rows = GLYPHS[glyph]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + row * size + dy][x + column * size + dx] = ink
        x += 6 * size


def add_scale(pixels, scale_mv, supply):
    """Append a colour bar with labels in mV and in % of the supply."""
    height = len(pixels)
    size = max(1, height // 250)
    bar = 12 * size
    label_width = 6 * size * len("00.0 mV 0.00%") + 4 * size
    margin = 7 * size
    background = (40, 40, 40)
    for line in pixels:
        line.extend([background] * (2 * size + bar + 3 * size + label_width))
    left = len(pixels[0]) - (bar + 3 * size + label_width)
    top, bottom = margin, height - margin
    for y in range(top, bottom):
        fraction = (bottom - 1 - y) / max(1, bottom - 1 - top)
        for x in range(left, left + bar):
            pixels[y][x] = colour(fraction)
    for step in range(5):
        fraction = step / 4
        y = bottom - 1 - round(fraction * (bottom - 1 - top))
        for x in range(left + bar, left + bar + 2 * size):
            pixels[y][x] = (230, 230, 230)
        millivolts = fraction * scale_mv
        label = f"{millivolts:4.1f} mV {100 * millivolts / 1000 / supply:.2f}%".lstrip()
        text_y = min(max(y - 3 * size, 0), height - 7 * size)
        draw_text(pixels, left + bar + 3 * size, text_y, label, size)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage of the corner")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--scale-mv", type=float, default=19.2, help="drop shown as full scale, in mV")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per tile")
    args = parser.parse_args()

    points = read_voltages(args.table)
    print(f"ir_map: {len(points)} pins read from {args.table}")

    def drop(voltage):
        return voltage if args.ground else args.supply - voltage

    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    columns = int((max(p[0] for p in points) - x0) / args.tile) + 1
    rows = int((max(p[1] for p in points) - y0) / args.tile) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, voltage, _ in points:
        column = int((x - x0) / args.tile)
        row = int((y - y0) / args.tile)
        value = drop(voltage)
        if worst[row][column] is None or value > worst[row][column]:
            worst[row][column] = value

    # draw north up, empty tiles dark grey
    scale = args.scale_mv / 1000.0
    pixels = []
    for row in reversed(range(rows)):
        line = [(40, 40, 40) if value is None else colour(value / scale) for value in worst[row]]
        line = [pixel for pixel in line for _ in range(args.zoom)]
        pixels.extend([list(line) for _ in range(args.zoom)])
    add_scale(pixels, args.scale_mv, args.supply)
    write_png(args.image, len(pixels[0]), len(pixels), pixels)

    top = max(points, key=lambda p: drop(p[2]))
    mean = sum(drop(p[2]) for p in points) / len(points)
    print(f"ir_map: worst drop {1000 * drop(top[2]):.2f} mV ({100 * drop(top[2]) / args.supply:.2f}%) "
          f"at {top[0]:.1f} {top[1]:.1f} um ({top[3]}), mean {1000 * mean:.2f} mV")
    print(f"ir_map: wrote {args.image}, {columns} x {rows} tiles of {args.tile} um, full scale {args.scale_mv} mV")


if __name__ == "__main__":
    main()
