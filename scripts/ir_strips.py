#!/usr/bin/env python3
"""IR drop along the SRAM pin edges"""

import argparse
import csv
import re
import sys

SIZES = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97), "RM_IHPSG13_2P_256x16_c2_bm_bist": (419.95, 136.97)}


def sram_strips(def_path, halo, depth):
    """Each SRAM's pin edge strip (the pins lie on the bottom edge in R0)."""
    strips = []
    with open(def_path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"- (\S+) (RM_IHPSG13_2P_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        width, height = SIZES[master]
        x0, y0 = int(x) / units, int(y) / units
        if orient in ("MX", "FS"):
            low, high = y0 + height + halo, y0 + height + halo + depth
        else:
            low, high = y0 - halo - depth, y0 - halo
        strips.append((name, x0, low, x0 + width, high))
    if len(strips) != 6:
        sys.exit(f"ir_strips: {def_path} holds {len(strips)} SRAMs, not 6")
    return strips


def wire_usage(def_path, strips, layers):
    """Signal wire length on each layer inside each strip, over its track length."""
    with open(def_path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    length = {(strip[0], layer): 0.0 for strip in strips for layer in layers}
    segment = re.compile(r"(?:ROUTED|NEW) (\S+)(?: \S+)? \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)")
    for match in segment.finditer(nets):
        layer = match.group(1)
        if layer not in layers or match.group(4) == "MASK":
            continue
        x0, y0 = float(match.group(2)) / units, float(match.group(3)) / units
        x1 = x0 if match.group(4) == "*" else float(match.group(4)) / units
        y1 = y0 if match.group(5) in ("*", ")") else float(match.group(5).rstrip(")")) / units
        for name, sx0, sy0, sx1, sy1 in strips:
            if x0 == x1 and sx0 <= x0 <= sx1:
                overlap = min(max(y0, y1), sy1) - max(min(y0, y1), sy0)
            elif y0 == y1 and sy0 <= y0 <= sy1:
                overlap = min(max(x0, x1), sx1) - max(min(x0, x1), sx0)
            else:
                continue
            if overlap > 0:
                length[(name, layer)] += overlap
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout whose SRAM placements give the strips")
    parser.add_argument("tables", nargs="+", metavar="LABEL=NET.voltage.csv", help="IR tables of the sign-off")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--depth", type=float, default=60.0)
    parser.add_argument("--usage", metavar="DEF", help="also give the signal wire use of Metal2 and Metal4 from this routed DEF")
    parser.add_argument("--pitch", type=float, default=0.48, help="track pitch of Metal2 and Metal4 in um")
    args = parser.parse_args()

    strips = sram_strips(args.def_file, args.halo, args.depth)
    results = {}
    for entry in args.tables:
        label, _, path = entry.partition("=")
        worst = {strip[0]: 0.0 for strip in strips}
        mean = {strip[0]: [0.0, 0] for strip in strips}
        chip = 0.0
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                x, y, voltage = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                drop = voltage if args.ground else args.supply - voltage
                chip = max(chip, drop)
                for name, x0, y0, x1, y1 in strips:
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        worst[name] = max(worst[name], drop)
                        mean[name][0] += drop
                        mean[name][1] += 1
        results[label] = (worst, mean, chip)

    # one row per strip, worst and mean drop in mV for each table
    labels = [entry.partition("=")[0] for entry in args.tables]
    print("strip," + ",".join(f"{label} worst mV,{label} mean mV" for label in labels))
    for name, *_ in strips:
        cells = []
        for label in labels:
            worst, mean, _ = results[label]
            total, count = mean[name]
            cells.append(f"{1000 * worst[name]:.2f},{1000 * total / max(count, 1):.2f}")
        print(f"{name}," + ",".join(cells))
    print("chip," + ",".join(f"{1000 * results[label][2]:.2f}," for label in labels))

    # vertical track use in front of the pins
    if args.usage:
        layers = ("Metal2", "Metal4")
        length = wire_usage(args.usage, strips, layers)
        print("strip," + ",".join(f"{layer} use %" for layer in layers))
        for name, x0, y0, x1, y1 in strips:
            tracks = (x1 - x0) / args.pitch * (y1 - y0)
            print(f"{name}," + ",".join(f"{100 * length[(name, layer)] / tracks:.1f}" for layer in layers))


if __name__ == "__main__":
    main()
