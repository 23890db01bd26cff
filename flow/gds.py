#!/usr/bin/env python3
"""Tynset-EC stream-out"""

import argparse
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as db

import fill


def message(text):
    print(f"tynset: {text}", flush=True)


def fail(text):
    message(f"FAIL {text}")
    sys.exit(1)


def merge(def_file, lefs, gds_files, map_file, output):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    # Take every cell from the kit's GDS, never from its LEF outline.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)

    top = layout.top_cells()
    if len(top) != 1:
        fail(f"the DEF gives {len(top)} top cells")
    top = top[0]

    # Check that every cell placed by the layout has a drawing.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no drawing in the kit's GDS, first {sorted(empty)[:5]}")

    layout.write(output)
    return top.name, top.dbbox()


def kit_script(name, arguments, input_file=None):
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / name)]
    for key, value in arguments:
        command += ["-rd", key if value is None else f"{key}={value}"]
    if input_file:
        command.append(input_file)
    start = time.time()
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"{name} exited with {result.returncode}")
    message(f"{name} took {time.time() - start:.0f} s")
    return result.stdout


def check(gds_file, top_name, die):
    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [top_name]:
        fail(f"{gds_file} has top cells {names}, not {top_name}")
    box = tops[0].dbbox()
    if not box.contains(die.p1) or not box.contains(die.p2):
        fail(f"{gds_file} spans {box}, less than the die {die}")
    message(f"{gds_file} opens with top cell {top_name}, {layout.cells()} cells, {box.width():.1f} x {box.height():.1f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    merged = str(work / "merged.gds")
    sealed = str(work / "sealed.gds")

    # Merge the layout with the kit's cells, SRAMs and pads
    start = time.time()
    top_name, die = merge(arguments.def_file, arguments.lef, arguments.gds, arguments.map, merged)
    message(f"merged {top_name} ({die.width():.1f} x {die.height():.1f} um) in {time.time() - start:.0f} s")

    # Add the seal ring along the die edge
    kit_script("sealring.py", [("width", die.width()), ("height", die.height()),
                               ("offset_x", die.left), ("offset_y", die.bottom),
                               ("input", merged), ("output", sealed)])
    check(sealed, top_name, die)

    # Fill the top metals with the kit's script
    # The kit's script leaves the routed core short of Metal1 to Metal5 and
    # takes far too long for Activ and GatPoly on a die of this size, so the
    # lower layers get a fill of their own.
    top_metals = str(work / "top_metals.gds")
    kit_script("filler.py", [("output_file", top_metals), ("no_activ", None), ("no_metal", None)], sealed)

    # Fill Activ, GatPoly and Metal1 to Metal5
    start = time.time()
    fill.fill_gds(top_metals, arguments.output)
    message(f"fill took {time.time() - start:.0f} s")
    check(arguments.output, top_name, die)


if __name__ == "__main__":
    main()
