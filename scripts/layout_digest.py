#!/usr/bin/env python3
"""Digests of released layouts."""
import argparse
import hashlib
import pathlib
import struct
import sys

# GDS records that carry the time of writing
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    """SHA-256 of a file; a GDS is taken with its write times zeroed."""
    data = path.read_bytes()
    if path.suffix != ".gds":
        return hashlib.sha256(data).hexdigest()
    out = bytearray()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_digest: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest: {path} has a bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        out += record
        offset += length
        if kind == 0x0400:
            break
    return hashlib.sha256(bytes(out)).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", nargs="+", type=pathlib.Path, help="print the digest of each file")
    parser.add_argument("--check", type=pathlib.Path, help="compare the files that a digest list names")
    parser.add_argument("--level", action="append", default=[], help="only the rows of this level")
    args = parser.parse_args()

    if args.write:
        for path in args.write:
            print(f"{digest(path)}  {path}")
        return

    rows = [line.split() for line in args.check.read_text().splitlines() if line.strip() and not line.startswith("#")]
    differ = 0
    checked = 0
    for level, expected, name in rows:
        if args.level and level not in args.level:
            continue
        path = pathlib.Path(name)
        if not path.exists():
            print(f"layout_digest: {level}: {name} is missing")
            differ += 1
            continue
        found = digest(path)
        checked += 1
        if found != expected:
            print(f"layout_digest: {level}: {name} differs from the released build ({found[:16]} for {expected[:16]})")
            differ += 1
        else:
            print(f"layout_digest: {level}: {name} equals the released build")
    if not checked and not differ:
        sys.exit("layout_digest: no row of the digest list was checked")
    if differ:
        sys.exit(f"layout_digest: FAIL, {differ} files differ from the released builds")
    print(f"layout_digest: PASS, {checked} files equal the released builds")


if __name__ == "__main__":
    main()
