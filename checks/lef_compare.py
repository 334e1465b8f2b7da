# ==============================================================================
# lef_compare.py
# Block abstract against a reference abstract
# ==============================================================================

# The macro's size and every pin's name, direction, use, layers and shapes
# must equal the reference's. Obstructions and antenna figures follow the
# block's inside, so their differences are reported and do not fail. A
# statement that is not understood stops the check.

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Statements that a block abstract may hold and this check does not compare
IGNORED_TOP   = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
IGNORED_MACRO = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []
        self.antenna = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = ("0", "0")
        self.macro_class = None
        self.pins = {}
        self.obstructions = Counter()


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in line.split("#", 1)[0].replace(";", " ; ").split():
                yield number, token


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, token = next(self.stream)
        except StopIteration:
            raise Unreadable(f"{self.path}: ends inside a statement")
        return token

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def fail(self, words):
        raise Unreadable(f"{self.path}:{self.line}: not understood: {' '.join(words)[:60]!r}")


def number(text, reader):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise Unreadable(f"{reader.path}:{reader.line}: not a number: {text!r}")


def read_shapes(reader):
    """Shapes of a PORT or OBS block as (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement(word)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None:
                reader.fail(words)
            shapes.append((layer, words[0], tuple(number(value, reader) for value in values)))
        elif words[0] == "WIDTH":
            continue
        else:
            reader.fail(words)


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise Unreadable(f"{reader.path}:{reader.line}: PIN {name} not closed by its name")
            return pin
        if word == "PORT":
            pin.ports.append(tuple(sorted(read_shapes(reader))))
            continue
        words = reader.statement(word)
        if words[0] == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif words[0] == "USE":
            pin.use = words[1]
        elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "PROPERTY", "TAPERRULE"):
            pin.antenna.append(" ".join(words))
        else:
            reader.fail(words)


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise Unreadable(f"{reader.path}:{reader.line}: MACRO {name} not closed by its name")
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro.pins:
                raise Unreadable(f"{reader.path}:{reader.line}: PIN {pin_name} given twice")
            macro.pins[pin_name] = read_pin(reader, pin_name)
            continue
        if word == "OBS":
            macro.obstructions.update(read_shapes(reader))
            continue
        words = reader.statement(word)
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro.size = (number(words[1], reader), number(words[3], reader))
        elif words[0] == "ORIGIN" and len(words) == 3:
            macro.origin = (number(words[1], reader), number(words[2], reader))
        elif words[0] == "CLASS":
            macro.macro_class = " ".join(words[1:])
        elif words[0] in IGNORED_MACRO:
            continue
        else:
            reader.fail(words)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while True:
        try:
            reader.line, word = next(reader.stream)
        except StopIteration:
            return macros
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "UNITS":
            while reader.next() != "END":
                pass
            if reader.next() != "UNITS":
                reader.fail(["END UNITS"])
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail(["END"])
            return macros
        else:
            words = reader.statement(word)
            if words[0] not in IGNORED_TOP:
                reader.fail(words)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare(reference, block, macro_name):
    failures = []
    notes = []
    if macro_name not in reference:
        raise Unreadable(f"no MACRO {macro_name} in the reference")
    if macro_name not in block:
        return [f"no MACRO {macro_name}"], notes
    old, new = reference[macro_name], block[macro_name]

    for label, before, after in (("size", old.size, new.size), ("origin", old.origin, new.origin),
                                 ("class", old.macro_class, new.macro_class)):
        if before != after:
            failures.append(f"{label} {after}, reference {before}")

    for name in sorted(set(old.pins) - set(new.pins)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(new.pins) - set(old.pins)):
        failures.append(f"pin {name} added")

    antenna_changed = []
    for name in sorted(set(old.pins) & set(new.pins)):
        before, after = old.pins[name], new.pins[name]
        if before.direction != after.direction:
            failures.append(f"pin {name}: direction {after.direction}, reference {before.direction}")
        if before.use != after.use:
            failures.append(f"pin {name}: use {after.use}, reference {before.use}")
        if sorted(before.ports) != sorted(after.ports):
            shapes_before = Counter(shape for port in before.ports for shape in port)
            shapes_after = Counter(shape for port in after.ports for shape in port)
            moved = [f"-{shape_text(shape)}" for shape in sorted(shapes_before - shapes_after)] + \
                    [f"+{shape_text(shape)}" for shape in sorted(shapes_after - shapes_before)]
            detail = ", ".join(moved[:4]) if moved else "same shapes in other ports"
            failures.append(f"pin {name}: shapes differ ({detail})")
        if sorted(before.antenna) != sorted(after.antenna):
            antenna_changed.append(name)

    if antenna_changed:
        notes.append(f"antenna figures differ on {len(antenna_changed)} pins (first {antenna_changed[0]})")
    removed = old.obstructions - new.obstructions
    added = new.obstructions - old.obstructions
    for layer in sorted({shape[0] for shape in removed} | {shape[0] for shape in added}):
        gone = sum(count for shape, count in removed.items() if shape[0] == layer)
        new_shapes = sum(count for shape, count in added.items() if shape[0] == layer)
        notes.append(f"obstruction {layer}: {gone} shapes removed, {new_shapes} added")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        block = read_lef(args.lef)
        failures, notes = compare(reference, block, args.macro)
    except (OSError, Unreadable) as error:
        print(f"lef compare: FAIL, {error}")
        return 2

    print(f"lef compare: {args.lef} against {args.reference}")
    old = reference[args.macro]
    print(f"INFO size {old.size[0]} x {old.size[1]} um, {len(old.pins)} pins in the reference")
    for note in notes:
        print(f"NOTE {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"lef compare: FAIL, {len(failures)} difference{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"lef compare: PASS, size and {len(old.pins)} pins equal the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
