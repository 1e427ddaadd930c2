#!/usr/bin/env python3
"""Runs the start_meet bench run on copies of the RTL with one hand-made mutant each, and fails
unless the run fails on every one of them."""

import argparse
import json
import os
import shutil
import subprocess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True, help='design description whose RTL lies in the tree')
    parser.add_argument('--tree', required=True)
    parser.add_argument('--mutants', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--simulator', required=True, help='command that runs the bench top tb from FILES.f')
    args = parser.parse_args()

    for path in (args.design, args.mutants):
        if not os.path.exists(path):
            raise SystemExit(f'FAIL eco_mutants: {path} does not exist')
    design = json.load(open(args.design))
    mutants = []
    for line in open(args.mutants):
        if line.strip() and not line.startswith('#'):
            name, path, expression = line.split(maxsplit=2)
            mutants.append((name, path, expression.strip()))
    if not mutants:
        raise SystemExit(f'FAIL eco_mutants: {args.mutants} lists no mutant')

    survivors = []
    for name, path, expression in mutants:
        folder = os.path.join(args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(args.tree, 'rtl'), os.path.join(folder, 'rtl'))
        target = os.path.join(folder, path)
        subprocess.run(['sed', '-i', '-e', expression, target], check=True)
        if open(target).read() == open(os.path.join(args.tree, path)).read():
            raise SystemExit(f'FAIL eco_mutants: {name} changes nothing in {path}')
        rtl = os.path.normpath(os.path.join(args.tree, 'rtl'))
        files = [os.path.join(folder, 'rtl', os.path.relpath(os.path.normpath(f), rtl))
                 if os.path.normpath(f).startswith(rtl + os.sep) else f for f in design['files']]
        if files == design['files']:
            raise SystemExit(f'FAIL eco_mutants: no file of {args.design} lies in {rtl}')
        with open(os.path.join(folder, 'files.f'), 'w') as handle:
            handle.write('\n'.join(files + design['bench']['files']) + '\n')
        command = args.simulator.replace('FILES.f', os.path.join(folder, 'files.f'))
        log = os.path.join(folder, 'start_meet.log')
        with open(log, 'w') as handle:
            result = subprocess.run(f'{command} +test=start_meet +period_ns=1.25', shell=True,
                                    stdout=handle, stderr=subprocess.STDOUT)
        text = open(log).read()
        summary = [line for line in text.splitlines() if line.startswith('start_meet: ')]
        if result.returncode == 0 and 'BENCH FAIL' not in text:
            survivors.append(name)
            print(f'FAIL eco_mutants: {name} survives')
        elif not summary or 'failed: none' in summary[-1]:
            print(f'FAIL eco_mutants: {name} stops the run before its cases end')
            survivors.append(name)
        else:
            print(f'eco_mutants: {name} caught, {summary[-1]}')
    if survivors:
        raise SystemExit(1)
    print(f'eco_mutants: all {len(mutants)} mutants caught')


if __name__ == '__main__':
    main()
