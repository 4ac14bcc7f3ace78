#!/usr/bin/env python3
"""Track usage per layer over the network region at global route, and the router's overflow."""

import argparse
import re
import sys
from pathlib import Path


class Fault(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{what} {path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Fault(f"{what} {path} is empty")
    return text


def read_region(path):
    text = read_text(path, "floorplan report")
    found = re.search(r"^network_region\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M)
    if not found:
        raise Fault(f"{path} gives no network_region")
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    if x1 <= x0 or y1 <= y0:
        raise Fault(f"{path} gives an empty network region")
    return x0, y0, x1, y1


def read_layers(path, names):
    text = read_text(path, "technology LEF")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Fault(f"{path} gives no DATABASE MICRONS")
    layers = {}
    for name in names:
        body = re.search(rf"^LAYER\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        if not body:
            raise Fault(f"{path} has no layer {name}")
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body.group(1))
        pitch = re.search(r"PITCH\s+([\d.]+)", body.group(1))
        if not direction or not pitch:
            raise Fault(f"{path} gives {name} no direction or pitch")
        layers[name] = (direction.group(1), float(pitch.group(1)))
    return int(units.group(1)), layers


# The router's last table of resources and demand per layer, with its overflow
def read_congestion(path, names):
    text = read_text(path, "global route log")
    tables = re.findall(r"Final congestion report:\s*\n(.*?)\n-+\s*\nTotal[^\n]*", text, re.S)
    if not tables:
        raise Fault(f"{path} holds no final congestion report of the router")
    rows = {}
    for line in tables[-1].splitlines():
        fields = line.split()
        if len(fields) >= 8 and fields[0] in names:
            try:
                rows[fields[0]] = {
                    "resource": int(fields[1]),
                    "demand": int(fields[2]),
                    "usage": float(fields[3].rstrip("%")),
                    "overflow": int(fields[-1]),
                }
            except ValueError:
                raise Fault(f"{path}: cannot read the congestion row '{line.strip()}'")
    missing = [name for name in names if name not in rows]
    if missing:
        raise Fault(f"{path}: the congestion report has no row for {', '.join(missing)}")
    return rows


# Overflowed gcells as the router marks them; an empty file means none
def read_markers(path, region):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"congestion markers {path} are missing")
    inside = 0
    total = 0
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", path.read_text(errors="replace")):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        total += 1
        if x0 < region[2] and x1 > region[0] and y0 < region[3] and y1 > region[1]:
            inside += 1
    return total, inside


def clipped(a, b, low, high):
    a, b = min(a, b), max(a, b)
    return max(0.0, min(b, high) - max(a, low))


def read_wires(path, region, units, layers):
    text = read_text(path, "global route segments")
    x0, y0, x1, y1 = region
    wire = {name: 0.0 for name in layers}
    segments = 0
    pattern = re.compile(r"^(-?\d+) (-?\d+) (\S+) (-?\d+) (-?\d+) (\S+)$", re.M)
    for match in pattern.finditer(text):
        ax, ay, first, bx, by, second = match.groups()
        segments += 1
        if first != second or first not in wire:
            continue
        ax, ay, bx, by = (int(value) / units for value in (ax, ay, bx, by))
        if ay == by and y0 <= ay <= y1:
            wire[first] += clipped(ax, bx, x0, x1)
        elif ax == bx and x0 <= ax <= x1:
            wire[first] += clipped(ay, by, y0, y1)
    if not segments:
        raise Fault(f"{path} holds no route segment")
    if not any(wire.values()):
        raise Fault(f"{path}: no wire lies in the network region")
    return wire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True, help="global route segments, in database units")
    parser.add_argument("--router-log", required=True, help="log of the global route stage")
    parser.add_argument("--markers", required=True, help="congestion markers of the router")
    parser.add_argument("--floorplan", required=True, help="floorplan report with the network region")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        region = read_region(options.floorplan)
        units, layers = read_layers(options.lef, options.layers)
        congestion = read_congestion(options.router_log, options.layers)
        markers, markers_inside = read_markers(options.markers, region)
        wire = read_wires(options.segments, region, units, layers)
    except Fault as fault:
        print(f"FAIL region usage: {fault}", file=sys.stderr)
        return 1

    overflow = sum(row["overflow"] for row in congestion.values())
    if overflow and not markers:
        print(f"FAIL region usage: the router reports {overflow} overflow but marks no gcell", file=sys.stderr)
        return 1

    x0, y0, x1, y1 = region
    width, height = x1 - x0, y1 - y0
    lines = [
        f"# Written by scripts/region_usage.py from {options.segments} and {options.router_log}",
        f"network region {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um ({width:.1f} x {height:.1f})",
        f"{'layer':8} {'dir':4} {'pitch':>6} {'tracks':>7} {'track_um':>10} {'wire_um':>10} {'region_%':>9} {'die_%':>7} {'overflow':>9}",
    ]
    for name, (direction, pitch) in layers.items():
        across, along = (height, width) if direction == "HORIZONTAL" else (width, height)
        tracks = int(across / pitch)
        capacity = tracks * along
        lines.append(f"{name:8} {direction[0]:4} {pitch:6.2f} {tracks:7d} {capacity:10.0f} {wire[name]:10.0f} "
                     f"{100 * wire[name] / capacity:9.1f} {congestion[name]['usage']:7.1f} {congestion[name]['overflow']:9d}")
    total_capacity = sum(int((height if d == "HORIZONTAL" else width) / p) * (width if d == "HORIZONTAL" else height)
                         for d, p in layers.values())
    lines.append(f"{'all':8} {'':4} {'':>6} {'':>7} {total_capacity:10.0f} {sum(wire.values()):10.0f} "
                 f"{100 * sum(wire.values()) / total_capacity:9.1f} {'':>7} {overflow:9d}")
    # The router also leaves the markers of gcells that were over in its earlier rounds, so its final table decides
    lines.append(f"gcells marked over in the router's rounds: {markers} in the die, {markers_inside} in the network region")
    Path(options.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if overflow:
        print(f"FAIL region usage: global route ends with {overflow} overflow", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
