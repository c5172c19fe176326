#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

MACROS = [
    (r"u_blob_mem_c(\d)_b(\d)\.u_macro$", "fakeram_256x64", "blob buffer camera {0} bank {1}"),
    (r"u_track_mem_c(\d)\.u_macro$", "fakeram7_128x64", "track table camera {0}"),
    (r"u_hist_mem_c(\d)\.u_macro$", "fakeram7_256x32", "history camera {0}"),
    (r"u_queue_mem\.u_macro$", "fakeram7_64x256", "hypothesis queue"),
    (r"u_model_mem_l(\d)\.u_macro$", "fakeram7_128x64", "LED model copy lane {0}"),
]

PIN_GROUPS = [
    ("DSP poses in", r"dsp_pose_", 0x6a3d9a),
    ("DSP results out", r"dsp_result_", 0x1f78b4),
    ("blob stream", r"blob_", 0x33a02c),
    ("AXI4-Lite, irq", r"s_axi_|irq$", 0xe66101),
    ("clocks, resets", r"(clk|aclk|rst_n|aresetn)$", 0xb2182b),
    ("BIST", r"bist_", 0x8c510a),
    ("scan", r"scan_", 0x404040),
]

UNITS = {
    "u_id_decoder": "ID decoder",
    "u_result_port": "result port",
    "u_hyp_queue": "queue control",
    "u_regs": "registers",
    "u_blob_ingest": "blob ingest",
    "u_axi": "AXI slave",
    "u_mbist": "BIST controller",
    "u_assoc": "association lane",
    "u_proj": "projection lane",
}

DENSITY_COLOURS = [0xffffff, 0xedf8b1, 0xc7e9b4, 0x7fcdbb, 0x41b6c4, 0x1d91c0, 0x225ea8, 0x253494, 0x081d58]
MACRO_FILL = 0xf3dfb8
MACRO_FRAME = 0x7f4f1f
PIN_EDGE = 0xd7301f
GATE_FILL = 0xe7298a
SPARE_FILL = 0xff7f00
MARKER_FRAME = 0x000000
CORE_FRAME = 0x808080
TEXT = 0x000000
GLYPH = 0.7


def fail(message):
    sys.exit(f"floorplan picture: {message}")


def read_data(path, prefix):
    data = {"macros": [], "gates": [], "spares": [], "blockages": [], "pins": [], "cells": [], "scopes": []}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "design":
                data["design"] = fields[1]
            elif kind in ("die", "core"):
                data[kind] = db.DBox(*map(float, fields[1:5]))
            elif kind == "macro":
                name = fields[1][len(prefix):] if prefix and fields[1].startswith(prefix) else fields[1]
                data["macros"].append((name, fields[2], fields[3],
                                       db.DBox(*map(float, fields[4:8])), db.DBox(*map(float, fields[8:12]))))
            elif kind == "gate":
                macro, gate = (name[len(prefix):] if prefix and name.startswith(prefix) else name
                               for name in fields[1:3])
                data["gates"].append((macro, gate, fields[3], db.DBox(*map(float, fields[4:8])),
                                      db.DBox(*map(float, fields[8:12]))))
            elif kind == "spare":
                data["spares"].append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
            elif kind == "blockage":
                data["blockages"].append((fields[1], db.DBox(*map(float, fields[2:6]))))
            elif kind == "pin":
                data["pins"].append((fields[1], db.DBox(*map(float, fields[2:6]))))
            elif kind == "cell":
                data["cells"].append(list(map(float, fields[1:5])))
                data["scopes"].append(fields[5])
            else:
                fail(f"{path}:{number}: unknown record '{kind}'")
    for key in ("design", "die", "core"):
        if key not in data:
            fail(f"{path} has no {key} record")
    if not data["macros"] or not data["cells"] or not data["pins"]:
        fail(f"{path} lacks macros, cells or pins")
    data["cells"] = numpy.array(data["cells"])
    return data


def macro_label(name, master):
    for pattern, expected, label in MACROS:
        match = re.search(pattern, name)
        if match:
            if master != expected:
                fail(f"{name} is a {master}, not a {expected}")
            return label.format(*match.groups())
    fail(f"no function known for macro {name} ({master})")


def pin_edge(macro, pins):
    gaps = {"west": pins.left - macro.left, "east": macro.right - pins.right,
            "south": pins.bottom - macro.bottom, "north": macro.top - pins.top}
    spans = {"west": pins.width(), "east": pins.width(), "south": pins.height(), "north": pins.height()}
    return min(gaps, key=lambda side: (gaps[side], spans[side]))


def overlap(low, high, edges):
    return numpy.clip(numpy.minimum(high, edges[1:]) - numpy.maximum(low, edges[:-1]), 0, None)


def split(low, high, edges):
    first = numpy.clip(numpy.searchsorted(edges, low, side="right") - 1, 0, len(edges) - 2)
    boundary = edges[first + 1]
    return first, (numpy.minimum(high, boundary) - low, numpy.clip(high - boundary, 0, None))


def density(data, step):
    core = data["core"]
    x_edges = numpy.arange(core.left, core.right + step, step)
    y_edges = numpy.arange(core.bottom, core.top + step, step)
    x_edges[-1] = min(x_edges[-1], core.right)
    y_edges[-1] = min(y_edges[-1], core.top)
    free = numpy.outer(numpy.diff(x_edges), numpy.diff(y_edges))
    for _, _, _, box, _ in data["macros"]:
        free -= numpy.outer(overlap(box.left, box.right, x_edges), overlap(box.bottom, box.top, y_edges))

    # a cell is narrower than a bin, so it lies in at most two bins each way
    cells = data["cells"]
    x_first, x_parts = split(cells[:, 0], cells[:, 2], x_edges)
    y_first, y_parts = split(cells[:, 1], cells[:, 3], y_edges)
    used = numpy.zeros_like(free)
    for x_step in (0, 1):
        for y_step in (0, 1):
            index = (numpy.minimum(x_first + x_step, len(x_edges) - 2), numpy.minimum(y_first + y_step, len(y_edges) - 2))
            numpy.add.at(used, index, x_parts[x_step] * y_parts[y_step])

    placed = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
    if abs(used.sum() - placed.sum()) > 1e-3 * placed.sum():
        fail(f"binned cell area {used.sum():.1f} um2 differs from the placed {placed.sum():.1f} um2")
    ratio = numpy.where(free > 0.05 * step * step, used / numpy.maximum(free, 1e-9), numpy.nan)
    return x_edges, y_edges, ratio, placed.sum()


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, pattern, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text_width(self, text, height):
        return len(text) * 0.6 * height / GLYPH

    def text(self, layer, text, x, y, height, align="centre", rotate=False):
        region = self.generator.text(text, self.layout.dbu, height / GLYPH)
        box = region.bbox()
        offset = {"left": 0, "centre": -box.width() / 2, "right": -box.width()}[align]
        moved = region.moved(int(round(offset)) - box.left, -box.height() // 2 - box.bottom)
        if rotate:
            moved = moved.transformed(db.Trans(db.Trans.R90))
        self.top.shapes(layer).insert(moved.transformed(db.ICplxTrans(1, 0, False, x / self.layout.dbu, y / self.layout.dbu)))

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        height = int(round(width * view_box.height() / view_box.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, view_box, False)


def fit_label(picture, label, box, largest, smallest=1.2):
    words = label.split()
    height = largest
    while height >= smallest:
        for rotate in (False, True):
            across = (box.width() if not rotate else box.height()) - 1.5
            along = (box.height() if not rotate else box.width()) - 1.5
            lines = []
            for word in words:
                trial = f"{lines[-1]} {word}" if lines else word
                if lines and picture.text_width(trial, height) <= across:
                    lines[-1] = trial
                else:
                    lines.append(word)
            if max(picture.text_width(line, height) for line in lines) <= across and len(lines) * height * 1.6 <= along:
                return height, rotate, lines
        height -= 0.1
    fail(f"label '{label}' does not fit its macro")


def edge_of(die, point):
    gaps = {"west": point.x - die.left, "east": die.right - point.x,
            "south": point.y - die.bottom, "north": die.top - point.y}
    return min(gaps, key=gaps.get)


def pin_callouts(picture, die, side, groups):
    bar = 2.0
    height = 2.6
    pitch = height * 1.6
    first_row = bar + 1.8

    # callouts start at each group's first pin and run away from it; placing them from the far end of the edge
    # keeps every leader clear of the captions in the rows it crosses
    placed = []
    extent = 0.0
    for caption, layer, clusters in sorted(groups, key=lambda group: -group[2][0][0]):
        anchor = clusters[0][0]
        width = picture.text_width(caption, height)
        row = 0
        while True:
            low, high = anchor - 0.6, anchor + width + 0.6
            clash = False
            for other_low, other_high, other_row, other_anchor in placed:
                if other_row == row and low < other_high + 2.0 and other_low < high + 2.0:
                    clash = True
                if other_row < row and other_low - 0.5 <= anchor <= other_high + 0.5:
                    clash = True
                if other_row > row and low - 0.5 <= other_anchor <= high + 0.5:
                    clash = True
            if not clash:
                break
            row += 1
        placed.append((low, high, row, anchor))
        distance = first_row + row * pitch + height / 2
        extent = max(extent, distance + height / 2)

        for start, end in clusters:
            middle = (start + end) / 2
            start, end = min(start, middle - 0.5), max(end, middle + 0.5)
            picture.box(layer, along_edge(die, side, start, end, 0.0, bar))
        picture.box(layer, along_edge(die, side, anchor - 0.15, anchor + 0.15, bar, distance - height / 2 - 0.4))
        centre = anchor + 0.8
        if side == "north":
            picture.text(layer, caption, centre, die.top + distance, height, align="left")
        elif side == "south":
            picture.text(layer, caption, centre, die.bottom - distance, height, align="left")
        elif side == "west":
            picture.text(layer, caption, die.left - distance, centre, height, align="left", rotate=True)
        else:
            picture.text(layer, caption, die.right + distance, centre, height, align="left", rotate=True)
    return extent


def along_edge(die, side, start, end, inner, outer):
    if side == "north":
        return db.DBox(start, die.top + inner, end, die.top + outer)
    if side == "south":
        return db.DBox(start, die.bottom - outer, end, die.bottom - inner)
    if side == "west":
        return db.DBox(die.left - outer, start, die.left - inner, end)
    return db.DBox(die.right + inner, start, die.right + outer, end)


def note_generator(path, text):
    with open(path, "rb") as image:
        data = image.read()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


def draw_density(picture, data, step):
    x_edges, y_edges, ratio, cell_area = density(data, step)
    shades = [picture.layer(colour) for colour in DENSITY_COLOURS]
    top = len(shades) - 1
    for column in range(len(x_edges) - 1):
        for row in range(len(y_edges) - 1):
            value = ratio[column, row]
            if not numpy.isnan(value):
                picture.box(shades[min(top, int(value * top + 0.5))],
                            db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]))
    return shades, cell_area


def draw_macros(picture, data, macro_layer, edge_layer, text):
    for name, master, _, box, pins in data["macros"]:
        picture.box(macro_layer, box)
        thick = 1.0
        edge = {"west": db.DBox(box.left, box.bottom, box.left + thick, box.top),
                "east": db.DBox(box.right - thick, box.bottom, box.right, box.top),
                "south": db.DBox(box.left, box.bottom, box.right, box.bottom + thick),
                "north": db.DBox(box.left, box.top - thick, box.right, box.top)}[pin_edge(box, pins)]
        picture.box(edge_layer, edge)

        height, rotate, lines = fit_label(picture, macro_label(name, master), box, 3.0)
        centre = box.center()
        for index, line in enumerate(lines):
            shift = (index - (len(lines) - 1) / 2) * height * 1.5
            if rotate:
                picture.text(text, line, centre.x + shift, centre.y, height, rotate=True)
            else:
                picture.text(text, line, centre.x, centre.y - shift, height)


def gate_marker(picture, layer, centre):
    half = 1.1
    box = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    picture.box(layer, box)
    return box


def spare_marker(picture, layer, centre):
    half = 1.8
    picture.polygon(layer, [(centre.x - half, centre.y), (centre.x, centre.y + half),
                            (centre.x + half, centre.y), (centre.x, centre.y - half)])
    return db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def draw_gates(picture, data, gate_layer, leader_layer):
    gates = {macro: (gate, master, box, pin) for macro, gate, master, box, pin in data["gates"]}
    markers = []
    for name, _, _, _, _ in data["macros"]:
        if name not in gates:
            fail(f"no clock pin record for macro {name}")
        gate, master, box, pin = gates[name]
        expected = re.sub(r"u_macro$", "u_clock_gate.u_cell", name)
        if gate != expected:
            fail(f"the clock pin of {name} is driven by {gate} ({master}), not by {expected}")
        picture.path(leader_layer, [(box.center().x, box.center().y), (pin.center().x, pin.center().y)], 0.4)
        markers.append(gate_marker(picture, gate_layer, box.center()))
    return markers


def draw_spares(picture, data, spare_layer):
    clusters = {}
    clock_gate = None
    for name, _, box in data["spares"]:
        match = re.fullmatch(r"spare_(\d+)_[a-z0-9]+", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(box.center())
        elif name == "spare_clock_gate":
            clock_gate = box.center()
        elif not name.startswith("spare_clock_gate_"):
            fail(f"spare cell {name} belongs to no cluster")
    if not clusters or clock_gate is None:
        fail("the layout has no spare clusters or no spare clock gate")

    markers = []
    for members in clusters.values():
        centre = db.DPoint(sum(point.x for point in members) / len(members),
                           sum(point.y for point in members) / len(members))
        markers.append(spare_marker(picture, spare_layer, centre))
    markers.append(gate_marker(picture, spare_layer, clock_gate))
    cells = sum(len(members) for members in clusters.values())
    return markers, len(clusters), cells


def draw_units(picture, data, halo, unit_text, markers):
    core = data["core"]
    scopes = {}
    for index, scope in enumerate(data["scopes"]):
        if scope != "-":
            scopes.setdefault(scope, []).append(index)
    taken = [box for _, _, _, box, _ in data["macros"]] + [box.enlarged(0.4, 0.4) for box in markers]
    height = 2.2
    for scope, members in sorted(scopes.items(), key=lambda item: -len(item[1])):
        match = re.fullmatch(r"(u_[a-z_]+?)(?:\\?\[(\d+)\\?\])?", scope)
        if not match or match.group(1) not in UNITS or len(members) < 10:
            continue
        label = UNITS[match.group(1)] + (f" {match.group(2)}" if match.group(2) else "")
        cells = data["cells"][members]
        x = float(numpy.median((cells[:, 0] + cells[:, 2]) / 2))
        y = float(numpy.median((cells[:, 1] + cells[:, 3]) / 2))

        # nearest free spot, a turned caption only where a level one is much further away
        width = picture.text_width(label, height)
        options = []
        for distance in numpy.arange(0.0, 40.0, 1.0):
            for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
                left = x + 1.2 + dx * distance if dx >= 0 else x - 1.2 - width + dx * distance
                bottom = y - height / 2 + dy * distance
                options.append((distance, db.DBox(left, bottom, left + width, bottom + height), False))
                bottom = y + 1.2 + dy * distance if dy >= 0 else y - 1.2 - width + dy * distance
                left = x - height / 2 + dx * distance
                options.append((distance + 4.0, db.DBox(left, bottom, left + height, bottom + width), True))
        options.sort(key=lambda option: option[0])
        spot = None
        for _, box, rotate in options:
            box = box.enlarged(0.6, 0.6)
            if core.contains(box.p1) and core.contains(box.p2) and not any(box.overlaps(other) for other in taken):
                spot = box
                break
        if spot is None:
            fail(f"no room for the caption of {scope}")
        taken.append(spot)

        near = db.DPoint(min(max(x, spot.left), spot.right), min(max(y, spot.bottom), spot.top))
        if near.distance(db.DPoint(x, y)) > 2.0:
            picture.path(unit_text, [(x, y), (near.x, near.y)], 0.3)
        picture.box(halo, spot)
        picture.box(unit_text, db.DBox(x - 0.7, y - 0.7, x + 0.7, y + 0.7))
        if rotate:
            picture.text(unit_text, label, spot.center().x, spot.bottom + 0.6, height, align="left", rotate=True)
        else:
            picture.text(unit_text, label, spot.left + 0.6, spot.center().y, height, align="left")


def draw_pins(picture, data):
    die = data["die"]
    by_group = {label: [] for label, _, _ in PIN_GROUPS}
    for name, box in data["pins"]:
        for label, pattern, _ in PIN_GROUPS:
            if re.match(pattern, name):
                by_group[label].append(box)
                break
        else:
            fail(f"pin {name} belongs to no group")

    sides = {}
    for label, pattern, colour in PIN_GROUPS:
        boxes = by_group[label]
        if not boxes:
            fail(f"no pin matches {pattern}")
        layer = picture.layer(colour)
        positions = {}
        for box in boxes:
            side = edge_of(die, box.center())
            positions.setdefault(side, []).append(box.center().y if side in ("west", "east") else box.center().x)
        for side, along in positions.items():
            along.sort()
            clusters = [[along[0], along[0]]]
            for position in along[1:]:
                if position - clusters[-1][1] > 3.0:
                    clusters.append([position, position])
                else:
                    clusters[-1][1] = position
            sides.setdefault(side, []).append((f"{label} ({len(along)})", layer, clusters))
    return {side: pin_callouts(picture, die, side, groups) for side, groups in sides.items()}


def main():
    parser = argparse.ArgumentParser(description="floorplan picture from a layout's macros, pins and cells")
    parser.add_argument("--data", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--source", default="the layout")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--instance-prefix", default="", help="wrapper instance that the macro names start with")
    arguments = parser.parse_args()

    data = read_data(arguments.data, arguments.instance_prefix)
    die = data["die"]
    core = data["core"]
    picture = Picture()

    shades, cell_area = draw_density(picture, data, arguments.bin)
    outline = picture.layer(0x000000, pattern=1, width=2)
    picture.box(outline, die)
    picture.box(picture.layer(CORE_FRAME, pattern=1, width=1), core)
    blockage = picture.layer(0x999999, pattern=5, width=1)
    for _, box in data["blockages"]:
        picture.box(blockage, box)

    macro_layer = picture.layer(MACRO_FILL, MACRO_FRAME, pattern=0, width=2)
    edge_layer = picture.layer(PIN_EDGE)
    text = picture.layer(TEXT)
    draw_macros(picture, data, macro_layer, edge_layer, text)
    leader_layer = picture.layer(GATE_FILL)
    gate_layer = picture.layer(GATE_FILL, MARKER_FRAME, pattern=0, width=1)
    spare_layer = picture.layer(SPARE_FILL, MARKER_FRAME, pattern=0, width=1)
    gate_markers = draw_gates(picture, data, gate_layer, leader_layer)
    spare_markers, spare_clusters, spare_cells = draw_spares(picture, data, spare_layer)
    halo = picture.layer(0xffffff)
    unit_text = picture.layer(TEXT)
    draw_units(picture, data, halo, unit_text, gate_markers + spare_markers)
    extents = draw_pins(picture, data)

    # title above, scale bar and legend below
    margin_top = extents.get("north", 0.0) + 12.0
    margin_bottom = extents.get("south", 0.0) + 21.0
    # the legend needs about 244 um, which a narrow die does not give
    right = max(die.right + extents.get("east", 0.0) + 6.0, die.left + 244.0)
    view_box = db.DBox(die.left - extents.get("west", 0.0) - 3.0, die.bottom - margin_bottom, right, die.top + margin_top)
    title = f"{data['design']} floorplan" + (f", {arguments.title}" if arguments.title else "")
    picture.text(text, title, die.left, die.top + margin_top - 2.5, 3.0, align="left")
    summary = (f"die {die.width():.3f} x {die.height():.3f} um, core {core.width():.3f} x {core.height():.3f} um, "
               f"{len(data['macros'])} macros, {len(data['cells']):,} standard cells of {cell_area:,.0f} um2")
    picture.text(text, summary, die.left, die.top + margin_top - 6.5, 2.2, align="left")

    base = die.bottom - margin_bottom + 10.0
    scale = 50.0
    black = picture.layer(0x000000)
    white = picture.layer(0xffffff, 0x000000, pattern=0, width=1)
    for step in range(5):
        picture.box(black if step % 2 == 0 else white,
                    db.DBox(die.left + step * scale / 5, base, die.left + (step + 1) * scale / 5, base + 1.2))
    for mark in (0, scale / 2, scale):
        picture.text(text, f"{mark:g}", die.left + mark, base + 3.2, 2.2)
    picture.text(text, "um", die.left + scale + 3.5, base + 0.6, 2.2, align="left")

    x = die.left + 68.0
    swatch = 6.0
    picture.text(text, f"cell area / free area, {arguments.bin:g} um bins", x, base + 5.5, 2.2, align="left")
    for index, layer in enumerate(shades):
        picture.box(layer, db.DBox(x + index * swatch, base, x + (index + 1) * swatch, base + 2.4))
    picture.box(outline, db.DBox(x, base, x + len(shades) * swatch, base + 2.4))
    for value in (0, 50, 100):
        picture.text(text, f"{value}%", x + value / 100 * (len(shades) - 1) * swatch + swatch / 2, base - 2.4, 2.0)

    upper = base + 4.5
    lower = base - 0.5
    x = die.left + 140.0
    picture.box(macro_layer, db.DBox(x, upper - 1.5, x + 6.0, upper + 1.5))
    picture.text(text, "SRAM macro", x + 8.0, upper, 2.2, align="left")
    picture.box(edge_layer, db.DBox(x, lower - 0.5, x + 6.0, lower + 0.5))
    picture.text(text, "macro pin edge", x + 8.0, lower, 2.2, align="left")
    x += 42.0
    picture.box(blockage, db.DBox(x, upper - 1.5, x + 6.0, upper + 1.5))
    picture.text(text, "placement blockage", x + 8.0, upper, 2.2, align="left")
    picture.box(unit_text, db.DBox(x + 2.3, lower - 0.7, x + 3.7, lower + 0.7))
    picture.text(text, "unit, median of its cells", x + 8.0, lower, 2.2, align="left")

    # clock gates and spare cells on a row of their own
    lowest = base - 6.5
    x = die.left
    picture.path(leader_layer, [(x, lowest), (x + 6.0, lowest)], 0.4)
    gate_marker(picture, gate_layer, db.DPoint(x + 3.0, lowest))
    picture.text(text, f"macro clock gate ({len(gate_markers)})", x + 8.0, lowest, 2.2, align="left")
    x += 68.0
    spare_marker(picture, spare_layer, db.DPoint(x + 3.0, lowest))
    picture.text(text, f"spare cluster ({spare_clusters}, {spare_cells} cells)", x + 8.0, lowest, 2.2, align="left")
    x += 72.0
    gate_marker(picture, spare_layer, db.DPoint(x + 3.0, lowest))
    picture.text(text, "spare clock gate (1)", x + 8.0, lowest, 2.2, align="left")

    picture.save(arguments.png, view_box, arguments.width)
    note_generator(arguments.png, f"generated by flow/floorplan_picture.py (make picture) from {arguments.source}")


if __name__ == "__main__":
    main()
