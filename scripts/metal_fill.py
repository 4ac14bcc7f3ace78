#!/usr/bin/env python3
"""Density fill of the block's GDS: metal, top metal and active fill shapes in the top cell, to the kit's rules."""

import argparse
import fnmatch
import resource
import sys
import time

import klayout.db as db
import klayout.tl as tl

GRID = 0.005
WINDOW = 800.0
WINDOW_STEP = 400.0
FILL_DATATYPE = 22

# Fill layers, the kit's limits for their fill shapes and the density each must reach.
# direction: the routing direction, along which the room is cut into rectangles; piece: longest fill box along and
# across that direction, um; space: fill to drawn shapes of the layer; fill_space: between fill boxes; edge: fill to
# the die edge, the keep-out and the macro outlines. The rule_* figures are the kit's own minimums and limits, and the
# self-check holds the fill to them whatever the settings above.
LAYERS = {
    "Activ": dict(number=1, front=True, direction="x", piece=(5.0, 5.0), space=0.6, fill_space=0.6, edge=1.1,
                  rule_space=0.42, rule_fill_space=0.42, rule_width=(1.0, 5.0), density_layers=[0, 20],
                  clearances=[((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0), ((26, 0), 1.0),
                              ((5, 22), 1.1)],
                  global_range=(0.35, 0.55), window_range=(0.25, 0.65)),
    "GatPoly": dict(number=5, front=True, direction="x", piece=(5.0, 1.4), space=1.1, fill_space=1.0, edge=1.1,
                    rule_space=1.1, rule_fill_space=0.8, rule_width=(0.7, 5.0), density_layers=[0],
                    clearances=[((1, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1), ((28, 0), 1.1),
                                ((31, 0), 1.1), ((32, 0), 1.1), ((26, 0), 1.1), ((1, 22), 1.1)],
                    global_range=(0.15, None), window_range=None),
    "Metal1": dict(number=8, direction="x", piece=(5.0, 2.0), space=0.6, fill_space=0.6, edge=1.0),
    "Metal2": dict(number=10, direction="y", piece=(5.0, 5.0), space=0.5, fill_space=0.42, edge=1.0),
    "Metal3": dict(number=30, direction="x", piece=(5.0, 5.0), space=0.6, fill_space=0.42, edge=1.0),
    "Metal4": dict(number=50, direction="y", piece=(5.0, 2.0), space=0.6, fill_space=0.6, edge=1.0),
    "Metal5": dict(number=67, direction="x", piece=(5.0, 2.0), space=0.6, fill_space=0.6, edge=1.0),
    "TopMetal1": dict(number=126, direction="y", piece=(10.0, 10.0), space=3.0, fill_space=3.0, edge=3.0,
                      rule_space=3.0, rule_fill_space=3.0, rule_width=(5.0, 10.0), rule_trans=4.9,
                      global_range=(0.25, 0.70), window_range=None),
    "TopMetal2": dict(number=134, direction="x", piece=(10.0, 5.0), space=3.0, fill_space=3.0, edge=3.0,
                      rule_space=3.0, rule_fill_space=3.0, rule_width=(5.0, 10.0), rule_trans=4.9,
                      global_range=(0.25, 0.70), window_range=None),
}
METAL_DEFAULTS = dict(front=False, rule_space=0.42, rule_fill_space=0.42, rule_width=(1.0, 5.0), rule_trans=1.0,
                      density_layers=[0], clearances=[], global_range=(0.35, 0.60), window_range=(0.25, 0.75))
for settings in LAYERS.values():
    for key, value in METAL_DEFAULTS.items():
        settings.setdefault(key, value)
    if not settings["front"]:
        settings["clearances"] = [((26, 0), settings["rule_trans"])]

DEFAULT_LAYERS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Layers that bar metal fill besides each layer's own nofill datatype (NoMetFiller)
METAL_NOFILL = [(160, 0)]
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (32, 0)]


class Fault(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="GDS to fill")
    parser.add_argument("output", help="filled GDS to write")
    parser.add_argument("--top", default="trk_core", help="top cell, which receives the fill")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", default=",".join(DEFAULT_LAYERS),
                        help=f"comma-separated fill layers out of {', '.join(LAYERS)}")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell name pattern of the black-box macros")
    parser.add_argument("--keepout", type=float, default=150.0,
                        help="side of the square keep-out at the die's north-east corner, um (0 for none)")
    parser.add_argument("--space", action="append", default=[], metavar="LAYER=UM",
                        help="fill space to drawn shapes of one layer, in place of the table's")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size of the region operations, um")
    arguments = parser.parse_args()

    arguments.layers = [name.strip() for name in arguments.layers.split(",") if name.strip()]
    unknown = [name for name in arguments.layers if name not in LAYERS]
    if unknown:
        parser.error(f"unknown layers {', '.join(unknown)}")
    for item in arguments.space:
        name, _, value = item.partition("=")
        if name not in LAYERS:
            parser.error(f"--space names an unknown layer {name}")
        try:
            LAYERS[name]["space"] = float(value)
        except ValueError:
            parser.error(f"--space {item} gives no number")
    if not 1 <= arguments.threads <= 64:
        parser.error("--threads must lie between 1 and 64")
    return arguments


def to_dbu(value, dbu):
    return int(round(value / dbu))


def layer_indexes(layout, number, skip=()):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in skip:
            found.append(index)
    return found


def find_layer(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    return [] if index is None else [index]


def processor(dbu, die, threads, tile, border=0.0):
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.frame = die.to_dtype(dbu)
    tiles.tile_size(tile, tile)
    tiles.tile_border(border, border)
    return tiles


def add_inputs(tiles, layout, top, prefix, indexes, near=None):
    """Inputs of the tiles, from all of the layout or only from shapes that touch the region near."""
    names = []
    for index in indexes:
        name = f"{prefix}{len(names)}"
        if near is None:
            tiles.input(name, layout, top.cell_index(), index)
        else:
            tiles.input(name, db.RecursiveShapeIterator(layout, top, index, near, False))
        names.append(name)
    return names


def union(names):
    return "(" + " + ".join(names) + ")" if names else "Region.new"


def deck_windows(die, dbu):
    """800 um windows at a 400 um step from the lower-left corner, and a last row and column on the far edges."""
    left, bottom, right, top = (value * dbu for value in (die.left, die.bottom, die.right, die.top))

    def starts(low, high):
        if high - low <= WINDOW:
            return [low]
        count = 1 + int((high - low - WINDOW) // WINDOW_STEP)
        found = [low + WINDOW_STEP * step for step in range(count)]
        if found[-1] + WINDOW < high - 1e-6:
            found.append(high - WINDOW)
        return found

    return [db.DBox(x, y, min(x + WINDOW, right), min(y + WINDOW, top))
            for x in starts(left, right) for y in starts(bottom, top)]


def measure(layout, top, die, settings, fill, threads, tile):
    """Layer area over the die and in each deck window, counting the datatypes that the density deck counts."""
    dbu = layout.dbu
    tiles = processor(dbu, die, threads, tile)
    indexes = [index for datatype in settings["density_layers"]
               for index in find_layer(layout, settings["number"], datatype)]
    names = add_inputs(tiles, layout, top, "d", indexes)
    tiles.input("fill", fill)
    slits = add_inputs(tiles, layout, top, "slit", find_layer(layout, settings["number"], 24))
    windows = deck_windows(die, dbu)
    masks = [db.Region(window.to_itype(dbu)) for window in windows]
    total = tl.Value(0.0)
    tiles.output("total", total)
    sums = []
    statements = [f"var material = ({union(names + ['fill'])} - {union(slits)}) & _tile", "_output(total, material.area)"]
    for number, mask in enumerate(masks):
        tiles.var(f"window{number}", mask)
        sums.append(tl.Value(0.0))
        tiles.output(f"sum{number}", sums[-1])
        statements.append(f"_output(sum{number}, (material & window{number}).area)")
    tiles.queue("; ".join(statements))
    tiles.execute("density")
    area = total.value * dbu * dbu
    ratios = [(value.value * dbu * dbu / (window.width() * window.height()), window)
              for value, window in zip(sums, windows)]
    return area, ratios


def macro_outlines(layout, top, pattern):
    outlines = db.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatchcase(instance.cell.name, pattern):
            outlines.insert(instance.bbox())
    return outlines.merged()


def device_outlines(layout, top):
    """Outlines of every placed cell that draws a device layer: standard cells, fillers and macros alike."""
    device_indexes = [index for number, datatype in DEVICE_LAYERS for index in find_layer(layout, number, datatype)]
    with_devices = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if any(not cell.begin_shapes_rec(layer).at_end() for layer in device_indexes):
            with_devices.add(index)
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in with_devices:
            outlines.insert(instance.bbox())
    return outlines.merged()


def blockages(layout, die, settings, macros, devices, keepout):
    """Areas barred to fill, enlarged by the layer's space, and everything outside the die less its edge margin."""
    dbu = layout.dbu
    space = to_dbu(settings["space"], dbu)
    edge = to_dbu(settings["edge"], dbu)
    barred = macros.sized(max(space, edge)) + keepout.sized(max(space, edge))
    if settings["front"]:
        barred += devices
    field = db.Region(die.enlarged(-edge, -edge))
    return field, barred.merged()


def free_slabs(layout, top, die, settings, field, barred, placed, crosswise, threads, tile):
    """The room for fill, cut into rectangles, by default across the layer's routing direction.

    The room keeps half the fill space less than the layer's space from drawn shapes, and half the fill space from
    fill placed before, because every rectangle is shrunk by half the fill space before it takes fill.
    """
    dbu = layout.dbu
    half = settings["fill_space"] / 2
    room_space = settings["space"] - half
    if room_space < 0:
        raise Fault(f"fill space {settings['fill_space']} um is over twice the space {settings['space']} um")
    reach = max([settings["space"]] + [value for _, value in settings["clearances"]]) + settings["fill_space"] + 1.0
    tiles = processor(dbu, die, threads, tile, reach)
    # The front-end room is a few narrow strips, so only the shapes near them are read
    near = ((field - barred) - placed).sized(to_dbu(reach, dbu)) if settings["front"] else None
    drawn = layer_indexes(layout, settings["number"], skip=(FILL_DATATYPE,))
    if not settings["front"]:
        drawn += [index for number, datatype in METAL_NOFILL for index in find_layer(layout, number, datatype)]
    names = add_inputs(tiles, layout, top, "d", drawn, near)
    keep = [f"{union(names)}.sized({to_dbu(room_space, dbu)})"]
    for (number, datatype), value in settings["clearances"]:
        other = add_inputs(tiles, layout, top, f"c{number}_{datatype}_", find_layer(layout, number, datatype), near)
        if other:
            keep.append(f"{union(other)}.sized({to_dbu(max(value - half, 0.0), dbu)})")
    tiles.input("field", field)
    tiles.input("barred", barred)
    tiles.input("placed", placed)
    slabs = db.Region()
    tiles.output("slabs", slabs)
    # Vertical cuts keep a horizontal channel between two wires in one piece, and the other way round
    mode = db.Polygon.PO_vertical if (settings["direction"] == "x") != crosswise else db.Polygon.PO_horizontal
    tiles.var("mode", mode)
    # Most tiles of the front-end layers have no room at all, so they skip the sizing
    tiles.queue(f"var room = (_tile & field) - barred; room.is_empty || _output(slabs, "
                f"(room - {' - '.join(keep)} - placed.sized({to_dbu(half, dbu)})).decompose_convex_to_region(mode))")
    tiles.execute("room")
    return slabs


def spread(low, high, longest, space, shortest, step):
    """Starts and length of the pieces that fit between low and high, as many and as long as the limits allow."""
    span = high - low
    count = -(-(span + space) // (longest + space))
    size = (span + space) // count - space
    if size < shortest:
        count = (span + space) // (shortest + space)
        if count == 0:
            return [], 0
        size = min(longest, (span + space) // count - space)
    size -= size % step
    return [low + number * (size + space) for number in range(count)], size


def place_fill(slabs, settings, dbu):
    step = to_dbu(GRID, dbu)
    space = to_dbu(settings["fill_space"], dbu)
    half = space // 2
    along, across = (to_dbu(value, dbu) for value in settings["piece"])
    shortest = to_dbu(settings["rule_width"][0], dbu)
    boxes = db.Region()
    for polygon in slabs.each():
        if not polygon.is_box():
            continue
        box = polygon.bbox()
        left = -(-(box.left + half) // step) * step
        bottom = -(-(box.bottom + half) // step) * step
        right = (box.right - half) // step * step
        top = (box.top - half) // step * step
        if settings["direction"] == "x":
            xs, width = spread(left, right, along, space, shortest, step)
            ys, height = spread(bottom, top, across, space, shortest, step)
        else:
            xs, width = spread(left, right, across, space, shortest, step)
            ys, height = spread(bottom, top, along, space, shortest, step)
        for x in xs:
            for y in ys:
                boxes.insert(db.Box(x, y, x + width, y + height))
    return boxes


def drop_crowded(boxes, settings, dbu):
    """Fill of neighbouring rooms can meet at a corner: drop both boxes of any pair closer than the kit allows."""
    crowded = boxes.space_check(to_dbu(settings["rule_fill_space"], dbu))
    if crowded.is_empty():
        return boxes, 0
    markers = crowded.polygons(1)
    dropped = boxes.interacting(markers)
    return boxes - dropped, dropped.count()


def self_check(layout, top, die, settings, fill, macros, devices, keepout, threads, tile):
    """Faults of the fill against the kit's own limits: a list of (what, count, first place)."""
    dbu = layout.dbu
    faults = []

    low, high = (to_dbu(value, dbu) for value in settings["rule_width"])
    step = to_dbu(GRID, dbu)
    outside, sizes, off_grid = [], [], []
    for polygon in fill.each():
        box = polygon.bbox()
        if not polygon.is_box():
            sizes.append(box)
        elif not low <= min(box.width(), box.height()) or max(box.width(), box.height()) > high:
            sizes.append(box)
        if not die.contains(box.p1) or not die.contains(box.p2):
            outside.append(box)
        if any(value % step for value in (box.left, box.bottom, box.right, box.top)):
            off_grid.append(box)
    for what, found in (("outside the die", outside), ("outside the kit's fill width", sizes), ("off the grid", off_grid)):
        if found:
            faults.append((what, len(found), found[0].to_dtype(dbu)))

    rule_space = settings["rule_space"]
    reach = max([rule_space, settings["rule_fill_space"]] + [value for _, value in settings["clearances"]])
    tiles = processor(dbu, die, threads, tile, reach + 1.0)
    tiles.input("fill", fill)
    barred = macros + keepout
    if settings["front"]:
        barred += devices
    tiles.input("barred", barred)
    near = fill.sized(to_dbu(reach + 1.0, dbu)) if settings["front"] else None
    drawn = add_inputs(tiles, layout, top, "d", layer_indexes(layout, settings["number"], skip=(FILL_DATATYPE,)), near)
    checks = [("over a macro, the keep-out" + (" or a cell" if settings["front"] else ""), "fill & barred", db.Region()),
              ("over drawn shapes of the layer", f"fill & {union(drawn)}", db.Region()),
              (f"closer than {rule_space} um to drawn shapes", f"{union(drawn)}.separation_check(fill, {to_dbu(rule_space, dbu)})",
               db.EdgePairs()),
              (f"closer than {settings['rule_fill_space']} um to other fill",
               f"fill.space_check({to_dbu(settings['rule_fill_space'], dbu)})", db.EdgePairs())]
    for (number, datatype), value in settings["clearances"]:
        other = add_inputs(tiles, layout, top, f"c{number}_{datatype}_", find_layer(layout, number, datatype), near)
        if other:
            checks.append((f"over {number}/{datatype}", f"fill & {union(other)}", db.Region()))
            checks.append((f"closer than {value} um to {number}/{datatype}",
                           f"{union(other)}.separation_check(fill, {to_dbu(value, dbu)})", db.EdgePairs()))
    for number, (_, expression, receiver) in enumerate(checks):
        tiles.output(f"found{number}", receiver)
        tiles.queue(f"_output(found{number}, {expression})")
    tiles.execute("self-check")
    for what, _, receiver in checks:
        if not receiver.is_empty():
            faults.append((what, receiver.count(), receiver.bbox().to_dtype(dbu)))
    return faults


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def judge(name, settings, final, windows):
    """Density rules that the filled layer still breaks, as text."""
    broken = []
    low, high = settings["global_range"]
    if low is not None and final < low:
        broken.append(f"{name} global {percent(final)}% under {percent(low)}%")
    if high is not None and final > high:
        broken.append(f"{name} global {percent(final)}% over {percent(high)}%")
    if settings["window_range"]:
        low, high = settings["window_range"]
        for ratio, window in windows:
            if ratio < low:
                broken.append(f"{name} window {window} at {percent(ratio)}% under {percent(low)}%")
            if ratio > high:
                broken.append(f"{name} window {window} at {percent(ratio)}% over {percent(high)}%")
    return broken


def fill_layer(layout, top, die, name, settings, macros, devices, keepout, arguments):
    """Fill one layer in the top cell: a row of the summary and the density rules still broken."""
    dbu = layout.dbu
    begun = time.time()
    fill_index = layout.layer(settings["number"], FILL_DATATYPE)
    if not top.begin_shapes_rec(fill_index).at_end():
        raise Fault(f"{arguments.input} already holds {name} fill ({settings['number']}/{FILL_DATATYPE})")
    drawn_area, drawn_windows = measure(layout, top, die, settings, db.Region(), arguments.threads, arguments.tile)

    # Two passes, the second cut the other way
    field, barred = blockages(layout, die, settings, macros, devices, keepout)
    fill = db.Region()
    for crosswise in (False, True):
        slabs = free_slabs(layout, top, die, settings, field, barred, fill, crosswise, arguments.threads, arguments.tile)
        fill += place_fill(slabs, settings, dbu)
    fill, dropped = drop_crowded(fill, settings, dbu)

    # Self-check
    faults = self_check(layout, top, die, settings, fill, macros, devices, keepout, arguments.threads, arguments.tile)
    if faults:
        for what, count, place in faults:
            print(f"{name}: {count} fill shapes {what}, first near {place}", file=sys.stderr)
        raise Fault(f"{name} fill failed its self-check, so nothing was written")

    final_area, final_windows = measure(layout, top, die, settings, fill, arguments.threads, arguments.tile)
    # The tiles come back in the order their threads end, so the shapes go in sorted by place: the same layout then
    # gives the same stream
    shapes = top.shapes(fill_index)
    for polygon in sorted(fill.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left,
                                                            polygon.bbox().top, polygon.bbox().right)):
        shapes.insert(polygon)

    # Summary row
    die_area = die.area() * dbu * dbu
    final = final_area / die_area
    broken = judge(name, settings, final, final_windows)
    ratios = [ratio for ratio, _ in final_windows]
    limits = "-".join(percent(value) for value in settings["global_range"])
    if settings["window_range"]:
        limits += " / " + "-".join(percent(value) for value in settings["window_range"])
    row = (name, percent(drawn_area / die_area), f"{fill.count()}", percent((final_area - drawn_area) / die_area),
           percent(final), f"{percent(min(ratios))}-{percent(max(ratios))}", limits, "no" if broken else "yes")
    drawn_ratios = [ratio for ratio, _ in drawn_windows]
    print(f"{name}: {fill.count()} shapes ({dropped} dropped for spacing), drawn {percent(drawn_area / die_area)}% "
          f"({percent(min(drawn_ratios))}-{percent(max(drawn_ratios))}% in windows), filled {percent(final)}%, "
          f"{time.time() - begun:.0f} s", flush=True)
    return row, broken


def main():
    arguments = parse_arguments()
    started = time.time()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        raise Fault(f"{arguments.input} has no cell {arguments.top}")
    die = top.bbox()
    print(f"{arguments.top}: die {die.to_dtype(layout.dbu)}, read in {time.time() - started:.0f} s", flush=True)

    # Macros, cells and the keep-out
    macros = macro_outlines(layout, top, arguments.macros)
    if macros.is_empty():
        raise Fault(f"no macro matches {arguments.macros}")
    devices = device_outlines(layout, top) if any(LAYERS[name]["front"] for name in arguments.layers) else db.Region()
    keepout = db.Region()
    if arguments.keepout > 0:
        side = to_dbu(arguments.keepout, layout.dbu)
        keepout.insert(db.Box(die.right - side, die.top - side, die.right, die.top))
    print(f"{macros.count()} macro outlines, keep-out {keepout.bbox().to_dtype(layout.dbu)}", flush=True)

    rows, broken = [], []
    for name in arguments.layers:
        row, found = fill_layer(layout, top, die, name, LAYERS[name], macros, devices, keepout, arguments)
        rows.append(row)
        broken += found
    # No dates in the stream's library and cell headers, so that one layout gives one file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)

    # Summary
    header = ("layer", "drawn %", "fill shapes", "fill added %", "final %", "windows %", "limits %", "meets")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
    print(f"\nlimits: global min-max / {WINDOW:.0f} um window min-max; windows: lowest-highest of the deck's "
          f"{len(deck_windows(die, layout.dbu))} windows")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"wrote {arguments.output} in {time.time() - started:.0f} s, peak memory {peak:.0f} MB")
    for text in broken:
        print(f"density: {text}", file=sys.stderr)
    return 1 if broken else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"metal_fill: {fault}", file=sys.stderr)
        sys.exit(2)
    except RuntimeError as error:
        print(f"metal_fill: KLayout stopped: {error}", file=sys.stderr)
        sys.exit(2)
