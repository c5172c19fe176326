"""Small readers for the parts of DEF and LEF that the project's own checks need."""

import gzip
import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"[^\s();]+|[();]")
SECTIONS = {
    "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS",
    "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS",
}


def plain(name):
    return name.replace("\\", "")


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    x: float = None
    y: float = None
    layer: str = ""
    rect: tuple = None


@dataclass
class Wire:
    net: str
    layer: str
    width: float
    start: tuple
    end: tuple


@dataclass
class Def:
    units: float = 1000.0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_wires: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)

    def core(self, sites):
        boxes = []
        for row in self.rows:
            width, height = sites[row["site"]]
            boxes.append((row["x"], row["y"], row["x"] + row["step_x"] * (row["count_x"] - 1) + width,
                          row["y"] + row["step_y"] * (row["count_y"] - 1) + height))
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(tokens, start):
    """Split a section into its statements; return them and the index after END."""
    found = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return found, index + 2
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise ValueError("section has no END")


def point_pairs(words, start):
    """Read '( x y )' groups from words[start:], with '*' meaning the last value."""
    points = []
    index = start
    last = [None, None]
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        x = last[0] if values[0] == "*" else float(values[0])
        y = last[1] if values[1] == "*" else float(values[1])
        last = [x, y]
        points.append((x, y))
        index = close + 1
    return points, index


def read_def(path):
    with open_text(path) as text:
        source = "\n".join(line.split("#", 1)[0] for line in text)
    tokens = TOKEN.findall(source)
    layout = Def()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            break
        if token in SECTIONS:
            body, index = statements(tokens, tokens.index(";", index) + 1)
            reader = SECTION_READERS.get(token)
            if reader:
                for words in body:
                    reader(layout, words)
            continue
        end = tokens.index(";", index) if ";" in tokens[index:index + 400] else len(tokens)
        words = tokens[index:end]
        index = end + 1
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout.units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            points, _ = point_pairs(words, 1)
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            layout.die = (min(xs), min(ys), max(xs), max(ys), len(points))
        elif words[:1] == ["ROW"]:
            row = {"name": words[1], "site": words[2], "x": float(words[3]), "y": float(words[4]),
                   "orient": words[5], "count_x": 1, "count_y": 1, "step_x": 0.0, "step_y": 0.0}
            if "DO" in words:
                at = words.index("DO")
                row["count_x"] = int(words[at + 1])
                row["count_y"] = int(words[at + 3])
                if "STEP" in words:
                    step = words.index("STEP")
                    row["step_x"] = float(words[step + 1])
                    row["step_y"] = float(words[step + 2])
            layout.rows.append(row)
    return scaled(layout)


def read_component(layout, words):
    component = Component(plain(words[1]), words[2])
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component.status = key
                points, after = point_pairs(words, index + 2)
                component.x, component.y = points[0]
                component.orient = words[after]
                index = after + 1
                continue
            if key == "HALO":
                at = index + 2
                if words[at] == "SOFT":
                    at += 1
                component.halo = tuple(float(v) for v in words[at:at + 4])
                index = at + 4
                continue
        index += 1
    layout.components[component.name] = component


def read_pin(layout, words):
    pin = Pin(plain(words[1]))
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin.net = plain(words[index + 2])
            elif key == "DIRECTION":
                pin.direction = words[index + 2]
            elif key == "LAYER" and pin.rect is None:
                pin.layer = words[index + 2]
                at = index + 3
                while words[at] != "(":
                    at += 1
                points, _ = point_pairs(words, at)
                pin.rect = (points[0][0], points[0][1], points[1][0], points[1][1])
            elif key in ("PLACED", "FIXED", "COVER") and pin.x is None:
                points, _ = point_pairs(words, index + 2)
                pin.x, pin.y = points[0]
        index += 1
    layout.pins[pin.name] = pin


def read_blockage(layout, words):
    kind = words[1]
    soft = "SOFT" in words
    index = 2
    while index < len(words):
        if words[index] == "RECT":
            points, index = point_pairs(words, index + 1)
            layout.blockages.append({"kind": kind, "soft": soft, "rect": (*points[0], *points[1])})
            continue
        index += 1


def path_points(words):
    """Points of one routed path, with '*' as the last value and via names skipped."""
    points = []
    last = [None, None]
    index = 0
    while index < len(words):
        if words[index] != "(":
            index += 1
            continue
        close = words.index(")", index)
        values = words[index + 1:close]
        x = last[0] if values[0] == "*" else float(values[0])
        y = last[1] if values[1] == "*" else float(values[1])
        last = [x, y]
        points.append((x, y))
        index = close + 1
    return points


def read_special_net(layout, words):
    net = plain(words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words):
            at = index + 2 if word == "SHIELD" else index + 1
            layer = words[at]
            width = float(words[at + 1])
            end = at + 2
            while end < len(words) and words[end] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if words[end] == "+" and words[end + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                end += 1
            run = words[at + 2:end]
            if "SHAPE" in run:
                run = run[run.index("SHAPE") + 2:]
            points = path_points(run)
            for start, stop in zip(points, points[1:]):
                layout.special_wires.append(Wire(net, layer, width, start, stop))
            index = end
            continue
        if word == "RECT" and index + 1 < len(words):
            rect_layer = words[index + 1]
            close = words.index(")", words.index(")", index) + 1)
            (x1, y1), (x2, y2) = path_points(words[index + 2:close + 1])[:2]
            # a rectangle stands in as a wire along its longer side
            if abs(x2 - x1) >= abs(y2 - y1):
                layout.special_wires.append(Wire(net, rect_layer, abs(y2 - y1), (x1, (y1 + y2) / 2), (x2, (y1 + y2) / 2)))
            else:
                layout.special_wires.append(Wire(net, rect_layer, abs(x2 - x1), ((x1 + x2) / 2, y1), ((x1 + x2) / 2, y2)))
            index = close + 1
            continue
        index += 1


def read_net(layout, words):
    name = plain(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        inner = words[index + 1:close]
        connections.append((plain(inner[0]), plain(inner[1])))
        index = close + 1
    layout.nets[name] = connections


SECTION_READERS = {
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "BLOCKAGES": read_blockage,
    "SPECIALNETS": read_special_net,
    "NETS": read_net,
}


def scaled(layout):
    unit = layout.units
    if layout.die:
        layout.die = tuple(v / unit for v in layout.die[:4]) + (layout.die[4],)
    for row in layout.rows:
        for key in ("x", "y", "step_x", "step_y"):
            row[key] /= unit
    for component in layout.components.values():
        component.x /= unit
        component.y /= unit
        if component.halo:
            component.halo = tuple(v / unit for v in component.halo)
    for pin in layout.pins.values():
        if pin.x is not None:
            pin.x /= unit
            pin.y /= unit
        if pin.rect:
            pin.rect = tuple(v / unit for v in pin.rect)
    for blockage in layout.blockages:
        blockage["rect"] = tuple(v / unit for v in blockage["rect"])
    for wire in layout.special_wires:
        wire.width /= unit
        wire.start = (wire.start[0] / unit, wire.start[1] / unit)
        wire.end = (wire.end[0] / unit, wire.end[1] / unit)
    return layout


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open_text(path) as text:
            macro = None
            pin = None
            site = None
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site and macro is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == site:
                    site = None
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                    macro = None
    return macros, sites
