import random

from model.cta_model import rotate_left32, TrackRow, ADDR_LED_COUNT
from helpers import configured_model, set_codes, run_frame


def test_rotation_by_frame_plus_one():
    assert rotate_left32(0x80000000, (5 + 1) % 32) == 1 << 5
    assert rotate_left32(0x80000000, (31 + 1) % 32) == 1 << 31
    assert rotate_left32(0xC0000001, 1) == 0x80000003


def test_rotation_matches_the_phase_definition():
    generator = random.Random(3)
    for frame in (0, 1, 30, 31, 32, 0xFFFF, 12345):
        history = generator.getrandbits(32)
        word = rotate_left32(history, (frame + 1) % 32)
        for age in range(32):
            assert (word >> ((frame - age) % 32)) & 1 == (history >> (31 - age)) & 1


def live_row(model, camera, index, history, stamp=0):
    model.tracks[camera][index] = TrackRow(px=1000, py=1000, live=1, matched=1, stamp=stamp)
    model.history[camera][index] = history


def test_best_and_second_distance():
    model = configured_model()
    set_codes(model, {0: 0x0000FFFF, 1: 0x000000FF, 2: 0xFFFF0000}, 3)
    assert model.decode_history(0x0000FFFF, 31) == (0, 0, 8)
    assert model.decode_history(0x000001FF, 31) == (1, 1, 7)
    assert model.decode_history(0x0001FFFE, 30) == (0, 0, 8)


def test_tie_takes_the_lowest_led_and_has_no_margin():
    model = configured_model()
    set_codes(model, {0: 0x0F0F0F0F, 1: 0x0F0F0F0E, 2: 0x0F0F0F0D}, 3)
    assert model.decode_history(0x0F0F0F0C, 31) == (1, 1, 1)

    set_codes(model, {}, 3, max_distance=4, min_margin=1)
    live_row(model, 0, 4, 0x0F0F0F0C)
    model.decode(0, 31)
    assert model.tracks[0][4].id_valid == 0

    set_codes(model, {}, 3, max_distance=4, min_margin=0)
    model.decode(0, 31)
    assert (model.tracks[0][4].id_valid, model.tracks[0][4].led_id) == (1, 1)


def test_single_led_has_second_distance_33():
    model = configured_model()
    set_codes(model, {0: 0xFFFFFFFF}, 1)
    assert model.decode_history(0, 31) == (0, 32, 33)
    set_codes(model, {}, 0)
    assert model.decode_history(0, 31) == (None, 33, 33)


def test_thresholds():
    model = configured_model()
    set_codes(model, {0: 0x0000FFFF, 1: 0x000000FF}, 2, max_distance=1, min_margin=6)
    cases = [(0x0000FFFF, 1, 0), (0x0000FFFE, 1, 0), (0x0000FFFC, 0, None),
             (0x0000007F, 1, 1)]
    for history, identified, led in cases:
        live_row(model, 1, 0, history)
        model.tracks[1][0].led_id = 77
        model.decode(1, 31)
        row = model.tracks[1][0]
        assert row.id_valid == identified
        assert row.led_id == (77 if led is None else led)


def test_led_count_selects_the_leds_taking_part():
    model = configured_model()
    codes = {3: 0x12345678, 47: 0xFFFF0000, 48: 0x0F0F0F0F, 64: 0x00FF00FF,
             100: 0xAAAAAAAA, 127: 0x55555555}
    set_codes(model, codes, 48, 37)
    assert model.decode_history(0x0F0F0F0F, 31)[0] != 48
    assert model.decode_history(0xAAAAAAAA, 31)[0] == 100
    assert model.decode_history(0x55555555, 31)[0] != 127

    model.axi_write(ADDR_LED_COUNT, 0x7F50)
    assert model.axi_read(ADDR_LED_COUNT) == 0x7F50
    assert model.led_count_of(0) == 64 and model.led_count_of(1) == 64
    assert model.decode_history(0x0F0F0F0F, 31) == (48, 0, 16)
    assert model.decode_history(0x55555555, 31)[:2] == (127, 0)


def test_identified_row_sets_the_reference_and_keeps_old_ones():
    model = configured_model()
    set_codes(model, {5: 0xF0F0F0F0, 6: 0x0F0F0F0F}, 8)
    live_row(model, 2, 10, 0xF0F0F0F0)
    live_row(model, 2, 11, 0x0F0F0F0F)
    model.decode(2, 31)
    assert model.model[5].refs == [127, 127, 10, 127]
    assert model.model[6].refs == [127, 127, 11, 127]
    model.tracks[2][10].live = 0
    live_row(model, 2, 11, 0xFFFFFFFF)
    model.decode(2, 31)
    assert model.model[5].refs[2] == 10
    assert model.model[6].refs[2] == 11
    assert model.tracks[2][11].id_valid == 0


def test_higher_row_wins_the_reference():
    model = configured_model()
    set_codes(model, {5: 0xF0F0F0F0, 6: 0x0F0F0F0F}, 8)
    live_row(model, 2, 20, 0xF0F0F0F0)
    live_row(model, 2, 3, 0xF0F0F0F0)
    model.decode(2, 31)
    assert model.tracks[2][3].led_id == 5 and model.tracks[2][20].led_id == 5
    assert model.model[5].refs[2] == 20


def test_identification_through_frames():
    model = configured_model()
    set_codes(model, {0: 0x55555555, 1: 0xAAAAAAAA}, 2, max_distance=12, min_margin=8)
    position = (4000, 3000)
    seen = []
    for frame in range(64, 72):
        lit = frame % 2 == 0
        beats = run_frame(model, 0, frame, [position] if lit else [])
        row = model.tracks[0][0]
        seen.append((frame, row.id_valid, len(beats), beats[0] >> 23 & 7))
    assert seen == [(64, 0, 1, 0), (65, 0, 1, 0), (66, 0, 1, 0), (67, 0, 1, 0),
                    (68, 0, 1, 0), (69, 0, 1, 0), (70, 1, 1, 1), (71, 1, 1, 0)]
    assert model.model[0].refs[0] == 0
