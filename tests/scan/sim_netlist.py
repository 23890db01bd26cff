#!/usr/bin/env python3
# Netlist copy for simulation

import argparse
import re
import sys

WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+ |[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg", "endmodule"}


def glob_to_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for simulation")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCES", "PIN", "VALUE"),
                        help="tie a pin of the matching instances (* matches anything) to 0 or 1")
    args = parser.parse_args()

    ties = [(glob_to_regex(pattern), pin, value) for pattern, pin, value in args.tie]
    for _, pin, value in ties:
        if value not in ("0", "1"):
            sys.exit(f"sim_netlist: FAIL a pin can be tied to 0 or 1, not {value}")
    try:
        with open(args.netlist) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"sim_netlist: FAIL {error}")

    # Collect the net names
    nets = set()
    for line in lines:
        match = WIRE.match(line)
        if match:
            nets.add(match.group(1).strip())

    # Copy, renaming instances and tying pins
    # Verilator cannot build an instance that shares its name with a net,
    # which the layout's buffer trees do, so such instances get the suffix
    # __sim. Nets keep their names, and the power analysis takes the suffix
    # off again.
    renamed = 0
    tied = 0
    pending = []
    with open(args.copy, "w") as out:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(2) not in KEYWORDS:
                name = match.group(4).strip()
                plain = name[1:] if name.startswith("\\") else name
                pending = [(pin, value) for regex, pin, value in ties if regex.fullmatch(plain)]
                if name in nets:
                    new = f"\\{plain}__sim " if name.startswith("\\") else f"{name}__sim "
                    line = match.group(1) + match.group(2) + match.group(3) + new + line[match.end(4):]
                    renamed += 1
            for pin, value in pending:
                line, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", f".{pin}(1'b{value})", line)
                tied += count
            if line.rstrip().endswith(");"):
                pending = []
            out.write(line)

    print(f"sim_netlist: {renamed} instances renamed in {args.copy}")
    if ties:
        print(f"sim_netlist: {tied} pins tied")
        if tied == 0:
            sys.exit("sim_netlist: FAIL no pin matched the pins to tie")


if __name__ == "__main__":
    main()
