#!/usr/bin/env python3
# Pad ring table

import argparse
import os
import sys
import textwrap

SIDES = ("north", "west", "east", "south")
READING = {"north": "west to east", "west": "north to south", "east": "north to south", "south": "west to east"}
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def progress(text):
    print(f"pad_table: {text}", file=sys.stderr)


def fail(text):
    print(f"pad_table: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macros):
    macro = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"class": None, "size": None, "file": path}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif words[0] == "CLASS":
                macros[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unparsed SIZE of {macro}: {line.strip()}")
                macros[macro]["size"] = (float(words[1]), float(words[3]))


def statements(lines):
    # Section ends carry no semicolon, so each is a statement of its own.
    words = []
    for line in lines:
        tokens = line.replace(";", " ; ").split()
        if not words and len(tokens) == 2 and tokens[0] == "END":
            yield tokens
            continue
        for token in tokens:
            if token == ";":
                yield words
                words = []
            else:
                words.append(token)


def turn(point, orient):
    x, y = point
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Layout:
    def __init__(self, path, macros):
        self.macros = macros
        self.units = None
        self.die = None
        self.pads = {}
        self.bonds = {}
        self.spacers = {}
        self.pins = {}
        self.read(path)

    def microns(self, value):
        return f"{value / self.units:.3f}".rstrip("0").rstrip(".")

    def read(self, path):
        section = None
        done = set()
        with open(path) as def_file:
            for words in statements(def_file):
                if not words:
                    continue
                head = words[0]
                if head == "UNITS":
                    self.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head in ("COMPONENTS", "PINS"):
                    section = head
                elif head == "END":
                    if words[1:] == [section]:
                        done.add(section)
                        section = None
                    if done == {"COMPONENTS", "PINS"}:
                        break
                elif head == "-" and section == "COMPONENTS":
                    self.read_component(words)
                elif head == "-" and section == "PINS":
                    self.read_pin(words)
        for name in ("COMPONENTS", "PINS"):
            if name not in done:
                fail(f"{path} has no complete {name} section")
        if self.die is None:
            fail(f"{path} gives no DIEAREA")

    def read_component(self, words):
        name, master = words[1], words[2]
        if master not in self.macros:
            return
        if self.units is None:
            fail("the DEF gives its COMPONENTS before its UNITS")
        for index, word in enumerate(words):
            if word in PLACEMENTS:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    fail(f"unparsed placement of {name}: {' '.join(words)}")
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            fail(f"{name} ({master}) is not placed")
        width, height = self.macros[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        box = (x, y, x + round(width * self.units), y + round(height * self.units))
        kind = self.macros[master]["class"]
        if kind.startswith("COVER"):
            self.bonds[name] = box
        elif kind == "PAD SPACER":
            self.spacers[name] = box
        elif kind.startswith("PAD"):
            self.pads[name] = {"master": master, "class": kind, "box": box}

    def read_pin(self, words):
        name = words[1].replace("\\", "")
        ports = []
        shape = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                shape = None
            elif word == "LAYER":
                if words[index + 2] != "(" or words[index + 6] != "(":
                    fail(f"unparsed shape of pin {name}: {' '.join(words)}")
                shape = [int(words[index + k]) for k in (3, 4, 7, 8)]
                index += 9
                continue
            elif word in PLACEMENTS:
                if shape is None:
                    fail(f"pin {name} is placed without a shape")
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                low = turn((shape[0], shape[1]), orient)
                high = turn((shape[2], shape[3]), orient)
                ports.append((x + (low[0] + high[0]) / 2, y + (low[1] + high[1]) / 2))
                index += 6
                continue
            index += 1
        if not ports:
            fail(f"pin {name} has no placed shape")
        self.pins[name] = ports

    def side_of(self, box):
        gaps = {
            "west": box[0] - self.die[0],
            "east": self.die[2] - box[2],
            "south": box[1] - self.die[1],
            "north": self.die[3] - box[3],
        }
        return min(gaps, key=gaps.get)


def pair_bond_pads(layout):
    # A bond pad belongs to a pad when it touches the pad's outer edge and
    # its centre lies within the pad's width.
    owner = {}
    for name, pad in layout.pads.items():
        box = pad["box"]
        side = layout.side_of(box)
        found = []
        for bond, bond_box in layout.bonds.items():
            centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
            if side == "west":
                gap, inside = abs(bond_box[2] - box[0]), box[1] <= centre[1] <= box[3]
            elif side == "east":
                gap, inside = abs(bond_box[0] - box[2]), box[1] <= centre[1] <= box[3]
            elif side == "south":
                gap, inside = abs(bond_box[3] - box[1]), box[0] <= centre[0] <= box[2]
            else:
                gap, inside = abs(bond_box[1] - box[3]), box[0] <= centre[0] <= box[2]
            if gap <= layout.units and inside:
                found.append((bond, centre))
        if len(found) != 1:
            fail(f"{name} on the {side} side has {len(found)} bond pads in front of it")
        bond, centre = found[0]
        if bond in owner:
            fail(f"bond pad {bond} serves both {owner[bond]} and {name}")
        owner[bond] = name
        pad.update(side=side, bond=bond, centre=centre)
    spare = sorted(set(layout.bonds) - set(owner))
    if spare:
        fail(f"bond pads in front of no pad: {' '.join(spare)}")


def name_pads(layout):
    # The pin shapes are placed on the bond pads apart from the cells, so a
    # pin found on each computed centre also confirms the centre.
    carried = {}
    for pin, ports in layout.pins.items():
        for x, y in ports:
            found = [name for name, pad in layout.pads.items()
                     if abs(pad["centre"][0] - x) <= 1 and abs(pad["centre"][1] - y) <= 1]
            if len(found) != 1:
                fail(f"pin {pin} at {layout.microns(x)}, {layout.microns(y)} um lies on "
                     f"{len(found)} bond pad centres")
            if found[0] in carried:
                fail(f"{found[0]} carries both {carried[found[0]]} and {pin}")
            carried[found[0]] = pin
    for name, pad in layout.pads.items():
        if name not in carried:
            fail(f"no chip pin lies on the bond pad centre of {name}")
        pad["pin"] = carried[name]


def simple_table(title, header, rows):
    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for row in [header] + rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append(rule)
    return lines + [rule, ""]


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="Print the pad ring of a routed DEF as reStructuredText.")
    parser.add_argument("def_file", nargs="?", default="build/tynset/final.def")
    parser.add_argument("--lef", action="append",
                        help="LEF with pad or bond pad cells, repeated (default: the platform's I/O and bond pad LEFs)")
    args = parser.parse_args()
    lef_files = args.lef or [os.path.join(lef_dir, "sg13g2_io.lef"), os.path.join(lef_dir, "bondpad_70x70.lef")]

    # Read the cells
    for path in [args.def_file] + lef_files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    macros = {}
    for path in lef_files:
        read_lef(path, macros)
        progress(f"read {path}")
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            fail(f"{macro['file']}: {name} gives no CLASS or SIZE")
    if not any(macro["class"].startswith("COVER") for macro in macros.values()):
        fail("no bond pad cell (CLASS COVER) in the LEF files")

    # Read the layout
    progress(f"reading {args.def_file}")
    layout = Layout(args.def_file, macros)
    microns = layout.microns
    die = layout.die
    progress(f"die {microns(die[2] - die[0])} x {microns(die[3] - die[1])} um, {len(layout.pads)} pads, "
             f"{len(layout.bonds)} bond pads, {len(layout.spacers)} corner and filler cells, "
             f"{len(layout.pins)} pins")
    if not layout.pads:
        fail("no pad cell is placed")

    # Pair and name the pads
    pair_bond_pads(layout)
    name_pads(layout)
    progress("every pad has one bond pad, and a chip pin lies on every bond pad centre")

    # Count the kinds
    pads = layout.pads
    supply = [name for name, pad in pads.items() if pad["class"] == "PAD POWER"]
    corners = [box for box in layout.spacers.values() if box[2] - box[0] == box[3] - box[1]]
    fillers = len(layout.spacers) - len(corners)
    progress(f"{len(pads)} pads: {len(pads) - len(supply)} signal, {len(supply)} supply; "
             f"{len(corners)} corner cells and {fillers} fillers")

    # Print a table per side
    lines = [f".. Generated by scripts/pad_table.py from {args.def_file}", ""]
    spacing = None
    for side in SIDES:
        members = [pad for pad in pads.values() if pad["side"] == side]
        if side in ("north", "south"):
            members.sort(key=lambda pad: pad["centre"][0])
            along = [pad["centre"][0] for pad in members]
        else:
            members.sort(key=lambda pad: -pad["centre"][1])
            along = [pad["centre"][1] for pad in members]
        for gap in (abs(a - b) for a, b in zip(along, along[1:])):
            spacing = gap if spacing is None else min(spacing, gap)
        rows = [[str(index), f"``{pad['pin']}``", f"``{pad['master']}``",
                 microns(pad["centre"][0]), microns(pad["centre"][1])]
                for index, pad in enumerate(members, 1)]
        lines += simple_table(f"{side.capitalize()} side, {READING[side]}",
                              ["position", "pad", "cell", "x (um)", "y (um)"], rows)

    # Print the supply pads per side
    rows = []
    for net in sorted({pads[name]["pin"] for name in supply}):
        members = [pads[name] for name in supply if pads[name]["pin"] == net]
        masters = ", ".join(f"``{master}``" for master in sorted({pad["master"] for pad in members}))
        counts = [str(sum(1 for pad in members if pad["side"] == side)) for side in SIDES]
        rows.append([f"``{net}``", masters] + counts + [str(len(members))])
    lines += simple_table("Supply pads per side", ["net", "cell", *SIDES, "total"], rows)
    summary = (f"The ring holds {len(pads)} pads, {len(pads) - len(supply)} for signals and {len(supply)} "
               f"for supplies, and besides them {len(corners)} corner cells and {fillers} fillers.")
    if spacing is not None:
        summary += f" Neighbouring bond pads on one side are at least {microns(spacing)} um apart, centre to centre."
    lines += textwrap.wrap(summary, 78)
    print("\n".join(lines))
    progress("PASS table printed")


if __name__ == "__main__":
    main()
