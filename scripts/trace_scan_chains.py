#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their lengths for the flush testbench."""

import argparse
import collections
import re
import sys

# cell roles on a scan path
# the spare scan flops, with Q_N and a set, are chain members too
SCAN_FLOP = re.compile(r"sg13g2_sdf(rbpq|rbp|bbp)_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq_\d+$")
SCAN_MUX = re.compile(r"sg13g2_mux2_\d+$")
SCAN_ENABLE = "scan_en"
LOCKUP_LATCH = re.compile(r"sg13g2_(dllrq|dllr|dlhq|dlhrq|dlhr)_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot parse '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def identifier(self):
        kind, value, line = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        """[msb:lsb] as a list of bit indices, msb first, or None"""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))


def read_models(paths):
    """Pin directions of every module in the cell models"""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body.group(2)):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", "", declaration.group(2))
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = declaration.group(1)
            directions[body.group(1)] = pins
    if not directions:
        raise NetlistError("no modules in the cell models")
    return directions


def read_netlist(path, top, directions):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    parser = Parser(tokens, path)
    buses = {}
    ports = {}
    instances = {}
    aliases = []
    found_top = False

    while parser.peek() is not None:
        word = parser.take()
        if word != "module":
            raise NetlistError(f"{path}:{parser.line()}: '{word}' outside a module")
        name = parser.identifier()
        if name != top:
            raise NetlistError(f"{path}: module '{name}' besides the top '{top}'")
        found_top = True
        parser.skip_statement()

        while True:
            line = parser.line()
            word = parser.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bits = parser.range()
                while True:
                    net = parser.identifier()
                    if bits is not None:
                        buses[net] = bits
                    if word != "wire":
                        for bit in bits if bits is not None else [None]:
                            ports[net if bit is None else f"{net}[{bit}]"] = word
                    if parser.take() == ";":
                        break
                continue
            if word == "assign":
                left = expression(parser, buses)
                parser.take("=")
                right = expression(parser, buses)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}:{line}: assignment of unequal widths")
                aliases.extend(zip(left, right))
                continue
            cell = word
            if cell not in directions:
                raise NetlistError(f"{path}:{line}: cell '{cell}' has no model")
            instance = parser.identifier()
            if instance in instances:
                raise NetlistError(f"{path}:{line}: instance '{instance}' appears twice")
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.identifier()
                if pin not in directions[cell]:
                    raise NetlistError(f"{path}:{line}: {cell} has no pin {pin}")
                parser.take("(")
                bits = [] if parser.peek() == ")" else expression(parser, buses)
                parser.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances[instance] = (cell, pins)

    if not found_top:
        raise NetlistError(f"{path}: no module '{top}'")
    return ports, instances, aliases


def expression(parser, buses):
    """A connection as a list of bit nets, msb first"""
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(expression(parser, buses))
            if parser.take() == "}":
                return bits
    kind, value, line = parser.tokens[parser.index]
    if kind == "constant":
        parser.take()
        return [value]
    net = parser.identifier()
    if parser.peek() == "[":
        parser.take("[")
        msb = int(parser.take())
        if parser.peek() == ":":
            parser.take(":")
            lsb = int(parser.take())
            parser.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
        parser.take("]")
        return [f"{net}[{msb}]"]
    if net in buses:
        return [f"{net}[{bit}]" for bit in buses[net]]
    return [net]


class Design:
    def __init__(self, ports, instances, aliases, directions):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        for net, direction in ports.items():
            if direction == "input":
                self.driver[net] = ("port", net, None)
        for instance, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if directions[cell].get(pin.split("[")[0]) == "output":
                    self.claim(net, ("cell", instance, pin))
        for left, right in aliases:
            self.claim(left, ("alias", right, None))
        self.muxes = {}

    def claim(self, net, source):
        if "'" in net:
            raise NetlistError(f"a constant is connected to an output ({source[1]})")
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net][1]} and {source[1]}")
        self.driver[net] = source

    def buffered(self, net):
        """Driver of a net through buffers only: (kind, name, pin), kind 'none' where nothing drives it"""
        for _ in range(1024):
            if net is None or "'" in net:
                return ("constant", net, None)
            if net not in self.driver:
                return ("none", net, None)
            kind, name, pin = self.driver[net]
            if kind == "alias":
                net = name
                continue
            if kind == "cell" and BUFFER.match(self.instances[name][0]):
                net = self.instances[name][1].get("A")
                continue
            return (kind, name, pin)
        return ("loop", net, None)

    def scan_mux(self, flop):
        """Scan mux of a plain flop and None, or None and the reason it has none

        A spare flop made a scan cell in metal has a mux2 on D, through buffers, with S on port scan_en
        through buffers. A1 is then its scan input and A0 its functional data."""
        if flop not in self.muxes:
            cell, pins = self.instances[flop]
            kind, name, pin = self.buffered(pins.get("D"))
            if not PLAIN_FLOP.match(cell):
                found = (None, f"a {cell}")
            elif kind != "cell" or pin != "X" or not SCAN_MUX.match(self.instances[name][0]):
                what = f"{name} (pin {pin})" if kind == "cell" else f"{kind} {name}"
                found = (None, f"D from {what}, not from a mux2 through buffers")
            else:
                select = self.buffered(self.instances[name][1].get("S"))
                if select[:2] != ("port", SCAN_ENABLE):
                    what = f"{select[1]} (pin {select[2]})" if select[0] == "cell" else f"{select[0]} {select[1]}"
                    found = (None, f"scan mux {name} selected by {what}, not by port {SCAN_ENABLE} through buffers")
                else:
                    found = (name, None)
            self.muxes[flop] = found
        return self.muxes[flop]

    def scan_input(self, flop):
        """Instance and pin that take a chain member's scan data"""
        cell, pins = self.instances[flop]
        if SCAN_FLOP.match(cell):
            return flop, "SCD"
        mux, _ = self.scan_mux(flop)
        return mux, "A1"

    def source(self, net):
        """Walk back from a net through buffers and inverters: (kind, name, inversions)"""
        inversions = 0
        while True:
            if "'" in net:
                return ("constant", net, inversions)
            if net not in self.driver:
                return ("undriven net", net, inversions)
            kind, name, pin = self.driver[net]
            if kind == "port":
                return ("port", name, inversions)
            if kind == "alias":
                net = name
                continue
            cell, pins = self.instances[name]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"]
            elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                return ("flop", name, inversions + (pin == "Q_N"))
            elif PLAIN_FLOP.match(cell) and pin == "Q":
                mux, reason = self.scan_mux(name)
                if mux is None:
                    return (f"cell {cell}", f"{name} (pin Q; {reason})", inversions)
                return ("flop", name, inversions)
            elif LOCKUP_LATCH.match(cell) and pin == "Q":
                return ("latch", name, inversions)
            else:
                return (f"cell {cell}", f"{name} (pin {pin})", inversions)

    def clock(self, net):
        """The clock port behind a clock pin, through buffers, inverters and clock gates"""
        while True:
            if net not in self.driver:
                return None
            kind, name, pin = self.driver[net]
            if kind == "port":
                return name
            if kind == "alias":
                net = name
                continue
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                return None


def load(netlist, top, models):
    directions = read_models(models)
    ports, instances, aliases = read_netlist(netlist, top, directions)
    return Design(ports, instances, aliases, directions)


def trace(design, chain_count):
    """Problems, chains and flop counts of a walk along every chain from its scan input"""
    problems = []
    flops = sorted(name for name, (cell, pins) in design.instances.items()
                   if SCAN_FLOP.match(cell) or (PLAIN_FLOP.match(cell) and design.scan_mux(name)[0]))
    latches = set()

    # predecessor of every scan flop, lockup latch and scan output
    predecessor = {}
    pending = []
    for flop in flops:
        instance, pin = design.scan_input(flop)
        pending.append((("flop", flop), design.instances[instance][1].get(pin)))
    pending += [(("out", index), f"scan_out[{index}]") for index in range(chain_count)]
    while pending:
        element, net = pending.pop()
        if net is None:
            problems.append(f"{element[1]} has no scan input connected")
            continue
        kind, name, inversions = design.source(net)
        if kind == "flop":
            origin = ("flop", name)
        elif kind == "latch":
            origin = ("latch", name)
            if name not in latches:
                latches.add(name)
                pending.append((("latch", name), design.instances[name][1].get("D")))
        elif kind == "port" and re.fullmatch(r"scan_in\[\d+\]", name):
            origin = ("in", int(name[8:-1]))
        else:
            what = "scan output" if element[0] == "out" else element[0]
            problems.append(f"{what} {element[1]}: scan path from {kind} {name}, not from a scan cell or scan_in")
            continue
        predecessor[element] = (origin, inversions)

    # successors, which must be unique
    successor = {}
    for element, (origin, inversions) in sorted(predecessor.items(), key=str):
        if origin in successor:
            problems.append(f"{origin[0]} {origin[1]} feeds two scan paths: "
                            f"{successor[origin][0][1]} and {element[1]}")
            continue
        successor[origin] = (element, inversions)

    # walk each chain from its input
    chains = []
    owner = {}
    for index in range(chain_count):
        element = ("in", index)
        length = 0
        latch_count = 0
        parity = 0
        clocks = []
        members = []
        muxed = []
        after_latch = False
        while True:
            if element not in successor:
                what = f"scan_in[{index}]" if element[0] == "in" else f"{element[0]} {element[1]}"
                problems.append(f"chain {index}: {what} reaches no scan cell or scan output")
                break
            element, inversions = successor[element]
            parity ^= inversions & 1
            if element[0] == "out":
                if element[1] != index:
                    problems.append(f"chain {index}: scan_in[{index}] reaches scan_out[{element[1]}]")
                break
            if element in owner:
                problems.append(f"chain {index}: {element[1]} already in chain {owner[element]}")
                break
            owner[element] = index
            if element[0] == "latch":
                latch_count += 1
                after_latch = True
                continue
            length += 1
            members.append(element[1])
            if not SCAN_FLOP.match(design.instances[element[1]][0]):
                muxed.append(element[1])
            clock = design.clock(design.instances[element[1]][1].get("CLK", ""))
            if clock is None:
                problems.append(f"chain {index}: no clock port behind {element[1]}")
            elif not clocks or clocks[-1] != clock:
                if clocks and not after_latch:
                    problems.append(f"chain {index}: clock changes from {clocks[-1]} to {clock} at {element[1]} "
                                    "without a lockup latch")
                clocks.append(clock)
            after_latch = False
        chains.append({"index": index, "length": length, "latches": latch_count, "parity": parity,
                       "clocks": clocks, "members": members, "muxed": muxed})

    orphans = [flop for flop in flops if ("flop", flop) not in owner]
    if orphans:
        shown = ", ".join(orphans[:5])
        problems.append(f"{len(orphans)} scan flops in no chain from a scan input (first: {shown})")
    return problems, chains, len(flops), sum(1 for element in owner if element[0] == "flop")


def write_header(path, chains, source):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = "".join(str(chain["parity"]) for chain in reversed(chains))
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/trace_scan_chains.py from {source}\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit [CHAIN_COUNT-1:0] CHAIN_INVERTED = {len(chains)}'b{inverted};\n")


def write_report(path, design, chains, flop_count, traced_count, problems):
    with open(path, "w") as handle:
        handle.write(f"{'chain':>5} {'length':>7} {'latches':>7} {'inverted':>8}  clock\n")
        for chain in chains:
            clocks = " -> ".join(chain["clocks"]) or "none"
            handle.write(f"{chain['index']:>5} {chain['length']:>7} {chain['latches']:>7} "
                         f"{chain['parity']:>8}  {clocks}\n")
        handle.write(f"scan flops traced: {traced_count}\n")
        handle.write(f"scan flops in the netlist: {flop_count}\n")
        cells = collections.Counter(design.instances[flop][0] for chain in chains for flop in chain["members"])
        handle.write("traced by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())) + "\n")
        muxed = [(chain["index"], flop) for chain in chains for flop in chain["muxed"]]
        handle.write(f"plain flops behind a scan mux: {len(muxed)}\n")
        for index, flop in muxed:
            handle.write(f"  {flop} in chain {index}, scan mux {design.scan_mux(flop)[0]}\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
        handle.write("FAIL\n" if problems else "PASS\n")


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--chains", type=int, required=True)
    arguments.add_argument("--header", required=True)
    arguments.add_argument("--report", required=True)
    options = arguments.parse_args()

    try:
        design = load(options.netlist, options.top, options.models)
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")

    scan_inputs = sorted(port for port in design.ports if port.startswith("scan_in["))
    scan_outputs = sorted(port for port in design.ports if port.startswith("scan_out["))
    if len(scan_inputs) != options.chains or len(scan_outputs) != options.chains:
        sys.exit(f"FAIL {len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, "
                 f"expected {options.chains} of each")

    problems, chains, flop_count, traced_count = trace(design, options.chains)
    if flop_count == 0:
        problems.append("no scan flops in the netlist")
    if traced_count != flop_count:
        problems.append(f"{traced_count} scan flops traced, {flop_count} in the netlist")

    write_report(options.report, design, chains, flop_count, traced_count, problems)
    with open(options.report) as handle:
        sys.stdout.write(handle.read())
    if problems:
        sys.exit(1)
    write_header(options.header, chains, options.netlist)


if __name__ == "__main__":
    main()
