#!/usr/bin/env python3
"""Compare two GDSII streams record by record.

Prints how many records each file holds and, for each record type whose contents differ, how many records differ.
The stream's date fields (the library's BGNLIB and each structure's BGNSTR, which hold when the file and each cell
were written) are counted apart from all other records. Exit status: 0 when the files are equal byte for byte,
1 when they differ, 2 when a file can't be read as GDSII. With --dates-only, a difference confined to the date fields
exits 0 as well.
"""

import argparse
import collections
import sys

DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT",
         0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
         0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE",
         0x21: "PATHTYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE"}


def records(path):
    """Yield (record type, body) of every record up to ENDLIB."""
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        kind = data[position + 2]
        yield kind, data[position + 4:position + length]
        position += length
        if kind == 0x04:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--dates-only", action="store_true", help="pass when only the date fields differ")
    arguments = parser.parse_args()
    try:
        first = list(records(arguments.first))
        second = list(records(arguments.second))
    except (OSError, ValueError) as error:
        print(f"gds_diff: FAIL {error}")
        return 2
    print(f"gds_diff: {len(first)} and {len(second)} records")
    if len(first) != len(second):
        print("gds_diff: FAIL the streams hold different numbers of records")
        return 1
    differing = collections.Counter()
    for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
        if kind_a != kind_b:
            differing["record type"] += 1
        elif body_a != body_b:
            differing[NAMES.get(kind_a, f"0x{kind_a:02x}")] += 1
    if not differing:
        print("gds_diff: PASS the streams are equal record by record")
        return 0
    for name, count in sorted(differing.items()):
        print(f"gds_diff: {count} {name} records differ")
    dates_only = set(differing) <= set(DATE_RECORDS.values())
    if dates_only:
        print("gds_diff: only the date fields (BGNLIB, BGNSTR) differ")
        return 0 if arguments.dates_only else 1
    print("gds_diff: FAIL records other than the date fields differ")
    return 1


if __name__ == "__main__":
    sys.exit(main())
