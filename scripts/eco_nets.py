#!/usr/bin/env python3
"""Net by net, the DEF of a metal-only change against the release's DEF and the routing session's DEF.

Every net of the changed DEF must equal, pins and wires, either the release's net (one the change leaves alone) or
the routing session's net (one the change routed, named in the lists). Prints the counts, and fails on any other
net or on a net that the lists name but that still equals the release's wires.
"""
import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    entries = {}
    for match in re.finditer(r'\n\s*- (\S+)(.*?);', text[start:end], re.S):
        entries[match.group(1).replace('\\', '')] = ' '.join(match.group(2).split())
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('release', help="the release's final DEF")
    parser.add_argument('routed', help="the routing session's DEF")
    parser.add_argument('changed', help="the changed database's DEF")
    parser.add_argument('--nets', nargs='+', required=True, help='files that list the routed nets')
    arguments = parser.parse_args()

    names = set()
    for path in arguments.nets:
        names |= {name.replace('\\', '') for name in open(path).read().split()}
    release = nets(arguments.release)
    routed = nets(arguments.routed)
    changed = nets(arguments.changed)

    faults = []
    kept = 0
    for name, entry in changed.items():
        if name in names:
            if entry != routed.get(name):
                faults.append(f'{name}: not the routing session\'s wires')
            elif entry == release.get(name):
                faults.append(f'{name}: routed again, yet equal to the release')
        elif entry != release.get(name):
            faults.append(f'{name}: changed, though the change does not route it')
        else:
            kept += 1
    missing = sorted(set(release) - set(changed))
    faults += [f'{name}: no longer in the DEF' for name in missing]
    new = sorted(set(changed) - set(release))
    print(f'nets: {kept} as in the release, {len(names)} routed by the change, of them {len(new)} new')
    for fault in faults[:20]:
        print(f'eco_nets: FAIL {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
