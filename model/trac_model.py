"""Bit-exact reference model of Rattlesnake-TRAC.

Follows the Rattlesnake-TRAC interface document (sections Register map,
Where requests meet, Frame start, Prediction, Centroid, Centroid records, and
Drops and errors). The test image used by the testbench is also defined here,
because the bench renders the same pixels procedurally.
"""

ID_VALUE = 0x54524143
HEIGHT_RESET = 1024

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_FRAME = 0x008
ADDR_HEIGHT = 0x00C
ADDR_FOCAL = 0x010
ADDR_CENTER_X = 0x014
ADDR_CENTER_Y = 0x018
ADDR_INTERVAL = 0x01C
ADDR_RATE_XY = 0x020
ADDR_RATE_Z = 0x024
ADDR_THRESHOLD = 0x028
ADDR_GATE_LIMIT = 0x02C
ADDR_STAR_ENABLE = 0x030
ADDR_STAR_STATUS = 0x034
ADDR_DROP_COUNT = 0x038
ADDR_REJECT_COUNT = 0x03C
ADDR_ERRORS = 0x040
ADDR_CONFIG = 0x044
ADDR_VEC_BASE = 0x100

STARS = 16
ROW_PIXELS = 1024
ROW_BEATS = 512
PIXEL_MAX = 4095

# plain read/write registers and their implemented bits
RW_MASKS = {
    ADDR_CTRL: 0x1,
    ADDR_HEIGHT: 0x7FF,
    ADDR_FOCAL: 0xFFFF,
    ADDR_CENTER_X: 0x3FFFF,
    ADDR_CENTER_Y: 0x3FFFF,
    ADDR_INTERVAL: 0xFFFF,
    ADDR_THRESHOLD: 0xFFF,
    ADDR_GATE_LIMIT: 0xFFFF,
    ADDR_STAR_ENABLE: 0xFFFF,
}

M32 = 0xFFFFFFFF


def vec_xy_addr(star):
    return ADDR_VEC_BASE + 8 * star


def vec_z_addr(star):
    return ADDR_VEC_BASE + 8 * star + 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat28(value):
    return max(-(1 << 27), min((1 << 27) - 1, value))


def rnd(a, b):
    return (a * b + (1 << 31)) >> 32


# prediction

def frame_angles(rx, ry, rz, interval):
    return ((rx * interval) >> 4, (ry * interval) >> 4, (rz * interval) >> 4)


def rotate(vector, angles):
    x, y, z = vector
    tx, ty, tz = angles
    return (sat28(x - (rnd(ty, z) - rnd(tz, y))),
            sat28(y - (rnd(tz, x) - rnd(tx, z))),
            sat28(z - (rnd(tx, y) - rnd(ty, x))))


def project(vector, focal, center_x, center_y):
    """Predicted position (PX, PY) in pixels times 256, or None for z below 0.5."""
    x, y, z = vector
    if z < (1 << 26):
        return None
    zr = z >> 8
    recip = (1 << 40) // zr
    ux = (((x * recip) >> 27) * focal) >> 17
    uy = (((y * recip) >> 27) * focal) >> 17
    return center_x + ux, center_y + uy


def window_origin(px, py):
    return (px - 768) >> 8, (py - 768) >> 8


def effective_height(height):
    return max(16, min(1024, height))


def measurable(ox, oy, height):
    return 0 <= ox <= 1016 and 0 <= oy <= effective_height(height) - 8


# centroid

def centroid_sums(window, threshold):
    """window[j][i] is the pixel at window row j, column i."""
    border = 0
    for j in range(8):
        for i in range(8):
            if j in (0, 7) or i in (0, 7):
                border += window[j][i]
    background = (border * 2341) >> 16
    signal = moment_x = moment_y = 0
    for j in range(1, 7):
        for i in range(1, 7):
            p = window[j][i]
            if p > background + threshold:
                w = p - background
                signal += w
                moment_x += w * i
                moment_y += w * j
    return signal, moment_x, moment_y


def make_record(star, frame, ox, oy, px, py, sums, gate_limit):
    signal, moment_x, moment_y = sums
    if signal == 0:
        x = y = gate = 0
        nosig = 1
    else:
        x = ox * 256 + (moment_x * 256) // signal
        y = oy * 256 + (moment_y * 256) // signal
        gate = int(abs(x - px) > gate_limit or abs(y - py) > gate_limit)
        nosig = 0
    return ((star & 0xF) << 60 | (x & 0x3FFFF) << 42 | (y & 0x3FFFF) << 24
            | (signal & 0x3FFFF) << 6 | (frame & 7) << 3 | gate << 1 | nosig)


def decode_record(record):
    return {
        "star": record >> 60 & 0xF,
        "x": record >> 42 & 0x3FFFF,
        "y": record >> 24 & 0x3FFFF,
        "signal": record >> 6 & 0x3FFFF,
        "frame": record >> 3 & 7,
        "zero": record >> 2 & 1,
        "gate": record >> 1 & 1,
        "nosig": record & 1,
    }


# test image

SPOT_PROFILE = (256, 248, 226, 193, 155, 117, 83, 55, 35, 20, 11, 6)
SPOT_REACH = len(SPOT_PROFILE)
SPOT_GAUSS = 0
SPOT_POKE = 1


def noise_hash(seed, row, col):
    x = (seed * 0x9E3779B1 + row * 0x85EBCA77 + col * 0xC2B2AE3D) & M32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & M32
    x ^= x >> 12
    x = (x * 0x297A2D39) & M32
    x ^= x >> 15
    return x


class Spot:
    """A star spot centred at quarter-pixel coordinates, or one poked pixel."""

    def __init__(self, col_q, row_q, amplitude, kind=SPOT_GAUSS):
        self.col_q = col_q
        self.row_q = row_q
        self.amplitude = amplitude
        self.kind = kind

    @classmethod
    def poke(cls, col, row, value):
        return cls(4 * col, 4 * row, value, SPOT_POKE)


class Image:
    def __init__(self, seed, background, noise_mask, spots=()):
        self.seed = seed
        self.background = background
        self.noise_mask = noise_mask
        self.spots = list(spots)

    def pixel(self, row, col):
        value = self.background + (noise_hash(self.seed, row, col) & self.noise_mask)
        poked = None
        for spot in self.spots:
            if spot.kind == SPOT_POKE:
                if spot.row_q == 4 * row and spot.col_q == 4 * col:
                    poked = spot.amplitude
                continue
            dx = abs(4 * col - spot.col_q)
            dy = abs(4 * row - spot.row_q)
            if dx < SPOT_REACH and dy < SPOT_REACH:
                value += (spot.amplitude * SPOT_PROFILE[dx] * SPOT_PROFILE[dy]) >> 16
        if poked is not None:
            value = poked
        return min(PIXEL_MAX, value)

    def window(self, ox, oy):
        return [[self.pixel(oy + j, ox + i) for i in range(8)] for j in range(8)]


# block

class Window:
    def __init__(self, star, frame, ox, oy, px, py, threshold, gate_limit):
        self.star = star
        self.frame = frame
        self.ox = ox
        self.oy = oy
        self.px = px
        self.py = py
        self.threshold = threshold
        self.gate_limit = gate_limit

    def record(self, image):
        sums = centroid_sums(image.window(self.ox, self.oy), self.threshold)
        return make_record(self.star, self.frame, self.ox, self.oy,
                           self.px, self.py, sums, self.gate_limit)

    @property
    def last_row(self):
        return self.oy + 7

    @property
    def last_col(self):
        return self.ox + 7

    def overwritten_by(self, row, first_col, last_col):
        """Whether a write of columns first_col to last_col of `row` lands on the window.

        Every row after the bottom row goes over one of the window's eight rows, and only
        the columns written count. A window that has not read those columns yet is dropped.
        """
        return row > self.last_row and first_col <= self.last_col and last_col >= self.ox


class Trac:
    """Register file, predictor and counters as seen at the ports."""

    def __init__(self, lanes=None):
        self.lanes = lanes
        self.reset_core()

    def reset_core(self):
        self.regs = {addr: 0 for addr in RW_MASKS}
        self.regs[ADDR_HEIGHT] = HEIGHT_RESET
        self.rate = (0, 0, 0)
        self.rate_stage = None
        self.vec_stage = None
        self.vectors = [(0, 0, 0)] * STARS
        self.moved = [0] * STARS
        self.frame = 0
        self.star_status = 0
        self.drop_count = 0
        self.reject_count = 0
        self.errors = 0
        self.copy = None

    # host access

    @staticmethod
    def decode(addr, size=2):
        if size != 2 or addr & 3 or addr > 0xFFF:
            return None
        if addr <= ADDR_CONFIG or ADDR_VEC_BASE <= addr < ADDR_VEC_BASE + 8 * STARS:
            return addr
        return None

    def read(self, addr, size=2):
        """Returns (ok, data)."""
        if self.decode(addr, size) is None:
            return False, 0
        if addr in RW_MASKS:
            return True, self.regs[addr]
        if addr == ADDR_ID:
            return True, ID_VALUE
        if addr == ADDR_FRAME:
            return True, self.frame
        if addr == ADDR_RATE_XY:
            return True, (self.rate[0] & 0xFFFF) | (self.rate[1] & 0xFFFF) << 16
        if addr == ADDR_RATE_Z:
            return True, self.rate[2] & 0xFFFF
        if addr == ADDR_STAR_STATUS:
            return True, self.star_status
        if addr == ADDR_DROP_COUNT:
            return True, self.drop_count
        if addr == ADDR_REJECT_COUNT:
            return True, self.reject_count
        if addr == ADDR_ERRORS:
            return True, self.errors
        if addr == ADDR_CONFIG:
            return True, self.lanes if self.lanes is not None else 0
        star = (addr - ADDR_VEC_BASE) >> 3
        x, y, z = self.vectors[star]
        if addr & 4:
            return True, (z >> 12) & 0xFFFF
        return True, ((x >> 12) & 0xFFFF) | ((y >> 12) & 0xFFFF) << 16

    def write(self, addr, data, size=2):
        """Returns True for OKAY, False for ERROR."""
        data &= M32
        if self.decode(addr, size) is None:
            return False
        if addr in RW_MASKS:
            self.regs[addr] = data & RW_MASKS[addr]
        elif addr in (ADDR_ID, ADDR_FRAME, ADDR_STAR_STATUS, ADDR_CONFIG):
            return False
        elif addr == ADDR_RATE_XY:
            self.rate_stage = (signed(data, 16), signed(data >> 16, 16))
        elif addr == ADDR_RATE_Z:
            rz = signed(data, 16)
            if self.rate_stage is not None:
                self.rate = (self.rate_stage[0], self.rate_stage[1], rz)
            else:
                self.rate = (self.rate[0], self.rate[1], rz)
            self.rate_stage = None
        elif addr == ADDR_DROP_COUNT:
            self.drop_count = 0
        elif addr == ADDR_REJECT_COUNT:
            self.reject_count = 0
        elif addr == ADDR_ERRORS:
            if data & 1:
                self.errors = 0
        else:
            star = (addr - ADDR_VEC_BASE) >> 3
            if not addr & 4:
                self.vec_stage = (star, signed(data, 16), signed(data >> 16, 16))
            else:
                stage = self.vec_stage
                self.vec_stage = None
                if stage is not None and stage[0] == star and data >> 16 == self.frame:
                    self.vectors[star] = (stage[1] << 12, stage[2] << 12,
                                          signed(data, 16) << 12)
                    self.moved[star] = self.frame
                else:
                    self.reject_count = min(0xFFFF, self.reject_count + 1)
        return True

    # events in the core

    def count_drops(self, count):
        self.drop_count = min(0xFFFF, self.drop_count + count)

    def write_meeting(self, addr, data, drops=0, row_error=False):
        """A write landing in the cycle in which drops are counted or a row error is found.

        The write wins over the step of DROP_COUNT, and the row error wins over a clearing
        write to ERRORS. REJECT_COUNT steps only when a vector write executes, so no write
        can meet its step.
        """
        assert addr != ADDR_REJECT_COUNT
        self.count_drops(drops)
        ok = self.write(addr, data)
        if row_error:
            self.line_error()
        return ok

    def line_error(self):
        self.errors = 1

    def frame_start(self):
        """Steps FRAME, takes the copies and runs the predictor.

        Returns the windows of the new frame in star order.
        """
        self.frame = (self.frame + 1) & 0xFFFF
        copy = dict(self.regs)
        copy["rate"] = self.rate
        self.copy = copy
        self.star_status = 0
        windows = []
        if not copy[ADDR_CTRL] & 1:
            return windows
        angles = frame_angles(*copy["rate"], copy[ADDR_INTERVAL])
        enable = copy[ADDR_STAR_ENABLE]
        for star in range(STARS):
            if not enable >> star & 1:
                continue
            if self.moved[star] != self.frame:
                self.vectors[star] = rotate(self.vectors[star], angles)
                self.moved[star] = self.frame
            window = self.predict(star)
            if window is None:
                self.star_status |= 1 << star
            else:
                windows.append(window)
        return windows

    def predict(self, star, vector=None):
        copy = self.copy
        if vector is None:
            vector = self.vectors[star]
        position = project(vector, copy[ADDR_FOCAL], copy[ADDR_CENTER_X], copy[ADDR_CENTER_Y])
        if position is None:
            return None
        px, py = position
        ox, oy = window_origin(px, py)
        if not measurable(ox, oy, copy[ADDR_HEIGHT]):
            return None
        return Window(star, self.frame & 7, ox, oy, px, py,
                      copy[ADDR_THRESHOLD], copy[ADDR_GATE_LIMIT])
