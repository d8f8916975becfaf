#!/usr/bin/env python3
# usage: eco_cones.py FROZEN_SYNTH.v CHANGED_SYNTH.v LIB_DIR OUT.tcl
import glob
import random
import re
import sys

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def liberty(lib_dir):
    outputs = {}
    functions = {}
    for path in glob.glob(f"{lib_dir}/*.lib"):
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if cell and pin and match:
                functions[(cell, pin)] = python_function(match.group(1))
    return outputs, functions


# liberty's boolean syntax as a python expression on bit-parallel words
def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text, "<liberty>", "eval")


class Netlist:
    def __init__(self, path, outputs, functions):
        text = open(path).read()
        module = re.search(r"(?ms)^module\s+pcc_top\s*\(.*?^endmodule", text).group(0)
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", module, re.M):
            for name in names.split(","):
                self.inputs.add(name.strip())
        self.cells = {}
        self.driver = {}
        self.blackbox_pins = {}
        for master, name, body in CELL.findall(module):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net for pin, net in PIN.findall(body)}
            name = name.lstrip("\\")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    bit_pin = f"{pin}[{len(bits) - 1 - index}]" if net.startswith("{") else pin
                    if master in outputs and pin in outputs[master]:
                        self.driver[bit] = (name, bit_pin)
                    elif master not in outputs:
                        self.blackbox_pins.setdefault(bit, (name, bit_pin))
        self.outputs = outputs
        self.functions = functions
        self.memo = {}
        self.values = {}
        self.unnamed = sorted((name for name, (master, pins) in self.cells.items()
                               if master.startswith(("DFF", "SDF")) and re.fullmatch(r"_\d+_", name)),
                              key=lambda name: int(name.strip("_")))

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def register_name(self, name):
        # unnamed registers (recoded state machines) pair up in the order
        # that synthesis numbered them
        if name in self.unnamed:
            return f"unnamed{self.unnamed.index(name)}"
        return name.split("$")[0]

    def leaf(self, net):
        if net.startswith(("1'", "2'")):
            return ("const", net)
        base = re.sub(r"\[\d+\]$", "", net)
        if net in self.inputs or base in self.inputs:
            return ("port", net)
        if net not in self.driver:
            # a partition's output, whose view synthesis does not read
            if net in self.blackbox_pins:
                return ("macro",) + self.blackbox_pins[net]
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.is_register(name):
            return ("register", self.register_name(name), name, pin)
        if master not in self.outputs or master.startswith(("fakeram", "pcc_")):
            return ("macro", name, pin)
        if master.startswith(("TIEHI", "TIELO")):
            return ("const", master[:5])
        return None

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "undriven":
                raise SystemExit(f"FAIL: net {net} has no driver")
            if leaf[0] == "const":
                result = MASK if leaf[1] in ("TIEHI", "1'h1", "1'b1") else 0
            else:
                key = (leaf[0], leaf[1], leaf[3]) if leaf[0] == "register" else leaf
                result = leaves.setdefault(key, random.getrandbits(WIDTH))
            self.values[net] = result
            return result
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        inputs = {p: self.value(n, leaves) for p, n in pins.items() if p not in self.outputs[master]}
        result = eval(self.functions[(master, pin)], {}, {"v": inputs}) & MASK
        self.values[net] = result
        return result

    def registers(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if self.is_register(name):
                found[self.register_name(name)] = name
        return found

    def clock_of(self, name, leaves):
        net = self.cells[name][1]["CLK"]
        if net in self.driver:
            gate, _ = self.driver[net]
            master, pins = self.cells[gate]
            if master.startswith("ICG"):
                return ("gate", self.value(pins["ENA"], leaves))
        return ("clock", net)

    def cone(self, net, cells):
        if self.leaf(net) is not None:
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.cells[name]
        for pin, source in pins.items():
            if pin not in self.outputs[master]:
                self.cone(source, cells)


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    frozen_path, changed_path, lib_dir, out_path = sys.argv[1:5]
    outputs, functions = liberty(lib_dir)
    frozen = Netlist(frozen_path, outputs, functions)
    changed = Netlist(changed_path, outputs, functions)
    frozen_registers = frozen.registers()
    changed_registers = changed.registers()

    # registers whose next state or clock enable differ
    # next states compared on 16,384 random vectors over shared leaves
    random.seed(1)
    leaves = {}
    new, data, clocked = [], [], []
    for register, name in sorted(changed_registers.items()):
        if register not in frozen_registers:
            new.append(register)
            continue
        old = frozen_registers[register]
        if changed.value(changed.cells[name][1]["D"], leaves) != frozen.value(frozen.cells[old][1]["D"], leaves):
            data.append(register)
        if changed.clock_of(name, leaves) != frozen.clock_of(old, leaves):
            clocked.append(register)
    gone = sorted(set(frozen_registers) - set(changed_registers))
    if gone:
        print(f"FAIL: registers removed by the change: {' '.join(gone)}")
        return 1

    # cones to copy: data inputs of new and changed registers, and the
    # enable of every clock gate that a new or re-clocked register sits on
    cells = set()
    gates = {}
    for register in new + data:
        name = changed_registers[register]
        changed.cone(changed.cells[name][1]["D"], cells)
    for register in new + clocked:
        name = changed_registers[register]
        net = changed.cells[name][1]["CLK"]
        if net in changed.driver and changed.cells[changed.driver[net][0]][0].startswith("ICG"):
            gate = changed.driver[net][0]
            gates.setdefault(gate, []).append(register)
            changed.cone(changed.cells[gate][1]["ENA"], cells)

    # boundary of the copied cones on the frozen design
    boundary = {}
    for name in cells | set(gates) | {changed_registers[r] for r in new}:
        master, pins = changed.cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            leaf = changed.leaf(net)
            if leaf is not None:
                boundary[net] = leaf

    with open(out_path, "w") as handle:
        handle.write(f"# written by flow/common/eco_cones.py from {changed_path}\n")
        handle.write(f"set eco_new_registers {tcl_list(new)}\n")
        handle.write(f"set eco_data_registers {tcl_list(data)}\n")
        handle.write(f"set eco_clocked_registers {tcl_list(clocked)}\n")
        handle.write("set eco_registers [dict create]\n")
        handle.write("set eco_synth_names [dict create]\n")
        for register in sorted(set(new + data + clocked)):
            name = changed_registers[register]
            master, pins = changed.cells[name]
            handle.write(f"dict set eco_registers {{{register}}} {{{master} {{{pins['D']}}} {{{pins['CLK']}}} {{{pins['QN']}}}}}\n")
            handle.write(f"dict set eco_synth_names {{{register}}} {{{{{name}}}}}\n")
        handle.write("set eco_cells [dict create]\n")
        for name in sorted(cells | set(gates)):
            master, pins = changed.cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"dict set eco_cells {{{name}}} {{{master} {{{connections}}}}}\n")
        handle.write("set eco_gates [dict create]\n")
        handle.write("set eco_gate_outputs [dict create]\n")
        for gate, registers in sorted(gates.items()):
            handle.write(f"dict set eco_gates {{{gate}}} {tcl_list(registers)}\n")
            handle.write(f"dict set eco_gate_outputs {{{changed.cells[gate][1]['GCLK']}}} {{{gate}}}\n")
        handle.write("set eco_boundary [dict create]\n")
        for net, leaf in sorted(boundary.items()):
            handle.write(f"dict set eco_boundary {{{net}}} {{{' '.join('{' + str(x) + '}' for x in leaf)}}}\n")

    print(f"eco cones: {len(new)} new registers, {len(data)} with a new data cone, "
          f"{len(clocked)} re-clocked, {len(gates)} clock gates, {len(cells)} cone cells, "
          f"{len(boundary)} boundary nets")
    print("new: " + " ".join(new))
    print("data: " + " ".join(data))
    print("clocked: " + " ".join(clocked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
