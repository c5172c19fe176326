import functools
import pathlib
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cta_model  # noqa: E402
import gen_cases  # noqa: E402
from cta_model import ADDR_STATUS  # noqa: E402


def at_lanes(lanes, action):
    original = gen_cases.CtaModel
    gen_cases.CtaModel = functools.partial(cta_model.CtaModel, lanes=lanes)
    try:
        return action()
    finally:
        gen_cases.CtaModel = original


def status_read(lanes):
    def action():
        case = gen_cases.Case("lanes", 1)
        case.chk(ADDR_STATUS)
        return case.stim[-1]
    return at_lanes(lanes, action)


# maputo_cta and maputo_cta_x2 share tests/cases, which holds only while no
# case reads STATUS, the one register that shows the lane count
def test_cases_are_the_same_at_every_lane_count():
    for lanes in (1, 3):
        with tempfile.TemporaryDirectory() as directory:
            output = pathlib.Path(directory)
            cases = at_lanes(lanes, lambda: [build(output)[0] for build in gen_cases.CASES])
            for case in cases:
                assert case.model.lanes == lanes, case.name
                for suffix in (".stim", ".exp"):
                    fresh = (output / (case.name + suffix)).read_bytes()
                    committed = (ROOT / "tests" / "cases" / (case.name + suffix)).read_bytes()
                    assert fresh == committed, "%s%s at %d lanes" % (case.name, suffix, lanes)


def test_a_status_read_would_differ():
    assert status_read(1) == "chk 004 00000411"
    assert status_read(2) == "chk 004 00000421"
