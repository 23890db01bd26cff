#!/usr/bin/env python3
"""Cell delay against supply droop"""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from multiprocessing.pool import ThreadPool

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
NGSPICE = os.path.join(KIT, "libs.tech", "ngspice")
MODELS = os.path.join(NGSPICE, "models", "cornerMOSlv.lib")
NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_{}.lib")

# Input slew and loads sit on points of the 7x7 delay tables, so the delay cross-check reads them
# without interpolation. The 4x4 setup tables are interpolated.
SLEW = 0.0966
SLEW_LOW, SLEW_HIGH = 0.2, 0.8
CORNERS = {
    "slow": {"section": "mos_ss", "temperature": 125, "nominal": 1.08,
             "supplies": [1.35] + [round(1.08 - 0.01 * step, 2) for step in range(23)],
             "liberty": {1.08: "slow_1p08V_125C", 1.35: "slow_1p35V_125C"}},
    "fast": {"section": "mos_ff", "temperature": -40, "nominal": 1.32,
             "supplies": [round(1.32 - 0.01 * step, 2) for step in range(23)],
             "liberty": {1.32: "fast_1p32V_m40C"}},
}
TREND = (1.35, 1.08)

# stage, cell, input, output, inverting, tied inputs, load in pF
STAGES = [
    ("inv_1", "sg13g2_inv_1", "A", "Y", True, {}, 0.0234),
    ("nand2_1", "sg13g2_nand2_1", "A", "Y", True, {"B": 1}, 0.0234),
    ("buf_2", "sg13g2_buf_2", "A", "X", False, {}, 0.0234),
    ("buf_8", "sg13g2_buf_8", "A", "X", False, {}, 0.039),
    ("mux2_1", "sg13g2_mux2_1", "A0", "X", False, {"A1": 0, "S": 0}, 0.0234),
    ("slgcp_1", "sg13g2_slgcp_1", "CLK", "GCLK", False, {"GATE": 1, "SCE": 0}, 0.0234),
]
FLOP = "sg13g2_sdfrbpq_1"
FLOP_LOAD = 0.0234
FLOP_TIES = {"SCD": 0, "SCE": 0}
STAGE_NAMES = [stage[0] for stage in STAGES] + ["sdfrbpq_1_clk_q", "sdfrbpq_1_setup", "inv_1_chain"]

# The ramp slew stays fixed while the supply falls. A chain of inverters, each loaded like inv_1 above
# (less the next input), shows the factor when the input slew droops as well. It has no Liberty check.
CHAIN_LENGTH = 6
CHAIN_LOAD = 0.0234 - 0.0027

# input edges in ns
RISE, FALL, SECOND_RISE, STOP = 1.5, 3.5, 5.5, 7.5
SETUP_EDGE, SETUP_STOP = 3.5, 5.0
SETUP_RANGE = (0.0, 1.0)
SETUP_RESOLUTION = 0.0005

# Setup is the latest D lead whose clock-to-Q stays within 10 % of its settled value, as in
# characterization. Capture alone gives about 13 % less than the Liberty at 1.08 V.
PUSHOUT = 1.10

passed = 0
failed = 0


class Failure(Exception):
    pass


def fail(message):
    print(f"droop_delay: FAIL {message}", flush=True)
    print(f"droop_delay: {passed} passed, {failed + 1} failed", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def ports_of(netlist, cell):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", netlist, re.M | re.I)
    if not match:
        fail(f"{cell} is not in {NETLIST}")
    return match.group(1).split()


# Liberty reading
def liberty_cell(text, cell, path):
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        fail(f"{cell} is not in {path}")
    depth, position = 1, start.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = re.sub(r"/\*.*?\*/", " ", text[start.end():position - 1], flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', body)
    group, end = parse_group(tokens, 0, f"{cell} in {path}")
    if end != len(tokens):
        fail(f"cannot parse {cell} in {path} past token {end}")
    return group


def parse_group(tokens, position, where):
    group = {"attributes": {}, "groups": []}
    try:
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                group["attributes"][name] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                arguments = []
                position += 2
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    child, position = parse_group(tokens, position + 1, where)
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                    position += 1
                else:
                    group["attributes"][name] = arguments
            else:
                raise IndexError
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    except IndexError:
        fail(f"cannot parse {where} near token {position}")
    return group, position


def timing_arc(cell, pin, related, timing_type, when, where):
    for pin_group in cell["groups"]:
        if pin_group["kind"] != "pin" or pin_group["arguments"] != [pin]:
            continue
        for arc in pin_group["groups"]:
            attributes = arc["attributes"]
            if (arc["kind"] == "timing" and attributes.get("related_pin") == related
                    and attributes.get("timing_type", "combinational") == timing_type
                    and attributes.get("when") == when):
                return {table["kind"]: table["attributes"] for table in arc["groups"]}
    fail(f"no {timing_type} arc {related} to {pin} in {where}")


def lookup(table, first, second):
    try:
        index_1 = [float(value) for value in table["index_1"][0].split(",")]
        index_2 = [float(value) for value in table["index_2"][0].split(",")]
        values = [[float(value) for value in row.split(",")] for row in table["values"]]
    except (KeyError, ValueError) as error:
        fail(f"unreadable Liberty table ({error})")

    def bracket(index, value):
        position = max(1, min(len(index) - 1, sum(1 for point in index if point <= value)))
        return position - 1, (value - index[position - 1]) / (index[position] - index[position - 1])

    row, row_weight = bracket(index_1, first)
    column, column_weight = bracket(index_2, second)
    low = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    high = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def liberty_delays(path):
    text = read(path)
    delays = {}
    for stage, cell, pin_in, pin_out, inverting, ties, load in STAGES:
        arc = timing_arc(liberty_cell(text, cell, path), pin_out, pin_in, "combinational", None, path)
        delays[stage] = (lookup(arc["cell_rise"], SLEW, load) + lookup(arc["cell_fall"], SLEW, load)) / 2
    flop = liberty_cell(text, FLOP, path)
    arc = timing_arc(flop, "Q", "CLK", "rising_edge", "!SCE", path)
    delays["sdfrbpq_1_clk_q"] = (lookup(arc["cell_rise"], SLEW, FLOP_LOAD) + lookup(arc["cell_fall"], SLEW, FLOP_LOAD)) / 2
    arc = timing_arc(flop, "D", "CLK", "setup_rising", None, path)
    delays["sdfrbpq_1_setup"] = (lookup(arc["rise_constraint"], SLEW, SLEW) + lookup(arc["fall_constraint"], SLEW, SLEW)) / 2
    return delays


# deck writing
def ramp(edges, supply, level=0.0):
    points = [f"0 {level:g}"]
    full = SLEW / (SLEW_HIGH - SLEW_LOW)
    for edge in edges:
        start = edge - full / 2
        points.append(f"{start:.5f}n {level:g}")
        level = supply - level
        points.append(f"{start + full:.5f}n {level:g}")
    return f"pwl({' '.join(points)})"


def instance(name, cell, ports, nodes):
    return f"X{name} {' '.join(nodes.get(port, port.lower()) for port in ports)} {cell}"


def header(title, corner, supply, section):
    return [f"* {title} at the {corner} corner, {supply:.2f} V",
            f".lib {MODELS} {section}",
            f".include {NETLIST}",
            f".temp {CORNERS[corner]['temperature']}",
            f"Vdd vdd 0 dc {supply}",
            "Vss vss 0 dc 0"]


# Keep ngspice to one thread, so --threads bounds the load.
def transient(stop):
    return [".control", "set num_threads=1", f"tran 1p {stop}n 0 10p"]


def delay_deck(corner, supply, section, ports):
    half = supply / 2
    lines = header("cell delays", corner, supply, section)
    lines.append(f"Vin in 0 {ramp([RISE, FALL, SECOND_RISE], supply)}")
    lines.append(f"Vreset reset_b 0 pwl(0 0 0.2n 0 0.3n {supply})")
    lines.append(f"Vdata data 0 pwl(0 0 0.2n 0 0.3n {supply} 2.5n {supply} 2.6n 0)")
    measures = []
    for stage, cell, pin_in, pin_out, inverting, ties, load in STAGES:
        nodes = {pin_in: "in", pin_out: f"{stage}_out", "VDD": "vdd", "VSS": "vss"}
        nodes.update({port: "vdd" if level else "vss" for port, level in ties.items()})
        lines += [instance(stage, cell, ports[cell], nodes), f"C{stage} {stage}_out 0 {load}p"]
        first, second = ("fall", "rise") if inverting else ("rise", "fall")
        measures += [f"meas tran {stage}_{first} trig v(in) val={half} rise=1 targ v({stage}_out) val={half} td={RISE}n cross=1",
                     f"meas tran {stage}_{second} trig v(in) val={half} fall=1 targ v({stage}_out) val={half} td={FALL}n cross=1"]
    nodes = {"CLK": "in", "D": "data", "Q": "flop_q", "RESET_B": "reset_b", "VDD": "vdd", "VSS": "vss"}
    nodes.update({port: "vdd" if level else "vss" for port, level in FLOP_TIES.items()})
    lines += [instance("flop", FLOP, ports[FLOP], nodes), f"Cflop flop_q 0 {FLOP_LOAD}p"]
    measures += [f"meas tran flop_rise trig v(in) val={half} rise=1 targ v(flop_q) val={half} td={RISE}n rise=1",
                 f"meas tran flop_fall trig v(in) val={half} rise=2 targ v(flop_q) val={half} td={SECOND_RISE}n fall=1"]

    # inverter chain, measured from its third to its fourth output
    for index in range(CHAIN_LENGTH):
        nodes = {"A": f"chain_{index}" if index else "in", "Y": f"chain_{index + 1}", "VDD": "vdd", "VSS": "vss"}
        lines += [instance(f"chain{index}", "sg13g2_inv_1", ports["sg13g2_inv_1"], nodes),
                  f"Cchain{index} chain_{index + 1} 0 {CHAIN_LOAD:g}p"]
    measures += [f"meas tran chain_rise trig v(chain_3) val={half} cross=1 targ v(chain_4) val={half} cross=1",
                 f"meas tran chain_fall trig v(chain_3) val={half} cross=2 targ v(chain_4) val={half} cross=2"]
    lines += transient(STOP) + measures
    lines += [f'echo "result {name} $&{name}"' for name in re.findall(r"meas tran (\S+)", "\n".join(measures))]
    return "\n".join(lines + [".endc", ".end"]) + "\n"


# Two flops share the clock, one tests D rising from 0 and the other D falling from 1 (taken at the first edge).
def setup_deck(corner, supply, section, ports, leads, samples):
    half = supply / 2
    lines = header("flop capture", corner, supply, section)
    lines.append(f"Vclk clk 0 {ramp([1.0, 2.0, SETUP_EDGE], supply)}")
    lines.append(f"Vreset reset_b 0 pwl(0 0 0.2n 0 0.3n {supply})")
    lines.append(f"Vrise d_rise 0 {ramp([SETUP_EDGE - leads['rise']], supply)}")
    lines.append(f"Vfall d_fall 0 {ramp([SETUP_EDGE - leads['fall']], supply, supply)}")
    for edge in ("rise", "fall"):
        nodes = {"CLK": "clk", "D": f"d_{edge}", "Q": f"q_{edge}", "RESET_B": "reset_b", "VDD": "vdd", "VSS": "vss"}
        nodes.update({port: "vdd" if level else "vss" for port, level in FLOP_TIES.items()})
        lines += [instance(f"flop_{edge}", FLOP, ports[FLOP], nodes), f"C{edge} q_{edge} 0 {FLOP_LOAD}p"]
    measures = []
    for edge in ("rise", "fall"):
        if samples:
            measures.append(f"meas tran sample_{edge} find v(q_{edge}) at={samples[edge]:.5f}n")
        else:
            measures.append(f"meas tran arrival_{edge} when v(q_{edge})={half} {edge}=1")
        measures.append(f"meas tran final_{edge} find v(q_{edge}) at={SETUP_STOP - 0.05}n")
    lines += transient(SETUP_STOP) + measures
    lines += [f'echo "result {name} $&{name}"' for name in re.findall(r"meas tran (\S+)", "\n".join(measures))]
    return "\n".join(lines + [".endc", ".end"]) + "\n"


def simulate(folder, name, text, deadline):
    with open(os.path.join(folder, f"{name}.cir"), "w") as handle:
        handle.write(text)
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    remaining = deadline - time.time()
    if remaining <= 0:
        raise Failure(f"time limit reached before deck {name}.cir")
    try:
        run = subprocess.run(["ngspice", "-b", f"{name}.cir"], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        raise Failure(f"deck {name}.cir ran into the time limit")
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^\s*error", run.stdout + run.stderr, re.M | re.I):
        raise Failure(f"deck {name}.cir did not run (exit {run.returncode}), see {log}")

    # collect the echoed results
    results = {}
    for line in run.stdout.splitlines():
        if line.startswith("result "):
            fields = line.split()
            try:
                results[fields[1]] = float(fields[2])
            except (IndexError, ValueError):
                raise Failure(f"cannot parse '{line}' in {log}")
    return results


def measure_delays(folder, corner, supply, section, ports, deadline):
    name = f"{corner}_{supply:.2f}_delay"
    results = simulate(folder, name, delay_deck(corner, supply, section, ports), deadline)
    delays = {}
    for stage in [stage[0] for stage in STAGES] + ["flop", "chain"]:
        for edge in ("rise", "fall"):
            value = results.get(f"{stage}_{edge}")
            if value is None or not 0 < value < 5e-9:
                raise Failure(f"no {edge} delay of {stage} in {name}.log")
        key = {"flop": "sdfrbpq_1_clk_q", "chain": "inv_1_chain"}.get(stage, stage)
        delays[key] = (results[f"{stage}_rise"] + results[f"{stage}_fall"]) / 2 * 1e9
    return delays


# Bisect on the D lead time, where the longer bound is captured in time and the shorter one is not.
def measure_setup(folder, corner, supply, section, ports, deadline):
    def probe(step, leads, samples=None):
        name = f"{corner}_{supply:.2f}_setup_{step:02d}"
        results = simulate(folder, name, setup_deck(corner, supply, section, ports, leads, samples), deadline)
        wanted = [f"{kind}_{edge}" for kind in ("sample" if samples else "arrival", "final") for edge in leads]
        if any(key not in results for key in wanted):
            raise Failure(f"missing Q measures in {name}.log")
        if not samples:
            return results, name
        return {"rise": min(results["sample_rise"], results["final_rise"]) > supply / 2,
                "fall": max(results["sample_fall"], results["final_fall"]) < supply / 2}, name

    # settle clock-to-Q with the longest lead
    shortest, longest = SETUP_RANGE
    results, name = probe(0, {"rise": longest, "fall": longest})
    if results["final_rise"] < supply / 2 or results["final_fall"] > supply / 2:
        raise Failure(f"D is not captured {longest} ns ahead of the clock, see {name}.log")
    samples = {edge: SETUP_EDGE + PUSHOUT * (results[f"arrival_{edge}"] * 1e9 - SETUP_EDGE) for edge in ("rise", "fall")}
    captured, name = probe(1, {"rise": shortest, "fall": shortest}, samples)
    if any(captured.values()):
        raise Failure(f"D is captured {shortest} ns ahead of the clock, see {name}.log")

    bounds = {"rise": [shortest, longest], "fall": [shortest, longest]}
    step = 2
    while any(high - low >= SETUP_RESOLUTION for low, high in bounds.values()):
        leads = {edge: sum(pair) / 2 for edge, pair in bounds.items()}
        captured, name = probe(step, leads, samples)
        for edge in bounds:
            bounds[edge][1 if captured[edge] else 0] = leads[edge]
        step += 1
    return (bounds["rise"][1] + bounds["fall"][1]) / 2


def run_supply(job):
    folder, corner, supply, section, ports, deadline = job
    started = time.time()
    delays = measure_delays(folder, corner, supply, section, ports, deadline)
    delays["sdfrbpq_1_setup"] = measure_setup(folder, corner, supply, section, ports, deadline)
    return corner, supply, delays, time.time() - started


def check(ok, message):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"droop_delay: {'PASS' if ok else 'FAIL'} {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    # The kit's cell netlists carry no wiring capacitance, so every cell simulates faster than its
    # Liberty view, sg13g2_buf_8 by 13%. The factors are ratios, which the trend check covers.
    parser.add_argument("--tolerance", type=float, default=15.0, help="percent")
    parser.add_argument("--trend-tolerance", type=float, default=5.0, help="percentage points")
    parser.add_argument("--time-limit", type=float, default=600.0, help="seconds")
    parser.add_argument("--fault", action="store_true")
    arguments = parser.parse_args()
    started = time.time()
    deadline = started + arguments.time_limit

    # A typical-section run compared with the slow Liberty must fail the cross-check.
    sections = {corner: settings["section"] for corner, settings in CORNERS.items()}
    if arguments.fault:
        sections["slow"] = "mos_tt"
        print("droop_delay: fault mode, the slow corner is simulated with the mos_tt section", flush=True)

    # set up the build folder
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    spiceinit = os.path.join(NGSPICE, ".spiceinit")
    if not os.path.isfile(spiceinit):
        fail(f"missing file {spiceinit}")
    corner_text = read(MODELS)
    for section in set(sections.values()):
        if not re.search(rf"^\.LIB\s+{section}\s*$", corner_text, re.M | re.I):
            fail(f"no section {section} in {MODELS}")
    folder = os.path.join(arguments.dir, "decks")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
    netlist = read(NETLIST)
    ports = {cell: ports_of(netlist, cell) for cell in [stage[1] for stage in STAGES] + [FLOP]}

    # read the Liberty views
    liberty = {}
    for corner, settings in CORNERS.items():
        for supply, view in settings["liberty"].items():
            liberty[corner, supply] = liberty_delays(LIBERTY.format(view))
    print(f"droop_delay: input slew {SLEW} ns ({SLEW_LOW:.0%} to {SLEW_HIGH:.0%}), loads "
          + ", ".join(f"{stage[0]} {stage[6] * 1000:g} fF" for stage in STAGES)
          + f", flop {FLOP_LOAD * 1000:g} fF", flush=True)

    # simulate every supply
    jobs = [(folder, corner, supply, sections[corner], ports, deadline)
            for corner, settings in CORNERS.items() for supply in settings["supplies"]]
    delays = {}
    try:
        with ThreadPool(max(1, arguments.threads)) as pool:
            for corner, supply, result, seconds in pool.imap_unordered(run_supply, jobs):
                delays[corner, supply] = result
                print(f"droop_delay: {corner} {supply:.2f} V done in {seconds:.1f} s "
                      f"({len(delays)} of {len(jobs)})", flush=True)
    except Failure as error:
        fail(str(error))

    # write the delay factors
    rows = []
    for corner, settings in CORNERS.items():
        nominal = delays[corner, settings["nominal"]]
        for supply in sorted(settings["supplies"], reverse=True):
            for stage in STAGE_NAMES:
                value = delays[corner, supply][stage]
                rows.append({"corner": corner, "supply_v": f"{supply:.2f}", "stage": stage,
                             "delay_ns": f"{value:.5f}", "factor": f"{value / nominal[stage]:.4f}"})
    table = os.path.join(arguments.dir, "delay_factor.csv")
    with open(table, "w", newline="") as handle:
        handle.write("# written by scripts/droop_delay.py\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # print the factors
    for corner, settings in CORNERS.items():
        supplies = sorted(settings["supplies"], reverse=True)
        print(f"\ndelay factor, {corner} corner ({settings['temperature']} C, "
              f"{sections[corner]}), against {settings['nominal']:.2f} V")
        print(f"{'stage':17} {'ns':>7} " + " ".join(f"{supply:6.2f}" for supply in supplies))
        for stage in STAGE_NAMES:
            nominal = delays[corner, settings["nominal"]][stage]
            print(f"{stage:17} {nominal:7.4f} "
                  + " ".join(f"{delays[corner, supply][stage] / nominal:6.3f}" for supply in supplies))
    print()

    # compare with the Liberty views
    checks = []
    for (corner, supply), expected in liberty.items():
        for stage in expected:
            spice = delays[corner, supply][stage]
            deviation = (spice / expected[stage] - 1) * 100
            checks.append({"corner": corner, "supply_v": f"{supply:.2f}", "stage": stage, "spice_ns": f"{spice:.5f}",
                           "liberty_ns": f"{expected[stage]:.5f}", "deviation_pct": f"{deviation:.2f}"})
            check(abs(deviation) <= arguments.tolerance,
                  f"{corner} {supply:.2f} V {stage}: {spice:.4f} ns against Liberty {expected[stage]:.4f} ns, "
                  f"{deviation:+.1f} % (limit {arguments.tolerance:g} %)")
    deviations_failed = failed
    report = os.path.join(arguments.dir, "liberty_check.csv")
    with open(report, "w", newline="") as handle:
        handle.write("# written by scripts/droop_delay.py\n")
        writer = csv.DictWriter(handle, fieldnames=list(checks[0]))
        writer.writeheader()
        writer.writerows(checks)

    # compare the supply trend
    high, low = TREND
    for stage in liberty["slow", low]:
        spice = delays["slow", high][stage] / delays["slow", low][stage]
        expected = liberty["slow", high][stage] / liberty["slow", low][stage]
        check(abs(spice - expected) * 100 <= arguments.trend_tolerance,
              f"slow {stage} ratio {high:.2f} V / {low:.2f} V: {spice:.3f} against Liberty {expected:.3f}, "
              f"{(spice - expected) * 100:+.1f} points (limit {arguments.trend_tolerance:g})")

    # check that each delay grows as the supply falls
    for corner, settings in CORNERS.items():
        supplies = sorted(settings["supplies"])
        for stage in STAGE_NAMES:
            values = [delays[corner, supply][stage] for supply in supplies]
            slack = SETUP_RESOLUTION if stage.endswith("setup") else 0.0
            check(all(lower >= higher - slack for lower, higher in zip(values, values[1:])),
                  f"{corner} {stage} delay grows steadily from {supplies[-1]:.2f} V down to {supplies[0]:.2f} V")

    elapsed = time.time() - started
    print(f"droop_delay: tables {table} and {report}, {elapsed:.0f} s with {arguments.threads} threads")
    if failed:
        print(f"droop_delay: FAIL {failed} of {passed + failed} checks, {deviations_failed} of them "
              f"Liberty deviations beyond {arguments.tolerance:g} %", flush=True)
    else:
        print("droop_delay: PASS the simulated delays agree with the Liberty views", flush=True)
    print(f"droop_delay: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
