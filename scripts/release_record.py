#!/usr/bin/env python3
"""Release record in RST: the sign-off verdict, its checks, the figures against their targets and the hand-off files."""

import argparse
import hashlib
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

REPORT_KEYS = ("version", "name", "top", "verdict", "release", "not_run", "figures", "checks")
CHECK_KEYS = ("status", "seconds", "items", "notes")
HANDOFF_SUFFIXES = (".gds", ".v", "_func.sdc", "_shift.sdc", "_slow.spef", "_fast.spef", ".lef", "_slow.lib",
                    "_fast.lib")

# Limits that are floors, not ceilings
FLOOR_LIMITS = {"lines_percent", "branches_percent", "toggles_percent", "mutants_percent", "control_mutants_percent",
                "annotated_pins_pct", "random_cycles", "derate_percent", "typical_view_derate_percent"}


class Fault(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"report {path} is missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"report {path} cannot be read: {error}")
    if not isinstance(report, dict):
        raise Fault(f"report {path} is not a JSON object")
    missing = [key for key in REPORT_KEYS if key not in report]
    if missing:
        raise Fault(f"report {path} lacks {', '.join(missing)}")
    if not isinstance(report["checks"], dict) or not report["checks"]:
        raise Fault(f"report {path} holds no checks")
    for name, check in report["checks"].items():
        missing = [key for key in CHECK_KEYS if key not in check]
        if missing:
            raise Fault(f"report {path}: check {name} lacks {', '.join(missing)}")
    return report


def read_toml(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"configuration {path} is missing")
    try:
        with path.open("rb") as file:
            return tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        raise Fault(f"configuration {path} cannot be parsed: {error}")


# The configuration and every file it includes, the configuration last
def read_config(path):
    config = read_toml(path)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    return [(Path(name), read_toml(name)) for name in includes] + [(Path(path), config)]


def substitute(text, variables):
    return re.sub(r"\$(\w+)", lambda found: str(variables.get(found.group(1), found.group(0))), text)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return str(value)
    if value == int(value) or abs(value) >= 1000:
        return f"{value:,.0f}"
    return f"{value:.5g}"


# Plain text in RST: markup characters lose their meaning
def text(value):
    escaped = re.sub(r"([\\`*|])", r"\\\1", str(value))
    return re.sub(r"_(?!\w)", r"\\_", escaped)


def literal(value):
    return f"``{value}``"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            cell_lines = cell if isinstance(cell, list) else [cell]
            marker = "   * - " if column == 0 else "     - "
            if not cell_lines or not cell_lines[0]:
                lines.append(marker.rstrip())
                continue
            lines.append(marker + cell_lines[0])
            lines.extend("       " + line for line in cell_lines[1:])
    return lines + [""]


def notes_cell(notes):
    if not notes:
        return ""
    if len(notes) == 1:
        return [text(notes[0])]
    return [f"* {text(note)}" for note in notes]


def check_rows(report):
    rows = []
    for name, check in report["checks"].items():
        status = str(check["status"]).upper()
        items = check["items"]
        passed = sum(1 for item in items if item.get("status") == "pass")
        count = f"{passed} of {len(items)}" if items else "none"
        rows.append([literal(name), status, count, str(round(float(check["seconds"]))), notes_cell(check["notes"])])
    return rows


def bound_text(low, high):
    if low is not None and high is not None:
        return f"{number(low)} to {number(high)}"
    if high is not None:
        return f"at most {number(high)}"
    return f"at least {number(low)}"


# Each target: figure, floor, ceiling and where it comes from
def targets(files):
    found = []
    for _, table in files:
        if "cells" in table:
            found.append(("synth_cells", None, table["cells"], f"specification ({literal('cells')})"))
        for key, limit in table.get("limits", {}).items():
            if isinstance(limit, (int, float)):
                low, high = (limit, None) if key in FLOOR_LIMITS else (None, limit)
                found.append((key, low, high, f"specification (limit {literal(key)})"))
        for clock in table.get("timing", {}).get("clock", []):
            for name in clock.get("name", []):
                if "*" not in name and "period_ns" in clock:
                    source = f"specification (clock {literal(name)})"
                    found.append((f"period_{name}_ns", None, clock["period_ns"], source))
        for goal in table.get("goal", []):
            if "figure" in goal:
                found.append((goal["figure"], goal.get("min"), goal.get("max"), "goal"))
    found.append(("setup_slack_ns", 0, None, f"{literal('slack')} check"))
    found.append(("hold_slack_ns", 0, None, f"{literal('slack')} check"))
    return found


def figure_rows(report, files):
    rows = []
    for figure, low, high, source in targets(files):
        value = report["figures"].get(figure)
        if low is None and high is None:
            shown = "not measured" if value is None else number(value)
            rows.append([literal(figure), shown, "recorded only", source, ""])
            continue
        if value is None:
            raise Fault(f"figure {figure} has a target ({source}) but no value in the report")
        met = (low is None or value >= low) and (high is None or value <= high)
        if not met:
            raise Fault(f"figure {figure} = {value} misses its target, {bound_text(low, high)}")
        rows.append([literal(figure), number(value), bound_text(low, high), source, "met"])
    return rows


def handoff_rows(report, views):
    rows = []
    sums = {}
    for suffix in HANDOFF_SUFFIXES:
        path = Path(views) / f"{report['top']}{suffix}"
        if not path.is_file():
            raise Fault(f"hand-off file {path} is missing")
        sums[suffix] = sha256(path)
        rows.append([literal(path), str(path.stat().st_size), literal(sums[suffix])])
    return rows, sums


def not_run_lines(report):
    lines = []
    for entry in report["not_run"]:
        if isinstance(entry, dict):
            name = entry.get("name", "?")
            reason = entry.get("reason") or entry.get("text") or ""
            lines.append(f"* {literal(name)}" + (f": {text(reason)}" if reason else ""))
        else:
            lines.append(f"* {text(entry)}")
    for name, check in report["checks"].items():
        if str(check["status"]).lower() == "n/a":
            reason = "; ".join(str(note) for note in check["notes"]) or "no reason given"
            lines.append(f"* {literal(name)} had nothing to judge: {text(reason)}")
    return lines


def command_line():
    script = Path(sys.argv[0])
    if script.is_absolute():
        try:
            script = script.relative_to(Path.cwd())
        except ValueError:
            pass
    return shlex.join(["python3", str(script), *sys.argv[1:]])


def record(arguments):
    report = read_report(arguments.report)
    verdict = str(report["verdict"])
    if arguments.release and report["release"] is not True:
        raise Fault("the run did not apply the release bars (no --release)")

    # A verdict other than PASS still gets its record, with the failed items, and then fails
    problems = []
    if verdict != "PASS":
        problems.append(f"the verdict is SIGNOFF {verdict}, not SIGNOFF PASS")
    failed_items = []
    for name, check in report["checks"].items():
        if str(check["status"]).lower() not in ("pass", "n/a"):
            problems.append(f"check {name} is {check['status']}")
            failed_items += [f"* ``{name}:{item.get('name', '')}``: {text(item.get('text', ''))}"
                             for item in check["items"] if str(item.get("status", "")).lower() != "pass"]

    files = read_config(arguments.config)
    figure_table = figure_rows(report, files)
    handoff_table, sums = handoff_rows(report, arguments.views)

    variables = {}
    for _, table in files:
        variables.update(table.get("vars", {}))
    gds = next((table["files"]["gds"] for _, table in reversed(files) if "gds" in table.get("files", {})), None)
    judged = report.get("inputs", {}).get(substitute(gds, variables)) if gds else None
    if judged and judged != sums[".gds"]:
        raise Fault(f"the hand-off GDS differs from {substitute(gds, variables)}, which sign-off judged")

    checks = report["checks"]
    passed = sum(1 for check in checks.values() if str(check["status"]).lower() == "pass")
    empty = sum(1 for check in checks.values() if str(check["status"]).lower() == "n/a")
    bars = "with the release bars" if report["release"] else "without the release bars"
    lines = [
        f".. Generated by scripts/release_record.py from {arguments.report}; do not edit. Command:",
        f"   {command_line()}",
        "",
        f"Sign-off {text(report['version'])} of {literal(report['name'])} (top {literal(report['top'])}), {bars}: "
        f"**SIGNOFF {verdict}**, {passed} of {len(checks)} checks passed, {empty} had nothing to judge and "
        f"{len(checks) - passed - empty} did not pass.",
        "",
    ]
    lines += list_table("Checks", ["Check", "Status", "Items passed", "Time (s)", "Notes"], check_rows(report),
                        [12, 6, 10, 8, 64])
    lines += list_table("Figures against their targets", ["Figure", "Value", "Target", "Source", "Status"],
                        figure_table, [30, 12, 16, 30, 6])
    lines += list_table("Hand-off files", ["File", "Bytes", "SHA-256"], handoff_table, [30, 12, 58])
    if judged:
        lines += [f"The hand-off GDS is the one that sign-off judged ({literal(substitute(gds, variables))}, "
                  "the same SHA-256).", ""]
    if failed_items:
        lines += ["Items that failed:", ""] + failed_items + [""]
    not_run = not_run_lines(report)
    lines += ["Not run:", ""] + (not_run or ["* nothing"]) + [""]
    if arguments.density:
        density = Path(arguments.density)
        if not density.is_file():
            raise Fault(f"density record {density} is missing")
        lines += ["Beside the verdict, not part of it: the kit's density rules on the same GDS, from "
                  f"{literal(density)}.", ""]
        lines += density.read_text().splitlines() + [""]
    return "\n".join(lines), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--views", default="build/views", help="folder of the hand-off files")
    parser.add_argument("--config", default="signoff/trk_core.toml", help="sign-off configuration")
    parser.add_argument("--release", action="store_true", help="the run must have applied the release bars")
    parser.add_argument("--density", help="density record (RST) to put beside the verdict")
    parser.add_argument("--output", help="RST file to write, instead of standard output")
    arguments = parser.parse_args()
    try:
        output, problems = record(arguments)
    except Fault as fault:
        print(f"release record: FAIL {fault}", file=sys.stderr)
        return 1
    if arguments.output:
        Path(arguments.output).write_text(output)
    else:
        sys.stdout.write(output)
    if problems:
        print(f"release record: FAIL {'; '.join(problems)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
