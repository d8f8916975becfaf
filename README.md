# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

![pcc_top after routing](doc/images/pcc_top_final.png)

**Status: not signed off.** Both levels have been carried through scan, clock tree, routing, fill and GDS, and `signoff run` has judged each in full, in both modes. `pcc_cluster` is OPEN: 26 checks pass, and gate-level simulation and clock-pin slew are open. `pcc_top` failed its run on four checks (`slack`, `electrical`, `clocks`, `ir`), which are now listed as open; 24 checks pass, and `levels` stays open while the cluster is open. Every miss is listed in `signoff/pending` with its figure and is the next work. The figures below come from runs of the flow and configurations as committed with them (the commit that adds `runs/signoff.csv`; the RTL has not changed since commit d3a9cec), recorded in `runs/`.

RTL freeze is not declared yet. The gate-level run of the final netlist found one RTL change that the freeze must wait for (SRAM enables are not held off while the core reset is asserted after a scan shift, below). The partition and die outlines that the freeze keeps are stated in the specification.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS 0.63 V 100 C | cluster: setup +6.7 ps, hold +4.6 ps in both modes at both corners (sign-off, extracted); top: setup -71.9 ps on 3 clock-gate enable paths, hold -10.3 ps on 21 endpoints at the fast corner, and a reset-to-output path 694 ps short in shift mode | `signoff run`, `runs/backend_second.rst` |
| routing | no overflow, DRC and LVS clean | cluster: 0 violations after 7 passes, DRC (36 of 168 windows) and LVS clean; top: no overflow, 0 violations after 7 passes, LVS clean; DRC clean on 185 of 925 windows (the 120,551 markers of the 19 rules that stock blocks also break are not judged) | `signoff run` |
| static IR drop at full load | 0.4% cluster, 2.0% top | cluster 0.175% (VDD) and 0.172% (VSS); top 4.69% (VDD) and 3.26% (VSS) with all four clusters' power, over its limit | `signoff run` ir |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units (model: 39.28) | bench run `test=workload` |
| parameter reload | reported | 671 cycles for a 512-word fan-out | bench run `test=flags` |
| cells per cluster | 24,000 planned, at most 48,000 | 24,490 by sign-off's count, buffers and ties aside (24,497 by the flow's), FMA_UNITS = 2 | synthesis, sign-off `size` |
| top's own cells | 14,000 planned (restated 9,200), at most 28,000 | 9,142 by sign-off's count, buffers and ties aside (9,148 by the flow's) | synthesis, sign-off `size` |
| power at full load | reported | cluster 25.13 mW at TT on the workload, of which the SRAMs about 19.2 mW; chip 114 mW with each cluster at its own figure | `signoff run` power |
| flops behind clock gates | at least 90% | 96.8% of 12,780 flops in the chip (cluster 96.9%, top 96.6%) on the final netlists | `make check-gating` |
| SLVT share | at most 28% | 0% on the final netlists | `make check-gating` |
| idle and one-cluster power | at most 15% and 38% of full load | 13.7% and 28.5% on the final netlists at TT (standard cells 2.31, 4.78 and 16.80 mW; SRAMs reported beside, an estimate on the typical-only SRAM model); idle is 9.8% on synthesized netlists, and the clock tree takes 1.94 of the 2.31 mW at idle | `make check-power POWER_STAGE=final` |
| control outputs known after reset | no X | 13 of 13 known over 300 cycles on the RTL, synthesized and final netlists | `make check-xprop` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (longest 1,591 flops) and the 8 of the cluster flushed through the final netlists, no SRAM enabled or changed | `make check-scan` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels, also in CI | `signoff run --only`, `.ci/run` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pcc_pkg.sv` holds `FMA_UNITS` and the microcode field positions |
| `tb/` | the top-level self-checking bench (`pcc_tb`), eleven runs |
| `model/` | the reference model (cycle-level cluster, FMA, SEC-DED), the microcode programs and the case generator |
| `tests/cases/` | generated programs, data and expected results (`python3 model/gen_cases.py`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, repair, fill, GDS, abstracts |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `doc/` | specification, interface, design review record, layout pictures |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv`, the figures that sign-off's `record` check compares |

## Building and checking

The project needs the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout` and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: model self-check, generated cases current, sign-off of sources, bench, coverage and mutants at both levels, the cluster through global placement, early constraint checks, floorplan and scan targets |
| `make cases` | regenerate `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of each level |
| `make final-cluster`, `make abstract-routed-cluster`, `make final-top` | clock tree, routing, repair, fill and GDS; the cluster's timing views, one corner a session |
| `make check-own` | the project's own checks (four-state reset simulation, gating and SLVT share, utilization, clock tree, power ratios, scan flush, flat timing) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the own checks |

A full build takes about three hours on 8 threads: the cluster's detailed route is about 50 minutes and the top's about 55.

## Closed and open

Closed:

- specification, interface and design review record; the reference model and its generated cases; the full RTL of both levels; the bench (all eleven runs pass on RTL), with coverage and mutant bars met at both levels, in CI too;
- constraints for both modes at both levels; the flow from synthesis to GDS at both levels, with scan stitched by location (8 chains per cluster of at most 318 flops; 8 `clk` chains through the four clusters and a top segment, and one `pclk` chain at the top), clock trees, routing, threshold-swap repair on the extracted block, fill and GDS, and the cluster's timing views written one corner a session from an SDC without a driving cell;
- `pcc_cluster`: sign-off OPEN, 26 checks passed and the two below open. Setup +6.7 ps and hold +4.6 ps in both modes at every corner, 0 routing violations, DRC and LVS clean, static drop 0.175%, 25.13 mW at full load;
- the top's global route: no overflow, where the first pass had 19,929, after the west margin widened to 10 um and logic was kept out of it and the west channel;
- the project's own checks on the final netlists: the four-state reset run, the gating and SLVT share, utilization, the clock report, the scan flush and the power ratios (idle 13.7%, one cluster 28.5% of full load) pass (`runs/own_checks.rst`).

Open (the sign-off and own-check misses stand in `signoff/pending` with their figures):

- `pcc_cluster` `gatesim`: the final netlist fails `test=resets` after a scan shift, which changes a byte of a cluster's parameter SRAM. The likely fix is in the SRAM wrappers (enable held off during reset), an RTL change that RTL freeze waits for;
- `pcc_cluster` `clocks`: 17 clock pins reach 71.3 ps of slew at the typical corner (at most 60);
- `pcc_top` `slack`: setup -71.9 ps on the enable of one clock gate (17 levels of logic, against a gate clocked about 270 ps before its launching flops), hold -10.3 ps on 21 endpoints at the fast corner, and in shift mode a 694 ps miss from `rst_n` through reset gating to `s_axi_arready` and five other AXI outputs;
- `pcc_top` `electrical`: 21 pins up to 287.9 ps of slew (at most 250);
- `pcc_top` `clocks`: 31 clock pins up to 114.3 ps of slew at the typical corner (at most 60);
- `pcc_top` `ir`: 4.69% on VDD and 3.26% on VSS at full load (at most 2.0%), worst at the clusters' supply pins, now that each cluster carries its own 25.13 mW (finding D4); the straps over the partitions need widening or more bump points;
- `pcc_top` `levels`: open while the cluster is open;
- flat timing across both levels (`make check-flat`): the same misses as the top's run, setup -72.0 ps in func and -694.4 ps in shift mode at the slow corner, hold -7.3 ps at the fast corner;
- RTL freeze, which waits for the SRAM enable change above; the outline it keeps is stated in the specification;
- `make signoff` from a clean checkout has not been run end to end; the results above were built stage by stage (`runs/backend_second.rst`).
