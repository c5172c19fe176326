#!/usr/bin/env python3
"""Print content digests of layout files, with the date records of a GDS left out."""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of writing, which differ between two runs of the same layout
DATE_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_digest.py: {path}: record header cut at byte {offset}")
        length, record = struct.unpack(">HH", data[offset : offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest.py: {path}: bad record length {length} at byte {offset}")
        body = data[offset : offset + length]
        if record in DATE_RECORDS:
            body = body[:4] + bytes(length - 4)
        digest.update(body)
        offset += length
        if record == 0x0400:
            break
    else:
        sys.exit(f"layout_digest.py: {path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: layout_digest.py FILE...")
    for path in sys.argv[1:]:
        kind = "gds, dates left out" if path.endswith(".gds") else "bytes"
        value = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        print(f"{value[:16]}  {path}  ({kind})")


if __name__ == "__main__":
    main()
