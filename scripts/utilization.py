#!/usr/bin/env python3
# Core utilization of a layout

import argparse
import os
import re
import signal
import sys

TARGET_PCT = 53.0


class Unparsed(Exception):
    pass


def read_lef(path, masters, sites):
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                entry = {"class": None, "size": None}
                (masters if words[0] == "MACRO" else sites)[name] = entry
            elif name and words[0] == "CLASS":
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                entry["size"] = (float(match.group(1)), float(match.group(2)))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None


def statements(handle):
    # DEF statements end with ';', which may be lines apart, and a section
    # ends with an END line that has none
    words = []
    for line in handle:
        if line.startswith("END "):
            if words:
                yield words
                words = []
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                    continue
                elif words[0] == "-":
                    if len(words) < 3 or words[2] in ("-", "+"):
                        raise Unparsed(f"component: {' '.join(words[:6])}")
                    status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                    components.append((words[1], words[2], status))
                    continue
                else:
                    raise Unparsed(f"in COMPONENTS: {' '.join(words[:8])}")
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                try:
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11]) if len(words) > 11 else 0
                    step_y = int(words[12]) if len(words) > 12 else 0
                except (IndexError, ValueError):
                    raise Unparsed(f"row: {' '.join(words)}")
                rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None:
        raise Unparsed("no UNITS DISTANCE MICRONS line")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Standard-cell and macro area over core area of a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF files, in order")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="largest utilization that passes, in percent")
    parser.add_argument("--fault", action="store_true", help="take the core 10%% narrower, as an outline that is too small")
    parser.add_argument("--time-limit", type=int, default=300, help="seconds before the check gives up")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(f"utilization: {'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    def give_up(text):
        print(f"utilization: FAIL {text}")
        print(f"{passed} passed, {failed + 1} failed")
        sys.exit(1)

    def out_of_time(signum, frame):
        give_up(f"no result within {args.time_limit} s")

    signal.signal(signal.SIGALRM, out_of_time)
    signal.alarm(args.time_limit)

    # Read the views
    print(f"utilization: {args.def_file}")
    masters = {}
    sites = {}
    if not args.lef:
        give_up("no LEF file given")
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            give_up(f"{path} is missing")
    try:
        for path in args.lef:
            read_lef(path, masters, sites)
        units, rows, components = read_def(args.def_file)
    except (Unparsed, ValueError) as error:
        give_up(f"unparsed line: {error}")
    print(f"utilization: {len(masters)} masters, {len(rows)} rows, {len(components)} components")

    # Find the core
    if not rows:
        give_up("the DEF has no rows, so no core")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_size = sites.get(site, {}).get("size")
        if site_size is None:
            give_up(f"row site {site} is in no LEF")
        width = (count_x - 1) * step_x / units + site_size[0]
        height = (count_y - 1) * step_y / units + site_size[1]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + width)
        top = max(top, y / units + height)
    core_width = right - left
    core_height = top - bottom
    if args.fault:
        core_width *= 0.9
        print("utilization: fault planted, the core is taken 10% narrower")
    core_area = core_width * core_height

    # Add up the cells
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    cells = 0
    macros = 0
    spares = 0
    spacers = {"fill": [0, 0.0], "decap": [0, 0.0]}
    unknown = set()
    unplaced = 0
    for name, master, status in components:
        entry = masters.get(master)
        if entry is None or entry["size"] is None:
            unknown.add(master)
            continue
        kind = entry["class"] or ""
        area = entry["size"][0] * entry["size"][1]
        if kind == "CORE SPACER":
            spacer = spacers["decap" if "decap" in master else "fill"]
            spacer[0] += 1
            spacer[1] += area
            continue
        if kind.startswith("CORE") and name.startswith("spare_"):
            spare_area += area
            spares += 1
        elif kind.startswith("CORE"):
            cell_area += area
            cells += 1
        elif kind.startswith("BLOCK"):
            macro_area += area
            macros += 1
        else:
            continue
        if status not in ("PLACED", "FIXED"):
            unplaced += 1
    if unknown:
        give_up(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    print(f"utilization: core {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2")
    print(f"utilization: {cells} standard cells of {cell_area:.0f} um2 (logic, clock tree, repair, tie and"
          f" antenna cells), {macros} macros of {macro_area:.0f} um2")
    print(f"utilization: left out as spare cells, {spares} cells of {spare_area:.0f} um2 (spare_*)")
    print(f"utilization: left out as physical-only, {spacers['decap'][0]} decap cells of {spacers['decap'][1]:.0f} um2"
          f" and {spacers['fill'][0]} fill cells of {spacers['fill'][1]:.0f} um2")

    # Judge
    verdict(unplaced == 0, f"{unplaced} cells or macros unplaced")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict(utilization <= args.target, f"utilization {utilization:.1f}% against at most {args.target:.0f}%")
    with_spares = 100.0 * (cell_area + macro_area + spare_area) / core_area
    print(f"utilization: {with_spares:.1f}% with the spare cells, which the target does not count")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
