#!/usr/bin/env python3
"""Reset structure of a flat gate-level netlist against the block's reset scheme"""

import argparse
import itertools
import json
import re
import sys

# Cones larger than these are not a synchronizer's bypass or a joined raw reset
MAX_LEAVES = 8
MAX_CELLS = 400
SAMPLE_NAMES = 4


class CheckError(Exception):
    pass


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'()*&+|^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unreadable function {text!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand():
        kind, value = peek()
        return kind in ("var", "const") or (kind == "op" and value in "!(")

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand():
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        kind, value = take() if index < len(tokens) else (None, None)
        if kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced function {text!r}")
        else:
            raise CheckError(f"unreadable function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise CheckError(f"unreadable function {text!r}")
    return tree


def function_inputs(tree, names=None):
    names = set() if names is None else names
    if tree[0] == "var":
        names.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_inputs(child, names)
    return names


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_function(tree[1], values)
    left = evaluate_function(tree[1], values)
    right = evaluate_function(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|\\[ \t]*\r?\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)', re.S)


def read_liberty_groups(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    new_line = False
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(4) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path} line {line}: unreadable character {match.group(4)!r}")
        for group in (1, 2, 3):
            if match.group(group) is not None:
                tokens.append((group, match.group(group), match.start(), new_line))
                new_line = False
                break
        else:
            new_line |= match.group()[0].isspace() and "\n" in match.group()
    position = 0

    def fail(message):
        offset = tokens[position][2] if position < len(tokens) else len(text)
        raise CheckError(f"{path} line {text.count(chr(10), 0, offset) + 1}: {message}")

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][:2] != (2, value):
            fail(f"expected {value!r}")
        position += 1

    def statements(closed):
        nonlocal position
        items = []
        while position < len(tokens):
            kind, value = tokens[position][:2]
            if (kind, value) == (2, "}"):
                if not closed:
                    fail("unbalanced '}'")
                position += 1
                return items
            if kind != 3 or position + 1 >= len(tokens):
                fail(f"unexpected {value!r}")
            name = value
            position += 1
            separator = tokens[position][:2]
            if separator == (2, ":"):
                position += 1
                words = []
                while position < len(tokens) and tokens[position][:2] != (2, ";"):
                    # Some vendor files end an attribute at the line's end without a semicolon
                    if words and tokens[position][3]:
                        break
                    if tokens[position][0] == 2:
                        fail(f"unexpected {tokens[position][1]!r} in attribute {name}")
                    words.append(tokens[position][1])
                    position += 1
                if not words:
                    fail(f"attribute {name} has no value")
                if position < len(tokens) and tokens[position][:2] == (2, ";"):
                    position += 1
                items.append(("attribute", name, " ".join(words).strip('"')))
            elif separator == (2, "("):
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position][:2] != (2, ")"):
                    if tokens[position][:2] != (2, ","):
                        arguments.append(tokens[position][1].strip('"'))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position][:2] == (2, "{"):
                    position += 1
                    items.append(("group", name, arguments, statements(True)))
                else:
                    expect(";")
                    items.append(("complex", name, arguments))
            else:
                fail(f"unexpected {separator[1]!r} after {name}")
        if closed:
            fail("missing '}'")
        return items

    return statements(False)


def attributes(items):
    return {item[1]: item[2] for item in items if item[0] == "attribute"}


def groups(items, name):
    return [item for item in items if item[0] == "group" and item[1] == name]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.functions = {}
        self.kind = "opaque"
        self.storage = None
        self.state = None
        self.reset_pins = []
        self.data_pins = set()
        self.clock = None
        self.edge = None
        self.buffer = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def storage_group(items):
    for name in ("ff", "latch"):
        found = groups(items, name)
        if found:
            return name, found[0]
    return None, None


def read_cell(path, group, types):
    cell = Cell(group[2][0])
    body = group[3]
    three_state = False
    for pin_group in groups(body, "pin"):
        values = attributes(pin_group[3])
        for name in pin_group[2]:
            cell.pins[name] = values.get("direction", "")
            cell.widths[name] = 1
            if "function" in values:
                cell.functions[name] = parse_function(values["function"])
            three_state |= "three_state" in values
    for bus_group in groups(body, "bus"):
        values = attributes(bus_group[3])
        name = bus_group[2][0]
        cell.pins[name] = values.get("direction", "")
        cell.widths[name] = types.get(values.get("bus_type"))
    for name, direction in cell.pins.items():
        if direction not in ("input", "output", "inout", "internal"):
            raise CheckError(f"{path}: pin {name} of {cell.name} has no direction")

    storage, state_group = storage_group(body)
    sequential = bool(groups(body, "statetable") or groups(body, "memory"))
    if storage:
        cell.kind = "register"
        cell.state = state_group[2][:2]
        values = attributes(state_group[3])
        for role in ("clear", "preset"):
            if role not in values:
                continue
            tree = parse_function(values[role])
            names = function_inputs(tree)
            if len(names) != 1:
                raise CheckError(f"{path}: {role} of {cell.name} is not a single pin: {values[role]}")
            pin = names.pop()
            active = [level for level in (0, 1) if evaluate_function(tree, {pin: level})]
            if len(active) != 1:
                raise CheckError(f"{path}: {role} of {cell.name} has no single active level")
            cell.reset_pins.append((pin, role, active[0]))
        clock_text = values.get("clocked_on" if storage == "ff" else "enable")
        if clock_text:
            tree = parse_function(clock_text)
            names = function_inputs(tree)
            if len(names) == 1:
                cell.clock = names.pop()
                cell.edge = evaluate_function(tree, {cell.clock: 1})
        # The test view of a scan flop names its functional data pin
        functional = values
        for test_group in groups(body, "test_cell"):
            test_storage, test_state = storage_group(test_group[3])
            if test_storage:
                functional = attributes(test_state[3])
        data_text = functional.get("next_state" if storage == "ff" else "data_in")
        if data_text:
            cell.data_pins = function_inputs(parse_function(data_text))
        cell.storage = storage
    elif sequential or three_state:
        cell.kind = "opaque"
    elif cell.outputs() and all(pin in cell.functions for pin in cell.outputs()):
        inputs = set(cell.inputs())
        if all(function_inputs(cell.functions[pin]) <= inputs for pin in cell.outputs()):
            cell.kind = "combinational"
    if cell.kind == "combinational" and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
        pin = cell.inputs()[0]
        tree = cell.functions[cell.outputs()[0]]
        table = [evaluate_function(tree, {pin: level}) for level in (0, 1)]
        if table == [0, 1]:
            cell.buffer = (pin, 0)
        elif table == [1, 0]:
            cell.buffer = (pin, 1)
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in groups(read_liberty_groups(path), "library"):
            types = {}
            for type_group in groups(library[3], "type"):
                values = attributes(type_group[3])
                if "bit_width" in values:
                    types[type_group[2][0]] = int(values["bit_width"])
            for cell_group in groups(library[3], "cell"):
                cell = read_cell(path, cell_group, types)
                cells[cell.name] = cell
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# Netlist reader

NETLIST_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
CONSTANTS = {0: ("$const", 0), 1: ("$const", 1), None: ("$const", None)}


def constant_bits(text):
    size_text, _, rest = text.partition("'")
    rest = rest.lstrip("sS").replace("_", "").replace(" ", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    size = int(size_text) if size_text.strip() else None
    if size is None:
        raise CheckError(f"constant {text} has no width")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise CheckError(f"constant {text} has unknown digits outside binary")
        bits = [None if digit in "xXzZ?" else int(digit) for digit in digits]
        bits = [bits[0] if bits[0] is None else 0] * max(0, size - len(bits)) + bits
        return [CONSTANTS[bit] for bit in bits[-size:]]
    value = int(digits, base)
    return [CONSTANTS[(value >> shift) & 1] for shift in range(size - 1, -1, -1)]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.top = None
        self.header_ports = []
        self.ports = {}
        self.ranges = {}
        self.supplies = {}
        self.instances = {}
        self.assigns = []
        self.read()

    def read(self):
        with open(self.path) as handle:
            self.text = handle.read()
        statement = []
        module_count = 0
        for match in NETLIST_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                self.fail(match.start(), f"unreadable character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            if kind == "word" and value == "endmodule" and not statement:
                if self.top is None or module_count != 1:
                    self.fail(match.start(), "endmodule outside a module")
                module_count += 1
                continue
            statement.append((kind, value, match.start()))
            if kind == "punct" and value == ";":
                if statement[0][:2] == ("word", "module"):
                    if module_count:
                        self.fail(statement[0][2], "a second module: the netlist is not flat")
                    module_count = 1
                elif module_count != 1:
                    self.fail(statement[0][2], "statement outside a module")
                self.statement(statement)
                statement = []
        if statement:
            self.fail(statement[0][2], "statement without an end")
        if module_count != 2:
            self.fail(len(self.text), "module without endmodule")
        for name in self.header_ports:
            if name not in self.ports:
                self.fail(len(self.text), f"port {name} has no direction")
        del self.text

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path} line {line}: {message}")

    def statement(self, tokens):
        first_kind, first, offset = tokens[0]
        reader = Tokens(self, tokens)
        if first_kind == "word" and first == "module":
            reader.take()
            self.top = reader.name()
            if reader.accept("("):
                if not reader.accept(")"):
                    while True:
                        self.header_ports.append(reader.name())
                        if reader.accept(")"):
                            break
                        reader.expect(",")
            reader.expect(";")
        elif first_kind == "word" and first in DECLARATIONS:
            reader.take()
            if first in ("input", "output", "inout"):
                reader.accept_word("wire")
            reader.accept_word("signed")
            declared = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.name()
                if first in ("input", "output", "inout"):
                    self.ports[name] = first
                if name in self.ranges and self.ranges[name] != declared:
                    reader.fail(f"{name} declared twice with different ranges")
                self.ranges[name] = declared
                if first.startswith("supply"):
                    self.supplies[name] = int(first[-1])
                if reader.accept(";"):
                    break
                reader.expect(",")
        elif first_kind == "word" and first == "assign":
            reader.take()
            while True:
                target = reader.expression()
                reader.expect("=")
                source = reader.expression()
                if len(target) != len(source):
                    reader.fail(f"assignment of {len(source)} bits to {len(target)}")
                self.assigns.append((target, source))
                if reader.accept(";"):
                    break
                reader.expect(",")
        elif first_kind in ("word", "escaped"):
            self.instance(reader)
        else:
            self.fail(offset, f"unexpected {first!r}")

    def instance(self, reader):
        type_name = reader.name()
        cell = self.cells.get(type_name)
        if cell is None:
            reader.fail(f"cell {type_name} is in no Liberty file")
        if reader.peek() == "#":
            reader.fail(f"parameters on cell {type_name}")
        while True:
            name = reader.name()
            if reader.peek() == "[":
                reader.fail(f"instance array {name}")
            if name in self.instances:
                reader.fail(f"instance {name} appears twice")
            connections = {}
            reader.expect("(")
            if not reader.accept(")"):
                while True:
                    if reader.peek() != ".":
                        reader.fail(f"connection by position on {name}")
                    reader.take()
                    pin = reader.name()
                    if pin not in cell.pins:
                        reader.fail(f"{type_name} has no pin {pin}")
                    if pin in connections:
                        reader.fail(f"pin {pin} of {name} connected twice")
                    reader.expect("(")
                    bits = None if reader.peek() == ")" else reader.expression()
                    reader.expect(")")
                    width = cell.widths[pin]
                    if bits is not None and width is not None and len(bits) != width:
                        reader.fail(f"{len(bits)} bits on pin {pin} of {name}, which has {width}")
                    connections[pin] = bits
                    if reader.accept(")"):
                        break
                    reader.expect(",")
            self.instances[name] = (type_name, connections)
            if reader.accept(";"):
                return
            reader.expect(",")

    def bits_of(self, name, reader):
        if name not in self.ranges:
            return [name]
        declared = self.ranges[name]
        if declared is None:
            return [name]
        first, last = declared
        step = -1 if first > last else 1
        return [(name, index) for index in range(first, last + step, step)]


class Tokens:
    def __init__(self, netlist, tokens):
        self.netlist = netlist
        self.tokens = tokens
        self.index = 0

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        self.netlist.fail(offset, message)

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        kind, value, _ = self.tokens[self.index]
        return value if kind == "punct" else (kind, value)

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def accept(self, punct):
        if self.peek() == punct:
            self.index += 1
            return True
        return False

    def accept_word(self, word):
        if self.peek() == ("word", word):
            self.index += 1
            return True
        return False

    def expect(self, punct):
        if not self.accept(punct):
            found = self.tokens[self.index][1] if self.index < len(self.tokens) else "the end"
            self.fail(f"expected {punct!r}, found {found!r}")

    def name(self):
        kind, value, _ = self.take()
        if kind not in ("word", "escaped") or (kind == "word" and value in DECLARATIONS | {"assign", "module"}):
            self.index -= 1
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.index -= 1
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.expect("[")
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        return first, last

    def expression(self):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if self.accept("}"):
                    return bits
                self.expect(",")
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
        if kind == "based":
            self.index += 1
            try:
                return constant_bits(value)
            except (CheckError, ValueError, KeyError, IndexError) as error:
                self.fail(str(error))
        name = self.name()
        if self.peek() != "[":
            return self.netlist.bits_of(name, self)
        self.expect("[")
        first = self.number()
        last = self.number() if self.accept(":") else None
        self.expect("]")
        declared = self.netlist.ranges.get(name)
        if declared is None:
            self.fail(f"select of {name}, which is not a declared vector")
        low, high = min(declared), max(declared)
        indices = [first] if last is None else (
            list(range(first, last - 1, -1)) if first >= last else list(range(first, last + 1)))
        for index in indices:
            if not low <= index <= high:
                self.fail(f"{name}[{index}] is outside the declared range")
        return [(name, index) for index in indices]


# Connectivity

def bit_name(bit):
    if isinstance(bit, tuple):
        if bit[0] == "$const":
            return "constant " + ("x" if bit[1] is None else str(bit[1]))
        return f"{bit[0]}[{bit[1]}]"
    return bit


class Design:
    def __init__(self, netlist, cells, reset_ports, test_mode):
        self.netlist = netlist
        self.cells = cells
        self.instances = netlist.instances
        self.reset_ports = set(reset_ports)
        self.test_mode = test_mode
        for port in list(self.reset_ports) + [test_mode]:
            if netlist.ports.get(port) != "input" or netlist.ranges.get(port) is not None:
                raise CheckError(f"{netlist.path}: no one-bit input port {port}")
        self.parent = {}
        for target, source in netlist.assigns:
            for left, right in zip(target, source):
                self.union(left, right)
        self.drivers = {}
        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in netlist.bits_of(name, None):
                    self.add_driver(bit, ("port", bit_name(bit)))
        for name, value in netlist.supplies.items():
            for bit in netlist.bits_of(name, None):
                self.add_driver(bit, ("const", value))
        for value, bit in CONSTANTS.items():
            self.add_driver(bit, ("const", value))
        for name, (type_name, connections) in self.instances.items():
            cell = cells[type_name]
            for pin, bits in connections.items():
                if bits is not None and cell.pins[pin] in ("output", "inout"):
                    for bit in bits:
                        self.add_driver(bit, ("pin", name, pin))
        self.registers = sorted(name for name, (type_name, _) in self.instances.items()
                                if cells[type_name].kind == "register")
        self.cone_cache = {}

    def find(self, bit):
        parent = self.parent
        if bit not in parent:
            return bit
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while bit != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent.setdefault(left, left)
            self.parent.setdefault(right, right)
            # Keep a constant as the representative so that it names the net
            if isinstance(left, tuple) and left[0] == "$const":
                left, right = right, left
            self.parent[left] = right

    def add_driver(self, bit, driver):
        self.drivers.setdefault(self.find(bit), []).append(driver)

    def driver(self, bit):
        found = self.drivers.get(self.find(bit), [])
        if not found:
            return ("none",)
        if len(found) > 1:
            return ("multiple", len(found))
        return found[0]

    def pin_bit(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return None if bits is None else bits[0]

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def walk_buffers(self, bit):
        """Driver of a net once buffers and inverters are passed, and the number of inversions"""
        inversions = 0
        cells = []
        while True:
            driver = self.driver(bit)
            if driver[0] != "pin":
                return driver, bit, inversions, cells
            cell = self.cell_of(driver[1])
            if cell.buffer is None:
                return driver, bit, inversions, cells
            cells.append(driver[1])
            inversions += cell.buffer[1]
            bit = self.pin_bit(driver[1], cell.buffer[0])
            if bit is None:
                return ("none",), bit, inversions, cells
            if len(cells) > MAX_CELLS:
                return ("loop",), bit, inversions, cells

    def describe(self, driver, bit):
        net = bit_name(bit) if bit is not None else "nothing"
        if driver[0] == "pin":
            return f"{driver[1]} ({self.instances[driver[1]][0]} pin {driver[2]}), net {net}"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "const":
            return f"constant {driver[1]}"
        if driver[0] == "multiple":
            return f"net {net} with {driver[1]} drivers"
        if driver[0] == "loop":
            return f"net {net} behind more than {MAX_CELLS} buffers"
        return f"undriven net {net}"

    def cone(self, bit):
        """Leaves and cells of the logic that drives a net, or the reason it cannot be evaluated"""
        key = self.find(bit)
        if key in self.cone_cache:
            return self.cone_cache[key]
        leaves = set()
        cells = set()
        problem = None
        pending = [bit]
        seen = set()
        while pending and problem is None:
            current = pending.pop()
            if self.find(current) in seen:
                continue
            seen.add(self.find(current))
            driver = self.driver(current)
            if driver[0] == "port":
                leaves.add(("port", driver[1]))
            elif driver[0] == "const":
                if driver[1] is None:
                    problem = f"unknown constant on net {bit_name(current)}"
            elif driver[0] != "pin":
                problem = self.describe(driver, current)
            else:
                instance = driver[1]
                cell = self.cell_of(instance)
                if cell.kind == "register":
                    leaves.add(("register", instance))
                elif cell.kind == "combinational":
                    cells.add(instance)
                    for pin in function_inputs(cell.functions[driver[2]]):
                        source = self.pin_bit(instance, pin)
                        if source is None:
                            problem = f"unconnected pin {pin} of {instance}"
                            break
                        pending.append(source)
                else:
                    problem = f"{instance} ({cell.name}), which is not combinational"
            if len(leaves) > MAX_LEAVES or len(cells) > MAX_CELLS:
                problem = f"logic of more than {MAX_LEAVES} inputs or {MAX_CELLS} cells"
        result = (sorted(leaves), cells, problem)
        self.cone_cache[key] = result
        return result

    def value(self, bit, assignment, memo):
        key = self.find(bit)
        if key in memo:
            if memo[key] is None:
                raise CheckError(f"combinational loop through net {bit_name(key)}")
            return memo[key]
        memo[key] = None
        driver = self.driver(bit)
        if driver[0] == "port":
            result = assignment[("port", driver[1])]
        elif driver[0] == "const":
            result = driver[1]
        else:
            instance, pin = driver[1], driver[2]
            cell = self.cell_of(instance)
            if cell.kind == "register":
                state = assignment[("register", instance)]
                values = {cell.state[0]: state}
                if len(cell.state) > 1:
                    values[cell.state[1]] = 1 - state
                result = evaluate_function(cell.functions[pin], values)
            else:
                tree = cell.functions[pin]
                values = {name: self.value(self.pin_bit(instance, name), assignment, memo)
                          for name in function_inputs(tree)}
                result = evaluate_function(tree, values)
        memo[key] = result
        return result

    def truth_table(self, bit, leaves):
        table = []
        for levels in itertools.product((0, 1), repeat=len(leaves)):
            assignment = dict(zip(leaves, levels))
            table.append((assignment, self.value(bit, assignment, {})))
        return table

    def only_buffers(self, cells):
        return all(self.cell_of(instance).buffer is not None for instance in cells)

    def raw_reset(self, bit, active):
        """Reset ports whose AND drives a net that asserts at the active level, through any logic"""
        leaves, cells, problem = self.cone(bit)
        if problem or not leaves:
            return None
        if any(leaf[0] != "port" or leaf[1] not in self.reset_ports for leaf in leaves):
            return None
        for assignment, level in self.truth_table(bit, leaves):
            if (level == active) != (not all(assignment.values())):
                return None
        if len(leaves) == 1 and not self.only_buffers(cells):
            return None
        return frozenset(leaf[1] for leaf in leaves)

    def constant(self, bit):
        leaves, cells, problem = self.cone(bit)
        if problem or leaves:
            return None
        return self.value(bit, {}, {})


# Synchronizers

class Synchronizer:
    def __init__(self, first, second, raw, clock, registers):
        self.first = first
        self.second = second
        self.raw = raw
        self.clock = clock
        parts_first = first.split(".")
        parts_second = second.split(".")
        common = []
        for left, right in zip(parts_first[:-1], parts_second[:-1]):
            if left != right:
                break
            common.append(left)
        # Named after its own hierarchy only where that holds the two stages and nothing else
        prefix = ".".join(common) + "."
        inside = sum(1 for name in registers if name.startswith(prefix))
        self.name = prefix[:-1] if common and inside == 2 else second
        self.direct = 0
        self.bypassed = 0
        self.bypass_drivers = set()
        self.bypass_cells = set()
        self.clock_key = None
        self.clear = None

    def raw_text(self):
        return " & ".join(sorted(self.raw))


def clock_root(design, instance):
    cell = design.cell_of(instance)
    bit = design.pin_bit(instance, cell.clock) if cell.clock else None
    if bit is None:
        return None
    driver, root, inversions, _ = design.walk_buffers(bit)
    return driver, design.find(root) if root is not None else None, (inversions + cell.edge) % 2


def stage_raw_reset(design, instance):
    """Raw reset of a flop that clears through it and has no other reset, else None"""
    cell = design.cell_of(instance)
    raw = None
    for pin, role, active in cell.reset_pins:
        bit = design.pin_bit(instance, pin)
        if bit is None:
            return None
        if role == "preset":
            level = design.constant(bit)
            if level is None or level == active:
                return None
            continue
        ports = design.raw_reset(bit, active)
        if ports is None or (raw is not None and ports != raw):
            return None
        raw = ports
    return raw


def find_synchronizers(design):
    """Stage pairs with a constant 1 into the first stage, then those cleared by one of them"""
    candidates = []
    for second in design.registers:
        cell = design.cell_of(second)
        if cell.storage != "ff" or len(cell.data_pins) != 1:
            continue
        data = design.pin_bit(second, next(iter(cell.data_pins)))
        if data is None:
            continue
        leaves, cells, problem = design.cone(data)
        if problem or len(leaves) != 1 or leaves[0][0] != "register" or not design.only_buffers(cells):
            continue
        first = leaves[0][1]
        if first == second:
            continue
        if any(level != assignment[leaves[0]] for assignment, level in design.truth_table(data, leaves)):
            continue
        first_cell = design.cell_of(first)
        if first_cell.storage != "ff" or len(first_cell.data_pins) != 1:
            continue
        first_data = design.pin_bit(first, next(iter(first_cell.data_pins)))
        if first_data is None:
            continue
        raw = stage_raw_reset(design, first)
        if raw is None or stage_raw_reset(design, second) != raw:
            continue
        clock = clock_root(design, first)
        if clock is None or clock[0][0] == "none" or clock != clock_root(design, second):
            continue
        candidates.append((first, second, first_data, raw, clock))

    synchronizers = {}
    refused = []

    def add(first, second, raw, clock):
        clock_text = clock[0][1] if clock[0][0] == "port" else design.describe(clock[0], clock[1])
        synchronizer = Synchronizer(first, second, raw, clock_text, design.registers)
        synchronizer.clock_key = clock
        synchronizers[second] = synchronizer
        return synchronizer

    pending = []
    for first, second, first_data, raw, clock in candidates:
        if design.constant(first_data) == 1:
            add(first, second, raw, clock)
        else:
            pending.append((first, second, first_data, raw, clock))

    # A first stage may load another synchronizer's output instead of a 1, which clears this one
    # synchronously two edges after that output falls. Both must run on the same clock root.
    while True:
        found = []
        for first, second, first_data, raw, clock in pending:
            source = clear_source(design, synchronizers, first_data)
            if source is not None and source[0].clock_key == clock and source[0].second != second:
                found.append((first, second, raw, clock, source))
        if not found:
            break
        for first, second, raw, clock, source in found:
            add(first, second, raw, clock).clear = source
        pending = [candidate for candidate in pending if candidate[1] not in synchronizers]

    for first, second, first_data, raw, clock in pending:
        source = clear_source(design, synchronizers, first_data)
        if source is not None:
            clock_text = clock[0][1] if clock[0][0] == "port" else design.describe(clock[0], clock[1])
            reason = f"{clear_text(design, source)} on clock {source[0].clock}, not {clock_text}"
        else:
            driver, root, inversions, _ = design.walk_buffers(first_data)
            inverted = " through an odd number of inverters" if inversions % 2 else ""
            reason = (f"{design.describe(driver, root)}{inverted}, neither a constant 1 nor a synchronizer's "
                      "output through buffers")
        refused.append(f"{first} and {second}: first stage loads {reason}")
    return synchronizers, refused


def clear_source(design, synchronizers, bit):
    """Synchronizer whose output, or bypass, reaches a net through buffers alone, without inversion"""
    driver, root, inversions, _ = design.walk_buffers(bit)
    if driver[0] != "pin" or inversions % 2:
        return None
    if driver[1] in synchronizers:
        leaves, cells, problem = design.cone(bit)
        state = ("register", driver[1])
        if problem or leaves != [state] or not design.only_buffers(cells):
            return None
        if any(level != assignment[state] for assignment, level in design.truth_table(bit, leaves)):
            return None
        return (synchronizers[driver[1]], None)
    if design.cell_of(driver[1]).kind != "combinational":
        return None
    for synchronizer in synchronizers.values():
        if is_bypass(design, synchronizer, root, 0):
            return (synchronizer, driver[1])
    return None


def clear_text(design, source):
    synchronizer, bypass = source
    if bypass is None:
        return f"{synchronizer.name} (second stage)"
    return f"{synchronizer.name} (bypass {bypass}, {design.instances[bypass][0]})"


def is_bypass(design, synchronizer, bit, active):
    """The raw reset while test mode is high, else the second stage. In test mode the bypass may also pass
    other reset pins joined with the raw reset, asserted while any of them is low."""
    leaves, cells, problem = design.cone(bit)
    state = ("register", synchronizer.second)
    test = ("port", design.test_mode)
    expected = [state, test] + [("port", port) for port in synchronizer.raw]
    joined = [leaf for leaf in leaves if leaf not in expected and leaf[0] == "port" and leaf[1] in design.reset_ports]
    if problem or sorted(leaves) != sorted(expected + joined):
        return False
    for assignment, level in design.truth_table(bit, leaves):
        if assignment[test]:
            asserted = not all(assignment[leaf] for leaf in expected[2:] + joined)
        else:
            asserted = assignment[state] == 0
        if (level == active) != asserted:
            return False
    return True


def find_bypasses(design, synchronizers):
    """Bypass of each synchronizer, searched forward from its second stage"""
    loads = {}
    for name, (type_name, connections) in design.instances.items():
        cell = design.cells[type_name]
        if cell.kind != "combinational":
            continue
        for pin in cell.inputs():
            bits = connections.get(pin)
            if bits:
                loads.setdefault(design.find(bits[0]), []).append(name)
    for synchronizer in synchronizers.values():
        type_name, connections = design.instances[synchronizer.second]
        pending = [(bits[0], 0) for pin, bits in connections.items()
                   if bits and design.cells[type_name].pins[pin] == "output"]
        seen = set()
        while pending:
            bit, depth = pending.pop()
            for instance in loads.get(design.find(bit), []):
                if instance in seen or depth >= 8 or len(seen) > 2000:
                    continue
                seen.add(instance)
                cell = design.cell_of(instance)
                for pin in cell.outputs():
                    output = design.pin_bit(instance, pin)
                    if output is None:
                        continue
                    if cell.buffer is None and any(is_bypass(design, synchronizer, output, level) for level in (0, 1)):
                        synchronizer.bypass_cells.add(instance)
                    pending.append((output, depth + 1))


# Reset pins

def classify_net(design, synchronizers, bit, active):
    leaves, cells, problem = design.cone(bit)
    if problem:
        return ("fail", f"cannot be evaluated: {problem}")
    if not leaves:
        level = design.value(bit, {}, {})
        return ("tied", None) if level != active else ("fail", f"tied to its active level {level}")
    registers = [leaf[1] for leaf in leaves if leaf[0] == "register"]
    ports = {leaf[1] for leaf in leaves if leaf[0] == "port"}
    table = design.truth_table(bit, leaves)

    if len(registers) == 1 and registers[0] in synchronizers:
        synchronizer = synchronizers[registers[0]]
        state = ("register", registers[0])
        if not ports and design.only_buffers(cells):
            if all((level == active) == (assignment[state] == 0) for assignment, level in table):
                return ("direct", synchronizer)
            return ("fail", f"inverted output of synchronizer {synchronizer.name}")
        if is_bypass(design, synchronizer, bit, active):
            return ("bypass", synchronizer)
        if is_bypass(design, synchronizer, bit, 1 - active):
            return ("fail", f"inverted bypass of synchronizer {synchronizer.name}")

    if not registers:
        raw = design.raw_reset(bit, active)
        if raw is not None:
            return ("raw", raw)

    sources = []
    names = sorted({synchronizers[name].name for name in registers if name in synchronizers})
    if names:
        sources.append("synchronizer outputs " + ", ".join(names))
    others = sorted(name for name in registers if name not in synchronizers)
    if others:
        sources.append(f"{len(others)} other registers ({', '.join(others[:SAMPLE_NAMES])})")
    if ports:
        sources.append("ports " + ", ".join(sorted(ports)))
    return ("fail", "logic of " + " and ".join(sources))


def check(design, synchronizers):
    stages = {}
    for synchronizer in synchronizers.values():
        stages[synchronizer.first] = synchronizer
        stages[synchronizer.second] = synchronizer
    counts = {"direct": 0, "bypass": 0, "raw": 0, "tied": 0, "fail": 0}
    without_reset = 0
    failures = {}
    memo = {}
    for register in design.registers:
        cell = design.cell_of(register)
        if not cell.reset_pins:
            without_reset += 1
        for pin, role, active in cell.reset_pins:
            bit = design.pin_bit(register, pin)
            if bit is None:
                result, driver, root_text = ("fail", f"{role} pin unconnected"), ("none",), "nothing"
            else:
                key = (design.find(bit), active)
                if key not in memo:
                    driver, root, _, _ = design.walk_buffers(bit)
                    memo[key] = (classify_net(design, synchronizers, bit, active), driver,
                                 design.describe(driver, root))
                result, driver, root_text = memo[key]
            kind = result[0]
            if kind == "raw":
                synchronizer = stages.get(register)
                if synchronizer is None or synchronizer.raw != result[1]:
                    result = ("fail", "raw reset " + " & ".join(sorted(result[1])) +
                              " on a register that is not a stage of a synchronizer with that raw reset")
                    kind = "fail"
            elif kind == "direct":
                result[1].direct += 1
            elif kind == "bypass":
                result[1].bypassed += 1
                if driver[0] == "pin":
                    result[1].bypass_drivers.add(driver[1])
            counts[kind] += 1
            if kind == "fail":
                failures.setdefault((root_text, result[1]), []).append((register, pin))
    return counts, without_reset, failures


def main():
    parser = argparse.ArgumentParser(description="Check the reset structure of a flat gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--design", default="design.json", help="design description with the reset ports")
    parser.add_argument("--test-mode", default="test_mode")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        with open(arguments.design) as handle:
            description = json.load(handle)
        resets = [description["reset"]] + description.get("more_resets", [])
        for reset in resets:
            if reset.get("active") != "low":
                raise CheckError(f"reset port {reset['port']} is not active low")
        reset_ports = [reset["port"] for reset in resets]
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, cells)
        design = Design(netlist, cells, reset_ports, arguments.test_mode)
        synchronizers, refused = find_synchronizers(design)
        find_bypasses(design, synchronizers)
        counts, without_reset, failures = check(design, synchronizers)
    except (CheckError, OSError, KeyError, IndexError, ValueError, RecursionError) as error:
        print(f"FAIL reset structure cannot be checked: {error}")
        return 1

    # Summary
    pins = sum(counts.values())
    print(f"Reset structure of {arguments.netlist} (module {netlist.top})")
    print(f"Registers checked: {len(design.registers)}, {without_reset} of them without an asynchronous reset or set pin")
    print(f"Asynchronous reset and set pins: {pins}")
    print(f"  synchronizer output, second stage   {counts['direct']:7d}")
    print(f"  synchronizer output, test bypass    {counts['bypass']:7d}")
    print(f"  raw reset on a synchronizer stage   {counts['raw']:7d}")
    print(f"  tied inactive, no reset             {counts['tied']:7d}")
    print(f"  other drivers                       {counts['fail']:7d}")
    print(f"Synchronizers found: {len(synchronizers)}")
    for synchronizer in sorted(synchronizers.values(), key=lambda item: item.name):
        cells = sorted(synchronizer.bypass_cells | synchronizer.bypass_drivers)
        if cells:
            bypass = f"bypassed by {arguments.test_mode} at " + ", ".join(
                f"{name} ({design.instances[name][0]})" for name in cells)
        else:
            bypass = f"no bypass by {arguments.test_mode}"
        print(f"  {synchronizer.name}: raw reset {synchronizer.raw_text()}, clock {synchronizer.clock}, {bypass}")
        if synchronizer.clear is not None:
            print(f"    synchronizer with a synchronous clear from {clear_text(design, synchronizer.clear)}")
        print(f"    stages {synchronizer.first} and {synchronizer.second}")
        print(f"    reset pins {synchronizer.bypassed} behind the bypass, {synchronizer.direct} behind the second stage")

    if refused:
        print("Stage pairs not taken as synchronizers with a clear:")
        for line in refused:
            print(f"  {line}")

    passed = True
    if not synchronizers:
        print("FAIL synchronizers: none found")
        passed = False
    if pins == 0:
        print("FAIL reset pins: none found")
        passed = False
    for (root_text, reason), reached in sorted(failures.items(), key=lambda item: (-len(item[1]), item[0])):
        registers = sorted({register for register, _ in reached})
        pin_names = ", ".join(sorted({pin for _, pin in reached}))
        sample = ", ".join(registers[:SAMPLE_NAMES]) + (", ..." if len(registers) > SAMPLE_NAMES else "")
        plural = "s" if len(registers) > 1 else ""
        print(f"FAIL reset driver {root_text}: {reason}; reaches {pin_names} of {len(registers)} register{plural}: {sample}")
        passed = False
    if passed:
        print(f"PASS reset pins: all {pins} driven by a synchronizer, its raw reset on its own stages, or tied inactive")
        return 0
    print(f"FAIL reset structure: {counts['fail']} pins with other drivers")
    return 1


if __name__ == "__main__":
    sys.exit(main())
