#!/usr/bin/env python3
"""The design description of the patched copy: its RTL, bench and model from the copy, the bench's
case data, specification and flow from the project."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tree', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.tree, 'design.json')))

    def moved(path):
        moved_path = os.path.join(args.tree, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f'FAIL design_json: {moved_path} does not exist')
        return moved_path

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['model'] = moved(design['model'])
    for path in design['bench']['data'] + [design['spec']]:
        if not os.path.exists(path):
            raise SystemExit(f'FAIL design_json: {path} does not exist')
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=1)
        handle.write('\n')


if __name__ == '__main__':
    main()
