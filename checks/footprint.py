#!/usr/bin/env python3
"""Outline, pins and pin shapes of a hand-off abstract against release 1.2's."""

import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Statements read and left out of the comparison
IGNORED_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "USEMINSPACING", "CLEARANCEMEASURE"}
IGNORED_MACRO = {"FOREIGN", "SITE", "EEQ", "LEQ", "SOURCE", "PROPERTY", "FIXEDMASK", "POWER"}
IGNORED_PIN = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
OUTLINE_KEYS = ("CLASS", "SIZE", "ORIGIN", "SYMMETRY")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class FootprintError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = {}
        self.pins = {}
        self.obs = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "none"
        self.use = "none"
        self.ports = []


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise FootprintError(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise FootprintError(f"{where}: '{text}' is not a number")
    return format(value.normalize(), "f")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_order(shape):
    """Layer, then the figure's words with its coordinates by value."""
    key = []
    for word in shape[1].split():
        try:
            key.append((0, Decimal(word), ""))
        except InvalidOperation:
            key.append((1, Decimal(0), word))
    return shape[0], key


class Reader:
    """Tokens of a LEF file, each with its line number."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as text:
            for line_number, line in enumerate(text, 1):
                line = line.split("#", 1)[0]
                self.tokens += [(token, line_number) for token in TOKEN.findall(line)]
        self.position = 0

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{line}"

    def done(self):
        return self.position >= len(self.tokens)

    def next(self, inside):
        if self.done():
            raise FootprintError(f"{self.path}: ends inside {inside}")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self, inside):
        """Tokens up to the closing semicolon."""
        words = []
        while True:
            token = self.next(inside)
            if token == ";":
                return words
            words.append(token)


def read_geometry(reader, inside):
    """Shapes of one PORT or OBS, sorted, each a tuple of layer and drawn figure."""
    layer = None
    width = None
    shapes = []
    while True:
        where = reader.where()
        word = reader.next(inside)
        if word == "END":
            return sorted(shapes, key=shape_order)
        words = reader.statement(inside)
        if word == "LAYER":
            if not words:
                raise FootprintError(f"{where}: LAYER without a name")
            layer = " ".join(words)
            width = None
        elif word == "WIDTH":
            width = number(words[0], where) if len(words) == 1 else None
            if width is None:
                raise FootprintError(f"{where}: cannot read WIDTH {' '.join(words)}")
        elif word == "CLASS":
            shapes.append(("CLASS", " ".join(words)))
        elif word in ("RECT", "POLYGON", "PATH", "VIA"):
            if "ITERATE" in words:
                raise FootprintError(f"{where}: {word} ITERATE is not read")
            mask = []
            if words[:1] == ["MASK"]:
                mask = ["MASK", words[1]]
                words = words[2:]
            if word == "VIA":
                if len(words) != 3:
                    raise FootprintError(f"{where}: cannot read VIA {' '.join(words)}")
                shapes.append(("VIA", " ".join(mask + [number(words[0], where), number(words[1], where), words[2]])))
                continue
            if layer is None:
                raise FootprintError(f"{where}: {word} before any LAYER")
            values = [number(value, where) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    raise FootprintError(f"{where}: RECT with {len(values)} coordinates")
                x = sorted((Decimal(values[0]), Decimal(values[2])))
                y = sorted((Decimal(values[1]), Decimal(values[3])))
                values = [format(value.normalize(), "f") for value in (x[0], y[0], x[1], y[1])]
            elif len(values) % 2 or len(values) < 4:
                raise FootprintError(f"{where}: {word} with {len(values)} coordinates")
            figure = " ".join(mask + [word] + ([f"WIDTH {width}"] if word == "PATH" else []) + values)
            shapes.append((layer, figure))
        else:
            raise FootprintError(f"{where}: cannot read '{word}' in {inside}")


def read_pin(reader, name):
    pin = Pin(name)
    inside = f"PIN {name}"
    while True:
        where = reader.where()
        word = reader.next(inside)
        if word == "END":
            closing = reader.next(inside)
            if closing != name:
                raise FootprintError(f"{where}: PIN {name} closed as {closing}")
            return pin
        if word == "PORT":
            pin.ports.append(read_geometry(reader, f"a PORT of PIN {name}"))
            continue
        words = reader.statement(inside)
        if word == "DIRECTION":
            pin.direction = " ".join(words)
        elif word == "USE":
            pin.use = " ".join(words)
        elif word not in IGNORED_PIN and not word.startswith("ANTENNA"):
            raise FootprintError(f"{where}: cannot read '{word}' in {inside}")


def read_macro(reader, name):
    macro = Macro(name)
    inside = f"MACRO {name}"
    while True:
        where = reader.where()
        word = reader.next(inside)
        if word == "END":
            closing = reader.next(inside)
            if closing != name:
                raise FootprintError(f"{where}: MACRO {name} closed as {closing}")
            return macro
        if word == "PIN":
            pin_name = reader.next(inside)
            if pin_name in macro.pins:
                raise FootprintError(f"{where}: PIN {pin_name} twice")
            macro.pins[pin_name] = read_pin(reader, pin_name)
            continue
        if word == "OBS":
            macro.obs += read_geometry(reader, f"the OBS of {name}")
            continue
        words = reader.statement(inside)
        context = f"{where}: {word}"
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise FootprintError(f"{where}: cannot read SIZE {' '.join(words)}")
            macro.outline["SIZE"] = f"{number(words[0], context)} BY {number(words[2], context)}"
        elif word == "ORIGIN":
            macro.outline["ORIGIN"] = " ".join(number(value, context) for value in words)
        elif word == "CLASS":
            macro.outline["CLASS"] = " ".join(words)
        elif word == "SYMMETRY":
            macro.outline["SYMMETRY"] = " ".join(sorted(words))
        elif word not in IGNORED_MACRO:
            raise FootprintError(f"{where}: cannot read '{word}' in {inside}")


def read_lef(path):
    """Every MACRO of a LEF file, by name."""
    reader = Reader(path)
    macros = {}
    while not reader.done():
        where = reader.where()
        word = reader.next("the file")
        if word in IGNORED_HEADER:
            reader.statement(word)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                token = reader.next(word)
                if token == "END" and reader.next(word) == word:
                    break
        elif word == "MACRO":
            name = reader.next("MACRO")
            macros[name] = read_macro(reader, name)
        elif word == "END":
            if reader.next("the file") != "LIBRARY" or not reader.done():
                raise FootprintError(f"{where}: END at the top level is not a closing END LIBRARY")
        else:
            raise FootprintError(f"{where}: cannot read '{word}' at the top level")
    if not macros:
        raise FootprintError(f"{path}: no MACRO")
    return macros


def port_order(pin):
    return sorted(pin.ports, key=lambda port: [shape_order(shape) for shape in port])


# Digest
# One record a line, fields apart by tabs: the macro, its outline, each pin
# with its ports' shapes, and the OBS shapes.
def digest_lines(macro):
    lines = [f"macro\t{macro.name}"]
    for key in OUTLINE_KEYS:
        if key in macro.outline:
            lines.append(f"outline\t{key}\t{macro.outline[key]}")
    for name in sorted(macro.pins, key=natural):
        pin = macro.pins[name]
        lines.append(f"pin\t{name}\t{pin.direction}\t{pin.use}")
        for index, port in enumerate(port_order(pin)):
            for layer, figure in port:
                lines.append(f"shape\t{index}\t{layer}\t{figure}")
    for layer, figure in sorted(macro.obs, key=shape_order):
        lines.append(f"obs\t{layer}\t{figure}")
    lines.append(f"end\t{macro.name}")
    return lines


def read_digest(path):
    macros = {}
    macro = pin = None
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            where = f"{path}:{line_number}"
            if kind == "macro" and len(fields) == 2 and macro is None:
                macro = Macro(fields[1])
            elif macro is None:
                raise FootprintError(f"{where}: cannot read line outside a macro: {line}")
            elif kind == "outline" and len(fields) == 3:
                macro.outline[fields[1]] = fields[2]
            elif kind == "pin" and len(fields) == 4:
                pin = Pin(fields[1])
                pin.direction, pin.use = fields[2], fields[3]
                macro.pins[pin.name] = pin
            elif kind == "shape" and len(fields) == 4 and pin is not None and fields[1].isdigit():
                index = int(fields[1])
                while len(pin.ports) <= index:
                    pin.ports.append([])
                pin.ports[index].append((fields[2], fields[3]))
            elif kind == "obs" and len(fields) == 3:
                macro.obs.append((fields[1], fields[2]))
            elif kind == "end" and fields[1:] == [macro.name]:
                macros[macro.name] = macro
                macro = pin = None
            else:
                raise FootprintError(f"{where}: cannot read line: {line}")
    if macro is not None:
        raise FootprintError(f"{path}: macro {macro.name} has no end line")
    if not macros:
        raise FootprintError(f"{path}: no macro")
    for macro in macros.values():
        for pin in macro.pins.values():
            pin.ports = [sorted(port, key=shape_order) for port in pin.ports]
    return macros


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def write_reference(path, sources, macros):
    lines = ["# Generated file, do not edit: the footprint digest of the abstracts below, written by",
             "#   " + shlex.join(["python3"] + sys.argv)]
    for level, lef in sources:
        lines.append(f"# {level}: {lef}, sha256 {sha256(lef)}")
    for level, _ in sources:
        lines += digest_lines(macros[level])
    Path(path).write_text("\n".join(lines) + "\n")


# Comparison
def describe(shapes, limit=3):
    text = ", ".join(f"{layer} {figure}" for layer, figure in shapes[:limit])
    return text + (f" and {len(shapes) - limit} more" if len(shapes) > limit else "")


def compare(level, reference, built):
    """Failures and notes of one macro against its reference."""
    failures = []
    notes = []
    for key in OUTLINE_KEYS:
        expected = reference.outline.get(key, "none")
        found = built.outline.get(key, "none")
        if expected != found:
            failures.append(f"{level}: {key} is {found}, the reference has {expected}")
    if "SIZE" not in built.outline:
        failures.append(f"{level}: no SIZE")
    if not built.pins:
        failures.append(f"{level}: no pins")
    if not reference.pins:
        failures.append(f"{level}: the reference has no pins")

    missing = sorted(set(reference.pins) - set(built.pins), key=natural)
    extra = sorted(set(built.pins) - set(reference.pins), key=natural)
    if missing:
        failures.append(f"{level}: {len(missing)} pins of the reference missing ({', '.join(missing[:5])})")
    if extra:
        failures.append(f"{level}: {len(extra)} pins not in the reference ({', '.join(extra[:5])})")
    for name in sorted(set(reference.pins) & set(built.pins), key=natural):
        expected = reference.pins[name]
        found = built.pins[name]
        for field in ("direction", "use"):
            if getattr(expected, field) != getattr(found, field):
                failures.append(f"{level}: pin {name} {field.upper()} is {getattr(found, field)}, "
                                f"the reference has {getattr(expected, field)}")
        expected_ports = port_order(expected)
        found_ports = port_order(found)
        if expected_ports == found_ports:
            continue
        if not any(found_ports):
            failures.append(f"{level}: pin {name} has no shapes")
            continue
        expected_shapes = sorted((shape for port in expected_ports for shape in port), key=shape_order)
        found_shapes = sorted((shape for port in found_ports for shape in port), key=shape_order)
        gone = [shape for shape in expected_shapes if shape not in found_shapes]
        new = [shape for shape in found_shapes if shape not in expected_shapes]
        if gone or new:
            failures.append(f"{level}: pin {name} has {describe(new) or 'nothing'} "
                            f"where the reference has {describe(gone) or 'nothing'}")
        else:
            failures.append(f"{level}: pin {name} groups its shapes into {len(found_ports)} ports, "
                            f"the reference into {len(expected_ports)}")

    if sorted(reference.obs) != sorted(built.obs):
        gone = sorted(set(reference.obs) - set(built.obs), key=shape_order)
        new = sorted(set(built.obs) - set(reference.obs), key=shape_order)
        notes.append(f"{level}: OBS differs, {len(new)} shapes not in the reference ({describe(new) or 'none'}) "
                     f"and {len(gone)} of the reference gone ({describe(gone) or 'none'})")
    shapes = sum(len(port) for pin in built.pins.values() for port in pin.ports)
    summary = (f"{level}: {built.outline.get('CLASS', 'no CLASS')}, SIZE {built.outline.get('SIZE', 'none')}, "
               f"{len(built.pins)} pins with {shapes} shapes")
    return failures, notes, summary


def level_arguments(values, parser):
    levels = []
    for value in values:
        level, separator, path = value.partition("=")
        if not separator or not level or not path:
            parser.error(f"--lef takes LEVEL=FILE, not {value}")
        levels.append((level, path))
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, metavar="LEVEL=FILE",
                        help="abstract of one level; LEVEL is its MACRO")
    parser.add_argument("--reference", help="digest of release 1.2's abstracts to compare with")
    parser.add_argument("--levels", nargs="+", metavar="LEVEL",
                        help="levels of the reference to compare, by default all of them")
    parser.add_argument("--write-reference", metavar="FILE", help="write the digest of the given abstracts")
    args = parser.parse_args()
    if bool(args.reference) == bool(args.write_reference):
        parser.error("give exactly one of --reference and --write-reference")
    sources = level_arguments(args.lef, parser)

    built = {}
    failures = []
    for level, path in sources:
        try:
            macros = read_lef(path)
        except (OSError, FootprintError) as error:
            failures.append(f"{level}: {error}")
            continue
        if level not in macros:
            failures.append(f"{level}: {path} has no MACRO {level} (it has {', '.join(sorted(macros))})")
            continue
        built[level] = macros[level]

    if args.write_reference:
        for level, macro in built.items():
            if not macro.pins:
                failures.append(f"{level}: no pins")
        if not failures:
            write_reference(args.write_reference, sources, built)
            print(f"footprint: wrote {args.write_reference} from {', '.join(level for level, _ in sources)}")
            return 0
        for failure in failures:
            print(f"footprint: FAIL {failure}")
        return 1

    try:
        reference = read_digest(args.reference)
    except (OSError, FootprintError) as error:
        failures.append(f"reference: {error}")
        reference = {}
    compared = set(args.levels) if args.levels else set(reference)
    given = {level for level, _ in sources}
    for level in sorted(compared - given):
        failures.append(f"{level}: in the reference but no abstract given" if level in reference
                        else f"{level}: to be compared, but no abstract given")
    for level in sorted(set(reference) - compared):
        print(f"footprint: {level} of the reference is not compared")
    notes = []
    for level, _ in sources:
        if level not in built:
            continue
        if args.levels and level not in compared:
            failures.append(f"{level}: an abstract is given but the level is not compared")
            continue
        if level not in reference:
            if reference:
                failures.append(f"{level}: not in the reference {args.reference}")
            continue
        level_failures, level_notes, summary = compare(level, reference[level], built[level])
        print(f"footprint: {summary}")
        failures += level_failures
        notes += level_notes
    for note in notes:
        print(f"footprint: INFO {note}")
    for failure in failures:
        print(f"footprint: FAIL {failure}")
    print("footprint: " + ("FAIL" if failures else f"PASS, outline, pins and pin shapes as in {args.reference}"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"footprint: FAIL stopped: {error!r}")
        sys.exit(2)
