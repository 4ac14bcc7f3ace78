#!/usr/bin/env python3
"""Find where a resynthesized netlist differs from a routed one, for a metal-only ECO.

Both gate-level netlists are simulated on the same random values of every register output, input port, macro
output and clock gate output, matched by name. Registers whose next state differs are listed, and so is the logic
of the new netlist that has no equal net (in either polarity) in the old one, with the old nets that each of its
inputs can be tapped from. The random simulation only guides the patch; the sign-off's equivalence check proves it.
"""

import argparse
import hashlib
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def liberty_functions(path):
    """Output pin functions of every combinational cell, as Python expressions."""
    text = open(path).read()
    cells = {}
    starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():]
            stop = re.search(r'\bpin\s*\(', rest)
            block = rest[:stop.start()] if stop else rest
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[match.group(1)] = (sequential, pins)
    return cells


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"\b1'b0\b|\b0\b", '0', expression)
    return expression


def seed_value(key):
    digest = hashlib.sha512(key.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        digest = hashlib.sha512(digest + bytes([counter & 255])).digest()
        value = (value << 512) | int.from_bytes(digest, 'big')
        counter += 1
    return value & MASK


def read_netlist(path):
    """Instances (name, cell, {pin: net}) and the input ports of the top module."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    inputs = []
    for declaration in re.finditer(r'\binput\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', text):
        names = [name.strip().lstrip('\\').strip() for name in declaration.group(4).split(',')]
        for name in names:
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.append(f'{name}[{bit}]')
            else:
                inputs.append(name)
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;', re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', body):
            net = pin.group(2)
            pins[pin.group(1)] = net.strip().lstrip('\\') if net else None
        instances.append((name.lstrip('\\'), cell, pins))
    return instances, inputs


def flop_key(name):
    # The routed netlist separates levels with '/', the flattened one with '.'
    return re.sub(r'\$_\w+$', '', name).replace('/', '.')


class Bias:
    """Register groups held to chosen words, one word a pattern, so that narrow decodes are reached.

    A specification is REGEX:WIDTH:WORD,WORD,... with hexadecimal words or r for a random one. Bit n of a matching
    register (its name ends in [n]) takes bit n mod WIDTH of the pattern's word.
    """

    def __init__(self, specifications):
        self.groups = []
        for index, specification in enumerate(specifications):
            pattern, width, words = specification.split(':')
            width = int(width)
            choices = words.split(',')
            # each pattern draws its word on its own, so that the groups' choices are independent
            picks = [int.from_bytes(hashlib.sha256(f'bias:{index}:{bit}'.encode()).digest()[:8], 'big') % len(choices)
                     for bit in range(WIDTH)]
            words = []
            for bit in range(WIDTH):
                choice = choices[picks[bit]]
                if choice == 'r':
                    words.append(seed_value(f'bias:{index}:{bit}') & ((1 << width) - 1))
                else:
                    words.append(int(choice, 16))
            values = []
            for position in range(width):
                value = 0
                for bit in range(WIDTH):
                    value |= ((words[bit] >> position) & 1) << bit
                values.append(value)
            self.groups.append((re.compile(pattern), width, values))

    def value(self, key):
        for pattern, width, values in self.groups:
            if pattern.search(key):
                bit = re.search(r'\[(\d+)\]$', key)
                return values[int(bit.group(1)) % width if bit else 0]
        return None


def read_patch(path):
    """Lines INSTANCE PIN NET of a gate-level patch, comments dropped."""
    edits = []
    for line in open(path):
        line = line.split('#')[0].split()
        if line:
            edits.append(tuple(line))
    return edits


def apply_patch(instances, edits):
    by_name = {name: pins for name, cell, pins in instances}
    resolved = []
    for instance, pin, net in edits:
        if net.startswith('@'):
            other, other_pin = net[1:].rsplit('/', 1)
            net = by_name[other][other_pin]
        resolved.append((instance, pin, net))
    for instance, pin, net in resolved:
        by_name[instance][pin] = net


class Simulation:
    def __init__(self, path, cells, bias, edits=(), renames=None):
        self.instances, inputs = read_netlist(path)
        if edits:
            apply_patch(self.instances, edits)
        renames = renames or {}
        self.instances = [(renames.get(name, name), cell, pins) for name, cell, pins in self.instances]
        self.cells = cells
        self.driver = {}
        self.values = {}
        self.flops = {}
        for port in inputs:
            self.values[port] = seed_value('port:' + port)
        for name, cell, pins in self.instances:
            sequential, library_pins = cells.get(cell, (True, {}))
            if cell.startswith('sg13g2_tiehi'):
                self.values[pins.get('L_HI')] = MASK
                continue
            if cell.startswith('sg13g2_tielo'):
                self.values[pins.get('L_LO')] = 0
                continue
            outputs = [pin for pin, (direction, _) in library_pins.items() if direction == 'output']
            if cell not in cells:
                outputs = [pin for pin in pins if pin.startswith(('Q', 'D', 'A_DOUT', 'B_DOUT'))
                           and pin not in ('D',)]
            if sequential or cell not in cells:
                key = flop_key(name)
                if 'D' in pins and cell in cells:
                    self.flops[key] = (name, cell, pins)
                for pin in outputs:
                    net = pins.get(pin)
                    if net:
                        value = bias.value(key)
                        if value is None:
                            value = seed_value('reg:' + key + ':' + pin.rstrip('_N'))
                        self.values[net] = (~value & MASK) if pin.endswith('_N') or pin == 'QN' else value
                continue
            for pin in outputs:
                net = pins.get(pin)
                if net:
                    self.driver[net] = (name, cell, pins, library_pins[pin][1])
        self.compiled = {}

    def value(self, net):
        if net is None:
            return 0
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = seed_value('undriven:' + current)
                stack.pop()
                continue
            name, cell, pins, function = self.driver[current]
            missing = [pins.get(pin) for pin in re.findall(r'[A-Za-z_]\w*', function)
                       if pins.get(pin) is not None and pins.get(pin) not in self.values]
            missing = [m for m in missing if m not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            environment = {}
            for pin in re.findall(r'[A-Za-z_]\w*', function):
                connected = pins.get(pin)
                if connected == "1'b1":
                    environment[pin] = MASK
                elif connected in (None, "1'b0"):
                    environment[pin] = 0
                else:
                    environment[pin] = self.values[connected]
            code = self.compiled.get(function)
            if code is None:
                code = compile(python_expression(function), function, 'eval')
                self.compiled[function] = code
            self.values[current] = eval(code, {}, environment) & MASK
            stack.pop()
        return self.values[net]

    def cone(self, net, stop):
        """Nets of the combinational fan-in of net, stopping at nets for which stop(net) is true."""
        seen = []
        visited = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            seen.append(current)
            if stop(current) or current not in self.driver:
                continue
            name, cell, pins, function = self.driver[current]
            for pin in re.findall(r'[A-Za-z_]\w*', function):
                stack.append(pins.get(pin))
        return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars='@')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--old', required=True, help='the routed netlist')
    parser.add_argument('--new', required=True, help='the resynthesized netlist')
    parser.add_argument('--bias', action='append', default=[], help='REGEX:WIDTH:WORD,... (see Bias)')
    parser.add_argument('--patch', help='gate-level patch applied to the old netlist first')
    parser.add_argument('--rename', action='append', default=[], help='OLD=NEW: a register of the old netlist that '
                        'stands for one of the new (a spare flip-flop of the patch)')
    parser.add_argument('--ignore', default=r'^$', help='registers to leave out of the comparison (regular expression)')
    arguments = parser.parse_args()

    cells = liberty_functions(arguments.liberty)
    bias = Bias(arguments.bias)
    renames = dict(item.split('=', 1) for item in arguments.rename)
    old = Simulation(arguments.old, cells, bias, read_patch(arguments.patch) if arguments.patch else (), renames)
    new = Simulation(arguments.new, cells, bias)

    # every old net by signature
    by_signature = {}
    for net in list(old.driver) + list(old.values):
        by_signature.setdefault(old.value(net), []).append(net)

    changed = []
    for key, (name, cell, pins) in sorted(new.flops.items()):
        if re.search(arguments.ignore, key):
            continue
        if key not in old.flops:
            changed.append((key, 'new register'))
            continue
        old_d = old.value(old.flops[key][2].get('D'))
        new_d = new.value(pins.get('D'))
        if old_d != new_d:
            changed.append((key, 'next state differs'))
    missing = sorted(set(old.flops) - set(new.flops))
    print(f'registers: {len(old.flops)} old, {len(new.flops)} new, {len(missing)} only in the old netlist')
    for key in missing[:20]:
        print(f'  only old: {key}')
    print(f'registers whose next state differs or that are new: {len(changed)}')
    for key, reason in changed:
        print(f'  {key}: {reason}')

    def known(net):
        value = new.value(net)
        return value in by_signature or (~value & MASK) in by_signature

    print('\nnew logic (nets with no equal in the old netlist), and the old nets that its inputs can take:')
    reported = set()
    for key, reason in changed:
        name, cell, pins = new.flops[key]
        for net in new.cone(pins.get('D'), known):
            if net in reported or known(net) or net not in new.driver:
                continue
            reported.add(net)
            instance, cell_name, cell_pins, function = new.driver[net]
            print(f'  {net} = {cell_name} {function}')
            for pin in re.findall(r'[A-Za-z_]\w*', function):
                source = cell_pins.get(pin)
                value = new.value(source)
                if value in by_signature:
                    print(f'      {pin}: {source} == old {" ".join(by_signature[value][:6])}')
                elif (~value & MASK) in by_signature:
                    print(f'      {pin}: {source} == NOT old {" ".join(by_signature[~value & MASK][:6])}')
                else:
                    print(f'      {pin}: {source} (new)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
