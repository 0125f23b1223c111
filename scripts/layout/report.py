import argparse
import json
import re
import statistics
import sys
from pathlib import Path


class Unmeasured(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unmeasured(f"{path}: missing")
    return [line for line in path.read_text().splitlines() if line.strip()]


# area

def cell_group(kind, master):
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE_WELLTAP":
        return "tap"
    if "decap" in master.lower():
        return "decap"
    if kind == "CORE_SPACER":
        return "filler"
    if kind.startswith("ENDCAP"):
        return "endcap"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if kind.startswith("CORE"):
        return "logic"
    raise Unmeasured(f"master {master}: LEF class {kind} is not sorted into a group")


def read_area(path):
    boxes = {}
    macros = []
    groups = {}
    micron = None
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] == "box" and len(fields) == 7:
            micron = int(fields[6])
            boxes[fields[1]] = [int(value) for value in fields[2:6]]
        elif fields[0] == "macro" and len(fields) == 7:
            macros.append({"name": fields[1].replace("\\", ""), "box": [int(value) for value in fields[2:6]],
                           "status": fields[6]})
        elif fields[0] == "master" and len(fields) == 5:
            group = groups.setdefault(cell_group(fields[1], fields[2]), {"count": 0, "area": 0, "masters": 0})
            group["count"] += int(fields[3])
            group["area"] += int(fields[4])
            group["masters"] += 1
        else:
            raise Unmeasured(f"{path}: unparsed line: {line}")
    if micron is None or set(boxes) != {"die", "core"}:
        raise Unmeasured(f"{path}: die or core box missing")

    square = micron * micron
    result = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        result[f"{name}_width_um"] = (x1 - x0) / micron
        result[f"{name}_height_um"] = (y1 - y0) / micron
        result[f"{name}_area_um2"] = (x1 - x0) * (y1 - y0) / square
    for group in ("logic", "antenna", "tap", "endcap", "decap", "filler", "macro"):
        found = groups.get(group, {"count": 0, "area": 0})
        result[f"{group}_count"] = found["count"]
        result[f"{group}_area_um2"] = found["area"] / square

    core = boxes["core"]
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            raise Unmeasured(f"macro {macro['name']} reaches outside the core, so core minus macros is not its free area")
    if len(macros) != result["macro_count"]:
        raise Unmeasured(f"{path}: {len(macros)} macro boxes for {result['macro_count']} macros")

    cells = result["logic_area_um2"] + result["antenna_area_um2"]
    result["cell_count"] = result["logic_count"] + result["antenna_count"]
    result["cell_area_um2"] = cells
    result["all_cell_area_um2"] = cells + sum(result[f"{group}_area_um2"] for group in ("tap", "endcap", "decap", "filler"))
    result["utilization_pct"] = 100 * (cells + result["macro_area_um2"]) / result["core_area_um2"]
    result["free_utilization_pct"] = 100 * cells / (result["core_area_um2"] - result["macro_area_um2"])
    result["row_fill_pct"] = 100 * (result["all_cell_area_um2"] + result["macro_area_um2"]) / result["core_area_um2"]
    return result


# clock tree

def read_clocks(path):
    clocks = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unmeasured(f"{path}: unparsed line: {line}")
        clocks[fields[0]] = {"period_ns": float(fields[1]), "sources": fields[2].split(",")}
    return clocks


def read_pins(path, clocks):
    pins = []
    unclocked = []
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 9 or fields[0] not in ("flop", "macro"):
            raise Unmeasured(f"{path}: unparsed line: {line}")
        kind, name, clock, edge, root, root_edge, late, slew_rise, slew_fall = fields
        if not clock:
            unclocked.append(name)
            continue
        if "," in clock or "," in edge or late == "-":
            raise Unmeasured(f"{path}: no single clock, capture edge and arrival at {name}: {line}")
        if clock not in clocks or root not in clocks[clock]["sources"]:
            raise Unmeasured(f"{path}: {name} is reached from {root}, not from a source of {clock}")
        pins.append({"kind": kind, "pin": name, "clock": clock, "edge": edge, "source_edge": root_edge,
                     "late_ns": float(late),
                     "slew_rise_ns": float(slew_rise), "slew_fall_ns": float(slew_fall)})
    return pins, unclocked


SKEW_PARTS = {
    "source latency": "source_latency_ns",
    "target latency": "target_latency_ns",
    "clock uncertainty": "uncertainty_ns",
    "CRPR": "crpr_ns",
}


def read_skew(path, check):
    found = {}
    clock = None
    for line in read_lines(path):
        text = line.strip()
        header = re.fullmatch(r"Clock (\S+)", text)
        part = re.fullmatch(r"(-?\d+\.\d+) (source latency|target latency|clock uncertainty|CRPR)(?: (\S+) [\^v])?", text)
        total = re.fullmatch(rf"(-?\d+\.\d+) {check} skew", text)
        if header:
            clock = header.group(1)
            found[clock] = {}
        elif clock and part:
            found[clock][SKEW_PARTS[part.group(2)]] = float(part.group(1))
            if part.group(3):
                found[clock][SKEW_PARTS[part.group(2)].replace("_ns", "_pin")] = part.group(3)
        elif clock and total:
            found[clock]["skew_ns"] = float(total.group(1))
        elif not re.fullmatch(r"-+", text):
            raise Unmeasured(f"{path}: unparsed line: {line}")
    for clock, parts in found.items():
        if "skew_ns" not in parts:
            raise Unmeasured(f"{path}: no {check} skew for {clock}")
    return found


def spread(values):
    return {"count": len(values), "min_ns": min(values), "mean_ns": statistics.fmean(values),
            "max_ns": max(values), "skew_ns": max(values) - min(values)}


TREE_GROUPS = (
    ("flops, rising clk edge", lambda pin: pin["kind"] == "flop" and pin["source_edge"] == "rise"),
    ("flops, falling clk edge", lambda pin: pin["kind"] == "flop" and pin["source_edge"] == "fall"),
    ("banks", lambda pin: pin["kind"] == "macro"),
    ("all registers", lambda pin: True),
)


def tree_figures(pins, clock):
    result = {}
    for group, chosen in TREE_GROUPS:
        late = [pin["late_ns"] for pin in pins if pin["clock"] == clock and chosen(pin)]
        if late:
            result[group] = spread(late)
    return result


# clock-pin slew and the SDC's limits on it

LIMIT = re.compile(r"set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))*)\s+(\d+(?:\.\d*)?(?:e-?\d+)?)\s+(.+)")


def sdc_slew_limits(path, clocks):
    """Limits that reach register clock pins, {clock: {rise: ns, fall: ns}}, and the lines they came from."""
    limits = {clock: {} for clock in clocks}
    lines = []
    for line in read_lines(path):
        if not line.startswith("set_max_transition"):
            continue
        match = LIMIT.fullmatch(line.strip())
        if not match:
            raise Unmeasured(f"{path}: unparsed line: {line}")
        flags = match.group(1).split()
        value = float(match.group(2))
        target = match.group(3)
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        if target == "[current_design]":
            reached = list(clocks)
        elif target.startswith("[get_clocks"):
            names = re.fullmatch(r"\[get_clocks \{?([^}\]]*)\}?\]", target)
            if not names:
                raise Unmeasured(f"{path}: unparsed line: {line}")
            reached = [] if "-data_path" in flags else names.group(1).split()
        elif target.startswith("[get_ports"):
            reached = []
        else:
            raise Unmeasured(f"{path}: limit on an object that this report does not follow: {line}")
        for clock in reached:
            if clock not in limits:
                raise Unmeasured(f"{path}: limit on unknown clock {clock}")
            for edge in edges:
                limits[clock][edge] = min(value, limits[clock].get(edge, value))
        lines.append(line.strip())
    return limits, lines


def slew_figures(pins, limits):
    result = {}
    over = []
    for group, kind in (("flops", "flop"), ("banks", "macro")):
        chosen = [pin for pin in pins if pin["kind"] == kind]
        if not chosen:
            continue
        worst = max(chosen, key=lambda pin: max(pin["slew_rise_ns"], pin["slew_fall_ns"]))
        result[group] = {"worst_ns": max(worst["slew_rise_ns"], worst["slew_fall_ns"]), "pin": worst["pin"],
                         "clock": worst["clock"], "count": len(chosen)}
    for pin in pins:
        for edge in ("rise", "fall"):
            limit = limits[pin["clock"]].get(edge)
            if limit is not None and pin[f"slew_{edge}_ns"] > limit:
                over.append((pin[f"slew_{edge}_ns"] - limit, pin["pin"], edge, pin[f"slew_{edge}_ns"], limit))
    over.sort(reverse=True)
    result["over_limit_count"] = len(over)
    result["over_limit"] = [{"pin": name, "edge": edge, "slew_ns": slew, "limit_ns": limit}
                            for _, name, edge, slew, limit in over[:20]]
    return result


# text

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def ns(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write the layout report of one variant.")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tree-mode", default="func")
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()
    out = args.dir

    report = {"variant": args.variant, "checks": {}, "errors": []}
    text = [f"Rattlesnake-TRAC layout report, variant {args.variant}", ""]

    def fail_to_measure(what, error):
        report["errors"].append(f"{what}: {error}")
        text.extend([f"ERROR {what}: {error}", ""])

    # inputs
    text.append("Inputs")
    try:
        for line in read_lines(out / "input" / "files.txt"):
            text.append(f"  {line}")
        report["inputs"] = read_lines(out / "input" / "files.txt")
    except Unmeasured as error:
        fail_to_measure("inputs", error)
    text.extend([f"  extraction rules {args.rules}", ""])

    # area
    try:
        area = read_area(out / "area.txt")
        report["area"] = area
        text.append("Area (from the database, master width times height)")
        rows = [
            ["die", "", f"{area['die_width_um']:.2f} x {area['die_height_um']:.2f}", f"{area['die_area_um2']:.0f}"],
            ["core", "", f"{area['core_width_um']:.2f} x {area['core_height_um']:.2f}", f"{area['core_area_um2']:.0f}"],
            ["macros", area["macro_count"], "", f"{area['macro_area_um2']:.0f}"],
            ["standard cells without filler and tap", area["cell_count"], "", f"{area['cell_area_um2']:.0f}"],
            ["  logic", area["logic_count"], "", f"{area['logic_area_um2']:.0f}"],
            ["  antenna diodes", area["antenna_count"], "", f"{area['antenna_area_um2']:.0f}"],
            ["tap cells", area["tap_count"], "", f"{area['tap_area_um2']:.0f}"],
            ["end caps", area["endcap_count"], "", f"{area['endcap_area_um2']:.0f}"],
            ["decap cells", area["decap_count"], "", f"{area['decap_area_um2']:.0f}"],
            ["filler cells", area["filler_count"], "", f"{area['filler_area_um2']:.0f}"],
            ["standard cells with filler and tap", "", "", f"{area['all_cell_area_um2']:.0f}"],
        ]
        text.extend("  " + line for line in table(["item", "count", "size (um)", "area (um2)"], rows))
        text.append("")
        text.append(f"  utilization (cells + macros) / core       {area['utilization_pct']:.2f} %")
        text.append(f"  utilization cells / (core - macros)       {area['free_utilization_pct']:.2f} %")
        text.append(f"  rows covered, filler and tap included     {area['row_fill_pct']:.2f} %")
        text.append("")
    except Unmeasured as error:
        fail_to_measure("area", error)

    # clock tree and slew, one session per mode and corner
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            folder = out / f"{mode}_{corner}"
            try:
                if not (folder / "done").is_file():
                    raise Unmeasured(f"the session did not finish, see {folder / 'session.log'}")
                clocks = read_clocks(folder / "clocks.tsv")
                pins, unclocked = read_pins(folder / "pins.tsv", clocks)
                limits, limit_lines = sdc_slew_limits(folder / "constraints.sdc", clocks)
                session = {
                    "clocks": clocks, "unclocked": unclocked, "limits": limits, "limit_lines": limit_lines,
                    "inputs": read_lines(folder / "inputs.tsv"), "slew": slew_figures(pins, limits),
                }
                if mode == args.tree_mode:
                    session["tree"] = {clock: tree_figures(pins, clock) for clock in clocks}
                    session["skew_setup"] = read_skew(folder / "skew_setup.txt", "setup")
                    session["skew_hold"] = read_skew(folder / "skew_hold.txt", "hold")
                    for clock in clocks:
                        for check in ("setup", "hold"):
                            if clock not in session[f"skew_{check}"]:
                                raise Unmeasured(f"report_clock_skew -{check} gave no figure for {clock}")
                sessions[(mode, corner)] = session
            except (Unmeasured, ValueError) as error:
                fail_to_measure(f"{mode} {corner}", error)
    report["sessions"] = {f"{mode}_{corner}": session for (mode, corner), session in sessions.items()}

    tree_rows = []
    skew_rows = []
    for corner in args.corners:
        session = sessions.get((args.tree_mode, corner))
        if not session:
            continue
        for clock, figures in session["tree"].items():
            for group, found in figures.items():
                tree_rows.append([clock, corner, group, found["count"], ns(found["min_ns"]), ns(found["mean_ns"]),
                                  ns(found["max_ns"]), ns(found["skew_ns"])])
            setup = session["skew_setup"][clock]
            hold = session["skew_hold"][clock]
            skew_rows.append([clock, corner, ns(setup["skew_ns"]), ns(setup["source_latency_ns"]),
                              ns(setup["target_latency_ns"]), ns(setup["uncertainty_ns"]), ns(setup["crpr_ns"]),
                              ns(hold["skew_ns"])])
    if tree_rows:
        text.append(f"Clock tree, {args.tree_mode} mode, extracted parasitics")
        text.extend("  " + line for line in table(
            ["clock", "corner", "sinks", "pins", "min (ns)", "mean (ns)", "max (ns)", "skew (ns)"], tree_rows))
        text.append("")
        text.append("  Insertion is the late clock arrival at the capture edge of each register clock pin, less")
        text.append("  the arrival at the clock port, from OpenSTA's worst arrival path at the pin, so a flop")
        text.append("  clocked through an inverter counts from the falling edge of clk. The SDC's late derate")
        text.append("  is in it. Skew is max - min over the pins of the row.")
        text.append("")
        text.append("  report_clock_skew (setup and hold), whose figure adds uncertainty and CRPR and counts")
        text.append("  clock gates as sinks:")
        text.extend("  " + line for line in table(
            ["clock", "corner", "setup skew", "source lat.", "target lat.", "uncertainty", "CRPR", "hold skew"],
            skew_rows))
        text.append("")

    slew_rows = []
    limit_notes = []
    slew_failed = False
    for mode in args.modes:
        for corner in args.corners:
            session = sessions.get((mode, corner))
            if not session:
                continue
            slew = session["slew"]
            for group in ("flops", "banks"):
                if group in slew:
                    worst = slew[group]
                    slew_rows.append([mode, corner, group, worst["count"], f"{worst['worst_ns'] * 1000:.1f}", worst["pin"]])
            if session["limit_lines"]:
                limit_notes.append(f"{mode} {corner}: " + "; ".join(session["limit_lines"]))
            if slew["over_limit_count"]:
                slew_failed = True
    if slew_rows:
        text.append("Clock-pin slew, extracted parasitics (OpenSTA slew_max_rise and slew_max_fall at each pin)")
        text.extend("  " + line for line in table(["mode", "corner", "sinks", "pins", "worst (ps)", "pin"], slew_rows))
        text.append("")
        if limit_notes:
            text.append("  set_max_transition in the SDC as read (write_sdc):")
            text.extend(f"    {note}" for note in limit_notes)
        else:
            text.append("  Neither mode's SDC sets a max_transition, so no limit applies to clock pins.")
        text.append("")
    expected_sessions = len(args.modes) * len(args.corners)
    if len(sessions) == expected_sessions:
        over = [(mode, corner, item) for (mode, corner), session in sessions.items() for item in session["slew"]["over_limit"]]
        report["checks"]["clock_pin_slew"] = "FAIL" if slew_failed else "PASS"
        if over:
            count = sum(session["slew"]["over_limit_count"] for session in sessions.values())
            text.append(f"  {count} clock-pin transitions exceed the SDC's limit over all sessions, worst first:")
            for mode, corner, item in sorted(over, key=lambda entry: entry[2]["limit_ns"] - entry[2]["slew_ns"])[:10]:
                text.append(f"    {mode} {corner} {item['pin']} {item['edge']} {item['slew_ns'] * 1000:.1f} ps "
                            f"> {item['limit_ns'] * 1000:.1f} ps")
            text.append("")

    unclocked = sorted({name for session in sessions.values() for name in session["unclocked"]})
    if unclocked:
        text.append(f"  Register clock pins that no clock reaches, left out above: {len(unclocked)}")
        text.extend(f"    {name}" for name in unclocked[:10])
        text.append("")

    # TopMetal2
    try:
        path = out / "topmetal2.json"
        if not path.is_file():
            raise Unmeasured(f"{path}: missing")
        metal = json.loads(path.read_text())
        report["topmetal2"] = metal
        if metal["topmetal1_shapes"] == 0:
            raise Unmeasured("the GDS holds no TopMetal1 shape either, so its layers are not what the layer map says")
        text.append(f"TopMetal2 (GDS layer {metal['layer']}, all datatypes, KLayout on the flattened GDS)")
        text.append(f"  GDS {metal['gds']}, top cell {metal['top_cell']}" + (", with planted test shapes" if metal["planted"] else ""))
        text.append(f"  shapes {metal['shapes']} (texts {metal['texts']}), by datatype {metal['by_datatype'] or 'none'}")
        spacing = "none" if metal["min_spacing_um"] is None else f"{metal['min_spacing_um']:.3f} um"
        text.append(f"  minimum spacing {spacing} ({metal['spacing_note']})")
        text.append(f"  TopMetal1 shapes, for reference: {metal['topmetal1_shapes']}")
        text.append("")
        report["checks"]["topmetal2"] = "FAIL" if metal["shapes"] else "PASS"
    except (Unmeasured, KeyError, ValueError) as error:
        fail_to_measure("topmetal2", error)

    warnings = []
    for log in sorted(out.glob("*.log")) + sorted(out.glob("*/session.log")):
        count = sum(1 for line in log.read_text(errors="replace").splitlines() if line.startswith("[WARNING"))
        warnings.append(f"{log.relative_to(out)} {count}")
    report["log_warnings"] = warnings
    text.append("Warnings in the tool logs: " + ", ".join(warnings))
    text.append("")

    text.append("Checks")
    text.append(f"  topmetal2       {report['checks'].get('topmetal2', 'ERROR')}  no TopMetal2 shape in the block")
    text.append(f"  clock_pin_slew  {report['checks'].get('clock_pin_slew', 'ERROR')}  within any max_transition that the SDC sets")
    if report["errors"]:
        verdict = "ERROR"
    elif all(value == "PASS" for value in report["checks"].values()) and len(report["checks"]) == 2:
        verdict = "PASS"
    else:
        verdict = "FAIL"
    report["verdict"] = verdict
    text.append(f"LAYOUT {verdict}")

    (out / "layout.txt").write_text("\n".join(text) + "\n")
    (out / "layout.json").write_text(json.dumps(report, indent=2, default=str) + "\n")
    print("\n".join(text))
    sys.exit({"PASS": 0, "FAIL": 1}.get(verdict, 2))


if __name__ == "__main__":
    main()
