#!/usr/bin/env python3
"""Runs of the top-level testbench through the simulator wrapper, optionally on a patched copy of the sources."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import bench_run

ERROR_LINE = re.compile(r"%Error|^ERROR\b|BENCH FAIL")


def source_tree(work, files, patches):
    """The files as given, or copied under WORK/source with every patch applied to the copy."""
    if not patches:
        return list(files)
    root = os.path.join(work, "source")
    shutil.rmtree(root, ignore_errors=True)
    copies = []
    for name in files:
        if os.path.isabs(name):
            copies.append(name)
            continue
        copy = os.path.join(root, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(name, copy)
        copies.append(copy)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-s", "-d", root, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}".strip())
    return copies


def timescale_wrapper(work, models, timescale):
    """One file that includes the models under their own timescale, as a netlist run may compile them."""
    path = os.path.join(work, "models_timescale.sv")
    with open(path, "w") as out:
        for model in models:
            out.write(f"`timescale {timescale}\n`include \"{os.path.abspath(model)}\"\n")

        # the directive would otherwise carry over to the design and the bench compiled after it
        out.write("`resetall\n")
    return path


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_=,.-]", "_", ",".join(word.lstrip("+") for word in plusargs.split()))


def run(work, command, plusargs, timeout_s):
    """One run of the bench; return its log path, exit status, printed lines and wall time."""
    log = os.path.join(work, f"run.{run_name(plusargs)}.log")
    command = command + plusargs.split()
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout_s} s\n")
            status = "timeout"
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()
    return log, status, lines, time.time() - start


def bench_verdict(status, lines):
    """A run passes when the bench says so, exits with 0 and nothing printed an error."""
    errors = [line for line in lines if ERROR_LINE.search(line)]
    if status != 0:
        errors.append(f"exit status {status}")
    if not any(line.startswith("BENCH PASS") for line in lines):
        errors.append("no BENCH PASS")
    return errors


def case_verdict(status, lines, patterns):
    """A failing case passes when the run fails and prints a line matching every pattern."""
    errors = []
    if not bench_verdict(status, lines):
        errors.append("the run passed")
    for pattern in patterns:
        if not any(re.search(pattern, line) for line in lines):
            errors.append(f"nothing printed matches {pattern}")
    return errors


def parser_with_build_options(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--work", required=True, help="folder for the copy, the build and the logs")
    parser.add_argument("--top", default="maputo_cta_tb")
    parser.add_argument("--files", nargs="+", required=True, help="design sources, cell models and the bench")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--models-timescale", help="compile the macro models under this timescale, such as 1ps/1ps")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of the sources")
    parser.add_argument("--define", action="append", default=[], help="bench define")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, such as '+test=bist'")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout-s", type=int, default=1800)
    parser.add_argument("--simulator", required=True,
                        help="simulator wrapper, called as SIMULATOR TOP FILELIST PLUSARGS...")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="PATTERN",
                        help="every run must fail and print a line matching each PATTERN")
    return parser


def prepare(args):
    """Write the file list; return the simulator command, or None after printing why it cannot run."""
    os.makedirs(args.work, exist_ok=True)
    try:
        files = source_tree(args.work, args.files + args.models, args.patch)
        models = files[len(args.files):]
        files = files[:len(args.files)]
        if args.models_timescale:
            models = [timescale_wrapper(args.work, models, args.models_timescale)]

        # the wrapper compiles the bench anew in every run
        os.environ["SIM_THREADS"] = str(args.threads)
        listing = os.path.join(args.work, "files.f")
        bench_run.write_file_list(listing, models + files, args.define)
    except (OSError, RuntimeError) as error:
        print(f"FAIL file list in {args.work}: {error}")
        return None
    return shlex.split(args.simulator) + [args.top, listing]


def main():
    args = parser_with_build_options(__doc__).parse_args()
    command = prepare(args)
    if command is None:
        return 2
    failed = 0
    for plusargs in args.run:
        log, status, lines, seconds = run(args.work, command, plusargs, args.timeout_s)
        errors = case_verdict(status, lines, args.expect_fail) if args.expect_fail else bench_verdict(status, lines)
        if errors:
            failed += 1
            print(f"FAIL {plusargs} ({seconds:.1f} s, log {log})")
            for line in errors[:12]:
                print("  " + line)
            if len(errors) > 12:
                print(f"  and {len(errors) - 12} more")
        elif args.expect_fail:
            print(f"pass {plusargs}: failed as expected ({seconds:.1f} s)")
            for line in [line for line in lines if any(re.search(pattern, line) for pattern in args.expect_fail)][:3]:
                print("  " + line)
        else:
            print(f"pass {plusargs} ({seconds:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
