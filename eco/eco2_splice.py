#!/usr/bin/env python3
"""Put the wiring routed on a scratch copy into the DEF of the connected layout.

A new net takes its wiring from the scratch copy, where it must have the same pins and in the connected
layout no wiring. A branch net's wiring is added to the wiring of the net that it branches from. Every
other line of the connected layout's DEF is kept as it is.
"""

import argparse
import re
import sys

NET_START = re.compile(r'^\s*- (\S+)')


def net_entries(path, wanted=None):
    """Entries of the NETS section, by name: the lines from '- name' to the line that ends with ';'"""
    entries = {}
    inside = False
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if current is None:
                match = NET_START.match(line)
                if not match:
                    sys.exit(f'{path}: unread line in NETS: {line.strip()}')
                current = match.group(1)
                lines = []
            lines.append(line)
            if line.rstrip().endswith(';'):
                if wanted is None or current in wanted:
                    entries[current] = lines
                current = None
    return entries


def pins(lines):
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', ''.join(lines).split('+')[0]))


def routing(lines):
    """The routing items of an entry, without 'NEW' and the closing ';'"""
    _, _, text = ''.join(lines).partition('+ ROUTED')
    text = text.rstrip().rstrip(';')
    return [item.strip() for item in re.split(r'\bNEW\b', text)] if text.strip() else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--connected', required=True, help='DEF of the layout with the new connections')
    parser.add_argument('--routed', required=True, help='DEF of the scratch copy with the routed nets')
    parser.add_argument('--branches', required=True, help='branch net, the net it branches from, its anchor pin')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    branch_of = {}
    for line in open(args.branches):
        if line.strip():
            branch, net, _ = line.rstrip('\n').split('\t')
            branch_of[branch] = net
    routed = {name: lines for name, lines in net_entries(args.routed).items() if routing(lines)}
    for branch in branch_of:
        if branch not in routed:
            sys.exit(f'branch {branch} was not routed')
    new_nets = [name for name in routed if name not in branch_of]
    connected = net_entries(args.connected, set(new_nets) | set(branch_of.values()))

    # Wiring of each net to write
    wiring = {}
    for name in new_nets:
        if name not in connected:
            sys.exit(f'routed net {name} is not in {args.connected}')
        if routing(connected[name]):
            sys.exit(f'routed net {name} already has wiring in {args.connected}')
        if pins(routed[name]) != pins(connected[name]):
            sys.exit(f'routed net {name} has other pins in {args.routed}')
        wiring[name] = routing(routed[name])
    for branch, net in branch_of.items():
        wiring[net] = wiring.get(net, routing(connected[net])) + routing(routed[branch])

    written = 0
    inside = False
    skipping = False
    with open(args.connected) as source, open(args.out, 'w') as out:
        for line in source:
            if line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                inside = False
            if skipping:
                skipping = not line.rstrip().endswith(';')
                continue
            match = NET_START.match(line) if inside else None
            if match and match.group(1) in wiring:
                name = match.group(1)
                head = ''.join(connected[name]).partition('+ ROUTED')[0].rstrip().rstrip(';').rstrip()
                out.write(head + '\n      + ROUTED ' + '\n      NEW '.join(wiring[name]) + ' ;\n')
                written += 1
                skipping = not line.rstrip().endswith(';')
                continue
            out.write(line)
    if written != len(wiring):
        sys.exit(f'{written} of {len(wiring)} nets written')
    print(f'{len(new_nets)} new nets and {len(branch_of)} branches spliced into {args.out}')


if __name__ == '__main__':
    main()
