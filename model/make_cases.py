#!/usr/bin/env python3
"""Writes the testbench cases tests/cases/NAME.hex from the reference model."""

import argparse
import copy
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trac_model as tm  # noqa: E402

# memory map of a case file, in 256-bit words
PIX_BASE = 0x0010
HOST_BASE = 0x4000
FRAME_BASE = 0x8000
SPOT_BASE = 0x9000
WIN_BASE = 0xC000
PIX_MAX = HOST_BASE - PIX_BASE
HOST_MAX = FRAME_BASE - HOST_BASE
FRAME_MAX = SPOT_BASE - FRAME_BASE
SPOT_MAX = WIN_BASE - SPOT_BASE
WIN_MAX = (0x10000 - WIN_BASE) // 2

# pixel thread
P_FRAME = 1
P_ROWS = 2
P_GAP = 3
P_IDLE = 4
P_MARK = 5
P_WAITH = 6
P_READY = 7
P_RSTN = 8
P_WAITREC = 9
P_FIGLAT = 10
P_FIGLANE = 11
P_BASE = 12
P_FRAMEAT = 13
P_STAMP = 14
P_END = 15
P_REPEAT = 16

VALID_FULL = 0
VALID_HALF = 1
VALID_RANDOM = 2

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_PULSE = 3
READY_DELAYED = 4

# host thread
H_WR = 1
H_RD = 2
H_TRANS = 3
H_IDLE = 4
H_SYNC = 5
H_MARK = 6
H_WAITP = 7
H_HRST = 8
H_RDSEL = 9
H_RDIF = 10
H_REJCHK = 11
H_DROPCHK = 12
H_LANES = 13
H_FOREIGN = 14
H_XRST = 15
H_WRAT = 16
H_RELEASE = 17
H_PREFIX = 18
H_REPEAT = 19
H_END = 31

RESP_OKAY = 0
RESP_ERROR = 1
RESP_ANY = 2

XF_TRACK = 1
XF_SEQ = 2

RST_FABRIC = 0
RST_CORE = 1
RST_BOTH = 2

# window flags
W_OPTIONAL = 1
W_LATENCY = 2
W_ONEROW = 4
W_BOUND = 8
W_QUEUE = 16
W_SPREAD = 32
W_DROP = 64
BOUND_SPACING = 128

M32 = 0xFFFFFFFF
START_CYCLES = 32
STATUS_CYCLES = 3600
SETTLE_CYCLES = 1200
SWEEP_SETTLE_CYCLES = 600
CORE_RESET_CYCLES = 11
FABRIC_RESET_CYCLES = 3


def word(*fields):
    assert len(fields) <= 8
    value = 0
    for index, field in enumerate(fields):
        value |= (field & M32) << (32 * (7 - index))
    return value


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768))))


class Case:
    def __init__(self, name, seed, phase_ps):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.phase_ps = phase_ps
        self.model = tm.Trac(lanes=None)
        self.pix = []
        self.host = []
        self.frames = []
        self.spots = []
        self.windows = []
        self.pixel_marks = 0
        self.host_marks = 0
        self.host_dirty = False
        self.pending_host_wait = 0
        self.open_row = None
        self.bad_rows = []
        self.row_serial = 0
        self.must_drop = {}
        self.group_of = {}
        self.ready_mode = READY_HIGH

    # pixel thread

    def p(self, *fields):
        self.pix.append(word(*fields))

    def pixel_mark(self):
        self.pixel_marks += 1
        self.p(P_MARK, self.pixel_marks)
        self.settle_rows()
        return self.pixel_marks

    def p_idle(self, cycles):
        if cycles > 0:
            self.p(P_IDLE, cycles)

    def p_ready(self, mode, param=0):
        self.ready_mode = mode
        self.p(P_READY, mode, param)

    def sync_host(self):
        """Lets every host operation written so far finish before the next pixel step."""
        if self.host_dirty:
            self.h(H_SYNC)
            self.host_marks += 1
            self.h(H_MARK, self.host_marks)
            self.p(P_WAITH, self.host_marks)
            self.host_dirty = False

    def wait_host_for(self, mark):
        self.pending_host_wait = max(self.pending_host_wait, mark)

    # rows and line errors

    def start_row(self, beats):
        if self.open_row is not None:
            serial, length = self.open_row
            if length < tm.ROW_BEATS:
                self.bad_rows.append(serial)
        self.row_serial += 1
        self.open_row = (self.row_serial, beats)
        if beats > tm.ROW_BEATS:
            self.bad_rows.append(self.row_serial)

    def settle_rows(self):
        if self.bad_rows:
            self.model.line_error()
            self.bad_rows = []

    # frames

    def frame(self, spots_for=None, segments=((16, 512),), valid=VALID_FULL, param=0,
              gaps=(), sol_first=True, seed=None, background=180, noise=0x3F,
              status_cycles=STATUS_CYCLES, optional=False, latency=False, onerow=False,
              at=None, groups=None, spread=(), must_drop=(), held=False):
        self.sync_host()
        windows = self.model.frame_start()
        index = len(self.frames)
        spots = spots_for(self, windows) if spots_for else []
        if callable(segments):
            segments = segments(windows)
        if seed is None:
            seed = self.rng.randrange(1, 1 << 30)
        image = tm.Image(seed, background, noise, spots)

        rows_sent = sum(count for count, _ in segments)

        beats_of = [beats for count, beats in segments for _ in range(count)]

        def value(row, col):
            # missing pixels of a short row keep the row written eight rows earlier
            if col < 2 * beats_of[row]:
                return image.pixel(row, col)
            assert row >= 8, "stale pixel from an earlier frame"
            return value(row - 8, col)

        win_start = len(self.windows)
        drops = 0
        records = []
        for window in windows:
            if window.last_row >= rows_sent:
                drops += 1
                continue
            if window.star in must_drop:
                # no record may come, so its pixels, which may be older than the frame, are not needed
                record = 0
            else:
                pixels = [[value(window.oy + j, window.ox + i) for i in range(8)]
                          for j in range(8)]
                sums = tm.centroid_sums(pixels, window.threshold)
                record = tm.make_record(window.star, window.frame, window.ox, window.oy,
                                        window.px, window.py, sums, window.gate_limit)
            flags = 0
            if optional is True or (optional and window.star in optional):
                flags |= W_OPTIONAL
            if window.star in must_drop:
                flags |= W_OPTIONAL | W_DROP
            if latency:
                flags |= W_LATENCY
            if onerow:
                flags |= W_ONEROW
            self.windows.append((index, window, record, flags))
            records.append((window, record))

        # windows whose last pixel is far from every other one meet no contention; a
        # group of windows read together counts as one
        groups = groups or {}
        first_beat = [0]
        for beats in beats_of:
            first_beat.append(first_beat[-1] + beats)
        listed = self.windows[win_start:]
        position = [first_beat[window.last_row] + (window.last_col >> 1)
                    for _, window, _, _ in listed]
        key = [groups.get(window.star, -1 - n) for n, (_, window, _, _) in enumerate(listed)]
        for n, (frame_index, window, record, flags) in enumerate(listed):
            alone = all(abs(position[n] - other) >= BOUND_SPACING
                        for m, other in enumerate(position) if key[m] != key[n])
            bounded = (not flags & W_OPTIONAL and self.ready_mode == READY_HIGH
                       and not held and reads_free(window, beats_of))
            if bounded:
                flags |= W_QUEUE
                if alone:
                    flags |= W_BOUND
                if key[n] in spread and last_pixel_sent(window, beats_of):
                    flags |= W_SPREAD | W_BOUND
                listed[n] = (frame_index, window, record, flags)
        self.windows[win_start:] = listed
        self.group_of.update({(index, window.star): max(0, key[n])
                              for n, (_, window, _, _) in enumerate(listed)})
        self.must_drop[index] = drops

        spot_start = len(self.spots)
        self.spots.extend(spots)
        self.frames.append(word(seed, background, noise, spot_start, len(spots),
                                win_start, len(self.windows) - win_start, self.model.frame))

        if at is None:
            self.p(P_FRAME, index, int(sol_first))
        else:
            self.p(P_FRAMEAT, index, int(sol_first), at)
        for row_index, beat, cycles in gaps:
            self.p(P_GAP, row_index, beat, cycles)

        # marks: frame started, then predictor finished
        step = 2 if valid == VALID_HALF else 1
        marks = {}
        elapsed = 0
        rows = [beats for count, beats in segments for _ in range(count)]
        run_beats, run_count = None, 0

        def flush():
            if run_count:
                self.p(P_ROWS, run_count, run_beats, valid, param)
        for beats in rows:
            if run_count and beats != run_beats:
                flush()
                run_beats, run_count = beats, 0
            run_beats = beats
            run_count += 1
            self.start_row(beats)
            elapsed += beats * step
            for name, limit in (("start", START_CYCLES), ("status", status_cycles)):
                if name not in marks and elapsed >= limit:
                    flush()
                    run_count = 0
                    marks[name] = self.pixel_mark()
        flush()
        for name, limit in (("start", START_CYCLES), ("status", status_cycles)):
            if name not in marks:
                self.p_idle(limit - elapsed)
                elapsed = max(elapsed, limit)
                marks[name] = self.pixel_mark()
        self.wait_host_for(marks["start"])
        info = {"index": index, "windows": windows, "records": records, "marks": marks,
                "drops": drops, "frame": self.model.frame, "image": image}
        return info

    def core_reset_from_pixels(self, cycles=CORE_RESET_CYCLES, idle_after=24):
        self.sync_host()
        self.p(P_RSTN, cycles)
        self.after_core_reset()
        self.p_idle(cycles + idle_after)
        mark = self.pixel_mark()
        self.wait_host_for(mark)

    def after_core_reset(self):
        self.model.reset_core()
        self.open_row = None
        self.bad_rows = []

    def wait_records(self, frame_index, timeout=20000):
        self.p(P_WAITREC, frame_index, timeout)
        mark = self.pixel_mark()
        self.wait_host_for(mark)
        return mark

    def beat_frames(self, count):
        """Frames of one beat each, back to back, so that every beat is a pix_sof.

        They share one entry of the frame table and may predict no window.
        """
        self.sync_host()
        index = len(self.frames)
        for _ in range(count):
            assert not self.model.frame_start()
            self.start_row(1)
        self.frames.append(word(self.rng.randrange(1, 1 << 30), 180, 0x3F, len(self.spots), 0,
                                len(self.windows), 0, self.model.frame))
        self.must_drop[index] = 0

        def body():
            self.p(P_FRAME, index, 1)
            self.p(P_ROWS, 1, 1, VALID_FULL, 0)
        self.repeat_pixel(count, body)
        return index

    # host thread

    def h(self, *fields):
        self.host.append(word(*fields))

    def host_op(self, *fields):
        if self.pending_host_wait:
            self.h(H_WAITP, self.pending_host_wait)
            self.pending_host_wait = 0
        self.h(*fields)
        self.host_dirty = True

    def h_waitp(self, mark):
        self.pending_host_wait = 0
        self.h(H_WAITP, mark)

    def h_wr(self, addr, data, size=2, resp=None, flags=0, idle=0, apply=True):
        if resp is None:
            if apply:
                resp = RESP_OKAY if self.model.write(addr, data, size) else RESP_ERROR
            else:
                resp = RESP_OKAY
        elif apply and resp == RESP_OKAY:
            assert self.model.write(addr, data, size)
        self.host_op(H_WR, addr | size << 16 | resp << 20 | flags << 24, data, idle)

    def h_rd(self, addr, expect=None, mask=M32, size=2, resp=None, flags=0, idle=0):
        ok, value = self.model.read(addr, size)
        if expect is None:
            expect = value
        if resp is None:
            resp = RESP_OKAY if ok else RESP_ERROR
        self.host_op(H_RD, addr | size << 16 | resp << 20 | flags << 24, expect, mask, idle)

    def h_idle(self, cycles):
        self.host_op(H_IDLE, cycles)

    def h_trans(self, htrans, hsel=1, count=1):
        self.host_op(H_TRANS, htrans | hsel << 4, count)

    def h_foreign(self, waits):
        self.host_op(H_FOREIGN, waits)

    def h_sync(self):
        self.host_op(H_SYNC)

    def h_rdsel(self, addr, slot, expect0, mask0, expect1, mask1):
        self.host_op(H_RDSEL, addr | slot << 16, expect0, mask0, expect1, mask1)

    def h_rdif(self, addr, slot, expect0, mask0, expect1, mask1):
        self.host_op(H_RDIF, addr | slot << 16, expect0, mask0, expect1, mask1)

    def h_rejchk(self):
        self.host_op(H_REJCHK)

    def h_dropchk(self, first, last, extra=0):
        known = sum(self.must_drop.get(index, 0) for index in range(first, last + 1))
        self.host_op(H_DROPCHK, first, last, known + extra)

    def h_any(self, addr, values):
        """A read that may give any of one or two values."""
        values = sorted(set(values))
        if len(values) == 1:
            self.h_rd(addr, expect=values[0])
        else:
            self.h_rdsel(addr, 0, values[0], M32, values[1], M32)

    def h_lanes(self, expect=0):
        self.host_op(H_LANES, expect)

    def h_fabric_reset(self, cycles=FABRIC_RESET_CYCLES):
        self.host_op(H_HRST, cycles)

    # repeats, for runs of many identical steps

    def repeat_pixel(self, count, body):
        """Pixel steps that body() writes once and the bench runs `count` times."""
        self.sync_host()
        head = len(self.pix)
        self.p(P_REPEAT, count, 0)
        result = body()
        assert not any(step >> 224 in (P_WAITH, P_REPEAT) for step in self.pix[head + 1:])
        self.pix[head] = word(P_REPEAT, count, len(self.pix) - head - 1)
        return result

    def repeat_host(self, count, body):
        """Host steps that body() writes once and the bench runs `count` times."""
        if self.pending_host_wait:
            self.h(H_WAITP, self.pending_host_wait)
            self.pending_host_wait = 0
        head = len(self.host)
        self.h(H_REPEAT, count, 0)
        result = body()
        assert not any(step >> 224 in (H_WAITP, H_REPEAT) for step in self.host[head + 1:])
        self.host[head] = word(H_REPEAT, count, len(self.host) - head - 1)
        self.host_dirty = True
        return result

    # program helpers

    def configure(self, ctrl=1, height=1024, focal=1200.0, center=(512.0, 512.0),
                  interval=3277, rate=(0, 0, 0), threshold=30, gate_limit=256,
                  enable=0xFFFF):
        self.h_wr(tm.ADDR_HEIGHT, height)
        self.h_wr(tm.ADDR_FOCAL, int(round(focal * 16)))
        self.h_wr(tm.ADDR_CENTER_X, int(round(center[0] * 256)))
        self.h_wr(tm.ADDR_CENTER_Y, int(round(center[1] * 256)))
        self.h_wr(tm.ADDR_INTERVAL, interval)
        self.set_rate(*rate)
        self.h_wr(tm.ADDR_THRESHOLD, threshold)
        self.h_wr(tm.ADDR_GATE_LIMIT, gate_limit)
        self.h_wr(tm.ADDR_STAR_ENABLE, enable)
        self.h_wr(tm.ADDR_CTRL, ctrl)

    def set_rate(self, rx, ry, rz):
        self.h_wr(tm.ADDR_RATE_XY, (rx & 0xFFFF) | (ry & 0xFFFF) << 16)
        self.h_wr(tm.ADDR_RATE_Z, rz & 0xFFFF)

    def write_vector(self, star, vector, tag=None, resp=None):
        if tag is None:
            tag = self.model.frame
        x, y, z = vector
        self.h_wr(tm.vec_xy_addr(star), (x & 0xFFFF) | (y & 0xFFFF) << 16)
        self.h_wr(tm.vec_z_addr(star), (z & 0xFFFF) | (tag & 0xFFFF) << 16, resp=resp)

    def vector_to(self, col, row, z_scale=1.0):
        """Q1.15 unit vector of a star at pixel (col, row) under the current settings."""
        focal = self.model.regs[tm.ADDR_FOCAL] / 16
        cx = self.model.regs[tm.ADDR_CENTER_X] / 256
        cy = self.model.regs[tm.ADDR_CENTER_Y] / 256
        dx, dy = (col - cx) / focal, (row - cy) / focal
        norm = math.sqrt(dx * dx + dy * dy + 1)
        return (q15(dx / norm * z_scale), q15(dy / norm * z_scale), q15(1 / norm * z_scale))

    def check_registers(self, addrs=None):
        if addrs is None:
            addrs = [tm.ADDR_ID, tm.ADDR_CTRL, tm.ADDR_FRAME, tm.ADDR_HEIGHT, tm.ADDR_FOCAL,
                     tm.ADDR_CENTER_X, tm.ADDR_CENTER_Y, tm.ADDR_INTERVAL, tm.ADDR_RATE_XY,
                     tm.ADDR_RATE_Z, tm.ADDR_THRESHOLD, tm.ADDR_GATE_LIMIT,
                     tm.ADDR_STAR_ENABLE, tm.ADDR_REJECT_COUNT]
        for addr in addrs:
            self.h_rd(addr)

    def check_status(self, info):
        self.h_waitp(info["marks"]["status"])
        self.h_rd(tm.ADDR_STAR_STATUS)
        self.h_rd(tm.ADDR_FRAME)

    def spots_at_predictions(self, offset=6, amplitude=(700, 3000), skip=()):
        def make(case, windows):
            spots = []
            for window in windows:
                if window.star in skip:
                    continue
                col_q = (window.px >> 6) + case.rng.randint(-offset, offset)
                row_q = (window.py >> 6) + case.rng.randint(-offset, offset)
                spots.append(tm.Spot(col_q, row_q, case.rng.randint(*amplitude)))
            return spots
        return make

    # output

    def finish(self, figures=()):
        self.sync_host()
        for fields in figures:
            self.p(*fields)
        self.host_op(H_END)
        self.p(P_END)

    def write(self, directory, watchdog_us):
        assert len(self.pix) <= PIX_MAX and len(self.host) <= HOST_MAX
        assert len(self.frames) <= FRAME_MAX and len(self.spots) <= SPOT_MAX
        assert len(self.windows) <= WIN_MAX
        lines = ["// made by model/make_cases.py from the reference model; do not edit",
                 "// case %s, seed %d" % (self.name, self.seed)]
        header = word(tm.ID_VALUE, self.phase_ps, watchdog_us, len(self.pix), len(self.host),
                      len(self.frames), len(self.windows), self.seed)
        lines.append("@0")
        lines.append("%064x" % header)
        sections = [
            (PIX_BASE, self.pix),
            (HOST_BASE, self.host),
            (FRAME_BASE, self.frames),
            (SPOT_BASE, [word(spot.kind, spot.col_q, spot.row_q, spot.amplitude)
                         for spot in self.spots]),
        ]
        wins = []
        for index, window, record, flags in self.windows:
            wins.append(word(index, window.star, window.ox, window.oy, flags,
                             window.px, window.py, self.group_of.get((index, window.star), 0)))
            wins.append(word(record >> 32, record))
        sections.append((WIN_BASE, wins))
        for base, items in sections:
            if items:
                lines.append("@%x" % base)
                lines.extend("%064x" % item for item in items)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


# stimulus helpers

READ_BEATS = 16


def last_pixel_sent(window, beats_of):
    """Whether the window's bottom row is long enough to carry its last pixel."""
    return beats_of[window.last_row] > window.last_col >> 1


def reads_free(window, beats_of):
    """Whether the banks have free cycles for the window's reads after its last pixel.

    A row of one beat writes the held half of the row before it in the next cycle, so
    a run of them leaves no cycle to the reads. The latency bound holds when no such
    run begins within READ_BEATS beats of the window's last pixel.
    """
    row = window.last_row
    after = beats_of[row] - 1 - (window.last_col >> 1)
    return after >= READ_BEATS or row + 1 >= len(beats_of) or beats_of[row + 1] >= 2

def scatter_stars(case, count, cols, rows, rng, z_scale=1.0, spacing=10):
    """Vectors of stars at random pixel positions, at least `spacing` apart in columns."""
    vectors = []
    used = []
    while len(vectors) < count:
        col = rng.uniform(*cols)
        row = rng.uniform(*rows)
        if any(abs(col - other) < spacing and abs(row - other_row) < 8
               for other, other_row in used):
            continue
        used.append((col, row))
        vectors.append(case.vector_to(col, row, z_scale))
    return vectors


def program_stars(case, vectors, first=0):
    for star, vector in enumerate(vectors, first):
        case.write_vector(star, vector)


def steady_frames(case, frames, height, valid, param=0, rate_changes=True, rewrite=True):
    rng = case.rng
    last = None
    for number in range(frames):
        info = case.frame(case.spots_at_predictions(), segments=((height, 512),),
                          valid=valid, param=param)
        case.check_status(info)
        if rate_changes:
            case.set_rate(rng.randint(-2500, 2500), rng.randint(-2500, 2500),
                          rng.randint(-6000, 6000))
            case.h_wr(tm.ADDR_THRESHOLD, rng.randint(20, 60))
            case.h_wr(tm.ADDR_GATE_LIMIT, rng.choice([128, 200, 256, 320]))
        if rewrite and number % 2 == 1:
            star = rng.randrange(16)
            col = rng.uniform(60, 960)
            row = rng.uniform(4, height - 5)
            case.write_vector(star, case.vector_to(col, row))
        last = info
    return last


def base_setup(case, height, center_y=None, rate=(900, -700, 3000), lanes=0, **settings):
    if center_y is None:
        center_y = height / 2
    case.h_lanes(lanes)
    case.configure(height=height, center=(512.0, center_y), rate=rate, **settings)


# cases

def case_workload(directory):
    case = Case("workload", 101, 3217)
    height = 24
    base_setup(case, height)
    program_stars(case, scatter_stars(case, 16, (40, 980), (4, height - 5), case.rng))
    case.sync_host()
    case.p(P_STAMP, 1)
    last = steady_frames(case, 6, height, VALID_FULL)
    case.p(P_STAMP, 2)
    case.wait_records(last["index"])
    case.h_dropchk(0, last["index"])
    case.h_rd(tm.ADDR_ERRORS)
    case.finish()
    return case.write(directory, 1500)


def case_halfrate(directory):
    case = Case("halfrate", 202, 5383)
    height = 24
    base_setup(case, height)
    program_stars(case, scatter_stars(case, 16, (40, 980), (4, height - 5), case.rng))
    case.sync_host()
    case.p(P_STAMP, 1)
    last = steady_frames(case, 4, height, VALID_HALF)
    case.p(P_STAMP, 2)
    case.wait_records(last["index"])
    case.h_dropchk(0, last["index"])
    case.h_rd(tm.ADDR_ERRORS)
    case.finish()
    return case.write(directory, 2000)


def case_idle(directory):
    case = Case("idle", 303, 7411)
    height = 16
    base_setup(case, height, rate=(0, 0, 0))
    rng = case.rng
    vectors = scatter_stars(case, 15, (40, 980), (8, 11), rng)
    # star 15 on row 0 (review R1)
    vectors.append(case.vector_to(300.4, 3.2))
    program_stars(case, vectors)
    case.p_idle(100)
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),))
    assert any(window.star == 15 and window.oy == 0 for window in info["windows"])
    case.check_status(info)
    case.wait_records(info["index"])

    # idle with clocks running, then a write after an idle bus cycle
    case.p_idle(6000)
    case.h_idle(40)
    case.h_wr(tm.ADDR_THRESHOLD, 41, idle=1)
    case.h_rd(tm.ADDR_THRESHOLD, idle=3)
    case.h_trans(0, 1, 3)
    case.h_trans(1, 1, 2)
    case.h_wr(tm.ADDR_GATE_LIMIT, 300, idle=1)

    # one-cycle pix_valid gaps, records taken by one-cycle rec_ready pulses
    case.p_ready(READY_PULSE, 9)
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),),
                      valid=VALID_RANDOM, param=40)
    case.check_status(info)
    case.wait_records(info["index"], timeout=40000)
    case.p_ready(READY_HIGH)

    case.p_idle(6000)
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),),
                      gaps=[(row, 100 + 37 * row, 1) for row in range(height)])
    case.check_status(info)
    case.wait_records(info["index"])
    case.h_dropchk(0, info["index"])
    case.sync_host()
    case.p_idle(200)
    case.p(P_STAMP, 3)
    case.p_idle(6000)
    case.p(P_STAMP, 4)
    case.finish()
    return case.write(directory, 1000)


def case_onerow(directory):
    case = Case("onerow", 404, 2903)
    height = 16
    base_setup(case, height, rate=(0, 0, 0))
    first = None
    # star 0 leftmost, then star 15 leftmost on a full-scale noise image with every alignment
    for reverse in (False, True):
        vectors = []
        for star in range(16):
            if reverse:
                ox = 12 * (15 - star) + star % 4 + 300
            else:
                ox = 12 * star + 1 + star % 3 + 300
            vectors.append(case.vector_to(ox + 3.5, 8 + 3.5))
        program_stars(case, vectors)
        if reverse:
            info = case.frame(None, segments=((height, 512),), background=0, noise=0xFFF,
                              onerow=True)
        else:
            info = case.frame(case.spots_at_predictions(offset=3), segments=((height, 512),),
                              onerow=True)
        origins = sorted((window.ox, window.oy) for window in info["windows"])
        assert len(origins) == 16 and all(oy == 8 for _, oy in origins), origins
        assert reverse or all(ox % 4 for ox, _ in origins)
        words = [(ox >> 2, (ox + 7) >> 2) for ox, _ in origins]
        assert all(words[n][1] < words[n + 1][0] for n in range(15)), words
        case.check_status(info)
        case.wait_records(info["index"])
        if first is None:
            first = info["index"]
    case.h_dropchk(0, info["index"])

    # lane 0 across aligned windows, a bottom row cut short, and entry 2 before landing
    extra = slot_frame(case)["index"]
    cut_frame(case)
    landing_frame(case)
    last = early_frame(case)["index"]
    case.h_dropchk(extra, last)
    case.finish(figures=[(P_FIGLANE, first, 24, info["index"])])
    return case.write(directory, 500)


def place(case, origins):
    """Vectors for window origins by star, with every other star switched off."""
    for star, (ox, oy) in origins.items():
        case.write_vector(star, case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1))
    case.h_wr(tm.ADDR_STAR_ENABLE, sum(1 << star for star in origins))


def slot_frame(case):
    """Windows one bottom row apart, each read by lane 0, in alignments 0, 1, 0, 2, 0, 3.

    An aligned window's right border column is bright in rows 1 to 6. The next window
    reads its own column of slot 7 (window column 7 - align), which must hold its own
    pixels and not the bright border of the window before it.
    """
    aligns = (0, 1, 0, 2, 0, 3)
    origins = {star: (200 + 48 * star + align, star) for star, align in enumerate(aligns)}
    place(case, origins)
    pokes = [tm.Spot.poke(ox + 7, oy + row, 4000)
             for ox, oy in origins.values() if ox % 4 == 0 for row in range(1, 7)]

    def spots(case, windows):
        return list(pokes)

    info = case.frame(spots, segments=((13, 512), (3, 1)), background=0, noise=0xFFF)
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, got
    case.check_status(info)
    case.wait_records(info["index"])
    return info


def cut_frame(case):
    """A window on lane 0 whose bottom row ends after its first word, ended by pix_sof.

    An aligned window on row 7 comes first. The window on row 8 starts two columns into
    word 100 and row 8 stops after that word, so its lane holds the first slab while the
    other two slabs wait for about 1,700 cycles. The next pix_sof ends the row, and the rest of
    the window takes the pixels of row 0.
    """
    origins = {0: (296, 0), 1: (402, 1)}
    place(case, origins)
    info = case.frame(None, segments=((8, 512), (1, 202)), background=0, noise=0xFFF,
                      status_cycles=6000)
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, got
    case.check_status(info)
    return info


def landing_frame(case):
    """Star 2's window waits 200 cycles in a pix_valid gap just before its first word.

    Every lane is free, so entry 2 is current with a lane and an unlanded word through
    the gap. Star 3 shares the row further right.
    """
    origins = {2: (240, 1), 3: (600, 1)}
    place(case, origins)
    info = case.frame(None, segments=((9, 512),), background=0, noise=0xFFF,
                      gaps=[(8, 120, 200)])
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, got
    case.check_status(info)
    return info


def early_frame(case):
    """Star 2 past the frame's end, then on a row that the next pix_sof ends.

    Star 2's window first lies past the frame's last row, at word 2, so its entry sees
    that word land in every row while its own row never comes, and the next pix_sof
    drops it. In the next frame it lies on the last row, which stops after beat 100,
    before the window's first word, and is ended by the pix_sof of a third frame. That
    frame has star 2 on row 7 at the same columns, so entry 2 is filled again with a
    row of the new frame once the old window's record has left.
    """
    place(case, {2: (8, 8), 5: (500, 0)})
    dropped = case.frame(None, segments=((9, 512),), background=0, noise=0xFFF)
    assert dropped["drops"] == 1
    case.check_status(dropped)
    place(case, {2: (400, 1)})
    info = case.frame(None, segments=((8, 512), (1, 100)), background=0, noise=0xFFF)
    case.check_status(info)
    place(case, {2: (400, 0)})
    info = case.frame(None, segments=((8, 512), (8, 1)), background=0, noise=0xFFF)
    case.check_status(info)
    case.wait_records(info["index"])
    return info


def latency_layout(case, shift):
    """One window at a time, bottom rows apart, with a pix_valid gap at every last word.

    A window ending in the second half of a word has its gap after the first half, over old
    pixels that differ from the new ones, so that a read of the first half alone shows.
    """
    layout = []
    gaps = []
    pokes = []
    for star in range(16):
        ox = 40 + 56 * star + (star + shift) % 4
        oy = 2 * star + 1
        layout.append((ox, oy))
        last_col = ox + 7
        if (last_col & 3) < 2:
            gaps.append((oy + 7, last_col >> 1, [20, 37, 120, 200][star // 4]))
        else:
            gaps.append((oy + 7, (last_col >> 1) - 1, 30))
            for col in ((last_col & ~3) + 2, (last_col & ~3) + 3):
                pokes.append(tm.Spot.poke(col, oy - 1, 4000))
                pokes.append(tm.Spot.poke(col, oy + 7, 150))
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1) for ox, oy in layout]

    def spots(case, windows):
        return case.spots_at_predictions(offset=4)(case, windows) + pokes
    return layout, vectors, gaps, spots


def stale_half_record(window, image):
    """The record of a window read before the second half of its last word was written."""
    stale = (window.last_col & ~3) + 2
    pixels = image.window(window.ox, window.oy)
    for i in range(8):
        if window.ox + i >= stale:
            pixels[7][i] = image.pixel(window.oy - 1, window.ox + i)
    sums = tm.centroid_sums(pixels, window.threshold)
    return tm.make_record(window.star, window.frame, window.ox, window.oy,
                          window.px, window.py, sums, window.gate_limit)


def case_latency(directory):
    case = Case("latency", 505, 4589)
    height = 40
    base_setup(case, height, rate=(0, 0, 0))
    # every star ends in the first half of a word once in each frame pair (review R5)
    last = None
    for shift in (0, 2):
        layout, vectors, gaps, spots = latency_layout(case, shift)
        program_stars(case, vectors)
        for valid in (VALID_FULL, VALID_HALF):
            info = case.frame(spots, segments=((height, 512),), valid=valid, gaps=gaps,
                              latency=True)
            got = sorted((window.ox, window.oy) for window in info["windows"])
            assert got == sorted(layout), (got, layout)
            for window, record in info["records"]:
                if window.last_col & 2:
                    assert stale_half_record(window, info["image"]) != record
            case.check_status(info)
            case.wait_records(info["index"])
            last = info
    case.h_dropchk(0, last["index"])
    case.finish(figures=[(P_FIGLAT, 44)])
    return case.write(directory, 2600)


GROUP_LANES = 3


def group_origins(kind, size, col, align):
    """Origins of a group of windows on one bottom row.

    "same" windows are identical, "near" ones lie a pixel apart in the same words, and
    "stagger" ones are a word apart, so that they share only some of their words.
    """
    if kind == "same":
        return [col + align] * size
    if kind == "near":
        base = (col & ~3) + 1
        return [base + (align + n) % 3 for n in range(size)]
    return [col + align + 4 * n for n in range(size)]


def place_groups(case, plan, oy_of, rng, spare=0, order=None):
    """Vectors and star groups for a plan of groups over a shuffled or given star order."""
    if order is None:
        stars = list(range(16))
        rng.shuffle(stars)
    else:
        stars = list(reversed(order))
    vectors = [None] * 16
    groups = {}
    origins = {}
    for number, (kind, size, row, col, align) in enumerate(plan, 1):
        members = [stars.pop() for _ in range(size)]
        for star, ox in zip(members, group_origins(kind, size, col, align)):
            assert 16 <= ox <= 1008
            vectors[star] = case.vector_to(ox + 3.5 + 0.1, oy_of[row] + 3.5 - 0.1)
            groups[star] = number
            origins[star] = (ox, oy_of[row])
    assert len(stars) == spare
    return vectors, groups, origins


def sharing_groups(case, lanes):
    rng = case.rng
    height = 16
    case.configure(height=height, center=(512.0, 8.0), rate=(0, 0, 0), threshold=40)
    rows = (3, 7)
    slots = [(row, col) for row in range(2) for col in (16, 360, 700)]
    last = None

    # groups of up to LANES windows on one bottom row, far from each other, on full-scale
    # noise so that a pixel from a wrong column changes the record
    kinds = ["same", "near", "stagger", "same", "near", "stagger"]
    for number in range(8):
        sizes = [lanes] * 4 + [2] * 2 if lanes == 3 else [lanes] * 4
        plan = []
        for index, size in enumerate(sizes):
            row, col = slots[index]
            kind = kinds[(number + index) % len(kinds)]
            plan.append((kind, size, row, col, (number + index) % 4))
        vectors, groups, origins = place_groups(case, plan, rows, rng)
        program_stars(case, vectors)
        spread = {group for group, (kind, _, _, _, _) in enumerate(plan, 1) if kind != "stagger"}
        info = case.frame(None, segments=((height, 512),), background=0, noise=0xFFF,
                          groups=groups, spread=spread)
        assert {window.star: (window.ox, window.oy) for window in info["windows"]} == origins
        case.check_status(info)
        case.wait_records(info["index"])
        last = info

    # windows queued behind a group that holds every lane, so that several lanes come
    # free together and their new windows have all their words landed
    for number in range(2):
        clusters = [(0, 16, lanes), (1, 360, lanes), (0, 700, 2)]
        plan = [("same", size, row, col, (number + index) % 4)
                for index, (row, col, size) in enumerate(clusters)]
        queue_count = 16 - sum(size for _, _, size in clusters)
        vectors, groups, origins = place_groups(case, plan, rows, rng, spare=queue_count)
        free = [star for star in range(16) if vectors[star] is None]
        rng.shuffle(free)
        queued = {}
        for index, (row, col, _) in enumerate(clusters):
            for n in range(queue_count // len(clusters) + (index < queue_count % len(clusters))):
                star = free.pop()
                ox = col + 12 + 12 * n + (number + n) % 4
                vectors[star] = case.vector_to(ox + 3.5 + 0.1, rows[row] + 3.5 - 0.1)
                queued[star] = (ox, rows[row])
        assert not free
        program_stars(case, vectors)
        info = case.frame(None, segments=((height, 512),), background=0, noise=0xFFF,
                          groups=groups, spread=set(groups.values()))
        got = {window.star: (window.ox, window.oy) for window in info["windows"]}
        assert got == {**origins, **queued}
        case.check_status(info)
        case.wait_records(info["index"])
        last = info

    # identical windows finishing together on two to LANES lanes while rec_ready toggles
    for number, (mode, param) in enumerate(((READY_RANDOM, 128), (READY_RANDOM, 200),
                                            (READY_PULSE, 5))):
        sizes = [2, 3, 2, 3, 3, 3] if lanes == 3 else [2, 3, 4, 3, 4]
        plan = [("same", size, slots[index][0], slots[index][1], (number + index) % 4)
                for index, size in enumerate(sizes)]
        vectors, groups, origins = place_groups(case, plan, rows, rng)
        program_stars(case, vectors)
        case.p_ready(mode, param)
        info = case.frame(None, segments=((height, 512),), background=0, noise=0xFFF)
        case.check_status(info)
        case.wait_records(info["index"])
        case.p_ready(READY_HIGH)
        last = info
    return last


def high_groups(case, lanes):
    """Groups as above on bottom rows 607 and 611, past row 511, in frames of H = 1024.

    The stars fill the groups in index order, and one star later in the second frame, so
    that every star shares a group with the stars next to it in index order.
    """
    rng = case.rng
    height = 1024
    rows = (600, 604)
    case.configure(height=height, center=(512.0, 602.0), rate=(0, 0, 0), threshold=40)
    slots = [(row, col) for row in range(2) for col in (16, 360, 700)]
    sizes = [lanes] * 4 + [2] * 2 if lanes == 3 else [lanes] * 4
    last = None
    for number in range(2):
        plan = []
        for index, size in enumerate(sizes):
            row, col = slots[index]
            kind = ("same", "near")[(number + index) % 2]
            plan.append((kind, size, row, col, 1 + (number + index) % 3))
        order = [(star + number) % 16 for star in range(16)]
        vectors, groups, origins = place_groups(case, plan, rows, rng, order=order)
        program_stars(case, vectors)
        info = case.frame(None, segments=rows_for(height), background=0, noise=0xFFF,
                          groups=groups, spread=set(groups.values()))
        assert {window.star: (window.ox, window.oy) for window in info["windows"]} == origins
        assert all(window.last_row >> 9 & 1 for window in info["windows"])
        case.check_status(info)
        case.wait_records(info["index"])
        last = info
    return last


def case_sharing(directory, lanes):
    case = Case("sharing", 606, 6151)
    height = 16
    base_setup(case, height, rate=(0, 0, 0), lanes=lanes)
    oy = 6
    bottom = oy + 7
    # cluster A: shared word w, A ends in its first half, B in its second half
    w = 60
    cluster = [4 * w - 6, 4 * w - 5, 4 * w - 4, 4 * w - 7]
    # cluster B: staggered overlaps
    cluster += [600 + 3 * n for n in range(6)]
    # cluster C: identical windows and aligned pairs
    cluster += [800, 800, 804, 806, 809, 812]
    origins = [(ox, oy) for ox in cluster]
    vectors = [case.vector_to(ox + 3.5 + 0.2, y + 3.5 + 0.2) for ox, y in origins]
    program_stars(case, vectors)

    def spots(case, windows):
        made = case.spots_at_predictions(offset=4)(case, windows)
        # old pixels in the bank, very different from the new ones
        for col in (4 * w + 2, 4 * w + 3):
            made.append(tm.Spot.poke(col, oy - 1, 4000))
            made.append(tm.Spot.poke(col, bottom, 100))
        return made

    gaps = [(bottom, 2 * w, 60)]
    info = case.frame(spots, segments=((height, 512),), gaps=gaps)
    got = sorted((window.ox, window.oy) for window in info["windows"])
    assert got == sorted(origins), got
    case.check_status(info)
    case.wait_records(info["index"])

    # the same at half rate with random gaps
    info = case.frame(spots, segments=((height, 512),), valid=VALID_RANDOM, param=90,
                      gaps=gaps)
    case.check_status(info)
    case.wait_records(info["index"])
    sharing_groups(case, lanes)
    info = high_groups(case, lanes)
    case.h_dropchk(0, info["index"])
    case.finish()
    return case.write(directory, 1800)


def case_backpressure(directory):
    case = Case("backpressure", 707, 1877)
    height = 24
    base_setup(case, height)
    program_stars(case, scatter_stars(case, 16, (40, 980), (6, height - 5), case.rng))
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),))
    case.check_status(info)
    case.wait_records(info["index"])

    # records held across the frame change; some windows must drop
    case.p_ready(READY_LOW)
    first = None
    for number in range(2):
        info = case.frame(case.spots_at_predictions(), segments=((height, 512),),
                          optional=True)
        if first is None:
            first = info["index"]
        case.check_status(info)
    case.p_idle(700)
    case.p_ready(READY_RANDOM, 128)
    case.p_idle(3000)
    case.p_ready(READY_HIGH)
    case.p_idle(600)
    mark = case.pixel_mark()
    case.wait_host_for(mark)
    case.h_dropchk(0, info["index"])
    case.h_wr(tm.ADDR_DROP_COUNT, 0x1234)
    case.h_rd(tm.ADDR_DROP_COUNT)

    # deadline drop: rec_ready low through one frame of 16 windows on one row
    vectors = [case.vector_to(30 + 60 * star + 3.5, 12.5) for star in range(16)]
    program_stars(case, vectors)
    case.p_ready(READY_LOW)
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),), optional=True)
    case.check_status(info)
    case.p_idle(800)
    case.p_ready(READY_HIGH)
    case.p_idle(400)
    mark = case.pixel_mark()
    case.wait_host_for(mark)
    case.h_dropchk(info["index"], info["index"])

    first = info["index"]
    for number in range(CONTEST_FRAMES):
        info = contest_frame(case, number)
    case.h_dropchk(first, info["index"])
    for number in range(PAIR_FRAMES):
        info = pair_frame(case, number)
    case.h_dropchk(first, info["index"])
    for number in range(HALF_FRAMES):
        info = half_frame(case, number)
    case.h_dropchk(first, info["index"])
    for number, (kind, share, delta) in enumerate(RACE_FRAMES):
        info = race_frame(case, number, kind, share, delta)
    case.h_dropchk(first, info["index"])
    held_setup(case)
    for changes in HELD_CHANGES:
        info = held_frames(case, changes)
    case.h_dropchk(first, info["index"])
    case.finish()
    return case.write(directory, 6000)


# writes before each frame that follows the held one
HELD_CHANGES = (
    ({tm.ADDR_GATE_LIMIT: 0}, {}),
    ({tm.ADDR_THRESHOLD: 250}, {}),
    ({tm.ADDR_THRESHOLD: 250, tm.ADDR_GATE_LIMIT: 0}, {tm.ADDR_THRESHOLD: 10},
     {tm.ADDR_GATE_LIMIT: 2000}, {tm.ADDR_THRESHOLD: 900, tm.ADDR_GATE_LIMIT: 40}, {},
     {tm.ADDR_THRESHOLD: 250, tm.ADDR_GATE_LIMIT: 0}),
)
HELD_ROWS = 10
HELD_BEATS = 100
HELD_ORIGINS = {star: (880 + 8 * star, 0) for star in range(16)}
HELD_THRESHOLD = 50
HELD_GATE_LIMIT = 300


def held_setup(case):
    """Sixteen windows side by side on bottom row 7, from column 880 on."""
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 0), threshold=HELD_THRESHOLD,
                   gate_limit=HELD_GATE_LIMIT)
    program_stars(case, [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
                         for ox, oy in HELD_ORIGINS.values()])


def held_restore(case):
    case.h_wr(tm.ADDR_THRESHOLD, HELD_THRESHOLD)
    case.h_wr(tm.ADDR_GATE_LIMIT, HELD_GATE_LIMIT)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0xFFFF)


def held_frames(case, changes):
    """Records of 16 windows held back over later frames that change THRESHOLD and GATE_LIMIT.

    rec_ready is low from the first beat of the frame until every later frame has been
    sent. Rows 8 to 11 and the later frames have rows of 100 beats, which never reach
    the windows, so no window may drop, and each record must carry the threshold and the
    gate limit of its own frame. The later frames predict nothing.
    """
    held_restore(case)
    case.sync_host()
    case.p_ready(READY_LOW)
    held = case.frame(case.spots_at_predictions(), segments=((8, 512), (4, HELD_BEATS)))
    got = {window.star: (window.ox, window.oy) for window in held["windows"]}
    assert got == HELD_ORIGINS, got
    case.check_status(held)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0)
    for values in changes:
        for addr, value in values.items():
            case.h_wr(addr, value)
        info = case.frame(None, segments=((HELD_ROWS, HELD_BEATS),), status_cycles=START_CYCLES)
    case.p_ready(READY_HIGH)
    case.wait_records(held["index"])
    return info


CONTEST_FRAMES = 16
CONTEST_GAP_BEAT = 100
CONTEST_GAP = 400
CONTEST_RELEASE = 100


def contest_frame(case, number):
    """Windows of two bottom rows queued behind held records, released in a pix_valid gap.

    Eleven windows on rows 7 and 8 fill the output register, the record FIFO, the dividers
    and the lanes while rec_ready is low, and one window on row 9 and four on row 10 wait.
    rec_ready rises in a gap after beat 100 of row 10, when the row-10 windows have all
    their words. Row 10 reaches the row-9 window's first word 100 cycles after the gap, so
    none of the five may drop.
    """
    height = 16
    rows = 11
    star_a = number % 16
    stars_b = [(number + offset) % 16 for offset in (11, 13, 5, 7)]
    fillers = [star for star in range(16) if star != star_a and star not in stars_b]
    origins = {star_a: (400 + number % 4, 2)}
    for n, star in enumerate(stars_b):
        origins[star] = (16 + 40 * n + (number + n) % 4, 3)
    for n, star in enumerate(fillers):
        origins[star] = (40 + 80 * n + n % 4, n % 2)
    if number == 0:
        case.configure(height=height, center=(512.0, 8.0), rate=(0, 0, 0), threshold=40)
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
               for ox, oy in (origins[star] for star in range(16))]
    program_stars(case, vectors)
    case.sync_host()
    case.p_ready(READY_DELAYED, (rows - 1) * 512 + CONTEST_GAP_BEAT + CONTEST_RELEASE)
    ready_step = len(case.pix)
    info = case.frame(None, segments=((rows, 512),), background=0, noise=0xFFF,
                      gaps=[(rows - 1, CONTEST_GAP_BEAT, CONTEST_GAP)], optional=set(fillers))
    # the countdown must start with the frame's first beat
    assert case.pix[ready_step] >> 224 == P_FRAME
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, got
    assert all(ox + 7 < 2 * CONTEST_GAP_BEAT for ox, oy in origins.values() if oy == 3)
    assert origins[star_a][0] >> 2 >= CONTEST_GAP_BEAT // 2 + 50
    case.check_status(info)
    case.wait_records(info["index"])
    case.p_ready(READY_HIGH)
    return info


PAIR_FRAMES = 4
PAIR_GAP_BEAT = 100


def pair_frame(case, number):
    """Windows at the same columns on bottom rows 10 and 11, held back together.

    Eleven windows on rows 7 and 8 hold the lanes as in the frames above. Row 11 stops
    after beat 100 for 400 cycles and rec_ready rises 100 cycles into the gap, when the
    row-10 windows are still readable and the row-11 windows are not. A read of a row-10
    window that also served a row-11 window would give the latter rows 3 to 10. Frames of
    12 and 13 rows alternate, so that rows 10 and 11 fall on both parities of the row count
    since reset.
    """
    rows = 12 + number % 2
    gap_row = 11
    lead = [(number + offset) % 16 for offset in (0, 3, 6, 9, 12)]
    fillers = [star for star in range(16) if star not in lead]
    near, upper, lower, upper_next, lower_next = lead
    align = number
    origins = {near: (212 + (align + 1) % 4, 3),
               upper: (300 + align, 3), lower: (300 + align, 4),
               upper_next: (420 + (align + 2) % 4, 3), lower_next: (424 + (align + 2) % 4, 4)}
    for n, star in enumerate(fillers):
        origins[star] = (40 + 80 * n + n % 4, n % 2)
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
               for ox, oy in (origins[star] for star in range(16))]
    program_stars(case, vectors)
    case.sync_host()
    case.p_ready(READY_DELAYED, gap_row * 512 + PAIR_GAP_BEAT + CONTEST_RELEASE)
    ready_step = len(case.pix)
    info = case.frame(None, segments=((rows, 512),), background=0, noise=0xFFF,
                      gaps=[(gap_row, PAIR_GAP_BEAT, CONTEST_GAP)], optional=set(fillers))
    assert case.pix[ready_step] >> 224 == P_FRAME
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, got
    assert all(ox >= 2 * PAIR_GAP_BEAT + 8 for ox, oy in origins.values() if oy >= 3)
    case.check_status(info)
    case.wait_records(info["index"])
    case.p_ready(READY_HIGH)
    return info


HALF_FRAMES = 4


def half_frame(case, number):
    """A row-10 window behind held records, after row 11 has written a lone first half.

    Row 11 stops after the first half of word w for 400 cycles, and a row-11 window whose
    last pixel lies in that half has the half written alone. The row-10 window at column
    4w + 2 needs only the second half of word w, which still holds row 3, so it is read in
    the gap when rec_ready rises and its record is required. A second row-10 window starts
    at column 4w or 4w + 1, which the half has overwritten, so it may drop but must not
    give a record with row 11's pixel. The lanes are held as in the frames above.
    """
    rows = 12 + number % 2
    gap_row = 11
    w = 60 + 8 * number
    kept, hit, lone, late_a, late_b = [(number + offset) % 16 for offset in (0, 5, 10, 3, 8)]
    fillers = [star for star in range(16) if star not in (kept, hit, lone, late_a, late_b)]
    origins = {kept: (4 * w + 2, 3),
               hit: (4 * w + (1, 0, 1, 0)[number], 3),
               lone: (4 * w - 7 + (0, 1, 1, 0)[number], 4),
               late_a: (600 + number, 3), late_b: (700 + number, 4)}
    for n, star in enumerate(fillers):
        origins[star] = (40 + 80 * n + n % 4, n % 2)
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
               for ox, oy in (origins[star] for star in range(16))]
    program_stars(case, vectors)

    # the top row's old pixels and row 11's new ones differ in both halves of word w
    pokes = []
    for col in range(4 * w, 4 * w + 4):
        pokes.append(tm.Spot.poke(col, 3, 4000))
        pokes.append(tm.Spot.poke(col, gap_row, 100))

    def spots(case, windows):
        return list(pokes)

    case.sync_host()
    case.p_ready(READY_DELAYED, gap_row * 512 + 2 * w + CONTEST_RELEASE)
    ready_step = len(case.pix)
    info = case.frame(spots, segments=((rows, 512),), background=0, noise=0xFFF,
                      gaps=[(gap_row, 2 * w, CONTEST_GAP)], optional=set(fillers) | {hit})
    assert case.pix[ready_step] >> 224 == P_FRAME
    windows = {window.star: window for window in info["windows"]}
    got = {star: (window.ox, window.oy) for star, window in windows.items()}
    assert got == origins, got

    # the lone half covers the last pixel of the row-11 window, and of the row-10 windows
    # it reaches only the one that may drop
    half = (4 * w, 4 * w + 1)
    assert windows[lone].last_col in half
    assert not windows[kept].overwritten_by(gap_row, *half)
    assert windows[hit].overwritten_by(gap_row, *half)
    assert not windows[late_a].overwritten_by(gap_row, 0, 4 * w + 1)
    image = info["image"]
    pixels = image.window(windows[hit].ox, windows[hit].oy)
    for col in half:
        if col >= windows[hit].ox:
            pixels[0][col - windows[hit].ox] = image.pixel(gap_row, col)
    stale = tm.make_record(hit, windows[hit].frame, windows[hit].ox, windows[hit].oy,
                           windows[hit].px, windows[hit].py,
                           tm.centroid_sums(pixels, windows[hit].threshold),
                           windows[hit].gate_limit)
    assert stale != windows[hit].record(image)
    case.check_status(info)
    case.wait_records(info["index"])
    case.p_ready(READY_HIGH)
    return info




# kind, column of the sharer in word w, rec_ready delay after row 11's beat 2w
RACE_FRAMES = ([("half", 1, delta) for delta in range(-13, -5)]
               + [("half", 0, delta) for delta in range(-6, 2)]
               + [("half", None, delta) for delta in range(-10, -2)]
               + [("word", None, delta) for delta in range(-8, 2)]
               + [("resume", None, delta) for delta in range(-8, 2)]
               + [("lone", None, delta) for delta in range(-4, 1)]
               + [("early", None, delta) for delta in range(-11, -6)])


def race_frame(case, number, kind, share, delta, stars_from=None):
    """Row-10 windows that get their lanes while row 11 writes word w over their top row.

    The lanes are held as in the frames above, and rec_ready rises `delta` cycles after
    row 11's beat 2w, so that the first read of word w meets the write of that word. In
    the "half" frames row 11 stops after that beat and the first half of word w is written
    alone for a row-11 window ending in it. The row-10 window at column 4w + 2 needs only
    the second half and must give its record. A second row-10 window at 4w + `share`
    shares its read of word w and may drop, or reads elsewhere when `share` is None. In
    the "word" frames row 11 stops after the whole of word w, and a row-10 window starting
    in it may drop. The "resume" frames stop row 11 before word w instead and count `delta`
    from the end of the gap, so that the write of word w meets reads that had every cycle
    in the gap. A lane freed by a drop goes to a window that must give its record.

    The "lone" frames are "half" frames whose delays put the selection of the window at
    4w + 2 one cycle before the lone first half of word w is written, while its first read
    is chosen but not yet requested. The "early" frames add a row-10 window at 4w - 12 whose first read is
    requested in the cycle in which row 11 writes that word over it, so it may drop.
    """
    rows = 12 + number % 2
    gap_row = 11
    w = 60 + 2 * (number % 16)
    align = number % 4
    if stars_from is None:
        stars_from = number
    first, second, third, late_a, late_b = [(stars_from + offset) % 16
                                            for offset in (0, 5, 10, 3, 8)]
    origins = {late_a: (600 + align, 3), late_b: (700 + align, 4)}
    if kind in ("half", "lone", "early"):
        hit = second if share is not None or kind == "early" else None
        origins[first] = (4 * w + 2, 3)
        origins[third] = (4 * w - 7 + align // 2, 4)
        if kind == "early":
            origins[second] = (4 * w - 12, 3)
        elif share is None:
            origins[second] = (4 * w + 40 + align, 3)
        else:
            origins[second] = (4 * w + share, 3)
        gap_beat = 2 * w
        written = 4 * w + 1
    else:
        hit = first
        origins[first] = (4 * w + align, 3)
        origins[second] = (4 * w + 160 + align, 3)
        origins[third] = (500 + align, 3)
        gap_beat = 2 * w + 1 if kind == "word" else 2 * w - 1
        written = 4 * w + 3
    fillers = [star for star in range(16) if star not in origins]
    for n, star in enumerate(fillers):
        origins[star] = (40 + 80 * n + n % 4, n % 2)
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
               for ox, oy in (origins[star] for star in range(16))]
    program_stars(case, vectors)

    # the top row's old pixels and row 11's new ones differ in both halves of word w
    pokes = []
    for col in range(4 * w, 4 * w + 4):
        pokes.append(tm.Spot.poke(col, 3, 4000))
        pokes.append(tm.Spot.poke(col, gap_row, 100))

    def spots(case, windows):
        return list(pokes)

    case.sync_host()
    resume = CONTEST_GAP if kind == "resume" else 0
    case.p_ready(READY_DELAYED, gap_row * 512 + 2 * w + resume + delta)
    ready_step = len(case.pix)
    info = case.frame(spots, segments=((rows, 512),), background=0, noise=0xFFF,
                      gaps=[(gap_row, gap_beat, CONTEST_GAP)],
                      optional=set(fillers) | {hit} - {None})
    assert case.pix[ready_step] >> 224 == P_FRAME
    windows = {window.star: window for window in info["windows"]}
    got = {star: (window.ox, window.oy) for star, window in windows.items()}
    assert got == origins, got

    # row 11 before its gap reaches only the window that may drop, and a record read
    # after that write would differ from the model's
    for star, window in windows.items():
        if star not in fillers:
            assert window.overwritten_by(gap_row, 0, written) == (star == hit), star
    if hit is not None:
        image = info["image"]
        target = windows[hit]
        pixels = image.window(target.ox, target.oy)
        for col in range(target.ox, min(written, target.ox + 7) + 1):
            pixels[0][col - target.ox] = image.pixel(gap_row, col)
        stale = tm.make_record(hit, target.frame, target.ox, target.oy, target.px, target.py,
                               tm.centroid_sums(pixels, target.threshold), target.gate_limit)
        assert stale != target.record(image)
    case.check_status(info)
    case.wait_records(info["index"])
    case.p_ready(READY_HIGH)
    return info

def rows_for(total, head=8, tail=0, extra=()):
    """Row layout with full rows under every window and one-beat rows elsewhere.

    Full runs closer than nine rows are merged, so that a bank holding a window row is
    only overwritten by a one-beat row (word 0) before the window has been read.
    """
    def layout(windows):
        spans = [(0, head), (total - tail, total)] if tail else [(0, head)]
        spans += [(window.oy, window.oy + 8) for window in windows]
        spans += list(extra)
        spans = sorted((max(0, a), min(total, b)) for a, b in spans if b > a)
        merged = []
        for first, end in spans:
            if merged and first - merged[-1][1] < 9:
                merged[-1] = (merged[-1][0], max(merged[-1][1], end))
            else:
                merged.append((first, end))
        segments = []
        row = 0
        for first, end in merged:
            if first > row:
                segments.append((first - row, 1))
            segments.append((end - max(first, row), 512))
            row = end
        if row < total:
            segments.append((total - row, 1))
        return segments
    return layout


def geometry_spots(case, windows):
    return [tm.Spot((window.px + 32) >> 6, (window.py + 32) >> 6, 2500) for window in windows]


def case_geometry(directory):
    case = Case("geometry", 808, 3779)
    rng = case.rng
    height = 1024
    case.h_lanes()
    # spot and prediction at 100.0, 100.5 and 100.75 on each axis (review R7)
    centres = [(100.0, 100.5), (100.5, 100.75), (100.75, 100.0)]
    first = None
    for cx, cy in centres:
        case.configure(height=height, center=(cx, cy), rate=(0, 0, 0), threshold=25,
                       gate_limit=64)
        # boresight star and one star in each quadrant (review R6)
        vectors = [(0, 0, 32767)]
        for sx, sy in ((1, 1), (-1, 1), (-1, -1), (1, -1)):
            vectors.append(case.vector_to(cx + sx * rng.uniform(20, 60),
                                          cy + sy * rng.uniform(12, 13)))
        # off the frame, and z below 0.5 (STAR_STATUS)
        vectors.append(case.vector_to(-30, cy))
        vectors.append(case.vector_to(cx, -20))
        vectors.append(case.vector_to(1030, cy))
        vectors.append((0, 0, 16383))
        vectors.append((3000, 0, -32768))
        # the limits of measurement: z = 0.5, OX = 0, -1, 1016, 1017 and OY = -1
        vectors.append((0, 0, 16384))
        vectors.append(case.vector_to(3.1, cy + 0.3))
        vectors.append(case.vector_to(2.9, cy - 0.3))
        vectors.append(case.vector_to(1019.9, cy + 0.2))
        vectors.append(case.vector_to(1020.1, cy - 0.2))
        vectors.append(case.vector_to(cx + 20, 2.9))
        program_stars(case, vectors)
        case.h_wr(tm.ADDR_STAR_ENABLE, (1 << len(vectors)) - 1)
        info = case.frame(geometry_spots, segments=rows_for(int(cy) + 30))
        if first is None:
            first = info["index"]
        stars = sorted(window.star for window in info["windows"])
        assert stars == [0, 1, 2, 3, 4, 10, 11, 13], stars
        origins = {window.star: (window.ox, window.oy) for window in info["windows"]}
        assert origins[11][0] == 0 and origins[13][0] == 1016
        case.check_status(info)
        case.wait_records(info["index"])
        case.h_rd(tm.ADDR_ERRORS)
        case.h_wr(tm.ADDR_ERRORS, 1)

    # physical rotation: +0.001 rad about y moves the boresight star to -x
    case.configure(height=height, center=(512.0, 100.5), rate=(0, 2097, 0), interval=0x8000,
                   threshold=25, gate_limit=64, enable=1)
    case.write_vector(0, (0, 0, 32767))
    info = case.frame(geometry_spots, segments=rows_for(130))
    assert case.model.vectors[0] == (-134204, 0, 32767 << 12)
    window = info["windows"][0]
    # u = F x / z = -1.19992 pixels, -307.2 in 10.8, floored by the shifts
    assert window.px - 512 * 256 == -308 and window.py == 100 * 256 + 128
    case.h_waitp(info["marks"]["status"])
    case.h_rd(tm.vec_xy_addr(0), expect=(-33) & 0xFFFF)
    case.h_rd(tm.vec_z_addr(0), expect=32767)
    case.wait_records(info["index"])

    # S = 0 gives a nosig record
    case.h_wr(tm.ADDR_THRESHOLD, 4000)
    case.h_wr(tm.ADDR_STAR_ENABLE, 3)
    case.write_vector(1, case.vector_to(700, 120))
    info = case.frame(geometry_spots, segments=rows_for(130))
    assert len(info["records"]) == 2 and all(record & 1 for _, record in info["records"])
    case.wait_records(info["index"])

    # a pixel at exactly background + THR is left out, one above it counts, and a
    # residual of exactly GATE_LIMIT leaves the gate clear
    seed = 4242
    case.configure(height=height, center=(512.0, 100.5), rate=(0, 0, 0), threshold=40,
                   gate_limit=200, enable=0x1F)
    program_stars(case, [case.vector_to(200.3 + 150 * star, 100.5 + 6 * (star % 2))
                         for star in range(5)])

    def exact_spots(case, windows):
        # stars 0 and 1: a spot with pixels at and just above the threshold; stars 2 to 4:
        # one or two pixels above it alone, so that the quotients are exact
        spots = [tm.Spot((window.px >> 6) + 3, (window.py >> 6) - 2, 1500)
                 for window in windows if window.star < 2]
        image = tm.Image(seed, 180, 0x3F, spots)
        for window in windows:
            pixels = image.window(window.ox, window.oy)
            border = sum(pixels[j][i] for j in range(8) for i in range(8)
                         if j in (0, 7) or i in (0, 7))
            level = ((border * 2341) >> 16) + window.threshold
            if window.star < 2:
                spots.append(tm.Spot.poke(window.ox + 1, window.oy + 6, level))
                spots.append(tm.Spot.poke(window.ox + 6, window.oy + 1, level + 1))
            elif window.star < 4:
                spots.append(tm.Spot.poke(window.ox + window.star, window.oy + 4, level + 100))
            else:
                spots.append(tm.Spot.poke(window.ox + 2, window.oy + 5, level + 77))
                spots.append(tm.Spot.poke(window.ox + 3, window.oy + 6, level + 77))
        return spots

    trial = clone(case)
    trial_info = trial.frame(exact_spots, segments=rows_for(130), seed=seed)
    fields = tm.decode_record(trial_info["records"][0][1])
    window = trial_info["records"][0][0]
    limit = max(abs(fields["x"] - window.px), abs(fields["y"] - window.py))
    case.h_wr(tm.ADDR_GATE_LIMIT, limit)
    info = case.frame(exact_spots, segments=rows_for(130), seed=seed)
    assert info["records"][0][1] & 2 == 0
    assert tm.decode_record(info["records"][1][1])["gate"] == 1
    for window, record in info["records"][2:]:
        fields = tm.decode_record(record)
        assert (fields["x"] - window.ox * 256) % 128 == 0 and (fields["y"] - window.oy * 256) % 128 == 0
    case.wait_records(info["index"])
    case.h_dropchk(first, info["index"])
    case.h_rd(tm.ADDR_ERRORS)
    case.finish()
    return case.write(directory, 2000)


def case_frames(directory):
    case = Case("frames", 909, 5003)
    rng = case.rng
    case.h_lanes()

    # H = 1001 with windows on the last row, back to back into H = 1024
    height = 1001
    case.configure(height=height, center=(512.0, 990.0), rate=(300, -200, 500))
    vectors = [case.vector_to(30 + 62 * star + rng.uniform(0, 3), 996.9)
               for star in range(12)]
    vectors += [case.vector_to(1019.9, 996.9), case.vector_to(980.2, 989.4),
                case.vector_to(512.3, 990.1), case.vector_to(100.7, 992.6)]
    program_stars(case, vectors)
    info = case.frame(case.spots_at_predictions(), segments=rows_for(height, tail=8))
    assert sum(window.oy == height - 8 for window in info["windows"]) >= 12
    assert any(window.ox == 1016 for window in info["windows"])
    case.check_status(info)
    case.h_wr(tm.ADDR_HEIGHT, 1024)
    case.h_wr(tm.ADDR_CENTER_Y, 1010 * 256)
    case.h_wr(tm.ADDR_THRESHOLD, 45)
    case.h_wr(tm.ADDR_GATE_LIMIT, 150)
    for star in range(12):
        case.write_vector(star, case.vector_to(30 + 62 * star + rng.uniform(0, 3), 1019.6))
    case.write_vector(12, case.vector_to(1019.6, 1019.6))
    # OY = H - 7 is not measured
    case.write_vector(13, case.vector_to(500.5, 1020.2))
    first = info["index"]

    # H = 1024 with a window on the bottom-right corner, ended by the next pix_sof
    info = case.frame(case.spots_at_predictions(), segments=rows_for(1024, tail=8))
    assert any(window.ox == 1016 and window.oy == 1016 for window in info["windows"])
    assert case.model.star_status >> 13 & 1
    case.check_status(info)
    case.h_wr(tm.ADDR_HEIGHT, 64)
    case.h_wr(tm.ADDR_CENTER_Y, 32 * 256)
    vectors = scatter_stars(case, 15, (40, 980), (4, 59), rng)
    vectors.append(case.vector_to(403.6, 19.6))
    program_stars(case, vectors)

    # a frame that ends early: windows whose bottom row does not come are dropped, while
    # star 15, whose bottom row is cut short by the next pix_sof, takes old pixels
    info = case.frame(case.spots_at_predictions(),
                      segments=((20, 512), (1, 520), (2, 512), (1, 202)), sol_first=False)
    assert any(window.star == 15 and window.ox == 400 and window.oy == 16
               for window, _ in info["records"])
    assert info["drops"] > 0
    case.check_status(info)
    case.h_wr(tm.ADDR_HEIGHT, 1020)
    case.h_wr(tm.ADDR_CENTER_Y, 1000 * 256)
    case.set_rate(0, 0, 0)
    program_stars(case, [case.vector_to(40 + 61 * star + rng.uniform(0, 3), 1015.5)
                         for star in range(16)])

    # H = 1020, then a short frame straight after its last pixel
    info = case.frame(case.spots_at_predictions(), segments=rows_for(1020, tail=8))
    case.check_status(info)
    case.h_wr(tm.ADDR_HEIGHT, 16)
    case.h_wr(tm.ADDR_CENTER_Y, 8 * 256)
    vectors = scatter_stars(case, 14, (40, 560), (4, 11), rng)
    # windows over a row of 300 beats: columns from 600 on are those of row 2
    vectors += [case.vector_to(599.7, 9.4), case.vector_to(640.2, 8.6)]
    program_stars(case, vectors)
    info = case.frame(case.spots_at_predictions(), segments=((10, 512), (1, 300), (5, 512)))
    assert sum(window.oy <= 10 <= window.oy + 7 and window.ox + 7 >= 600
               for window in info["windows"]) == 2
    case.check_status(info)
    case.wait_records(info["index"])
    case.h_dropchk(first, info["index"])
    case.h_rd(tm.ADDR_ERRORS)
    case.h_wr(tm.ADDR_ERRORS, 0)
    case.h_rd(tm.ADDR_ERRORS, expect=1)
    case.h_wr(tm.ADDR_ERRORS, 1)
    case.h_rd(tm.ADDR_ERRORS)
    case.finish()
    return case.write(directory, 1200)


def tracked_reject(star):
    # a second vector word without its first is rejected and counted, so a repeat shows
    return tm.vec_z_addr(star) | 1 << 12 | XF_TRACK << 24, 0xABCD0000 | star


def case_resets(directory):
    case = Case("resets", 1111, 6637)
    rng = case.rng
    height = 24
    base_setup(case, height)
    vectors = scatter_stars(case, 16, (40, 980), (4, height - 5), rng)
    program_stars(case, vectors)

    # fabric reset alone in mid-traffic: the core goes on
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),))
    case.check_status(info)
    case.h_rd(tm.ADDR_ID)
    case.h_rd(tm.ADDR_ID)
    case.h_fabric_reset()
    case.h_rd(tm.ADDR_FRAME)
    case.check_registers()
    case.wait_records(info["index"])

    # core reset alone in mid-frame with the bus busy, pixels going on
    info = case.frame(case.spots_at_predictions(), segments=((13, 512),))
    case.h_idle(5)
    for _ in range(8):
        case.h_rd(tm.ADDR_ID, resp=RESP_ANY)
        addr, data = tracked_reject(3)
        case.host_op(H_WR, addr & 0xFFF | 2 << 16 | RESP_ANY << 20 | XF_TRACK << 24, data, 0)
    case.p(P_RSTN, CORE_RESET_CYCLES)
    case.after_core_reset()
    # a frame start during the reset is ignored, and so are the rows up to the next one
    case.p(P_ROWS, 1, 4, VALID_FULL, 0)
    case.p(P_FRAME, info["index"], 1)
    case.p(P_ROWS, 1, 5, VALID_FULL, 0)
    case.p_idle(20)
    case.p(P_ROWS, 2, 512, VALID_FULL, 0)
    case.p_idle(30)
    mark = case.pixel_mark()
    case.h_waitp(mark)
    case.h_sync()
    case.h_rejchk()
    case.check_registers()
    for addr in (tm.ADDR_DROP_COUNT, tm.ADDR_ERRORS, tm.ADDR_STAR_STATUS, tm.vec_xy_addr(3),
                 tm.vec_z_addr(3)):
        case.h_rd(addr)

    # afterwards the model holds again
    base_setup(case, height)
    program_stars(case, vectors)
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),))
    case.check_status(info)
    case.wait_records(info["index"])

    # both together at the minimum lengths, from traffic
    info = case.frame(case.spots_at_predictions(), segments=((12, 512),))
    case.p_ready(READY_RANDOM, 100)
    for _ in range(3):
        case.h_rd(tm.ADDR_ID)
        addr, data = tracked_reject(5)
        case.host_op(H_WR, addr & 0xFFF | 2 << 16 | RESP_OKAY << 20 | XF_TRACK << 24, data, 0)
    addr, data = tracked_reject(6)
    case.host_op(H_XRST, addr, data, 2, RST_BOTH, tm.ADDR_ID, 0, tm.ID_VALUE)
    case.after_core_reset()
    case.p(P_ROWS, 12, 512, VALID_FULL, 0)
    mark = case.pixel_mark()
    case.h_waitp(mark)
    case.h_rejchk()
    case.check_registers()
    case.p_ready(READY_HIGH)

    # each reset alone at its minimum length in every cycle of a read and a write
    for which in (RST_FABRIC, RST_CORE):
        for offset in range(-1, 12):
            for write in (1, 0):
                if write:
                    first = tracked_reject(7)
                    follow = (tm.ADDR_ID, 0)
                else:
                    first = (tm.ADDR_ID, 0)
                    follow = tracked_reject(8)
                case.host_op(H_XRST, first[0], first[1], offset, which, follow[0], follow[1],
                             tm.ID_VALUE)
                if which == RST_CORE:
                    case.model.reset_core()
                case.h_rejchk()
                case.h_rd(tm.ADDR_HEIGHT)
                case.h_rejchk()
            # the other parity of completed transfers
            case.h_rd(tm.ADDR_ID)

    # a transfer in the first cycle after hresetn, alone and with rst_n released around
    # its address phase
    for number, write in enumerate((1, 0, 1, 0)):
        release_after_fabric_reset(case, write, RST_FABRIC, 0, 0x2100 + number)
    for write in (1, 0):
        for number, offset in enumerate(RELEASE_OFFSETS):
            release_after_fabric_reset(case, write, RST_BOTH, offset, 0x3100 + number)

    case.check_registers()
    base_setup(case, height)
    program_stars(case, vectors)
    info = case.frame(case.spots_at_predictions(), segments=((height, 512),))
    case.check_status(info)
    case.wait_records(info["index"])
    case.h_dropchk(info["index"], info["index"])
    case.finish()
    return case.write(directory, 1500)


# rst_n released this long after the address phase, in ps
RELEASE_OFFSETS = range(-18000, 60001, 2000)


def release_after_fabric_reset(case, write, which, offset, data):
    """hresetn for three cycles and a FOCAL transfer in the first cycle after it.

    With RST_BOTH, rst_n is low from before hresetn falls until `offset` ps after the
    address phase is sampled. A transfer sampled with rst_n low must get ERROR and leave
    FOCAL at its reset value, and FOCAL must hold the write after an OKAY.
    """
    case.h_wr(tm.ADDR_FOCAL, data ^ 0x0A50)
    if which == RST_FABRIC:
        before = case.model.read(tm.ADDR_FOCAL)[1]
        if write:
            case.model.write(tm.ADDR_FOCAL, data)
    else:
        case.after_core_reset()
        before = case.model.read(tm.ADDR_FOCAL)[1]
    case.host_op(H_RELEASE, tm.ADDR_FOCAL | write << 12, data, offset, which, before)
    # with rst_n released first an OKAY is allowed, so the next write sets FOCAL again
    case.h_wr(tm.ADDR_FOCAL, data)


def clone(model):
    return copy.deepcopy(model)


def case_host(directory):
    case = Case("host", 1212, 2291)
    rng = case.rng
    model = case.model
    case.h_lanes()

    # reset values and the register map
    case.check_registers()
    for addr in (tm.ADDR_STAR_STATUS, tm.ADDR_DROP_COUNT, tm.ADDR_ERRORS):
        case.h_rd(addr)
    for addr in tm.RW_MASKS:
        for value in (M32, 0xA5A5A5A5, 0x5A5A5A5A, rng.getrandbits(32)):
            case.h_wr(addr, value)
            case.h_rd(addr)
    case.h_wr(tm.ADDR_HEIGHT, 5)
    case.h_rd(tm.ADDR_HEIGHT)

    # ERROR cases change nothing
    for addr in (tm.ADDR_ID, tm.ADDR_FRAME, tm.ADDR_STAR_STATUS, tm.ADDR_CONFIG):
        case.h_wr(addr, M32)
        if addr != tm.ADDR_CONFIG:
            case.h_rd(addr)
    for addr in (0x048, 0x04C, 0x0FC, 0x180, 0x200, 0x7FC, 0xFFC, 0x102, 0x005, 0x02E):
        case.h_wr(addr, M32)
        case.h_rd(addr)
    for size in (0, 1, 3, 4, 7):
        case.h_wr(tm.ADDR_THRESHOLD, 0x123, size=size)
        case.h_rd(tm.ADDR_THRESHOLD, size=size)
    case.h_rd(tm.ADDR_THRESHOLD)
    case.h_wr(tm.vec_xy_addr(2), 0x11112222, size=1)
    case.h_wr(tm.vec_z_addr(2), 0x00003333)
    case.h_rd(tm.ADDR_REJECT_COUNT)

    # idle, busy, another slave's transfers, pipelined and SEQ transfers
    case.h_trans(0, 1, 4)
    case.h_trans(1, 1, 3)
    case.h_trans(2, 0, 2)
    case.h_foreign(3)
    case.h_wr(tm.ADDR_FOCAL, 0x3344)
    case.h_foreign(0)
    case.h_rd(tm.ADDR_FOCAL)
    case.h_foreign(5)
    case.h_rd(tm.ADDR_FOCAL, flags=XF_SEQ)
    for addr in (tm.ADDR_CENTER_X, tm.ADDR_CENTER_Y, tm.ADDR_INTERVAL):
        case.h_wr(addr, rng.getrandbits(32), flags=XF_SEQ)
    for addr in (tm.ADDR_CENTER_X, tm.ADDR_CENTER_Y, tm.ADDR_INTERVAL):
        case.h_rd(addr, flags=XF_SEQ)
    case.h_wr(tm.ADDR_GATE_LIMIT, 0x1111)
    case.h_wr(tm.ADDR_GATE_LIMIT, 0x2222, idle=1)
    case.h_rd(tm.ADDR_GATE_LIMIT, idle=2)

    # staged rate
    case.h_wr(tm.ADDR_RATE_XY, 0x12348765)
    case.h_rd(tm.ADDR_RATE_XY)
    case.h_wr(tm.ADDR_RATE_Z, 0xFFFF8001)
    case.h_rd(tm.ADDR_RATE_XY)
    case.h_rd(tm.ADDR_RATE_Z)
    case.h_wr(tm.ADDR_RATE_Z, 0x00000777)
    case.h_rd(tm.ADDR_RATE_XY)
    case.h_rd(tm.ADDR_RATE_Z)

    # staged vectors, tags and rejects at FRAME = 0
    case.write_vector(4, (100, -200, 30000))
    case.h_rd(tm.vec_xy_addr(4))
    case.h_rd(tm.vec_z_addr(4))
    case.write_vector(4, (1, 2, 3), tag=1)
    case.h_wr(tm.vec_xy_addr(5), 0x7FFF8000)
    case.h_wr(tm.vec_z_addr(6), 0x00001000)
    case.h_wr(tm.vec_z_addr(5), 0x00001000)
    case.h_rd(tm.vec_xy_addr(5))
    case.h_rd(tm.vec_xy_addr(4))
    case.h_rd(tm.ADDR_REJECT_COUNT)
    case.h_wr(tm.ADDR_REJECT_COUNT, 0)
    case.h_rd(tm.ADDR_REJECT_COUNT)
    for star in range(16):
        case.h_rd(tm.vec_xy_addr(star))
        case.h_rd(tm.vec_z_addr(star))

    # frames of one beat: FRAME steps, stale tags are rejected
    tiny = ((1, 1),)
    settle = SETTLE_CYCLES
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 0), enable=0x0010)
    case.write_vector(4, case.vector_to(500.0, 8.0))
    info = case.frame(None, segments=tiny, status_cycles=settle)
    case.check_status(info)
    case.write_vector(4, case.vector_to(400.0, 6.0), tag=model.frame - 1)
    case.h_rd(tm.ADDR_REJECT_COUNT)
    case.h_rd(tm.vec_xy_addr(4))
    case.write_vector(4, case.vector_to(400.0, 6.0))
    case.h_rd(tm.vec_xy_addr(4))
    case.h_rd(tm.ADDR_REJECT_COUNT)
    # HEIGHT below 16 acts as 16: OY = 9 is out, OY = 8 is in
    case.h_wr(tm.ADDR_HEIGHT, 3)
    case.write_vector(5, case.vector_to(600.0, 12.5))
    case.write_vector(6, case.vector_to(620.0, 11.5))
    case.h_wr(tm.ADDR_STAR_ENABLE, 0x0070)
    info = case.frame(None, segments=tiny, status_cycles=settle)
    assert model.star_status == 0x0020, hex(model.star_status)
    case.check_status(info)
    case.h_rd(tm.ADDR_ERRORS)
    # ENABLE off: FRAME steps, nothing is predicted
    case.h_wr(tm.ADDR_CTRL, 0)
    info = case.frame(None, segments=tiny, status_cycles=settle)
    case.check_status(info)
    case.h_wr(tm.ADDR_CTRL, 1)
    case.h_wr(tm.ADDR_DROP_COUNT, 0)

    # slow rotation keeps accumulating: 1.2e-5 rad a frame about y
    case.h_wr(tm.ADDR_HEIGHT, 16)
    case.h_wr(tm.ADDR_INTERVAL, 6554)
    case.set_rate(0, 126, 0)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0x0100)
    case.write_vector(8, (0, 0, 32767))
    drop_first = len(case.frames)
    for _ in range(12):
        info = case.frame(None, segments=tiny, status_cycles=settle)
        case.h_rd(tm.vec_xy_addr(8))
        case.h_rd(tm.vec_z_addr(8))
    assert model.read(tm.vec_xy_addr(8))[1] & 0xFFFF == (-5) & 0xFFFF
    case.h_dropchk(drop_first, info["index"] - 1)
    case.h_rd(tm.ADDR_ERRORS)
    case.h_wr(tm.ADDR_ERRORS, 1)
    case.h_rd(tm.ADDR_ERRORS)

    # a frame start 300 cycles after the last one restarts the predictor, and the
    # stars it had not reached are rotated once instead of twice
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 12000), interval=0x8000,
                   enable=0xFFFF)
    program_stars(case, scatter_stars(case, 16, (200, 820), (5, 11), rng))
    before = clone(model)
    info = case.frame(None, segments=tiny, status_cycles=START_CYCLES)
    case.p_idle(300 - START_CYCLES)
    info = case.frame(None, segments=tiny, status_cycles=settle)
    case.h_waitp(info["marks"]["status"])
    for star in range(16):
        angles = tm.frame_angles(*model.rate, 0x8000)
        once = tm.rotate(before.vectors[star], angles)
        twice = model.vectors[star]
        assert twice == tm.rotate(once, angles)
        values = [((x >> 12) & 0xFFFF) | ((y >> 12) & 0xFFFF) << 16 for x, y, _ in (once, twice)]
        assert values[0] != values[1]
        case.h_rdsel(tm.vec_xy_addr(star), star, values[0], M32, values[1], M32)
    case.host_op(H_PREFIX, 0, 16)
    case.h_rd(tm.ADDR_FRAME)

    # rnd() rounds: TY * Z / 2^32 = 0.75 moves x by one 28-bit step, which the readback
    # of x = 0 shows as -1, and TX = -24 moves y the same way
    case.set_rate(-24, 24, 0)
    case.h_wr(tm.ADDR_INTERVAL, 16)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0x0800)
    case.write_vector(11, (0, 0, 32767))
    for number in range(2):
        info = case.frame(None, segments=tiny, status_cycles=settle)
        if number == 0:
            assert model.vectors[11][:2] == (-1, -1)
        case.h_rd(tm.vec_xy_addr(11))
        case.h_rd(tm.vec_z_addr(11))

    # rotation saturates at both ends of the 28-bit range
    case.set_rate(0, 20972, 0)
    case.h_wr(tm.ADDR_INTERVAL, 0x8000)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0x0600)
    case.write_vector(9, (-32768, 0, 32767))
    case.write_vector(10, (32767, 0, 32767))
    info = case.frame(None, segments=tiny, status_cycles=settle)
    assert model.vectors[9][0] == -(1 << 27) and model.vectors[10][2] == (1 << 27) - 1
    for star in (9, 10):
        case.h_rd(tm.vec_xy_addr(star))
        case.h_rd(tm.vec_z_addr(star))
    case.check_status(info)

    # vector write swept across a frame start (review R2)
    star = 5
    settle = SWEEP_SETTLE_CYCLES
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 16000), interval=0x8000,
                   enable=0x003F)
    program_stars(case, scatter_stars(case, 16, (60, 960), (5, 11), rng))
    vec_a = case.vector_to(900.0, 4.6)
    vec_b = case.vector_to(300.0, 8.0)
    info = case.frame(None, segments=tiny, status_cycles=settle)
    # around the frame start both tags alternate; later only the current tag can be taken
    offsets = list(range(-40, 301))
    for step, offset in enumerate(offsets):
        tag_next = offset > 40 or step % 2 == 1
        case.write_vector(star, vec_a)
        case.h_wr(tm.ADDR_REJECT_COUNT, 0)
        before = clone(model)
        x, y, z = vec_b
        case.h_wr(tm.vec_xy_addr(star), (x & 0xFFFF) | (y & 0xFFFF) << 16, apply=False)
        case.sync_host()
        # the second word at `offset` cycles after the frame's first beat
        case.p(P_BASE)
        case.pixel_marks += 1
        case.p(P_MARK, case.pixel_marks)
        case.h_waitp(case.pixel_marks)
        tag = before.frame + 1 if tag_next else before.frame
        sof_at = max(0, -offset) + 8
        case.host_op(H_WRAT, tm.vec_z_addr(star) | 2 << 16 | RESP_OKAY << 20, (z & 0xFFFF) | tag << 16,
                     0, sof_at + offset)
        case.host_dirty = False
        info = case.frame(None, segments=tiny, status_cycles=settle, at=sof_at)
        rotated_a = model.read(tm.vec_xy_addr(star))[1]
        status_a = model.star_status
        assert status_a >> star & 1
        if tag_next:
            written = (x & 0xFFFF) | (y & 0xFFFF) << 16
            status_mask = ~(1 << star) & 0xFFFF
        else:
            probe = clone(before)
            probe.vec_stage = (star, x, y)
            assert probe.write(tm.vec_z_addr(star), (z & 0xFFFF) | tag << 16)
            probe.frame_start()
            written = probe.read(tm.vec_xy_addr(star))[1]
            assert probe.star_status == status_a & ~(1 << star)
            assert written != rotated_a
            status_mask = 0xFFFF
        # outcome 0: the write was taken, outcome 1: rejected, the old vector rotated
        case.h_waitp(info["marks"]["status"])
        case.h_rdsel(tm.ADDR_REJECT_COUNT, 0, 0, M32, 1, M32)
        case.h_rdif(tm.vec_xy_addr(star), 0, written, M32, rotated_a, M32)
        case.h_rdif(tm.ADDR_STAR_STATUS, 0, status_a & ~(1 << star), status_mask,
                    status_a, 0xFFFF)
        case.h_rd(tm.ADDR_FRAME)
        model.reject_count = 0
    case.write_vector(star, vec_a)
    case.h_wr(tm.ADDR_REJECT_COUNT, 0)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0xFFFF)
    info = case.frame(None, segments=tiny, status_cycles=SETTLE_CYCLES)
    case.check_status(info)
    case.h_rd(tm.vec_xy_addr(star))
    case.check_registers()

    # DROP_COUNT and ERRORS writes swept across a frame start, which drops the four windows
    # of the frame before and finds its one-beat row short
    settle = MEET_SETTLE_CYCLES
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 0), enable=0x000F)
    program_stars(case, scatter_stars(case, 4, (60, 960), (5, 11), rng))
    info = case.frame(None, segments=tiny, status_cycles=settle)
    waiting = len(info["windows"])
    assert waiting == 4
    for offset, (addr, data) in itertools.product(MEET_OFFSETS, ((tm.ADDR_DROP_COUNT, 0),
                                                                  (tm.ADDR_ERRORS, 1))):
        case.sync_host()
        case.p(P_BASE)
        case.pixel_marks += 1
        case.p(P_MARK, case.pixel_marks)
        case.h_waitp(case.pixel_marks)
        sof_at = max(0, -offset) + 8
        case.host_op(H_WRAT, addr | 2 << 16 | RESP_OKAY << 20, data, 0, sof_at + offset)
        case.host_dirty = False
        before = clone(model)
        info = case.frame(None, segments=tiny, status_cycles=settle, at=sof_at)
        assert len(info["windows"]) == waiting
        case.h_waitp(info["marks"]["status"])
        case.h_any(addr, meeting_outcomes(before, addr, data, waiting))
        # the model goes on as if the write had landed last, which the next read allows too
        model.count_drops(waiting)
        model.write(addr, data)
    case.h_wr(tm.ADDR_DROP_COUNT, 0)
    case.h_wr(tm.ADDR_ERRORS, 1)
    case.h_rd(tm.ADDR_DROP_COUNT)
    case.h_rd(tm.ADDR_ERRORS)
    case.finish()
    return case.write(directory, 7000)


LATE_FRAMES = 4
EARLY_NUMBER = 51
SHORT_ROWS = 40
EARLY_DELAY = -9
LATE_ROWS = 12
LATE_BEATS = 450
LATE_GAP = 400
LATE_RELEASE = 30


def late_fill_frames(case, number):
    """A window filled after a later row has written over its top row.

    In the first frame rec_ready is low and fifteen windows on rows 7 and 8 hold the
    output register, the record FIFO, the dividers and the lanes, while the window of
    star `late` at column 1000 on rows 8 to 15 waits for a lane. In the second frame only
    that star is enabled, and its new window on rows 0 to 7 needs its entry, which the
    old window still holds. Rows of 450 beats never reach the old window, so it is read
    only when rec_ready rises, in a gap after beat 2 of row 9 or row 8. After row 9 the
    new window's top row has been written over by row 8. After row 8 it is still in
    place, but the prediction comes after the row below the window's bottom row has
    begun, and such a window is dropped too.
    """
    gap_row = 9 if number < LATE_FRAMES // 2 else 8
    late = (3 + 5 * number) % 16
    column = 40 + 160 * number + number % 4
    height = 16
    fillers = [star for star in range(16) if star != late]
    origins = {late: (1000, 8)}
    for n, star in enumerate(fillers):
        origins[star] = (40 + 64 * n + n % 4, n % 2)
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
               for ox, oy in (origins[star] for star in range(16))]
    program_stars(case, vectors)
    case.sync_host()
    case.p_ready(READY_LOW)
    old = case.frame(None, segments=((height, 512),), background=0, noise=0xFFF,
                     optional=set(fillers))
    got = {window.star: (window.ox, window.oy) for window in old["windows"]}
    assert got == origins, got
    case.check_status(old)

    # the new window's top row is bright, and row 8 over it is dark
    origin = (column, 0)
    case.write_vector(late, case.vector_to(origin[0] + 3.5 + 0.1, origin[1] + 3.5 - 0.1))
    case.h_wr(tm.ADDR_STAR_ENABLE, 1 << late)
    pokes = []
    for col in range(column, column + 8):
        pokes.append(tm.Spot.poke(col, 0, 4000))
        pokes.append(tm.Spot.poke(col, 8, 100))

    def spots(case, windows):
        return list(pokes)

    case.sync_host()
    case.p_ready(READY_DELAYED, gap_row * LATE_BEATS + 2 + LATE_RELEASE)
    ready_step = len(case.pix)
    new = case.frame(spots, segments=((LATE_ROWS, LATE_BEATS),), background=0, noise=0xFFF,
                     gaps=[(gap_row, 2, LATE_GAP)], must_drop={late})
    assert case.pix[ready_step] >> 224 == P_FRAME
    windows = {window.star: window for window in new["windows"]}
    assert list(windows) == [late] and (windows[late].ox, windows[late].oy) == origin
    written = 2 * LATE_BEATS - 1 if gap_row == 9 else 3
    assert windows[late].overwritten_by(8, 0, written) == (gap_row == 9)
    assert 1000 > 2 * LATE_BEATS - 1
    case.wait_records(new["index"])
    case.p_ready(READY_HIGH)
    case.h_wr(tm.ADDR_STAR_ENABLE, 0xFFFF)
    return old, new


def case_races(directory):
    case = Case("races", 913, 2311)
    case.h_lanes(0)
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 0), threshold=40)
    first = None
    for number in range(LATE_FRAMES):
        old, new = late_fill_frames(case, number)
        if first is None:
            first = old["index"]
    case.h_dropchk(first, new["index"])

    # the "early" race frame whose first read is requested as its word is written,
    # once for every star, so that every entry's request meets that write
    for star in range(16):
        info = race_frame(case, EARLY_NUMBER, "early", None, EARLY_DELAY,
                          stars_from=(star - 5) % 16)

    # rows of one beat pass faster than the predictor, so every window is predicted
    # after the row below its bottom row and must drop
    origins = [(40 + 60 * star, star % 9) for star in range(16)]
    program_stars(case, [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1) for ox, oy in origins])
    info = case.frame(None, segments=((SHORT_ROWS, 1),), must_drop=set(range(16)),
                      status_cycles=SETTLE_CYCLES)
    got = [(window.ox, window.oy) for window in info["windows"]]
    assert got == origins, got
    assert all(window.last_row < SHORT_ROWS - 1 for window in info["windows"])
    case.check_status(info)
    case.h_dropchk(first, info["index"])
    info = arrival_frames(case)
    case.h_dropchk(first, info["index"])
    info = short_row_frames(case)
    case.h_dropchk(first, info["index"])
    held_setup(case)
    for changes, count in BEAT_RUNS:
        index = beat_run_frames(case, changes, count)
    case.h_dropchk(first, index)
    case.finish()
    return case.write(directory, 6000)


# writes for the frames of the run, and the frames in the run
BEAT_RUNS = (({tm.ADDR_GATE_LIMIT: 0}, 20),
             ({tm.ADDR_THRESHOLD: 250}, 200),
             ({tm.ADDR_THRESHOLD: 10, tm.ADDR_GATE_LIMIT: 0}, 60))


def beat_run_frames(case, changes, count):
    """Windows on the last row of a frame whose reads wait behind a run of one-beat frames.

    rec_ready stays at 1. The sixteen windows end late in row 7, and the run of `count`
    frames follows its last beat with no gap, so most of them are read only after the
    run, many frame starts later. THRESHOLD, GATE_LIMIT or both are written for the
    frames of the run, and each record must carry the values of its own frame.
    """
    held_restore(case)
    # the host must be done before row 7 ends, since any gap before the run frees the reads
    info = case.frame(case.spots_at_predictions(), segments=((8, 512),), status_cycles=2600,
                      held=True)
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == HELD_ORIGINS, got
    case.h_wr(tm.ADDR_STAR_ENABLE, 0)
    for addr, value in changes.items():
        case.h_wr(addr, value)
    case.check_status(info)
    index = case.beat_frames(count)
    case.wait_records(info["index"])
    case.h_rd(tm.ADDR_FRAME)
    return index


MEET_SETTLE_CYCLES = 300
MEET_OFFSETS = list(range(-16, 1)) * 3


def meeting_outcomes(model, addr, data, drops):
    """Values of a DROP_COUNT or ERRORS write landing before, in or after the cycle of its event.

    The frame start counts `drops` windows and finds a row error, in cycles of its own.
    """
    first = clone(model)
    first.write(addr, data)
    first.count_drops(drops)
    first.line_error()
    meet = clone(model)
    if addr == tm.ADDR_ERRORS:
        meet.count_drops(drops)
        meet.write_meeting(addr, data, row_error=True)
    else:
        meet.write_meeting(addr, data, drops=drops)
        meet.line_error()
    last = clone(model)
    last.count_drops(drops)
    last.line_error()
    last.write(addr, data)
    return [probe.read(addr)[1] for probe in (first, meet, last)]


SATURATION_SETTLE_CYCLES = 800


def case_saturation(directory):
    case = Case("saturation", 1414, 4127)
    model = case.model
    rng = case.rng
    tiny = ((1, 1),)
    settle = SATURATION_SETTLE_CYCLES
    case.h_lanes()
    case.configure(height=16, center=(512.0, 8.0), rate=(0, 0, 0))
    program_stars(case, scatter_stars(case, 16, (60, 960), (4, 11), rng))
    waiting = [0]

    # every window waits for a row that never comes and drops at the next frame start
    def next_frame(enable=None):
        if enable is not None:
            case.h_wr(tm.ADDR_STAR_ENABLE, enable)
        model.count_drops(waiting[0])
        info = case.frame(None, segments=tiny, status_cycles=settle)
        assert info["drops"] == len(info["windows"])
        waiting[0] = len(info["windows"])
        return info

    # DROP_COUNT up to 65,504 in 4,095 frames of 16 drops each, sent as one repeat
    frames = 4095
    case.repeat_pixel(frames, next_frame)
    assert waiting[0] == 16
    for _ in range(frames - 1):
        model.count_drops(waiting[0])
        assert len(model.frame_start()) == 16
    mark = case.pixel_mark()

    # REJECT_COUNT up to 65,534 meanwhile: a second vector word without its first
    rejects = 65534
    vector_z = tm.vec_z_addr(3)
    case.repeat_host(rejects, lambda: case.h_wr(vector_z, 0x12340000))
    for _ in range(rejects - 1):
        assert model.write(vector_z, 0x12340000)
    case.h_rd(tm.ADDR_REJECT_COUNT, expect=65534)
    for count in (1, 1, 3):
        for _ in range(count):
            case.h_wr(vector_z, 0x12340000)
        case.h_rd(tm.ADDR_REJECT_COUNT, expect=0xFFFF)
    case.h_wr(tm.ADDR_REJECT_COUNT, 0x5555)
    case.h_rd(tm.ADDR_REJECT_COUNT, expect=0)
    case.h_wr(vector_z, 0x12340000)
    case.h_rd(tm.ADDR_REJECT_COUNT, expect=1)

    # DROP_COUNT to exactly 65,535, one past it, and 16 past it
    case.h_waitp(mark)
    case.h_rd(tm.ADDR_DROP_COUNT, expect=65504)
    for enable, count in ((0x7FFF, 65520), (0x0001, 0xFFFF), (0xFFFF, 0xFFFF), (None, 0xFFFF)):
        info = next_frame(enable)
        case.h_waitp(info["marks"]["status"])
        assert model.drop_count == count
        case.h_rd(tm.ADDR_DROP_COUNT)
    case.h_wr(tm.ADDR_DROP_COUNT, 0xFFFF)
    case.h_rd(tm.ADDR_DROP_COUNT, expect=0)
    info = next_frame()
    case.h_waitp(info["marks"]["status"])
    case.h_rd(tm.ADDR_DROP_COUNT, expect=16)
    case.check_registers()
    case.finish()
    return case.write(directory, 40000)


# kind, rec_ready delay from the frame's first beat
ARRIVAL_FRAMES = ([("held", delay) for delay in range(5669, 5674)]
                  + [("close", delay) for delay in range(5637, 5642)])
ARRIVAL_SEQ = 600
ARRIVAL_FULL = 11


def arrival_frame(case, kind, delay):
    """Identical windows of stars 5, 6 and 7 that get their lanes after their rows have passed.

    Ten windows on rows 7 and 8 hold the output register, the record FIFO, the dividers
    and two lanes while rec_ready is low. Row 11 and the rows after it are one beat long,
    and each writes word 0 in every cycle, so no read is taken while they last. The window
    of star 12 on bottom row 11 takes the third lane and its two reads wait there. The
    group and two more windows on row 11 wait for lanes. rec_ready rises `delay` cycles
    after the frame's first beat, and at 5671 star 5 takes a lane as the last row of one
    beat ends, its first read is chosen in that cycle and waits a cycle behind the reads
    of star 12, and star 6 takes a lane in time to share it. In the "held" frames the run
    is 40 rows long. In the "close" frames it is 8 rows and the group starts in word 3, so
    the full row after the run writes the group's words a few cycles after their reads,
    and any window of row 11 may drop.
    """
    run = 40 if kind == "held" else 8
    group_col, lead_col = (201, 100) if kind == "held" else (13, 4)
    lead = 12
    origins = {star: (group_col, 4) for star in (5, 6, 7)}
    origins[lead] = (lead_col, 4)
    origins[13] = (600, 4)
    origins[14] = (700, 4)
    fillers = [star for star in range(16) if star not in origins]
    for n, star in enumerate(fillers):
        origins[star] = (40 + 80 * n + n % 4, n % 2)
    vectors = [case.vector_to(ox + 3.5 + 0.1, oy + 3.5 - 0.1)
               for ox, oy in (origins[star] for star in range(16))]
    program_stars(case, vectors)
    case.sync_host()
    bottom = case.row_serial + ARRIVAL_FULL
    assert bottom >> 9 & 1 and bottom < 4096
    case.p_ready(READY_DELAYED, delay)
    ready_step = len(case.pix)
    optional = set(range(16)) if kind == "close" else set(fillers)
    info = case.frame(None, segments=((ARRIVAL_FULL, 512), (run, 1), (2, 512)), background=0,
                      noise=0xFFF, optional=optional)
    assert case.pix[ready_step] >> 224 == P_FRAME
    got = {window.star: (window.ox, window.oy) for window in info["windows"]}
    assert got == origins, got
    case.check_status(info)
    case.wait_records(info["index"])
    case.p_ready(READY_HIGH)
    return info


def arrival_frames(case):
    # one-beat rows with no window bring the row count to ARRIVAL_SEQ
    case.h_wr(tm.ADDR_STAR_ENABLE, 0)
    assert case.row_serial < ARRIVAL_SEQ
    case.frame(None, segments=((ARRIVAL_SEQ - case.row_serial, 1),))
    case.h_wr(tm.ADDR_STAR_ENABLE, 0xFFFF)
    for kind, delay in ARRIVAL_FRAMES:
        info = arrival_frame(case, kind, delay)
    return info


def short_row_frames(case):
    """Windows whose bottom row is one beat long, or which end in word 255, before one-beat rows.

    In the first frame stars 5, 6 and 7 are identical windows at column 201 with free
    lanes and rec_ready at 1, on a bottom row of one beat whose pixels are those of row 3.
    The row has passed one cycle after it begins, so the windows become readable while
    they still take their lanes one a cycle. In the second frame the lone window of star
    3 ends in word 255, which is written by the last beat of its bottom row, and 150 rows
    of one beat follow.
    """
    group = (5, 6, 7)
    case.h_wr(tm.ADDR_STAR_ENABLE, sum(1 << star for star in group))
    for star in group:
        case.write_vector(star, case.vector_to(201 + 3.5 + 0.1, 4 + 3.5 - 0.1))
    case.sync_host()
    info = case.frame(None, segments=((3, 1), (8, 512), (40, 1), (2, 512)), background=0,
                      noise=0xFFF, groups={star: 1 for star in group}, spread={1})
    assert sorted((window.star, window.ox, window.oy) for window in info["windows"]) == \
        [(star, 201, 4) for star in group]
    case.check_status(info)
    case.wait_records(info["index"])

    case.h_wr(tm.ADDR_STAR_ENABLE, 1 << 3)
    case.write_vector(3, case.vector_to(1016 + 3.5 + 0.1, 0 + 3.5 - 0.1))
    case.sync_host()
    info = case.frame(None, segments=((8, 512), (150, 1)), background=0, noise=0xFFF)
    assert [(window.star, window.ox, window.oy) for window in info["windows"]] == [(3, 1016, 0)]
    case.check_status(info)
    case.wait_records(info["index"])
    case.h_wr(tm.ADDR_STAR_ENABLE, 0xFFFF)
    return info


CASES = {
    "workload": case_workload,
    "halfrate": case_halfrate,
    "idle": case_idle,
    "onerow": case_onerow,
    "latency": case_latency,
    "resets": case_resets,
    "host": case_host,
    "frames": case_frames,
    "geometry": case_geometry,
    "backpressure": case_backpressure,
    "sharing": case_sharing,
    "races": case_races,
    "saturation": case_saturation,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, choices=(3, 4), default=GROUP_LANES,
                        help="LANES of the design, which sizes the groups of windows read together")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        if name == "sharing":
            path = CASES[name](args.out, args.lanes)
        else:
            path = CASES[name](args.out)
        print(path)


if __name__ == "__main__":
    main()
