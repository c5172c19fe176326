import math
import random

from model.cta_model import Pose, TrackRow, reciprocal, project, decode_beat, \
    ADDR_INLIER_THRESH
from helpers import configured_model, write_led, set_codes, run_frame

IDENTITY = [16384, 0, 0, 0, 16384, 0, 0, 0, 16384]
FOCAL = 8000 | 8000 << 16
CENTRE = 10240 | 6400 << 16


def pose_word(frame, tz=4000, camera=0, controller=0, refine=0, tag=0x77, rotation=IDENTITY,
              tx=0, ty=0):
    return Pose(list(rotation), tx, ty, tz, camera, controller, refine, frame, tag).pack()


def score_of(beats):
    fields = decode_beat(beats[-1])
    assert fields["type"] == "score"
    return fields["inliers"], fields["stale"], fields["late"]


def test_reciprocal_of_hand_worked_depth():
    assert reciprocal(4000) == (33553, 11)
    assert reciprocal(1) == (65532, 0)
    assert reciprocal(32768) == (65532, 15)


def test_reciprocal_has_about_14_bits():
    worst = 0.0
    for m in range(32768, 65536):
        y1, s = reciprocal(m)
        assert s == 15
        worst = max(worst, abs(y1 * m / 2.0 ** 31 - 1.0))
    assert worst < 2.0 ** -13


def test_hand_worked_projection():
    pose = Pose(IDENTITY, 0, 0, 4000, 0, 0, 0, 0, 0)
    assert project(pose, 1000, -500, 0, FOCAL, CENTRE) == (1000, -500, 4000, 12239, 5400)


def test_projection_against_floating_point():
    generator = random.Random(11)
    for _ in range(2000):
        q = [generator.uniform(-1.0, 1.0) for _ in range(4)]
        norm = math.sqrt(sum(c * c for c in q))
        a, b, c, d = (component / norm for component in q)
        matrix = [a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c),
                  2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b),
                  2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d]
        rotation = [round(element * 16384) for element in matrix]
        tx, ty = generator.randint(-2000, 2000), generator.randint(-2000, 2000)
        tz = generator.randint(3000, 8000)
        pose = Pose(rotation, tx, ty, tz, 0, 0, 0, 0, 0)
        x, y, z = (generator.randint(-800, 800) for _ in range(3))
        fx = generator.randint(7000, 9000)
        focal = fx | fx << 16
        cam_x, cam_y, cam_z, u, v = project(pose, x, y, z, focal, CENTRE)
        exact_x = (rotation[0] * x + rotation[1] * y + rotation[2] * z) / 16384 + tx
        exact_z = (rotation[6] * x + rotation[7] * y + rotation[8] * z) / 16384 + tz
        assert abs(cam_x - exact_x) < 1 and abs(cam_z - exact_z) < 1
        expected_u = 10240 + fx * cam_x / cam_z
        expected_v = 6400 + fx * cam_y / cam_z
        assert abs(u - expected_u) <= abs(expected_u - 10240) * 2.0 ** -13 + 2
        assert abs(v - expected_v) <= abs(expected_v - 6400) * 2.0 ** -13 + 2


def identified_model(rows, frame=10, count=4):
    """rows: (row index, led, measured x, measured y, matched, stamp)"""
    model = configured_model()
    model.axi_write(0x01C, count)
    for index, led, x, y, matched, stamp in rows:
        model.tracks[0][index] = TrackRow(px=x, py=y, led_id=led, id_valid=1, live=1,
                                          matched=matched, stamp=stamp)
        model.model[led].refs[0] = index
    model.last_frame[0] = frame
    write_led(model, 0, 1000, -500, 0)
    write_led(model, 1, -1000, 500, 0)
    write_led(model, 2, 0, 0, 0)
    write_led(model, 3, 400, 400, 0)
    return model


def test_perfect_pose_and_residuals():
    model = identified_model([(0, 0, 12239, 5400, 1, 10), (1, 1, 8240, 7399, 1, 10),
                              (2, 2, 10240 + 48, 6400, 1, 10), (3, 3, 10240 + 49, 6400, 1, 10)])
    beats = model.pose(pose_word(10, refine=1, tag=0xBEEF))
    assert len(beats) == 2
    residuals = decode_beat(beats[0])
    assert residuals["tag"] == 0xBEEF
    assert residuals["entries"] == [(0, 0, 0), (1, 0, 0), (2, -48, 0)]
    assert score_of(beats) == (3, 0, 0)


def test_inlier_threshold_is_inclusive():
    model = identified_model([(2, 2, 10240 + 30, 6400 - 40, 1, 10)])
    model.axi_write(ADDR_INLIER_THRESH, 2500)
    assert score_of(model.pose(pose_word(10))) == (1, 0, 0)
    model.axi_write(ADDR_INLIER_THRESH, 2499)
    assert score_of(model.pose(pose_word(10))) == (0, 0, 0)


def test_unmatched_row_is_no_candidate():
    model = identified_model([(0, 0, 12239, 5400, 0, 10)])
    assert score_of(model.pose(pose_word(10))) == (0, 0, 0)


def test_normalized_coordinates_saturate():
    pose = Pose(IDENTITY, 0, 0, 100, 0, 0, 0, 0, 0)
    narrow = 16 | 16 << 16
    assert project(pose, 1000, -1000, 0, narrow, CENTRE)[3:] == (10240 + 127, 6400 - 128)
    assert project(pose, 500, -500, 0, narrow, CENTRE)[3:] == (10240 + 79, 6400 - 80)


def test_depth_not_positive():
    rows = [(0, 0, 12239, 5400, 1, 10), (2, 2, 10240, 6400, 1, 10)]
    model = identified_model(rows)
    for tz in (0, -4000):
        assert score_of(model.pose(pose_word(10, tz=tz))) == (0, 0, 0)
        assert score_of(model.pose(pose_word(9, tz=tz))) == (0, 2, 1)
    assert project(Pose(IDENTITY, 0, 0, 0, 0, 0, 0, 0, 0), 1, 1, 0, FOCAL, CENTRE)[3] is None


def test_stale_and_late():
    rows = [(0, 0, 12239, 5400, 1, 10), (1, 1, 8240, 7399, 1, 10), (2, 2, 10240, 6400, 0, 10)]
    model = identified_model(rows)
    model.tracks[0][1].live = 0
    model.model[3].refs[0] = 5
    assert score_of(model.pose(pose_word(10))) == (1, 0, 0)
    assert score_of(model.pose(pose_word(9))) == (0, 2, 1)
    assert score_of(model.pose(pose_word(11))) == (0, 2, 1)
    assert score_of(model.pose(pose_word(26))) == (1, 0, 1)
    model.last_frame[0] = None
    assert score_of(model.pose(pose_word(10))) == (1, 0, 1)
    model.tracks[0][0].stamp = 0
    model.tracks[0][2].stamp = 0
    assert score_of(model.pose(pose_word(0))) == (1, 0, 1)


def test_row_of_another_led_is_not_known():
    model = identified_model([(0, 0, 12239, 5400, 1, 10)])
    model.tracks[0][0].led_id = 1
    assert score_of(model.pose(pose_word(10))) == (0, 0, 0)
    assert score_of(model.pose(pose_word(9))) == (0, 0, 1)
    model.tracks[0][0].led_id = 0
    model.tracks[0][0].id_valid = 0
    assert score_of(model.pose(pose_word(10))) == (0, 0, 0)


def test_late_pose_after_the_next_association():
    model = configured_model()
    set_codes(model, {0: 0x55555555, 1: 0xAAAAAAAA}, 2, max_distance=12, min_margin=8)
    write_led(model, 0, 0, 0, 0)
    for frame in range(64, 71):
        run_frame(model, 0, frame, [(10240, 6400)] if frame % 2 == 0 else [])
    assert score_of(model.pose(pose_word(70))) == (1, 0, 0)
    run_frame(model, 0, 71, [])
    assert score_of(model.pose(pose_word(71))) == (0, 0, 0)
    assert score_of(model.pose(pose_word(70))) == (0, 1, 1)


def test_measured_position_is_scored():
    model = identified_model([(0, 0, 12239 + 192, 5400 - 64, 1, 10)])
    model.tracks[0][0].vx = 192
    model.tracks[0][0].vy = -64
    beats = model.pose(pose_word(10, refine=1))
    assert decode_beat(beats[0])["entries"] == [(0, 0, 0)]
    assert score_of(beats) == (1, 0, 0)


def test_led_count_zero_and_controller_one():
    model = identified_model([(0, 0, 12239, 5400, 1, 10)], count=0)
    beats = model.pose(pose_word(10, refine=1))
    assert len(beats) == 1
    assert score_of(beats) == (0, 0, 0)
    model.axi_write(0x01C, 1 << 8)
    model.tracks[0][4] = TrackRow(px=12239, py=5400, led_id=64, id_valid=1, live=1, matched=1, stamp=10)
    model.model[64].refs[0] = 4
    write_led(model, 64, 1000, -500, 0)
    fields = decode_beat(model.pose(pose_word(10, controller=1))[-1])
    assert (fields["controller"], fields["inliers"]) == (1, 1)
