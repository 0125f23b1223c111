import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import trac_model as tm  # noqa: E402


def q27(value):
    return round(value * (1 << 27))


# rotation

def test_rotation_about_y_moves_boresight_to_minus_x():
    # +0.001 rad about y: RY * T / 2^36 rad with T = 0.5 s
    ry, interval = 2097, 0x8000
    angles = tm.frame_angles(0, ry, 0, interval)
    assert angles == (0, 2097 * 2048, 0)
    theta = angles[1] / 2 ** 32
    assert abs(theta - 0.001) < 1e-6

    z = 32767 << 12
    x, y, z2 = tm.rotate((0, 0, z), angles)
    # X' = -(TY * Z + 2^31) >> 32, worked by hand
    assert x == -((4294656 * 134213632 + 2 ** 31) >> 32) == -134204
    assert y == 0
    assert z2 == z
    assert abs(x / 2 ** 27 + 0.001) < 2e-6


def test_rotation_about_x_and_z_signs():
    # +theta about x moves a boresight star towards +y
    angles = tm.frame_angles(4096, 0, 0, 0x1000)
    x, y, z = tm.rotate((0, 0, 1 << 26), angles)
    assert x == 0 and y > 0
    # +theta about z moves a star on +x towards -y
    angles = tm.frame_angles(0, 0, 4096, 0x1000)
    x, y, z = tm.rotate((1 << 26, 0, 1 << 26), angles)
    assert y < 0 and z == 1 << 26


def test_rotation_saturates():
    angles = (0, -(1 << 27), 0)
    x, _, _ = tm.rotate(((1 << 27) - 1000, 0, (1 << 27) - 1), angles)
    assert x == (1 << 27) - 1
    assert tm.sat28(-(1 << 28)) == -(1 << 27)


def test_slow_rotation_accumulates_in_fraction_bits():
    # 1.2e-5 rad a frame is 0.39 of a readback LSB
    ry, interval = 126, 6554
    angles = tm.frame_angles(0, ry, 0, interval)
    assert abs(angles[1] / 2 ** 32 - 1.2e-5) < 1e-7
    block = tm.Trac()
    block.write(tm.ADDR_CTRL, 1)
    block.write(tm.ADDR_STAR_ENABLE, 1)
    block.write(tm.ADDR_INTERVAL, interval)
    block.write(tm.ADDR_RATE_XY, ry << 16)
    block.write(tm.ADDR_RATE_Z, 0)
    block.write(tm.vec_xy_addr(0), 0)
    block.write(tm.vec_z_addr(0), 32767)
    for _ in range(10):
        block.frame_start()
    x = block.vectors[0][0]
    assert x == -10 * ((angles[1] * (32767 << 12) + 2 ** 31) >> 32)
    assert block.read(tm.vec_xy_addr(0))[1] & 0xFFFF == (-4) & 0xFFFF
    # the same ten steps without the fraction bits would stay at 0
    assert round(angles[1] * 32767 / 2 ** 32) == 0


# projection and origin

def test_boresight_lands_on_centre():
    px, py = tm.project((0, 0, 32767 << 12), 1200 * 16, 512 * 256, 300 * 256)
    assert (px, py) == (512 * 256, 300 * 256)
    assert tm.window_origin(px, py) == (509, 297)


def test_projection_worked_case():
    # x = 0.125, z = 0.5: u = F x / z = 0.25 F
    x, z = 1 << 24, 1 << 26
    zr = z >> 8
    assert zr == 1 << 18
    recip = (1 << 40) // zr
    assert recip == 1 << 22
    focal = 1000 * 16
    ux = (((x * recip) >> 27) * focal) >> 17
    assert ux == 250 * 256
    assert tm.project((x, -x, z), focal, 100 * 256, 600 * 256) == (350 * 256, 350 * 256)


def test_z_below_half_is_not_projected():
    assert tm.project((0, 0, (1 << 26) - 1), 16000, 0, 0) is None
    assert tm.project((0, 0, 1 << 26), 16000, 0, 0) is not None


@pytest.mark.parametrize("p256, origin", [
    (100 * 256, 97), (100 * 256 + 128, 97), (100 * 256 + 192, 97),
    (100 * 256 - 1, 96), (3 * 256, 0), (3 * 256 - 1, -1),
])
def test_origin_is_floor_p_minus_3(p256, origin):
    assert tm.window_origin(p256, p256) == (origin, origin)


def test_measurable_edges():
    assert tm.measurable(1016, 0, 1024)
    assert not tm.measurable(1017, 0, 1024)
    assert not tm.measurable(-1, 0, 1024)
    assert tm.measurable(0, 16, 24)
    assert not tm.measurable(0, 17, 24)
    # below 16 acts as 16, above 1024 as 1024
    assert tm.measurable(0, 8, 5) and not tm.measurable(0, 9, 5)
    assert tm.measurable(0, 1016, 2047)


# centroid and record

def flat_window(value):
    return [[value] * 8 for _ in range(8)]


def test_centroid_single_pixel():
    window = flat_window(100)
    window[4][3] = 300
    # B = 2800, BG = 2800 * 2341 >> 16 = 100
    sums = tm.centroid_sums(window, 10)
    assert sums == (200, 600, 800)
    record = tm.make_record(5, 3, 40, 60, 40 * 256 + 768, 60 * 256 + 1000, sums, 64)
    fields = tm.decode_record(record)
    assert fields["star"] == 5
    assert fields["x"] == 40 * 256 + 768
    assert fields["y"] == 60 * 256 + 1024
    assert fields["signal"] == 200
    assert fields["frame"] == 3
    assert fields["gate"] == 0 and fields["nosig"] == 0 and fields["zero"] == 0


def test_centroid_threshold_is_strict_and_gate():
    window = flat_window(100)
    window[1][1] = 110
    window[6][6] = 111
    assert tm.centroid_sums(window, 10) == (11, 66, 66)
    # x = y = 1536, residual 256 on y only
    record = tm.make_record(0, 0, 0, 0, 1536, 1792, (11, 66, 66), 255)
    fields = tm.decode_record(record)
    assert fields["x"] == 1536 and fields["y"] == 1536 and fields["gate"] == 1
    record = tm.make_record(0, 0, 0, 0, 1536, 1792, (11, 66, 66), 256)
    assert tm.decode_record(record)["gate"] == 0


def test_background_truncates():
    window = flat_window(0)
    for i in range(8):
        window[0][i] = 4095
    # B = 32760, BG = 32760 * 2341 >> 16 = 1170
    assert (32760 * 2341) >> 16 == 1170
    window[3][3] = 1170 + 5
    assert tm.centroid_sums(window, 5) == (0, 0, 0)
    window[3][3] = 1170 + 6
    assert tm.centroid_sums(window, 5) == (6, 18, 18)


def test_nosig_record():
    record = tm.make_record(15, 7, 10, 10, 13 * 256, 13 * 256, (0, 0, 0), 0)
    assert record == (15 << 60) | (7 << 3) | 1


def test_division_truncates():
    # MX * 256 / S = 3 * 256 + 85.33
    assert tm.make_record(0, 0, 0, 0, 0, 0, (3, 10, 3), 65535) >> 42 & 0x3FFFF == 853


def test_signal_fits_field():
    window = flat_window(0)
    for j in range(1, 7):
        for i in range(1, 7):
            window[j][i] = 4095
    signal, _, _ = tm.centroid_sums(window, 0)
    assert signal == 147420 < 1 << 18


# registers

def test_reset_values_and_masks():
    block = tm.Trac(lanes=4)
    assert block.read(tm.ADDR_ID) == (True, 0x54524143)
    assert block.read(tm.ADDR_HEIGHT) == (True, 1024)
    assert block.read(tm.ADDR_CONFIG) == (True, 4)
    assert block.write(tm.ADDR_CENTER_X, 0xFFFFFFFF)
    assert block.read(tm.ADDR_CENTER_X) == (True, 0x3FFFF)
    assert block.write(tm.ADDR_HEIGHT, 5)
    assert block.read(tm.ADDR_HEIGHT) == (True, 5)


def test_error_cases():
    block = tm.Trac()
    assert not block.write(tm.ADDR_ID, 1)
    assert not block.write(tm.ADDR_FRAME, 1)
    assert not block.write(tm.ADDR_STAR_STATUS, 1)
    assert not block.write(tm.ADDR_CONFIG, 1)
    assert not block.write(0x048, 1)
    assert not block.write(0x006, 1)
    assert not block.write(tm.ADDR_CTRL, 1, size=1)
    assert not block.read(0x180)[0]
    assert not block.read(0x0FC)[0]
    assert block.read(0x17C)[0]
    assert block.read(tm.ADDR_CTRL) == (True, 0)


def test_staged_rate():
    block = tm.Trac()
    block.write(tm.ADDR_RATE_XY, 0x0002FFFF)
    assert block.read(tm.ADDR_RATE_XY) == (True, 0)
    block.write(tm.ADDR_RATE_Z, 0x8000)
    assert block.rate == (-1, 2, -32768)
    block.write(tm.ADDR_RATE_Z, 5)
    assert block.rate == (-1, 2, 5)
    assert block.read(tm.ADDR_RATE_XY) == (True, 0x0002FFFF)


def test_vector_tags():
    block = tm.Trac()
    block.frame_start()
    block.frame_start()
    assert block.frame == 2
    # stale tag
    block.write(tm.vec_xy_addr(3), 0x00010002)
    block.write(tm.vec_z_addr(3), (1 << 16) | 0x4000)
    assert block.reject_count == 1 and block.vectors[3] == (0, 0, 0)
    # current tag
    block.write(tm.vec_xy_addr(3), 0x00010002)
    block.write(tm.vec_z_addr(3), (2 << 16) | 0x4000)
    assert block.vectors[3] == (2 << 12, 1 << 12, 0x4000 << 12)
    assert block.read(tm.vec_z_addr(3)) == (True, 0x4000)
    # second word alone, or for another star
    block.write(tm.vec_z_addr(3), (2 << 16) | 0x4000)
    block.write(tm.vec_xy_addr(4), 0)
    block.write(tm.vec_z_addr(3), (2 << 16) | 0x4000)
    assert block.reject_count == 3
    block.write(tm.ADDR_REJECT_COUNT, 0x1234)
    assert block.reject_count == 0


def test_written_vector_is_not_rotated_again():
    block = tm.Trac()
    block.write(tm.ADDR_CTRL, 1)
    block.write(tm.ADDR_STAR_ENABLE, 1)
    block.write(tm.ADDR_INTERVAL, 0x8000)
    block.write(tm.ADDR_RATE_XY, 2097 << 16)
    block.write(tm.ADDR_RATE_Z, 0)
    block.frame_start()
    block.write(tm.vec_xy_addr(0), 0)
    block.write(tm.vec_z_addr(0), (1 << 16) | 32767)
    assert block.vectors[0] == (0, 0, 32767 << 12)
    # the next frame rotates it exactly once
    block.frame_start()
    assert block.vectors[0][0] == -134204
    assert block.read(tm.vec_xy_addr(0)) == (True, (-33) & 0xFFFF)


def test_copies_taken_at_frame_start():
    block = tm.Trac()
    block.write(tm.ADDR_THRESHOLD, 77)
    block.frame_start()
    block.write(tm.ADDR_THRESHOLD, 99)
    assert block.copy[tm.ADDR_THRESHOLD] == 77


def test_window_keeps_its_frame_copies():
    block = tm.Trac()
    block.write(tm.ADDR_CTRL, 1)
    block.write(tm.ADDR_STAR_ENABLE, 1)
    block.write(tm.ADDR_FOCAL, 1200 * 16)
    block.write(tm.ADDR_CENTER_X, 512 * 256)
    block.write(tm.ADDR_CENTER_Y, 8 * 256)
    block.write(tm.ADDR_THRESHOLD, 50)
    block.write(tm.ADDR_GATE_LIMIT, 300)
    block.write(tm.vec_xy_addr(0), 0)
    block.write(tm.vec_z_addr(0), 32767)
    window, = block.frame_start()
    # two more frames with other values, so that the next copies of both parities differ
    block.write(tm.ADDR_THRESHOLD, 250)
    block.write(tm.ADDR_GATE_LIMIT, 0)
    block.write(tm.ADDR_STAR_ENABLE, 0)
    assert block.frame_start() == [] and block.frame_start() == []
    assert (window.threshold, window.gate_limit) == (50, 300)
    assert window.frame == 1
    # a spot 0.5 pixel off the prediction, with pixels between the two thresholds
    image = tm.Image(5, 180, 0x3F, [tm.Spot(4 * 512 + 2, 4 * 8, 1000)])
    fields = tm.decode_record(window.record(image))
    later = tm.Window(0, 1, window.ox, window.oy, window.px, window.py, 250, 0)
    moved = tm.decode_record(later.record(image))
    assert fields["gate"] == 0 and moved["gate"] == 1
    assert fields["signal"] > moved["signal"] > 0


def test_image_is_deterministic():
    image = tm.Image(7, 100, 0x3F, [tm.Spot(40, 40, 1000), tm.Spot.poke(3, 4, 4000)])
    assert image.pixel(10, 10) == 100 + (tm.noise_hash(7, 10, 10) & 0x3F) + 1000
    assert image.pixel(4, 3) == 4000
    assert tm.noise_hash(0, 0, 0) == 0
    assert tm.noise_hash(1, 2, 3) == tm.noise_hash(1, 2, 3)


# drops

def test_lone_first_half_drops_only_windows_on_its_columns():
    # row 11 writes the first half of word 60 (columns 240 and 241) alone
    kept = tm.Window(0, 1, 242, 3, 0, 0, 40, 256)
    hit = tm.Window(1, 1, 241, 3, 0, 0, 40, 256)
    assert not kept.overwritten_by(11, 240, 241)
    assert hit.overwritten_by(11, 240, 241)
    assert kept.overwritten_by(11, 242, 243)
    assert kept.overwritten_by(11, 240, 243)
    # rows up to the bottom row and columns beside the window never drop it
    assert not kept.overwritten_by(10, 240, 249)
    assert not kept.overwritten_by(11, 0, 241)
    assert not kept.overwritten_by(11, 250, 1023)
    # any later row counts, as after a short row
    assert kept.overwritten_by(13, 248, 249)


# counters

def test_counters_saturate_and_clear():
    block = tm.Trac()
    block.count_drops(65520)
    block.count_drops(15)
    assert block.drop_count == 65535
    block.count_drops(1)
    block.count_drops(16)
    assert block.drop_count == 65535
    assert block.write(tm.ADDR_DROP_COUNT, 0xFFFF)
    assert block.read(tm.ADDR_DROP_COUNT) == (True, 0)
    for _ in range(65536):
        assert block.write(tm.vec_z_addr(3), 0x12340000)
    assert block.read(tm.ADDR_REJECT_COUNT) == (True, 65535)


def test_write_meeting_a_step():
    block = tm.Trac()
    block.count_drops(7)
    assert block.write_meeting(tm.ADDR_DROP_COUNT, 0, drops=4)
    assert block.drop_count == 0
    block.line_error()
    assert block.write_meeting(tm.ADDR_ERRORS, 1, row_error=True)
    assert block.errors == 1
    assert not block.write_meeting(tm.ADDR_FRAME, 0xFFFF)
    assert block.frame == 0
