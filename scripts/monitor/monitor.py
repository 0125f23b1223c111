#!/usr/bin/env python3
"""Runs the testbench with the internal monitors of tb/monitors bound into the core.

Every run of design.json is repeated, and so is every run named with --extra. A run
passes when it ends in BENCH PASS and no monitor has failed. With --fault, a fault from
faults.py is planted in a copy of the RTL first, and the check passes only if the
monitor or the bench that the fault names fails on it.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

import faults

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(ROOT, "scripts", "power", "sg13g2_slgcp_1.v")]
    for path in models:
        if not os.path.isfile(path):
            sys.exit(f"MONITOR FAIL: missing model {path}")
    return models


def build(design, rtl_dir, out, jobs):
    monitor_dir = os.path.join(ROOT, "tb", "monitors")
    monitors = sorted(os.path.join(monitor_dir, name) for name in os.listdir(monitor_dir)
                      if name.endswith(".sv"))
    if not monitors:
        sys.exit("MONITOR FAIL: no monitor in tb/monitors")
    sources = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    obj = os.path.join(out, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--build", "-j", str(jobs)]
    command += kit_models() + sources + bench + monitors
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"MONITOR FAIL: build failed, see {out}/build.log")
    return os.path.join(obj, "bench")


def run(binary, plusargs, out, period_ns, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(out, f"run.{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, False, ["time-out"], []
    lines = open(log_path, errors="replace").read().splitlines()
    stats = [line for line in lines if line.startswith("MONITOR ") and "fail" not in line]
    failures = [line for line in lines
                if "MONITOR fail" in line or line.startswith("BENCH FAIL") or "%Error" in line]
    last = next((line for line in reversed(lines) if line.startswith("BENCH")), "")
    passed = status == 0 and last == "BENCH PASS" and not failures
    if status != 0 and not failures:
        failures.append(f"exit status {status}")
    if last != "BENCH PASS" and not failures:
        failures.append("no BENCH PASS")
    return name, passed, failures, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "monitor"))
    parser.add_argument("--extra", action="append", default=[],
                        help="plusargs of a run that design.json does not list")
    parser.add_argument("--only", action="append", default=[], help="plusargs of the runs to repeat")
    parser.add_argument("--fault", choices=sorted(faults.FAULTS))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    out = os.path.join(args.out, args.fault or "design")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    rtl_dir = os.path.join(ROOT, "rtl")
    if args.fault:
        rtl_dir = os.path.join(out, "rtl")
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
        faults.plant(args.fault, rtl_dir)

    binary = build(design, rtl_dir, out, args.jobs)
    runs = args.only or design["bench"]["plusargs"] + args.extra
    if args.fault:
        runs = args.only or faults.FAULTS[args.fault]["runs"]
    period_ns = design["clocks"][0]["period_ns"]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, out, period_ns, args.timeout),
                                runs))

    failed = 0
    for name, passed, failures, stats in results:
        print(f"{name}: {'pass' if passed else 'fail'}")
        for line in stats:
            print(f"  {line}")
        for line in failures[:3]:
            print(f"  {line}")
        failed += not passed
    if args.fault:
        marker = "MONITOR fail" if faults.FAULTS[args.fault].get("by", "monitor") == "monitor" else "BENCH FAIL"
        caught = any(any(marker in line for line in failures) for _, _, failures, _ in results)
        print(f"MONITOR {'PASS' if caught else 'FAIL'}: planted fault {args.fault} "
              f"{'caught' if caught else 'not caught'}")
        return 0 if caught else 1
    print(f"MONITOR {'PASS' if failed == 0 else 'FAIL'}: {len(results) - failed} of {len(results)} runs passed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
