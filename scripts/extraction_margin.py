#!/usr/bin/env python3
"""Compare the flow's extraction with sign-off's on the worst ends of each clock pair, and derive repair targets.

Each mode and corner has two listings of flow/slack_ends.tcl: the worst ends by sign-off's parasitics
(MODE_CORNER_DELAY_signoff.tsv) and the slack of those same ends by the flow's extraction
(MODE_CORNER_DELAY_flow_at_signoff.tsv). A positive difference means the flow reads the end better than sign-off
does, which is the error a repair target must cover.
"""

import argparse
import collections
import math
import os
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
DELAYS = {"max": "setup", "min": "hold"}


def read_listing(path):
    if not os.path.isfile(path):
        sys.exit(f"extraction_margin.py: missing listing {path}")
    rows = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"extraction_margin.py: {path}:{number}: cannot read '{line.rstrip()}'")
            launch, capture, start, end, slack = fields
            if slack == "none":
                sys.exit(f"extraction_margin.py: {path}:{number}: no path to {end}")
            rows[(launch, capture, end)] = float(slack)
    if not rows:
        sys.exit(f"extraction_margin.py: empty listing {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--kept-ps", type=float, default=3.0, help="slack to keep at sign-off")
    args = parser.parse_args()

    worst_error = collections.defaultdict(lambda: -math.inf)
    worst_slack = collections.defaultdict(lambda: math.inf)
    print(f"{'mode':6}{'corner':7}{'check':6}{'pair':12}{'ends':>5}{'sign-off':>10}{'flow':>10}"
          f"{'diff min':>10}{'mean':>8}{'max':>8}")
    for mode in MODES:
        for corner in CORNERS:
            for delay, check in DELAYS.items():
                tag = f"{mode}_{corner}_{delay}"
                signoff = read_listing(os.path.join(args.folder, f"{tag}_signoff.tsv"))
                flow = read_listing(os.path.join(args.folder, f"{tag}_flow_at_signoff.tsv"))
                if set(flow) != set(signoff):
                    sys.exit(f"extraction_margin.py: {tag}: the two listings name different ends")
                pairs = collections.defaultdict(list)
                for key in signoff:
                    pairs[key[:2]].append((signoff[key], flow[key]))
                for (launch, capture), slacks in sorted(pairs.items()):
                    differences = [flow_slack - signoff_slack for signoff_slack, flow_slack in slacks]
                    worst_error[check, corner] = max(worst_error[check, corner], max(differences))
                    worst_slack[check, corner] = min(worst_slack[check, corner], min(s for s, _ in slacks))
                    print(f"{mode:6}{corner:7}{check:6}{launch + '>' + capture:12}{len(slacks):5}"
                          f"{min(s for s, _ in slacks):10.2f}{min(f for _, f in slacks):10.2f}"
                          f"{min(differences):10.2f}{sum(differences) / len(differences):8.2f}"
                          f"{max(differences):8.2f}")

    # setup binds at the slow corner and hold at the fast one; the other corner must clear its own error
    status = 0
    for check, corner, other in (("setup", "slow", "fast"), ("hold", "fast", "slow")):
        target = math.ceil(max(worst_error[check, corner], 0.0) + args.kept_ps)
        print(f"{check}: the flow reads up to {worst_error[check, corner]:.2f} ps better than sign-off at {corner}, "
              f"so a target of {target} ps keeps {args.kept_ps:.0f} ps")
        need = worst_error[check, other] + args.kept_ps
        if worst_slack[check, other] < need:
            print(f"{check} at {other}: worst slack {worst_slack[check, other]:.2f} ps is below its own error "
                  f"and the kept slack ({need:.2f} ps), so the target does not cover it")
            status = 1
        else:
            print(f"{check} at {other}: worst slack {worst_slack[check, other]:.2f} ps clears its own error "
                  f"and the kept slack ({need:.2f} ps)")
    sys.exit(status)

if __name__ == "__main__":
    main()
