#!/usr/bin/env python3
# Spare cell clusters of a layout

import argparse
import os
import re
import signal
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import GLYPHS, draw_text, write_png  # noqa: E402

SPARE_NAME = re.compile(r"spare_(.+)_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_(.+)_(\d+)_tie_(\d+)_low$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SIDE_GATE = re.compile(r"u_core\.u_gate_(core|afe)_([ab])\.u_cell$")
CLOCK_PASSING = re.compile(r"sg13g2_(buf|inv)_\d+$")
GROUP_COLOURS = [(230, 70, 70), (245, 150, 40), (235, 225, 60), (70, 190, 90), (70, 150, 245),
                 (200, 100, 230), (60, 210, 210), (240, 130, 180)]

# Letters for the legend, in the style of the scale's digits
LETTERS = {
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "00000", "01111", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "j": ["00010", "00000", "00110", "00010", "00010", "10010", "01100"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "q": ["00000", "00000", "01111", "10001", "01111", "00001", "00001"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    "z": ["00000", "00000", "11111", "00010", "00100", "01000", "11111"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "/": ["00000", "00001", "00010", "00100", "01000", "10000", "00000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    "?": ["01110", "10001", "00001", "00010", "00100", "00000", "00100"],
}
for glyph, rows in LETTERS.items():
    GLYPHS.setdefault(glyph, rows)


class Unparsed(Exception):
    pass


def read_lef(path, masters, sites):
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and macro is None:
                macro = {"class": "", "size": None, "pins": {}}
                (masters if words[0] == "MACRO" else sites)[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None:
                if words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    pin[words[0].lower()] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin_name:
                    pin = None
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                macro = None


def section(text, keyword):
    start = re.search(rf"^{keyword} \d+ ;\n", text, re.M)
    end = text.find(f"\nEND {keyword}", start.end() - 1) if start else -1
    if not start or end < 0:
        raise Unparsed(f"no {keyword} section")
    return text[start.end():end + 1]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    head = text[:text.find("\nCOMPONENTS ")]
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    if not match:
        raise Unparsed("no UNITS DISTANCE MICRONS line")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", head, re.M)
    if not match:
        raise Unparsed("no DIEAREA line")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    die = (min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners))
    rows = []
    for line in re.findall(r"^ROW .*$", head, re.M):
        words = line.split()
        try:
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                         int(words[11]) if len(words) > 12 else 0, int(words[12]) if len(words) > 12 else 0))
        except (IndexError, ValueError):
            raise Unparsed(f"row: {line}")

    # Components
    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or words[2] in ("+", "-"):
            raise Unparsed(f"component: {' '.join(words[:8])}")
        place = PLACEMENT.search(statement)
        if place:
            components.append([words[1], words[2], place.group(1), int(place.group(2)),
                               int(place.group(3)), place.group(4)])
        elif "+ UNPLACED" in statement or "+" not in words:
            components.append([words[1], words[2], "UNPLACED", 0, 0, "N"])
        else:
            raise Unparsed(f"component: {' '.join(words[:8])}")

    # Nets and their pins
    nets = {}
    name = None
    wiring = ""
    pins = False

    def keep():
        if name is not None:
            pairs = wiring.replace(";", " ")
            found = CONNECTION.findall(pairs)
            if CONNECTION.sub("", pairs).strip():
                raise Unparsed(f"net {name}: {pairs.strip()[:120]}")
            nets[name] = found

    for line in section(text, "NETS").splitlines():
        stripped = line.lstrip()
        if stripped.startswith("- "):
            keep()
            words = stripped.split(None, 2)
            name = words[1]
            wiring = words[2] if len(words) > 2 else ""
            pins = True
        elif stripped.startswith("("):
            if pins:
                wiring += " " + stripped
        elif stripped.startswith(("+", "NEW")):
            pins = False
        elif stripped:
            raise Unparsed(f"in NETS: {stripped[:120]}")
        if pins and " + " in f" {wiring} ":
            wiring = f" {wiring} ".split(" + ")[0]
            pins = False
    keep()
    return units, die, rows, components, nets


def outline(component, masters, units):
    _, master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def trace_clock(instance, pin, nets, pin_nets, masters_of, masters):
    def direction(inst, term):
        return masters.get(masters_of.get(inst), {}).get("pins", {}).get(term, {}).get("direction")

    gates = []
    seen = set()
    while True:
        net = pin_nets.get((instance, pin))
        if net is None:
            return None, f"{instance} {pin} is on no net"
        if net in seen:
            return None, f"loops at net {net}"
        seen.add(net)
        drivers = [(inst, term) for inst, term in nets[net] if inst == "PIN" or direction(inst, term) == "OUTPUT"]
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        inst, term = drivers[0]
        master = "PIN" if inst == "PIN" else masters_of[inst]
        # Name the clock by its port
        # The pad's own net to the bond pad is a special net, so the pad
        # instance (u_pad_PORT) gives the port's name.
        if inst == "PIN" or masters[master]["class"].startswith("PAD"):
            root = term if inst == "PIN" else re.sub(r"^u_pad_", "", inst)
            if not gates:
                return f"ungated {root}", None
            return f"side {SIDE_GATE.match(gates[0]).group(2).upper()} gated {root}", None
        if master == "sg13g2_slgcp_1":
            if not gates and not SIDE_GATE.match(inst):
                return None, f"behind the register-level clock gate {inst}"
            gates.append(inst)
            instance, pin = inst, "CLK"
            continue
        if not CLOCK_PASSING.match(master):
            return None, f"reaches {inst} ({master}) on net {net}"
        instance = inst
        pin = next(name for name, view in masters[master]["pins"].items()
                   if view["direction"] == "INPUT" and view["use"] == "SIGNAL")


def main():
    parser = argparse.ArgumentParser(description="Check and draw the spare cell clusters of a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF files, in order")
    parser.add_argument("--halo", type=float, default=20.0, help="keep-out around each SRAM, in um")
    parser.add_argument("--spread", type=float, default=60.0, help="largest side of a cluster's box, in um")
    parser.add_argument("--mix", help="cells of every cluster as KIND=COUNT,... (ties as tie), "
                                      "else the composition most clusters share")
    parser.add_argument("--clusters", help="clusters of every group as GROUP=COUNT,...")
    parser.add_argument("--png", help="map to write")
    parser.add_argument("--width", type=int, default=600, help="map width in pixels")
    parser.add_argument("--fault", action="store_true", help="move the first cluster onto the first SRAM")
    parser.add_argument("--time-limit", type=int, default=120, help="seconds before the check gives up")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(f"spare_map: {'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    def give_up(text):
        print(f"spare_map: FAIL {text}")
        print(f"{passed} passed, {failed + 1} failed")
        sys.exit(1)

    def out_of_time(signum, frame):
        give_up(f"no result within {args.time_limit} s")

    signal.signal(signal.SIGALRM, out_of_time)
    signal.alarm(args.time_limit)
    started = time.time()

    def parse_counts(text, option):
        counts = {}
        for entry in text.split(","):
            key, _, value = entry.strip().partition("=")
            if not key or not value.isdigit():
                give_up(f"{option} entry '{entry}' is not NAME=COUNT")
            counts[key] = int(value)
        return counts

    mix = parse_counts(args.mix, "--mix") if args.mix else None
    planned_clusters = parse_counts(args.clusters, "--clusters") if args.clusters else None

    # Read the views
    print(f"spare_map: {args.def_file}")
    if not args.lef:
        give_up("no LEF file given")
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            give_up(f"{path} is missing")
    masters = {}
    sites = {}
    try:
        for path in args.lef:
            read_lef(path, masters, sites)
        units, die, rows, components, nets = read_def(args.def_file)
    except (Unparsed, ValueError) as error:
        give_up(f"unparsed line: {error}")
    unknown = sorted({master for _, master, *_ in components
                      if master not in masters or masters[master]["size"] is None})
    if unknown:
        give_up(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
    for row in rows:
        if sites.get(row[0], {}).get("size") is None:
            give_up(f"row site {row[0]} is in no LEF")
    spare_nets = sum(any(inst.startswith("spare_") for inst, _ in pins) for pins in nets.values())
    print(f"spare_map: {len(masters)} masters, {len(rows)} rows, {len(components)} components,"
          f" {len(nets)} nets, {spare_nets} with spare pins, read in {time.time() - started:.1f} s")

    # Sort the spare cells into clusters
    clusters = {}
    groups = {}
    misnamed = []
    srams = []
    other_area = 0.0
    for component in components:
        name, master = component[0], component[1]
        if master.startswith("RM_IHPSG13_"):
            srams.append(component)
        if not name.startswith("spare_"):
            kind = masters[master]["class"]
            if kind.startswith("CORE") and kind != "CORE SPACER":
                width, height = masters[master]["size"]
                other_area += width * height
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        group, number, kind, _ = match.groups()
        key = (group, int(number))
        groups.setdefault(group, set()).add(int(number))
        clusters.setdefault(key, []).append((kind, component))
    if not clusters:
        give_up(f"no spare cell in {args.def_file}")
    if planned_clusters:
        order = list(planned_clusters) + [group for group in groups if group not in planned_clusters]
    else:
        order = list(groups)
    print(f"spare_map: {len(clusters)} clusters in {len(groups)} groups, {len(srams)} SRAMs")

    # Plant the fault
    if args.fault:
        if not srams:
            give_up("no SRAM to plant the fault on")
        key = min(clusters, key=lambda key: (order.index(key[0]), key[1]))
        boxes = [outline(component, masters, units) for _, component in clusters[key]]
        sram = outline(srams[0], masters, units)
        shift_x = (sram[0] + sram[2]) // 2 - (min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2
        shift_y = (sram[1] + sram[3]) // 2 - (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2
        for _, component in clusters[key]:
            component[3] += shift_x
            component[4] += shift_y
        print(f"spare_map: fault planted, cluster spare_{key[0]}_{key[1]} moved onto {srams[0][0]}")

    # Tabulate the groups
    print(f"spare_map: {'group':<12} {'clusters':>8} {'cells':>6} {'ties':>5} {'area_um2':>9}")
    totals = [0, 0, 0, 0.0]
    for group in order:
        row = [len(groups.get(group, ())), 0, 0, 0.0]
        for (name, _), members in clusters.items():
            if name != group:
                continue
            for kind, component in members:
                row[2 if kind == "tie" else 1] += 1
                width, height = masters[component[1]]["size"]
                row[3] += width * height
        totals = [total + value for total, value in zip(totals, row)]
        print(f"spare_map: {group:<12} {row[0]:>8} {row[1]:>6} {row[2]:>5} {row[3]:>9.1f}")
    print(f"spare_map: {'all':<12} {totals[0]:>8} {totals[1]:>6} {totals[2]:>5} {totals[3]:>9.1f}")
    if other_area <= 0:
        give_up("no standard cell besides the spare cells")
    print(f"spare_map: spare area is {100 * totals[3] / other_area:.2f}% of the {other_area:.0f} um2"
          f" of the other standard cells, decap and fill left out")
    failing = set()

    # Check the plan
    names = Counter()
    compositions = {}
    for key, members in clusters.items():
        compositions[key] = Counter((kind, component[1]) for kind, component in members)
        names.update(component[0] for _, component in members)
    if mix:
        reference = Counter({kind: count for kind, count in mix.items() if count})
        kinds = {key: Counter(kind for kind, _ in members) for key, members in clusters.items()}
    else:
        votes = Counter(tuple(sorted(composition.items())) for composition in compositions.values())
        reference = Counter(dict(votes.most_common(1)[0][0]))
        kinds = compositions
    differing = []
    for key in sorted(clusters, key=lambda key: (order.index(key[0]), key[1])):
        lacking = reference - kinds[key]
        extra = kinds[key] - reference
        unplaced = sum(component[2] == "UNPLACED" for _, component in clusters[key])
        if lacking or extra or unplaced:
            failing.add(key)
            words = [f"lacks {count} {item if mix else item[0]}" for item, count in sorted(lacking.items())]
            words += [f"has {count} more {item if mix else item[0]}" for item, count in sorted(extra.items())]
            words += [f"{unplaced} unplaced"] if unplaced else []
            differing.append(f"spare_{key[0]}_{key[1]} {', '.join(words)}")
    shape = ", ".join(f"{item if mix else item[0]} {count}" for item, count in sorted(reference.items(),
                      key=lambda entry: entry[0] if mix else entry[0][0]))
    for line in differing[:8]:
        print(f"spare_map:   {line}")
    verdict(not differing and not misnamed,
            f"{len(clusters) - len(differing)} of {len(clusters)} clusters hold the planned"
            f" {sum(reference.values())} cells ({shape})"
            + (f", {len(misnamed)} spare cells named out of pattern such as {misnamed[0]}" if misnamed else ""))
    numbering = []
    for group in order:
        present = groups.get(group, set())
        count = planned_clusters.get(group, len(present)) if planned_clusters else len(present)
        if present != set(range(count)):
            numbering.append(f"{group} has {sorted(present)}, against 0 to {count - 1}")
    for line in numbering:
        print(f"spare_map:   {line}")
    duplicated = [name for name, count in names.items() if count > 1]
    verdict(not numbering and not duplicated,
            f"{len(order)} groups with clusters numbered from 0 without a gap"
            + (" as planned" if planned_clusters else "")
            + (f", {len(duplicated)} names twice" if duplicated else ""))

    # Keep clear of the SRAM halos
    halo = round(args.halo * units)
    keepouts = []
    for sram in srams:
        x0, y0, x1, y1 = outline(sram, masters, units)
        keepouts.append((sram[0], (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = {}
    for key, members in clusters.items():
        for _, component in members:
            x0, y0, x1, y1 = outline(component, masters, units)
            for sram_name, (left, bottom, right, top) in keepouts:
                if x0 < right and x1 > left and y0 < top and y1 > bottom:
                    depth = min(x1 - left, right - x0, y1 - bottom, top - y0) / units
                    intruders.setdefault((key, sram_name), []).append(depth)
                    failing.add(key)
    for (key, sram_name), depths in sorted(intruders.items(), key=lambda entry: -max(entry[1]))[:8]:
        print(f"spare_map:   spare_{key[0]}_{key[1]} has {len(depths)} cells in the halo of {sram_name},"
              f" up to {max(depths):.2f} um deep")
    cells = sum(len(depths) for depths in intruders.values())
    verdict(bool(srams) and not intruders,
            f"{cells} spare cells stand on an SRAM grown by {args.halo:g} um, of {len(srams)} SRAMs")

    # Check the ties, the open outputs and the clocks
    pin_nets = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_nets[connection] = net
    inputs = 0
    outputs = 0
    loose_inputs = []
    driven_outputs = []
    clocks = Counter()
    bad_clocks = []
    for key, members in clusters.items():
        prefix = f"spare_{key[0]}_{key[1]}_"
        for kind, component in members:
            name, master = component[0], component[1]
            for pin, view in masters[master]["pins"].items():
                if view["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = pin_nets.get((name, pin))
                if kind == "flop" and pin == "CLK":
                    others = [(inst, term) for inst, term in nets.get(net, ()) if not inst.startswith("spare_")]
                    if net is None or TIE_NET.match(net) or not any(
                            term == "CLK" or inst.startswith("clkbuf") for inst, term in others):
                        bad_clocks.append(f"{name} CLK on {net or 'no net'}")
                        failing.add(key)
                    else:
                        clocks[net] += 1
                elif kind == "tie":
                    inputs += view["direction"] == "OUTPUT"
                    if view["direction"] == "OUTPUT" and net != f"{name}_low":
                        loose_inputs.append(f"{name} {pin} drives {net or 'no net'}")
                        failing.add(key)
                elif view["direction"] == "INPUT":
                    inputs += 1
                    match = TIE_NET.match(net or "")
                    driver = f"{prefix}tie_{match.group(3)}" if match else None
                    if not match or not net.startswith(prefix) or (driver, "L_LO") not in nets[net]:
                        loose_inputs.append(f"{name} {pin} on {net or 'no net'}")
                        failing.add(key)
                elif view["direction"] == "OUTPUT":
                    outputs += 1
                    if net is None or len(nets[net]) == 1:
                        continue
                    driven_outputs.append(f"{name} {pin} drives {net}")
                    failing.add(key)
    for line in (loose_inputs[:8] + driven_outputs[:8] + bad_clocks[:8]):
        print(f"spare_map:   {line}")
    verdict(inputs > 0 and not loose_inputs,
            f"{inputs - len(loose_inputs)} of {inputs} spare inputs and tie outputs on a tie net of their own cluster")
    verdict(outputs > 0 and not driven_outputs, f"{outputs - len(driven_outputs)} of {outputs} spare outputs open")
    flops = sum(kind == "flop" for members in clusters.values() for kind, _ in members)
    verdict(flops > 0 and not bad_clocks,
            f"{flops - len(bad_clocks)} of {flops} spare flops clocked from {len(clocks)} clock nets,"
            f" {len(bad_clocks)} from elsewhere")

    # Trace each spare flop's clock to its gate or pad
    # A register-level clock gate closes with its own bank's enable, so a
    # spare flop behind one would lose its clock whenever that bank idles.
    masters_of = {component[0]: component[1] for component in components}
    sources = Counter()
    gated_flops = []
    untraced = []
    for key, members in clusters.items():
        for kind, component in members:
            if kind != "flop":
                continue
            source, problem = trace_clock(component[0], "CLK", nets, pin_nets, masters_of, masters)
            if problem:
                (gated_flops if problem.startswith("behind") else untraced).append(f"{component[0]} {problem}")
                failing.add(key)
            else:
                sources[source] += 1
    for source, count in sorted(sources.items()):
        print(f"spare_map:   {count:>3} spare flops on {source}")
    for line in (gated_flops[:8] + untraced[:8]):
        print(f"spare_map:   {line}")
    verdict(flops > 0 and not gated_flops and not untraced,
            f"{sum(sources.values())} of {flops} spare flops take a clock that no register-level clock gate stops,"
            f" {len(gated_flops)} behind one, {len(untraced)} not traced")

    # Measure the spread
    spreads = {}
    for key, members in clusters.items():
        boxes = [outline(component, masters, units) for _, component in members]
        spreads[key] = (max(max(box[2] for box in boxes) - min(box[0] for box in boxes),
                            max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units, boxes)
    wide = [key for key, (spread, _) in spreads.items() if spread > args.spread]
    failing.update(wide)
    worst = max(spreads, key=lambda key: spreads[key][0])
    verdict(not wide, f"{len(clusters) - len(wide)} of {len(clusters)} clusters within {args.spread:g} um,"
                      f" the widest spare_{worst[0]}_{worst[1]} spans {spreads[worst][0]:.1f} um")

    if args.png:
        draw_map(args, units, die, rows, sites, keepouts, srams, masters, spreads, order, failing)
        print(f"spare_map: wrote {args.png}")
    print(f"spare_map: done in {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


def draw_map(args, units, die, rows, sites, keepouts, srams, masters, spreads, order, failing):
    size = 2
    panel = 95 * size
    header = 12 * size
    width = args.width - panel
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    pixels = [[(0, 0, 0)] * args.width for _ in range(height + header)]

    def box(x0, y0, x1, y1):
        left = min(max(int((x0 - die[0]) * scale), 0), width - 1)
        right = min(max(int((x1 - die[0]) * scale), left), width - 1)
        top = min(max(header + height - 1 - int((y1 - die[1]) * scale), header), header + height - 1)
        bottom = min(max(header + height - 1 - int((y0 - die[1]) * scale), top), header + height - 1)
        return left, top, right, bottom

    def fill(left, top, right, bottom, ink):
        for y in range(top, bottom + 1):
            pixels[y][left:right + 1] = [ink] * (right - left + 1)

    def frame(left, top, right, bottom, ink):
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = ink
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = ink

    # Shade the rows and trace the core outline
    core = set()
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = sites[site]["size"]
        x1 = x + max(count_x - 1, 0) * step_x + round(site_width * units)
        y1 = y + max(count_y - 1, 0) * step_y + round(site_height * units)
        left, top, right, bottom = box(x, y, x1, y1)
        for row in range(top, bottom + 1):
            core.update((column, row) for column in range(left, right + 1))
    for column, row in core:
        pixels[row][column] = (28, 28, 28)
    for column, row in core:
        if any((column + dx, row + dy) not in core for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))):
            pixels[row][column] = (150, 150, 150)

    # Draw the SRAMs and their halos
    for (_, (left, bottom, right, top)), sram in zip(keepouts, srams):
        frame(*box(left, bottom, right, top), (90, 90, 90))
        fill(*box(*outline(sram, masters, units)), (120, 120, 120))

    # Mark the clusters
    colours = {group: GROUP_COLOURS[index % len(GROUP_COLOURS)] for index, group in enumerate(sorted(order))}
    half = 2 * size
    for key, (_, boxes) in sorted(spreads.items(), key=lambda entry: entry[0] in failing):
        left, top, right, bottom = box(min(b[0] for b in boxes), min(b[1] for b in boxes),
                                       max(b[2] for b in boxes), max(b[3] for b in boxes))
        x, y = (left + right) // 2, (top + bottom) // 2
        x = min(max(x, half + 2), width - half - 3)
        y = min(max(y, header + half + 2), header + height - half - 3)
        fill(x - half - 1, y - half - 1, x + half + 1, y + half + 1, (0, 0, 0))
        fill(x - half, y - half, x + half, y + half, colours[key[0]])
        if key in failing:
            frame(x - half - 2, y - half - 2, x + half + 2, y + half + 2, (255, 255, 255))

    # Write the header and the legend
    def text(x, y, words, ink=(230, 230, 230), glyph_size=size):
        words = "".join(glyph if glyph in GLYPHS else "?" for glyph in words.lower())
        room = (args.width - x) // (6 * glyph_size)
        if len(words) > room:
            words = ".." + words[len(words) - room + 2:]
        draw_text(pixels, x, y, words, glyph_size, ink)

    text(2 * size, 2 * size, f"spare clusters, {args.def_file}" + (" (fault)" if args.fault else ""))
    left = width + 4 * size
    fill(width, header, args.width - 1, header + height - 1, (40, 40, 40))
    y = header + 6 * size
    for group in order:
        count = sum(1 for key in spreads if key[0] == group)
        fill(left, y, left + 6 * size, y + 6 * size, colours[group])
        text(left + 9 * size, y, f"{group} {count}")
        y += 12 * size
    y += 6 * size
    fill(left, y, left + 6 * size, y + 6 * size, (120, 120, 120))
    text(left + 9 * size, y, "sram")
    y += 12 * size
    frame(left, y, left + 6 * size, y + 6 * size, (90, 90, 90))
    text(left + 9 * size, y, f"halo {args.halo:g} um")
    y += 12 * size
    frame(left, y, left + 6 * size, y + 6 * size, (150, 150, 150))
    text(left + 9 * size, y, "core")
    y += 12 * size
    frame(left, y, left + 6 * size, y + 6 * size, (255, 255, 255))
    text(left + 9 * size, y, "failing")
    text(left, header + height - 20, "drawn by", (150, 150, 150), 1)
    text(left, header + height - 10, "scripts/spare_map.py", (150, 150, 150), 1)
    write_png(args.png, args.width, len(pixels), pixels)


if __name__ == "__main__":
    main()
