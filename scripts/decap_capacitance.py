#!/usr/bin/env python3
"""Supply capacitance of standard cells"""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
NGSPICE = os.path.join(KIT, "libs.tech", "ngspice")
NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

VDD = 1.2
FREQUENCY = 137.5e6
EPSILON_OXIDE = 3.9 * 8.854e-12
DECAP_CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
LOGIC_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_4", "sg13g2_dfrbp_1"]

# Cells whose inputs are not simply all low or all high
CASES = {"sg13g2_dfrbp_1": [{"CLK": 0, "D": 0, "RESET_B": 1}]}


def fail(message):
    print(f"decap_capacitance: FAIL {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def subcircuit(netlist, cell):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*?)\n(.*?)^\.ends", netlist, re.M | re.S | re.I)
    if not match:
        fail(f"{cell} is not in {NETLIST}")
    ports = match.group(1).split()
    devices = []
    for line in match.group(2).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        values = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
        try:
            devices.append((fields[0], fields[5], spice_number(values["w"]),
                            spice_number(values["l"]), int(values.get("ng", 1)), int(values.get("m", 1))))
        except (IndexError, KeyError, ValueError):
            fail(f"cannot parse the device line '{line}' of {cell}")
    return ports, devices


def spice_number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    match = re.fullmatch(r"([-+.\deE]+?)([fpnum]?)", text.lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def cell_area(lef, cell):
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S)
    if not match:
        fail(f"{cell} has no SIZE in {LEF}")
    return float(match.group(1)) * float(match.group(2))


def liberty_cell(liberty, cell):
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', liberty)
    if not start:
        fail(f"{cell} is not in {LIBERTY}")
    depth, position = 1, start.end()
    while depth and position < len(liberty):
        depth += {"{": 1, "}": -1}.get(liberty[position], 0)
        position += 1
    body = liberty[start.end():position]

    # pins, leakage of the cell and of each state
    directions = {}
    headers = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        direction = re.search(r'direction\s*:\s*"?(\w+)', body[header.end():end])
        directions[header.group(1)] = direction.group(1) if direction else "unknown"
    total = re.search(r"cell_leakage_power\s*:\s*([-+.\deE]+)", body)
    states = []
    for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
        value = re.search(r"value\s*:\s*([-+.\deE]+)", group)
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        if value and when:
            states.append((when.group(1), float(value.group(1))))
    return directions, float(total.group(1)) if total else None, states


# evaluate a Liberty "when" condition on the pin levels
def holds(condition, levels):
    names = re.findall(r"\w+", condition)
    if not names or any(name not in levels for name in names):
        return False
    expression = re.sub(r"\w+", lambda name: str(levels[name.group()]), condition)
    for operator, word in (("!", " not "), ("&", " and "), ("*", " and "), ("|", " or "), ("+", " or ")):
        expression = expression.replace(operator, word)
    try:
        return bool(eval(expression, {"__builtins__": {}}))
    except SyntaxError:
        return False


def oxide_capacitance():
    parameters = read(os.path.join(NGSPICE, "models", "sg13g2_moslv_parm.lib"))
    corners = read(os.path.join(NGSPICE, "models", "cornerMOSlv.lib"))
    typical = re.search(r"^\.LIB mos_tt$(.*?)^\.ENDL", corners, re.M | re.S)
    capacitance = {}
    for kind in ("nmos", "pmos"):
        thickness = re.search(rf"\.model sg13g2_lv_{kind}_psp .*?toxo\s*=\s*'([\d.eE+-]+)\*", parameters, re.S)
        factor = re.search(rf"sg13g2_lv_{kind}_toxo\s*=\s*([\d.]+)", typical.group(1)) if typical else None
        if not thickness or not factor:
            fail(f"no TOXO for the {kind} model in {NGSPICE}/models")
        capacitance[f"sg13_lv_{kind}"] = EPSILON_OXIDE / (float(thickness.group(1)) * float(factor.group(1)))
    return capacitance


def deck(cell, case, ports):
    nodes = []
    probes = []
    for port in ports:
        if port == "VDD":
            nodes.append("vdd")
        elif port == "VSS":
            nodes.append("0")
        elif port in case:
            nodes.append("vdd" if case[port] else "0")
        else:
            nodes.append(f"pin_{port.lower()}")
            probes.append(port)
    lines = [f"* {cell} supply admittance",
             f".lib {NGSPICE}/models/cornerMOSlv.lib mos_tt",
             f".include {NETLIST}",
             ".temp 25",
             f"Vdd vdd 0 dc {VDD} ac 1",
             f"Xcell {' '.join(nodes)} {cell}",
             ".control",
             "op",
             "let leakage = -i(vdd)",
             'echo "result leakage $&leakage"']
    for port in probes:
        lines += [f"let level = v(pin_{port.lower()})", f'echo "result pin {port} $&level"']
    lines += ["ac dec 10 1meg 1g",
              "let capacitance = imag(-i(vdd))/(2*pi*real(frequency))",
              "let lowest = vecmin(capacitance)",
              "let highest = vecmax(capacitance)",
              'echo "result sweep $&lowest $&highest"',
              f"ac lin 1 {FREQUENCY} {FREQUENCY}",
              "let conductance = real(-i(vdd))",
              "let susceptance = imag(-i(vdd))",
              'echo "result point $&conductance $&susceptance"',
              ".endc",
              ".end"]
    return "\n".join(lines) + "\n"


def simulate(build, name, text):
    with open(os.path.join(build, f"{name}.cir"), "w") as handle:
        handle.write(text)
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", f"{name}.cir"], cwd=build, env=environment,
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"deck {name}.cir timed out")
    log = os.path.join(build, f"{name}.log")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^\s*error", run.stdout + run.stderr, re.M | re.I):
        fail(f"deck {name}.cir did not run (exit {run.returncode}), see {log}")

    # collect the echoed results
    results = {}
    for line in run.stdout.splitlines():
        if not line.startswith("result "):
            continue
        fields = line.split()
        try:
            if fields[1] == "pin":
                results[f"pin {fields[2]}"] = float(fields[3])
            else:
                results[fields[1]] = [float(field) for field in fields[2:]]
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {log}")
    for key in ("leakage", "sweep", "point"):
        if key not in results:
            fail(f"no {key} result in {log}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cells", nargs="+", default=DECAP_CELLS + LOGIC_CELLS)
    parser.add_argument("--fault", action="store_true")
    arguments = parser.parse_args()
    cells = arguments.cells
    decaps = [cell for cell in cells if "decap" in cell]

    # A fill cell has no devices, so checking it as a decap cell must fail.
    if arguments.fault:
        cells = decaps = ["sg13g2_fill_8"]

    # set up the build folder
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    os.makedirs(arguments.dir, exist_ok=True)
    spiceinit = os.path.join(NGSPICE, ".spiceinit")
    if not os.path.isfile(spiceinit):
        fail(f"missing file {spiceinit}")
    shutil.copy(spiceinit, os.path.join(arguments.dir, ".spiceinit"))
    netlist = read(NETLIST)
    lef = read(LEF)
    liberty = read(LIBERTY)
    oxide = oxide_capacitance()

    # simulate each cell and input case
    rows = []
    started = time.time()
    for cell in cells:
        ports, devices = subcircuit(netlist, cell)
        directions, cell_leakage, states = liberty_cell(liberty, cell)
        inputs = [port for port in ports if directions.get(port) == "input"]
        cases = CASES.get(cell) or ([{pin: 0 for pin in inputs}, {pin: 1 for pin in inputs}] if inputs else [{}])
        area = cell_area(lef, cell)

        if cell in decaps:
            print(f"decap_capacitance: {cell} devices (W and L in um)")
            gate_area = estimate = 0.0
            for name, model, width, length, fingers, multiplier in devices:
                print(f"  {name:4} {model:13} W {width * 1e6:6.3f}  L {length * 1e6:6.3f}  ng {fingers}  m {multiplier}")
                gate_area += width * length * multiplier * 1e12
                estimate += width * length * multiplier * oxide.get(model, 0.0) * 1e15
            print(f"  gate area {gate_area:.3f} um2, times the oxide capacitance {estimate:.2f} fF"
                  + ("" if devices else " (no devices)"), flush=True)

        for number, case in enumerate(cases):
            label = ", ".join(f"{pin} {'high' if level else 'low'}" for pin, level in case.items()) or "supplies only"
            clock = time.time()
            results = simulate(arguments.dir, f"{cell}_{number}", deck(cell, case, ports))
            conductance, susceptance = results["point"]
            capacitance = susceptance / (2 * math.pi * FREQUENCY) * 1e15
            magnitude = conductance ** 2 + susceptance ** 2
            levels = dict(case)
            levels.update({key[4:]: int(value > VDD / 2) for key, value in results.items() if key.startswith("pin ")})
            state = [value for when, value in states if holds(when, levels)]
            outputs = " ".join(f"{pin}={levels[pin]}" for pin in ports if pin in levels and pin not in case)
            rows.append({"cell": cell, "case": label, "outputs": outputs, "area_um2": area,
                         "capacitance_fF": capacitance, "fF_per_um2": capacitance / area,
                         "sweep_min_fF": results["sweep"][0] * 1e15, "sweep_max_fF": results["sweep"][1] * 1e15,
                         "esr_ohm": conductance / magnitude if magnitude else None,
                         "leakage_nW": results["leakage"][0] * VDD * 1e9,
                         "liberty_state_nW": state[0] / 1000 if state else None,
                         "liberty_cell_nW": cell_leakage / 1000 if cell_leakage is not None else None})
            print(f"decap_capacitance: {cell} ({label}) {capacitance:.2f} fF, "
                  f"{rows[-1]['leakage_nW']:.3f} nW, {time.time() - clock:.1f} s", flush=True)
    elapsed = time.time() - started

    # write the table
    table = os.path.join(arguments.dir, "decap_capacitance.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.5g}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"\n{'cell':16} {'case':28} {'area um2':>8} {'C fF':>7} {'fF/um2':>7} {'ESR ohm':>8} "
          f"{'leak nW':>8} {'lib state nW':>12} {'lib cell nW':>11}")

    def show(value, form):
        return format(value, form) if value is not None else "-"

    for row in rows:
        print(f"{row['cell']:16} {row['case']:28} {row['area_um2']:8.3f} {row['capacitance_fF']:7.2f} "
              f"{row['fF_per_um2']:7.3f} {show(row['esr_ohm'], '8.1f'):>8} {row['leakage_nW']:8.3f} "
              f"{show(row['liberty_state_nW'], '12.3f'):>12} {show(row['liberty_cell_nW'], '11.3f'):>11}")

    # check the decap cells
    for row in rows:
        if row["cell"] in decaps and row["capacitance_fF"] < 1.0:
            fail(f"{row['cell']} gives no supply capacitance ({row['capacitance_fF']:.3f} fF, below 1 fF)")
    print(f"decap_capacitance: PASS {len(rows)} runs of {len(cells)} cells in {elapsed:.1f} s, table in {table}")


if __name__ == "__main__":
    main()
