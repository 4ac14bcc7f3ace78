#!/usr/bin/env python3
"""Fill shapes of the filled GDS as a list for the router's database: one line per box, layer name and corners in
database units (nm)."""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="filled GDS")
    parser.add_argument("output", help="list to write")
    parser.add_argument("--top", default="trk_core")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"fill_shapes: FAIL {arguments.gds} has no cell {arguments.top}", file=sys.stderr)
        return 1
    scale = layout.dbu * 1000
    counts = {}
    with open(arguments.output, "w") as output:
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if not (shape.is_box() or shape.is_polygon()):
                    print(f"fill_shapes: FAIL a {name} fill shape is neither box nor polygon", file=sys.stderr)
                    return 1
                polygon = shape.polygon
                if not polygon.is_box():
                    print(f"fill_shapes: FAIL a {name} fill shape is not a rectangle", file=sys.stderr)
                    return 1
                box = polygon.bbox()
                output.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                             f"{round(box.right * scale)} {round(box.top * scale)}\n")
                counts[name] = counts.get(name, 0) + 1
    if not counts:
        print(f"fill_shapes: FAIL {arguments.gds} holds no metal fill", file=sys.stderr)
        return 1
    print("fill_shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
