#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

LOADS = ("workload", "halfrate", "idle")
UNITS = ("u_ahb", "u_regs", "u_predict", "u_linebuf", "u_sched",
         "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_final", "top")
GROUPS = ("flops", "clock gates", "clock tree", "buffers", "logic")
CLOCK_PORTS = {"clk": "core_clk", "hclk": "hclk"}
MIN_ANNOTATED = 0.90
ROOT_GROUPS = (("tree buffers", "clkbuf_"), ("bank clock buffers", "bank_clock_"),
               ("port delay chain", "port_delay_"), ("split buffers", "clock_split_"))
NOT_SCALING = 0.75


class Failure(Exception):
    pass


def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[(cell, pin)] = match.group(1)
    return directions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    net = r'\\\S+\s|[\w\[\]]+'
    for match in re.finditer(r'^ (\w+) (\\\S+|\w+)\s+\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, single, bus in re.findall(rf'\.(\w+)\(\s*(?:({net})|\{{(.*?)\}})\s*\)', body, re.S):
            if bus:
                # a concatenation lists the most significant bit first
                nets = re.findall(net, bus)
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = bit.strip().lstrip("\\")
            else:
                pins[pin] = single.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise Failure(f"no instances read from {path}")
    return instances


def connections(instances, directions):
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            if directions.get((master, pin), directions.get((master, base))) == "output":
                driver[net] = (name, master, pins)
            else:
                loads[net].append((name, master, pin))
    return driver, loads


def is_flop(master):
    return re.match(r'sg13g2_s?df', master) is not None


def is_buffer(master):
    return re.match(r'sg13g2_(buf|inv|dlygate)', master) is not None


def is_gate(master):
    return master == "sg13g2_slgcp_1"


def is_sram(master):
    return master.startswith("RM_IHPSG13")


def output_net(master, pins):
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            return pins[pin]
    return None


def gated_share(instances, driver):
    kinds = Counter()
    for name, (master, pins) in instances.items():
        if not is_flop(master):
            continue
        net = pins.get("CLK")
        kind = "ungated"
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            _, source_master, source_pins = source
            if is_gate(source_master):
                kind = "gated"
                break
            if not is_buffer(source_master):
                kind = "other logic"
                break
            net = source_pins["A"]
        kinds[kind] += 1
    return kinds


def clock_network(instances, loads):
    # every cell reached from a clock port through buffers, inverters and
    # gates, with the nearest gate above it (or the clock's root)
    branch_of = {}
    tree = set()
    pending = [(port, f"{clock} root") for port, clock in CLOCK_PORTS.items()]
    seen = set()
    while pending:
        net, branch = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, master, pin in loads.get(net, ()):
            _, pins = instances[name]
            if is_gate(master) and pin == "CLK":
                branch_of[name] = branch
                pending.append((pins["GCLK"], name))
            elif is_buffer(master) or master == "sg13g2_antennanp":
                branch_of[name] = branch
                tree.add(name)
                out = output_net(master, pins)
                if out:
                    pending.append((out, branch))
            elif (is_flop(master) and pin == "CLK") or (is_sram(master) and pin == "A_CLK"):
                branch_of[name] = branch
    return branch_of, tree


def named_unit(name):
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if head == "u_pred":
        return "u_predict"
    return None


def unit_of(name, instances, driver, branch_of, tree):
    # cells added by the flow carry no unit name: clock tree cells take the
    # unit of the gate above them, other buffers that of their driver
    for _ in range(64):
        unit = named_unit(name)
        if unit:
            return unit
        if name in tree:
            branch = branch_of[name]
            return "clock root" if branch.endswith(" root") else named_unit(branch) or "top"
        if re.match(r'(input|output)\d+$|scan_(in|out)_buffer', name):
            return "ports"
        master, pins = instances[name]
        if not (is_buffer(master) or master == "sg13g2_antennanp"):
            return "top"
        source = driver.get(pins.get("A"))
        if source is None:
            return "ports"
        name = source[0]
    return "top"


def group_of(name, master, tree):
    if is_flop(master):
        return "flops"
    if is_gate(master):
        return "clock gates"
    if name in tree:
        return "clock tree"
    if is_buffer(master) or master == "sg13g2_antennanp":
        return "buffers"
    return "logic"


def root_group(name):
    for group, prefix in ROOT_GROUPS:
        if name.startswith(prefix):
            return group
    match = re.match(r'[A-Za-z]+', name)
    return f"other {match.group(0) if match else name}*"


def clock_root(instances, branch_of, tree):
    # cells on each clock's root by group, with the gates and flops that
    # hang on it kept apart from the tree
    rows = defaultdict(list)
    for name, branch in branch_of.items():
        if not branch.endswith(" root"):
            continue
        master = instances[name][0]
        if is_gate(master):
            group = "first-level gates"
        elif name in tree:
            group = root_group(name)
        elif is_flop(master):
            group = "ungated flops"
        else:
            group = "ungated macros"
        rows[branch[:-len(" root")], group].append(name)
    for clock in CLOCK_PORTS.values():
        if not any(key[0] == clock for key in rows):
            raise Failure(f"nothing found on the {clock} root")
    return rows


def trunks(instances, branch_of):
    # every clock network cell below a gate, filed under the first gate on
    # its path from the port
    members = defaultdict(list)
    for name, branch in branch_of.items():
        top = name if is_gate(instances[name][0]) else branch
        for _ in range(64):
            if top.endswith(" root") or branch_of[top].endswith(" root"):
                break
            top = branch_of[top]
        if not top.endswith(" root"):
            members[top].append(name)
    if not members:
        raise Failure("no first-level clock gates found")
    return members


def summed(power, names, load, what):
    missing = [name for name in names if name not in power]
    if missing:
        raise Failure(f"{load}: {len(missing)} cells of {what} have no power line ({missing[0]} among them)")
    return sum(power[name] for name in names)


def masters(instances, names):
    counts = Counter(instances[name][0] for name in names)
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))


def register_of(name):
    # u_sched.g_entry[3].row[5]$_DFFE_PP_ becomes u_sched.g_entry[*].row
    name = re.sub(r'\$.*$', '', name)
    name = re.sub(r'\[\d+\]$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def read_power(log_path, instances_path):
    text = open(log_path).read()
    annotation = dict((key, int(value)) for key, value in
                      re.findall(r'^(vcd|saif|unannotated|constant|clock|input|user)\s+(\d+)\s*$', text, re.M))
    if "unannotated" not in annotation:
        raise Failure(f"{log_path}: no activity annotation report")
    total_pins = sum(annotation.values())
    annotated = 1.0 - annotation["unannotated"] / total_pins
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf'^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', text, re.M)
        if not match:
            raise Failure(f"{log_path}: no {group} line in the power report")
        groups[group] = float(match.group(4)) * 1e3

    power = {}
    for line in open(instances_path):
        fields = line.split()
        if len(fields) != 5 or not re.match(r'-?[\d.]+e[-+]\d+$', fields[3]):
            continue
        power[fields[4].replace("\\", "")] = float(fields[3]) * 1e3
    if not power:
        raise Failure(f"{instances_path}: no instance lines")
    return annotated, groups, power


def read_gates(path):
    activity = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise Failure(f"{path}: unparsed line {line.strip()!r}")
        activity[fields[0].replace("\\", "")] = float(fields[1])
    if not activity:
        raise Failure(f"{path}: no clock gates")
    return activity


def read_run(folder, period):
    pattern = r'^FIGURE (?:load|idle)_(start|end)_ns (\d+)'
    stamps = dict((key, int(value)) for key, value in re.findall(pattern, open(f"{folder}/rtl.log").read(), re.M))
    if len(stamps) != 2:
        raise Failure(f"{folder}/rtl.log: no window stamps")
    gate_stamps = dict((key, int(value)) for key, value in re.findall(pattern, open(f"{folder}/dump.log").read(), re.M))
    for key, value in gate_stamps.items():
        if value != stamps[key]:
            raise Failure(f"{folder}/dump.log: the gate-level run puts the window {key} at {value} ns, "
                          f"the RTL run at {stamps[key]} ns")
    if "start" not in gate_stamps:
        raise Failure(f"{folder}/dump.log: no window start")
    verdict = re.search(r'^BENCH (PASS|FAIL.*)$', open(f"{folder}/gate.log").read(), re.M)
    if not verdict:
        raise Failure(f"{folder}/gate.log: no bench verdict")
    cycles = round((stamps["end"] - stamps["start"]) / period)
    return cycles, verdict.group(1)


def table(title, rows, loads, values, fmt="11.3f"):
    lines = [f"{title:34}" + "".join(f"{load:>11}" for load in loads)]
    for row in rows:
        lines.append(f"{row:34}" + "".join(format(values(load, row), fmt) for load in loads))
    return lines


def ratio(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dir", required=True, help="folder with LOAD/power.log, instances.txt and gates.txt")
    parser.add_argument("--loads", nargs="+", default=list(LOADS))
    parser.add_argument("--period", type=float, default=7.52)
    parser.add_argument("--database", help="listing of the database the run was made on")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--halfrate-limit", type=float, default=0.65)
    parser.add_argument("--gated-floor", type=float, default=0.90)
    parser.add_argument("--detail", help="file for the tables by cell group, clock branch and register")
    args = parser.parse_args()

    try:
        database = open(args.database).read().split()[-1] if args.database else None
        directions = read_directions(args.liberty)
        instances = read_netlist(args.netlist)
        driver, loads = connections(instances, directions)
        if not any(net in loads for net in CLOCK_PORTS):
            raise Failure(f"{args.netlist}: no load on the clock ports")
        branch_of, tree = clock_network(instances, loads)

        kinds = gated_share(instances, driver)
        flops = sum(kinds.values())
        if flops == 0:
            raise Failure("no flops found in the netlist")
        gated = kinds["gated"] / flops

        units = {name: unit_of(name, instances, driver, branch_of, tree) for name in instances}
        groups = {name: "sram" if is_sram(master) else group_of(name, master, tree)
                  for name, (master, _) in instances.items()}
        results = {}
        runs = {}
        for load in args.loads:
            annotated, tool_groups, power = read_power(f"{args.dir}/{load}/power.log",
                                                       f"{args.dir}/{load}/instances.txt")
            missing = set(instances) - set(power)
            if len(missing) > 0.001 * len(instances):
                raise Failure(f"{load}: {len(missing)} netlist instances have no power line")
            per_unit = defaultdict(float)
            per_group = defaultdict(float)
            per_unit_group = defaultdict(float)
            for name, value in power.items():
                # fill cells are not in the netlist and draw no power
                if name not in instances:
                    if value:
                        per_unit["fill"] += value
                        per_group["fill"] += value
                    continue
                unit = "sram" if groups[name] == "sram" else units[name]
                group = groups[name]
                per_unit[unit] += value
                per_group[group] += value
                per_unit_group[unit, group] += value
            cells = sum(value for key, value in per_unit.items() if key != "sram")
            gates = read_gates(f"{args.dir}/{load}/gates.txt")
            results[load] = dict(annotated=annotated, tool=tool_groups, power=power, unit=per_unit,
                                 group=per_group, unit_group=per_unit_group, cells=cells, gates=gates)
            runs[load] = read_run(f"{args.dir}/{load}", args.period)

        # clock root, trunks and registers, with no default for a missing power or gate line
        flop_names = [name for name, (master, _) in instances.items() if is_flop(master)]
        for load, result in results.items():
            summed(result["power"], flop_names, load, "the registers")
        root_rows = clock_root(instances, branch_of, tree)
        root_power = {load: {key: summed(results[load]["power"], names, load, f"the {key[0]} root")
                             for key, names in root_rows.items()} for load in results}
        trunk_members = trunks(instances, branch_of)
        trunk_power = defaultdict(dict)
        for load, result in results.items():
            for gate, names in trunk_members.items():
                if gate not in result["gates"]:
                    raise Failure(f"{args.dir}/{load}/gates.txt: no activity for {gate}")
                cells = [name for name in names if not is_sram(instances[name][0])]
                macros = [name for name in names if is_sram(instances[name][0])]
                trunk_power[load][gate] = dict(
                    cells=summed(result["power"], cells, load, f"the trunk of {gate}"),
                    macros=summed(result["power"], macros, load, f"the trunk of {gate}"),
                    open=result["gates"][gate] * args.period * 1e-9 / 2)
        clock = dict(root_rows=root_rows, root_power=root_power, trunk_members=trunk_members,
                     trunk_power=trunk_power)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"POWER ERROR: {error}")
        return 2

    if database:
        print(f"database {database}")
    for load, (cycles, verdict) in runs.items():
        print(f"{load}: window of {cycles} cycles, gate-level bench {verdict}")
    rows = [unit for unit in UNITS + ("clock root", "ports", "fill")
            if any(unit in results[load]["unit"] for load in results)]
    lines = table("unit (mW)", rows, results, lambda load, row: results[load]["unit"].get(row, 0.0))
    lines += table("standard cells (mW)", ["cells", "clock group"], results,
                   lambda load, row: results[load]["cells"] if row == "cells" else results[load]["tool"]["Clock"])
    lines += table("share of standard cells (%)", ["clock group"], results,
                   lambda load, row: ratio(results[load]["tool"]["Clock"], results[load]["cells"]) * 100, "11.1f")
    group_rows = [group for group in GROUPS + ("fill",) if any(group in results[load]["group"] for load in results)]
    lines += table("cell group (mW)", group_rows, results, lambda load, row: results[load]["group"].get(row, 0.0))
    lines += table("macros (mW)", ["sram"], results, lambda load, row: results[load]["unit"].get("sram", 0.0))
    lines += table("share of all power (%)", ["sram"], results,
                   lambda load, row: ratio(results[load]["unit"].get("sram", 0.0),
                                           results[load]["cells"] + results[load]["unit"].get("sram", 0.0)) * 100,
                   "11.1f")
    lines += table("pins with activity (%)", ["annotated"], results,
                   lambda load, row: results[load]["annotated"] * 100, "11.1f")
    print("\n".join(lines))
    print(f"flops {flops}: behind a clock gate {kinds['gated']}, ungated {kinds['ungated']}, "
          f"clocked through other logic {kinds['other logic']}")
    print("\n".join(root_table(clock, instances, list(results), wide=False)))
    print("\n".join(trunk_table(clock, instances, list(results), wide=False)))

    if args.detail:
        write_detail(args.detail, results, instances, branch_of, units, groups, args.period, clock)
        print(f"tables by cell group, clock branch and register in {args.detail}")

    failed = False
    for load, result in results.items():
        if result["annotated"] < MIN_ANNOTATED:
            print(f"POWER ERROR: {load}: activity on {result['annotated']:.1%} of pins, below {MIN_ANNOTATED:.0%}")
            failed = True

    checks = [("gated flops", gated, ">=", args.gated_floor)]
    if "workload" in results:
        full = results["workload"]["cells"]
        if "idle" in results:
            checks.append(("idle / full load", results["idle"]["cells"] / full, "<=", args.idle_limit))
        if "halfrate" in results:
            checks.append(("half rate / full load", results["halfrate"]["cells"] / full, "<=", args.halfrate_limit))
    for label, value, sense, limit in checks:
        ok = value >= limit if sense == ">=" else value <= limit
        failed |= not ok
        print(f"{label:22} {value:7.1%}  target {sense} {limit:.1%}  {'PASS' if ok else 'FAIL'}")
    return 1 if failed else 0


def root_table(clock, instances, loads, wide):
    rows = clock["root_rows"]
    power = clock["root_power"]
    column, number = (10, "10.4f") if wide else (11, "11.3f")
    lines = [f"{'clock root by cell group (mW)':34}{'cells':>7}" + "".join(f"{load:>{column}}" for load in loads)
             + ("  cells used" if wide else "")]

    def add(label, keys):
        names = [name for key in keys for name in rows.get(key, ())]
        lines.append(f"{label:34}{len(names):7d}"
                     + "".join(format(sum(power[load].get(key, 0.0) for key in keys), number) for load in loads)
                     + (f"  {masters(instances, names)}" if wide else ""))

    named = [group for group, _ in ROOT_GROUPS]
    tree_groups = named + sorted({group for _, group in rows if group.startswith("other ")})
    clocks = list(CLOCK_PORTS.values())
    for name in clocks:
        for group in tree_groups:
            if (name, group) in rows:
                add(f"{name} {group}", [(name, group)])
        add(f"{name} root tree", [(name, group) for group in tree_groups])
        ungated = [group for group in ("ungated flops", "ungated macros") if (name, group) in rows]
        for group in ungated:
            add(f"{name} {group}", [(name, group)])
        add(f"{name} root branch", [(name, group) for group in tree_groups + ungated])
        add(f"{name} first-level gates", [(name, "first-level gates")])

    for group in tree_groups:
        add(f"both {group}", [(name, group) for name in clocks])
    add("clock root", [(name, group) for name in clocks for group in tree_groups])
    add("both ungated flops", [(name, "ungated flops") for name in clocks])
    add("both first-level gates", [(name, "first-level gates") for name in clocks])
    return lines


def trunk_table(clock, instances, loads, wide):
    members = clock["trunk_members"]
    power = clock["trunk_power"]
    full = "workload" if "workload" in loads else None
    half = "halfrate" if "halfrate" in loads else None
    open_loads = loads if wide else [half or loads[0]]
    width, column, number = (58, 10, "10.4f") if wide else (44, 11, "11.3f")

    entries = []
    for gate in sorted(members, key=lambda gate: -power[half or loads[0]][gate]["cells"]):
        entries.append((gate, members[gate], {load: power[load][gate] for load in loads}))
    everything = [name for names in members.values() for name in names]
    entries.append(("all trunk gates", everything,
                    {load: dict(cells=sum(entry["cells"] for entry in power[load].values()),
                                macros=sum(entry["macros"] for entry in power[load].values()))
                     for load in loads}))

    lines = []
    if wide:
        lines.append("trunk gates by power at half rate: standard cells below each first-level gate (the gate, "
                     "lower gates, tree cells and flops) in mW at each load, half/full, macros below it in mW, "
                     "share of cycles with the gate open, gates and flops below it")
    lines.append(f"{'trunk gate' if wide else 'trunk gate, cells below (mW)':{width}}"
                 + "".join(f"{load:>{column}}" for load in loads) + f"{'half/full':>10}"
                 + ("".join(f"{'sram ' + load[:4]:>11}" for load in loads) if wide else "")
                 + "".join(f"{'open ' + load[:4]:>11}" for load in open_loads)
                 + (f"{'gates':>7}" if wide else "") + f"{'flops':>7}")
    for label, names, figures in entries:
        half_full = (f"{ratio(figures[half]['cells'], figures[full]['cells']):10.2f}" if full and half
                     else f"{'-':>10}")
        line = f"{label:{width}}" + "".join(format(figures[load]["cells"], number) for load in loads) + half_full
        if wide:
            line += "".join(f"{figures[load]['macros']:11.4f}" for load in loads)
        line += "".join(f"{figures[load]['open']:11.1%}" if "open" in figures[load] else f"{'-':>11}"
                        for load in open_loads)
        if wide:
            line += f"{sum(1 for name in names if is_gate(instances[name][0])):7d}"
        lines.append(line + f"{sum(1 for name in names if is_flop(instances[name][0])):7d}")
    return lines


def write_detail(path, results, instances, branch_of, units, groups, period, clock):
    loads = list(results)
    lines = []

    unit_rows = sorted({key for result in results.values() for key in result["unit_group"]},
                       key=lambda key: (units_order(key[0]), GROUPS.index(key[1]) if key[1] in GROUPS else 9))
    lines += table("unit, cell group (mW)", [f"{unit} {group}" for unit, group in unit_rows], loads,
                   lambda load, row: results[load]["unit_group"].get(split_row(row), 0.0))
    lines.append("")
    lines += root_table(clock, instances, loads, wide=True)
    lines.append("")
    lines += trunk_table(clock, instances, loads, wide=True)
    lines.append("")

    # a branch is a gate (or a clock root) with the tree cells, flops and
    # macros below it down to the next gate
    members = defaultdict(list)
    for name, branch in branch_of.items():
        members[name if is_gate(instances[name][0]) else branch].append(name)
    branch_power = {load: {branch: sum(results[load]["power"].get(name, 0.0) for name in names)
                           for branch, names in members.items()} for load in loads}
    full = "workload" if "workload" in loads else loads[0]
    half = "halfrate" if "halfrate" in loads else loads[-1]
    order = sorted(members, key=lambda branch: -branch_power[half][branch])
    lines.append("clock branches by power at half rate: mW at each load, half/full, "
                 "share of cycles with the gate open at each load, flops, tree cells")
    lines.append(f"{'branch':58}" + "".join(f"{load:>10}" for load in loads)
                 + f"{'half/full':>10}" + "".join(f"{'open ' + load[:4]:>11}" for load in loads)
                 + f"{'flops':>7}{'tree':>6}")
    for branch in order:
        names = members[branch]
        flop_count = sum(1 for name in names if is_flop(instances[name][0]))
        tree_count = sum(1 for name in names if groups.get(name) == "clock tree")
        # a clock that runs in every cycle makes two transitions a period
        opens = "".join(f"{results[load]['gates'][branch] * period * 1e-9 / 2:11.1%}"
                        if branch in results[load]["gates"] else f"{'-':>11}" for load in loads)
        lines.append(f"{branch:58}" + "".join(f"{branch_power[load][branch]:10.4f}" for load in loads)
                     + f"{ratio(branch_power[half][branch], branch_power[full][branch]):10.2f}"
                     + opens + f"{flop_count:7d}{tree_count:6d}")
    lines.append("")

    registers = defaultdict(list)
    for name, (master, _) in instances.items():
        if is_flop(master):
            registers[register_of(name)].append(name)
    register_power = {load: {register: sum(results[load]["power"].get(name, 0.0) for name in names)
                             for register, names in registers.items()} for load in loads}
    order = sorted(registers, key=lambda register: -register_power[half][register])
    flat = [register for register in order
            if ratio(register_power[half][register], register_power[full][register]) > NOT_SCALING]
    lines.append(f"registers that do not scale, half/full above {NOT_SCALING:.2f}, the 25 first by power at "
                 f"half rate ({len(flat)} registers, {sum(register_power[half][register] for register in flat):.4f} "
                 f"mW at half rate)")
    lines.append(f"{'register':58}" + "".join(f"{load:>10}" for load in loads) + f"{'half/full':>10}{'flops':>7}")
    for register in flat[:25]:
        lines.append(f"{register:58}" + "".join(f"{register_power[load][register]:10.4f}" for load in loads)
                     + f"{ratio(register_power[half][register], register_power[full][register]):10.2f}"
                     + f"{len(registers[register]):7d}")
    lines.append("")

    lines.append("registers (flops only, generate indices merged) by power at half rate: mW at each load, "
                 "half/full, flops")
    lines.append(f"{'register':58}" + "".join(f"{load:>10}" for load in loads) + f"{'half/full':>10}{'flops':>7}")
    for register in order:
        lines.append(f"{register:58}" + "".join(f"{register_power[load][register]:10.4f}" for load in loads)
                     + f"{ratio(register_power[half][register], register_power[full][register]):10.2f}"
                     + f"{len(registers[register]):7d}")
    open(path, "w").write("\n".join(lines) + "\n")


def units_order(unit):
    order = UNITS + ("clock root", "ports", "sram", "fill")
    return order.index(unit) if unit in order else len(order)


def split_row(row):
    for group in GROUPS + ("sram", "fill"):
        if row.endswith(" " + group):
            return row[:-len(group) - 1], group
    return row, ""


if __name__ == "__main__":
    sys.exit(main())
