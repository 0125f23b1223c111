#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

import power_report as report


def read_header(vcd, scope, wanted):
    codes = {}
    stack = []
    for line in vcd:
        if line.startswith("$enddefinitions"):
            return codes
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var":
            code, name = fields[3], fields[4]
            if stack == scope:
                codes[name] = code
            elif stack[:-1] == scope and stack[-1] in wanted:
                codes[stack[-1], name] = code
    raise report.Failure("no end of the VCD header")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="TOP/power_tb/bench/dut")
    parser.add_argument("--clock", default="clk", help="port whose rising edges count the cycles")
    args = parser.parse_args()

    try:
        directions = report.read_directions(args.liberty)
        instances = report.read_netlist(args.netlist)
        _, loads = report.connections(instances, directions)
        branch_of, _ = report.clock_network(instances, loads)
        root = f"{report.CLOCK_PORTS.get(args.clock, args.clock)} root"
        gates = []
        for name, (master, _) in instances.items():
            above = branch_of.get(name)
            while above in branch_of:
                above = branch_of[above]
            if report.is_gate(master) and above == root:
                gates.append(name)
        if not gates:
            raise report.Failure(f"{args.netlist}: no clock gate below {args.clock}")
        parent = {gate: branch_of[gate] for gate in gates}
        flops_of = defaultdict(list)
        for name, branch in branch_of.items():
            if report.is_flop(instances[name][0]) and branch in parent:
                flops_of[branch].append(name)

        wanted = set(gates) | {flop for flops in flops_of.values() for flop in flops}
        vcd = open(args.vcd)
        codes = read_header(vcd, args.scope.split("/"), wanted)
        clock = codes[args.clock]
        pulse_code = {gate: codes[gate, "GCLK"] for gate in gates}
        gates_of_q = defaultdict(set)
        for gate, flops in flops_of.items():
            for flop in flops:
                gates_of_q[codes[flop, "Q"]].add(gate)
    except KeyError as error:
        print(f"PULSES ERROR: {args.vcd}: no signal {error}")
        return 2
    except (report.Failure, OSError) as error:
        print(f"PULSES ERROR: {error}")
        return 2

    # the deepest gates first, so that a pulse that changed something below
    # counts for every gate above it
    depth = {}
    for gate in gates:
        level, above = 0, parent[gate]
        while above in parent:
            level, above = level + 1, parent[above]
        depth[gate] = level
    bottom_up = sorted(gates, key=lambda gate: -depth[gate])

    watched = set(pulse_code.values()) | set(gates_of_q) | {clock}
    value = {}
    cycles = 0
    pulses = defaultdict(int)
    changing = defaultdict(int)
    below_open = defaultdict(int)
    useful = defaultdict(int)

    # every edge of a zero-delay run lands in one time step with its pulses and
    # the flops it changes, so each step is judged against the values before it
    def settle(step):
        nonlocal cycles
        new = dict(step)
        changed = {code for code, bit in new.items() if value.get(code) != bit}
        if clock in changed and new[clock] == "1":
            cycles += 1
            pulsed = {gate for gate in gates if pulse_code[gate] in changed and new[pulse_code[gate]] == "1"}
            touched = set()
            for code in changed:
                touched |= gates_of_q.get(code, set())
            direct = {gate: gate in pulsed and gate in touched for gate in gates}
            opened_below = dict(direct)
            needed = dict(direct)
            for gate in bottom_up:
                above = parent[gate]
                if above in parent and above in pulsed:
                    opened_below[above] |= gate in pulsed
                    needed[above] |= needed[gate]
            for gate in pulsed:
                pulses[gate] += 1
                changing[gate] += direct[gate]
                below_open[gate] += opened_below[gate]
                useful[gate] += needed[gate]
        value.update(new)

    step = []
    for line in vcd:
        head = line[:1]
        if head == "#":
            if step:
                settle(step)
                step = []
        elif head in ("0", "1", "x", "z"):
            code = line[1:].rstrip("\n")
            if code in watched:
                step.append((code, head))
    if step:
        settle(step)
    if cycles == 0:
        print(f"PULSES ERROR: {args.vcd}: no rising edge of {args.clock}")
        return 2

    print(f"{cycles} cycles of {args.clock}. Shares of those cycles with a clock pulse (pulses), with a pulse that")
    print("changed a flop directly below the gate (changing), that did so or opened a gate below (opening),")
    print("and that changed a flop anywhere below (useful).")
    print(f"{'gate':58}{'pulses':>9}{'changing':>9}{'opening':>9}{'useful':>9}{'flops':>7}")
    for gate in sorted(gates, key=lambda gate: -pulses[gate]):
        shares = (pulses[gate], changing[gate], below_open[gate], useful[gate])
        print(f"{gate:58}" + "".join(f"{count / cycles:9.1%}" for count in shares) + f"{len(flops_of[gate]):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
