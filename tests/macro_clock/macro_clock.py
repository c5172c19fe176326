#!/usr/bin/env python3
"""Runs of the top-level testbench with a macro clock checker bound to every memory wrapper."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import patched_bench as bench  # noqa: E402

ROW = re.compile(r"^MACRO_CLOCK (\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(pass|FAIL)\s*$")
CHECK_ERROR = re.compile(r"macro clock edges")


def table(lines):
    rows = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = {
                "edges": int(match.group(2)), "enabled": int(match.group(3)), "idle": int(match.group(4)),
                "missed": int(match.group(5)), "result": match.group(6),
            }
    return rows


def short_name(path):
    return path.split(".")[-2] if "." in path else path


def judge_clean(status, lines, macros):
    """Every macro is accessed, idles, and has exactly one clock edge in each cycle that selects it."""
    errors = bench.bench_verdict(status, lines)
    rows = table(lines)
    if len(rows) != macros:
        errors.append(f"{len(rows)} macro clock rows, {macros} expected")
    for path, row in sorted(rows.items()):
        if row["result"] != "pass" or row["edges"] != row["enabled"] or row["missed"]:
            errors.append(f"{path}: {row['edges']} edges, {row['enabled']} enabled cycles, {row['missed']} missed")
        if row["enabled"] == 0:
            errors.append(f"{path}: never accessed, so the run shows nothing of its clock")
        if row["idle"] == 0:
            errors.append(f"{path}: never idle, so the run cannot show its clock stopping")
    return errors


def judge_held(status, lines, macros, held):
    """The run fails, the checker flags the macro whose gate enable is held, and no other."""
    errors = []
    if not bench.bench_verdict(status, lines):
        errors.append("the run passed")
    rows = table(lines)
    if len(rows) != macros:
        errors.append(f"{len(rows)} macro clock rows, {macros} expected")
    failed = sorted(short_name(path) for path, row in rows.items() if row["result"] != "pass")
    if failed != [held]:
        errors.append(f"the checker flags {failed or 'no macro'}, only {held} expected")
    if not any(CHECK_ERROR.search(line) and held in line for line in lines):
        errors.append(f"no checker error names {held}")
    return errors


def print_table(lines):
    for line in lines:
        if line.startswith("MACRO_CLOCK "):
            print("  " + line)


def main():
    parser = bench.parser_with_build_options(__doc__)
    parser.add_argument("--macros", type=int, required=True, help="memory wrappers in the design")
    parser.add_argument("--held", help="the wrapper whose gate enable +gate_held forces, in a failing case")
    args = parser.parse_args()
    command = bench.prepare(args)
    if command is None:
        return 2

    failed = 0
    for plusargs in args.run:
        log, status, lines, seconds = bench.run(args.work, command, plusargs, args.timeout_s)
        if args.held:
            errors = judge_held(status, lines, args.macros, args.held)
        else:
            errors = judge_clean(status, lines, args.macros)
        if errors:
            failed += 1
            print(f"FAIL {plusargs} ({seconds:.1f} s, log {log})")
            for line in errors[:12]:
                print("  " + line)
        elif args.held:
            print(f"pass {plusargs}: the checker flags {args.held} ({seconds:.1f} s)")
        else:
            print(f"pass {plusargs} ({seconds:.1f} s)")
        print_table(lines)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
