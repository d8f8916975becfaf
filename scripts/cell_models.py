#!/usr/bin/env python3
# usage: cell_models.py OUTPUT_DIR
import glob
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GLOBS = ["asap7sc7p5t_*_RVT_TT_*.lib", "asap7sc7p5t_*_RVT_TT_*.lib.gz"]
VT_SUFFIXES = ["R", "L", "SL"]
LEF_GLOB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_*_R_1x_*.lef")
MACRO_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39"]


def open_lib(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    cells = {}
    cell = None
    group = None
    depth = 0
    with open_lib(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"name": match.group(1), "pins": [], "functions": {}, "ff": None,
                        "latch": None, "icg": None}
                cells[cell["name"]] = cell
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match and depth == 2:
                    group = {"pin": match.group(1)}
                    cell["pins"].append([match.group(1), None])
                match = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", text)
                if match and depth == 2:
                    group = {"kind": match.group(1), "state": match.group(2), "inverse": match.group(3)}
                    cell[match.group(1)] = group
                if re.match(r"clock_gating_integrated_cell\s*:", text) and depth == 2:
                    cell["icg"] = text.split(":")[1].strip(" ;\"")
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match and depth == 3 and group is not None:
                    key, value = match.group(1), match.group(2).strip()
                    if "pin" in group:
                        if key == "direction":
                            cell["pins"][-1][1] = value
                        elif key == "function":
                            cell["functions"][group["pin"]] = value
                    else:
                        group[key] = value
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None
    return cells


def expression(function):
    # Liberty: ! not, * or space and, + or | or, ^ xor, A' not
    text = function.replace("'", "_INV_")
    text = re.sub(r"(\w+)_INV_", r"(!\1)", text)
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text)
    text = text.replace("*", "&").replace("+", "|").replace("!", "~")
    return text


def model(cell, name):
    ports = [pin for pin, direction in cell["pins"] if direction in ("input", "output")]
    outputs = [pin for pin, direction in cell["pins"] if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"] if direction == "input"]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin};")
    state = cell["ff"] or cell["latch"]
    if cell["icg"]:
        # latch on the low clock phase, gate on the high one
        enable_pins = [pin for pin in inputs if pin != "CLK"]
        lines.append("  reg IQ;")
        lines.append(f"  always @(CLK or {' or '.join(enable_pins)}) if (!CLK) IQ = {' | '.join(enable_pins)};")
        lines.append(f"  assign {outputs[0]} = CLK & IQ;")
    elif state is not None:
        variable = state["state"]
        inverse = state["inverse"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {inverse} = ~{variable};")
        clear = state.get("clear")
        preset = state.get("preset")
        asynchronous = []
        if clear:
            lines.append(f"  wire clear_active = {expression(clear)};")
            asynchronous.append(("clear_active", "1'b0"))
        if preset:
            lines.append(f"  wire preset_active = {expression(preset)};")
            asynchronous.append(("preset_active", "1'b1"))
        if cell["ff"]:
            clock = state["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!").strip("() ")
            events = [f"{edge} {clock}"] + [f"posedge {signal}" for signal, _ in asynchronous]
            body = f"{variable} <= {expression(state['next_state'])};"
            for signal, value in reversed(asynchronous):
                body = f"if ({signal}) {variable} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            enable = expression(state["enable"])
            sensitivity = " or ".join(inputs)
            body = f"if ({enable}) {variable} = {expression(state['data_in'])};"
            for signal, value in reversed(asynchronous):
                body = f"if ({signal}) {variable} = {value}; else {body}"
            lines.append(f"  always @({sensitivity}) {body}")
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(cell['functions'][pin])};")
    else:
        for pin in outputs:
            function = cell["functions"].get(pin)
            if function is None:
                return None
            value = f"1'b{function}" if function in ("0", "1") else expression(function)
            lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# With +fill_memories each macro starts from a known pattern, counts its
# enabled clock edges and reports at the end whether its contents changed.
MEMORY_PROBE = """
   integer accesses = 0;
   integer changed;
   integer k;
   reg [BITS-1:0] expected;
   initial begin
      if ($test$plusargs("fill_memories"))
         for (k = 0; k < WORD_DEPTH; k = k + 1)
            mem[k] = {8{k[15:0] ^ 16'h5a3c}};
   end
   always @(posedge clk)
      if (ce_in !== 1'b0)
         accesses = accesses + 1;
   final begin
      if ($test$plusargs("fill_memories")) begin
         changed = 0;
         for (k = 0; k < WORD_DEPTH; k = k + 1) begin
            expected = {8{k[15:0] ^ 16'h5a3c}};
            if (mem[k] !== expected)
               changed = changed + 1;
         end
         $display("MEMORY %m accesses=%0d changed_words=%0d", accesses, changed);
      end
   end
"""


def macro_models():
    # Icarus cannot parse the kit's specify paths, and the kit model ORs a
    # write into the old word. The copy drops the first and writes the word.
    text = []
    for name in MACROS:
        with open(os.path.join(MACRO_DIR, name + ".v")) as handle:
            source = handle.read()
        source = re.sub(r"\n\s*specify.*?endspecify", "", source, flags=re.S)
        fixed = source.replace("(wd_in) | (mem[addr_in])", "wd_in")
        if fixed == source:
            raise ValueError(f"{name}: write statement not found")
        cut = fixed.rfind("endmodule")
        text.append(fixed[:cut] + MEMORY_PROBE + fixed[cut:])
    return "\n".join(text)


# an unchanged model keeps its time stamp, so that simulations are not rebuilt
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) != 2:
        print("usage: cell_models.py OUTPUT_DIR")
        return 2
    output_dir = sys.argv[1]
    paths = sorted(set(path for pattern in LIB_GLOBS for path in glob.glob(os.path.join(LIB_DIR, pattern))))
    cells = {}
    for path in paths:
        cells.update(read_cells(path))
    if len(cells) < 150:
        print(f"CELL MODELS FAIL: only {len(cells)} cells read from {LIB_DIR}")
        return 1
    text = ["`timescale 1ns / 1ps", ""]
    written = 0
    for name in sorted(cells):
        base = re.sub(r"_R$", "", name)
        for suffix in VT_SUFFIXES:
            code = model(cells[name], f"{base}_{suffix}")
            if code is None:
                continue
            text.append(code)
            written += 1
    # taps, fillers and decaps have no Liberty view and no function
    for path in glob.glob(LEF_GLOB):
        with open(path) as handle:
            for name in re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M):
                if name not in cells:
                    base = re.sub(r"_R$", "", name)
                    for suffix in VT_SUFFIXES:
                        text.append(f"module {base}_{suffix} ();\nendmodule\n")
                        written += 1

    os.makedirs(output_dir, exist_ok=True)
    write_if_changed(os.path.join(output_dir, "asap7_cells.v"), "\n".join(text))
    write_if_changed(os.path.join(output_dir, "fakeram.v"), "`timescale 1ns / 1ps\n\n" + macro_models())
    print(f"cell models: {written} modules from {len(paths)} Liberty files, {len(MACROS)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
