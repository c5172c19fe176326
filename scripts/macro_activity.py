#!/usr/bin/env python3
"""Macro clock cycles, chip-enable duty and the split of workload power in one sign-off run folder."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

FIGURES = (
    "power_mw",
    "macro_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "pad_power_mw",
    "workload_ns",
    "bench_workload_start_ns",
    "bench_workload_end_ns",
)
ACTIVITY = re.compile(r'set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}')
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# power figures add up to the report's own rounding, far below a macro's share
TOLERANCE_MW = 0.01


def fail(message):
    sys.exit(f"FAIL macro_activity: {message}")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as text:
        return text.read()


def read_figures(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        if name not in figures:
            fail(f"{path} has no figure {name}")
        if isinstance(figures[name], bool):
            fail(f"{path}: figure {name} is not a number")
        values[name] = number(figures[name], f"{path} figure {name}")
    if values["workload_ns"] <= 0:
        fail(f"{path}: workload_ns is {values['workload_ns']:g}")
    bench_window = values["bench_workload_end_ns"] - values["bench_workload_start_ns"]
    if values["workload_ns"] > bench_window:
        fail(f"{path}: workload_ns {values['workload_ns']:g} is longer than the bench's window {bench_window:g}")
    return report.get("name", run), values


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.fullmatch(line)
        if not match:
            fail(f"{path}:{line_number}: activity line does not parse: {line}")
        pin = re.sub(r"\\(.)", r"\1", match.group("pin"))
        activity[pin] = (match.group("rate"), match.group("duty"), f"{path}:{line_number}")
    if not activity:
        fail(f"{path} holds no activity line")
    return activity


def read_allowance(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        fail(f"{path} has no [power.macro_mw] table")
    return {cell: number(value, f"{path} power.macro_mw.{cell}") for cell, value in allowance.items()}


def read_period(path):
    limits = tomllib.loads(read_text(path))
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk":
            return number(clock.get("period_ns"), f"{path} period of clk")
    fail(f"{path} has no timing.clock named clk")


def read_macro_power(run, cells):
    path = os.path.join(run, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        fail(f"{path}: the header is not {' '.join(INSTANCE_COLUMNS)}")
    macros = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            fail(f"{path}:{line_number}: {len(fields)} fields, {len(INSTANCE_COLUMNS)} expected")
        if fields[1] not in cells:
            continue
        where = f"{path}:{line_number}"
        macros[fields[0]] = {
            "cell": fields[1],
            "internal_mw": 1e3 * number(fields[2], where),
            "switching_mw": 1e3 * number(fields[3], where),
            "leakage_mw": 1e3 * number(fields[4], where),
            "view_mw": 1e3 * number(fields[5], where),
        }
    return macros


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"no activity line for {pin}")
    rate, duty, where = activity[pin]
    rate = number(rate, f"{where} toggle rate of {pin}")
    duty = number(duty, f"{where} duty of {pin}")
    if rate < 0 or not 0 <= duty <= 1:
        fail(f"{where}: activity of {pin} is out of range ({rate:g} {duty:g})")
    return rate, duty


def summarize(run, limits, expected_macros):
    level, figures = read_figures(run)
    activity = read_activity(run)
    allowance = read_allowance(limits)
    macros = read_macro_power(run, allowance)
    if not macros:
        fail(f"no instance of {', '.join(sorted(allowance))} in {run}/power/instances.tsv")
    if expected_macros is not None and len(macros) != expected_macros:
        fail(f"{len(macros)} macros in {run}/power/instances.tsv, {expected_macros} expected")

    # rising edges in the window, and the core cycles in which the chip enable is high; a gated clock has no edge in
    # the others, so the enable's duty is taken over the window's cycles and not over the macro's edges
    window_s = figures["workload_ns"] * 1e-9
    window_cycles = figures["workload_ns"] / read_period(limits)
    clock_toggles = 0.0
    for name, macro in sorted(macros.items()):
        clock_rate, _ = pin_activity(activity, f"{name}.clk")
        _, enable_duty = pin_activity(activity, f"{name}.ce_in")
        macro["clock_cycles"] = round(clock_rate / 2 * window_s)
        macro["enable_duty_pct"] = 100 * enable_duty
        macro["enabled_cycles"] = round(enable_duty * window_cycles)
        clock_toggles += clock_rate

    allowance_mw = sum(allowance[macro["cell"]] for macro in macros.values())
    views_mw = sum(macro["view_mw"] for macro in macros.values())
    if abs(figures["macro_power_mw"] - allowance_mw - views_mw) > TOLERANCE_MW:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} is not the allowance {allowance_mw:.3f} "
             f"and the views' {views_mw:.3f}")
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    split_mw = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "pad_power_mw"))
    if abs(standard_mw - split_mw) > TOLERANCE_MW:
        fail(f"standard-cell power {standard_mw:.3f} mW is not its split {split_mw:.3f} mW")

    duties = [macro["enable_duty_pct"] for macro in macros.values()]
    internal_mw = sum(macro["internal_mw"] for macro in macros.values())
    return {
        "level": level,
        "run": run,
        "workload_ns": figures["workload_ns"],
        "macros": len(macros),
        "clock_cycles": sum(macro["clock_cycles"] for macro in macros.values()),
        "enabled_cycles": sum(macro["enabled_cycles"] for macro in macros.values()),
        "enable_duty_mean_pct": sum(duties) / len(duties),
        "enable_duty_min_pct": min(duties),
        "enable_duty_max_pct": max(duties),
        "power_mw": figures["power_mw"],
        "macro_power_mw": figures["macro_power_mw"],
        "allowance_mw": allowance_mw,
        "views_mw": views_mw,
        "views_internal_mw": internal_mw,
        "views_leakage_mw": sum(macro["leakage_mw"] for macro in macros.values()),
        "views_energy_per_clock_edge_pj": 1e9 * internal_mw / clock_toggles,
        "standard_cell_mw": standard_mw,
        "clock_power_mw": figures["clock_power_mw"],
        "sequential_power_mw": figures["sequential_power_mw"],
        "combinational_power_mw": figures["combinational_power_mw"],
        "pad_power_mw": figures["pad_power_mw"],
        "per_macro": {name: macros[name] for name in sorted(macros)},
    }


def power_rows(summary):
    return [
        ("Workload power (power_mw)", summary["power_mw"]),
        ("Macro power (macro_power_mw)", summary["macro_power_mw"]),
        ("Macros, locked drop allowance", summary["allowance_mw"]),
        ("Macros, views (estimate)", summary["views_mw"]),
        ("Macros, views' leakage (estimate)", summary["views_leakage_mw"]),
        ("Standard cells (power_mw - macro_power_mw)", summary["standard_cell_mw"]),
        ("Standard cells, clock", summary["clock_power_mw"]),
        ("Standard cells, sequential", summary["sequential_power_mw"]),
        ("Standard cells, combinational", summary["combinational_power_mw"]),
        ("Pads", summary["pad_power_mw"]),
    ]


def print_text(summary):
    print(f"{summary['level']} in {summary['run']}: workload window {summary['workload_ns']:g} ns")
    name_width = max(len(name) for name in summary["per_macro"])
    print(f"{'macro':{name_width}s}  {'cell':16s}  {'ce duty %':>9s}  {'clock cycles':>12s}  {'ce cycles':>9s}  "
          f"{'view mW':>7s}")
    for name, macro in summary["per_macro"].items():
        print(f"{name:{name_width}s}  {macro['cell']:16s}  {macro['enable_duty_pct']:9.3f}  "
              f"{macro['clock_cycles']:12,d}  {macro['enabled_cycles']:9,d}  {macro['view_mw']:7.3f}")
    print(f"{'total, ' + str(summary['macros']) + ' macros':{name_width}s}  {'':16s}  "
          f"{summary['enable_duty_mean_pct']:9.3f}  {summary['clock_cycles']:12,d}  {summary['enabled_cycles']:9,d}  "
          f"{summary['views_mw']:7.3f}")
    for label, value in power_rows(summary):
        print(f"{label:44s} {value:8.2f} mW")
    print(f"views' internal energy per macro clock edge {summary['views_energy_per_clock_edge_pj']:.3f} pJ")


def write_rst(summary, path, label):
    lines = [
        f".. generated by scripts/macro_activity.py from {label}; edit the script, not this file",
        "",
        f".. list-table:: Macro activity of {summary['level']}, {label}, {summary['workload_ns']:g} ns window",
        "   :header-rows: 1",
        "",
        "   * - Macro",
        "     - Cell",
        "     - Chip enable duty (%)",
        "     - Clock cycles",
        "     - Cycles with chip enable",
        "     - View power (mW)",
    ]
    for name, macro in summary["per_macro"].items():
        lines += [
            f"   * - ``{name}``",
            f"     - ``{macro['cell']}``",
            f"     - {macro['enable_duty_pct']:.2f}",
            f"     - {macro['clock_cycles']:,d}",
            f"     - {macro['enabled_cycles']:,d}",
            f"     - {macro['view_mw']:.3f}",
        ]
    lines += [
        f"   * - {summary['macros']} macros",
        "     -",
        f"     - {summary['enable_duty_mean_pct']:.2f} (mean)",
        f"     - {summary['clock_cycles']:,d}",
        f"     - {summary['enabled_cycles']:,d}",
        f"     - {summary['views_mw']:.3f}",
        "",
        f".. list-table:: Workload power of {summary['level']}, {label}",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - mW",
    ]
    for figure, value in power_rows(summary):
        lines += [f"   * - {figure}", f"     - {value:.2f}"]
    lines += [
        "",
        f"The views charge {summary['views_energy_per_clock_edge_pj']:.3f} pJ of internal energy per macro clock "
        f"edge ({summary['views_internal_mw']:.2f} mW over the toggle rates of the {summary['macros']} clock pins).",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder with report.json, activity/ and power/")
    parser.add_argument("--limits", required=True, help="the level's locked limits, for the macro drop allowance")
    parser.add_argument("--macros", type=int, help="number of macros the level must have")
    parser.add_argument("--rst", help="write the macro and power tables here")
    parser.add_argument("--label", help="run name for the RST tables (default: the folder)")
    parser.add_argument("--json", action="store_true", help="print a JSON summary in place of the text report")
    args = parser.parse_args()

    summary = summarize(args.run, args.limits, args.macros)
    if args.rst:
        write_rst(summary, args.rst, args.label or args.run)
    if args.json:
        print(json.dumps(summary, indent=2))
    else:
        print_text(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
