#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS streams of one block, for a metal-only change.

Compares every cell of the two streams by name: the shapes on each layer and datatype, and the child instances.
A changed child instance counts against every layer of its cell, since it moves or swaps drawn shapes. Names of
layers come from the kit's layer properties. Prints one line per layer and datatype that holds shapes in either
stream, and the masks (GDS layer numbers) that changed. Fails when a layer outside --may-change changed.

--damage LAYER adds one box on that layer to the second stream's top cell before the comparison: a broken copy on
which the check must fail.
"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>([\w.]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"gds_layers: FAIL no layer names in {path}")
    return names


def shapes_of(cell, index):
    """The cell's own shapes on one layer: merged polygons as a region, and its texts."""
    shapes = cell.shapes(index)
    region = db.Region(shapes)
    texts = sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each() if shape.is_text())
    return region, texts, shapes.size()


def instances_of(layout, cell):
    return sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array(),
                   instance.na, instance.nb) for instance in cell.each_inst())


def layers_below(layout, name, memo):
    """Every (layer, datatype) drawn in a cell or its children."""
    if name in memo:
        return memo[name]
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for instance in cell.each_inst():
        found |= layers_below(layout, layout.cell(instance.cell_index).name, memo)
    memo[name] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the release's GDS")
    parser.add_argument("after", help="the changed GDS")
    parser.add_argument("--may-change", required=True, help="layer names that the change may touch, comma-separated")
    parser.add_argument("--damage", help="layer name of a box added to the second stream (a broken copy)")
    parser.add_argument("--output", help="the report, besides standard output")
    arguments = parser.parse_args()

    names = layer_names()
    by_name = collections.defaultdict(set)
    for key, name in names.items():
        by_name[name.split(".")[0]].add(key[0])
    allowed = set()
    for name in arguments.may_change.split(","):
        if name not in by_name:
            sys.exit(f"gds_layers: FAIL no layer {name} in the kit's layer list")
        allowed |= by_name[name]

    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)
    if arguments.damage:
        if arguments.damage not in by_name:
            sys.exit(f"gds_layers: FAIL no layer {arguments.damage} in the kit's layer list")
        top = after.top_cell()
        number = min(by_name[arguments.damage])
        box = top.bbox()
        top.shapes(after.layer(number, 0)).insert(db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))

    changed = collections.defaultdict(list)
    counts = collections.defaultdict(lambda: [0, 0])
    old_names = {cell.name for cell in before.each_cell()}
    new_names = {cell.name for cell in after.each_cell()}
    memo_before, memo_after = {}, {}
    for cell_name in sorted(old_names | new_names):
        if cell_name not in old_names or cell_name not in new_names:
            layout, memo = (after, memo_after) if cell_name in new_names else (before, memo_before)
            for key in layers_below(layout, cell_name, memo):
                changed[key].append(f"cell {cell_name} only in one stream")
            continue
        old_cell = before.cell(cell_name)
        new_cell = after.cell(cell_name)
        keys = set()
        for layout in (before, after):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        for key in keys:
            old_index = before.find_layer(*key)
            new_index = after.find_layer(*key)
            old_region, old_texts, old_count = shapes_of(old_cell, old_index) if old_index is not None else (db.Region(), [], 0)
            new_region, new_texts, new_count = shapes_of(new_cell, new_index) if new_index is not None else (db.Region(), [], 0)
            if not old_count and not new_count:
                continue
            counts[key][0] += old_count
            counts[key][1] += new_count
            if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
                changed[key].append(f"cell {cell_name}")
        old_instances = instances_of(before, old_cell)
        new_instances = instances_of(after, new_cell)
        if old_instances != new_instances:
            moved = collections.Counter(old_instances)
            moved.subtract(collections.Counter(new_instances))
            for (child, *_), difference in moved.items():
                if difference == 0:
                    continue
                layout, memo = (before, memo_before) if child in old_names else (after, memo_after)
                for key in layers_below(layout, child, memo):
                    changed[key].append(f"instances of {child} in {cell_name}")

    lines = ["layer                    gds      shapes before   shapes after   status"]
    for key in sorted(set(counts) | set(changed)):
        name = names.get(key, "?")
        status = "changed" if key in changed else "same"
        lines.append(f"{name:24s} {key[0]:3d}/{key[1]:<3d}  {counts[key][0]:14d} {counts[key][1]:14d}   {status}")
    masks = sorted({key[0] for key in changed})
    mask_names = [f"{sorted(by_layer)[0]} ({number})" for number in masks
                  for by_layer in [[n.split('.')[0] for k, n in names.items() if k[0] == number] or ["?"]]]
    lines.append(f"masks changed: {', '.join(mask_names) if mask_names else 'none'}")
    outside = [number for number in masks if number not in allowed]
    for key in sorted(changed):
        if key[0] in outside:
            lines.append(f"FAIL {names.get(key, '?')} {key[0]}/{key[1]} changed: {'; '.join(changed[key][:3])}")
    lines.append("gds_layers: " + ("FAIL layers outside " + arguments.may_change + " changed" if outside
                                   else "only " + arguments.may_change + " may have changed, and nothing else did"))
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.output:
        open(arguments.output, "w").write(report)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
