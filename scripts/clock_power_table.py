#!/usr/bin/env python3
# Clock power by unit

import argparse
import os
import re
import sys
import time
from collections import defaultdict

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_CELL = re.compile(r"sg13g2_s?df\w*$")
GATE_CELL = "sg13g2_slgcp_1"
SIDE_GATE = re.compile(r"u_core\.u_gate_(core|afe)_[ab]\.u_cell$")
TREE_NAME = re.compile(r"(clkbuf_|clkload|clk_core_root)")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_buf_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
HIGH_ENABLE = 0.5

# Units in table order, per side where the side has its own copy
SIDE_UNITS = [
    ("equalizer", ["u_ffe"]),
    ("impulse detector", ["u_impulse"]),
    ("echo control", ["u_echo"]),
    ("echo lanes", ["u_lane0", "u_lane1"]),
    ("SRAM wrappers", ["u_coef0", "u_coef1", "u_hist"]),
    ("AFE ports", ["u_afe_port"]),
    ("memory BIST", ["u_mbist"]),
]
REGISTER_BANKS = ("u_core.u_settings_", "u_core.u_status_", "u_core.u_snapshot", "u_core.u_queue_")


def progress(text):
    print(f"clock_power_table: {text}", file=sys.stderr)


def fail(text):
    print(f"clock_power_table: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail(f"{path}: last line is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        fail(f"{path}:1: header is not {' '.join(POWER_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_COLUMNS):
                raise ValueError
            power[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:100]}")
    return power


def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            # skip the loop that applies the array, which follows the data
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue

            match = ACTIVITY.match(line)
            try:
                if not match:
                    raise ValueError
                activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:100]}")
    if depth:
        fail(f"{path}: braces of the closing loop do not balance")
    return activity


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # split on ';', keeping escaped names whole
    instances = {}
    modules = 0
    for statement in re.split(r";(?=\s)", text):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module, only a flat netlist is read")
            continue
        if keyword in ("wire", "input", "output", "inout", "supply0", "supply1"):
            continue

        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:100]}")
        cell, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = plain_name(pin.group(2).strip())
        if PIN.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed pins of {plain_name(name)}: {' '.join(body.split())[:100]}")
        instances[plain_name(name)] = (cell, pins)
    if not modules:
        fail(f"{path}: no module")
    return instances


def trace_gates(instances):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # follow every register-level gate through clock buffers to flop clocks
    behind = {}
    strays = []
    for gate, (cell, pins) in sorted(instances.items()):
        if cell != GATE_CELL or SIDE_GATE.match(gate):
            continue
        behind[gate] = []
        nets = [pins.get("GCLK")]
        seen = set()
        while nets:
            net = nets.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                load_cell, load_pins = instances[name]
                if pin in OUTPUT_PINS:
                    continue
                if FLOP_CELL.match(load_cell) and pin == "CLK":
                    behind[gate].append(name)
                elif CLOCK_BUFFER.match(load_cell) and pin == "A":
                    nets.append(load_pins.get("X"))
                else:
                    strays.append((gate, name, load_cell, pin))
    return behind, strays


def unit_of(name, split_sides):
    match = re.match(r"u_core\.u_side_([ab])\.(\w+)", name)
    if match:
        for label, blocks in SIDE_UNITS:
            if match.group(2) in blocks:
                return f"{label}, side {match.group(1).upper()}" if split_sides else label
    if name.startswith("u_core.u_ring."):
        return "register ring"
    if name.startswith(REGISTER_BANKS):
        return "settings, status, snapshot and queues"
    if name.startswith("spare_"):
        return "spare flops"
    return "other"


def unit_order(split_sides):
    order = []
    for label, blocks in SIDE_UNITS:
        order += [f"{label}, side A", f"{label}, side B"] if split_sides else [label]
    return order + ["register ring", "settings, status, snapshot and queues", "spare flops", "other"]


def plain(value, digits):
    text = f"{value:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def milliwatts(watts):
    return plain(watts * 1e3, 2)


def percent(share):
    return f"{plain(100 * share, 2 if share < 0.01 else 1)}%"


def list_table(title, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Print the flop and clock tree power by unit, before and after "
                                                 "register-level clock gating, as reStructuredText.")
    parser.add_argument("--before", required=True, help="per-instance power TSV of the ungated sign-off run")
    parser.add_argument("--after", required=True, help="per-instance power TSV of the gated sign-off run")
    parser.add_argument("--activity", required=True, help="activity Tcl of the gated sign-off run")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the gated layout")
    parser.add_argument("--split-sides", action="store_true", help="one row per side instead of per unit pair")
    args = parser.parse_args()
    started = time.monotonic()

    # Read the inputs
    for path in (args.before, args.after, args.activity, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    progress(f"reading {args.before}")
    before = read_power(args.before)
    progress(f"reading {args.after}")
    after = read_power(args.after)
    progress(f"reading {args.activity}")
    activity = read_activity(args.activity)
    progress(f"reading {args.netlist}")
    instances = read_netlist(args.netlist)
    progress(f"{len(before)} and {len(after)} instances with power, {len(activity)} activities, "
             f"{len(instances)} instances in the netlist")

    # Find the flops behind each gate
    behind, strays = trace_gates(instances)
    gate_of = {}
    for gate, flops in behind.items():
        for flop in flops:
            if flop in gate_of:
                fail(f"{flop} hangs behind both {gate_of[flop]} and {gate}")
            gate_of[flop] = gate
    progress(f"{len(gate_of)} flops behind {len(behind)} register-level gates")
    for gate, name, cell, pin in strays:
        progress(f"note: {name}.{pin} ({cell}) on the clock of {gate} is neither a flop clock nor a clock buffer")
    for gate, flops in behind.items():
        if not flops:
            progress(f"note: no flop behind {gate}")

    # Look up the enables
    enable = {}
    for gate in behind:
        key = f"{gate}.GATE"
        if key not in activity:
            fail(f"{args.activity}: no activity for {key}")
        enable[gate] = activity[key][1]

    # Sum the flops by unit
    flops = sorted(name for name, (cell, pins) in instances.items() if FLOP_CELL.match(cell))
    rows = defaultdict(lambda: {"flops": 0, "gated": 0, "enable": 0.0, "before": 0.0, "after": 0.0})
    for flop in flops:
        if flop not in after:
            fail(f"{args.after}: flop {flop} of the netlist has no power")
        if after[flop][0] != instances[flop][0]:
            fail(f"{args.after}: {flop} is {after[flop][0]}, the netlist has {instances[flop][0]}")
        row = rows[unit_of(flop, args.split_sides)]
        row["flops"] += 1
        row["after"] += after[flop][1]
        if flop in gate_of:
            row["gated"] += 1
            row["enable"] += enable[gate_of[flop]]
    before_flops = [name for name, (cell, power) in before.items() if FLOP_CELL.match(cell)]
    for flop in before_flops:
        rows[unit_of(flop, args.split_sides)]["before"] += before[flop][1]

    # Compare the same registers, so that a short before file cannot pass for a saving
    # A register's cell kind ends its name ($_DFF_PP0_, $_DFFE_PP0P_) and changes with its enable, so
    # registers pair by the name before it. A few new registers may come with an RTL change; more fail.
    before_keys = {register_name(name) for name in before_flops}
    after_keys = {register_name(name) for name in flops}
    only_after = sorted(name for name in flops if register_name(name) not in before_keys)
    if len(only_after) > len(flops) // 100:
        fail(f"{args.before}: {len(only_after)} flops of the netlist have no power, {only_after[0]} first")
    for name in only_after:
        progress(f"note: {name} is new since the release 1.3 run")
    only_before = [name for name in before_flops if register_name(name) not in after_keys]
    if only_before:
        progress(f"note: {len(only_before)} flops of the release 1.3 run are not in the netlist")

    # Write the unit table
    names = ", ".join(f"{label} {os.path.basename(path)}" for label, path in
                      (("before", args.before), ("after", args.after), ("activity", args.activity),
                       ("netlist", args.netlist)))
    output = [f".. Written by scripts/clock_power_table.py from {names}\n"]
    table = [["unit", "flops", "flops behind register-level gates", "share of cycles that load (gated flops)",
              "flop power before, release 1.3 (mW)", "flop power after (mW)", "saved (mW)"]]
    total = {"flops": 0, "gated": 0, "enable": 0.0, "before": 0.0, "after": 0.0}
    for unit in unit_order(args.split_sides):
        row = rows.get(unit)
        if row is None:
            continue
        for key in total:
            total[key] += row[key]
    for unit, row in [(unit, rows[unit]) for unit in unit_order(args.split_sides) if unit in rows] + [("total", total)]:
        share = percent(row["enable"] / row["gated"]) if row["gated"] else "none gated"
        saved = row["before"] - row["after"]
        fraction = f" ({plain(100 * saved / row['before'], 0)}%)" if row["before"] else ""
        label = f"**{unit}**" if unit == "total" else unit
        table.append([label, str(row["flops"]), str(row["gated"]), share, milliwatts(row["before"]),
                      milliwatts(row["after"]), milliwatts(saved) + fraction])
    output.append(list_table("Flop power by unit", [22, 8, 12, 14, 14, 12, 14], table))

    # Write the clock tree table
    def tree(power):
        cells = [watts for name, (cell, watts) in power.items() if TREE_NAME.match(name) and TREE_CELL.match(cell)]
        return len(cells), sum(cells)

    def gates(power, side):
        cells = [watts for name, (cell, watts) in power.items()
                 if cell == GATE_CELL and bool(SIDE_GATE.match(name)) == side]
        return len(cells), sum(cells)

    table = [["part", "count before", "power before (mW)", "count after", "power after (mW)"]]
    for label, counter, extra in (("clock tree buffers", tree, ()), ("side clock gates", gates, (True,)),
                                  ("register-level gates", gates, (False,))):
        count_before, power_before = counter(before, *extra)
        count_after, power_after = counter(after, *extra)
        table.append([label, str(count_before), milliwatts(power_before), str(count_after), milliwatts(power_after)])
    if gates(after, False)[0] != len(behind):
        fail(f"{args.after}: {gates(after, False)[0]} register-level gates with power, the netlist has {len(behind)}")
    output.append(list_table("Clock tree and gates", [30, 14, 14, 14, 14], table))

    # Write the gates that are mostly open
    table = [["register-level gate", "flops behind it", "GATE static probability"]]
    for gate in sorted(behind, key=lambda gate: (-enable[gate], gate)):
        if enable[gate] > HIGH_ENABLE:
            table.append([f"``{gate}``", str(len(behind[gate])), f"{enable[gate]:.3f}"])
    if len(table) > 1:
        output.append(list_table(f"Register-level gates enabled more than {HIGH_ENABLE:.0%} of the time",
                                 [60, 14, 20], table))
    else:
        output.append(f"No register-level gate is enabled more than {HIGH_ENABLE:.0%} of the time.\n")

    print("\n".join(output), end="")
    progress(f"done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
