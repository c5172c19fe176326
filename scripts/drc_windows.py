#!/usr/bin/env python3
"""Windows that sign-off's DRC sample checked in each of several runs, and how many distinct ones they cover."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    sys.exit(f"drc_windows.py: {message}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as text:
            report = json.load(text)
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no drc check in {path}: {error}")
    if check.get("status") != "pass":
        fail(f"{path}: the drc check did not pass ({check.get('status')})")
    sample = None
    for note in check.get("notes", []):
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sample = int(match.group(1)), int(match.group(2))
    if sample is None:
        fail(f"{path}: no note gives the windows the deck ran on")
    try:
        judged = int(check["figures"]["drc_violations"]["value"])
        stock = int(check["figures"]["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no marker figures: {error}")
    return sample, judged, stock, report.get("inputs", {})


# A window's clip keeps every shape that touches it whole, so a layer's box can reach far beyond the window, or stop
# short of it over a macro or where the layer is sparse. The window is the tile of the die whose centre lies inside
# the boxes of the most layers.
def best_tile(spans, count, pitch, path, axis):
    scores = [sum(1 for low, high in spans if low <= (index + 0.5) * pitch <= high) for index in range(count)]
    best = max(scores)
    if best == 0 or scores.count(best) > 1:
        fail(f"{path}: no single {axis} tile holds the window ({scores})")
    return scores.index(best)


def window_cell(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counted = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        box = region.bbox().to_dtype(layout.dbu)
        if not region.is_empty() and (box.width() < 0.99 * width or box.height() < 0.99 * height):
            counted.append((region.count(), box))

    # sparse layers only where a macro leaves few dense ones
    boxes = [box for count, box in counted if count >= 20]
    if len(boxes) < 5:
        boxes = [box for count, box in counted]
    if len(boxes) < 5:
        fail(f"{path}: only {len(boxes)} layers lie within the window")
    column = best_tile([(box.left, box.right) for box in boxes], columns, width / columns, path, "x")
    row = best_tile([(box.bottom, box.top) for box in boxes], rows, height / rows, path, "y")
    return column, row


def die_size(def_path):
    with open(def_path) as text:
        head = text.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not area:
        fail(f"{def_path}: no units or die area")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die size")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off output folder holding a drc check, with its label")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--title", default="DRC window draws")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    covered = set()
    lines = []
    for entry in args.run:
        label, _, folder = entry.partition("=")
        if not folder:
            fail(f"--run {entry} is not LABEL=FOLDER")
        (ran, total), judged, stock, _ = read_report(folder)
        if total != columns * rows:
            fail(f"{folder}: the deck counts {total} windows, the die {columns} x {rows}")
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if len(paths) != ran:
            fail(f"{folder}: {len(paths)} window layouts for {ran} windows run")
        cells = {window_cell(path, columns, rows, width, height) for path in paths}
        if len(cells) != ran:
            fail(f"{folder}: {ran} windows map to {len(cells)} places")
        new = len(cells - covered)
        covered |= cells
        lines.append((label, ran, judged, stock, new, len(covered)))
        print(f"{label}: {ran} of {total} windows, {judged} markers in judged rules, {stock} stock markers, "
              f"{new} not in an earlier draw, {len(covered)} covered ({100.0 * len(covered) / total:.1f}%)")

    total = columns * rows
    print(f"together: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    if args.table:
        with open(args.table, "w") as table:
            table.write(f".. list-table:: {args.title}\n   :header-rows: 1\n\n")
            table.write("   * - Draw\n     - Windows run\n     - Markers in judged rules\n"
                        "     - Stock markers, not judged\n     - New windows\n     - Covered so far\n")
            for label, ran, judged, stock, new, so_far in lines:
                table.write(f"   * - {label}\n     - {ran} of {total}\n     - {judged}\n     - {stock}\n"
                            f"     - {new}\n     - {so_far} ({100.0 * so_far / total:.1f}%)\n")


if __name__ == "__main__":
    main()
