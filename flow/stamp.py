#!/usr/bin/env python3
"""Write a content stamp of files and words, touching it only when the content changes."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE...] [-- WORD...]")
    stamp = sys.argv[1]
    rest = sys.argv[2:]
    files, words = (rest[: rest.index("--")], rest[rest.index("--") + 1 :]) if "--" in rest else (rest, [])

    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    lines += [f"word  {word}" for word in words]
    text = "\n".join(lines) + "\n"

    if os.path.isfile(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as new:
        new.write(text)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main()
