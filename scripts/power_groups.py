#!/usr/bin/env python3
"""Power at the workload by group, from the per-instance table of a sign-off run's power check
(power/instances.tsv): clock network, registers, SRAMs and logic, and apart from them the spare cells' own power (their
flip-flops' clock pins included; the clock buffers that drive them are left in the clock network)."""

import csv
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"sg13g2_s?df|sg13g2_dl")
CLOCK_NAMES = ("clkbuf", "clkload")


def group(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if REGISTER.match(cell):
        return "registers"
    if instance.startswith(CLOCK_NAMES) or "slgcp" in cell:
        return "clock network"
    return "logic"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: power_groups.py RUN_FOLDER")
    path = Path(sys.argv[1]) / "power" / "instances.tsv"
    if not path.is_file():
        raise SystemExit(f"power_groups: FAIL {path} is missing")
    totals = {name: 0.0 for name in ("clock network", "registers", "logic", "SRAMs")}
    leakage = 0.0
    spares = 0.0
    spare_count = 0
    rows = 0
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                totals[group(row["instance"], row["cell"])] += float(row["total_w"])
                leakage += float(row["leakage_w"])
                if row["instance"].startswith("spare_"):
                    spares += float(row["total_w"])
                    spare_count += 1
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"power_groups: FAIL a row of {path} cannot be read: {row}")
            rows += 1
    if not rows:
        raise SystemExit(f"power_groups: FAIL {path} has no rows")
    print(f"Power by group from {path} ({rows} instances), mW")
    for name, value in totals.items():
        print(f"{name:14s} {value * 1e3:7.2f}")
    print(f"{'total':14s} {sum(totals.values()) * 1e3:7.2f}")
    print(f"{'of it leakage':14s} {leakage * 1e3:7.3f}")
    print(f"{'of it spares':14s} {spares * 1e3:7.3f} ({spare_count} spare cells, in the groups above)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
