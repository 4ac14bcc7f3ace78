#!/usr/bin/env python3
"""Worst slack by scene, check and group, without and with the density fill, from two timing summaries of the
flow."""

import re
import sys

ROW = re.compile(r"^(\S+)\s+(setup|hold)\s+(.+?)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s*$")


def read(path):
    rows = {}
    with open(path) as file:
        for line in file:
            found = ROW.match(line)
            if found:
                rows[(found.group(1), found.group(2), found.group(3))] = float(found.group(4))
    if not rows:
        raise SystemExit(f"fill_timing: FAIL {path} holds no slack rows")
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: fill_timing.py FINAL_SUMMARY FILLED_SUMMARY")
    without, filled = read(sys.argv[1]), read(sys.argv[2])
    if set(without) != set(filled):
        raise SystemExit("fill_timing: FAIL the two summaries time different scenes or groups")
    print("Worst slack (ns) without the fill and with it grounded, wires extracted, 5% OCV")
    print(f"{'scene':10s} {'check':6s} {'group':14s} {'without':>8s} {'filled':>8s} {'change':>8s}")
    for key in without:
        scene, check, group = key
        print(f"{scene:10s} {check:6s} {group:14s} {without[key]:8.3f} {filled[key]:8.3f} "
              f"{filled[key] - without[key]:+8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
