#!/usr/bin/env python3
# Capture points of the scan flops

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.M | re.S)

CLOCK_PORTS = ("clk_afe", "clk_core", "clk_ring")
SIDE_GATES = {f"u_core.u_gate_{name}.u_cell" for name in ("core_a", "core_b", "afe_a", "afe_b")}
GATE_CELL = "sg13g2_slgcp_1"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate4sd\d|clkbuf)_?\w*$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
PAD_IN_CELL = "sg13g2_IOPadIn"


def fail(message):
    print(f"capture_points: FAIL {message}")
    sys.exit(1)


def read_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        text = re.sub(r"//[^\n]*", "", text)
        for module in MODULE.finditer(text):
            pins = directions.setdefault(module.group(1), {})
            for kind, names in DECLARATION.findall(module.group(2)):
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
    return directions


class Netlist:
    """Instances, pin connections and net drivers of a flat netlist."""

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
        if not start:
            fail(f"no module {top} in {path}")
        end = text.find("endmodule", start.end())
        tokens = [token for token in TOKEN.findall(text, start.end(), end) if not token.startswith(("//", "/*"))]
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.position = 0
        self.tokens = tokens
        self.parse()

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"netlist parse error: '{token}' expected, '{found}' found near token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    # Read one connection: a net, a bit of a bus, a constant or a concatenation
    def expression(self):
        token = self.tokens[self.position]
        if token == ")":
            return []
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"netlist parse error in a concatenation near token {self.position}")
        self.next()
        if re.match(r"\d+'", token):
            return [("const", token)]
        name = self.plain(token)
        if self.tokens[self.position] == "[":
            self.next()
            index = self.next()
            self.expect("]")
            return [(name, int(index))]
        return [(name, None)]

    def parse(self):
        # Skip the port list
        while self.next() != ";":
            pass
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in ("input", "output"):
                statement = []
                while self.tokens[self.position] != ";":
                    statement.append(self.next())
                self.next()
                names = [self.plain(token) for token in statement if token not in ("[", "]", ":", ",")
                         and not token.isdigit()]
                (self.inputs if keyword == "input" else self.outputs).update(names)
                continue
            if keyword in ("wire", "inout", "assign", "reg", "supply0", "supply1"):
                if keyword == "assign":
                    fail("the netlist holds an assign statement, which this script does not follow")
                self.skip_statement()
                continue
            cell = keyword
            name = self.plain(self.next())
            self.expect("(")
            pins = {}
            while self.tokens[self.position] != ")":
                self.expect(".")
                pin = self.next()
                self.expect("(")
                pins[pin] = self.expression()
                self.expect(")")
                if self.tokens[self.position] == ",":
                    self.next()
            self.expect(")")
            self.expect(";")
            self.instances[name] = (cell, pins)

    def find_drivers(self, directions):
        self.drivers = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                if directions[cell].get(pin) == "output":
                    for bit in bits:
                        if bit[0] != "const":
                            self.drivers.setdefault(bit, []).append((name, pin))
        if unknown:
            fail(f"no model gives the pins of {', '.join(sorted(unknown))}")


def reference(bit):
    name, index = bit
    if name == "const":
        return index
    text = f"dut.{name}" if SIMPLE.fullmatch(name) else f"dut.\\{name} "
    return text if index is None else f"{text}[{index}]"


def single(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


class ClockTracer:
    """Walks a clock net back to its pad through buffers, inverters and gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.active = set()

    # Give the clock pin, the gates passed, the inversions and any error
    def trace(self, net):
        if net is None or net[0] == "const":
            return None, [], 0, "the clock path ends on a constant or an open pin"
        if net in self.memo:
            return self.memo[net]
        if net in self.active:
            return None, [], 0, "the clock path loops"
        self.active.add(net)
        self.memo[net] = self.step(net)
        self.active.discard(net)
        return self.memo[net]

    def step(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            reason = "no driver" if not drivers else f"{len(drivers)} drivers"
            return None, [], 0, f"clock net {reference(net)[4:]} has {reason}"
        instance, pin = drivers[0]
        cell, pins = self.netlist.instances[instance]
        if cell == PAD_IN_CELL:
            pad = single(pins, "pad")
            if pad and pad[0] in CLOCK_PORTS and pad[1] is None:
                return pad[0], [], 0, None
            return None, [], 0, f"the clock path starts at pad {instance}, not at a clock pin"
        if cell == GATE_CELL and pin == "GCLK":
            port, gates, inversions, error = self.trace(single(pins, "CLK"))
            return port, [instance] + gates, inversions, error
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            port, gates, inversions, error = self.trace(single(pins, "A"))
            return port, gates, inversions + (1 if INVERTER_CELL.match(cell) else 0), error
        return None, [], 0, f"the clock path passes {cell} {instance}"


def main():
    parser = argparse.ArgumentParser(description="Write the capture points of the scan flops for the bench")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain listing: chain position instance domain")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models that give the cells' pins")
    parser.add_argument("--include", required=True, help="include file for the bench")
    parser.add_argument("--faults", required=True, help="instances picked for the planted faults")
    parser.add_argument("--gates", help="list of the register-level gates and their flops")
    parser.add_argument("--swap", action="store_true", help="swap the picked pair of chain 1 in the expected order")
    parser.add_argument("--top", default="tynset_chip")
    args = parser.parse_args()

    directions = read_directions(args.models)
    netlist = Netlist(args.netlist, args.top)
    netlist.find_drivers(directions)
    print(f"capture_points: {len(netlist.instances)} instances in {args.netlist}")

    # Read the chain listing
    flops = []
    lengths = [0, 0]
    try:
        lines = open(args.chains).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 4 or fields[0] not in ("0", "1") or fields[3] not in CLOCK_PORTS:
            fail(f"{args.chains} line {number} unparsed: {line}")
        if fields[2].startswith("scan_lockup_"):
            continue
        chain = int(fields[0])
        flops.append({"name": fields[2], "chain": chain, "index": lengths[chain], "position": int(fields[1]),
                      "domain": fields[3]})
        lengths[chain] += 1
    if min(lengths) == 0:
        fail(f"{args.chains} leaves a chain empty")
    listed = {flop["name"] for flop in flops}
    if len(listed) != len(flops):
        fail(f"{args.chains} lists an instance twice")

    # Trace each flop's clock and data
    tracer = ClockTracer(netlist)
    gates = {}
    problems = 0
    for flop in flops:
        flop["gates"] = []
        flop["problem"] = None
        entry = netlist.instances.get(flop["name"])
        if entry is None or "SCD" not in entry[1] or "SCE" not in entry[1]:
            flop["problem"] = "not a scan flop of the netlist"
            flop["d"] = None
            problems += 1
            continue
        cell, pins = entry
        flop["d"] = single(pins, "D")
        flop["scd"] = single(pins, "SCD")
        port, path_gates, inversions, error = tracer.trace(single(pins, "CLK"))
        if error:
            flop["problem"] = error
        elif port != flop["domain"]:
            flop["problem"] = f"the clock comes from {port}, the listing gives {flop['domain']}"
        elif inversions % 2:
            flop["problem"] = "the flop is clocked on the falling edge of its pin"
        elif flop["d"] is None:
            flop["problem"] = "the D pin is open"
        elif flop["d"][0] != "const" and flop["d"] not in netlist.drivers and flop["d"][0] not in netlist.inputs:
            flop["problem"] = f"D net {reference(flop['d'])[4:]} has no driver"
        if flop["problem"]:
            problems += 1
            continue
        for gate in path_gates:
            if gate in SIDE_GATES:
                continue
            if gate not in gates:
                enable = single(netlist.instances[gate][1], "GATE")
                if enable is None or (enable[0] != "const" and enable not in netlist.drivers
                                      and enable[0] not in netlist.inputs):
                    flop["problem"] = f"gate {gate} has no driven GATE pin"
                    break
                gates[gate] = {"index": len(gates), "enable": enable, "flops": []}
            gates[gate]["flops"].append(flop)
            flop["gates"].append(gates[gate]["index"])
        if flop["problem"]:
            problems += 1
    missing_sides = SIDE_GATES - set(netlist.instances)
    if missing_sides:
        fail(f"the netlist lacks the side gates {', '.join(sorted(missing_sides))}")
    unlisted = sorted(name for name, (cell, pins) in netlist.instances.items()
                      if "SCD" in pins and "SCE" in pins and name not in listed)
    for name in unlisted:
        print(f"capture_points: scan flop {name} is in no chain")
    for flop in flops:
        if flop["problem"]:
            print(f"capture_points: cannot judge {flop['name']} (chain {flop['chain']} position {flop['position']}): "
                  f"{flop['problem']}")
    gated = sum(1 for flop in flops if flop["gates"])
    print(f"capture_points: {len(flops)} flops, chains of {lengths[0]} and {lengths[1]}, {len(gates)} "
          f"register-level gates before {gated} flops, {problems} flops that cannot be judged")

    # Pick the victims of the planted faults
    # Each fault needs flops whose captured value differs from what the
    # fault leaves, so the picks are ungated and read a D net other than
    # their scan input.
    def plain_flop(flop):
        return (not flop["problem"] and not flop["gates"] and flop["d"][0] != "const"
                and flop["d"] != flop.get("scd") and flop["domain"] == "clk_core")

    def near_middle(candidates, length):
        return sorted(candidates, key=lambda flop: abs(flop["index"] - length // 2))

    chain0 = near_middle([flop for flop in flops if flop["chain"] == 0 and plain_flop(flop)], lengths[0])
    chain1 = [flop for flop in flops if flop["chain"] == 1]
    pairs = [(first, second) for first, second in zip(chain1, chain1[1:])
             if plain_flop(first) and plain_flop(second) and first["d"] != second["d"]]
    pairs.sort(key=lambda pair: abs(pair[0]["index"] - lengths[1] // 2))
    # Take the gate of the largest bank, which shows the fault on the most flops
    banks = sorted(gates.items(), key=lambda item: (-len(item[1]["flops"]), item[0]))
    with open(args.faults, "w") as out:
        if chain0:
            out.write(f"flop {chain0[0]['name']}\n")
        if banks:
            out.write(f"gate {banks[0][0]}\n")
        if pairs:
            out.write(f"swap {pairs[0][0]['name']} {pairs[0][1]['name']}\n")
    if args.swap:
        if not pairs:
            fail("no pair of flops in chain 1 fits the swap")
        swap = pairs[0]
        for key in ("index", "position"):
            swap[0][key], swap[1][key] = swap[1][key], swap[0][key]
        print(f"capture_points: {swap[0]['name']} and {swap[1]['name']} swapped in the expected order")

    # Write the gate list
    if args.gates:
        with open(args.gates, "w") as out:
            for name, gate in sorted(gates.items(), key=lambda item: item[1]["index"]):
                out.write(f"{gate['index']} {name} {len(gate['flops'])} flops, enable {reference(gate['enable'])[4:]}\n")

    # Write the include
    domains = {name: index for index, name in enumerate(CLOCK_PORTS)}
    with open(args.include, "w") as out:
        out.write(f"// Capture points of {args.netlist}\n")
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int GATES = {max(len(gates), 1)};\n")
        out.write(f"localparam int LENGTH0 = {lengths[0]};\n")
        out.write(f"localparam int LENGTH1 = {lengths[1]};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int UNLISTED = {len(unlisted)};\n\n")
        for declaration in ("string flop_name", "string flop_problem", "int flop_chain", "int flop_index",
                            "int flop_position", "int flop_domain", "int flop_gate", "logic flop_d",
                            "logic flop_clocked"):
            out.write(f"{declaration} [FLOPS];\n")
        out.write("string gate_name [GATES];\n")
        out.write("logic gate_open [GATES];\n\n")

        out.write("task automatic describe_points();\n")
        for number, flop in enumerate(flops):
            gate = flop["gates"][0] if flop["gates"] else -1
            out.write(f'  flop_name[{number}] = "{flop["name"]}"; flop_chain[{number}] = {flop["chain"]}; '
                      f'flop_index[{number}] = {flop["index"]}; flop_position[{number}] = {flop["position"]}; '
                      f'flop_domain[{number}] = {domains[flop["domain"]]}; flop_gate[{number}] = {gate};\n')
            if flop["problem"]:
                out.write(f'  flop_problem[{number}] = "{flop["problem"]}";\n')
        for name, gate in gates.items():
            out.write(f'  gate_name[{gate["index"]}] = "{name}";\n')
        out.write("endtask\n\n")

        # Sample in chunks, which keeps the simulator's functions small
        chunk = 500
        for start in range(0, len(flops), chunk):
            out.write(f"task automatic sample_points_{start // chunk}();\n")
            for number in range(start, min(start + chunk, len(flops))):
                flop = flops[number]
                if flop["problem"]:
                    continue
                enable = " & ".join(f"gate_open[{index}]" for index in flop["gates"]) or "1'b1"
                out.write(f"  flop_d[{number}] = {reference(flop['d'])}; flop_clocked[{number}] = {enable};\n")
            out.write("endtask\n\n")
        out.write("task automatic sample_points();\n")
        for name, gate in gates.items():
            out.write(f"  gate_open[{gate['index']}] = {reference(gate['enable'])};\n")
        for start in range(0, len(flops), chunk):
            out.write(f"  sample_points_{start // chunk}();\n")
        out.write("endtask\n")
    print(f"capture_points: wrote {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
