#!/usr/bin/env python3
"""Prints the before-and-after table of two sign-off reports, for a run record."""

import argparse
import json
import os


ROWS = [(f'{side}_slack_{mode}_{corner}_ns', f'{side} slack, {mode}, {corner}', 'ps', 1000.0)
        for side in ('setup', 'hold') for mode in ('func', 'bist', 'shift') for corner in ('SS', 'FF')]
ROWS += [('ir_drop_pct', 'static IR drop (estimate)', '%', 1.0),
         ('power_mw', 'power, FIR workload (estimate)', 'mW', 1.0),
         ('placed_cells', 'standard cells as placed', '', 1.0),
         ('synth_cells', 'cells after synthesis', '', 1.0),
         ('wire_length_um', 'wire length', 'um', 1.0),
         ('drc_violations', 'DRC violations', '', 1.0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--labels', nargs=2, default=['Release 1.0', 'Release 1.1'])
    args = parser.parse_args()

    reports = []
    for path in (args.before, args.after):
        if not os.path.exists(path):
            raise SystemExit(f'FAIL compare_reports: {path} does not exist')
        reports.append(json.load(open(path))['figures'])

    table = []
    for key, label, unit, scale in ROWS:
        values = []
        for figures in reports:
            if key not in figures:
                raise SystemExit(f'FAIL compare_reports: no figure {key}')
            value = figures[key] * scale
            if unit in ('ps', 'mW'):
                values.append(f'{value:.1f}')
            elif unit == '%':
                values.append(f'{value:.2f}')
            else:
                values.append(f'{value:,.0f}')
        table.append((label + (f' ({unit})' if unit else ''), values[0], values[1]))

    heading = ('Figure', *args.labels)
    widths = [max(len(row[i]) for row in table + [heading]) for i in range(3)]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print(' '.join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    print(rule)
    for row in table:
        print(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
