#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Netlist copy with chosen output ports made internal
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--swap-gate", nargs=2, metavar=("KIND", "OTHER"),
                        help="give the first KIND gate that drives an output "
                             "port the master OTHER of the same size and Vt")
    args = parser.parse_args()

    ports = set(args.port)
    header_start = re.compile(r"^\s*module\s+(\\\S+\s|\w+)")
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(\\\S+\s|\w+)\s*;\s*$")

    with open(args.netlist) as source:
        lines = source.readlines()

    # Top module's port list
    top_line = None
    for number, line in enumerate(lines):
        match = header_start.match(line)
        if match and match.group(1).strip() == args.top:
            top_line = number
            break
    if top_line is None:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")

    header_end = top_line
    while ";" not in lines[header_end]:
        header_end += 1
    header = "".join(lines[top_line:header_end + 1])
    opening = header.index("(")
    closing = header.rindex(")")
    names = [name.strip() for name in header[opening + 1:closing].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"strip_ports: {args.top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    new_header = header[:opening + 1] + ",\n    ".join(kept) + header[closing:]

    # Output declarations become wires, so the drivers stay connected
    changed = set()
    body_end = top_line
    while not lines[body_end].strip().startswith("endmodule"):
        body_end += 1
    for number in range(header_end + 1, body_end):
        match = declaration.match(lines[number])
        if match and match.group(3).strip() in ports:
            lines[number] = f"{match.group(1)}wire{match.group(2)}{match.group(3).strip()};\n"
            changed.add(match.group(3).strip())
    if changed != ports:
        sys.exit(f"strip_ports: no output declaration for {' '.join(sorted(ports - changed))}")

    # Deliberate fault for the check's own test
    if args.swap_gate:
        swap_gate(lines, header_end + 1, body_end, ports, args.swap_gate)

    with open(args.output, "w") as target:
        target.writelines(lines[:top_line])
        target.write(new_header if new_header.endswith("\n") else new_header + "\n")
        target.writelines(lines[header_end + 1:])

    print(f"strip_ports: {args.top}: {len(ports)} ports made internal, {len(kept)} kept")


# A gate that reaches an output port through buffers and inverters alone
# shows its change at the port, so the check can answer with a difference
# instead of running out of time on a fault deep in the state.
def swap_gate(lines, first, last, removed, swap):
    kind, other = swap
    master = re.compile(rf"^{re.escape(kind)}(x\w+_ASAP7_75t_\w+)$")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    output_port = re.compile(r"^\s*output\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+\s|\w+)\s*;")
    alias = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;")

    outputs = []
    drivers = {}
    aliases = {}
    number = first
    while number < last:
        line = lines[number]
        match = output_port.match(line)
        if match:
            name = match.group(4).strip()
            if name not in removed:
                if match.group(1):
                    high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                    outputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    outputs.append(name)
        match = alias.match(line)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
        end = number
        if re.match(r"^\s*\w+\s+(\\\S+\s|\w+)\s*\(", line) and not re.match(r"^\s*(module|input|output|wire|assign)\b", line):
            while ";" not in lines[end]:
                end += 1
            match = statement.match("".join(lines[number:end + 1]))
            if match:
                pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
                if "Y" in pins:
                    drivers[pins["Y"]] = (number, match.group(1), pins.get("A"))
        number = end + 1

    for port in outputs:
        net = aliases.get(port, port)
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            number, cell, source = drivers[net]
            found = master.match(cell)
            if found:
                new_cell = other + found.group(1)
                lines[number] = lines[number].replace(cell, new_cell, 1)
                print(f"strip_ports: netlist line {number + 1}: {cell} made {new_cell}, "
                      f"seen at {port}: {lines[number].strip()}")
                return
            if not re.match(r"^(BUF|INV|HB)", cell) or source is None:
                break
            net = source
    sys.exit(f"strip_ports: no {kind} gate drives an output port")


if __name__ == "__main__":
    main()
