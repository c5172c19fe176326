#!/usr/bin/env python3
"""Region table of a floorplan: rows left for cells in each region, the units planned there and their density."""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"FAIL region table: {message}")


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def row_boxes(layout, sites):
    boxes = []
    for row in layout.rows:
        width, height = sites[row["site"]]
        for index in range(row["count_y"]):
            y = row["y"] + index * row["step_y"]
            boxes.append((row["x"], y, row["x"] + row["step_x"] * (row["count_x"] - 1) + width, y + height))
    return boxes


def free_rows(box, rows, blockages, taps):
    # rows that global placement may fill: soft blockages at the pin edges and well taps are taken out
    area = sum(overlap(box, row) for row in rows)
    for blockage in blockages:
        for row in rows:
            clipped = (max(box[0], blockage[0]), max(box[1], blockage[1]), min(box[2], blockage[2]),
                       min(box[3], blockage[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                area -= overlap(clipped, row)
    area -= sum(a for x, y, a in taps if inside(box, x, y))
    return area


def read_units(path):
    cells = []
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            try:
                cells.append((row["unit"], float(row["x"]), float(row["y"]), float(row["area"])))
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed line {row}")
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, with rows, macros and blockages")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--regions", required=True, help="json: each region's boxes and its units' shares")
    parser.add_argument("--units", required=True, help="unit of every cell of the layout the areas come from")
    parser.add_argument("--placed", help="unit of every cell of this level's placed layout, to compare")
    parser.add_argument("--density", type=float, required=True, help="the level's placement density")
    parser.add_argument("--output", required=True, help="the table, in reStructuredText")
    args = parser.parse_args()

    masters, sites = layout_files.read_lef(args.lef)
    layout = layout_files.read_def(args.floorplan)
    rows = row_boxes(layout, sites)
    if not rows:
        fail(f"{args.floorplan} has no rows")
    blockages = [b["rect"] for b in layout.blockages if b["kind"] == "PLACEMENT"]
    taps = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            fail(f"no LEF for {component.master}")
        if component.master.startswith(PHYSICAL):
            taps.append((component.x + master.width / 2, component.y + master.height / 2, master.width * master.height))

    with open(args.regions) as text:
        plan = json.load(text)
    names = plan["names"]
    regions = plan["regions"]
    for index, first in enumerate(regions):
        for second in regions[index + 1:]:
            if any(overlap(a, b) > 0 for a in first["boxes"] for b in second["boxes"]):
                fail(f"regions {first['name']} and {second['name']} overlap")

    unit_area = {}
    for unit, _, _, area in read_units(args.units):
        unit_area[unit] = unit_area.get(unit, 0.0) + area
    shares = {}
    for region in regions:
        for unit, share in region["units"].items():
            shares[unit] = shares.get(unit, 0.0) + share
    for unit in unit_area:
        if unit not in shares:
            fail(f"unit {unit} ({unit_area[unit]:.0f} um2) is in no region")
    for unit, total in shares.items():
        if unit not in unit_area:
            fail(f"the plan names {unit}, which has no cells")
        if abs(total - 1.0) > 1e-6:
            fail(f"the shares of {unit} add up to {total:g}, not 1")

    placed = read_units(args.placed) if args.placed else None
    lines = []
    faults = 0
    table = []
    for region in regions:
        area = sum(free_rows(box, rows, blockages, taps) for box in region["boxes"])
        planned = sum(unit_area[u] * s for u, s in region["units"].items())
        density = planned / area if area > 0 else float("inf")
        grouped = {}
        for unit, share in region["units"].items():
            label = names.get(unit, unit) + ("" if share == 1 else f" ({share:.0%})")
            grouped[label] = grouped.get(label, 0.0) + unit_area[unit] * share
        units = ", ".join(f"{label} {area_of:,.0f}" for label, area_of in sorted(grouped.items(), key=lambda i: -i[1]))
        entry = [region["name"], f"{area:,.0f}", units, f"{planned:,.0f}", f"{density:.1%}"]
        if placed is not None:
            here = sum(a for _, x, y, a in placed if any(inside(box, x, y) for box in region["boxes"]))
            entry += [f"{here:,.0f}", f"{here / area:.1%}" if area > 0 else "-"]
        table.append(entry)
        verdict = "pass" if density <= args.density else "FAIL"
        faults += verdict == "FAIL"
        lines.append(f"{verdict} {region['name']}: {planned:.0f} um2 of cells on {area:.0f} um2 of rows, "
                     f"{density:.1%} against {args.density:.0%}")

    header = ["Region", "Rows (um2)", "Units (um2 of cells)", "Cells (um2)", "Density"]
    if placed is not None:
        header += ["Placed (um2)", "Placed density"]
    total_rows = sum(float(e[1].replace(",", "")) for e in table)
    total_cells = sum(unit_area.values())
    with open(args.output, "w") as out:
        out.write(f".. generated by scripts/region_table.py from {args.floorplan}, {args.regions} and {args.units}"
                  + (f" and {args.placed}" if placed is not None else "") + "\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for entry in [header] + table:
            out.write(f"   * - {entry[0]}\n")
            for value in entry[1:]:
                out.write(f"     - {value}\n")
        out.write(f"\nAll regions hold {total_cells:,.0f} um2 of cells on {total_rows:,.0f} um2 of rows "
                  f"({total_cells / total_rows:.1%}).\n")
    for line in lines:
        print(line)
    if faults:
        fail(f"{faults} regions lie above the placement density")
    print(f"pass: every region within the placement density of {args.density:.0%}")


if __name__ == "__main__":
    main()
