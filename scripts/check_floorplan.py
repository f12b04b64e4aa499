#!/usr/bin/env python3
"""Hold a placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# The floorplan starts at 52%. Until detailed placement the flow's tie cells for the flops' reset pins and the
# sizing of timing-driven placement add up to four points. A level that starts elsewhere gives its own range.
UTILIZATION_RANGE = (0.51, 0.56)
CHAIN_COUNT = 4
SIGNAL_LAYERS = {"Metal2", "Metal4"}
# pins on the upright layers' tracks, two tracks apart on each layer
PIN_PITCH = 0.48
PIN_SPACING_TRACKS = 2
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SITE_WIDTH = 0.48
# lane, role: orientation in DEF terms (N is R0, FS is MX)
MACRO_ORIENTATION = {("a", "scratchpad"): "N", ("a", "checkpoint"): "FS",
                     ("b", "checkpoint"): "N", ("b", "scratchpad"): "FS"}


class Fault(Exception):
    pass


def read_lef_sizes(paths):
    """{macro: (width, height, pins)} from LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            pins = set(re.findall(r"^\s*PIN\s+(\S+)", match.group(2), re.M))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return sizes


def read_make_settings(path, settings=None):
    """Plain assignments of a config.mk, and of the settings files that it includes by a path we can resolve."""
    path = Path(path)
    settings = {} if settings is None else settings
    for line in path.read_text().splitlines():
        include = re.match(r"\s*include\s+(\S+)\s*$", line)
        if include:
            # A derivative's config.mk includes its parent's through a variable that holds its own folder. Other
            # includes (the cell list, tool options) are build products or carry no floorplan setting.
            target = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), name.group(0)), include.group(1))
            if "$" not in target and Path(target).is_file():
                read_make_settings(target, settings)
            continue
        found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*([:?+]?)=\s*(.*)$", line)
        if not found:
            continue
        name, kind, value = found.group(1), found.group(2), found.group(3).strip()
        if "$(lastword $(MAKEFILE_LIST))" in value:
            value = str(path.parent)
        if kind == "?" and name in settings:
            continue
        if kind == "+" and name in settings:
            value = f"{settings[name]} {value}"
        settings[name] = value
    return settings


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not found:
        raise Fault(f"the DEF has no {name} section")
    return found.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                         statement, re.S)
        if not found:
            if statement.strip():
                raise Fault(f"cannot read component '{statement.strip()[:80]}'")
            continue
        name, master, status, x, y, orientation = found.groups()
        position = (int(x) / units, int(y) / units) if x is not None else None
        components[name] = {"master": master, "status": status, "at": position, "orient": orientation}

    pins = {}
    for statement in section(text, "PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise Fault(f"cannot read pin '{statement.strip()[:80]}'")
            continue
        shapes = [(layer, [int(v) / units for v in box]) for layer, *box in re.findall(
            r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[head.group(1)] = {
            "net": head.group(2),
            "supply": bool(re.search(r"USE\s+(POWER|GROUND)", statement)),
            "shapes": shapes,
            "at": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
        }

    nets = {}
    for statement in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def check_utilization(design, sizes, core, bounds=UTILIZATION_RANGE):
    area = 0.0
    for component in design["components"].values():
        width, height, _ = sizes[component["master"]]
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    low, high = bounds
    if not low <= utilization <= high:
        raise Fault(f"utilization {utilization:.1%} lies outside {low * 100:g}% to {high * 100:g}%")
    return f"{utilization:.1%} of a {core[2] - core[0]:.2f} um square core ({area:,.0f} um2 of cells and macros)"


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        width, height, pins = sizes[component["master"]]
        if not component["master"].startswith("sg13g2_"):
            if component["at"] is None:
                raise Fault(f"macro {name} is not placed")
            x, y = component["at"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, pins)
    return boxes


def check_keep_outs(design, boxes, halo):
    for name, (x0, y0, x1, y1, _) in boxes.items():
        for row_x0, row_y, row_x1 in design["rows"]:
            if row_x0 < x1 + halo - 0.01 and x0 - halo + 0.01 < row_x1 and row_y < y1 + halo - 0.01 and y0 - halo < row_y:
                raise Fault(f"a row at y = {row_y:.2f} um reaches into the {halo:g} um keep-out of {name}")
    return f"no row within {halo:g} um of the {len(boxes)} macros"


def check_macros(design, boxes, core, arrangement="stacked"):
    if arrangement != "stacked":
        raise Fault(f"the check knows the stacked arrangement of the checkpoint banks only, not {arrangement}")
    found = {}
    for name, box in boxes.items():
        lane = re.search(r"lane_?([ab])[._/\\]", name)
        if not lane:
            raise Fault(f"macro {name} belongs to no lane")
        role = "scratchpad" if "B_ADDR[0]" in box[4] else "checkpoint"
        key = (lane.group(1), role)
        if key in found:
            raise Fault(f"lane {key[0]} has two {role} macros")
        found[key] = name
        orientation = design["components"][name]["orient"]
        if orientation != MACRO_ORIENTATION[key]:
            raise Fault(f"{name} is placed {orientation}, expected {MACRO_ORIENTATION[key]}")
    if set(found) != set(MACRO_ORIENTATION):
        raise Fault(f"expected one scratchpad and one checkpoint in each lane, found {sorted(found)}")
    row = 3.78
    north, south = boxes[found[("a", "scratchpad")]], boxes[found[("b", "scratchpad")]]
    upper, lower = boxes[found[("a", "checkpoint")]], boxes[found[("b", "checkpoint")]]
    for edge, box, beyond in (("north", north, lambda y: y >= north[3]), ("south", south, lambda y: y + row <= south[1])):
        if any(x0 < box[2] and box[0] < x1 and beyond(y) for x0, y, x1 in design["rows"]):
            raise Fault(f"rows lie between the {edge} scratchpad and the {edge} edge")
        if min(abs(box[3] - core[3]), abs(box[1] - core[1])) > 2 * row:
            raise Fault(f"the {edge} scratchpad lies more than two rows from the {edge} edge")
    if abs(upper[1] - lower[3]) > 0.01:
        raise Fault("the checkpoint banks are not back to back")
    middle = (core[1] + core[3]) / 2
    if abs(upper[1] - middle) > row:
        raise Fault(f"the checkpoint banks meet at y = {upper[1]:.2f} um, not in the middle ({middle:.2f} um)")
    return "scratchpads N (north) and FS (south), checkpoints FS over N back to back in the middle"


def check_pins(design, core, boxes, halo):
    faults = []
    die_bottom = design["die"][1]
    south = [box for box in boxes.values() if box[1] - core[1] < 3.78]
    if not south:
        raise Fault("no macro along the south edge")
    segment = (core[0], min(box[0] for box in south) - halo)
    signal = supply = 0
    layer_positions = {}
    for name, pin in design["pins"].items():
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["supply"]:
            supply += 1
            if layers != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} on {sorted(layers)}")
            continue
        signal += 1
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        bottom = y + min(box[1] for _, box in pin["shapes"])
        if abs(bottom - die_bottom) > 0.01 or not segment[0] <= x <= segment[1]:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) lies outside the south segment")
        if not layers <= SIGNAL_LAYERS:
            faults.append(f"{name} on {sorted(layers)}")
        for layer in layers:
            layer_positions.setdefault(layer, []).append((x, name))
    spacing = PIN_SPACING_TRACKS * PIN_PITCH
    gaps = []
    for layer, positions in sorted(layer_positions.items()):
        positions.sort()
        for (x0, first), (x1, second) in zip(positions, positions[1:]):
            gaps.append(x1 - x0)
            if x1 - x0 < spacing - 0.005:
                faults.append(f"{first} and {second} on {layer} are {x1 - x0:.2f} um apart, less than {spacing:.2f} um")
    if faults:
        raise Fault(f"{len(faults)} pins out of place: " + "; ".join(faults[:5]))
    if not supply:
        raise Fault("no supply pins")
    if not gaps:
        raise Fault("fewer than two signal pins on any layer")
    width = segment[1] - segment[0]
    slots = int(width / spacing + 0.005) * len(SIGNAL_LAYERS)
    return (f"{signal} signal pins on the south edge from x = {segment[0]:.2f} to {segment[1]:.2f} um "
            f"({width:.2f} um, {slots} slots {PIN_SPACING_TRACKS} tracks apart on {len(SIGNAL_LAYERS)} layers), "
            f"at least {min(gaps):.2f} um apart on a layer, {supply} supply pins on {SUPPLY_LAYER}")


def check_chains(design, sizes):
    loads = design["nets"]
    output_net = {}
    buffer_output = {}
    buffers = {name for name, component in design["components"].items()
               if sizes[component["master"]][2] - {"VDD", "VSS"} in ({"A", "X"}, {"A", "Y"})}
    for net, connections in loads.items():
        for owner, pin in connections:
            if pin == "Q" and owner != "PIN":
                output_net[owner] = net
            if owner in buffers and pin in ("X", "Y"):
                buffer_output[owner] = net

    flops = []
    for name, component in design["components"].items():
        pins = sizes[component["master"]][2]
        if "CLK" in pins and "D" in pins and "Q" in pins:
            flops.append(name)
            if "SCD" not in pins:
                raise Fault(f"{name} ({component['master']}) is not a scan flop")

    def next_scan_flop(net, seen_nets):
        for owner, pin in loads.get(net, []):
            if pin == "SCD":
                return owner, None
            if owner == "PIN" and pin.startswith("scan_out["):
                return None, pin
        # Repair may have put buffers (or inverters, in pairs) between a flop and the next scan data pin.
        for owner, pin in loads.get(net, []):
            if owner in buffers and pin == "A" and buffer_output.get(owner) not in seen_nets:
                seen_nets.add(buffer_output[owner])
                found = next_scan_flop(buffer_output[owner], seen_nets)
                if found != (None, None):
                    return found
        return None, None

    chained = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        start = [net for net, connections in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in connections]
        if not start:
            raise Fault(f"scan_in[{chain}] drives no net")
        net = start[0]
        length = 0
        while True:
            flop, port = next_scan_flop(net, {net})
            if port is not None:
                if port != f"scan_out[{chain}]":
                    raise Fault(f"chain {chain} ends at {port}")
                break
            if flop is None:
                raise Fault(f"chain {chain} stops after {length} flops")
            if flop in chained:
                raise Fault(f"chain {chain} meets {flop} a second time")
            chained.add(flop)
            length += 1
            net = output_net.get(flop)
            if net is None:
                raise Fault(f"{flop} has no output net")
        lengths.append(length)
    missing = set(flops) - chained
    if missing:
        raise Fault(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return f"{CHAIN_COUNT} chains of {', '.join(map(str, lengths))} flops hold all {len(flops)} flops"


def read_keep_out(rows_script):
    halo = re.search(r"cut_rows\s+-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)", Path(rows_script).read_text())
    if not halo or halo.group(1) != halo.group(2):
        raise Fault("the rows script sets no even keep-out")
    return float(halo.group(1))


def check_settings(config, keep_out, pdn_script):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if low not in ROUTING_LAYERS or high != ROUTING_LAYERS[-1]:
        raise Fault(f"signal routing runs {low} to {high}, not within Metal1 to Metal5 up to Metal5")
    if set(config.get("IO_PLACER_V", "").split()) != SIGNAL_LAYERS:
        raise Fault(f"the pin layers are {config.get('IO_PLACER_V')}")
    if not re.search(rf"define_pdn_grid\s.*-pins\s+{SUPPLY_LAYER}\b", Path(pdn_script).read_text()):
        raise Fault(f"the core grid's pins are not on {SUPPLY_LAYER}")
    placer_halo = config.get("MACRO_PLACE_HALO", "").split()
    if [float(value) for value in placer_halo] != [keep_out] * 2:
        raise Fault(f"MACRO_PLACE_HALO ({' '.join(placer_halo)}) differs from the rows' keep-out ({keep_out:g})")
    return f"signals {low} to {high}, pins on {config['IO_PLACER_V']}, supply pins on {SUPPLY_LAYER}"


def floorplan_outline(floorplan_script, config=None):
    """Core side and margin of the floorplan script, with the side that a level's config.mk may set instead."""
    text = Path(floorplan_script).read_text()
    side = float(re.search(r"^set core_side ([\d.]+)", text, re.M).group(1))
    margin = float(re.search(r"^set core_margin ([\d.]+)", text, re.M).group(1))
    if config and config.get("SLICE_CORE_SIDE"):
        side = float(config["SLICE_CORE_SIDE"])
    return side, margin


def check_outline(design, side, margin):
    die = design["die"]
    sites = side / SITE_WIDTH
    if abs(sites - round(sites)) > 1e-6:
        raise Fault(f"the core side of {side:.2f} um is not a whole number of {SITE_WIDTH} um sites")
    if abs(die[2] - die[0] - side - 2 * margin) > 0.01 or abs(die[3] - die[1] - side - 2 * margin) > 0.01:
        raise Fault(f"the die ({die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um) is not the floorplan's "
                    f"{side:.2f} um core with {margin:.2f} um margins")
    return f"{die[2] - die[0]:.2f} um square die, {side:.2f} um core ({round(sites)} sites) with {margin:.2f} um margins"


def core_area(design, floorplan_script, config=None):
    """The core from the floorplan's side and margin, held against the DEF's die."""
    side, margin = floorplan_outline(floorplan_script, config)
    check_outline(design, side, margin)
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[0] + margin + side, die[1] + margin + side)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="the floorplan script with the core side")
    parser.add_argument("--rows", required=True, help="the rows script with the keep-out")
    parser.add_argument("--pdn", required=True, help="the power grid script")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=[bound * 100 for bound in UTILIZATION_RANGE],
                        help="placed utilization range in percent (default: release 1.0's)")
    parser.add_argument("--chains-def",
                        help="placed DEF whose scan chains are checked, where the chains are stitched after the "
                             "database of --def (default: --def)")
    args = parser.parse_args()

    try:
        config = read_make_settings(args.config)
        keep_out = read_keep_out(args.rows)
        design = read_def(args.def_file)
        chain_design = read_def(args.chains_def) if args.chains_def else design
        sizes = read_lef_sizes(args.lef)
        side, margin = floorplan_outline(args.floorplan, config)
        boxes = macro_boxes(design, sizes)
    except (Fault, OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL reading the inputs: {error}")
        return 1

    # Utilization and the pin segment are taken over the DEF's own core, so that a slice of another outline is
    # still measured and fails on its figures too, not only on its outline.
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    bounds = tuple(bound / 100 for bound in args.utilization)
    arrangement = config.get("SLICE_MACRO_ARRANGEMENT", "stacked")

    results = []

    def run(name, check, *check_args):
        try:
            text = check(*check_args)
            print(f"PASS {name}: {text}")
            results.append(True)
        except (Fault, KeyError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            results.append(False)

    run("settings", check_settings, config, keep_out, args.pdn)
    run("outline", check_outline, design, side, margin)
    run("utilization", check_utilization, design, sizes, core, bounds)
    run("keep-outs", check_keep_outs, design, boxes, keep_out)
    run("macro orientation", check_macros, design, boxes, core, arrangement)
    run("pin sides", check_pins, design, core, boxes, keep_out)
    run("scan chains", check_chains, chain_design, sizes)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
