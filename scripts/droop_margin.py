#!/usr/bin/env python3
# Setup and hold margin under supply droop

import argparse
import concurrent.futures
import csv
import json
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SDC = {mode: os.path.join("constraints", f"tynset_{mode}.sdc") for mode in ("func", "shift", "mbist")}
SETUP_MODES = ("func", "mbist")
HOLD_MODES = ("func", "shift", "mbist")
SLOW_NOMINAL = 1.08
FAST_NOMINAL = 1.32
HOLD_FACTORS = [1.0 + 0.02 * step for step in range(26)]
SIGNOFF_TOLERANCE_NS = 0.005

# Library cells by the characterised stage that stands for them
STAGES = [
    (r"^sg13g2_s?dfrbp", "sdfrbpq_1_clk_q"),
    (r"^sg13g2_dllrq", "sdfrbpq_1_clk_q"),
    (r"^sg13g2_s?lgcp", "slgcp_1"),
    (r"^sg13g2_inv", "inv_1"),
    (r"^sg13g2_buf_(8|16)$", "buf_8"),
    (r"^sg13g2_(buf|dlygate)", "buf_2"),
    (r"^sg13g2_mux", "mux2_1"),
    (r"^sg13g2_", "nand2_1"),
]
SETUP_STAGE = "sdfrbpq_1_setup"
CHAIN_STAGE = "inv_1_chain"
CLOCK_STAGE = "buf_8"

passed = 0
failed = 0


def verdict(ok, text):
    global passed, failed
    print(f"droop_margin: {'PASS' if ok else 'FAIL'} {text}", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def give_up(text):
    print(f"droop_margin: FAIL {text}", flush=True)
    print(f"{passed} passed, {failed + 1} failed")
    sys.exit(1)


def stage_of(master):
    for pattern, stage in STAGES:
        if re.search(pattern, master):
            return stage
    return None


def read_factors(path):
    if not os.path.isfile(path):
        give_up(f"delay factors {path} are missing")
    curves = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        try:
            curves.setdefault((row["corner"], row["stage"]), []).append((float(row["supply_v"]), float(row["factor"])))
        except (KeyError, TypeError, ValueError):
            give_up(f"unparsed row in {path}: {row}")
    for points in curves.values():
        points.sort()
    return curves


def interpolate(points, x, what):
    # points are (x, y) sorted by x; no extrapolation
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 - 1e-9 <= x <= x1 + 1e-9:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 != x0 else y0
    give_up(f"{what} is not characterised at {x:.3f} (range {points[0][0]:.3f} to {points[-1][0]:.3f})")


def curve(curves, corner, stage):
    if (corner, stage) not in curves:
        give_up(f"the delay factors have no {stage} at the {corner} corner")
    return curves[(corner, stage)]


# A stage is simulated from a fixed input ramp, but in a path the input
# slew slows with the supply too. The inverter chain against the lone
# inverter gives how much more of the delay's growth that brings, and every
# stage's growth is scaled by it.
def stage_factor(curves, corner, stage, volts, slew_growth=True):
    factor = interpolate(curve(curves, corner, stage), volts, stage)
    if not slew_growth:
        return factor
    lone = interpolate(curve(curves, corner, "inv_1"), volts, "inv_1") - 1
    chain = interpolate(curve(curves, corner, CHAIN_STAGE), volts, CHAIN_STAGE) - 1
    if abs(lone) < 1e-6:
        return factor
    return 1 + (factor - 1) * chain / lone


def run_session(name, env, work, time_limit):
    log = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, **env)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_splash",
                                     os.path.join(HERE, "droop_margin.tcl")], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            return name, f"no result within {time_limit} s", time.time() - start
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "droop_margin: done" not in text:
        lines = [line for line in text.splitlines() if "FAIL" in line or "Error" in line]
        return name, f"exit {status}: {lines[-1] if lines else 'see ' + log}", time.time() - start
    return name, None, time.time() - start


def read_result(path):
    rows = []
    if not os.path.isfile(path):
        give_up(f"result {path} is missing")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("factor"):
                continue
            try:
                factor, check_factor, slack = (float(value) for value in line.split("\t"))
            except ValueError:
                give_up(f"unparsed line in {path}: {line.strip()}")
            rows.append((factor, check_factor, slack))
    if not rows:
        give_up(f"{path} holds no result")
    return rows


def read_mix(path):
    # Cell arcs of the launch clock and data path: output pin lines, with
    # fanout, capacitance, slew, delay and time, up to the data arrival
    if not os.path.isfile(path):
        give_up(f"path report {path} is missing")
    arcs = []
    with open(path) as handle:
        text = handle.read()
    for path_text in text.split("Startpoint:")[1:]:
        arrival = path_text.split("data arrival time")[0]
        for match in re.finditer(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+\S+\s+\((\S+)\)\s*$",
                                 arrival, re.M):
            if match.group(2) in ("in", "out"):
                continue
            arcs.append((match.group(2), float(match.group(1))))
    if not arcs:
        give_up(f"no cell arc read from {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Setup slack against supply droop, and the droop difference that hold covers")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--factors", required=True, help="delay factors against supply, from droop_delay.py")
    parser.add_argument("--supply", type=float, required=True, help="supply that the decoupling plan predicts, in V")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose slacks the baseline must equal")
    parser.add_argument("--dir", default="build/checks/droop_margin")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--time-limit", type=int, default=1800)
    parser.add_argument("--fault", action="store_true", help="take the predicted supply 150 mV lower")
    args = parser.parse_args()

    signal.signal(signal.SIGALRM, lambda *_: give_up(f"no result within {args.time_limit} s"))
    signal.alarm(args.time_limit)
    started = time.time()
    os.makedirs(args.dir, exist_ok=True)
    for path in (args.def_file, args.spef_slow, args.spef_fast):
        if not os.path.isfile(path):
            give_up(f"{path} is missing")
    supply = args.supply - (0.150 if args.fault else 0.0)
    if args.fault:
        print("droop_margin: fault planted, the predicted supply is taken 150 mV lower")
    print(f"droop_margin: layout {args.def_file}")
    print(f"droop_margin: predicted supply {supply:.3f} V at the slow corner")
    curves = read_factors(args.factors)

    # Weigh the stages by the worst setup paths
    print("droop_margin: reading the worst setup paths in func")
    mix_file = os.path.join(args.dir, "worst_paths.rpt")
    base = {"DROOP_DEF": args.def_file, "DROOP_THREADS": str(max(1, args.threads))}
    slow = dict(base, DROOP_SPEF=args.spef_slow, DROOP_CORNER="slow", DROOP_CHECK="setup")
    name, error, seconds = run_session("mix", dict(slow, DROOP_SDC=SDC["func"], DROOP_FACTORS="1.0",
                                                   DROOP_RESULT=os.path.join(args.dir, "mix.tsv"),
                                                   DROOP_MIX=mix_file), args.dir, args.time_limit)
    if error:
        give_up(f"the path report did not run: {error}")
    shares = {}
    unknown = set()
    for master, delay in read_mix(mix_file):
        stage = "sram" if master.startswith("RM_IHPSG13") else "pad" if "IOPad" in master else stage_of(master)
        if stage is None:
            unknown.add(master)
            continue
        shares[stage] = shares.get(stage, 0.0) + delay
    if unknown:
        give_up(f"no stage stands for {sorted(unknown)}")
    total = sum(shares.values())
    weights = {stage: delay / total for stage, delay in shares.items()}
    print("droop_margin: delay share of the worst 200 setup paths per group, launch clock included")
    for stage, weight in sorted(weights.items(), key=lambda item: -item[1]):
        print(f"droop_margin:   {stage:<14} {100 * weight:5.1f}%")

    # The SRAMs and pads take the factor of the logic, as an estimate
    logic = {stage: weight for stage, weight in weights.items() if stage not in ("sram", "pad")}
    logic_total = sum(logic.values())

    def mix_factor(volts, slew_growth=True):
        return sum(weight * stage_factor(curves, "slow", stage, volts, slew_growth)
                   for stage, weight in logic.items()) / logic_total

    # Supplies to time
    supplies = sorted({volts for (corner, _), points in curves.items() if corner == "slow"
                       for volts, _ in points if volts <= SLOW_NOMINAL + 1e-9}, reverse=True)
    if not supplies or abs(supplies[0] - SLOW_NOMINAL) > 1e-6:
        give_up(f"the delay factors do not start at {SLOW_NOMINAL} V")
    if supply not in supplies:
        supplies = sorted(supplies + [supply], reverse=True)
    factors = [mix_factor(volts) for volts in supplies]
    setup_factors = [stage_factor(curves, "slow", SETUP_STAGE, volts) for volts in supplies]
    ramp_factors = [mix_factor(volts, False) for volts in supplies]
    ramp_setup_factors = [stage_factor(curves, "slow", SETUP_STAGE, volts, False) for volts in supplies]

    # Time every mode
    jobs = []
    for mode in SETUP_MODES:
        jobs.append((f"setup_{mode}", dict(slow, DROOP_SDC=SDC[mode],
                                           DROOP_FACTORS=" ".join(f"{value:.5f}" for value in factors + ramp_factors),
                                           DROOP_SETUP_FACTORS=" ".join(f"{value:.5f}"
                                                                        for value in setup_factors + ramp_setup_factors),
                                           DROOP_RESULT=os.path.join(args.dir, f"setup_{mode}.tsv"))))
    fast = dict(base, DROOP_SPEF=args.spef_fast, DROOP_CORNER="fast", DROOP_CHECK="hold")
    for mode in HOLD_MODES:
        jobs.append((f"hold_{mode}", dict(fast, DROOP_SDC=SDC[mode],
                                          DROOP_FACTORS=" ".join(f"{value:.3f}" for value in HOLD_FACTORS),
                                          DROOP_RESULT=os.path.join(args.dir, f"hold_{mode}.tsv"))))
    session_threads = max(1, args.threads // len(jobs))
    print(f"droop_margin: {len(jobs)} timing sessions, {session_threads} threads each")
    with concurrent.futures.ThreadPoolExecutor(len(jobs)) as pool:
        futures = [pool.submit(run_session, name, dict(env, DROOP_THREADS=str(session_threads)), args.dir,
                               args.time_limit) for name, env in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, error, seconds = future.result()
            verdict(error is None, f"{name} timed in {seconds:.0f} s" + (f": {error}" if error else ""))
    if failed:
        give_up("a timing session failed")

    # Compare the undrooped slack with sign-off's
    setup = {mode: read_result(os.path.join(args.dir, f"setup_{mode}.tsv")) for mode in SETUP_MODES}
    hold = {mode: read_result(os.path.join(args.dir, f"hold_{mode}.tsv")) for mode in HOLD_MODES}
    if args.signoff_report:
        if not os.path.isfile(args.signoff_report):
            give_up(f"{args.signoff_report} is missing")
        with open(args.signoff_report) as handle:
            figures = json.load(handle).get("figures", {})
        for check, results, corner in (("setup", setup, "slow_1p08V_125C"), ("hold", hold, "fast_1p32V_m40C")):
            for mode, rows in results.items():
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    give_up(f"sign-off's report has no {key}")
                difference = rows[0][2] - figures[key]
                verdict(abs(difference) <= SIGNOFF_TOLERANCE_NS,
                        f"{check} {mode} {corner} undrooped {rows[0][2]:.3f} ns against sign-off's {figures[key]:.3f} ns")

    # Slack against supply
    # The first half of each session's rows holds the factors with the
    # input slew's growth, the second half those of the fixed ramp.
    count = len(supplies)
    for mode in SETUP_MODES:
        if len(setup[mode]) != 2 * count:
            give_up(f"setup_{mode} holds {len(setup[mode])} results, against {2 * count} factors")
    worst = [min(setup[mode][index][2] for mode in SETUP_MODES) for index in range(count)]
    ramp_worst = [min(setup[mode][count + index][2] for mode in SETUP_MODES) for index in range(count)]
    table = os.path.join(args.dir, "droop_margin.csv")
    with open(table, "w") as handle:
        handle.write("# setup slack at the slow corner against supply, written by scripts/droop_margin.py\n")
        handle.write("supply_v,delay_factor,setup_factor," + ",".join(f"slack_{mode}_ns" for mode in SETUP_MODES)
                     + ",ramp_delay_factor,ramp_setup_factor,ramp_slack_ns\n")
        print(f"droop_margin: {'supply':>7} {'factor':>7} {'setup':>7} " + " ".join(f"{mode:>8}" for mode in SETUP_MODES)
              + f" {'ramp':>7} {'slack':>8}")
        for index, volts in enumerate(supplies):
            slacks = [setup[mode][index][2] for mode in SETUP_MODES]
            handle.write(f"{volts:.3f},{factors[index]:.4f},{setup_factors[index]:.4f},"
                         + ",".join(f"{slack:.4f}" for slack in slacks)
                         + f",{ramp_factors[index]:.4f},{ramp_setup_factors[index]:.4f},{ramp_worst[index]:.4f}\n")
            mark = "  predicted" if abs(volts - supply) < 1e-9 else ""
            print(f"droop_margin: {volts:7.3f} {factors[index]:7.4f} {setup_factors[index]:7.4f} "
                  + " ".join(f"{slack:8.3f}" for slack in slacks)
                  + f" {ramp_factors[index]:7.4f} {ramp_worst[index]:8.3f}" + mark)

    # Lowest supply with slack
    def lowest_supply(slacks):
        for index in range(1, count):
            if slacks[index - 1] >= 0 > slacks[index]:
                high, low = supplies[index - 1], supplies[index]
                return high - (high - low) * slacks[index - 1] / (slacks[index - 1] - slacks[index]), True
        return supplies[-1], False

    if worst[0] < 0:
        give_up("setup fails at the slow corner without droop")
    lowest, reached = lowest_supply(worst)
    ramp_lowest, ramp_reached = lowest_supply(ramp_worst)
    predicted = worst[supplies.index(supply)]
    covered = (SLOW_NOMINAL - lowest) * 1000
    if reached:
        print(f"droop_margin: setup slack reaches 0 at {lowest:.3f} V, {covered:.0f} mV below the slow corner")
    else:
        print(f"droop_margin: setup holds down to {lowest:.3f} V, the end of the characterised range")
    print(f"droop_margin: with the fixed ramp's factors, " + (f"at {ramp_lowest:.3f} V, {(SLOW_NOMINAL - ramp_lowest) * 1000:.0f} mV below"
          if ramp_reached else f"not down to {ramp_lowest:.3f} V"))

    # Report the worst path at the lowest supply
    factor = mix_factor(lowest)
    setup_factor = stage_factor(curves, "slow", SETUP_STAGE, lowest)
    binding = SETUP_MODES[min(range(len(SETUP_MODES)),
                              key=lambda at: setup[SETUP_MODES[at]][min(range(len(supplies)),
                                                                        key=lambda i: abs(supplies[i] - lowest))][2])]
    path_file = os.path.join(args.dir, "worst_path_lowest.rpt")
    name, error, seconds = run_session("worst_path", dict(slow, DROOP_SDC=SDC[binding], DROOP_FACTORS=f"{factor:.5f}",
                                                          DROOP_SETUP_FACTORS=f"{setup_factor:.5f}",
                                                          DROOP_RESULT=os.path.join(args.dir, "worst_path.tsv"),
                                                          DROOP_PATH_FACTOR=f"{factor:.5f} {setup_factor:.5f}",
                                                          DROOP_THREADS=str(args.threads)), args.dir, args.time_limit)
    if error:
        give_up(f"the worst path at {lowest:.3f} V was not reported: {error}")
    with open(os.path.join(args.dir, f"{name}.log")) as handle:
        text = handle.read()
    body = text[text.find("Startpoint:"):text.find("droop_margin: done")]
    paths = []
    for path_text in body.split("Startpoint:")[1:]:
        slack = re.search(r"(-?[\d.]+)\s+slack", path_text)
        if slack:
            paths.append((float(slack.group(1)), "Startpoint:" + path_text.rstrip()))
    if not paths:
        give_up("the worst path report is empty")
    report = min(paths)[1]
    with open(path_file, "w") as handle:
        handle.write(report + "\n")
    start = re.search(r"Startpoint: (\S+)", report)
    end = re.search(r"Endpoint: (\S+)", report)
    slack = re.search(r"(-?[\d.]+)\s+slack", report)
    print(f"droop_margin: worst path at {lowest:.3f} V in {binding}, factor {factor:.4f}: "
          f"{start.group(1) if start else '?'} to {end.group(1) if end else '?'}, slack {slack.group(1) if slack else '?'} ns")

    # Hold against a droop difference
    clock_curve = [(volts, stage_factor(curves, "fast", CLOCK_STAGE, volts))
                   for volts, _ in curve(curves, "fast", CLOCK_STAGE)]
    print(f"droop_margin: hold at the fast corner, capture clock slowed by a factor")
    summary = {}
    for mode in HOLD_MODES:
        rows = hold[mode]
        limit = None
        for (factor0, _, slack0), (factor1, _, slack1) in zip(rows, rows[1:]):
            if slack0 >= 0 > slack1:
                limit = factor0 + (factor1 - factor0) * slack0 / (slack0 - slack1)
                break
        if rows[0][2] < 0:
            give_up(f"hold fails in {mode} at the fast corner without droop")
        summary[mode] = (rows[0][2], limit)
    hold_mode = min(summary, key=lambda mode: summary[mode][1] if summary[mode][1] is not None else 1e9)
    hold_slack, hold_limit = summary[hold_mode]
    if hold_limit is None:
        hold_text = f"the capture clock may slow by more than {100 * (HOLD_FACTORS[-1] - 1):.0f}%"
        difference = None
    else:
        factor_low = min(factor for _, factor in clock_curve)
        if hold_limit > max(factor for _, factor in clock_curve):
            difference = None
            hold_text = (f"the capture clock may slow by {100 * (hold_limit - 1):.1f}%, beyond the characterised "
                         f"{(FAST_NOMINAL - clock_curve[0][0]) * 1000:.0f} mV")
        else:
            inverse = sorted((factor, volts) for volts, factor in clock_curve)
            volts = interpolate(inverse, max(hold_limit, factor_low), "the clock buffer's factor")
            difference = (FAST_NOMINAL - volts) * 1000
            hold_text = (f"the capture clock may slow by {100 * (hold_limit - 1):.1f}%, a droop {difference:.0f} mV "
                         f"deeper at the capture register than at the launch register")
    for mode, (slack, limit) in summary.items():
        print(f"droop_margin:   {mode:<6} hold {slack:.3f} ns undrooped, zero at a capture clock factor of "
              + (f"{limit:.3f}" if limit else f"more than {HOLD_FACTORS[-1]:.2f}"))
    print(f"droop_margin: hold, worst in {hold_mode}: {hold_text}")

    with open(os.path.join(args.dir, "droop_margin.json"), "w") as handle:
        json.dump({"predicted_supply_v": supply, "predicted_slack_ns": predicted, "lowest_supply_v": lowest,
                   "droop_covered_mv": covered,
                   "ramp_lowest_supply_v": ramp_lowest, "weights": weights, "binding_mode": binding,
                   "hold_mode": hold_mode, "hold_capture_factor": hold_limit, "hold_droop_difference_mv": difference},
                  handle, indent=1)

    # Judge
    verdict(predicted >= 0, f"setup slack {predicted:.3f} ns at the predicted {supply:.3f} V")
    print(f"droop_margin: took {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
