from model.cta_model import CtaModel, ADDR_CODE, ADDR_FOCAL, ADDR_CENTRE, ADDR_ID_DECODE, \
    ADDR_LED_COUNT, ADDR_MODEL_XY, ADDR_MODEL_Z, ADDR_MODEL_WRITE, ADDR_GATE


def blob_record(x, y):
    return (y & 0x7FFF) << 15 | (x & 0x7FFF)


def end_of_frame(frame):
    return 1 << 63 | (frame & 0xFFFF)


def run_frame(model, camera, frame, points):
    for x, y in points:
        assert model.blob(camera, blob_record(x, y)) == []
    return model.blob(camera, end_of_frame(frame))


def write_led(model, led, x, y, z):
    model.axi_write(ADDR_MODEL_XY, (x & 0xFFF) | (y & 0xFFF) << 12)
    model.axi_write(ADDR_MODEL_Z, z & 0xFFF)
    model.axi_write(ADDR_MODEL_WRITE, led)


def configured_model(gate=None):
    model = CtaModel()
    if gate is not None:
        model.axi_write(ADDR_GATE, gate)
    for camera in range(4):
        model.axi_write(ADDR_FOCAL + 8 * camera, 8000 | 8000 << 16)
        model.axi_write(ADDR_CENTRE + 8 * camera, 10240 | 6400 << 16)
    return model


def set_codes(model, codes, count0, count1=0, max_distance=4, min_margin=4):
    for led, code in codes.items():
        model.axi_write(ADDR_CODE + 4 * led, code)
    model.axi_write(ADDR_LED_COUNT, count0 | count1 << 8)
    model.axi_write(ADDR_ID_DECODE, max_distance | min_margin << 8)
