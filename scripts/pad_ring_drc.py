#!/usr/bin/env python3
"""Pad ring DRC: the kit's rule decks on the frame between the core and the die edge.

The sign-off's DRC reads no cut inside the kit's pad cells, and a release run
of a design of this size leaves the kit's extra rules out. This check cuts the
frame that holds the seal ring, the bond pads, the I/O cells, the core ring and
the pads' joins out of the streamed layout, 3 um short of the core rows, and
runs the kit's main deck and its extra rules (run_drc.py, without density and
antenna rules, which a cut layout can't judge) on it.

The kit's deck runs TM2.bR (space of 5 um beside a TopMetal2 line wider than
5 um over a parallel run of more than 50 um), but it did not flag the 4 um
between the core ring's sides on the layout of release 1.5. The check
therefore also measures TM2.bR itself on the frame's TopMetal2 (drawing
layer): each space under 5 um with a parallel run of more than 50 um, where
one side's edge runs along a part of a line wider than 5 um for more than
50 um. The core's TopMetal2 straps are 4 um wide, so the frame holds every
wide TopMetal2 line.

Every marker fails the check, with two exceptions that the report counts by
rule:
- a marker that reaches the band of 1 um on each side of the inner cut line,
  where the cut itself leaves short wires and cut vias; that band lies in the
  gap between the core ring and the core rows, and the sign-off's own DRC
  reads it in the whole layout;
- a marker of a pad rule (Pad.*) that lies wholly inside the drawing of one
  I/O cell and the bond pad that abuts it, both the kit's cells, placed as
  the kit's bond pad is meant to meet its I/O cell; the sign-off notes such
  markers of Pad.fR and does not count them.

--fault adds a TopVia2 cut of 1.0 um on the first core supply pad's supply
pin, beside the pad's own cuts, and two TopMetal2 bars of 10 by 60 um, 4 um
apart, between the first two bond pads of the south side; the check must
fail on TM2.bR and TV2.a.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

CUT_GAP = 3.0  # um between the core rows and the cut line
CUT_BAND = 1.0  # um on each side of the cut line
TOP_VIA2 = (133, 0)
TOP_METAL2 = (134, 0)
WIDE_LINE = 5.0  # um, TM2.bR: a line wider than this
WIDE_SPACE = 5.0  # um, its space
WIDE_RUN = 50.0  # um, over a parallel run of more than this
BOND_PAD = "bondpad_70x70"
IO_CELL = "sg13g2_IOPad"
ROW_HEIGHT = 3.78  # um, the core site's height
SUPPLY_PAD = "sg13g2_IOPadVdd"
SUPPLY_PIN_CENTRE = db.DPoint(40.0, 149.0)  # um in the supply pad, on its own TopMetal2 pin


def message(text):
    print(f"pad_ring_drc: {text}", flush=True)


def fail(text):
    message(f"FAIL {text}")
    sys.exit(1)


def read_def(path):
    """Die box and core row box, in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} gives no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1))
    die = db.DBox(*[int(v) * scale for v in die.groups()])
    rows = db.DBox()
    for row in re.finditer(r"^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        rows += db.DBox(x * scale, y * scale, (x + count * step) * scale, y * scale + ROW_HEIGHT)
    if rows.empty():
        fail(f"{path} has no core rows")
    return die, rows


def cut_frame(gds, output, die, cut_box, fault):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    pieces = [db.DBox(die.left, die.bottom, cut_box.left, die.top),
              db.DBox(cut_box.right, die.bottom, die.right, die.top),
              db.DBox(cut_box.left, die.bottom, cut_box.right, cut_box.bottom),
              db.DBox(cut_box.left, cut_box.top, cut_box.right, die.top)]
    # Each I/O cell with the bond pad that it touches, as drawn: the cells'
    # drawings reach 0.62 um past their outlines.
    cells = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith(IO_CELL)]
    bonds = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == BOND_PAD]
    pads = []
    for cell in cells:
        touching = [bond for bond in bonds if bond.touches(cell)]
        if len(touching) != 1:
            fail(f"the I/O cell at {cell} touches {len(touching)} bond pads")
        pads.append(cell + touching[0])
    frame = layout.create_cell(f"{top.name}_frame")
    for piece in pieces:
        clip = layout.clip(top.cell_index(), piece.to_itype(dbu))
        frame.insert(db.CellInstArray(clip, db.Trans()))
    if fault:
        supply = sorted((inst.dcplx_trans for inst in top.each_inst() if inst.cell.name == SUPPLY_PAD),
                        key=lambda trans: (trans.disp.x, trans.disp.y))
        if not supply:
            fail(f"no {SUPPLY_PAD} to plant the fault on")
        point = supply[0] * SUPPLY_PIN_CENTRE
        box = db.DBox(point.x - 0.5, point.y - 0.5, point.x + 0.5, point.y + 0.5)
        frame.shapes(layout.layer(*TOP_VIA2)).insert(box.to_itype(dbu))
        message(f"fault: a 1.0 um TopVia2 cut at ({point.x:.2f}, {point.y:.2f}) on a supply pad's own cuts")
        bonds = sorted((inst.dbbox() for inst in top.each_inst() if inst.cell.name == BOND_PAD
                        and inst.dbbox().bottom < die.bottom + die.height() / 4
                        and inst.dbbox().left > die.left + die.width() / 4), key=lambda box: box.left)
        if len(bonds) < 2 or bonds[1].left - bonds[0].right < 40.0:
            fail("no gap of 40 um between two bond pads of the south side for the fault")
        left = bonds[0].right + (bonds[1].left - bonds[0].right - 24.0) / 2
        for x in (left, left + 14.0):
            bar = db.DBox(x, bonds[0].bottom + 5.0, x + 10.0, bonds[0].bottom + 65.0)
            frame.shapes(layout.layer(*TOP_METAL2)).insert(bar.to_itype(dbu))
        message(f"fault: two TopMetal2 bars of 10 x 60 um, 4 um apart, from x = {left:.2f} um")
    layout.delete_cell(top.cell_index())
    layout.write(output)
    return frame.name, pads


def run_decks(frame_gds, top_name, run_dir, threads, tables):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
    runner = kit / "tech" / "drc" / "run_drc.py"
    if not runner.exists():
        fail(f"the kit's DRC runner {runner} is missing")
    python = os.environ.get("PYTHON_EXE", "python3")
    # The runner splits the main deck by table over --mp processes and gives
    # each of them the thread count of --density_thr.
    command = [python, str(runner), f"--path={frame_gds}", f"--topcell={top_name}", f"--run_dir={run_dir}",
               f"--mp={threads}", "--density_thr=2", "--no_density"]
    command += [f"--table={table}" for table in tables]
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    start = time.time()
    with open(run_dir / "run_drc.log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    message(f"the kit's decks took {time.time() - start:.0f} s, exit {result.returncode} "
            f"({' '.join(command[1:])})")
    return result.returncode


def to_top(database, cell_id, seen=()):
    """The transformations that take a report cell's markers to the top cell."""
    if cell_id in seen:
        fail(f"report cell {cell_id} refers to itself")
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    return [above * reference.trans for reference in references
            for above in to_top(database, reference.parent_cell_id, seen + (cell_id,))]


def value_box(value):
    for test, get in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_box", "box"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def read_markers(run_dir):
    """Every marker of every report, as (rule, box in um in the top cell)."""
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        fail(f"the kit's decks wrote no report in {run_dir}")
    markers = []
    decks = []
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        decks.append((report.name, database.num_items()))
        transforms = {}
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            if item.cell_id() not in transforms:
                transforms[item.cell_id()] = to_top(database, item.cell_id())
            boxes = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
            if not rule or not boxes:
                fail(f"{report.name}: a marker that can't be read: {rule} {[v.to_s() for v in item.each_value()]}")
            box = db.DBox()
            for part in boxes:
                box += part
            for trans in transforms[item.cell_id()]:
                markers.append((rule, trans * box))
    return decks, markers


def wide_line_space(frame_gds, top_name):
    """TM2.bR measured on the frame's TopMetal2, as (rule, box in um)."""
    layout = db.Layout()
    layout.read(str(frame_gds))
    top = layout.cell(top_name)
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2))).merged()
    if metal.is_empty():
        fail(f"{frame_gds} has no TopMetal2")
    half = round(WIDE_LINE / 2 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()
    run = round(WIDE_RUN / dbu) + 1
    pairs = metal.space_check(round(WIDE_SPACE / dbu), False, db.Metrics.Projection, None, run, None)
    markers = []
    for pair in pairs.each():
        along = max(sum(edge.length() for edge in (db.Edges([side]) & wide_edges).each())
                    for side in (pair.first, pair.second))
        if along >= run:
            markers.append(("TM2.bR", pair.bbox().to_dtype(dbu)))
    message(f"TM2.bR measured here: {pairs.count()} TopMetal2 spaces under {WIDE_SPACE} um over more than "
            f"{WIDE_RUN} um, {len(markers)} of them beside a line wider than {WIDE_LINE} um")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--table", action="append", default=[],
                        help="run only these tables of the main deck, and not the extra rules")
    parser.add_argument("--fault", action="store_true")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.def_file):
        if not pathlib.Path(path).exists():
            fail(f"{path} is missing")
    work = pathlib.Path(arguments.dir).resolve()
    run_dir = work / "drc"
    if run_dir.exists():
        for old in run_dir.iterdir():
            old.unlink()
    run_dir.mkdir(parents=True, exist_ok=True)

    die, rows = read_def(arguments.def_file)
    cut_box = rows.enlarged(CUT_GAP, CUT_GAP)
    message(f"die {die.width():.1f} um square, cut {CUT_GAP} um outside the core rows at "
            f"{cut_box.left:.2f} to {cut_box.right:.2f} um")

    frame_gds = work / "frame.gds"
    start = time.time()
    top_name, boxes = cut_frame(arguments.gds, str(frame_gds), die, cut_box, arguments.fault)
    if not boxes:
        fail("the layout has no pads")
    message(f"cut the frame {top_name} in {time.time() - start:.0f} s, {len(boxes)} pads with their bond pads")

    code = run_decks(frame_gds, top_name, run_dir, arguments.threads, arguments.table)
    decks, markers = read_markers(run_dir)
    message(f"{len(decks)} reports read, {sum(count for _, count in decks)} markers in them, "
            f"{len(markers)} in the top cell")
    markers += wide_line_space(frame_gds, top_name)

    band_outer = cut_box.enlarged(CUT_BAND, CUT_BAND)
    counted = {}
    at_cut = {}
    in_pads = {}
    for rule, box in markers:
        # Nothing lies inside the cut, so a marker that touches the outer edge
        # of the band reaches into it.
        if band_outer.touches(box):
            at_cut.setdefault(rule, []).append(box)
        elif rule.startswith("Pad.") and any(pad.contains(box.p1) and pad.contains(box.p2) for pad in boxes):
            in_pads.setdefault(rule, []).append(box)
        else:
            counted.setdefault(rule, []).append(box)

    with open(work / "markers.txt", "w") as listing:
        for title, group in (("counted", counted), ("at the cut", at_cut), ("inside a pad and its bond pad", in_pads)):
            for rule in sorted(group):
                for box in group[rule]:
                    listing.write(f"{title}\t{rule}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")
    for rule in sorted(at_cut):
        message(f"not counted: {len(at_cut[rule])} {rule} at the cut line")
    for rule in sorted(in_pads):
        message(f"not counted: {len(in_pads[rule])} {rule} inside a pad and its bond pad")
    for rule in sorted(counted):
        places = "; ".join(f"({b.center().x:.2f}, {b.center().y:.2f})" for b in counted[rule][:3])
        message(f"{len(counted[rule])} {rule} at {places}{' and more' if len(counted[rule]) > 3 else ''}")
    if code != 0 and not markers:
        fail(f"the kit's decks exited with {code} and gave no marker (see {run_dir / 'run_drc.log'})")
    if counted:
        fail(f"{sum(len(v) for v in counted.values())} markers of {len(counted)} rules in the pad ring: "
             + ", ".join(sorted(counted)))
    message(f"PASS no marker in the pad ring ({len(markers)} read, "
            f"{sum(len(v) for v in at_cut.values())} at the cut, {sum(len(v) for v in in_pads.values())} inside pads)")


if __name__ == "__main__":
    main()
