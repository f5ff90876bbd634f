#!/usr/bin/env python3
"""Compare the register and clock-gate inputs of two flat netlists by value.

Both netlists are simulated on the same random words at their registers, clock gates, macros and ports
(512 patterns). Leaves take their word from their name, so a register must have the same name in both,
or be paired with --same. Ports given with --hold are held at a constant, as scan_en is in the
functional mode. Every input pin of a register, a clock gate or a macro is compared: next state,
resets, enables and macro inputs. A difference that no pattern shows is left to the equivalence check.
Reads the netlists that synthesis writes and those that the layout writes.
"""

import argparse
import fnmatch
import re
import sys

from eco_plan import MASK, base_name, random_word, read_functions

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
LEAF = re.compile(r'^sg13g2_(s?df\w+|\w*gcp_\d+|dl\w+)$|^RM_')
OUTPUTS = {'Q', 'Q_N', 'X', 'Y', 'Z', 'GCLK', 'L_HI', 'L_LO'}
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK'}
SCAN_PINS = {'SCE', 'SCD'}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith('RM_') and 'DOUT' in pin)


class Netlist:
    def __init__(self, path, functions, held, same, fixed):
        self.functions = functions
        self.fixed = fixed
        self.held = held
        self.same = same
        self.cells = {}
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[clean(match.group(2))] = (match.group(1), pins)
        if not self.cells:
            sys.exit(f'{path}: no cells read')
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
        self.values = {}

    def leaf_name(self, name):
        base = base_name(name)
        return self.same.get(base, base)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if not current:
                self.values[current] = 0
            elif current in ("1'b1", "1'b0"):
                self.values[current] = MASK if current == "1'b1" else 0
            elif current not in self.driver:
                held = self.held.get(current)
                self.values[current] = random_word(f'port:{current}') if held is None else MASK * held
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                expression = self.functions.get(master, {}).get(pin)
                if LEAF.match(master) or expression in (None, 'IQ', 'IQN'):
                    leaf = self.leaf_name(name)
                    level = self.fixed.get(leaf)
                    word = random_word(f'{leaf}/{"Q" if pin == "Q_N" else pin}') if level is None else MASK * level
                    self.values[current] = word ^ MASK if pin == 'Q_N' else word
                elif expression in ('0', '1'):
                    self.values[current] = MASK if expression == '1' else 0
                else:
                    inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    words = {p: self.values[n] for p, n in inputs.items()}
                    self.values[current] = eval(expression, {}, words) & MASK
            stack.pop()
        return self.values[net]

    def leaves(self):
        """Registers, clock gates and macros by leaf name, with their compared input pins"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if LEAF.match(master):
                compared = {p: n for p, n in pins.items()
                            if not is_output(master, p) and p not in CLOCK_PINS and p not in SCAN_PINS}
                found[self.leaf_name(name)] = (name, master, compared)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('patched')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--same', action='append', default=[], help='START_NAME=PATCHED_NAME, a leaf renamed')
    parser.add_argument('--ignore', action='append', default=[], help='leaves to leave out, * as wildcard')
    parser.add_argument('--fix', action='append', default=[],
                        help='REGISTER=0 or REGISTER=1, a register output held, to reach decoded conditions')
    parser.add_argument('--expect-none', action='store_true', help='fail on any difference')
    parser.add_argument('--expect-as', help='fail unless the differences are those that this earlier report lists')
    args = parser.parse_args()

    functions = {}
    for path in args.lib:
        functions.update(read_functions(path))
    held = {}
    for item in args.hold:
        port, level = item.split('=')
        held[port] = int(level)
    same = dict(item.split('=') for item in args.same)
    fixed = {}
    for item in args.fix:
        register, level = item.split('=')
        fixed[register] = int(level)
    start = Netlist(args.start, functions, held, same, fixed)
    patched = Netlist(args.patched, functions, held, {}, fixed)
    def kept(leaves):
        return {name: value for name, value in leaves.items()
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore) or name in same.values()}

    start_leaves = kept(start.leaves())
    patched_leaves = kept(patched.leaves())

    added = sorted(set(patched_leaves) - set(start_leaves))
    removed = sorted(set(start_leaves) - set(patched_leaves))
    changed = []
    compared = 0
    for leaf in sorted(set(start_leaves) & set(patched_leaves)):
        _, _, start_pins = start_leaves[leaf]
        _, _, patched_pins = patched_leaves[leaf]
        for pin in sorted(set(start_pins) | set(patched_pins)):
            compared += 1
            if start.value(start_pins.get(pin)) != patched.value(patched_pins.get(pin)):
                changed.append(f'{leaf}/{pin}')

    print(f'compared {compared} input pins of {len(set(start_leaves) & set(patched_leaves))} registers, clock gates '
          f'and macros; held: {", ".join(args.hold + args.fix) or "none"}; paired: {", ".join(args.same) or "none"}')
    print(f'changed inputs: {len(changed)}')
    for item in changed:
        print(f'  {item}')
    print(f'added: {len(added)}')
    for leaf in added:
        print(f'  {leaf} {patched_leaves[leaf][1]}')
    print(f'removed: {len(removed)}')
    for leaf in removed:
        print(f'  {leaf} {start_leaves[leaf][1]}')
    if args.expect_as:
        listed = set(line.strip() for line in open(args.expect_as) if line.startswith('  '))
        found = set(changed) | set(f'{leaf} {patched_leaves[leaf][1]}' for leaf in added) | \
            set(f'{leaf} {start_leaves[leaf][1]}' for leaf in removed)
        if found != listed:
            print(f'FAIL the differences are not those of {args.expect_as}: {len(found - listed)} new, '
                  f'{len(listed - found)} gone')
            for item in sorted(found - listed)[:20]:
                print(f'  new: {item}')
            for item in sorted(listed - found)[:20]:
                print(f'  gone: {item}')
            sys.exit(1)
        print(f'PASS the differences are those of {args.expect_as}')
    if args.expect_none:
        if changed or added or removed:
            print('FAIL the netlists differ')
            sys.exit(1)
        print('PASS no difference on the patterns')


if __name__ == '__main__':
    sys.setrecursionlimit(10000)
    main()
