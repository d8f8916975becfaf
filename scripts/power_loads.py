#!/usr/bin/env python3
# usage: power_loads.py FOLDER
import json
import re
import sys

LOADS = ["workload", "idle", "one_cluster"]
CLUSTERS = 4
RAILS = ["VDD", "VSS"]
IDLE_MAX_PCT = 15.0
ONE_MAX_PCT = 38.0
IR_MAX_PCT = 3.0
IR_SCALE = 1.25


class CheckError(Exception):
    pass


def read_run(folder, level, load):
    path = f"{folder}/{level}_{load}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} not read ({error})")
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            raise CheckError(f"{path}: check {name} did not pass ({checks.get(name, {}).get('status')})")
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path}: no figure {name}")

    # the variant must have simulated this load
    total = next((item["text"] for item in checks["power"].get("items", []) if item.get("name") == "total"), "")
    if not re.search(rf"on the run test={load},", total):
        raise CheckError(f"{path}: power comes from another run ({total or 'no total item'})")

    drops = {}
    for rail in RAILS:
        text = next((item["text"] for item in checks["ir"].get("items", []) if item.get("name") == f"drop/{rail}"), None)
        match = re.match(r"\s*([\d.]+) %", text or "")
        if not match:
            raise CheckError(f"{path}: no static drop on {rail}")
        drops[rail] = float(match.group(1))

    carried = None
    for note in checks["power"].get("notes", []):
        match = re.match(r"each pcc_cluster counts with the ([\d.e+-]+) mW of its own run", note)
        if match:
            carried = float(match.group(1))
    database = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.odb")}
    return {"path": path, "power": figures["power_mw"], "macro": figures["macro_power_mw"], "drops": drops,
            "carried": carried, "database": database}


def same_figure(left, right):
    return abs(left - right) <= 1e-3 * max(abs(left), abs(right))


def main():
    if len(sys.argv) != 2:
        print("usage: power_loads.py FOLDER")
        return 2
    folder = sys.argv[1]
    try:
        runs = {(level, load): read_run(folder, level, load) for level in ("cluster", "top") for load in LOADS}

        for level in ("cluster", "top"):
            databases = {json.dumps(runs[level, load]["database"], sort_keys=True) for load in LOADS}
            if len(databases) != 1 or not runs[level, "workload"]["database"]:
                raise CheckError(f"the {level} runs do not share one routed database")

        # In the one-cluster run cluster 0 scores and the other three wait for a
        # block, as every cluster does in the idle run. Signoff gives every copy
        # of a block one figure, so the top's one-cluster run carries the busy
        # cluster four times; its drop is an upper bound, and the chip's power
        # is summed here from the parts.
        for load in LOADS:
            top, cluster = runs["top", load], runs["cluster", load]
            if top["carried"] is None or not same_figure(top["carried"], cluster["power"]):
                raise CheckError(f"top run {load} carries {top['carried']} mW a cluster, the cluster's run "
                                 f"{load} gives {cluster['power']:.4g} mW")
        counts = {"workload": {"workload": CLUSTERS}, "idle": {"idle": CLUSTERS},
                  "one_cluster": {"one_cluster": 1, "idle": CLUSTERS - 1}}
        rows = {}
        for load in LOADS:
            top = runs["top", load]
            top_cells = top["power"] - top["macro"]
            top_sram = top["macro"] - CLUSTERS * runs["cluster", load]["power"]
            cluster_cells = {run: runs["cluster", run]["power"] - runs["cluster", run]["macro"] for run in counts[load]}
            cluster_sram = {run: runs["cluster", run]["macro"] for run in counts[load]}
            chip_cells = top_cells + sum(count * cluster_cells[run] for run, count in counts[load].items())
            chip_sram = top_sram + sum(count * cluster_sram[run] for run, count in counts[load].items())
            busiest = max(counts[load], key=lambda run: runs["cluster", run]["power"])
            drops = {rail: (top["drops"][rail], runs["cluster", busiest]["drops"][rail]) for rail in RAILS}
            for name, value in (("top cells", top_cells), ("top SRAM", top_sram), ("chip cells", chip_cells)):
                if not value > 0:
                    raise CheckError(f"{load}: {name} power is {value:.4g} mW")
            rows[load] = {"top_cells": top_cells, "cluster_cells": cluster_cells[busiest], "chip_cells": chip_cells,
                          "top_sram": top_sram, "cluster_sram": cluster_sram[busiest], "chip_sram": chip_sram,
                          "drops": drops}
    except CheckError as error:
        print(f"POWER FAIL: {error}")
        return 1

    print(f"reports: {folder}/{{cluster,top}}_{{{','.join(LOADS)}}}/report.json")
    print("standard cells at TT on the final netlists with extracted parasitics, activity of each run's power window;")
    print("SRAM power (*) is Liberty plus the specified access power and rests on the typical-only SRAM model, so it and")
    print("the static drop (*) are estimates. The cluster columns give the busiest cluster of the run.")
    print(f"{'load':12s} {'top_mW':>7s} {'clus_mW':>8s} {'chip_mW':>8s} {'topSRAM*':>9s} {'clusSRAM*':>10s} "
          f"{'chipSRAM*':>10s}   " + "   ".join(f"{rail + ' top/clus/sum %*':>24s}" for rail in RAILS))
    for load in LOADS:
        row = rows[load]
        drops = "   ".join(f"{top:7.3f} {cluster:7.3f} {top + cluster:7.3f}  " for top, cluster in row["drops"].values())
        print(f"{load:12s} {row['top_cells']:7.3f} {row['cluster_cells']:8.3f} {row['chip_cells']:8.3f} "
              f"{row['top_sram']:9.3f} {row['cluster_sram']:10.3f} {row['chip_sram']:10.3f}   {drops}")

    failures = []
    print(f"full load at {IR_SCALE} times its power (drop scales with current, both levels added):")
    for rail, (top, cluster) in rows["workload"]["drops"].items():
        scaled = IR_SCALE * (top + cluster)
        verdict = "PASS" if scaled <= IR_MAX_PCT else "FAIL"
        print(f"  {rail}: {IR_SCALE} x ({top:.3f} + {cluster:.3f}) = {scaled:.3f}% (at most {IR_MAX_PCT:g}%) {verdict} (estimate)")
        if verdict == "FAIL":
            failures.append(f"{rail} drop {scaled:.3f}%")

    full = rows["workload"]["chip_cells"]
    ratios = {"idle": (100.0 * rows["idle"]["chip_cells"] / full, IDLE_MAX_PCT),
              "one_cluster": (100.0 * rows["one_cluster"]["chip_cells"] / full, ONE_MAX_PCT)}
    for load, (share, limit) in ratios.items():
        verdict = "PASS" if share <= limit else "FAIL"
        print(f"  {load}/full: {rows[load]['chip_cells']:.3f} / {full:.3f} mW = {share:.1f}% (at most {limit:g}%) {verdict}")
        if verdict == "FAIL":
            failures.append(f"{load} at {share:.1f}% of full load")

    verdict = "FAIL" if failures else "PASS"
    print(f"POWER {verdict}: idle/full={ratios['idle'][0]:.1f}% one/full={ratios['one_cluster'][0]:.1f}% "
          f"full_cells_mw={full:.3f}" + (f" ({'; '.join(failures)})" if failures else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
