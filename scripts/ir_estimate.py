#!/usr/bin/env python3
# ============================================================================
# ir_estimate.py
# Static IR drop estimate of the floorplan's grid
# ============================================================================
"""Estimate the static IR drop of each rail from a floorplan DEF.

The supply straps of the DEF are drawn onto a grid of 1 um cells as sheet
conductances, horizontal layers in x and vertical layers in y, averaged over
the widest strap pitch. The standard-cell current is spread evenly over the
rows, each macro's current over its outline, and each bump pad holds its rail
at the supply. A conjugate-gradient solve gives the drop across the mesh. The
drop through the via stacks down to the rails, and along the rails between
M5 straps, is added as the mean current per cut and an end-fed rail.

Exit status 0: every rail within the limit. 1: a rail over it. 2: the input
could not be measured.
"""

import argparse
import re
import sys

import numpy as np

# Sheet resistance in ohm/sq, from the kit's extraction rules at minimum width.
# M8 and M9 are rounded up to 0.4, the sign-off figure for the thin top metal.
SHEET_OHMS = {
    "M1": 0.56, "M2": 0.54, "M3": 0.56, "M4": 0.43, "M5": 0.46,
    "M6": 0.38, "M7": 0.40, "M8": 0.40, "M9": 0.40,
}
HORIZONTAL = {"M1", "M2", "M4", "M6", "M8"}

# Resistance of one via cut in ohm, from the platform's RC settings
CUT_OHMS = {
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8,
    "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3,
}

ROW_HEIGHT = 0.27


class Unmeasured(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--bumps", required=True, help="net x y per line, pad centres in um")
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEF files, for their sizes")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="MASTER=mW of each macro")
    parser.add_argument("--cells-mw", type=float, required=True, help="standard-cell power, full load")
    parser.add_argument("--volts", type=float, required=True, help="supply of the power corner")
    parser.add_argument("--pad-um", type=float, default=16.0)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--step-um", type=float, default=1.0)
    parser.add_argument("--report", help="file for the figures")
    return parser.parse_args()


def read_lef_macros(paths):
    """Size of each macro, and the share of its height that each supply net's
    M4 bars cover."""
    sizes, bars = {}, {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    bars[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif pin in ("VDD", "VSS") and layer == "M4" and words[:1] == ["RECT"]:
                    height = float(words[4]) - float(words[2])
                    bars[macro][pin] = bars[macro].get(pin, 0.0) + height
    for macro, nets in bars.items():
        for net in nets:
            nets[net] /= sizes[macro][1]
    return sizes, bars


def read_def(path):
    """Die, rows, macros, supply wires and via placements of a DEF."""
    design = {"units": None, "die": None, "rows": 0, "components": [],
              "vias": {}, "wires": {}, "via_uses": {}}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
            elif head == "ROW":
                count, pitch = float(words[7]), float(words[11])
                x, y = float(words[3]), float(words[4])
                box = design["rows"] or [x, y, x, y]
                design["rows"] = [min(box[0], x), min(box[1], y),
                                  max(box[2], x + count * pitch), max(box[3], y)]
            elif head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and head == "-":
                design["vias"][words[1]] = via_cuts(line)
            elif section == "COMPONENTS" and head == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    design["components"].append(
                        (words[1], words[2], float(place.group(1)), float(place.group(2)), place.group(3)))
            elif section == "SPECIALNETS":
                if head == "-":
                    net = words[1]
                    design["wires"].setdefault(net, [])
                    design["via_uses"].setdefault(net, {})
                match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(.*)", line)
                if net and match:
                    layer, width = match.group(1), float(match.group(2))
                    x1, y1 = float(match.group(3)), float(match.group(4))
                    rest = match.group(5).split()
                    if len(rest) >= 4 and rest[0] == "(":
                        x2 = x1 if rest[1] == "*" else float(rest[1])
                        y2 = y1 if rest[2] == "*" else float(rest[2])
                        design["wires"][net].append((layer, width, x1, y1, x2, y2))
                    elif rest and rest[0] != "(":
                        uses = design["via_uses"][net]
                        uses[rest[0]] = uses.get(rest[0], 0) + 1
    if design["units"] is None or design["die"] is None:
        raise Unmeasured("no UNITS or DIEAREA in the DEF")
    return design


def via_cuts(line):
    """Cut layer and number of cuts of one via definition."""
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", line)
    layers = re.search(r"LAYERS \w+ (V\d) \w+", line)
    if rowcol and layers:
        return layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2))
    cuts = re.findall(r"RECT (V\d) ", line)
    if cuts:
        return cuts[0], len(cuts)
    return None, 0


def overlap(low, high, edges):
    """Length of [low, high] inside each cell between consecutive edges."""
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0.0, None)


def conductance_maps(wires, units, edges_x, edges_y, step, window):
    gx = np.zeros((len(edges_y) - 1, len(edges_x) - 1))
    gy = np.zeros_like(gx)
    for layer, width, x1, y1, x2, y2 in wires:
        if width == 0 or layer not in SHEET_OHMS:
            continue
        half = width / units / 2
        lx, ux = sorted((x1 / units, x2 / units))
        ly, uy = sorted((y1 / units, y2 / units))
        if layer in HORIZONTAL:
            across = overlap(ly - half, uy + half, edges_y) / step
            along = overlap(lx, ux, edges_x) / step
            gx += np.outer(across, along) / SHEET_OHMS[layer]
        else:
            across = overlap(lx - half, ux + half, edges_x) / step
            along = overlap(ly, uy, edges_y) / step
            gy += np.outer(along, across) / SHEET_OHMS[layer]
    # Average across the straps, so each cell sees the mesh's mean sheet
    # Average across the straps, so each cell sees the mesh's mean sheet;
    # the window is cut at the die edge rather than padded with nothing.
    kernel = np.ones(window)

    def mean(values, axis):
        total = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, values)
        count = np.convolve(np.ones(values.shape[axis]), kernel, mode="same")
        return total / (count[:, None] if axis == 0 else count[None, :])

    return mean(gx, 0), mean(gy, 1)


def solve_drop(gx, gy, sink, fixed):
    """Drop below the supply, held at 0 on the pads: conjugate gradients."""
    link_x = 2 * gx[:, :-1] * gx[:, 1:] / np.maximum(gx[:, :-1] + gx[:, 1:], 1e-30)
    link_y = 2 * gy[:-1, :] * gy[1:, :] / np.maximum(gy[:-1, :] + gy[1:, :], 1e-30)
    diagonal = np.zeros_like(sink)
    diagonal[:, :-1] += link_x
    diagonal[:, 1:] += link_x
    diagonal[:-1, :] += link_y
    diagonal[1:, :] += link_y
    # Slivers of a macro's outline over the die margin carry almost nothing
    cut_off = np.argwhere((sink > 0) & (diagonal <= 0))
    if sink[diagonal <= 0].sum() > 1e-3 * sink.sum():
        raise Unmeasured(f"{len(cut_off)} cells of the core, such as cell {tuple(cut_off[0])}, have no supply metal in reach")
    free = ~fixed & (diagonal > 0)

    def apply(drop):
        drop = np.where(free, drop, 0.0)
        out = np.zeros_like(drop)
        flow_x = link_x * (drop[:, :-1] - drop[:, 1:])
        flow_y = link_y * (drop[:-1, :] - drop[1:, :])
        out[:, :-1] += flow_x
        out[:, 1:] -= flow_x
        out[:-1, :] += flow_y
        out[1:, :] -= flow_y
        return np.where(free, out, 0.0)

    inverse = np.where(free, 1.0 / np.maximum(diagonal, 1e-30), 0.0)

    rhs = np.where(free, sink, 0.0)
    drop = np.zeros_like(sink)
    residual = rhs.copy()
    step = inverse * residual
    direction = step.copy()
    rho = np.sum(residual * step)
    target = 1e-10 * np.sqrt(np.sum(rhs * rhs))
    for _ in range(20000):
        product = apply(direction)
        alpha = rho / np.sum(direction * product)
        drop += alpha * direction
        residual -= alpha * product
        if np.sqrt(np.sum(residual * residual)) < target:
            return drop
        step = inverse * residual
        rho_next = np.sum(residual * step)
        direction = step + (rho_next / rho) * direction
        rho = rho_next
    raise Unmeasured("the solve did not converge")


def main():
    args = parse_args()
    design = read_def(args.def_file)
    units = design["units"]
    lx, ly, ux, uy = [value / units for value in design["die"]]
    sizes, bars = read_lef_macros(args.lef)
    macro_mw = {}
    for item in args.macro_mw:
        master, value = item.split("=")
        macro_mw[master] = float(value)

    step = args.step_um
    edges_x = np.arange(lx, ux + step / 2, step)
    edges_y = np.arange(ly, uy + step / 2, step)
    centres_x = (edges_x[:-1] + edges_x[1:]) / 2
    centres_y = (edges_y[:-1] + edges_y[1:]) / 2
    shape = (len(centres_y), len(centres_x))

    # Current sinks: macros on their outlines, cells evenly over the rest
    macro_mask = np.zeros(shape, dtype=bool)
    macro_current = np.zeros(shape)
    macro_bars = {"VDD": np.zeros(shape), "VSS": np.zeros(shape)}
    macro_total = 0.0
    for name, master, x, y, orient in design["components"]:
        if master not in macro_mw:
            continue
        if master not in sizes:
            raise Unmeasured(f"no LEF size for macro {master}")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / units, y / units
        area = np.outer(overlap(y, y + height, edges_y), overlap(x, x + width, edges_x))
        macro_current += area / area.sum() * macro_mw[master] / 1000 / args.volts
        macro_mask |= area > 0.5 * step * step
        for net in macro_bars:
            macro_bars[net] += area / (step * step) * bars[master].get(net, 0.0) / SHEET_OHMS["M4"]
        macro_total += macro_mw[master]
    if macro_mw and macro_total == 0:
        raise Unmeasured("no macro of the given masters is placed")

    if not design["rows"]:
        raise Unmeasured("no rows in the DEF")
    row_lx, row_ly, row_ux, row_uy = [value / units for value in design["rows"]]
    row_uy += ROW_HEIGHT
    rows = np.outer(overlap(row_ly, row_uy, edges_y), overlap(row_lx, row_ux, edges_x)) > 0.5 * step * step
    core = rows & ~macro_mask
    cell_current = np.where(core, 1.0, 0.0)
    cell_current *= args.cells_mw / 1000 / args.volts / cell_current.sum()
    sink = cell_current + macro_current
    total_amps = sink.sum()
    core_area = core.sum() * step * step
    cell_density = args.cells_mw / 1000 / args.volts / core_area

    bumps = {}
    with open(args.bumps) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and not words[0].startswith("#"):
                bumps.setdefault(words[0], []).append((float(words[1]), float(words[2])))

    window = int(round(13.0 / step))
    lines = [f"# IR estimate of {args.def_file}",
             f"supply_v          {args.volts:.3f}",
             f"cells_mw          {args.cells_mw:.1f}",
             f"macros_mw         {macro_total:.1f}",
             f"current_a         {total_amps:.4f}"]
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        wires = design["wires"].get(net)
        if not wires:
            raise Unmeasured(f"no supply wires of {net} in the DEF")
        if not bumps.get(net):
            raise Unmeasured(f"no bumps of {net}")
        gx, gy = conductance_maps(wires, units, edges_x, edges_y, step, window)
        gx += macro_bars[net]
        fixed = np.zeros(shape, dtype=bool)
        half = args.pad_um / 2
        for x, y in bumps[net]:
            fixed |= np.outer(np.abs(centres_y - y) <= half, np.abs(centres_x - x) <= half)
        mesh = solve_drop(gx, gy, sink, fixed)
        mesh = np.where(core | macro_mask, mesh, 0.0)

        # Via stacks: mean current per cut of each cut layer. Layers above the
        # macro pins carry all current, those below M5 the cells' alone.
        cuts = {}
        for via, count in design["via_uses"][net].items():
            layer, per_via = design["vias"].get(via, (None, 0))
            if layer is None:
                match = re.match(r"VIA(\d)(\d)", via)
                layer, per_via = (f"V{match.group(1)}", 2) if match else (None, 0)
            if layer:
                cuts[layer] = cuts.get(layer, 0) + count * per_via
        stack = 0.0
        for layer in ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"):
            if not cuts.get(layer):
                raise Unmeasured(f"no {layer} cuts on {net}")
            amps = cell_density * core_area if layer in ("V1", "V2", "V3") else total_amps
            stack += amps / cuts[layer] * CUT_OHMS[layer]

        # Rails between M5 straps, fed from both ends
        m5 = sorted({round(x1 / units, 3) for layer, width, x1, y1, x2, y2 in wires
                     if layer == "M5" and width > 0})
        if len(m5) < 2:
            raise Unmeasured(f"no M5 straps on {net}")
        pitch = float(np.median(np.diff(m5)))
        rail_ohm_per_um = 1 / (0.018 / SHEET_OHMS["M1"] + 0.018 / SHEET_OHMS["M2"])
        rail = cell_density * ROW_HEIGHT * rail_ohm_per_um * pitch ** 2 / 8

        worst = float(mesh.max()) + stack + rail
        pct = 100 * worst / args.volts
        worst_pct = max(worst_pct, pct)
        at = np.unravel_index(np.argmax(mesh), shape)
        lines += [f"{net}_mesh_mv       {1000 * mesh.max():.2f} at ({centres_x[at[1]]:.0f}, {centres_y[at[0]]:.0f}) um",
                  f"{net}_stack_mv      {1000 * stack:.2f}",
                  f"{net}_rail_mv       {1000 * rail:.2f} (M5 pitch {pitch:.2f} um)",
                  f"{net}_drop_pct      {pct:.2f}"]
    verdict = "pass" if worst_pct <= args.limit_pct else "fail"
    lines.append(f"ir_estimate_pct   {worst_pct:.2f} (limit {args.limit_pct:.2f}) {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unmeasured, OSError, ValueError) as error:
        print(f"ir_estimate: cannot measure: {error}", file=sys.stderr)
        sys.exit(2)
