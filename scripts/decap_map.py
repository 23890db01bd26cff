#!/usr/bin/env python3
# Decap density map of a layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import colour, draw_text, write_png  # noqa: E402


def read_components(path, farads):
    units = None
    die = None
    decaps = []
    macros = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        die = [int(value) for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or die is None or section is None:
        sys.exit(f"decap_map: {path} has no units, die area or components")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        master = match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if master in farads:
            decaps.append((x, y, farads[master]))
        elif master.startswith("RM_IHPSG13"):
            macros.append((x, y))
    return units, [value / units for value in die], decaps, macros


def main():
    parser = argparse.ArgumentParser(description="Draw the decap capacitance per tile of a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=FARADS",
                        help="decap master and its capacitance")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--scale", type=float, default=3.0, help="full scale in fF per um2")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per tile")
    args = parser.parse_args()

    farads = {}
    for entry in args.cell:
        name, _, value = entry.partition("=")
        farads[name] = float(value)
    if not farads:
        sys.exit("decap_map: no decap cell given")

    # Add up each tile
    _, (x0, y0, x1, y1), decaps, macros = read_components(args.def_file, farads)
    columns = int((x1 - x0) / args.tile) + 1
    rows = int((y1 - y0) / args.tile) + 1
    tiles = [[0.0] * columns for _ in range(rows)]
    for x, y, value in decaps:
        tiles[int((y - y0) / args.tile)][int((x - x0) / args.tile)] += value
    total = sum(value for _, _, value in decaps)
    print(f"decap_map: {len(decaps)} decap cells, {total * 1e9:.3f} nF, {len(macros)} macros")

    # Draw north up
    zoom = args.zoom
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            density = tiles[row][column] * 1e15 / (args.tile * args.tile)
            line.extend([colour(density / args.scale) if density > 0 else (0, 0, 0)] * zoom)
        for _ in range(zoom):
            pixels.append(list(line))

    # Add the scale in fF per um2
    size = max(1, len(pixels) // 250)
    for line in pixels:
        line.extend([(40, 40, 40)] * (40 * size))
    left = columns * zoom + 3 * size
    top, bottom = 7 * size, len(pixels) - 7 * size
    for y in range(top, bottom):
        fraction = (bottom - 1 - y) / max(1, bottom - 1 - top)
        for x in range(left, left + 12 * size):
            pixels[y][x] = colour(fraction)
    for step in range(4):
        fraction = step / 3
        y = bottom - 1 - round(fraction * (bottom - 1 - top))
        draw_text(pixels, left + 15 * size, min(max(y - 3 * size, 0), len(pixels) - 7 * size),
                  f"{fraction * args.scale:.1f}", size)
    write_png(args.image, len(pixels[0]), len(pixels), pixels)
    print(f"decap_map: wrote {args.image}")


if __name__ == "__main__":
    main()
