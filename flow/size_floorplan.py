#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def cell_counts(stat_path, top):
    with open(stat_path) as handle:
        stat = json.load(handle)
    modules = stat["modules"]
    key = top if top in modules else "\\" + top
    if key not in modules:
        sys.exit(f"size_floorplan: module {top} not in {stat_path}")
    counts = modules[key].get("num_cells_by_type")
    if not counts:
        sys.exit(f"size_floorplan: no cell counts for {top} in {stat_path}")
    return counts


def config_values(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r'\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$', line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def macro_size(lef_path, name):
    inside = False
    with open(lef_path) as lef:
        for line in lef:
            if re.match(rf'\s*MACRO\s+{re.escape(name)}\s*$', line):
                inside = True
            match = re.match(r'\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', line)
            if inside and match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"size_floorplan: no SIZE for {name} in {lef_path}")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top", default="trac")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = config_values(args.config)
    try:
        macro = config["BANK_MASTER"]
        utilization = float(config["CORE_UTILIZATION_TARGET"])
        aspect = float(config["DIE_ASPECT"])
        margin_x = float(config["CORE_MARGIN_X"])
        margin_y = float(config["CORE_MARGIN_Y"])
        edge_gap = float(config["BANK_EDGE_GAP"])
        channel = float(config["BANK_CHANNEL"])
    except (KeyError, ValueError) as error:
        sys.exit(f"size_floorplan: {args.config}: {error}")
    macro_width, macro_height = macro_size(args.lef, macro)

    areas = liberty_areas([args.lib])
    counts = cell_counts(args.stat, args.top)
    missing = sorted(cell for cell in counts if cell not in areas and cell != macro)
    if missing:
        sys.exit(f"size_floorplan: no Liberty area for {', '.join(missing)}")

    # buffers from ABC are removed at the floorplan, so they are not counted
    cell_area = sum(areas[cell] * count for cell, count in counts.items()
                    if cell != macro and not cell.startswith("sg13g2_buf_"))
    macros = counts.get(macro, 0)
    if macros != 8:
        sys.exit(f"size_floorplan: {macros} instances of {macro}, expected 8")
    macro_area = macros * macro_width * macro_height
    core_area = (cell_area + macro_area) / (utilization / 100.0)

    # die height H from (aspect * H - 2 * margin_x) * (H - 2 * margin_y) = core_area
    qa = aspect
    qb = -(2 * aspect * margin_y + 2 * margin_x)
    qc = 4 * margin_x * margin_y - core_area
    height_die = (-qb + math.sqrt(qb * qb - 4 * qa * qc)) / (2 * qa)
    core_width = snap_up(aspect * height_die - 2 * margin_x, 0.48)
    core_height = snap_up(height_die - 2 * margin_y, 3.78)

    # the outline is fixed from RTL freeze on; the sizing above is then only
    # reported against it
    if config.get("FROZEN_CORE_SIZE"):
        sized = f"{core_width:.2f} x {core_height:.2f}"
        try:
            core_width, core_height = (float(value) for value in config["FROZEN_CORE_SIZE"].split())
        except ValueError:
            sys.exit(f"size_floorplan: FROZEN_CORE_SIZE {config['FROZEN_CORE_SIZE']!r} is not two numbers")
        print(f"core frozen at {core_width:.2f} x {core_height:.2f} um; this netlist alone would give {sized} um")

    wing_width = edge_gap + macro_width
    wing_height = edge_gap + 4 * (macro_height + channel)
    centre = core_width - 2 * wing_width
    south = core_height - wing_height
    if centre < 0.15 * core_width or south < 0.15 * core_height:
        sys.exit(f"size_floorplan: core {core_width:.2f} x {core_height:.2f} um leaves a centre column of "
                 f"{centre:.1f} um and a south band of {south:.1f} um; the wings do not fit at "
                 f"{utilization}% utilization")

    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    with open(args.out, "w") as out:
        out.write(f'DIE_AREA="0 0 {die_width:.2f} {die_height:.2f}"\n')
        out.write(f'CORE_AREA="{margin_x:.2f} {margin_y:.2f} {margin_x + core_width:.2f} {margin_y + core_height:.2f}"\n')
    print(f"cells {cell_area:.0f} um2 (buffers left out), banks {macro_area:.0f} um2")
    print(f"die {die_width:.2f} x {die_height:.2f} um ({die_width / die_height:.3f}:1), "
          f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%")
    print(f"centre column {centre:.1f} um, south band {south:.1f} um")


if __name__ == "__main__":
    main()
