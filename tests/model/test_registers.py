from model.cta_model import CtaModel, TrackRow, ADDR_VERSION, ADDR_STATUS, ADDR_EVENTS, \
    ADDR_IRQ_ENABLE, ADDR_GATE, ADDR_INLIER_THRESH, ADDR_ID_DECODE, ADDR_LED_COUNT, \
    ADDR_MODEL_XY, ADDR_MODEL_Z, ADDR_MODEL_WRITE, ADDR_BIST_CTRL, ADDR_BIST_FAIL, \
    ADDR_FOCAL, ADDR_CENTRE, ADDR_FRAME, ADDR_CODE
from helpers import configured_model, run_frame, write_led

RESET_VALUES = {ADDR_VERSION: 0x43540100, ADDR_EVENTS: 0, ADDR_IRQ_ENABLE: 0,
                ADDR_GATE: 102400, ADDR_INLIER_THRESH: 2304, ADDR_ID_DECODE: 0x0404,
                ADDR_LED_COUNT: 0, ADDR_MODEL_XY: 0, ADDR_MODEL_Z: 0, ADDR_MODEL_WRITE: 0,
                ADDR_BIST_CTRL: 0, ADDR_BIST_FAIL: 0}


def test_reset_values():
    model = CtaModel()
    for address, value in RESET_VALUES.items():
        assert model.axi_read(address) == value
    for camera in range(4):
        assert model.axi_read(ADDR_FOCAL + 8 * camera) == 0
        assert model.axi_read(ADDR_CENTRE + 8 * camera) == 0
        assert model.axi_read(ADDR_FRAME + 4 * camera) == 0
    assert all(model.axi_read(ADDR_CODE + 4 * led) == 0 for led in range(128))
    assert model.axi_read(ADDR_STATUS) == 0x421
    assert CtaModel(lanes=3).axi_read(ADDR_STATUS) == 0x431
    assert model.irq == 0


def test_fields_strobes_and_unmapped():
    model = CtaModel()
    model.axi_write(ADDR_GATE, 0xFFFFFFFF)
    assert model.axi_read(ADDR_GATE) == 0x1FFFFFF
    model.axi_write(ADDR_GATE, 0x00000012, strobe=0x1)
    assert model.axi_read(ADDR_GATE) == 0x1FFFF12
    model.axi_write(ADDR_ID_DECODE, 0xFFFFFFFF)
    assert model.axi_read(ADDR_ID_DECODE) == 0x3F3F
    model.axi_write(ADDR_CENTRE + 8, 0xFFFFFFFF)
    assert model.axi_read(ADDR_CENTRE + 8) == 0x7FFF7FFF
    model.axi_write(ADDR_CODE + 4 * 127, 0xDEADBEEF, strobe=0xA)
    assert model.axi_read(ADDR_CODE + 4 * 127) == 0xDE00BE00
    model.axi_write(ADDR_VERSION, 0)
    assert model.axi_read(ADDR_VERSION) == 0x43540100
    for address in (0x034, 0x038, 0x070, 0x0FC, 0x300, 0xFFC):
        assert model.axi_write(address, 0xFFFFFFFF) == "OKAY"
        assert model.axi_read(address) == 0


def test_led_count_reads_as_written():
    model = CtaModel()
    model.axi_write(ADDR_LED_COUNT, 0xFFFFFFFF)
    assert model.axi_read(ADDR_LED_COUNT) == 0x7F7F
    assert (model.led_count_of(0), model.led_count_of(1)) == (64, 64)
    model.axi_write(ADDR_LED_COUNT, 0x3041)
    assert (model.led_count_of(0), model.led_count_of(1)) == (64, 48)


def test_events_clear_on_one_and_raise_irq():
    model = configured_model(16)
    run_frame(model, 3, 0, [(k, 0) for k in range(257)])
    assert model.axi_read(ADDR_EVENTS) == 1 << 3 | 1 << 7
    assert model.irq == 0
    model.axi_write(ADDR_IRQ_ENABLE, 1 << 7)
    assert model.irq == 1
    model.axi_write(ADDR_EVENTS, 1 << 3)
    assert model.axi_read(ADDR_EVENTS) == 1 << 7
    model.axi_write(ADDR_EVENTS, 0xFFFFFFFF, strobe=0x2)
    assert model.axi_read(ADDR_EVENTS) == 1 << 7
    model.axi_write(ADDR_EVENTS, 0xFFFFFFFF)
    assert model.axi_read(ADDR_EVENTS) == 0
    assert model.irq == 0


def test_model_write_keeps_references():
    model = CtaModel()
    model.model[70].refs = [1, 2, 3, 4]
    write_led(model, 70, -5, 2047, -2048)
    word = model.model[70]
    assert (word.x, word.y, word.z, word.refs) == (-5, 2047, -2048, [1, 2, 3, 4])
    assert model.axi_read(ADDR_MODEL_XY) == 0x7FFFFB
    model.axi_write(ADDR_MODEL_WRITE, 0x80 | 71)
    assert (model.model[71].x, model.model[71].refs) == (-5, [127] * 4)


def test_core_reset_clears_everything():
    model = configured_model()
    model.axi_write(ADDR_CODE, 0x1234)
    model.axi_write(ADDR_GATE, 5)
    write_led(model, 0, 1, 2, 3)
    model.model[0].refs[1] = 9
    run_frame(model, 1, 44, [(100, 100)])
    model.blob(2, 500)
    model.core_reset()
    assert model.axi_read(ADDR_CODE) == 0
    assert model.axi_read(ADDR_GATE) == 102400
    assert model.axi_read(ADDR_FRAME + 4) == 0
    assert model.fill[2] == []
    assert all(row.pack() == 0 for table in model.tracks for row in table)
    assert all(word.pack() == 127 << 36 | 127 << 43 | 127 << 50 | 127 << 57 for word in model.model)
    assert model.tracks[1][127] == TrackRow()


def test_bist_start_needs_bist_mode():
    model = CtaModel()
    model.axi_write(ADDR_BIST_CTRL, 1)
    assert model.axi_read(ADDR_STATUS) & 0xC == 0
    model.core_reset(bist_mode=1)
    model.axi_write(ADDR_BIST_CTRL, 1)
    assert model.axi_read(ADDR_STATUS) & 0xE == 0x4
    assert model.axi_read(ADDR_EVENTS) == 1 << 8
    assert model.axi_read(ADDR_BIST_FAIL) == 0
    try:
        model.blob(0, 1 << 63)
    except RuntimeError:
        pass
    else:
        raise AssertionError("functional use after BIST was accepted")
    model.core_reset(bist_mode=0)
    assert model.blob(0, 1 << 63) != []
