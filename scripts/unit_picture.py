#!/usr/bin/env python3
"""Placement of the routed block coloured by unit, the cells that the layout added marked by kind, the spare groups
outlined, and where each unit's cells sit."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TOP = "trk_core"
FILL = re.compile(r"sg13g2_fill_\d+$")

# Units by the top-level instance that holds a cell, first match wins; control takes every other module
UNITS = [
    ("decimator", "#1f5fbf", ["u_decim"]),
    ("tracking channel", "#d62728", ["gen_channel[*].u_channel"]),
    ("loop filter", "#8c3fbf", ["u_loop"]),
    ("FFT engine, capture, spectra", "#2ca02c", ["u_acq", "u_fft_bank*", "u_twiddle", "u_spec_bank*"]),
    ("control, FIFOs, synchronizers", "#ff8c00", ["*"]),
]
ADDED = ("other cells added by the layout", "#b4b4b4")
# Added cells of two kinds as dots over their places, by the names that the cell report sorts them by: setup repair
# buffers (rebuffer*, split*) and hold cells (hold*, or any delay cell). Label, colour, name pattern, dot size in um;
# the hold cells, fewer, come larger and over the others.
MARKS = {
    "setup": ("setup repair buffers", "#000000", re.compile(r"(rebuffer|split)\d+$"), 4.0),
    "hold": ("hold cells", "#ffff00", re.compile(r"hold\d+$"), 8.0),
}
DELAY_CELL = re.compile(r"sg13g2_dlygate")
# Spare cells, named spare_<group>_..., each group outlined round its cells
SPARE = re.compile(r"(spare_\d+)_")
SPARE_STYLE = ("spare group", "#00b4ff")
SPARE_MARGIN = 4.0

PIN_GROUPS = [
    ("if_*", r"if_"),
    ("bb_*", r"bb_"),
    ("cmd_*", r"cmd_"),
    ("rpt_*", r"rpt_"),
    ("scan, test", r"scan_|test_mode"),
    ("clk, rst", r"\w+_(clk|rst_n)$"),
]


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def kit_view(folder, name):
    local = PLATFORM / folder / name
    if local.exists():
        return local
    found = sorted(KIT.glob(f"*/{folder}/{name}"))
    if not found:
        raise Fault(f"no {folder} view {name} in the platform or the PDK")
    return found[0]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    """Die, components, pins and placement blockages of a DEF, in microns."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Fault(f"{path} has no units or die area")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in found.group(1).split(";") if entry.strip()] if found else []

    components = []
    for entry in section("COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orient))

    pins = []
    for entry in section("PINS"):
        found = re.match(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found and "USE SIGNAL" in entry:
            pins.append((plain(found.group(1)), int(found.group(2)) / scale, int(found.group(3)) / scale))

    keepouts = []
    for entry in section("BLOCKAGES"):
        found = re.match(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            keepouts.append([int(value) / scale for value in found.groups()])
    return die_box, components, pins, keepouts


def netlist_cells(path, top):
    """Flat names of the leaf cells of a hierarchical netlist, as the layout names them without escapes."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    modules = {}
    for found in re.finditer(rf"\bmodule\s+{identifier}(.*?)\bendmodule\b", text, re.S):
        name = found.group(1).lstrip("\\")
        body = found.group(2).split(";", 1)[1] if ";" in found.group(2) else ""
        instances = []
        for statement in body.split(";"):
            start = re.match(rf"\s*{identifier}\s+(?:#\s*\(.*?\)\s*)?{identifier}\s*\(", statement, re.S)
            if not start or start.group(1) in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                continue
            instances.append((start.group(1).lstrip("\\"), start.group(2).lstrip("\\")))
        modules[name] = instances
    if top not in modules:
        raise Fault(f"{path} has no module {top}")

    cells = set()
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for kind, instance in modules[module]:
            if kind in modules:
                stack.append((kind, f"{prefix}{instance}/"))
            else:
                cells.add(prefix + instance)
    return cells


def added_mark(name, master):
    """The mark of an added cell, or None for a cell drawn as a grey box."""
    leaf = re.split(r"(?<!\\)/", name)[-1]
    if DELAY_CELL.match(master):
        return "hold"
    for key, (_, _, pattern, _) in MARKS.items():
        if pattern.match(leaf):
            return key
    return None


def unit_of(name):
    group = name.split("/", 1)[0] if "/" in name else ""
    for index, (label, colour, patterns) in enumerate(UNITS):
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), group) for pattern in patterns):
            return index
    return len(UNITS) - 1


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def label(shapes, text, x, y, height, dbu, anchor="left", upright=False):
    place = db.Trans(db.Trans.R90 if upright else db.Trans.R0, int(round(x / dbu)), int(round(y / dbu)))
    shape = db.Text(text, place, int(round(height / dbu)), 2)
    shape.halign = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight, "centre": db.HAlign.HAlignCenter}[anchor]
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--netlist", default="build/synth/trk_core.v")
    parser.add_argument("--out", required=True, help="folder for the picture and the unit table")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    die, components, pins, keepouts = def_sections(args.def_file)
    synthesized = netlist_cells(args.netlist, TOP)
    masters = sorted({master for _, master, *_ in components if master.startswith("RM_")})
    sizes = lef_sizes([kit_view("lef", "sg13g2_stdcell.lef")] + [kit_view("lef", f"{master}.lef") for master in masters])

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell(TOP)
    layer = {key: layout.layer(number, 0) for number, key in enumerate(
        [*range(len(UNITS)), "added", *MARKS, "spare", "sram", "keepout", "pin", "die", "text", "legend_frame"], start=1)}

    def box(x0, y0, x1, y1):
        return db.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))

    # Cells by unit, and the SRAMs with their names
    placed = {index: [] for index in [*range(len(UNITS)), "added", *MARKS]}
    modules = {}
    srams = []
    spare_groups = {}
    matched = 0
    for name, master, x, y, orient in components:
        if FILL.match(master):
            continue
        if master not in sizes:
            raise Fault(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_"):
            srams.append((plain(name), x, y, x + width, y + height))
            continue
        flat = plain(name)
        spare = SPARE.match(flat)
        if spare:
            spare_groups.setdefault(spare.group(1), []).append((x, y, width, height))
            continue
        if flat in synthesized:
            matched += 1
            key = unit_of(flat)
            module = flat.split("/", 1)[0] if "/" in flat else "(top level)"
            modules.setdefault(module, []).append((x, y, width, height))
        else:
            key = added_mark(name, master) or "added"
        placed[key].append((x, y, width, height))
        if key in MARKS:
            cx, cy, dot = x + width / 2, y + height / 2, MARKS[key][3]
            top.shapes(layer[key]).insert(box(cx - dot / 2, cy - dot / 2, cx + dot / 2, cy + dot / 2))
        else:
            top.shapes(layer[key]).insert(box(x, y, x + width, y + height))
    if matched == 0:
        raise Fault(f"no cell of {args.def_file} is named as in {args.netlist}")

    for cells in spare_groups.values():
        x0 = min(x for x, *_ in cells) - SPARE_MARGIN
        y0 = min(y for _, y, *_ in cells) - SPARE_MARGIN
        x1 = max(x + width for x, _, width, _ in cells) + SPARE_MARGIN
        y1 = max(y + height for _, y, _, height in cells) + SPARE_MARGIN
        top.shapes(layer["spare"]).insert(box(x0, y0, x1, y1))

    text = top.shapes(layer["text"])
    for name, x0, y0, x1, y1 in srams:
        top.shapes(layer["sram"]).insert(box(x0, y0, x1, y1))
        upright = y1 - y0 > x1 - x0
        label(text, name, (x0 + x1) / 2, (y0 + y1) / 2, min(28.0, 0.3 * min(x1 - x0, y1 - y0)), dbu, "centre", upright)
    for x0, y0, x1, y1 in keepouts:
        top.shapes(layer["keepout"]).insert(box(x0, y0, x1, y1))
        label(text, "keep-out", (x0 + x1) / 2, (y0 + y1) / 2 + 12, 18, dbu, "centre")
        label(text, f"{x1 - x0:.0f} x {y1 - y0:.0f} um", (x0 + x1) / 2, (y0 + y1) / 2 - 12, 13, dbu, "centre")
    top.shapes(layer["die"]).insert(box(*die))

    # Pins as marks on the edge, and each group's name beside its span
    mark = 6.0
    for name, x, y in pins:
        top.shapes(layer["pin"]).insert(box(x - mark, y - mark, x + mark, y + mark))
    for name, pattern in PIN_GROUPS:
        for west in (True, False):
            ys = [y for pin, x, y in pins if re.match(pattern, pin) and (x < (die[0] + die[2]) / 2) == west]
            if not ys:
                continue
            x_label = die[0] - 12 if west else die[2] + 12
            label(text, name, x_label, (min(ys) + max(ys)) / 2, 22, dbu, "right" if west else "left")

    # Legend under the die, three to a row
    entries = [(layer[index], name) for index, (name, _, _) in enumerate(UNITS)]
    entries += [(layer[key], f"{label} ({len(placed[key])})") for key, (label, *_) in MARKS.items()]
    entries += [(layer["added"], ADDED[0]), (layer["sram"], "SRAM"), (layer["keepout"], "keep-out"), (layer["pin"], "pin")]
    if spare_groups:
        entries.append((layer["spare"], f"{SPARE_STYLE[0]} ({len(spare_groups)})"))
    column_width = (die[2] - die[0]) / 3
    for index, (shape_layer, name) in enumerate(entries):
        x = die[0] + (index % 3) * column_width
        y = die[1] - 70 - (index // 3) * 50
        top.shapes(shape_layer).insert(box(x, y, x + 60, y + 34))
        top.shapes(layer["legend_frame"]).insert(box(x, y, x + 60, y + 34))
        label(text, name, x + 75, y + 17, 28, dbu)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer[index], UNITS[index][1], UNITS[index][1], 0) for index in range(len(UNITS))]
    marks = [(layer[key], colour, colour, 0) for key, (_, colour, *_) in MARKS.items()]
    styles += [
        (layer["added"], ADDED[1], ADDED[1], 0),
        (layer["sram"], "#a0a0a0", "#404040", 5),
        (layer["keepout"], "#000000", "#000000", 9),
        (layer["pin"], "#000000", "#000000", 0),
        (layer["die"], "#ffffff", "#000000", 1),
        (layer["text"], "#000000", "#000000", 0),
        (layer["legend_frame"], "#ffffff", "#000000", 1),
    ]
    styles += marks + [(layer["spare"], SPARE_STYLE[1], SPARE_STYLE[1], 1)]
    # KLayout draws each entry over the ones before it: the marks and the spare outlines come last
    for index, fill, frame, pattern in reversed(styles):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 2 if index == layer["spare"] else 1
        view.insert_layer(view.begin_layers(), properties)
    view.max_hier()
    target = db.DBox(die[0] - 240, die[1] - 240, die[2] + 240, die[3] + 20)
    height = int(round(args.width * target.height() / target.width()))
    picture = out / "unit_picture.png"
    view.save_image_with_options(str(picture), args.width, height, 0, 1, 0, target, False)

    # Centroid and extent of each unit and module, area weighted, in microns
    rows = [("unit", label, placed[index]) for index, (label, _, _) in enumerate(UNITS)]
    rows += [("unit", label, placed[key]) for key, (label, *_) in MARKS.items()]
    rows.append(("unit", ADDED[0], placed["added"]))
    rows.append(("unit", "spare cells", [cell for cells in spare_groups.values() for cell in cells]))
    rows += [("module", module, modules[module]) for module in sorted(modules)]
    lines = [f"Cells by unit in {args.def_file}, um (centroid area weighted; 5-95% spans the middle of the cell centres)",
             f"{'':6} {'name':34} {'cells':>6} {'area':>9} {'cx':>6} {'cy':>6}  {'bounding box':23}  {'x 5-95%':11}  {'y 5-95%':11}"]
    csv = ["kind,name,cells,area_um2,centroid_x,centroid_y,xmin,ymin,xmax,ymax,x05,x95,y05,y95"]
    for kind, name, cells in rows:
        if not cells:
            continue
        area = sum(width * height for _, _, width, height in cells)
        cx = sum((x + width / 2) * width * height for x, _, width, height in cells) / area
        cy = sum((y + height / 2) * width * height for _, y, width, height in cells) / area
        extent = (min(x for x, *_ in cells), min(y for _, y, *_ in cells),
                  max(x + width for x, _, width, _ in cells), max(y + height for _, y, _, height in cells))
        xs = [x + width / 2 for x, _, width, _ in cells]
        ys = [y + height / 2 for _, y, _, height in cells]
        spans = (percentile(xs, 0.05), percentile(xs, 0.95), percentile(ys, 0.05), percentile(ys, 0.95))
        lines.append(f"{kind:6} {name:34} {len(cells):6d} {area:9.0f} {cx:6.0f} {cy:6.0f}  "
                     f"{extent[0]:5.0f},{extent[1]:5.0f}-{extent[2]:5.0f},{extent[3]:5.0f}  "
                     f"{spans[0]:5.0f}-{spans[1]:<5.0f}  {spans[2]:5.0f}-{spans[3]:<5.0f}")
        csv.append(",".join([kind, f'"{name}"', str(len(cells)), f"{area:.1f}", f"{cx:.1f}", f"{cy:.1f}",
                             *(f"{value:.1f}" for value in extent), *(f"{value:.1f}" for value in spans)]))
    # The command FIFO's words against the cmd_* pins: Manhattan distance from each word flip-flop's centre to the
    # nearest of those pins
    cmd_pins = [(x, y) for pin, x, y in pins if re.match(r"cmd_(valid|data)", pin)]
    words = [(x + width / 2, y + height / 2) for name, master, x, y, orient in components
             if re.match(r"u_cmd_fifo/store\[", plain(name)) for width, height in [sizes[master]]]
    if not cmd_pins or not words:
        raise Fault("no cmd_valid or cmd_data pins, or no command FIFO words, in the DEF")
    distances = sorted(min(abs(x - px) + abs(y - py) for px, py in cmd_pins) for x, y in words)
    lines.append(f"command FIFO words: {len(words)}, Manhattan distance to the nearest cmd_valid or cmd_data pin: "
                 f"median {percentile(distances, 0.5):.0f} um, largest {distances[-1]:.0f} um, "
                 f"{sum(1 for d in distances if d <= 200)} within 200 um")
    lines.append(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um; SRAMs: " +
                 ", ".join(f"{name} at {x0:.0f},{y0:.0f}" for name, x0, y0, _, _ in srams))
    (out / "unit_report.txt").write_text("\n".join(lines) + "\n")
    (out / "unit_report.csv").write_text("\n".join(csv) + "\n")
    print("\n".join(lines))
    print(f"picture {picture}, {args.width} x {height} px")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"FAIL {fault}", file=sys.stderr)
        sys.exit(1)
