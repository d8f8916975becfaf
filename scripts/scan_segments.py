#!/usr/bin/env python3
# usage: scan_segments.py [--selftest-bad] TOP.v CLUSTER.v
import argparse
import re
import sys

CHAINS = {"pcc_top": 9, "pcc_cluster": 8}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
STEP_LIMIT = 100000


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.inputs = set()


def read_modules(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    modules = {}
    position = 0

    def expect(text):
        nonlocal position
        if tokens[position] != text:
            raise TraceError(f"{path}: '{text}' expected, '{tokens[position]}' found")
        position += 1

    def until(text):
        nonlocal position
        start = position
        while tokens[position] != text:
            position += 1
        position += 1
        return tokens[start:position - 1]

    def bits_of(expression, module):
        bits = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{},":
                index += 1
                continue
            name = token.lstrip("\\")
            if index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
                bits.append(f"{name}[{expression[index + 2]}]")
                index += 4
            elif name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            else:
                bits.append(name)
                index += 1
        return bits

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1].lstrip("\\"))
        position += 2
        until(";")
        pending = []
        while tokens[position] != "endmodule":
            word = tokens[position]
            position += 1
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                statement = until(";")
                width = None
                if statement and statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
            elif word == "assign":
                statement = until(";")
                split = statement.index("=")
                pending.append((statement[:split], statement[split + 1:]))
            else:
                master = word.lstrip("\\")
                if tokens[position] == "#":
                    position += 1
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position].lstrip("\\")
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    start = position
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    pins[pin] = tokens[start:position - 1]
                position += 1
                expect(";")
                module.instances[name] = (master, pins)
        position += 1
        for name, direction in module.directions.items():
            if direction == "input":
                module.inputs.update(port_bits(module, name) if name in module.widths else [name])
        for left, right in pending:
            for target, source in zip(bits_of(left, module), bits_of(right, module)):
                module.aliases[target] = source
        for name, (master, pins) in module.instances.items():
            module.instances[name] = (master, {pin: bits_of(expression, module) for pin, expression in pins.items()})
        modules[module.name] = module
    return modules


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]$")
    bits = [port for port in module.directions if pattern.match(port)]
    if bits:
        return sorted(bits, key=lambda port: int(pattern.match(port).group(1)))
    return [name] if name in module.directions else []


# a bus pin bound to a concatenation takes its bits from the most significant
def connect(modules, module):
    for name, (master, pins) in module.instances.items():
        block = modules.get(master)
        connections = {}
        for pin, bits in pins.items():
            if block is not None and pin in block.widths:
                for port, bit in zip(reversed(port_bits(block, pin)), bits):
                    connections[port] = bit
            elif len(bits) == 1:
                connections[pin] = bits[0]
        module.instances[name] = (master, connections)
        for pin, net in connections.items():
            if block is not None:
                base = pin.split("[")[0]
                output = block.directions.get(base, block.directions.get(pin)) == "output"
            else:
                output = pin in CELL_OUTPUTS
            if output:
                module.drivers[net] = (name, pin)


def resolve(module, net):
    for _ in range(64):
        if net not in module.aliases:
            return net
        net = module.aliases[net]
    raise TraceError(f"{module.name}: assignments around {net} form a loop")


def describe(module, net):
    loads = []
    for name, (master, pins) in module.instances.items():
        for pin, other in pins.items():
            if other == net:
                loads.append(f"{name}/{pin}")
    return f"{module.name} net {net} (pins {', '.join(loads[:3]) or 'none'})"


# back from an output net to an input port, through scan flops, buffers and
# the block's chains; the steps come in shift order
def trace(module, net, block=None, block_chains=None):
    steps = []
    seen = set()
    for _ in range(STEP_LIMIT):
        net = resolve(module, net)
        if net in module.inputs:
            steps.reverse()
            return steps, net
        if net not in module.drivers:
            raise TraceError(f"{describe(module, net)} has no driver")
        name, pin = module.drivers[net]
        if name in seen:
            raise TraceError(f"{module.name}: the chain passes {name} twice")
        seen.add(name)
        master, pins = module.instances[name]
        if SCAN_FLOP.match(master) and pin in ("Q", "QN"):
            steps.append(("flop", name))
            net = pins.get("SI")
        elif BUFFER.match(master) and pin == "Y":
            net = pins.get("A")
        elif block is not None and master == block.name and pin.startswith("scan_out["):
            chain = int(pin[len("scan_out["):-1])
            steps.append(("block", name, chain))
            net = pins.get(block_chains[chain]["input"])
        else:
            raise TraceError(f"{describe(module, net)} is driven by {master} {name} pin {pin}")
        if net is None:
            raise TraceError(f"{module.name}: {master} {name} has its chain input unconnected")
    raise TraceError(f"{module.name}: no input port within {STEP_LIMIT} cells")


def clock_port(module, net, cache):
    start = net
    if start in cache:
        return cache[start]
    for _ in range(64):
        if net is None:
            net = "unconnected"
            break
        net = resolve(module, net)
        if net in module.inputs:
            break
        if net not in module.drivers:
            net = f"undriven {net}"
            break
        name, _ = module.drivers[net]
        master, pins = module.instances[name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif BUFFER.match(master):
            net = pins.get("A")
        else:
            net = f"{master} {name}"
            break
    cache[start] = net
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's hand-off netlist, logic or physical")
    parser.add_argument("cluster", help="the cluster's hand-off netlist")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="cut the shift input of one top scan flop as read; the trace must fail")
    options = parser.parse_args()

    failures = []
    try:
        modules = {}
        for path in (options.cluster, options.top):
            found = read_modules(path)
            if not found:
                raise TraceError(f"{path}: no module read")
            modules.update(found)
        for name in CHAINS:
            if name not in modules:
                raise TraceError(f"module {name} not found in {options.top} or {options.cluster}")
        cluster, top = modules["pcc_cluster"], modules["pcc_top"]
        connect(modules, cluster)
        connect(modules, top)

        if options.selftest_bad:
            victim = sorted(name for name, (master, _) in top.instances.items() if SCAN_FLOP.match(master))[0]
            top.instances[victim][1]["SI"] = "1'b0"
            print(f"self-test: SI of {victim} tied to 1'b0")

        for name, module in (("pcc_cluster", cluster), ("pcc_top", top)):
            inputs, outputs = port_bits(module, "scan_in"), port_bits(module, "scan_out")
            if len(inputs) != CHAINS[name] or len(outputs) != CHAINS[name]:
                raise TraceError(f"{name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs, "
                                 f"not {CHAINS[name]}")

        cluster_clocks = {}
        cluster_chains = {}
        for chain in range(CHAINS["pcc_cluster"]):
            try:
                steps, port = trace(cluster, f"scan_out[{chain}]")
            except TraceError as error:
                failures.append(f"cluster chain {chain}: {error}")
                continue
            if port != f"scan_in[{chain}]":
                failures.append(f"cluster chain {chain}: scan_out[{chain}] traces back to {port}")
                continue
            flops = [step[1] for step in steps]
            clocks = {clock_port(cluster, cluster.instances[flop][1].get("CLK", ""), cluster_clocks) for flop in flops}
            cluster_chains[chain] = {"input": port, "flops": flops, "clocks": clocks}
        if failures:
            raise TraceError("the cluster's chains do not trace")
    except (OSError, ValueError, IndexError, TraceError) as error:
        for failure in failures:
            print(failure)
        print(f"SCAN SEGMENTS FAIL: {error}")
        return 1

    top_clocks = {}
    rows = []
    summaries = []
    used_flops = set()
    used_chains = set()
    totals = []
    for chain in range(CHAINS["pcc_top"]):
        try:
            steps, port = trace(top, f"scan_out[{chain}]", cluster, cluster_chains)
        except TraceError as error:
            failures.append(f"chain {chain}: {error}")
            continue
        if port != f"scan_in[{chain}]":
            failures.append(f"chain {chain}: scan_out[{chain}] traces back to {port}")
        segments = []
        for step in steps:
            if step[0] == "flop":
                if not segments or segments[-1]["level"] != "top":
                    segments.append({"level": "top", "flops": []})
                segments[-1]["flops"].append(step[1])
                used_flops.add(step[1])
            else:
                _, instance, inner = step
                if (instance, inner) in used_chains:
                    failures.append(f"chain {chain}: {instance} chain {inner} is used twice")
                used_chains.add((instance, inner))
                block = cluster_chains[inner]
                segments.append({"level": f"{instance} chain {inner}",
                                 "flops": [f"{instance}/{flop}" for flop in block["flops"]],
                                 "clocks": {clock_port(top, top.instances[instance][1].get(clock, ""), top_clocks)
                                            if clock in cluster.directions else clock for clock in block["clocks"]}})
        clocks = set()
        for segment in segments:
            if segment["level"] == "top":
                clocks |= {clock_port(top, top.instances[flop][1].get("CLK", ""), top_clocks) for flop in segment["flops"]}
            else:
                clocks |= segment["clocks"]
        clock = "+".join(sorted(clocks)) or "none"
        for order, segment in enumerate(segments, 1):
            flops = segment["flops"] or ["-"]
            rows.append((chain, clock, order, segment["level"], len(segment["flops"]), flops[0], flops[-1]))
        flops = sum(len(segment["flops"]) for segment in segments)
        totals.append(flops)
        parts = ", ".join(f"{segment['level'].split(' chain')[0]} {len(segment['flops'])}" for segment in segments)
        summaries.append(f"chain {chain} ({clock}): {port} to scan_out[{chain}], {flops} flops: {parts}")

    top_flops = [name for name, (master, _) in top.instances.items() if SCAN_FLOP.match(master)]
    cluster_flops = [name for name, (master, _) in cluster.instances.items() if SCAN_FLOP.match(master)]
    instances = sorted(name for name, (master, _) in top.instances.items() if master == "pcc_cluster")
    on_cluster_chains = sum(len(block["flops"]) for block in cluster_chains.values())
    if len(used_flops) != len(top_flops):
        failures.append(f"{len(top_flops) - len(used_flops)} of the top's {len(top_flops)} scan flops on no chain")
    if on_cluster_chains != len(cluster_flops):
        failures.append(f"{len(cluster_flops) - on_cluster_chains} of the cluster's {len(cluster_flops)} "
                        f"scan flops on no chain")
    expected = len(instances) * CHAINS["pcc_cluster"]
    if len(used_chains) != expected:
        failures.append(f"{len(used_chains)} of {expected} cluster chains on a top chain")

    width = max([len(row[5]) for row in rows] + [10])
    print(f"{'chain':>5}  {'clock':5}  {'segment':>7}  {'level':18}  {'flops':>5}  {'first flop':{width}}  last flop")
    for row in rows:
        print(f"{row[0]:>5}  {row[1]:5}  {row[2]:>7}  {row[3]:18}  {row[4]:>5}  {row[5]:{width}}  {row[6]}")
    print()
    print("\n".join(summaries))

    summary = (f"chains={len(totals)}/{CHAINS['pcc_top']} flops={sum(totals)} longest={max(totals, default=0)} "
               f"top_flops={len(used_flops)}/{len(top_flops)} cluster_chains={len(used_chains)}/{expected} "
               f"cluster_flops={on_cluster_chains}/{len(cluster_flops)}")
    if failures:
        for failure in failures[:20]:
            print(failure)
        print(f"SCAN SEGMENTS FAIL: {summary}")
        return 1
    print(f"SCAN SEGMENTS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
