#!/usr/bin/env python3
"""Writes the cases of the interface figures, made with the sign-off cases' own helpers.

Each case goes to OUT/tests/cases/NAME.hex, and OUT/manifest.json describes its frames
in the order in which they start, for the runner.
"""

import argparse
import json
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.environ.get("TRAC_MODEL_DIR", os.path.join(ROOT, "model")))

import make_cases as mc  # noqa: E402
import trac_model as tm  # noqa: E402

QUEUE_ROW = 1
QUEUE_HEIGHT = 16
FRAMES_PER_CASE = 120
RANDOM_CASES = 17

FIXED_MODES = ["full", "half", "lone30", "lone1", "halflone30", "every1", "random96"]
RANDOM_MODES = ["full", "full", "half", "lone1", "lone2", "lone3", "lone5", "lone30", "every1",
                "every2", "halflone1", "halflone4", "halflone30", "halfevery1", "random64",
                "random96", "random160"]


# the worst layouts found by mutating the worst random ones, columns by star
FOUND_LAYOUTS = [
    ("found-l3", [406, 454, 458, 465, 437, 462, 450, 406, 446, 473, 407, 405, 477, 469, 450, 406]),
    ("found-l3b", [406, 454, 466, 461, 437, 463, 458, 406, 446, 474, 406, 406, 477, 450, 469, 406]),
    ("found-l4", [418, 407, 470, 406, 429, 473, 446, 406, 450, 454, 406, 462, 457, 406, 406, 437]),
    ("found-l4b", [418, 454, 470, 406, 429, 406, 445, 406, 450, 406, 406, 473, 465, 462, 406, 433]),
]
FOUND_MODES = ["lone1", "lone2", "every1", "full", "half"]
NEIGHBOURS = 120


def mode_pattern(mode):
    """Pixel valid pattern, its parameter, gap kind and gap length of a rate mode.

    "lone" puts a gap after each first half that holds a window's last pixel, and
    "every" after every first half over the windows' words. A leading "half" halves the
    rate as well.
    """
    if mode.startswith("random"):
        return mc.VALID_RANDOM, int(mode[6:]), None, 0
    valid = mc.VALID_HALF if mode.startswith("half") else mc.VALID_FULL
    rest = mode[4:] if mode.startswith("half") else mode
    for kind in ("lone", "every"):
        if rest.startswith(kind):
            return valid, 0, kind, int(rest[len(kind):])
    assert rest in ("", "full"), mode
    return valid, 0, None, 0


class Manifest:
    def __init__(self):
        self.cases = {}

    def add(self, case, kind, frames):
        self.cases[case.name] = {"kind": kind, "frames": frames}

    def write(self, directory):
        with open(os.path.join(directory, "manifest.json"), "w") as handle:
            json.dump(self.cases, handle, indent=1)


def strip_bounds(case, start):
    """Keeps the records required but leaves the queue and latency bounds out of the bench.

    The bench holds every queued window to 44 + 24 cycles per LANES windows ahead, the
    figure under measurement, so a window over it would end the run before it is measured.
    """
    for position in range(start, len(case.windows)):
        index, window, record, flags = case.windows[position]
        case.windows[position] = (index, window, record, flags & ~(mc.W_QUEUE | mc.W_BOUND))


def gaps_for(mode, origins, row):
    _, _, kind, length = mode_pattern(mode)
    beats = set()
    if kind == "lone":
        # a gap after the first half that holds a window's last pixel writes that half alone
        for ox, _ in origins.values():
            last = ox + 7
            if (last & 3) < 2:
                beats.add(last >> 1)
    elif kind == "every":
        first = min(ox for ox, _ in origins.values()) >> 2
        last = max(ox + 7 for ox, _ in origins.values()) >> 2
        for word in range(first, last + 1):
            beats.add(2 * word)
    # the bench holds 64 gaps a frame
    beats = sorted(beats)[:64]
    return [(row, beat, length) for beat in beats]


def queue_frame(case, label, family, mode, origins, tail):
    valid, param, _, _ = mode_pattern(mode)
    start = len(case.windows)
    rows = QUEUE_ROW + 8 + tail
    info = case.frame(None, segments=((rows, 512),), valid=valid, param=param,
                      gaps=gaps_for(mode, origins, QUEUE_ROW + 7), background=0, noise=0xFFF,
                      status_cycles=mc.START_CYCLES)
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, (label, got, origins)
    strip_bounds(case, start)
    case.wait_records(info["index"])
    return {"index": info["index"], "layout": label, "family": family, "mode": mode,
            "tail": tail, "origins": {str(star): list(origin) for star, origin in origins.items()}}


def assign_stars(columns, rng, order):
    stars = list(range(16))
    if order == "reverse":
        stars.reverse()
    elif order == "random":
        rng.shuffle(stars)
    return {star: (ox, QUEUE_ROW) for star, ox in zip(stars, columns)}


# layouts of sixteen windows on one bottom row, as window columns

def distinct(base, spacing, aligns):
    return [base + spacing * n + aligns[n % len(aligns)] for n in range(16)]


def mixed(base, identical, align, tail_aligns=(1, 2, 3), first=True):
    group = [base + align] * identical
    rest = [base + 12 + 12 * n + tail_aligns[n % len(tail_aligns)] for n in range(16 - identical)]
    if first:
        return group + rest
    return [ox - 12 for ox in rest] + [base + 12 * (16 - identical) + align] * identical


def fixed_layouts(lanes):
    layouts = [
        ("onerow", "distinct", [12 * n + 1 + n % 3 + 300 for n in range(16)], "index"),
        ("onerow-reverse", "distinct", [12 * (15 - n) + n % 4 + 300 for n in range(16)], "index"),
    ]
    for align in range(4):
        layouts.append((f"distinct-a{align}", "distinct", distinct(300, 12, (align,)), "index"))
    for spacing in (16, 20, 24, 32):
        layouts.append((f"spaced-{spacing}", "spaced", distinct(200, spacing, (1, 2, 3, 0)),
                        "random"))
    layouts.append(("distinct-end", "distinct", distinct(1008 - 12 * 15, 12, (0, 1, 2, 3))[:15]
                    + [1008], "reverse"))
    layouts.append(("distinct-start", "distinct", distinct(0, 12, (0, 1, 2, 3)), "index"))
    for align in range(4):
        layouts.append((f"same-a{align}", "identical", [400 + align] * 16, "index"))
    layouts.append(("same-end", "identical", [1008] * 16, "random"))
    layouts.append(("same-start", "identical", [16] * 16, "random"))
    for align in range(3):
        layouts.append((f"near-a{align}", "overlapping",
                        mc.group_origins("near", 16, 400, align), "random"))
    for step in (1, 2, 3, 4, 6, 8):
        layouts.append((f"stagger-{step}", "overlapping", [400 + step * n for n in range(16)],
                        "index"))
    for identical in sorted({2, 3, lanes, lanes + 1, 5}):
        for align in (1, 2):
            layouts.append((f"mixed-{identical}-a{align}", "mixed",
                            mixed(400, identical, align), "index"))
            layouts.append((f"mixed-{identical}-a{align}-last", "mixed",
                            mixed(400, identical, align, first=False), "index"))
    layouts.append(("mixed-3-aligned", "mixed", mixed(400, 3, 0, tail_aligns=(0,)), "index"))
    layouts.append((f"groups-{lanes}", "mixed",
                    [400 + 12 * (n // lanes) + 1 + (n // lanes) % 3 for n in range(16)], "random"))
    layouts.append(("pairs", "mixed", [400 + 12 * (n // 2) + 1 + (n // 2) % 3 for n in range(16)],
                    "random"))
    return layouts


def random_layout(rng, lanes):
    kind = rng.choice(["uniform", "cluster", "groups", "groups", "mixed", "dense", "dense",
                       "burst", "burst", "burst"])
    if kind == "uniform":
        span = rng.choice([200, 400, 1016])
        base = rng.randint(0, 1016 - span)
        columns = [base + rng.randint(0, span) for _ in range(16)]
    elif kind == "cluster":
        width = rng.choice([0, 4, 12, 24, 48, 96])
        base = rng.randint(16, 1008 - width)
        columns = [base + rng.randint(0, width) for _ in range(16)]
    elif kind == "burst":
        # a group that fills the lanes at once, then windows in nearly every word after it
        size = rng.randint(2, lanes + 2)
        base = rng.randint(16, 700)
        columns = [base + rng.choice([1, 2, 3])] * size
        column = base + rng.choice([4, 8, 12])
        while len(columns) < 16:
            columns.append(column + rng.choice([0, 1, 1, 2, 2, 3]))
            column += rng.choice([0, 1, 2, 4, 4, 4, 8, 12])
    elif kind == "dense":
        # identical groups and single windows 12 to 16 columns apart, as in the mixed layouts
        columns = []
        column = rng.randint(16, 750)
        while len(columns) < 16:
            size = min(16 - len(columns), rng.randint(1, lanes + 2))
            columns += [column + rng.choice([0, 1, 1, 2, 2, 3, 3])] * size
            column += rng.choice([12, 12, 12, 16])
    else:
        columns = []
        column = rng.randint(16, 500)
        while len(columns) < 16:
            size = min(16 - len(columns), rng.choice([1, 1, 2, 3, 4, 5]))
            if kind == "groups" or size > 1:
                group = ("same", "near", "stagger")[rng.randrange(3)]
                columns += mc.group_origins(group, size, column, rng.randrange(4))
            else:
                columns.append(column + rng.randrange(4))
            column += rng.choice([0, 4, 8, 12, 12, 16, 24])
        columns = [min(1016, ox) for ox in columns]
    return kind, columns


def neighbour(columns, rng):
    """A layout one to three moves away: a window shifted, copied onto another, or swapped."""
    columns = list(columns)
    for _ in range(rng.randint(1, 3)):
        star = rng.randrange(16)
        draw = rng.random()
        if draw < 0.4:
            columns[star] += rng.choice([-4, -3, -2, -1, 1, 2, 3, 4])
        elif draw < 0.6:
            columns[star] = columns[rng.randrange(16)]
        elif draw < 0.8:
            other = rng.randrange(16)
            columns[star], columns[other] = columns[other], columns[star]
        else:
            columns[star] += rng.choice([-12, -8, 8, 12])
    return [max(16, min(1008, ox)) for ox in columns]


def queue_case(directory, name, seed, phase, lanes, plans):
    case = mc.Case(name, seed, phase)
    mc.base_setup(case, QUEUE_HEIGHT, center_y=8.0, rate=(0, 0, 0), lanes=lanes, threshold=40)
    frames = []
    for label, family, columns, order, modes, tail in plans:
        origins = assign_stars(columns, case.rng, order)
        mc.place(case, origins)
        for mode in modes:
            frames.append(queue_frame(case, label, family, mode, origins, tail))
    case.h_dropchk(0, frames[-1]["index"])
    case.finish()
    watchdog = 150 * len(frames) + 200
    return case.write(directory, watchdog), case, frames


# frame start

def bare_frame(case, beats, valid=mc.VALID_FULL, sol=True):
    """A frame of one row with no window and no padding, so frames can follow with no gap."""
    windows = case.model.frame_start()
    assert not windows
    index = len(case.frames)
    case.frames.append(mc.word(1, 0, 0, len(case.spots), 0, len(case.windows), 0,
                               case.model.frame))
    case.p(mc.P_FRAME, index, int(sol))
    case.p(mc.P_ROWS, 1, beats, valid, 0)
    case.start_row(beats)
    return index


def frame_start_case(directory, lanes):
    case = mc.Case("frame_start", 7101, 2711)
    mc.base_setup(case, 16, center_y=8.0, rate=(0, 0, 0), lanes=lanes, enable=0)
    frames = []

    def note(info_index, what):
        frames.append({"index": info_index, "what": what})

    # previous frame ends in a full row, frames back to back or apart
    for idle in (0, 0, 1, 2, 3, 5, 40):
        case.p_idle(idle)
        info = case.frame(None, segments=((2, 512),), status_cycles=mc.START_CYCLES)
        note(info["index"], f"after full row, idle {idle}")
    for sol in (False, True):
        info = case.frame(None, segments=((2, 512),), sol_first=sol, status_cycles=mc.START_CYCLES)
        note(info["index"], f"pix_sol {int(sol)} on the pix_sof beat")

    # pixel rates and gaps after the pix_sof beat
    for valid, param in ((mc.VALID_HALF, 0), (mc.VALID_RANDOM, 128), (mc.VALID_RANDOM, 220)):
        info = case.frame(None, segments=((2, 512),), valid=valid, param=param,
                          status_cycles=mc.START_CYCLES)
        note(info["index"], f"valid mode {valid} {param}")
    for gap in (1, 2, 3, 7):
        info = case.frame(None, segments=((2, 512),), gaps=[(0, 0, gap)],
                          status_cycles=mc.START_CYCLES)
        note(info["index"], f"gap {gap} after the pix_sof beat")

    # previous frame ending in a short row, a long row, or a lone first half
    for beats in (100, 201, 1, 2, 3, 511, 513, 520):
        for idle in (0, 1, 4):
            info = case.frame(None, segments=((1, 512), (1, beats)), status_cycles=mc.START_CYCLES)
            case.p_idle(idle)
            note(info["index"], f"last row {beats} beats, idle {idle}")

    # a lone first half written early for a window ending in it, just before pix_sof
    mc.place(case, {1: (394, 1)})
    for idle in (0, 1, 2, 3, 6, 20):
        info = case.frame(None, segments=((8, 512), (1, 201)), background=0, noise=0xFFF,
                          status_cycles=mc.START_CYCLES)
        strip_bounds(case, len(case.windows) - len(info["windows"]))
        case.p_idle(idle)
        note(info["index"], f"lone first half with a window, idle {idle}")
    case.h_wr(tm.ADDR_STAR_ENABLE, 0)
    info = case.frame(None, segments=((2, 512),), status_cycles=mc.START_CYCLES)
    note(info["index"], "after the lone first halves")
    case.wait_records(info["index"] - 1)
    case.sync_host()

    # frames of one to three beats back to back, at full and half rate
    for beats, valid in ((1, mc.VALID_FULL), (2, mc.VALID_FULL), (3, mc.VALID_FULL),
                         (1, mc.VALID_HALF), (2, mc.VALID_HALF)):
        for _ in range(12):
            note(bare_frame(case, beats, valid), f"back-to-back frames of {beats} beats, mode {valid}")
    case.p_idle(100)
    info = case.frame(None, segments=((2, 512),), status_cycles=mc.START_CYCLES)
    note(info["index"], "after one-beat frames")
    case.p_idle(100)
    case.finish()
    return case.write(directory, 3000), case, frames


# predictor

def predictor_case(directory, lanes):
    case = mc.Case("predictor", 7202, 4433)
    rng = case.rng
    height = 24
    mc.base_setup(case, height, rate=(0, 0, 0), lanes=lanes)
    frames = []
    measurable = mc.scatter_stars(case, 16, (40, 980), (4, height - 5), rng)

    def run(what, vectors, segments, rate=None, valid=mc.VALID_FULL):
        if vectors is not None:
            mc.program_stars(case, vectors)
        if rate is not None:
            case.set_rate(*rate)
        info = case.frame(case.spots_at_predictions(), segments=segments, valid=valid,
                          status_cycles=mc.SETTLE_CYCLES)
        strip_bounds(case, len(case.windows) - len(info["windows"]))
        case.check_status(info)
        case.wait_records(info["index"])
        frames.append({"index": info["index"], "what": what, "windows": len(info["windows"])})

    run("measurable, rate 0", measurable, ((height, 512),))
    run("measurable, rate 0, vectors kept", None, ((height, 512),))
    for number in range(4):
        rate = (rng.randint(-2500, 2500), rng.randint(-2500, 2500), rng.randint(-6000, 6000))
        run(f"measurable, rate written {rate}", measurable, ((height, 512),), rate)
    run("z below 0.5", [(0, 0, 16383)] * 16, ((2, 512),), (0, 0, 0))
    run("z negative", [(3000, 0, -32768)] * 16, ((2, 512),))
    run("outside the frame", [case.vector_to(-30 - 5 * star, 8) for star in range(16)],
        ((2, 512),))
    run("outside the frame, rate written",
        [case.vector_to(1030 + 5 * star, 8) for star in range(16)], ((2, 512),), (900, -700, 3000))
    alternate = [measurable[star] if star % 2 else (0, 0, 16383) for star in range(16)]
    run("every other star z below 0.5", alternate, ((height, 512),), (0, 0, 0))
    alternate = [measurable[star] if star % 2 == 0 else case.vector_to(-40, 8)
                 for star in range(16)]
    run("every other star outside the frame", alternate, ((height, 512),), (300, 200, -500))
    run("measurable at half rate", measurable, ((height, 512),), (0, 0, 0), mc.VALID_HALF)
    case.h_dropchk(0, frames[-1]["index"])
    case.finish()
    return case.write(directory, 3000), case, frames


# row errors

def row_error_case(directory, lanes):
    case = mc.Case("row_error", 7303, 1999)
    mc.base_setup(case, 16, center_y=8.0, rate=(0, 0, 0), lanes=lanes, enable=0)
    frames = []
    layouts = [
        ("short rows", ((1, 512), (1, 100), (1, 201), (1, 1), (1, 511), (1, 512))),
        ("long rows", ((1, 512), (1, 513), (1, 514), (1, 600), (1, 512))),
        ("long then short", ((1, 513), (1, 1), (1, 700), (1, 37), (1, 512))),
        ("short last row", ((1, 512), (1, 300))),
        ("long last row", ((1, 512), (1, 520))),
        ("rows of one beat", ((6, 1), (1, 512))),
    ]
    for valid, param in ((mc.VALID_FULL, 0), (mc.VALID_HALF, 0), (mc.VALID_RANDOM, 128)):
        for what, segments in layouts:
            gaps = [(1, 0, 3), (2, 99, 5), (2, 511, 4)]
            info = case.frame(None, segments=segments, valid=valid, param=param, gaps=gaps,
                              status_cycles=mc.START_CYCLES)
            frames.append({"index": info["index"], "what": f"{what}, mode {valid} {param}"})
            case.p_idle(20)
            mark = case.pixel_mark()
            case.h_waitp(mark)
            case.h_wr(tm.ADDR_ERRORS, 1)
            case.sync_host()
    case.frame(None, segments=((2, 512),), status_cycles=mc.START_CYCLES)
    case.p_idle(40)
    case.finish()
    return case.write(directory, 3000), case, frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, choices=(3, 4), required=True)
    parser.add_argument("--seeds", type=int, default=RANDOM_CASES * FRAMES_PER_CASE,
                        help="random layouts, each a frame of its own")
    parser.add_argument("--seed", type=int, default=5000)
    args = parser.parse_args()
    directory = os.path.join(args.out, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    manifest = Manifest()

    plans = [(label, family, columns, order, FIXED_MODES, 1)
             for label, family, columns, order in fixed_layouts(args.lanes)]
    plans.append(("onerow-lasttail", "distinct", [12 * n + 1 + n % 3 + 300 for n in range(16)],
                  "index", ["full", "half"], 0))
    plans.append(("same-a1-lasttail", "identical", [401] * 16, "index", ["full", "half"], 0))
    plans += [(label, "found", columns, "index", FOUND_MODES, 1)
              for label, columns in FOUND_LAYOUTS]
    for number in range(0, len(plans), FRAMES_PER_CASE // len(FIXED_MODES)):
        name = f"queue_fixed_{number // (FRAMES_PER_CASE // len(FIXED_MODES))}"
        chunk = plans[number:number + FRAMES_PER_CASE // len(FIXED_MODES)]
        path, case, frames = queue_case(directory, name, 8000 + number, 3100 + number, args.lanes,
                                        chunk)
        manifest.add(case, "queue", frames)
        print(path)

    # random layouts, one seed each, with a rate mode and tail drawn from the same seed
    seeds = list(range(args.seed, args.seed + args.seeds))
    for number in range(0, len(seeds), FRAMES_PER_CASE):
        plans = []
        for seed in seeds[number:number + FRAMES_PER_CASE]:
            rng = random.Random(seed)
            kind, columns = random_layout(rng, args.lanes)
            mode = rng.choice(RANDOM_MODES)
            rng.shuffle(columns)
            plans.append((f"random-{seed}", f"random-{kind}", columns, "index", [mode],
                          rng.choice([0, 1, 1])))
        name = f"queue_random_{number // FRAMES_PER_CASE}"
        path, case, frames = queue_case(directory, name, seeds[number], 2900 + number,
                                        args.lanes, plans)
        manifest.add(case, "queue", frames)
        print(path)

    # seeded neighbours of the found layouts
    plans = []
    for number, (label, columns) in enumerate(FOUND_LAYOUTS):
        rng = random.Random(args.seed + 90000 + number)
        for count in range(NEIGHBOURS // 2):
            mode = rng.choice(["lone1", "lone1", "lone2", "every1"])
            plans.append((f"{label}-{count}", "neighbour", neighbour(columns, rng), "index",
                          [mode], 1))
    for number in range(0, len(plans), FRAMES_PER_CASE):
        name = f"queue_neighbour_{number // FRAMES_PER_CASE}"
        path, case, frames = queue_case(directory, name, 9100 + number, 3300 + number, args.lanes,
                                        plans[number:number + FRAMES_PER_CASE])
        manifest.add(case, "queue", frames)
        print(path)

    for kind, make in (("frame_start", frame_start_case), ("predictor", predictor_case),
                       ("row_error", row_error_case)):
        path, case, frames = make(directory, args.lanes)
        manifest.add(case, kind, frames)
        print(path)
    manifest.write(args.out)


if __name__ == "__main__":
    main()
