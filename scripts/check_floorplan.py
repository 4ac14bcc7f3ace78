#!/usr/bin/env python3
"""Check a placed DEF of trk_core against the floorplan and scan targets in flow/settings.tcl."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {tech_lef cell_lef netlist start_utilization core_margin keepout_size macro_channel
              network_density network_fill_limit fence_fill_limit pin_layer scan_chains dsp_chains chain_balance scan_data_pin} {
  puts "var $name [set $name]"
}
puts "var sram_lefs $sram_lefs"
puts "var signal_layers $signal_layers"
puts "var blocked_layers $blocked_layers"
puts "var scan_kinds [dict values $scan_twins]"
foreach {edge wrappers facing} $macro_rows { puts "row $edge $facing $wrappers" }
foreach {edge side wrapper patterns} $pin_groups { puts "pins $edge $side $wrapper $patterns" }
"""

# Where each side of a master goes under a DEF orientation
TURNED = {
    "N": dict(south="south", north="north", west="west", east="east"),
    "FS": dict(south="north", north="south", west="west", east="east"),
    "FN": dict(south="south", north="north", west="east", east="west"),
    "S": dict(south="north", north="south", west="east", east="west"),
    "W": dict(south="east", north="west", west="south", east="north"),
    "E": dict(south="west", north="east", west="north", east="south"),
    "FW": dict(south="west", north="east", west="south", east="north"),
    "FE": dict(south="east", north="west", west="north", east="south"),
}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, what, detail=""):
        if condition:
            self.passed += 1
            print(f"ok    {what}" + (f" ({detail})" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL  {what}" + (f" ({detail})" if detail else ""))


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP, capture_output=True,
                            text=True, check=True)
    settings = {"rows": [], "pins": []}
    for line in result.stdout.splitlines():
        kind, *words = line.split()
        if kind == "var":
            settings[words[0]] = words[1:]
        elif kind == "row":
            settings["rows"].append((words[0], words[1], words[2:]))
        elif kind == "pins":
            settings["pins"].append((words[0], words[1], words[2], words[3:]))
    return settings


def read_lef(paths, masters):
    """Size, class and pins of each macro in the LEF files, in microns."""
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = dict(direction=direction.group(1) if direction else "INPUT",
                                          use=use.group(1) if use else "SIGNAL", rects=rects)
            masters[name] = dict(width=float(size.group(1)), height=float(size.group(2)),
                                 kind=kind.group(1) if kind else "CORE", pins=pins)
    return masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = def_sections(text)
    layout = dict(units=units, die=die, components={}, pins={}, nets={}, blockages=[], regions={}, groups={},
                  special=[])
    for entry in sections.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        layout["components"][match.group(1)] = dict(
            master=match.group(2), placed=bool(place),
            x=float(place.group(2)) / units if place else None, y=float(place.group(3)) / units if place else None,
            orient=place.group(4) if place else None)
    for entry in sections.get("PINS", []):
        name = re.match(r"- (\S+)", entry).group(1)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", port)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place:
                    px, py = float(place.group(1)), float(place.group(2))
                    shapes.append((layer, (px + int(x0)) / units, (py + int(y0)) / units,
                                   (px + int(x1)) / units, (py + int(y1)) / units))
        layout["pins"][name] = shapes
    for entry in sections.get("BLOCKAGES", []):
        layer = re.search(r"LAYER (\S+)", entry)
        box = [float(v) / units for v in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()]
        layout["blockages"].append(("PLACEMENT" if "PLACEMENT" in entry else layer.group(1), box))
    for entry in sections.get("REGIONS", []):
        name = re.match(r"- (\S+)", entry).group(1)
        corners = [float(v) / units for v in re.findall(r"\( (-?\d+) (-?\d+) \)", entry) for v in v]
        if not corners or len(corners) % 4:
            raise ValueError(f"region {name} has no whole boxes: {entry.strip()}")
        layout["regions"][name] = [corners[i:i + 4] for i in range(0, len(corners), 4)]
    for entry in sections.get("GROUPS", []):
        words = entry.split()
        members = [w for w in words[2:] if not w.startswith("+")]
        region = re.search(r"\+ REGION (\S+)", entry)
        layout["groups"][words[1]] = dict(members=members, region=region.group(1) if region else words[1])
    for entry in sections.get("NETS", []):
        name = re.match(r"- (\S+)", entry).group(1)
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        layers = re.findall(r"(?:ROUTED|NEW) (\S+)", entry)
        layout["nets"][name] = dict(terms=terms, layers=layers)
    for entry in sections.get("SPECIALNETS", []):
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+[^\n]*)", entry):
            points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", rest)]
            width = float(rest.split()[0]) / units
            layout["special"].append((layer, width, points, rest))
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_side(master):
    """The edge of a master's outline along which all its signal pins lie."""
    rects = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    distance = dict(
        south=max(r[1] for r in rects), north=max(master["height"] - r[3] for r in rects),
        west=max(r[0] for r in rects), east=max(master["width"] - r[2] for r in rects))
    return min(distance, key=distance.get)


def netlist_cells(path):
    """Leaf cells of a structural netlist, counted across its modules from the top down."""
    text = Path(path).read_text()
    modules = {m.group(1): m.group(2) for m in re.finditer(r"^module (\S+?)\s*\((.*?)^endmodule", text, re.S | re.M)}
    instances = {name: re.findall(r"^[ \t]+([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", body, re.M)
                 for name, body in modules.items()}
    tops = set(modules) - {kind for body in instances.values() for kind, _ in body}
    counts = {}

    def walk(module, times):
        for kind, _ in instances[module]:
            if kind in modules:
                walk(kind, times)
            else:
                counts[kind] = counts.get(kind, 0) + times

    for top in tops:
        walk(top, 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", help="synthesized netlist for the starting utilization; default the settings'")
    parser.add_argument("--no-scan", action="store_true", help="the DEF is from before the scan stitch")
    args = parser.parse_args()

    checks = Checks()
    settings = read_settings(args.settings)
    masters = read_lef([settings["tech_lef"][0], settings["cell_lef"][0], *settings["sram_lefs"]], {})
    layout = read_def(args.def_file)
    components = layout["components"]
    die = layout["die"]
    margin_x, margin_y = map(float, settings["core_margin"])
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    keepout_size = float(settings["keepout_size"][0])
    keepout = [die[2] - keepout_size, die[3] - keepout_size, die[2], die[3]]

    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    checks.expect(not unknown, "every component has a LEF master", ", ".join(unknown[:5]))
    unplaced = [name for name, c in components.items() if not c["placed"]]
    checks.expect(not unplaced, "every component is placed", ", ".join(unplaced[:5]))
    if unknown or unplaced:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    # Starting utilization from the synthesized netlist
    netlist = Path(args.netlist or settings["netlist"][0])
    checks.expect(netlist.exists(), "synthesized netlist is there", str(netlist))
    if netlist.exists():
        counts = netlist_cells(netlist)
        missing = sorted(set(counts) - set(masters))
        checks.expect(not missing, "every netlist cell has a LEF master", ", ".join(missing[:5]))
        area = sum(masters[k]["width"] * masters[k]["height"] * n for k, n in counts.items() if k in masters)
        keepout_in_core = (keepout_size - margin_x) * (keepout_size - margin_y)
        core_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_in_core
        start = area / core_area
        target = float(settings["start_utilization"][0])
        checks.expect(abs(start - target) <= 0.005, "starting utilization",
                      f"{100 * start:.2f}% of the core less the keep-out, target {100 * target:.0f}%")
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components.values())
    print(f"info  placed utilization {100 * placed_area / ((core[2] - core[0]) * (core[3] - core[1])):.1f}% "
          f"of the core, with scan, repair and tie cells")

    # Keep-out
    inside = [name for name, c in components.items() if overlaps(component_box(c, masters), keepout)]
    checks.expect(not inside, "no component in the keep-out", ", ".join(inside[:5]))
    blocked = {layer for layer, box in layout["blockages"] if box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    needed = {"PLACEMENT", *settings["blocked_layers"]}
    checks.expect(needed <= blocked, "keep-out blocked for placement and on every layer",
                  "missing " + ", ".join(sorted(needed - blocked)) if needed - blocked else "")
    straps = [layer for layer, width, points, _ in layout["special"] if any(
        keepout[0] - width / 2 < x < keepout[2] + width / 2 and keepout[1] - width / 2 < y < keepout[3] + width / 2
        for x, y in points)]
    checks.expect(not straps, "no supply wire in the keep-out", ", ".join(sorted(set(straps))))
    pins_in = [name for name, shapes in layout["pins"].items() for s in shapes if overlaps(s[1:], keepout)]
    checks.expect(not pins_in, "no pin in the keep-out", ", ".join(pins_in[:5]))

    # Layers
    allowed = set(settings["signal_layers"])
    high = sorted({layer for net in layout["nets"].values() for layer in net["layers"] if layer not in allowed})
    checks.expect(not high, "signal wires only on " + "-".join([settings["signal_layers"][0], settings["signal_layers"][-1]]),
                  ", ".join(high))
    signal_pins = {name: shapes for name, shapes in layout["pins"].items() if name not in ("VDD", "VSS")}
    high = sorted({s[0] for shapes in signal_pins.values() for s in shapes if s[0] not in allowed})
    checks.expect(not high, "signal pins only on signal layers", ", ".join(high))
    top = [name for name, shapes in layout["pins"].items() for s in shapes if s[0] == "TopMetal2"]
    top += [layer for layer, _, _, rest in layout["special"] if layer == "TopMetal2" or "TopVia2" in rest or "via6_7" in rest]
    checks.expect(not top, "nothing on TopMetal2", ", ".join(top[:5]))

    # Macros: orientation, rows, edges
    def macro(wrapper):
        found = [n for n, c in components.items() if n.startswith(wrapper + "/") and masters[c["master"]]["kind"] == "BLOCK"]
        return found[0] if len(found) == 1 else None

    for edge, facing, wrappers in settings["rows"]:
        for wrapper in wrappers:
            name = macro(wrapper)
            checks.expect(name is not None, f"one macro inside {wrapper}")
            if name is None:
                continue
            component = components[name]
            side = TURNED[component["orient"]][pin_side(masters[component["master"]])]
            checks.expect(side == facing, f"{name} pins face {facing}", f"{component['orient']}, pins to the {side}")
            box = component_box(component, masters)
            flush = dict(south=box[1] - core[1], north=core[3] - box[3], west=box[0] - core[0], east=core[2] - box[2])[edge]
            checks.expect(abs(flush) < 1e-3, f"{name} flush with the {edge} core edge", f"{flush:.3f} um off")
            on_grid = all(abs(v * 200 - round(v * 200)) < 1e-6 for v in (component["x"], component["y"]))
            checks.expect(on_grid, f"{name} on the manufacturing grid")
            checks.expect(not overlaps(box, keepout), f"{name} clear of the keep-out")
    macros = [n for n, c in components.items() if masters[c["master"]]["kind"] == "BLOCK"]
    channel = float(settings["macro_channel"][0])
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = component_box(components[first], masters), component_box(components[second], masters)
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            checks.expect(gap >= channel - 1e-3, f"{channel:.0f} um between {first} and {second}", f"{gap:.1f} um")

    # Pins by side
    bank_boxes = {w: component_box(components[macro(w)], masters) for _, _, ws in settings["rows"] for w in ws if macro(w)}
    for edge, side, wrapper, patterns in settings["pins"]:
        names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p.replace("[", "[[]")) for p in patterns)]
        checks.expect(bool(names), f"pins {' '.join(patterns)} exist")
        edge_x = die[0] if edge == "west" else die[2]
        bank = bank_boxes.get(wrapper)
        wrong = []
        for name in names:
            for layer, x0, y0, x1, y1 in signal_pins[name] or [("none", 0, 0, 0, 0)]:
                y = (y0 + y1) / 2
                beside = bank and ((side == "above" and y > bank[3]) or (side == "below" and y < bank[1]))
                if layer != settings["pin_layer"][0] or not (x0 <= edge_x <= x1) or not beside or y >= keepout[1]:
                    wrong.append(f"{name} on {layer} at ({x0:.1f}, {y:.1f})")
        checks.expect(not wrong, f"pins {' '.join(patterns)} on the {edge} edge, {side} {wrapper}, on {settings['pin_layer'][0]}",
                      "; ".join(wrong[:3]))

    # Network region and unit fences: fill of their boxes, and every member inside
    boxes_of_cells = [component_box(c, masters) for c in components.values() if c["placed"]]
    for name, group in layout["groups"].items():
        boxes = layout["regions"].get(group["region"])
        if boxes is None:
            continue
        region_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        members = [m for m in group["members"] if m in components]
        member_area = sum(masters[components[m]["master"]]["width"] * masters[components[m]["master"]]["height"]
                          for m in members)
        total = sum((min(b[2], box[2]) - max(b[0], box[0])) * (min(b[3], box[3]) - max(b[1], box[1]))
                    for box in boxes for b in boxes_of_cells if overlaps(b, box))
        limit = float(settings["network_fill_limit" if name == "network" else "fence_fill_limit"][0])
        checks.expect(total / region_area <= limit, f"region {name} filled to {100 * limit:.0f}% at most",
                      f"{len(members)} members at {100 * member_area / region_area:.1f}%, all cells "
                      f"{100 * total / region_area:.1f}% of {region_area:.0f} um2 in {len(boxes)} boxes")
        outside = [m for m in members
                   if not any(overlaps(component_box(components[m], masters), box) for box in boxes)]
        checks.expect(not outside, f"members of {name} inside their region", ", ".join(outside[:5]))

    # Scan chains
    if not args.no_scan:
        check_chains(checks, settings, layout, masters)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def check_chains(checks, settings, layout, masters):
    components = layout["components"]
    net_of = {}
    for net, entry in layout["nets"].items():
        for inst, pin in entry["terms"]:
            net_of[(inst, pin)] = net
    scan_kinds = set(settings["scan_kinds"])
    scan_data = settings["scan_data_pin"][0]

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def is_buffer(inst):
        return re.search(r"_buf_|_inv_|_dlygate", components[inst]["master"]) is not None

    def output_net(inst):
        for pin, info in masters[components[inst]["master"]]["pins"].items():
            if info["direction"] == "OUTPUT" and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def buffered(net):
        """The net and every net behind buffers and inverters on it, with the other loads."""
        nets, loads, frontier = [], [], [net]
        while frontier:
            current = frontier.pop()
            nets.append(current)
            for inst, pin in layout["nets"][current]["terms"]:
                if inst == "PIN" or direction(inst, pin) != "INPUT":
                    continue
                if is_buffer(inst) and output_net(inst):
                    frontier.append(output_net(inst))
                else:
                    loads.append((inst, pin))
        return nets, loads

    def scan_out_of(net):
        nets, _ = buffered(net)
        ports = [p for n in nets for i, p in layout["nets"][n]["terms"] if i == "PIN" and p.startswith("scan_out")]
        return ports[0] if ports else None

    def follow(net):
        """The next scan data pin, or the scan output that a gate on this net drives."""
        nets, loads = buffered(net)
        scan = [(i, p) for i, p in loads if components[i]["master"] in scan_kinds and p == scan_data]
        gates = [scan_out_of(output_net(i)) for i, _ in loads if output_net(i) and scan_out_of(output_net(i))]
        if len(scan) + len(gates) != 1:
            return ("branch" if scan or gates else "lost", scan + gates)
        return ("flop", scan) if scan else ("port", gates)

    chains = []
    seen = set()
    for index in range(int(settings["scan_chains"][0])):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        length = 0
        end = "a port with no net" if net is None else None
        while net is not None:
            kind, found = follow(net)
            if kind == "flop":
                inst = found[0][0]
                if inst in seen:
                    end = f"loops back at {inst}"
                    break
                seen.add(inst)
                length += 1
                net = net_of.get((inst, "Q"))
                if net is None:
                    end = f"{inst} with no net on Q"
            elif kind == "port":
                end = found[0]
                break
            else:
                end = f"{kind} after {length} flops"
                break
        chains.append(length)
        checks.expect(end == f"scan_out[{index}]", f"chain {index} runs from {port} to scan_out[{index}]",
                      f"{length} flops, ends at {end}")
    flops = [n for n, c in components.items() if c["master"] in scan_kinds]
    stray = [n for n in flops if n not in seen]
    checks.expect(not stray, f"every scan flop in a chain ({len(flops)})", ", ".join(stray[:5]))
    dsp = chains[: int(settings["dsp_chains"][0])]
    balance = float(settings["chain_balance"][0])
    checks.expect(bool(dsp) and min(dsp) > 0 and max(dsp) <= (1 + balance) * min(dsp),
                  f"dsp_clk chains balanced within {100 * balance:.0f}%", " ".join(map(str, chains)))


if __name__ == "__main__":
    sys.exit(main())
