from model.cta_model import CtaModel, squared_distance, frame_delta, ADDR_EVENTS, ADDR_FRAME
from helpers import blob_record, end_of_frame, run_frame, configured_model


def test_hand_computed_distance():
    assert squared_distance(1000, 2000, 1030, 1960) == 30 * 30 + 40 * 40


def test_distance_is_below_gate_not_equal():
    for gate, matched in ((2501, 1), (2500, 0)):
        model = configured_model(gate)
        run_frame(model, 0, 0, [(1030, 1960)])
        run_frame(model, 0, 1, [(1000, 2000)])
        row = model.tracks[0][0]
        assert row.matched == matched
        assert model.tracks[0][1].live == 1 - matched


def test_saturated_distance():
    assert squared_distance(0, 0, 4095, 0) == 4095 * 4095
    assert squared_distance(0, 0, 5000, 0) == 4095 * 4095
    assert squared_distance(0, 30000, 32767, 0) == 2 * 4095 * 4095
    assert 2 * 4095 * 4095 < 1 << 25


def test_tie_goes_to_the_lowest_blob():
    model = configured_model()
    run_frame(model, 1, 0, [(1600, 1600)])
    run_frame(model, 1, 1, [(1610, 1600), (1590, 1600)])
    first, second = model.tracks[1][0], model.tracks[1][1]
    assert (first.vx, first.px, first.py) == (10, 1620, 1600)
    assert (second.live, second.px, second.vx) == (1, 1590, 0)

    model = configured_model()
    run_frame(model, 1, 0, [(1600, 1600)])
    run_frame(model, 1, 1, [(1590, 1600), (1610, 1600)])
    assert (model.tracks[1][0].vx, model.tracks[1][0].px) == (-10, 1580)


def test_claimed_blob_goes_to_the_lower_row():
    model = configured_model(10000)
    run_frame(model, 0, 0, [(1000, 1000), (1100, 1000)])
    run_frame(model, 0, 1, [(1060, 1000), (1160, 1000)])
    assert model.tracks[0][0].vx == 60
    assert model.tracks[0][1].vx == 60
    assert model.tracks[0][2].live == 0


def test_velocity_saturates_and_position_wraps():
    model = configured_model((1 << 25) - 1)
    run_frame(model, 2, 0, [(1000, 1000)])
    run_frame(model, 2, 1, [(1300, 600)])
    row = model.tracks[2][0]
    assert (row.vx, row.vy) == (255, -256)
    assert (row.px, row.py) == (1555, 344)
    assert row.measured() == (1300, 600)

    model = configured_model()
    run_frame(model, 2, 0, [(32700, 100)])
    run_frame(model, 2, 1, [(32760, 100)])
    row = model.tracks[2][0]
    assert (row.vx, row.px) == (60, 52)
    assert row.measured() == (32760, 100)


def test_velocity_difference_does_not_wrap():
    model = configured_model()
    run_frame(model, 2, 0, [(32700, 100)])
    run_frame(model, 2, 1, [(32760, 100)])
    run_frame(model, 2, 2, [(50, 100)])
    row = model.tracks[2][0]
    assert row.matched == 1
    assert row.vx == -256
    assert row.px == (50 - 256) & 0x7FFF


def test_three_misses_free_the_row():
    model = configured_model()
    run_frame(model, 3, 0, [(2000, 2000)])
    run_frame(model, 3, 1, [(2004, 1998)])
    row = model.tracks[3][0]
    row.id_valid = 1
    row.led_id = 9
    for frame, miss in ((2, 1), (3, 2)):
        run_frame(model, 3, frame, [])
        row = model.tracks[3][0]
        assert (row.live, row.matched, row.miss, row.stamp) == (1, 0, miss, frame)
        assert (row.px, row.py) == (2008 + 4 * miss, 1996 - 2 * miss)
    run_frame(model, 3, 4, [])
    row = model.tracks[3][0]
    assert (row.live, row.id_valid, row.led_id, row.miss) == (0, 0, 9, 3)
    run_frame(model, 3, 5, [(500, 500)])
    row = model.tracks[3][0]
    assert (row.live, row.px, row.led_id, row.stamp) == (1, 500, 0, 5)
    assert model.history[3][0] == 0x80000000


def test_match_clears_the_miss_count():
    model = configured_model()
    run_frame(model, 0, 0, [(2000, 2000)])
    run_frame(model, 0, 1, [])
    run_frame(model, 0, 2, [])
    run_frame(model, 0, 3, [(2001, 2000)])
    row = model.tracks[0][0]
    assert (row.live, row.miss, row.matched) == (1, 0, 1)
    assert model.history[0][0] == 0x90000000


def test_history_shifts_by_the_frame_delta():
    assert frame_delta(7, None) == 1
    assert frame_delta(7, 7) == 1
    assert frame_delta(9, 7) == 2
    assert frame_delta(1, 0xFFFF) == 2
    assert frame_delta(40, 7) == 32

    model = configured_model()
    expected = [(0xFFFE, 0x80000000), (0xFFFF, 0xC0000000), (0x0001, 0xB0000000),
                (0x0001, 0xD8000000), (0x0029, 0x80000000)]
    for frame, history in expected:
        run_frame(model, 0, frame, [(3000, 3000)])
        assert model.history[0][0] == history
        assert model.tracks[0][0].stamp == frame & 0xF


def test_frame_register():
    model = configured_model()
    assert model.axi_read(ADDR_FRAME + 4) == 0
    run_frame(model, 1, 0x1234, [])
    assert model.axi_read(ADDR_FRAME + 4) == 0x11234
    assert model.axi_read(ADDR_FRAME) == 0


def test_new_tracks_fill_the_lowest_free_rows():
    model = configured_model()
    run_frame(model, 0, 0, [(1000 * k, 1000) for k in range(1, 4)])
    run_frame(model, 0, 1, [(1000, 1000), (3000, 1000)])
    run_frame(model, 0, 2, [(1000, 1000), (3000, 1000), (5000, 5000)])
    run_frame(model, 0, 3, [(1000, 1000), (3000, 1000)])
    assert model.tracks[0][1].live == 0
    run_frame(model, 0, 4, [(1000, 1000), (3000, 1000), (7000, 7000), (6000, 6000)])
    rows = model.tracks[0]
    assert (rows[1].live, rows[1].px) == (1, 7000)
    assert (rows[3].live, rows[3].px, rows[3].miss) == (1, 5000, 2)
    assert (rows[4].live, rows[4].px) == (1, 6000)


def test_track_full():
    model = configured_model(16)
    points = [(16 * (k % 64), 16 * (k // 64)) for k in range(130)]
    run_frame(model, 2, 0, points)
    assert sum(row.live for row in model.tracks[2]) == 127
    assert model.tracks[2][127].live == 0
    assert model.tracks[2][126].px == points[126][0]
    assert model.axi_read(ADDR_EVENTS) == 1 << 6


def test_blob_overflow():
    model = configured_model(16)
    for k in range(257):
        model.blob(1, blob_record(k, 0))
    assert model.axi_read(ADDR_EVENTS) == 1 << 1
    assert len(model.fill[1]) == 256
    model.blob(1, end_of_frame(0))
    assert model.fill[1] == []
    assert model.tracks[1][126].px == 126


def test_ignored_record_bits():
    model = configured_model()
    model.blob(0, blob_record(700, 800) | 0x5A5A5A5A5 << 30)
    model.blob(0, end_of_frame(0x0203) | 0x7FFF_FFFF_FFFF << 16)
    row = model.tracks[0][0]
    assert (row.px, row.py, row.stamp) == (700, 800, 3)
    assert model.axi_read(ADDR_FRAME) == 0x10203
