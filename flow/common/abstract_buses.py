import re
import sys

# write_timing_model and write_abstract_lef escape the brackets of bus bits
# and write each bit as a plain pin, which a bus port in the parent netlist
# cannot connect to. the LEF gets plain bit names and the Liberty gets bus
# groups.


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def group_buses(text):
    text = text.replace("\\[", "[").replace("\\]", "]")
    # a netlist with bus ports gets bus groups from write_timing_model itself
    if re.search(r"\n\s*bus\(", text):
        return text
    cell = re.search(r'cell\s*\("?[\w$]+"?\)\s*\{', text)
    body_start = cell.end()
    body_end = block_end(text, cell.end() - 1) - 1

    pieces = []
    buses = {}
    position = body_start
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\)\s*\{', text[body_start:body_end]):
        start = body_start + match.start()
        if start < position:
            continue
        end = block_end(text, body_start + match.end() - 1)
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", match.group(2))
        if bit:
            pieces.append(text[position:start])
            name = bit.group(1)
            if name not in buses:
                buses[name] = []
                pieces.append(("bus", name))
            direction = re.search(r"direction\s*:\s*(\w+)", text[start:end]).group(1)
            buses[name].append((int(bit.group(2)), direction, text[start:end]))
            position = end
    pieces.append(text[position:body_end])

    body = []
    for piece in pieces:
        if isinstance(piece, tuple):
            bits = sorted(buses[piece[1]], key=lambda item: item[0])
            body.append(f'\n    bus("{piece[1]}") {{\n      bus_type : bus_{piece[1]};\n'
                        f"      direction : {bits[0][1]};")
            body.extend(item[2].replace("\n", "\n  ") for item in bits)
            body.append("\n    }")
        else:
            body.append(piece)

    types = []
    for name, bits in buses.items():
        indices = [item[0] for item in bits]
        types.append(f"  type (bus_{name}) {{\n    base_type : array;\n    data_type : bit;\n"
                     f"    bit_width : {len(indices)};\n    bit_from : {max(indices)};\n"
                     f"    bit_to : {min(indices)};\n    downto : true;\n  }}\n")
    return text[:cell.start()] + "".join(types) + "\n  " + text[cell.start():body_start] + \
        "".join(body) + text[body_end:]


for path in sys.argv[1:]:
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".lib"):
        text = group_buses(text)
    else:
        text = text.replace("\\[", "[").replace("\\]", "]")
    with open(path, "w") as handle:
        handle.write(text)
