#!/usr/bin/env python3
"""Density fill of a metal-only change: the fill of the layers that the change leaves alone, taken from the release.

The change's GDS already holds new fill on the layers that it redraws (scripts/metal_fill.py). Each other fill layer
gets the release's fill shapes as they are, since its drawn shapes are the release's too. The script fails if the
release has no fill on such a layer or the change's GDS already has some.
"""
import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="the change's GDS with its own fill")
    parser.add_argument("output")
    parser.add_argument("--release", required=True, help="the release's filled GDS")
    parser.add_argument("--layers", required=True, help="fill layers to take from the release, comma-separated")
    parser.add_argument("--top", default="trk_core")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    release = db.Layout()
    release.read(arguments.release)
    top = layout.cell(arguments.top)
    release_top = release.cell(arguments.top)
    if top is None or release_top is None:
        sys.exit(f"eco_fill: FAIL no top cell {arguments.top}")
    if layout.dbu != release.dbu:
        sys.exit("eco_fill: FAIL the two streams have different database units")

    for name in arguments.layers.split(","):
        number = NUMBERS[name]
        source = release.find_layer(number, FILL_DATATYPE)
        if source is None or release_top.shapes(source).is_empty():
            sys.exit(f"eco_fill: FAIL the release has no {name} fill")
        target = layout.layer(number, FILL_DATATYPE)
        if not top.shapes(target).is_empty():
            sys.exit(f"eco_fill: FAIL {arguments.input} already holds {name} fill")
        top.shapes(target).insert(release_top.shapes(source))
        print(f"{name}: {top.shapes(target).size()} fill shapes from the release")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
