#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare each scan_out with the chain report."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_run  # noqa: E402

CHAINS = 16
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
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
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--define", action="append", default=[],
                        help="bench define, such as the one that picks the derivative's top")
    parser.add_argument("--simulator", required=True, help="command that runs a bench: TOP FILELIST PLUSARGS")
    parser.add_argument("--work", required=True, help="folder for the file list, chain table and log")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--timeout-s", type=int, default=3600)
    parser.add_argument("--bench", default=BENCH, help="a copy of the bench, for a case")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print(f"FAIL scan_shift: {path} is missing")
            return 2
    os.makedirs(args.work, exist_ok=True)

    rows = bench_run.read_chain_report(args.chains)
    if sorted(rows) != list(range(CHAINS)):
        print(f"FAIL scan_shift: the report has chains {sorted(rows)}, not 0 to {CHAINS - 1}")
        return 1
    table = os.path.join(args.work, "chains.txt")
    with open(table, "w") as out:
        for chain, row in sorted(rows.items()):
            inverting = row["parity"] == "inverting"
            if row["parity"] not in ("inverting", "non-inverting"):
                print(f"FAIL scan_shift: chain {chain} has parity '{row['parity']}'")
                return 1
            out.write(f"{chain} {int(row['length'])} {int(inverting)}\n")

    file_list = os.path.join(args.work, "files.f")
    try:
        bench_run.write_file_list(file_list, args.models + [args.netlist, args.bench], args.define)
    except FileNotFoundError as error:
        print(f"FAIL scan_shift: missing {error}")
        return 2
    log = os.path.join(args.work, "scan_shift.log")
    status, lines = bench_run.simulate(args.simulator, "scan_shift_tb", file_list,
                                       [f"+chains={table}", f"+period_ns={args.period_ns}"], log, args.threads,
                                       args.timeout_s)

    results = [line for line in lines if line.startswith(("CLOCK ", "CHAIN ", "SCAN SHIFT "))]
    for line in results:
        print(line)
    passed = [line for line in results if line.startswith("CHAIN ") and " PASS " in line]
    verdict = [line for line in results if line.startswith("SCAN SHIFT ")]
    faults = clock_faults(lines, {"clk": args.period_ns, "aclk": args.period_ns})
    for fault in faults:
        print(f"FAIL scan_shift: {fault}")
    ok = status == 0 and len(passed) == CHAINS and verdict and verdict[-1].startswith("SCAN SHIFT PASS") and not faults
    if not verdict:
        print(f"FAIL scan_shift: the bench gave no verdict (simulator status {status}); see {log}")
        for line in lines[-10:]:
            print("  " + line)
    print(f"scan_shift: {len(passed)} of {CHAINS} chains passed on {args.netlist} against {args.chains}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
