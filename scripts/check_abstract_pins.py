#!/usr/bin/env python3
"""Outline and pins of an abstract LEF against those of a reference abstract."""

import argparse
import collections
import re
import sys
from decimal import Decimal
from fractions import Fraction

SHOWN = 3

# Statements read and not compared
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SITE", "SYMMETRY", "SOURCE", "EEQ", "PROPERTY"}
PIN_SKIPPED = {"SHAPE", "TAXITRACK", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
TOP_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "DENSITY", "UNITS", "PROPERTYDEFINITIONS"}


class LefError(Exception):
    pass


class Reader:
    """Statements of a LEF file as lists of words, with their line numbers"""

    def __init__(self, path):
        self.path = path
        self.statements = []
        words = []
        start = None
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
                # A block opens and closes on a line of its own, without a semicolon
                if not words and tokens and (tokens[0] == "END" or tokens[0] in BLOCKS and ";" not in tokens):
                    if len(tokens) > 2:
                        self.fail(line_number, tokens)
                    self.statements.append((line_number, tokens))
                    continue
                for word in tokens:
                    if start is None:
                        start = line_number
                    if word == ";":
                        self.statements.append((start, words))
                        words, start = [], None
                    else:
                        words.append(word)
        if words:
            self.fail(start, words)
        self.index = 0

    def next(self):
        if self.index >= len(self.statements):
            raise LefError(f"{self.path}: ends inside a block")
        self.index += 1
        return self.statements[self.index - 1]

    def fail(self, line, words):
        raise LefError(f"{self.path}:{line}: cannot read '{' '.join(words)}'")


def number(reader, line, words, text):
    try:
        return Fraction(text)
    except ValueError:
        reader.fail(line, words)


def read_port(reader, shapes):
    layer = None
    while True:
        line, words = reader.next()
        keyword = words[0]
        if words == ["END"]:
            return
        if keyword == "CLASS":
            continue
        if keyword == "LAYER" and len(words) == 2:
            layer = words[1]
            continue
        if keyword in ("RECT", "POLYGON") and layer is not None:
            values = words[1:]
            mask = ()
            if values[:1] == ["MASK"]:
                mask, values = tuple(values[:2]), values[2:]
            if keyword == "RECT" and len(values) != 4 or keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                reader.fail(line, words)
            points = tuple(number(reader, line, words, value) for value in values)
            if keyword == "RECT":
                points = (min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3]))
            shapes[layer].append((keyword,) + mask + points)
            continue
        reader.fail(line, words)


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "ports": 0, "shapes": collections.defaultdict(list)}
    while True:
        line, words = reader.next()
        keyword = words[0]
        if keyword == "END":
            if words != ["END", name]:
                reader.fail(line, words)
            return pin
        if keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword == "PORT" and len(words) == 1:
            pin["ports"] += 1
            read_port(reader, pin["shapes"])
        elif keyword.startswith("ANTENNA") or keyword in PIN_SKIPPED:
            continue
        else:
            reader.fail(line, words)


def skip_block(reader, name):
    end = ["END"] + ([name] if name else [])
    while reader.next()[1] != end:
        pass


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": None, "pins": {}}
    while True:
        line, words = reader.next()
        keyword = words[0]
        if keyword == "END":
            if words != ["END", name]:
                reader.fail(line, words)
            return macro
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (number(reader, line, words, words[1]), number(reader, line, words, words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (number(reader, line, words, words[1]), number(reader, line, words, words[2]))
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"{reader.path}:{line}: pin {words[1]} appears twice")
            macro["pins"][words[1]] = read_pin(reader, words[1])
        elif keyword == "OBS" and len(words) == 1:
            skip_block(reader, None)
        elif keyword == "DENSITY" and len(words) == 1:
            skip_block(reader, None)
        elif keyword in MACRO_SKIPPED:
            continue
        else:
            reader.fail(line, words)


def read_abstract(path):
    reader = Reader(path)
    macros = []
    while reader.index < len(reader.statements):
        line, words = reader.next()
        keyword = words[0]
        if words == ["END", "LIBRARY"]:
            break
        if keyword == "UNITS" and len(words) == 1:
            skip_block(reader, "UNITS")
        elif keyword == "PROPERTYDEFINITIONS" and len(words) == 1:
            skip_block(reader, "PROPERTYDEFINITIONS")
        elif keyword == "MACRO" and len(words) == 2:
            macros.append(read_macro(reader, words[1]))
        elif keyword in TOP_SKIPPED:
            continue
        else:
            reader.fail(line, words)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, not one")
    macro = macros[0]
    for field in ("size", "origin"):
        if macro[field] is None:
            raise LefError(f"{path}: macro {macro['name']} has no {field.upper()}")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no pins")
    return macro


def text(values):
    words = []
    for value in values:
        if isinstance(value, Fraction):
            value = format((Decimal(value.numerator) / Decimal(value.denominator)).normalize(), "f")
        words.append(value)
    return " ".join(words)


def shape_text(shape):
    return f"{shape[0]} {text(shape[1:])}"


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def compare(reference, abstract):
    problems = []
    if reference["name"] != abstract["name"]:
        problems.append(f"macro {abstract['name']}, reference {reference['name']}")
    if reference["size"] != abstract["size"]:
        problems.append(f"outline SIZE {text(abstract['size'][:1])} BY {text(abstract['size'][1:])}, "
                        f"reference {text(reference['size'][:1])} BY {text(reference['size'][1:])}")
    if reference["origin"] != abstract["origin"]:
        problems.append(f"outline ORIGIN {text(abstract['origin'])}, reference {text(reference['origin'])}")

    missing = set(reference["pins"]) - set(abstract["pins"])
    extra = set(abstract["pins"]) - set(reference["pins"])
    if missing:
        problems.append(f"pins missing: {len(missing)} ({listed(missing)})")
    if extra:
        problems.append(f"pins not in the reference: {len(extra)} ({listed(extra)})")

    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        old, new = reference["pins"][name], abstract["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                problems.append(f"pin {name}: {field} {new[field]}, reference {old[field]}")
        if old["ports"] != new["ports"]:
            problems.append(f"pin {name}: {new['ports']} ports, reference {old['ports']}")
        old_layers, new_layers = set(old["shapes"]), set(new["shapes"])
        if old_layers != new_layers:
            problems.append(f"pin {name}: on layer {', '.join(sorted(new_layers)) or 'none'}, "
                            f"reference on {', '.join(sorted(old_layers)) or 'none'}")
        for layer in sorted(old_layers & new_layers):
            old_shapes = collections.Counter(old["shapes"][layer])
            new_shapes = collections.Counter(new["shapes"][layer])
            if old_shapes == new_shapes:
                continue
            gone = sorted((old_shapes - new_shapes).elements())
            added = sorted((new_shapes - old_shapes).elements())
            problems.append(f"pin {name}: {layer} shapes differ, "
                            f"{len(gone)} of the reference missing ({'; '.join(map(shape_text, gone[:SHOWN])) or 'none'}), "
                            f"{len(added)} not in it ({'; '.join(map(shape_text, added[:SHOWN])) or 'none'})")
    return problems


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--abstract", required=True, help="abstract under check")
    arguments.add_argument("--reference", required=True, help="abstract whose outline and pins must be kept")
    options = arguments.parse_args()

    try:
        reference = read_abstract(options.reference)
        abstract = read_abstract(options.abstract)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL abstract pins cannot be checked: {error}")
        return 1

    problems = compare(reference, abstract)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL abstract pins: {len(problems)} differences of {options.abstract} from {options.reference}")
        return 1
    shapes = sum(len(shapes) for pin in abstract["pins"].values() for shapes in pin["shapes"].values())
    print(f"PASS abstract pins: {options.abstract} has the outline {text(abstract['size'][:1])} x "
          f"{text(abstract['size'][1:])} um at origin {text(abstract['origin'])} and all {len(abstract['pins'])} pins "
          f"({shapes} shapes) of {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
