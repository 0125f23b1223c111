#!/usr/bin/env python3
"""Measures the interface's lane, frame start, predictor and row error figures in RTL simulation."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shutil
import statistics
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PERIOD_NS = 7.52


class Failure(Exception):
    pass


def kit_models(source):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(source, "scripts", "power", "sg13g2_slgcp_1.v")]
    for path in models:
        if not os.path.isfile(path):
            raise Failure(f"missing model {path}")
    return models


def checkout(revision, out):
    """The RTL, bench and model of one revision, so that edits in the work tree stay out."""
    source = os.path.join(out, "source")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    paths = ["design.json", "rtl", "tb/trac_tb.sv", "model/make_cases.py", "model/trac_model.py",
             "scripts/power/sg13g2_slgcp_1.v"]
    archive = subprocess.run(["git", "archive", revision] + paths, cwd=ROOT, capture_output=True)
    if archive.returncode != 0:
        raise Failure(f"git archive {revision}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", source], input=archive.stdout, check=True)
    return source


def copy_rtl(source, design, lanes, out):
    rtl = os.path.join(out, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), rtl)
    package = os.path.join(rtl, "trac_pkg.sv")
    text = open(package).read()
    text, count = re.subn(r"localparam int LANES = \d+;", f"localparam int LANES = {lanes};", text)
    if count != 1:
        raise Failure("LANES not found once in trac_pkg.sv")
    open(package, "w").write(text)
    return [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]


def build(source, design, lanes, out, jobs):
    sources = copy_rtl(source, design, lanes, out)
    probe_dir = os.path.join(ROOT, "tb", "probes")
    probes = sorted(os.path.join(probe_dir, name) for name in os.listdir(probe_dir)
                    if name.endswith(".sv"))
    if not probes:
        raise Failure("no probe in tb/probes")
    bench = [os.path.join(source, path) for path in design["bench"]["files"]]
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--build", "-j", str(jobs)]
    command += kit_models(source) + sources + bench + probes
    log_path = os.path.join(out, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(obj, "bench")
    if status != 0 or not os.path.isfile(binary):
        raise Failure(f"build failed, see {log_path}")
    return binary


def make_cases(source, lanes, out, seeds):
    command = [sys.executable, os.path.join(ROOT, "scripts", "figures", "figure_cases.py"),
               "--out", out, "--lanes", str(lanes), "--seeds", str(seeds)]
    environment = dict(os.environ, TRAC_MODEL_DIR=os.path.join(source, "model"))
    log_path = os.path.join(out, "cases.log")
    with open(log_path, "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                 env=environment)
    if status != 0:
        raise Failure(f"case generation failed, see {log_path}")
    return json.load(open(os.path.join(out, "manifest.json")))


def run_case(binary, out, name, timeout):
    log_path = os.path.join(out, f"{name}.log")
    # the bench reads tests/cases/NAME.hex from its working directory
    command = [binary, "+verilator+seed+1", f"+test={name}", "+trace", f"+period_ns={PERIOD_NS}"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, f"time-out after {timeout} s", log_path
    lines = open(log_path, errors="replace").read().splitlines()
    last = next((line for line in reversed(lines) if line.startswith("BENCH")), "")
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    if status != 0 or last != "BENCH PASS" or failures:
        reason = failures[0] if failures else f"exit status {status}, last bench line '{last}'"
        return name, reason, log_path
    return name, None, log_path


# trace parsing

LANE_PATH = re.compile(r"g_lane\[(\d+)\]")


class Trace:
    def __init__(self, path):
        self.events = collections.defaultdict(list)
        self.lanes = collections.defaultdict(list)
        self.latency = {}
        for line in open(path, errors="replace"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PROBE":
                cycle = int(fields[1])
                if fields[2] == "lane":
                    lane = int(LANE_PATH.search(fields[3]).group(1))
                    self.lanes[lane].append((cycle, fields[4]))
                else:
                    self.events[fields[2]].append([cycle] + fields[3:])
            elif fields[0] == "record" and len(fields) >= 8:
                star = int(fields[1][0], 16)
                self.latency[(int(fields[3]), star)] = int(fields[7])
        self.frame_starts = [event[0] for event in self.events["frame_start"]]

    def window(self, index):
        start = self.frame_starts[index]
        end = self.frame_starts[index + 1] if index + 1 < len(self.frame_starts) else None
        return start, end


def within(cycle, span):
    start, end = span
    return cycle >= start and (end is None or cycle < end)


# figure 1: lanes

# cycles from the beat with a window's last pixel until its last word is readable
# (input register and packing 3, bank write 2, landing flag 1)
READY_CYCLES = 6


def lane_events(trace, lane, span):
    return [(cycle, kind) for cycle, kind in trace.lanes[lane] if within(cycle, span)]


def queue_figures(trace, frames, lanes):
    results = []
    for frame in frames:
        index = frame["index"]
        span = trace.window(index)
        label = f"frame {index} ({frame['layout']}, {frame['mode']})"
        expected = {int(star) for star in frame["origins"]}
        records = {}
        for event in trace.events["record"]:
            if within(event[0], span):
                star = int(event[2])
                if star in records:
                    raise Failure(f"{label}: two records of star {star}")
                records[star] = int(event[1])
        assigns = {}
        for event in trace.events["assign"]:
            if within(event[0], span):
                star = int(event[2])
                if star in assigns:
                    raise Failure(f"{label}: star {star} took two lanes")
                assigns[star] = (event[0], int(event[1]))
        if set(records) != expected or set(assigns) != expected:
            raise Failure(f"{label}: records of {sorted(records)}, lanes for {sorted(assigns)}, "
                          f"stars {sorted(expected)} expected")
        events = {lane: lane_events(trace, lane, span) for lane in range(lanes)}
        for lane in range(lanes):
            if any(kind == "abort" for _, kind in events[lane]):
                raise Failure(f"{label}: lane {lane} aborted")

        windows = {}
        for star in expected:
            if (records[star], star) not in trace.latency:
                raise Failure(f"{label}: no latency for the record of star {star}")
            beat = records[star] - trace.latency[(records[star], star)]
            assigned, lane = assigns[star]
            last = next((cycle for cycle, kind in events[lane]
                         if kind == "last" and cycle > assigned), None)
            if last is None:
                raise Failure(f"{label}: lane {lane} took no last slab for star {star}")
            before = [cycle for cycle, kind in events[lane] if kind == "taken" and cycle < assigned]
            freed = before[-1] if before else None
            previous = [other for other, (cycle, other_lane) in assigns.items()
                        if other_lane == lane and cycle < assigned]
            previous = max(previous, key=lambda other: assigns[other][0]) if previous else None
            windows[star] = {
                "beat": beat, "assign": assigned, "lane": lane, "last": last,
                "record": records[star], "latency": records[star] - beat,
                # the window was readable by the time its lane came free
                "queued": freed is not None and beat + READY_CYCLES <= freed + 1,
                "freed": freed, "previous": previous,
            }

        # windows ahead of each one when its last pixel comes, counted as the bench's queue
        # check counts them (by last pixel) and in the scheduler's order (bottom row, last
        # word, star index)
        rank = {star: ((frame["origins"][str(star)][0] + 7) >> 2, star) for star in expected}
        for star, window in windows.items():
            pending = [other for other in expected if other != star
                       and windows[other]["record"] > window["beat"]]
            window["ahead_arrival"] = sum(windows[other]["beat"] <= window["beat"]
                                          for other in pending)
            window["ahead_order"] = sum(windows[other]["beat"] <= window["beat"]
                                        or rank[other] < rank[star] for other in pending)

        order = sorted(expected, key=lambda star: (windows[star]["record"], star))
        seen = [windows[star]["record"] for star in order]
        gaps = [seen[n + lanes] - seen[n] for n in range(len(seen) - lanes)]
        queued_gaps = [seen[n + lanes] - seen[n] for n in range(len(seen) - lanes)
                       if windows[order[n + lanes]]["queued"]]
        queued = [windows[star] for star in order if windows[star]["queued"]]
        lasts = sorted(windows[star]["last"] for star in expected)
        slab_steps = [b - a for a, b in zip(lasts, lasts[1:])]
        results.append({
            "index": index, "layout": frame["layout"], "family": frame["family"],
            "mode": frame["mode"], "tail": frame["tail"],
            "gap": max(gaps), "queued_gap": max(queued_gaps, default=None),
            "spread": seen[-1] - seen[0],
            "records_after_first": [cycle - seen[0] for cycle in seen],
            "latency": sorted(window["latency"] for window in windows.values()),
            "queued": len(queued),
            # lane intervals where the lane's previous window was queued too
            "intervals": [window["assign"] - windows[window["previous"]]["assign"]
                          for window in queued if windows[window["previous"]]["queued"]],
            "wait_assign": [window["assign"] - window["freed"] for window in queued],
            "wait_last": [window["last"] - window["freed"] for window in queued],
            "slab_steps": slab_steps,
            "queue": [(window["latency"], window["ahead_arrival"], window["ahead_order"])
                      for window in windows.values()],
        })
    return results


# figure 2: frame start

def frame_start_figures(trace):
    sofs = [event[0] for event in trace.events["sof"]]
    numbers = [event[0] for event in trace.events["frame_num"]]
    if len(sofs) != len(trace.frame_starts) or len(numbers) != len(sofs):
        raise Failure(f"{len(sofs)} pix_sof beats, {len(trace.frame_starts)} frame starts, "
                      f"{len(numbers)} FRAME steps")
    delays = []
    for number, sof in enumerate(sofs):
        start = trace.frame_starts[number]
        if start < sof or (number and start <= trace.frame_starts[number - 1]):
            raise Failure(f"frame start at {start} does not follow pix_sof at {sof}")
        delays.append((start - sof, numbers[number] - sof))
    return delays


# figure 3: predictor

def predictor_figures(trace, restarts_allowed):
    restarts = len(trace.events["predict_restart"])
    if restarts and not restarts_allowed:
        raise Failure("the predictor was restarted by a frame start")
    runs = []
    for event in trace.events["predict"]:
        done, start, offers, misses, waits = (int(value) for value in event[:5])
        runs.append({"start": start, "cycles": done - start, "offers": offers, "misses": misses,
                     "waits": waits, "frame": trace.frame_starts.index(start)})
    if len(runs) + restarts != len(trace.frame_starts):
        raise Failure(f"{len(runs)} predictor runs and {restarts} restarts for "
                      f"{len(trace.frame_starts)} frames")
    return runs


# figure 4: row errors

def row_error_figures(trace):
    triggers = sorted([(event[0], "short") for event in trace.events["short"]]
                      + [(event[0], "long") for event in trace.events["long"]])
    errors = [event[0] for event in trace.events["line_error"]]
    pending = [event[0] for event in trace.events["line_pending"]]
    rises = [event[0] for event in trace.events["error_line"] if event[1] == "1"]
    if len(triggers) != len(errors) or len(pending) != len(errors):
        raise Failure(f"{len(triggers)} bad rows, {len(errors)} row error pulses, "
                      f"{len(pending)} pending")
    delays = []
    for (cycle, kind), error, held in zip(triggers, errors, pending):
        if held != error + 1:
            raise Failure(f"row error at {error} pending at {held}")
        # ERRORS.LINE is loaded from the pending flag and reads 1 from the next cycle
        delays.append((kind, error - cycle, held + 1 - cycle))
    for rise in rises:
        if rise - 1 not in pending:
            raise Failure(f"ERRORS.LINE rose at {rise} without a pending row error")
    return delays, len(rises)


FIXED_FAMILIES = ["distinct", "spaced", "identical", "overlapping", "mixed", "found"]


def lane_limited(result, lanes):
    """Every window after the first LANES was readable when its lane came free."""
    return result["queued"] == len(result["latency"]) - lanes


def lane_figures(figure, note, queue, lanes):
    prefix = f"lanes{lanes}"
    limited = [result for result in queue if lane_limited(result, lanes)]
    random_layouts = {result["layout"] for result in queue if result["family"].startswith("random")}
    figure(f"{prefix}_frames", len(queue))
    figure(f"{prefix}_random_layouts", len(random_layouts))
    figure(f"{prefix}_lane_limited_frames", len(limited))
    if not limited:
        raise Failure(f"no frame at LANES = {lanes} in which the lanes set the pace")

    # steady state: distinct windows queued behind a group that holds every lane, and
    # identical windows, at full rate
    for family in ("mixed", "identical"):
        steady = [result for result in queue if result["family"] == family
                  and result["mode"] == "full"]
        intervals = [value for result in steady for value in result["intervals"]]
        if not intervals:
            raise Failure(f"no queued {family} windows at full rate at LANES = {lanes}")
        figure(f"{prefix}_lane_interval_{family}_steady_cycles", statistics.mode(intervals))
        per_window = [(result["records_after_first"][-1] - result["records_after_first"][lanes])
                      / (len(result["latency"]) - 1 - lanes) for result in steady]
        figure(f"{prefix}_block_cycles_per_window_{family}", f"{statistics.median(per_window):.1f}")
    every = [value for result in queue for value in result["intervals"]]
    figure(f"{prefix}_lane_interval_min_cycles", min(every))
    figure(f"{prefix}_lane_interval_max_cycles", max(every))

    # records LANES apart
    worst = max(limited, key=lambda result: result["gap"])
    figure(f"{prefix}_record_gap_lane_limited_max_cycles", worst["gap"])
    note(f"{prefix} worst record gap: frame {worst['index']}, {worst['layout']}, {worst['mode']}, "
         f"records at {worst['records_after_first']} cycles after the first")
    for family in FIXED_FAMILIES:
        for mode in sorted({result["mode"] for result in queue if result["family"] == family}):
            chosen = [result["gap"] for result in queue
                      if result["family"] == family and result["mode"] == mode]
            figure(f"{prefix}_record_gap_{family}_{mode}_cycles", max(chosen))
    for family in ("random", "neighbour"):
        chosen = [result["gap"] for result in limited if result["family"].startswith(family)]
        if chosen:
            figure(f"{prefix}_record_gap_{family}_lane_limited_max_cycles", max(chosen))

    # wait of a freed lane, for windows that were readable when it came free
    waits = [(value, result) for result in queue for value in result["wait_last"]]
    value, result = max(waits, key=lambda item: item[0])
    figure(f"{prefix}_lane_wait_max_cycles", value)
    note(f"{prefix} longest lane wait: frame {result['index']}, {result['layout']}, {result['mode']}")
    figure(f"{prefix}_lane_assign_wait_max_cycles",
           max(value for result in queue for value in result["wait_assign"]))

    # the bench's queue bound, 44 + 24 cycles for every LANES windows ahead
    def slack(interval, column):
        values = []
        for result in queue:
            least = min(44 + interval * -(-entry[column] // lanes) - entry[0]
                        for entry in result["queue"])
            values.append(least)
        return min(values), sum(value < 0 for value in values)

    for label, interval, column in (("24_arrival", 24, 1), ("24_order", 24, 2),
                                    ("worst_arrival", worst["gap"], 1),
                                    ("worst_order", worst["gap"], 2)):
        least, over = slack(interval, column)
        figure(f"{prefix}_queue_bound_{label}_least_slack_cycles", least)
        figure(f"{prefix}_queue_bound_{label}_frames_over", over)

    # first to last record of the sixteen
    spreads = [result["spread"] for result in limited]
    figure(f"{prefix}_record_spread_lane_limited_min_cycles", min(spreads))
    figure(f"{prefix}_record_spread_lane_limited_max_cycles", max(spreads))
    for layout in ("same-a0", "same-a1", "onerow", "mixed-3-a1"):
        chosen = [result for result in queue if result["layout"] == layout
                  and result["mode"] == "full"]
        if chosen:
            figure(f"{prefix}_{layout}_full_latencies",
                   ",".join(str(value) for value in chosen[0]["latency"]))


def measure(args, source, design, lanes, note):
    out = os.path.join(args.out, f"lanes{lanes}")
    os.makedirs(out, exist_ok=True)
    if args.analyse_only:
        manifest = json.load(open(os.path.join(out, "manifest.json")))
        return manifest, [(name, os.path.join(out, f"{name}.log")) for name in manifest]
    manifest = make_cases(source, lanes, out, args.seeds)
    binary = build(source, design, lanes, out, args.jobs)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda name: run_case(binary, out, name, args.timeout), manifest))
    failed = [(name, reason, path) for name, reason, path in outcomes if reason]
    for name, reason, path in failed:
        note(f"case {name} at LANES = {lanes} failed: {reason} ({path})")
    if failed:
        raise Failure(f"{len(failed)} of {len(outcomes)} cases failed at LANES = {lanes}")
    return manifest, [(name, path) for name, _, path in outcomes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="/var/cache/exp-fig")
    parser.add_argument("--lanes", type=int, action="append", choices=(3, 4))
    parser.add_argument("--seeds", type=int, default=2040)
    parser.add_argument("--revision", default="HEAD",
                        help="revision whose RTL, bench and model are measured")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--analyse-only", action="store_true",
                        help="read the logs of the last run in --out again, without simulating")
    args = parser.parse_args()
    lanes_list = args.lanes or [3, 4]
    figures = []
    notes = []
    report = {}

    def figure(name, value):
        figures.append((name, value))
        print(f"FIGURE {name} {value}", flush=True)

    def note(text):
        notes.append(text)
        print(text, flush=True)

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", args.revision], cwd=ROOT,
                                capture_output=True, text=True)
        if commit.returncode != 0:
            raise Failure(f"no revision {args.revision}")
        note(f"revision {commit.stdout.strip()}")
        source = os.path.join(args.out, "source")
        if not args.analyse_only:
            source = checkout(args.revision, args.out)
        design = json.load(open(os.path.join(source, "design.json")))

        delays_start = collections.Counter()
        delays_number = collections.Counter()
        row_delays = collections.Counter()
        row_rises = 0
        predictor_runs = []
        for lanes in lanes_list:
            manifest, logs = measure(args, source, design, lanes, note)
            queue = []
            for name, path in logs:
                trace = Trace(path)
                entry = manifest[name]
                if entry["kind"] == "queue":
                    queue += queue_figures(trace, entry["frames"], lanes)
                for start, number in frame_start_figures(trace):
                    delays_start[start] += 1
                    delays_number[number] += 1
                for run in predictor_figures(trace, entry["kind"] == "frame_start"):
                    run.update(lanes=lanes, case=name)
                    if entry["kind"] == "predictor":
                        run["what"] = next(frame["what"] for frame in entry["frames"]
                                           if frame["index"] == run["frame"])
                    predictor_runs.append(run)
                delays, rises = row_error_figures(trace)
                for kind, pulse, register in delays:
                    row_delays[(kind, pulse, register)] += 1
                row_rises += rises
            report[f"lanes{lanes}"] = queue
            lane_figures(figure, note, queue, lanes)

        # frame start, counted from the cycle of the pix_sof beat
        figure("frame_start_samples", sum(delays_start.values()))
        figure("frame_start_delay_min_cycles", min(delays_start))
        figure("frame_start_delay_max_cycles", max(delays_start))
        figure("frame_number_delay_min_cycles", min(delays_number))
        figure("frame_number_delay_max_cycles", max(delays_number))

        # predictor, from frame start, over runs of 16 enabled stars that never waited
        complete = [run for run in predictor_runs if run["offers"] + run["misses"] == 16]
        unwaited = [run for run in complete if run["waits"] == 0]
        if not unwaited:
            raise Failure("no predictor run over 16 stars without waits")
        figure("predictor_samples", len(unwaited))
        figure("predictor_waited_runs", len(complete) - len(unwaited))
        for label, test in (("measurable", lambda run: run["misses"] == 0),
                            ("unmeasurable", lambda run: run["offers"] == 0),
                            ("mixed", lambda run: run["offers"] and run["misses"])):
            chosen = [run["cycles"] for run in unwaited if test(run)]
            if not chosen:
                raise Failure(f"no predictor run with {label} stars")
            figure(f"predictor_{label}_min_cycles", min(chosen))
            figure(f"predictor_{label}_max_cycles", max(chosen))
        figure("predictor_max_cycles", max(run["cycles"] for run in unwaited))

        # row errors, from the beat that ends the row to ERRORS.LINE at 1
        for kind in ("short", "long"):
            samples = {key: count for key, count in row_delays.items() if key[0] == kind}
            if not samples:
                raise Failure(f"no {kind} row seen")
            figure(f"row_error_{kind}_samples", sum(samples.values()))
            figure(f"row_error_{kind}_pulse_min_cycles", min(key[1] for key in samples))
            figure(f"row_error_{kind}_pulse_max_cycles", max(key[1] for key in samples))
            figure(f"row_error_{kind}_min_cycles", min(key[2] for key in samples))
            figure(f"row_error_{kind}_max_cycles", max(key[2] for key in samples))
        figure("row_error_register_rises", row_rises)
    except Failure as error:
        print(f"FIGURES FAIL: {error}")
        return 1

    with open(os.path.join(args.out, "figures.json"), "w") as handle:
        json.dump({"figures": figures, "notes": notes, "queue": report,
                   "predictor": predictor_runs}, handle, indent=1)
    print(f"FIGURES PASS: {len(figures)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
