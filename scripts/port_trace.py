#!/usr/bin/env python3
"""Cycle-by-cycle traces of the design's top-level ports under the locked bench, and their comparison."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

import bench_run

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
HARNESS = os.path.join(HERE, "port_trace_tb.sv")
HARNESS_TOP = "port_trace_harness"
REPLAY_TOP = "port_replay_harness"
SIMULATE = os.path.join(REPOSITORY, "tools", "simulate.sh")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|bit)?\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*(?://.*)?$")
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)\s*$")

# sign-off's build of the bench: two-state, every variable from its reset value, which +verilator+rand+reset
# chooses at run time (0 zeros, 1 ones, 2 random with +verilator+seed)
SIGNOFF_BUILD = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique"]
STARTS = {"zeros": "0", "ones": "1", "random": "2"}

# the inputs that the replay harness reads from each line of its stimulus, in its order
REPLAY_INPUTS = ["rst_n", "aresetn", "dsp_pose_valid", "dsp_pose_data", "dsp_result_ready", "blob_valid", "blob_camera",
                 "blob_data", "s_axi_awvalid", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wdata", "s_axi_wstrb",
                 "s_axi_bready", "s_axi_arvalid", "s_axi_araddr", "s_axi_rready", "bist_mode", "scan_in", "scan_en",
                 "scan_mode"]
CLOCKS = ["clk", "aclk"]


def fail(message):
    print(f"PORT TRACE ERROR: {message}")
    sys.exit(2)


def top_ports(design_path, tree):
    """The design file, and the names and directions of its top's ports in the order of their declaration."""
    with open(design_path) as text:
        design = json.load(text)
    top = design["top"]
    for name in design["files"]:
        with open(os.path.join(tree, name)) as text:
            source = text.read()
        match = re.search(rf"^module\s+{top}\b(.*?)\);", source, re.S | re.M)
        if not match:
            continue
        header = match.group(1)
        if "#(" in header:
            header = header[header.index(")") + 1:]
        ports = [(found.group(2), found.group(1)) for found in (PORT.match(line) for line in header.splitlines())
                 if found]
        if not ports:
            fail(f"no ports read from module {top} in {name}")
        return design, ports
    fail(f"module {top} is in none of the files of {design_path}")


def harness_ports():
    with open(HARNESS) as text:
        source = text.read()
    match = re.search(r"string names \[\d+\] = '\{(.*?)\};", source, re.S)
    if not match:
        fail(f"no port list in {HARNESS}")
    return re.findall(r'"(\w+)"', match.group(1))


def source_files(tree, design, with_bench):
    """Cell and macro models, the design, the locked bench and the harness, as absolute paths."""
    models = sorted(glob.glob(os.path.join(tree, "sim", "cells", "*.sv")))
    models += sorted(glob.glob(os.path.join(tree, "sim", "macros", "*.sv")))
    sources = design["files"] + (design["bench"]["files"] if with_bench else [])
    return models + [os.path.join(tree, name) for name in sources] + [HARNESS]


def write_stimulus(trace, path):
    """The inputs of every cycle of a trace, one line a cycle, for the replay harness."""
    names, rows = read_trace(trace)
    missing = [name for name in REPLAY_INPUTS if name not in names]
    if missing:
        fail(f"{trace} has no column {', '.join(missing)}")
    columns = [names.index(name) for name in REPLAY_INPUTS]
    with open(path, "w") as out:
        for cycle, _, values in rows:
            if any(unknown(values[index]) for index in columns):
                fail(f"{trace}: an input is unknown in cycle {cycle}, which a replay cannot drive")
            out.write(" ".join(values[index] for index in columns) + "\n")
    return len(rows)


def run(args):
    tree = os.path.abspath(args.tree)
    design_path = os.path.join(tree, args.design)
    design, ports = top_ports(design_path, tree)
    if [name for name, _ in ports] != harness_ports():
        fail(f"the harness samples {harness_ports()}, the top {design['top']} has {ports}")
    inputs = [name for name, direction in ports if direction == "input" and name not in CLOCKS]
    if inputs != REPLAY_INPUTS:
        fail(f"the replay harness drives {REPLAY_INPUTS}, the top {design['top']} takes {inputs}")
    files = source_files(tree, design, not args.replay)
    defines = design["bench"].get("defines", [])
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    trace = os.path.join(work, f"{args.label}.trace")
    log = os.path.join(work, f"{args.label}.log")
    plusargs = args.plusargs.split() + [f"+port_trace={trace}"]
    top = HARNESS_TOP
    if args.replay:
        top = REPLAY_TOP
        stimulus = os.path.join(work, f"{args.label}.stimulus")
        cycles = write_stimulus(args.replay, stimulus)
        plusargs += [f"+replay={stimulus}"]
        print(f"{args.label}: replays the inputs of {cycles} cycles of {args.replay}")
    if os.path.exists(trace):
        os.remove(trace)

    if args.simulator == "project":
        if args.start != "unknown":
            fail("the project's simulator starts every run from unknown values")
        file_list = os.path.join(work, f"{args.label}.f")
        bench_run.write_file_list(file_list, files, defines)
        environment = dict(os.environ, SIM_THREADS=str(args.threads))
        with open(log, "w") as out:
            out.write(f"cd {tree} && {SIMULATE} {top} {file_list} {' '.join(plusargs)}\n")
            out.flush()
            status = subprocess.run([SIMULATE, top, file_list] + plusargs, cwd=tree, env=environment, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    else:
        if args.start == "unknown":
            fail("sign-off's simulator has two states; give --start zeros, ones or random")
        build = os.path.abspath(args.build) if args.build else os.path.join(work, f"{args.label}.obj")
        words = SIGNOFF_BUILD + [f"-D{name}" for name in defines] + [
            "-j", str(args.threads), "--Mdir", build, "--top-module", top, "-o", "harness"] + files
        with open(log, "w") as out:
            out.write(" ".join(shlex.quote(word) for word in words) + "\n")
            out.flush()
            status = 0
            if not args.build or not os.path.isfile(os.path.join(build, "harness")):
                status = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            else:
                out.write(f"the build in {build} is taken as it is\n")
            if status != 0:
                fail(f"the build stopped with exit {status}, see {log}")
            words = [os.path.join(build, "harness"), f"+verilator+seed+{args.seed}",
                     f"+verilator+rand+reset+{STARTS[args.start]}"] + plusargs
            out.write("cd " + tree + " && " + " ".join(shlex.quote(word) for word in words) + "\n")
            out.flush()
            status = subprocess.run(words, cwd=tree, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode

    with open(log, errors="replace") as text:
        lines = text.read().splitlines()
    for line in lines:
        if FIGURE.match(line) or line.startswith(("BENCH PASS", "BENCH FAIL", "ERROR", "%Error", "REPLAY END")):
            print(f"{args.label}: {line}")
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        fail(f"the run wrote no trace (exit {status}), see {log}")
    if args.replay:
        if status != 0 or not any(line.startswith("REPLAY END") for line in lines):
            print(f"{args.label}: the replay did not end (exit {status}), see {log}")
            return 1
        return 0
    if status != 0 or "BENCH PASS" not in lines:
        print(f"{args.label}: the bench did not pass (exit {status}), see {log}")
        return 1
    return 0


def read_trace(path):
    """Port names, and the rows of a trace as (cycle, time in ps, values)."""
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = None
    rows = []
    with text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) > 2 and words[1:3] == ["cycle", "time_ps"]:
                    names = words[3:]
                continue
            if names is None:
                fail(f"{path}:{number}: a sample ahead of the port names")
            if len(words) != len(names) + 2 or not words[0].isdigit() or not words[1].lstrip("-").isdigit():
                fail(f"{path}:{number}: {len(words)} fields, {len(names) + 2} expected")
            rows.append((int(words[0]), int(words[1]), words[2:]))
    if names is None:
        fail(f"{path} has no port names")
    if not rows:
        fail(f"{path} has no samples")
    return names, rows


def unknown(value):
    return any(character in "xXzZ" for character in value)


def differing_bits(first, second):
    """Bit numbers that differ between two hex or binary values of one port, for the report."""
    width = 4 * len(first)
    bits = []
    for index, (a, b) in enumerate(zip(first, second)):
        if a == b:
            continue
        if unknown(a) or unknown(b):
            bits.append(f"{width - 4 * index - 1}:{width - 4 * index - 4}")
            continue
        mask = int(a, 16) ^ int(b, 16)
        bits += [str(width - 4 * index - 4 + bit) for bit in range(3, -1, -1) if mask >> bit & 1]
    return bits


def shorten(value):
    return value if len(value) <= 20 else f"{value[:8]}..{value[-8:]}"


def compare(args):
    first_names, first_rows = read_trace(args.first)
    second_names, second_rows = read_trace(args.second)
    if first_names != second_names:
        fail(f"the traces sample different ports: {first_names} and {second_names}")
    names = first_names
    qualified = {}
    for pair in args.qualify:
        data, _, valid = pair.partition("=")
        if data not in names or valid not in names:
            fail(f"--qualify {pair}: both ports must be in the traces")
        qualified[names.index(data)] = names.index(valid)
    first_rows = [row for row in first_rows if row[0] >= args.from_cycle]
    second_rows = [row for row in second_rows if row[0] >= args.from_cycle]
    print(f"{args.first}: {len(first_rows)} cycles, {args.second}: {len(second_rows)} cycles, "
          f"from cycle {args.from_cycle}")

    first_difference = None
    first_known = None
    differing_cycles = 0
    by_port = {}
    for (cycle, time_a, values_a), (other, time_b, values_b) in zip(first_rows, second_rows):
        if cycle != other:
            fail(f"cycle {cycle} of {args.first} stands beside cycle {other} of {args.second}")
        if values_a == values_b:
            continue
        ports = [index for index in range(len(names)) if values_a[index] != values_b[index]
                 and (index not in qualified or values_a[qualified[index]] != "0" or values_b[qualified[index]] != "0")]
        if not ports:
            continue
        differing_cycles += 1
        for index in ports:
            by_port[names[index]] = by_port.get(names[index], 0) + 1
        if first_difference is None:
            first_difference = (cycle, time_a, time_b, ports, values_a, values_b)
        known = [index for index in ports if not unknown(values_a[index]) and not unknown(values_b[index])]
        if first_known is None and known:
            first_known = (cycle, time_a, time_b, known, values_a, values_b)

    if first_difference is None and len(first_rows) == len(second_rows):
        held = f", {', '.join(args.qualify)} compared where valid" if args.qualify else ""
        print(f"PORT TRACE SAME: {len(first_rows)} cycles, every port equal in every cycle{held}")
        return 0
    if args.known_only and first_known is None and len(first_rows) == len(second_rows):
        print(f"PORT TRACE SAME: {len(first_rows)} cycles, every port equal in every cycle where both values are "
              f"known ({differing_cycles} cycles hold an unknown on one side)")
        return 0

    for title, found in (("first differing cycle", first_difference),
                         ("first cycle with known values differing", first_known)):
        if found is None:
            continue
        cycle, time_a, time_b, ports, values_a, values_b = found
        print(f"{title}: {cycle} ({time_a / 1000:.3f} ns and {time_b / 1000:.3f} ns)")
        for index in ports:
            bits = differing_bits(values_a[index], values_b[index])
            print(f"  {names[index]}: {shorten(values_a[index])} against {shorten(values_b[index])}, "
                  f"bits {','.join(bits[:8])}{' ...' if len(bits) > 8 else ''}")
    if differing_cycles:
        print(f"{differing_cycles} differing cycles, by port: "
              + ", ".join(f"{name} {count}" for name, count in sorted(by_port.items(), key=lambda item: -item[1])))
    if len(first_rows) != len(second_rows):
        print(f"the traces end after {len(first_rows)} and {len(second_rows)} cycles")
    print(f"PORT TRACE DIFFER: {args.first} against {args.second}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    runner = commands.add_parser("run", help="trace one run of the locked bench")
    runner.add_argument("--simulator", choices=["signoff", "project"], required=True,
                        help="sign-off's open simulator, or the project's through tools/simulate.sh")
    runner.add_argument("--tree", required=True, help="the project tree that the run reads")
    runner.add_argument("--design", default="design.json", help="the design file, relative to the tree")
    runner.add_argument("--work", required=True)
    runner.add_argument("--label", required=True)
    runner.add_argument("--plusargs", default="+test=workload +period_ns=1.25")
    runner.add_argument("--start", choices=["unknown"] + sorted(STARTS), default=None,
                        help="power-up values: unknown for the project's simulator, zeros by default for sign-off's")
    runner.add_argument("--seed", type=int, default=1)
    runner.add_argument("--replay", help="drive the design alone with the inputs of this trace, in place of the bench")
    runner.add_argument("--build", help="sign-off's simulator: the build folder, taken as it is when it holds one")
    runner.add_argument("--threads", type=int, default=1)
    runner.add_argument("--timeout", type=int, default=3600)

    comparer = commands.add_parser("compare", help="first cycle and ports where two traces differ")
    comparer.add_argument("first")
    comparer.add_argument("second")
    comparer.add_argument("--from-cycle", type=int, default=0)
    comparer.add_argument("--qualify", action="append", default=[], metavar="DATA=VALID",
                          help="compare DATA only in cycles where VALID is not low in either trace")
    comparer.add_argument("--known-only", action="store_true",
                          help="pass when the traces differ only where one side holds an unknown")

    args = parser.parse_args()
    if args.command == "run":
        if args.start is None:
            args.start = "unknown" if args.simulator == "project" else "zeros"
        return run(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
