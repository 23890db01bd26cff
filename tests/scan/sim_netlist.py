#!/usr/bin/env python3
"""Netlist copy for simulation

Verilator cannot build an instance that shares its name with a net, which
the layout's buffer trees do. Such instances get the suffix _cell in a copy
of the netlist. Nets, and so the activity that a power analysis reads,
keep their names.
"""

import re
import sys

WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+ |[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sim_netlist.py NETLIST COPY")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    # Collect the net names
    nets = set()
    for line in lines:
        match = WIRE.match(line)
        if match:
            nets.add(match.group(1).strip())

    # Rename the instances that clash
    renamed = 0
    keywords = {"module", "wire", "input", "output", "inout", "assign", "reg", "endmodule"}
    with open(target, "w") as out:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(2) not in keywords and match.group(4).strip() in nets:
                name = match.group(4).strip()
                new = f"\\{name[1:]}_cell " if name.startswith("\\") else f"{name}_cell "
                line = match.group(1) + match.group(2) + match.group(3) + new + line[match.end(4):]
                renamed += 1
            out.write(line)
    print(f"sim_netlist: {renamed} instances renamed in {target}")


if __name__ == "__main__":
    main()
