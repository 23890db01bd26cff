#!/usr/bin/env python3
# Supply grid current density

import argparse
import csv
import math
import os
import re
import signal
import statistics
import sys
import time
from collections import defaultdict, namedtuple

NETS = ("VDD", "VSS")
CLASSES = ("rails", "via stacks", "core straps", "SRAM straps", "pin-edge straps", "core ring", "ring joins",
           "strap ends", "pad connections")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
TURNED = ("W", "E", "FW", "FE")
KIND_RANK = {"wire": 0, "via metal": 1, "pin": 2}
BUCKET = 10000
PIN_BUCKET = 4000

# The solver ties a via array to the nearest node of each of its two layers.
# That node can lie a few nanometres outside the array, or up to half the
# node spacing of a wide top-metal shape away, so a via row is matched to an
# array within the near reach, else to the nearest array within the far one
# (DB units).
VIA_REACH = 500
VIA_FAR_REACH = 10000

Result = namedtuple("Result", "layer ratio density current size row shape owner")
started = time.time()


class Unparsed(Exception):
    pass


def say(text):
    print(f"current_density: {text}", flush=True)


def give_up(text):
    print(f"current_density: FAIL {text}", flush=True)
    sys.exit(1)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unparsed(f"{where}: '{word}' is not a number")


def rect(values, where):
    if values and values[0] == "MASK":
        values = values[2:]
    if len(values) != 4:
        raise Unparsed(f"{where}: RECT {' '.join(values)}")
    return tuple(number(value, where) for value in values)


# Technology and cell views

def lef_statements(path):
    # A statement without ';' opens or closes a block
    pending = []
    start = 0
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending:
                start = line_number
            pending += words
            if pending[0] in ("RECT", "POLYGON", "DCCURRENTDENSITY", "WIDTH", "TABLEENTRIES") and pending[-1] != ";":
                continue
            yield f"{path}:{start}", [word for word in pending if word != ";"], pending[-1] == ";"
            pending = []
    if pending:
        raise Unparsed(f"{path}:{start}: no end to '{' '.join(pending)}'")


def read_tech_lef(path, layers, vias):
    layer = via = block = None
    for where, words, closed in lef_statements(path):
        if block is not None:
            if words == ["END", block]:
                block = None
        elif layer is None and via is None:
            if closed or words[0] == "END":
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None, "limit": None, "order": len(layers)}
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = defaultdict(list)
            elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS",
                             "SPACING", "ARRAY", "BEGINEXT"):
                block = words[0] if len(words) == 1 else words[1]
            else:
                raise Unparsed(f"{where}: {' '.join(words)}")
        elif words[0] == "END" and words[1:] == [layer or via]:
            layer = via = None
        elif layer is not None:
            if words[0] == "TYPE":
                layers[layer]["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE":
                    raise Unparsed(f"{where}: only one DCCURRENTDENSITY AVERAGE value is read: {' '.join(words)}")
                layers[layer]["limit"] = number(words[2], where)
        elif words[0] == "LAYER":
            via_layer = words[1]
        elif words[0] == "RECT":
            vias[via][via_layer].append(rect(words[1:], where))
        elif words[0] == "POLYGON":
            raise Unparsed(f"{where}: via polygons are not read")


def read_cell_lef(path, masters, sites):
    macro = pin = site = layer = None
    in_port = in_obs = False
    for where, words, closed in lef_statements(path):
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
            elif words[0] == "SITE" and len(words) == 2 and not closed:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (number(words[1], where), number(words[3], where))
            elif site and words == ["END", site]:
                site = None
            continue
        entry = masters[macro]
        if in_port or in_obs:
            if words[0] == "END":
                in_port = in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif in_obs:
                continue
            elif words[0] == "RECT":
                entry["pins"][pin].append((layer, rect(words[1:], where)))
            elif words[0] == "POLYGON":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) < 6 or len(values) % 2:
                    raise Unparsed(f"{where}: {' '.join(words)}")
                xs = [number(value, where) for value in values[0::2]]
                ys = [number(value, where) for value in values[1::2]]
                entry["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] in ("VIA", "ITERATE"):
                raise Unparsed(f"{where}: pin {pin} of {macro} has a {words[0]}, which is not read")
        elif words[0] == "CLASS":
            entry["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unparsed(f"{where}: {' '.join(words)}")
            entry["size"] = (number(words[1], where), number(words[3], where))
        elif words[0] == "ORIGIN":
            entry["origin"] = (number(words[1], where), number(words[2], where))
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
        elif words[0] == "PORT" and pin is not None:
            in_port = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "END" and words[1:] == [macro]:
            macro = None


# Layout

def def_statements(path):
    # Sections end with an END line without ';'. Reading stops at the signal
    # nets, which the supply grid does not use.
    words = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                return
            tokens = line.split()
            if not words and len(tokens) == 2 and tokens[0] == "END":
                yield tokens
                continue
            for token in tokens:
                if token == ";":
                    yield words
                    words = []
                elif token.endswith(";") and not token.startswith("("):
                    words.append(token[:-1])
                    yield words
                    words = []
                else:
                    words.append(token)
    if words:
        yield words


def turn(x, y, orient, width=0, height=0):
    # Placement puts the lower left corner of the turned outline on the point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def outline(master, place, orient, units):
    width, height = master["size"]
    if orient in TURNED:
        width, height = height, width
    return (place[0], place[1], place[0] + width * units, place[1] + height * units)


def point(words, index, last, where):
    # ( x y [extension] ), where '*' repeats the last value
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise Unparsed(f"{where}: point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), int(values[2]) if len(values) == 3 else 0, end + 1


def generated_via(words, where):
    fields = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unparsed(f"{where}: {' '.join(words)}")
        key = words[index + 1]
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        fields[key] = values
    if "PATTERN" in fields:
        raise Unparsed(f"{where}: via cut patterns are not read")
    try:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise Unparsed(f"{where}: {' '.join(words)}")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bx, by = origin_x + offsets[0], origin_y + offsets[1]
    tx, ty = origin_x + offsets[2], origin_y + offsets[3]
    return {
        "cut": cut, "cuts": rows * columns, "bottom": bottom, "top": top,
        "metal": {
            bottom: [(bx - half_x - bottom_x, by - half_y - bottom_y, bx + half_x + bottom_x, by + half_y + bottom_y)],
            top: [(tx - half_x - top_x, ty - half_y - top_y, tx + half_x + top_x, ty + half_y + top_y)],
        },
    }


class Layout:
    def __init__(self, path, tech, lef_vias, nets):
        self.tech = tech
        self.lef_vias = lef_vias
        self.units = None
        self.rows = []
        self.vias = {}
        self.components = []
        self.pins = defaultdict(list)
        self.special = {}
        self.read(path, nets)

    def read(self, path, nets):
        section = None
        for words in def_statements(path):
            if not words:
                continue
            where = f"{path}: {' '.join(words[:8])}"
            if words[0] == "END" and len(words) == 2:
                section = None
            elif section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    try:
                        self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                          int(words[11]) if len(words) > 11 else 0,
                                          int(words[12]) if len(words) > 12 else 0))
                    except (IndexError, ValueError):
                        raise Unparsed(where)
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
            elif words[0] != "-":
                raise Unparsed(f"in {section}: {where}")
            elif section == "VIAS":
                reader = generated_via if "VIARULE" in words else self.fixed_via
                self.vias[words[1]] = reader(words, where)
            elif section == "COMPONENTS":
                for index, word in enumerate(words):
                    if word in PLACEMENTS:
                        place = (int(words[index + 2]), int(words[index + 3]))
                        self.components.append((words[1], words[2], place, words[index + 5]))
                        break
            elif section == "PINS":
                self.read_pin(words, where, nets)
            elif section == "SPECIALNETS" and words[1] in nets:
                self.special[words[1]] = self.read_special(words, where)
        if self.units is None:
            raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS line")

    def via_entry(self, cuts, metal, where):
        if len(cuts) != 1 or len(metal) != 2:
            raise Unparsed(f"{where}: a via with {len(cuts)} cut layers and {len(metal)} metal layers")
        bottom, top = sorted(metal, key=lambda layer: self.tech[layer]["order"])
        cut, count = next(iter(cuts.items()))
        return {"cut": cut, "cuts": count, "bottom": bottom, "top": top, "metal": dict(metal)}

    def via(self, name):
        if name not in self.vias:
            if name not in self.lef_vias:
                raise Unparsed(f"via {name} is neither in the DEF nor in the technology LEF")
            cuts = {}
            metal = {}
            for layer, boxes in self.lef_vias[name].items():
                kind = self.tech.get(layer, {}).get("type")
                if kind == "CUT":
                    cuts[layer] = len(boxes)
                elif kind == "ROUTING":
                    metal[layer] = [tuple(value * self.units for value in box) for box in boxes]
            self.vias[name] = self.via_entry(cuts, metal, f"kit via {name}")
        return self.vias[name]

    def fixed_via(self, words, where):
        cuts = defaultdict(int)
        metal = defaultdict(list)
        index = 2
        while index < len(words):
            if words[index:index + 2] != ["+", "RECT"]:
                raise Unparsed(f"{where}: {' '.join(words[index:index + 4])}")
            layer = words[index + 2]
            index += 3
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            (x0, y0), _, index = point(words, index, (0, 0), where)
            (x1, y1), _, index = point(words, index, (0, 0), where)
            kind = self.tech.get(layer, {}).get("type")
            if kind == "CUT":
                cuts[layer] += 1
            elif kind == "ROUTING":
                metal[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise Unparsed(f"{where}: layer {layer} is not in the technology LEF")
        return self.via_entry(cuts, metal, where)

    def read_pin(self, words, where, nets):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net not in nets:
            return
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                ports.append([[], None])
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 2
                (x0, y0), _, index = point(words, index, (0, 0), where)
                (x1, y1), _, index = point(words, index, (0, 0), where)
                ports[-1][0].append((layer, (x0, y0, x1, y1)))
            elif word == "POLYGON":
                raise Unparsed(f"{where}: pin polygons are not read")
            elif word in PLACEMENTS:
                ports[-1][1] = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
                index += 6
            else:
                index += 1
        for shapes, place in ports:
            if shapes and place is None:
                raise Unparsed(f"{where}: pin port without a placement")
            for layer, (x0, y0, x1, y1) in shapes:
                (px, py), orient = place
                (ax, ay), (bx, by) = turn(x0, y0, orient), turn(x1, y1, orient)
                box = (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))
                self.pins[net].append((words[1], layer, box))

    def read_special(self, words, where):
        net = {"connections": [], "wires": [], "vias": []}
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise Unparsed(f"{where}: connection {' '.join(words[index:index + 4])}")
            net["connections"].append((words[index + 1], words[index + 2]))
            index += 4
        while index < len(words):
            if words[index] != "+":
                raise Unparsed(f"{where}: '{' '.join(words[index:index + 6])}'")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self.read_routing(words, index + (3 if key == "SHIELD" else 2), net, where)
            elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 3
            elif key == "FIXEDBUMP":
                index += 2
            else:
                raise Unparsed(f"{where}: '+ {key}'")
        return net

    def read_routing(self, words, index, net, where):
        shape = layer = previous = None
        width = 0
        last = (0, 0)
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                if key == "SHAPE":
                    shape = words[index + 2]
                    index += 3
                elif key in ("STYLE", "MASK"):
                    index += 3
                elif key in ("RECT", "POLYGON"):
                    layer = words[index + 2]
                    index += 3
                    corners = []
                    while index < len(words) and words[index] == "(":
                        last, _, index = point(words, index, last, where)
                        corners.append(last)
                    xs = [corner[0] for corner in corners]
                    ys = [corner[1] for corner in corners]
                    net["wires"].append((layer, (min(xs), min(ys), max(xs), max(ys)), shape))
                elif key == "VIA":
                    name = words[index + 2]
                    index += 3 if words[index + 3] == "(" else 4
                    while index < len(words) and words[index] == "(":
                        last, _, index = point(words, index, last, where)
                        net["vias"].append((name, last, shape))
                else:
                    return index
            elif word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                shape = previous = None
                layer = words[index]
                width = int(words[index + 1])
                index += 2
            elif word == "(":
                here, extension, index = point(words, index, last, where)
                if previous is not None and width > 0:
                    net["wires"].append((layer, self.segment(previous, here, width, extension, where), shape))
                elif width > 0 and (index >= len(words) or words[index] in ("NEW", "+")):
                    half = width / 2
                    box = (here[0] - half, here[1] - half, here[0] + half, here[1] + half)
                    net["wires"].append((layer, box, shape))
                previous = last = here
            elif word == "MASK":
                index += 2
            else:
                index += 1
                count_x = count_y = 1
                step_x = step_y = 0
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                for column in range(count_x):
                    for row in range(count_y):
                        net["vias"].append((word, (last[0] + column * step_x, last[1] + row * step_y), shape))
                via = self.via(word)
                layer = via["top"] if layer == via["bottom"] else via["bottom"]
        return index

    @staticmethod
    def segment(start, end, width, extension, where):
        half = width / 2
        (x0, y0), (x1, y1) = start, end
        if y0 == y1:
            return (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
        if x0 == x1:
            return (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)
        raise Unparsed(f"{where}: a diagonal wire from {start} to {end}")


# Drawn objects

class Shape:
    __slots__ = ("kind", "layer", "box", "group", "label", "name", "cuts", "via", "rows")

    def __init__(self, kind, layer, box, group, label, name="", cuts=0, via=None):
        self.kind = kind
        self.layer = layer
        self.box = box
        self.group = group
        self.label = label
        self.name = name
        self.cuts = cuts
        self.via = via
        self.rows = 0


class Buckets:
    def __init__(self, size):
        self.size = size
        self.cells = defaultdict(list)

    def add(self, item, box, layer):
        size = self.size
        for column in range(int(box[0] // size), int(box[2] // size) + 1):
            for row in range(int(box[1] // size), int(box[3] // size) + 1):
                self.cells[(layer, column, row)].append(item)

    def near(self, layer, x, y):
        return self.cells.get((layer, int(x // self.size), int(y // self.size)), ())

    def around(self, layer, points):
        keys = {(layer, int(x // self.size), int(y // self.size)) for x, y in points}
        if len(keys) == 1:
            return self.cells.get(keys.pop(), ())
        return {item for key in keys for item in self.cells.get(key, ())}


def inside(box, x, y, margin=1):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def across(box, dx, dy):
    # Width of a shape across the current, and its length along it
    width, height = box[2] - box[0], box[3] - box[1]
    return (height, width) if abs(dx) >= abs(dy) else (width, height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Grid:
    def __init__(self, layout, masters, sites, net):
        special = layout.special.get(net)
        if special is None:
            raise Unparsed(f"the DEF has no special net {net}")
        self.layout = layout
        self.masters = masters
        self.units = layout.units
        self.shapes = []
        self.buckets = Buckets(BUCKET)
        self.core = self.core_area(sites)

        # Find the ring
        rings = [box for entry in layout.special.values() for _, box, shape in entry["wires"] if shape == "RING"]
        own = [box for layer, box, shape in special["wires"] if shape == "RING" and layer == "TopMetal1"]
        if not rings or len(own) != 2:
            raise Unparsed(f"{net} has {len(own)} TopMetal1 ring sides")
        self.ring_box = (min(box[0] for box in rings), min(box[1] for box in rings),
                         max(box[2] for box in rings), max(box[3] for box in rings))
        self.ring_sides = sorted(own)

        # Collect the drawn objects
        self.pin_names = {pin for inst, pin in special["connections"] if inst == "*"}
        self.inst_pins = {(inst, pin) for inst, pin in special["connections"] if inst not in ("*", "PIN")}
        for layer, box, shape in special["wires"]:
            self.add(Shape("wire", layer, box, self.wire_group(layer, box, shape), f"{layer} {shape or 'wire'}"))
        for name, place, _ in special["vias"]:
            self.add_via(name, place)
        for pin, layer, box in layout.pins.get(net, []):
            self.add(Shape("pin", layer, box, "pad connections", f"{layer} of pin {pin}"))

        # Index the cells, whose pins are drawn in when a row needs them
        # The standard cells' supply pins reach past their outlines to the
        # middle of the rails, so each outline is taken 1 um larger.
        self.cell_shapes = {}
        self.cell_buckets = Buckets(PIN_BUCKET)
        self.pin_buckets = Buckets(PIN_BUCKET)
        margin = self.units
        for index, (inst, master, place, orient) in enumerate(layout.components):
            if masters.get(master, {}).get("size") is None:
                raise Unparsed(f"master {master} of {inst} is in no LEF")
            box = outline(masters[master], place, orient, self.units)
            self.cell_buckets.add(index, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), None)

    def core_area(self, sites):
        if not self.layout.rows:
            raise Unparsed("the DEF has no rows, so no core")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.layout.rows:
            if site not in sites:
                raise Unparsed(f"row site {site} is in no LEF")
            boxes.append((x, y, x + (count_x - 1) * step_x + sites[site][0] * self.units,
                          y + (count_y - 1) * step_y + sites[site][1] * self.units))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def outside_ring(self, box):
        ring = self.ring_box
        return box[0] < ring[0] or box[1] < ring[1] or box[2] > ring[2] or box[3] > ring[3]

    def add(self, shape):
        self.shapes.append(shape)
        box = shape.box
        if shape.kind == "via":
            box = (box[0] - VIA_REACH, box[1] - VIA_REACH, box[2] + VIA_REACH, box[3] + VIA_REACH)
        self.buckets.add(shape, box, shape.layer)

    def wire_group(self, layer, box, shape):
        west, east = self.ring_sides
        if shape == "RING":
            return "core ring"
        if shape == "FOLLOWPIN" or layer == "Metal1":
            return "rails"
        if shape == "DRCFILL":
            return "via stacks"
        if self.outside_ring(box):
            return "pad connections"
        if layer == "TopMetal1":
            return "core straps" if box[1] <= self.core[1] and box[3] >= self.core[3] else "pin-edge straps"
        if layer == "TopMetal2":
            return "strap ends" if box[0] <= west[2] or box[2] >= east[0] else "core straps"
        return "SRAM straps" if layer == "Metal5" else "via stacks"

    def add_via(self, name, place):
        via = self.layout.via(name)
        metal = {layer: [(place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3]) for box in boxes]
                 for layer, boxes in via["metal"].items()}
        boxes = [box for layer_boxes in metal.values() for box in layer_boxes]
        box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
               max(box[2] for box in boxes), max(box[3] for box in boxes))
        group = self.via_group(via["cut"], metal, box)
        array = Shape("via", via["cut"], box, group, f"{via['cut']} array {name}", name, via["cuts"])
        self.add(array)
        for layer, layer_boxes in metal.items():
            for box in layer_boxes:
                self.add(Shape("via metal", layer, box, group, f"{layer} of {name}", name, via=array))

    def via_group(self, cut, metal, box):
        touching = set()
        for layer, boxes in metal.items():
            for metal_box in boxes:
                corners = ((metal_box[0], metal_box[1]), (metal_box[2], metal_box[3]),
                           (metal_box[0], metal_box[3]), (metal_box[2], metal_box[1]))
                for shape in self.buckets.around(layer, corners):
                    if shape.kind == "wire" and overlap(shape.box, metal_box):
                        touching.add((layer, shape.group))
        groups = {group for _, group in touching}
        ring_layers = {layer for layer, group in touching if group == "core ring"}
        if cut == "TopVia2" and len(ring_layers) == 2:
            return "core ring"
        if cut == "TopVia2" and ring_layers and groups & {"core straps", "pin-edge straps", "strap ends"}:
            return "ring joins"
        if "pad connections" in groups or self.outside_ring(box):
            return "pad connections"
        if cut == "TopVia2":
            if ring_layers:
                return "ring joins"
            return "pin-edge straps" if "pin-edge straps" in groups else "core straps"
        return "SRAM straps" if "SRAM straps" in groups else "via stacks"

    def load_cells(self, x, y):
        for index in self.cell_buckets.near(None, x, y):
            if index in self.cell_shapes:
                continue
            inst, master, place, orient = self.layout.components[index]
            entry = self.masters[master]
            kind = entry["class"].split()[0] if entry["class"] else ""
            group = {"CORE": "rails", "BLOCK": "SRAM straps"}.get(kind, "pad connections")
            width, height = entry["size"]
            shapes = []
            for pin, boxes in entry["pins"].items():
                if pin not in self.pin_names and (inst, pin) not in self.inst_pins:
                    continue
                for layer, box in boxes:
                    (ax, ay), (bx, by) = (turn(box[0] + entry["origin"][0], box[1] + entry["origin"][1], orient,
                                               width, height),
                                          turn(box[2] + entry["origin"][0], box[3] + entry["origin"][1], orient,
                                               width, height))
                    placed = (place[0] + min(ax, bx) * self.units, place[1] + min(ay, by) * self.units,
                              place[0] + max(ax, bx) * self.units, place[1] + max(ay, by) * self.units)
                    shape = Shape("pin", layer, placed, group, f"{layer} of {inst}/{pin} ({master})")
                    shapes.append(shape)
                    self.pin_buckets.add(shape, placed, layer)
            self.cell_shapes[index] = shapes

    def wire_owner(self, layer, a, b):
        """The shape that carries a same-layer row from a to b, its width
        across the row, and whether the row runs from one shape into another"""
        dx, dy = b[0] - a[0], b[1] - a[1]
        middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
        either = []
        for pool in (self.buckets, self.pin_buckets):
            if pool is self.pin_buckets:
                for here in (a, b, middle):
                    self.load_cells(*here)
            both = []
            for shape in pool.around(layer, (a, b, middle)):
                if shape.kind == "via":
                    continue
                in_a, in_b = inside(shape.box, *a), inside(shape.box, *b)
                if in_a and in_b:
                    width, length = across(shape.box, dx, dy)
                    both.append(((length < width, KIND_RANK[shape.kind], width), shape, width))
                elif in_a or in_b or inside(shape.box, *middle):
                    width, _ = across(shape.box, dx, dy)
                    rank = (width, KIND_RANK[shape.kind], not inside(shape.box, *middle))
                    either.append((rank, shape, width))
            if both:
                _, shape, width = min(both, key=lambda item: item[0])
                return shape, width, False

        # A row from one shape into the next takes the narrower
        # The solver joins all shapes of a cell's pin in one node, so some
        # rail current runs from the rail into a pin finger and back, and is
        # judged at the finger's width.
        if either:
            _, shape, width = min(either, key=lambda item: item[0])
            return shape, width, True
        return None, 0, False

    def via_owner(self, cut, lower, upper):
        """The via array that carries a row from lower to upper, and how far
        the row's nodes lie outside it"""
        best = None
        for here in (upper, lower):
            for shape in self.buckets.near(cut, *here):
                if shape.kind != "via" or distance(shape.box, *here) > VIA_REACH:
                    continue
                score = (-(inside(shape.box, *upper) + inside(shape.box, *lower)),
                         distance(shape.box, *upper) + distance(shape.box, *lower))
                if best is None or score < best[0]:
                    best = (score, shape)
        if best is None:
            size = self.buckets.size
            steps = range(-(VIA_FAR_REACH // size) - 1, VIA_FAR_REACH // size + 2)
            for here in (upper, lower):
                for column in steps:
                    for row in steps:
                        for shape in self.buckets.near(cut, here[0] + column * size, here[1] + row * size):
                            score = distance(shape.box, *upper) + distance(shape.box, *lower)
                            if shape.kind == "via" and score <= 2 * VIA_FAR_REACH and \
                                    (best is None or score < best[0]):
                                best = (score, shape)
        if best is None:
            return None, 0
        return best[1], max(distance(best[1].box, *upper), distance(best[1].box, *lower))


# Sign-off results

def read_sources(path):
    with open(path) as script:
        text = script.read()
    match = re.search(r"^set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not match:
        raise Unparsed(f"{path}: no ::so::sources line")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not boxes:
        raise Unparsed(f"{path}: ::so::sources holds no box")
    volts = re.search(r'^set ::so::volts "([\d.eE+-]+)"', text, re.M)
    odb = re.search(r'^set ::so::odb "([^"]+)"', text, re.M)
    return ([(layer, tuple(int(value) for value in box)) for layer, *box in boxes],
            float(volts.group(1)) if volts else None, odb.group(1) if odb else "an unnamed database")


def read_power(path):
    if not os.path.isfile(path):
        return None
    with open(path) as log:
        match = re.search(r"Total power\s*:\s*([\d.eE+-]+)\s*W", log.read())
    return float(match.group(1)) if match else None


def read_currents(path, layers, units):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or len(header) != 7 or not header[0].startswith("Node0 Layer"):
            raise Unparsed(f"{path}:1: header {header}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                raise Unparsed(f"{path}:{line_number}: {','.join(row)}")
            try:
                a = (round(float(row[1]) * units), round(float(row[2]) * units))
                b = (round(float(row[4]) * units), round(float(row[5]) * units))
                current = float(row[6])
            except ValueError:
                raise Unparsed(f"{path}:{line_number}: {','.join(row)}")
            if not current >= 0:
                raise Unparsed(f"{path}:{line_number}: current {row[6]}")
            rows.append((row[0], a, row[3], b, current))
    if not rows:
        raise Unparsed(f"{path} holds no current rows")
    return rows


# Checks of one net

def assign(net, grid, rows, tech):
    metals = sorted((layer for layer, entry in tech.items() if entry["type"] == "ROUTING"),
                    key=lambda layer: tech[layer]["order"])
    cut_between = {}
    for layer, entry in tech.items():
        below = [metal for metal in metals if tech[metal]["order"] < entry["order"]]
        above = [metal for metal in metals if tech[metal]["order"] > entry["order"]]
        if entry["type"] == "CUT" and below and above:
            cut_between[frozenset((below[-1], above[0]))] = layer
    assigned = []
    unassigned = []
    spans = 0
    offsets = []
    for row in rows:
        layer_a, a, layer_b, b, current = row
        if layer_a == layer_b:
            shape, width, spanning = grid.wire_owner(layer_a, a, b)
            spans += spanning
            layer = layer_a
        else:
            layer = cut_between.get(frozenset((layer_a, layer_b)))
            shape, width = None, 0
            if layer is not None:
                lower, upper = (a, b) if tech[layer_a]["order"] < tech[layer_b]["order"] else (b, a)
                shape, offset = grid.via_owner(layer, lower, upper)
                if shape is not None:
                    shape.rows += 1
                    if offset > 1:
                        offsets.append(offset)
        if shape is None:
            unassigned.append(row)
        else:
            assigned.append((row, shape, layer, width))
    say(f"{net}: {len(assigned)} of {len(rows)} rows on drawn objects, {spans} of them from one shape into the "
        f"next (taken on the narrower)")
    if offsets:
        say(f"{net}: {len(offsets)} via rows end outside their array, by up to {max(offsets) / grid.units:.2f} um")
    return assigned, unassigned


def via_model(net, grid, tech):
    arrays = defaultdict(lambda: [0, 0, 0, 0])
    for shape in grid.shapes:
        if shape.kind == "via":
            entry = arrays[(shape.layer, shape.name)]
            entry[0] += 1
            entry[1] = shape.cuts
            entry[2] += shape.rows
            entry[3] += shape.rows == 0
    lines = []
    for (cut, name), (count, cuts, rows, empty) in sorted(arrays.items(),
                                                          key=lambda item: (tech[item[0][0]]["order"], item[0][1])):
        say(f"{net}: {name}: {count} arrays of {cuts} cuts, {rows} solver rows ({rows / count:.2f} an array), "
            f"{empty} without a row")
        lines.append([net, cut, name, count, cuts, rows, empty])
    return lines


def densities(assigned, tech, units, fault_layer):
    # The solver stands a small via array for one resistor and a wide one for
    # several, one between each pair of nodes that it joins, and gives no
    # resistance for each. Each resistor is taken to carry an equal share of
    # its array's cuts.
    results = []
    for row, shape, layer, width in assigned:
        limit = tech[layer]["limit"]
        if limit is not None and layer == fault_layer:
            limit /= 10
        if shape.kind == "via":
            size = shape.cuts / shape.rows
        else:
            size = width / units
        density = row[4] * 1000 / size if size > 0 else math.inf
        owner = shape.via if shape.kind == "via metal" else shape
        results.append(Result(layer, density / limit if limit else None, density, row[4], size, row, shape, owner))
    return results


def middle(row):
    return ((row[1][0] + row[3][0]) / 2, (row[1][1] + row[3][1]) / 2)


def worst_places(net, results, tech, units, scale, limits, failures):
    worst = {}
    by_class = {}
    unlimited = set()
    for result in results:
        if result.ratio is None:
            unlimited.add(result.layer)
            continue
        key = (result.layer, result.owner.group, result.shape.kind.replace("via metal", "via"))
        if result.layer not in worst or result.ratio > worst[result.layer].ratio:
            worst[result.layer] = result
        if key not in by_class or result.ratio > by_class[key].ratio:
            by_class[key] = result
    for layer in sorted(unlimited):
        failures.append(f"{layer} on {net} carries current but has no limit in the technology LEF")

    say(f"{net}: worst place on each layer, at the virus draw and at {scale:g} times")
    layer_lines = []
    for layer in sorted(worst, key=lambda layer: tech[layer]["order"]):
        result = worst[layer]
        x, y = (value / units for value in middle(result.row))
        cut = tech[layer]["type"] == "CUT"
        unit = "mA a cut" if cut else "mA/um"
        extent = f"{result.size:.2f} cuts" if cut else f"{result.size:.3f} um"
        say(f"{net}: {layer:9} {100 * result.ratio:6.2f}% {100 * result.ratio * scale:6.2f}%  "
            f"{result.density:.4f} {unit} of {limits[layer]:g}, {1000 * result.current:.4f} mA over {extent}, "
            f"at ({x:.3f}, {y:.3f}) in {result.owner.group}, {result.shape.label}")
        layer_lines.append([net, layer, result.owner.group, f"{x:.3f}", f"{y:.3f}", result.shape.label,
                            f"{1000 * result.current:.5f}", f"{result.size:.4f}", unit, f"{result.density:.5f}",
                            f"{100 * result.ratio:.3f}", f"{100 * result.ratio * scale:.3f}"])
        if result.ratio * scale > 1:
            failures.append(f"{layer} on {net}: {100 * result.ratio * scale:.1f}% of the limit at {scale:g} times the "
                            f"virus draw, at ({x:.3f}, {y:.3f}) in {result.owner.group}")

    class_lines = []
    groups = defaultdict(float)
    for (layer, group, kind), result in sorted(by_class.items(), key=lambda item: (
            tech[item[0][0]]["order"], CLASSES.index(item[0][1]), item[0][2])):
        x, y = (value / units for value in middle(result.row))
        class_lines.append([net, layer, group, kind, f"{x:.3f}", f"{y:.3f}", result.shape.label,
                            f"{1000 * result.current:.5f}", f"{100 * result.ratio:.3f}",
                            f"{100 * result.ratio * scale:.3f}"])
        groups[group] = max(groups[group], result.ratio)
    say(f"{net}: worst in each class at {scale:g} times: "
        + ", ".join(f"{group} {100 * groups[group] * scale:.1f}%" for group in CLASSES if group in groups))
    return layer_lines, class_lines


def pad_currents(net, grid, rows, sources, scale, failures):
    # A pad's current is all that leaves its feed box
    units = grid.units
    master = f"sg13g2_IOPad{net.capitalize()}"
    pads = [(inst, outline(grid.masters[name], place, orient, units))
            for inst, name, place, orient in grid.layout.components if name == master]
    lines = []
    total = 0.0
    for layer, box in sources:
        current = sum(row[4] for row in rows if inside(box, *row[1], 0) != inside(box, *row[3], 0))
        total += current
        touching = [inst for inst, pad in pads if max(pad[0] - box[2], box[0] - pad[2], pad[1] - box[3],
                                                      box[1] - pad[3]) <= 0]
        if len(touching) != 1:
            failures.append(f"the {net} feed box {box} touches {len(touching)} {master} pads")
        name = touching[0] if touching else "none"
        say(f"{net}: pad {name} feeds {1000 * current:.2f} mA, {1000 * current * scale:.2f} mA at {scale:g} times")
        lines.append([net, name, f"{(box[0] + box[2]) / 2 / units:.1f}", f"{(box[1] + box[3]) / 2 / units:.1f}",
                      f"{1000 * current:.3f}", f"{1000 * current * scale:.3f}"])
    return lines, total


def ring_joins(net, grid, results, scale):
    current = defaultdict(float)
    worst = defaultdict(float)
    for result in results:
        if result.shape.kind == "via" and result.shape.group == "ring joins":
            current[result.shape] += result.current
            worst[result.shape] = max(worst[result.shape], result.ratio or 0)
    west, east = grid.ring_sides
    lines = []
    for shape in sorted(current, key=lambda shape: shape.box[:2]):
        x, y = (shape.box[0] + shape.box[2]) / 2, (shape.box[1] + shape.box[3]) / 2
        if west[0] <= x <= west[2] or east[0] <= x <= east[2]:
            side, joins = "west" if west[0] <= x <= west[2] else "east", "TopMetal2 strap"
        else:
            side, joins = "south" if y < (grid.core[1] + grid.core[3]) / 2 else "north", "TopMetal1 strap"
        lines.append([net, side, f"{x / grid.units:.3f}", f"{y / grid.units:.3f}", joins, shape.name, shape.cuts,
                      shape.rows, f"{1000 * current[shape]:.4f}", f"{100 * worst[shape]:.4f}",
                      f"{100 * worst[shape] * scale:.4f}"])
    if current:
        values = sorted(current.values())
        say(f"{net}: {len(values)} ring joins carry {1000 * values[0]:.3f} to {1000 * values[-1]:.3f} mA, "
            f"median {1000 * statistics.median(values):.3f} mA, worst cut {100 * max(worst.values()) * scale:.2f}% "
            f"of the limit at {scale:g} times")
    return lines


def strap_ends(net, grid, results, scale):
    # An end's span runs from the end to one TopMetal1 strap pitch inward
    units = grid.units
    straps = [shape for shape in grid.shapes if shape.kind == "wire" and shape.layer == "TopMetal2"
              and shape.group == "core straps"]
    extensions = [shape for shape in grid.shapes if shape.kind == "wire" and shape.group == "strap ends"]
    columns = sorted((shape.box[0] + shape.box[2]) / 2 for shape in grid.shapes
                     if shape.kind == "wire" and shape.layer == "TopMetal1" and shape.group == "core straps")
    pitch = statistics.median(b - a for a, b in zip(columns, columns[1:])) if len(columns) > 1 else 0
    extension_current = defaultdict(float)
    strap_rows = defaultdict(list)
    for result in results:
        if result.shape.kind != "wire":
            continue
        if result.shape.group == "strap ends":
            extension_current[result.shape] = max(extension_current[result.shape], result.current)
        elif result.shape.group == "core straps" and result.shape.layer == "TopMetal2":
            strap_rows[result.shape].append(result)

    ends = []
    for strap in straps:
        low, high = strap.box[1], strap.box[3]
        for side, end in (("west", strap.box[0]), ("east", strap.box[2])):
            drawn = [shape for shape in extensions if shape.box[1] < high and shape.box[3] > low
                     and (shape.box[2] if side == "west" else shape.box[0]) == end]
            reach = (end, end + pitch) if side == "west" else (end - pitch, end)
            span = [result for result in strap_rows[strap]
                    if reach[0] <= min(result.row[1][0], result.row[3][0])
                    and max(result.row[1][0], result.row[3][0]) <= reach[1]]
            ends.append({"side": side, "y": (low + high) / 2 / units, "end": end / units, "drawn": bool(drawn),
                         "extension": max((extension_current[shape] for shape in drawn), default=0.0),
                         "span": max((result.current for result in span), default=0.0),
                         "ratio": max((result.ratio or 0 for result in span), default=0.0)})

    drawn = [end for end in ends if end["drawn"]]
    short = [end for end in ends if not end["drawn"]]
    if drawn:
        say(f"{net}: {len(drawn)} TopMetal2 strap ends drawn on to the ring carry "
            f"{1000 * min(end['extension'] for end in drawn):.3f} to "
            f"{1000 * max(end['extension'] for end in drawn):.3f} mA there, median "
            f"{1000 * statistics.median(end['extension'] for end in drawn):.3f} mA, and {len(short)} are held short")
    for end in short:
        beside = sorted(drawn, key=lambda other: (other["side"] != end["side"], abs(other["y"] - end["y"])))[:2]
        text = " and ".join(f"y {other['y']:.1f} um {1000 * other['extension']:.3f} mA on to the ring, "
                            f"{1000 * other['span']:.3f} mA in its span" for other in beside)
        say(f"{net}: {end['side']} end at y {end['y']:.1f} um held short, {1000 * end['span']:.3f} mA in its span; "
            f"beside it {text}")
    return [[net, end["side"], f"{end['y']:.3f}", "drawn on" if end["drawn"] else "held short", f"{end['end']:.3f}",
             f"{1000 * end['extension']:.4f}", f"{1000 * end['span']:.4f}", f"{100 * end['ratio'] * scale:.3f}"]
            for end in ends]


# Summary

def write_summary(folder, scale, tables):
    headers = {
        "current_density_worst.csv": ["net", "layer", "class", "x um", "y um", "object", "current mA",
                                      "width um or cuts", "unit", "density", "ratio %", f"ratio % at {scale:g}"],
        "current_density_classes.csv": ["net", "layer", "class", "kind", "x um", "y um", "object", "current mA",
                                        "ratio %", f"ratio % at {scale:g}"],
        "current_density_pads.csv": ["net", "pad", "x um", "y um", "current mA", f"current mA at {scale:g}"],
        "current_density_ring_joins.csv": ["net", "side", "x um", "y um", "joins", "via", "cuts", "solver rows",
                                           "current mA, rows summed", "worst cut %", f"worst cut % at {scale:g}"],
        "current_density_strap_ends.csv": ["net", "side", "y um", "state", "end x um", "current on to the ring mA",
                                           "current in the end span mA", f"end span ratio % at {scale:g}"],
        "current_density_vias.csv": ["net", "cut", "via", "arrays", "cuts", "solver rows", "arrays without a row"],
    }
    os.makedirs(folder, exist_ok=True)
    for name, header in headers.items():
        with open(os.path.join(folder, name), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(tables[name])


def main():
    parser = argparse.ArgumentParser(description="Current density of the solved supply grid against the kit's limits")
    parser.add_argument("--ir", required=True, help="IR folder of the sign-off, with NET.current.csv and NET.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the sign-off solved")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell LEFs")
    parser.add_argument("--dir", required=True, help="folder for the summary files")
    parser.add_argument("--scale", type=float, default=1.25, help="draw, in times the virus draw, that the limit holds")
    parser.add_argument("--fault", action="store_true", help="take Metal1's limit at a tenth of the kit's")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds before the check gives up")
    args = parser.parse_args()

    def out_of_time(signum, frame):
        give_up(f"no result within {args.time_limit} s")

    signal.signal(signal.SIGALRM, out_of_time)
    signal.alarm(args.time_limit)

    # Check the inputs
    if len(args.lef) < 2:
        give_up("the technology LEF and the cell LEFs must be given")
    tables = {net: os.path.join(args.ir, f"{net}.current.csv") for net in NETS}
    scripts = {net: os.path.join(args.ir, f"{net}.tcl") for net in NETS}
    for path in [args.def_file] + args.lef + list(tables.values()) + list(scripts.values()):
        if not os.path.isfile(path):
            give_up(f"{path} is missing")
        if os.path.getsize(path) == 0:
            give_up(f"{path} is empty")
    if os.path.getmtime(args.def_file) > min(os.path.getmtime(path) for path in tables.values()):
        say(f"{args.def_file} is newer than the solved currents")

    # Read the views
    tech = {}
    lef_vias = {}
    masters = {}
    sites = {}
    try:
        read_tech_lef(args.lef[0], tech, lef_vias)
        for path in args.lef[1:]:
            read_cell_lef(path, masters, sites)
        say(f"{len(masters)} masters from {len(args.lef) - 1} cell LEFs")
        layout = Layout(args.def_file, tech, lef_vias, NETS)
        say(f"{args.def_file}: {len(layout.components)} components, "
            + ", ".join(f"{net} {len(entry['wires'])} wires and {len(entry['vias'])} via arrays"
                        for net, entry in layout.special.items()))
    except (Unparsed, ValueError, IndexError) as error:
        give_up(f"unparsed line: {error}")
    limits = {layer: entry["limit"] for layer, entry in tech.items() if entry["type"] in ("ROUTING", "CUT")}
    say("limits in mA/um and mA a cut: " + ", ".join(f"{layer} {limit}" for layer, limit in limits.items()
                                                     if limit is not None))
    fault_layer = None
    if args.fault:
        fault_layer = "Metal1"
        if not limits.get(fault_layer):
            give_up("the fault needs a Metal1 limit in the technology LEF")
        limits[fault_layer] /= 10
        say(f"fault planted: the Metal1 limit is taken at a tenth, {limits[fault_layer]:g} mA/um")

    # Read the solved grids
    solved = {}
    try:
        for net in NETS:
            solved[net] = read_sources(scripts[net]) + (read_currents(tables[net], limits, layout.units),)
            sources, volts, odb, rows = solved[net]
            say(f"{net}: {len(rows)} current rows and {len(sources)} feed boxes, solved on {odb}")
    except (Unparsed, ValueError, IndexError) as error:
        give_up(f"unparsed line: {error}")

    failures = []
    summary = defaultdict(list)
    for net in NETS:
        sources, volts, odb, rows = solved[net]
        try:
            grid = Grid(layout, masters, sites, net)
        except (Unparsed, ValueError, IndexError) as error:
            give_up(f"unparsed line: {error}")
        counts = defaultdict(int)
        for shape in grid.shapes:
            if shape.kind != "via metal":
                counts[shape.group] += 1
        say(f"{net}: " + ", ".join(f"{counts[group]} {group}" for group in CLASSES if counts[group]))

        # Assign the rows
        assigned, unassigned = assign(net, grid, rows, tech)
        for layer_a, a, layer_b, b, current in unassigned[:10]:
            say(f"{net}: no drawn object for {layer_a} ({a[0] / layout.units:.4f}, {a[1] / layout.units:.4f}) to "
                f"{layer_b} ({b[0] / layout.units:.4f}, {b[1] / layout.units:.4f}), {current:.3e} A")
        if unassigned:
            failures.append(f"{net}: {len(unassigned)} of {len(rows)} current rows on no drawn object")
        summary["current_density_vias.csv"] += via_model(net, grid, tech)

        # Judge and report
        results = densities(assigned, tech, layout.units, fault_layer)
        layer_lines, class_lines = worst_places(net, results, tech, layout.units, args.scale, limits, failures)
        summary["current_density_worst.csv"] += layer_lines
        summary["current_density_classes.csv"] += class_lines
        pad_lines, total = pad_currents(net, grid, rows, sources, args.scale, failures)
        summary["current_density_pads.csv"] += pad_lines
        power = read_power(os.path.join(args.ir, f"{net}.log"))
        if power and volts:
            say(f"{net}: the pads feed {1000 * total:.2f} mA together, and the solver's {1000 * power:.2f} mW "
                f"at {volts:g} V make {1000 * power / volts:.2f} mA")
        summary["current_density_ring_joins.csv"] += ring_joins(net, grid, results, args.scale)
        summary["current_density_strap_ends.csv"] += strap_ends(net, grid, results, args.scale)

    write_summary(args.dir, args.scale, summary)
    say(f"summary in {args.dir}, {time.time() - started:.0f} s")

    # Verdict
    if not summary["current_density_worst.csv"]:
        give_up(f"no current row could be judged, {len(failures)} faults")
    worst = max(summary["current_density_worst.csv"], key=lambda line: float(line[-1]))
    text = f"worst {float(worst[-1]):.1f}% of the limit at {args.scale:g} times the virus draw, " \
           f"{worst[1]} on {worst[0]} at ({worst[3]}, {worst[4]}) in {worst[2]}"
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        give_up(f"{len(failures)} faults, {text}")
    say(f"PASS {text}")


if __name__ == "__main__":
    main()
