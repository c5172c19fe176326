import pathlib
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from cta_model import Pose, TrackRow, ADDR_CODE, ADDR_INLIER_THRESH, ADDR_EVENTS  # noqa: E402


def refused(action):
    try:
        action()
    except gen_cases.ScheduleError:
        return True
    return False


def identified_case():
    case = gen_cases.Case("check", 1)
    case.model.axi_write(0x01C, 1)
    case.model.tracks[0][0] = TrackRow(px=10240, py=6400, led_id=0, id_valid=1, live=1, matched=1, stamp=5, miss=2)
    case.model.model[0].refs[0] = 0
    case.model.last_frame[0] = 5
    return case


def pose_of(frame, tag=1):
    return Pose([16384, 0, 0, 0, 16384, 0, 0, 0, 16384], 0, 0, 4000, 0, 0, 0, frame, tag).pack()


def test_settings_wait_for_pending_work():
    case = identified_case()
    case.send_frame(1, 6, [])
    assert refused(lambda: case.reg(ADDR_CODE, 1))
    assert refused(lambda: case.chk(ADDR_EVENTS))
    assert refused(lambda: case.wait_obs(1, 7))
    case.wait_obs(1, 6)
    case.reg(ADDR_CODE, 1)
    case.pose(pose_of(5))
    assert refused(lambda: case.reg(ADDR_INLIER_THRESH, 1))
    assert refused(lambda: case.send_frame(0, 6, []))
    case.wait_scores()
    case.reg(ADDR_INLIER_THRESH, 1)


def test_pose_waits_for_its_camera():
    case = identified_case()
    case.send_frame(0, 6, [])
    assert refused(lambda: case.pose(pose_of(6)))


def test_repeated_frame_number_cannot_be_awaited():
    case = identified_case()
    case.send_frame(2, 9, [])
    case.send_frame(2, 9, [])
    assert refused(lambda: case.wait_obs(2, 9))


def test_overlap_that_changes_a_result_is_refused():
    case = identified_case()
    case.pose(pose_of(4))
    assert refused(lambda: case.send_frame(0, 6, [], overlap=True))

    case = identified_case()
    case.model.tracks[0][0].miss = 0
    case.pose(pose_of(4))
    case.send_frame(0, 6, [], overlap=True)


def test_committed_cases_are_current():
    with tempfile.TemporaryDirectory() as directory:
        output = pathlib.Path(directory)
        for build in gen_cases.CASES:
            case, _ = build(output)
            for suffix in (".stim", ".exp"):
                fresh = (output / (case.name + suffix)).read_bytes()
                committed = (ROOT / "tests" / "cases" / (case.name + suffix)).read_bytes()
                assert fresh == committed, case.name + suffix
