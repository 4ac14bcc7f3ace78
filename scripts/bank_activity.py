#!/usr/bin/env python3
"""Register banks of trk_core: their flops and power in the layout, a load monitor for the simulator, and the table."""

import argparse
import csv
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

FLOP_CELL = re.compile(r"^sg13g2_(s?df\w*|dl[hl]r?q?)_\d+$")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_NAMES = ("clkbuf", "clkload")
BUFFER_PINS = (("X", "A"), ("Y", "A"))
# The layout copies a bank gate so that each copy drives one leaf of its registers; a copy stands for its gate
GATE_COPY = re.compile(r"^(.*)_copy\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP_NAME = re.compile(r"^(.*?)(\$_\w+_)$")
# Spare flip-flops of the layout (specification, section Spare cells): no RTL register, data input tied, so they
# load nothing at the workload; they are counted apart and belong to no bank
SPARE_NAME = re.compile(r"^spare_\d+_")
TRAILING_INDEX = re.compile(r"^(.*)\[(\d+)\]$")
INDEX = re.compile(r"\[\d+\]")

MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TYPE_WORD = r"(?:logic|reg|bit|int|integer|\w+_t)"

MONITOR = "bank_monitor"
REPORT_BANK = re.compile(rf"^{MONITOR}: bank (\d+) (\S+) bits (\d+) of (\d+) edges (\d+) loads (\d+)$")
REPORT_CLOCK = re.compile(rf"^{MONITOR}: clock (\w+) edges (\d+) in reset (\d+)$")
REPORT_GATE = re.compile(rf"^{MONITOR}: gate (\d+) (\S+) edges (\d+) extra (\d+)$")
REPORT_END = re.compile(rf"^{MONITOR}: end ([0-9.]+) ns banks (\d+) gates (\d+)$")
REPORT_WINDOW = re.compile(rf"^{MONITOR}: window of (\d+) ns closed$")


def fail(message):
    print(f"bank_activity: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


# Netlist

def read_netlist(path):
    instances = {}
    for match in INSTANCE.finditer(read_text(path)):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"no cell instances in {path}")
    return instances


def clock_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if GATE_CELL.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (GATE_COPY.sub(r"\1", name), "CLK", True)
        elif BUFFER_CELL.match(cell):
            for output, source in BUFFER_PINS:
                if output in pins and source in pins:
                    drivers[pins[output]] = (name, source, False)
    return drivers


def trace_clock(net, instances, drivers, ports):
    """Walk from a clock pin's net back to a port: the gates passed, outermost first, and the leaf buffer."""
    gates = []
    first = drivers.get(net, ("",))[0]
    leaf = first if first.startswith(CLOCK_NAMES) else None
    inverted = False
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        name, source, is_gate = drivers[net]
        if is_gate:
            gates.insert(0, name)
        else:
            inverted ^= instances[name][0].startswith("sg13g2_inv")
        net = instances[name][1][source]
    return dict(root=net, gates=gates, leaf=leaf, inverted=inverted)


def read_power(path):
    power = {}
    for row in csv.DictReader(read_text(path).splitlines(), delimiter="\t"):
        try:
            power[row["instance"]] = dict(cell=row["cell"], internal=float(row["internal_w"]),
                                          switching=float(row["switching_w"]), leakage=float(row["leakage_w"]),
                                          total=float(row["total_w"]))
        except (KeyError, TypeError, ValueError):
            fail(f"a row of {path} cannot be read: {row}")
    if not power:
        fail(f"{path} has no rows")
    return power


# RTL hierarchy

def read_rtl(paths):
    modules = {}
    for path in paths:
        for name, body in MODULE.findall(COMMENT.sub(" ", read_text(path))):
            modules[name] = body
    return modules


def skip_parens(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    return len(text)


def module_instances(body, known):
    found = {}
    for match in re.finditer(r"\b(\w+)\s*(?=#|\w)", body):
        kind = match.group(1)
        if kind not in known:
            continue
        position = match.end()
        if body.startswith("#", position):
            opening = body.find("(", position)
            if opening < 0:
                continue
            position = skip_parens(body, opening)
        instance = re.match(r"\s*(\w+)\s*\(", body[position:])
        if instance:
            found[instance.group(1)] = kind
    return found


def declaration(body, name):
    """None when the module declares no variable of this name, else whether it has unpacked dimensions."""
    pattern = rf"\b{TYPE_WORD}\b[^;()=]*?(?<![.\w]){re.escape(name)}\b\s*(\[)?"
    for match in re.finditer(pattern, body):
        return bool(match.group(1))
    return None


def resolve(path, element, modules, top):
    """Hierarchical RTL name of a register below the DUT, or the reason there is none."""
    module = top
    names = []
    for segment in [part for part in path.split("/") if part]:
        scopes = segment.split(".")
        body = modules[module]
        for label in scopes[:-1]:
            if not re.search(rf":\s*{re.escape(INDEX.sub('', label))}\b", body):
                return None, f"no block {label} in module {module}"
        instance = INDEX.sub("", scopes[-1])
        children = module_instances(body, modules.keys())
        if instance not in children:
            return None, f"no instance {instance} in module {module}"
        module = children[instance]
        names.append(segment)
    scopes = element.split(".")
    body = modules[module]
    for label in scopes[:-1]:
        if not re.search(rf":\s*{re.escape(INDEX.sub('', label))}\b", body):
            return None, f"no block {label} in module {module}"
    variable = INDEX.sub("", scopes[-1])
    unpacked = declaration(body, variable)
    if unpacked is None:
        return None, f"no variable {variable} in module {module}"
    return dict(name=".".join(names + [element]), unpacked=unpacked), None


# Banks from the netlist

def bank_key(register):
    match = TRAILING_INDEX.match(register)
    element, bit = (match.group(1), int(match.group(2))) if match else (register, None)
    return INDEX.sub("[*]", element), element, bit


def gate_name(instance):
    return instance[:-len("/u_cell")] if instance.endswith("/u_cell") else instance


def list_banks(arguments):
    instances = read_netlist(arguments.netlist)
    power = read_power(arguments.power) if arguments.power else None
    modules = read_rtl(arguments.rtl)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the RTL")
    ports = set(arguments.clock)
    drivers = clock_drivers(instances)

    # flops and their clocks
    # A register whose flops hang behind several clock gates becomes one bank per gate, named after the gate.
    zero = dict(internal=0.0, switching=0.0, total=0.0)
    clock_of = {}
    chains = defaultdict(set)
    spares = []
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        if SPARE_NAME.match(name):
            spares.append(name)
            continue
        match = FLOP_NAME.match(name)
        if not match:
            fail(f"flop {name} is not named after an RTL register")
        path, _, register = match.group(1).rpartition("/")
        clock = trace_clock(pins.get("CLK", ""), instances, drivers, ports)
        if clock is None:
            fail(f"the clock of {name} reaches no clock port")
        clock_of[name] = clock
        chains[(path, bank_key(register)[0])].add((clock["root"], tuple(clock["gates"])))
    banks = {}
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell) or SPARE_NAME.match(name):
            continue
        match = FLOP_NAME.match(name)
        if not match:
            fail(f"flop {name} is not named after an RTL register")
        register_path = match.group(1)
        path, _, register = register_path.rpartition("/")
        base, element, bit = bank_key(register)
        clock = clock_of[name]
        if clock["inverted"]:
            fail(f"{name} sits on an inverted clock, which the monitor does not sample")
        if power is not None and name not in power:
            fail(f"flop {name} is missing from {arguments.power}")
        key = f"{path}/{base}" if path else base
        if len(chains[(path, base)]) > 1:
            if not clock["gates"]:
                fail(f"register {key} hangs partly on its free clock and partly behind gates")
            gate = gate_name(clock["gates"][-1])
            key += "@" + (gate[len(path) + 1:] if path and gate.startswith(path + "/") else gate)
        flop_power = power[name] if power is not None else zero
        bank = banks.setdefault(key, dict(name=key, unit=path.split("/")[0] if path else "(top level)", path=path,
                                          register=base, root=clock["root"], gates=clock["gates"], flops=[],
                                          elements=[]))
        if (bank["root"], bank["gates"]) != (clock["root"], clock["gates"]):
            fail(f"bank {key} spans two clocks: {bank['root']} {bank['gates']} and {clock['root']} {clock['gates']}")
        bank["flops"].append(dict(instance=name, element=element, bit=bit, cell=cell,
                                  leaf=clock["leaf"], internal=flop_power["internal"],
                                  switching=flop_power["switching"], total=flop_power["total"]))
        if element not in bank["elements"]:
            bank["elements"].append(element)
    if not banks:
        fail(f"no flops of the kit's register cells in {arguments.netlist}")

    # leaf buffers shared by their sinks
    sinks = defaultdict(list)
    clock_nets = {instances[name][1].get("X"): name for name in instances
                  if name.startswith(CLOCK_NAMES) and "X" in instances[name][1]}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net in clock_nets and clock_nets[net] != name:
                sinks[clock_nets[net]].append((name, pin))
    leaf_share = {}
    if power is None:
        power = {}
        sinks = {}
    for buffer, loads in sinks.items():
        if buffer not in power:
            fail(f"clock buffer {buffer} is missing from {arguments.power}")
        if not any(name.startswith(CLOCK_NAMES) for name, _ in loads):
            leaf_share[buffer] = power[buffer]["total"] / len(loads)
    for bank in banks.values():
        for flop in bank["flops"]:
            flop["leaf_w"] = leaf_share.get(flop["leaf"], 0.0)

    # clock network
    network = dict(leaf_to_flops=0.0, leaf_to_other=0.0, trunk=0.0, gates=0.0)
    for name, row in power.items():
        if GATE_CELL.match(row["cell"]):
            network["gates"] += row["total"]
        elif name.startswith(CLOCK_NAMES):
            if name in leaf_share:
                flops = sum(1 for load, _ in sinks[name] if FLOP_CELL.match(instances[load][0]))
                network["leaf_to_flops"] += leaf_share[name] * flops
                network["leaf_to_other"] += leaf_share[name] * (len(sinks[name]) - flops)
            else:
                network["trunk"] += row["total"]
    gates = {}
    for name, (cell, pins) in sorted(instances.items()):
        if GATE_CELL.match(cell):
            clock = trace_clock(pins.get("CLK", ""), instances, drivers, ports)
            if clock is None:
                fail(f"the clock of gate {name} reaches no clock port")
            original = GATE_COPY.sub(r"\1", name)
            if original != name:
                if original not in instances:
                    fail(f"gate copy {name} has no gate {original}")
                continue
            gates[name] = dict(name=gate_name(name), instance=name, root=clock["root"], gates=clock["gates"],
                               power_w=power.get(name, {}).get("total", 0.0))
    for name, (cell, pins) in instances.items():
        original = GATE_COPY.sub(r"\1", name)
        if GATE_CELL.match(cell) and original != name:
            gates[original]["power_w"] += power.get(name, {}).get("total", 0.0)

    # RTL names
    for bank in banks.values():
        bank["flops"].sort(key=lambda flop: (flop["element"], -1 if flop["bit"] is None else flop["bit"]),
                           reverse=True)
        references = []
        bank["reason"] = None
        for element in sorted(bank["elements"], reverse=True):
            reference, reason = resolve(bank["path"], element, modules, arguments.top)
            if reason:
                bank["reason"] = reason
                break
            references.append(reference)
        bank["rtl"] = None if bank["reason"] else references
        del bank["elements"]

    ordered = sorted(banks.values(), key=lambda bank: bank["name"])
    result = dict(netlist=arguments.netlist, power=arguments.power, clocks=arguments.clock, network=network,
                  gates=sorted(gates.values(), key=lambda gate: gate["name"]), banks=ordered, spares=sorted(spares))
    write(arguments.output, json.dumps(result, indent=1) + "\n")
    flops = sum(len(bank["flops"]) for bank in ordered)
    unresolved = sum(1 for bank in ordered if bank["reason"])
    print(f"bank_activity: {len(ordered)} banks, {flops} flops, {len(gates)} clock gates, "
          f"{unresolved} banks without an RTL name, {len(spares)} spare flops left out of the banks; "
          f"written to {arguments.output}")


# Monitor

def read_banks(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not a bank list: {error}")


def escaped(scope, instance, pin):
    return f"{scope}.\\{instance} .{pin}"


def read_gate_list(path, banks):
    """Gates to check, one a line: the gate's output as INSTANCE/PIN, then the banks it clocks."""
    names = {bank["name"] for bank in banks}
    gates = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 2:
            fail(f"{path} line {number}: a gate output and at least one bank are needed")
        instance, _, pin = words[0].rpartition("/")
        for bank in words[1:]:
            if bank not in names:
                fail(f"{path} line {number}: no bank {bank}")
        gates.append(dict(name=words[0], instance=instance, pin=pin, banks=words[1:]))
    return gates


def write_monitor(arguments):
    listing = read_banks(arguments.banks)
    scope = arguments.scope
    resets = dict(pair.split("=", 1) for pair in arguments.reset)
    for root in listing["clocks"]:
        if root not in resets:
            fail(f"no reset named for clock {root}")
    banks = listing["banks"]
    measured = [(index, bank) for index, bank in enumerate(banks) if bank["rtl"] or arguments.view == "netlist"]

    def clock_of(root, gates):
        if not gates:
            return f"{scope}.{root}"
        if arguments.view == "netlist":
            return escaped(scope, gates[-1], "GCLK")
        return f"{scope}.{gates[-1].replace('/', '.')}.GCLK"

    def whole_of(bank):
        parts = [f"{{>>{{{scope}.{part['name']}}}}}" if part["unpacked"] else f"{scope}.{part['name']}"
                 for part in bank["rtl"]]
        return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"

    def selects(bank):
        return (arguments.view == "rtl" and len(bank["rtl"]) == 1 and not bank["rtl"][0]["unpacked"]
                and all(flop["bit"] is not None for flop in bank["flops"]))

    # The RTL view compares only the bits that the netlist keeps as flops.
    def value_of(index, bank):
        if arguments.view == "netlist":
            return "{" + ", ".join(escaped(scope, flop["instance"], "Q") for flop in bank["flops"]) + "}"
        if not selects(bank):
            return whole_of(bank)
        runs = []
        for bit in sorted((flop["bit"] for flop in bank["flops"]), reverse=True):
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        return "{" + ", ".join(f"whole_{index}[{high}:{low}]" if high != low else f"whole_{index}[{high}]"
                               for high, low in runs) + "}"

    # gates: those of the netlist, each with every bank below it, then the listed ones
    gates = []
    for gate in listing["gates"]:
        below = [bank["name"] for _, bank in measured if gate["instance"] in bank["gates"]]
        if below:
            gates.append(dict(name=gate["name"], clock=clock_of(gate["root"], gate["gates"] + [gate["instance"]]),
                              root=gate["root"], banks=below))
    if arguments.gates:
        by_name = {bank["name"]: bank for _, bank in measured}
        for gate in read_gate_list(arguments.gates, banks):
            missing = [name for name in gate["banks"] if name not in by_name]
            if missing:
                fail(f"gate {gate['name']} clocks banks that are not measured: {' '.join(missing)}")
            roots = {by_name[name]["root"] for name in gate["banks"]}
            if len(roots) != 1:
                fail(f"gate {gate['name']} clocks banks of two clocks")
            if arguments.view == "netlist":
                clock = escaped(scope, gate["instance"], gate["pin"])
            else:
                clock = f"{scope}.{gate['name'].replace('/', '.')}"
            gates.append(dict(name=gate["name"], clock=clock, root=roots.pop(), banks=gate["banks"]))
    index_of = {bank["name"]: index for index, bank in measured}

    lines = [f"// Generated by scripts/bank_activity.py from {arguments.banks}, {arguments.view} view",
             "`timescale 1ns/1ps", "", f"module {MONITOR};", ""]

    # resets and free clocks
    for root in listing["clocks"]:
        reset = f"{scope}.{resets[root]}"
        lines += [f"  // {root} from its reset's first release",
                  f"  bit released_{root} = 1'b0;",
                  f"  longint edges_{root} = 0;",
                  f"  longint reset_edges_{root} = 0;", "",
                  "  initial begin",
                  f"    @(negedge {reset});",
                  f"    @(posedge {reset});",
                  f"    released_{root} = 1'b1;",
                  "  end", "",
                  f"  always @(posedge {scope}.{root})",
                  f"    if (released_{root}) begin",
                  f"      edges_{root}++;",
                  f"      if ({reset} !== 1'b1)",
                  f"        reset_edges_{root}++;",
                  "    end", ""]

    # banks, by the clock they sit on
    lines += ["  // A bank loads at a rising edge when its value differs between the falling edges on either side,",
              "  // where none of its flops moves.", ""]
    clocks = {}
    for index, bank in measured:
        clocks.setdefault((bank["root"], tuple(bank["gates"])), []).append((index, bank))
    clock_of_bank = {}
    for number, ((root, chain), members) in enumerate(clocks.items()):
        clock = clock_of(root, list(chain))
        label = gate_name(chain[-1]) if chain else root
        lines += [f"  // banks on {label}"]
        for index, bank in members:
            clock_of_bank[index] = number
            if arguments.view == "netlist":
                lines += [f"  localparam int WHOLE_{index} = {len(bank['flops'])};"]
            else:
                lines += [f"  localparam int WHOLE_{index} = $bits({whole_of(bank)});"]
            if selects(bank):
                lines += [f"  logic [WHOLE_{index}-1:0] whole_{index};",
                          f"  assign whole_{index} = {whole_of(bank)};"]
            width = f"WHOLE_{index}" if arguments.view == "rtl" and not selects(bank) else len(bank["flops"])
            lines += [f"  localparam int BITS_{index} = {width};",
                      f"  logic [BITS_{index}-1:0] previous_{index};",
                      f"  longint loads_{index} = 0;"]
        lines += [f"  bit clock_counted_{number} = 1'b0;",
                  f"  longint clock_edges_{number} = 0;", "",
                  f"  always @(posedge {clock}) begin",
                  f"    clock_counted_{number} = released_{root};",
                  f"    if (clock_counted_{number})",
                  f"      clock_edges_{number}++;",
                  "  end", "",
                  f"  always @(negedge {clock}) begin",
                  f"    if (clock_counted_{number}) begin"]
        for index, bank in members:
            lines += [f"      if ({value_of(index, bank)} !== previous_{index})",
                      f"        loads_{index}++;"]
        lines += ["    end"]
        for index, bank in members:
            lines += [f"    previous_{index} = {value_of(index, bank)};"]
        lines += [f"    clock_counted_{number} = 1'b0;", "  end", ""]

    # gates
    for number, gate in enumerate(gates):
        width = " + ".join(f"BITS_{index_of[name]}" for name in gate["banks"])
        current = "{" + ", ".join(value_of(index_of[name], banks[index_of[name]]) for name in gate["banks"]) + "}"
        lines += [f"  // gate {gate['name']}, {len(gate['banks'])} banks",
                  f"  logic [{width}-1:0] gate_previous_{number};",
                  f"  bit gate_counted_{number} = 1'b0;",
                  f"  longint gate_edges_{number} = 0;",
                  f"  longint gate_extra_{number} = 0;", "",
                  f"  always @(posedge {gate['clock']}) begin",
                  f"    gate_counted_{number} = released_{gate['root']};",
                  f"    if (gate_counted_{number})",
                  f"      gate_edges_{number}++;",
                  "  end", "",
                  f"  always @(negedge {gate['clock']}) begin",
                  f"    if (gate_counted_{number} && {current} === gate_previous_{number})",
                  f"      gate_extra_{number}++;",
                  f"    gate_previous_{number} = {current};",
                  f"    gate_counted_{number} = 1'b0;",
                  "  end", ""]

    # A window run stops the testbench itself, so that the counts still print.
    lines += ["  longint window_ns;", "",
              "  initial",
              '    if ($value$plusargs("bank_window_ns=%d", window_ns)) begin',
              "      #(window_ns * 1ns);",
              f'      $display("{MONITOR}: window of %0d ns closed", window_ns);',
              "      $finish;",
              "    end", ""]

    # counts at the end of the run
    lines += ["  final begin"]
    for root in listing["clocks"]:
        lines.append(f'    $display("{MONITOR}: clock {root} edges %0d in reset %0d", edges_{root}, '
                     f"reset_edges_{root});")
    for index, bank in measured:
        lines.append(f'    $display("{MONITOR}: bank {index} {bank["name"]} bits %0d of %0d edges %0d loads %0d", '
                     f"BITS_{index}, WHOLE_{index}, clock_edges_{clock_of_bank[index]}, loads_{index});")
    for number, gate in enumerate(gates):
        lines.append(f'    $display("{MONITOR}: gate {number} {gate["name"]} edges %0d extra %0d", '
                     f"gate_edges_{number}, gate_extra_{number});")
    lines += [f'    $display("{MONITOR}: end %0.3f ns banks {len(measured)} gates {len(gates)}", $realtime);',
              "  end", "", "endmodule", ""]
    if arguments.bind:
        lines += [f"bind {arguments.bind} {MONITOR} u_{MONITOR} ();", ""]
    write(arguments.output, "\n".join(lines))
    print(f"bank_activity: monitor of {len(measured)} banks and {len(gates)} gates written to {arguments.output}")


# Table

def read_report(path, listing, pass_line, view):
    banks = listing["banks"]
    counts, clocks, in_reset, gates = {}, {}, {}, []
    end = None
    window = None
    passed = False
    for line in read_text(path).splitlines():
        line = line.strip()
        if line == pass_line:
            passed = True
        if not line.startswith(f"{MONITOR}:"):
            continue
        if match := REPORT_BANK.match(line):
            index, name, bits, whole, edges, loads = match.groups()
            index = int(index)
            if index >= len(banks) or banks[index]["name"] != name:
                fail(f"{path}: bank {index} is {name} in the log but not in the bank list")
            if index in counts:
                fail(f"{path}: bank {name} reported twice")
            counts[index] = dict(bits=int(bits), whole=int(whole), edges=int(edges), loads=int(loads))
        elif match := REPORT_CLOCK.match(line):
            clocks[match.group(1)] = int(match.group(2))
            in_reset[match.group(1)] = int(match.group(3))
        elif match := REPORT_GATE.match(line):
            gates.append(dict(name=match.group(2), edges=int(match.group(3)), extra=int(match.group(4))))
        elif match := REPORT_WINDOW.match(line):
            window = int(match.group(1))
        elif match := REPORT_END.match(line):
            end = dict(time_ns=float(match.group(1)), banks=int(match.group(2)), gates=int(match.group(3)))
        else:
            fail(f"{path}: unparsed monitor line: {line}")
    if end is None:
        fail(f"{path} has no closing monitor line")
    end["window_ns"] = window
    end["in_reset"] = in_reset
    if window is None and pass_line and not passed:
        fail(f"{path} has no line '{pass_line}': the workload did not run to its end")
    if len(counts) != end["banks"] or len(gates) != end["gates"]:
        fail(f"{path}: {len(counts)} bank and {len(gates)} gate lines, the monitor closed on "
             f"{end['banks']} and {end['gates']}")
    for root in listing["clocks"]:
        if not clocks.get(root):
            fail(f"{path}: no edges of {root}")
    for index, bank in enumerate(banks):
        expected = bank["rtl"] or view == "netlist"
        if view and index not in counts and expected:
            fail(f"{path}: no line for bank {bank['name']}")
        if view and index in counts and not expected:
            fail(f"{path} has a line for bank {bank['name']}, which has no RTL name in the bank list")
    for index, count in counts.items():
        if count["edges"] == 0:
            fail(f"{path}: bank {banks[index]['name']} saw no clock edge")
    return counts, clocks, gates, end


def clock_of_bank(bank):
    return bank["gates"][-1] if bank["gates"] else bank["root"]


def clock_pin_energy(banks, clocks):
    """Clock-pin internal power of a flop per counted edge of its clock, by cell, from the flops on a free clock
    whose Q never toggles."""
    idle = defaultdict(list)
    for bank in banks:
        if bank["gates"]:
            continue
        for flop in bank["flops"]:
            if flop["switching"] == 0.0:
                idle[flop["cell"]].append(flop["internal"] / clocks[bank["root"]])
    if not idle:
        fail("no flop on a free clock keeps its Q still, so the clock-pin power has no reference")
    pooled = statistics.median(value for values in idle.values() for value in values)
    return defaultdict(lambda: pooled, {cell: statistics.median(values) for cell, values in idle.items()})


def write_table(arguments):
    listing = read_banks(arguments.banks)
    banks = listing["banks"]
    counts, clocks, gates, end = read_report(arguments.log, listing, arguments.pass_line, arguments.view)
    energy = clock_pin_energy(banks, clocks)

    # edges of every clock, gated ones from any bank on them
    edges = dict(clocks)
    for index, bank in enumerate(banks):
        if index in counts:
            edges[clock_of_bank(bank)] = counts[index]["edges"]

    rows = []
    for index, bank in enumerate(banks):
        flops = bank["flops"]
        clock = clock_of_bank(bank)
        power = sum(flop["total"] for flop in flops)
        leaf = sum(flop["leaf_w"] for flop in flops)
        if clock in edges:
            pin = sum(min(energy[flop["cell"]] * edges[clock], flop["internal"]) for flop in flops)
        else:
            pin = sum(flop["internal"] for flop in flops)
        row = dict(unit=bank["unit"], bank=bank["name"], clock=bank["root"],
                   gate=" > ".join(gate_name(gate) for gate in bank["gates"]), flops=len(flops),
                   power_mw=power * 1e3, leaf_mw=leaf * 1e3, clock_pin_mw=pin * 1e3,
                   share=pin / power if power > 0 else 0.0, status="measured")
        if index in counts:
            count = counts[index]
            fraction = count["loads"] / count["edges"]
            row.update(rtl_bits=count["whole"], edges=count["edges"], loads=count["loads"], fraction=fraction,
                       root_fraction=count["loads"] / clocks[bank["root"]],
                       saving_mw=(pin + leaf) * (1.0 - fraction) * 1e3)
            if count["bits"] != len(flops):
                row["status"] = f"measured on all {count['bits']} RTL bits"
            elif count["whole"] != len(flops):
                row["status"] = f"measured, {len(flops)} of {count['whole']} RTL bits"
        else:
            row.update(rtl_bits="", edges="", loads="", fraction="", root_fraction="", saving_mw="",
                       status=f"not measured: {bank['reason']}")
        rows.append(row)

    units = defaultdict(lambda: dict(flops=0, power=0.0, leaf=0.0, saving=0.0, weighted=0.0, measured=0))
    for row in rows:
        unit = units[row["unit"]]
        unit["flops"] += row["flops"]
        unit["power"] += row["power_mw"]
        unit["leaf"] += row["leaf_mw"]
        if row["fraction"] != "":
            unit["saving"] += row["saving_mw"]
            unit["weighted"] += row["fraction"] * row["flops"]
            unit["measured"] += row["flops"]
    order = sorted(units, key=lambda name: -units[name]["power"])
    rows.sort(key=lambda row: (order.index(row["unit"]), -row["power_mw"]))

    columns = ["unit", "bank", "clock", "gate", "flops", "rtl_bits", "power_mw", "leaf_mw", "clock_pin_mw", "share",
               "edges", "loads", "fraction", "root_fraction", "saving_mw", "status"]
    Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.csv, "w", newline="") as file:
        file.write(f"# Generated by scripts/bank_activity.py from the {arguments.view} run of the workload; do not edit\n")
        writer = csv.DictWriter(file, fieldnames=columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value)
                             for key, value in row.items()})

    # summary
    network = listing["network"]
    flop_power = sum(row["power_mw"] for row in rows)
    pin_power = sum(row["clock_pin_mw"] for row in rows)
    measured_rows = [row for row in rows if row["fraction"] != ""]
    missing_rows = [row for row in rows if row["fraction"] == ""]

    def table(header, body):
        text = [".. list-table::", "   :header-rows: 1", ""]
        for cells in [header] + body:
            text.append(f"   * - {cells[0]}")
            text += [f"     - {cell}" for cell in cells[1:]]
        return text + [""]

    def shown(value):
        return f"{value:.4f}" if value != "" else "not measured"

    roots = " and ".join(f"{clocks[root]} edges of {root} ({end['in_reset'][root]} of them in reset)"
                         for root in listing["clocks"])
    view = "RTL" if arguments.view == "rtl" else "routed netlist"
    extent = (f"the first {end['window_ns'] / 1000:.1f} us of the workload" if end["window_ns"]
              else f"the workload to its end at {end['time_ns'] / 1000:.1f} us")
    text = ["Register bank activity at the workload", "=" * 38, "",
            f"The {view} ran {extent}, with {roots}, counted from each domain's first reset release. A bank loads "
            "at an edge of its own clock when any of its bits takes a new value there. Power is the sign-off "
            f"run's per-instance table ``{listing['power']}``, and the flops and their clocks are those of "
            f"``{listing['netlist']}``.",
            "", "Units", "-----", ""]
    body = []
    for name in order:
        unit = units[name]
        average = unit["weighted"] / unit["measured"] if unit["measured"] else ""
        body.append([name, unit["flops"], f"{unit['power']:.3f}", f"{unit['leaf']:.3f}", shown(average),
                     f"{unit['saving']:.3f}"])
    body.append(["total", sum(unit["flops"] for unit in units.values()), f"{flop_power:.3f}",
                 f"{sum(unit['leaf'] for unit in units.values()):.3f}", "",
                 f"{sum(unit['saving'] for unit in units.values()):.3f}"])
    text += table(["Unit", "Flip-flops", "Flop mW", "Leaf clock mW", "Load fraction", "Saving mW"], body)
    text += ["A unit's load fraction is the mean of its banks' fractions, weighted by flip-flops.", ""]

    text += ["Banks by power", "--------------", ""]
    top = sorted(rows, key=lambda row: -row["power_mw"])[:arguments.top]
    body = [[row["unit"], row["bank"].removeprefix(row["unit"] + "/"), row["gate"] or row["clock"], row["flops"],
             f"{row['power_mw']:.3f}", f"{row['leaf_mw']:.3f}", shown(row["fraction"]),
             shown(row["root_fraction"]) if row["gate"] else "", f"{row['saving_mw']:.3f}"
             if row["saving_mw"] != "" else ""] for row in top]
    text += table(["Unit", "Bank", "Clock", "Flip-flops", "mW", "Leaf clock mW", "Load fraction",
                   "Of the free clock", "Saving mW"], body)
    text += ["A bank behind a gate has its loads counted against the gate's edges and, in the next column, "
             "against the edges of the free clock before it.", ""]
    text += [f"Every bank is in ``{Path(arguments.csv).name}``, grouped by unit and sorted by power.", ""]

    text += ["Clock network", "-------------", ""]
    total = sum(network.values()) * 1e3
    text += table(["Part", "mW"], [
        ["leaf buffers, shares of their flip-flops", f"{network['leaf_to_flops'] * 1e3:.3f}"],
        ["leaf buffers, shares of gates and SRAMs", f"{network['leaf_to_other'] * 1e3:.3f}"],
        ["trunk buffers", f"{network['trunk'] * 1e3:.3f}"],
        ["clock gates", f"{network['gates'] * 1e3:.3f}"],
        ["total", f"{total:.3f}"]])
    text += ["A leaf buffer's power is shared equally by the pins on its net.", ""]

    if gates:
        text += ["Clock gates", "-----------", ""]
        cells = {gate["name"]: gate["power_w"] for gate in listing["gates"]}
        body = [[gate["name"], gate["edges"], gate["extra"],
                 f"{gate['extra'] / gate['edges']:.4f}" if gate["edges"] else "",
                 f"{cells[gate['name']] * 1e6:.2f}" if gate["name"] in cells else ""] for gate in gates]
        text += table(["Gate", "Edges", "Edges with no bank loading", "Share", "Gate cell uW"], body)
        text += ["A gate's banks are all those below it, through any nested gate. Loads of SRAMs on a gate's "
                 "clock are not counted, so such a gate may show edges with no bank loading that the SRAMs use.",
                 ""]

    text += ["Clock-pin share and saving", "--------------------------", ""]
    text += ["A flip-flop whose Q never toggles at the workload spends its internal power on the clock pin. The "
             "estimate takes the median internal power of such flops on the free clocks, divided by their clock's counted edges, "
             "as the clock-pin power per edge of each cell, and give every flop that power times the edges of its "
             "own clock, at most its own internal power. The same median on the gated clocks checks that scaling.",
             ""]
    idle = defaultdict(list)
    for bank in banks:
        for flop in bank["flops"]:
            if flop["switching"] == 0.0:
                idle[(clock_of_bank(bank), flop["cell"])].append(flop["internal"])
    body = []
    above = set()
    for (clock, cell), values in sorted(idle.items()):
        name = clock if clock in listing["clocks"] else gate_name(clock)
        predicted = energy[cell] * edges[clock] if clock in edges else None
        if predicted and len(values) >= 5 and statistics.median(values) > 1.2 * predicted:
            above.add(name)
        body.append([name, cell, edges.get(clock, ""), len(values), f"{statistics.median(values) * 1e6:.2f}",
                     f"{predicted * 1e6:.2f}" if predicted else ""])
    text += table(["Clock", "Cell", "Edges", "Idle flops", "Their median uW", "Clock pin uW"], body)
    if above:
        text += [f"On {', '.join(sorted(above))} the idle flops spend more than the scaled clock-pin power, "
                 "most likely from D pins that toggle far more often than the gated clock; the estimate keeps the "
                 "scaled value.",
                 ""]
    text += [f"Over all flip-flops the clock pins take {pin_power:.3f} of {flop_power:.3f} mW, a share of "
             f"{pin_power / flop_power:.2f}. The saving of gating a bank is its clock-pin power and its leaf "
             "buffers' share, times the fraction of its clock's edges in which it does not load. It leaves out "
             "the new gate's own power, a few microwatts per gate.", ""]

    text += ["Not measured", "------------", ""]
    if missing_rows:
        text += table(["Bank", "Flip-flops", "mW", "Reason"],
                      [[row["bank"], row["flops"], f"{row['power_mw']:.3f}", row["status"]] for row in missing_rows])
    else:
        text += [f"None: all {len(measured_rows)} banks were measured.", ""]
    write(arguments.rst, "\n".join(text))
    print(f"bank_activity: {len(measured_rows)} banks measured, {len(missing_rows)} not; "
          f"table in {arguments.csv} and {arguments.rst}")
    return 0


# Bank gates against their banks' loads

def check_gates(arguments):
    """Each bank gate's clock must run only at the edges its banks load: a gate whose clock runs without a load at
    more than the limit's share of its input clock's edges fails."""
    listing = read_banks(arguments.banks)
    counts, clocks, gates, _ = read_report(arguments.log, listing, arguments.pass_line, arguments.view)
    roots = {gate["name"]: gate["root"] for gate in listing["gates"]}
    units = set(arguments.unit_gate)
    missing = units - roots.keys()
    if missing:
        fail(f"unit gates not in the netlist: {' '.join(sorted(missing))}")
    exempt = [re.compile(pattern) for pattern in arguments.exempt]
    checked = [gate for gate in gates if gate["name"] not in units]
    if not checked:
        fail("no bank gate in the run")
    failures = 0
    print(f"{'gate':64} {'input':>7} {'edges':>7} {'loads':>7} {'idle':>7} {'idle share':>10}")
    for gate in sorted(checked, key=lambda gate: gate["name"]):
        if gate["name"] not in roots:
            fail(f"gate {gate['name']} of the run is not in the bank list")
        inputs = clocks[roots[gate["name"]]]
        share = gate["extra"] / inputs
        if share <= arguments.limit:
            verdict = ""
        elif any(pattern.fullmatch(gate["name"]) for pattern in exempt):
            verdict = "  above the limit, exempt"
        else:
            verdict = "  FAIL"
        failures += verdict == "  FAIL"
        print(f"{gate['name']:64} {inputs:7} {gate['edges']:7} {gate['edges'] - gate['extra']:7} {gate['extra']:7} "
              f"{share:10.4f}{verdict}")
    print(f"bank_activity: {len(checked)} bank gates, {failures} with idle edges above {arguments.limit:.2f} of "
          f"their input clock's")
    return 1 if failures else 0


# Comparison of two views

def compare(arguments):
    listing = read_banks(arguments.banks)
    first, _, _, first_end = read_report(arguments.first, listing, arguments.pass_line, None)
    second, _, _, second_end = read_report(arguments.second, listing, arguments.pass_line, None)
    if first_end["time_ns"] != second_end["time_ns"]:
        fail(f"the runs end at {first_end['time_ns']} and {second_end['time_ns']} ns")
    differ = 0
    for index in sorted(first.keys() & second.keys()):
        one, other = first[index], second[index]
        same = (one["edges"], one["loads"]) == (other["edges"], other["loads"])
        differ += not same
        if not same or arguments.all:
            print(f"{listing['banks'][index]['name']}: edges {one['edges']} and {other['edges']}, "
                  f"loads {one['loads']} and {other['loads']}{'' if same else ' DIFFER'}")
    alone = len(first.keys() ^ second.keys())
    print(f"bank_activity: {len(first.keys() & second.keys())} banks in both runs, {differ} differ, "
          f"{alone} in one run only")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    banks = commands.add_parser("banks", help="list the banks of the netlist with their power")
    banks.add_argument("--netlist", required=True)
    banks.add_argument("--power", help="per-instance power table; without it every power is zero")
    banks.add_argument("--top", required=True)
    banks.add_argument("--clock", action="append", required=True, help="a clock port of the block")
    banks.add_argument("--output", required=True)
    banks.add_argument("rtl", nargs="+")

    monitor = commands.add_parser("monitor", help="write the load monitor")
    monitor.add_argument("--banks", required=True)
    monitor.add_argument("--view", choices=("rtl", "netlist"), required=True)
    monitor.add_argument("--scope", required=True, help="hierarchical name of the block under the testbench")
    monitor.add_argument("--bind", help="module the monitor is bound into")
    monitor.add_argument("--reset", action="append", default=[], help="CLOCK=RESET port pair")
    monitor.add_argument("--gates", help="more gates: output INSTANCE/PIN and the banks they clock, one a line")
    monitor.add_argument("--output", required=True)

    table = commands.add_parser("table", help="write the table from the simulator's log")
    table.add_argument("--banks", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--view", choices=("rtl", "netlist"), default="rtl")
    table.add_argument("--pass-line", default="BENCH PASS")
    table.add_argument("--top", type=int, default=30)
    table.add_argument("--csv", required=True)
    table.add_argument("--rst", required=True)

    check = commands.add_parser("gates", help="check each bank gate's clock against its banks' loads")
    check.add_argument("--banks", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--view", choices=("rtl", "netlist"), default="rtl")
    check.add_argument("--pass-line", default="BENCH PASS")
    check.add_argument("--unit-gate", action="append", default=[], help="a gate that stops a whole unit")
    check.add_argument("--limit", type=float, default=0.25)
    check.add_argument("--exempt", action="append", default=[],
                       help="gates whose enable is open by design beyond the limit, as a regular expression")

    both = commands.add_parser("compare", help="compare the counts of two runs")
    both.add_argument("--banks", required=True)
    both.add_argument("--pass-line", default="BENCH PASS")
    both.add_argument("--all", action="store_true")
    both.add_argument("first")
    both.add_argument("second")

    arguments = parser.parse_args()
    handlers = dict(banks=list_banks, monitor=write_monitor, table=write_table, gates=check_gates, compare=compare)
    return handlers[arguments.command](arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
