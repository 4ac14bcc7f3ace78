#!/usr/bin/env python3
"""Check the block's LEF abstract against the hand-off rules, from the LEF text alone and the layout's DEF.

The block is the die less the keep-out, both read from the DEF (DIEAREA and its one placement blockage). The
abstract passes when:
  - nothing is obstructed in the keep-out, on any layer;
  - on each of the routing layers given by --layers, every point of the block is obstructed except within the
    layer's clearance of a pin shape on that layer;
  - no routing layer outside --layers (TopMetal2, the chip's) is obstructed at all, and no obstruction leaves the die;
  - each signal pin has a shape that touches the die's edge outside the keep-out, and no obstruction on its layer
    within the layer's clearance; each supply pin likewise has no obstruction within its clearance;
  - the union of the OVERLAP layer's shapes equals the block's shape.

The clearance of a layer is the largest spacing that the technology LEF gives it (its SPACING, or the largest
value of its SPACINGTABLE), the spacing to a wide shape. Each failed rule prints a line starting with 'FAIL  ' and
its case, and the script exits 1. A LEF or DEF statement that the script does not know also fails.
"""

import argparse
import re
import sys

DB = 1000  # coordinates in nanometres


class Unparsed(Exception):
    pass


# Lines that open or close a section and end without a semicolon
HEADERS = {'END', 'UNITS', 'MACRO', 'PIN', 'PORT', 'OBS', 'LAYER', 'VIA', 'VIARULE', 'SITE', 'PROPERTYDEFINITIONS'}


def statements(text):
    """LEF statements as (tokens, header): a header opens or closes a section and has no semicolon."""
    out = []
    current = []
    for raw in text.splitlines():
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        tokens = line.split()
        if not current and tokens[0] in HEADERS and not any(t.endswith(';') for t in tokens):
            out.append((tokens, True))
            continue
        for token in tokens:
            if token == ';':
                out.append((current, False))
                current = []
            elif token.endswith(';'):
                current.append(token[:-1])
                out.append((current, False))
                current = []
            else:
                current.append(token)
    if current:
        raise Unparsed(f"statement without its semicolon: {' '.join(current)}")
    return out


def nm(value):
    try:
        return round(float(value) * DB)
    except ValueError:
        raise Unparsed(f"not a number: {value}")


def polygon_boxes(points):
    """Boxes of a rectilinear polygon given as its corners, cut into bands at its y edges (even-odd rule)."""
    if len(points) < 4:
        raise Unparsed(f"polygon of {len(points)} points")
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise Unparsed("polygon edge neither horizontal nor vertical")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    ys = sorted({y for _, y0, y1 in edges for y in (y0, y1)})
    boxes = []
    for y0, y1 in zip(ys, ys[1:]):
        xs = sorted(x for x, e0, e1 in edges if e0 <= y0 and e1 >= y1)
        boxes += [(xa, y0, xb, y1) for xa, xb in zip(xs[0::2], xs[1::2]) if xa < xb]
    return boxes


def read_tech(path):
    """Routing layers in order, and each one's clearance."""
    layers = []
    clearance = {}
    current = None
    kind = None
    for st, header in statements(open(path).read()):
        if header and st[0] == 'LAYER' and len(st) == 2 and current is None:
            current, kind = st[1], None
            spacings = []
        elif header and current is not None and st == ['END', current]:
            if kind == 'ROUTING':
                if not spacings:
                    raise Unparsed(f"routing layer {current} has no spacing")
                layers.append(current)
                clearance[current] = max(spacings)
            current = None
        elif current is not None:
            if st[0] == 'TYPE':
                kind = st[1]
            elif st[0] == 'SPACING' and len(st) == 2:
                spacings.append(nm(st[1]))
            elif st[0] == 'SPACINGTABLE':
                # PARALLELRUNLENGTH l1 .. ln WIDTH w s1 .. sn WIDTH ...
                if 'PARALLELRUNLENGTH' not in st or 'WIDTH' not in st:
                    raise Unparsed(f"spacing table of {current}: {' '.join(st)}")
                rows = ' '.join(st).split(' WIDTH ')[1:]
                for row in rows:
                    values = row.split()[1:]
                    spacings += [nm(v) for v in values]
    return layers, clearance


def read_def(path):
    """Die box and the placement blockages."""
    die = None
    blockages = []
    text = open(path).read()
    m = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not m:
        raise Unparsed("DEF without UNITS DISTANCE MICRONS")
    scale = DB / int(m.group(1))
    m = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    if not m:
        raise Unparsed("DEF without a rectangular DIEAREA")
    die = tuple(round(int(v) * scale) for v in m.groups())
    m = re.search(r'^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES', text, re.M | re.S)
    if m:
        for line in m.group(1).splitlines():
            b = re.match(r'\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', line)
            if b:
                blockages.append(tuple(round(int(v) * scale) for v in b.groups()))
            elif not re.match(r'\s*- LAYER \S+ RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;', line):
                raise Unparsed(f"DEF blockage line: {line.strip()}")
    return die, blockages


def read_lef(path):
    """Size, pins (name, use, shapes by layer) and obstructions by layer of the one macro in the file."""
    sts = statements(open(path).read())
    sts.append((['<end of file>'], True))
    macro = None
    size = None
    pins = {}
    obstructions = {}

    def head(i, *tokens):
        """Statement i is the header made of these tokens."""
        return sts[i][1] and sts[i][0] == list(tokens)

    def shapes(i, target):
        layer = None
        while not head(i, 'END'):
            st, header = sts[i]
            if header:
                raise Unparsed(f"section line among shapes: {' '.join(st)}")
            if st[0] == 'LAYER' and len(st) == 2:
                layer = st[1]
            elif st[0] == 'RECT' and layer and len(st) == 5:
                x0, y0, x1, y1 = map(nm, st[1:])
                target.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif st[0] == 'POLYGON' and layer and len(st) >= 9 and len(st) % 2 == 1:
                values = list(map(nm, st[1:]))
                target.setdefault(layer, []).extend(polygon_boxes(list(zip(values[0::2], values[1::2]))))
            else:
                raise Unparsed(f"shape statement: {' '.join(st)}")
            i += 1
        return i + 1

    i = 0
    while not head(i, '<end of file>'):
        st, header = sts[i]
        if not header and st[0] in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
            i += 1
        elif head(i, 'UNITS'):
            if sts[i + 1][0] != ['DATABASE', 'MICRONS', str(DB)] or not head(i + 2, 'END', 'UNITS'):
                raise Unparsed(f"UNITS section other than DATABASE MICRONS {DB}")
            i += 3
        elif head(i, 'END', 'LIBRARY'):
            i += 1
        elif header and st[0] == 'MACRO' and len(st) == 2 and macro is None:
            macro = st[1]
            i += 1
            while not head(i, 'END', macro):
                st, header = sts[i]
                if not header and st[0] in ('FOREIGN', 'CLASS', 'ORIGIN', 'SYMMETRY'):
                    i += 1
                elif not header and st[0] == 'SIZE' and len(st) == 4 and st[2] == 'BY':
                    size = (nm(st[1]), nm(st[3]))
                    i += 1
                elif header and st[0] == 'PIN' and len(st) == 2:
                    name = st[1]
                    pin = {'use': 'SIGNAL', 'shapes': {}}
                    i += 1
                    while not head(i, 'END', name):
                        st, header = sts[i]
                        if not header and st[0] == 'USE' and len(st) == 2:
                            pin['use'] = st[1]
                            i += 1
                        elif not header and (st[0] in ('DIRECTION', 'SHAPE') or st[0].startswith('ANTENNA')):
                            i += 1
                        elif head(i, 'PORT'):
                            i = shapes(i + 1, pin['shapes'])
                        else:
                            raise Unparsed(f"pin {name}: {' '.join(st)}")
                    pins[name] = pin
                    i += 1
                elif head(i, 'OBS'):
                    i = shapes(i + 1, obstructions)
                else:
                    raise Unparsed(f"macro statement: {' '.join(st)}")
            i += 1
        else:
            raise Unparsed(f"statement: {' '.join(st)}")
    if macro is None or size is None:
        raise Unparsed("no macro with a size")
    return macro, size, pins, obstructions


def bands(a, b):
    """Yield (y0, y1, intervals of a, intervals of b) for each band between the y edges of both box lists."""
    ys = sorted({y for box in a + b for y in (box[1], box[3])})
    a = sorted(a, key=lambda r: r[1])
    b = sorted(b, key=lambda r: r[1])
    ia = ib = 0
    active_a, active_b = [], []
    for y0, y1 in zip(ys, ys[1:]):
        while ia < len(a) and a[ia][1] <= y0:
            active_a.append(a[ia])
            ia += 1
        while ib < len(b) and b[ib][1] <= y0:
            active_b.append(b[ib])
            ib += 1
        active_a = [r for r in active_a if r[3] > y0]
        active_b = [r for r in active_b if r[3] > y0]
        yield y0, y1, merge([(r[0], r[2]) for r in active_a]), merge([(r[0], r[2]) for r in active_b])


def merge(intervals):
    out = []
    for x0, x1 in sorted(intervals):
        if out and x0 <= out[-1][1]:
            out[-1][1] = max(out[-1][1], x1)
        else:
            out.append([x0, x1])
    return out


def minus(ia, ib):
    """Intervals of ia not in ib."""
    out = []
    for x0, x1 in ia:
        for c0, c1 in ib:
            if c1 <= x0 or c0 >= x1:
                continue
            if c0 > x0:
                out.append((x0, c0))
            x0 = max(x0, c1)
        if x0 < x1:
            out.append((x0, x1))
    return out


def first_point(a, b, mode):
    """First point (x, y) in nm of a-b (mode 'minus') or a&b (mode 'and'), or None when that is empty."""
    for y0, y1, ia, ib in bands(a, b):
        pieces = minus(ia, ib) if mode == 'minus' else minus(ia, minus(ia, ib))
        if pieces:
            return (pieces[0][0], y0)
    return None


def at(point):
    return f"({point[0] / DB:g}, {point[1] / DB:g}) um"


def bloat(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--layers', nargs='+', required=True, help='routing layers the block obstructs')
    args = parser.parse_args()

    try:
        routing, clearance = read_tech(args.tech_lef)
        die, blockages = read_def(args.def_file)
        macro, size, pins, obstructions = read_lef(args.lef)
    except (Unparsed, OSError, IndexError) as error:
        print(f"FAIL  unparsed input: {error}")
        return 1

    failures = []

    def fail(case, detail):
        failures.append(case)
        print(f"FAIL  {case}: {detail}")

    for layer in args.layers:
        if layer not in routing:
            print(f"FAIL  unparsed input: {layer} is not a routing layer of the technology LEF")
            return 1
    if len(blockages) != 1:
        print(f"FAIL  unparsed input: the DEF has {len(blockages)} placement blockages, expected the keep-out alone")
        return 1
    keepout = blockages[0]
    if die[:2] != (0, 0) or size != die[2:]:
        fail('size', f"LEF size {size} nm differs from the DEF's die {die}")
    block = [(x0, y0, x1, y1) for x0, y0, x1, y1 in
             [(die[0], die[1], die[2], keepout[1]), (die[0], keepout[1], keepout[0], die[3]),
              (keepout[2], keepout[1], die[2], die[3]), (die[0], keepout[3], die[2], die[3])]
             if x0 < x1 and y0 < y1]
    print(f"abstract: {macro}, die {at(die[:2])} to {at(die[2:])}, keep-out {at(keepout[:2])} to {at(keepout[2:])}, "
          f"{len(pins)} pins")

    # pin shapes by layer, and reach from the die's edge
    pin_shapes = {}
    for name, pin in pins.items():
        for layer, boxes in pin['shapes'].items():
            pin_shapes.setdefault(layer, []).extend((name, box) for box in boxes)
    for name, pin in sorted(pins.items()):
        if not pin['shapes']:
            fail('pin not reachable', f"{name} has no shape")
            continue
        for layer, boxes in pin['shapes'].items():
            if layer not in clearance:
                fail('pin not reachable', f"{name} on {layer}, not a routing layer")
                continue
            halo = [bloat(box, clearance[layer]) for box in boxes]
            point = first_point(halo, obstructions.get(layer, []), 'and')
            if point:
                fail('pin not reachable', f"{name} has an obstruction on {layer} within {clearance[layer] / DB:g} um "
                                          f"at {at(point)}")
        if pin['use'] not in ('POWER', 'GROUND'):
            edge = [box for boxes in pin['shapes'].values() for box in boxes
                    if (box[0] == die[0] or box[2] == die[2] or box[1] == die[1] or box[3] == die[3])
                    and first_point([box], [keepout], 'and') is None]
            if not edge:
                fail('pin not reachable', f"{name} has no shape at the die's edge outside the keep-out")

    # the keep-out, the die and the layers outside the block's
    for layer, boxes in sorted(obstructions.items()):
        if layer == 'OVERLAP':
            continue
        point = first_point(boxes, [keepout], 'and')
        if point:
            fail('keep-out obstructed', f"{layer} at {at(point)}")
        point = first_point(boxes, [die], 'minus')
        if point:
            fail('outside the die', f"{layer} at {at(point)}")
        if layer in routing and layer not in args.layers:
            fail('free layer obstructed', f"{layer} is the chip's and has {len(boxes)} obstructions")

    # the block's area on each of its layers, less each pin's clearance
    for layer in args.layers:
        halos = [bloat(box, clearance[layer]) for _, box in pin_shapes.get(layer, [])]
        expected = [(x0, y0, x1, y1) for y0, y1, ia, ib in bands(block, halos) for x0, x1 in minus(ia, ib)]
        point = first_point(expected, obstructions.get(layer, []), 'minus')
        if point:
            fail('block area free', f"{layer} at {at(point)}")
        else:
            print(f"abstract: {layer} obstructed over the block but for {len(halos)} pin shapes, each cleared by "
                  f"{clearance[layer] / DB:g} um")

    # the OVERLAP outline
    overlap = obstructions.get('OVERLAP', [])
    if not overlap:
        fail('overlap outline', "no OVERLAP shape")
    else:
        point = first_point(block, overlap, 'minus') or first_point(overlap, block, 'minus')
        if point:
            fail('overlap outline', f"differs from the die less the keep-out at {at(point)}")
        else:
            print(f"abstract: OVERLAP outline equals the die less the keep-out")

    if failures:
        print(f"abstract check: {len(failures)} failures")
        return 1
    print("abstract check: passed")
    return 0


if __name__ == '__main__':
    sys.exit(main())
