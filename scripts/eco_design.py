#!/usr/bin/env python3
"""Design description of a patched copy of the project, for a sign-off run from the project's root.

The copy's RTL, specification and model are named below its folder; the testbench is the root's, which the patches
leave alone. It reads tests/cases/NAME from the root, so a bench run is kept as it is where the copy's case equals
the root's, and otherwise takes the copy's folder by a relative name.
"""
import argparse
import filecmp
import json
import os
import re
import sys


def same_case(copy, name):
    root_case = os.path.join('tests', 'cases', name)
    copy_case = os.path.join(copy, 'tests', 'cases', name)
    if not os.path.isdir(root_case):
        return False
    comparison = filecmp.dircmp(root_case, copy_case)
    return not (comparison.left_only or comparison.right_only or comparison.diff_files or comparison.funny_files)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('copy', help='the patched copy, below the project root')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    copy = arguments.copy.rstrip('/')
    design = json.load(open(os.path.join(copy, 'design.json')))

    def inside(path):
        return f'{copy}/{path}'

    design['files'] = [inside(path) for path in design['files']]
    design['inc'] = [inside(path) for path in design.get('inc') or []]
    design['spec'] = inside(design['spec'])
    design['model'] = inside(design['model'])
    bench = design['bench']
    runs = []
    for plusargs in bench['plusargs']:
        match = re.fullmatch(r'\+test=(\S+)', plusargs)
        if not match:
            sys.exit(f'FAIL bench run not understood: {plusargs}')
        name = match.group(1)
        if same_case(copy, name):
            runs.append(plusargs)
        else:
            if not os.path.isdir(os.path.join(copy, 'tests', 'cases', name)):
                sys.exit(f'FAIL the copy has no case {name}')
            runs.append(f'+test=../../{copy}/tests/cases/{name}')
            bench['data'].append(f'{copy}/tests/cases/{name}')
    bench['plusargs'] = runs
    with open(arguments.output, 'w') as output:
        json.dump(design, output, indent=2)
        output.write('\n')
    print(f'{arguments.output}: {len(design["files"])} RTL files, bench runs {", ".join(runs)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
