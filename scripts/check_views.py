#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Abstract and GDS pins against the floorplan
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

# Die of the frozen outline, specification section 10.5
DIE_UM = (312.336, 196.560)

# Pin edges of the specification, section 10.3, first match wins
PIN_EDGES = [
    ("west", ["ing_*"]),
    ("east", ["copy_*"]),
    ("north", ["xlat_*", "axi_*", "core_clk", "div_sync", "*_rst_n"]),
    ("south", ["scan_*", "test_mode"]),
]

# Signals route on M1 to M7, and north pins cross the macros on M5 to M7
TOP_SIGNAL_LAYER = 7
NORTH_LAYERS = {"M5", "M6", "M7"}

# One database unit of the abstract
GRID_UM = 0.001

failures = 0
passes = 0


def result(name, ok, figure):
    global failures, passes
    print(f"{name:<26} {'pass' if ok else 'FAIL'} {figure}")
    if ok:
        passes += 1
    else:
        failures += 1


def sample(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path):
    """Size, pins with their shapes, and obstructions of one LEF macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            pins[words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return size, pins, obstructions


def read_layer_map(path):
    """GDS layer and datatype of each name in the kit's KLayout technology."""
    text = Path(path).read_text()
    found = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text))
    if "DIEAREA" not in found:
        raise ValueError(f"{path}: no layer map with DIEAREA")
    return found


def read_routing_layers(path):
    """Metal routing layers of the technology LEF and their direction."""
    layers = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER" and ";" not in line and name is None:
            name = words[1]
            kind = direction = None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING" and re.fullmatch(r"M\d+", name):
                layers[name] = direction
            name = None
    if not layers:
        raise ValueError(f"{path}: no routing layers")
    return layers


def read_gds_pins(layout, top, layer_map, routing):
    """Pin label, layer and box of every pin drawn in the top cell."""
    pins = {}
    for metal in routing:
        if f"{metal}.PIN" not in layer_map or f"{metal}.LABEL" not in layer_map:
            continue
        pin_index = layout.find_layer(*layer_map[f"{metal}.PIN"])
        label_index = layout.find_layer(*layer_map[f"{metal}.LABEL"])
        if pin_index is None or label_index is None:
            continue
        boxes = [shape.dbox for shape in top.shapes(pin_index).each() if shape.is_box()]
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            text = shape.dtext
            where = kdb.DPoint(text.x, text.y)
            hits = [box for box in boxes if box.contains(where)]
            pins.setdefault(text.string, []).append((metal, hits[0] if hits else None))
    return pins


def read_rtl_ports(design_path):
    """Bit names of the RTL top's ports, with widths from the packages."""
    design = json.loads(Path(design_path).read_text())
    root = Path(design_path).parent
    sources = [(root / name).read_text() for name in design["files"]]
    values = {}
    for source in sources:
        for name, expression in re.findall(r"\b(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,)]+)", source):
            try:
                values[name] = evaluate(expression, values)
            except (KeyError, ValueError, SyntaxError, TypeError):
                pass
    top = design["top"]
    header = None
    for source in sources:
        found = re.search(rf"^\s*module\s+{top}\b(.*?)\);", source, re.S | re.M)
        if found:
            header = found.group(1)
    if header is None:
        raise ValueError(f"no module {top} among the RTL files")
    header = re.sub(r"//[^\n]*", "", header)
    bits = {}
    for direction, width, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)", header):
        if not width:
            bits[name] = direction
            continue
        msb, lsb = (evaluate(part, values) for part in width.strip("[]").split(":"))
        for index in range(min(msb, lsb), max(msb, lsb) + 1):
            bits[f"{name}[{index}]"] = direction
    if not bits:
        raise ValueError(f"no ports in module {top}")
    return bits


def evaluate(expression, values):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(values[word.group(0)]), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError(expression)
    return int(eval(text.replace("/", "//"), {"__builtins__": {}}))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_of(name):
    base = name.split("[")[0]
    for edge, patterns in PIN_EDGES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge
    return None


def touched_edges(box, width, height):
    left, bottom, right, top = box
    edges = set()
    if abs(left) < GRID_UM:
        edges.add("west")
    if abs(right - width) < GRID_UM:
        edges.add("east")
    if abs(bottom) < GRID_UM:
        edges.add("south")
    if abs(top - height) < GRID_UM:
        edges.add("north")
    return edges


def same_box(lef_box, gds_box):
    return all(abs(a - b) < GRID_UM for a, b in zip(lef_box, (gds_box.left, gds_box.bottom, gds_box.right, gds_box.top)))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off abstract and GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--top")
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef)
    layer_map = read_layer_map(args.layers)
    routing = read_routing_layers(args.tech_lef)
    rtl_ports = read_rtl_ports(args.design)

    layout = kdb.Layout()
    layout.read(args.gds)
    top_name = args.top or json.loads(Path(args.design).read_text())["top"]
    if not layout.has_cell(top_name):
        raise ValueError(f"{args.gds}: no cell {top_name}")
    top = layout.cell(top_name)
    gds_pins = read_gds_pins(layout, top, layer_map, routing)

    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in lef_pins.items() if name not in supplies}

    # Outline
    die_ok = all(abs(a - b) < GRID_UM for a, b in zip(size, DIE_UM))
    result("die lef", die_ok, f"{size[0]:.3f} x {size[1]:.3f} um (frozen {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f})")

    die_index = layout.find_layer(*layer_map["DIEAREA"])
    die_boxes = [shape.dbox for shape in top.shapes(die_index).each()] if die_index is not None else []
    if len(die_boxes) == 1:
        die = die_boxes[0]
        extent = top.dbbox()
        inside = die.contains(extent.p1) and die.contains(extent.p2)
        die_ok = abs(die.left) < GRID_UM and abs(die.bottom) < GRID_UM and same_box((0.0, 0.0) + size, die)
        result("die gds", die_ok and inside,
               f"{die.width():.3f} x {die.height():.3f} um, drawn extent {extent.width():.3f} x {extent.height():.3f} um")
    else:
        result("die gds", False, f"{len(die_boxes)} outline boxes in {top_name}")

    # Pin names, layers and shapes, abstract against GDS
    lef_names = set(lef_pins)
    gds_names = set(gds_pins)
    missing = lef_names - gds_names
    extra = gds_names - lef_names
    figure = f"{len(signals)} signal and {len(supplies)} supply pins in both"
    if missing or extra:
        figure = f"{len(missing)} only in the LEF ({sample(missing)}), {len(extra)} only in the GDS ({sample(extra)})"
    result("pin names", not missing and not extra, figure)

    layer_misses = []
    shape_misses = []
    for name in sorted(lef_names & gds_names):
        lef_layers = {layer for layer, _ in lef_pins[name]["shapes"]}
        gds_layers = {layer for layer, _ in gds_pins[name]}
        if lef_layers != gds_layers:
            layer_misses.append(name)
            continue
        if name in supplies:
            continue
        gds_boxes = [box for _, box in gds_pins[name] if box is not None]
        if len(gds_boxes) != len(lef_pins[name]["shapes"]) or not all(
                any(same_box(lef_box, box) for box in gds_boxes) for _, lef_box in lef_pins[name]["shapes"]):
            shape_misses.append(name)
    result("pin layers", not layer_misses,
           f"{len(layer_misses)} of {len(lef_names & gds_names)} differ" + (f" ({sample(layer_misses)})" if layer_misses else ""))
    result("pin shapes", not shape_misses,
           f"{len(shape_misses)} of {len(signals)} signal pins differ" + (f" ({sample(shape_misses)})" if shape_misses else ""))

    supply_layers = {name: {layer for layer, _ in lef_pins[name]["shapes"]} for name in supplies}
    top_layer = max(routing, key=lambda layer: int(layer[1:]))
    result("supply pins", supplies == {"VDD", "VSS"} and all(layers == {top_layer} for layers in supply_layers.values()),
           ", ".join(f"{name} on {' '.join(sorted(layers))} ({len(lef_pins[name]['shapes'])} shapes)"
                     for name, layers in sorted(supply_layers.items())))

    # Obstructions over every routing layer that the layout draws on
    for metal in sorted(routing, key=lambda layer: int(layer[1:])):
        index = layout.find_layer(*layer_map[metal]) if metal in layer_map else None
        drawn = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        if drawn.is_empty():
            continue
        blocked = kdb.Region()
        for left, bottom, right, top_edge in obstructions.get(metal, []):
            blocked.insert(kdb.Box(kdb.DBox(left, bottom, right, top_edge).to_itype(layout.dbu)))
        uncovered = (drawn - blocked).area() * layout.dbu ** 2
        result(f"obstruction {metal}", metal in obstructions and uncovered == 0,
               f"{len(obstructions.get(metal, []))} rectangles, {drawn.count()} drawn shapes, "
               f"{uncovered:.3f} um2 outside them")

    # Ports of the RTL top
    rtl_names = set(rtl_ports)
    only_rtl = rtl_names - set(signals)
    only_lef = set(signals) - rtl_names
    wrong_direction = [name for name in rtl_names & set(signals)
                       if signals[name]["direction"] != rtl_ports[name].upper()]
    figure = f"{len(rtl_names)} port bits"
    if only_rtl or only_lef or wrong_direction:
        figure = (f"{len(only_rtl)} only in the RTL ({sample(only_rtl)}), {len(only_lef)} only in the LEF "
                  f"({sample(only_lef)}), {len(wrong_direction)} of another direction ({sample(wrong_direction)})")
    result("rtl ports", not only_rtl and not only_lef and not wrong_direction, figure)

    # Edges and layers of the floorplan
    counts = {}
    misplaced = []
    bad_layers = []
    for name, pin in sorted(signals.items()):
        edge = edge_of(name)
        counts[edge] = counts.get(edge, 0) + 1
        for layer, box in pin["shapes"]:
            touched = touched_edges(box, *size)
            if edge is None or touched != {edge}:
                misplaced.append(f"{name} {'/'.join(sorted(touched)) or 'inside'}")
            level = int(layer[1:]) if layer in routing else 99
            across = routing.get(layer) == ("HORIZONTAL" if edge in ("west", "east") else "VERTICAL")
            if level > TOP_SIGNAL_LAYER or not across or (edge == "north" and layer not in NORTH_LAYERS):
                bad_layers.append(f"{name} {layer}")
    spread = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge, _ in PIN_EDGES)
    result("pin edges", not misplaced, f"{spread}; {len(misplaced)} off their edge" +
           (f" ({sample(misplaced)})" if misplaced else ""))
    result("pin edge layers", not bad_layers, f"{len(bad_layers)} on a layer not allowed at their edge" +
           (f" ({sample(bad_layers)})" if bad_layers else ""))

    print(f"check-views layout: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"{'views':<26} FAIL cannot read: {error}")
        sys.exit(2)
