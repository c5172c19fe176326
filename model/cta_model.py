from collections import Counter
from dataclasses import dataclass, field

CAMERAS = 4
ROWS = 128
TRACK_ROWS = 127
BANK_DEPTH = 256
CODES = 128
MISS_LIMIT = 3
NO_REF = 127

VERSION = 0x43540100

ADDR_VERSION = 0x000
ADDR_STATUS = 0x004
ADDR_EVENTS = 0x008
ADDR_IRQ_ENABLE = 0x00C
ADDR_GATE = 0x010
ADDR_INLIER_THRESH = 0x014
ADDR_ID_DECODE = 0x018
ADDR_LED_COUNT = 0x01C
ADDR_MODEL_XY = 0x020
ADDR_MODEL_Z = 0x024
ADDR_MODEL_WRITE = 0x028
ADDR_BIST_CTRL = 0x02C
ADDR_BIST_FAIL = 0x030
ADDR_FOCAL = 0x040
ADDR_CENTRE = 0x044
ADDR_FRAME = 0x060
ADDR_CODE = 0x100

RESET_GATE = 102400
RESET_INLIER_THRESH = 2304
RESET_ID_DECODE = 0x0404

BEAT_OBSERVATION = 1
BEAT_SCORE = 2
BEAT_RESIDUAL = 3

OBS_PER_BEAT = 6
RESIDUALS_PER_BEAT = 5


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat_magnitude(value, limit):
    return max(-limit, min(limit, value))


def sat_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap15(value):
    return value & 0x7FFF


def popcount(value):
    return bin(value & 0xFFFFFFFF).count("1")


def rotate_left32(value, amount):
    amount %= 32
    value &= 0xFFFFFFFF
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def squared_distance(ax, ay, bx, by):
    dx = sat_magnitude(ax - bx, 4095)
    dy = sat_magnitude(ay - by, 4095)
    return dx * dx + dy * dy


def frame_delta(frame, previous):
    if previous is None:
        return 1
    delta = (frame - previous) & 0xFFFF
    if delta == 0:
        return 1
    return min(delta, 32)


# track row

@dataclass
class TrackRow:
    px: int = 0
    py: int = 0
    vx: int = 0
    vy: int = 0
    led_id: int = 0
    id_valid: int = 0
    live: int = 0
    matched: int = 0
    stamp: int = 0
    miss: int = 0

    def pack(self):
        return (self.px & 0x7FFF) \
            | (self.py & 0x7FFF) << 15 \
            | (self.vx & 0x1FF) << 30 \
            | (self.vy & 0x1FF) << 39 \
            | (self.led_id & 0x7F) << 48 \
            | (self.id_valid & 1) << 55 \
            | (self.live & 1) << 56 \
            | (self.matched & 1) << 57 \
            | (self.stamp & 0xF) << 58 \
            | (self.miss & 3) << 62

    @classmethod
    def unpack(cls, word):
        return cls(px=word & 0x7FFF,
                   py=(word >> 15) & 0x7FFF,
                   vx=to_signed(word >> 30, 9),
                   vy=to_signed(word >> 39, 9),
                   led_id=(word >> 48) & 0x7F,
                   id_valid=(word >> 55) & 1,
                   live=(word >> 56) & 1,
                   matched=(word >> 57) & 1,
                   stamp=(word >> 58) & 0xF,
                   miss=(word >> 62) & 3)

    def measured(self):
        return wrap15(self.px - self.vx), wrap15(self.py - self.vy)


# led model word

@dataclass
class ModelWord:
    x: int = 0
    y: int = 0
    z: int = 0
    refs: list = field(default_factory=lambda: [NO_REF] * CAMERAS)

    def pack(self):
        word = (self.x & 0xFFF) | (self.y & 0xFFF) << 12 | (self.z & 0xFFF) << 24
        for camera in range(CAMERAS):
            word |= (self.refs[camera] & 0x7F) << (36 + 7 * camera)
        return word

    @classmethod
    def unpack(cls, word):
        refs = [(word >> (36 + 7 * camera)) & 0x7F for camera in range(CAMERAS)]
        return cls(to_signed(word, 12), to_signed(word >> 12, 12),
                   to_signed(word >> 24, 12), refs)


# pose word

@dataclass
class Pose:
    rotation: list
    tx: int
    ty: int
    tz: int
    camera: int
    controller: int
    refine: int
    frame: int
    tag: int

    def pack(self, ignored=0):
        word = 0
        for k in range(9):
            word |= (self.rotation[k] & 0xFFFF) << (16 * k)
        word |= (self.tx & 0xFFFFF) << 144
        word |= (self.ty & 0xFFFFF) << 164
        word |= (self.tz & 0xFFFFF) << 184
        word |= (self.camera & 3) << 204
        word |= (self.controller & 1) << 206
        word |= (self.refine & 1) << 207
        word |= (self.frame & 0xFFFF) << 208
        word |= (self.tag & 0xFFFF) << 224
        word |= (ignored & 0xFFFF) << 240
        return word

    @classmethod
    def unpack(cls, word):
        rotation = [to_signed(word >> (16 * k), 16) for k in range(9)]
        return cls(rotation=rotation,
                   tx=to_signed(word >> 144, 20),
                   ty=to_signed(word >> 164, 20),
                   tz=to_signed(word >> 184, 20),
                   camera=(word >> 204) & 3,
                   controller=(word >> 206) & 1,
                   refine=(word >> 207) & 1,
                   frame=(word >> 208) & 0xFFFF,
                   tag=(word >> 224) & 0xFFFF)


# projection arithmetic

def camera_coordinates(pose, x, y, z):
    r = pose.rotation
    shifted = (pose.tx << 14, pose.ty << 14, pose.tz << 14)
    return tuple((r[3 * row] * x + r[3 * row + 1] * y + r[3 * row + 2] * z + shifted[row]) >> 14
                 for row in range(3))


def reciprocal(depth):
    """Return (y1, s) for a positive depth: y1 / 2^16 approximates 2^15 / m."""
    s = depth.bit_length() - 1
    if s >= 15:
        m = depth >> (s - 15)
    else:
        m = depth << (15 - s)
    index = (m >> 9) & 0x3F
    y0 = (1 << 23) // (129 + 2 * index)
    error = (1 << 32) - m * y0
    y1 = (y0 * error) >> 31
    return y1, s


def sat18(value):
    return sat_signed(value, 18)


def project(pose, x, y, z, focal, centre):
    """Return (X, Y, Z, u, v); u and v are None when Z <= 0."""
    cam_x, cam_y, cam_z = camera_coordinates(pose, x, y, z)
    if cam_z <= 0:
        return cam_x, cam_y, cam_z, None, None
    y1, s = reciprocal(cam_z)
    xn = sat18((cam_x * y1) >> (s + 2))
    yn = sat18((cam_y * y1) >> (s + 2))
    fx = focal & 0xFFFF
    fy = (focal >> 16) & 0xFFFF
    cx = centre & 0x7FFF
    cy = (centre >> 16) & 0x7FFF
    u = cx + ((fx * xn) >> 14)
    v = cy + ((fy * yn) >> 14)
    return cam_x, cam_y, cam_z, u, v


# result beats

def observation_beats(camera, frame, entries):
    """entries: (led_id, x, y) in row order."""
    groups = [entries[k:k + OBS_PER_BEAT] for k in range(0, len(entries), OBS_PER_BEAT)] or [[]]
    beats = []
    for index, group in enumerate(groups):
        beat = BEAT_OBSERVATION | (camera & 3) << 4 | (frame & 0xFFFF) << 6
        beat |= int(index == len(groups) - 1) << 22
        beat |= len(group) << 23
        for k, (led_id, x, y) in enumerate(group):
            entry = (led_id & 0x7F) | (x & 0x7FFF) << 7 | (y & 0x7FFF) << 22
            beat |= entry << (26 + 37 * k)
        beats.append(beat)
    return beats


def residual_beats(tag, entries):
    """entries: (led_id, ru, rv) in LED order, ru and rv already saturated."""
    beats = []
    for start in range(0, len(entries), RESIDUALS_PER_BEAT):
        group = entries[start:start + RESIDUALS_PER_BEAT]
        beat = BEAT_RESIDUAL | (tag & 0xFFFF) << 4 | len(group) << 20
        for k, (led_id, ru, rv) in enumerate(group):
            entry = (led_id & 0x7F) | (ru & 0xFFFF) << 7 | (rv & 0xFFFF) << 23
            beat |= entry << (23 + 39 * k)
        beats.append(beat)
    return beats


def score_beat(camera, controller, frame, tag, inliers, stale, late, refine):
    return BEAT_SCORE | (camera & 3) << 4 | (controller & 1) << 6 \
        | (frame & 0xFFFF) << 7 | (tag & 0xFFFF) << 23 | (inliers & 0xFF) << 39 \
        | (stale & 0xFF) << 47 | (late & 1) << 55 | (refine & 1) << 56


def decode_beat(beat):
    kind = beat & 0xF
    if kind == BEAT_OBSERVATION:
        count = (beat >> 23) & 7
        entries = []
        for k in range(count):
            entry = beat >> (26 + 37 * k)
            entries.append((entry & 0x7F, (entry >> 7) & 0x7FFF, (entry >> 22) & 0x7FFF))
        return {"type": "obs", "camera": (beat >> 4) & 3, "frame": (beat >> 6) & 0xFFFF,
                "last": (beat >> 22) & 1, "entries": entries}
    if kind == BEAT_SCORE:
        return {"type": "score", "camera": (beat >> 4) & 3, "controller": (beat >> 6) & 1,
                "frame": (beat >> 7) & 0xFFFF, "tag": (beat >> 23) & 0xFFFF,
                "inliers": (beat >> 39) & 0xFF, "stale": (beat >> 47) & 0xFF,
                "late": (beat >> 55) & 1, "refine": (beat >> 56) & 1}
    if kind == BEAT_RESIDUAL:
        count = (beat >> 20) & 7
        entries = []
        for k in range(count):
            entry = beat >> (23 + 39 * k)
            entries.append((entry & 0x7F, to_signed(entry >> 7, 16), to_signed(entry >> 23, 16)))
        return {"type": "residual", "tag": (beat >> 4) & 0xFFFF, "entries": entries}
    raise ValueError("unknown beat type %d" % kind)


# the block

@dataclass
class LedScore:
    led: int
    known: bool
    stale: bool
    late: bool
    candidate: bool
    inlier: bool
    ru: int = 0
    rv: int = 0


class CtaModel:
    """A frame is processed completely when its end-of-frame record arrives,
    and a pose is scored completely when it arrives, so the caller fixes the
    order of events that the block may overlap."""

    def __init__(self, lanes=2, bist_mode=0):
        self.lanes = lanes
        self.saturations = Counter()
        self.core_reset(bist_mode)

    # resets

    def core_reset(self, bist_mode=None):
        if bist_mode is not None:
            self.bist_mode = bist_mode
        self.gate = RESET_GATE
        self.inlier_thresh = RESET_INLIER_THRESH
        self.id_decode = RESET_ID_DECODE
        self.led_count = 0
        self.model_xy = 0
        self.model_z = 0
        self.focal = [0] * CAMERAS
        self.centre = [0] * CAMERAS
        self.codes = [0] * CODES
        self.events = 0
        self.irq_enable = 0
        self.bist_done = 0
        self.bist_fail = 0
        self.memories_lost = False

        self.tracks = [[TrackRow() for _ in range(ROWS)] for _ in range(CAMERAS)]
        self.history = [[0] * ROWS for _ in range(CAMERAS)]
        self.model = [ModelWord() for _ in range(CODES)]

        self.fill = [[] for _ in range(CAMERAS)]
        self.last_frame = [None] * CAMERAS

    def axi_reset(self):
        pass

    # register access

    @property
    def irq(self):
        return int(self.events & self.irq_enable != 0)

    def status(self):
        return 1 | self.bist_done << 2 | self.bist_fail << 3 | (self.lanes & 3) << 4 | 1 << 10

    def led_count_of(self, controller):
        count = (self.led_count >> (8 * controller)) & 0x7F
        return min(count, 64)

    def max_distance(self):
        return self.id_decode & 0x3F

    def min_margin(self):
        return (self.id_decode >> 8) & 0x3F

    def axi_read(self, address):
        address &= 0xFFC
        if address == ADDR_VERSION:
            return VERSION
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_EVENTS:
            return self.events
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_GATE:
            return self.gate
        if address == ADDR_INLIER_THRESH:
            return self.inlier_thresh
        if address == ADDR_ID_DECODE:
            return self.id_decode
        if address == ADDR_LED_COUNT:
            return self.led_count
        if address == ADDR_MODEL_XY:
            return self.model_xy
        if address == ADDR_MODEL_Z:
            return self.model_z
        if address == ADDR_BIST_FAIL:
            return self.bist_fail_flags()
        if 0x040 <= address < 0x060:
            camera = (address - 0x040) >> 3
            return self.focal[camera] if address & 4 == 0 else self.centre[camera]
        if 0x060 <= address < 0x070:
            camera = (address - 0x060) >> 2
            frame = self.last_frame[camera]
            return 0 if frame is None else frame | 1 << 16
        if ADDR_CODE <= address < ADDR_CODE + 4 * CODES:
            return self.codes[(address - ADDR_CODE) >> 2]
        return 0

    def bist_fail_flags(self):
        return 0

    def axi_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        data &= 0xFFFFFFFF

        def merged(old, fields):
            return ((old & ~byte_mask) | (data & byte_mask)) & fields

        if address == ADDR_EVENTS:
            self.events &= ~(data & byte_mask) & 0x1FF
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = merged(self.irq_enable, 0x1FF)
        elif address == ADDR_GATE:
            self.gate = merged(self.gate, mask(25))
        elif address == ADDR_INLIER_THRESH:
            self.inlier_thresh = merged(self.inlier_thresh, mask(25))
        elif address == ADDR_ID_DECODE:
            self.id_decode = merged(self.id_decode, 0x3F3F)
        elif address == ADDR_LED_COUNT:
            self.led_count = merged(self.led_count, 0x7F7F)
        elif address == ADDR_MODEL_XY:
            self.model_xy = merged(self.model_xy, mask(24))
        elif address == ADDR_MODEL_Z:
            self.model_z = merged(self.model_z, mask(12))
        elif address == ADDR_MODEL_WRITE:
            if strobe & 1:
                self.model_write(data & 0x7F)
        elif address == ADDR_BIST_CTRL:
            if strobe & 1 and data & 1 and self.bist_mode:
                self.run_bist()
        elif 0x040 <= address < 0x060:
            camera = (address - 0x040) >> 3
            if address & 4 == 0:
                self.focal[camera] = merged(self.focal[camera], mask(32))
            else:
                self.centre[camera] = merged(self.centre[camera], 0x7FFF7FFF)
        elif ADDR_CODE <= address < ADDR_CODE + 4 * CODES:
            led = (address - ADDR_CODE) >> 2
            self.codes[led] = merged(self.codes[led], mask(32))
        return "OKAY"

    def model_write(self, led):
        word = self.model[led]
        word.x = to_signed(self.model_xy, 12)
        word.y = to_signed(self.model_xy >> 12, 12)
        word.z = to_signed(self.model_z, 12)

    def run_bist(self):
        self.bist_done = 1
        self.bist_fail = 0
        self.events |= 1 << 8
        self.memories_lost = True

    def check_usable(self):
        if self.memories_lost:
            raise RuntimeError("memory contents were lost by BIST: a core reset must come first")

    # blob stream

    def blob(self, camera, record):
        """Take one blob-stream record; return the observation beats it releases."""
        self.check_usable()
        record &= mask(64)
        if record >> 63 == 0:
            if len(self.fill[camera]) < BANK_DEPTH:
                self.fill[camera].append((record & 0x7FFF, (record >> 15) & 0x7FFF))
            else:
                self.events |= 1 << camera
            return []
        blobs = self.fill[camera]
        self.fill[camera] = []
        return self.process_frame(camera, record & 0xFFFF, blobs)

    def process_frame(self, camera, frame, blobs):
        self.associate(camera, frame, blobs)
        self.decode(camera, frame)
        return self.observations(camera, frame)

    def associate(self, camera, frame, blobs):
        delta = frame_delta(frame, self.last_frame[camera])
        self.last_frame[camera] = frame
        table = self.tracks[camera]
        history = self.history[camera]
        claimed = [False] * len(blobs)

        for index in range(TRACK_ROWS):
            row = table[index]
            if not row.live:
                continue
            best = None
            best_distance = None
            for number, (bx, by) in enumerate(blobs):
                if claimed[number]:
                    continue
                distance = squared_distance(bx, by, row.px, row.py)
                if distance < self.gate and (best is None or distance < best_distance):
                    best = number
                    best_distance = distance
            if best is not None:
                claimed[best] = True
                bx, by = blobs[best]
                mx, my = row.measured()
                row.vx = sat_signed(bx - mx, 9)
                row.vy = sat_signed(by - my, 9)
                for rate, step in ((row.vx, bx - mx), (row.vy, by - my)):
                    if rate != step:
                        self.saturations["velocity up" if step > 0 else "velocity down"] += 1
                row.px = wrap15(bx + row.vx)
                row.py = wrap15(by + row.vy)
                row.matched = 1
                row.miss = 0
            else:
                row.px = wrap15(row.px + row.vx)
                row.py = wrap15(row.py + row.vy)
                row.matched = 0
                row.miss += 1
                if row.miss >= MISS_LIMIT:
                    row.live = 0
                    row.id_valid = 0
            row.stamp = frame & 0xF
            history[index] = ((history[index] >> delta) | row.matched << 31) & 0xFFFFFFFF

        for number, (bx, by) in enumerate(blobs):
            if claimed[number]:
                continue
            free = next((index for index in range(TRACK_ROWS) if not table[index].live), None)
            if free is None:
                self.events |= 1 << (4 + camera)
                continue
            table[free] = TrackRow(px=bx, py=by, live=1, matched=1, stamp=frame & 0xF)
            history[free] = 0x80000000

    def decode_history(self, word, frame):
        """Return (best LED, best distance, second distance); best is None with no LED taking part."""
        phase = rotate_left32(word, (frame + 1) % 32)
        best = None
        best_distance = 33
        second = 33
        for controller in range(2):
            for index in range(self.led_count_of(controller)):
                led = 64 * controller + index
                distance = popcount(phase ^ self.codes[led])
                if best is None or distance < best_distance:
                    second = best_distance if best is not None else second
                    best = led
                    best_distance = distance
                elif distance < second:
                    second = distance
        return best, best_distance, second

    def decode(self, camera, frame):
        table = self.tracks[camera]
        for index in range(TRACK_ROWS):
            row = table[index]
            if not row.live:
                continue
            best, best_distance, second = self.decode_history(self.history[camera][index], frame)
            if best is not None and best_distance <= self.max_distance() \
                    and second - best_distance >= self.min_margin():
                row.led_id = best
                row.id_valid = 1
                self.model[best].refs[camera] = index
            else:
                row.id_valid = 0

    def observations(self, camera, frame):
        entries = []
        for row in self.tracks[camera][:TRACK_ROWS]:
            if row.live and row.matched and row.id_valid:
                x, y = row.measured()
                entries.append((row.led_id, x, y))
        return observation_beats(camera, frame, entries)

    # poses

    def score_leds(self, pose):
        camera = pose.camera
        frame = self.last_frame[camera]
        late = frame is None or frame != pose.frame
        results = []
        for index in range(self.led_count_of(pose.controller)):
            led = 64 * pose.controller + index
            word = self.model[led]
            row = self.tracks[camera][word.refs[camera]]
            known = bool(row.live and row.id_valid and row.led_id == led)
            stale = known and row.stamp != pose.frame & 0xF
            _, _, _, u, v = project(pose, word.x, word.y, word.z,
                                    self.focal[camera], self.centre[camera])
            candidate = known and bool(row.matched) and not stale and u is not None
            score = LedScore(led, known, stale, late, candidate, False)
            if candidate:
                mx, my = row.measured()
                ru = u - mx
                rv = v - my
                squared = sat_magnitude(ru, 4095) ** 2 + sat_magnitude(rv, 4095) ** 2
                score.inlier = squared <= self.inlier_thresh
                score.ru = sat_signed(ru, 16)
                score.rv = sat_signed(rv, 16)
                for residual, reported in ((ru, score.ru), (rv, score.rv)):
                    if abs(residual) > 4095:
                        self.saturations["squared residual"] += 1
                    if score.inlier and reported != residual:
                        self.saturations["reported residual"] += 1
            results.append(score)
        return results

    def pose(self, word):
        """Score one pose word; return its residual beats and score beat."""
        self.check_usable()
        pose = Pose.unpack(word & mask(256))
        results = self.score_leds(pose)
        inliers = [score for score in results if score.inlier]
        stale = sum(1 for score in results if score.stale)
        late = int(any(score.late for score in results))
        beats = []
        if pose.refine:
            beats += residual_beats(pose.tag, [(score.led, score.ru, score.rv) for score in inliers])
        beats.append(score_beat(pose.camera, pose.controller, pose.frame, pose.tag,
                                len(inliers), stale, late, pose.refine))
        return beats
