#!/usr/bin/env python3
# usage: gating.py [--stage synth|place|final|latest] [--top-build DIR] [--cluster-build DIR]
#   [--checks-dir DIR] [--selftest-bad]
import argparse
import os
import re
import subprocess
import sys

GATED_MIN_PCT = 90.0
SLVT_MAX_PCT = 28.0
LEVELS = ["pcc_cluster", "pcc_top"]
CLUSTER_COPIES = 4

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$.\[\]]+)\s*=\s*(\\\S+\s|[\w$.\[\]']+)\s*;", re.M)
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
ICG = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)\w*_ASAP7_75t_\w+$")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*")


def net_name(text):
    return text.strip()


def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"(?m)^module\s+" + re.escape(module) + r"\s*\(", text)
    if not start:
        raise ValueError(f"module {module} not found in {path}")
    end = text.find("\nendmodule", start.start())
    body = text[start.end():end]
    body = body[body.find(";") + 1:]

    instances = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins.strip())}
        instances.append((master, name, connections))
    aliases = {}
    for match in ASSIGN.finditer(body):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    if not instances:
        raise ValueError(f"no instances parsed in {path}")
    return instances, aliases


def analyse(instances, aliases):
    drivers = {}
    for master, name, pins in instances:
        if ICG.match(master):
            drivers[pins.get("GCLK")] = ("gate", None)
        elif CLOCK_BUFFER.match(master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", pins["A"])

    # gated when an ICG's GCLK drives the clock pin through buffers and inverters
    def gated(net):
        for _ in range(64):
            if net in aliases:
                net = aliases[net]
                continue
            kind, source = drivers.get(net, (None, None))
            if kind == "gate":
                return True
            if kind != "buffer":
                return False
            net = source
        return False

    flops = [pins for master, _, pins in instances if FLOP.match(master)]
    if any("CLK" not in pins for pins in flops):
        raise ValueError("a flop without a CLK connection")
    gated_flops = sum(1 for pins in flops if gated(pins["CLK"]))
    cells = [master for master, _, _ in instances if STD_CELL.search(master) and not PHYSICAL.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    gates = sum(1 for master, _, _ in instances if ICG.match(master))
    return {"flops": len(flops), "gated": gated_flops, "cells": len(cells), "slvt": slvt, "gates": gates}


def netlist_for(folder, stage):
    candidates = {
        "final": [f"{folder}/final.v", f"{folder}/final.odb"],
        "place": [f"{folder}/place.odb"],
        "synth": [f"{folder}/synth.v"],
    }
    order = ["final", "place", "synth"] if stage == "latest" else [stage]
    for name in order:
        for path in candidates[name]:
            if os.path.exists(path) and os.path.getsize(path) > 0:
                return path
    raise FileNotFoundError("missing or empty " + " or ".join(path for name in order for path in candidates[name]))


def odb_to_verilog(path, level, work):
    output = f"{work}/{level}_{os.path.basename(path)}.v"
    script = f"{work}/write_{level}.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {path}\nwrite_verilog {output}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or not os.path.exists(output):
        raise RuntimeError(f"openroad could not write a netlist from {path}")
    return output


def damaged_copy(path, work):
    # every clock gate replaced by a plain AND of clock and enable
    with open(path) as handle:
        text = handle.read()

    def swap(match):
        pins = dict(PIN.findall(match.group(3).strip()))
        return (f"  AND2x2_ASAP7_75t_R {match.group(2)} (.A({pins['CLK']}), .B({pins['ENA']}), "
                f".Y({pins['GCLK']}));")

    text = re.sub(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", swap, text, flags=re.S | re.M)
    output = f"{work}/damaged_{os.path.basename(path)}"
    with open(output, "w") as handle:
        handle.write(text)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="latest", choices=["synth", "place", "final", "latest"])
    parser.add_argument("--top-build", default="build/flow/pcc_top")
    parser.add_argument("--cluster-build", default="build/flow/pcc_cluster")
    parser.add_argument("--checks-dir", default="build/checks")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="run on a copy of the cluster netlist whose clock gates are plain AND gates")
    options = parser.parse_args()
    folders = {"pcc_top": options.top_build, "pcc_cluster": options.cluster_build}
    work = f"{options.checks_dir}/gating"
    os.makedirs(work, exist_ok=True)

    figures = {}
    try:
        for level in LEVELS:
            path = netlist_for(folders[level], options.stage)
            source = path
            if path.endswith(".odb"):
                path = odb_to_verilog(path, level, work)
            if options.selftest_bad and level == "pcc_cluster":
                path = damaged_copy(path, work)
                source = path
            figures[level] = analyse(*read_netlist(path, level))
            figures[level]["source"] = source
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"GATING FAIL: {error}")
        return 1

    for level in LEVELS:
        item = figures[level]
        if item["flops"] == 0 or item["cells"] == 0:
            print(f"GATING FAIL: {level} has no flops or no cells in {item['source']}")
            return 1
        print(f"{level:12s} {item['gated']:6d} of {item['flops']:6d} flops gated "
              f"({100.0 * item['gated'] / item['flops']:5.1f}%) by {item['gates']} gates, "
              f"{item['slvt']:6d} of {item['cells']:6d} cells SLVT "
              f"({100.0 * item['slvt'] / item['cells']:4.1f}%), from {item['source']}")

    cluster, top = figures["pcc_cluster"], figures["pcc_top"]
    flops = CLUSTER_COPIES * cluster["flops"] + top["flops"]
    gated = CLUSTER_COPIES * cluster["gated"] + top["gated"]
    cells = CLUSTER_COPIES * cluster["cells"] + top["cells"]
    slvt = CLUSTER_COPIES * cluster["slvt"] + top["slvt"]
    gated_pct = 100.0 * gated / flops
    slvt_pct = 100.0 * slvt / cells
    verdict = "PASS" if gated_pct >= GATED_MIN_PCT and slvt_pct <= SLVT_MAX_PCT else "FAIL"
    print(f"GATING {verdict}: chip gated_flops_pct={gated_pct:.1f} (min {GATED_MIN_PCT:.0f}, "
          f"{gated} of {flops}) slvt_cells_pct={slvt_pct:.1f} (max {SLVT_MAX_PCT:.0f}, {slvt} of {cells})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
