#!/usr/bin/env python3
"""Compare two abstract LEFs of a macro in what chip integration takes from them."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN
from fractions import Fraction
from pathlib import Path

EQUAL, DIFFERENT, UNREADABLE = 0, 1, 2
ORDER = ("Compared are SIZE, ORIGIN, CLASS, SYMMETRY, FOREIGN and SITE, each pin's DIRECTION, USE, SHAPE and port "
         "shapes by layer, and the obstructions by layer, all on the database grid. Comments are left out. The "
         "antenna figures of each pin are compared by value, layer and oxide model, and reported apart: they count "
         "as a difference only with --antenna-equal. Order is free for the macros, the pins, the statements of a "
         "macro or pin, the ports of a pin, the layers of a port or OBS, the shapes on a layer, the SYMMETRY words "
         "and the corners of a RECT. A shape belongs to the LAYER before it, and the points of a POLYGON or PATH "
         "keep their order, as does a pin's ANTENNAMODEL for the figures after it. "
         "Exit 0: equal, 1: different, 2: a file could not be read or held a statement that is not read.")

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;#]+')
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNIT_KINDS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_FIELDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_FIELDS = {"DIRECTION", "USE", "SHAPE"}
ANTENNA = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
           "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
MODEL_FIGURES = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise LefError(f"{path}: {error.strerror.lower()}")
        except UnicodeDecodeError:
            raise LefError(f"{path}: not a text file")
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in TOKEN.findall(line):
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.index = 0

    def line(self):
        return self.words[max(self.index - 1, 0)][1] if self.words else 0

    def fail(self, message):
        return LefError(f"{self.path}:{self.line()}: {message}")

    def more(self):
        return self.index < len(self.words)

    def next(self):
        if not self.more():
            raise LefError(f"{self.path}: the file ends inside a statement")
        self.index += 1
        return self.words[self.index - 1][0]

    # words up to the closing semicolon
    def statement(self, head):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word in ("END", "MACRO", "PIN", "PORT", "OBS"):
                raise self.fail(f"{head} {' '.join(words)} has no closing semicolon")
            words.append(word)

    def end(self, name):
        word = self.next()
        if word != name:
            raise self.fail(f"END {word} where END {name} was expected")


def number(tokens, text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise tokens.fail(f"'{text}' is not a number")
    return Fraction(int(value.to_integral_value(ROUND_HALF_EVEN)), units)


def microns(value):
    return str(Decimal(value.numerator) / Decimal(value.denominator))


# shapes on the database grid, each as a tuple that prints back in microns
def shape(tokens, head, words, units, width):
    mask = ()
    if words[:1] == ["MASK"]:
        mask, words = ("MASK", words[1]), words[2:]
    if "ITERATE" in words:
        raise tokens.fail(f"{head} ITERATE is not read")
    if head == "VIA":
        if len(words) != 3:
            raise tokens.fail(f"cannot read VIA {' '.join(words)}")
        return ("VIA",) + mask + (number(tokens, words[0], units), number(tokens, words[1], units), words[2])
    points = [number(tokens, word, units) for word in words if word not in ("(", ")")]
    if head == "RECT":
        if len(points) != 4:
            raise tokens.fail(f"cannot read RECT {' '.join(words)}")
        left, right = sorted(points[0::2])
        bottom, top = sorted(points[1::2])
        return ("RECT",) + mask + (left, bottom, right, top)
    if len(points) % 2 or len(points) < (6 if head == "POLYGON" else 2):
        raise tokens.fail(f"cannot read {head} {' '.join(words)}")
    if head == "PATH":
        if width is None:
            raise tokens.fail("PATH without a WIDTH before it")
        return ("PATH",) + mask + (width,) + tuple(points)
    return ("POLYGON",) + mask + tuple(points)


def shape_text(layer, item):
    return f"{' '.join(layer)} " * bool(layer) + " ".join(microns(part) if isinstance(part, Fraction) else part
                                                       for part in item)


# a PORT or the OBS: shapes grouped by the layer before them, both groups and shapes in any order
def geometry(tokens, units, kind):
    layers, layer, width, port_class = {}, None, None, ()
    while True:
        word = tokens.next()
        if word == "END":
            break
        if word == "LAYER":
            words = tokens.statement(word)
            if not words:
                raise tokens.fail("LAYER without a name")
            layer = tuple(words)
            layers.setdefault(layer, Counter())
            width = None
        elif word == "WIDTH":
            words = tokens.statement(word)
            if len(words) != 1:
                raise tokens.fail(f"cannot read WIDTH {' '.join(words)}")
            width = number(tokens, words[0], units)
        elif word == "CLASS" and kind == "PORT":
            port_class = ("CLASS",) + tuple(tokens.statement(word))
        elif word in ("RECT", "POLYGON", "PATH", "VIA"):
            item = shape(tokens, word, tokens.statement(word), units, width)
            if word != "VIA" and layer is None:
                raise tokens.fail(f"{word} before any LAYER in the {kind}")
            layers.setdefault(layer if word != "VIA" else (), Counter())[item] += 1
        else:
            raise tokens.fail(f"cannot read {word} in a {kind}")
    return port_class, {layer: shapes for layer, shapes in layers.items() if shapes}


def port_key(port_class, layers):
    return port_class, tuple(sorted((layer, tuple(sorted(shapes.elements(), key=str)))
                                    for layer, shapes in layers.items()))


# one antenna figure, keyed by its statement, the oxide model that it belongs to and its layer
def antenna_figure(tokens, word, words, model):
    if len(words) == 3 and words[1] == "LAYER":
        layer = words[2]
    elif len(words) == 1:
        layer = ""
    else:
        raise tokens.fail(f"cannot read {word} {' '.join(words)}")
    try:
        value = Decimal(words[0])
    except InvalidOperation:
        raise tokens.fail(f"'{words[0]}' is not a number")
    return (word, model if word in MODEL_FIGURES else "", layer), value


def read_pin(tokens, name, units):
    pin = {"fields": {}, "antenna": Counter(), "ports": Counter()}
    model = "OXIDE1"
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            return pin
        if word in PIN_FIELDS:
            if word in pin["fields"]:
                raise tokens.fail(f"pin {name} has a second {word}")
            pin["fields"][word] = " ".join(tokens.statement(word))
        elif word == "ANTENNAMODEL":
            words = tokens.statement(word)
            if len(words) != 1:
                raise tokens.fail(f"cannot read ANTENNAMODEL {' '.join(words)}")
            model = words[0]
        elif word in ANTENNA:
            pin["antenna"][antenna_figure(tokens, word, tokens.statement(word), model)] += 1
        elif word == "PORT":
            pin["ports"][port_key(*geometry(tokens, units, "PORT"))] += 1
        else:
            raise tokens.fail(f"cannot read {word} in pin {name}")


def read_macro(tokens, name, units):
    macro = {"fields": {}, "pins": {}, "obs": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            return macro
        if word in MACRO_FIELDS:
            if word in macro["fields"]:
                raise tokens.fail(f"macro {name} has a second {word}")
            words = tokens.statement(word)
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise tokens.fail(f"cannot read SIZE {' '.join(words)}")
                words = [microns(number(tokens, words[0], units)), "BY", microns(number(tokens, words[2], units))]
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise tokens.fail(f"cannot read ORIGIN {' '.join(words)}")
                words = [microns(number(tokens, text, units)) for text in words]
            elif word == "SYMMETRY":
                words = sorted(words)
            macro["fields"][word] = " ".join(words)
        elif word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise tokens.fail(f"macro {name} has a second pin {pin}")
            macro["pins"][pin] = read_pin(tokens, pin, units)
        elif word == "OBS":
            _, layers = geometry(tokens, units, "OBS")
            for layer, shapes in layers.items():
                macro["obs"].setdefault(layer, Counter()).update(shapes)
        else:
            raise tokens.fail(f"cannot read {word} in macro {name}")


def read_lef(path, units=None):
    tokens = Tokens(path)
    macros = {}
    while tokens.more():
        word = tokens.next()
        if word in HEADER:
            tokens.statement(word)
        elif word == "UNITS":
            while (kind := tokens.next()) != "END":
                words = tokens.statement(kind)
                if kind == "DATABASE" and len(words) == 2 and words[0] == "MICRONS" and words[1].isdigit():
                    units = int(words[1])
                elif kind not in UNIT_KINDS:
                    raise tokens.fail(f"cannot read {kind} {' '.join(words)} in UNITS")
            tokens.end("UNITS")
        elif word == "MACRO":
            name = tokens.next()
            if units is None:
                raise tokens.fail(f"macro {name} comes before UNITS DATABASE MICRONS, so its shapes have no grid "
                                  "(give --units)")
            if name in macros:
                raise tokens.fail(f"a second macro {name}")
            macros[name] = read_macro(tokens, name, units)
        elif word == "END":
            tokens.end("LIBRARY")
            if tokens.more():
                raise tokens.fail(f"'{tokens.next()}' after END LIBRARY")
        else:
            raise tokens.fail(f"cannot read {word}")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def flat(ports):
    shapes = Counter()
    for (_, layers), count in ports.items():
        for layer, items in layers:
            for item in items:
                shapes[(layer, item)] += count
    return shapes


def plural(count, noun):
    return f"{count} {noun}" + ("s" if count != 1 else "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_shapes(where, first, second, labels):
    found = []
    for label, only in ((labels[0], first - second), (labels[1], second - first)):
        for (layer, item), count in sorted(only.items(), key=lambda entry: str(entry[0])):
            times = f" ({count} times)" if count > 1 else ""
            found.append(f"{where}: {shape_text(layer, item)}{times} only in {label}")
    return found


def compare_macro(first, second, labels):
    found = []
    for field in ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]:
        values = [macro["fields"].get(field, "(none)") for macro in (first, second)]
        if values[0] != values[1]:
            found.append(f"{field}: {values[0]} in {labels[0]}, {values[1]} in {labels[1]}")

    for name in sorted(set(first["pins"]) | set(second["pins"]), key=natural):
        if name not in second["pins"] or name not in first["pins"]:
            found.append(f"pin {name}: only in {labels[0] if name in first['pins'] else labels[1]}")
            continue
        pins = first["pins"][name], second["pins"][name]
        for field in sorted(PIN_FIELDS):
            values = [pin["fields"].get(field, "(none)") for pin in pins]
            if values[0] != values[1]:
                found.append(f"pin {name}: {field} {values[0]} in {labels[0]}, {values[1]} in {labels[1]}")
        if pins[0]["ports"] != pins[1]["ports"]:
            shapes = compare_shapes(f"pin {name}", flat(pins[0]["ports"]), flat(pins[1]["ports"]), labels)
            counts = [sum(pin["ports"].values()) for pin in pins]
            found += shapes or [f"pin {name}: the same shapes, grouped or classed otherwise in ports ({counts[0]} "
                                f"in {labels[0]}, {counts[1]} in {labels[1]})"]

    for layer in sorted(set(first["obs"]) | set(second["obs"])):
        shapes = [Counter({((), item): count for item, count in macro["obs"].get(layer, Counter()).items()})
                  for macro in (first, second)]
        found += compare_shapes(f"OBS {' '.join(layer) or 'vias'}", shapes[0], shapes[1], labels)
    return found


def values_text(values):
    return " ".join(format(value.normalize(), "f") for value in values)


def antenna_text(key, values):
    word, model, layer = key
    layer_text = f" LAYER {layer}" if layer else ""
    model_text = f" ({model})" if model not in ("", "OXIDE1") else ""
    return f"{word}{layer_text}{model_text} {values_text(values)}"


# Pins that only one LEF has are a difference of the shapes already and are not counted again here.
def compare_antenna(first, second, labels):
    found, counts = [], Counter()
    for name in sorted(set(first["pins"]) & set(second["pins"]), key=natural):
        figures = [first["pins"][name]["antenna"], second["pins"][name]["antenna"]]
        if figures[0] == figures[1]:
            continue
        counts["changed" if figures[0] and figures[1] else "added" if figures[1] else "removed"] += 1
        for key in sorted({key for figure in figures for key, _ in figure}):
            values = [sorted(value for (entry, value), count in figure.items() if entry == key for _ in range(count))
                      for figure in figures]
            if values[0] == values[1]:
                continue
            if values[0] and values[1]:
                found.append(f"pin {name}: {antenna_text(key, values[0])} in {labels[0]}, "
                             f"{values_text(values[1])} in {labels[1]}")
            else:
                found.append(f"pin {name}: {antenna_text(key, values[0] or values[1])} only in "
                             f"{labels[0] if values[0] else labels[1]}")
    return found, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=ORDER)
    parser.add_argument("first", help="the LEF taken as the reference")
    parser.add_argument("second", help="the LEF compared with it")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"), help="names of the two LEFs in the report")
    parser.add_argument("--units", type=int, help="database units per micron of a LEF without UNITS")
    parser.add_argument("--antenna-equal", action="store_true",
                        help="count pins whose antenna figures differ as differences too")
    arguments = parser.parse_args()
    labels = arguments.labels or [arguments.first, arguments.second]

    try:
        macros = [read_lef(path, arguments.units) for path in (arguments.first, arguments.second)]
    except LefError as error:
        print(f"lef_compare: {error}", file=sys.stderr)
        return UNREADABLE

    named = [label if label == path else f"{label} ({path})" for label, path in zip(labels, (arguments.first,
                                                                                           arguments.second))]
    differences = 0
    for name in sorted(set(macros[0]) | set(macros[1])):
        if name not in macros[0] or name not in macros[1]:
            print(f"macro {name}: only in {named[0] if name in macros[0] else named[1]}")
            differences += 1
            continue
        first, second = macros[0][name], macros[1][name]
        found = compare_macro(first, second, labels)
        if found:
            print(f"macro {name}: {plural(len(found), 'difference')} between {named[0]} and {named[1]}")
            for line in found:
                print(f"  {line}")
            differences += len(found)
        else:
            print(f"macro {name}: {named[0]} and {named[1]} are equal in size, origin, class, symmetry, foreign, "
                  f"{plural(len(first['pins']), 'pin')} with direction, use and port shapes, and obstructions on "
                  f"{plural(len(first['obs']), 'layer')}")

        # Antenna figures move with every change near a pin and the chip's antenna check reads them anew,
        # so they are reported apart and count as a difference only when asked for.
        found, counts = compare_antenna(first, second, labels)
        moved = sum(counts.values())
        if moved:
            print(f"macro {name}: antenna figures of {plural(moved, 'pin')} differ between {labels[0]} and "
                  f"{labels[1]} ({counts['changed']} changed, {counts['added']} added, {counts['removed']} removed)")
            for line in found:
                print(f"  {line}")
            if arguments.antenna_equal:
                differences += moved
        else:
            carried = sum(1 for pin in first["pins"].values() if pin["antenna"])
            print(f"macro {name}: the antenna figures are equal on every pin that both have, "
                  f"{plural(carried, 'pin')} with figures")
    return DIFFERENT if differences else EQUAL


if __name__ == "__main__":
    sys.exit(main())
