import itertools
import math

# Geometry uses only +, -, *, / and sqrt, which IEEE 754 rounds exactly, so
# the generated cases repeat bit for bit on any machine.

UNITS_PER_MM = 10
Q4 = 16
IMAGE_WIDTH = 1280
IMAGE_HEIGHT = 800
CENTRE_X = IMAGE_WIDTH // 2 * Q4
CENTRE_Y = IMAGE_HEIGHT // 2 * Q4
FACING_LIMIT = 0.3


def normalize(vector):
    norm = math.sqrt(sum(component * component for component in vector))
    return tuple(component / norm for component in vector)


def quaternion_product(p, q):
    a1, b1, c1, d1 = p
    a2, b2, c2, d2 = q
    return (a1 * a2 - b1 * b2 - c1 * c2 - d1 * d2,
            a1 * b2 + b1 * a2 + c1 * d2 - d1 * c2,
            a1 * c2 - b1 * d2 + c1 * a2 + d1 * b2,
            a1 * d2 + b1 * c2 - c1 * b2 + d1 * a2)


def quaternion_matrix(q):
    a, b, c, d = normalize(q)
    return ((a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)),
            (2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)),
            (2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d))


def turn(x, y, z):
    """Rotation of about 2 * |(x, y, z)| radians for small arguments."""
    return normalize((1.0, x, y, z))


def random_unit_vector(rng):
    while True:
        point = tuple(rng.uniform(-1.0, 1.0) for _ in range(3))
        length = sum(component * component for component in point)
        if 0.01 < length <= 1.0:
            return normalize(point)


def sphere_points(count, rng):
    candidates = [random_unit_vector(rng) for _ in range(40 * count)]
    chosen = [candidates[0]]
    nearest = [sum((a - b) ** 2 for a, b in zip(point, chosen[0])) for point in candidates]
    while len(chosen) < count:
        index = max(range(len(candidates)), key=lambda k: nearest[k])
        chosen.append(candidates[index])
        for k, point in enumerate(candidates):
            distance = sum((a - b) ** 2 for a, b in zip(point, candidates[index]))
            nearest[k] = min(nearest[k], distance)
    return chosen


class Controller:
    def __init__(self, index, count, radius_mm, rng):
        self.index = index
        self.normals = sphere_points(count, rng)
        radius = radius_mm * UNITS_PER_MM
        self.leds = [tuple(round(radius * component) for component in normal)
                     for normal in self.normals]

    def led_id(self, number):
        return 64 * self.index + number


class Placement:
    """A controller's pose in one camera, moving at constant rates."""

    def __init__(self, controller, orientation, position_mm, velocity_mm=(0.0, 0.0, 0.0),
                 spin=(0.0, 0.0, 0.0)):
        self.controller = controller
        self.orientation = normalize(orientation)
        self.position = tuple(UNITS_PER_MM * component for component in position_mm)
        self.velocity = tuple(UNITS_PER_MM * component for component in velocity_mm)
        self.spin = spin

    def pose(self, step):
        rotation = quaternion_product(turn(*(step * rate for rate in self.spin)), self.orientation)
        translation = tuple(p + step * v for p, v in zip(self.position, self.velocity))
        return quaternion_matrix(rotation), translation


class Camera:
    def __init__(self, index, focal_x, focal_y):
        self.index = index
        self.focal_x = focal_x
        self.focal_y = focal_y

    def focal_register(self):
        return self.focal_x | self.focal_y << 16

    def centre_register(self):
        return CENTRE_X | CENTRE_Y << 16

    def project(self, point):
        x, y, z = point
        return CENTRE_X + self.focal_x * x / z, CENTRE_Y + self.focal_y * y / z


def transform(matrix, translation, point):
    return tuple(sum(matrix[row][k] * point[k] for k in range(3)) + translation[row]
                 for row in range(3))


def rotate(matrix, vector):
    return tuple(sum(matrix[row][k] * vector[k] for k in range(3)) for row in range(3))


def in_image(u, v, border=2):
    return border * Q4 <= u < (IMAGE_WIDTH - border) * Q4 and border * Q4 <= v < (IMAGE_HEIGHT - border) * Q4


def visible_leds(camera, placement, step, facing_limit=FACING_LIMIT):
    """(LED ID, u, v) in Q.4 of every LED facing the camera inside the image."""
    matrix, translation = placement.pose(step)
    result = []
    for number, (led, normal) in enumerate(zip(placement.controller.leds, placement.controller.normals)):
        point = transform(matrix, translation, led)
        facing = rotate(matrix, normal)
        distance = math.sqrt(sum(component * component for component in point))
        if point[2] <= 0 or -sum(f * p for f, p in zip(facing, point)) / distance < facing_limit:
            continue
        u, v = camera.project(point)
        if in_image(u, v):
            result.append((placement.controller.led_id(number), u, v))
    return result


def pose_fields(placement, step):
    """Rotation in Q1.14 and translation in model units of the placement."""
    matrix, translation = placement.pose(step)
    rotation = [round(matrix[row][column] * 16384) for row in range(3) for column in range(3)]
    return rotation, tuple(round(component) for component in translation)


def perturbed(placement, step, twist=(0.0, 0.0, 0.0), shift_mm=(0.0, 0.0, 0.0)):
    matrix, translation = placement.pose(step)
    extra = quaternion_matrix(turn(*twist))
    combined = tuple(tuple(sum(extra[row][k] * matrix[k][column] for k in range(3))
                           for column in range(3)) for row in range(3))
    rotation = [round(combined[row][column] * 16384) for row in range(3) for column in range(3)]
    shifted = tuple(round(t + UNITS_PER_MM * s) for t, s in zip(translation, shift_mm))
    return rotation, shifted


# blink codes

def zero_runs_ok(code, longest=2):
    doubled = code | code << 32
    run = 0
    for bit in range(64):
        run = run + 1 if not doubled >> bit & 1 else 0
        if run > longest:
            return False
    return True


def window_patterns(length, weight, prefix):
    patterns = []
    for ones in itertools.combinations(range(length), weight):
        text = "".join("1" if k in ones else "0" for k in range(length))
        if "000" not in text and text.startswith(prefix):
            patterns.append([int(bit) for bit in text])
    return patterns


def make_codebook(leds, phase, rng, length=10, weight=5, prefix="", total=16, distance=8):
    """Codes of equal weight whose bits in frames phase .. phase + length - 1
    are pairwise different patterns of equal weight, so that no code's lit
    frames in that window fall inside another's. A track observed from the
    window's first frame is then identified, with a margin of at least 2,
    by the end of the window."""
    patterns = window_patterns(length, weight, prefix)
    rng.shuffle(patterns)
    if len(patterns) < len(leds):
        raise ValueError("too few window patterns")
    rest_positions = [(phase + k) % 32 for k in range(length, 32)]
    codes = {}
    for led in leds:
        for attempt in range(4000):
            pattern = patterns[(attempt // 200) % len(patterns)]
            code = 0
            for k, bit in enumerate(pattern):
                code |= bit << ((phase + k) % 32)
            for position in rng.sample(rest_positions, total - weight):
                code |= 1 << position
            if not zero_runs_ok(code):
                continue
            if any(bin(code ^ other).count("1") < distance for other in codes.values()):
                continue
            codes[led] = code
            patterns.remove(pattern)
            break
        else:
            raise ValueError("no code found for LED %d" % led)
    return codes
