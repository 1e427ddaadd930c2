#!/usr/bin/env python3
"""Compares a block's abstract with that of an earlier release: outline, class and every pin must
be equal; obstructions may differ and are listed by layer. With --window, obstructions must be equal
too, but for those inside the window box on the window's layers, whose differences are listed."""

import argparse
import os
import re
import sys

from check_lef import area, clip, overlaps, read_window, union_area, within
from views import ViewError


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


def rect_text(box):
    return '(' + ', '.join(f'{value:g}' for value in box) + ')'


def outside_difference(old, new, window):
    # area and first cell where exactly one of the two covers the die outside the window; shapes
    # that lie inside the window cannot reach it and are left out of the grid
    old = [box for box in old if not within(box, window)]
    new = [box for box in new if not within(box, window)]
    boxes = old + new
    xs = sorted({value for box in boxes for value in (box[0], box[2])} | {window[0], window[2]})
    ys = sorted({value for box in boxes for value in (box[1], box[3])} | {window[1], window[3]})
    total = 0.0
    first = None
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if within(cell, window):
                continue
            covered = [any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes)
                       for boxes in (old, new)]
            if covered[0] != covered[1]:
                total += area(cell)
                first = first or cell
    return total, first


def window_notes(layer, old, new, window):
    # differences inside the window, each listed, then summed up
    old_in = {clip(box, window) for box in old if overlaps(box, window)}
    new_in = {clip(box, window) for box in new if overlaps(box, window)}
    notes = [f'{layer} in the window: {"removed" if box in old_in else "added"} {rect_text(box)}'
             for box in sorted(old_in ^ new_in)]
    share = [100 * union_area(boxes, window) / area(window) for boxes in (old, new)]
    if window in old_in and window not in new_in:
        shapes = 'kept shape' if len(new_in) == 1 else 'kept shapes'
        notes.append(f'{layer} in the window: the release\'s whole-window obstruction replaced by {len(new_in)} '
                     f'{shapes} over {share[1]:.1f}% of it')
    else:
        notes.append(f'{layer} in the window: {len(old_in - new_in)} rectangles removed, {len(new_in - old_in)} added, '
                     f'{share[1]:.1f}% of it obstructed, was {share[0]:.1f}%')
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='abstract of the earlier release')
    parser.add_argument('--lef', required=True, help='abstract to hand off')
    parser.add_argument('--window', help='window settings: obstructions may differ only inside the window box')
    args = parser.parse_args()

    window = None
    if args.window:
        try:
            window, window_layers, cut_layers = read_window(args.window)
        except (ViewError, ValueError) as error:
            raise SystemExit(f'FAIL compare_lef: {error}')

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
        if window and layer in window_layers + cut_layers:
            difference, cell = outside_difference(old, new, window)
            if difference > 1e-6:
                failures.append(f'obstruction on {layer} differs outside the window over {difference:.3f} um2, '
                                f'first at {rect_text(cell)}')
            if old != new:
                notes += window_notes(layer, old, new, window)
        elif old != new and window:
            failures.append(f'obstruction on {layer} differs: {len(new - old)} rectangles added, {len(old - new)} removed')
        elif old != new:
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
