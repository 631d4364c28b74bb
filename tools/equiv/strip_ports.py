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
    parser.add_argument("--swap-cell", nargs=2, metavar=("CELL", "OTHER"),
                        help="give the first instance of CELL the master OTHER")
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
    if args.swap_cell:
        cell, other = args.swap_cell
        instance = re.compile(rf"^(\s*){re.escape(cell)}(\s)")
        for number in range(header_end + 1, body_end):
            if instance.match(lines[number]):
                lines[number] = instance.sub(rf"\g<1>{other}\g<2>", lines[number], count=1)
                print(f"strip_ports: line {number + 1}: {cell} made {other}: {lines[number].strip()}")
                break
        else:
            sys.exit(f"strip_ports: no instance of {cell}")

    with open(args.output, "w") as target:
        target.writelines(lines[:top_line])
        target.write(new_header if new_header.endswith("\n") else new_header + "\n")
        target.writelines(lines[header_end + 1:])

    print(f"strip_ports: {args.top}: {len(ports)} ports made internal, {len(kept)} kept")


if __name__ == "__main__":
    main()
