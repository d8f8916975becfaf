# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

![pcc_top after routing](doc/images/pcc_top_final.png)

**Release 1.3** (tag `v1.3`) adds completion interrupts to the top as a functional ECO on release 1.2's routed database: `IRQ_STATUS[3]` and `[4]` are set when the done or waiting bit of any cluster rises, with enables `IRQ_ENABLE[4:3]`, so that software can sleep through a scoring run instead of polling `CLUSTER_STATUS` (`doc/interface.rst`, interrupts). Release 1.2 stays the frozen design: its RTL, bench and flow are unchanged, and `make signoff` rebuilds and signs it off as before, then builds the ECO (`make eco-irq`) from its `final.odb`. The change is two patches in `eco/irq/` that make applies to a copy; the ECO copies the changed registers' cones from the resynthesized top (12 flops, 134 cells with one new clock gate), sweeps 39 cells of the old cones, places the new cells with every released cell locked and routes the changed nets and their neighbours again (1,482 nets), with its own sign-off configuration `signoff/pcc_top_eco_irq.toml` and a `[frozen]` table. On the rebuilt release 1.2 database (a fresh `make signoff` at b695225 whose `runs/signoff.csv` equals release 1.2's exactly) the ECO ran in 49 minutes on 8 threads and `signoff run signoff/pcc_top_eco_irq.toml` read SIGNOFF PASS (30 checks, `frozen` passing): setup +5.2 ps at SS and hold +5.6 ps at FF in both modes, register clock-pin slew 58.0 ps at TT, port-register skew 47.0 ps at SS; every own check passed on the ECO's database and its hand-off views were built and read back. Its margins are below release 1.2's (+8.0 / +8.5 ps), and 225 existing clock pins read slightly slower (the four moved gates 8.3 ps), because signal nets routed again beside the clock net of `delaybuf_28_clk` added coupling; these are listed under open. The ECO's figures come from its stages as committed at 992570d (unchanged since), run in steps on that rebuilt database: the ECO stage once, the repair, final and GDS stages again after each of two fixes (a repair stage, then its slew swap); one `make signoff` from a clean checkout through the ECO has not been run end to end. `signoff run --release` on the ECO's configuration then passed (31 checks, `record` 23 of 23 against the ECO's rows of `runs/signoff.csv`). The record is `runs/eco_irq.rst`.

**Release 1.2** (tag `v1.2`, commit b695225) is one uninterrupted `make signoff` at that commit in a fresh clone, with an empty build folder and HOME, no specification folder beside it and 8 threads: it rebuilt both levels to GDS, signed them off and ran every own check on the final databases in 4 h 7 min, and `make` exited with status 0 (`runs/release_1_2.rst`). `pcc_cluster` read SIGNOFF PASS (27 checks) and `pcc_top` SIGNOFF PASS (28 checks); `signoff run --release` then passed at both levels (29 and 30 checks, `record` 21 of 21 and 23 of 23 against `runs/signoff.csv`, which that build wrote). Every figure below, in `runs/signoff.csv` and in `doc/integration.rst` comes from that build unless it names another. Nothing is pending.

The flow places the top only on the routed cluster's views, repairs in the post-route ECO in rounds until extraction meets timing (at most four, with the list of pins without access point kept over the rounds), keeps the top's last repair to threshold swaps, and makes every own check under `make signoff` read the final databases. The top's tree moves a clock gate earlier once at most for its late port registers, and a leaf under a gate's first buffer can hand a far register to a sibling leaf. On the release build the top read -58.0 ps at global route, -55.5 ps on extraction after detailed routing, and after three ECO rounds +1.7 ps; sign-off read setup +8.0 ps at SS and hold +8.5 ps at FF.

Release 1.1 (tag `v1.1`, commit 836ed0d) signed off at both levels, but its databases were built in steps, and one `make signoff` at 836ed0d in a fresh clone does not rebuild them: it stopped in the top's repair stage (`runs/rebuild_1_1.rst`). The earlier clean build for release 1.2, at 36de8eb, failed the top's sign-off on the clock-pin slew of two registers (`runs/release_1_2.rst`).

**RTL.** The RTL was frozen at commit b9a0649. Three changes followed, each with its reason in the design review record (D7 to D9): the host credit loop has five credits and a three-entry request queue (commit 253339d), the AXI slave holds a second write beat (commit 91f0d3b), so that a write stream into a cluster that is not stalling moves one host access a cycle, and the AXI slave's write-beat end is rewritten with the target's ready as its only late input (commit dca7872, D9), the same function with a shorter path. The outline is fixed at the figures of the freeze, which the specification's limits now hold: partition 133.056 x 117.72 um, die 362.016 x 248.94 um (1.45:1).

## Targets and results

The measured column is the release build of b695225 (release 1.2, `runs/release_1_2.rst`). The ECO'd top's figures are in `runs/eco_irq.rst` and in the integration notes' section on release 1.3.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS 0.63 V 100 C | cluster: setup +10.3 ps, hold +10.3 ps in both modes at every corner; top: setup +8.0 ps at SS in the functional mode (+970.8 ps in shift), hold +8.5 ps at FF in both modes (sign-off, extracted) | `signoff run` |
| routing | no overflow, DRC and LVS clean | cluster: 0 violations, DRC (22,533 markers in 13 rules that stock blocks also break, not judged) and LVS clean; top: no overflow, 0 violations after the routing and the ECO rounds' detailed routes, DRC (316,214 markers in 17 stock-broken rules, not judged; 185 of 925 windows) and LVS clean | `signoff run` |
| clock-pin slew and port-register skew | 60 ps at TT; 62.5 ps at SS | cluster 45.5 ps and 38.4 ps; top 28.8 ps and 46.7 ps | `signoff run` clocks |
| slew, capacitance, fanout | 250 ps, Liberty, 32 | clean at both levels | `signoff run` electrical |
| static IR drop at full load | 0.4% cluster, 2.0% top | cluster 0.202% (VDD) and 0.219% (VSS); top 1.081% and 1.092% with each cluster at its own run's power | `signoff run` ir |
| static IR drop at 1.25 times full load | 3% through both levels | 1.25 x (1.081% + 0.202%) = 1.60% on VDD and 1.25 x (1.092% + 0.219%) = 1.64% on VSS, estimates on the typical-only SRAM model | `make power-loads` |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units (model: 39.28) | bench run `test=workload` |
| host rate into one cluster | one access per cycle into a cluster that is not stalling | 1.0 access per cycle for an AXI write stream (0.667 on the frozen RTL); a 512-word fan-out reload takes 544 cycles (671 before) | bench runs `test=workload`, `test=flags`, `runs/bench_second.rst` |
| cells per cluster | about 24,000; sign-off plans 48,000 and allows 72,000 | 24,127 by sign-off's count, buffers and ties aside, FMA_UNITS = 2 | sign-off `size` |
| top's own cells | about 14,000 (restated 9,200); sign-off plans 28,000 and allows 42,000 | 9,374 by sign-off's count, buffers and ties aside | sign-off `size` |
| outline | cluster at most 15,664 um2, top at most 90,122 um2 | 15,663 um2 and 90,120 um2 | sign-off `goals` |
| power at full load | reported | cluster 26.20 mW at TT on the workload, of which the SRAMs 19.72 mW (estimate); top 118.51 mW with each cluster at its own figure | `signoff run` power |
| idle and one-cluster power | at most 15% and 38% of full load | idle 10.0%, one cluster 29.2% of full load (31.38 mW of standard cells at TT), from sign-off's runs of the three loads at both levels | `make power-loads` |
| flops behind clock gates | at least 90% | 96.8% of 12,542 flops in the chip on the final netlists | `make check-gating` |
| SLVT share | at most 28% | 0% of 138,855 cells | `make check-gating` |
| control outputs known after reset | no X | 13 of 13 known over 300 cycles on the RTL, synthesized and final netlists | `make check-xprop` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (12,534 scan flops, longest 1,559) flushed through the final netlists of both levels, none of the 30 SRAMs enabled or changed | `make check-scan` |
| flat timing | met across both levels | setup +8.0 ps at SS and hold +8.5 ps at FF in the functional mode; shift +1,071.5 ps and +21.2 ps | `make check-flat` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels, also in CI; top coverage 98.5% of lines, one control mutant survives (`rtl/pcc_apb_regs.sv` line 146) within the bar | `signoff run`, `.ci/run` |
| release | `signoff run --release` | `pcc_cluster` SIGNOFF PASS (29 checks, `record` 21 of 21); `pcc_top` SIGNOFF PASS (30 checks, `record` 23 of 23). Tag `v1.2` | `runs/release_1_2.rst` |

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
| `make check-own` | the project's own checks (four-state reset simulation, gating and SLVT share, utilization, clock tree, scan flush, flat timing, and the power ratios from the reports of `make power-runs`), on the latest stage built; `CHECK_STAGE=final`, which `make signoff` sets, reads only the final databases and fails when one is missing. The scripts read `build/flow/LEVEL` unless given other folders (`--top-build`, `--cluster-build` and `--checks-dir`, or `CHECK_TOP_BUILD`, `CHECK_CLUSTER_BUILD` and `CHECK_DIR` for the Tcl scripts) |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then `signoff run` at each level (the cluster while the top is built; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), the three power loads and the own checks |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) from the final databases into `build/handoff/`, each read back once; `doc/integration.rst` describes them |
| `make scan-segments` | each top chain split into its top and cluster segments (order, flop count, first and last flop), traced through the hand-off netlists of `HANDOFF_DIR` (default `build/handoff`, and a folder without the cluster's views takes those of `build/handoff`) |
| `make eco-irq-checks`, `make eco-irq-handoff` | the own checks (four-state reset run on the patched RTL, its synthesized top and the ECO's netlist, gating share, utilization, clock tree, scan flush, flat timing) and the top's hand-off views for the completion-interrupt ECO, read from `build/eco_irq/flow` with the released cluster, into `build/eco_irq/checks` and `build/eco_irq/handoff` |
| `make power-loads` | sign-off's `power` and `ir` for the idle, one-cluster and full-load runs at both levels (`make power-runs`, into `POWER_OUT`), then the table of the three loads with the ratios and the drop at 1.25 times full load (`make check-power`) |
| `make eco-top` | the top's post-route repair of slew, setup and hold on extracted parasitics with the changed nets routed again, in rounds until the extraction after a round meets setup and hold (at most four), each retried after a stop on a pin without access point; part of `make signoff` |
| `make eco-irq`, `make eco-irq-signoff` | the completion-interrupt ECO: the patches of `eco/irq/` applied to a copy in `build/eco_irq/src`, the top resynthesized from it, the changed registers' cones found against the frozen synthesis, and the ECO, repair, final and GDS stages on the released `final.odb` into `build/eco_irq/flow`; then `signoff run signoff/pcc_top_eco_irq.toml`. Part of `make signoff` |
| `make eco-irq-clock-slew`, `make eco-irq-port-skew` | every clock gate's and register's clock-pin slew at TT before and after the ECO, with its verdict on added and existing pins; the port-register spread on the ECO's placement and extraction |
| `make proof` | the k-induction proof on the top's host arbiter and the cluster's host interface together: at most three queued requests with five credits, and no credit stall while the queue does not stall (SymbiYosys) |

The release build of b695225 took 4 hours 7 minutes on 8 threads from the first synthesis to the last own check: the cluster to its routed views and GDS 42 minutes, the cluster's sign-off 7 minutes beside the top's floorplan, the top's floorplan to global route 10 minutes, detailed routing 51 minutes, extraction and three ECO rounds 1 hour 52 minutes, repair, final stage and GDS 2 minutes, the top's sign-off 15 minutes, and the own checks and three power loads 17 minutes (`runs/release_1_2.rst`).

## Closed and open

Closed:

- completion interrupts as an ECO on the routed release 1.2 top (release 1.3): `IRQ_STATUS[4:3]` and `IRQ_ENABLE[4:3]` in the interface, specification and model; the RTL and bench changes as patches in `eco/irq/` (bench run `irq`: rises of done and waiting on each cluster, masking, write-one clear, a rise in the clear's landing cycle, the exact `irq` timing and core resets); the ECO stage on the released database with every released cell locked; its own sign-off configuration with a `[frozen]` table and its own goals, SIGNOFF PASS; own checks and hand-off views of the ECO'd top; the chain split traced on both releases' hand-off netlists (`runs/eco_irq.rst`);

- specification, interface and design review record (D7 and D8 added for the host credit loop); the reference model and its generated cases; the RTL of both levels; the bench (eleven runs, 12.9 s of simulation) and the cluster-port bench, with coverage and mutant bars met at both levels, also in CI;
- the host credit loop: five credits and a three-entry request queue, proved with `make proof` on the arbiter and the queue together, and an AXI slave that holds a second write beat, so that a write stream moves one host access a cycle (`runs/bench_second.rst`);
- constraints for both modes at both levels; the flow from synthesis to GDS at both levels on the fixed outline, with scan stitched by location, clock trees with leaves at their sinks, late port registers fed from an earlier level of their branch, the post-route ECO (slew, setup and hold on extracted parasitics, cells locked, changed nets and their neighbours' routed again) in the chain, threshold-swap repair, fill and GDS;
- release 1.2: one uninterrupted `make signoff` at b695225 in a fresh clone rebuilt and signed off both levels (`pcc_cluster` SIGNOFF PASS, 27 checks; `pcc_top` SIGNOFF PASS, 28 checks), every own check passed on the final databases, and `signoff run --release` passed at both levels (29 and 30 checks) against the `runs/signoff.csv` that the build wrote (`runs/release_1_2.rst`);
- release 1.1's `pcc_top` sign-off history: hold (-5.8 ps on 19 endpoints two builds ago), clock-pin slew (71.0 ps) and port-register skew (68.6 ps) were closed on release 1.0's build; on release 1.1 the setup miss at cluster 0's scan inputs (-38.4 ps) is closed by a top flop at the head of each chain, beside cluster 0's scan input, and the slew misses on nets across the store SRAMs (8 pins, worst 400.6 ps) by a strong driver that the route stage and the ECO give such nets by their global-routed or extracted slew (`runs/backend_sixth.rst`);
- flat timing across both levels (`make check-flat`), and every other own check;
- the clock-pin slew of the build of 36de8eb (two fan-out registers at 66.1 ps against 60 ps at TT): a leaf right under a gate's first buffer may now hand a far register to a sibling leaf of the same buffer (commit 0e0b94a); on the release build the worst register clock pin reads 28.8 ps;
- the post-route ECO in the chain: slew, setup and hold on extracted parasitics, cells locked, changed nets and their neighbours' routed again, with a committed list of pins whose nets are routed again from the first attempt, kept over the rounds and extended by every pin without access point that a stopped attempt names (on the release build round 3 ran in its first attempt);
- power and static drop at the idle, one-cluster and full-load runs at both levels on sign-off's basis (`make power-loads`, `runs/power_loads.rst`);
- the hand-off views of both levels and their read-back (`make handoff`, `runs/handoff.rst`), and the integration notes (`doc/integration.rst`);
- the split of each scan chain into cluster and top segments, traced with `make scan-segments` through the hand-off netlists of a later build of b695225 with the release build's figures (`runs/handoff.rst`);
- the make order: the top's floorplan and placement wait for the routed cluster's views, so one `make signoff` places the top on the views it is routed against; with release 1.1's RTL the top then gives the release build's global route exactly (`runs/rebuild_1_1.rst`);
- the post-route ECO's parasitics: nets that its repair changes are timed on placement estimates (they had been timed with no wire at all), and it runs in rounds until the extraction after a round meets setup and hold; the top's last repair makes threshold swaps only;
- under `make signoff` every own check reads the final databases and fails when one is missing;
- the AXI slave's write-beat end (D9): the path from `burst_write` to the write-data registers (-135.0 ps at global route on the rebuild of release 1.1) is no longer among the worst; on the release build no path to the write-data registers is among the ten worst at global route (the tenth reads -29.6 ps), the path from the target select reads -47.2 ps after detailed routing, and the ECO rounds close it (+8.0 ps at sign-off, the top's worst path);
- the top's port-register skew traced (`runs/release_1_2.rst`, `make port-skew`): on release 1.1 the early side came from clock gates moved earlier once for each late leaf (AXI response registers, -36.5 ps routed) and the late side from leaves added for ungated port registers (+46.9 ps); gates now move once, and the release build reads +21.4 / -20.2 ps at SS in the report (AXI address registers behind the two moved gates and the added leaf `clkport_0` late, AXI next-beat registers behind gate `_15161_` early) and 46.7 ps at sign-off;
- the untimed scan-flop `SI` pins in shift mode traced: 2,581 of 2,645 at the top and 2,320 of 2,361 in the cluster (release build) sit behind a clock gate whose test enable the shift SDC holds at 1, through which OpenSTA passes no edge; sign-off's shift runs time them (`make shift-untimed`).

Open (nothing is pending at release 1.2's sign-off; these are weaknesses and unfinished work):

- the completion-interrupt ECO (release 1.3) passes sign-off but misses its aim that no existing clock pin gets worse: 225 pins read worse at TT, most by 0.1 to 0.3 ps and the four moved gates by 8.3 ps (66.7 to 68.3 ps on release 1.2, 75.0 to 76.6 ps after), because the ECO routed signal nets again beside the net of `delaybuf_28_clk`; the same coupling takes setup from +8.0 to +5.2 ps at SS and the reset-to-AXI-ready output path from +20.4 to +6.0 ps (`runs/eco_irq.rst`);
- the ECO's hold at FF is +5.6 ps on its new path into `irq_enable[4]` (release 1.2: +8.5 ps), since its hold check ran on estimates for the new nets, 4 ps optimistic there; flat timing reads +1.6 ps setup and +2.7 ps hold on the same two paths; the five flops behind the new clock gate read 58.0 ps of clock-pin slew against 60 ps;

- the top's global route reads -58.0 ps on the release build against an aim of about -25 ps: the worst class runs from the AXI page register into the store's write data and a clock gate's enable, 893 ps of data with 344 ps lost to the tree (launch behind nine delay buffers and gate `_15149_`), so the ECO still does more than touch up (three rounds, 1 h 52 min);
- the top's timing moves by tens of picoseconds with small changes to its netlist: its tree clocks some clock gates and the chains' head flops up to 230 ps from the registers they feed, and the west channel's horizontal tracks are nearly full (three cells overflowed on one build), so a change in one block can bring up another class (`runs/rebuild_1_1.rst`);
- the leaves that the tree step adds for late ungated port registers land about 40 ps later than it estimates (it leaves out the wire from the tap to the new buffer), and with the two moved gates' registers they set the late side of the port-register spread (+21.4 ps at SS on the release build);
- the four clock gates that the tree step moves earlier take their clock from a delay buffer's net, and their clock pins read 66.7 to 68.2 ps of slew at TT on the final database of b695225 (read on the first run of that build, in a session of the project's own; the leaf inputs beside them 66.8 and 67.2 ps), because `delaybuf_28_clk` drives them from 50 to 58 um away; sign-off's clock-pin slew counts only the registers' pins (28.8 ps at most);
- the ECO's estimate of the nets it changes stays optimistic on the long nets of the AXI and store paths (22.8, 13.1 and 4.3 ps between its own count and the extraction after rounds 1 to 3 on the release build), so the top takes three rounds;
- the repair and final stages read the SDC before the SPEF and so take the port budgets' reference register on estimates: on the release build the repair read -5.4 ps where the last ECO round's extraction read +1.7 ps on the same database, and made 4 threshold swaps that were not needed;
- the estimated parasitics were compared with extraction (8.5% more wire capacitance extracted at the top on the earlier build) but not corrected; the pre-route repairs keep margins instead, and the long-net step reads the global route's parasitics;
- the ECO's committed pin list names one pin; a routed database may stop the router on another pin, which the next attempt then adds (on the release build round 2 stopped once, 11 minutes in, on `u_param_store.rdata[56]` `SE`);
- no run of the main bench can reach the cluster's microcode-staging mutant, because no sequence at the top's ports reaches it; the cluster-port bench catches it (`runs/bench_second.rst`);
- of the untimed `SI` pins in shift mode, 64 at the top (50 on clock paths over 20 cells, 14 ungated) and 41 in the cluster are not traced to a gate (`doc/integration.rst`);
- the top's hold at FF is +8.5 ps, and flat timing reads the same +8.5 ps; it is a small margin for a chip that times the block flat.
