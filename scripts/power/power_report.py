#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

LOADS = ("workload", "halfrate", "idle")
UNITS = ("u_ahb", "u_regs", "u_predict", "u_linebuf", "u_sched",
         "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_final", "top")
MIN_ANNOTATED = 0.90
IDLE_LIMIT = 0.15
HALFRATE_LIMIT = 0.65
GATED_FLOOR = 0.90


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
    for match in re.finditer(r'^ (\w+) (\\\S+|\w+)\s+\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r'\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)', body))
        pins = {pin: net.lstrip("\\") for pin, net in pins.items()}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise Failure(f"no instances read from {path}")
    return instances


def drivers_of(instances, directions):
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            if directions.get((master, pin), directions.get((master, base))) == "output":
                driver[net] = (name, master, pins)
    return driver


def is_flop(master):
    return re.match(r'sg13g2_s?df', master) is not None


def is_buffer(master):
    return re.match(r'sg13g2_(buf|inv|dlygate)', master) is not None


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
            if source_master == "sg13g2_slgcp_1":
                kind = "gated"
                break
            if not is_buffer(source_master):
                kind = "other logic"
                break
            net = source_pins["A"]
        kinds[kind] += 1
    return kinds


def unit_of(name, instances, driver):
    # buffers that placement inserted carry no unit name, so they take the
    # unit of the cell that drives them
    for _ in range(64):
        head = name.split(".")[0]
        if head in UNITS:
            return head
        if head == "u_pred":
            return "u_predict"
        if re.match(r'(input|output)\d+$', name):
            return "ports"
        if not re.match(r'(place|rebuffer|split|wire|max_length|clone)\d+$', name):
            return "top"
        _, pins = instances[name]
        source = driver.get(pins.get("A"))
        if source is None:
            return "top"
        name = source[0]
    return "top"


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
        if len(fields) != 5 or not re.match(r'[\d.]+e[-+]\d+$', fields[0]):
            continue
        power[fields[4].replace("\\", "")] = float(fields[3]) * 1e3
    if not power:
        raise Failure(f"{instances_path}: no instance lines")
    return annotated, groups, power


def read_run(folder, period):
    rtl = open(f"{folder}/rtl.log").read()
    stamps = dict((key, int(value)) for key, value in
                  re.findall(r'^FIGURE (?:load|idle)_(start|end)_ns (\d+)', rtl, re.M))
    if len(stamps) != 2:
        raise Failure(f"{folder}/rtl.log: no window stamps")
    dump = open(f"{folder}/dump.log").read()
    start = re.search(r'^FIGURE (?:load|idle)_start_ns (\d+)', dump, re.M)
    if not start or int(start.group(1)) != stamps["start"]:
        raise Failure(f"{folder}/dump.log: the gate-level run does not start the window where the RTL run does")
    verdict = re.search(r'^BENCH (PASS|FAIL.*)$', open(f"{folder}/gate.log").read(), re.M)
    if not verdict:
        raise Failure(f"{folder}/gate.log: no bench verdict")
    cycles = round((stamps["end"] - stamps["start"]) / period)
    return cycles, verdict.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dir", required=True, help="folder with LOAD/power.log and LOAD/instances.txt")
    parser.add_argument("--loads", nargs="+", default=list(LOADS))
    parser.add_argument("--period", type=float, default=7.52)
    args = parser.parse_args()

    try:
        directions = read_directions(args.liberty)
        instances = read_netlist(args.netlist)
        driver = drivers_of(instances, directions)
        sram = {name for name, (master, _) in instances.items() if master.startswith("RM_IHPSG13")}

        kinds = gated_share(instances, driver)
        flops = sum(kinds.values())
        if flops == 0:
            raise Failure("no flops found in the netlist")
        gated = kinds["gated"] / flops

        units = {name: unit_of(name, instances, driver) for name in instances}
        results = {}
        runs = {}
        for load in args.loads:
            annotated, groups, power = read_power(f"{args.dir}/{load}/power.log",
                                                  f"{args.dir}/{load}/instances.txt")
            missing = set(instances) - set(power)
            if len(missing) > 0.001 * len(instances):
                raise Failure(f"{load}: {len(missing)} netlist instances have no power line")
            per_unit = defaultdict(float)
            for name, value in power.items():
                if name in sram:
                    per_unit["sram"] += value
                else:
                    per_unit[units.get(name, "top")] += value
            cells = sum(value for key, value in per_unit.items() if key != "sram")
            results[load] = (annotated, groups, per_unit, cells)
            runs[load] = read_run(f"{args.dir}/{load}", args.period)
    except (Failure, OSError, KeyError) as error:
        print(f"POWER ERROR: {error}")
        return 2

    for load, (cycles, verdict) in runs.items():
        print(f"{load}: window of {cycles} cycles, gate-level bench {verdict}")
    rows = [unit for unit in UNITS + ("ports",) if any(unit in results[load][2] for load in results)]
    print(f"{'unit (mW)':14}" + "".join(f"{load:>11}" for load in results))
    for unit in rows:
        print(f"{unit:14}" + "".join(f"{results[load][2].get(unit, 0.0):11.3f}" for load in results))
    print(f"{'cells':14}" + "".join(f"{results[load][3]:11.3f}" for load in results))
    print(f"{'clock group':14}" + "".join(f"{results[load][1]['Clock']:11.3f}" for load in results))
    print(f"{'sram':14}" + "".join(f"{results[load][2].get('sram', 0.0):11.3f}" for load in results))
    print(f"{'sram share':14}" + "".join(
        f"{results[load][2].get('sram', 0.0) / (results[load][3] + results[load][2].get('sram', 0.0)):11.1%}"
        for load in results))
    print(f"{'annotated':14}" + "".join(f"{results[load][0]:11.1%}" for load in results))
    print(f"flops {flops}: behind a clock gate {kinds['gated']}, ungated {kinds['ungated']}, "
          f"clocked through other logic {kinds['other logic']}")

    failed = False
    for load, (annotated, _, _, _) in results.items():
        if annotated < MIN_ANNOTATED:
            print(f"POWER ERROR: {load}: activity on {annotated:.1%} of pins, below {MIN_ANNOTATED:.0%}")
            failed = True

    checks = [("gated flops", gated, ">=", GATED_FLOOR)]
    if "workload" in results:
        full = results["workload"][3]
        if "idle" in results:
            checks.append(("idle / full load", results["idle"][3] / full, "<=", IDLE_LIMIT))
        if "halfrate" in results:
            checks.append(("half rate / full load", results["halfrate"][3] / full, "<=", HALFRATE_LIMIT))
    for label, value, sense, limit in checks:
        ok = value >= limit if sense == ">=" else value <= limit
        failed |= not ok
        print(f"{label:22} {value:7.1%}  target {sense} {limit:.0%}  {'PASS' if ok else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
