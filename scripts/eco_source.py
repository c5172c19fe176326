"""Copy of the frozen RTL and testbench with the functional ECO's patches applied, and design files that name it.

The released RTL in rtl/ and tb/ stays as it is, so that make rebuilds the released layouts from it. Each patch of
eco/ is applied to the copy in patch's strict mode, and a patch that does not apply exactly fails the copy.
"""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys


def rewrite(paths, folders, copy):
    return [os.path.join(copy, path) if path.split("/", 1)[0] in folders else path for path in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--designs", nargs="+", required=True, help="the released design files")
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
    args = parser.parse_args()

    shutil.rmtree(args.copy, ignore_errors=True)
    os.makedirs(args.copy)
    for folder in args.folders:
        shutil.copytree(folder, os.path.join(args.copy, folder))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.copy,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply to the released sources")
        if glob.glob(os.path.join(args.copy, "**", "*.rej"), recursive=True):
            sys.exit(f"{patch} left rejected hunks")

    os.makedirs(os.path.join(args.copy, "designs"))
    for design_path in args.designs:
        design = json.load(open(design_path))
        design["files"] = rewrite(design["files"], args.folders, args.copy)
        design["bench"]["files"] = rewrite(design["bench"]["files"], args.folders, args.copy)
        output = os.path.join(args.copy, "designs", design["top"] + ".json")
        with open(output, "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")
        print(f"wrote {output}")


if __name__ == "__main__":
    main()
