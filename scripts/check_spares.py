#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare-cell islands of a placed or routed DEF
# ============================================================================

import argparse
import gzip
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Naming scheme and cell types
# ----------------------------------------------------------------------------

FUNCTION_TYPES = {
    "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2",
    "and2": "AND2", "ao21": "AO21", "oa21": "OA21", "aoi21": "AOI21",
    "oai21": "OAI21", "ao32": "AO32", "xor2": "XOR2", "xnor2": "XNOR2",
    "dff": "DFFHQN", "dffr": "DFFASRHQN",
}
TIE_TYPES = {"tielo": "TIELO", "tiehi": "TIEHI"}
TIE_LEVELS = {"tielo": "lo", "tiehi": "hi"}

# Asynchronous set and reset are active low, so they are the only pins tied high
HIGH_PINS = {"RESETN", "SETN"}

ISLAND = r"(spare_c\d\dr\d\d)"
SPARE_NAME = re.compile(ISLAND + r"_(" + "|".join(FUNCTION_TYPES) + r")_\d+$")
TIE_NAME = re.compile(ISLAND + r"_(tielo|tiehi)_\d+$")
TIE_NET_NAME = re.compile(ISLAND + r"_(lo|hi)_\d+$")
MASTER_TYPE = re.compile(r"([A-Z0-9]+?)x(p?\d+)f?_ASAP7_75t_(L|R|SL)$")

NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
POWER_USES = {"POWER", "GROUND"}
ROTATED = {"E", "W", "FE", "FW"}


class Unmeasured(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="*", default=[], help="typical-corner Liberty files, .lib or .lib.gz")
    parser.add_argument("--max-distance-um", type=float, default=30.0)
    parser.add_argument("--halo-um", type=float, default=1.0)
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--islands", help="TSV of the islands, name and bounding box in um")
    parser.add_argument("--in-use", help="spares wired in by a metal ECO, one 'CELL MASTER' a line")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    __slots__ = ("direction", "use", "box")

    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.box = None


def grow(box, x0, y0, x1, y1):
    if box is None:
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return (min(box[0], x0, x1), min(box[1], y0, y1), max(box[2], x0, x1), max(box[3], y0, y1))


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise Unmeasured(f"LEF {path} not found")
        macro = pin = site = None
        in_port = False
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if macro is None and site is None:
                if key == "MACRO" and len(words) == 2:
                    macro = masters[words[1]] = Master(words[1])
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "RECT" and in_port:
                    numbers = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                    pin.box = grow(pin.box, *numbers)
                elif key == "POLYGON" and in_port:
                    numbers = [float(word) for word in words[1:] if word not in (";", "MASK")]
                    for x, y in zip(numbers[0::2], numbers[1::2]):
                        pin.box = grow(pin.box, x, y, x, y)
                elif key == "END" and len(words) == 1:
                    in_port = False
                elif key == "END":
                    pin = None
                continue
            if key == "CLASS":
                macro.kind = words[1]
            elif key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unmeasured(f"{path}:{number}: SIZE not understood")
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN" and len(words) == 2:
                pin = macro.pins[words[1]] = Pin()
                in_port = False
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) == 2 and words[1] == macro.name:
                if macro.width is None:
                    raise Unmeasured(f"{path}: macro {macro.name} has no SIZE")
                macro = None
    if not masters:
        raise Unmeasured("no MACRO in the LEF files")
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Component:
    __slots__ = ("master", "placed", "x", "y", "orient")

    def __init__(self, master, placed, x, y, orient):
        self.master = master
        self.placed = placed
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.declared = {}
        self.spare_nets = {}
        self.net_count = 0
        self.special_count = 0


def read_components_statement(tokens, design, where):
    if len(tokens) < 4 or tokens[0] != "-":
        raise Unmeasured(f"{where}: component not understood")
    name, master = tokens[1], tokens[2]
    placed, x, y, orient = False, 0, 0, "N"
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            index = tokens.index(status)
            try:
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            except (ValueError, IndexError):
                raise Unmeasured(f"{where}: placement of {name} not understood")
            placed = True
            break
    design.components[name] = Component(master, placed, x, y, orient)


def read_connections(tokens, start, connections, where):
    """Adds the ( inst pin ) pairs from tokens[start:] and returns how the
    statement goes on: 'head' for more pairs, 'body' past the first '+',
    'done' at the closing ';'."""
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            close = index + 3
            if close >= count or tokens[close] != ")":
                try:
                    close = tokens.index(")", index)
                except ValueError:
                    raise Unmeasured(f"{where}: connection not understood")
                if close - index < 3:
                    raise Unmeasured(f"{where}: connection not understood")
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        elif token == "+":
            return "done" if tokens[-1] == ";" else "body"
        elif token == ";":
            return "done"
        else:
            raise Unmeasured(f"{where}: unexpected '{token}' in a net's connections")
    return "head"


def read_def(path):
    if not Path(path).is_file():
        raise Unmeasured(f"DEF {path} not found")
    design = Design()
    section = None
    state = "idle"
    pending = []
    net_name = None
    connections = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if section in ("NETS", "SPECIALNETS"):
                if state == "body":
                    if line.rstrip().endswith(";"):
                        state = "idle"
                    continue
                tokens = line.split()
                if not tokens:
                    continue
                where = f"{path}:{number}"
                if state == "idle":
                    if tokens[0] == "END":
                        section = None
                        continue
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise Unmeasured(f"{where}: net not understood")
                    net_name = tokens[1]
                    connections = []
                    state = read_connections(tokens, 2, connections, where)
                else:
                    state = read_connections(tokens, 0, connections, where)
                if state != "head":
                    if section == "NETS":
                        design.net_count += 1
                    else:
                        design.special_count += 1
                    if any(instance.startswith("spare_") for instance, _ in connections):
                        if net_name in design.spare_nets:
                            net_name = f"{net_name} ({section})"
                        design.spare_nets[net_name] = connections
                    state = "idle" if state == "done" else "body"
                continue

            tokens = line.split()
            if not tokens:
                continue
            if section == "COMPONENTS":
                if tokens[0] == "END":
                    section = None
                    continue
                pending.extend(tokens)
                if pending[-1] == ";":
                    read_components_statement(pending, design, f"{path}:{number}")
                    pending = []
                continue

            key = tokens[0]
            if key == "UNITS" and len(tokens) >= 4:
                design.units = int(tokens[3])
            elif key == "DIEAREA":
                numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                try:
                    site, x, y = tokens[2], int(tokens[3]), int(tokens[4])
                    across = int(tokens[tokens.index("DO") + 1])
                    up = int(tokens[tokens.index("BY") + 1])
                    step = tokens.index("STEP")
                    design.rows.append((site, x, y, across, up, int(tokens[step + 1]), int(tokens[step + 2])))
                except (ValueError, IndexError):
                    raise Unmeasured(f"{path}:{number}: ROW not understood")
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS") and len(tokens) >= 2:
                design.declared[key] = int(tokens[1])
                section = key
                state = "idle"
    if section is not None or state != "idle" or pending:
        raise Unmeasured(f"{path}: ends inside {section or 'a statement'}")
    for key, seen in (("COMPONENTS", len(design.components)), ("NETS", design.net_count),
                      ("SPECIALNETS", design.special_count)):
        if key not in design.declared and key != "SPECIALNETS":
            raise Unmeasured(f"{path}: no {key} section")
        if key in design.declared and design.declared[key] != seen:
            raise Unmeasured(f"{path}: {key} declares {design.declared[key]}, {seen} read")
    if design.units is None or design.die is None or not design.rows:
        raise Unmeasured(f"{path}: UNITS, DIEAREA or ROW missing")
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def cell_box(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_point(component, master, pin, units):
    """Centre of a pin's shapes, in DEF units, after the cell's orientation."""
    box = pin.box if pin.box else (0, 0, master.width, master.height)
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    w, h = master.width, master.height
    x, y = {
        "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
        "W": (h - py, px), "E": (py, w - px), "FW": (h - py, w - px), "FE": (py, px),
    }[component.orient]
    return (component.x + x * units, component.y + y * units)


def box_distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def point_box_distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


def nearest_boxes(points, boxes, bin_size):
    """Distance from each point to the nearest box, and that box's index.
    Each bin of the grid keeps only the boxes that can be nearest to some
    point inside it."""
    x_low = min(x for x, _ in points)
    y_low = min(y for _, y in points)
    columns = int((max(x for x, _ in points) - x_low) // bin_size) + 1
    rows = int((max(y for _, y in points) - y_low) // bin_size) + 1
    candidates = {}
    for column in range(columns):
        for row in range(rows):
            bin_box = (x_low + column * bin_size, y_low + row * bin_size,
                       x_low + (column + 1) * bin_size, y_low + (row + 1) * bin_size)
            corners = ((bin_box[0], bin_box[1]), (bin_box[0], bin_box[3]),
                       (bin_box[2], bin_box[1]), (bin_box[2], bin_box[3]))
            bound = min(max(point_box_distance(x, y, box) for x, y in corners) for box in boxes)
            candidates[(column, row)] = [index for index, box in enumerate(boxes)
                                         if box_distance(bin_box, box) <= bound]
    results = []
    for x, y in points:
        best, best_index = math.inf, -1
        for index in candidates[(int((x - x_low) // bin_size), int((y - y_low) // bin_size))]:
            distance = point_box_distance(x, y, boxes[index])
            if distance < best:
                best, best_index = distance, index
        results.append((best, best_index))
    return results


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIB_CELL = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
LIB_UNIT = re.compile(r'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?W)')
LIB_CELL_LEAKAGE = re.compile(r'\bcell_leakage_power\s*:\s*([-0-9.eE+]+)')
LIB_LEAKAGE_GROUP = re.compile(r'\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}')
LIB_VALUE = re.compile(r'\bvalue\s*:\s*"?([-0-9.eE+]+)')
LIB_PG_PIN = re.compile(r'\brelated_pg_pin\s*:\s*"?(\w+)')
WATTS = {"mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15, "W": 1.0}


def read_leakage(paths, wanted):
    """Leakage in nW and its source for each wanted cell. The cell's own
    cell_leakage_power is taken when the library gives one. Otherwise the
    leakage_power groups without a when condition are summed over the supply
    pins, and failing those the mean of the conditional groups of each pin."""
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unmeasured(f"Liberty {path} not found")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = LIB_UNIT.search(text)
        if not unit:
            raise Unmeasured(f"{path}: no leakage_power_unit")
        to_nw = float(unit.group(1)) * WATTS[unit.group(2)] / 1e-9
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        if not starts:
            raise Unmeasured(f"{path}: no cell groups")
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in found:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            own = LIB_CELL_LEAKAGE.search(body)
            if own:
                found[name] = (float(own.group(1)) * to_nw, "cell_leakage_power")
                continue
            plain, conditional = defaultdict(float), defaultdict(list)
            for group in LIB_LEAKAGE_GROUP.finditer(body):
                value = LIB_VALUE.search(group.group(1))
                if not value:
                    raise Unmeasured(f"{path}: leakage_power of {name} without a value")
                pg_pin = LIB_PG_PIN.search(group.group(1))
                key = pg_pin.group(1) if pg_pin else ""
                if "when" in group.group(1):
                    conditional[key].append(float(value.group(1)))
                else:
                    plain[key] += float(value.group(1))
            if plain:
                found[name] = (sum(plain.values()) * to_nw, "leakage_power, default state")
            elif conditional:
                found[name] = (sum(sum(v) / len(v) for v in conditional.values()) * to_nw,
                               "leakage_power, mean of states")
    return found


# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------

def read_in_use(path, design, spares):
    """Listed spares that the DEF holds, by name, with the listed master, and
    the faults of the list."""
    if not Path(path).is_file():
        raise Unmeasured(f"list of spares in use {path} not found")
    listed, faults = {}, []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            faults.append(f"{path}:{number}: 'CELL MASTER' expected")
            continue
        name, master = words
        if name in listed:
            faults.append(f"{name} is listed twice")
        elif name not in design.components:
            faults.append(f"{name} is not in the DEF")
        elif name not in spares:
            faults.append(f"{name} is not a spare by name")
        else:
            listed[name] = master
            if spares[name].master != master:
                faults.append(f"{name} is {spares[name].master}, listed as {master}")
    return listed, faults


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def um(value, units):
    return value / units


def first_lines(faults, count=5):
    if len(faults) <= count:
        return faults
    return faults[:count] + [f"and {len(faults) - count} more"]


def check(args):
    lines = []
    rules = []

    def rule(name, passed, detail):
        rules.append((name, passed, detail))

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design.units

    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        raise Unmeasured(f"masters not in the LEF files: {' '.join(unknown[:8])}")

    # Core from the rows
    row_boxes = []
    for site, x, y, across, up, step_x, step_y in design.rows:
        if site not in sites:
            raise Unmeasured(f"row site {site} not in the LEF files")
        site_width, site_height = (round(size * units) for size in sites[site])
        row_boxes.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = um(core[2] - core[0], units) * um(core[3] - core[1], units)

    # Sort the components
    spares, ties, logic, macros, others_named = {}, {}, [], [], []
    standard = Counter()
    for name, component in design.components.items():
        master = masters[component.master]
        if master.kind == "BLOCK":
            if component.placed:
                macros.append((name, cell_box(component, master, units)))
            continue
        if not component.master.startswith(NOT_LOGIC):
            flavour = MASTER_TYPE.match(component.master)
            standard[flavour.group(3) if flavour else "other"] += 1
        if name.startswith("spare_"):
            if SPARE_NAME.match(name):
                spares[name] = component
            elif TIE_NAME.match(name):
                ties[name] = component
            else:
                others_named.append(name)
            continue
        if component.placed and not component.master.startswith(NOT_LOGIC):
            logic.append((name, component, master))

    if not spares:
        raise Unmeasured("no spare cell in the DEF")

    # A spare in use keeps its place in the counts and islands but is exempt
    # from the tie-off rule
    in_use, in_use_faults = {}, []
    if args.in_use:
        in_use, in_use_faults = read_in_use(args.in_use, design, spares)

    # Nets of spare and tie cells, signal pins alone
    for net in list(design.spare_nets):
        signal = [(instance, pin) for instance, pin in design.spare_nets[net]
                  if instance not in design.components
                  or pin not in masters[design.components[instance].master].pins
                  or masters[design.components[instance].master].pins[pin].use not in POWER_USES]
        if any(instance in spares or instance in ties for instance, _ in signal):
            design.spare_nets[net] = signal
        else:
            del design.spare_nets[net]

    # Names and masters
    wrong_master = []
    for name, component in list(spares.items()) + list(ties.items()):
        match = SPARE_NAME.match(name) or TIE_NAME.match(name)
        function = match.group(2)
        expected = FUNCTION_TYPES.get(function) or TIE_TYPES[function]
        found = MASTER_TYPE.match(component.master)
        if not found or found.group(1) != expected:
            wrong_master.append(f"{name} is {component.master}, expected {expected}x*")
    net_names = []
    for net, connections in design.spare_nets.items():
        for instance, pin in connections:
            match = TIE_NAME.match(instance)
            if not match:
                continue
            net_match = TIE_NET_NAME.match(net)
            if not net_match or net_match.group(1) != match.group(1) \
                    or net_match.group(2) != TIE_LEVELS[match.group(2)]:
                net_names.append(f"tie net {net} of {instance} outside the scheme")
    naming_faults = [f"{name} outside the scheme" for name in others_named] + wrong_master + net_names
    rule("names", not naming_faults,
         first_lines(naming_faults) or [f"{len(spares)} spare and {len(ties)} tie cells follow the scheme"])

    # Placement
    unplaced = sorted(name for name, c in list(spares.items()) + list(ties.items()) if not c.placed)
    rule("placement", not unplaced,
         first_lines([f"{name} not placed" for name in unplaced]) or ["every spare and tie cell is placed"])

    # Islands
    islands = defaultdict(lambda: {"spares": 0, "ties": 0, "box": None})
    for group, cells in (("spares", spares), ("ties", ties)):
        for name, component in cells.items():
            island = islands[(SPARE_NAME.match(name) or TIE_NAME.match(name)).group(1)]
            island[group] += 1
            if component.placed:
                box = cell_box(component, masters[component.master], units)
                island["box"] = grow(island["box"], *box)
    placed_islands = sorted(name for name, island in islands.items() if island["box"])

    # Counts
    by_function = defaultdict(Counter)
    used_by_function = defaultdict(Counter)
    area = Counter()
    for name, component in spares.items():
        function = SPARE_NAME.match(name).group(2)
        by_function[function][component.master] += 1
        if name in in_use:
            used_by_function[function][component.master] += 1
        area["spares"] += masters[component.master].width * masters[component.master].height
    for name, component in ties.items():
        by_function[TIE_NAME.match(name).group(2)][component.master] += 1
        area["ties"] += masters[component.master].width * masters[component.master].height

    lines.append(f"Spare cells of {args.def_file}")
    lines.append("")
    lines.append("1. Counts")
    lines.append("")
    used_column = f" {'in use':>6}" if args.in_use else ""
    lines.append(f"  {'function':<8} {'master':<26} {'cells':>6} {'area um2':>9}{used_column}")
    for function in list(FUNCTION_TYPES) + list(TIE_TYPES):
        for master_name, count in sorted(by_function.get(function, {}).items()):
            master = masters[master_name]
            used = f" {used_by_function[function][master_name]:>6}" if args.in_use else ""
            lines.append(f"  {function:<8} {master_name:<26} {count:>6} "
                         f"{count * master.width * master.height:>9.2f}{used}")
    lines.append("")
    spare_share = 100 * len(spares) / len(logic) if logic else math.inf
    summary = [
        ("spare cells", f"{len(spares)}" + (f", {len(in_use)} in use" if args.in_use else "")),
        ("tie cells", f"{len(ties)}"),
        ("islands", f"{len(islands)}"),
        ("placed logic cells", f"{len(logic)} (no macros, taps, fill, decap, spares or ties)"),
        ("spares per logic cell", f"{spare_share:.2f} %"),
        ("spare area", f"{area['spares']:.2f} um2, ties {area['ties']:.2f} um2"),
        ("core", f"rows' bounding box {um(core[0], units):.3f} {um(core[1], units):.3f} "
                 f"{um(core[2], units):.3f} {um(core[3], units):.3f} um, {core_area:.0f} um2"),
        ("spare area of core", f"{100 * area['spares'] / core_area:.3f} %, "
                               f"{100 * (area['spares'] + area['ties']) / core_area:.3f} % with ties"),
    ]
    cells_total = sum(standard.values())
    if cells_total:
        summary.append(("SLVT share", f"{100 * standard['SL'] / cells_total:.2f} % of {cells_total} "
                                      "standard cells, spares and ties included (reported only)"))
    for label, value in summary:
        lines.append(f"  {label:<22} {value}")
    lines.append("")

    lines.append("2. Islands")
    lines.append("")
    used_by_island = Counter(SPARE_NAME.match(name).group(1) for name in in_use)
    used_column = f" {'in use':>6}" if args.in_use else ""
    lines.append(f"  {'island':<13} {'spares':>6} {'ties':>4} {'x0 um':>9} {'y0 um':>9} {'x1 um':>9} {'y1 um':>9}"
                 f"{used_column}")
    for name in sorted(islands):
        island = islands[name]
        box = island["box"]
        where = " ".join(f"{um(v, units):>9.3f}" for v in box) if box else "  not placed"
        used = f" {used_by_island[name]:>6}" if args.in_use else ""
        lines.append(f"  {name:<13} {island['spares']:>6} {island['ties']:>4} {where}{used}")
    sizes = [islands[name]["spares"] for name in islands]
    compositions = Counter(tuple(sorted(Counter(
        c.master for n, c in spares.items() if n.startswith(name + "_")).items())) for name in islands)
    lines.append("")
    lines.append(f"  Spare cells per island: {min(sizes)} to {max(sizes)}. "
                 f"{compositions.most_common(1)[0][1]} of {len(islands)} islands hold the same set of masters.")
    if args.in_use:
        islands_used = len(used_by_island)
        lines.append(f"  Spares in use: {len(in_use)} in {islands_used} island{'' if islands_used == 1 else 's'}, "
                     "counted above as placed spares.")
    lines.append("")

    # Distance
    lines.append("3. Distance from logic cells to the nearest island")
    lines.append("")
    if logic and placed_islands:
        centres = []
        for name, component, master in logic:
            box = cell_box(component, master, units)
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        boxes = [islands[name]["box"] for name in placed_islands]
        nearest = nearest_boxes(centres, boxes, 10 * units)
        distances = sorted(distance for distance, _ in nearest)
        worst_index = max(range(len(nearest)), key=lambda i: nearest[i][0])
        worst = nearest[worst_index][0] / units
        percentile = distances[math.ceil(0.95 * len(distances)) - 1] / units
        worst_name = logic[worst_index][0]
        worst_x, worst_y = (value / units for value in centres[worst_index])
        lines.append(f"  {'cells measured':<22} {len(distances)}, centre to island bounding box")
        lines.append(f"  {'worst':<22} {worst:.2f} um, {worst_name} at ({worst_x:.3f}, {worst_y:.3f}),"
                     f" nearest {placed_islands[nearest[worst_index][1]]}")
        lines.append(f"  {'95th percentile':<22} {percentile:.2f} um (nearest rank)")
        lines.append(f"  {'mean':<22} {sum(distances) / len(distances) / units:.2f} um")
        lines.append(f"  {'limit':<22} {args.max_distance_um:.2f} um")
        rule("distance", worst <= args.max_distance_um,
             [f"worst {worst:.2f} um at {worst_name} ({worst_x:.3f}, {worst_y:.3f}), "
              f"limit {args.max_distance_um:.2f} um, 95th percentile {percentile:.2f} um"])
    else:
        lines.append("  not measured: no placed logic cell or no placed island")
        rule("distance", False, ["not measured: no placed logic cell or no placed island"])
    lines.append("")

    # Tie-off
    tie_faults = []
    connected = defaultdict(list)
    for net, connections in design.spare_nets.items():
        for instance, pin in connections:
            if instance in spares or instance in ties:
                connected[(instance, pin)].append(net)
    tie_lengths = []
    loaded_ties = set()
    functional_nets = 0
    for net, connections in sorted(design.spare_nets.items()):
        if in_use and all(instance in in_use for instance, _ in connections
                          if instance in spares or instance in ties):
            functional_nets += 1
            continue
        drivers = [(instance, pin) for instance, pin in connections if instance in ties]
        if len(drivers) != 1:
            names = " ".join(f"{i}/{p}" for i, p in connections[:6])
            tie_faults.append(f"net {net} has {len(drivers)} tie drivers ({names})")
            continue
        driver, driver_pin = drivers[0]
        driver_match = TIE_NAME.match(driver)
        driver_master = masters[ties[driver].master]
        if driver_master.pins.get(driver_pin) is None or driver_master.pins[driver_pin].direction != "OUTPUT":
            tie_faults.append(f"net {net} holds {driver}/{driver_pin}, not the tie output")
        loads = [(instance, pin) for instance, pin in connections if instance not in ties]
        if loads:
            loaded_ties.add(driver)
        for instance, pin in loads:
            if instance in in_use:
                continue
            if instance not in spares:
                tie_faults.append(f"net {net} of {driver} also holds {instance}/{pin}")
                continue
            if SPARE_NAME.match(instance).group(1) != driver_match.group(1):
                tie_faults.append(f"net {net} of {driver} reaches {instance}/{pin} in another island")
            level = "tiehi" if pin in HIGH_PINS else "tielo"
            if driver_match.group(2) != level:
                tie_faults.append(f"{instance}/{pin} is driven by {driver}, expected a {TIE_TYPES[level]} cell")
        if all(instance in design.components and design.components[instance].placed for instance, _ in connections):
            points = []
            for instance, pin in connections:
                component = design.components[instance]
                master = masters[component.master]
                if pin in master.pins:
                    points.append(pin_point(component, master, master.pins[pin], units))
            if points:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                tie_lengths.append(((max(xs) - min(xs) + max(ys) - min(ys)) / units, net))

    for name, component in sorted(spares.items()):
        if name in in_use:
            continue
        master = masters[component.master]
        for pin_name, pin in master.pins.items():
            if pin.use in POWER_USES:
                continue
            nets = connected.get((name, pin_name), [])
            if pin.direction == "INPUT":
                if not nets:
                    tie_faults.append(f"{name}/{pin_name} is unconnected")
                elif len(nets) > 1:
                    tie_faults.append(f"{name}/{pin_name} is on {len(nets)} nets")
            elif nets:
                tie_faults.append(f"{name}/{pin_name} ({pin.direction.lower()}) is on net {nets[0]}")
    for (instance, pin_name), nets in connected.items():
        if pin_name not in masters[design.components[instance].master].pins:
            tie_faults.append(f"{instance}/{pin_name} is not a pin of {design.components[instance].master}")

    # A spare in use must reach a net other than the tie nets
    tie_nets = {net for net, connections in design.spare_nets.items()
                if TIE_NET_NAME.match(net) or any(instance in ties for instance, _ in connections)}
    for name in sorted(in_use):
        master = masters[spares[name].master]
        wired = [pin_name for pin_name, pin in master.pins.items() if pin.use not in POWER_USES
                 and any(net not in tie_nets for net in connected.get((name, pin_name), []))]
        if not wired:
            in_use_faults.append(f"{name} is listed in use, but every pin is open or on a tie net")
    if args.in_use:
        rule("in-use", not in_use_faults,
             first_lines(in_use_faults)
             or [f"{len(in_use)} spares in use, each with the listed master and a pin off the tie nets"])

    idle_ties = sorted(set(ties) - loaded_ties)
    lines.append("4. Tie-off")
    lines.append("")
    if args.in_use:
        lines.append(f"  {'spares in use':<22} {len(in_use)}, exempt from the tie-off rule")
        lines.append(f"  {'nets of spares in use':<22} {functional_nets}, with no other spare or tie cell")
        lines.append(f"  {'faults of the list':<22} {len(in_use_faults)}")
        for fault in in_use_faults[:20]:
            lines.append(f"    {fault}")
        if len(in_use_faults) > 20:
            lines.append(f"    and {len(in_use_faults) - 20} more")
    lines.append(f"  {'tie nets':<22} {len(design.spare_nets) - functional_nets}")
    if tie_lengths:
        longest = max(tie_lengths)
        lines.append(f"  {'longest tie net':<22} {longest[0]:.2f} um half-perimeter of its pins, {longest[1]}")
    lines.append(f"  {'tie cells without load':<22} {len(idle_ties)}{' (' + ' '.join(idle_ties[:4]) + ')' if idle_ties else ''}")
    lines.append(f"  {'faults':<22} {len(tie_faults)}")
    for fault in tie_faults[:20]:
        lines.append(f"    {fault}")
    if len(tie_faults) > 20:
        lines.append(f"    and {len(tie_faults) - 20} more")
    lines.append("")
    rule("tie-off", not tie_faults,
         first_lines(tie_faults)
         or [("every spare input is on a tie net of its island, every output open"
              + (f", the {len(in_use)} spares in use aside" if in_use else ""))])

    # Halo
    halo = args.halo_um * units
    halo_faults = []
    for name, component in sorted(list(spares.items()) + list(ties.items())):
        if not component.placed:
            continue
        box = cell_box(component, masters[component.master], units)
        for macro, outline in macros:
            gap = box_distance(box, outline)
            if gap < halo:
                halo_faults.append(f"{name} is {gap / units:.3f} um from {macro}")
    rule("halo", not halo_faults,
         first_lines(halo_faults)
         or [f"no spare or tie cell within {args.halo_um:.2f} um of the {len(macros)} macros"])

    # Overlap with other cells, fill included
    by_row = defaultdict(list)
    for name, component in design.components.items():
        if component.placed and masters[component.master].kind != "BLOCK":
            by_row[component.y].append(name)
    overlaps = []
    for name, component in sorted(list(spares.items()) + list(ties.items())):
        if not component.placed:
            continue
        box = cell_box(component, masters[component.master], units)
        for other in by_row[component.y]:
            if other == name:
                continue
            other_box = cell_box(design.components[other], masters[design.components[other].master], units)
            if other_box[0] < box[2] and box[0] < other_box[2] and other_box[1] < box[3] and box[1] < other_box[3]:
                overlaps.append(f"{name} overlaps {other}")
    rule("overlap", not overlaps,
         first_lines(overlaps)
         or ["no spare or tie cell overlaps another cell in its row"])

    # Leakage
    lines.append("5. Leakage, typical corner")
    lines.append("")
    if args.liberty:
        used = Counter(c.master for c in list(spares.values()) + list(ties.values()))
        leakage = read_leakage(args.liberty, set(used))
        missing = sorted(set(used) - set(leakage))
        lines.append(f"  {'master':<26} {'cells':>6} {'nW each':>9} {'nW total':>10}  source")
        total = 0.0
        for master_name in sorted(used):
            if master_name in leakage:
                each, source = leakage[master_name]
                total += each * used[master_name]
                lines.append(f"  {master_name:<26} {used[master_name]:>6} {each:>9.3f} "
                             f"{each * used[master_name]:>10.2f}  {source}")
        lines.append(f"  {'spares and ties':<26} {sum(used.values()):>6} {'':>9} {total:>10.2f}  "
                     f"= {total / 1000:.3f} uW")
        rule("leakage", not missing,
             first_lines([f"{name} not in the Liberty files" for name in missing])
             or [f"{total / 1000:.3f} uW for {sum(used.values())} spare and tie cells"])
    else:
        lines.append("  not run: no Liberty files given")
        rules.append(("leakage", None, ["not run: no Liberty files given"]))
    lines.append("")

    if args.islands:
        with open(args.islands, "w") as table:
            table.write("name\tx0\ty0\tx1\ty1\tcells\n")
            for name in placed_islands:
                island = islands[name]
                x0, y0, x1, y1 = (f"{um(v, units):.3f}" for v in island["box"])
                table.write(f"{name}\t{x0}\t{y0}\t{x1}\t{y1}\t{island['spares'] + island['ties']}\n")

    return lines, rules


def main():
    args = parse_args()
    try:
        lines, rules = check(args)
    except Unmeasured as fault:
        lines, rules = [f"Spare cells of {args.def_file}", ""], [("input", False, [str(fault)])]
    except (OSError, ValueError, KeyError, IndexError) as fault:
        lines, rules = [f"Spare cells of {args.def_file}", ""], [("input", False, [f"{type(fault).__name__}: {fault}"])]

    lines.append("6. Rules")
    lines.append("")
    for name, passed, detail in rules:
        verdict = "PASS" if passed else ("NOT RUN" if passed is None else "FAIL")
        lines.append(f"  {verdict:<7} {name:<10} {detail[0]}")
        for more in detail[1:]:
            lines.append(f"  {'':<7} {'':<10} {more}")
    failed = [name for name, passed, _ in rules if passed is False]
    lines.append("")
    lines.append(f"spare check: {'FAIL (' + ' '.join(failed) + ')' if failed else 'PASS'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
