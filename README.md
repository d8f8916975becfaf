# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

![pcc_top after routing](doc/images/pcc_top_final.png)

**Release 1.2 is not built.** One uninterrupted `make signoff` at commit 36de8eb in a fresh clone, with an empty build folder and HOME, rebuilt both levels to GDS by itself in 4 h 32 min and ended after 5 h 3 min with status 2. The cluster read SIGNOFF PASS (27 checks) and `signoff run --release` passed on it (29 checks). The top read SIGNOFF FAIL: 27 checks passed, with setup +9.1 ps at SS and hold +9.9 ps at FF, but `clocks` failed on two clock pins, 66.1 ps of slew at TT against 60 ps. Every own check passed on the final databases, flat timing included (+9.1 ps, +7.6 ps). The cause is a tree step that did not move two registers of a gated tree to the leaf beside them; commit 0e0b94a fixes it, checked through detailed routing only, where no register's clock pin is over 60 ps (`runs/release_1_2.rst`). The figures below are those of release 1.1 (tag `v1.1`, commit 836ed0d), on which both levels read SIGNOFF PASS (`pcc_cluster` 28 checks, `pcc_top` 29) and every own check passed. Its databases were built in steps, and one `make signoff` at 836ed0d in a fresh clone does not rebuild them (`runs/rebuild_1_1.rst`).

The flow of this commit places the top only on the routed cluster's views, repairs in the post-route ECO in rounds until extraction meets timing (at most three), keeps the top's last repair to threshold swaps, and makes every own check under `make signoff` read the final databases. The top's tree moves a clock gate earlier once at most for its late port registers (a gate had been moved once for each late leaf, which put the AXI write-address registers 206 ps before the port registers' mean), and a leaf under a gate's first buffer can hand a far register to a sibling leaf. On the build of 36de8eb the top's port registers stood within +29.6 / -22.2 ps of their mean at SS, and its setup and hold after the ECO rounds read +9.1 ps and +9.9 ps on extraction.

**RTL.** The RTL was frozen at commit b9a0649. Three changes followed, each with its reason in the design review record (D7 to D9): the host credit loop has five credits and a three-entry request queue (commit 253339d), the AXI slave holds a second write beat (commit 91f0d3b), so that a write stream into a cluster that is not stalling moves one host access a cycle, and the AXI slave's write-beat end is rewritten with the target's ready as its only late input (commit dca7872, D9), the same function with a shorter path. The outline is fixed at the figures of the freeze, which the specification's limits now hold: partition 133.056 x 117.72 um, die 362.016 x 248.94 um (1.45:1).

## Targets and results

The measured column is release 1.1's build (commit 0f1026e's flow, `runs/backend_sixth.rst`). The build of 36de8eb reached sign-off at both levels, and its top failed it (`runs/release_1_2.rst`); no build of this commit has run past detailed routing.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS 0.63 V 100 C | cluster: setup +10.3 ps, hold +10.3 ps in both modes at every corner; top: setup +6.8 ps at SS in the functional mode (+1,018.5 ps in shift), hold +2.7 ps at FF in both modes (sign-off, extracted) | `signoff run`, `runs/backend_sixth.rst` |
| routing | no overflow, DRC and LVS clean | cluster: 0 violations after 5 passes, DRC (22,533 markers in 13 rules that stock blocks also break, not judged) and LVS clean; top: no overflow, 0 violations after the routing and the ECO's detailed route, DRC (316,143 markers in stock-broken rules, not judged) and LVS clean | `signoff run` |
| clock-pin slew and port-register skew | 60 ps at TT; 62.5 ps at SS | cluster 45.5 ps and 38.4 ps; top 29.5 ps and 61.2 ps | `signoff run` clocks |
| slew, capacitance, fanout | 250 ps, Liberty, 32 | clean at both levels | `signoff run` electrical |
| static IR drop at full load | 0.4% cluster, 2.0% top | cluster 0.202% (VDD) and 0.219% (VSS); top 1.081% and 1.092% with each cluster at its own run's power | `signoff run` ir |
| static IR drop at 1.25 times full load | 3% through both levels | 1.25 x (1.081% + 0.202%) = 1.60% on VDD and 1.25 x (1.092% + 0.219%) = 1.64% on VSS, estimates on the typical-only SRAM model | `make power-loads` |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units (model: 39.28) | bench run `test=workload` |
| host rate into one cluster | one access per cycle into a cluster that is not stalling | 1.0 access per cycle for an AXI write stream (0.667 on the frozen RTL); a 512-word fan-out reload takes 544 cycles (671 before) | bench runs `test=workload`, `test=flags`, `runs/bench_second.rst` |
| cells per cluster | about 24,000; sign-off plans 48,000 and allows 72,000 | 24,127 by sign-off's count, buffers and ties aside, FMA_UNITS = 2 | sign-off `size` |
| top's own cells | about 14,000 (restated 9,200); sign-off plans 28,000 and allows 42,000 | 9,590 by sign-off's count, buffers and ties aside | sign-off `size` |
| outline | cluster at most 15,664 um2, top at most 90,122 um2 | 15,663 um2 and 90,120 um2 | sign-off `goals` |
| power at full load | reported | cluster 26.20 mW at TT on the workload, of which the SRAMs 19.72 mW (estimate); top 118.60 mW with each cluster at its own figure | `signoff run` power |
| idle and one-cluster power | at most 15% and 38% of full load | idle 10.0%, one cluster 29.1%: chip standard cells at TT 3.14, 9.17 and 31.47 mW from sign-off's runs of the three loads at both levels, with the SRAMs beside them (67.9, 72.7 and 87.1 mW, estimates) | `make power-loads`, `runs/power_loads.rst` |
| flops behind clock gates | at least 90% | 96.8% of 12,542 flops in the chip on the final netlists | `make check-gating` |
| SLVT share | at most 28% | 0% of 138,654 cells | `make check-gating` |
| control outputs known after reset | no X | 13 of 13 known over 300 cycles on the RTL, synthesized and final netlists | `make check-xprop` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (12,534 scan flops, longest 1,559) flushed through the final netlists of both levels, none of the 30 SRAMs enabled or changed; the cluster's 8 chains hold at most 306 flops | `make check-scan` |
| flat timing | met across both levels | setup +10.3 ps at SS and hold +2.7 ps at FF in the functional mode; shift +1,067.3 ps and +21.2 ps | `make check-flat` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels, also in CI; cluster mutants 30 of 30 caught over all modules and 20 of 20 in control logic (with the cluster-port bench), top 30 of 30 and 19 of 20; coverage 100% and 98.5% of lines | `signoff run`, `.ci/run` |
| release | `signoff run --release` | on this build: `pcc_cluster` SIGNOFF PASS (29 checks, `record` within its bars against `runs/signoff.csv`); `pcc_top` SIGNOFF PASS (30 checks, `record` 23 of 23 within its bars). Tag `v1.1`. Release 1.0 (the earlier build): cluster SIGNOFF PASS, top SIGNOFF FAIL on the two classes then open | `runs/backend_sixth.rst`, `runs/backend_fifth.rst` |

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
| `make check-own` | the project's own checks (four-state reset simulation, gating and SLVT share, utilization, clock tree, scan flush, flat timing, and the power ratios from the reports of `make power-runs`), on the latest stage built; `CHECK_STAGE=final`, which `make signoff` sets, reads only the final databases and fails when one is missing |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then `signoff run` at each level (the cluster while the top is built; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), the three power loads and the own checks |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) from the final databases into `build/handoff/`, each read back once; `doc/integration.rst` describes them |
| `make power-loads` | sign-off's `power` and `ir` for the idle, one-cluster and full-load runs at both levels (`make power-runs`, into `POWER_OUT`), then the table of the three loads with the ratios and the drop at 1.25 times full load (`make check-power`) |
| `make eco-top` | the top's post-route repair of slew, setup and hold on extracted parasitics with the changed nets routed again, in rounds until the extraction after a round meets setup and hold (at most three), each retried after a stop on a pin without access point; part of `make signoff` |
| `make proof` | the k-induction proof on the top's host arbiter and the cluster's host interface together: at most three queued requests with five credits, and no credit stall while the queue does not stall (SymbiYosys) |

The clean build of 36de8eb took 4 hours 32 minutes from the first synthesis to the top's GDS on 8 threads (cluster to its routed views and GDS 43 minutes, the top's floorplan to global route 13 minutes, detailed routing 53 minutes, extraction and three ECO rounds 2 hours 41 minutes, repair, final stage and GDS 2 minutes), and the top's sign-off 17 minutes more (`runs/release_1_2.rst`).

## Closed and open

Closed:

- specification, interface and design review record (D7 and D8 added for the host credit loop); the reference model and its generated cases; the RTL of both levels; the bench (eleven runs, 12.9 s of simulation) and the cluster-port bench, with coverage and mutant bars met at both levels, also in CI;
- the host credit loop: five credits and a three-entry request queue, proved with `make proof` on the arbiter and the queue together, and an AXI slave that holds a second write beat, so that a write stream moves one host access a cycle (`runs/bench_second.rst`);
- constraints for both modes at both levels; the flow from synthesis to GDS at both levels on the fixed outline, with scan stitched by location, clock trees with leaves at their sinks, late port registers fed from an earlier level of their branch, the post-route ECO (slew, setup and hold on extracted parasitics, cells locked, changed nets and their neighbours' routed again) in the chain, threshold-swap repair, fill and GDS;
- `pcc_cluster`: SIGNOFF PASS, 28 checks, on the three-entry queue and the fixed outline;
- `pcc_top`: SIGNOFF PASS, 29 checks. Hold (-5.8 ps on 19 endpoints two builds ago), clock-pin slew (71.0 ps) and port-register skew (68.6 ps) were closed on the earlier build; on this one the setup miss at cluster 0's scan inputs (-38.4 ps) is closed by a top flop at the head of each chain, beside cluster 0's scan input, and the slew misses on nets across the store SRAMs (8 pins, worst 400.6 ps) by a strong driver that the route stage and the ECO give such nets by their global-routed or extracted slew (`runs/backend_sixth.rst`);
- flat timing across both levels (`make check-flat`), and every other own check;
- the post-route ECO in the chain: slew, setup and hold on extracted parasitics, cells locked, changed nets and their neighbours' routed again, with a committed list of pins whose nets are routed again from the first attempt;
- power and static drop at the idle, one-cluster and full-load runs at both levels on sign-off's basis (`make power-loads`, `runs/power_loads.rst`);
- the hand-off views of both levels and their read-back (`make handoff`, `runs/handoff.rst`), and the integration notes (`doc/integration.rst`);
- the make order: the top's floorplan and placement wait for the routed cluster's views, so one `make signoff` places the top on the views it is routed against; with release 1.1's RTL the top then gives the release build's global route exactly (`runs/rebuild_1_1.rst`);
- the post-route ECO's parasitics: nets that its repair changes are timed on placement estimates (they had been timed with no wire at all), and it runs in rounds until the extraction after a round meets setup and hold; the top's last repair makes threshold swaps only;
- under `make signoff` every own check reads the final databases and fails when one is missing;
- the AXI slave's write-beat end (D9): the path from `burst_write` to the write-data registers (-135.0 ps at global route on the rebuild of release 1.1) is no longer among the worst; the write-data registers still end the worst paths from the target select (-32.4 ps at global route and -56.2 ps routed on the build of 36de8eb), which the ECO rounds close;
- the top's port-register skew traced (`runs/release_1_2.rst`, `make port-skew`): on release 1.1 the early side came from clock gates moved earlier once for each late leaf (AXI response registers, -36.5 ps routed) and the late side from leaves added for ungated port registers (+46.9 ps); gates now move once, and the build of 36de8eb read +29.6 / -22.2 ps at SS;
- the cluster of the build of 36de8eb: SIGNOFF PASS under `make signoff` (27 checks) and with `--release` (29 checks, `record` 21 of 21), with the same figures as release 1.1;
- the untimed scan-flop `SI` pins in shift mode traced: 2,571 of 2,644 at the top and 2,320 of 2,361 in the cluster sit behind a clock gate whose test enable the shift SDC holds at 1, through which OpenSTA passes no edge; sign-off's shift runs time them (`make shift-untimed`).

Open (nothing is pending at release 1.1's sign-off; these are weaknesses and unfinished work):

- release 1.2: the clean build of 36de8eb stopped short of it at the top's clock-pin slew (two pins at 66.1 ps against 60 ps at TT); the fix (0e0b94a) has not been built past detailed routing, so there is no top sign-off, no top `--release` run and no tag `v1.2`, and `runs/signoff.csv`, the table above and the integration notes are still release 1.1's;
- the top's worst class at global route is the core reset's synchronizer to the ports that the reset gates (`s_axi_rvalid` at -61.0 ps on the build of 36de8eb), whose gates sit at the far end of the reset net's buffer tree; it is left to the ECO, as in release 1.1;
- the top's timing moves by tens of picoseconds with small changes to its netlist: its tree clocks some clock gates and the chains' head flops up to 230 ps from the registers they feed, and the west channel's horizontal tracks are nearly full (three cells overflowed on one build), so a change in one block can bring up another class (`runs/rebuild_1_1.rst`);
- the leaves that the tree step adds for late ungated port registers land about 40 ps later than it estimates (it leaves out the wire from the tap to the new buffer), and they set the late side of the port-register spread (+29.6 ps at SS on the build of 36de8eb);
- the four clock gates that the tree step moves earlier take their clock from a delay buffer's net, and their clock pins read 64.8 to 66.7 ps of slew at TT on the build of 36de8eb and 76.1 to 77.6 ps after detailed routing with the fix of 0e0b94a; sign-off's clock-pin slew counts only the registers' pins;
- the ECO's estimate of the nets it changes stays 20 to 30 ps optimistic on the write-data paths, so the top took all three rounds on the build of 36de8eb; there the list of pins without access point started afresh in each round and gained one pin an attempt, which cost about 26 minutes and a full reroute in the last round (since the commit after 37b227d the list is kept over the rounds, takes every such pin in a log, and the rounds may run to four);
- the repair and final stages read the SDC before the SPEF and so take the port budgets' reference register on estimates: on the build of 36de8eb they read -10.7 ps where the ECO rounds' extraction read +9.1 ps on the same database;
- the write-data path from the AXI slave's target select loses 222 ps to the top's tree (launch behind ten delay buffers, capture early behind another gate); the top's global route reads -61.0 ps against an aim of about -25 ps, and the ECO closes the rest;
- the integration notes still mix builds: their clock arrivals and reference registers come from the release 1.0 hand-off and their chain table from release 1.1;
- the estimated parasitics were compared with extraction (8.5% more wire capacitance extracted at the top on the earlier build) but not corrected; the pre-route repairs keep margins instead, and the long-net step reads the global route's parasitics;
- the ECO's pin list names one pin, found by the trial on this routed database; a different routed database may stop the router on another pin, which the retry then adds (one more attempt, about 50 minutes at the top);
- no run of the main bench can reach the cluster's microcode-staging mutant, because no sequence at the top's ports reaches it; the cluster-port bench catches it (`runs/bench_second.rst`);
- of the untimed `SI` pins in shift mode, 73 at the top and 41 in the cluster are not traced to a gate (`doc/integration.rst`);
- the top's hold at FF is +2.7 ps, less than the 4 to 6 ps by which flat timing has read hold worse than a block alone on other designs; flat timing here reads the same +2.7 ps.
