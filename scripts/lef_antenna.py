#!/usr/bin/env python3
"""Give each signal pin of a level's abstract LEF the antenna figures of its net in the level's routed DEF."""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN
from pathlib import Path

NOTES = ("Each signal pin gets, right after its USE line, the figures in the LEF partial convention. A layer L "
         "counts only the part of the net that the pin reaches through shapes on L and the layers below it (metal "
         "to metal on one layer, metal to cut to metal between neighbours). ANTENNAPARTIALMETALAREA is the area of "
         "the union of the reached wires, via enclosures and RECT patches on L less the pin's own shapes, and "
         "ANTENNAPARTIALCUTAREA the sum of the reached cuts. A cell pin, placed from the PORT shapes of its LEF, "
         "joins at the lowest layer at which it touches a reached shape. ANTENNAGATEAREA (under ANTENNAMODEL "
         "OXIDE1) and ANTENNADIFFAREA give, for every layer at which a gate or a driver or diode joins, the total "
         "joined up to it. The script stops, and writes nothing, at a statement it cannot read, at a master or "
         "cell pin that no LEF gives, at a cell input without a gate area, at a pin without a net or without "
         "gates, drivers or diodes behind it, at a cell pin that the wiring does not reach, and at an abstract "
         "that already carries antenna figures unless --replace is given.")

LEF_TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;#]+')
DEF_TOKEN = re.compile(r'"[^"]*"|[;()]|[^\s;()"]+')

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "USEMINSPACING",
              "CLEARANCEMEASURE", "FIXEDMASK", "MAXVIASTACK", "NOWIREEXTENSIONATPIN", "ANTENNAINPUTGATEAREA",
              "ANTENNAINOUTDIFFAREA", "ANTENNAOUTPUTDIFFAREA"}
LEF_NAMED_BLOCKS = {"VIARULE", "SITE", "NONDEFAULTRULE"}
LEF_PLAIN_BLOCKS = {"PROPERTYDEFINITIONS", "SPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "POWER",
                    "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
ANTENNA = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
           "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
RECOMPUTED = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
              "ANTENNAGATEAREA"}
SIGNAL_USES = {"SIGNAL", "CLOCK"}
SUPPLY_USES = {"POWER", "GROUND"}

DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS",
               "GROUPS", "STYLES"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                  "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

MICRONS = Decimal("0.000001")


class Fault(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fault(f"{path}: {(error.strerror or str(error)).lower()}")
    except UnicodeDecodeError:
        raise Fault(f"{path}: not a text file")


def decimal(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Fault(f"{where}: '{text}' is not a number")


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not an integer")


def plural(count, noun):
    return f"{count} {noun}" + ("s" if count != 1 else "")


def figure(value):
    return str(value.quantize(MICRONS, ROUND_HALF_EVEN))


# --- LEF ---------------------------------------------------------------------------------------------------------

class LefTokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            for word in LEF_TOKEN.findall(line):
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def line(self):
        return self.words[max(self.index - 1, 0)][1] if self.words else 0

    def where(self):
        return f"{self.path}:{self.line()}"

    def fail(self, message):
        return Fault(f"{self.where()}: {message}")

    def next(self):
        if not self.more():
            raise Fault(f"{self.path}: the file ends inside a statement")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self, head):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.upper() in ("END", "MACRO", "PIN", "PORT", "OBS"):
                raise self.fail(f"{head} {' '.join(words)} has no closing semicolon")
            words.append(word)

    # statements up to END name, or up to a bare END when name is None
    def skip_block(self, name):
        while True:
            word = self.next()
            if word.upper() == "END":
                if name is None or self.next() == name:
                    return
                continue
            while word != ";":
                word = self.next()
                if word.upper() == "END":
                    self.index -= 1
                    break

    def end(self, name):
        word = self.next()
        if word != name:
            raise self.fail(f"END {word} where END {name} was expected")


def lef_units(tokens):
    units = None
    while (kind := tokens.next()).upper() != "END":
        words = tokens.statement(kind)
        if kind.upper() == "DATABASE":
            if len(words) != 2 or words[0].upper() != "MICRONS" or not words[1].isdigit():
                raise tokens.fail(f"cannot read DATABASE {' '.join(words)}")
            units = int(words[1])
    tokens.end("UNITS")
    return units


def read_layer(tokens, name, library):
    layer = {"type": None, "width": None, "extension": None}
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            tokens.end(name)
            break
        words = tokens.statement(word)
        if key == "TYPE":
            layer["type"] = words[0].upper() if words else None
        elif key in ("WIDTH", "WIREEXTENSION"):
            if len(words) != 1:
                raise tokens.fail(f"cannot read {word} {' '.join(words)} in layer {name}")
            layer["width" if key == "WIDTH" else "extension"] = decimal(words[0], tokens.where())
    if layer["type"] is None:
        raise tokens.fail(f"layer {name} has no TYPE")
    if name in library["layers"]:
        raise tokens.fail(f"layer {name} is defined a second time")
    library["layers"][name] = layer
    library["order"].append(name)


# A via that cannot be read is kept with its fault, which is raised only where a net uses it.
def read_lef_via(tokens, name, library):
    via = {"shapes": [], "fault": None, "where": tokens.where()}
    layer = None
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            tokens.end(name)
            break
        words = tokens.statement(word)
        if key == "LAYER":
            if len(words) != 1:
                raise tokens.fail(f"cannot read LAYER {' '.join(words)} in via {name}")
            layer = words[0]
        elif key == "RECT":
            if words[:1] and words[0].upper() == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise tokens.fail(f"cannot read RECT {' '.join(words)} in via {name}")
            via["shapes"].append((layer, [decimal(text, tokens.where()) for text in words]))
        elif key == "RESISTANCE":
            continue
        else:
            via["fault"] = f"via {name} ({via['where']}) has {word}, which is not read"
    library["vias"][name] = via


def read_antenna(tokens, pin, word, words):
    key = word.upper()
    if key == "ANTENNAMODEL":
        if len(words) != 1:
            raise tokens.fail(f"cannot read ANTENNAMODEL {' '.join(words)}")
        pin["model"] = words[0].upper()
    elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
        if len(words) not in (1, 3) or (len(words) == 3 and words[1].upper() != "LAYER"):
            raise tokens.fail(f"cannot read {word} {' '.join(words)}")
        value = decimal(words[0], tokens.where())
        layer = words[2] if len(words) == 3 else None
        if key == "ANTENNAGATEAREA":
            pin["gate"].append((value, layer, pin["model"]))
        else:
            pin["diff"].append((value, layer))


# Port geometry that cannot be read is kept as a fault, raised only where a net reaches the pin.
def read_cell_port(tokens, pin, name, macro):
    layer = None
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            return
        words = tokens.statement(word)
        if key == "LAYER":
            if not words:
                raise tokens.fail(f"LAYER without a name in pin {name} of {macro}")
            layer = words[0]
        elif key == "RECT":
            if words[:1] and words[0].upper() == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise tokens.fail(f"cannot read RECT {' '.join(words)} in pin {name} of {macro}")
            pin["shapes"].append((layer, [decimal(text, tokens.where()) for text in words]))
        elif key not in ("WIDTH", "CLASS"):
            pin["fault"] = pin["fault"] or (f"pin {name} of {macro} ({tokens.where()}) has {word} in a port, "
                                            "which is not read")


def read_cell_pin(tokens, name, macro):
    pin = {"direction": "INPUT", "use": "SIGNAL", "gate": [], "diff": [], "model": "OXIDE1", "shapes": [],
           "fault": None}
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            tokens.end(name)
            return pin
        if key == "PORT":
            read_cell_port(tokens, pin, name, macro)
            continue
        if key not in PIN_STATEMENTS and key not in ANTENNA:
            raise tokens.fail(f"cannot read {word} in pin {name} of {macro}")
        words = tokens.statement(word)
        if key == "DIRECTION":
            pin["direction"] = words[0].upper() if words else ""
        elif key == "USE":
            pin["use"] = words[0].upper() if words else ""
        elif key in ANTENNA:
            read_antenna(tokens, pin, word, words)


def read_cell_macro(tokens, name):
    macro = {"pins": {}, "path": tokens.path, "size": None, "origin": None}
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            tokens.end(name)
            return macro
        if key == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise tokens.fail(f"macro {name} has a second pin {pin}")
            macro["pins"][pin] = read_cell_pin(tokens, pin, name)
        elif key in ("OBS", "DENSITY"):
            tokens.skip_block(None)
        elif key in MACRO_STATEMENTS:
            words = tokens.statement(word)
            if key == "SIZE" and len(words) == 3 and words[1].upper() == "BY":
                macro["size"] = (decimal(words[0], tokens.where()), decimal(words[2], tokens.where()))
            elif key == "ORIGIN" and len(words) == 2:
                macro["origin"] = (decimal(words[0], tokens.where()), decimal(words[1], tokens.where()))
        else:
            raise tokens.fail(f"cannot read {word} in macro {name}")


# technology and cell LEFs, gathered into one library
def read_library(path, library):
    tokens = LefTokens(path)
    while tokens.more():
        word = tokens.next()
        key = word.upper()
        if key in LEF_HEADER:
            tokens.statement(word)
        elif key == "UNITS":
            lef_units(tokens)
        elif key == "LAYER":
            read_layer(tokens, tokens.next(), library)
        elif key == "VIA":
            name = tokens.next()
            while tokens.more() and tokens.words[tokens.index][0].upper() in ("DEFAULT", "GENERATED"):
                tokens.next()
            read_lef_via(tokens, name, library)
        elif key in LEF_NAMED_BLOCKS:
            tokens.skip_block(tokens.next())
        elif key in LEF_PLAIN_BLOCKS:
            tokens.skip_block(key)
        elif key == "BEGINEXT":
            while tokens.next().upper() != "ENDEXT":
                pass
        elif key == "MACRO":
            name = tokens.next()
            if name in library["macros"]:
                raise tokens.fail(f"macro {name} is also defined in {library['macros'][name]['path']}")
            library["macros"][name] = read_cell_macro(tokens, name)
        elif key == "END":
            tokens.end("LIBRARY")
            if tokens.more():
                raise tokens.fail(f"'{tokens.next()}' after END LIBRARY")
        else:
            raise tokens.fail(f"cannot read {word}")


# the abstract to annotate: every line is read, and each pin keeps the line of its USE statement
def read_abstract(path):
    tokens = LefTokens(path)
    macros = []
    while tokens.more():
        word = tokens.next()
        key = word.upper()
        if key in LEF_HEADER:
            tokens.statement(word)
        elif key == "UNITS":
            lef_units(tokens)
        elif key == "MACRO":
            name = tokens.next()
            macros.append((name, read_abstract_macro(tokens, name)))
        elif key == "END":
            tokens.end("LIBRARY")
            if tokens.more():
                raise tokens.fail(f"'{tokens.next()}' after END LIBRARY")
        else:
            raise tokens.fail(f"cannot read {word}")
    if len(macros) != 1:
        raise Fault(f"{path}: {len(macros)} macros, where the abstract of one level was expected")
    return macros[0]


def read_abstract_macro(tokens, name):
    pins = {}
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            tokens.end(name)
            return pins
        if key == "PIN":
            pin = tokens.next()
            if pin in pins:
                raise tokens.fail(f"macro {name} has a second pin {pin}")
            pins[pin] = read_abstract_pin(tokens, pin)
        elif key == "OBS":
            read_port(tokens, "OBS")
        elif key in MACRO_STATEMENTS:
            tokens.statement(word)
        else:
            raise tokens.fail(f"cannot read {word} in macro {name}")


def read_port(tokens, kind):
    layers = []
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            return layers
        words = tokens.statement(word)
        if key == "LAYER":
            if not words:
                raise tokens.fail(f"LAYER without a name in a {kind}")
            layers.append(words[0])
        elif key not in ("RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS"):
            raise tokens.fail(f"cannot read {word} in a {kind}")


def read_abstract_pin(tokens, name):
    pin = {"direction": None, "use": None, "use_line": None, "layers": [], "antenna": None, "antenna_lines": []}
    while True:
        word = tokens.next()
        key = word.upper()
        if key == "END":
            tokens.end(name)
            return pin
        if key == "PORT":
            pin["layers"] += read_port(tokens, "PORT")
            continue
        if key not in PIN_STATEMENTS and key not in ANTENNA:
            raise tokens.fail(f"cannot read {word} in pin {name}")
        line = tokens.line()
        words = tokens.statement(word)
        if key in ANTENNA:
            if tokens.line() != line or (tokens.more() and tokens.words[tokens.index][1] == line):
                raise tokens.fail(f"the {word} statement of pin {name} shares or spans lines")
            pin["antenna_lines"].append((line, key, words))
        if key in ANTENNA and pin["antenna"] is None:
            pin["antenna"] = (word, line)
        elif key == "DIRECTION":
            pin["direction"] = " ".join(words).upper()
        elif key == "USE":
            pin["use"] = " ".join(words).upper()
            if tokens.line() != line or (tokens.more() and tokens.words[tokens.index][1] == line):
                raise tokens.fail(f"the USE statement of pin {name} shares or spans lines, so the figures have no "
                                  "line of their own to follow")
            pin["use_line"] = line


# --- DEF ---------------------------------------------------------------------------------------------------------

class DefTokens:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path).splitlines()
        self.row = 0
        self.line = 0
        self.pending = []

    def fill(self):
        while not self.pending and self.row < len(self.text):
            self.row += 1
            words = []
            for word in DEF_TOKEN.findall(self.text[self.row - 1]):
                if word.startswith("#"):
                    break
                words.append(word)
            self.pending = words[::-1]
            self.pending_row = self.row
        return bool(self.pending)

    def more(self):
        return self.fill()

    def next(self):
        if not self.fill():
            raise Fault(f"{self.path}: the file ends inside a statement")
        self.line = self.pending_row
        return self.pending.pop()

    def peek(self):
        return self.pending[-1] if self.fill() else None

    def where(self):
        return f"{self.path}:{self.line}"

    def fail(self, message):
        return Fault(f"{self.where()}: {message}")

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, word):
        found = self.next()
        if found != word:
            raise self.fail(f"'{found}' where '{word}' was expected")

    def point(self, last=None):
        values = []
        while (word := self.next()) != ")":
            values.append(word)
            if word == ";" or len(values) > 3:
                break
        if len(values) not in (2, 3) or ";" in values:
            raise self.fail(f"cannot read the point ( {' '.join(values)} )")
        coordinates = []
        for index, text in enumerate(values[:2]):
            if text == "*":
                if last is None:
                    raise self.fail("a point with '*' and no point before it")
                coordinates.append(last[index])
            else:
                coordinates.append(integer(text, self.where()))
        extension = integer(values[2], self.where()) if len(values) == 3 else None
        return coordinates[0], coordinates[1], extension


# Shapes are kept at twice the database unit, so that half a wire width is always a whole number.
def transform(rect, orientation, x, y):
    left, bottom, right, top = rect
    corners = [(left, bottom), (right, top)]
    mapped = []
    for cx, cy in corners:
        cx, cy = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                  "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[orientation]
        mapped.append((cx + x, cy + y))
    (x1, y1), (x2, y2) = mapped
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def lef_via_shapes(via, name, units, library):
    if via["fault"]:
        raise Fault(via["fault"])
    shapes = []
    for layer, values in via["shapes"]:
        doubled = []
        for value in values:
            scaled = value * units * 2
            if scaled != scaled.to_integral_value():
                raise Fault(f"via {name} ({via['where']}) has a shape off the database grid")
            doubled.append(int(scaled))
        if layer not in library["layers"]:
            raise Fault(f"via {name} ({via['where']}) uses layer {layer}, which the technology LEF doesn't define")
        left, right = sorted(doubled[0::2])
        bottom, top = sorted(doubled[1::2])
        shapes.append((layer, (left, bottom, right, top)))
    return shapes


def read_def_vias(tokens, design, library):
    while (word := tokens.next()) != "END":
        if word != "-":
            raise tokens.fail(f"cannot read {word} in VIAS")
        name = tokens.next()
        words = tokens.statement()
        design["vias"][name] = def_via(tokens, name, words, library)
    tokens.expect("VIAS")


def def_via(tokens, name, words, library):
    fields = {}
    shapes = []
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise tokens.fail(f"cannot read {words[index]} in via {name}")
        key = words[index + 1]
        index += 2
        start = index
        while index < len(words) and words[index] != "+":
            index += 1
        values = words[start:index]
        if key == "RECT":
            numbers = [value for value in values[1:] if value not in ("(", ")")]
            if len(numbers) != 4:
                raise tokens.fail(f"cannot read RECT {' '.join(values)} in via {name}")
            numbers = [2 * integer(value, tokens.where()) for value in numbers]
            left, right = sorted(numbers[0::2])
            bottom, top = sorted(numbers[1::2])
            shapes.append((values[0], (left, bottom, right, top)))
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            fields[key] = values
        elif key == "MASK":
            continue
        else:
            raise tokens.fail(f"cannot read + {key} in via {name}")
    if "VIARULE" in fields:
        shapes += generated_via(tokens, name, fields)
    if not shapes:
        raise tokens.fail(f"via {name} has no shapes")
    for layer, _ in shapes:
        if layer not in library["layers"]:
            raise tokens.fail(f"via {name} uses layer {layer}, which the technology LEF doesn't define")
    return shapes


def generated_via(tokens, name, fields):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise tokens.fail(f"via {name} has a VIARULE but no {key}")

    def numbers(key, count, default=None):
        values = fields.get(key, default)
        if values is None or len(values) != count:
            raise tokens.fail(f"cannot read {key} {' '.join(values or [])} in via {name}")
        return [integer(value, tokens.where()) for value in values]

    cut_width, cut_height = numbers("CUTSIZE", 2)
    spacing_x, spacing_y = numbers("CUTSPACING", 2)
    below_x, below_y, above_x, above_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2, ["1", "1"])
    origin_x, origin_y = numbers("ORIGIN", 2, ["0", "0"])
    offset = numbers("OFFSET", 4, ["0", "0", "0", "0"])
    if len(fields["LAYERS"]) != 3:
        raise tokens.fail(f"cannot read LAYERS {' '.join(fields['LAYERS'])} in via {name}")
    below, cut, above = fields["LAYERS"]

    # cut array centred on the via's origin, all doubled
    width = 2 * (columns * cut_width + (columns - 1) * spacing_x)
    height = 2 * (rows * cut_height + (rows - 1) * spacing_y)
    ox, oy = 2 * origin_x, 2 * origin_y
    shapes = []
    for row in range(rows):
        for column in range(columns):
            left = ox - width // 2 + 2 * column * (cut_width + spacing_x)
            bottom = oy - height // 2 + 2 * row * (cut_height + spacing_y)
            shapes.append((cut, (left, bottom, left + 2 * cut_width, bottom + 2 * cut_height)))
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((below, below_x, below_y, offset[0], offset[1]),
                                                           (above, above_x, above_y, offset[2], offset[3])):
        cx, cy = ox + 2 * shift_x, oy + 2 * shift_y
        shapes.append((layer, (cx - width // 2 - 2 * enclose_x, cy - height // 2 - 2 * enclose_y,
                               cx + width // 2 + 2 * enclose_x, cy + height // 2 + 2 * enclose_y)))
    return shapes


def read_def_rules(tokens, design, library):
    while (word := tokens.next()) != "END":
        if word != "-":
            raise tokens.fail(f"cannot read {word} in NONDEFAULTRULES")
        name = tokens.next()
        words = tokens.statement()
        layers = {}
        index = 0
        while index < len(words):
            if words[index] != "+":
                raise tokens.fail(f"cannot read {words[index]} in rule {name}")
            key = words[index + 1]
            index += 2
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            values = words[start:index]
            if key == "LAYER":
                layer = {"width": None, "extension": None}
                position = 1
                while position < len(values):
                    field = values[position]
                    if position + 1 >= len(values):
                        raise tokens.fail(f"cannot read LAYER {' '.join(values)} in rule {name}")
                    if field in ("WIDTH", "WIREEXT"):
                        layer["width" if field == "WIDTH" else "extension"] = integer(values[position + 1],
                                                                                      tokens.where())
                    elif field not in ("SPACING", "DIAGWIDTH"):
                        raise tokens.fail(f"cannot read {field} of LAYER {values[0]} in rule {name}")
                    position += 2
                if layer["width"] is None:
                    raise tokens.fail(f"LAYER {values[0]} of rule {name} has no WIDTH")
                layers[values[0]] = layer
            elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise tokens.fail(f"cannot read + {key} in rule {name}")
        design["rules"][name] = layers
    tokens.expect("NONDEFAULTRULES")


def read_def_components(tokens, design, library):
    while (word := tokens.next()) != "END":
        if word != "-":
            raise tokens.fail(f"cannot read {word} in COMPONENTS")
        words = tokens.statement()
        if not words or len(words) < 2 or words[1] in ("+", "("):
            raise tokens.fail(f"cannot read the component - {' '.join(words[:4])}")
        if words[0] in design["components"]:
            raise tokens.fail(f"a second component {words[0]}")
        placement = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index > 0 and words[index - 1] == "+":
                values = words[index + 1:index + 6]
                if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                    raise tokens.fail(f"cannot read the placement of component {words[0]}")
                placement = (2 * integer(values[1], tokens.where()), 2 * integer(values[2], tokens.where()),
                             values[4])
        design["components"][words[0]] = words[1]
        design["placements"][words[0]] = placement
    tokens.expect("COMPONENTS")


def read_def_pins(tokens, design, library):
    while (word := tokens.next()) != "END":
        if word != "-":
            raise tokens.fail(f"cannot read {word} in PINS")
        name = tokens.next()
        pin = {"net": None, "direction": None, "use": None, "shapes": []}
        pending = []
        while (word := tokens.next()) != ";":
            if word != "+":
                raise tokens.fail(f"cannot read {word} in pin {name}")
            key = tokens.next()
            if key == "NET":
                pin["net"] = tokens.next()
            elif key == "SPECIAL":
                continue
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = tokens.next()
            elif key == "PORT":
                if pending:
                    raise tokens.fail(f"pin {name} has a port whose shapes have no placement")
            elif key == "LAYER":
                layer = tokens.next()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.next()
                    tokens.next()
                tokens.expect("(")
                first = tokens.point()
                tokens.expect("(")
                second = tokens.point()
                if layer not in library["layers"]:
                    raise tokens.fail(f"pin {name} is on layer {layer}, which the technology LEF doesn't define")
                pending.append((layer, (2 * min(first[0], second[0]), 2 * min(first[1], second[1]),
                                        2 * max(first[0], second[0]), 2 * max(first[1], second[1]))))
            elif key == "VIA":
                via = tokens.next()
                if tokens.peek() == "MASK":
                    tokens.next()
                    tokens.next()
                tokens.expect("(")
                x, y, _ = tokens.point()
                for layer, rect in via_shapes(via, design, library, tokens):
                    pending.append((layer, transform(rect, "N", 2 * x, 2 * y)))
            elif key in ("PLACED", "FIXED", "COVER"):
                tokens.expect("(")
                x, y, _ = tokens.point()
                orientation = tokens.next()
                if orientation not in ORIENTATIONS:
                    raise tokens.fail(f"cannot read the orientation {orientation} of pin {name}")
                pin["shapes"] += [(layer, transform(rect, orientation, 2 * x, 2 * y)) for layer, rect in pending]
                pending = []
            elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                tokens.next()
            else:
                raise tokens.fail(f"cannot read + {key} in pin {name}")
        if pending:
            raise tokens.fail(f"pin {name} has shapes without a placement")
        if name in design["pins"]:
            raise tokens.fail(f"a second pin {name}")
        design["pins"][name] = pin
    tokens.expect("PINS")
    design["wanted"] = {design["pins"][pin]["net"] for pin in design["wanted_pins"]
                        if pin in design["pins"] and design["pins"][pin]["net"]}


def via_shapes(name, design, library, tokens):
    if name in design["vias"]:
        return design["vias"][name]
    if name in library["vias"]:
        return lef_via_shapes(library["vias"][name], name, design["units"], library)
    raise tokens.fail(f"via {name} is neither in the DEF's VIAS nor in the technology LEF")


def read_def_special(tokens, design, library):
    wanted = design["wanted"]
    while (word := tokens.next()) != "END":
        if word != "-":
            raise tokens.fail(f"cannot read {word} in SPECIALNETS")
        name = tokens.next()
        if name in wanted:
            raise tokens.fail(f"net {name} of a signal pin has special wiring, which is not read")
        while tokens.next() != ";":
            pass
    tokens.expect("SPECIALNETS")


def read_def_nets(tokens, design, library):
    wanted = design["wanted"]
    while (word := tokens.next()) != "END":
        if word != "-":
            raise tokens.fail(f"cannot read {word} in NETS")
        name = tokens.next()
        if name not in wanted:
            while tokens.next() != ";":
                pass
            continue
        if name in design["nets"]:
            raise tokens.fail(f"a second net {name}")
        design["nets"][name] = read_net(tokens, name, design, library)
    tokens.expect("NETS")


def read_net(tokens, name, design, library):
    net = {"connections": [], "ports": [], "metal": {}, "cuts": {}, "wires": 0, "rule": None}
    while (word := tokens.next()) == "(":
        words = []
        while (word := tokens.next()) != ")":
            words.append(word)
        if len(words) == 4 and words[2:] == ["+", "SYNTHESIZED"]:
            words = words[:2]
        if len(words) != 2:
            raise tokens.fail(f"cannot read the connection ( {' '.join(words)} ) of net {name}")
        if words[0] == "PIN":
            net["ports"].append(words[1])
        elif words[0] == "*":
            raise tokens.fail(f"net {name} connects every '*' instance, which is not read")
        else:
            net["connections"].append((words[0], words[1]))
    while word != ";":
        if word != "+":
            raise tokens.fail(f"cannot read {word} in net {name}")
        key = tokens.next()
        if key in WIRING:
            word = read_wiring(tokens, name, net, design, library)
            continue
        if key == "NONDEFAULTRULE":
            if net["wires"]:
                raise tokens.fail(f"net {name} names its rule after its wiring, which is not read")
            net["rule"] = tokens.next()
            if net["rule"] not in design["rules"]:
                raise tokens.fail(f"net {name} uses the rule {net['rule']}, which the DEF doesn't define")
        elif key == "FIXEDBUMP":
            pass
        elif key in NET_ATTRIBUTES:
            tokens.next()
            if key == "PROPERTY":
                tokens.next()
        else:
            raise tokens.fail(f"cannot read + {key} in net {name}")
        word = tokens.next()
    return net


def wire_rule(tokens, name, layer, net, design, library, taper):
    if layer not in library["layers"] or library["layers"][layer]["type"] != "ROUTING":
        raise tokens.fail(f"net {name} is routed on {layer}, which is not a routing layer of the technology LEF")
    units = design["units"]
    rule = {} if taper == "" else design["rules"].get(taper or net["rule"], {})
    if layer in rule:
        width = rule[layer]["width"]
        extension = rule[layer]["extension"]
        return 2 * width, 2 * extension if extension is not None else width
    default = library["layers"][layer]
    if default["width"] is None:
        raise tokens.fail(f"layer {layer} has no WIDTH in the technology LEF")
    width = default["width"] * units * 2
    if width != width.to_integral_value() or int(width) % 2:
        raise tokens.fail(f"the width of {layer} is off the database grid")
    if default["extension"] is not None and default["extension"] * 2 != default["width"]:
        raise tokens.fail(f"layer {layer} has a WIREEXTENSION other than half its width, which is not read")
    return int(width), int(width) // 2


# One ROUTED (or FIXED, COVER) statement with its NEW paths. A wire runs between two points and extends half its
# width past each end unless the point gives its own extension. After a via the path goes on in the via's other
# metal layer. Returns the word that ends the wiring.
def read_wiring(tokens, name, net, design, library):
    while True:
        layer = tokens.next()
        taper = None
        if tokens.peek() == "TAPER":
            tokens.next()
            taper = ""
        elif tokens.peek() == "TAPERRULE":
            tokens.next()
            taper = tokens.next()
            if taper not in design["rules"]:
                raise tokens.fail(f"net {name} tapers to the rule {taper}, which the DEF doesn't define")
        if tokens.peek() == "STYLE":
            raise tokens.fail(f"net {name} has a STYLE wire, which is not read")
        width, extension = wire_rule(tokens, name, layer, net, design, library, taper)
        last = None
        items = 0
        while True:
            word = tokens.next()
            if word in ("NEW", "+", ";"):
                break
            if word == "MASK":
                tokens.next()
                continue
            if word == "(":
                point = tokens.point(last)
                if last is not None:
                    add_wire(tokens, name, net, layer, width, extension, last, point)
                last = point
            elif word == "VIRTUAL":
                tokens.expect("(")
                last = tokens.point(last)
            elif word == "RECT":
                if last is None:
                    raise tokens.fail(f"a RECT without a point before it in net {name}")
                tokens.expect("(")
                values = []
                while (value := tokens.next()) != ")":
                    values.append(integer(value, tokens.where()))
                if len(values) != 4:
                    raise tokens.fail(f"cannot read the RECT of net {name}")
                rect = (2 * (last[0] + min(values[0], values[2])), 2 * (last[1] + min(values[1], values[3])),
                        2 * (last[0] + max(values[0], values[2])), 2 * (last[1] + max(values[1], values[3])))
                net["metal"].setdefault(layer, []).append(rect)
            else:
                if last is None:
                    raise tokens.fail(f"via {word} without a point before it in net {name}")
                orientation = "N"
                if tokens.peek() in ORIENTATIONS:
                    orientation = tokens.next()
                shapes = via_shapes(word, design, library, tokens)
                metals = []
                for shape_layer, rect in shapes:
                    placed = transform(rect, orientation, 2 * last[0], 2 * last[1])
                    if library["layers"][shape_layer]["type"] == "CUT":
                        net["cuts"].setdefault(shape_layer, []).append(placed)
                    else:
                        net["metal"].setdefault(shape_layer, []).append(placed)
                        if shape_layer not in metals:
                            metals.append(shape_layer)
                if layer not in metals or len(metals) != 2:
                    raise tokens.fail(f"via {word} in net {name} does not join {layer} to one other layer")
                layer = metals[1] if metals[0] == layer else metals[0]
                width, extension = wire_rule(tokens, name, layer, net, design, library, taper)
            items += 1
        if items < 2:
            raise tokens.fail(f"net {name} has a path on {layer} with a lone point")
        net["wires"] += 1
        if word != "NEW":
            return word


def add_wire(tokens, name, net, layer, width, extension, start, end):
    x1, y1, start_extension = start
    x2, y2, end_extension = end
    start_extension = extension if start_extension is None else 2 * start_extension
    end_extension = extension if end_extension is None else 2 * end_extension
    half = width // 2
    x1, y1, x2, y2 = 2 * x1, 2 * y1, 2 * x2, 2 * y2
    if y1 == y2:
        (low, low_extension), (high, high_extension) = sorted([(x1, start_extension), (x2, end_extension)])
        rect = (low - low_extension, y1 - half, high + high_extension, y1 + half)
    elif x1 == x2:
        (low, low_extension), (high, high_extension) = sorted([(y1, start_extension), (y2, end_extension)])
        rect = (x1 - half, low - low_extension, x1 + half, high + high_extension)
    else:
        raise tokens.fail(f"net {name} has a diagonal wire on {layer}, which is not read")
    net["metal"].setdefault(layer, []).append(rect)


def read_def(path, library, wanted_pins):
    tokens = DefTokens(path)
    design = {"name": None, "units": None, "vias": {}, "rules": {}, "components": {}, "placements": {}, "pins": {},
              "nets": {}, "wanted": set(), "wanted_pins": wanted_pins}
    seen = set()
    while tokens.more():
        word = tokens.next()
        if word in SECTIONS:
            if word in seen:
                raise tokens.fail(f"a second {word} section")
            if design["units"] is None and word in ("VIAS", "PINS", "NETS"):
                raise tokens.fail(f"{word} before UNITS DISTANCE MICRONS")
            if word in ("SPECIALNETS", "NETS") and "PINS" not in seen:
                raise tokens.fail(f"{word} before PINS, so the pins' nets are not known yet")
            seen.add(word)
            tokens.statement()
            SECTIONS[word](tokens, design, library)
        elif word == "UNITS":
            words = tokens.statement()
            if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                raise tokens.fail(f"cannot read UNITS {' '.join(words)}")
            design["units"] = integer(words[2], tokens.where())
        elif word == "DESIGN":
            words = tokens.statement()
            design["name"] = words[0] if words else None
        elif word in DEF_HEADER:
            tokens.statement()
        elif word in DEF_SKIPPED:
            while tokens.next() != "END" or tokens.peek() != word:
                pass
            tokens.next()
        elif word == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif word == "END":
            tokens.expect("DESIGN")
            if tokens.more():
                raise tokens.fail(f"'{tokens.next()}' after END DESIGN")
            break
        else:
            raise tokens.fail(f"cannot read {word}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise Fault(f"{path}: no {section} section")
    if design["units"] is None:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    return design


SECTIONS = {"VIAS": read_def_vias, "NONDEFAULTRULES": read_def_rules, "COMPONENTS": read_def_components,
            "PINS": read_def_pins, "SPECIALNETS": read_def_special, "NETS": read_def_nets}


# --- figures -----------------------------------------------------------------------------------------------------

# area of the union of rectangles, by a sweep over x with the y intervals of each strip merged
def union_area(rects):
    rects = [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    rects.sort()
    active = []
    position = 0
    total = 0
    for left, right in zip(edges, edges[1:]):
        while position < len(rects) and rects[position][0] <= left:
            active.append(rects[position])
            position += 1
        active = [rect for rect in active if rect[2] > left]
        covered = 0
        reach = None
        for bottom, top in sorted((rect[1], rect[3]) for rect in active):
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        total += covered * (right - left)
    return total


def one_value(entries, what, cell, pin):
    values = {value for value, *_ in entries}
    if len(values) > 1:
        listed = ", ".join(f"{value} on {layer}" for value, layer, *_ in entries)
        raise Fault(f"{cell} pin {pin} gives {what} by layer ({listed}), and the script does not choose one")
    return values.pop() if values else None


# The cell's shapes at its DEF placement. DEF places the lower left corner of the turned cell, not its origin.
def cell_pin_shapes(instance, cell, cell_pin, cell_pin_name, design):
    if cell_pin["fault"]:
        raise Fault(cell_pin["fault"])
    placement = design["placements"].get(instance)
    if placement is None:
        raise Fault(f"{instance} is not placed")
    if cell["size"] is None:
        raise Fault(f"{instance}: the master has no SIZE")
    if cell["origin"] not in (None, (0, 0)):
        raise Fault(f"{instance}: the master has an ORIGIN other than 0 0, which is not read")
    if not cell_pin["shapes"]:
        raise Fault(f"{instance} pin {cell_pin_name} has no port shapes")
    x, y, orientation = placement
    units = design["units"]

    def doubled(value):
        scaled = value * units * 2
        if scaled != scaled.to_integral_value():
            raise Fault(f"{instance} pin {cell_pin_name} has a shape off the database grid")
        return int(scaled)

    outline = transform((0, 0, doubled(cell["size"][0]), doubled(cell["size"][1])), orientation, 0, 0)
    shapes = []
    for layer, values in cell_pin["shapes"]:
        left, right = sorted(doubled(value) for value in values[0::2])
        bottom, top = sorted(doubled(value) for value in values[1::2])
        shapes.append((layer, transform((left, bottom, right, top), orientation, x - outline[0], y - outline[1])))
    return shapes


# index pairs of touching rectangles (edges and corners count), by a sweep over x
def touching(first, second=None):
    items = [(rect, 0, index) for index, rect in enumerate(first)]
    if second is not None:
        items += [(rect, 1, index) for index, rect in enumerate(second)]
    items.sort(key=lambda item: item[0][0])
    active = ([], [])
    pairs = []
    for rect, side, index in items:
        other = active[1 - side] if second is not None else active[0]
        other[:] = [entry for entry in other if entry[0][2] >= rect[0]]
        for entry in other:
            if entry[0][1] <= rect[3] and rect[1] <= entry[0][3]:
                pairs.append((entry[1], index) if side else (index, entry[1]))
        mine = active[side] if second is not None else active[0]
        if second is not None:
            mine[:] = [entry for entry in mine if entry[0][2] >= rect[0]]
        mine.append((rect, index))
    return pairs


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


# The part of the net that the pin reaches on each layer L, through shapes on layers up to L only: metal to metal
# on one layer, metal to cut to metal between neighbours. Cell pins are ends that join what they touch, and are
# reached at the lowest layer L at which they touch a reached shape.
def reach(pin_shapes, net, ends, library):
    stack = [layer for layer in library["order"] if library["layers"][layer]["type"] in ("ROUTING", "CUT")]
    level = {layer: index for index, layer in enumerate(stack)}
    nodes = [(layer, rect, True) for layer, rect in pin_shapes]
    nodes += [(layer, rect, False) for kind in ("metal", "cuts")
              for layer, rects in net[kind].items() for rect in rects]
    for layer, *_ in nodes + [(layer, rect) for shapes in ends for layer, rect in shapes]:
        if layer not in level:
            raise Fault(f"a shape on {layer}, which is neither a routing nor a cut layer")
    by_layer = {}
    for index, (layer, _, _) in enumerate(nodes):
        by_layer.setdefault(layer, []).append(index)
    end_shapes = {}
    for end, shapes in enumerate(ends):
        for layer, rect in shapes:
            end_shapes.setdefault(layer, []).append((end, rect))

    edges = [[] for _ in stack]
    contacts = [[] for _ in stack]
    for position, layer in enumerate(stack):
        here = by_layer.get(layer, [])
        rects = [nodes[index][1] for index in here]
        edges[position] += [(here[a], here[b]) for a, b in touching(rects)]
        below = stack[position - 1] if position else None
        if below and "CUT" in (library["layers"][layer]["type"], library["layers"][below]["type"]):
            under = by_layer.get(below, [])
            edges[position] += [(here[a], under[b]) for a, b in
                                touching(rects, [nodes[index][1] for index in under])]
        for neighbour in (stack[position - 1] if position else None, layer,
                          stack[position + 1] if position + 1 < len(stack) else None):
            if neighbour is None or layer not in end_shapes:
                continue
            if neighbour != layer and library["layers"][neighbour]["type"] != "CUT":
                continue
            others = by_layer.get(neighbour, [])
            for a, b in touching([rect for _, rect in end_shapes[layer]], [nodes[index][1] for index in others]):
                contacts[max(position, level[neighbour])].append((end_shapes[layer][a][0], others[b]))

    groups = Groups(len(nodes))
    seeds = []
    metal = {}
    cuts = {}
    joined = [None] * len(ends)
    waiting = []
    for position, layer in enumerate(stack):
        for first, second in edges[position]:
            groups.join(first, second)
        seeds += [index for index in by_layer.get(layer, []) if nodes[index][2]]
        waiting += contacts[position]
        if not seeds:
            continue
        roots = {groups.find(seed) for seed in seeds}
        reached = [index for index in by_layer.get(layer, []) if groups.find(index) in roots]
        if library["layers"][layer]["type"] == "CUT":
            area = sum((nodes[index][1][2] - nodes[index][1][0]) * (nodes[index][1][3] - nodes[index][1][1])
                       for index in reached)
            if area:
                cuts[layer] = area
        else:
            own = [nodes[index][1] for index in reached if nodes[index][2]]
            area = union_area([nodes[index][1] for index in reached]) - union_area(own)
            if area:
                metal[layer] = area
        for end, node in waiting:
            if joined[end] is None and groups.find(node) in roots:
                joined[end] = layer
    return metal, cuts, joined


def pin_figures(name, lef_pin, design, library):
    faults = []
    pin = design["pins"].get(name)
    if pin is None:
        return None, [f"pin {name} is not in the DEF's PINS"]
    net_name = pin["net"]
    if not net_name:
        return None, [f"pin {name} has no net in the DEF"]
    net = design["nets"].get(net_name)
    if net is None:
        return None, [f"the net {net_name} of pin {name} is not in the DEF's NETS"]
    if name not in net["ports"]:
        faults.append(f"net {net_name} does not list pin {name} among its connections")

    gates = []
    diffs = []
    ends = []
    for instance, cell_pin_name in net["connections"]:
        master = design["components"].get(instance)
        if master is None:
            faults.append(f"net {net_name} reaches {instance}, which is not in the DEF's COMPONENTS")
            continue
        cell = library["macros"].get(master)
        if cell is None:
            faults.append(f"net {net_name} reaches {instance}, whose master {master} is in no LEF given")
            continue
        cell_pin = cell["pins"].get(cell_pin_name)
        if cell_pin is None:
            cell_pin = cell["pins"].get(cell_pin_name.replace("\\", ""))
        if cell_pin is None:
            faults.append(f"net {net_name} reaches {instance} pin {cell_pin_name}, which {master} doesn't have")
            continue
        if cell_pin["use"] in SUPPLY_USES:
            faults.append(f"net {net_name} reaches the supply pin {cell_pin_name} of {instance}")
            continue
        label = f"{instance}/{cell_pin_name}"
        try:
            other_model = [model for _, _, model in cell_pin["gate"] if model != "OXIDE1"]
            if other_model:
                raise Fault(f"{master} pin {cell_pin_name} gives a gate area for {other_model[0]}, which is not read")
            gate = one_value(cell_pin["gate"], "ANTENNAGATEAREA", master, cell_pin_name)
            diff = one_value(cell_pin["diff"], "ANTENNADIFFAREA", master, cell_pin_name)
            shapes = cell_pin_shapes(instance, cell, cell_pin, cell_pin_name, design)
        except Fault as error:
            faults.append(f"net {net_name}: {error}")
            continue
        direction = cell_pin["direction"]
        end = len(ends)
        ends.append(shapes)
        if gate is not None:
            gates.append((label, gate, end))
        if diff is not None:
            kind = "driver" if direction == "OUTPUT" else "diode" if gate is None else direction.lower()
            diffs.append((label, diff, kind, end))
        if direction == "INPUT" and gate is None and diff is None:
            faults.append(f"net {net_name} reaches the input {label} of {master}, to which no LEF gives a gate area")
        elif direction == "OUTPUT" and diff is None:
            faults.append(f"net {net_name} is driven by {label} of {master}, to which no LEF gives a diffusion area")
        elif direction not in ("INPUT", "OUTPUT") and gate is None and diff is None:
            faults.append(f"net {net_name} reaches {label} ({direction} of {master}), to which no LEF gives "
                          "antenna figures")
    if not gates and not diffs and not faults:
        faults.append(f"pin {name} (net {net_name}) has neither gates nor a driver or diode behind it")

    port_layers = sorted(set(lef_pin["layers"]))
    def_layers = sorted({layer for layer, _ in pin["shapes"]})
    if port_layers != def_layers:
        faults.append(f"pin {name} is on {' '.join(port_layers) or 'no layer'} in the LEF and on "
                      f"{' '.join(def_layers) or 'no layer'} in the DEF")
    if faults:
        return None, faults
    try:
        metal, cuts, joined = reach(pin["shapes"], net, ends, library)
    except Fault as error:
        return None, [f"pin {name} (net {net_name}): {error}"]
    unreached = [label for label, _, end in gates if joined[end] is None]
    unreached += [label for label, _, _, end in diffs if joined[end] is None]
    if unreached:
        return None, [f"pin {name} (net {net_name}) doesn't reach {' '.join(unreached[:4])} through the wiring"]

    order = library["order"]
    scale = 4 * design["units"] ** 2
    gates = [(label, value, joined[end]) for label, value, end in gates]
    diffs = [(label, value, kind, joined[end]) for label, value, kind, end in diffs]
    figures = {"pin": name, "direction": lef_pin["direction"] or "", "net": net_name,
               "metal": {layer: Decimal(metal[layer]) / scale for layer in order if layer in metal},
               "cuts": {layer: Decimal(cuts[layer]) / scale for layer in order if layer in cuts},
               "gates": gates, "diffs": diffs,
               "gate_steps": steps([(value, layer) for _, value, layer in gates], order),
               "diff_steps": steps([(value, layer) for _, value, _, layer in diffs], order),
               "ports": [port for port in net["ports"] if port != name], "wires": net["wires"]}
    return figures, []


# running totals at each layer where a gate or diffusion joins
def steps(entries, order):
    totals = []
    running = 0
    for layer in sorted({layer for _, layer in entries}, key=order.index):
        running += sum(value for value, joined in entries if joined == layer)
        totals.append((layer, running))
    return totals


def antenna_lines(figures, indent):
    lines = [f"{indent}ANTENNAPARTIALMETALAREA {figure(area)} LAYER {layer} ;"
             for layer, area in figures["metal"].items()]
    lines += [f"{indent}ANTENNAPARTIALCUTAREA {figure(area)} LAYER {layer} ;"
              for layer, area in figures["cuts"].items()]
    lines += [f"{indent}ANTENNADIFFAREA {figure(total)} LAYER {layer} ;" for layer, total in figures["diff_steps"]]
    if figures["gates"]:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
        lines += [f"{indent}  ANTENNAGATEAREA {figure(total)} LAYER {layer} ;"
                  for layer, total in figures["gate_steps"]]
    return lines


def old_figures(statements):
    """the abstract's own antenna statements of a pin, in short"""
    names = {"ANTENNAPARTIALMETALAREA": "metal", "ANTENNAPARTIALCUTAREA": "cut", "ANTENNAGATEAREA": "gate",
             "ANTENNADIFFAREA": "diff", "ANTENNAMAXAREACAR": "max_car"}
    parts = []
    for _, key, words in statements:
        if key in names:
            layer = words[2] if len(words) > 2 and words[1].upper() == "LAYER" else "-"
            parts.append(f"{names[key]} {layer} {words[0]}")
    return "; ".join(parts) or "-"


def report_rows(rows, library, header):
    routing = [layer for layer in library["order"] if library["layers"][layer]["type"] == "ROUTING"]
    cuts = [layer for layer in library["order"] if library["layers"][layer]["type"] == "CUT"]
    used_routing = [layer for layer in routing if any(layer in row["metal"] for row in rows)]
    used_cuts = [layer for layer in cuts if any(layer in row["cuts"] for row in rows)]
    lines = [header, "\t".join(["pin", "direction", "net"] + [f"{layer}_um2" for layer in used_routing]
                               + [f"{layer}_um2" for layer in used_cuts]
                               + ["gate_um2", "gate_layers", "gate_count", "gate_pins", "diff_um2", "diff_layers",
                                  "diff_sources",
                                  "other_ports", "wires"]
                               + (["abstract_before"] if rows and rows[0].get("old") is not None else []))]
    for row in rows:
        gate = sum(value for _, value, _ in row["gates"]) if row["gates"] else None
        diff = sum(value for _, value, _, _ in row["diffs"]) if row["diffs"] else None
        lines.append("\t".join(
            [row["pin"], row["direction"], row["net"]]
            + [figure(row["metal"][layer]) if layer in row["metal"] else "0" for layer in used_routing]
            + [figure(row["cuts"][layer]) if layer in row["cuts"] else "0" for layer in used_cuts]
            + [figure(gate) if gate is not None else "0", " ".join(layer for layer, _ in row["gate_steps"]) or "-",
               str(len(row["gates"])),
               " ".join(f"{label}@{layer}" for label, _, layer in row["gates"]) or "-",
               figure(diff) if diff is not None else "0", " ".join(layer for layer, _ in row["diff_steps"]) or "-",
               " ".join(f"{label}={value}({kind})@{layer}" for label, value, kind, layer in row["diffs"]) or "-",
               " ".join(row["ports"]) or "-", str(row["wires"])]
            + ([row["old"]] if row.get("old") is not None else [])))
    return "\n".join(lines) + "\n"


def summary(rows, macro):
    gated = [row for row in rows if row["gates"]]
    diffused = [row for row in rows if row["diffs"]]
    diodes = [row for row in rows if any(kind == "diode" for _, _, kind, _ in row["diffs"])]
    unwired = [row["pin"] for row in rows if not row["wires"]]
    largest = max(((area, row["pin"], layer) for row in rows for layer, area in row["metal"].items()), default=None)
    lines = [f"{macro}: {len(rows)} signal pins, {len(gated)} with a gate area, {len(diffused)} with a diffusion "
             f"area, {len(diodes)} of them with a diode on the net"]
    if largest:
        lines.append(f"largest metal area: {figure(largest[0])} um2 on {largest[2]} at pin {largest[1]}")
    if gated:
        most = max(gated, key=lambda row: sum(value for _, value, _ in row["gates"]))
        total = sum(value for _, value, _ in most["gates"])
        lines.append(f"largest gate area: {figure(total)} um2 at pin {most['pin']}"
                     f" ({plural(len(most['gates']), 'gate pin')})")
    lines.append(f"pins whose net has no wire: {len(unwired)}" + (f" ({' '.join(unwired[:8])}"
                                                                    f"{' ...' if len(unwired) > 8 else ''})"
                                                                    if unwired else ""))
    joined = [row["pin"] for row in rows if row["ports"]]
    if joined:
        lines.append(f"pins whose net reaches another pin of the level: {len(joined)} ({' '.join(joined[:8])}"
                     f"{' ...' if len(joined) > 8 else ''})")
    return lines


def write(path, text):
    temporary = f"{path}.partial"
    Path(temporary).write_text(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=NOTES)
    parser.add_argument("--lef", required=True, help="the level's abstract LEF, without antenna figures")
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[],
                        help="a LEF of the cells, SRAMs or hardened blocks that the level places (repeat)")
    parser.add_argument("--out", required=True, help="the abstract with antenna figures")
    parser.add_argument("--report",
                        help="a table of the figures of every pin, with the layer at which each gate, driver and "
                             "diode joins")
    parser.add_argument("--replace", action="store_true",
                        help="take out the abstract's own antenna statements and write the new figures in their "
                             "place; the report gives the old ones in its last column")
    arguments = parser.parse_args()

    # An older abstract is removed first, so that a failed run leaves none behind.
    for stale in (arguments.out, arguments.report):
        if stale and Path(stale).exists():
            if Path(stale).resolve() == Path(arguments.lef).resolve():
                print(f"lef_antenna: {stale} is the abstract that is read", file=sys.stderr)
                return 1
            Path(stale).unlink()

    try:
        macro, pins = read_abstract(arguments.lef)
        carrying = [(name, pin["antenna"]) for name, pin in pins.items() if pin["antenna"]]
        if carrying and not arguments.replace:
            name, (word, line) = carrying[0]
            raise Fault(f"{arguments.lef}:{line}: pin {name} already carries {word} ({plural(len(carrying), 'pin')} "
                        "with antenna figures), so the abstract is refused rather than given a second set")

        library = {"layers": {}, "order": [], "vias": {}, "macros": {}}
        read_library(arguments.tech_lef, library)
        if not any(layer["type"] == "ROUTING" for layer in library["layers"].values()):
            raise Fault(f"{arguments.tech_lef}: no routing layer")
        for path in arguments.cell_lef:
            read_library(path, library)

        signal = [name for name, pin in pins.items() if (pin["use"] or "SIGNAL") in SIGNAL_USES]
        strange = [f"{name} ({pin['use']})" for name, pin in pins.items()
                   if pin["use"] and pin["use"] not in SIGNAL_USES | SUPPLY_USES]
        if strange:
            raise Fault(f"{arguments.lef}: pins with a USE that is not read: {' '.join(strange)}")
        missing_use = [name for name in signal if pins[name]["use_line"] is None]
        if missing_use:
            raise Fault(f"{arguments.lef}: signal pins without a USE line to place the figures after: "
                        f"{' '.join(missing_use[:8])}")

        design = read_def(arguments.layout, library, signal)
        if design["name"] != macro:
            raise Fault(f"{arguments.layout}: design {design['name']}, where the abstract is of {macro}")

        faults = []
        rows = []
        unlisted = [name for name, pin in design["pins"].items() if name not in pins]
        if unlisted:
            faults.append(f"DEF pins missing from the abstract: {' '.join(unlisted[:8])}")
        for name in signal:
            figures, found = pin_figures(name, pins[name], design, library)
            faults += found
            if figures:
                rows.append(figures)
        if faults:
            shown = faults[:40]
            more = f"\n  ... and {len(faults) - 40} more" if len(faults) > 40 else ""
            raise Fault(f"{plural(len(faults), 'fault')}, so no abstract is written:\n  " + "\n  ".join(shown) + more)

        source = read_text(arguments.lef).splitlines(keepends=True)
        by_line = {pins[row["pin"]]["use_line"]: row for row in rows}
        # The side areas and the cumulative ratios inside the level are not worked out here, so the abstract's own
        # stay, after the new figures of their pin.
        dropped = {line for pin in pins.values() for line, key, _ in pin["antenna_lines"]
                   if key in RECOMPUTED} if arguments.replace else set()
        for row in rows:
            row["old"] = old_figures(pins[row["pin"]]["antenna_lines"]) if arguments.replace else None
        origin = f"# generated by scripts/lef_antenna.py from {arguments.lef} and {arguments.layout}"
        text = [f"{origin}: antenna figures of the routed nets"
                + (", in place of the abstract's own\n" if arguments.replace else "\n")]
        for number, line in enumerate(source, 1):
            if number in dropped:
                continue
            text.append(line)
            if number in by_line:
                indent = line[:len(line) - len(line.lstrip())]
                ending = "\r\n" if line.endswith("\r\n") else "\n"
                if not line.endswith(("\n", "\r")):
                    text.append(ending)
                text += [entry + ending for entry in antenna_lines(by_line[number], indent)]
    except Fault as error:
        print(f"lef_antenna: {error}", file=sys.stderr)
        return 1

    try:
        write(arguments.out, "".join(text))
        if arguments.report:
            write(arguments.report, report_rows(rows, library, f"{origin}: antenna figures of each signal pin in um2"))
    except OSError as error:
        Path(arguments.out).unlink(missing_ok=True)
        print(f"lef_antenna: {error}", file=sys.stderr)
        return 1
    for line in summary(rows, macro):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
