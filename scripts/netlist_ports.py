#!/usr/bin/env python3
# usage: netlist_ports.py INPUT.v OUTPUT.v
#
# Bit-blasted ports (\\name[3]) are joined into vectors, and cell and net
# names stay as they are, so that instance paths in a simulation match the
# netlist that timing and power read.
import re
import sys

BIT_PORT = re.compile(r"\\([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]")


def rewrite_module(header, body):
    match = re.match(r"module\s+(\S+)\s*\((.*)\)\s*;", header, re.S)
    name, port_text = match.group(1), match.group(2)
    ports = [item.strip() for item in port_text.replace("\n", " ").split(",") if item.strip()]
    if not any(BIT_PORT.fullmatch(port) for port in ports):
        return header + body

    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\\\S+|\S+)\s*;\s*$")
    kept = []
    for line in body.split("\n"):
        found = declaration.match(line)
        if found and BIT_PORT.fullmatch(found.group(2)):
            directions[found.group(2)] = found.group(1)
            continue
        kept.append(line)

    order = []
    widths = {}
    bits = []
    for port in ports:
        found = BIT_PORT.fullmatch(port)
        base = found.group(1) if found else port
        if base not in order:
            order.append(base)
        if found:
            widths[base] = max(widths.get(base, 0), int(found.group(2)) + 1)
            bits.append((base, int(found.group(2)), directions.get(port)))
    if any(direction is None for _, _, direction in bits):
        raise ValueError(f"module {name}: a port bit has no direction")

    vector_direction = {}
    for base, _, direction in bits:
        vector_direction[base] = direction
    lines = [f"module {name}({', '.join(order)});"]
    for base in order:
        if base in widths:
            lines.append(f"  {vector_direction[base]} [{widths[base] - 1}:0] {base};")
    declared = "\n".join(lines) + "\n"
    assigns = []
    for base, index, direction in bits:
        if direction == "input":
            assigns.append(f"  assign \\{base}[{index}] = {base}[{index}];")
        else:
            assigns.append(f"  assign {base}[{index}] = \\{base}[{index}] ;")
    text = "\n".join(kept)
    cut = text.rfind("endmodule")
    return declared + text[:cut] + "\n".join(assigns) + "\n" + text[cut:]


def main():
    if len(sys.argv) != 3:
        print("usage: netlist_ports.py INPUT.v OUTPUT.v")
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    pieces = re.split(r"(?m)^(module\s[^;]*;)", text)
    output = [pieces[0]]
    for position in range(1, len(pieces), 2):
        output.append(rewrite_module(pieces[position], pieces[position + 1]))
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
