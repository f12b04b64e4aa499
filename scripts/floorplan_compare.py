#!/usr/bin/env python3
"""Compare the floorplans of two routed DEFs of a block: die area, rows, pins, macros and the power grid."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

EQUAL, DIFFERENT, UNREADABLE = 0, 1, 2
MACROS = ("RM_IHPSG13_*", "vpu_slice")
ORDER = ("Compared are the DIEAREA with the distance units, the ROW statements as a set of site, origin, "
         "orientation, count and step (row names are free), every pin's DIRECTION, USE, port shapes, status, "
         "position and orientation, every component whose master matches --macro (instance name, master, status, "
         "position and orientation), and the wiring of each special net whose USE is POWER or GROUND, as a "
         "multiset of wire segments (layer, width, shape, style, mask, end points) and vias (layer, shape, mask, "
         "name with its VIAS definition, point, array). Order of statements and of a segment's two ends is free. "
         "Names are matched with their escapes removed. A pin's NET, a component's SOURCE, WEIGHT and PROPERTY "
         "and a via's width are not compared. Special wiring of other nets is counted and reported apart. "
         "Exit 0: equal, 1: different, 2: a file could not be read, a section could not be parsed, or DIEAREA, "
         "PINS, COMPONENTS or SPECIALNETS is missing.")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|(?:[^\s\\"]|\\.)+')
NAME_PARTS = re.compile(r"\\.|[^\\]+")
COMMENT = re.compile(r"(?:^|\s)#.*")
STATUS = {"PLACED", "FIXED", "COVER"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
READ = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
REQUIRED = ("DIEAREA", "PINS", "COMPONENTS", "SPECIALNETS")
SUPPLY = {"POWER", "GROUND"}


class DefError(Exception):
    pass


# a via's VIAS statement, kept in the key of every via placed but left out of the report
class Definition(tuple):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path, encoding="utf-8")
        except OSError as error:
            raise DefError(f"{path}: {(error.strerror or str(error)).lower()}")
        self.number = 0
        self.words = []

    def fail(self, message):
        return DefError(f"{self.path}:{self.number}: {message}")

    def fill(self):
        while not self.words:
            try:
                line = self.file.readline()
            except UnicodeDecodeError:
                raise DefError(f"{self.path}: not a text file")
            if not line:
                return False
            self.number += 1
            if "#" in line and '"' not in line:
                line = COMMENT.sub("", line)
            self.words = TOKEN.findall(line) if '"' in line or "\\" in line else line.split()
            self.words.reverse()
        return True

    def next(self):
        if not self.fill():
            raise DefError(f"{self.path}: the file ends inside a statement, so it is cut short")
        return self.words.pop()

    def peek(self):
        return self.words[-1] if self.fill() else None

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    # Sections that are not compared are passed over line by line, which keeps the NETS section cheap.
    def skip(self, section):
        end = ["END", section]
        while True:
            if self.words:
                if self.words[::-1][:2] == end:
                    self.words = self.words[:-2]
                    return
                self.words = []
            line = self.file.readline()
            if not line:
                raise DefError(f"{self.path}: no END {section}, so the file is cut short")
            self.number += 1
            if line.split()[:2] == end:
                self.words = line.split()[2:][::-1]
                return

    # the statements of a section, each from its "-" to its ";"
    def section(self, name):
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise self.fail(f"END where END {name} was expected")
                return
            if word != "-":
                raise self.fail(f"'{word}' where a statement of {name} was expected")
            yield self.statement()


def integer(reader, word):
    try:
        return int(word)
    except ValueError:
        raise reader.fail(f"'{word}' is not an integer")


# Escapes are dropped and the hierarchy divider is read as a dot, so that both DEFs name an instance alike.
def key(name, divider):
    return "".join(part[1] if part.startswith("\\") else part.replace(divider, ".")
                   for part in NAME_PARTS.findall(name))


def options(words):
    found, current = [], None
    for word in words:
        if word == "+":
            current = []
            found.append(current)
        elif current is None:
            raise ValueError(word)
        else:
            current.append(word)
    return found


def point(reader, words, start, previous=None):
    if words[start:start + 1] != ["("]:
        raise reader.fail(f"'{' '.join(words[start:start + 1])}' where a point was expected")
    end = next((index for index in (start + 3, start + 4) if words[index:index + 1] == [")"]), None)
    if end is None:
        raise reader.fail(f"cannot read the point {' '.join(words[start:start + 5])}")
    values = []
    for index, word in enumerate(words[start + 1:end]):
        if word == "*" and index < 2 and previous is not None:
            values.append(previous[index])
        else:
            values.append(integer(reader, word))
    return tuple(values), end + 1


def points(reader, words):
    found, index = [], 0
    while index < len(words):
        value, index = point(reader, words, index, found[-1] if found else None)
        found.append(value)
    return tuple(found)


def rectangle(corners):
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))


def placement(reader, option):
    if option[0] == "UNPLACED":
        return ("UNPLACED",)
    at, index = point(reader, option, 1)
    if len(option) != index + 1:
        raise reader.fail(f"cannot read + {' '.join(option)}")
    return option[0], at, option[index]


def read_row(reader, words):
    if len(words) < 5:
        raise reader.fail(f"cannot read ROW {' '.join(words)}")
    site, x, y, orient = words[1], integer(reader, words[2]), integer(reader, words[3]), words[4]
    rest = words[5:words.index("+")] if "+" in words else words[5:]
    count, step = (1, 1), (0, 0)
    if rest[:1] == ["DO"]:
        if len(rest) not in (4, 7) or rest[2] != "BY" or (len(rest) == 7 and rest[4] != "STEP"):
            raise reader.fail(f"cannot read ROW {' '.join(words)}")
        count = integer(reader, rest[1]), integer(reader, rest[3])
        if len(rest) == 7:
            step = integer(reader, rest[5]), integer(reader, rest[6])
    elif rest:
        raise reader.fail(f"cannot read ROW {' '.join(words)}")
    return site, x, y, orient, count, step


def read_vias(reader):
    vias = {}
    for words in reader.section("VIAS"):
        if not words:
            raise reader.fail("a via without a name")
        vias[words[0]] = tuple(words[1:])
    return vias


def read_components(reader, divider, masters):
    macros, count = {}, 0
    for words in reader.section("COMPONENTS"):
        count += 1
        if len(words) < 2:
            raise reader.fail(f"cannot read component {' '.join(words)}")
        name, master = words[0], words[1]
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in masters):
            continue
        try:
            fields = options(words[2:])
        except ValueError as error:
            raise reader.fail(f"'{error}' in component {name}")
        place = ("UNPLACED",)
        for option in fields:
            if option and (option[0] in STATUS or option[0] == "UNPLACED"):
                place = placement(reader, option)
        macro = key(name, divider)
        if macro in macros:
            raise reader.fail(f"a second component {name}")
        macros[macro] = (master,) + place
    return macros, count


def read_pin(reader, words, divider):
    name = words[0]
    try:
        fields = options(words[1:])
    except ValueError as error:
        raise reader.fail(f"'{error}' in pin {name}")
    pin = {"DIRECTION": "(none)", "USE": "(none)"}
    ports, shapes, place = [], Counter(), ("UNPLACED",)
    for option in fields:
        head = option[0] if option else ""
        if head in ("DIRECTION", "USE"):
            pin[head] = " ".join(option[1:])
        elif head == "PORT":
            if shapes or place != ("UNPLACED",):
                ports.append((shapes, place))
            shapes, place = Counter(), ("UNPLACED",)
        elif head == "LAYER":
            start = option.index("(") if "(" in option else len(option)
            corners = points(reader, option[start:])
            if len(corners) != 2:
                raise reader.fail(f"cannot read + {' '.join(option)} in pin {name}")
            shapes[tuple(option[:start]) + rectangle(corners)] += 1
        elif head == "POLYGON":
            start = option.index("(") if "(" in option else len(option)
            shapes[tuple(option[:start]) + points(reader, option[start:])] += 1
        elif head == "VIA":
            start = option.index("(") if "(" in option else len(option)
            shapes[tuple(option[:start]) + points(reader, option[start:])] += 1
        elif head in STATUS or head == "UNPLACED":
            place = placement(reader, option)
    ports.append((shapes, place))
    pin["ports"] = Counter((tuple(sorted(shapes.elements(), key=str)), place) for shapes, place in ports)
    return key(name, divider), pin


def via_item(reader, words, index, layer, shape, mask, vias, at):
    name = words[index]
    item = ["via", layer, shape, mask, name, Definition(vias.get(name, ())), at[:2]]
    index += 1
    if words[index:index + 1] == ["DO"]:
        array = words[index:index + 7]
        if len(array) != 7 or array[2] != "BY" or array[4] != "STEP":
            raise reader.fail(f"cannot read the via array {' '.join(array)}")
        item.append(tuple(integer(reader, word) for word in array[1::2]))
        index += 7
    return tuple(item), index


# one path of a special net from its layer and width to the next NEW, "+" or end
def read_path(reader, words, index, prefix, vias, wiring):
    if index + 1 >= len(words):
        raise reader.fail("a special wire without a layer and width")
    layer, width = words[index], integer(reader, words[index + 1])
    index += 2
    shape, style, mask, last, via = "", "", "", None, None
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1:index + 2] in (["SHAPE"], ["STYLE"]):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            else:
                style = words[index + 2]
            index += 3
        elif word in ("+", "NEW"):
            break
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "(":
            if via is not None:
                raise reader.fail(f"a special wire that goes on after the via {via} is not read")
            at, index = point(reader, words, index, last)
            if last is not None:
                wiring[prefix + ("wire", layer, width, shape, style, mask) + tuple(sorted((last, at)))] += 1
            last, mask = at, ""
        else:
            if last is None:
                raise reader.fail(f"the via {word} has no point before it")
            item, index = via_item(reader, words, index, layer, shape, mask, vias, last)
            wiring[prefix + item] += 1
            via, mask = word, ""
    if last is None:
        raise reader.fail(f"a special wire on {layer} without points")
    return index


def read_special(reader, words, vias):
    name, wiring, use = words[0], Counter(), ""
    index = 1
    while index < len(words) and words[index] != "+":
        index += 1
    prefix = ()
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise reader.fail(f"'{words[index]}' in special net {name}")
        head = words[index + 1]
        index += 2
        if head in WIRING:
            prefix = ("SHIELD", words[index]) if head == "SHIELD" else ()
            index += 1 if head == "SHIELD" else 0
            if words[index:index + 1] == ["+"]:
                continue
            index = read_path(reader, words, index, prefix, vias, wiring)
            while words[index:index + 1] == ["NEW"]:
                index = read_path(reader, words, index + 1, prefix, vias, wiring)
        elif head in ("RECT", "POLYGON", "VIA"):
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            option = words[start:index]
            begin = option.index("(") if "(" in option else len(option)
            corners = points(reader, option[begin:])
            if head == "RECT":
                if len(corners) != 2:
                    raise reader.fail(f"cannot read + RECT {' '.join(option)} in special net {name}")
                corners = rectangle(corners)
            named = tuple(option[:begin])
            if head == "VIA" and named:
                named = named[:1] + (Definition(vias.get(named[0], ())),) + named[1:]
            wiring[prefix + (head.lower(),) + named + tuple(corners)] += 1
        else:
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            if head == "USE":
                use = " ".join(words[start:index])
    return name, use, wiring


def read_def(path, masters):
    reader = Reader(path)
    design = {"units": None, "die": None, "rows": Counter(), "divider": "/"}
    vias = {}
    ended = False
    while reader.peek() is not None:
        if ended:
            raise reader.fail(f"'{reader.next()}' after END DESIGN")
        word = reader.next()
        if word in ("PROPERTYDEFINITIONS", "BEGINEXT"):
            reader.skip("PROPERTYDEFINITIONS" if word == "PROPERTYDEFINITIONS" else "ENDEXT")
            continue
        if word == "END":
            if reader.next() != "DESIGN":
                raise reader.fail("END where END DESIGN was expected")
            ended = True
            continue
        words = reader.statement()
        if word == "UNITS":
            if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                raise reader.fail(f"cannot read UNITS {' '.join(words)}")
            design["units"] = integer(reader, words[2])
        elif word == "DIVIDERCHAR":
            design["divider"] = words[0].strip('"') if words else "/"
        elif word == "DIEAREA":
            corners = points(reader, words)
            if len(corners) < 2:
                raise reader.fail(f"cannot read DIEAREA {' '.join(words)}")
            design["die"] = rectangle(corners) if len(corners) == 2 else corners
        elif word == "ROW":
            design["rows"][read_row(reader, words)] += 1
        elif len(words) == 1 and words[0].isdigit() and reader.peek() in ("-", "END"):
            declared = int(words[0])
            if word not in READ:
                reader.skip(word)
                continue
            if word in design:
                raise reader.fail(f"a second {word} section")
            if word == "VIAS":
                vias = read_vias(reader)
                design["vias"], design[word] = vias, len(vias)
            elif word == "COMPONENTS":
                design["macros"], design[word] = read_components(reader, design["divider"], masters)
            elif word == "PINS":
                pins = dict(read_pin(reader, statement, design["divider"]) for statement in reader.section(word))
                design["pins"], design[word] = pins, len(pins)
            else:
                nets = [read_special(reader, statement, vias) for statement in reader.section(word)]
                design["special"], design[word] = nets, len(nets)
            if design[word] != declared:
                raise reader.fail(f"{word} declares {declared} statements and holds {design[word]}")
    missing = [name for name in REQUIRED if (design["die"] if name == "DIEAREA" else design.get(name)) is None]
    if missing or not ended:
        problems = [f"no {name}" for name in missing] + ["no END DESIGN, so the file is cut short"] * (not ended)
        raise DefError(f"{path}: {', '.join(problems)}")
    if design["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def plural(count, noun):
    return f"{count} {noun}" + ("s" if count != 1 else "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def text(item):
    if isinstance(item, tuple):
        if len(item) in (2, 3) and all(isinstance(part, int) for part in item):
            return "( " + " ".join(map(str, item)) + " )"
        return " ".join(text(part) for part in item if part != "" and not isinstance(part, Definition))
    return str(item)


def only(counts, labels, where=""):
    found = []
    for label, items in zip(labels, (counts[0] - counts[1], counts[1] - counts[0])):
        for item, count in sorted(items.items(), key=lambda entry: str(entry[0])):
            times = f" ({count} times)" if count > 1 else ""
            found.append(f"{where}{text(item)}{times} only in {label}")
    return found


def compare_die(designs, labels):
    found = []
    for field, name in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        values = [text(design[field]) for design in designs]
        if values[0] != values[1]:
            found.append(f"{name} {values[0]} in {labels[0]}, {values[1]} in {labels[1]}")
    return found


def row_text(row):
    site, x, y, orient, count, step = row
    return f"{site} ( {x} {y} ) {orient} DO {count[0]} BY {count[1]} STEP {step[0]} {step[1]}"


def compare_rows(designs, labels):
    found = []
    for label, rows in zip(labels, (designs[0]["rows"] - designs[1]["rows"], designs[1]["rows"] - designs[0]["rows"])):
        for row, count in sorted(rows.items()):
            found.append(f"ROW {row_text(row)}{f' ({count} times)' if count > 1 else ''} only in {label}")
    return found


def compare_pins(designs, labels):
    found = []
    pins = [design["pins"] for design in designs]
    for name in sorted(set(pins[0]) | set(pins[1]), key=natural):
        if name not in pins[0] or name not in pins[1]:
            found.append(f"pin {name}: only in {labels[0] if name in pins[0] else labels[1]}")
            continue
        for field in ("DIRECTION", "USE"):
            values = [pin[name][field] for pin in pins]
            if values[0] != values[1]:
                found.append(f"pin {name}: {field} {values[0]} in {labels[0]}, {values[1]} in {labels[1]}")
        ports = [pin[name]["ports"] for pin in pins]
        if ports[0] != ports[1]:
            places = [Counter(place for (_, place), count in port.items() for _ in range(count)) for port in ports]
            shapes = [Counter(shape for (items, _), count in port.items() for _ in range(count) for shape in items)
                      for port in ports]
            lines = only(places, labels, f"pin {name}: placed ") + only(shapes, labels, f"pin {name}: shape ")
            found += lines or [f"pin {name}: the same shapes and placements, grouped otherwise in ports"]
    return found


def compare_macros(designs, labels):
    found = []
    macros = [design["macros"] for design in designs]
    for name in sorted(set(macros[0]) | set(macros[1]), key=natural):
        if name not in macros[0] or name not in macros[1]:
            side = 0 if name in macros[0] else 1
            found.append(f"macro {name} {text(macros[side][name])}: only in {labels[side]}")
        elif macros[0][name] != macros[1][name]:
            found.append(f"macro {name}: {text(macros[0][name])} in {labels[0]}, {text(macros[1][name])} in "
                         f"{labels[1]}")
    return found


def split_special(design):
    supply, signal = {}, {}
    for name, use, wiring in design["special"]:
        target = supply if use in SUPPLY else signal
        target.setdefault(name, Counter()).update(wiring)
    return supply, signal


def report(group, found, equal, show):
    if not found:
        print(f"{group}: equal, {equal}")
        return 0
    print(f"{group}: {plural(len(found), 'difference')}" + (f", the first {show}:" if len(found) > show else ":"))
    for line in found[:show]:
        print(f"  {line}")
    return len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=ORDER)
    parser.add_argument("first", help="the DEF taken as the reference")
    parser.add_argument("second", help="the DEF compared with it")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"), help="names of the two DEFs in the report")
    parser.add_argument("--macro", action="append", metavar="PATTERN",
                        help=f"master names of the macros, as shell patterns (default: {' '.join(MACROS)})")
    parser.add_argument("--show", type=int, default=5, help="differences listed per group (default 5)")
    arguments = parser.parse_args()
    labels = arguments.labels or [arguments.first, arguments.second]
    masters = arguments.macro or list(MACROS)

    try:
        designs = [read_def(path, masters) for path in (arguments.first, arguments.second)]
    except DefError as error:
        print(f"floorplan_compare: {error}", file=sys.stderr)
        return UNREADABLE

    named = [label if label == path else f"{label} ({path})" for label, path in zip(labels, (arguments.first,
                                                                                           arguments.second))]
    print(f"floorplan of {named[0]} and {named[1]}")
    first = designs[0]
    differences = report("die area", compare_die(designs, labels), f"DIEAREA {text(first['die'])}", arguments.show)
    differences += report("rows", compare_rows(designs, labels), plural(sum(first["rows"].values()), "row"),
                          arguments.show)
    differences += report("pins", compare_pins(designs, labels), plural(len(first["pins"]), "pin"), arguments.show)
    masters_seen = sorted({macro[0] for macro in first["macros"].values()})
    differences += report("macros", compare_macros(designs, labels),
                          f"{plural(len(first['macros']), 'macro')} of {', '.join(masters_seen) or 'no master'}",
                          arguments.show)

    supplies, signals = zip(*(split_special(design) for design in designs))
    found, sizes = [], []
    for name in sorted(set(supplies[0]) | set(supplies[1]), key=natural):
        if name not in supplies[0] or name not in supplies[1]:
            found.append(f"special net {name}: only in {labels[0] if name in supplies[0] else labels[1]}")
            continue
        found += only([supply[name] for supply in supplies], labels, f"{name}: ")
        sizes.append(f"{name} {sum(supplies[0][name].values())}")
    if not supplies[0] and not supplies[1]:
        found.append("no special net with USE POWER or GROUND in either DEF")

    # A via name stands for its VIAS statement, which may differ between the DEFs under the same name.
    used = {item[index - 1] for supply in supplies for wiring in supply.values() for item in wiring
            for index, part in enumerate(item) if isinstance(part, Definition)}
    definitions = [design.get("vias", {}) for design in designs]
    redefined = []
    for name in sorted(used, key=natural):
        if name in definitions[0] and name in definitions[1] and definitions[0][name] != definitions[1][name]:
            redefined.append(f"via {name}: VIAS {' '.join(definitions[0][name])} in {labels[0]}, "
                         f"{' '.join(definitions[1][name])} in {labels[1]}")
    found = redefined + found
    differences += report("power grid", found, f"segments and vias per net: {', '.join(sizes)}", arguments.show)

    # special wiring on signal nets
    # The router may add it, and it moves with every reroute, so it is listed here without being compared.
    names = sorted(set(signals[0]) | set(signals[1]), key=natural)
    counts = [f"{name} " + " and ".join(f"{sum(signal.get(name, Counter()).values())} in {label}"
                                        for label, signal in zip(labels, signals)) for name in names]
    print(f"special wiring of signal nets, not compared: {', '.join(counts) or 'none in either DEF'}")
    return DIFFERENT if differences else EQUAL


if __name__ == "__main__":
    sys.exit(main())
