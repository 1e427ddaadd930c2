#!/usr/bin/env python3
"""Plans a functional ECO: the new netlist's cones of the changed points, brought into the
start layout's netlist, with every gate that the start netlist already computes taken from it."""

import argparse
import glob
import itertools
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402


def kit_libraries(platform):
    folder = os.path.join(platform, 'lib', 'NLDM')
    cells = [path for path in glob.glob(os.path.join(folder, 'asap7sc7p5t_*_*VT_SS_nldm_*.lib*'))
             if not path.endswith('_FAKE.lib')]
    macros = [os.path.join(folder, f'{name}.lib') for name in ('fakeram_256x64', 'fakeregfile_64x64', 'fakeram7_64x21')]
    return sorted(cells) + macros


def changed_points(report_path):
    """The points that the equivalence job found different, as (instance, pin)."""
    report = json.load(open(report_path))
    points = []
    for difference in report['comparison']['differences']:
        name, kind = difference['golden'].rsplit(':', 1)
        if kind == 'data':
            points.append((name, 'D'))
        elif kind == 'input':
            points.append((name, 'ENA'))
        else:
            raise SystemExit(f'FAIL plan: point of unknown kind {difference["golden"]}')
    if not points:
        raise SystemExit('FAIL plan: the equivalence report lists no difference')
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the start layout')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--points', required=True, help='equivalence report of the old against the new synthesis')
    parser.add_argument('--extra-points', default='', help='file of further INSTANCE PIN lines')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--nets', required=True, help='start nets that keep a wire but lose a pin')
    args = parser.parse_args()

    directions = nl.liberty_directions(kit_libraries(args.platform))
    start = nl.Netlist(args.start, directions)
    new = nl.Netlist(args.new, directions)
    start_signature = nl.signatures(start)
    new_signature = nl.signatures(new)

    points = changed_points(args.points)
    if args.extra_points and os.path.exists(args.extra_points):
        for line in open(args.extra_points):
            if line.strip() and not line.startswith('#'):
                instance, pin = line.split()
                points.append((instance, pin))
    points = sorted(set(points))

    # the start netlist's nets by what they compute; a gate's own output is preferred over a
    # buffered copy, and a port's buffered copy over the port itself
    by_signature = {}
    rank = {}
    for net, (cell, pin) in start.driver.items():
        if cell == '<port>':
            order = 2
        elif nl.cell_function(start.cells[cell][0]) in nl.TRANSPARENT:
            order = 1
        else:
            order = 0
        signature = start_signature(net)
        if signature.startswith('port:') and cell != '<port>':
            order = -1
        if signature not in by_signature or order < rank[signature] or \
                (order == rank[signature] and net < by_signature[signature]):
            by_signature[signature] = net
            rank[signature] = order

    added_cells = []
    added_nets = []
    mapped = {}
    counter = itertools.count()

    def bring(net):
        if net in mapped:
            return mapped[net]
        signature = new_signature(net)
        if signature.startswith('const:'):
            raise SystemExit(f'FAIL plan: constant {signature} in a changed cone ({net})')
        if signature in by_signature:
            mapped[net] = by_signature[signature]
            return mapped[net]
        cell, pin = new.driver[net]
        if cell == '<port>' or not nl.is_combinational(new.cells[cell][0]):
            raise SystemExit(f'FAIL plan: {signature} of the new netlist has no net in the start netlist')
        master, connections = new.cells[cell]
        index = next(counter)
        name = f'{args.prefix}_cell_{index}'
        output_net = f'{args.prefix}_net_{index}'
        mapped[net] = output_net
        inputs = {}
        for input_pin, input_net in sorted(connections.items()):
            if directions[master].get(input_pin) == 'output':
                continue
            inputs[input_pin] = bring(input_net)
        outputs = [p for p in connections if directions[master].get(p) == 'output']
        if outputs != [pin]:
            raise SystemExit(f'FAIL plan: {cell} ({master}) has outputs {outputs}')
        added_cells.append({'name': name, 'master': master, 'from': cell, 'inputs': inputs,
                            'output_pin': pin, 'output': output_net})
        added_nets.append(output_net)
        return output_net

    rewired = []
    for instance, pin in points:
        if instance not in start.cells or instance not in new.cells:
            raise SystemExit(f'FAIL plan: point {instance}/{pin} is missing from a netlist')
        new_net = new.cells[instance][1].get(pin)
        old_net = start.cells[instance][1].get(pin)
        if new_net is None or old_net is None:
            raise SystemExit(f'FAIL plan: point {instance}/{pin} is unconnected')
        target = bring(new_net)
        if target == old_net:
            raise SystemExit(f'FAIL plan: point {instance}/{pin} already computes its new function')
        rewired.append({'instance': instance, 'pin': pin, 'from': old_net, 'to': target})

    # dead logic: gates and buffers of the start netlist whose outputs nothing reads any more
    loads = {net: list(pins) for net, pins in start.loads.items()}
    for change in rewired:
        loads[change['from']].remove((change['instance'], change['pin']))
    for cell in added_cells:
        for input_pin, net in cell['inputs'].items():
            loads.setdefault(net, []).append((cell['name'], input_pin))
    output_ports = {port for port, kind in start.ports.items() if kind == 'output'}
    removed_cells = []
    removed_nets = []
    losing = {change['from'] for change in rewired}
    queue = sorted(losing)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in output_ports or net not in start.driver:
            continue
        cell, pin = start.driver[net]
        if cell == '<port>' or cell in removed_cells:
            continue
        master, connections = start.cells[cell]
        if not nl.is_combinational(master) or master.startswith('TIE'):
            continue
        outputs = [n for p, n in connections.items() if directions[master].get(p) == 'output']
        if any(loads.get(n) or n in output_ports for n in outputs):
            continue
        removed_cells.append(cell)
        removed_nets.extend(outputs)
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == 'output':
                continue
            loads[input_net].remove((cell, input_pin))
            losing.add(input_net)
            queue.append(input_net)

    plan = {'points': [f'{i}/{p}' for i, p in points], 'rewired': rewired, 'added_cells': added_cells,
            'added_nets': added_nets, 'removed_cells': sorted(removed_cells),
            'removed_nets': sorted(set(removed_nets))}
    with open(args.nets, 'w') as handle:
        handle.write(''.join(f'{net}\n' for net in sorted(losing - set(removed_nets))))
    with open(args.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)

    def tcl(name):
        return '{' + name + '}'

    with open(args.tcl, 'w') as out:
        out.write('# written by scripts/eco/plan.py from the start and the new netlist\n')
        out.write('set block [ord::get_db_block]\nset db [ord::get_db]\n')
        for net in added_nets:
            out.write(f'odb::dbNet_create $block {tcl(net)}\n')
        for cell in added_cells:
            out.write(f'set inst [odb::dbInst_create $block [$db findMaster {cell["master"]}] {tcl(cell["name"])}]\n')
            for input_pin, net in sorted(cell['inputs'].items()):
                out.write(f'[$inst findITerm {input_pin}] connect [$block findNet {tcl(net)}]\n')
            out.write(f'[$inst findITerm {cell["output_pin"]}] connect [$block findNet {tcl(cell["output"])}]\n')
        for change in rewired:
            out.write(f'set iterm [[$block findInst {tcl(change["instance"])}] findITerm {change["pin"]}]\n')
            out.write('$iterm disconnect\n')
            out.write(f'$iterm connect [$block findNet {tcl(change["to"])}]\n')
        for cell in sorted(removed_cells):
            out.write(f'odb::dbInst_destroy [$block findInst {tcl(cell)}]\n')
        for net in sorted(set(removed_nets)):
            out.write(f'odb::dbNet_destroy [$block findNet {tcl(net)}]\n')

    print(f'plan: {len(points)} points, {len(added_cells)} cells added, {len(removed_cells)} cells removed, '
          f'{len(rewired)} pins rewired')


if __name__ == '__main__':
    main()
