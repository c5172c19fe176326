#!/usr/bin/env python3
"""Own count of the macro clock edges in a netlist run of the workload, against a sign-off run's activity."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import bench_run  # noqa: E402
import macro_activity  # noqa: E402
import patched_bench  # noqa: E402

WINDOW = re.compile(r"^MACRO_COUNT_WINDOW (\S+) (\S+) (\S+)\s*$")
ROW = re.compile(r"^MACRO_COUNT (\S.*?)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s*$")
FIGURE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) (-?\d+)\s*$")
COUNTER = ".u_macro_clock_count"

# Per macro the counts must agree within 0.5% or one edge, whichever is more, because the window opens and closes
# in the clock's high phase, so half of sign-off's toggles can hold a lone falling edge at either end, which is more
# than 0.5% of the few dozen edges of the queue.
TOLERANCE_PCT = 0.5
TOLERANCE_EDGES = 1.0


def fail(message):
    sys.exit(f"FAIL compare_count: {message}")


def instance(path):
    """The macro's instance below the bench's top, without the netlist's escapes: u_cta.u_queue_mem.u_macro."""
    path = path.replace("\\", "").replace(" ", "")
    if path.endswith(COUNTER):
        path = path[:-len(COUNTER)]
    return path.split(".dut.", 1)[1] if ".dut." in path else path


def signoff_window(run):
    """The power check's window in ns and the bench's workload markers, from the run's report."""
    path = os.path.join(run, "report.json")
    try:
        figures = json.loads(macro_activity.read_text(path)).get("figures")
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for name in ("workload_ns", "bench_workload_start_ns", "bench_workload_end_ns"):
        if name not in figures or isinstance(figures[name], bool):
            fail(f"{path} has no figure {name}")
        values[name] = macro_activity.number(figures[name], f"{path} figure {name}")
    if values["workload_ns"] <= 0:
        fail(f"{path}: workload_ns is {values['workload_ns']:g}")
    values["from_ns"] = values["bench_workload_start_ns"]
    values["to_ns"] = values["bench_workload_start_ns"] + values["workload_ns"]
    return values


def read_run(lines):
    """The counter's window and rows, and the bench's workload markers, from a run's printed lines."""
    window = None
    rows = {}
    figures = {}
    for line in lines:
        match = WINDOW.match(line)
        if match:
            window = tuple(float(word) for word in match.groups())
            continue
        match = ROW.match(line)
        if match:
            rows[instance(match.group(1))] = {
                "edges": int(match.group(2)), "enabled_cycles": int(match.group(3)),
                "unknown_edges": int(match.group(4)), "glitches": int(match.group(5)),
                "run_edges": int(match.group(6)), "unknown_enable_ns": float(match.group(7)),
            }
            continue
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    return window, rows, figures


def run(args):
    window = signoff_window(args.signoff_out)
    os.makedirs(args.work, exist_ok=True)
    listing = os.path.join(args.work, "files.f")
    log = os.path.join(args.work, "workload.log")
    try:
        bench_run.write_file_list(listing, args.files, args.define)
    except FileNotFoundError as error:
        fail(f"missing source: {error}")
    plusargs = ["+test=workload", f"+period_ns={args.period_ns:g}", f"+macro_count_from_ns={window['from_ns']:.3f}",
                f"+macro_count_to_ns={window['to_ns']:.3f}"]
    status, lines = bench_run.simulate(args.simulator, args.top, listing, plusargs, log, args.threads, args.timeout_s)

    errors = patched_bench.bench_verdict(status, lines)
    counted, rows, figures = read_run(lines)
    if counted is None:
        errors.append("the counter printed no window")
    elif abs(counted[0] - window["from_ns"]) > 1e-3 or abs(counted[1] - window["to_ns"]) > 1e-3:
        errors.append(f"the counter took {counted[0]:g} to {counted[1]:g} ns, not {window['from_ns']:g} to "
                      f"{window['to_ns']:g} ns")
    if len(rows) != args.macros:
        errors.append(f"{len(rows)} macro rows, {args.macros} expected")
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            errors.append(f"the bench printed no FIGURE {name}")
    for name, row in sorted(rows.items()):
        if row["unknown_edges"] or row["unknown_enable_ns"] > 0:
            errors.append(f"{name}: clock unknown at {row['unknown_edges']} changes and chip enable unknown for "
                          f"{row['unknown_enable_ns']:g} ns in the window")

    counts = {
        "generated_by": "tests/macro_clock/compare_count.py run",
        "netlist": args.netlist,
        "signoff_out": args.signoff_out,
        "window_from_ns": window["from_ns"],
        "window_to_ns": window["to_ns"],
        "period_ns": args.period_ns,
        "bench_workload_start_ns": figures.get("workload_start_ns"),
        "bench_workload_end_ns": figures.get("workload_end_ns"),
        "macros": rows,
    }
    with open(args.counts, "w") as out:
        json.dump(counts, out, indent=1, sort_keys=True)
        out.write("\n")
    if errors:
        print(f"FAIL workload run on {args.netlist}, see {log}")
        for line in errors[:12]:
            print("  " + line)
        return 1
    print(f"pass workload run on {args.netlist}: {len(rows)} macros counted from {window['from_ns']:g} to "
          f"{window['to_ns']:g} ns, counts in {args.counts}")
    return 0


def read_counts(path):
    try:
        counts = json.loads(macro_activity.read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    for key in ("window_from_ns", "window_to_ns", "bench_workload_start_ns", "bench_workload_end_ns", "macros"):
        if counts.get(key) is None:
            fail(f"{path} has no {key}")
    if not counts["macros"]:
        fail(f"{path} holds no macro")
    return counts


def compare(args):
    counts = read_counts(args.counts)
    window = signoff_window(args.signoff_out)
    activity = macro_activity.read_activity(args.signoff_out)
    errors = []

    # the same workload start and the same window. The bench's end marker of the two simulators differed by 15 ns
    # (12 cycles) on every release 2.0 run while every macro's count in the window agreed, so a differing end is
    # reported and the verdict rests on the counts over sign-off's window
    if counts["bench_workload_start_ns"] != window["bench_workload_start_ns"]:
        errors.append(f"the netlist run's workload started at {counts['bench_workload_start_ns']} ns, sign-off's at "
                      f"{window['bench_workload_start_ns']:g} ns")
    if counts["bench_workload_end_ns"] != window["bench_workload_end_ns"]:
        print(f"note: the netlist run's workload ended at {counts['bench_workload_end_ns']} ns, sign-off's at "
              f"{window['bench_workload_end_ns']:g} ns; both counts cover sign-off's window")
    if abs(counts["window_from_ns"] - window["from_ns"]) > 1e-3 or abs(counts["window_to_ns"] - window["to_ns"]) > 1e-3:
        errors.append(f"the counts cover {counts['window_from_ns']:g} to {counts['window_to_ns']:g} ns, sign-off's "
                      f"window is {window['from_ns']:g} to {window['to_ns']:g} ns")

    # the same macros
    own = counts["macros"]
    theirs = sorted(pin[:-len(".clk")] for pin in activity if pin.endswith(".u_macro.clk"))
    for name in sorted(set(theirs) - set(own)):
        errors.append(f"{name}: in sign-off's activity, not counted in the netlist run")
    if args.macros is not None and len(own) != args.macros:
        errors.append(f"{len(own)} macros counted, {args.macros} expected")

    window_s = window["workload_ns"] * 1e-9
    rows = []
    for name in sorted(own):
        if f"{name}.clk" not in activity:
            errors.append(f"{name}: no clock pin activity in sign-off's run")
            continue
        rate, _ = macro_activity.pin_activity(activity, f"{name}.clk")
        signoff_edges = rate / 2 * window_s
        edges = own[name]["edges"]
        allowed = max(TOLERANCE_PCT / 100 * signoff_edges, TOLERANCE_EDGES)
        agrees = abs(edges - signoff_edges) <= allowed
        rows.append((name, edges, own[name]["enabled_cycles"], signoff_edges, agrees))
        if not agrees:
            errors.append(f"{name}: {edges} edges counted, {signoff_edges:.1f} from sign-off's activity")

    own_total = sum(row["edges"] for row in own.values())
    signoff_total = sum(row[3] for row in rows)
    total_agrees = abs(own_total - signoff_total) <= max(TOLERANCE_PCT / 100 * signoff_total, TOLERANCE_EDGES)
    if not total_agrees:
        errors.append(f"total: {own_total} edges counted, {signoff_total:.1f} from sign-off's activity")
    share_pct = 100 * own_total / args.release_cycles
    bar = "met" if share_pct <= args.bar_pct else "missed"

    width = max([len(row[0]) for row in rows] + [24])
    print(f"macro clock edges from {window['from_ns']:g} to {window['to_ns']:g} ns: own count in {args.counts}, "
          f"sign-off's activity in {args.signoff_out}")
    print(f"{'macro':{width}s}  {'own':>9s}  {'ce cycles':>9s}  {'sign-off':>11s}  {'diff %':>8s}  result")
    for name, edges, enabled, signoff_edges, agrees in rows:
        print(f"{name:{width}s}  {edges:9,d}  {enabled:9,d}  {signoff_edges:11,.1f}  "
              f"{difference_pct(edges, signoff_edges):8.3f}  {'pass' if agrees else 'FAIL'}")
    print(f"{'total, ' + str(len(own)) + ' macros':{width}s}  {own_total:9,d}  "
          f"{sum(row['enabled_cycles'] for row in own.values()):9,d}  {signoff_total:11,.1f}  "
          f"{difference_pct(own_total, signoff_total):8.3f}  {'pass' if total_agrees else 'FAIL'}")
    print(f"against release 1.2's {args.release_cycles:,d}: {share_pct:.2f}%, bar {args.bar_pct:g}% {bar}")
    if args.rst:
        write_rst(args, window, rows, own_total, signoff_total, total_agrees, share_pct, bar)

    if errors:
        for line in errors:
            print("FAIL " + line)
        return 1
    print(f"pass: own count and sign-off's activity agree within {TOLERANCE_PCT:g}% or one edge on every macro")
    return 0


def difference_pct(own, signoff):
    if signoff == 0:
        return 0.0 if own == 0 else float("inf")
    return 100 * (own - signoff) / signoff


def write_rst(args, window, rows, own_total, signoff_total, total_agrees, share_pct, bar):
    label = args.label or args.signoff_out
    lines = [
        f".. generated by tests/macro_clock/compare_count.py from {args.counts} and {label}; edit the script, "
        "not this file",
        "",
        f".. list-table:: Macro clock edges from {window['from_ns']:g} to {window['to_ns']:g} ns, own count "
        f"against {label}",
        "   :header-rows: 1",
        "",
        "   * - Macro",
        "     - Own count",
        "     - Cycles with chip enable",
        "     - From sign-off's activity",
        "     - Difference (%)",
        "     - Result",
    ]
    for name, edges, enabled, signoff_edges, agrees in rows + [
            (f"{len(rows)} macros", own_total, sum(row[2] for row in rows), signoff_total, total_agrees)]:
        lines += [
            f"   * - ``{name}``" if name.endswith("u_macro") else f"   * - {name}",
            f"     - {edges:,d}",
            f"     - {enabled:,d}",
            f"     - {signoff_edges:,.1f}",
            f"     - {difference_pct(edges, signoff_edges):.3f}",
            f"     - {'pass' if agrees else 'fail'}",
        ]
    lines += [
        "",
        f"The own count is {share_pct:.2f}% of release 1.2's {args.release_cycles:,d} macro clock cycles, so the "
        f"{args.bar_pct:g}% bar is {bar}. The counts must agree within {TOLERANCE_PCT:g}% or one edge on every "
        "macro, because the window opens and closes in the clock's high phase.",
    ]
    with open(args.rst, "w") as out:
        out.write("\n".join(lines) + "\n")


def doctor(args):
    """A sign-off-shaped folder whose activity agrees with the counts, or a copy of a run's, with one clock scaled."""
    counts = read_counts(args.counts)
    named = [name for name in counts["macros"] if args.macro in name.split(".")]
    if len(named) != 1:
        fail(f"{len(named)} macros in {args.counts} are named {args.macro}, one expected")
    macro = named[0]
    os.makedirs(os.path.join(args.out, "activity"), exist_ok=True)
    if args.signoff_out:
        report = json.loads(macro_activity.read_text(os.path.join(args.signoff_out, "report.json")))
        source = macro_activity.read_text(os.path.join(args.signoff_out, "activity", "activity.tcl")).splitlines()
    else:
        workload_ns = counts["window_to_ns"] - counts["window_from_ns"]
        report = {"name": "written from " + args.counts, "figures": {
            "workload_ns": workload_ns,
            "bench_workload_start_ns": counts["bench_workload_start_ns"],
            "bench_workload_end_ns": counts["bench_workload_end_ns"],
        }}
        source = []
        for name, row in sorted(counts["macros"].items()):
            rate = 2 * row["edges"] / (workload_ns * 1e-9)
            duty = row["edges"] * counts["period_ns"] / 2 / workload_ns
            source.append(f'set "::so::activity({name}.clk)" {{{rate:g} {duty:g}}}')
    pin = f"{macro}.clk"
    scaled = 0
    lines = []
    for line in source:
        match = macro_activity.ACTIVITY.fullmatch(line)
        if match and re.sub(r"\\(.)", r"\1", match.group("pin")) == pin:
            line = f'set "::so::activity({match.group("pin")})" ' \
                   f'{{{args.factor * float(match.group("rate")):g} {match.group("duty")}}}'
            scaled += 1
        lines.append(line)
    if scaled != 1:
        fail(f"{scaled} activity lines for {pin}, one expected")
    with open(os.path.join(args.out, "report.json"), "w") as out:
        json.dump(report, out, indent=1)
    with open(os.path.join(args.out, "activity", "activity.tcl"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: activity of {pin} times {args.factor:g}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    simulate = commands.add_parser("run", help="the bench's workload on a netlist with the counter bound")
    simulate.add_argument("--signoff-out", required=True, help="sign-off run folder whose power window is counted")
    simulate.add_argument("--netlist", required=True)
    simulate.add_argument("--files", nargs="+", required=True, help="netlist, cell and macro models, counter, bench")
    simulate.add_argument("--define", action="append", default=[], help="bench define")
    simulate.add_argument("--macros", type=int, required=True)
    simulate.add_argument("--simulator", required=True, help="called as SIMULATOR TOP FILELIST PLUSARGS...")
    simulate.add_argument("--top", default="maputo_cta_tb")
    simulate.add_argument("--period-ns", type=float, default=1.25)
    simulate.add_argument("--work", required=True)
    simulate.add_argument("--counts", required=True, help="counts file to write")
    simulate.add_argument("--threads", type=int, default=4)
    simulate.add_argument("--timeout-s", type=int, default=7200)

    check = commands.add_parser("compare", help="own counts against a sign-off run's activity")
    check.add_argument("--counts", required=True)
    check.add_argument("--signoff-out", required=True)
    check.add_argument("--macros", type=int)
    check.add_argument("--release-cycles", type=int, required=True, help="release 1.2's macro clock cycles")
    check.add_argument("--bar-pct", type=float, default=20.0)
    check.add_argument("--rst", help="write the table here")
    check.add_argument("--label", help="run name for the table (default: the folder)")

    scale = commands.add_parser("doctor", help="activity with one macro clock scaled, for the failing case")
    scale.add_argument("--counts", required=True)
    scale.add_argument("--out", required=True)
    scale.add_argument("--macro", required=True, help="wrapper instance such as u_queue_mem")
    scale.add_argument("--factor", type=float, default=5.0)
    scale.add_argument("--signoff-out", help="copy this run's activity, else write one that agrees with the counts")

    args = parser.parse_args()
    return {"run": run, "compare": compare, "doctor": doctor}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
