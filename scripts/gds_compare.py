#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out their time stamps.

Usage: gds_compare.py A.gds B.gds

The library and structure headers (BGNLIB, BGNSTR) carry the time at which
a file was written, so two streams of one layout differ there alone. Every
other record must be equal, in the same order; the script prints the count
of records, of differing time stamps and of other differences, and exits 1
if any other record differs or one file has records that the other lacks.
"""
import struct
import sys

TIME_STAMPS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    index = 0
    while index + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4:
            break
        yield kind, data[index + 4:index + length]
        index += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first = records(sys.argv[1])
    second = records(sys.argv[2])
    count = stamps = other = 0
    for (kind_a, data_a), (kind_b, data_b) in zip(first, second):
        count += 1
        if kind_a == kind_b and data_a == data_b:
            continue
        if kind_a == kind_b and kind_a in TIME_STAMPS:
            stamps += 1
            continue
        other += 1
        if other <= 5:
            print(f"gds: record {count} differs (0x{kind_a:04x} against 0x{kind_b:04x})")
    extra = sum(1 for _ in first) + sum(1 for _ in second)
    print(f"gds: {count} records, {stamps} time stamps differ, {other} other records differ, {extra} records unmatched")
    if other or extra:
        print("gds: FAIL the layouts differ")
        sys.exit(1)
    print("gds: PASS equal but for time stamps")


if __name__ == "__main__":
    main()
