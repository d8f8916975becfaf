#!/usr/bin/env python3
# usage: scan_flush.py [--level pcc_top|pcc_cluster] [--stage final|latest] [--top-build DIR]
#   [--cluster-build DIR] [--checks-dir DIR] [--selftest-bad]
import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = {"pcc_top": 9, "pcc_cluster": 8}
CLUSTER_COPIES = 4
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)
MACRO = re.compile(r"^\s*(fakeram\w+)\s", re.M)


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def stitched_netlist(level, folder, stage, work):
    final = f"{folder}/final.v"
    if os.path.exists(final) and os.path.getsize(final) > 0:
        return final
    if stage == "final":
        raise CheckError(f"{final} missing or empty")
    placed = f"{folder}/place.odb"
    if not os.path.exists(placed):
        raise CheckError(f"no stitched netlist yet: {final} and {placed} missing")
    output = f"{work}/{level}_place.v"
    if not os.path.exists(output) or os.path.getmtime(output) < os.path.getmtime(placed):
        script = f"{work}/write_{level}.tcl"
        with open(script, "w") as handle:
            handle.write(f"read_db {placed}\nwrite_verilog {output}\n")
        code = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                   f"{work}/write_{level}.log", 1200)
        if code != 0 or not os.path.exists(output):
            raise CheckError(f"openroad could not write a netlist from {placed}")
    return output


def ports_of(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"(?m)^module\s+" + module + r"\s*\((.*?)\);(.*?)\nendmodule", text, re.S)
    if not match:
        raise CheckError(f"module {module} not found in {path}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                             match.group(2), re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    return ports


def harness(level, ports, chains, cycles, pattern_file, trace_file):
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_tb;", "",
             "  reg clock = 1'b0;", f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{chains - 1}:0] scan_in = 0;", f"  wire [{chains - 1}:0] scan_out;",
             "  integer cycle;", "  integer trace;", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            if name != "scan_out":
                lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name in ("clk", "pclk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode", "rst_n", "presetn"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {level} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += [
        "",
        "  always #5.0 clock = ~clock;",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      scan_in = pattern[cycle];",
        "      #1;",
        "      $fwrite(trace, \"%b %b\\n\", scan_in, scan_out);",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# A chain of n flops repeats its input n cycles later, inverted when an odd
# number of them sits behind an SDFH, which has only QN.
def chain_delay(inputs, outputs, limit):
    inverted = inputs.translate(str.maketrans("01", "10"))
    total = len(inputs)
    for delay in range(1, limit):
        tail = outputs[delay:]
        if tail == inputs[:total - delay]:
            return delay, "unchanged"
        if tail == inverted[:total - delay]:
            return delay, "inverted"
    return None, None


def damage(path, work):
    # cut the first scan flop's shift input, which breaks its chain
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", text, count=1)
    if count != 1:
        raise CheckError("no SI pin to cut in the damaged copy")
    output = f"{work}/damaged_{os.path.basename(path)}"
    with open(output, "w") as handle:
        handle.write(text)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="pcc_top", choices=sorted(CHAINS))
    parser.add_argument("--stage", default="latest", choices=["final", "latest"])
    parser.add_argument("--top-build", default="build/flow/pcc_top",
                        help="folder of the top's final.v or place.odb")
    parser.add_argument("--cluster-build", default="build/flow/pcc_cluster",
                        help="folder of the cluster's final.v or place.odb")
    parser.add_argument("--checks-dir", default="build/checks")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="cut one chain in a copy of the netlist; the check must fail")
    options = parser.parse_args()
    level = options.level
    chains = CHAINS[level]
    folders = {"pcc_top": options.top_build, "pcc_cluster": options.cluster_build}
    work = f"{options.checks_dir}/scan"
    cells = f"{options.checks_dir}/cells"
    os.makedirs(work, exist_ok=True)

    try:
        levels = ["pcc_top", "pcc_cluster"] if level == "pcc_top" else ["pcc_cluster"]
        netlists = {}
        for name in levels:
            source = stitched_netlist(name, folders[name], options.stage, work)
            if options.selftest_bad and name == "pcc_cluster":
                source = damage(source, work)
            joined = f"{work}/{name}_ports.v"
            if run(["python3", "scripts/netlist_ports.py", source, joined], f"{work}/ports_{name}.log", 300):
                raise CheckError(f"ports of {source} not parsed")
            netlists[name] = (source, joined)

        scan_flops = 0
        macros = 0
        for name, (source, joined) in netlists.items():
            with open(joined) as handle:
                text = handle.read()
            copies = CLUSTER_COPIES if level == "pcc_top" and name == "pcc_cluster" else 1
            found = len(SCAN_FLOP.findall(text))
            if found == 0:
                raise CheckError(f"no stitched netlist yet: {source} has no scan flops")
            scan_flops += copies * found
            macros += copies * len(MACRO.findall(text))

        ports = ports_of(netlists[level][1], level)
        if ports.get("scan_in", (None, 0))[1] != chains or ports.get("scan_out", (None, 0))[1] != chains:
            raise CheckError(f"{level} has no {chains}-bit scan_in and scan_out")

        cycles = 2 * (scan_flops // chains) + 600
        generator = random.Random(7)
        pattern = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
        pattern_file = f"{work}/{level}_pattern.txt"
        with open(pattern_file, "w") as handle:
            handle.write("\n".join(pattern) + "\n")
        trace_file = f"{work}/{level}_trace.txt"
        if os.path.exists(trace_file):
            os.remove(trace_file)
        bench = f"{work}/{level}_flush_tb.v"
        with open(bench, "w") as handle:
            handle.write(harness(level, ports, chains, cycles, pattern_file, trace_file))

        if run(["python3", "scripts/cell_models.py", cells], f"{work}/cells.log", 300):
            raise CheckError("cell models not written")
        image = f"{work}/{level}.vvp"
        files = [joined for _, joined in netlists.values()]
        if run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", bench, *files,
                f"{cells}/asap7_cells.v", f"{cells}/fakeram.v"],
               f"{work}/{level}.compile.log", 1200):
            raise CheckError(f"compile failed (see {work}/{level}.compile.log)")
        log = f"{work}/{level}.log"
        if run(["vvp", "-n", image, "+fill_memories"], log, 3600):
            raise CheckError(f"simulation failed (see {log})")
        with open(trace_file) as handle:
            rows = [line.split() for line in handle if line.strip()]
        if len(rows) != cycles:
            raise CheckError(f"trace has {len(rows)} of {cycles} cycles")
        with open(log) as handle:
            memory_lines = re.findall(r"MEMORY (\S+) accesses=(\d+) changed_words=(\d+)", handle.read())
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FLUSH FAIL {level}: {error}")
        return 1

    failures = []
    lengths = []
    for chain in range(chains):
        position = chains - 1 - chain
        inputs = "".join(row[0][position] for row in rows)
        outputs = "".join(row[1][position] for row in rows)
        delay, polarity = chain_delay(inputs, outputs, cycles - 200)
        if delay is None:
            failures.append(f"chain {chain} does not shift the pattern through")
            print(f"chain {chain}: pattern not seen at scan_out")
        else:
            lengths.append(delay)
            print(f"chain {chain}: {delay} flops, arrives {polarity}")
    if not failures and sum(lengths) != scan_flops:
        failures.append(f"chains hold {sum(lengths)} flops, the netlist {scan_flops} scan flops")
    if len(memory_lines) != macros:
        failures.append(f"{len(memory_lines)} of {macros} SRAM models reported")
    for instance, accesses, changed in memory_lines:
        if int(accesses) or int(changed):
            failures.append(f"SRAM {instance} enabled on {accesses} edges, {changed} words changed")
    touched = sum(1 for _, accesses, changed in memory_lines if int(accesses) or int(changed))

    summary = (f"chains={len(lengths)}/{chains} flops={sum(lengths)}/{scan_flops} "
               f"longest={max(lengths) if lengths else 0} srams_touched={touched}/{macros}")
    if failures:
        for failure in failures[:20]:
            print(failure)
        print(f"SCAN FLUSH FAIL {level}: {summary}")
        return 1
    print(f"SCAN FLUSH PASS {level}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
