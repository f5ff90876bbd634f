#!/usr/bin/env python3
"""Map the functions of a metal-only change onto spare cells of a routed layout.

Reads the functions (eco/eco2_functions.txt), the routed netlist and the placed DEF. Each function
takes a free spare of its kind, the one nearest, by the sum of Manhattan distances, to the cells on
the nets that it connects; functions are taken in the file's order. Writes the connections as a Tcl
plan for the layout step and the mapping as a table for the run record.
"""

import argparse
import csv
import fnmatch
import math
import re
import sys

from eco2_compare import CONNECTION, INSTANCE, clean, is_output

SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
KIND_SUFFIXES = {'inv': ('inv1', 'inv2'), 'buf': ('buf2',), 'nand2': ('nand2',), 'nor2': ('nor2',),
                 'aoi21': ('aoi21',), 'oai21': ('oai21',), 'mux2': ('mux2',), 'flop': ('flop',)}
SCAN_FLOP = re.compile(r'^sg13g2_sdfrbpq_\d+$')
BUFFER = re.compile(r'^sg13g2_(buf|dlygate|clkbuf)')
# Chain neighbours of a register-port flop: register-port flops clocked from reg_clk, no synchronizer stage
CHAIN_NEIGHBOUR = re.compile(r'^u_regs\.(?!.*sync)')
REG_CLOCK = 'reg_clk'
CLOCK_GATE = re.compile(r'^sg13g2_\w*gcp_\d+$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cells[clean(match.group(2))] = (match.group(1), {p: clean(n) for p, n in CONNECTION.findall(match.group(3))})
    return cells


def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
    with open(path) as layout:
        for line in layout:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--functions', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--max-fanout', type=int, default=8, help="the cells' fanout limit")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_places(args.layout)
    by_base = {re.sub(r'\$_\w+_$', '', name): name for name in cells}
    net_cells = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                net_cells.setdefault(net, []).append(name)
                if is_output(master, pin):
                    drivers[net] = name

    def place(name):
        if name not in places:
            sys.exit(f'{name} is not placed in {args.layout}')
        return places[name]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def cell_name(text):
        if text in cells:
            return text
        if text in by_base:
            return by_base[text]
        sys.exit(f'no cell {text} in {args.netlist}')

    def pin_net(text):
        name, pin = text.rsplit('/', 1)
        name = cell_name(name)
        net = cells[name][1].get(pin)
        if not net:
            sys.exit(f'{name}/{pin} is not connected')
        return net

    def net_distance(net, point):
        return min(distance(place(name), point) for name in net_cells[net] if name in places)

    # Free spares by cluster: every input on the cluster's tie nets
    spares = {}
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if match and not master.startswith('sg13g2_tie'):
            ties = {f'spare_{match.group(1)}_{tie}' for tie in ('low0', 'low1', 'low2', 'high')}
            inputs = [net for pin, net in pins.items() if not is_output(master, pin)]
            if all(net in ties for net in inputs):
                spares[name] = (int(match.group(1)), match.group(2), master)

    def clock_root(net):
        """The port at the root of a clock net, through buffers, inverters and clock gates"""
        while net in drivers:
            master, pins = cells[drivers[net]]
            if CLOCK_GATE.match(master):
                net = pins['CLK']
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins['A']
            else:
                return None
        return net

    # Scan links between register-port flops on reg_clk: the predecessor's scan-out drives the successor's SCD
    links = []
    for name, (master, pins) in cells.items():
        if not SCAN_FLOP.match(master) or not CHAIN_NEIGHBOUR.match(name) or clock_root(pins.get('CLK')) != REG_CLOCK:
            continue
        driver = [other for other in net_cells.get(pins['SCD'], []) if cells[other][1].get('Q') == pins['SCD']]
        if len(driver) == 1 and SCAN_FLOP.match(cells[driver[0]][0]) and CHAIN_NEIGHBOUR.match(driver[0]) and \
                clock_root(cells[driver[0]][1].get('CLK')) == REG_CLOCK:
            links.append((driver[0], name))

    functions = []
    moves = []
    for number, line in enumerate(open(args.functions), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] == 'move':
            moves.append((words[1], words[2]))
            continue
        name, kind, output = words[:3]
        if kind not in KIND_SUFFIXES:
            sys.exit(f'{args.functions}:{number}: no spare of kind {kind}')
        inputs = dict(word.split('=', 1) for word in words[3:])
        functions.append((name, kind, output, inputs))

    chosen = {}
    rows = []
    chain_link = None
    for name, kind, output, inputs in functions:
        # Loads that this function's output takes over
        load_points = [place(cell_name(target.rsplit('/', 1)[0])) for target, source in moves if source == f'fn:{name}']

        def resolve(source, point):
            """The net of a source for a spare at point, and its distance"""
            if source.startswith('fn:'):
                other = source[3:]
                if other in chosen:
                    return chosen[other][3], distance(point, place(chosen[other][0]))
                return None, 0.0
            if source.startswith('pin:'):
                net = pin_net(source[4:])
                return net, net_distance(net, point)
            if source.startswith('near:'):
                pattern, pin = source[5:].rsplit('/', 1)
                best = None
                for other, (_, pins) in cells.items():
                    if pins.get(pin) and other in places and fnmatch.fnmatchcase(other, pattern):
                        gap = distance(place(other), point)
                        if best is None or gap < best[1]:
                            best = (pins[pin], gap)
                if best is None:
                    sys.exit(f'nothing matches {source}')
                return best
            if source.startswith('copy:'):
                # the nearest net of the signal's buffer tree that has room for one more load
                root = pin_net(source[5:])
                while root in drivers and BUFFER.match(cells[drivers[root]][0]):
                    root = cells[drivers[root]][1]['A']
                tree = [root]
                for net in tree:
                    for other in net_cells.get(net, []):
                        master, pins = cells[other]
                        if BUFFER.match(master) and pins.get('A') == net and pins.get('X'):
                            tree.append(pins['X'])
                room = [net for net in tree if len(net_cells[net]) - 1 < args.max_fanout]
                if not room:
                    sys.exit(f'no net of the buffer tree of {source} has room for a load')
                best = min(room, key=lambda net: net_distance(net, point))
                return best, net_distance(best, point)
            if source == 'chain':
                flop = [chosen[f][0] for f in chosen if chosen[f][1] == 'flop']
                flop_point = place(flop[-1]) if flop else point
                best = min(links, key=lambda link: distance(place(link[0]), point) + distance(place(link[1]), flop_point))
                return best, distance(place(best[0]), point) + distance(place(best[1]), flop_point)
            raise SystemExit(f'unknown source {source}')

        best = None
        for spare, (cluster, suffix, master) in spares.items():
            if suffix not in KIND_SUFFIXES[kind] or any(spare == c[0] for c in chosen.values()):
                continue
            point = place(spare)
            cost = sum(distance(point, load) for load in load_points)
            for pin, source in inputs.items():
                if source != 'tiehi':
                    cost += resolve(source, point)[1]
            # later functions that take this one's output are placed against it in their turn
            if best is None or cost < best[1]:
                best = (spare, cost)
        if best is None:
            sys.exit(f'no free spare of kind {kind} for {name}')
        spare, cost = best
        cluster, suffix, master = spares[spare]
        point = place(spare)
        output_pin = {'flop': 'Q', 'mux2': 'X', 'buf': 'X'}.get(kind, 'Y')
        chosen[name] = (spare, kind, cluster, output)
        rows.append({'function': name, 'kind': kind, 'spare': spare, 'cluster': cluster, 'cell': master,
                     'x_um': f'{point[0]:.2f}', 'y_um': f'{point[1]:.2f}', 'output': output,
                     'wire_estimate_um': f'{cost:.1f}'})

    # Nets of every pin, once all spares are chosen
    resolved = []
    for name, kind, output, inputs in functions:
        spare, _, cluster, _ = chosen[name]
        point = place(spare)
        resolved.append((spare, {'flop': 'Q', 'mux2': 'X', 'buf': 'X'}.get(kind, 'Y'), output))
        for pin, source in inputs.items():
            if source == 'tiehi':
                net = f'spare_{cluster}_high'
            elif source == 'chain':
                chain_link, _ = resolve(source, point)
                net = cells[chain_link[0]][1]['Q']
            elif source.startswith('fn:'):
                net = chosen[source[3:]][3]
            else:
                net, _ = resolve(source, point)
            resolved.append((spare, pin, net))
    for target, source in moves:
        cell, pin = target.rsplit('/', 1)
        net = chosen[source[3:]][3] if source.startswith('fn:') else pin_net(source[4:])
        resolved.append((cell_name(cell), pin, net))
    if chain_link is not None:
        flop = [chosen[f] for f in chosen if chosen[f][1] == 'flop'][-1]
        resolved.append((chain_link[1], 'SCD', flop[3]))

    def word(text):
        """A name as the layout database spells it, bus brackets escaped, in braces"""
        return '{' + re.sub(r'([\[\]])', r'\\\1', text) + '}'

    with open(args.plan, 'w') as plan:
        plan.write(f'# Connections of the change, written by eco/eco2_map.py from {args.functions}\n')
        plan.write('set eco2_connections {\n')
        for cell, pin, net in resolved:
            plan.write(f'    {{{word(cell)} {pin} {word(net)}}}\n')
        plan.write('}\n')
        plan.write('set eco2_spares {\n')
        for name in chosen:
            plan.write(f'    {word(chosen[name][0])}\n')
        plan.write('}\n')
        if chain_link is not None:
            plan.write(f'set eco2_chain_link {{{word(chain_link[0])} {word(chain_link[1])}}}\n')
    with open(args.table, 'w', newline='') as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['function']:12s} {row['kind']:6s} {row['spare']:18s} at ({row['x_um']}, {row['y_um']}) "
              f"wire estimate {row['wire_estimate_um']} um")
    if chain_link is not None:
        print(f'scan: between {chain_link[0]} and {chain_link[1]}')
    print(f'{len(resolved)} pins connected, {len(chosen)} spares used')


if __name__ == '__main__':
    main()
