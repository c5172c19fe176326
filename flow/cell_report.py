#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind, threshold voltage and area."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def kind(master, macros):
    if master in macros:
        return "macro"
    base = master.split("_ASAP7")[0]
    if base.startswith(("DFF", "SDF")):
        return "register"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(match.group(1), "other") if match else "other"


def scan_twin(master):
    # the scan swap turns DFFHQNxN into SDFHxN of the same drive and flavour
    return re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", default=[])
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    masters = Counter()
    for match in INSTANCE.finditer(netlist):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] += 1
    areas = read_areas(args.liberty)
    # a macro counts by its outline, which is what it takes of the core
    sizes = read_sizes(args.macro_lef)
    areas.update(sizes)
    macros = set(sizes)
    missing = sorted(m for m in masters if m not in areas)
    if missing:
        sys.exit("no area for " + ", ".join(missing))

    kinds = Counter()
    flavours = Counter()
    area = Counter()
    scan_area = 0.0
    for master, count in masters.items():
        group = kind(master, macros)
        kinds[group] += count
        area[group] += count * areas[master]
        if group != "macro":
            flavours[flavour(master)] += count
            scan_area += count * areas.get(scan_twin(master), areas[master])

    standard = sum(flavours.values())
    counted = standard - kinds["buffer"] - kinds["tie"] - kinds["physical"]
    report = {
        "netlist": args.netlist,
        "cells": sum(masters.values()),
        "cells_without_buffers_and_ties": counted,
        "kinds": dict(sorted(kinds.items())),
        "flavours": dict(sorted(flavours.items())),
        "slvt_share": flavours["SLVT"] / standard if standard else 0.0,
        "cell_area_um2": sum(v for k, v in area.items() if k != "macro"),
        "cell_area_with_scan_um2": scan_area,
        "macro_area_um2": area["macro"],
        "area_by_kind_um2": {k: round(v, 3) for k, v in sorted(area.items())},
        "macros": {m: c for m, c in sorted(masters.items()) if m in macros},
    }
    with open(args.json, "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")

    lines = [
        f"netlist                         {args.netlist}",
        f"cells                           {report['cells']}",
        f"cells without buffers and ties  {counted}",
    ]
    lines += [f"  {k:<30}{v}" for k, v in report["kinds"].items()]
    lines.append(f"macros                          {kinds['macro']}")
    lines += [f"  {m:<30}{c}" for m, c in report["macros"].items()]
    lines.append(f"registers                       {kinds['register']}")
    lines.append("threshold voltage of standard cells")
    lines += [f"  {k:<30}{v} ({100.0 * v / standard:.1f}%)" for k, v in report["flavours"].items()]
    lines.append(f"SLVT share                      {100.0 * report['slvt_share']:.1f}%")
    lines.append(f"cell area (um2)                 {report['cell_area_um2']:.1f}")
    lines.append(f"cell area with scan flops (um2) {scan_area:.1f}")
    lines.append(f"macro area (um2)                {area['macro']:.1f}")
    with open(args.text, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
