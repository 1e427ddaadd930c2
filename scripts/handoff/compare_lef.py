#!/usr/bin/env python3
"""Compares a block's abstract with that of an earlier release: outline, class and every pin must
be equal; obstructions may differ and are listed by layer."""

import argparse
import os
import re
import sys


def parse(path):
    if not os.path.exists(path):
        raise SystemExit(f'FAIL compare_lef: {path} does not exist')
    macro = {'attributes': {}, 'pins': {}, 'obstructions': {}, 'comments': []}
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith('#'):
            macro['comments'].append(line)
            continue
        words = line.rstrip(';').split()
        keyword = words[0]
        if section is None:
            if keyword == 'MACRO':
                section = 'macro'
                macro['name'] = words[1]
            elif keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'DATABASE', 'END', 'SITE'):
                macro['attributes'].setdefault('header', []).append(line)
            else:
                raise SystemExit(f'FAIL compare_lef: {path}:{number}: line not understood: {line}')
        elif section == 'macro':
            if keyword in ('FOREIGN', 'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'SITE'):
                macro['attributes'][keyword] = ' '.join(words[1:])
            elif keyword == 'PIN':
                section = 'pin'
                pin = words[1]
                macro['pins'][pin] = []
            elif keyword == 'OBS':
                section = 'obs'
            elif keyword == 'END' and words[1:] == [macro['name']]:
                section = 'done'
            else:
                raise SystemExit(f'FAIL compare_lef: {path}:{number}: line not understood: {line}')
        elif section == 'pin':
            if keyword == 'END' and words[1:] == [pin]:
                section = 'macro'
            else:
                macro['pins'][pin].append(line)
        elif section == 'obs':
            if keyword == 'LAYER':
                layer = words[1]
                macro['obstructions'].setdefault(layer, set())
            elif keyword == 'RECT' and layer:
                macro['obstructions'][layer].add(tuple(round(float(value), 4) for value in words[1:5]))
            elif keyword == 'END' and len(words) == 1:
                section = 'macro'
            else:
                raise SystemExit(f'FAIL compare_lef: {path}:{number}: line not understood: {line}')
        elif section == 'done':
            if line != 'END LIBRARY':
                raise SystemExit(f'FAIL compare_lef: {path}:{number}: line after the macro: {line}')
    if section != 'done':
        raise SystemExit(f'FAIL compare_lef: {path} ends inside a {section or "header"} section')
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='abstract of the earlier release')
    parser.add_argument('--lef', required=True, help='abstract to hand off')
    args = parser.parse_args()

    before = parse(args.release)
    after = parse(args.lef)
    failures = []

    for key in sorted(set(before['attributes']) | set(after['attributes'])):
        if before['attributes'].get(key) != after['attributes'].get(key):
            failures.append(f'{key} is {after["attributes"].get(key)}, was {before["attributes"].get(key)}')
    if before.get('name') != after.get('name'):
        failures.append(f'macro is {after.get("name")}, was {before.get("name")}')

    for name in sorted(set(before['pins']) | set(after['pins'])):
        if name not in after['pins']:
            failures.append(f'pin {name} is missing')
        elif name not in before['pins']:
            failures.append(f'pin {name} is new')
        elif before['pins'][name] != after['pins'][name]:
            failures.append(f'pin {name} differs: {" ".join(after["pins"][name])}')
    equal_pins = sum(1 for name in after['pins'] if before['pins'].get(name) == after['pins'][name])

    notes = []
    for layer in sorted(set(before['obstructions']) | set(after['obstructions'])):
        old = before['obstructions'].get(layer, set())
        new = after['obstructions'].get(layer, set())
        if old != new:
            notes.append(f'obstruction on {layer}: {len(new - old)} rectangles added, {len(old - new)} removed')
    if before['comments'] != after['comments']:
        notes.append('comment lines differ')

    for failure in failures:
        print(f'FAIL compare_lef: {failure}')
    print(f'compare_lef: {equal_pins} of {len(before["pins"])} pins equal, outline {after["attributes"].get("SIZE")}')
    if notes:
        for note in notes:
            print(f'note compare_lef: {note}')
    else:
        print('compare_lef: obstructions equal on every layer')
    if failures:
        sys.exit(1)
    print('compare_lef: PASS')


if __name__ == '__main__':
    main()
