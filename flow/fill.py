#!/usr/bin/env python3
"""Tynset-EC fill"""

import argparse
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
GRID = 0.005
FILLER = 22
NO_FILL = 23
SLIT = 24

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

# Front-end layers that the active and poly fill keeps away from, with the
# larger of the two fill rules for each
FRONT_END = {
    (1, 0): 1.1,    # Activ
    (5, 0): 1.1,    # GatPoly
    (6, 0): 1.1,    # Cont
    (7, 21): 1.1,   # nSD block
    (14, 0): 1.1,   # pSD
    (26, 0): 1.1,   # TRANS
    (28, 0): 1.1,   # SalBlock
    (31, 0): 1.1,   # NWell
    (32, 0): 1.1,   # nBuLay
    (46, 21): 1.5,  # PWell block
}

METAL_SPACE = 0.42
METAL_FILL_SPACE = 0.6
METAL_TRANS_SPACE = 1.0
METAL_TILE = 40.0
FRONT_END_SPACE = 1.1
ACTIV_FILL_SPACE = 0.42
POLY_FILL_SPACE = 0.8
FRONT_END_TILE = 200.0
CELL_MARGIN = 1.5


def message(text):
    print(f"tynset: {text}", flush=True)


def fail(text):
    message(f"FAIL {text}")
    sys.exit(1)


def shapes(layout, cell, layer, recursive=True):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def sized(region, distance_um, dbu):
    return region.sized(round(distance_um / dbu), 5)


def inner_area(layout, top):
    seal = shapes(layout, top, EDGE_SEAL).merged()
    holes = sorted(seal.holes().each(), key=lambda polygon: polygon.area(), reverse=True)
    if not holes:
        fail("the seal ring encloses no area")
    return db.Region(holes[0])


def tiles(area, step, cut, dbu):
    box = area.bbox()
    step = round(step / dbu)
    cut = round(cut / dbu)
    lines = db.Region()
    for x in range(box.left, box.right, step):
        lines.insert(db.Box(x, box.bottom, x + cut, box.top))
    for y in range(box.bottom, box.top, step):
        lines.insert(db.Box(box.left, y, box.right, y + cut))
    return area - lines


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, FILLER)).insert(db.DBox(*box).to_itype(layout.dbu))
    return cell


def place(top, region, cell, footprint, step, dbu):
    box = db.DBox(*footprint).to_itype(dbu)
    top.fill_region(region, cell.cell_index(), box,
                    db.Vector(round(step[0] / dbu), 0), db.Vector(0, round(step[1] / dbu)),
                    None, None, db.Vector(), None)

    # Snap the fill to the manufacturing grid
    # Each polygon's best origin can fall between grid points. The keep-outs
    # are one grid step wider than the rules, so the snap breaks none.
    grid = round(GRID / dbu)
    placed = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    for instance in placed:
        array = instance.cell_inst
        offset = array.trans.disp
        array.trans = db.Trans(db.Vector(grid * round(offset.x / grid), grid * round(offset.y / grid)))
        instance.cell_inst = array
    return sum(instance.cell_inst.size() for instance in placed)


def clear_conflicts(layout, top, layers, cells):
    # Remove the fill that breaks a fill spacing
    # The fill places each part of a free polygon on a grid of its own, so
    # squares of two parts can meet closer than the rule at their corners.
    # The few that do are taken out, together with the square they face.
    dbu = layout.dbu
    names = {cell.cell_index() for cell in cells}
    removed = 0
    for attempt in range(3):
        markers = db.Region()
        for layer, space in layers:
            markers += shapes(layout, top, (layer, FILLER)).space_check(round(space / dbu)).polygons()
        if markers.is_empty():
            return removed
        for marker in markers.each():
            box = marker.bbox().enlarged(db.Vector(1, 1))
            for instance in list(top.each_touching_inst(box)):
                if instance.cell_index not in names:
                    continue
                array = instance.cell_inst
                cell_box = layout.cell(array.cell_index).bbox()
                places = [array.trans.disp]
                if array.is_regular_array():
                    places = [array.trans.disp + array.a * i + array.b * j
                              for i in range(array.na) for j in range(array.nb)]
                instance.delete()
                for place_at in places:
                    if cell_box.moved(place_at).touches(box):
                        removed += 1
                    else:
                        top.insert(db.CellInstArray(array.cell_index, db.Trans(place_at)))
    fail(f"fill spacing still broken after removing {removed} fill cells")


def top_instances(layout, top, skip):
    outlines = db.Region()
    memories = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in skip:
            continue
        outlines.insert(instance.bbox())
        if name.startswith("RM_IHPSG13"):
            memories.insert(instance.bbox())
    return outlines.merged(), memories.merged()


def fill_metals(layout, top, area, memories):
    dbu = layout.dbu
    trans = sized(shapes(layout, top, TRANS), METAL_TRANS_SPACE + GRID, dbu)
    blocked = shapes(layout, top, NO_METAL_FILL) + trans
    for name, number in METALS:
        start = time.time()
        metal = shapes(layout, top, (number, 0)) + shapes(layout, top, (number, 2))
        keepout = sized(metal, METAL_SPACE + GRID, dbu) + blocked
        keepout += shapes(layout, top, (number, NO_FILL)) + shapes(layout, top, (number, SLIT))
        # Leave the SRAMs' own layers to them, because their arrays already
        # meet the density rules.
        if name != "Metal5":
            keepout += sized(memories, METAL_SPACE + GRID, dbu)
        # Cut the free area into tiles, since the fill is far faster on
        # small polygons. Each tile takes its own grid origin.
        free = tiles(area - keepout, METAL_TILE, METAL_FILL_SPACE + 2 * GRID, dbu)

        # Place 2 um squares, then 1 um squares where those do not fit
        large = fill_cell(layout, f"tynset_fill_{name.lower()}_2u", [(number, (0, 0, 2.0, 2.0))])
        count = place(top, free, large, (0, 0, 2.0, 2.0), (3.0, 3.0), dbu)
        placed = shapes(layout, top, (number, FILLER))
        rest = free - sized(placed, METAL_FILL_SPACE + GRID, dbu)
        small = fill_cell(layout, f"tynset_fill_{name.lower()}_1u", [(number, (0, 0, 1.0, 1.0))])
        count += place(top, rest, small, (0, 0, 1.0, 1.0), (1.0 + METAL_FILL_SPACE,) * 2, dbu)
        removed = clear_conflicts(layout, top, [(number, METAL_SPACE)], [large, small])
        message(f"{name} fill: {count - removed} squares in {time.time() - start:.0f} s, "
                f"{removed} removed for spacing")


def fill_front_end(layout, top, area, outlines, seal_cells):
    dbu = layout.dbu
    start = time.time()
    keepout = sized(outlines, CELL_MARGIN + GRID, dbu)
    for layer, distance in FRONT_END.items():
        near = shapes(layout, top, layer, recursive=False)
        for cell in seal_cells:
            near += shapes(layout, cell, layer)
        keepout += sized(near, distance + GRID, dbu)
    free = tiles(area - keepout, FRONT_END_TILE, FRONT_END_SPACE + 2 * GRID, dbu)

    # Place an active square and a poly square side by side, then smaller
    # pairs where those do not fit
    count = 0
    cells = []
    for size in (4.5, 2.0):
        cell = fill_cell(layout, f"tynset_fill_activ_poly_{size:g}u".replace(".", "p"),
                         [(1, (0, 0, size, size)), (5, (size + FRONT_END_SPACE, 0, 2 * size + FRONT_END_SPACE, size))])
        cells.append(cell)
        width = 2 * size + FRONT_END_SPACE
        count += place(top, free, cell, (0, 0, width, size), (width + FRONT_END_SPACE, size + 1.0), dbu)
        placed = shapes(layout, top, (1, FILLER)) + shapes(layout, top, (5, FILLER))
        free = free - sized(placed, FRONT_END_SPACE + GRID, dbu)
    removed = clear_conflicts(layout, top, [(1, ACTIV_FILL_SPACE), (5, POLY_FILL_SPACE)], cells)
    message(f"Activ and GatPoly fill: {count - removed} pairs in {time.time() - start:.0f} s, "
            f"{removed} removed for spacing")


def global_density(layout, top, number, die):
    layer = shapes(layout, top, (number, 0)) + shapes(layout, top, (number, FILLER))
    return layer.merged().area() / die.area()


def fill_gds(input_file, output_file):
    layout = db.Layout()
    layout.read(input_file)
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{input_file} has {len(top)} top cells")
    top = top[0]

    area = inner_area(layout, top)
    seal_cells = [layout.cell(index) for index in top.each_child_cell()
                  if layout.cell(index).name.startswith("sealring")]
    skip = {cell.name for cell in seal_cells}
    skip.update(layout.cell(index).name for index in top.each_child_cell()
                if "FILL_CELL" in layout.cell(index).name)
    outlines, memories = top_instances(layout, top, skip)
    message(f"fill area {area.area() * layout.dbu ** 2 / 1e6:.2f} mm2, "
            f"cells cover {outlines.area() * layout.dbu ** 2 / 1e6:.2f} mm2")

    fill_front_end(layout, top, area, outlines, seal_cells)
    fill_metals(layout, top, area, memories)

    # Check the global densities that the fill is there for
    die = top.bbox()
    for name, number, minimum in (("Activ", 1, 0.35), ("GatPoly", 5, 0.15)):
        density = global_density(layout, top, number, die)
        message(f"{name} density {100 * density:.2f}% (at least {100 * minimum:.0f}%)")
        if density < minimum:
            fail(f"{name} fill leaves the density under {100 * minimum:.0f}%")
    layout.write(output_file)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    fill_gds(arguments.input, arguments.output)


if __name__ == "__main__":
    main()
