#!/usr/bin/env python3
"""Run the four-state reset bench on the RTL or a netlist and report every output left unknown after reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_run  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")
PERIODS_NS = {"clk": 1.25, "aclk": 2.5}
CLOCK_LINE = re.compile(r"CLOCK (\w+) period ([0-9.]+) ns$")


def clock_faults(lines, expected_ns):
    """Clocks whose period, measured by the bench between two rising edges, is missing or not the expected one."""
    measured = {}
    for line in lines:
        match = CLOCK_LINE.match(line)
        if match:
            measured[match.group(1)] = float(match.group(2))
    faults = []
    for clock, period in expected_ns.items():
        if clock not in measured:
            faults.append(f"the bench printed no {clock} period")
        elif abs(measured[clock] - period) > 0.0005:
            faults.append(f"{clock} period {measured[clock]:.3f} ns, not {period:.3f} ns")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="name of the run, such as rtl or synth")
    parser.add_argument("--files", nargs="+", required=True, help="design sources, cell and macro models")
    parser.add_argument("--define", action="append", default=[],
                        help="bench define, such as the one that picks the derivative's top")
    parser.add_argument("--simulator", required=True, help="command that runs a bench: TOP FILELIST PLUSARGS")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout-s", type=int, default=1800)
    parser.add_argument("--bench", default=BENCH, help="a copy of the bench, for a case")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, f"{args.label}.f")
    try:
        bench_run.write_file_list(file_list, args.files + [args.bench], args.define)
    except FileNotFoundError as error:
        print(f"FAIL xcheck {args.label}: missing {error}")
        return 2
    log = os.path.join(args.work, f"{args.label}.log")
    status, lines = bench_run.simulate(args.simulator, "xcheck_tb", file_list, [], log, args.threads,
                                       args.timeout_s)

    results = [line for line in lines if line.startswith(("CLOCK ", "XCHECK "))]
    for line in results:
        print(f"{args.label}: {line}")
    verdicts = [line for line in results if line.startswith("XCHECK ")]
    faults = clock_faults(lines, PERIODS_NS)
    for fault in faults:
        print(f"FAIL xcheck {args.label}: {fault}")
    ok = status == 0 and verdicts and verdicts[-1].startswith("XCHECK PASS") and \
        not any(line.startswith("XCHECK FAIL") for line in verdicts) and not faults
    if not verdicts:
        print(f"FAIL xcheck {args.label}: the bench gave no verdict (simulator status {status}); see {log}")
        for line in lines[-10:]:
            print("  " + line)
    print(f"xcheck {args.label}: {'PASS' if ok else 'FAIL'} (log {log})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
