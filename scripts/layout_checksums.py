#!/usr/bin/env python3
"""Checksums of routed DEF and GDS files, or their comparison with a committed list.

A GDS carries the time at which it was written in its library and structure headers, so the same layout gives a
new file at every build. Its checksum is taken with those dates set to zero. A DEF is taken as it is.
"""
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if record in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".def"):
        return hashlib.sha256(open(path, "rb").read()).hexdigest()
    raise ValueError(f"{path}: neither DEF nor GDS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="committed list of 'label sha256' lines to compare with")
    parser.add_argument("files", nargs="+", help="LABEL=PATH")
    args = parser.parse_args()

    found = {}
    for item in args.files:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"layout_checksums: FAIL argument {item} is not LABEL=PATH")
        try:
            found[label] = file_digest(path)
        except (OSError, ValueError) as error:
            sys.exit(f"layout_checksums: FAIL {error}")
        print(f"{label} {found[label]}")

    if not args.check:
        return
    expected = {}
    for line in open(args.check):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"layout_checksums: FAIL unparsed line in {args.check}: {line}")
        expected[fields[0]] = fields[1]
    failures = 0
    for label, digest in found.items():
        if label not in expected:
            print(f"FAIL {label}: not in {args.check}")
            failures += 1
        elif expected[label] != digest:
            print(f"FAIL {label}: {digest[:16]} against {expected[label][:16]}")
            failures += 1
        else:
            print(f"PASS {label}")
    for label in sorted(set(expected) - set(found)):
        print(f"FAIL {label}: listed but not built")
        failures += 1
    if failures:
        sys.exit(f"layout_checksums: FAIL {failures} of {len(expected)}")
    print(f"layout_checksums: PASS {len(expected)} of {len(expected)}")


if __name__ == "__main__":
    main()
