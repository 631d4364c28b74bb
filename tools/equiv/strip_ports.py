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
    parser.add_argument("--names", help="file of instance names, each line OLD NEW, that the copy "
                        "gives the RTL's names, such as a spare flop wired in by a metal change")
    parser.add_argument("--master", nargs=2, metavar=("INSTANCE", "MASTER"),
                        help="give one instance another master with the same pins")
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

    if args.names:
        rename(lines, header_end + 1, body_end, args.names)

    # Deliberate faults for the check's own test
    if args.master:
        swap_master(lines, header_end + 1, body_end, *args.master)
    if args.swap_gate:
        swap_gate(lines, header_end + 1, body_end, ports, args.swap_gate)

    with open(args.output, "w") as target:
        target.writelines(lines[:top_line])
        target.write(new_header if new_header.endswith("\n") else new_header + "\n")
        target.writelines(lines[header_end + 1:])

    print(f"strip_ports: {args.top}: {len(ports)} ports made internal, {len(kept)} kept")


# Each listed instance must occur exactly once, as an instance name, and
# the new name must be free, so that a stale list stops the run
def rename(lines, first, last, path):
    pairs = []
    for number, text in enumerate(open(path), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"strip_ports: {path} line {number}: expected OLD NEW")
        pairs.append(words)
    if not pairs:
        sys.exit(f"strip_ports: {path} names no instance")
    for old, new in pairs:
        instance = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(old)) + r"(\s*\()")
        hits = [number for number in range(first, last) if instance.match(lines[number])]
        taken = re.compile(r"^\s*\w+\s+" + re.escape(verilog_name(new)) + r"\s*\(")
        if len(hits) != 1:
            sys.exit(f"strip_ports: {old} is the name of {len(hits)} instances, not one")
        if any(taken.match(lines[number]) for number in range(first, last)):
            sys.exit(f"strip_ports: {new} is already an instance")
        lines[hits[0]] = instance.sub(lambda match: match.group(1) + verilog_name(new) + match.group(2), lines[hits[0]])
        print(f"strip_ports: instance {old} named {new}")


def swap_master(lines, first, last, name, master):
    instance = re.compile(r"^(\s*)(\w+)(\s+" + re.escape(verilog_name(name)) + r"\s*\()")
    hits = [number for number in range(first, last) if instance.match(lines[number])]
    if len(hits) != 1:
        sys.exit(f"strip_ports: {name} is the name of {len(hits)} instances, not one")
    old = instance.match(lines[hits[0]]).group(2)
    lines[hits[0]] = instance.sub(lambda match: match.group(1) + master + match.group(3), lines[hits[0]])
    print(f"strip_ports: instance {name} made {master}, was {old}")


# A plain identifier stays as it is; any other is escaped and ends in a blank
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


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
