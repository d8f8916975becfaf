#!/usr/bin/env python3
# usage: power.py [--stage final|place|synth|latest] [--reuse] [--selftest-bad]
import argparse
import os
import re
import subprocess
import sys

BUILD = "build/flow"
WORK = "build/checks/power"
RUNS = ["idle", "one_cluster", "workload"]
IDLE_MAX_PCT = 15.0
ONE_MAX_PCT = 38.0
ANNOTATED_MIN_PCT = 95.0
THREADS = "3"
SCOPE = "power_harness/tb/dut"

# SRAM access power at full access rate, in mW
ACCESS_MW = {"fakeram7_256x32": 1.5, "fakeram_256x64": 2.0, "fakeram_256x128": 3.0, "fakeram7_2048x39": 4.0}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    return result.returncode


def newer(target, sources):
    return os.path.exists(target) and all(os.path.getmtime(target) >= os.path.getmtime(path) for path in sources)


def netlist(level, stage):
    order = ["final", "place", "synth"] if stage == "latest" else [stage]
    for name in order:
        if name == "place":
            placed = f"{BUILD}/{level}/place.odb"
            if not os.path.exists(placed):
                continue
            output = f"{WORK}/{level}_place.odb.v"
            if not newer(output, [placed]):
                script = f"{WORK}/write_{level}.tcl"
                with open(script, "w") as handle:
                    handle.write(f"read_db {placed}\nwrite_verilog {output}\n")
                if run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                       f"{WORK}/write_{level}.log", 1200):
                    raise CheckError(f"openroad could not write a netlist from {placed}")
            return name, output
        path = f"{BUILD}/{level}/{name}.v"
        if os.path.exists(path) and os.path.getsize(path) > 0:
            return name, path
    raise CheckError(f"no {stage} netlist of {level} under {BUILD}/{level}")


def build_simulation(stage, sources, reuse=False):
    directory = os.path.abspath(f"{WORK}/{stage}")
    os.makedirs(directory, exist_ok=True)
    binary = f"{directory}/obj/power_sim"
    if reuse and os.path.exists(binary):
        return binary
    joined = []
    for level, path in sources.items():
        output = f"{directory}/{level}.v"
        if not newer(output, [path]):
            if run(["python3", "scripts/netlist_ports.py", path, output], f"{directory}/ports_{level}.log", 300):
                raise CheckError(f"ports of {path} not parsed")
        joined.append(output)
    if run(["python3", "scripts/cell_models.py", "build/checks/cells"], f"{WORK}/cells.log", 300):
        raise CheckError("cell models not written")
    root = os.getcwd()
    files = [f"{root}/tb/pcc_tb_pkg.sv", f"{root}/tb/pcc_tb.sv", f"{root}/scripts/power_harness.sv", *joined,
             f"{root}/build/checks/cells/asap7_cells.v", f"{root}/build/checks/cells/fakeram.v"]
    if newer(binary, files):
        return binary
    # A flat netlist gives one huge evaluation function, which the C++
    # compiler takes hours over unless it is split and built at -O1. Net
    # names from synthesis start with an underscore, which Verilator leaves
    # out of the activity unless told.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-O1", "--x-assign", "fast", "--x-initial", "fast", "-j", THREADS, "--threads", "1",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", "power_harness", "-Mdir", f"{directory}/obj", "-o", "power_sim", *files]
    if run(command, f"{directory}/build.log", 14400, cwd=directory) or not os.path.exists(binary):
        raise CheckError(f"verilator build failed (see {directory}/build.log)")
    return binary


def run_all(jobs, timeout):
    """Run (command, log) pairs side by side, one thread each; the failed logs."""
    running = []
    for command, log in jobs:
        handle = open(log, "w")
        running.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, log))
    failed = []
    for process, handle, log in running:
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = -1
        handle.close()
        if code != 0:
            failed.append(log)
    return failed


# Each bench run is simulated twice on the netlist: once for its verdict
# and power window (its FIGURE lines), and once to write the window's
# activity, because the bench itself writes no file.
def simulate(binary, stage, tests):
    directory = f"{WORK}/{stage}"
    logs = {test: f"{directory}/{test}.log" for test in tests}
    jobs = [([binary, f"+test={test}"], logs[test]) for test in tests if not newer(logs[test], [binary])]
    failed = run_all(jobs, 14400)
    if failed:
        raise CheckError(f"bench runs crashed or timed out (see {', '.join(failed)})")

    results = {}
    jobs = []
    for test in tests:
        with open(logs[test]) as handle:
            text = handle.read()
        passed = re.search(r"(?m)^BENCH PASS\s*$", text) and "BENCH FAIL" not in text
        window = re.search(r"FIGURE power_from_ns (\d+).*?FIGURE power_to_ns (\d+)", text, re.S)
        if not window:
            raise CheckError(f"run {test} printed no power window (see {logs[test]})")
        start, end = float(window.group(1)), float(window.group(2))
        if end <= start:
            raise CheckError(f"run {test} has an empty power window")
        saif = f"{directory}/{test}.saif"
        results[test] = {"verdict": "BENCH PASS" if passed else "BENCH FAIL", "from_ns": start, "to_ns": end,
                         "saif": saif}
        if not newer(saif, [logs[test]]):
            jobs.append(([binary, f"+test={test}", f"+dump_from_ns={start:.0f}", f"+dump_to_ns={end:.0f}",
                          f"+dump_file={saif}"], f"{directory}/{test}.dump.log"))
    failed = run_all(jobs, 14400)
    if failed:
        raise CheckError(f"runs with activity crashed or timed out (see {', '.join(failed)})")
    for test in tests:
        if not os.path.exists(results[test]["saif"]) or os.path.getsize(results[test]["saif"]) == 0:
            raise CheckError(f"run {test} wrote no activity")
    return results


def saif_access_rates(path):
    """Share of the window in which each macro's ce_in is 1, keyed by instance path."""
    rates = {}
    stack = []
    duration = None
    pending = None
    token = re.compile(r"\(|\)|[^\s()]+")
    depth_of_net = None
    with open(path) as handle:
        text = handle.read()
    items = token.findall(text)
    position = 0
    depth = 0
    while position < len(items):
        item = items[position]
        if item == "(":
            depth += 1
            keyword = items[position + 1] if position + 1 < len(items) else ""
            if keyword == "DURATION":
                duration = float(items[position + 2])
            elif keyword == "INSTANCE":
                stack.append((depth, items[position + 2].replace("\\", "")))
            elif keyword == "ce_in":
                pending = {"depth": depth}
                depth_of_net = depth
            elif pending is not None and keyword == "T1":
                pending["T1"] = float(items[position + 2])
        elif item == ")":
            if pending is not None and depth == depth_of_net:
                rates["/".join(name for _, name in stack)] = pending.get("T1", 0.0)
                pending = None
            while stack and stack[-1][0] == depth:
                stack.pop()
            depth -= 1
        position += 1
    if not duration:
        raise CheckError(f"{path} has no DURATION")
    return {name: high / duration for name, high in rates.items()}


INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
STATS = re.compile(r"^\s*\((\S+) (\(T0 .*\))\)\s*$")


def bare(name):
    return name.strip().replace("\\", "").strip()


def leaf_pins(path, module):
    """Each leaf cell's (instance, pin bit, net) in a module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"(?m)^module\s+" + module + r"\s*\(", text)
    body = text[start.end():text.find("\nendmodule", start.start())]
    body = body[body.find(";") + 1:]
    pins = []
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "pcc_cluster"):
            continue
        for pin, net in PIN.findall(connections.strip()):
            if net.startswith("{"):
                bits = [bare(item) for item in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins.append((bare(name), f"{pin}[{index}]", bit))
            else:
                pins.append((bare(name), pin, bare(net)))
    return pins


def saif_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_saif(path, joined, scope):
    """A SAIF file of leaf-cell pins, from the net activity that Verilator writes.

    Verilator inlines the cells, so its SAIF holds the activity of nets and
    of a few registers, while OpenSTA reads the activity of pins.
    """
    nets = {}
    header = []
    stack = []
    depth = 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION") or stripped.startswith("(TIMESCALE"):
                header.append(stripped)
            if stripped.startswith("(INSTANCE "):
                stack.append((depth + 1, bare(stripped.split()[1])))
            match = STATS.match(line)
            if match:
                nets.setdefault("/".join(name for _, name in stack), {})[bare(match.group(1))] = match.group(2)
            depth += line.count("(") - line.count(")")
            while stack and stack[-1][0] > depth:
                stack.pop()

    levels = {scope: "pcc_top"}
    levels.update({f"{scope}/u_cluster{index}": "pcc_cluster" for index in range(4)})
    pins = {module: leaf_pins(joined[module], module) for module in set(levels.values())}
    output = path.replace(".saif", ".pins.saif")
    annotated = 0
    missing = 0
    with open(output, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        handle.write("\n".join(header) + "\n")
        names = scope.split("/")
        for name in names:
            handle.write(f"(INSTANCE {saif_escape(name)}\n")
        for path_name, module in levels.items():
            activity = nets.get(path_name, {})
            if not activity:
                raise CheckError(f"no activity for {path_name} in {path}")
            cluster = path_name != scope
            if cluster:
                handle.write(f"(INSTANCE {path_name.split('/')[-1]}\n")
            handle.write("(NET\n")
            for net, stats in activity.items():
                handle.write(f"  ({saif_escape(net)} {stats})\n")
            handle.write(")\n")
            by_instance = {}
            for instance, pin, net in pins[module]:
                stats = activity.get(net)
                if stats is None:
                    if not net.startswith(("1'b", "0", "1")):
                        missing += 1
                    continue
                by_instance.setdefault(instance, []).append((pin, stats))
                annotated += 1
            for instance, items in by_instance.items():
                handle.write(f"(INSTANCE {saif_escape(instance)}\n(NET\n")
                for pin, stats in items:
                    handle.write(f"  ({saif_escape(pin)} {stats})\n")
                handle.write("))\n")
            if cluster:
                handle.write(")\n")
        handle.write(")" * len(names) + "\n)\n")
    return output, annotated, missing


# typical corner, as the sign-off command reads power
def sta_power(stage, joined, saif, test):
    directory = f"{WORK}/{stage}"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    pins_file, pins_found, pins_missing = pin_saif(saif, joined, SCOPE)
    script = f"{directory}/{test}.power.tcl"
    with open(script, "w") as handle:
        handle.write(f"""foreach lib [lsort [glob {platform}/lib/NLDM/asap7sc7p5t_*_{{R,L,SL}}VT_TT_nldm_2\\[12\\]*.lib*]] {{
  read_liberty $lib
}}
foreach macro {{fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_2048x39}} {{
  read_liberty {platform}/lib/NLDM/$macro.lib
}}
read_verilog {joined['pcc_cluster']}
read_verilog {joined['pcc_top']}
link_design pcc_top
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
read_saif -scope {SCOPE} {pins_file}
report_activity_annotation
report_power -digits 6
foreach macro {{fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_2048x39}} {{
  set cells [get_cells -hierarchical -filter "ref_name == $macro"]
  puts "MACRO COUNT $macro [llength $cells]"
}}
""")
    log = f"{directory}/{test}.power.log"
    if run(["sta", "-no_init", "-exit", script], log, 3600):
        raise CheckError(f"power analysis of {test} failed (see {log})")
    with open(log) as handle:
        text = handle.read()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"(?m)^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if not match:
            raise CheckError(f"power report of {test} not parsed (see {log})")
        groups[name] = float(match.group(4)) * 1000.0
    annotated = None
    block = re.search(r"Annotated \d+ pin activities\.\n((?:\s*\w+\s+\d+\n)+)", text)
    if block:
        sources = {name: int(count) for name, count in re.findall(r"(\w+)\s+(\d+)", block.group(1))}
        total = sum(sources.values())
        if total:
            annotated = 100.0 * (total - sources.get("unannotated", 0)) / total
    # leaf pins on nets that the simulation did not record count as unannotated
    if annotated is not None and pins_found + pins_missing:
        annotated = min(annotated, 100.0 * pins_found / (pins_found + pins_missing))
    counts = {name: int(count) for name, count in re.findall(r"MACRO COUNT (\S+) (\d+)", text)}
    return groups, annotated, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="latest", choices=["final", "place", "synth", "latest"])
    parser.add_argument("--selftest-bad", action="store_true",
                        help="judge the workload's activity as the idle run; the idle ratio must fail")
    parser.add_argument("--reuse", action="store_true",
                        help="keep an existing simulation and its activity although its sources changed")
    options = parser.parse_args()
    os.makedirs(WORK, exist_ok=True)

    try:
        sources = {}
        stages = set()
        for level in ("pcc_top", "pcc_cluster"):
            stage, path = netlist(level, options.stage)
            sources[level] = path
            stages.add(stage)
        if len(stages) != 1:
            raise CheckError(f"levels come from different stages ({', '.join(sorted(stages))})")
        stage = stages.pop()
        binary = build_simulation(stage, sources, options.reuse)
        joined = {level: f"{WORK}/{stage}/{level}.v" for level in sources}
        results = simulate(binary, stage, RUNS)
        if options.selftest_bad:
            results["idle"] = dict(results["workload"])
        kinds = macro_kinds(joined.values())
        for test in RUNS:
            label = f"{test}_selftest" if options.selftest_bad else test
            groups, annotated, counts = sta_power(stage, joined, results[test]["saif"], label)
            rates = saif_access_rates(results[test]["saif"])
            expected = 4 * 7 + 2
            if len(rates) != expected or sum(counts.values()) != expected:
                raise CheckError(f"run {test}: {len(rates)} SRAM enables in the activity and "
                                 f"{sum(counts.values())} SRAMs in the netlist, expected {expected}")
            results[test].update(groups=groups, annotated=annotated, counts=counts, rates=rates)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"POWER FAIL: {error}")
        return 1

    note = {"final": "final netlists",
            "place": "placed netlists, before the clock tree and routing: an estimate",
            "synth": "synthesized netlists, before scan, placement and the clock tree: an estimate"}[stage]
    print(f"netlists: {sources['pcc_top']} and {sources['pcc_cluster']} ({note})")
    print("corner TT, activity from the bench's power window; macro figures rest on the typical-only "
          "SRAM model and are estimates")
    print(f"{'run':12s} {'bench':10s} {'window_ns':>16s} {'annot%':>7s} {'cells_mW':>9s} {'seq':>8s} "
          f"{'comb':>8s} {'clock':>8s} {'macro_lib_mW':>12s} {'macro_access_mW':>15s}")
    failures = []
    for test in RUNS:
        item = results[test]
        groups = item["groups"]
        cells = groups["Total"] - groups["Macro"]
        access = macro_access(item["rates"], kinds)
        item["cells"] = cells
        item["access"] = access
        annotated = item["annotated"]
        print(f"{test:12s} {item['verdict']:10s} {item['from_ns']:7.0f}-{item['to_ns']:<8.0f} "
              f"{annotated if annotated is not None else float('nan'):7.1f} {cells:9.3f} {groups['Sequential']:8.3f} "
              f"{groups['Combinational']:8.3f} {groups['Clock']:8.3f} {groups['Macro']:12.3f} {access:15.3f}")
        if item["verdict"] != "BENCH PASS":
            failures.append(f"run {test} did not pass on the netlist")
        if annotated is None or annotated < ANNOTATED_MIN_PCT:
            failures.append(f"run {test}: activity annotated on {annotated}% of pins, below {ANNOTATED_MIN_PCT:.0f}%")

    full = results["workload"]["cells"]
    if full <= 0:
        print("POWER FAIL: full-load standard-cell power is zero")
        return 1
    idle_pct = 100.0 * results["idle"]["cells"] / full
    one_pct = 100.0 * results["one_cluster"]["cells"] / full
    if idle_pct > IDLE_MAX_PCT:
        failures.append(f"idle is {idle_pct:.1f}% of full load, above {IDLE_MAX_PCT:.0f}%")
    if one_pct > ONE_MAX_PCT:
        failures.append(f"one cluster is {one_pct:.1f}% of full load, above {ONE_MAX_PCT:.0f}%")
    for failure in failures:
        print(failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"POWER {verdict}: idle/full={idle_pct:.1f}% (max {IDLE_MAX_PCT:.0f}) one/full={one_pct:.1f}% "
          f"(max {ONE_MAX_PCT:.0f}) full_cells_mw={full:.3f} "
          f"full_macro_mw={results['workload']['groups']['Macro'] + results['workload']['access']:.3f} (estimate) "
          f"on {stage} netlists")
    return 0 if verdict == "PASS" else 1


def macro_kinds(paths):
    """Macro type of every SRAM instance name in the netlists."""
    kinds = {}
    pattern = re.compile(r"^\s*(fakeram\w+)\s+\\?(\S+)\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            for macro, name in pattern.findall(handle.read()):
                kinds[name] = macro
    return kinds


def macro_access(rates, kinds):
    """Access power: each macro's figure times the share of the window in which its ce_in was 1."""
    total = 0.0
    for instance, rate in rates.items():
        name = instance.split("/")[-1]
        if name not in kinds:
            raise CheckError(f"SRAM instance {instance} not found in the netlists")
        total += ACCESS_MW[kinds[name]] * rate
    return total


if __name__ == "__main__":
    sys.exit(main())
