#!/usr/bin/env python3
"""Density record of the hand-off GDS: the kit's density rules, run by the sign-off command's drc check on a
configuration of their own, listed rule by rule with the layers' densities.

Reads the run's report.json, the density deck's log (the rules it executed and its density table) and its marker
database. Rules that the chip meets over the filled chip, and that the block therefore leaves open, are named with
--chip RULE. The record fails (exit 1) when the drc check neither passed nor stood open, when a rule other than
those named fails, when a named rule has no pending row, or when a file, a rule list or the density table can't be
read. It prints the record in RST, or writes it with --output.
"""

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RULE_LINE = re.compile(r"Executing rule (\S+)\s*$")
DENSITY_LINE = re.compile(r":\s+(\w+)\s+Density % =\s*([\d.]+)%\s+\[(.*)\]\s*$")
BOUND = re.compile(r"(Min|Max) = ([\d.]+)%")


class Fault(Exception):
    pass


def read_run(folder):
    folder = Path(folder)
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"report {path} cannot be read: {error}")
    drc = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not isinstance(drc, dict) or "status" not in drc or "items" not in drc:
        raise Fault(f"report {path} holds no drc check")
    log = folder / "drc" / "density.log"
    markers = folder / "drc" / "density.lyrdb"
    for needed in (log, markers):
        if not needed.is_file():
            raise Fault(f"{needed} is missing: the density deck did not run")
    return report, drc, log, markers


def read_log(path):
    """Rules in the order the deck executed them, and the density table: layer -> (percent, bounds)."""
    rules, table = [], {}
    in_table = False
    for line in path.read_text(errors="replace").splitlines():
        found = RULE_LINE.search(line)
        if found:
            rules.append(found.group(1))
            continue
        if "Density Report" in line:
            in_table = True
            continue
        if in_table and "Density %" in line:
            found = DENSITY_LINE.search(line)
            if not found:
                raise Fault(f"{path}: density line not understood: {line.strip()}")
            bounds = dict((kind, float(value)) for kind, value in BOUND.findall(found.group(3)))
            if not bounds:
                raise Fault(f"{path}: density line without bounds: {line.strip()}")
            table[found.group(1)] = (float(found.group(2)), bounds)
    if not rules:
        raise Fault(f"{path} names no executed rule")
    if not table:
        raise Fault(f"{path} holds no density table")
    if "completed in" not in path.read_text(errors="replace"):
        raise Fault(f"{path} does not say that the deck completed")
    return rules, table


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fault(f"{path} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        raise Fault(f"{path} holds no item list")
    counts = {}
    for item in items:
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise Fault(f"{path}: a marker without a rule")
        counts[category] = counts.get(category, 0) + 1
    return counts


def literal(value):
    return f"``{value}``"


def record(folder, chip_rules):
    report, drc, log, markers = read_run(folder)
    rules, table = read_log(log)
    counts = read_markers(markers)
    unknown = sorted(set(counts) - set(rules))
    if unknown:
        raise Fault(f"markers of rules the log does not name: {', '.join(unknown)}")

    problems = []
    status = str(drc["status"]).lower()
    if status not in ("pass", "open"):
        problems.append(f"the drc check is {drc['status']}")
    failed = {}
    for item in drc["items"]:
        name = str(item.get("name", ""))
        if str(item.get("status", "")).lower() == "pass":
            continue
        if not name.startswith("rule/"):
            problems.append(f"drc item {name} failed: {item.get('text', '')}")
            continue
        failed[name[len("rule/"):]] = item
    for rule, item in failed.items():
        if rule not in chip_rules:
            problems.append(f"rule {rule} failed and is not one of the chip's: {item.get('text', '')}")
        elif not item.get("pending"):
            problems.append(f"rule {rule} failed with no pending row")
    marked = {rule for rule, count in counts.items() if count}
    if marked != set(failed):
        problems.append(f"the markers ({', '.join(sorted(marked)) or 'none'}) and the failed items "
                        f"({', '.join(sorted(failed)) or 'none'}) name different rules")

    lines = [f"The kit's density deck ran {len(rules)} rules on the GDS in sign-off run {literal(folder)} "
             f"(configuration {literal(report.get('name', '?'))}, verdict SIGNOFF {report.get('verdict', '?')}); "
             f"its drc check is **{str(drc['status']).upper()}**.", ""]
    lines += [".. list-table:: Density rules", "   :header-rows: 1", "   :widths: 16 10 74", "",
              "   * - Rule", "     - Markers", "     - Result"]
    for rule in rules:
        count = counts.get(rule, 0)
        if count == 0:
            result = "met"
        elif rule in chip_rules:
            result = "open, the chip's: " + str(failed.get(rule, {}).get("pending", "no pending row"))
        else:
            result = "broken"
        lines += [f"   * - {literal(rule)}", f"     - {count}", f"     - {result}"]
    lines += ["", ".. list-table:: Densities over the whole layout", "   :header-rows: 1", "   :widths: 20 14 14 14",
              "", "   * - Layer", "     - Density (%)", "     - Minimum (%)", "     - Maximum (%)"]
    for layer, (value, bounds) in table.items():
        low = f"{bounds['Min']:.2f}" if "Min" in bounds else ""
        high = f"{bounds['Max']:.2f}" if "Max" in bounds else ""
        lines += [f"   * - {layer}", f"     - {value:.2f}", f"     - {low}" if low else "     -",
                  f"     - {high}" if high else "     -"]
    lines.append("")
    return "\n".join(lines), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="folder of the sign-off run with the density deck")
    parser.add_argument("--chip", action="append", default=[], metavar="RULE",
                        help="a rule that the chip meets and the block leaves open")
    parser.add_argument("--output", help="RST file to write, instead of standard output")
    arguments = parser.parse_args()
    try:
        output, problems = record(arguments.run, set(arguments.chip))
    except Fault as fault:
        print(f"density record: FAIL {fault}", file=sys.stderr)
        return 1
    if arguments.output:
        Path(arguments.output).write_text(output)
    else:
        sys.stdout.write(output)
    if problems:
        print(f"density record: FAIL {'; '.join(problems)}", file=sys.stderr)
        return 1
    print("density record: PASS every rule met but the chip's", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
