#!/usr/bin/env python3
import argparse
import copy
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from cta_model import CtaModel, Pose, decode_beat, project, ADDR_VERSION, ADDR_EVENTS, ADDR_IRQ_ENABLE, \
    ADDR_GATE, ADDR_INLIER_THRESH, ADDR_ID_DECODE, ADDR_LED_COUNT, ADDR_MODEL_XY, ADDR_MODEL_Z, \
    ADDR_MODEL_WRITE, ADDR_BIST_FAIL, ADDR_FOCAL, ADDR_CENTRE, ADDR_FRAME, ADDR_CODE
from scene import Camera, Controller, Placement, visible_leds, pose_fields, perturbed, \
    make_codebook, Q4, IMAGE_WIDTH, IMAGE_HEIGHT

COMMAND = "python3 model/gen_cases.py --out tests/cases"
MODEL_WRITE_SETTLE = 16

DECODE_REGISTERS = {ADDR_GATE, ADDR_ID_DECODE, ADDR_LED_COUNT}
SCORE_REGISTERS = {ADDR_INLIER_THRESH, ADDR_LED_COUNT, ADDR_MODEL_WRITE}


def is_code(address):
    return ADDR_CODE <= address < ADDR_CODE + 512


def is_camera_setting(address):
    return ADDR_FOCAL <= address < ADDR_FOCAL + 32


def gate_of(pixels):
    return (pixels * Q4) ** 2


class ScheduleError(Exception):
    pass


class Case:
    """Writes one case and keeps its schedule free of timing dependence."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = CtaModel()
        self.stim = []
        self.expected = []
        self.pending_frames = [[] for _ in range(4)]
        self.pending_poses = []
        self.scores_queued = 0
        self.model_written = False
        self.stats = {"blob records": 0, "end-of-frame records": 0, "observation beats": 0,
                      "residual beats": 0, "score beats": 0, "poses": 0, "register writes": 0,
                      "register reads": 0}
        self.frames = [[] for _ in range(4)]
        self.identification = {"correct": 0, "wrong": 0}
        self.results = []
        self.cycles = 0
        self.frame_cycles = [0] * 4

    def comment(self, text):
        self.stim.append("# " + text)

    # registers

    def reg(self, address, value):
        if (address in DECODE_REGISTERS or is_code(address)) and self.frames_pending():
            raise ScheduleError("%s: decoding setting %03x written while frames are pending" % (self.name, address))
        if (address in SCORE_REGISTERS or is_camera_setting(address)) and self.pending_poses:
            raise ScheduleError("%s: scoring setting %03x written while poses are pending" % (self.name, address))
        if address == ADDR_EVENTS and self.frames_pending():
            raise ScheduleError("%s: EVENTS cleared while events can still arrive" % self.name)
        if address == ADDR_MODEL_WRITE:
            self.model_written = True
        self.model.axi_write(address, value)
        self.stim.append("reg %03x %08x" % (address, value & 0xFFFFFFFF))
        self.stats["register writes"] += 1
        self.cycles += 20

    def chk(self, address):
        if address == ADDR_EVENTS and self.frames_pending():
            raise ScheduleError("%s: EVENTS read while events can still arrive" % self.name)
        if ADDR_FRAME <= address < ADDR_FRAME + 16 and self.pending_frames[(address - ADDR_FRAME) >> 2]:
            raise ScheduleError("%s: FRAME read while a frame is pending" % self.name)
        value = self.model.axi_read(address)
        self.stim.append("chk %03x %08x" % (address, value))
        self.stats["register reads"] += 1
        self.cycles += 20
        return value

    def write_led(self, led, position):
        x, y, z = position
        self.reg(ADDR_MODEL_XY, (x & 0xFFF) | (y & 0xFFF) << 12)
        self.reg(ADDR_MODEL_Z, z & 0xFFF)
        self.reg(ADDR_MODEL_WRITE, led)

    def set_camera(self, camera):
        self.reg(ADDR_FOCAL + 8 * camera.index, camera.focal_register())
        self.reg(ADDR_CENTRE + 8 * camera.index, camera.centre_register())

    # blob stream

    def frames_pending(self):
        return any(self.pending_frames)

    def record(self, camera, record):
        self.stim.append("blob %x %016x" % (camera, record))
        return self.model.blob(camera, record)

    def send_frame(self, camera, frame, blobs, junk=False, overlap=False):
        """blobs: (x, y, source) in Q.4, source an LED ID or None."""
        for x, y, _ in blobs:
            record = (y & 0x7FFF) << 15 | (x & 0x7FFF)
            if junk:
                record |= self.rng.getrandbits(33) << 30
            assert self.record(camera, record) == []
        self.stats["blob records"] += len(blobs)
        waiting = [entry for entry in self.pending_poses if entry["camera"] == camera]
        if waiting and not overlap:
            raise ScheduleError("%s: frame %04x of camera %d queued while its poses are pending"
                                % (self.name, frame, camera))
        before = copy.deepcopy(self.model) if waiting else None
        live_before = sum(row.live for row in self.model.tracks[camera])

        end = 1 << 63 | frame
        if junk:
            end |= self.rng.getrandbits(47) << 16
        beats = self.record(camera, end)
        for beat in beats:
            self.expected.append("obs %x %064x" % (camera, beat))
        self.stats["end-of-frame records"] += 1
        self.stats["observation beats"] += len(beats)
        self.pending_frames[camera].append(frame)
        self.frames[camera].append(frame)
        self.frame_cycles[camera] += len(blobs) + max(live_before, 1) * max(len(blobs), 1) + 2 * 127

        truth = {(x, y): source for x, y, source in blobs}
        entries = [entry for beat in beats for entry in decode_beat(beat)["entries"]]
        for led, x, y in entries:
            key = "correct" if truth.get((x, y)) == led else "wrong"
            self.identification[key] += 1
        if waiting:
            self.check_overlap(before, waiting)
        return entries

    def check_overlap(self, before, waiting):
        """A pending pose may read each LED before or after this frame's
        association and decoding: every LED must score the same either way."""
        mixed = copy.deepcopy(self.model)
        mixed.model = copy.deepcopy(before.model)
        for entry in waiting:
            pose = Pose.unpack(entry["word"])
            outcomes = [state.score_leds(pose) for state in (before, self.model, mixed)]
            if not outcomes[0] == outcomes[1] == outcomes[2]:
                raise ScheduleError("%s: pose %04x depends on the order of a frame and its reads"
                                    % (self.name, pose.tag))

    def wait_obs(self, camera, frame):
        if self.frames[camera].count(frame) != 1:
            raise ScheduleError("%s: frame %04x of camera %d is not unique" % (self.name, frame, camera))
        if frame not in self.pending_frames[camera]:
            raise ScheduleError("%s: frame %04x of camera %d is not pending" % (self.name, frame, camera))
        index = self.pending_frames[camera].index(frame)
        del self.pending_frames[camera][:index + 1]
        self.stim.append("wait_obs %x %04x" % (camera, frame))

    # poses

    def pose(self, word, note=""):
        fields = Pose.unpack(word)
        if self.pending_frames[fields.camera]:
            raise ScheduleError("%s: pose queued while camera %d has a pending frame" % (self.name, fields.camera))
        if self.model_written:
            self.idle(MODEL_WRITE_SETTLE)
        inlier_leds = [led.led for led in self.model.score_leds(fields) if led.inlier]
        beats = self.model.pose(word)
        self.stim.append("pose %064x" % word)
        for beat in beats:
            self.expected.append("pose %064x" % beat)
        self.pending_poses.append({"camera": fields.camera, "word": word})
        self.scores_queued += 1
        self.stats["poses"] += 1
        self.stats["residual beats"] += len(beats) - 1
        self.stats["score beats"] += 1
        score = decode_beat(beats[-1])
        score["residuals"] = [entry for beat in beats[:-1] for entry in decode_beat(beat)["entries"]]
        score["note"] = note
        score["inlier_leds"] = inlier_leds
        self.results.append(score)
        count = self.model.led_count_of(fields.controller)
        self.cycles += 4 * -(-count // 2) + 8
        return score

    def wait_scores(self):
        self.stim.append("wait_scores %x" % self.scores_queued)
        self.pending_poses = []

    def idle(self, cycles):
        self.stim.append("idle %x" % cycles)
        self.model_written = False
        self.cycles += cycles

    def finish(self, directory):
        self.stim.append("end")
        header = "# generated by %s (case %s, seed %d); do not edit" % (COMMAND, self.name, self.seed)
        directory.mkdir(parents=True, exist_ok=True)
        (directory / (self.name + ".stim")).write_text("\n".join([header] + self.stim) + "\n")
        (directory / (self.name + ".exp")).write_text("\n".join([header] + self.expected) + "\n")

    def estimated_cycles(self):
        return self.cycles + max(self.frame_cycles)


# scenes

class Scene:
    def __init__(self, rng, cameras, placements, gate_px, noise_px=0.25, spurious=0):
        self.rng = rng
        self.gate_px = gate_px
        self.cameras = cameras
        self.placements = placements
        self.noise = noise_px * Q4
        self.spurious = spurious
        self.hidden = set()
        self.reflections = {}
        self.exact = False
        self.facing_limit = 0.3

    def blobs(self, camera, step, frame, codes, hidden=()):
        if self.spacing(camera, step) < self.gate_px + 4:
            raise ScheduleError("LEDs closer than the gate allows in camera %d" % camera)
        hidden = self.hidden | set(hidden)
        blobs = []
        everything = []
        for placement in self.placements[camera]:
            for led, u, v in self.led_positions(camera, placement, step):
                everything.append((u, v))
                if (camera, led) in hidden or not codes[led] >> (frame % 32) & 1:
                    continue
                if self.exact:
                    x, y = u, v
                else:
                    x = round(u + self.rng.uniform(-self.noise, self.noise))
                    y = round(v + self.rng.uniform(-self.noise, self.noise))
                blobs.append((x, y, led))
                if (camera, led) in self.reflections:
                    dx, dy = self.reflections[(camera, led)]
                    blobs.append((x + dx * Q4, y + dy * Q4, None))
                    everything.append((x + dx * Q4, y + dy * Q4))
        for _ in range(self.spurious):
            blobs.append(self.spurious_blob(everything) + (None,))
        blobs.sort(key=lambda blob: (blob[1], blob[0]))
        return blobs

    def led_positions(self, camera, placement, step):
        if self.exact:
            return exact_positions(self.cameras[camera], placement, step, self.facing_limit)
        return visible_leds(self.cameras[camera], placement, step, self.facing_limit)

    def spurious_blob(self, avoid, clearance_px=40):
        while True:
            x = self.rng.randrange(4 * Q4, (IMAGE_WIDTH - 4) * Q4)
            y = self.rng.randrange(4 * Q4, (IMAGE_HEIGHT - 4) * Q4)
            if all((x - u) ** 2 + (y - v) ** 2 > (clearance_px * Q4) ** 2 for u, v in avoid):
                return x, y

    def spacing(self, camera, step):
        """Least distance in pixels between two blobs that can appear."""
        points = []
        for placement in self.placements[camera]:
            points += [(u, v) for _, u, v in self.led_positions(camera, placement, step)]
        least = float("inf")
        for k, (u, v) in enumerate(points):
            for p, q in points[k + 1:]:
                least = min(least, math.sqrt((u - p) ** 2 + (v - q) ** 2) / Q4)
        return least


def exact_positions(camera, placement, step, facing_limit):
    """Positions that the block itself computes from the quantized pose."""
    rotation, translation = pose_fields(placement, step)
    pose = Pose(rotation, translation[0], translation[1], translation[2], camera.index, 0, 0, 0, 0)
    result = []
    for led, u, v in visible_leds(camera, placement, step, facing_limit):
        x, y, z = placement.controller.leds[led % 64]
        _, _, _, exact_u, exact_v = project(pose, x, y, z, camera.focal_register(), camera.centre_register())
        result.append((led, exact_u, exact_v))
    return result


def pose_word(placement, step, camera, frame, tag, refine=0, twist=(0.0, 0.0, 0.0),
              shift_mm=(0.0, 0.0, 0.0), ignored=0):
    if twist == (0.0, 0.0, 0.0) and shift_mm == (0.0, 0.0, 0.0):
        rotation, translation = pose_fields(placement, step)
    else:
        rotation, translation = perturbed(placement, step, twist, shift_mm)
    pose = Pose(rotation, translation[0], translation[1], translation[2], camera,
                placement.controller.index, refine, frame, tag)
    return pose.pack(ignored)


def load_setup(case, cameras, controllers, codes, led_count, id_decode, gate=None,
               inlier_thresh=None, extra_codes=None):
    for camera in cameras:
        case.set_camera(camera)
    if gate is not None:
        case.reg(ADDR_GATE, gate)
    if inlier_thresh is not None:
        case.reg(ADDR_INLIER_THRESH, inlier_thresh)
    case.reg(ADDR_ID_DECODE, id_decode)
    case.reg(ADDR_LED_COUNT, led_count)
    for led, code in sorted(codes.items()):
        case.reg(ADDR_CODE + 4 * led, code)
    for led, code in sorted((extra_codes or {}).items()):
        case.reg(ADDR_CODE + 4 * led, code)
    for controller in controllers:
        for number, position in enumerate(controller.leds):
            case.write_led(controller.led_id(number), position)


def stream(case, scene, codes, camera_list, step, frame, hidden=(), junk=False, overlap=False):
    for camera in camera_list:
        blobs = scene.blobs(camera, step, frame, codes, hidden)
        case.send_frame(camera, frame, blobs, junk=junk, overlap=overlap)


def settle(case, camera_list, frame):
    for camera in camera_list:
        case.wait_obs(camera, frame)


ID_DECODE_EARLY = 12 | 2 << 8


def two_controllers(rng):
    return Controller(0, 48, 60, rng), Controller(1, 48, 70, rng)


def four_cameras():
    return [Camera(0, 8000, 8000), Camera(1, 7920, 7936), Camera(2, 8080, 8064), Camera(3, 7968, 7968)]


# cases

def case_workload(directory):
    case = Case("workload", 1001)
    rng = case.rng
    cameras = four_cameras()
    first, second = two_controllers(rng)
    placements = [
        [Placement(first, (0.9, 0.2, -0.3, 0.1), (-120, 20, 420), (0.4, 0.2, 0.0), (0.002, 0.001, 0.0)),
         Placement(second, (0.3, 0.8, 0.1, -0.4), (130, -10, 450), (-0.3, 0.1, 0.5), (0.0, 0.002, 0.001))],
        [Placement(first, (0.5, -0.5, 0.5, 0.2), (-60, 60, 350), (0.3, 0.0, -0.4), (0.001, 0.0, 0.002)),
         Placement(second, (0.1, 0.2, 0.9, 0.3), (200, 0, 650), (0.0, -0.3, 0.0), (0.0, 0.0, 0.002))],
        [Placement(first, (0.2, 0.9, -0.2, 0.3), (0, 0, 520), (-0.2, 0.3, 0.3), (0.002, 0.0, 0.0))],
        [Placement(second, (0.7, 0.1, 0.6, -0.2), (-150, 0, 720), (0.2, 0.0, 0.0), (0.0, 0.001, 0.0)),
         Placement(first, (0.4, -0.3, -0.7, 0.5), (160, 40, 780), (0.0, 0.2, -0.5), (0.001, 0.001, 0.0))],
    ]
    scene = Scene(rng, cameras, placements, 6, spurious=2)
    for camera in range(4):
        visible = [led for placement in placements[camera] for led, _, _ in visible_leds(cameras[camera], placement, 0)]
        for led in rng.sample(visible, len(visible) // 10):
            scene.hidden.add((camera, led))
    start = 0x0100
    leds = list(range(48)) + list(range(64, 112))
    codes = make_codebook(leds, start % 32, rng)
    extra = {48 + k: codes[k] for k in range(16)}
    extra.update({112 + k: codes[64 + k] for k in range(16)})
    reflected = min(led for led, _, _ in visible_leds(cameras[3], placements[3][0], 0)
                    if (3, led) not in scene.hidden and codes[led] >> ((start + 11) % 32) & 1)
    scene.reflections[(3, reflected)] = (0, 90)
    everyone = codes | extra

    case.comment("configuration")
    load_setup(case, cameras, (first, second), codes, 48 | 48 << 8, ID_DECODE_EARLY, gate=gate_of(scene.gate_px),
               extra_codes=extra)
    case.comment("identification")
    for step in range(10):
        stream(case, scene, everyone, range(4), step, start + step)
    tag = 0x1000

    def score(camera, placement, step, refine=0, note="", **perturbation):
        nonlocal tag
        tag += 1
        word = pose_word(placement, step, camera, start + step, tag, refine, **perturbation)
        return case.pose(word, note)

    step = 10
    stream(case, scene, everyone, range(4), step, start + step)
    settle(case, range(4), start + step)
    case.comment("eight poses back to back")
    for k in range(8):
        placement = placements[0][k % 2]
        if k < 2:
            score(0, placement, step, note="perfect pose, camera 0, controller %d" % placement.controller.index)
        else:
            score(0, placement, step, note="perturbed pose", twist=(0.004 * k, 0.0, -0.002 * k),
                  shift_mm=(0.5 * k, 0.0, 0.0))
    case.wait_scores()

    step = 11
    stream(case, scene, everyone, range(4), step, start + step)
    settle(case, range(4), start + step)
    case.comment("single poses")
    score(1, placements[1][0], step, note="perfect pose, camera 1, controller 0")
    case.wait_scores()
    score(2, placements[2][0], step, refine=1, note="perfect refinement, camera 2, controller 0")
    case.wait_scores()
    result = score(3, placements[3][0], step, note="perfect pose, camera 3, controller 1 (reflected LED)")
    rows = [index for index, row in enumerate(case.model.tracks[3])
            if row.live and row.id_valid and row.led_id == reflected]
    expect(len(rows) == 2 and case.model.model[reflected].refs[3] == max(rows)
           and reflected not in result["inlier_leds"], "workload: the reflection should hold the reference")
    trial = copy.deepcopy(case.model)
    trial.model[reflected].refs[3] = min(rows)
    pose = Pose.unpack(pose_word(placements[3][0], step, 3, start + step, tag))
    expect(any(led.inlier and led.led == reflected for led in trial.score_leds(pose)),
           "workload: the reflected LED should be an inlier through its lower row")
    case.wait_scores()

    step = 12
    stream(case, scene, everyone, range(4), step, start + step)
    settle(case, range(4), start + step)
    case.comment("refinement passes")
    score(0, placements[0][1], step, refine=1, note="perfect refinement, camera 0, controller 1")
    score(1, placements[1][1], step, refine=1, note="perturbed refinement", twist=(0.0, 0.01, 0.0))
    case.wait_scores()

    step = 13
    stream(case, scene, everyone, range(4), step, start + step)
    settle(case, range(4), start + step)
    case.comment("twelve poses back to back")
    for k in range(12):
        placement = placements[3][k % 2]
        score(3, placement, step, refine=k % 3 == 0, note="camera 3 stream",
              twist=(0.0, 0.006 * (k // 2), 0.0), shift_mm=(0.0, 1.2 * (k // 2), 0.0))
    case.wait_scores()

    for step in (14, 15):
        stream(case, scene, everyone, range(4), step, start + step)
    settle(case, range(4), start + 15)
    case.comment("refinement on every camera")
    for camera in range(4):
        score(camera, placements[camera][0], 15, refine=1, note="perfect refinement, camera %d" % camera)
        case.wait_scores()
    for camera in range(4):
        case.chk(ADDR_FRAME + 4 * camera)
    case.chk(ADDR_EVENTS)
    case.finish(directory)
    return case, scene


def expect(condition, text):
    if not condition:
        raise ScheduleError(text)


def case_limits(directory):
    case = Case("limits", 1002)
    rng = case.rng
    cameras = four_cameras()
    large = Controller(0, 64, 65, rng)
    placement = Placement(large, (0.8, -0.1, 0.4, 0.3), (40, -30, 450), (0.3, 0.2, 0.0), (0.001, 0.002, 0.0))
    scene = Scene(rng, cameras, [[placement], [], [], []], 6, spurious=1)
    start = 0x2000
    codes = make_codebook(list(range(64)), start % 32, rng)

    case.comment("reset values")
    for address in (ADDR_VERSION, ADDR_EVENTS, ADDR_IRQ_ENABLE, ADDR_GATE, ADDR_INLIER_THRESH, ADDR_ID_DECODE,
                    ADDR_LED_COUNT, ADDR_MODEL_XY, ADDR_MODEL_Z, ADDR_BIST_FAIL):
        case.chk(address)
    for camera in range(4):
        case.chk(ADDR_FOCAL + 8 * camera)
        case.chk(ADDR_CENTRE + 8 * camera)
        case.chk(ADDR_FRAME + 4 * camera)
    case.chk(ADDR_CODE)
    case.chk(ADDR_CODE + 4 * 127)
    case.comment("unmapped addresses")
    for address in (0x034, 0x070, 0x0fc, 0x300, 0xffc):
        case.reg(address, 0xFFFFFFFF)
        case.chk(address)

    case.comment("configuration, 64 LEDs counted for a LED count of 80")
    load_setup(case, cameras, (large,), codes, 80, ID_DECODE_EARLY, gate=gate_of(scene.gate_px))
    case.chk(ADDR_LED_COUNT)
    case.reg(ADDR_IRQ_ENABLE, 0x1FF)
    case.chk(ADDR_IRQ_ENABLE)

    def crowd(count):
        blobs = []
        while len(blobs) < count:
            x = rng.randrange(8 * Q4, (IMAGE_WIDTH - 8) * Q4)
            y = rng.randrange(8 * Q4, (IMAGE_HEIGHT - 8) * Q4)
            blobs.append((x, y, None))
        return sorted(blobs, key=lambda blob: (blob[1], blob[0]))

    case.comment("identification on camera 0, a crowded camera 1, end-of-frame records back to back on camera 2")
    quiet = 0x0400
    crowded = {1: 300, 2: 0, 3: 0, 4: 0, 5: 130}
    for step in range(10):
        stream(case, scene, codes, [0], step, start + step, junk=True)
        if step in crowded:
            case.send_frame(1, 0x0100 + step, crowd(crowded[step]), junk=True)
        for repeat in range(3):
            case.send_frame(2, quiet, [], junk=True)
            quiet += 1
        if step == 1:
            case.wait_obs(0, start + 1)
            case.wait_obs(1, 0x0101)
            case.wait_obs(2, quiet - 1)
            expect(case.chk(ADDR_EVENTS) == 0x22, "limits: overflow and track_full expected")
            case.reg(ADDR_EVENTS, 0x02)
            case.chk(ADDR_EVENTS)
            case.reg(ADDR_EVENTS, 0xFFFFFFFF)
            case.chk(ADDR_EVENTS)
        if step == 5:
            case.wait_obs(0, start + 5)
            case.wait_obs(1, 0x0105)
            case.wait_obs(2, quiet - 1)
            expect(case.chk(ADDR_EVENTS) == 0x20, "limits: track_full expected")
            case.reg(ADDR_EVENTS, 0x20)
    for step in range(3):
        case.send_frame(1, 0x0106 + step, [], junk=True)

    case.comment("exactly 127 tracks and exactly 256 blobs on camera 3")
    case.send_frame(3, 0x0300, crowd(127), junk=True)
    for frame in range(0x0301, 0x0304):
        case.send_frame(3, frame, [], junk=True)
    case.wait_obs(3, 0x0303)
    case.wait_obs(1, 0x0108)
    case.wait_obs(2, quiet - 1)
    settle(case, [0], start + 9)
    expect(case.chk(ADDR_EVENTS) == 0, "limits: 127 blobs should fit")
    case.send_frame(3, 0x0304, crowd(256), junk=True)
    case.wait_obs(3, 0x0304)
    expect(case.chk(ADDR_EVENTS) == 0x80, "limits: 256 blobs should not overflow")
    case.reg(ADDR_EVENTS, 0x80)

    tag = 0x2000

    def score(step, refine=0, note="", placement=placement, **perturbation):
        nonlocal tag
        tag += 1
        word = pose_word(placement, step, 0, start + step, tag, refine, ignored=rng.getrandbits(16), **perturbation)
        return case.pose(word, note)

    step = 10
    stream(case, scene, codes, [0], step, start + step, junk=True)
    settle(case, [0], start + step)
    case.comment("seventy-two poses back to back for a full queue")
    for k in range(72):
        twist = (0.002 * (k % 9), -0.001 * (k % 5), 0.0)
        if k == 0:
            result = score(step, refine=1, note="perfect pose, 64 LEDs")
            expect(max(result["inlier_leds"], default=0) >= 48, "limits: no inlier beyond LED 47")
        else:
            score(step, refine=int(k % 4 == 0), note="queue filler", twist=twist, shift_mm=(0.3 * (k % 7), 0.0, 0.0))
    empty = Pose([16384, 0, 0, 0, 16384, 0, 0, 0, 16384], 0, 0, 4500, 0, 1, 1, start + step, 0x20FF)
    result = case.pose(empty.pack(rng.getrandbits(16)), "controller 1 with a LED count of 0")
    expect(result["inliers"] == 0 and result["late"] == 0, "limits: empty controller")
    case.wait_scores()

    case.comment("late poses while end-of-frame records follow back to back")
    step = 11
    stream(case, scene, codes, [0], step, start + step, junk=True)
    case.wait_obs(0, start + step)
    for k in range(4):
        tag += 1
        word = pose_word(placement, 10, 0, start + 10, tag, refine=int(k == 0), ignored=rng.getrandbits(16),
                         twist=(0.003 * k, 0.0, 0.0))
        result = case.pose(word, "late pose of frame %04x" % (start + 10))
        expect(result["late"] == 1 and result["stale"] > 0 and result["inliers"] == 0, "limits: late pose")
    for step in (12, 13):
        stream(case, scene, codes, [0], step, start + step, junk=True, overlap=True)
    case.wait_scores()
    settle(case, [0], start + 13)

    case.comment("the largest inlier bound: every candidate is an inlier once its residual saturates")
    case.reg(ADDR_INLIER_THRESH, 0x1FFFFFF)
    before = case.model.saturations.copy()
    for shift_mm in (400.0, 2400.0):
        tag += 1
        word = pose_word(placement, 13, 0, start + 13, tag, refine=1, ignored=rng.getrandbits(16),
                         shift_mm=(shift_mm, 0.0, 0.0))
        result = case.pose(word, "pose %d mm off" % shift_mm)
        expect(result["inliers"] > 0, "limits: far pose without inliers")
    saturated = case.model.saturations - before
    expect(saturated["squared residual"] > 0 and saturated["reported residual"] > 0, "limits: no residual saturated")
    case.wait_scores()
    case.reg(ADDR_INLIER_THRESH, 2304)

    for camera in range(4):
        case.chk(ADDR_FRAME + 4 * camera)
    case.chk(ADDR_EVENTS)
    case.finish(directory)
    return case, scene


def case_stale(directory):
    case = Case("stale", 1003)
    rng = case.rng
    cameras = four_cameras()
    first, second = two_controllers(rng)
    placements = [[], [Placement(first, (0.6, 0.3, -0.5, 0.2), (-90, 30, 400), (0.2, -0.1, 0.0), (0.0, 0.002, 0.0)),
                       Placement(second, (0.2, -0.7, 0.3, 0.5), (140, -20, 520), (-0.2, 0.0, 0.2), (0.001, 0.0, 0.0))],
                  [], []]
    scene = Scene(rng, cameras, placements, 6, spurious=1)
    start = 0x0230
    leds = list(range(48)) + list(range(64, 112))
    codes = make_codebook(leds, start % 32, rng)
    load_setup(case, cameras, (first, second), codes, 48 | 48 << 8, ID_DECODE_EARLY, gate=gate_of(scene.gate_px))
    tag = 0x3000

    def score(placement, step, frame=None, camera=1, note="", refine=0):
        nonlocal tag
        tag += 1
        frame = start + step if frame is None else frame
        return case.pose(pose_word(placement, step, camera, frame, tag, refine), note)

    case.comment("identification")
    for step in range(11):
        stream(case, scene, codes, [1], step, start + step)
    case.wait_obs(1, start + 10)
    for placement in placements[1]:
        result = score(placement, 10, note="on-time pose, every LED in view")
        expect(result["stale"] == 0 and result["late"] == 0 and result["inliers"] > 0, "stale: first pose")
    case.wait_scores()

    case.comment("LEDs leave the view, their rows are freed and taken by new tracks")
    in_view = sorted(led for led, _, _ in visible_leds(cameras[1], placements[1][0], 11))
    leaving = [(1, led) for led in in_view[::3]]
    for step in range(11, 13):
        stream(case, scene, codes, [1], step, start + step, hidden=leaving)
    case.wait_obs(1, start + 12)
    result = score(placements[1][0], 11, note="late pose while the hidden LEDs' rows are still live")
    expect(result["late"] == 1 and result["stale"] > 0, "stale: late pose with live hidden rows")
    case.wait_scores()
    for step in range(13, 15):
        stream(case, scene, codes, [1], step, start + step, hidden=leaving)
    case.wait_obs(1, start + 14)
    freed = [led for _, led in leaving if case.model.tracks[1][case.model.model[led].refs[1]].live == 0
             or case.model.tracks[1][case.model.model[led].refs[1]].led_id != led]
    expect(len(freed) == len(leaving), "stale: every hidden LED should point at a freed or reused row")
    for placement in placements[1]:
        result = score(placement, 14, note="on-time pose, %d LEDs out of view" % len(leaving), refine=1)
        expect(result["stale"] == 0 and result["late"] == 0, "stale: on-time pose reported stale rows")
    score(placements[1][0], 14, camera=0, note="camera 0 has had no association")
    case.wait_scores()

    step = 15
    stream(case, scene, codes, [1], step, start + step, hidden=leaving)
    case.wait_obs(1, start + step)
    case.comment("late poses after the next frame's association")
    for placement in placements[1]:
        result = score(placement, 14, note="late pose of the previous frame", refine=1)
        expect(result["late"] == 1 and result["stale"] > 0 and result["inliers"] == 0, "stale: late pose")
    result = score(placements[1][0], 15, note="on-time pose")
    expect(result["stale"] == 0 and result["late"] == 0, "stale: on-time pose after the late ones")
    result = score(placements[1][0], 15, frame=start + 15 - 16,
                   note="pose sixteen frames old: the stamp matches, so it is scored and flagged late")
    expect(result["late"] == 1 and result["stale"] == 0, "stale: stamp aliasing")
    case.wait_scores()
    case.chk(ADDR_FRAME + 4)
    case.chk(ADDR_FRAME)
    case.finish(directory)
    return case, scene


def case_position(directory):
    case = Case("position", 1004)
    rng = case.rng
    cameras = four_cameras()
    first = Controller(0, 48, 60, rng)
    speed_mm = 12 * 300 / 500
    placement = Placement(first, (0.9, 0.1, 0.3, -0.2), (-140, 10, 300), (speed_mm, 0.0, 0.0))
    returning = Placement(first, (0.9, 0.1, 0.3, -0.2), (140, 10, 300), (-speed_mm, 0.0, 0.0))
    scene = Scene(rng, cameras, [[placement], [returning], [], []], 16, noise_px=0.0)
    scene.exact = True
    start = 0x0040
    codes = make_codebook(list(range(48)), start % 32, rng, length=11, weight=6, prefix="11")
    load_setup(case, cameras, (first,), codes, 48, ID_DECODE_EARLY, gate=gate_of(scene.gate_px))
    tag = 0x4000

    def score(step, frame_step, note, refine=1):
        nonlocal tag
        tag += 1
        return case.pose(pose_word(placement, step, 0, start + frame_step, tag, refine), note)

    case.comment("controller moving 12 pixels a frame, the other way in camera 1")
    for step in range(14):
        stream(case, scene, codes, [0, 1], step, start + step)
        if step >= 11:
            case.wait_obs(0, start + step)
            result = score(step, step, "perfect pose")
            expect(result["inliers"] > 0 and all(entry[1:] == (0, 0) for entry in result["residuals"]),
                   "position: perfect pose has a residual")
            result = score(step + 1, step, "pose of the next frame, where the prediction points")
            expect(result["inliers"] == 0, "position: predicted positions match")
            case.wait_scores()

    # the controller jumps 8 pixels further along its motion, so the velocity
    # of a track lit in both frames exceeds 16 pixels and saturates; a track
    # dark in the next frame finds its blob two frames on only because the
    # saturated velocity predicts it within the gate
    case.comment("a jump of 8 pixels that saturates the velocity both ways")
    before = case.model.saturations.copy()
    for step in (14, 15, 16):
        for camera, offset in ((0, 8), (1, -8)):
            blobs = [(x + offset * Q4, y, led) for x, y, led in scene.blobs(camera, step, start + step, codes)]
            case.send_frame(camera, start + step, blobs)
    settle(case, [0, 1], start + 16)
    saturated = case.model.saturations - before
    expect(saturated["velocity up"] > 0 and saturated["velocity down"] > 0, "position: no velocity saturated")
    case.finish(directory)
    return case, scene


def case_dropped_frame(directory):
    case = Case("dropped_frame", 1005)
    rng = case.rng
    cameras = four_cameras()
    first, second = two_controllers(rng)
    placements = [[], [], [Placement(first, (0.3, 0.6, -0.2, 0.7), (-110, -20, 460), (0.2, 0.2, 0.0), (0.001, 0.0, 0.001)),
                           Placement(second, (0.8, -0.4, 0.1, 0.3), (120, 30, 480), (-0.2, 0.0, 0.1), (0.0, 0.001, 0.0))],
                  []]
    scene = Scene(rng, cameras, placements, 6, spurious=6)
    start = 0xFFF0
    leds = list(range(48)) + list(range(64, 112))
    codes = make_codebook(leds, start % 32, rng)
    load_setup(case, cameras, (first, second), codes, 48 | 48 << 8, ID_DECODE_EARLY, gate=gate_of(scene.gate_px))
    tag = 0x5000

    def score(placement, step, frame, note):
        nonlocal tag
        tag += 1
        return case.pose(pose_word(placement, step, 2, frame, tag, 1, ignored=rng.getrandbits(16)), note)

    case.comment("identification across the wrap of the frame number")
    sent = [(step, (start + step) & 0xFFFF) for step in range(10)]
    sent += [(step, (start + step) & 0xFFFF) for step in (10, 12, 13, 16, 17, 19, 20)]
    for step, frame in sent:
        stream(case, scene, codes, [2], step, frame, junk=True)
    case.wait_obs(2, 0x0004)
    for placement in placements[2]:
        result = score(placement, 20, 0x0004, "after dropped frames")
        expect(result["inliers"] > 0, "dropped_frame: nothing identified after the drops")
    case.wait_scores()

    case.comment("a gap of five, a repeated frame number, and a gap beyond the history")
    for step, frame in ((25, 0x0009), (26, 0x0009), (27, 0x000A)):
        stream(case, scene, codes, [2], step, frame, junk=True)
    case.wait_obs(2, 0x000A)
    score(placements[2][0], 27, 0x000A, "after a repeated frame number")
    case.wait_scores()
    stream(case, scene, codes, [2], 68, 0x0032, junk=True)
    case.wait_obs(2, 0x0032)
    result = score(placements[2][0], 68, 0x0032, "after a gap of 40 frames")
    expect(result["inliers"] == 0, "dropped_frame: history survived a gap of 40")
    case.wait_scores()
    case.chk(ADDR_FRAME + 8)
    case.finish(directory)
    return case, scene


def case_ordering(directory):
    case = Case("ordering", 1006)
    rng = case.rng
    cameras = four_cameras()
    first, second = two_controllers(rng)
    placements = [[Placement(first, (0.7, 0.2, 0.2, -0.6), (-40, 20, 380), (0.2, 0.0, 0.0), (0.0, 0.001, 0.001))],
                  [Placement(first, (0.1, 0.9, 0.3, 0.2), (30, -40, 430), (0.0, 0.2, 0.0), (0.001, 0.0, 0.0)),
                   Placement(second, (0.5, 0.5, -0.5, 0.5), (200, 20, 600), (0.0, 0.0, 0.3), (0.0, 0.0, 0.001))],
                  [], []]
    scene = Scene(rng, cameras, placements, 6, spurious=1)
    start = 0x0500
    leds = list(range(48)) + list(range(64, 112))
    codes = make_codebook(leds, start % 32, rng)
    load_setup(case, cameras, (second,), codes, 48 | 48 << 8, ID_DECODE_EARLY, gate=gate_of(scene.gate_px))
    tag = 0x6000

    def score(camera, placement, step, note, refine=1):
        nonlocal tag
        tag += 1
        return case.pose(pose_word(placement, step, camera, start + step, tag, refine), note)

    case.comment("LED model written while the first tracks are identified")
    for step in range(10):
        stream(case, scene, codes, [0, 1], step, start + step)
        if 3 <= step <= 8:
            for number in range(8 * (step - 3), 8 * (step - 2)):
                case.write_led(number, first.leds[number])
    settle(case, [0, 1], start + 9)
    baseline = [score(0, placements[0][0], 9, "baseline, camera 0"),
                score(1, placements[1][0], 9, "baseline, camera 1")]
    expect(all(result["inliers"] > 0 for result in baseline), "ordering: no baseline inliers")
    case.wait_scores()

    case.comment("codes of four LED pairs swapped, then their model words swapped while the IDs move")
    identified = sorted({led for camera in (0, 1) for row in case.model.tracks[camera]
                         if row.live and row.id_valid and (led := row.led_id) < 48})
    pairs = [(identified[2 * k], identified[2 * k + 1]) for k in range(4)]
    for a, b in pairs:
        case.reg(ADDR_CODE + 4 * a, codes[b])
        case.reg(ADDR_CODE + 4 * b, codes[a])
    old_refs = {led: list(case.model.model[led].refs) for pair in pairs for led in pair}
    stream(case, scene, codes, [0, 1], 10, start + 10)
    for repeat in range(3):
        for a, b in pairs:
            case.write_led(a, first.leds[b])
            case.write_led(b, first.leds[a])
    settle(case, [0, 1], start + 10)
    words = [pose_word(placements[camera][0], 10, camera, start + 10, tag + 1 + camera, 1) for camera in (0, 1)]
    tag += 2
    swapped = [case.pose(words[0], "after the swap, camera 0"), case.pose(words[1], "after the swap, camera 1")]
    expect(all(result["inliers"] > 0 for result in swapped), "ordering: swap lost the inliers")
    case.wait_scores()

    def lost_update(change):
        trial = copy.deepcopy(case.model)
        for led in old_refs:
            change(trial.model[led], led)
        return [decode_beat(trial.pose(word)[-1])["inliers"] for word in words]

    def old_geometry(word, led):
        word.x, word.y, word.z = first.leds[led]

    def old_reference(word, led):
        word.refs = list(old_refs[led])

    real = [result["inliers"] for result in swapped]
    expect(lost_update(old_geometry) != real and lost_update(old_reference) != real,
           "ordering: a lost model or reference update would go unseen")

    case.comment("identification switched off for one frame")
    case.reg(ADDR_ID_DECODE, 12 | 40 << 8)
    stream(case, scene, codes, [0, 1], 11, start + 11)
    settle(case, [0, 1], start + 11)
    result = score(0, placements[0][0], 11, "no row identified")
    expect(result["inliers"] == 0, "ordering: unidentified rows scored")
    case.wait_scores()
    case.reg(ADDR_ID_DECODE, ID_DECODE_EARLY)
    stream(case, scene, codes, [0, 1], 12, start + 12)
    settle(case, [0, 1], start + 12)
    tag += 1
    result = case.pose(pose_word(placements[0][0], 11, 0, start + 11, tag, 0),
                       "late pose: every live row, matched or not, is decoded again")
    expect(result["stale"] > 0, "ordering: no row identified again")
    case.wait_scores()

    case.comment("inlier bound changed between poses")
    score(1, placements[1][0], 12, "default inlier bound")
    score(1, placements[1][1], 12, "default inlier bound, controller 1")
    case.wait_scores()
    case.reg(ADDR_INLIER_THRESH, 20)
    score(1, placements[1][0], 12, "inlier bound of 20")
    case.wait_scores()
    case.reg(ADDR_INLIER_THRESH, 2304)
    case.comment("focal length of camera 1 changed between poses")
    case.reg(ADDR_FOCAL + 8, cameras[1].focal_register() + (480 | 480 << 16))
    score(1, placements[1][0], 12, "focal length 30 pixels long")
    case.wait_scores()
    case.set_camera(cameras[1])
    score(1, placements[1][0], 12, "focal length restored")
    case.wait_scores()
    case.finish(directory)
    return case, scene


CASES = [case_workload, case_limits, case_stale, case_position, case_dropped_frame, case_ordering]


def describe(case):
    lines = ["%s (seed %d):" % (case.name, case.seed)]
    lines.append("  " + ", ".join("%s %d" % item for item in case.stats.items()))
    lines.append("  frames per camera: %s" % [len(frames) for frames in case.frames])
    lines.append("  observation entries: %(correct)d of the right LED, %(wrong)d not" % case.identification)
    lines.append("  estimated cycles: %d" % case.estimated_cycles())
    for result in case.results:
        lines.append("  tag %04x cam %d ctl %d frame %04x: inliers %d stale %d late %d residuals %d  %s" % (
            result["tag"], result["camera"], result["controller"], result["frame"], result["inliers"],
            result["stale"], result["late"], len(result["residuals"]), result["note"]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench's cases.")
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    parser.add_argument("--summary", action="store_true", help="print what each case contains")
    arguments = parser.parse_args()
    for build in CASES:
        case, _ = build(arguments.out)
        if arguments.summary:
            print(describe(case))


if __name__ == "__main__":
    main()
