#!/usr/bin/env python3
"""Views of the routed block: helpers for make views and the checks of make views-check."""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# helpers for make views

def manifest(args):
    lines = [f"# written by scripts/views/check_views.py manifest; file, bytes, sha256"]
    for line in read_text(args.input).splitlines():
        lines.append(f"# {line}")
    lines.append(f"# database sha256 {sha256(args.database)}")
    for name in args.files:
        path = os.path.join(args.dir, name)
        lines.append(f"{name} {os.path.getsize(path)} {sha256(path)}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


def scale_spef(args):
    found = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if not found and line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or float(fields[1]) != 1.0:
                    raise Unreadable(f"{args.spef}: unexpected line {line.strip()}")
                line = f"*C_UNIT {args.capacitance} {fields[2]}\n"
                found = 1
            target.write(line)
    if not found:
        raise Unreadable(f"{args.spef}: no *C_UNIT line")
    return 0


def signoff_run(args):
    """The sign-off run must be of the very database that the views come from."""
    record = json.loads(read_text(os.path.join(args.run, "report.json")))
    ours = sha256(args.database)
    theirs = [digest for path, digest in record.get("inputs", {}).items() if path.endswith("/6_final.odb")]
    if theirs != [ours]:
        print(f"FAIL signoff run {args.run} read database {theirs or 'none'}, the views' is {ours}")
        return 1
    print(f"signoff run {args.run} is of database {ours}")
    return 0


SDC_DELAY = re.compile(r"^(set_(?:input|output)_delay\s.*?)(-max|-min)\s+[-+0-9.eE]+(.*)$")
SDC_OUTSIDE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def port_sdc(args):
    """A run-time copy of a mode's SDC: without set_driving_cell, and for the
    port comparison with every port delay at 0 from its clock's edge."""
    lines = []
    dropped = Counter()
    for line in read_text(args.sdc).splitlines():
        words = line.split()
        command = words[0] if words else ""
        if command == "set_driving_cell":
            dropped[command] += 1
            continue
        if command == "set_timing_derate" and "[" in line:
            raise Unreadable(f"{args.sdc}: derates on single objects are not carried into the models: {line}")
        if not args.keep_budgets:
            if command == "set_timing_derate" and args.no_derates:
                dropped[command] += 1
                continue
            if line.strip() == "source /opt/signoff/sdc.tcl":
                dropped["source"] += 1
                continue
            outside = SDC_OUTSIDE.match(line.strip())
            if outside:
                line = f"set {outside.group(1)} {{-clock {outside.group(2)}}}"
            delay = SDC_DELAY.match(line)
            if delay:
                line = f"{delay.group(1)}{delay.group(2)} 0{delay.group(3)}"
            elif command in ("set_input_delay", "set_output_delay"):
                raise Unreadable(f"{args.sdc}: cannot read the delay of: {line}")
        lines.append(line)
    if not dropped["set_driving_cell"]:
        raise Unreadable(f"{args.sdc}: no set_driving_cell found to remove")
    if args.model_instance:
        # the models carry the block's derates, so the chip leaves them out on the block's arcs
        lines += ["", "# the block's models", f"set_timing_derate -early -cell_delay 1.0 [get_cells {args.model_instance}]",
                  f"set_timing_derate -late -cell_delay 1.0 [get_cells {args.model_instance}]",
                  f"set_timing_derate -early -cell_check 1.0 [get_cells {args.model_instance}]",
                  f"set_timing_derate -late -cell_check 1.0 [get_cells {args.model_instance}]"]
    header = f"# written by scripts/views/check_views.py port-sdc from {os.path.basename(args.sdc)}"
    with open(args.out, "w") as stream:
        stream.write(header + "\n" + "\n".join(lines) + "\n")
    return 0


# early and late timing models

def read_port_timing(path):
    """{(label, port, kind, related pin, rf): (value, load)}, the worst of each."""
    rows = {}
    others = Counter()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            raise Unreadable(f"{path}:{number}: cannot read {line[:60]}")
        label, port, direction, kind, clock, rf, value, load = fields
        if clock == "-":
            others[(label, value)] += 1
            continue
        key = (label, plain(port), kind, clock, rf)
        value = float(value)
        if key in rows:
            # setup, hold and the late arrival keep the largest, the early one the smallest
            value = min(value, rows[key][0]) if kind == "early" else max(value, rows[key][0])
        rows[key] = (value, float(load))
    if not rows:
        raise Unreadable(f"{path}: empty")
    if others:
        raise Unreadable(f"{path}: path ends that are neither a check nor an output delay: {dict(others)}")
    return rows


LIB_PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.S | re.M)
LIB_TIMING = re.compile(r'^      timing\(\) \{\n(.*?)^      \}\n', re.S | re.M)
LIB_TABLE = re.compile(r'^(        (\w+)\((\w+)\) \{\n)(.*?)(^        \}\n)', re.S | re.M)
LIB_VALUES = re.compile(r'values\("([^"]*)"\)')
LIB_INDEX = re.compile(r'index_1\("([^"]*)"\)')


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def derate_model(args):
    timing = read_port_timing(args.timing)
    text = read_text(args.lib)
    used = set()
    faults = []
    worst = {"plain": (0.0, "-"), "table": (0.0, "-"), "setup": 0.0, "hold": 0.0, "late": 0.0, "early": 0.0}

    def measured(label, port, kind, related, rf):
        key = (label, port, kind, related, rf)
        if key not in timing:
            faults.append(f"{port} {kind} {rf} to {related}: not timed ({label})")
            return None, None
        used.add(key[1:])
        return timing[key]

    def agree(port, kind, rf, model, plain_value):
        error = abs(model - plain_value)
        if error > worst["plain"][0]:
            worst["plain"] = (error, f"{port} {kind} {rf}")
        if error > args.agreement:
            faults.append(f"{port} {kind} {rf}: write_timing_model has {model:.5f} ns, timed here {plain_value:.5f} ns without derates")

    def rewrite(port, arc, early, capacitance):
        related = re.search(r'related_pin : "([^"]+)";', arc).group(1)
        kind = re.search(r"timing_type : (\w+);", arc).group(1)

        def table(match):
            head, name, template, body, tail = match.groups()
            rf = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(name)
            if rf is None:
                return match.group(0)
            values = numbers(LIB_VALUES.search(body).group(1))
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                if len(values) != 1:
                    raise Unreadable(f"{args.lib}: {port} {kind} is not a scalar")
                plain_value, _ = measured("plain", port, check, related, rf)
                value, _ = measured("derated", port, check, related, rf)
                if value is None or plain_value is None:
                    return match.group(0)
                agree(port, check, rf, values[0], plain_value)
                worst[check] = max(worst[check], abs(value - values[0]))
                new = [value]
            elif kind == "rising_edge":
                late_plain, load = measured("plain", port, "late", related, rf)
                if late_plain is None:
                    return match.group(0)
                index = numbers(LIB_INDEX.search(body).group(1))
                # the top looks the table up at the pin's own capacitance and its load
                at_load = interpolate(index, values, load + capacitance)
                drift = abs(at_load - late_plain)
                if drift > worst["table"][0]:
                    worst["table"] = (drift, f"{port} {rf}")
                side = "early" if early else "late"
                plain_value, _ = measured("plain", port, side, related, rf)
                value, _ = measured("derated", port, side, related, rf)
                if value is None or plain_value is None:
                    return match.group(0)
                # the derate scales the whole arc, the load's share included
                scale = value / plain_value
                new = [value + scale * (entry - at_load) for entry in values]
                worst[side] = max(worst[side], abs(value - at_load))
            else:
                raise Unreadable(f"{args.lib}: {port} has a {kind} arc, which this script does not model")
            body = LIB_VALUES.sub(f'values("{",".join(f"{entry:.5f}" for entry in new)}")', body, count=1)
            return head + body + tail

        return LIB_TABLE.sub(table, arc)

    outputs = {}
    for early in (False, True):
        def pin(match):
            port = plain(match.group(1))
            capacitance = float(re.search(r"capacitance : ([0-9.]+);", match.group(2)).group(1))
            return match.group(0).replace(match.group(2), LIB_TIMING.sub(
                lambda arc: arc.group(0) if "_clock_tree_path" in arc.group(1) else rewrite(port, arc.group(0), early, capacitance),
                match.group(2)))
        body = LIB_PIN.sub(pin, text)
        name = re.search(r"^library \((\w+)\)", body, flags=re.M)
        if not name:
            raise Unreadable(f"{args.lib}: no library name")
        library = name.group(1) + ("_early" if early else "")
        side = "early (min)" if early else "late (max)"
        comment = (f"written by write_timing_model and scripts/views/check_views.py derate-model: the {side} "
                   f"clock-to-output tables, and setup and hold, timed with the SDC's derates")
        body = body.replace(name.group(0), f"library ({library})", 1)
        body, count = re.subn(r'^  comment\s*: "[^"]*";', f'  comment                        : "{comment}";', body, count=1, flags=re.M)
        if not count:
            raise Unreadable(f"{args.lib}: no library comment to replace")
        outputs[early] = body
    missing = sorted({key[1:] for key in timing if key[0] == "derated"} - used)
    for key in missing[:5]:
        faults.append(f"{key[0]} {key[1]} {key[3]} to {key[2]}: timed here, but no arc in the model")
    if faults:
        for fault in faults[:10]:
            print(f"views: {fault}", file=sys.stderr)
        raise Unreadable(f"{args.lib}: {len(faults)} arcs could not be carried over (the first are above)")
    with open(args.late, "w") as stream:
        stream.write(outputs[False])
    with open(args.early, "w") as stream:
        stream.write(outputs[True])
    print(f"derate-model {args.lib}: {len(used)} port timings; write_timing_model and the timing here without derates "
          f"agree to {worst['plain'][0] * 1000:.2f} ps on setup and hold (worst at {worst['plain'][1]}), and its clock-to-output "
          f"tables to {worst['table'][0] * 1000:.1f} ps (worst at {worst['table'][1]}), which are moved onto the timing here; the derates moved setup by up to "
          f"{worst['setup'] * 1000:.1f} ps and hold by up to {worst['hold'] * 1000:.1f} ps; the late clock-to-output moved by "
          f"up to {worst['late'] * 1000:.1f} ps, and the early one lies up to {worst['early'] * 1000:.1f} ps from the late")
    return 0


# database dump and netlist

def read_database(path):
    database = {"ports": {}, "shapes": defaultdict(list), "cells": {}, "physical": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "die":
            units = int(fields[1])
            database["units"] = units
            database["die"] = tuple(int(value) for value in fields[2:6])
        elif kind == "port":
            database["ports"][plain(fields[1])] = {"direction": fields[2], "kind": fields[3], "net": plain(fields[4])}
        elif kind == "shape":
            database["shapes"][plain(fields[1])].append((fields[2],) + tuple(int(value) for value in fields[3:7]))
        elif kind == "cell":
            pins = fields[3:]
            if len(pins) % 2:
                raise Unreadable(f"{path}:{number}: odd pin list")
            database["cells"][plain(fields[1])] = (fields[2], {pins[index]: plain(pins[index + 1]) for index in range(0, len(pins), 2)})
        elif kind == "physical":
            database["physical"][plain(fields[1])] = fields[2]
        else:
            raise Unreadable(f"{path}:{number}: unknown line {line[:60]}")
    if "die" not in database or not database["ports"] or not database["cells"]:
        raise Unreadable(f"{path}: no die, ports or cells")
    return database


VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", text):
        piece = token.group(0)
        if piece == ";":
            yield " ".join("".join(statement).split())
            statement = []
        else:
            statement.append(piece)
    rest = " ".join("".join(statement).split())
    if rest:
        yield rest


def read_netlist(path, top="trac"):
    """Cells as {instance: (master, {pin: net})}, ports as {name: direction}."""
    cells = {}
    ports = {}
    assigns = []
    inside = False
    for statement in verilog_statements(read_text(path)):
        if statement.startswith("module "):
            inside = statement.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if statement.startswith("endmodule"):
            inside = False
            words = statement.split()
            if len(words) > 1:
                raise Unreadable(f"{path}: text after endmodule: {statement[:60]}")
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            for name in match.group(4).split(","):
                name = plain(name.strip())
                if match.group(2) is None:
                    ports[name] = head
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise Unreadable(f"{path}: cannot read {statement[:80]}")
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(rf"({VERILOG_NAME})\s+({VERILOG_NAME})\s*\((.*)\)$", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read {statement[:80]}")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                # a bus pin, its bits listed from the top one down
                bits = [plain(item.strip()) for item in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit if bit else "-"
            else:
                net = plain(net)
                pins[pin] = net if net else "-"
        cells[plain(match.group(2).strip())] = (plain(match.group(1)), pins)
    if not cells or not ports:
        raise Unreadable(f"{path}: no module {top} with cells and ports")
    return cells, ports, assigns


def net_groups(cells, ports, assigns, port_net=None):
    """Each net as the set of the pins on it, so that names do not matter."""
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    for left, right in assigns:
        parent[find(left)] = find(right)
    groups = defaultdict(set)
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net != "-":
                groups[find(net)].add((instance, pin))
    for port in ports:
        net = port_net[port] if port_net else port
        if net != "-":
            groups[find(net)].add(("port", port))
    return {frozenset(pins) for pins in groups.values()}, groups


def compare_netlists(label, netlist, reference, report):
    cells, ports, assigns = netlist
    ref_cells, ref_ports, ref_assigns, ref_port_net = reference
    missing = sorted(set(ref_cells) - set(cells))
    extra = sorted(set(cells) - set(ref_cells))
    masters = sorted(name for name in set(cells) & set(ref_cells) if cells[name][0] != ref_cells[name][0])
    if missing or extra or masters:
        report(False, f"cells against {label}: {len(missing)} missing (first {missing[:3]}), "
                      f"{len(extra)} extra (first {extra[:3]}), {len(masters)} of another master (first {masters[:3]})")
    else:
        report(True, f"cells against {label}: the same {len(cells)} instances and masters")
    port_faults = sorted(set(ports) ^ set(ref_ports))
    port_faults += sorted(name for name in set(ports) & set(ref_ports) if ports[name] != ref_ports[name])
    if port_faults:
        report(False, f"ports against {label}: {len(port_faults)} differ (first {port_faults[:3]})")
    else:
        report(True, f"ports against {label}: the same {len(ports)} ports and directions")
    ours, _ = net_groups(cells, ports, assigns)
    theirs, _ = net_groups(ref_cells, ref_ports, ref_assigns, ref_port_net)
    only_ours = ours - theirs
    only_theirs = theirs - ours
    if only_ours or only_theirs:
        sample = sorted(sorted(group)[:2] for group in list(only_ours)[:2])
        report(False, f"nets against {label}: {len(only_ours)} in the netlist and {len(only_theirs)} in the reference "
                      f"have no equal (by the pins on them), for example {sample}")
    else:
        report(True, f"nets against {label}: the same {len(ours)} nets, compared by the pins on each")


def database_as_netlist(database):
    ports = {name: {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[port["direction"]]
             for name, port in database["ports"].items() if port["kind"] not in ("POWER", "GROUND")}
    port_net = {name: database["ports"][name]["net"] for name in ports}
    return database["cells"], ports, [], port_net


def netlist_check(args):
    report = Reporter("netlist")
    netlist = read_netlist(args.netlist)
    database = read_database(args.database)
    compare_netlists("the database", netlist, database_as_netlist(database), report)
    fill = Counter(database["physical"].values())
    report.note(f"left out as physical only: {sum(fill.values())} cells of {len(fill)} masters ({', '.join(sorted(fill))})")
    if args.signoff:
        run = os.path.join(args.signoff, "layout", "final.v")
        status = signoff_run(argparse.Namespace(run=args.signoff, database=args.odb))
        report(status == 0, f"sign-off run {args.signoff} is of this database")
        lvs = read_netlist(run)
        cells, ports, assigns = lvs
        compare_netlists(f"the sign-off's netlist {run}", netlist, (cells, ports, assigns, None), report)
    else:
        report.note("no sign-off run given (VIEWS_SIGNOFF), so the netlist was compared with the database only")
    return report.finish()


# abstract, GDS and pin order

def read_lef(path):
    """SIZE, ORIGIN and each pin's direction, use and shapes (layer, rect in um)."""
    lef = {"pins": {}, "size": None, "origin": (0.0, 0.0), "macro": None}
    pin = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if lef["macro"]:
                raise Unreadable(f"{path}:{number}: a second MACRO")
            lef["macro"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            lef["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = plain(words[1])
            lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            lef["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            lef["pins"][pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise Unreadable(f"{path}:{number}: RECT before LAYER")
            values = [float(value) for value in words[1:5]]
            lef["pins"][pin]["shapes"].append((layer,) + tuple(values))
        elif pin is not None and words[0] == "END" and len(words) > 1 and plain(words[1]) == pin:
            pin = None
            layer = None
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}:{number}: {words[0]} in pin {pin} is not read by this check")
    if not lef["macro"] or lef["size"] is None or not lef["pins"]:
        raise Unreadable(f"{path}: no MACRO with SIZE and pins")
    return lef


def read_layer_map(path):
    """{layer name: ((gds layer, pin datatype), (gds layer, text datatype))}"""
    shapes = {}
    texts = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            texts[purposes[:-4]] = (int(layer), int(datatype))
        elif purposes.split(",")[0] == "PIN":
            shapes[name] = (int(layer), int(datatype))
    if not shapes or not texts:
        raise Unreadable(f"{path}: no pin or label layers")
    return {name: (shapes[name], texts[name]) for name in shapes if name in texts}


def read_gds_pins(path, layer_map, units):
    """Pin shapes of the top cell as {name: [(layer, x1, y1, x2, y2)]} in database units. A shape takes its name
    from a label on the layer's text datatype that lies on it, else from the name property that the GDS writer
    gave it; the count of each kind is returned too."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unreadable(f"no klayout module in {sys.executable}: {error}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    top = layout.top_cell()
    scale = layout.dbu * units
    pins = defaultdict(list)
    counts = Counter()
    for name, (shape_layer, text_layer) in layer_map.items():
        shapes_index = layout.find_layer(*shape_layer)
        texts_index = layout.find_layer(*text_layer)
        labels = []
        if texts_index is not None:
            for shape in top.shapes(texts_index).each():
                if shape.is_text():
                    labels.append((shape.text.string, shape.text.x, shape.text.y))
        if shapes_index is None:
            if labels:
                raise Unreadable(f"{path}: labels on {name} without pin shapes")
            continue
        for shape in top.shapes(shapes_index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            box = shape.bbox()
            if not shape.is_box() and shape.polygon.num_points() != 4:
                raise Unreadable(f"{path}: a pin shape on {name} that is not a rectangle at {box}")
            found = sorted({label for label, x, y in labels if box.contains(kdb.Point(x, y))})
            if len(found) > 1:
                raise Unreadable(f"{path}: labels {found} on one pin shape on {name}")
            if found:
                pin = found[0]
                counts["labelled"] += 1
            else:
                pin = shape.property(1)
                if pin is None:
                    raise Unreadable(f"{path}: a pin shape on {name} at {box} has neither label nor name")
                counts["named"] += 1
            rect = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
            pins[str(pin)].append((name,) + rect)
        for label, x, y in labels:
            if not any(pin_name == label for pin_name in pins):
                raise Unreadable(f"{path}: label {label} on {name} lies on no pin shape")
    return pins, counts


def lef_shapes(lef, units):
    return {name: sorted((layer,) + tuple(round(value * units) for value in rect)
                         for layer, *rect in pin["shapes"]) for name, pin in lef["pins"].items()}


def abstract_check(args):
    report = Reporter("abstract")
    lef = read_lef(args.lef)
    database = read_database(args.database)
    units = database["units"]
    x1, y1, x2, y2 = database["die"]
    die = ((x2 - x1) / units, (y2 - y1) / units)
    size = lef["size"]
    same = all(round(a * units) == round(b * units) for a, b in zip(size, die)) and (x1, y1) == (0, 0) \
        and lef["origin"] == (0.0, 0.0)
    report(same, f"SIZE {size[0]:g} BY {size[1]:g} um, die of the database {die[0]:g} x {die[1]:g} um at ({x1 / units:g}, {y1 / units:g})")

    ours = lef_shapes(lef, units)
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    mismatched = sorted(name for name in set(ours) | set(database["ports"])
                        if name not in ours or name not in database["ports"]
                        or lef["pins"][name]["direction"] != directions[database["ports"][name]["direction"]])
    report(not mismatched, f"{len(ours)} LEF pins against {len(database['ports'])} ports of the database by name and "
                           f"direction, {len(mismatched)} differ{(' (first ' + ', '.join(mismatched[:4]) + ')') if mismatched else ''}")

    gds, counts = read_gds_pins(args.gds, read_layer_map(args.layer_map), units)
    theirs = {name: sorted(shapes) for name, shapes in gds.items()}
    names = sorted(set(ours) | set(theirs))
    faults = []
    for name in names:
        if name not in theirs:
            faults.append(f"{name} has no pin in the GDS")
        elif name not in ours:
            faults.append(f"{name} is a GDS pin without a LEF pin")
        elif ours[name] != theirs[name]:
            extra = sorted(set(ours[name]) - set(theirs[name]))
            lost = sorted(set(theirs[name]) - set(ours[name]))
            faults.append(f"{name}: LEF only {[f'{s[0]} {s[1] / units:g},{s[2] / units:g}' for s in extra[:2]]}, "
                          f"GDS only {[f'{s[0]} {s[1] / units:g},{s[2] / units:g}' for s in lost[:2]]}")
    shapes = sum(len(value) for value in theirs.values())
    report(not faults, f"pins of the LEF and the GDS by name, layer and position: {len(names)} pins, {shapes} GDS pin shapes "
                       f"({counts['labelled']} under a label, {counts['named']} named by property), {len(faults)} differ")
    for fault in faults[:10]:
        print(f"    {fault}")
    return report.finish()


def spec_port_order(path):
    """Ports from west to east, bits from 0, as the port table of the interface document gives them."""
    text = read_text(path)
    section = re.search(r"^Ports\n-----\n(.*?)(?=^\S[^\n]*\n[-~=]{3,}\n)", text, flags=re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no section Ports")
    table = re.search(r"^\.\. list-table::.*?\n\n(.*?)(?:\n\n(?! )|\Z)", section.group(1), flags=re.S | re.M)
    if not table:
        raise Unreadable(f"{path}: no table in section Ports")
    rows = []
    for line in table.group(1).splitlines():
        match = re.match(r"^   (\*| ) - ?(.*)$", line)
        if not match:
            continue
        if match.group(1) == "*":
            rows.append([match.group(2).strip()])
        elif rows:
            rows[-1].append(match.group(2).strip())
    if not rows or rows[0][:3] != ["Port", "Dir", "Width"]:
        raise Unreadable(f"{path}: the port table does not start with Port, Dir, Width")
    order = []
    for row in rows[1:]:
        match = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row[0])
        if not match or not row[2].isdigit():
            raise Unreadable(f"{path}: cannot read the port row {row[:3]}")
        name, width = match.group(1), int(row[2])
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            if high - low + 1 != width:
                raise Unreadable(f"{path}: {row[0]} is not {width} bits wide")
            order += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        elif width == 1:
            order.append(name)
        else:
            order += [f"{name}[{bit}]" for bit in range(width)]
    return order


def order_check(args):
    report = Reporter("order")
    expected = spec_port_order(args.spec)
    lef = read_lef(args.lef)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    south = {}
    elsewhere = []
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            elsewhere.append(f"{name} ({len(pin['shapes'])} shapes)")
            continue
        layer, left, bottom, right, top = pin["shapes"][0]
        if bottom == lef["origin"][1]:
            south[name] = (left + right) / 2
        else:
            elsewhere.append(name)
    report(not elsewhere, f"{len(south)} of {len(signals)} signal pins on the south edge"
                          f"{(', not: ' + ', '.join(sorted(elsewhere)[:5])) if elsewhere else ''}")
    unknown = sorted(set(signals) - set(expected))
    absent = sorted(set(expected) - set(signals))
    report(not unknown and not absent, f"{len(expected)} ports in the specification's port table, "
                                       f"{len(absent)} without a pin (first {absent[:3]}), {len(unknown)} pins not in the table (first {unknown[:3]})")
    placed = sorted(south, key=lambda name: south[name])
    wanted = [name for name in expected if name in south]
    faults = [index for index, (got, want) in enumerate(zip(placed, wanted)) if got != want]
    if faults:
        first = faults[0]
        report(False, f"west to east, position {first + 1} holds {placed[first]} where the table has {wanted[first]}; "
                      f"{len(faults)} positions differ")
    else:
        report(True, f"west to east, the {len(placed)} south pins follow the table from {placed[0]} to {placed[-1]}")
    return report.finish()


# timing of the models against the flat layout

def read_ports(path):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: cannot read {line[:60]}")
        port, direction, check, clock, slack = fields
        if slack == "unconstrained":
            rows[(port, check, "-", direction)] = None
            continue
        try:
            rows[(port, check, clock, direction)] = float(slack)
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack {slack}")
    if not rows:
        raise Unreadable(f"{path}: empty")
    return rows


def compare_ports(flat, model, check, direction):
    """Worst absolute slack difference and the keys found in one view only."""
    keys = sorted({key for key in set(flat) | set(model) if key[1] == check and key[3] == direction})
    differences = []
    faults = []
    for key in keys:
        port, _, clock, _ = key
        if key not in flat or key not in model:
            faults.append(f"{port} {check} to {clock}: {'only in the model' if key not in flat else 'not in the model'}")
        elif flat[key] is not None:
            differences.append((abs(model[key] - flat[key]), port, clock, flat[key], model[key]))
    differences.sort(reverse=True)
    return differences, faults


def timing_check(args):
    report = Reporter("timing")
    worst_all = 0.0
    for corner in args.corners:
        flat = read_ports(os.path.join(args.flat_dir, f"flat_{corner}.tsv"))
        model = read_ports(os.path.join(args.model_dir, f"model_{corner}.tsv"))
        plain_flat = read_ports(os.path.join(args.plain_dir, f"plain_{corner}.tsv")) if args.plain_dir else None
        for check in ("setup", "hold"):
            for direction in ("input", "output"):
                differences, faults = compare_ports(flat, model, check, direction)
                worst = differences[0] if differences else (0.0, "-", "-", 0.0, 0.0)
                worst_all = max(worst_all, worst[0])
                good = not faults and differences and worst[0] <= args.tolerance
                report(good, f"{corner} {check} {direction}s: {len(differences)} port paths, worst difference "
                             f"{worst[0] * 1000:.1f} ps at {worst[1]} ({worst[2]}: flat {worst[3]:.3f} ns, model "
                             f"{worst[4]:.3f} ns), tolerance {args.tolerance * 1000:.0f} ps"
                             f"{(', ' + str(len(faults)) + ' paths in one view only') if faults else ''}")
                for fault in faults[:5]:
                    print(f"    {fault}")
                for difference in differences[1:3]:
                    if difference[0] > args.tolerance:
                        print(f"    {difference[1]} ({difference[2]}): flat {difference[3]:.3f} ns, model {difference[4]:.3f} ns")
                if plain_flat is not None:
                    plain, _ = compare_ports(plain_flat, model, check, direction)
                    if plain:
                        report.note(f"flat timing without the SDC's derates: worst difference {plain[0][0] * 1000:.1f} ps at {plain[0][1]}")
    print(f"  worst difference over all corners: {worst_all * 1000:.1f} ps")
    return report.finish()


def wrapper(args):
    text = read_text(args.netlist)
    header = re.search(r"module\s+trac\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise Unreadable(f"{args.netlist}: no module trac")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, flags=re.M)
    if not declarations:
        raise Unreadable(f"{args.netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    lines = ["// written by scripts/views/check_views.py wrapper from the block's netlist",
             f"module trac_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  trac u_trac (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    return 0


# planted faults for views-check-broken

def plant_lef(args):
    text = read_text(args.lef)
    if args.grow:
        match = re.search(r"SIZE ([0-9.]+) BY", text)
        text = text.replace(match.group(0), f"SIZE {float(match.group(1)) + args.grow:g} BY", 1)
    blocks = {match.group(1): match for match in re.finditer(r"  PIN (\S+)\n.*?\n  END \1\n", text, flags=re.S)}
    if args.move:
        block = blocks[args.move].group(0)
        moved = re.sub(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)",
                       lambda m: f"RECT  {float(m.group(1)) + 0.96:g} {m.group(2)} {float(m.group(3)) + 0.96:g} {m.group(4)}", block)
        text = text.replace(block, moved)
    if args.swap:
        first, second = (blocks[name].group(0) for name in args.swap)
        rects = [re.findall(r"\bRECT\b[^;]*;", block) for block in (first, second)]
        text = text.replace(first, "\0first\0").replace(second, "\0second\0")
        text = text.replace("\0first\0", first.replace(rects[0][0], rects[1][0]))
        text = text.replace("\0second\0", second.replace(rects[1][0], rects[0][0]))
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"planted {args.out}: grow {args.grow}, move {args.move}, swap {args.swap}")
    return 0


def plant_lib(args):
    text = read_text(args.lib)
    start = re.search(rf"\bpin\s*\(\s*\"?{re.escape(args.pin)}\"?\s*\)\s*\{{", text)
    if not start:
        raise Unreadable(f"{args.lib}: no pin {args.pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    block = text[start.start():index + 1]

    def shift(values):
        return re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda m: f"{float(m.group(0)) + args.add:.6g}", values.group(0))

    changed = re.sub(r"values\s*\((.*?)\)\s*;", shift, block, flags=re.S)
    if changed == block:
        raise Unreadable(f"{args.lib}: pin {args.pin} has no tables")
    with open(args.out, "w") as stream:
        stream.write(text.replace(block, changed))
    print(f"planted {args.out}: every table of pin {args.pin} raised by {args.add} ns")
    return 0


def plant_netlist(args):
    text = read_text(args.netlist)
    cell = re.search(r"\n sg13g2_inv_1 (\S+ )\s*\(.*?\);\n", text, flags=re.S)
    text = text.replace(cell.group(0), "\n", 1)
    pins = list(re.finditer(r"\.A\(([^()]+)\)", text))
    first, second = pins[100], pins[2000]
    text = (text[:first.start()] + f".A({second.group(1)})" + text[first.end():second.start()]
            + f".A({first.group(1)})" + text[second.end():])
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"planted {args.out}: removed {cell.group(1).strip()}, swapped the A inputs on {first.group(1)} and {second.group(1)}")
    return 0


class Reporter:
    def __init__(self, check):
        self.check = check
        self.failed = 0
        self.passed = 0

    def __call__(self, good, text):
        print(f"{'PASS' if good else 'FAIL'} {self.check}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        print(f"  note: {text}")

    def finish(self):
        if not self.passed and not self.failed:
            self(False, "nothing was checked")
        return 1 if self.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--dir", required=True)
    command.add_argument("--files", nargs="+", required=True)
    command.add_argument("--input", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(handler=manifest, check=None)

    command = commands.add_parser("scale-spef")
    command.add_argument("--spef", required=True)
    command.add_argument("--capacitance", type=float, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(handler=scale_spef, check=None)

    command = commands.add_parser("signoff-run")
    command.add_argument("--run", required=True)
    command.add_argument("--database", required=True)
    command.set_defaults(handler=signoff_run, check=None)

    command = commands.add_parser("port-sdc")
    command.add_argument("--sdc", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--keep-budgets", action="store_true")
    command.add_argument("--no-derates", action="store_true")
    command.add_argument("--model-instance")
    command.set_defaults(handler=port_sdc, check=None)

    command = commands.add_parser("derate-model")
    command.add_argument("--lib", required=True)
    command.add_argument("--timing", required=True)
    command.add_argument("--late", required=True)
    command.add_argument("--early", required=True)
    command.add_argument("--agreement", type=float, default=0.002)
    command.set_defaults(handler=derate_model, check=None)

    command = commands.add_parser("netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--signoff")
    command.add_argument("--odb")
    command.set_defaults(handler=netlist_check, check="netlist")

    command = commands.add_parser("abstract")
    command.add_argument("--lef", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--layer-map", required=True)
    command.set_defaults(handler=abstract_check, check="abstract")

    command = commands.add_parser("order")
    command.add_argument("--lef", required=True)
    command.add_argument("--spec", required=True)
    command.set_defaults(handler=order_check, check="order")

    command = commands.add_parser("timing")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--flat-dir", required=True)
    command.add_argument("--model-dir", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--plain-dir")
    command.set_defaults(handler=timing_check, check="timing")

    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(handler=wrapper, check=None)

    command = commands.add_parser("plant-lef")
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--grow", type=float, default=0.0)
    command.add_argument("--move")
    command.add_argument("--swap", nargs=2)
    command.set_defaults(handler=plant_lef, check=None)

    command = commands.add_parser("plant-lib")
    command.add_argument("--lib", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--add", type=float, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(handler=plant_lib, check=None)

    command = commands.add_parser("plant-netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(handler=plant_netlist, check=None)

    args = parser.parse_args()
    try:
        return args.handler(args)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        if args.check:
            print(f"FAIL {args.check}: {error}")
        else:
            print(f"views: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
