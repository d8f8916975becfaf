# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

![pcc_top after routing](doc/images/pcc_top_final.png)

**Status: not signed off.** `pcc_cluster` signs off: `signoff run` reads SIGNOFF PASS with 28 checks on the frozen RTL. `pcc_top` reads SIGNOFF OPEN: 27 checks pass, `levels`, `ir`, DRC and LVS among them, and `slack` (hold), `clocks` and `electrical` are open. Every miss is listed in `signoff/pending` with its figure. The figures below come from one build of the whole design by `make signoff` in a clean clone with an empty build folder (commits f9ab0b6 to 08cd9f2, `runs/backend_fourth.rst`), and from sign-off runs of that build; the commit that last changes `runs/signoff.csv` holds the flow and configurations they were made with.

**RTL freeze: commit b9a0649.** The gate-level `resets` run of the second routed cluster called for one last RTL change (the SRAM wrappers now hold chip enable off in the edge after a reset, and the per-cluster reset register stays off the scan chains), which that commit makes. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. At 54% utilization the partition outline is 133.06 x 117.72 um and the die 362.02 x 248.94 um (1.45:1), as the specification states.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS 0.63 V 100 C | cluster: setup +10.1 ps, hold +3.7 ps in both modes at every corner (sign-off, extracted); top: setup +7.0 ps in both modes, hold -5.8 ps on 19 endpoints at the fast corner (+2.5 ps at TT) | `signoff run`, `runs/backend_fourth.rst` |
| routing | no overflow, DRC and LVS clean | cluster: 0 violations after 5 passes, DRC (36 of 168 windows, 21,095 markers in 13 rules that stock blocks also break not judged) and LVS clean; top: no overflow, 0 violations after 8 passes, LVS clean, DRC clean on 185 of 925 windows (311,928 markers in 17 rules that stock blocks also break not judged) | `signoff run` |
| static IR drop at full load | 0.4% cluster, 2.0% top | cluster 0.121% (VDD) and 0.175% (VSS); top 1.03% (VDD) and 1.04% (VSS) with each cluster at its own 25.03 mW, so 1.15% and 1.22% through both levels, 1.44% and 1.52% at 1.25 times that power (3% allowed; estimates on the typical-only SRAM model) | `signoff run` ir, `make power-loads` |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units (model: 39.28) | bench run `test=workload` |
| parameter reload | reported | 544 cycles for a 512-word fan-out (671 with four host credits) | bench run `test=flags` |
| host rate into one cluster | one access per cycle into a cluster that is not stalling | 1.0 access per cycle for an AXI write stream (0.667 on the frozen RTL, where the AXI slave buffered one 128-bit beat and took one in three cycles; it now holds two) | bench run `test=workload`, `runs/bench_second.rst` |
| cells per cluster | about 24,000; sign-off plans 48,000 and allows 72,000 | 24,575 by sign-off's count, buffers and ties aside (24,582 by the flow's), FMA_UNITS = 2 | synthesis, sign-off `size` |
| top's own cells | about 14,000 (restated 9,200); sign-off plans 28,000 and allows 42,000 | 9,019 by sign-off's count, buffers and ties aside (9,025 by the flow's) | synthesis, sign-off `size` |
| power at full load | reported | cluster 25.03 mW at TT on the workload, of which the SRAMs about 19.2 mW; chip 113.68 mW with each cluster at its own figure | `signoff run` power |
| flops behind clock gates | at least 90% | 96.8% of 12,784 flops in the chip on the final netlists | `make check-gating` |
| SLVT share | at most 28% | 0% on the final netlists | `make check-gating` |
| idle and one-cluster power | at most 15% and 38% of full load | 10.3% and 30.1%: chip standard cells at TT 2.93, 8.59 and 28.56 mW from sign-off's runs of the three loads at both levels (SRAMs reported beside, an estimate on the typical-only SRAM model), on the clean build of 8365545 over the power windows before `runs/bench_second.rst` | `make power-loads`, `runs/power_loads.rst` |
| control outputs known after reset | no X | 13 of 13 known over 300 cycles on the RTL, synthesized and final netlists | `make check-xprop` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (12,776 scan flops, longest 1,590) flushed through the final netlists of both levels, none of the 30 SRAMs enabled or changed; the cluster's 8 chains hold at most 318 flops | `make check-scan` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels, also in CI; the cluster's mutants are caught 29 of 30 over all modules and 20 of 20 in control logic with the cluster-port bench, and the one survivor is proved unreachable (`make proof`) | `signoff run --only`, `.ci/run`, `runs/mutants_second.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pcc_pkg.sv` holds `FMA_UNITS` and the microcode field positions |
| `tb/` | the top-level self-checking bench (`pcc_tb`, eleven runs), the cluster-port bench (`pcc_cluster_port_tb`) and the request-queue proof (`tb/formal`) |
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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) from the final databases into `build/handoff/`, each read back once; `doc/integration.rst` describes them |
| `make power-loads` | sign-off's `power` and `ir` for the idle, one-cluster and full-load runs at both levels (`make power-runs`, into `POWER_OUT`), then the table of the three loads with the ratios and the drop at 1.25 times full load (`make check-power`) |
| `make eco-top` | the top's post-route repair of slew, setup and hold on extracted parasitics with the changed nets routed again, retried after a stop on a pin without access point; part of `make signoff` |
| `make proof` | the k-induction proof on the top's host arbiter and the cluster's host interface together: at most three queued requests with five credits, and no credit stall while the queue does not stall (SymbiYosys) |

A full build took three hours and twenty minutes on 8 threads in the clean build: both levels to placement and the cluster to GDS and views in 56 minutes (41 of them detailed routing), the top's tree, routing and GDS in 70 minutes (56 of detailed routing), sign-off in 11 minutes for the cluster and 26 for the top, and the own checks in 39.

## Closed and open

Closed:

- specification, interface and design review record; the reference model and its generated cases; the full RTL of both levels, frozen at commit b9a0649; the bench (all eleven runs pass on RTL) and the cluster-port bench, with coverage and mutant bars met at both levels, in CI too;
- constraints for both modes at both levels; the flow from synthesis to GDS at both levels, with scan stitched by location (8 chains per cluster of at most 318 flops; 8 `clk` chains through the four clusters and a top segment, and one `pclk` chain at the top), clock trees with leaf buffers placed at their sinks, routing, threshold-swap repair on the extracted block, fill and GDS, and the cluster's timing views written one corner a session from an SDC without a driving cell;
- `make signoff` run from a clean clone with an empty build folder: every stage of both levels was built by make in that clone, then both sign-off runs and the own checks (`runs/backend_fourth.rst`); make was started four times there, because the top's clock and ECO scripts changed between the cluster's build and the top's, and the clone was advanced to each commit before the stages that read the changed files;
- `pcc_cluster`: SIGNOFF PASS, 28 checks, among them the gate-level `resets` run after a scan shift, clock-pin slew (38.6 ps at TT), static drop 0.121% and 0.175%, DRC and LVS;
- the top's clock trees: registers far from their leaf join the leaf beside them, a leaf far from its parent is fed through a repeater, and a gated tree's first buffer stands at the centre of its leaves (`flow/pcc_top/clock_spread.tcl`); clock-pin slew fell from 133.1 ps on 8 pins to 71.0 ps on one, port-register skew from 130.5 ps to 68.6 ps, and hold from -14.0 ps on 10 endpoints to -5.8 ps on 19;
- the top's power grid (static drop 1.03% on VDD and 1.04% on VSS at full load), its setup in both modes (+7.0 ps), and its routing: no overflow, 0 violations, DRC and LVS clean;
- the project's own checks on the final netlists (`runs/own_checks.rst`); flat timing now takes its port budgets from the top level's own registers, as the top's sign-off does;
- the surviving mutants: the cluster's microcode staging mutant is caught by the cluster-port bench, the request-queue mutant is proved unreachable, and the APB hold-register mutant is shown to need a `pclk` faster than three `clk` periods, outside the specification (`runs/mutants_second.rst`).

Open (the sign-off and own-check misses stand in `signoff/pending` with their figures):

- `pcc_top` `slack`: hold -5.8 ps at the fast corner on 19 endpoints (36.9 ps in all), in both modes, worst `cam_in_data[41]` to `u_thru_pipe.stage1_data[41]`; the last hold repair before detailed routing works on global-route estimates;
- `pcc_top` `clocks`: clock-pin slew 71.0 ps at TT on one pin, `u_axi_slave.ar_addr[2]` (at most 60), and port-register skew 68.6 ps at SS on 15 registers (at most 62.5);
- `pcc_top` `electrical`: 14 pins over the 250 ps slew limit at SS, worst 385.1 ps, SDFHx1 outputs on long wires that the slew repair on global-route estimates did not see;
- the post-route ECO stage (`make eco-top`) that repairs these three on extracted parasitics is not part of `make signoff`: on the clean build its detailed route stopped with DRT-1231 (a pin without access point, on a net the repair had not touched), and again when that net was routed anew as well or the new cells were padded;
- flat timing across both levels (`make check-flat`), see `signoff/pending`;
- the three-entry host request queue and the five host credits (`doc/design_review.rst`, D7 and D8) are in the RTL and pass the RTL benches and the proof, but coverage and mutants were not run again (the request-queue mutant above no longer exists, because the fill index lost the bit that it held at 0), and the synthesis, layout and sign-off figures above were made on the RTL before that change;
- the cluster-port bench counts for coverage and mutants but not at a release, where the staging mutant would survive again; no run of the main bench can catch it, because no sequence at the top's ports reaches it (`runs/bench_second.rst`).
