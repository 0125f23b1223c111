#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
WINDOW = 300
BANK_LOCAL = re.compile(r"^u_linebuf\.g_bank\[\d+\]\.local_")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class Failure(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.items = tokens(self.text, path)
        self.index = 0
        self.inputs = set()
        self.instances = {}
        self.aliases = {}
        self.modules = 0
        self.parse()

    def fail(self, message):
        position = self.items[min(self.index, len(self.items) - 1)][2]
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        return self.items[self.index]

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            self.fail(f"expected {value!r}, found {item[1]!r}")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # a net: name, name[bit], an escaped name or a constant
    def net(self):
        kind, value, _start, _end = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "constant":
            return value
        if kind != "name":
            self.fail(f"expected a net, found {value!r}")
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            if bit[0] != "number":
                self.fail(f"expected a bit index, found {bit[1]!r}")
            self.take("]")
            return f"{value}[{bit[1]}]"
        return value

    def connection(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        return [self.net()]

    def declaration(self, direction):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            kind, value, _start, _end = self.take()
            if kind not in ("name", "escaped"):
                self.fail(f"expected a declared name, found {value!r}")
            name = value.lstrip("\\")
            if direction == "input":
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
            if self.take()[1] == ";":
                return
            if self.items[self.index - 1][1] != ",":
                self.fail("expected ',' or ';' in a declaration")

    def instance(self, cell):
        kind, value, _start, _end = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected an instance name, found {value!r}")
        instance = Instance(cell, value.lstrip("\\"))
        if instance.name in self.instances:
            self.fail(f"instance {instance.name} twice")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            instance.pins[pin] = self.connection()
            end = self.items[self.index - 1][3] if instance.pins[pin] else start
            instance.spans[pin] = (start, end)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[instance.name] = instance

    def parse(self):
        while self.index < len(self.items):
            kind, value, _start, _end = self.take()
            if value == "module":
                self.modules += 1
                self.skip_statement()
            elif value == "endmodule":
                continue
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                target = self.net()
                self.take("=")
                self.aliases[target] = self.net()
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(value)
            else:
                self.fail(f"unexpected {value!r}")
        if self.modules != 1:
            raise Failure(f"{self.path}: {self.modules} modules, expected the flat netlist alone")


def output_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        module = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                match = re.match(r"\s*output\s+(?:(?:wire|logic|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]?\s*$", line)
                if match and module:
                    outputs[module].add(match.group(1))
        if module is None:
            raise Failure(f"{path}: no cell models found")
    return outputs


# clock root and edge of every clock pin, traced back over buffers,
# inverters and clock gates
class ClockTrace:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        for instance in netlist.instances.values():
            for pin, nets in instance.pins.items():
                if pin in outputs.get(instance.cell, ()):
                    for net in nets:
                        self.drivers[net] = (instance, pin)
        self.known = {}

    def trace(self, net):
        first = net
        walked = []
        while net not in self.known:
            if net in self.netlist.inputs:
                self.known[net] = (net, False)
                break
            if len(walked) > 200:
                raise Failure(f"clock path through {first} does not end")
            if net in self.netlist.aliases:
                walked.append((net, False))
                net = self.netlist.aliases[net]
                continue
            if net not in self.drivers:
                raise Failure(f"clock net {net} has no driver")
            instance, pin = self.drivers[net]
            cell = instance.cell
            if re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", cell) and pin == "X":
                source, inverting = "A", False
            elif re.match(r"sg13g2_inv_\d+$", cell) and pin == "Y":
                source, inverting = "A", True
            elif re.match(r"sg13g2_slgcp_\d+$", cell) and pin == "GCLK":
                source, inverting = "CLK", False
            else:
                raise Failure(f"clock net {net} is driven by {cell} {instance.name} pin {pin}")
            nets = instance.pins.get(source, [])
            if len(nets) != 1:
                raise Failure(f"{cell} {instance.name} has no {source} connection")
            walked.append((net, inverting))
            net = nets[0]

        root, falling = self.known[net]
        for step, inverting in reversed(walked):
            falling ^= inverting
            self.known[step] = (root, falling)
        return self.known[first]


def read_order(path):
    chains = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r"^(\d+) (\S+)$", line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            chains[int(match.group(1))].append(match.group(2).replace("\\", ""))
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    return [chains[chain] for chain in range(len(CHAIN_CLOCKS))]


def read_chain_report(path):
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].split()[:4] == ["chain", "clock", "flops", "falling"]:
        raise Failure(f"{path}: no header line")
    for line in lines[1:]:
        match = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s", line)
        if not match:
            raise Failure(f"{path}: unparsed line {line!r}")
        rows[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return rows


def plan(arguments):
    netlist = Netlist(arguments.netlist)
    clocks = ClockTrace(netlist, output_pins(arguments.cells))
    chains = read_order(arguments.order)
    report = read_chain_report(arguments.report)

    scan_flops = {name for name, instance in netlist.instances.items() if "SCD" in instance.pins}
    ordered = [name for chain in chains for name in chain]
    if len(ordered) != len(set(ordered)):
        raise Failure(f"{arguments.order}: a register is listed twice")
    missing = sorted(set(ordered) - scan_flops)
    unlisted = sorted(scan_flops - set(ordered))
    if missing:
        raise Failure(f"{len(missing)} listed registers are not scan flops in the netlist, e.g. {missing[0]}")
    if unlisted:
        raise Failure(f"{len(unlisted)} scan flops are in no chain, e.g. {unlisted[0]}")

    rows = []
    falling_names = []
    problems = []
    for chain, names in enumerate(chains):
        edges = []
        for name in names:
            instance = netlist.instances[name]
            if len(instance.pins.get("CLK", [])) != 1:
                raise Failure(f"{name} has no clock connection")
            root, falling = clocks.trace(instance.pins["CLK"][0])
            if root != CHAIN_CLOCKS[chain]:
                problems.append(f"chain {chain}: {name} is clocked from {root}, not {CHAIN_CLOCKS[chain]}")
            edges.append(falling)
            if falling:
                falling_names.append(name)

        # a falling-edge register adds a stage only behind another falling-edge
        # one, and scan_in changes after the rising edge
        depth = 0
        previous = False
        for falling in edges:
            depth += 1 if not falling or previous else 0
            previous = falling

        flops, falling_count = len(names), sum(edges)
        if chain not in report:
            problems.append(f"chain {chain}: not in {arguments.report}")
        elif report[chain] != (flops, falling_count):
            problems.append(f"chain {chain}: {flops} flops and {falling_count} falling-edge by trace, "
                            f"{report[chain][0]} and {report[chain][1]} in {arguments.report}")
        rows.append({"chain": chain, "clock": CHAIN_CLOCKS[chain], "flops": flops,
                     "falling": falling_count, "depth": depth})

    bank_local = sum(bool(BANK_LOCAL.match(name)) for name in falling_names)
    bank_rising = sum(bool(BANK_LOCAL.match(name)) for name in ordered) - bank_local
    print(f"{len(ordered)} scan flops, {len(falling_names)} on the falling edge by clock trace, "
          f"{bank_local} of them bank-local (u_linebuf.g_bank[*].local_*)")
    if bank_local != len(falling_names) or bank_rising:
        print(f"note: {len(falling_names) - bank_local} falling-edge registers outside the bank-local "
              f"group, {bank_rising} bank-local registers on the rising edge")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    if problems:
        raise Failure("the chains do not match the netlist")

    cycles = max(row["depth"] for row in rows) + WINDOW
    with open(arguments.out, "w") as stream:
        json.dump({"cycles": cycles, "window": WINDOW, "chains": rows}, stream, indent=1)
    with open(arguments.plusargs, "w") as stream:
        stream.write(f"+cycles={cycles}\n")
    return 0


def plant(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_order(arguments.order)
    edits = []

    def scan_input(chain, position):
        if chain >= len(chains) or position >= len(chains[chain]):
            raise Failure(f"chain {chain} has no register {position}")
        instance = netlist.instances[chains[chain][position]]
        return instance, instance.spans["SCD"]

    for fault in arguments.swap or []:
        chain, first, second = (int(field) for field in fault.split(":"))
        (one, one_span), (other, other_span) = scan_input(chain, first), scan_input(chain, second)
        edits.append((one_span, netlist.text[other_span[0]:other_span[1]] + " "))
        edits.append((other_span, netlist.text[one_span[0]:one_span[1]] + " "))
        print(f"chain {chain}: SCD of {one.name} (register {first}) and {other.name} "
              f"(register {second}) swapped")
    for fault in arguments.open or []:
        chain, position = (int(field) for field in fault.split(":"))
        instance, span = scan_input(chain, position)
        edits.append((span, ""))
        print(f"chain {chain}: SCD of {instance.name} (register {position}) left open")

    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 0


def read_trace(path, chains, cycles):
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    done = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if done:
                raise Failure(f"{path}:{number}: text after the end")
            if line.strip() == "done":
                done = True
                continue
            match = re.match(r"^(\d+) (\d+) ([01]) ([01xz])$", line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            chain, cycle = int(match.group(1)), int(match.group(2))
            if chain >= chains or cycle != len(inputs[chain]):
                raise Failure(f"{path}:{number}: chain {chain} cycle {cycle} out of order")
            inputs[chain].append(match.group(3))
            outputs[chain].append(match.group(4))
    if not done:
        raise Failure(f"{path}: the simulation did not finish")
    for chain in range(chains):
        if len(inputs[chain]) != cycles:
            raise Failure(f"{path}: chain {chain} has {len(inputs[chain])} cycles, expected {cycles}")
    return inputs, outputs


def check(arguments):
    with open(arguments.plan) as stream:
        expected = json.load(stream)
    cycles, window = expected["cycles"], expected["window"]
    inputs, outputs = read_trace(arguments.trace, len(expected["chains"]), cycles)

    print(f"{'chain':<6}{'clock':<7}{'flops':>6}{'falling':>8}{'expected':>9}{'observed':>9}{'unknown':>8}  result")
    failed = []
    for row in expected["chains"]:
        chain, depth = row["chain"], row["depth"]
        shifted_in, shifted_out = inputs[chain], outputs[chain]

        # every shift depth that leaves at least one window of bits to compare
        matches = []
        for lag in range(cycles - window + 1):
            if all(shifted_out[cycle] == shifted_in[cycle - lag] for cycle in range(lag, cycles)):
                matches.append(lag)
        unknown = sum(bit not in "01" for bit in shifted_out[depth:])

        passed = matches == [depth] and unknown == 0
        if not passed:
            failed.append(chain)
        observed = ",".join(str(lag) for lag in matches) or "none"
        print(f"{chain:<6}{row['clock']:<7}{row['flops']:>6}{row['falling']:>8}{depth:>9}{observed:>9}"
              f"{unknown:>8}  {'pass' if passed else 'FAIL'}")

    chains = len(expected["chains"])
    if arguments.planted is None:
        print(f"scan-shift: {chains - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0
    planted = sorted(int(chain) for chain in arguments.planted.split(","))
    if failed == planted:
        print(f"planted faults caught in chains {', '.join(map(str, planted))}, and only there")
        return 0
    print(f"FAIL planted faults in chains {planted}, failing chains {failed}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plan")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True, nargs="+")
    command.add_argument("--order", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--plusargs", required=True)
    command.set_defaults(run=plan)

    command = commands.add_parser("plant")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--swap", action="append", metavar="CHAIN:REGISTER:REGISTER")
    command.add_argument("--open", action="append", metavar="CHAIN:REGISTER")
    command.add_argument("--out", required=True)
    command.set_defaults(run=plant)

    command = commands.add_parser("check")
    command.add_argument("--plan", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--planted", metavar="CHAINS")
    command.set_defaults(run=check)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (Failure, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL scan shift: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
