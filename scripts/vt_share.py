#!/usr/bin/env python3
"""Count the cells of a netlist by threshold voltage and hold the SLVT share to its limit."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final or placed netlist")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--top", help="module to read (default: the last one in the file)")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"ERROR {args.netlist} is missing")
        return 2
    netlist = netlists.read_netlist(args.netlist, args.top)

    counts = {"SL": 0, "L": 0, "R": 0}
    macros = 0
    physical = 0
    other = set()
    for instance in netlist.instances.values():
        if netlists.PHYSICAL.match(instance.master):
            physical += 1
            continue
        match = FLAVOUR.search(instance.master)
        if match:
            counts[match.group(1)] += 1
        elif instance.master.startswith("fakeram"):
            macros += 1
        else:
            other.add(instance.master)
    if other:
        print(f"ERROR cells of no known flavour: {', '.join(sorted(other)[:5])}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells in {args.netlist}")
        return 1
    share = 100 * counts["SL"] / total
    mix = ", ".join(f"{NAMES[key]} {counts[key]} ({100 * counts[key] / total:.1f}%)" for key in ("SL", "L", "R"))
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% of {total} cells (at most {args.max_slvt_pct:g}%); {mix}; "
          f"{macros} macros and {physical} physical cells not counted, in {args.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
