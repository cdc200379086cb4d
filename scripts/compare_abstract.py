#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro for a drop-in replacement."""

import argparse
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# Tokens

def tokenize(path):
    """Split a LEF file into (token, line) pairs, comments removed."""
    tokens = []
    with open(path, encoding="ascii") as lef:
        for number, line in enumerate(lef, start=1):
            text = line.split("#", 1)[0]
            for word in text.split():
                if word.endswith(";") and word != ";":
                    tokens.append((word[:-1], number))
                    tokens.append((";", number))
                else:
                    tokens.append((word, number))
    return tokens


MULTILINE = ("POLYGON", "PATH", "PROPERTY", "FOREIGN")


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return self.tokens[-1][1] if self.tokens else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, word):
        token = self.next()
        if token != word:
            self.position -= 1
            self.fail(f"expected '{word}', found '{token}'")

    def statement(self):
        """The words up to the next ';', which is consumed."""
        words = []
        first_line = self.line()
        while True:
            token = self.next()
            if token == ";":
                # A lost ';' would join two statements, so only point lists may run on.
                if self.tokens[self.position - 1][1] != first_line and words[0] not in MULTILINE:
                    self.fail(f"statement '{words[0]}' from line {first_line} runs over several lines")
                return words
            if token in ("END", "PIN", "PORT", "OBS", "MACRO"):
                self.position -= 1
                self.fail(f"missing ';' before '{token}'")
            words.append(token)

    def end(self, name):
        self.expect("END")
        token = self.next()
        if token != name:
            self.position -= 1
            self.fail(f"expected 'END {name}', found 'END {token}'")


def number(reader, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        reader.fail(f"'{word}' is not a number")


def numbers(reader, words):
    return tuple(number(reader, word) for word in words)


def text(value):
    return format(value, "f")


# Geometry of a PORT or OBS block
# Each block becomes a sorted tuple of (layer, shape) pairs, so that the order in which the
# layout tool writes shapes does not count as a difference.

def read_geometry(reader, allow_class):
    shapes = []
    port_class = None
    layer = None
    while reader.peek() != "END":
        words = reader.statement()
        if not words:
            reader.fail("empty statement")
        keyword = words[0]
        if keyword == "LAYER":
            if len(words) < 2:
                reader.fail("LAYER without a name")
            layer = " ".join(words[1:])
        elif keyword == "CLASS" and allow_class:
            port_class = " ".join(words[1:])
        elif keyword == "WIDTH":
            if layer is None or len(words) != 2:
                reader.fail("WIDTH without a layer or a value")
            shapes.append((layer, ("WIDTH", numbers(reader, words[1:]))))
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER")
            mask = ()
            values = words[1:]
            if values and values[0] == "MASK":
                mask = ("MASK", values[1])
                values = values[2:]
            if values and values[0] == "ITERATE":
                reader.fail(f"{keyword} ITERATE is not read by this script")
            points = numbers(reader, values)
            if keyword == "RECT":
                if len(points) != 4:
                    reader.fail("RECT needs four numbers")
                x1, y1, x2, y2 = points
                points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif len(points) % 2 or len(points) < (6 if keyword == "POLYGON" else 2):
                reader.fail(f"{keyword} needs pairs of coordinates")
            shapes.append((layer, (keyword,) + mask + points))
        elif keyword == "VIA":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 3:
                reader.fail("VIA needs a point and a via name")
            shapes.append(("VIA " + values[2], ("VIA",) + numbers(reader, values[:2])))
        else:
            reader.fail(f"unknown statement '{keyword}' in a port or obstruction")
    reader.expect("END")
    return port_class, tuple(sorted(shapes))


# Pins and macro

PIN_NOTED_PREFIXES = ("ANTENNA",)
PIN_NOTED = ("TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
PIN_COMPARED = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN")
PIN_VALUES = {
    "DIRECTION": ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"),
    "USE": ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"),
    "SHAPE": ("ABUTMENT", "RING", "FEEDTHRU"),
}


def read_pin(reader, name):
    pin = {"ports": [], "noted": [], "compared": {}}
    while reader.peek() != "END":
        if reader.peek() == "PORT":
            reader.next()
            pin["ports"].append(read_geometry(reader, allow_class=True))
            continue
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in pin {name}")
        keyword = words[0]
        if keyword in PIN_COMPARED:
            if keyword in PIN_VALUES and " ".join(words[1:]) not in PIN_VALUES[keyword]:
                reader.fail(f"pin {name}: {' '.join(words)} is not a LEF {keyword}")
            pin["compared"][keyword] = " ".join(words[1:])
        elif keyword.startswith(PIN_NOTED_PREFIXES) or keyword in PIN_NOTED:
            pin["noted"].append(" ".join(words))
        else:
            reader.fail(f"unknown statement '{keyword}' in pin {name}")
    reader.end(name)
    pin["ports"].sort()
    return pin


MACRO_COMPARED = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "EEQ", "LEQ", "FIXEDMASK")
MACRO_NOTED = ("SOURCE", "PROPERTY")


def read_macro(reader, name):
    macro = {"name": name, "statements": {}, "pins": {}, "obstructions": [], "noted": []}
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword == "PIN":
            reader.next()
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            reader.next()
            macro["obstructions"].append(read_geometry(reader, allow_class=False)[1])
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 4 or words[2] != "BY":
                reader.fail("SIZE needs 'SIZE width BY height'")
            macro["statements"]["SIZE"] = " ".join(text(value) for value in numbers(reader, [words[1], words[3]]))
        elif keyword in ("ORIGIN", "FOREIGN"):
            words = reader.statement()
            values = list(words[1:])
            for index, value in enumerate(values):
                try:
                    values[index] = text(Decimal(value).normalize())
                except InvalidOperation:
                    pass
            macro["statements"][keyword] = " ".join(values)
        elif keyword in MACRO_COMPARED:
            words = reader.statement()
            value = words[1:]
            if keyword == "SYMMETRY":
                value = sorted(value)
            macro["statements"][keyword] = " ".join(value)
        elif keyword in MACRO_NOTED:
            macro["noted"].append(" ".join(reader.statement()))
        else:
            reader.fail(f"unknown statement '{keyword}' in macro {name}")
    reader.end(name)
    return macro


def read_lef(path, macro_name):
    reader = Reader(path)
    header = {}
    macros = {}
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword == "MACRO":
            reader.next()
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            words = reader.statement()
            header[keyword] = " ".join(words[1:])
        elif keyword == "UNITS":
            reader.next()
            while reader.peek() != "END":
                words = reader.statement()
                if not words:
                    reader.fail("empty statement in UNITS")
                header["UNITS " + words[0]] = " ".join(words[1:])
            reader.end("UNITS")
        elif keyword == "END":
            reader.end("LIBRARY")
            if reader.peek() is not None:
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"unknown statement '{keyword}' at library level")
    if macro_name not in macros:
        raise LefError(f"{path}: no macro {macro_name}")
    return header, macros[macro_name]


# Comparison

def shape_text(shape):
    layer, geometry = shape
    return f"{layer} {geometry[0]} " + " ".join(text(value) if isinstance(value, Decimal) else value
                                               for value in geometry[1:])


def port_text(port):
    port_class, shapes = port
    prefix = f"CLASS {port_class}: " if port_class else ""
    return prefix + "; ".join(shape_text(shape) for shape in shapes)


def compare_ports(name, reference, candidate, differences):
    if reference == candidate:
        return
    if len(reference) != len(candidate):
        differences.append(f"pin {name}: {len(reference)} ports in the reference, {len(candidate)} in the candidate")
    reference_shapes = {(port[0], shape) for port in reference for shape in port[1]}
    candidate_shapes = {(port[0], shape) for port in candidate for shape in port[1]}
    for port_class, shape in sorted(reference_shapes - candidate_shapes):
        differences.append(f"pin {name}: only in the reference: {shape_text(shape)}")
    for port_class, shape in sorted(candidate_shapes - reference_shapes):
        differences.append(f"pin {name}: only in the candidate: {shape_text(shape)}")
    if reference_shapes == candidate_shapes:
        differences.append(f"pin {name}: the same shapes, grouped into ports differently")


def compare(reference_header, reference, candidate_header, candidate):
    differences = []
    notes = []

    if reference["name"] != candidate["name"]:
        differences.append(f"macro name: {reference['name']} against {candidate['name']}")
    for keyword in ("SIZE",) + MACRO_COMPARED:
        reference_value = reference["statements"].get(keyword)
        candidate_value = candidate["statements"].get(keyword)
        if reference_value != candidate_value:
            differences.append(f"{keyword}: {reference_value or '(none)'} against {candidate_value or '(none)'}")
    if "SIZE" not in reference["statements"]:
        differences.append("SIZE: missing from the reference")

    for keyword in sorted(set(reference_header) | set(candidate_header)):
        if reference_header.get(keyword) != candidate_header.get(keyword):
            notes.append(f"{keyword}: {reference_header.get(keyword)} against {candidate_header.get(keyword)}")
    if reference["noted"] != candidate["noted"]:
        notes.append("macro SOURCE or PROPERTY statements differ")

    reference_pins = set(reference["pins"])
    candidate_pins = set(candidate["pins"])
    for name in sorted(reference_pins - candidate_pins):
        differences.append(f"pin {name}: only in the reference")
    for name in sorted(candidate_pins - reference_pins):
        differences.append(f"pin {name}: only in the candidate")

    antenna_changed = []
    for name in sorted(reference_pins & candidate_pins):
        reference_pin = reference["pins"][name]
        candidate_pin = candidate["pins"][name]
        for keyword in PIN_COMPARED:
            reference_value = reference_pin["compared"].get(keyword)
            candidate_value = candidate_pin["compared"].get(keyword)
            if reference_value != candidate_value:
                differences.append(f"pin {name}: {keyword} {reference_value or '(none)'} against {candidate_value or '(none)'}")
        if not reference_pin["ports"]:
            differences.append(f"pin {name}: no PORT in the reference")
        compare_ports(name, reference_pin["ports"], candidate_pin["ports"], differences)
        if reference_pin["noted"] != candidate_pin["noted"]:
            antenna_changed.append(name)
    if antenna_changed:
        notes.append(f"antenna or other noted figures differ on {len(antenna_changed)} pins, first {antenna_changed[0]}")

    reference_obstructions = {shape for block in reference["obstructions"] for shape in block}
    candidate_obstructions = {shape for block in candidate["obstructions"] for shape in block}
    for shape in sorted(reference_obstructions - candidate_obstructions):
        notes.append(f"obstruction only in the reference: {shape_text(shape)}")
    for shape in sorted(candidate_obstructions - reference_obstructions):
        notes.append(f"obstruction only in the candidate: {shape_text(shape)}")

    return differences, notes


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of one macro.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="ffe")
    arguments = parser.parse_args()

    try:
        reference_header, reference = read_lef(arguments.reference, arguments.macro)
        candidate_header, candidate = read_lef(arguments.candidate, arguments.macro)
    except (OSError, UnicodeDecodeError, LefError) as error:
        # Exit 2 keeps a file that can't be read apart from a real difference.
        print(f"FAIL could not compare: {error}")
        return 2

    differences, notes = compare(reference_header, reference, candidate_header, candidate)
    pin_count = len(reference["pins"])
    shape_count = sum(len(port[1]) for pin in reference["pins"].values() for port in pin["ports"])
    print(f"reference {arguments.reference}: macro {arguments.macro}, {pin_count} pins, {shape_count} pin shapes")
    print(f"candidate {arguments.candidate}: macro {arguments.macro}, {len(candidate['pins'])} pins")
    for note in notes:
        print(f"note: {note}")
    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        print(f"abstract comparison: FAIL, {len(differences)} differences")
        return 1
    print("abstract comparison: PASS, outline, pins and supply pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
