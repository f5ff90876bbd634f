#!/usr/bin/env python3
"""Functional ECO plan: the registers whose fan-in changed between two flat netlists, and their cones.

Compares the start netlist (synthesized from the frozen RTL) with the netlist synthesized from the
patched RTL. Synthesis restructures logic far from the change, so register inputs are compared by
value, not by structure: both netlists are simulated on the same random words at their registers,
ports and macro outputs (a signature of 512 patterns). A register that is new, or whose input
differs, is changed, and its cone of the new netlist is written as a Tcl plan for the ECO script.
A difference that no pattern shows is left to the equivalence check of the ECO's netlist.
"""

import argparse
import hashlib
import re
import sys

CELL_RE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\($')
PIN_RE = re.compile(r'^\s*\.(\w+)\((.*)\)\s*,?\s*$')
REGISTER_RE = re.compile(r'^sg13g2_s?df')
CLOCK_GATE_RE = re.compile(r'^sg13g2_\w*gcp')
TIE_RE = re.compile(r'^sg13g2_tie')
OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'Z', 'GCLK', 'L_HI', 'L_LO'}


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, and the port names; anything unread is an error."""
    cells = {}
    ports = set()
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not text or text.startswith('/*') or text.startswith('//'):
                continue
            if current is not None:
                if text == ');':
                    current = None
                    continue
                match = PIN_RE.match(line)
                if not match:
                    sys.exit(f'{path}:{number}: unread line in a cell: {text}')
                net = match.group(2).strip()
                cells[current][1][match.group(1)] = clean(net) if net else None
                continue
            match = CELL_RE.match(line)
            if match:
                current = clean(match.group(2))
                cells[current] = (match.group(1), {})
                continue
            words = text.replace(';', ' ').replace(',', ' ').split()
            if words[0] in ('input', 'output'):
                ports.update(word for word in words[1:] if not word.startswith('['))
                continue
            if words[0] in ('wire', 'module', 'endmodule') or text.startswith(('module ', ')')) or \
                    re.match(r'^[\w\[\]:, ]+[,;]?$', text) or text.endswith(');'):
                continue
            sys.exit(f'{path}:{number}: unread line: {text}')
    return cells, ports


def output_pin(master, pin):
    if master.startswith('RM_IHPSG13'):
        return 'DOUT' in pin
    return pin in OUTPUT_PINS


WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_functions(path):
    """Python expressions of the cells' outputs, from the Liberty function strings."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = cell.end()
        end = text.find('\n  cell', start)
        body = text[start:end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                expression = function.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


def random_word(name):
    digest = hashlib.sha512(name.encode()).digest()
    return int.from_bytes(digest, 'little') & MASK


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.values = {}
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and output_pin(master, pin):
                    if net in self.driver:
                        sys.exit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(REGISTER_RE.match(master) or CLOCK_GATE_RE.match(master) or master.startswith('RM_'))

    def value(self, net):
        """The net's word on the random patterns: leaves take a word from their name."""
        if net is None:
            return 0
        if net in self.values:
            return self.values[net]
        if net not in self.driver:
            word = MASK if net == "1'b1" else 0 if net == "1'b0" else random_word(f'port:{net}')
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            expression = self.functions.get(master, {}).get(pin)
            if self.is_leaf(name) or expression in (None, 'IQ', 'IQN'):
                word = random_word(f'{base_name(name)}/{pin}')
                if pin == 'Q_N':
                    word = random_word(f'{base_name(name)}/Q') ^ MASK
            elif expression in ('0', '1'):
                word = MASK if expression == '1' else 0
            else:
                inputs = {p: self.value(n) for p, n in pins.items() if not output_pin(master, p)}
                word = eval(expression, {}, inputs) & MASK
        self.values[net] = word
        return word

    def cone(self, net, found):
        """Names of the gates of the cone that drives net."""
        if net is None or net not in self.driver:
            return
        name, _ = self.driver[net]
        if name in found or self.is_leaf(name):
            return
        found.add(name)
        master, pins = self.cells[name]
        for pin, input_net in pins.items():
            if not output_pin(master, pin):
                self.cone(input_net, found)


def tcl_word(text):
    """A name as the layout database spells it, bus brackets escaped, in braces."""
    return '{' + re.sub(r'([\[\]])', r'\\\1', text) + '}'


def base_name(name):
    """A register's name without the cell-type suffix that synthesis appends."""
    return re.sub(r'\$_\w+_$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='netlist synthesized from the frozen RTL')
    parser.add_argument('patched', help='netlist synthesized from the patched RTL')
    parser.add_argument('--plan', required=True, help='Tcl plan to write')
    parser.add_argument('--lib', action='append', required=True, help='Liberty of the cells')
    parser.add_argument('--prefix', default='eco1_', help='prefix of the names of copied gates and new nets')
    args = parser.parse_args()

    sys.setrecursionlimit(200000)
    functions = {}
    for path in args.lib:
        functions.update(read_functions(path))
    start = Netlist(args.start, functions)
    patched = Netlist(args.patched, functions)

    def registers(netlist):
        return {base_name(name): name for name, (master, _) in netlist.cells.items() if REGISTER_RE.match(master)}

    start_registers = registers(start)
    patched_registers = registers(patched)

    # Start nets by value, register outputs and ports first, so that the copy joins them
    by_value = {}
    for net in sorted(start.driver):
        name, pin = start.driver[net]
        rank = 0 if start.is_leaf(name) else 2
        word = start.value(net)
        if word not in (0, MASK) and (word not in by_value or by_value[word][0] > rank):
            by_value[word] = (rank, f'pin {tcl_word(name)} {pin}')
    for port in sorted(start.ports):
        word = start.value(port)
        if word not in by_value or by_value[word][0] > 1:
            by_value[word] = (1, f'port {tcl_word(port)}')

    # Registers whose inputs changed, pin by pin, and those added or removed
    changed = []
    added = []
    for base, name in sorted(patched_registers.items()):
        master, pins = patched.cells[name]
        if base not in start_registers:
            added.append(name)
            continue
        old_name = start_registers[base]
        old_pins = start.cells[old_name][1]
        for pin, net in sorted(pins.items()):
            if output_pin(master, pin) or pin == 'CLK':
                continue
            if patched.value(net) != start.value(old_pins.get(pin)):
                changed.append((old_name, pin, net))
    removed = sorted(name for base, name in start_registers.items() if base not in patched_registers)

    # The copy: a net of the patched netlist is joined to a start net of the same value, or made anew
    gates = set()
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        word = patched.value(net)
        driver = patched.driver.get(net)
        if word in (0, MASK):
            text = 'tie 1' if word == MASK else 'tie 0'
        elif driver and driver[0] in added:
            text = f'new {tcl_word(args.prefix + net)}'
        elif word in by_value:
            text = by_value[word][1]
        elif driver is None:
            sys.exit(f'port {net} of the patched netlist has no match in the start netlist')
        elif patched.is_leaf(driver[0]):
            sys.exit(f'{driver[0]} of the patched netlist has no match in the start netlist')
        else:
            text = f'new {tcl_word(args.prefix + net)}'
            references[net] = text
            gates.add(driver[0])
            master, pins = patched.cells[driver[0]]
            for pin, input_net in pins.items():
                if not output_pin(master, pin):
                    reference(input_net)
        references[net] = text
        return text

    for name in added:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if not output_pin(master, pin) and pin != 'CLK':
                reference(net)
    for name, pin, net in changed:
        reference(net)

    with open(args.plan, 'w') as plan:
        plan.write(f'# ECO plan, written by eco/eco_plan.py from {args.start} and {args.patched}\n')
        plan.write(f'# changed register inputs {len(changed)}, added registers {len(added)}, '
                   f'removed registers {len(removed)}, gates to copy {len(gates)}\n')
        plan.write('set eco_cells {\n')
        for name in sorted(added) + sorted(gates):
            master, pins = patched.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if pin == 'CLK':
                    driver = patched.driver.get(net)
                    if driver is not None:
                        sys.exit(f'{name} is clocked by {driver[0]}: only a clock port is handled')
                    connections.append(f'{pin} {{clock {net}}}')
                elif output_pin(master, pin):
                    connections.append(f'{pin} {{new {tcl_word(args.prefix + net)}}}')
                else:
                    connections.append(f'{pin} {{{reference(net)}}}')
            kind = 'register' if name in added else 'gate'
            instance = name if name in added else args.prefix + name
            plan.write(f'    {{{tcl_word(instance)} {master} {kind} {{{" ".join(connections)}}}}}\n')
        plan.write('}\n')
        plan.write('set eco_changed_pins {\n')
        for name, pin, net in changed:
            plan.write(f'    {{{tcl_word(name)} {pin} {{{reference(net)}}}}}\n')
        plan.write('}\n')
        plan.write('set eco_removed_registers {\n')
        for name in removed:
            plan.write(f'    {tcl_word(name)}\n')
        plan.write('}\n')

    print(f'changed register inputs: {len(changed)}')
    for name, pin, net in changed:
        print(f'  {name}/{pin}: {references[net]}')
    print(f'added registers: {len(added)}')
    for name in added:
        print(f'  {name}')
    print(f'removed registers: {len(removed)}')
    for name in removed:
        print(f'  {name}')
    print(f'gates to copy: {len(gates)}')
    for name in sorted(gates):
        print(f'  {name} {patched.cells[name][0]}')


if __name__ == '__main__':
    main()
