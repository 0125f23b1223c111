#!/usr/bin/env python3
import argparse
import json
import re
import sys

UNITS = ["trac_ahb", "trac_regs", "trac_predict", "trac_linebuf", "trac_sched", "trac_lane", "trac_final"]


def liberty_areas(path):
    areas = {}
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--top", default="trac")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    with open(args.stat) as handle:
        modules = json.load(handle)["modules"]
    names = {name.lstrip("\\"): data for name, data in modules.items()}
    if args.top not in names:
        sys.exit(f"unit_cells: top {args.top} not in {args.stat}")

    # a kept unit's module is named UNIT or UNIT$path.to.instance
    rows = {}
    for name, data in names.items():
        base = name.split("$")[0]
        unit = base if base in UNITS else ("top" if name == args.top else None)
        if unit is None:
            continue
        counts = data.get("num_cells_by_type", {})
        row = rows.setdefault(unit, {"instances": 0, "cells": 0, "buffers": 0, "flops": 0, "area": 0.0})
        row["instances"] += 1
        for cell, count in counts.items():
            if not cell.startswith("sg13g2_"):
                continue
            if cell.startswith("sg13g2_buf_"):
                row["buffers"] += count
                continue
            row["cells"] += count
            if cell.startswith("sg13g2_dfrbpq") or cell.startswith("sg13g2_sdfrbpq"):
                row["flops"] += count
            row["area"] += areas.get(cell, 0.0) * count

    missing = [unit for unit in UNITS if unit not in rows]
    print(f"{'unit':14} {'copies':>6} {'cells':>8} {'flops':>7} {'area um2':>10} {'buffers':>8}")
    total = {"cells": 0, "buffers": 0, "flops": 0, "area": 0.0}
    for unit in UNITS + ["top"]:
        if unit not in rows:
            continue
        row = rows[unit]
        print(f"{unit:14} {row['instances']:6d} {row['cells']:8d} {row['flops']:7d} {row['area']:10.0f} {row['buffers']:8d}")
        for key in total:
            total[key] += row[key]
    print(f"{'total':14} {'':6} {total['cells']:8d} {total['flops']:7d} {total['area']:10.0f} {total['buffers']:8d}")
    print("cells exclude ABC buffers and the banks; flops before scan replacement")
    if missing:
        sys.exit(f"unit_cells: no module kept for {', '.join(missing)}")


if __name__ == "__main__":
    main()
