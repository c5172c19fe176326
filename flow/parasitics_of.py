#!/usr/bin/env python3
"""Exit 0 when a sign-off report was made from the given layout, by the content of its DEF."""

import hashlib
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: parasitics_of.py REPORT_JSON LAYOUT_DEF")
    report, layout = sys.argv[1:]
    try:
        with open(report) as text:
            inputs = json.load(text)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"parasitics_of.py: no usable report {report}: {error}")
    digest = hashlib.sha256()
    with open(layout, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        sys.exit(f"parasitics_of.py: {report} was not made from {layout}")


if __name__ == "__main__":
    main()
