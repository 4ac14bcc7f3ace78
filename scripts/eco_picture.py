#!/usr/bin/env python3
"""Picture of a metal-only change: the wires of the nets that it routed, by layer, and the spare groups it used."""
import argparse
import csv
import io
import re
import sys

import os

import klayout.db as db
import klayout.lay as lay

LAYERS = {"Metal1": "#2060d0", "Metal2": "#d02020", "Metal3": "#20a040"}
WIRE_UM = 2.5
MARK_UM = 14.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the changed DEF")
    parser.add_argument("nets", help="list of the routed nets")
    parser.add_argument("spares", help="the change's spare table (CSV)")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    names = {name.replace("\\", "") for name in open(arguments.nets).read().split()}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(RM_\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*(\S+)", section):
        master = match.group(2)
        lef = open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef")).read()
        width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units, width, height)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trk_core")
    indexes = {name: layout.layer(number, 0) for number, name in enumerate(list(LAYERS) + ["die", "sram", "spare", "text"], 1)}

    def box(x0, y0, x1, y1):
        return db.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))

    top.shapes(indexes["die"]).insert(box(*die))
    for x, y, width, height in components.values():
        top.shapes(indexes["sram"]).insert(box(x, y, x + width, y + height))

    drawn = 0
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        if match.group(1).replace("\\", "") not in names:
            continue
        body = match.group(2)
        if "+ ROUTED" not in body:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body.split("+ ROUTED", 1)[1]):
            tokens = statement.split()
            if not tokens or tokens[0] not in LAYERS:
                continue
            points = []
            x = y = None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                if point.group(1) != "*":
                    x = int(point.group(1)) / units
                if point.group(2) != "*":
                    y = int(point.group(2)) / units
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = WIRE_UM / 2
                top.shapes(indexes[tokens[0]]).insert(box(min(x0, x1) - half, min(y0, y1) - half,
                                                          max(x0, x1) + half, max(y0, y1) + half))
                drawn += 1
    if not drawn:
        sys.exit("eco_picture: FAIL no wire of the listed nets in the DEF")

    lines = [line for line in open(arguments.spares) if not line.startswith("#")]
    groups = {}
    for row in csv.DictReader(io.StringIO("".join(lines))):
        if row["use"].startswith("patch"):
            groups.setdefault(row["group"], []).append((float(row["x_um"]), float(row["y_um"])))
    for group, cells in groups.items():
        x = sum(c[0] for c in cells) / len(cells)
        y = sum(c[1] for c in cells) / len(cells)
        top.shapes(indexes["spare"]).insert(box(x - MARK_UM, y - MARK_UM, x + MARK_UM, y + MARK_UM))
        top.shapes(indexes["text"]).insert(db.Text(group.replace("spare_", ""), db.Trans(db.Vector(int((x + 18) * 1000), int((y + 18) * 1000)))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(indexes["text"], "#000000", 0), (indexes["spare"], "#000000", 0)]
    styles += [(indexes[name], colour, 0) for name, colour in LAYERS.items()]
    styles += [(indexes["sram"], "#c0c0c0", 5), (indexes["die"], "#ffffff", 1)]
    for index, colour, pattern in reversed(styles):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int("#000000"[1:], 16) if index == indexes["die"] else int(colour[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.begin_layers(), properties)
    view.max_hier()
    target = db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, target, False)
    print(f"{arguments.output}: {drawn} wire segments of {len(names)} nets, {len(groups)} spare groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
