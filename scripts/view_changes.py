"""What changed between two sets of hand-off views: each file equal or not, and for each Liberty view the arcs
whose tables moved, with the largest change of any table entry, as a reStructuredText table."""

import argparse
import filecmp
import os
import re
import sys


def read_arcs(path):
    """Tables of a Liberty view by (pin, arc number, related pin, timing type, table)."""
    tables = {}
    pin = None
    arc = None
    arc_count = {}
    related = ""
    kind = ""
    table = None
    numbers = []
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
                arc_count[pin] = 0
                continue
            if re.match(r"\s*timing\(\)", line):
                arc_count[pin] += 1
                arc = arc_count[pin]
                related = ""
                kind = ""
                continue
            found = re.match(r'\s*related_pin : "([^"]+)"', line)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"\s*timing_type : (\w+)", line)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"\s*(\w+)\(template_\w+\) \{", line)
            if found and arc is not None:
                table = found.group(1)
                numbers = []
                continue
            if table is not None:
                numbers += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values")[-1])]
                if ");" in line:
                    tables[(pin, arc, related, kind, table)] = numbers
                    table = None
    if not tables:
        raise ValueError(f"{path}: no timing table read")
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the earlier views")
    parser.add_argument("--after", required=True, help="folder of the new views")
    parser.add_argument("--rows", type=int, default=12, help="largest changes listed for each view")
    parser.add_argument("--threshold", type=float, default=0.05, help="smallest change counted, ps")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.before) if name.endswith((".lef", ".lib", ".sdc")))
    if not names:
        sys.exit(f"no views in {args.before}")
    print("Files\n\n.. list-table::\n   :header-rows: 1\n\n   * - View\n     - Equal")
    for name in names:
        after = os.path.join(args.after, name)
        if not os.path.isfile(after):
            sys.exit(f"{after} is missing")
        same = filecmp.cmp(os.path.join(args.before, name), after, shallow=False)
        print(f"   * - ``{name}``\n     - {'yes' if same else 'no'}")

    for name in names:
        if not name.endswith(".lib"):
            continue
        before = read_arcs(os.path.join(args.before, name))
        after = read_arcs(os.path.join(args.after, name))
        removed = sorted({key[:4] for key in before.keys() - after.keys()})
        added = sorted({key[:4] for key in after.keys() - before.keys()})
        change = {}
        resized = 0
        for key, values in before.items():
            new = after.get(key)
            if new is None:
                continue
            # a table that a new layout indexes at other slews or loads is compared by its largest entry
            if len(new) != len(values):
                resized += 1
                largest = max(new) - max(values)
            else:
                largest = max((b - a for a, b in zip(values, new)), key=abs)
            arc = key[:4]
            if abs(largest) >= abs(change.get(arc, 0.0)):
                change[arc] = largest
        moved = sorted(((abs(value), value, arc) for arc, value in change.items() if abs(value) >= args.threshold),
                       reverse=True)
        print(f"\n``{name}``: {len(moved)} of {len(change)} arcs moved by {args.threshold} ps or more")
        if resized:
            print(f"\n{resized} tables have another size, and are compared by their largest entry.")
        for title, arcs in (("removed", removed), ("added", added)):
            if arcs:
                listed = ", ".join(f"``{pin}`` from ``{related}`` ({kind})" for pin, _, related, kind in arcs)
                print(f"\nArcs {title}: {listed}.")
        if not moved:
            continue
        print("\n.. list-table::\n   :header-rows: 1\n\n   * - Pin\n     - Related pin\n     - Type\n"
              "     - Largest change (ps, new less old)")
        for _, value, (pin, _, related, kind) in moved[: args.rows]:
            print(f"   * - ``{pin}``\n     - ``{related}``\n     - {kind}\n     - {value:+.2f}")


if __name__ == "__main__":
    main()
