#!/usr/bin/env python3
# ============================================================================
# compare_lef.py: pins, obstructions and outline of two abstracts
# ============================================================================
"""usage: compare_lef.py BASE.lef NEW.lef

Both files hold one macro. Pins with their direction, use and shapes,
the obstruction layers, the outline and the units must be equal. Changed
obstruction shapes on a layer that both files block are reported only.
"""
import sys
from decimal import Decimal

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
SHAPE_STATEMENTS = {"RECT", "POLYGON", "PATH", "VIA"}


class Unparsed(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.items.append((word, number))
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset >= len(self.items):
            return None
        return self.items[self.position + offset][0]

    def line(self):
        index = min(self.position, len(self.items) - 1)
        return self.items[index][1] if self.items else 0

    def statement(self):
        """The words up to the next semicolon, which is dropped."""
        words = []
        while True:
            word = self.peek()
            if word is None:
                raise Unparsed(f"{self.path}: end of file inside a statement")
            self.position += 1
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        if self.peek() != "END" or self.peek(1) != name:
            raise Unparsed(f"{self.path}:{self.line()}: expected END {name}")
        self.position += 2

    def unparsed(self, context):
        raise Unparsed(f"{self.path}:{self.line()}: unparsed {self.peek()!r} in {context}")


def is_number(word):
    try:
        Decimal(word)
        return True
    except ArithmeticError:
        return False


def coordinate(word, path, line):
    """A coordinate as an exact decimal, so that equal numbers in different forms match."""
    try:
        return Decimal(word).normalize()
    except ArithmeticError:
        raise Unparsed(f"{path}:{line}: {word!r} is not a number")


def read_geometry(tokens, context):
    """{layer: set of shapes} up to the END of a PORT or OBS."""
    geometry = {}
    layer = None
    while tokens.peek() != "END":
        keyword = tokens.peek()
        line = tokens.line()
        if keyword == "LAYER":
            words = tokens.statement()
            layer = words[1]
            geometry.setdefault(layer, set())
        elif keyword in SHAPE_STATEMENTS:
            if layer is None:
                raise Unparsed(f"{tokens.path}:{line}: {keyword} before a LAYER in {context}")
            words = tokens.statement()[1:]
            options = ()
            if words[:1] == ["MASK"]:
                options, words = tuple(words[:2]), words[2:]
            options += tuple(word for word in words if not is_number(word))
            numbers = [coordinate(word, tokens.path, line) for word in words if is_number(word)]
            if keyword == "RECT" and len(numbers) == 4:
                x1, y1, x2, y2 = numbers
                numbers = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            geometry[layer].add((keyword, options, tuple(numbers)))
        elif keyword in {"WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"}:
            words = tokens.statement()
            geometry.setdefault(layer or "", set()).add((keyword, tuple(words[1:]), ()))
        else:
            tokens.unparsed(context)
    tokens.position += 1
    return geometry


def read_pin(tokens, name):
    pin = {"statements": {}, "shapes": {}, "ports": 0}
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        keyword = tokens.peek()
        if keyword is None:
            raise Unparsed(f"{tokens.path}: end of file in pin {name}")
        if keyword == "PORT":
            tokens.position += 1
            pin["ports"] += 1
            for layer, shapes in read_geometry(tokens, f"pin {name}").items():
                pin["shapes"].setdefault(layer, set()).update(shapes)
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            words = tokens.statement()
            pin["statements"].setdefault(keyword, []).append(tuple(words[1:]))
        else:
            tokens.unparsed(f"pin {name}")
    tokens.expect_end(name)
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "statements": {}, "pins": {}, "obstructions": {}}
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        keyword = tokens.peek()
        if keyword is None:
            raise Unparsed(f"{tokens.path}: end of file in macro {name}")
        if keyword == "PIN":
            pin_name = tokens.peek(1)
            tokens.position += 2
            if pin_name in macro["pins"]:
                raise Unparsed(f"{tokens.path}:{tokens.line()}: pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif keyword == "OBS":
            tokens.position += 1
            for layer, shapes in read_geometry(tokens, "OBS").items():
                macro["obstructions"].setdefault(layer, set()).update(shapes)
        elif keyword in MACRO_STATEMENTS:
            words = tokens.statement()
            macro["statements"].setdefault(keyword, []).append(tuple(words[1:]))
        else:
            tokens.unparsed(f"macro {name}")
    tokens.expect_end(name)
    return macro


def read_lef(path):
    tokens = Tokens(path)
    header = {}
    macros = []
    while tokens.peek() is not None:
        keyword = tokens.peek()
        if keyword in HEADER_STATEMENTS:
            header[keyword] = tuple(tokens.statement()[1:])
        elif keyword == "UNITS":
            tokens.position += 1
            while tokens.peek() != "END":
                if tokens.peek() is None:
                    raise Unparsed(f"{path}: end of file in UNITS")
                words = tokens.statement()
                header[" ".join(words[:-1])] = (words[-1],)
            tokens.expect_end("UNITS")
        elif keyword == "MACRO":
            name = tokens.peek(1)
            tokens.position += 2
            macros.append(read_macro(tokens, name))
        elif keyword == "END" and tokens.peek(1) == "LIBRARY":
            tokens.position += 2
            if tokens.peek() is not None:
                tokens.unparsed("the end of the library")
        else:
            tokens.unparsed("the library")
    if len(macros) != 1:
        raise Unparsed(f"{path}: {len(macros)} macros, expected 1")
    return header, macros[0]


def describe(shapes):
    return ", ".join(f"{kind} {' '.join(options)} {' '.join(format(number, 'f') for number in numbers)}".replace("  ", " ")
                     for kind, options, numbers in sorted(shapes))


def compare(base, new):
    """Differences that fail, and those that are only reported."""
    failures = []
    notes = []
    base_header, base_macro = base
    new_header, new_macro = new

    for key in sorted(set(base_header) | set(new_header)):
        if base_header.get(key) != new_header.get(key):
            failures.append(f"{key}: {base_header.get(key)} against {new_header.get(key)}")

    if base_macro["name"] != new_macro["name"]:
        failures.append(f"macro name: {base_macro['name']} against {new_macro['name']}")
    for key in sorted(set(base_macro["statements"]) | set(new_macro["statements"])):
        if base_macro["statements"].get(key) != new_macro["statements"].get(key):
            failures.append(f"{key}: {base_macro['statements'].get(key)} against {new_macro['statements'].get(key)}")

    base_pins = base_macro["pins"]
    new_pins = new_macro["pins"]
    for name in sorted(set(base_pins) - set(new_pins)):
        failures.append(f"pin {name}: removed")
    for name in sorted(set(new_pins) - set(base_pins)):
        failures.append(f"pin {name}: added")
    for name in sorted(set(base_pins) & set(new_pins)):
        base_pin = base_pins[name]
        new_pin = new_pins[name]
        for key in sorted(set(base_pin["statements"]) | set(new_pin["statements"])):
            if base_pin["statements"].get(key) != new_pin["statements"].get(key):
                failures.append(f"pin {name} {key}: {base_pin['statements'].get(key)} "
                                f"against {new_pin['statements'].get(key)}")
        if base_pin["ports"] != new_pin["ports"]:
            failures.append(f"pin {name}: {base_pin['ports']} ports against {new_pin['ports']}")
        for layer in sorted(set(base_pin["shapes"]) | set(new_pin["shapes"])):
            base_shapes = base_pin["shapes"].get(layer, set())
            new_shapes = new_pin["shapes"].get(layer, set())
            if base_shapes != new_shapes:
                failures.append(f"pin {name} on {layer or 'no layer'}: removed [{describe(base_shapes - new_shapes)}] "
                                f"added [{describe(new_shapes - base_shapes)}]")

    base_layers = set(base_macro["obstructions"])
    new_layers = set(new_macro["obstructions"])
    for layer in sorted(base_layers - new_layers):
        failures.append(f"obstruction layer {layer}: removed")
    for layer in sorted(new_layers - base_layers):
        failures.append(f"obstruction layer {layer}: added")
    for layer in sorted(base_layers & new_layers):
        base_shapes = base_macro["obstructions"][layer]
        new_shapes = new_macro["obstructions"][layer]
        if base_shapes != new_shapes:
            notes.append(f"obstruction shapes on {layer}: removed [{describe(base_shapes - new_shapes)}] "
                         f"added [{describe(new_shapes - base_shapes)}]")
    return failures, notes


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    try:
        base = read_lef(sys.argv[1])
        new = read_lef(sys.argv[2])
    except (OSError, Unparsed) as error:
        print(f"compare_lef: FAIL: {error}")
        sys.exit(1)

    failures, notes = compare(base, new)
    macro = new[1]
    shapes = sum(len(shapes) for pin in macro["pins"].values() for shapes in pin["shapes"].values())
    print(f"compare_lef: {macro['name']}: {len(macro['pins'])} pins with {shapes} shapes, "
          f"obstructions on {len(macro['obstructions'])} layers, size {' '.join(macro['statements'].get('SIZE', [()])[0])}")
    for note in notes:
        print(f"compare_lef: note: {note}")
    for failure in failures:
        print(f"compare_lef: FAIL: {failure}")
    if failures:
        print(f"compare_lef: {len(failures)} differences")
        sys.exit(1)
    print("compare_lef: pins, obstruction layers and outline are equal")


main()
