#!/usr/bin/env python3
"""Describe an engine LEF abstract as a reference table, or hold a LEF to such a table."""

import argparse
import hashlib
import pathlib
import sys
from decimal import Decimal, InvalidOperation

MACRO = "fec_engine"
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def tokens(text):
    """Tokens with their line numbers, comments dropped; a quoted string stays one token."""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        while line:
            line = line.lstrip()
            if not line:
                break
            if line[0] == '"':
                end = line.find('"', 1)
                if end < 0:
                    raise LefError(f"line {number}: open quote")
                yield number, line[: end + 1]
                line = line[end + 1 :]
                continue
            word = line.split(None, 1)
            yield number, word[0]
            line = word[1] if len(word) > 1 else ""


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][0]
        return self.items[-1][0] if self.items else 0

    def peek(self):
        if self.position >= len(self.items):
            raise LefError("file ends inside a statement")
        return self.items[self.position][1]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.items)

    def statement(self):
        """The words up to the next ';'."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                return words
            words.append(word)

    def expect_end(self, name):
        line = self.line()
        words = [self.take(), self.take()]
        if words != ["END", name]:
            raise LefError(f"line {line}: expected END {name}, found {' '.join(words)}")


def to_dbu(text, dbu, line):
    try:
        value = Decimal(text) * dbu
    except InvalidOperation:
        raise LefError(f"line {line}: {text} is not a number")
    if value != value.to_integral_value():
        raise LefError(f"line {line}: {text} is off the {dbu} per um database grid")
    return int(value)


def rect(words, dbu, line):
    if len(words) != 4:
        raise LefError(f"line {line}: RECT {' '.join(words)} is not four numbers")
    x1, y1, x2, y2 = (to_dbu(word, dbu, line) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_shapes(reader, dbu, where):
    """LAYER and RECT statements up to END; any other geometry stops the check."""
    shapes = []
    layer = None
    while reader.peek() != "END":
        line = reader.line()
        words = reader.statement()
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            shapes.append((layer, *rect(words[1:], dbu, line)))
        else:
            raise LefError(f"line {line}: {where}: statement not read: {' '.join(words)}")
    reader.take()
    return shapes


def read_pin(reader, name, dbu):
    pin = {"direction": "-", "use": "-", "shape": "-", "ports": []}
    while reader.peek() != "END":
        line = reader.line()
        if reader.peek() == "PORT":
            reader.take()
            pin["ports"].append(read_shapes(reader, dbu, f"pin {name}"))
            continue
        words = reader.statement()
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[words[0].lower()] = words[1]
        else:
            raise LefError(f"line {line}: pin {name}: statement not read: {' '.join(words)}")
    reader.expect_end(name)
    if not pin["ports"]:
        raise LefError(f"pin {name} has no PORT")
    return pin


def read_lef(path):
    """The one macro of an abstract LEF, with lengths in database units."""
    reader = Reader(pathlib.Path(path).read_text())
    dbu = None
    macro = None
    while not reader.done():
        line = reader.line()
        word = reader.peek()
        if word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    dbu = int(words[2])
                else:
                    raise LefError(f"line {line}: UNITS statement not read: {' '.join(words)}")
            reader.expect_end("UNITS")
        elif word == "MACRO":
            reader.take()
            name = reader.take()
            if macro is not None:
                raise LefError(f"line {line}: a second MACRO {name}")
            if dbu is None:
                raise LefError(f"line {line}: MACRO {name} before UNITS")
            macro = read_macro(reader, name, dbu)
        elif word == "END":
            reader.take()
            if reader.take() != "LIBRARY" or not reader.done():
                raise LefError(f"line {line}: END other than a closing END LIBRARY")
        else:
            words = reader.statement()
            if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                raise LefError(f"line {line}: statement not read: {' '.join(words)}")
    if macro is None:
        raise LefError("no MACRO")
    macro["units"] = dbu
    return macro


def read_macro(reader, name, dbu):
    macro = {"name": name, "class": "-", "foreign": "-", "origin": (0, 0), "size": None,
             "symmetry": "-", "pins": {}, "obs": []}
    while True:
        line = reader.line()
        word = reader.peek()
        if word == "END":
            reader.expect_end(name)
            break
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise LefError(f"line {line}: pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name, dbu)
            continue
        if word == "OBS":
            reader.take()
            macro["obs"] += read_shapes(reader, dbu, "OBS")
            continue
        words = reader.statement()
        key = words[0]
        if key == "CLASS" and len(words) in (2, 3):
            macro["class"] = " ".join(words[1:])
        elif key == "FOREIGN" and len(words) in (2, 4, 5):
            place = [str(to_dbu(word, dbu, line)) for word in words[2:4]] or ["0", "0"]
            macro["foreign"] = " ".join([words[1], *place, *words[4:]])
        elif key == "ORIGIN" and len(words) == 3:
            macro["origin"] = tuple(to_dbu(word, dbu, line) for word in words[1:])
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (to_dbu(words[1], dbu, line), to_dbu(words[3], dbu, line))
        elif key == "SYMMETRY" and len(words) > 1:
            macro["symmetry"] = " ".join(sorted(words[1:]))
        else:
            raise LefError(f"line {line}: macro {name}: statement not read: {' '.join(words)}")
    if macro["size"] is None:
        raise LefError(f"macro {name} has no SIZE")
    return macro


# reference table
def describe(macro, header):
    rows = [header, f"units\t{macro['units']}", f"macro\t{macro['name']}", f"class\t{macro['class']}",
            "foreign\t" + macro["foreign"].replace(" ", "\t"), "origin\t{}\t{}".format(*macro["origin"]),
            "size\t{}\t{}".format(*macro["size"]), f"symmetry\t{macro['symmetry']}"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        rows.append(f"pin\t{name}\t{pin['direction']}\t{pin['use']}\t{pin['shape']}")
        for number, port in enumerate(pin["ports"], 1):
            for shape in sorted(port):
                rows.append("port\t{}\t{}\t{}\t{}\t{}\t{}\t{}".format(name, number, *shape))
    for shape in sorted(macro["obs"]):
        rows.append("obs\t{}\t{}\t{}\t{}\t{}".format(*shape))
    return "\n".join(rows) + "\n"


REFERENCE_FIELDS = {"units": (1,), "macro": (1,), "class": (1,), "symmetry": (1,), "foreign": (3, 4),
                    "origin": (2,), "size": (2,), "pin": (4,), "port": (7,), "obs": (5,)}


def read_reference(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by scripts/engine_abstract.py"):
        raise LefError(f"{path}: no generator line at the top")
    macro = {"pins": {}, "obs": []}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        try:
            if len(values) not in REFERENCE_FIELDS.get(kind, ()):
                raise ValueError
            if kind == "units":
                macro["units"] = int(values[0])
            elif kind in ("macro", "class", "symmetry"):
                macro[kind] = values[0]
            elif kind == "foreign":
                macro[kind] = " ".join(values)
            elif kind in ("origin", "size"):
                macro[kind] = (int(values[0]), int(values[1]))
            elif kind == "pin":
                name, direction, use, shape = values
                macro["pins"][name] = {"direction": direction, "use": use, "shape": shape, "ports": []}
            elif kind == "port":
                ports = macro["pins"][values[0]]["ports"]
                index = int(values[1])
                while len(ports) < index:
                    ports.append([])
                ports[index - 1].append((values[2], *map(int, values[3:])))
            else:
                macro["obs"].append((values[0], *map(int, values[1:])))
        except (ValueError, IndexError, KeyError):
            raise LefError(f"{path}:{number}: row not read: {line}")
    for key in ("units", "macro", "class", "foreign", "origin", "size", "symmetry"):
        if key not in macro:
            raise LefError(f"{path}: no {key} row")
    if not macro["pins"]:
        raise LefError(f"{path}: no pin rows")
    return macro


# comparison
def microns(value, dbu):
    return format(Decimal(value) / dbu, "f")


def shape_text(shape, dbu):
    layer, *box = shape
    return f"{layer} ({' '.join(microns(value, dbu) for value in box)})"


def compare(reference, lef, frozen_obs_layers):
    """Differences as FAIL lines, and notes on what is allowed to differ."""
    failures = []
    notes = []
    dbu = reference["units"]
    if lef["units"] != dbu:
        return [f"database units {lef['units']} per um, frozen at {dbu}"], notes
    if lef["name"] != reference["macro"]:
        failures.append(f"macro {lef['name']}, frozen as {reference['macro']}")
    for key in ("class", "foreign"):
        if lef[key] != reference[key]:
            failures.append(f"{key.upper()} {lef[key]}, frozen as {reference[key]}")
    for key in ("size", "origin"):
        if lef[key] != reference[key]:
            given = " ".join(microns(value, dbu) for value in lef[key])
            frozen = " ".join(microns(value, dbu) for value in reference[key])
            failures.append(f"{key.upper()} {given}, frozen as {frozen}")
    if lef["symmetry"] != reference["symmetry"]:
        notes.append(f"SYMMETRY {lef['symmetry']} against {reference['symmetry']} (the top places every engine R0)")

    for name in sorted(set(reference["pins"]) - set(lef["pins"])):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(lef["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name} is not in the frozen abstract")
    for name in sorted(set(reference["pins"]) & set(lef["pins"])):
        frozen = reference["pins"][name]
        given = lef["pins"][name]
        for key in ("direction", "use", "shape"):
            if given[key] != frozen[key]:
                failures.append(f"pin {name}: {key.upper()} {given[key]}, frozen as {frozen[key]}")
        kind = "strap" if frozen["use"] in SUPPLY_USES else "shape"
        frozen_shapes = sorted(shape for port in frozen["ports"] for shape in port)
        given_shapes = sorted(shape for port in given["ports"] for shape in port)
        for shape in sorted(set(frozen_shapes) - set(given_shapes)):
            failures.append(f"pin {name}: {kind} {shape_text(shape, dbu)} is missing")
        for shape in sorted(set(given_shapes) - set(frozen_shapes)):
            failures.append(f"pin {name}: {kind} {shape_text(shape, dbu)} is not in the frozen abstract")
        if set(frozen_shapes) == set(given_shapes):
            if frozen_shapes != given_shapes:
                failures.append(f"pin {name}: a shape is given more than once")
            elif sorted(map(sorted, frozen["ports"])) != sorted(map(sorted, given["ports"])):
                failures.append(f"pin {name}: {len(given['ports'])} ports, frozen as {len(frozen['ports'])}, "
                                "with the shapes grouped otherwise")

    layers = sorted({shape[0] for shape in reference["obs"] + lef["obs"]})
    for layer in layers:
        frozen = sorted(shape for shape in reference["obs"] if shape[0] == layer)
        given = sorted(shape for shape in lef["obs"] if shape[0] == layer)
        if frozen == given:
            continue
        if layer not in frozen_obs_layers:
            notes.append(f"OBS on {layer} differs ({len(given)} shapes against {len(frozen)}), a layer that is not frozen")
            continue
        for shape in sorted(set(frozen) - set(given)):
            failures.append(f"OBS {shape_text(shape, dbu)} is missing")
        for shape in sorted(set(given) - set(frozen)):
            failures.append(f"OBS {shape_text(shape, dbu)} is not in the frozen abstract")
        if set(frozen) == set(given):
            failures.append(f"OBS on {layer}: a shape is given more than once")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("describe", help="write the reference table of a released LEF")
    make.add_argument("lef")
    make.add_argument("--release", required=True, help="release that built the LEF, for the header")
    make.add_argument("--commit", required=True, help="its commit")
    make.add_argument("--out", required=True)
    check = commands.add_parser("check", help="hold a LEF to the reference table")
    check.add_argument("lef")
    check.add_argument("--reference", required=True)
    check.add_argument("--obs-layers", nargs="+", required=True, help="layers whose OBS is frozen")
    args = parser.parse_args()

    try:
        if args.command == "describe":
            digest = hashlib.sha256(pathlib.Path(args.lef).read_bytes()).hexdigest()
            macro = read_lef(args.lef)
            if macro["name"] != MACRO:
                raise LefError(f"macro {macro['name']}, not {MACRO}")
            header = (f"# generated by scripts/engine_abstract.py describe from build/fec_engine/views/fec_engine.lef "
                      f"of release {args.release} at commit {args.commit} (sha256 {digest}); lengths in database units")
            pathlib.Path(args.out).write_text(describe(macro, header))
            print(f"{args.out}: {len(macro['pins'])} pins, {len(macro['obs'])} OBS shapes")
            return 0
        reference = read_reference(args.reference)
        lef = read_lef(args.lef)
    except (LefError, OSError) as error:
        print(f"abstract: FAIL {args.lef}: {error}")
        return 1

    failures, notes = compare(reference, lef, set(args.obs_layers))
    for note in notes:
        print(f"abstract: note: {note}")
    for failure in failures:
        print(f"abstract: FAIL {failure}")
    straps = sum(len(port) for pin in reference["pins"].values() if pin["use"] in SUPPLY_USES for port in pin["ports"])
    if failures:
        count = len(failures)
        print(f"abstract: {args.lef} differs from the frozen abstract ({count} difference{'s' * (count > 1)}): FAIL")
        return 1
    print(f"abstract: {args.lef} equals the frozen abstract: outline, {len(reference['pins'])} pins with "
          f"{straps} supply straps, OBS on {' '.join(sorted(args.obs_layers))}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
