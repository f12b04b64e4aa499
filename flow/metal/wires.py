"""Wiring of the metal-only ECO, on DEF text.

cut:     removes from each net the segments that led only to pins that left it (edit log), keeping every other
         shape of the net, and writes the scratch DEF in which the router lays the new branches: the nets that gain
         pins carry only those pins and the nearest pin that stays, every other net is left out, and the wires of the
         other nets near the change are a special net of fixed shapes.
splice:  appends the routed branches to their nets in the cut DEF.
"""

import argparse
import re
import sys

HELD_DEFAULT = "Metal5,TopMetal1,TopMetal2,Via4,TopVia1,TopVia2"
OBSTACLE_NET = "metal_eco_obstacles"


# --- LEF -------------------------------------------------------------------------------------------------------------

def read_lefs(paths):
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match and not lines[index].startswith(" "):
                layer = match.group(1)
                index += 1
                while not re.match(r"END\s+" + re.escape(layer) + r"\b", lines[index].strip()):
                    width = re.match(r"WIDTH\s+([0-9.]+)\s*;", lines[index].strip())
                    if width and layer not in widths:
                        widths[layer] = float(width.group(1))
                    index += 1
                index += 1
                continue
            match = re.match(r"(?i)VIA\s+(\S+)", line)
            if match and not lines[index].startswith(" "):
                name = match.group(1)
                shapes = []
                layer = None
                index += 1
                while not re.match(r"(?i)END\s+" + re.escape(name) + r"\b", lines[index].strip()):
                    text = lines[index].strip()
                    layer_match = re.match(r"LAYER\s+(\S+)\s*;", text)
                    rect = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
                    if layer_match:
                        layer = layer_match.group(1)
                    elif rect:
                        shapes.append((layer, tuple(float(value) for value in rect.groups())))
                    index += 1
                vias[name] = shapes
                index += 1
                continue
            match = re.match(r"MACRO\s+(\S+)", lines[index])
            if match:
                name = match.group(1)
                macro = {"size": (0.0, 0.0), "pins": {}}
                index += 1
                pin = None
                layer = None
                while not re.match(r"END\s+" + re.escape(name) + r"\s*$", lines[index].strip()):
                    text = lines[index].strip()
                    size = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
                    pin_match = re.match(r"PIN\s+(\S+)", text)
                    layer_match = re.match(r"LAYER\s+(\S+)\s*;", text)
                    rect = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
                    polygon = re.match(r"POLYGON\s+(.*);", text)
                    if size:
                        macro["size"] = (float(size.group(1)), float(size.group(2)))
                    elif pin_match:
                        pin = pin_match.group(1)
                    elif text.startswith("OBS"):
                        pin = None
                    elif re.match(r"END\s+", text) and pin and text.split()[1] == pin:
                        pin = None
                    elif layer_match:
                        layer = layer_match.group(1)
                    elif pin and rect:
                        macro["pins"].setdefault(pin, []).append((layer, tuple(float(v) for v in rect.groups())))
                    elif pin and polygon:
                        values = [float(v) for v in polygon.group(1).split()]
                        xs, ys = values[0::2], values[1::2]
                        macro["pins"].setdefault(pin, []).append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index += 1
                macros[name] = macro
            index += 1
    return widths, vias, macros


# --- DEF -------------------------------------------------------------------------------------------------------------

def def_sections(text):
    """Start and end offsets of the NETS section's body."""
    start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    return start, end


def net_blocks(body):
    """Each net's statement in the NETS body, from '- name' to its ';'."""
    blocks = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        blocks[match.group(1)] = match
        order.append(match.group(1))
    return blocks, order


def read_components(text, names):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if match.group(1) in names:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return found


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def def_name(name):
    """The DEF spelling of a name from the edit log."""
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_rects(component, pin, macros, scale):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    rects = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"].get(pin, []):
        corners = [(x1, y1), (x2, y2)]
        moved = []
        for cx, cy in corners:
            if orient == "N":
                px, py = cx, cy
            elif orient == "S":
                px, py = width - cx, height - cy
            elif orient == "FN":
                px, py = width - cx, cy
            elif orient == "FS":
                px, py = cx, height - cy
            else:
                sys.exit(f"orientation {orient} is not handled")
            moved.append((x + round(px * scale), y + round(py * scale)))
        xs = [point[0] for point in moved]
        ys = [point[1] for point in moved]
        rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not rects:
        sys.exit(f"no shape for pin {pin} of {master}")
    return rects


class Element:
    def __init__(self, kind, layer, points, text, taper=False, rect=None, via=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.text = text
        self.taper = taper
        self.rect = rect
        self.via = via

    def render(self):
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            second = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            taper = " TAPER" if self.taper else ""
            return f"{self.layer}{taper} ( {x1} {y1} ) {second}"
        return self.text


def parse_routing(statement):
    """Elements of one net's regular wiring, or an empty list."""
    if "+ ROUTED" not in statement:
        return [], statement, ""
    head, routing = statement.rstrip().rstrip(";").split("+ ROUTED", 1)
    tail = ""
    more = re.search(r"\s\+ (?!ROUTED)[A-Z]", routing)
    if more:
        routing, tail = routing[:more.start()], routing[more.start():]
    elements = []
    for part in re.split(r"\sNEW\s", " " + routing):
        part = part.strip()
        if not part:
            continue
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        taper = False
        position = 1
        if tokens[position] == "TAPER":
            taper = True
            position += 1
        points = []
        via = None
        rect = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if rect is None and points and tokens[position - 1] == "RECT":
                    rect = tuple(int(value) for value in values)
                else:
                    last = points[-1] if points else None
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if len(values) > 2:
                        sys.exit(f"point with extension is not handled: {part}")
                    points.append((x, y))
                position = close + 1
            elif token == "RECT":
                position += 1
            else:
                via = token
                position += 1
        if rect is not None:
            elements.append(Element("patch", layer, points[:1], part, taper, rect=rect))
        elif via is not None:
            if len(points) == 2:
                elements.append(Element("segment", layer, points, "", taper))
            elements.append(Element("via", layer, points[-1:], f"{layer} ( {points[-1][0]} {points[-1][1]} ) {via}",
                                    via=via))
        elif len(points) >= 2:
            for first, second in zip(points, points[1:]):
                elements.append(Element("segment", layer, [first, second], "", taper))
        else:
            sys.exit(f"wiring not understood: {part}")
    return elements, head, tail


def render_routing(elements):
    if not elements:
        return ""
    lines = [f"\n      + ROUTED {elements[0].render()}"]
    lines += [f"\n      NEW {element.render()}" for element in elements[1:]]
    return "".join(lines)


def via_layers(via, vias):
    metals = [layer for layer, _ in vias[via] if layer.startswith(("Metal", "TopMetal"))]
    return metals[0], metals[-1]


def nodes_of(element, vias):
    if element.kind == "via":
        bottom, top = via_layers(element.via, vias)
        return [(bottom, element.points[0]), (top, element.points[0])]
    if element.kind == "patch":
        return [(element.layer, element.points[0])]
    return [(element.layer, point) for point in element.points]


def split_segments(elements, vias):
    """Segments cut at every point where another element meets them, so that branches can be removed whole."""
    points = {}
    for element in elements:
        for layer, point in nodes_of(element, vias):
            points.setdefault(layer, set()).add(point)
    result = []
    for element in elements:
        if element.kind != "segment":
            result.append(element)
            continue
        (x1, y1), (x2, y2) = element.points
        inner = []
        for x, y in points.get(element.layer, ()):
            if x1 == x2 == x and min(y1, y2) < y < max(y1, y2):
                inner.append((x, y))
            elif y1 == y2 == y and min(x1, x2) < x < max(x1, x2):
                inner.append((x, y))
        inner.sort(key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
        chain = [(x1, y1)] + inner + [(x2, y2)]
        for first, second in zip(chain, chain[1:]):
            result.append(Element("segment", element.layer, [first, second], "", element.taper))
    return result


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def touches(element, rects, vias):
    for layer, point in nodes_of(element, vias):
        for rect_layer, rect in rects:
            if layer == rect_layer and inside(point, rect):
                return True
    if element.kind == "segment":
        (x1, y1), (x2, y2) = element.points
        for rect_layer, rect in rects:
            if element.layer == rect_layer and not (max(x1, x2) < rect[0] or min(x1, x2) > rect[2]
                                                    or max(y1, y2) < rect[1] or min(y1, y2) > rect[3]):
                return True
    return False


def prune(elements, moved_rects, kept_rects, vias, held):
    """Removes the branch that leads from a pin that left the net up to the first junction or kept pin."""
    elements = split_segments(elements, vias)
    removed = set()
    stopped = []

    def attachments(index):
        count = 0
        for node in nodes_of(elements[index], vias):
            for other, element in enumerate(elements):
                if other == index or other in removed or element.kind == "patch":
                    continue
                if node in nodes_of(element, vias) or (element.kind == "segment" and on_segment(node, element)):
                    count += 1
                    break
        return count

    frontier = [index for index, element in enumerate(elements)
                if element.kind != "patch" and touches(element, moved_rects, vias)
                and not touches(element, kept_rects, vias)]
    if not frontier:
        return elements, [], "no wire reaches the pin"
    while frontier:
        index = frontier.pop()
        if index in removed:
            continue
        element = elements[index]
        if touches(element, kept_rects, vias) or attachments(index) > 1:
            continue
        layers = [layer for layer, _ in nodes_of(element, vias)]
        if element.kind == "via":
            layers.append(element.via)
        if any(layer in held or layer.startswith(tuple(held)) for layer in layers):
            stopped.append(element.render())
            continue
        removed.add(index)
        for node in nodes_of(element, vias):
            for other, candidate in enumerate(elements):
                if other in removed:
                    continue
                if node in nodes_of(candidate, vias) or (candidate.kind == "segment" and on_segment(node, candidate)):
                    frontier.append(other)
    # patches left on a removed element's nodes only
    live_nodes = set()
    for index, element in enumerate(elements):
        if index not in removed and element.kind != "patch":
            live_nodes.update(nodes_of(element, vias))
    for index, element in enumerate(elements):
        if element.kind == "patch" and nodes_of(element, vias)[0] not in live_nodes:
            removed.add(index)
    kept = [element for index, element in enumerate(elements) if index not in removed]
    cut = [elements[index].render() for index in sorted(removed)]
    return kept, cut, "; ".join(stopped)


def on_segment(node, segment):
    layer, (x, y) = node
    if layer != segment.layer:
        return False
    (x1, y1), (x2, y2) = segment.points
    return (x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2)) or (y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2))


def element_rects(element, widths, vias, scale):
    if element.kind == "segment":
        half = round(widths[element.layer] * scale / 2)
        (x1, y1), (x2, y2) = element.points
        return [(element.layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    if element.kind == "patch":
        x, y = element.points[0]
        dx1, dy1, dx2, dy2 = element.rect
        return [(element.layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    x, y = element.points[0]
    return [(layer, (x + round(a * scale), y + round(b * scale), x + round(c * scale), y + round(d * scale)))
            for layer, (a, b, c, d) in vias[element.via]]


def even(shape):
    """A rectangle grown by one unit where both sides are odd, which the reader refuses."""
    layer, (x1, y1, x2, y2) = shape
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        x2 += 1
    return layer, (x1, y1, x2, y2)


def read_log(path):
    rows = []
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        rows.append(dict(zip(header, fields)))
    if header != ["cell", "pin", "old_net", "new_net"]:
        sys.exit(f"{path}: unexpected header {header}")
    return rows


def net_pins(statement):
    head = statement.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def cut(arguments):
    text = open(arguments.edited_def).read()
    base = open(arguments.base_def).read()
    scale = units(text)
    widths, vias, macros = read_lefs(arguments.lef)
    held = set(arguments.held.split(","))
    log = read_log(arguments.log)
    start, end = def_sections(text)
    body = text[start.end():end.start()]
    blocks, order = net_blocks(body)
    base_start, base_end = def_sections(base)
    base_blocks, _ = net_blocks(base[base_start.end():base_end.start()])

    left = {}
    gained = {}
    for row in log:
        if row["old_net"] != "-":
            left.setdefault(def_name(row["old_net"]), []).append((def_name(row["cell"]), row["pin"]))
        gained.setdefault(def_name(row["new_net"]), []).append((def_name(row["cell"]), row["pin"]))
    names = set()
    for name in set(left) | set(gained):
        if name in blocks:
            names.update(cell for cell, _ in net_pins(blocks[name].group(0)))
        if name in base_blocks:
            names.update(cell for cell, _ in net_pins(base_blocks[name].group(0)))
    components = read_components(text, names)

    report = open(arguments.report, "w")
    report.write("# generated by flow/metal/wires.py cut: wiring removed from the nets whose pins moved\n")
    new_body = body
    replacements = {}
    for name, pins in sorted(left.items()):
        statement = blocks[name].group(0)
        elements, head, tail = parse_routing(statement)
        moved_rects = [rect for cell, pin in pins for rect in pin_rects(components[cell], pin, macros, scale)]
        kept_rects = [rect for cell, pin in net_pins(statement) if cell != "PIN"
                      for rect in pin_rects(components[cell], pin, macros, scale)]
        kept, removed, stopped = prune(elements, moved_rects, kept_rects, vias, held)
        if not removed:
            sys.exit(f"net {name}: no wiring cut to {pins} ({stopped})")
        if stopped:
            sys.exit(f"net {name}: the branch to {pins} reaches a held layer ({stopped})")
        for line in removed:
            report.write(f"{name}\t{line}\n")
        print(f"net {name}: {len(removed)} wire elements cut to {' '.join('/'.join(pin) for pin in pins)}")
        replacements[name] = head.rstrip() + render_routing(kept) + tail.rstrip().rstrip(";") + " ;"
    report.close()
    for name, statement in replacements.items():
        block = blocks[name]
        new_body = new_body.replace(block.group(0), block.group(0)[:block.group(0).index("-")] + statement.lstrip())
    cut_text = text[:start.end()] + new_body + text[end.start():]
    open(arguments.out_def, "w").write(cut_text)

    # scratch DEF for the router
    cut_blocks, _ = net_blocks(new_body)
    branches = {}
    window = None
    for name, pins in sorted(gained.items()):
        statement = cut_blocks[name].group(0)
        all_pins = [pin for pin in net_pins(statement) if pin[0] != "PIN"]
        new = [pin for pin in all_pins if pin in pins]
        old = [pin for pin in all_pins if pin not in pins]
        if old and "+ ROUTED" in statement:
            # anchor: the pin that stays and lies nearest the new pins
            def distance(pin):
                rect = pin_rects(components[pin[0]], pin[1], macros, scale)[0][1]
                return min(abs(rect[0] - other[1][0]) + abs(rect[1] - other[1][1])
                           for cell, name_pin in new
                           for other in [pin_rects(components[cell], name_pin, macros, scale)[0]])
            anchor = min(old, key=distance)
            branches[name] = new + [anchor]
        else:
            branches[name] = all_pins
        for cell, pin in branches[name]:
            for _, rect in pin_rects(components[cell], pin, macros, scale):
                window = rect if window is None else (min(window[0], rect[0]), min(window[1], rect[1]),
                                                      max(window[2], rect[2]), max(window[3], rect[3]))
        print(f"branch of {name}: {' '.join('/'.join(pin) for pin in branches[name])}")
    margin = round(arguments.margin * scale)
    window = (window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin)

    # Vias stay vias, since a cut cannot be drawn as a rectangle of a net.
    shapes = []
    fixed_vias = []
    for name, block in cut_blocks.items():
        if name in branches:
            continue
        elements, _, _ = parse_routing(block.group(0))
        for element in elements:
            rects = element_rects(element, widths, vias, scale)
            if not any(rect[2] >= window[0] and rect[0] <= window[2] and rect[3] >= window[1] and rect[1] <= window[3]
                       for _, rect in rects):
                continue
            if element.kind == "via":
                fixed_vias.append(element)
            else:
                shapes.extend(rects)
    scratch_nets = []
    for name, pins in branches.items():
        scratch_nets.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    cut_start, cut_end = def_sections(cut_text)
    scratch = cut_text[:cut_start.start()] + f"NETS {len(scratch_nets)} ;\n" + "\n".join(scratch_nets) + \
        "\nEND NETS" + cut_text[cut_end.end():]
    special_start = re.search(r"^SPECIALNETS\s+(\d+)\s*;\s*$", scratch, re.M)
    via_lines = [f"{element.layer} 0 ( {element.points[0][0]} {element.points[0][1]} ) {element.via}"
                 for element in fixed_vias]
    routed = ""
    if via_lines:
        routed = f"      + ROUTED {via_lines[0]}\n" + "".join(f"      NEW {line}\n" for line in via_lines[1:])
    obstacle = f"    - {OBSTACLE_NET}\n" + routed + "".join(
        f"      + RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n" for layer, rect in map(even, shapes)) + \
        "      + USE SIGNAL ;\n"
    count = int(special_start.group(1)) + 1
    scratch = scratch[:special_start.start()] + f"SPECIALNETS {count} ;\n" + obstacle + scratch[special_start.end() + 1:]
    open(arguments.scratch_def, "w").write(scratch)
    with open(arguments.branches, "w") as table:
        table.write("# generated by flow/metal/wires.py cut: nets that gain pins, with the pins the router joins\n")
        for name, pins in branches.items():
            table.write(f"{name}\t{' '.join('/'.join(pin) for pin in pins)}\n")
    print(f"scratch: {len(branches)} nets to route, {len(shapes)} fixed shapes and {len(fixed_vias)} vias in a window of "
          f"{(window[2] - window[0]) / scale:.0f} x {(window[3] - window[1]) / scale:.0f} um")


def splice(arguments):
    text = open(arguments.cut_def).read()
    routed = open(arguments.routed_def).read()
    start, end = def_sections(text)
    body = text[start.end():end.start()]
    blocks, _ = net_blocks(body)
    routed_start, routed_end = def_sections(routed)
    routed_blocks, _ = net_blocks(routed[routed_start.end():routed_end.start()])
    held = set(arguments.held.split(","))
    names = [line.split("\t")[0] for line in open(arguments.branches) if not line.startswith("#") and line.strip()]
    report = open(arguments.report, "w")
    report.write("# generated by flow/metal/wires.py splice: wiring added to each net by the router\n")
    for name in names:
        statement = routed_blocks[name].group(0)
        elements, _, _ = parse_routing(statement)
        if not elements:
            sys.exit(f"net {name}: the router left it unrouted")
        old = blocks[name].group(0)
        old_elements, head, tail = parse_routing(old)
        # The router often lands a branch on the kept pin by the same via that its old wiring has there. A second
        # copy of a cut would read as a cut short, so such elements are left out.
        existing = {element.render() for element in old_elements}
        repeated = [element for element in elements if element.render() in existing]
        elements = [element for element in elements if element.render() not in existing]
        if repeated:
            print(f"net {name}: {len(repeated)} elements that its wiring already has left out "
                  f"({'; '.join(element.render() for element in repeated)})")
        for element in elements:
            layers = [element.layer] + ([element.via] if element.via else [])
            if any(layer in held or layer.startswith(tuple(held)) for layer in layers):
                sys.exit(f"net {name}: a new branch uses a held layer ({element.render()})")
            report.write(f"{name}\t{element.render()}\n")
        if old_elements:
            added = "".join(f"\n      NEW {element.render()}" for element in elements)
            new = old.rstrip().rstrip(";").rstrip() + added + " ;"
        else:
            new = old.rstrip().rstrip(";").rstrip() + render_routing(elements) + " ;"
        body = body.replace(old, new)
        length = sum(abs(e.points[1][0] - e.points[0][0]) + abs(e.points[1][1] - e.points[0][1])
                     for e in elements if e.kind == "segment") / units(text)
        print(f"net {name}: {len(elements)} wire elements added, {length:.1f} um of wire")
    report.close()

    # The scratch session's own markers are the fixed shapes against pins that they touch in the real design; a
    # marker on a branch net is a real one.
    faults = 0
    for block in open(arguments.drc).read().split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", block)
        if sources and any(f"net:{name}" in sources.group(1).split() for name in names):
            faults += 1
            print("router marker on a new branch:", " ".join(block.split()[:12]))
    if faults:
        sys.exit(f"{faults} router markers on the new branches")
    # vias that the router defined for itself
    used = set(re.findall(r"\)\s+(\S+)\s*$", open(arguments.report).read(), re.M))
    out = text[:start.end()] + body + text[end.start():]
    routed_vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", routed, re.M | re.S)
    own_vias = re.search(r"^VIAS\s+(\d+)\s*;(.*?)^END VIAS", out, re.M | re.S)
    if routed_vias:
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", routed_vias.group(1), re.M | re.S):
            if match.group(1) in used and (not own_vias or f"- {match.group(1)} " not in own_vias.group(2)):
                sys.exit(f"the router defined via {match.group(1)}, which the DEF lacks")
    open(arguments.out_def, "w").write(out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cut")
    first.add_argument("--base-def", required=True)
    first.add_argument("--edited-def", required=True)
    first.add_argument("--log", required=True)
    first.add_argument("--lef", action="append", required=True)
    first.add_argument("--held", default=HELD_DEFAULT)
    first.add_argument("--margin", type=float, default=20.0, help="um around the pins of the new branches")
    first.add_argument("--out-def", required=True)
    first.add_argument("--scratch-def", required=True)
    first.add_argument("--branches", required=True)
    first.add_argument("--report", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--cut-def", required=True)
    second.add_argument("--routed-def", required=True)
    second.add_argument("--branches", required=True)
    second.add_argument("--drc", required=True, help="the router's marker report of the scratch session")
    second.add_argument("--held", default=HELD_DEFAULT)
    second.add_argument("--out-def", required=True)
    second.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
