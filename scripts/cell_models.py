#!/usr/bin/env python3
"""Write one run-time file of the kit's cell models for every threshold flavour that the netlists use."""

import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-dir", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the ORFS platform ships only RVT models at the typical corner, so LVT and SLVT
    # cells take the same function under their own names
    sources = sorted(glob.glob(os.path.join(args.kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        print(f"ERROR no cell models in {args.kit_dir}")
        return 2

    primitives = {}
    modules = []
    for path in sources:
        with open(path) as text:
            source = text.read()
        for match in BLOCK.finditer(source):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(BLOCK.sub("", source))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for block in primitives.values():
            out.write(block + "\n\n")
        for flavour in FLAVOURS:
            for source in modules:
                out.write(source.replace(SUFFIX, flavour) + "\n")

        # end the kit's 1ns/10ps here, so that a macro model or netlist compiled next takes the simulator's
        # default, as in the rtl runs, and not the kit's precision
        out.write("`resetall\n")
    print(f"{len(primitives)} primitives and {sum(s.count('endmodule') for s in modules)} cells "
          f"in {len(FLAVOURS)} flavours written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
