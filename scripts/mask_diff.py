#!/usr/bin/env python3
"""Changed masks between two GDS files, layer by layer, from an XOR of the flattened top cells."""

import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

# The kit's layer properties list the layers from the substrate up, so the metal stack is the run of names from
# STACK_FIRST to STACK_LAST and the front end is every name before it.
STACK_FIRST = "Metal1"
STACK_LAST = "TopMetal2"
TILE_UM = 150.0
SHOWN_CHANGES = 40


class Fault(Exception):
    pass


# layer names

def read_layer_names(path):
    """{(layer, datatype): name} and the base names in the kit's order."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read the layer properties {path}: {error.strerror}")
    names = {}
    order = []
    for block in re.finditer(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<\s]+)\s*</name>", block.group(1))
        source = re.search(r"<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", block.group(1))
        if not name or not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        names.setdefault(key, name.group(1))
        stem = name.group(1).split(".")[0]
        if stem not in order:
            order.append(stem)
    if STACK_FIRST not in order or STACK_LAST not in order:
        raise Fault(f"{path}: no layer {STACK_FIRST} or {STACK_LAST}, so the metal stack is unknown")
    return names, order


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def stem(name):
    return name.split(".")[0]


# layouts

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise Fault(f"cannot read the GDS {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Fault(f"cannot read the GDS {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Fault(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Fault(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_texts(layout, top, index):
    texts = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


class Hierarchy:
    """Own texts and placed children of every cell under the top, by cell name, so that two layouts can be shown
    to carry the same flattened texts on a layer without flattening them."""

    def __init__(self, layout, top):
        self.layout = layout
        cells = [top.cell_index()] + list(top.called_cells())
        self.cells = {layout.cell(index).name: layout.cell(index) for index in cells}
        self.placed = {}
        self.children = {}
        for name, cell in self.cells.items():
            placed = Counter()
            for instance in cell.each_inst():
                array = (str(instance.a), str(instance.b), instance.na, instance.nb) \
                    if instance.is_regular_array() else None
                placed[(instance.cell.name, str(instance.dcplx_trans), array)] += 1
            self.placed[name] = placed
            self.children[name] = {child for child, _, _ in placed}

    def own_texts(self, name, index):
        texts = Counter()
        for shape in self.cells[name].shapes(index).each(db.Shapes.STexts):
            texts[(shape.text.string, shape.text.x, shape.text.y)] += 1
        return texts

    def carriers(self, index):
        """Names of the cells whose subtree holds a text on the layer."""
        found = {name for name, cell in self.cells.items()
                 if any(True for _ in cell.shapes(index).each(db.Shapes.STexts))}
        growing = True
        while growing:
            growing = False
            for name, children in self.children.items():
                if name not in found and children & found:
                    found.add(name)
                    growing = True
        return found


def same_texts(old, new, old_index, new_index):
    """True where the hierarchies prove the flattened texts of the layer equal; False means they must be compared."""
    old_carriers = old.carriers(old_index)
    if old_carriers != new.carriers(new_index):
        return False
    for name in old_carriers:
        if old.own_texts(name, old_index) != new.own_texts(name, new_index):
            return False
        old_placed = Counter({key: count for key, count in old.placed[name].items() if key[0] in old_carriers})
        new_placed = Counter({key: count for key, count in new.placed[name].items() if key[0] in old_carriers})
        if old_placed != new_placed:
            return False
    return True


class Tally(db.TileOutputReceiver if db else object):
    def __init__(self):
        self.value = 0

    def put(self, column, row, tile, value, dbu, clip):
        self.value += value


def compare(old, new, keys, tile, threads):
    """{key: (area in um2, polygons, texts)} of what differs on each layer."""
    (old_layout, old_top), (new_layout, new_top) = old, new
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    tallies = {}
    script = []
    for number, key in enumerate(keys):
        old_index = old_layout.layer(db.LayerInfo(*key))
        new_index = new_layout.layer(db.LayerInfo(*key))
        processor.input(f"a{number}", old_layout, old_top.cell_index(), old_index)
        processor.input(f"b{number}", new_layout, new_top.cell_index(), new_index)
        tallies[key] = (Tally(), Tally())
        processor.output(f"area{number}", tallies[key][0])
        processor.output(f"count{number}", tallies[key][1])
        # A layout smaller than one tile is processed whole, with no tile to clip to.
        script.append(f"var x{number} = _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number}; "
                      f"_output(area{number}, x{number}.area); _output(count{number}, x{number}.count)")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")

    # texts, flattened only where the hierarchies differ under a cell that holds some
    old_cells = Hierarchy(old_layout, old_top)
    new_cells = Hierarchy(new_layout, new_top)
    result = {}
    for number, key in enumerate(keys):
        area = tallies[key][0].value * old_layout.dbu ** 2
        polygons = tallies[key][1].value
        old_index = old_layout.layer(db.LayerInfo(*key))
        new_index = new_layout.layer(db.LayerInfo(*key))
        texts = 0
        if not same_texts(old_cells, new_cells, old_index, new_index):
            old_texts = flat_texts(old_layout, old_top, old_index)
            new_texts = flat_texts(new_layout, new_top, new_index)
            texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        result[key] = (area, polygons, texts)
    return result


# table

def table(headers, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_table(path, arguments, top, rows, held_names, changed):
    title = arguments.title or f"Changed masks of {top}"
    body = []
    for key, name, role, (area, polygons, texts) in rows:
        body.append([name, f"{key[0]}/{key[1]}", role or "no", f"{area:.3f}", str(polygons), str(texts),
                     "changed" if area or polygons or texts else "unchanged"])
    held = ", ".join(held_names) if held_names else "none"
    base = ("every layer outside the metal stack (the front-end layers below Metal1, and the marker and boundary "
            "layers)") if arguments.base else "none"
    lines = [title, "-" * len(title), "",
             f"This table is generated by scripts/mask_diff.py from {arguments.old} (old) and {arguments.new} (new).",
             "",
             "Each layer and datatype of the flattened top cells is compared by an XOR of its polygons and by its "
             f"text labels. The XOR is taken in tiles of {arguments.tile:g} um, so a differing polygon that crosses a "
             "tile boundary is counted once in each tile. Layer names are the kit's names for the GDS layer and "
             "datatype.", "",
             f"Layers held by name: {held}. Base layers held: {base}. "
             f"{len(changed)} of {len(rows)} layers changed, and every held layer is unchanged.", ""]
    lines += table(["layer", "GDS", "held", "XOR area (um²)", "XOR polygons", "texts differing", "result"],
                   [18, 8, 8, 12, 10, 10, 10], body)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the release the masks were made for")
    parser.add_argument("--new", required=True, help="GDS of the new release")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (sg13g2.lyp), for the names")
    parser.add_argument("--held", default="", help="layers that must not change, by name, comma separated "
                        "(Metal5 holds every datatype of Metal5, Metal5.pin only that one)")
    parser.add_argument("--base", action="store_true", help="hold every layer outside the metal stack too")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--out", help="RST table to write if every held layer is unchanged")
    parser.add_argument("--title", help="title of the table")
    parser.add_argument("--tile", type=float, default=TILE_UM, help="tile size in um")
    parser.add_argument("--threads", type=int, default=min(os.cpu_count() or 1, 16))
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        if db is None:
            raise Fault("no klayout Python module in this interpreter")
        names, order = read_layer_names(arguments.layers)
        stack = set(order[order.index(STACK_FIRST):order.index(STACK_LAST) + 1])
        held_names = [name.strip() for name in arguments.held.split(",") if name.strip()]
        known = set(order) | set(names.values())
        unknown = [name for name in held_names if name not in known]
        if unknown:
            raise Fault(f"held layer {', '.join(unknown)} is not a layer of {arguments.layers}")

        old = read_layout(arguments.old, arguments.top)
        new = read_layout(arguments.new, arguments.top)
        if abs(old[0].dbu - new[0].dbu) > 1e-12:
            raise Fault(f"database units differ: {old[0].dbu} and {new[0].dbu}")
        if old[1].name != new[1].name:
            raise Fault(f"top cells differ: {old[1].name} and {new[1].name}")
        keys = sorted(set(layer_keys(old[0])) | set(layer_keys(new[0])))
        if not keys:
            raise Fault("no layers in either file")
        differences = compare(old, new, keys, arguments.tile, arguments.threads)
    except Fault as error:
        print(f"FAIL masks: {error}")
        return 1

    rows = []
    for key in keys:
        name = names.get(key, "unknown")
        if name in held_names or stem(name) in held_names:
            role = "held"
        elif arguments.base and stem(name) not in stack:
            role = "base"
        else:
            role = None
        rows.append((key, name, role, differences[key]))
    changed = [row for row in rows if any(row[3])]
    broken = [row for row in changed if row[2]]
    seconds = time.monotonic() - started

    for key, name, role, (area, polygons, texts) in changed[:SHOWN_CHANGES]:
        verdict = f"FAIL {role} layer" if role else "changed"
        print(f"{verdict} {name} {key[0]}/{key[1]}: XOR {area:.3f} um² in {plural(polygons, 'polygon')}, "
              f"{plural(texts, 'text')} differing")
    if len(changed) > SHOWN_CHANGES:
        print(f"... and {len(changed) - SHOWN_CHANGES} more changed layers")
    summary = f"{len(changed)} of {plural(len(rows), 'layer')} changed, compared in {seconds:.0f} s"
    if broken:
        print(f"FAIL masks: {plural(len(broken), 'held layer')} changed, {summary}")
        return 1
    if arguments.out:
        try:
            write_table(arguments.out, arguments, old[1].name, rows, held_names, changed)
        except OSError as error:
            print(f"FAIL masks: the table cannot be written: {error}")
            return 1
        print(f"changed masks written to {arguments.out}")
    print(f"PASS masks: {summary}, every held layer unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
