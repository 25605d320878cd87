#!/usr/bin/env python3

import argparse
import heapq
import re
import sys
from collections import defaultdict

# REPORT
# Lines of report_checks -format full_clock_expanded -fields {slew capacitance fanout input_pins net}:
# a driver's output pin carries fanout and load, every pin its slew, incr and time, and a net line
# only the net's name.
NET_LINE = re.compile(r'^\s+(\S+) \(net\)\s*$')
PIN_LINE = re.compile(r'^\s+(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((\S+)\)\s*$')


def read_report(path):
    """Driver, net and load of each wire of the launch clock's path, up to a flop's or a tile's clock pin."""
    rows = []
    driver = None
    net = None
    started = False
    for line in open(path):
        if 'clock source latency' in line:
            started = True
            continue
        if not started:
            continue
        match = NET_LINE.match(line)
        if match:
            net = match.group(1)
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        pin = {'pin': match.group(6), 'cell': match.group(7), 'slew': float(match.group(3)),
               'incr': float(match.group(4)), 'time': float(match.group(5))}
        if match.group(1):
            pin['fanout'] = int(match.group(1))
            pin['load_ff'] = float(match.group(2))
        if net is not None and driver is not None:
            rows.append((driver, net, pin))
            net = None
        driver = pin
        if (re.match(r'(S?DF|DFF)', pin['cell']) and pin['pin'].endswith('/CLK')) or pin['cell'] == 'jsa_tile':
            break
    if not rows:
        sys.exit(f'clock wires: no clock stage read from {path}')
    return rows


# ROUTED WIRES
# Segment lengths of each named net by layer, from the DEF's ROUTED and NEW statements. Patches
# (RECT) and vias add no length.
def read_def_wires(path, names):
    lengths = {name: defaultdict(float) for name in names}
    dbu = None
    current = None
    with open(path) as def_file:
        in_nets = False
        for line in def_file:
            if dbu is None:
                units = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if units:
                    dbu = float(units.group(1))
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            start = re.match(r'\s*- (\S+)', line)
            if start:
                current = start.group(1).replace('\\', '') if start.group(1).replace('\\', '') in lengths else None
            if current is None:
                continue
            route = re.search(r'(?:ROUTED|NEW) (M\d+)\s+(.*)$', line)
            if not route:
                continue
            layer = route.group(1)
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', route.group(2).split('RECT')[0])
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                lengths[current][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            if line.rstrip().endswith(';'):
                current = None
    if dbu is None:
        sys.exit(f'clock wires: no DEF units in {path}')
    return {name: {layer: value / dbu for layer, value in layers.items()} for name, layers in lengths.items()}


# PARASITICS
# Ground and coupling capacitance and the resistance from the driver to each load, by net.
def read_spef(path, names, loads):
    name_map = {}
    result = {}
    wanted = set(names)
    with open(path) as spef:
        section = None
        net = None
        for line in spef:
            line = line.strip()
            if not line:
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map' and line.startswith('*') and not line.startswith('*D_NET'):
                index, _, name = line.partition(' ')
                if name:
                    name_map[index] = name.replace('\\', '')
                    continue
            if line.startswith('*D_NET'):
                section = 'net'
                index, total = line.split()[1:3]
                name = name_map.get(index, index)
                net = None
                if name in wanted:
                    net = {'total': float(total), 'ground': 0.0, 'coupling': 0.0, 'edges': defaultdict(list),
                           'pins': {}}
                    result[name] = net
                part = None
                continue
            if net is None:
                continue
            if line.startswith('*CONN') or line.startswith('*CAP') or line.startswith('*RES'):
                part = line[1:]
                continue
            if line.startswith('*END'):
                net = None
                continue
            fields = line.split()
            if part == 'CONN' and fields[0] in ('*I', '*P'):
                node = fields[1]
                instance, _, pin = node.rpartition(':')
                label = f'{name_map.get(instance, instance)}/{pin}' if fields[0] == '*I' else name_map.get(node, node)
                net['pins'][label] = (node, fields[2])
            elif part == 'CAP':
                if len(fields) == 3:
                    net['ground'] += float(fields[2])
                else:
                    net['coupling'] += float(fields[3])
            elif part == 'RES':
                a, b, ohms = fields[1], fields[2], float(fields[3])
                net['edges'][a].append((b, ohms))
                net['edges'][b].append((a, ohms))
    for name in names:
        if name not in result:
            sys.exit(f'clock wires: net {name} not found in {path}')
        net = result[name]
        driver = [node for node, direction in net['pins'].values() if direction == 'O']
        load = net['pins'].get(loads.get(name))
        net['total_res'] = sum(ohms for edges in net['edges'].values() for _, ohms in edges) / 2
        net['path_res'] = path_resistance(net['edges'], driver[0], load[0]) if driver and load else None
    return result


def path_resistance(edges, start, end):
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        value, node = heapq.heappop(queue)
        if node == end:
            return value
        if value > distance.get(node, float('inf')):
            continue
        for neighbour, ohms in edges[node]:
            if value + ohms < distance.get(neighbour, float('inf')):
                distance[neighbour] = value + ohms
                heapq.heappush(queue, (value + ohms, neighbour))
    return None


# TABLE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('def_file')
    parser.add_argument('spef')
    args = parser.parse_args()

    rows = read_report(args.report)
    nets = [net for _, net, _ in rows]
    loads = {net: load['pin'] for _, net, load in rows}
    wires = read_def_wires(args.def_file, nets)
    parasitics = read_spef(args.spef, nets, loads)

    print('| driver | cell | net | fanout | load (fF) | wire (um) by layer | R to load (ohm) | R total (ohm) | '
          'C ground (fF) | C coupling (fF) | slew at load (ps) | cell delay (ps) | wire delay (ps) | at load (ps) |')
    print('|' + ' --- |' * 14)
    for driver, net, load in rows:
        wire = wires.get(net, {})
        layers = ' '.join(f'{layer} {length:.0f}' for layer, length in sorted(wire.items()) if length >= 0.5) or '-'
        spef = parasitics[net]
        path_res = f"{spef['path_res']:.0f}" if spef['path_res'] is not None else '-'
        print('| {} | {} | {} | {} | {} | {} | {} | {:.0f} | {:.1f} | {:.1f} | {:.1f} | {:.1f} | {:.1f} | {:.1f} |'.format(
            driver['pin'], driver['cell'], net, driver.get('fanout', '-'), driver.get('load_ff', '-'), layers,
            path_res, spef['total_res'], spef['ground'] * 1000, spef['coupling'] * 1000,
            load['slew'], driver['incr'], load['incr'], load['time']))


if __name__ == '__main__':
    main()
